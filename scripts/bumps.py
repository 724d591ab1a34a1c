#!/usr/bin/env python3
# pcon bump feed points

import argparse
import os
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

# Bumps of each rail stand 50 um apart, VDD and VSS in alternating columns.
PITCH_UM = 50.0
FIRST_UM = {"VDD": (25.0, 25.0), "VSS": (50.0, 25.0)}
PAD_UM = 16.0
LAYER = "M9"


def straps(block, net, micron):
    """Centre lines of the net's M9 straps, in um."""
    found = set()
    for swire in block.findNet(net).getSWires():
        for box in swire.getWires():
            if not box.isVia() and box.getTechLayer().getName() == LAYER:
                found.add(((box.xMin() + box.xMax()) / 2 / micron, box.yMin() / micron, box.yMax() / micron))
    return sorted(found)


def feed_points(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    micron = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width, height = die.dx() / micron, die.dy() / micron
    points = {}
    for net, (first_x, first_y) in FIRST_UM.items():
        lines = straps(block, net, micron)
        points[net] = []
        y = first_y
        while y + PAD_UM / 2 <= height:
            x = first_x
            while x + PAD_UM / 2 <= width:
                # Feed every strap of the net under the pad, at the pad's centre row and its two quarter rows
                under = [line for line in lines if abs(line[0] - x) <= PAD_UM / 2 and line[1] <= y <= line[2]]
                if not under:
                    sys.exit(f"no {net} strap on {LAYER} under the bump at ({x}, {y}) um")
                for centre, _, _ in under:
                    for offset in (-PAD_UM / 4, 0.0, PAD_UM / 4):
                        points[net].append((centre, y + offset))
                x += PITCH_UM
            y += PITCH_UM
    return width, height, points


def main():
    parser = argparse.ArgumentParser(description="Print the bump feed points of the pcon grid for signoff/pcon.toml.")
    parser.add_argument("odb", help="database with the power grid (2_floorplan.odb or later)")
    parser.add_argument("--out", help="write the TOML lines to this file instead of the terminal")
    arguments = parser.parse_args()
    width, height, points = feed_points(arguments.odb)
    lines = [f"# die {width:.3f} x {height:.3f} um, {PAD_UM:g} um pads at {PITCH_UM:g} um per rail", "[power]"]
    for net, feeds in points.items():
        rows = ",\n  ".join(f'["{LAYER}", {x:.3f}, {y:.3f}]' for x, y in feeds)
        lines.append(f"sources.{net} = [\n  {rows},\n]")
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write("\n".join(lines) + "\n")
    else:
        print("\n".join(lines))
    print(f"{len(points['VDD'])} VDD and {len(points['VSS'])} VSS feed points", file=sys.stderr)


if __name__ == "__main__":
    main()
