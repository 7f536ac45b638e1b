"""Draws a level's placed cells from its DEF with the SLVT cells marked:
macros and partitions grey, logic cells blue, SLVT cells red and drawn
three times their size so that single cells show, and the die outline.
Rendered by KLayout's layout view; run with a Python that has the klayout
module."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "spares"))
import spares  # noqa: E402

import klayout.db as db  # noqa: E402
import klayout.lay as lay  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    macros = spares.read_lef(args.lef)
    die, components, pins, nets, ports = spares.read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in enumerate(["die", "macro", "logic", "slvt"], start=1)}
    top.shapes(layers["die"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                               db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                               db.DPoint(die[0], die[1])], 0.5))
    slvt = 0
    logic = 0
    for name, (master, x, y) in components.items():
        if spares.PHYSICAL.match(master):
            continue
        if master not in macros or macros[master]["size"] is None:
            sys.exit(f"picture: no LEF size for {master}")
        w, h = macros[master]["size"]
        if h >= 1.0:
            top.shapes(layers["macro"]).insert(db.DBox(x, y, x + w, y + h))
        elif master.endswith("_SL"):
            top.shapes(layers["slvt"]).insert(db.DBox(x - w, y - h, x + 2 * w, y + 2 * h))
            slvt += 1
        else:
            top.shapes(layers["logic"]).insert(db.DBox(x, y, x + w, y + h))
            logic += 1

    view = lay.LayoutView()
    view.show_layout(layout, False)
    colours = {"die": 0xffffff, "macro": 0x707070, "logic": 0x4a7fd0, "slvt": 0xff2020}
    for name, layer in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = 0 if name in ("logic", "slvt") else (5 if name == "macro" else 1)
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    shown = db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2)
    view.zoom_box(shown)
    view.save_image(args.output, args.width, int(args.width * shown.height() / shown.width()))
    print(f"picture: {args.output}, {slvt} SLVT cells of {slvt + logic} logic cells")


if __name__ == "__main__":
    main()
