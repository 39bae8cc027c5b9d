"""Picture of a routed level from its GDS: the routing layers, one colour each."""

import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# GDS layer of each routing metal, drawing datatype, and its colour
METALS = [
    ("M2", 20, 0x4E79A7), ("M3", 30, 0x59A14F), ("M4", 40, 0xE15759),
    ("M5", 50, 0xF28E2B), ("M6", 60, 0x76B7B2), ("M7", 70, 0xB07AA1),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("output")
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, False)
    layout = view.cellview(index).layout()
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds_image: no cell {args.top} in {args.gds}")
    box = top.dbbox()
    if box.empty():
        sys.exit(f"gds_image: cell {args.top} is empty")
    view.active_cellview().cell = top

    drawn = 0
    for name, number, colour in METALS:
        if layout.find_layer(number, 0) is None:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.name = name
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = 5
        node.transparent = True
        view.insert_layer(view.end_layers(), node)
        drawn += 1
    if drawn == 0:
        sys.exit(f"gds_image: no routing layer in {args.gds}")

    view.max_hier()
    view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
    height = round(args.width * box.height() / box.width())
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {box.width():.1f} x {box.height():.1f} um, {drawn} layers")


if __name__ == "__main__":
    main()
