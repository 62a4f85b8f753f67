#!/usr/bin/env python3
"""Draw a placed DEF as a PNG picture, cells coloured by the unit that holds them."""

import argparse
import pathlib
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by instance-name prefix, in drawing order; the first match wins
UNITS = [
    ("syndrome", r"(^|/)u_syndrome[/.]", "#1f77b4"),
    ("erasure", r"(^|/)u_erasure[/.]", "#ff7f0e"),
    ("solver", r"(^|/)u_solver[/.]", "#2ca02c"),
    ("errata", r"(^|/)u_errata[/.]", "#d62728"),
    ("chien_forney", r"(^|/)u_chien_forney[/.]", "#9467bd"),
    ("fifo", r"(^|/)u_fifo[/.]", "#8c564b"),
    ("front_end", r"(^|/)u_(precode|erasure_mark)[/.]", "#e377c2"),
    ("ring", r"(^|/)u_ring(_node)?[/.]", "#bcbd22"),
    ("buffer", r"(^|/)u_buffer\d[/.]", "#17becf"),
    ("trunk", r"(^|/)u_trunk[/.]", "#000000"),
    ("port_buffer", r"^(input\d+|clk_rx\d+_buffer)$", "#ff00ff"),
    ("hold", r"(^|/)hold\d+$", "#ffd700"),
    ("spare", r"^spare_", "#00ffff"),
    ("other", r".", "#b0b0b0"),
]
MACRO_COLOUR = "#404040"


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = path.read_text(errors="replace")
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for entry in body.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, x, y, orient = match.groups()
            components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
    return units, [v / units for v in die], components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, type=pathlib.Path)
    parser.add_argument("--lef", action="append", default=[], type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--width", type=int, default=1200)
    parser.add_argument("--height", type=int, default=400)
    parser.add_argument("--window", type=float, nargs=4, metavar=("X1", "Y1", "X2", "Y2"),
                        help="draw only this part of the die, in microns")
    args = parser.parse_args()

    for path in [args.def_file, *args.lef]:
        if not path.is_file():
            print(f"layout_picture: missing {path}")
            return 1

    # Read the cell sizes and the placement
    sizes = read_sizes(args.lef)
    print(f"layout_picture: reading {args.def_file}")
    _, die, components = read_def(args.def_file)
    missing = sorted({master for _, master, *_ in components if master not in sizes})
    if missing:
        print(f"layout_picture: no size for {len(missing)} cells, such as {missing[:3]}")
        return 1

    # Put each unit's cells on a layer of its own
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {unit: layout.layer(index + 1, 0) for index, (unit, _, _) in enumerate(UNITS)}
    macro_layer = layout.layer(100, 0)
    die_layer = layout.layer(101, 0)
    patterns = [(unit, re.compile(pattern)) for unit, pattern, _ in UNITS]
    counts = {unit: 0 for unit, _, _ in UNITS}
    for name, master, x, y, orient in components:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.DBox(x, y, x + width, y + height)
        if width * height > 50:
            top.shapes(macro_layer).insert(box)
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        unit = next(unit for unit, pattern in patterns if pattern.search(name))
        counts[unit] += 1
        top.shapes(layers[unit]).insert(box)
    top.shapes(die_layer).insert(db.DBox(die[0], die[1], die[2], die[3]))
    print("layout_picture: " + ", ".join(f"{unit} {count}" for unit, count in counts.items() if count))

    # Draw with a fill colour per unit
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    view.add_missing_layers()
    colours = {layout.get_info(layer).layer: colour for (_, _, colour), layer in zip(UNITS, layers.values())}
    colours[layout.get_info(macro_layer).layer] = MACRO_COLOUR
    colours[layout.get_info(die_layer).layer] = "#000000"
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        colour = int(colours.get(properties.source_layer, "#808080")[1:], 16)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 1 if properties.source_layer == layout.get_info(die_layer).layer else 0
        node.next()
    view.max_hier()
    if args.window:
        view.zoom_box(db.DBox(*args.window))
    else:
        view.zoom_fit()
    args.out.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(args.out), args.width, args.height)
    print(f"layout_picture: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
