# pcon detailed-route violation map
#
# Run with OpenROAD's Python, for example:
#   openroad -python -exit flow/scripts/drc_map.py --drc 5_route_drc.rpt --odb 5_1_grt.odb --out build/drc-map
# The database gives the cells, pins, macros, channels and power straps that the violations are binned against.

import argparse
import math
import os
import re
import sys
import tempfile

VIOLATION = re.compile(r"^violation type: (.+?)\s*$")
SOURCES = re.compile(r"^\s+srcs:(.*)$")
CONGESTION = re.compile(r"^\s+congestion information:")
BOX = re.compile(
    r"^\s+bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)\s*$"
)
SOURCE_KINDS = ("net", "iterm", "bterm", "inst", "obs", "blockage", "pin")
SUPPLIES = ("VDD", "VSS")
# Short names that the router's log uses
LABELS = {"Lef58SpacingEndOfLine": "EOL", "Lef58CutSpacingTable": "CutSpcTbl", "Lef58EolKeepOut": "eolKeepOut",
          "Cut Short": "Short"}


class ReportError(Exception):
    pass


def parse_report(path):
    violations = []
    current = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            if not line.strip():
                continue
            match = VIOLATION.match(line)
            if match:
                if current is not None and "box" not in current:
                    raise ReportError(f"{path}:{number}: violation without a bbox line")
                kind = match.group(1)
                current = {"type": LABELS.get(kind, kind), "sources": []}
                violations.append(current)
                continue
            if current is None:
                raise ReportError(f"{path}:{number}: line outside a violation: {line.rstrip()}")
            match = SOURCES.match(line)
            if match:
                current["sources"] = match.group(1).split()
                continue
            if CONGESTION.match(line):
                continue
            match = BOX.match(line)
            if match:
                x1, y1, x2, y2 = (float(value) for value in match.groups()[:4])
                current["box"] = (x1, y1, x2, y2)
                current["layer"] = match.group(5)
                continue
            raise ReportError(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if current is not None and "box" not in current:
        raise ReportError(f"{path}: last violation has no bbox line")
    return violations


def source_class(sources):
    """Name what a violation involves: two signal nets, a signal and the supply, a pin, an obstruction."""
    kinds = set()
    for source in sources:
        kind, _, name = source.partition(":")
        if kind not in SOURCE_KINDS:
            raise ReportError(f"unknown violation source {source}")
        if kind == "net" and name in SUPPLIES:
            kinds.add("supply")
        elif kind == "net":
            kinds.add("signal")
        elif kind in ("iterm", "bterm", "inst", "pin"):
            kinds.add("pin")
        else:
            kinds.add("obstruction")
    signals = sum(1 for source in sources if source.startswith("net:") and source[4:] not in SUPPLIES)
    if kinds == {"signal"}:
        return "signal-signal" if signals > 1 else "signal alone"
    return "-".join(sorted(kinds)) if kinds else "none"


class Layout:
    """Cells, pins, macros, channels and supply straps of the database, in microns."""

    def __init__(self, path):
        import odb

        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        block = self.db.getChip().getBlock()
        self.micron = float(block.getDbUnitsPerMicron())
        die = block.getDieArea()
        self.die = tuple(value / self.micron for value in (die.xMin(), die.yMin(), die.xMax(), die.yMax()))
        self.cells = []
        self.macros = []
        self.pins = []
        for inst in block.getInsts():
            master = inst.getMaster()
            box = self.rect(inst.getBBox())
            if master.isBlock():
                self.macros.append((inst.getName(), box))
                continue
            if master.isFiller():
                continue
            self.cells.append((master.getName(), box))
            for iterm in inst.getITerms():
                if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
                    continue
                pin = self.rect(iterm.getBBox())
                self.pins.append(((pin[0] + pin[2]) / 2, (pin[1] + pin[3]) / 2))
        self.channels = [self.rect(blockage.getBBox()) for blockage in block.getBlockages() if blockage.isSoft()]
        self.straps = {}
        for net in block.getNets():
            if not net.isSpecial():
                continue
            for wire in net.getSWires():
                for box in wire.getWires():
                    if box.isVia():
                        continue
                    layer = box.getTechLayer().getName()
                    if layer == "M5":
                        self.straps.setdefault(layer, []).append(self.rect(box))

    def rect(self, box):
        return (box.xMin() / self.micron, box.yMin() / self.micron, box.xMax() / self.micron, box.yMax() / self.micron)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def distance(point, box):
    dx = max(box[0] - point[0], 0.0, point[0] - box[2])
    dy = max(box[1] - point[1], 0.0, point[1] - box[3])
    return math.hypot(dx, dy)


def region_of(point, layout, edge):
    for box in layout.channels:
        if distance(point, box) == 0.0:
            return "macro channel"
    for _, box in layout.macros:
        if distance(point, box) == 0.0:
            return "over a macro"
    for _, box in layout.macros:
        if distance(point, box) <= edge:
            return f"within {edge:g} um of a macro"
    return "standard-cell area"


def strap_gap(point, straps):
    """Horizontal distance to the nearest upright strap (M5), so 0 means under it."""
    return min((max(box[0] - point[0], 0.0, point[0] - box[2]) for box in straps), default=float("inf"))


def table(title, header, rows):
    lines = [title]
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        lines.append("  ".join(str(cell).rjust(width) for cell, width in zip(row, widths)))
    return "\n".join(lines) + "\n"


def summarize(violations, layout, bin_size, edge):
    out = []
    total = len(violations)
    out.append(f"Violations: {total}\n")

    # Count by type and layer
    layers = sorted({violation["layer"] for violation in violations},
                    key=lambda name: int(re.sub(r"\D", "", name) or 0) * 2 + (name[0] == "V"))
    kinds = sorted({violation["type"] for violation in violations})
    rows = []
    for kind in kinds:
        counts = [sum(1 for v in violations if v["type"] == kind and v["layer"] == layer) for layer in layers]
        rows.append([kind] + counts + [sum(counts)])
    rows.append(["total"] + [sum(1 for v in violations if v["layer"] == layer) for layer in layers] + [total])
    out.append(table("By type and layer", ["type"] + layers + ["total"], rows))

    # Count by what the violation involves
    classes = {}
    for violation in violations:
        key = (source_class(violation["sources"]), violation["layer"])
        classes[key] = classes.get(key, 0) + 1
    rows = [[name, layer, count] for (name, layer), count in sorted(classes.items(), key=lambda item: -item[1])[:20]]
    out.append(table("By sources and layer (top 20)", ["sources", "layer", "count"], rows))

    if layout is None:
        return "\n".join(out), None

    # Count by region
    centres = [((v["box"][0] + v["box"][2]) / 2, (v["box"][1] + v["box"][3]) / 2) for v in violations]
    regions = {}
    for centre in centres:
        name = region_of(centre, layout, edge)
        regions[name] = regions.get(name, 0) + 1
    rows = [[name, count, f"{100.0 * count / max(total, 1):.1f}%"] for name, count in sorted(regions.items(), key=lambda item: -item[1])]
    out.append(table("By region", ["region", "count", "share"], rows))

    # Distance to the M5 straps, against the share of the die at that distance
    straps = [(box[0], -1e9, box[2], 1e9) for box in layout.straps.get("M5", [])]
    if straps:
        limits = [0.0, 0.1, 0.3, 0.6, 1.2, float("inf")]
        rows = []
        die_width = layout.die[2] - layout.die[0]
        samples = [layout.die[0] + (index + 0.5) * die_width / 4000 for index in range(4000)]
        gaps = [strap_gap((x, 0.0), straps) for x in samples]
        violation_gaps = [strap_gap(centre, straps) for centre in centres]
        for low, high in zip(limits, limits[1:]):
            count = sum(1 for gap in violation_gaps if low <= gap < high)
            share = sum(1 for gap in gaps if low <= gap < high) / len(gaps)
            label = f"{low:g} to {high:g} um" if high != float("inf") else f"over {low:g} um"
            rows.append([label, count, f"{100.0 * count / max(total, 1):.1f}%", f"{100.0 * share:.1f}%"])
        out.append(table("By horizontal distance to an M5 supply strap", ["distance", "count", "share", "die share"], rows))

    # Cells under the violations on M1 to M3, against how many of each there are
    grid = {}
    for index, (_, box) in enumerate(layout.cells):
        for column in range(int(box[0] // 2), int(box[2] // 2) + 1):
            for line in range(int(box[1] // 2), int(box[3] // 2) + 1):
                grid.setdefault((column, line), []).append(index)
    under = {}
    placed = {}
    area = {}
    for name, box in layout.cells:
        family = re.sub(r"_ASAP7_75t_\w+$", "", name)
        placed[family] = placed.get(family, 0) + 1
        area[family] = area.get(family, 0.0) + (box[2] - box[0]) * (box[3] - box[1])
    low = 0
    for violation, (x, y) in zip(violations, centres):
        if violation["layer"] not in ("M1", "V1", "M2", "V2", "M3"):
            continue
        low += 1
        for index in grid.get((int(x // 2), int(y // 2)), []):
            name, box = layout.cells[index]
            if box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                family = re.sub(r"_ASAP7_75t_\w+$", "", name)
                under[family] = under.get(family, 0) + 1
                break
    rows = [[family, count, placed.get(family, 0), f"{100.0 * count / placed[family]:.1f}",
             f"{count / area[family]:.2f}"]
            for family, count in sorted(under.items(), key=lambda item: -item[1])[:15]]
    everything = sum(area.values())
    rows.append(["all cells", sum(under.values()), sum(placed.values()),
                 f"{100.0 * sum(under.values()) / sum(placed.values()):.1f}", f"{sum(under.values()) / everything:.2f}"])
    out.append(table(f"Cell under the centre of each of the {low} violations on M1 to M3 (top 15)",
                     ["cell", "violations", "placed", "per 100 placed", "per um2 of cell"], rows))

    # Bins over the die
    x0, y0, x1, y1 = layout.die
    columns = int(math.ceil((x1 - x0) / bin_size))
    lines = int(math.ceil((y1 - y0) / bin_size))
    bins = {}
    for column in range(columns):
        for line in range(lines):
            box = (x0 + column * bin_size, y0 + line * bin_size,
                   min(x0 + (column + 1) * bin_size, x1), min(y0 + (line + 1) * bin_size, y1))
            free = (box[2] - box[0]) * (box[3] - box[1]) - sum(overlap(box, macro) for _, macro in layout.macros)
            bins[(column, line)] = {"box": box, "free": free, "cells": 0.0, "pins": 0, "violations": 0, "m2": 0}
    for _, box in layout.cells:
        column = min(int(((box[0] + box[2]) / 2 - x0) // bin_size), columns - 1)
        line = min(int(((box[1] + box[3]) / 2 - y0) // bin_size), lines - 1)
        bins[(column, line)]["cells"] += (box[2] - box[0]) * (box[3] - box[1])
    for x, y in layout.pins:
        column = min(int((x - x0) // bin_size), columns - 1)
        line = min(int((y - y0) // bin_size), lines - 1)
        bins[(column, line)]["pins"] += 1
    for violation, (x, y) in zip(violations, centres):
        column = min(max(int((x - x0) // bin_size), 0), columns - 1)
        line = min(max(int((y - y0) // bin_size), 0), lines - 1)
        bins[(column, line)]["violations"] += 1
        if violation["layer"] == "M2":
            bins[(column, line)]["m2"] += 1

    # Violations by the bin's cell density and pin density
    def bracket_table(title, key, limits, unit):
        rows = []
        for low, high in zip(limits, limits[1:]):
            chosen = [b for b in bins.values() if b["free"] > 0.25 * bin_size * bin_size and low <= key(b) < high]
            count = sum(b["violations"] for b in chosen)
            pins = sum(b["pins"] for b in chosen)
            label = f"{low:g} to {high:g}{unit}" if high != float("inf") else f"{low:g}{unit} and over"
            rows.append([label, len(chosen), pins, count, f"{100.0 * count / max(total, 1):.1f}%",
                         f"{1000.0 * count / pins:.1f}" if pins else "-"])
        return table(title, ["range", "bins", "pins", "violations", "share", "per 1000 pins"], rows)

    out.append(bracket_table(f"By cell density of the {bin_size:g} um bin (cell area over the area outside macros)",
                             lambda b: 100.0 * b["cells"] / b["free"] if b["free"] > 0 else 0.0,
                             [0, 20, 40, 50, 60, 70, 80, 90, float("inf")], "%"))
    out.append(bracket_table(f"By pin density of the {bin_size:g} um bin (signal pins per um2 outside macros)",
                             lambda b: b["pins"] / b["free"] if b["free"] > 0 else 0.0,
                             [0, 2, 4, 6, 8, 10, 12, float("inf")], "/um2"))

    # Worst bins
    ranked = sorted(bins.values(), key=lambda b: -b["violations"])[:15]
    rows = [[f"({b['box'][0]:.0f}, {b['box'][1]:.0f})", b["violations"], b["m2"],
             f"{100.0 * b['cells'] / b['free']:.0f}%" if b["free"] > 0 else "-",
             f"{b['pins'] / b['free']:.2f}" if b["free"] > 0 else "-",
             region_of(((b['box'][0] + b['box'][2]) / 2, (b['box'][1] + b['box'][3]) / 2), layout, edge)]
            for b in ranked]
    out.append(table(f"Worst {bin_size:g} um bins (lower left corner)",
                     ["bin", "violations", "on M2", "cell density", "pins/um2", "region of its centre"], rows))

    # Map of the die, top row first
    shades = " .:-=+*#%@"
    peak = max(b["violations"] for b in bins.values()) or 1
    art = [f"Violations per {bin_size:g} um bin, top of the die first ('M' is a bin that is mostly macro, '@' is {peak})"]
    for line in reversed(range(lines)):
        row = ""
        for column in range(columns):
            b = bins[(column, line)]
            if b["free"] < 0.25 * bin_size * bin_size and b["violations"] == 0:
                row += "M"
            else:
                row += shades[min(len(shades) - 1, int(math.ceil(b["violations"] / peak * (len(shades) - 1))))]
        art.append("|" + row + "|")
    out.append("\n".join(art) + "\n")
    return "\n".join(out), bins


def write_svg(path, layout, violations, bins, bin_size):
    x0, y0, x1, y1 = layout.die
    scale = 5.0
    peak = max(b["violations"] for b in bins.values()) or 1
    parts = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{(x1 - x0) * scale:.0f}" height="{(y1 - y0) * scale:.0f}">',
             f'<rect width="100%" height="100%" fill="white"/>']
    for b in bins.values():
        if b["violations"] == 0:
            continue
        left, bottom, right, top = b["box"]
        level = b["violations"] / peak
        parts.append(f'<rect x="{(left - x0) * scale:.1f}" y="{(y1 - top) * scale:.1f}" width="{(right - left) * scale:.1f}" '
                     f'height="{(top - bottom) * scale:.1f}" fill="rgb(255,{int(255 * (1 - level))},{int(255 * (1 - level))})"/>')
    for _, box in layout.macros:
        parts.append(f'<rect x="{(box[0] - x0) * scale:.1f}" y="{(y1 - box[3]) * scale:.1f}" width="{(box[2] - box[0]) * scale:.1f}" '
                     f'height="{(box[3] - box[1]) * scale:.1f}" fill="none" stroke="blue" stroke-width="1"/>')
    for violation in violations:
        x = ((violation["box"][0] + violation["box"][2]) / 2 - x0) * scale
        y = (y1 - (violation["box"][1] + violation["box"][3]) / 2) * scale
        parts.append(f'<circle cx="{x:.1f}" cy="{y:.1f}" r="0.6" fill="black"/>')
    parts.append("</svg>")
    with open(path, "w") as svg:
        svg.write("\n".join(parts) + "\n")


def selftest():
    good = ("violation type: Short\n\tsrcs: net:a net:VSS\n\tbbox = (1.0000, 2.0000) - (1.5000, 2.5000) on Layer M2\n"
            "violation type: eolKeepOut\n\tsrcs: net:a \n\tbbox = (3.0000, 4.0000) - (3.1000, 4.1000) on Layer M3\n")
    bad = good.replace("bbox = (3.0000", "box = (3.0000")
    with tempfile.TemporaryDirectory() as folder:
        for name, text in (("good.rpt", good), ("bad.rpt", bad)):
            with open(os.path.join(folder, name), "w") as report:
                report.write(text)
        parsed = parse_report(os.path.join(folder, "good.rpt"))
        if [v["type"] for v in parsed] != ["Short", "eolKeepOut"] or source_class(parsed[0]["sources"]) != "signal-supply":
            print("selftest: FAIL, good report misread")
            return 1
        try:
            parse_report(os.path.join(folder, "bad.rpt"))
        except ReportError as error:
            print(f"selftest: bad report rejected ({error})")
        else:
            print("selftest: FAIL, bad report accepted")
            return 1
    print("selftest: pass")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Bin detailed-route violations by layer, type and location")
    parser.add_argument("--drc", help="DRC report of detailed_route -output_drc")
    parser.add_argument("--odb", help="database with the same placement (5_1_grt.odb for the main route)")
    parser.add_argument("--expect", type=int, help="violation count that the router logged, checked against the report")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    parser.add_argument("--edge", type=float, default=3.0, help="distance in um that counts as a macro's edge")
    parser.add_argument("--out", help="folder for summary.txt and map.svg")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()

    if args.selftest:
        return selftest()
    if not args.drc:
        parser.error("--drc is required")

    # Read the report
    print(f"Reading {args.drc}")
    violations = parse_report(args.drc)
    if not violations:
        raise ReportError(f"{args.drc} holds no violations")
    if args.expect is not None and args.expect != len(violations):
        raise ReportError(f"{args.drc} holds {len(violations)} violations, the router logged {args.expect}")

    # Read the layout
    layout = None
    if args.odb:
        print(f"Reading {args.odb}")
        layout = Layout(args.odb)

    # Bin and write
    text, bins = summarize(violations, layout, args.bin, args.edge)
    print(text)
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "summary.txt"), "w") as summary:
            summary.write(text)
        if layout is not None:
            write_svg(os.path.join(args.out, "map.svg"), layout, violations, bins, args.bin)
        print(f"Wrote {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ReportError as error:
        print(f"drc_map: {error}", file=sys.stderr)
        sys.exit(1)
