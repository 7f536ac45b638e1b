import re
import sys

import pya

# KLayout sets these from its -rd options.
design = globals()["design"]
def_file = globals()["def_file"]
lef_files = globals()["lef_files"].split()
gds_files = globals()["gds_files"].split()
tech_file = globals()["tech_file"]
allow_empty = globals()["allow_empty"]
out_file = globals()["out_file"]

# the platform's layer map, with the LEF files named in full
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# cells take their layouts from the kit's GDS in place of their LEF views,
# and hardened blocks from their own GDS, which holds kit cells again: those
# replace the copies read before, so that no shape is doubled
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for index, gds in enumerate(gds_files):
    gds_options = pya.LoadLayoutOptions()
    if index > 0:
        gds_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(gds, gds_options)

called = [layout.cell(index) for index in top.called_cells()]
empty = [cell.name for cell in called if cell.is_empty()]
missing = [name for name in empty if not re.fullmatch(allow_empty, name)]
if missing:
    sys.exit(f"stream: no layout for {', '.join(sorted(missing))}")
for name in sorted(empty):
    print(f"stream: {name} stays empty, a black box")

# the design's own tree alone, with the cells as instances
streamed = pya.Layout()
streamed.dbu = layout.dbu
streamed.create_cell(design).copy_tree(top)
streamed.write(out_file)
print(f"stream: wrote {out_file}")
