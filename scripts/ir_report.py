#!/usr/bin/env python3
# pcon static IR drop per workload

import argparse
import csv
import json
import os
import re
import subprocess
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "pcon", "base")
IR_TCL = os.path.join(ROOT, "scripts", "ir_report.tcl")
BUMPS = os.path.join(ROOT, "scripts", "bumps.py")

WORKLOADS = ["workload", "video1080", "idle"]
LABELS = {"workload": "full load", "video1080": "1080p60", "idle": "idle"}
NETS = ["VDD", "VSS"]
SUPPLY_V = 0.63
# The drop at 1.25 times the power of each workload, against 3% of the supply
SCALE = 1.25
LIMIT_PCT = 3.0
# SRAM power for IR from the requirements: accessed every cycle, and disabled
ACCESS_MW = {"fakeram_256x128": 2.5, "fakeram7_256x32": 0.8, "fakeram7_128x64": 0.8}
DISABLED_MW = 0.05
FEED_SIZE_UM = 1.0
RUN_SECONDS = 3600
POWER_AGREEMENT = 0.005
ANNOTATED_MIN_PCT = 95.0


def log(message):
    print(message, flush=True)


class ReportError(Exception):
    pass


def feed_points(odb, work):
    """Bump feed points of the die, as scripts/bumps.py finds them on the M9 straps."""
    path = os.path.join(work, "bumps.toml")
    result = subprocess.run([sys.executable, BUMPS, odb, "--out", path], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        raise ReportError("bumps.py failed:\n" + result.stdout[-2000:] + result.stderr[-2000:])
    with open(path, "rb") as handle:
        sources = tomllib.load(handle)["power"]["sources"]
    for net in NETS:
        points = sources.get(net, [])
        if not points or any(point[0] != "M9" for point in points):
            raise ReportError(f"no M9 feed points for {net}")
        voltage = SUPPLY_V if net == "VDD" else 0.0
        with open(os.path.join(work, f"{net}.loc"), "w") as handle:
            handle.write("".join(f"{x:.3f}, {y:.3f}, {FEED_SIZE_UM:g}, {voltage:g}\n" for _, x, y in points))
        log(f"  {net}: {len(points)} feed points on M9")
    return {net: len(sources[net]) for net in NETS}


def powerless_liberty(path, work):
    """Copy of an SRAM Liberty without internal or leakage power, so that only its pin loads remain."""
    with open(path) as handle:
        text = handle.read()
    kept, position = [], 0
    for match in re.finditer(r"\b(?:internal_power|leakage_power)\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        kept.append(text[position:match.start()])
        position = index
    kept.append(text[position:])
    stripped = re.sub(r"(\bcell_leakage_power\s*:\s*)[-0-9.eE+]+", r"\g<1>0", "".join(kept))
    check_powerless(stripped, path)
    if stripped.count("capacitance :") != text.count("capacitance :"):
        raise ReportError(f"the copy of {path} lost pin capacitances")
    copy = os.path.join(work, os.path.basename(path))
    with open(copy, "w") as handle:
        handle.write(stripped)
    return copy


def check_powerless(text, path):
    leakage = [float(value) for value in re.findall(r"\bcell_leakage_power\s*:\s*([-0-9.eE+]+)", text)]
    if re.search(r"\b(?:internal_power|leakage_power)\s*\(", text) or any(leakage):
        raise ReportError(f"the SRAM Liberty from {path} still carries power")


def macro_power(access):
    """Requirements' SRAM power, scaled by the share of cycles in which each macro is enabled."""
    powers = {}
    for name, figures in access.items():
        duty = figures["ce_duty"]
        if duty is None or not 0.0 <= duty <= 1.0:
            raise ReportError(f"no access rate for {name}")
        powers[name] = duty * ACCESS_MW[figures["master"]] + (1.0 - duty) * DISABLED_MW
    return powers


def liberty_shortfalls(access, powers):
    """SRAMs whose Liberty power in the power report lies below the requirements' figure."""
    return [f"{name} draws {figures['liberty_mw']:.3f} mW by its Liberty, below the {powers[name]:.3f} mW "
            f"of the requirements" for name, figures in access.items() if figures["liberty_mw"] < powers[name]]


IR_BLOCK = re.compile(r"Net\s+:\s+(\S+)\s*\n.*?Total power\s+:\s+(\S+) W\s*\n.*?Supply voltage\s+:\s+(\S+) V\s*\n"
                      r".*?Worstcase IR drop:\s+(\S+) V\s*\n.*?Percentage drop\s+:\s+(\S+) %", re.S)
NUMBER = r"([0-9.]+e[-+][0-9]+)"
POWER_ROWS = re.compile(rf"^(Macro|Total)\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}\s+{NUMBER}", re.M)


def parse_ir(text, nets):
    drops = {}
    for match in IR_BLOCK.finditer(text):
        net, total, supply, worst, percent = match.groups()
        expected_supply = SUPPLY_V if net == "VDD" else 0.0
        if abs(float(supply) - expected_supply) > 1e-3:
            raise ReportError(f"{net} was solved at {supply} V, not {expected_supply:g} V")
        drop_pct = 100.0 * float(worst) / SUPPLY_V
        # The report rounds the drop to three digits and the percentage to two decimals
        if abs(drop_pct - float(percent)) > max(0.02, 0.005 * drop_pct):
            raise ReportError(f"{net}: a drop of {worst} V is not the reported {percent}%")
        drops[net] = {"total_power_mw": float(total) * 1e3, "worst_drop_mv": float(worst) * 1e3,
                      "drop_pct": drop_pct, "scaled_drop_pct": SCALE * drop_pct}
    missing = [net for net in nets if net not in drops]
    if missing:
        raise ReportError(f"the IR report has no result for {', '.join(missing)}")
    return drops


def grid_power(label, text, powers, cells_mw, drops):
    """Standard-cell power of the IR run, which must match the power report and reach the grid with the SRAMs."""
    rows = dict((row[0], float(row[4]) * 1e3) for row in POWER_ROWS.findall(text))
    if "Macro" not in rows or "Total" not in rows:
        raise ReportError(f"{label}: no power report in the IR run")
    if rows["Macro"] > 1e-6:
        raise ReportError(f"{label}: the SRAMs draw {rows['Macro']:.3f} mW from their Liberty in the IR run")
    if abs(rows["Total"] / cells_mw - 1.0) > POWER_AGREEMENT:
        raise ReportError(f"{label}: the cells draw {rows['Total']:.3f} mW in the IR run and {cells_mw:.3f} mW in "
                          f"the power report")
    expected = rows["Total"] + sum(powers.values())
    for net, figures in drops.items():
        if abs(figures["total_power_mw"] / expected - 1.0) > 0.01:
            raise ReportError(f"{label}: {net} carries {figures['total_power_mw']:.3f} mW, "
                              f"not the {expected:.3f} mW of cells and SRAMs")
    return rows["Total"]


def analyze(work, label, activity, powers, names_map, design, nets):
    macro_file = os.path.join(work, f"{label}.macros")
    with open(macro_file, "w") as handle:
        handle.write("".join(f"{names_map[name]} {watts * 1e-3:.6e}\n" for name, watts in powers.items()))
    environment = dict(os.environ, PCON_LIBS=" ".join(design["libraries"]), PCON_ODB=design["odb"],
                       PCON_SDC=design["sdc"], PCON_SPEF=design["spef"] or "", PCON_SAIF=activity["saif"],
                       PCON_NAMES=design["names"], PCON_MACRO_POWER=macro_file, PCON_WORK=work,
                       PCON_LABEL=label, PCON_NETS=" ".join(nets), PCON_VDD=str(SUPPLY_V),
                       PCON_RC=os.path.join(ROOT, "flow", "scripts", "rc.tcl"), PLATFORM_DIR=PLATFORM)
    log_path = os.path.join(work, f"{label}.ir.log")
    with open(log_path, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "2", IR_TCL],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=RUN_SECONDS)
    with open(log_path) as handle:
        text = handle.read()
    error = re.search(r"^(?:\[ERROR|Error).*$", text, re.M)
    if result.returncode != 0 or error:
        raise ReportError(f"{label}: openroad failed ({error.group(0) if error else 'no message'}), see {log_path}")
    annotated = re.search(r"^saif\s+(\d+)\s*\n\s*unannotated\s+(\d+)", text, re.M)
    if not annotated or int(annotated.group(1)) < ANNOTATED_MIN_PCT / 100 * sum(map(int, annotated.groups())):
        raise ReportError(f"{label}: too few pins have simulated activity, see {log_path}")
    drops = parse_ir(text, nets)
    for net in nets:
        drops[net]["worst_cell"] = worst_cell(os.path.join(work, f"{label}.{net}.voltage.csv"), net, names_map)
    cells_mw = grid_power(label, text, powers, activity["stdcell_mw"], drops)
    return drops, cells_mw, text


def worst_cell(path, net, names_map):
    """The cell whose supply pin sees the largest drop, and where it is."""
    full_names = {short: full for full, short in names_map.items()}
    worst = None
    with open(path) as handle:
        for row in csv.DictReader(handle):
            voltage = float(row["Voltage"])
            drop = SUPPLY_V - voltage if net == "VDD" else voltage
            if worst is None or drop > worst[0]:
                worst = (drop, row["Instance"], float(row["X location"]), float(row["Y location"]))
    if worst is None:
        raise ReportError(f"{path} lists no cell")
    return {"name": full_names.get(worst[1], worst[1]), "x_um": worst[2], "y_um": worst[3]}


def judge(results):
    faults = []
    for workload, result in results.items():
        for net, figures in result["drops"].items():
            if figures["scaled_drop_pct"] > LIMIT_PCT:
                faults.append(f"{LABELS.get(workload, workload)} {net} drop {figures['scaled_drop_pct']:.2f}% at "
                              f"{SCALE:g} times the power is over {LIMIT_PCT:g}%")
        faults += result.get("shortfalls", [])
    return faults


def report(results, design):
    parasitics = f"SPEF {design['spef']}" if design["spef"] else "placement estimate (no SPEF)"
    log(f"Static IR at SS (0.63 V) on {design['odb']}, parasitics: {parasitics}")
    log(f"Each grid is solved at the power of its workload. The solve is linear, so the drop at {SCALE:g} times "
        f"that power is {SCALE:g} times the drop, held to {LIMIT_PCT:g}% of the supply.")
    log(f"{'workload':10} {'cells mW':>9} {'SRAM mW':>8} {'x1.25 mW':>9} {'VDD mV':>7} {'VDD':>6} {'VSS mV':>7} "
        f"{'VSS':>6}   (drops at 1.25 times the power)")
    for workload, result in results.items():
        vdd, vss = result["drops"]["VDD"], result["drops"]["VSS"]
        log(f"{LABELS.get(workload, workload):10} {result['cells_mw']:9.3f} {result['sram_mw']:8.3f} "
            f"{SCALE * (result['cells_mw'] + result['sram_mw']):9.3f} {SCALE * vdd['worst_drop_mv']:7.2f} "
            f"{vdd['scaled_drop_pct']:5.2f}% {SCALE * vss['worst_drop_mv']:7.2f} {vss['scaled_drop_pct']:5.2f}%")
    for workload, result in results.items():
        for net in NETS:
            cell = result["drops"][net]["worst_cell"]
            log(f"{LABELS.get(workload, workload):10} worst {net} drop at ({cell['x_um']:.1f}, {cell['y_um']:.1f}) um, "
                f"cell {cell['name']}")

    log("SRAM power per macro type (mW each): accesses per cycle, the requirements' figure used for IR, and the")
    log("fakeram Liberty figure of the power report, which must not be below it. Both rest on typical-only views,")
    log("so they are estimates.")
    for workload, result in results.items():
        types = {}
        for name, figures in result["access"].items():
            types.setdefault(figures["master"], []).append((figures["ce_duty"], result["sram_each_mw"][name],
                                                            figures["liberty_mw"]))
        for master, rows in sorted(types.items()):
            duties, required, liberty = zip(*rows)
            log(f"  {LABELS.get(workload, workload):10} {master:16} x{len(rows):<2} accesses {min(duties):.4f} to "
                f"{max(duties):.4f}  requirements {min(required):.3f} to {max(required):.3f}  Liberty "
                f"{min(liberty):.3f} to {max(liberty):.3f}")
    log("The SRAM input pin loads are read from a copy of the SRAM Liberty without its power, so the cell power above")
    log("includes them and matches the power report.")


# Self-tests: each check must reject a bad input

def expect_rejection(description, check):
    log(f"Self-test: {description}")
    try:
        outcome = check()
    except ReportError as error:
        log(f"  rejected: {error}")
        return True
    if isinstance(outcome, list) and outcome:
        log(f"  rejected: {outcome[0]}")
        return True
    log("  not rejected")
    return False


def selftest(work, workloads, results, names_map, design):
    full = workloads["workload"]
    passed = True

    def overloaded():
        powers = {name: 1000.0 for name in full["macro_access"]}
        drops, _, _ = analyze(work, "selftest", full, powers, names_map, design, ["VDD"])
        return judge({"selftest": {"drops": drops}})
    passed &= expect_rejection("the full-load grid with every SRAM at 1 W must exceed the limit", overloaded)

    reduced = {name: dict(figures, liberty_mw=figures["liberty_mw"] / 100.0)
              for name, figures in full["macro_access"].items()}
    passed &= expect_rejection("SRAM Liberty power at a hundredth of the power report's must fall below the "
                               "requirements", lambda: liberty_shortfalls(reduced, macro_power(full["macro_access"])))

    def unstripped():
        with open(design["sram_sources"][0]) as handle:
            check_powerless(handle.read(), design["sram_sources"][0])
    passed &= expect_rejection("the kit's own SRAM Liberty must be refused as powerless", unstripped)

    text, powers = results["workload"]["log"], results["workload"]["sram_each_mw"]
    extra = dict(powers, selftest=10.0)
    passed &= expect_rejection("a grid total that leaves out 10 mW of SRAM power must be rejected",
                               lambda: grid_power("selftest", text, extra, full["stdcell_mw"],
                                                  results["workload"]["drops"]))
    passed &= expect_rejection("cell power 2% above the IR run's must be rejected",
                               lambda: grid_power("selftest", text, powers, 1.02 * full["stdcell_mw"],
                                                  results["workload"]["drops"]))
    log("SELFTEST PASS" if passed else "SELFTEST FAIL")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Static IR drop of the three pcon workloads at the bumps")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--sdc", help="constraints of the database (default: the .sdc beside it)")
    parser.add_argument("--spef", help="extracted parasitics; without one, placement estimates are used")
    parser.add_argument("--power", default=os.path.join(ROOT, "build", "reports", "power", "power.json"),
                        help="results of power_report.py on the same database")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reports", "ir"))
    parser.add_argument("--selftest", action="store_true", help="also check that bad inputs are rejected")
    arguments = parser.parse_args()

    odb = os.path.abspath(arguments.odb)
    sdc = os.path.abspath(arguments.sdc or os.path.splitext(odb)[0] + ".sdc")
    spef = os.path.abspath(arguments.spef) if arguments.spef else None
    for path in [odb, sdc, arguments.power] + ([spef] if spef else []):
        if not os.path.exists(path):
            raise ReportError(f"{path} does not exist")
    if os.path.getmtime(arguments.power) < os.path.getmtime(odb):
        raise ReportError(f"{arguments.power} is older than {odb}, so run the power report first")
    with open(arguments.power) as handle:
        power = json.load(handle)
    if power["design"]["odb"] != odb:
        raise ReportError(f"the activity in {arguments.power} comes from {power['design']['odb']}, not {odb}")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)

    # SRAM Liberty with pin loads only, since the grid takes the SRAM power from the requirements
    sram_sources = [path for path in power["design"]["libraries"] if "fakeram" in os.path.basename(path)]
    libraries = [path for path in power["design"]["libraries"] if path not in sram_sources]
    libraries += [powerless_liberty(path, work) for path in sram_sources]
    log(f"  {len(sram_sources)} SRAM Liberty files copied without their power")

    names_map = {}
    with open(power["names"]) as handle:
        for line in handle.read().splitlines():
            short, full = line.split(" ", 1)
            names_map[full] = short
    design = {"odb": odb, "sdc": sdc, "spef": spef, "names": power["names"], "libraries": libraries,
              "sram_sources": sram_sources}

    log(f"Feed points of {odb}")
    feed_points(odb, work)

    results = {}
    for workload in WORKLOADS:
        activity = power["workloads"][workload]
        powers = macro_power(activity["macro_access"])
        log(f"Solving the grid for {LABELS[workload]}")
        drops, cells_mw, text = analyze(work, workload, activity, powers, names_map, design, NETS)
        results[workload] = {"drops": drops, "cells_mw": cells_mw, "sram_mw": sum(powers.values()),
                             "sram_each_mw": powers, "access": activity["macro_access"],
                             "shortfalls": liberty_shortfalls(activity["macro_access"], powers), "log": text}
    faults = judge(results)
    report(results, design)
    with open(os.path.join(work, "ir.json"), "w") as handle:
        summary = {workload: {key: value for key, value in result.items() if key != "log"}
                   for workload, result in results.items()}
        json.dump({"odb": odb, "scale": SCALE, "limit_pct": LIMIT_PCT, "results": summary, "faults": faults},
                  handle, indent=1)

    passed = not faults
    for fault in faults:
        log(f"  FAIL {fault}")
    if arguments.selftest and not selftest(work, power["workloads"], results, names_map, design):
        passed = False
    log("IR PASS" if passed else "IR FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError, subprocess.TimeoutExpired, KeyError, ValueError) as error:
        log(f"IR FAIL: {error}")
        sys.exit(1)
