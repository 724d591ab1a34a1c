#!/usr/bin/env python3
# pcon floorplan check

import argparse
import os
import re
import subprocess
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__)] + sys.argv[1:])

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")

# Targets
UTILIZATION_PLAN = 52.0
UTILIZATION_BAND = (40.0, 62.0)
ASPECT_PLAN = 1.8
ASPECT_TOLERANCE = 0.05
HALO_UM = 2.0
CHANNEL_UM = 10.0
TOP_LAYER = "M7"
OBSTRUCTION_WIDTH_UM = 1.024
OBSTRUCTION_PITCH_UM = 3.072
CHAIN_LIMIT = 500
SIDES = {
    "west": ["rx_*", "cfg_rsp_*", "clk_link", "rst_link_n"],
    "east": ["tx_*", "clk_core", "rst_core_n"],
    "south": ["scan_*"],
}
BANK_MASTER = "fakeram_256x128"
SMALL_MASTERS = ("fakeram7_256x32", "fakeram7_128x64")
SYNCHRONIZER_MASTER = "DFFASRHQN"


def matches(name, patterns):
    return any(re.fullmatch(pattern.replace("[", r"\[").replace("*", ".*"), name) for pattern in patterns)


def index_key(name):
    return [int(number) for number in re.findall(r"\d+", name)], name


class Design:
    def __init__(self, path, settings):
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, path)
        self.block = self.db.getChip().getBlock()
        self.micron = self.block.getDbUnitsPerMicron()
        self.die = self.block.getDieArea()
        self.core = self.block.getCoreArea()
        self.settings = settings

    def um(self, value):
        return value / self.micron

    def macros(self, master=None):
        found = [inst for inst in self.block.getInsts() if inst.getMaster().isBlock()]
        if master:
            found = [inst for inst in found if inst.getMaster().getName() == master]
        return sorted(found, key=lambda inst: index_key(inst.getName()))


# Each check returns a list of faults and a short summary

def check_utilization(design):
    area = 0
    for inst in design.block.getInsts():
        if inst.getMaster().getType() not in ("CORE_SPACER",) and not inst.getMaster().getName().startswith(("FILLER", "DECAP")):
            box = inst.getMaster()
            area += box.getWidth() * box.getHeight()
    core = design.core.dx() * design.core.dy()
    percent = 100.0 * area / core
    low, high = UTILIZATION_BAND
    faults = [] if low <= percent <= high else [f"utilization {percent:.1f}% lies outside {low:g} to {high:g}%"]
    return faults, f"{percent:.1f}% of {design.um(design.um(core)):.0f} um2 (plan {UTILIZATION_PLAN:g}%)"


def check_aspect(design):
    aspect = design.core.dx() / design.core.dy()
    faults = []
    if abs(aspect / ASPECT_PLAN - 1.0) > ASPECT_TOLERANCE:
        faults.append(f"core aspect {aspect:.3f} is more than 5% from {ASPECT_PLAN}")
    return faults, f"core {design.um(design.core.dx()):.3f} x {design.um(design.core.dy()):.3f} um, {aspect:.3f} to 1"


def overlaps(a, b, margin=0):
    return (a.xMin() - margin < b.xMax() and b.xMin() - margin < a.xMax()
            and a.yMin() - margin < b.yMax() and b.yMin() - margin < a.yMax())


