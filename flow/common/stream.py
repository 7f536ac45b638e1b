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
pin_lefs = globals().get("pin_lefs", "").split()

# the kit's metal layers in its GDS
METAL_LAYERS = {f"M{index}": (number, 0) for index, number in
                zip(range(1, 10), (19, 20, 30, 40, 50, 60, 70, 80, 90))}


def read_pins(path):
    """Pin rectangles of each macro in a LEF file, by layer name."""
    pins = {}
    macro = layer = None
    in_pin = False
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = []
            elif words[0] == "PIN":
                in_pin = True
            elif words[0] == "OBS":
                in_pin = False
            elif words[0] == "END" and macro and len(words) > 1 and words[1] == macro:
                macro = None
            elif in_pin and words[0] == "LAYER":
                layer = words[1]
            elif in_pin and words[0] == "RECT":
                pins[macro].append((layer, [float(value) for value in words[1:5]]))
    return pins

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

# The partition's memories have no layout. Their LEF pins are drawn in their
# place, so that the vias of the partition's grid onto their M4 supply pins
# stand on metal in the partition's GDS and in the top's alike. The top's own
# memories stay empty.
for path in pin_lefs:
    for name, rects in read_pins(path).items():
        cell = layout.cell(name)
        if cell is None or not cell.is_empty():
            continue
        for layer_name, (left, bottom, right, top_edge) in rects:
            layer = layout.layer(*METAL_LAYERS[layer_name])
            cell.shapes(layer).insert(pya.DBox(left, bottom, right, top_edge))
        print(f"stream: {name} drawn as its {len(rects)} LEF pin shapes")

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
