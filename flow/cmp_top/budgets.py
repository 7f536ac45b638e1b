import sys
import tomllib

budget_file, out_file = sys.argv[1], sys.argv[2]
insertion_files = dict(item.split("=", 1) for item in sys.argv[3:])

with open(budget_file, "rb") as stream:
    ports = tomllib.load(stream)["timing"]["port"]
limits = {"min": [], "max": []}
for port in ports:
    if "func" in port.get("modes", ["func"]) and "input_ns" in port:
        low, high = port["input_ns"]
        limits["min"] += [port["name"], f"{low * 1000.0:.1f}"]
        limits["max"] += [port["name"], f"{high * 1000.0:.1f}"]
if not limits["min"]:
    sys.exit(f"{budget_file}: no input budgets for func")

insertions = []
for corner, path in sorted(insertion_files.items()):
    with open(path) as stream:
        fields = stream.read().split()
    if len(fields) != 3 or fields[0] != "clk_core":
        sys.exit(f"{path}: expected 'clk_core INSERTION REGISTERS'")
    insertions += [corner, f"{float(fields[1]):.3f}"]

with open(out_file, "w") as stream:
    stream.write(f"# written by flow/cmp_top/budgets.py from {budget_file} and {' '.join(insertion_files.values())}\n")
    stream.write(f"set partition_insertion {{{' '.join(insertions)}}}\n")
    stream.write(f"set partition_input_minimum {{{' '.join(limits['min'])}}}\n")
    stream.write(f"set partition_input_maximum {{{' '.join(limits['max'])}}}\n")