def check_keepouts(design):
    faults = []
    macros = design.macros()
    halo = round(HALO_UM * design.micron) - 1
    for i, a in enumerate(macros):
        for b in macros[i + 1:]:
            if overlaps(a.getBBox(), b.getBBox()):
                faults.append(f"{a.getName()} overlaps {b.getName()}")
    close = [row.getName() for row in design.block.getRows()
             if any(overlaps(row.getBBox(), macro.getBBox(), halo) for macro in macros)]
    if close:
        faults.append(f"{len(close)} rows run within {HALO_UM} um of a macro, e.g. {close[0]}")
    # Cells count only once legalized, since global placement ignores rows
    cells = [inst for inst in design.block.getInsts() if not inst.getMaster().isBlock() and inst.isPlaced()]
    row_height = design.block.getRows()[0].getSite().getHeight()
    legal = all((inst.getLocation()[1] - design.core.yMin()) % row_height == 0 for inst in cells)
    if not legal:
        cells = []
    crowded = 0
    for inst in cells:
        for macro in macros:
            if overlaps(inst.getBBox(), macro.getBBox(), halo):
                crowded += 1
                if crowded <= 5:
                    faults.append(f"{inst.getName()} sits within {HALO_UM} um of {macro.getName()}")
                break
    if crowded > 5:
        faults.append(f"{crowded - 5} more cells sit within the halo")
    for macro in macros:
        box = macro.getBBox()
        edges = {"west": box.xMin() == design.core.xMin(), "east": box.xMax() == design.core.xMax(),
                 "south": box.yMin() == design.core.yMin(), "north": box.yMax() == design.core.yMax()}
        if not any(edges.values()):
            faults.append(f"{macro.getName()} is not flush with a core edge")
    state = "legalized cells" if legal else "rows only, cells not legalized yet"
    return faults, f"{len(macros)} macros, halo {HALO_UM} um ({state})"


def check_orientations(design):
    faults = []
    banks = design.macros(BANK_MASTER)
    if len(banks) != 8:
        faults.append(f"expected 8 {BANK_MASTER} banks, found {len(banks)}")
        return faults, ""
    for index, bank in enumerate(banks):
        wanted = "MY" if index % 2 == 0 else "R0"
        if bank.getOrient() != wanted:
            faults.append(f"bank {index} ({bank.getName()}) is {bank.getOrient()}, not {wanted}")
        if bank.getBBox().yMax() != design.core.yMax():
            faults.append(f"bank {index} is not on the north edge")
    lefts = [bank.getBBox().xMin() for bank in banks]
    if lefts != sorted(lefts):
        faults.append("banks do not run west to east in index order")
    blockages = [blockage.getBBox() for blockage in design.block.getBlockages() if blockage.isSoft()]
    for pair in range(4):
        left, right = banks[2 * pair].getBBox(), banks[2 * pair + 1].getBBox()
        channel = design.um(right.xMin() - left.xMax())
        if abs(channel - CHANNEL_UM) > 0.01:
            faults.append(f"pair {pair} has a {channel:.2f} um pin channel, not {CHANNEL_UM:g}")
        if not any(box.xMin() <= left.xMax() and box.xMax() >= right.xMin() for box in blockages):
            faults.append(f"pair {pair} has no soft blockage in its pin channel")
    small = [macro for master in SMALL_MASTERS for macro in design.macros(master)]
    for macro in small:
        if macro.getBBox().yMin() != design.core.yMin():
            faults.append(f"{macro.getName()} is not on the south edge")
    samples = design.macros(SMALL_MASTERS[0])
    if [macro.getOrient() for macro in samples] != ["MY", "R0"]:
        faults.append(f"the sample stores are {[macro.getOrient() for macro in samples]}, not MY then R0")
    return faults, "banks " + " ".join(bank.getOrient() for bank in banks)


def pin_side(design, bterm):
    box = bterm.getBBox()
    distances = {"west": box.xMin() - design.die.xMin(), "east": design.die.xMax() - box.xMax(),
                 "south": box.yMin() - design.die.yMin(), "north": design.die.yMax() - box.yMax()}
    return min(distances, key=distances.get)


def check_pins(design):
    faults = []
    counts = {side: 0 for side in SIDES}
    small = [macro.getBBox() for master in SMALL_MASTERS for macro in design.macros(master)]
    small_west = min(box.xMin() for box in small) if small else None
    small_east = max(box.xMax() for box in small) if small else None
    for bterm in design.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = [side for side, patterns in SIDES.items() if matches(name, patterns)]
        if not wanted:
            faults.append(f"{name} has no planned side")
            continue
        if not bterm.getBPins() or bterm.getFirstPinPlacementStatus() in ("NONE", "UNPLACED"):
            faults.append(f"{name} is not placed")
            continue
        side = pin_side(design, bterm)
        if side != wanted[0]:
            faults.append(f"{name} is on the {side} edge, not the {wanted[0]}")
            continue
        counts[side] += 1
        middle = (bterm.getBBox().xMin() + bterm.getBBox().xMax()) / 2
        if small and matches(name, ["scan_*_link*"]) and middle > small_west:
            faults.append(f"{name} lies east of the west edge of the small SRAMs")
        if small and matches(name, ["scan_*_core*"]) and middle < small_east:
            faults.append(f"{name} lies west of the east edge of the small SRAMs")
    return faults, ", ".join(f"{side} {count}" for side, count in counts.items())


