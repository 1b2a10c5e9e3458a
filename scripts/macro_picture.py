"""Layout picture with macro outlines"""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


# Metal layers M1 to M9 of the kit's stream map, and the outlines
METALS = {19, 20, 30, 40, 50, 60, 70, 80, 90, 10000}


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        with open(path) as source:
            for line in source:
                found = re.match(r"\s*MACRO\s+(\S+)", line)
                if found:
                    name = found.group(1)
                found = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
                if found and name:
                    sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def placed_macros(def_path, sizes):
    scale = None
    boxes = []
    with open(def_path) as source:
        for line in source:
            found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                scale = float(found.group(1))
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if found and found.group(2) in sizes:
                if scale is None:
                    sys.exit("macro_picture: FAIL, no UNITS line ahead of the components")
                width, height = sizes[found.group(2)]
                if found.group(5) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                left = int(found.group(3)) / scale
                bottom = int(found.group(4)) / scale
                boxes.append((found.group(1), db.DBox(left, bottom, left + width, bottom + height)))
    return boxes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF with the macros' sizes")
    parser.add_argument("--layers", required=True, help="KLayout layer properties")
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the macros and their outlines
    boxes = placed_macros(args.def_path, macro_sizes(args.lef))
    if not boxes:
        sys.exit("macro_picture: FAIL, no placed macro found in " + args.def_path)
    print(f"macro_picture: {len(boxes)} macros in {args.def_path}", flush=True)

    # Load the layout and draw each outline on a layer of its own
    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.load_layer_props(args.layers)
    layout = view.active_cellview().layout()
    top = layout.top_cell()
    outline = layout.layer(10000, 0)
    for _, box in boxes:
        top.shapes(outline).insert(box)
    view.add_missing_layers()
    for layer in view.each_layer():
        layer.visible = layer.source_layer in METALS
        if layer.source_layer == 10000:
            layer.frame_color = 0xFF2020
            layer.fill_color = 0xFF2020
            layer.dither_pattern = 1
            layer.width = 3

    # Save the whole cell at the given width
    view.set_config("background-color", "#000000")
    view.max_hier()
    view.zoom_fit()
    bounds = top.dbbox()
    height = max(1, round(args.width * bounds.height() / bounds.width()))
    view.save_image(args.out, args.width, height)
    print(f"macro_picture: wrote {args.out}, {args.width} x {height} px", flush=True)


if __name__ == "__main__":
    main()
