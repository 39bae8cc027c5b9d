"""Picture of a placed block from its DEF and LEFs, cells coloured by unit."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

# One colour a unit, in order of name, then again from the start
PALETTE = [
    0x1F77B4, 0xFF7F0E, 0x2CA02C, 0xD62728, 0x9467BD, 0x8C564B,
    0xE377C2, 0x7F7F7F, 0xBCBD22, 0x17BECF, 0x393B79, 0xAD494A,
]
OTHER_COLOUR = 0xC8C8C8
MACRO_COLOUR = 0x505050
SMALL_UNIT = 20
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def macro_sizes(lef_files):
    """Width and height in microns of every LEF macro."""
    sizes = {}
    for path in lef_files:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def placed_cells(def_file):
    """Die box and (name, master, x, y, orientation) of each placed component."""
    units_per_micron = None
    die = None
    cells = []
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    pending = ""
    with open(def_file) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units_per_micron = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                pending += line
                if ";" in line:
                    match = component.match(pending.replace("\n", " "))
                    if match:
                        name, master, x, y, orientation = match.groups()
                        cells.append((name, master, float(x), float(y), orientation))
                    pending = ""
    if units_per_micron is None or die is None:
        sys.exit(f"layout_image: {def_file} has no UNITS or DIEAREA")
    return units_per_micron, die, cells


def unit_of(name, is_macro):
    """First level of the hierarchy in a flat instance name."""
    name = name.replace("\\", "")
    if "." in name:
        return name.split(".")[0]
    if is_macro or name.startswith("u_"):
        return name
    return ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--macro", action="append", default=[], help="master drawn dark as a block")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("output")
    args = parser.parse_args()

    sizes = macro_sizes(args.lef)
    units_per_micron, die, cells = placed_cells(args.def_file)
    if not cells:
        sys.exit(f"layout_image: {args.def_file} has no placed components")

    # Cell boxes by unit in database units of 1 nm
    scale = 1000.0 / units_per_micron
    boxes = {}
    blocks = []
    for name, master, x, y, orientation in cells:
        if master.startswith(PHYSICAL):
            continue
        if master not in sizes:
            sys.exit(f"layout_image: no LEF macro {master}")
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(round(x * scale), round(y * scale), round(x * scale + width * 1000), round(y * scale + height * 1000))
        if master in args.macro:
            blocks.append(box)
        else:
            boxes.setdefault(unit_of(name, False), []).append(box)

    # Units of a few cells (single synchronizers) would not show, so they
    # join the unnamed cells
    for unit in [unit for unit, unit_boxes in boxes.items() if unit and len(unit_boxes) < SMALL_UNIT]:
        boxes.setdefault("", []).extend(boxes.pop(unit))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    die_box = db.Box(*(round(value * scale) for value in die))
    layers = [(layout.layer(1000, 0), 0xF4F4F4, 0x000000)]
    top.shapes(layers[0][0]).insert(die_box)
    units = sorted(boxes, key=lambda unit: (unit != "", unit))
    for number, unit in enumerate(units, start=1):
        colour = OTHER_COLOUR if unit == "" else PALETTE[(number - 1 - ("" in boxes)) % len(PALETTE)]
        layer = layout.layer(1000 + number, 0)
        top.shapes(layer).insert(db.Region(boxes[unit]))
        layers.append((layer, colour, colour))
        print(f"{unit or 'other cells'}: {len(boxes[unit])} cells, #{colour:06x}")
    if blocks:
        layer = layout.layer(2000, 0)
        top.shapes(layer).insert(db.Region(blocks))
        layers.append((layer, MACRO_COLOUR, 0x000000))
        print(f"blocks: {len(blocks)}, #{MACRO_COLOUR:06x}")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for layer, fill, frame in layers:
        properties = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        properties.source = f"{info.layer}/{info.datatype}@{index + 1}"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    height = max(1, round(args.width * die_box.height() / max(1, die_box.width())))
    view.save_image(args.output, args.width, height)


if __name__ == "__main__":
    main()
