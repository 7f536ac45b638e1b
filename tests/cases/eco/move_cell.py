import re
import sys

# Planted fault for the top's layout check: the first placed cell of the
# DEF moved by one site.
source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", text)
if not match:
    sys.exit(f"{source}: no placed cell")
moved = f"+ PLACED ( {int(match.group(1)) + 54} {match.group(2)} )"
open(target, "w").write(text[:match.start()] + moved + text[match.end():])
print(f"moved: {match.group(0)} to {moved}")
