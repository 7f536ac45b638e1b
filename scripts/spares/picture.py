"""Draws a level's placed cells from its DEF with the spare groups marked:
macros and partitions grey, logic cells blue, taps and fillers left out,
spare cells red with a red ring round each group, and the die outline.
Rendered by KLayout's layout view; run with a Python that has the klayout
module.

With an ECO's list, the spares that the ECO used are drawn green and the
wires of the nets that it routed again yellow, and the picture shows the
area of the change."""
import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spares  # noqa: E402

import klayout.db as db  # noqa: E402
import klayout.lay as lay  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--ring", type=float, default=0.0,
                        help="radius of the ring drawn round each group, um")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--title", default="")
    parser.add_argument("--eco", help="an ECO's list: used spares and the nets routed again")
    parser.add_argument("--margin", type=float, default=15.0, help="margin round the change, um")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    used, changed = set(), set()
    if args.eco:
        for line in open(args.eco):
            words = line.split()
            if words and words[0] in ("register", "gate", "delay"):
                used.add(spares.unescape(words[1]))
            elif words and words[0] == "net":
                changed.add(spares.unescape(words[1]))

    macros = spares.read_lef(args.lef)
    die, components, pins, nets, ports = spares.read_def(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(number, 0) for number, name in
              enumerate(["die", "macro", "logic", "spare", "ring", "used", "wire"], start=1)}

    def box(x, y, w, h):
        return db.DBox(x, y, x + w, y + h)

    top.shapes(layers["die"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                               db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                               db.DPoint(die[0], die[1])], 0.5))
    groups = {}
    used_groups = set()
    for name, (master, x, y) in components.items():
        if spares.PHYSICAL.match(master):
            continue
        if master not in macros or macros[master]["size"] is None:
            sys.exit(f"picture: no LEF size for {master}")
        w, h = macros[master]["size"]
        match = spares.SPARE.match(name)
        if match:
            top.shapes(layers["used" if name in used else "spare"]).insert(box(x, y, w, h))
            groups.setdefault(match.group(1), []).append((x + w / 2, y + h / 2))
            if name in used:
                used_groups.add(match.group(1))
        elif h >= 1.0:
            top.shapes(layers["macro"]).insert(box(x, y, w, h))
        else:
            top.shapes(layers["logic"]).insert(box(x, y, w, h))
    if args.ring > 0:
        for group, points in groups.items():
            cx = sum(p[0] for p in points) / len(points)
            cy = sum(p[1] for p in points) / len(points)
            ring = [db.DPoint(cx + args.ring * math.cos(k * math.pi / 24), cy + args.ring * math.sin(k * math.pi / 24))
                     for k in range(49)]
            top.shapes(layers["used" if group in used_groups else "ring"]).insert(db.DPath(ring, 0.6))

    # wires of the nets routed again, and the window round them
    window = None
    if changed:
        text = open(args.def_file).read()
        dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        section = text[text.index("\nNETS "):text.index("END NETS")]
        for record in section.split(";\n"):
            words = record.split()
            if len(words) < 2 or spares.unescape(words[1]) not in changed:
                continue
            for statement in re.split(r"\b(?:ROUTED|NEW)\b", record)[1:]:
                points = []
                last = [None, None]
                for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                    last = [last[0] if x == "*" else int(x) / dbu, last[1] if y == "*" else int(y) / dbu]
                    points.append(db.DPoint(*last))
                if len(points) > 1:
                    top.shapes(layers["wire"]).insert(db.DPath(points, 0.3))
                for point in points:
                    grown = db.DBox(point.x - args.margin, point.y - args.margin,
                                    point.x + args.margin, point.y + args.margin)
                    window = grown if window is None else window + grown
        for name in used:
            master, x, y = components[name]
            w, h = macros[master]["size"]
            grown = db.DBox(x - args.margin, y - args.margin, x + w + args.margin, y + h + args.margin)
            window = grown if window is None else window + grown

    view = lay.LayoutView()
    view.show_layout(layout, False)
    colours = {"die": 0xffffff, "macro": 0x707070, "logic": 0x4a7fd0, "spare": 0xff2020, "ring": 0xff2020,
               "used": 0x20ff20, "wire": 0xffff00}
    for name, layer in layers.items():
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = 0 if name in ("spare", "logic", "used", "wire") else (5 if name == "macro" else 1)
        props.width = 2 if name in ("ring", "used") else 1
        view.insert_layer(view.end_layers(), props)
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.max_hier()
    shown = window if window is not None else db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2)
    view.zoom_box(shown)
    height = int(args.width * shown.height() / shown.width())
    view.save_image(args.output, args.width, height)
    print(f"picture: {args.output}, {len(groups)} spare groups marked")


if __name__ == "__main__":
    main()
