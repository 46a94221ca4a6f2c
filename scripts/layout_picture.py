#!/usr/bin/env python3
import argparse
import re

import klayout.db as db
import klayout.lay as lay

CLASSES = [
    # name, cell pattern, fill colour, dither pattern
    ("macro", r"RM_IHPSG13_", 0x9aa5b1, 0),
    ("flop", r"sg13g2_s?df", 0xd0402b, 0),
    ("latch", r"sg13g2_dl(?!ygate)", 0x7b2cbf, 0),
    ("buffer", r"sg13g2_(buf|dlygate|inv)_", 0x2e8b57, 0),
    ("logic", r"sg13g2_", 0x3a6fd8, 0),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--height", type=int, default=1000)
    args = parser.parse_args()

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE (240/0)"
    options.lefdef_config = config
    source = db.Layout()
    source.read(args.def_file, options)
    top = source.top_cell()

    picture = db.Layout()
    picture.dbu = source.dbu
    cell = picture.create_cell(top.name)
    layers = {name: picture.layer(index + 1, 0) for index, (name, *_rest) in enumerate(CLASSES)}
    frame = picture.layer(100, 0)
    cell.shapes(frame).insert(db.Box(top.bbox()))

    counts = dict.fromkeys(layers, 0)
    for inst in top.each_inst():
        name = inst.cell.name
        if re.match(r"sg13g2_(fill|decap)", name):
            continue
        for kind, pattern, *_rest in CLASSES:
            if re.match(pattern, name):
                cell.shapes(layers[kind]).insert(inst.bbox())
                counts[kind] += 1
                break

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(picture)
    view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.set_config("cell-box-visible", "false")
    for order, (kind, _pattern, colour, dither) in enumerate(CLASSES):
        props = lay.LayerPropertiesNode()
        props.source = f"{order + 1}/0@{index + 1}"
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = dither
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerPropertiesNode()
    props.source = f"100/0@{index + 1}"
    props.frame_color = 0x000000
    props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(args.png, args.width, args.height)
    print(" ".join(f"{kind} {count}" for kind, count in counts.items()))


if __name__ == "__main__":
    main()