def check_layers(design):
    faults = []
    layer = design.settings.get("MAX_ROUTING_LAYER")
    if layer != TOP_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {layer}, not {TOP_LAYER}")
    tech = design.db.getTech()
    m7 = tech.findLayer(TOP_LAYER)
    boxes = sorted((obstruction.getBBox() for obstruction in design.block.getObstructions()
                    if obstruction.getBBox().getTechLayer() and obstruction.getBBox().getTechLayer().getName() == TOP_LAYER),
                   key=lambda box: box.xMin())
    if not boxes:
        return faults + ["no M7 obstructions"], ""
    width = round(OBSTRUCTION_WIDTH_UM * design.micron)
    pitch = round(OBSTRUCTION_PITCH_UM * design.micron)
    for box in boxes:
        if box.xMax() - box.xMin() != width or box.yMin() > design.die.yMin() or box.yMax() < design.die.yMax():
            faults.append(f"M7 obstruction at x = {design.um(box.xMin()):.3f} um is not {OBSTRUCTION_WIDTH_UM} um wide over the full height")
            break
    steps = {b.xMin() - a.xMin() for a, b in zip(boxes, boxes[1:])}
    if steps != {pitch}:
        faults.append(f"M7 obstructions step by {sorted(design.um(step) for step in steps)} um, not {OBSTRUCTION_PITCH_UM}")
    if boxes[0].xMin() - design.die.xMin() >= pitch or design.die.xMax() - boxes[-1].xMax() >= pitch:
        faults.append("M7 obstructions do not reach both die edges")
    grid = design.block.findTrackGrid(m7)
    tracks = []
    for pattern in range(grid.getNumGridPatternsX()):
        origin, count, step = grid.getGridPatternX(pattern)
        tracks += [origin + i * step for i in range(count)]
    covered = sum(1 for x in tracks if any(box.xMin() <= x <= box.xMax() for box in boxes))
    share = covered / len(tracks) if tracks else 0
    if abs(share - 1 / 3) > 0.02:
        faults.append(f"M7 obstructions cover {100 * share:.1f}% of the tracks, not a third")
    return faults, f"top signal layer {layer}, {len(boxes)} M7 obstructions covering {100 * share:.1f}% of {len(tracks)} tracks"


def check_scan(design):
    faults = []
    flops = {}
    plain = []
    for inst in design.block.getInsts():
        master = inst.getMaster().getName()
        if master.startswith("SDF"):
            flops[inst.getName()] = inst
        elif master.startswith("DFF") and not master.startswith(SYNCHRONIZER_MASTER):
            plain.append(inst.getName())
    if plain:
        faults.append(f"{len(plain)} flops have no scan twin, e.g. {plain[0]}")

    # Follow each chain from its scan input through buffers and inverters
    def next_flops(net):
        found = []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if inst.getName() in flops and pin == "SI":
                found.append(inst)
            elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()) and iterm.isInputSignal():
                for output in inst.getITerms():
                    if output.isOutputSignal() and output.getNet():
                        found += next_flops(output.getNet())
        return found

    lengths = []
    for bterm in design.block.getBTerms():
        if not bterm.getName().startswith("scan_in_") or not bterm.getNet():
            continue
        length, seen, net = 0, set(), bterm.getNet()
        while True:
            following = [inst for inst in next_flops(net) if inst.getName() not in seen]
            if not following:
                break
            seen.add(following[0].getName())
            length += 1
            net = following[0].findITerm("QN").getNet()
            if net is None:
                break
        if length:
            lengths.append((bterm.getName(), length))
    if not lengths:
        return faults, f"{len(flops)} scan flops, no chains stitched yet, so the length limit of {CHAIN_LIMIT} is not judged"
    for name, length in lengths:
        if length > CHAIN_LIMIT:
            faults.append(f"the chain from {name} holds {length} flops, over {CHAIN_LIMIT}")
    return faults, f"{len(lengths)} chains, longest {max(length for _, length in lengths)} flops"


