#!/usr/bin/env python3
# pcon layout picture

import argparse
import os
import subprocess
import sys
import tempfile

# Colour of each unit, by the first level of the instance path
UNIT_COLOURS = {
    "u_ingress": "#1f77b4",
    "u_regs": "#17becf",
    "u_cdc_fifo": "#9467bd",
    "u_cfg_sync": "#e377c2",
    "u_rate_buffer": "#2ca02c",
    "u_timing_regen": "#bcbd22",
    "u_audio": "#ff7f0e",
    "u_frl_packer": "#d62728",
    "other": "#7f7f7f",
    "macro": "#404040",
}

DUMP = r"""
import odb, sys
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
units = block.getDbUnitsPerMicron()
with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die {die.xMin()/units} {die.yMin()/units} {die.xMax()/units} {die.yMax()/units}\n")
    for inst in block.getInsts():
        master = inst.getMaster()
        name = master.getName()
        if name.startswith("TAPCELL") or name.startswith("FILLER") or name.startswith("DECAP"):
            continue
        box = inst.getBBox()
        kind = "macro" if master.isBlock() else inst.getName().split("/")[0]
        out.write(f"{kind} {box.xMin()/units} {box.yMin()/units} {box.xMax()/units} {box.yMax()/units}\n")
"""


def dump_boxes(odb_path, boxes_path):
    """Write every placed instance's box with its unit, using OpenROAD's odb."""
    with tempfile.NamedTemporaryFile("w", suffix=".py", delete=False) as script:
        script.write(DUMP)
    try:
        subprocess.run(["openroad", "-python", "-exit", "-no_splash", script.name, odb_path, boxes_path],
                       check=True, stdout=subprocess.DEVNULL)
    finally:
        os.unlink(script.name)


def render(boxes_path, png_path, width):
    """Draw the boxes, one layer per unit, with KLayout."""
    import klayout.db as kdb
    import klayout.lay as lay

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pcon")
    layers = {}
    die = None
    with open(boxes_path) as boxes:
        for line in boxes:
            kind, *coords = line.split()
            x0, y0, x1, y1 = (float(value) for value in coords)
            if kind == "die":
                die = (x0, y0, x1, y1)
                continue
            unit = kind if kind in UNIT_COLOURS else "other"
            if unit not in layers:
                layers[unit] = layout.layer(len(layers) + 1, 0, unit)
            top.shapes(layers[unit]).insert(kdb.DBox(x0, y0, x1, y1))
    outline = layout.layer(100, 0, "die")
    top.shapes(outline).insert(kdb.DPath([kdb.DPoint(die[0], die[1]), kdb.DPoint(die[2], die[1]),
                                          kdb.DPoint(die[2], die[3]), kdb.DPoint(die[0], die[3]),
                                          kdb.DPoint(die[0], die[1])], 0.5))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(True)
    cellview = view.cellview(index)
    cellview.layout().assign(layout)
    cellview.cell = cellview.layout().top_cell()
    for unit, layer in list(layers.items()) + [("die", outline)]:
        props = lay.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0@1"
        colour = int(UNIT_COLOURS.get(unit, "#000000")[1:], 16)
        props.fill_color = colour
        props.frame_color = colour
        props.dither_pattern = 0 if unit != "macro" else 2
        props.name = unit
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    height = int(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(png_path, width, height)


def main():
    parser = argparse.ArgumentParser(description="Draw the placed or routed pcon, coloured by unit.")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as scratch:
        boxes = os.path.join(scratch, "boxes.txt")
        print(f"layout_picture: reading {args.odb}")
        dump_boxes(args.odb, boxes)
        print(f"layout_picture: drawing {args.png}")
        render(boxes, args.png, args.width)
    return 0


if __name__ == "__main__":
    sys.exit(main())
