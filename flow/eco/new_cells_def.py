"""A copy of the changed partition's DEF with only the cells that the ECO
added, the macros kept for orientation and the nets left out, for a
picture of where the change went."""

import re
import sys

start_def, final_def, out = sys.argv[1:4]
start = set()
for line in open(start_def):
    match = re.match(r"\s*- (\S+) (\S+) \+", line)
    if match:
        start.add(match.group(1))

lines = []
components = None
keep = False
for line in open(final_def).read().split("\n"):
    if line.startswith("COMPONENTS"):
        components = []
        continue
    if components is not None:
        if line.startswith("END COMPONENTS"):
            lines.append(f"COMPONENTS {len(components)} ;")
            lines.extend(components)
            lines.append(line)
            components = None
            continue
        match = re.match(r"\s*- (\S+) (\S+) ", line)
        if match:
            name, master = match.groups()
            keep = master.startswith("fake") or (
                name not in start and not master.startswith(("FILLER", "DECAP", "TAPCELL")))
        if keep:
            components.append(line)
        continue
    lines.append(line)
text = re.sub(r"\nNETS \d+ ;.*?END NETS", "\nNETS 0 ;\nEND NETS", "\n".join(lines), flags=re.S)
open(out, "w").write(text)
print(f"new cells: {text.count(chr(10) + '    - ') - 12} and 12 macros")