CHECKS = [
    ("utilization", check_utilization),
    ("aspect", check_aspect),
    ("keep-outs", check_keepouts),
    ("orientations", check_orientations),
    ("pin sides", check_pins),
    ("routing layers", check_layers),
    ("scan", check_scan),
]


def flow_settings(config):
    names = ["MAX_ROUTING_LAYER"]
    command = ["make", "--no-print-directory", "-C", FLOW_HOME, f"DESIGN_CONFIG={config}",
               "WORK_HOME=/tmp"] + [f"print-{name}" for name in names]
    output = subprocess.run(command, capture_output=True, text=True, check=True).stdout
    return dict(line.split(": ", 1) for line in output.splitlines() if ": " in line)


def run_checks(design, only=None):
    failed = []
    for name, check in CHECKS:
        if only and name != only:
            continue
        print(f"Check: {name}", flush=True)
        try:
            faults, summary = check(design)
        except Exception as error:
            faults, summary = [f"the check could not run: {error}"], ""
        if summary:
            print(f"  {summary}")
        for fault in faults:
            print(f"  FAIL {fault}")
        if faults:
            failed.append(name)
    return failed


# Broken copies that the checks must reject

def shift_macro(design):
    banks = design.macros(BANK_MASTER)
    x, y = banks[0].getLocation()
    banks[1].setPlacementStatus("PLACED")
    banks[1].setLocation(x + round(5 * design.micron), y)


def turn_bank(design):
    bank = design.macros(BANK_MASTER)[2]
    bank.setPlacementStatus("PLACED")
    bank.setOrient("R0")


def move_pin(design):
    bterm = design.block.findBTerm("tx_valid")
    box = bterm.getBBox()
    pin = bterm.getBPins()[0]
    for shape in pin.getBoxes():
        odb.dbBox.destroy(shape)
    layer = design.db.getTech().findLayer("M4")
    odb.dbBox.create(pin, layer, design.die.xMin(), box.yMin(), design.die.xMin() + box.dx(), box.yMax())


def drop_obstruction(design):
    for obstruction in design.block.getObstructions():
        odb.dbObstruction.destroy(obstruction)
        return


def raise_layer(design):
    design.settings["MAX_ROUTING_LAYER"] = "M8"


def plain_flop(design):
    for inst in design.block.getInsts():
        if inst.getMaster().getName().startswith("SDFHx1"):
            master = design.db.findMaster(inst.getMaster().getName().replace("SDFH", "DFFHQN"))
            odb.dbInst.create(design.block, master, inst.getName() + "_plain")
            return


def squeeze_core(design):
    core = design.core
    rect = odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin() + core.dy() // 2)
    design.core = rect


FAULTS = [
    ("keep-outs", "a bank moved onto its neighbour", shift_macro),
    ("orientations", "bank 2 turned to R0", turn_bank),
    ("pin sides", "tx_valid moved to the west edge", move_pin),
    ("routing layers", "one M7 obstruction removed", drop_obstruction),
    ("routing layers", "MAX_ROUTING_LAYER raised to M8", raise_layer),
    ("scan", "a plain flop added", plain_flop),
    ("aspect", "the core halved in height", squeeze_core),
]


def selftest(path, settings):
    missed = 0
    for check, description, breaker in FAULTS:
        print(f"Fault: {description}", flush=True)
        design = Design(path, dict(settings))
        breaker(design)
        failed = run_checks(design, only=check)
        if check in failed:
            print(f"  ok: {check} rejected it")
        else:
            print(f"  MISSED: {check} passed a broken design")
            missed += 1
    print(f"{len(FAULTS) - missed} passed, {missed} failed")
    return missed == 0


def main():
    parser = argparse.ArgumentParser(description="Check the placed pcon database against the floorplan targets.")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build", "flow", "results", "asap7", "pcon", "base", "3_3_place_gp.odb"),
                        help="placed database, 3_3_place_gp.odb or later (default: the flow's global placement)")
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--selftest", action="store_true", help="feed the checks broken copies of the database")
    arguments = parser.parse_args()
    settings = flow_settings(arguments.config)
    if arguments.selftest:
        sys.exit(0 if selftest(arguments.odb, settings) else 1)
    failed = run_checks(Design(arguments.odb, settings))
    print(f"{len(CHECKS) - len(failed)} passed, {len(failed)} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
