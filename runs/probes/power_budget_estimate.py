#!/usr/bin/env python3
# Power budget estimate of the release 1.2 changes

import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import power_report as report  # noqa: E402

WORKLOADS = report.WORKLOADS
ROLES = report.ROLES_APART
DYNAMIC = [role for role in ROLES if role != "leakage"]

# Share of super blocks that the datapath carries today but would leave to the idle generator: 4K120 needs 3.9
# of every 4.89 super blocks, 1080p60 25 to 27% (study packer-study-1)
GAP_SHARE = {"workload": 1.0 - 3.9 / 4.89, "video1080": 1.0 - 0.27, "idle": 0.0}
PACKER_ALWAYS = ("u_frl_packer/u_pattern/", "u_frl_packer/u_scheduler/")

# Regenerator registers that step with the stream; the rest load only after an MSA or a trim change
REGENERATOR_COUNTERS = {"acc_q", "word_q", "due_q", "line_start_q", "line_end_q", "line_q", "excess_q",
                        "first_line_q", "active_line_q", "line_active", "line_frame_start", "line_hwidth",
                        "line_number", "offset_q"}

# Leaf sizing trials of tree-2 left 780 to 790 of 842 leaves at BUFx4, the rest larger (taken as BUFx8)
LEAF_BUFX4_SHARE = 0.93
LEAF_MASTERS = ("BUFx12_ASAP7_75t_L", "BUFx4_ASAP7_75t_L", "BUFx8_ASAP7_75t_L")
# Leaf slew taken from about 20 to about 40 ps by the smaller leaves
LEAF_SLEW_PS = (20.0, 40.0)

# Tree stage of gating-2 (no recovery) and leak-1 (recovery): standard-cell mW and the leakage share of it
RECOVERY_BEFORE = {"workload": (8.379, 0.052), "video1080": (4.987, 0.090), "idle": (1.774, 0.289)}
RECOVERY_AFTER = {"workload": (7.993, 0.032), "video1080": (4.736, 0.057), "idle": (1.560, 0.204)}

# Tree stage of the signed build (gating-2) against the signed database (full-8), for the routed shift
TREE_STAGE = {"workload": 8.379, "video1080": 4.987, "idle": 1.774}

LIMITS = report.RATIO_LIMITS

# Budget targets with no design behind them yet, mW at 1080p60 and idle (None: the estimate stands)
TARGETS = {"u_frl_packer": (None, 0.200), "u_ingress": (None, 0.050), "u_regs and u_cfg_sync": (0.040, 0.035)}


def log(message=""):
    print(message, flush=True)


def table_value(inner, row, column):
    values = [entry for entry in inner if entry[1] == "values"][0][2]
    return float(values[row].split(",")[column])


def transition_energy(cell, slew_row, load_column):
    """Internal energy of one rise and one fall at the output, summed over the supply pins."""
    energy = 0.0
    for kind, key, _, inner in cell:
        if kind != "group" or key != "pin":
            continue
        for entry in inner:
            if entry[0] == "group" and entry[1] == "internal_power":
                for sub in entry[3]:
                    if sub[0] == "group" and sub[1] in ("rise_power", "fall_power"):
                        energy += table_value(sub[3], slew_row, load_column)
    return energy


def clock_pin_energy(cell, slews):
    """Mean of the clock pin's passive power tables at each slew."""
    result = []
    for slew in slews:
        total, count = 0.0, 0
        for kind, key, arguments, inner in cell:
            if kind != "group" or key != "pin" or arguments[0] != "CLK":
                continue
            for entry in inner:
                if entry[0] != "group" or entry[1] != "internal_power":
                    continue
                for sub in entry[3]:
                    if sub[0] != "group" or sub[1] not in ("rise_power", "fall_power"):
                        continue
                    indices = [item for item in sub[3] if item[1] == "index_1"]
                    if not indices:
                        continue
                    index = [float(value) for value in indices[0][2][0].split(",")]
                    values = [float(value) for value in [item for item in sub[3] if item[1] == "values"][0][2][0]
                              .split(",")]
                    total += values[index.index(slew)]
                    count += 1
        result.append(total / count)
    return result


def load(work):
    with open(os.path.join(work, "pcon_netlist.v")) as handle:
        text = handle.read()
    instances = report.netlist_instances(text)
    libraries = report.corner_libraries()
    cells = report.liberty_cells({master for master, _ in instances.values()} | set(LEAF_MASTERS), libraries)
    kinds = report.cell_kinds({name: body for name, body in cells.items()
                               if name in {master for master, _ in instances.values()}})
    network = report.clock_network(instances, kinds)
    names = report.instance_names(text)
    with open(os.path.join(work, "power.json")) as handle:
        summary = json.load(handle)
    rows = {workload: report.read_instance_power(os.path.join(work, f"{workload}.instances.txt"))
            for workload in WORKLOADS}
    return {"instances": instances, "cells": cells, "kinds": kinds, "network": network, "names": names,
            "summary": summary, "rows": rows}


def dynamic(design, name, workload):
    values = design["rows"][workload][design["names"][name]]
    return values[0] + values[1]


def baseline_lines(design):
    lines = {}
    for index, workload in enumerate(WORKLOADS):
        for line, roles in design["summary"]["workloads"][workload]["breakdown"]["budget_lines_mw"].items():
            entry = lines.setdefault(line, {role: [0.0] * len(WORKLOADS) for role in ROLES})
            for role, value in roles.items():
                entry[role][index] = value
    return lines


def add(lines, line, role, deltas):
    entry = lines.setdefault(line, {role: [0.0] * len(WORKLOADS) for role in ROLES})
    entry[role] = [value + delta for value, delta in zip(entry[role], deltas)]


def total(lines, line=None):
    chosen = [line] if line else list(lines)
    return [sum(sum(lines[name][role][index] for role in ROLES) for name in chosen) for index in range(len(WORKLOADS))]


def tree_dynamic(lines, line):
    return lines[line]["clock tree"]


# (a) datapath and RS encoders gated in gap super blocks

def change_packer(design, lines):
    parts = {role: [0.0] * len(WORKLOADS) for role in ROLES}
    network, kinds = design["network"], design["kinds"]
    clock_rows = {workload: report.read_instance_power(os.path.join(design["work"], f"{workload}.clock_pins.txt"))
                  for workload in WORKLOADS}
    for name, (master, _) in design["instances"].items():
        if not name.startswith("u_frl_packer/") or name.startswith(PACKER_ALWAYS) or name in network["tree"]:
            continue
        kind = kinds.get(master, {}).get("kind")
        if kind in (None, "macro"):
            continue
        for index, workload in enumerate(WORKLOADS):
            values = design["rows"][workload][design["names"][name]]
            if kind == "register":
                pin = clock_rows[workload][design["names"][name]][0]
                parts["register clock pins"][index] += pin
                parts["register data"][index] += values[0] - pin + values[1]
            else:
                parts[report.category_of(name, kind, network)][index] += values[0] + values[1]
    log("Packer cells below the datapath gate or in the output stage, dynamic mW: " +
        figures([sum(parts[role][index] for role in DYNAMIC) for index in range(3)]))
    deltas = {}
    for line, source in (("u_frl_packer", parts), ("packer section tree", lines["packer section tree"])):
        for role in DYNAMIC:
            gap = source[role][1] - source[role][2]
            change = [-GAP_SHARE[workload] * gap for workload in WORKLOADS]
            add(lines, line, role, change)
            deltas[line] = [a + b for a, b in zip(deltas.get(line, [0.0] * 3), change)]
    return deltas


# (b) a clock gate per function group in the video and audio sections

def change_groups(design, lines):
    network, names = design["network"], design["names"]
    gates = design["summary"]["gates"]
    registers = network["registers"]

    def base(name):
        return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])

    below = {}
    for name, entry in registers.items():
        if entry["gate"]:
            below.setdefault(entry["gate"], set()).add(base(name))

    def duty(gate):
        return [gates[gate]["duty"][workload] for workload in WORKLOADS]

    def gate_of(register_group):
        found = [gate for gate, groups in below.items() if register_group in groups]
        if len(found) != 1:
            raise SystemExit(f"{register_group} is below {len(found)} gates")
        return found[0]

    video = duty("u_gate_video/u_icg")
    shares = {"rate-buffer read": duty(gate_of("u_rate_buffer/rd_pixels")),
              "rate-buffer write": duty(gate_of("u_rate_buffer/wr_data_q")),
              "FIFO read side": duty(gate_of("u_cdc_fifo/rd_entry")),
              "regenerator counters": video, "rate-buffer control": video, "measurement": duty("u_gate_audio/u_icg")}
    shares["rate-buffer banks"] = [min(1.0, read + write) for read, write in
                                   zip(shares["rate-buffer read"], shares["rate-buffer write"])]
    shares["regenerator parameters"] = shares["FIFO read side"]
    shares["measurement results"] = [0.0] * 3
    fifo_gates = {gate for gate, groups in below.items() if any(group.startswith(("u_cdc_fifo/rd_"))
                                                                   for group in groups)}

    def group(sink):
        """Function group of a clock sink below the video or audio unit gate, or of a FIFO read-side gate."""
        if sink in fifo_gates:
            return "FIFO read side"
        groups = below.get(sink, {base(sink)})
        if sink.startswith("u_rate_buffer/gen_bank"):
            return "rate-buffer banks"
        if any(name.startswith(("u_rate_buffer/rd_", "u_rate_buffer/select", "u_rate_buffer/half")) for name in groups):
            return "rate-buffer read"
        if any(name.startswith("u_rate_buffer/wr_") for name in groups):
            return "rate-buffer write"
        if any(name.startswith(("u_rate_buffer/pkt_", "u_rate_buffer/frame_start")) for name in groups):
            return "FIFO read side"
        if sink.startswith(("u_rate_buffer/", "clone_1_u_rate_buffer/")):
            return "rate-buffer control"
        if sink.startswith("u_timing_regen/"):
            if any(name.split("/")[-1] in REGENERATOR_COUNTERS for name in groups) or sink in registers:
                return "regenerator counters"
            return "regenerator parameters"
        if sink.startswith("u_audio/u_measure/"):
            return "measurement" if sink in registers or gates[sink]["duty"]["video1080"] > 0.5 \
                else "measurement results"
        return None

    loads = {}
    for name, (master, pins) in design["instances"].items():
        for pin in design["kinds"].get(master, {}).get("inputs", []):
            if pins.get(pin):
                loads.setdefault(pins[pin], []).append(name)
    memo = {}

    def sinks(name):
        if name not in memo:
            master, pins = design["instances"][name]
            found = []
            for load in loads.get(pins[design["kinds"][master]["outputs"][0]], []):
                found += sinks(load) if load in network["tree"] else [load]
            memo[name] = found
        return memo[name]

    # Tree cells above the first gate of each section, each shared out over its sinks by count
    deltas = {}
    moved = [0.0] * 3
    for name, entry in network["tree"].items():
        section = entry["section"]
        if section not in ("u_gate_video/u_icg", "u_gate_audio/u_icg", "clk_core ungated"):
            continue
        if entry["gate"] and gates[entry["gate"]]["kind"] != "coarse" or not sinks(name):
            continue
        line = {"u_gate_video/u_icg": "video section tree", "u_gate_audio/u_icg": "audio section tree",
                "clk_core ungated": "clk_core ungated tree"}[section]
        for sink in sinks(name):
            function = group(sink)
            if function is None or section == "clk_core ungated" and function != "FIFO read side":
                continue
            for index, workload in enumerate(WORKLOADS):
                unit_duty = 1.0 if section == "clk_core ungated" else gates[section]["duty"][workload]
                if unit_duty == 0.0:
                    continue
                share = dynamic(design, name, workload) / len(sinks(name))
                new = share * shares[function][index] / unit_duty
                if section == "clk_core ungated":
                    # The FIFO read side leaves the ungated tree for a video group gate
                    deltas.setdefault(line, [0.0] * 3)[index] -= share
                    moved[index] += new
                else:
                    deltas.setdefault(line, [0.0] * 3)[index] += new - share
    deltas["video section tree"] = [a + b for a, b in zip(deltas["video section tree"], moved)]
    for line, change in deltas.items():
        add(lines, line, "clock tree", change)

    # Synthesis gates whose clock input now comes through a group gate
    for name, entry in network["gates"].items():
        if gates[name]["kind"] == "coarse" or entry["parent"] and gates[entry["parent"]]["kind"] != "coarse":
            continue
        if entry["section"] not in ("u_gate_video/u_icg", "u_gate_audio/u_icg") and name not in fifo_gates:
            continue
        function = group(name)
        if function is None:
            continue
        line = report.budget_line(report.unit_of(name))
        change = []
        for index, workload in enumerate(WORKLOADS):
            unit_duty = 1.0 if name in fifo_gates else gates[entry["section"]]["duty"][workload]
            power = dynamic(design, name, workload)
            change.append(power * (shares[function][index] / unit_duty - 1.0) if unit_duty else 0.0)
        add(lines, line, "clock gates", change)
        deltas[line] = [a + b for a, b in zip(deltas.get(line, [0.0] * 3), change)]

    # New root gates: FIFO read side, rate-buffer read and write, and a sample and an island gate in place of the
    # re-framer gate, each costing what the open video unit gate costs in the cycles that it is open
    open_gate = [dynamic(design, "u_gate_video/u_icg", workload) / max(video[index], 1e-9)
                 for index, workload in enumerate(WORKLOADS)]
    open_gate[2] = open_gate[0]
    reframer = duty("u_gate_reframer/u_icg")
    added = [open_gate[index] * (shares["FIFO read side"][index] + shares["rate-buffer read"][index] +
                                 shares["rate-buffer write"][index] + reframer[index]) for index in range(3)]
    add(lines, report.BUDGET_TOP, "clock gates", added)
    deltas[report.BUDGET_TOP] = added
    return deltas, shares


# (c) a shallower tree: no BUFx2 delay chains or dummy loads, leaves sized to their loads

def change_tree(design, lines, before_ab):
    network, cells = design["network"], design["cells"]
    big, small, middle = (transition_energy(cells[master], 2, column) for master, column in
                          zip(LEAF_MASTERS, (2, 3, 2)))
    factor = LEAF_BUFX4_SHARE * small / big + (1.0 - LEAF_BUFX4_SHARE) * middle / big
    savings = {}
    for name, entry in network["tree"].items():
        master = design["instances"][name][0]
        line = report.budget_line(f"tree {entry['section']}")
        for index, workload in enumerate(WORKLOADS):
            values = design["rows"][workload][design["names"][name]]
            saving = savings.setdefault(line, {"dynamic": [0.0] * 3, "leakage": [0.0] * 3})
            if entry["structure"] == "dummy load" or entry["structure"] == "delay chain" and \
                    master.startswith("BUFx2_"):
                saving["dynamic"][index] += values[0] + values[1]
                saving["leakage"][index] += values[2]
            elif entry["structure"] == "leaf" and master.startswith("BUFx12"):
                saving["dynamic"][index] += values[0] * (1.0 - factor)
    deltas = {}
    for line, saving in savings.items():
        # Scaled by what changes (a) and (b) left of the line's tree
        scale = [after / before if before else 1.0 for after, before in
                 zip(tree_dynamic(lines, line), before_ab[line])]
        dynamic_change = [-value * ratio for value, ratio in zip(saving["dynamic"], scale)]
        leakage_change = [-value for value in saving["leakage"]]
        add(lines, line, "clock tree", dynamic_change)
        add(lines, line, "leakage", leakage_change)
        deltas[line] = [a + b for a, b in zip(dynamic_change, leakage_change)]

    # Register clock pins see the slower leaf slew
    register = cells["SDFHx1_ASAP7_75t_L"]
    fast, slow = clock_pin_energy(register, LEAF_SLEW_PS)
    for line in list(lines):
        change = [value * (slow / fast - 1.0) for value in lines[line]["register clock pins"]]
        if any(change):
            add(lines, line, "register clock pins", change)
            deltas[line] = [a + b for a, b in zip(deltas.get(line, [0.0] * 3), change)]
    return deltas, factor, slow / fast - 1.0


# (d) leakage recovery after the tree

def change_recovery(lines, baseline):
    leakage_ratio, dynamic_share = [], []
    for index, workload in enumerate(WORKLOADS):
        before_total, before_share = RECOVERY_BEFORE[workload]
        after_total, after_share = RECOVERY_AFTER[workload]
        before_leakage, after_leakage = before_total * before_share, after_total * after_share
        leakage_ratio.append(after_leakage / before_leakage)
        other = (before_total - after_total) - (before_leakage - after_leakage)
        # The rest of the saving is taken from the dynamic power of the cells off the clock tree
        off_tree = sum(sum(baseline[line][role][index] for role in DYNAMIC if role != "clock tree")
                       for line in baseline)
        dynamic_share.append(other / off_tree)
    deltas = {}
    for line in lines:
        change = [value * (ratio - 1.0) for value, ratio in zip(lines[line]["leakage"], leakage_ratio)]
        add(lines, line, "leakage", change)
        for role in DYNAMIC:
            if role == "clock tree":
                continue
            part = [-value * share for value, share in zip(lines[line][role], dynamic_share)]
            add(lines, line, role, part)
            change = [a + b for a, b in zip(change, part)]
        deltas[line] = change
    return deltas, leakage_ratio, dynamic_share


# Further items of the budget

def change_projection(design, lines, dynamic_share):
    """(e) the pattern copy's prediction and the scheduler's projection held in gap super blocks."""
    gap = [0.0] * 3
    for name, (master, _) in design["instances"].items():
        if not name.startswith(PACKER_ALWAYS) or name in design["network"]["tree"]:
            continue
        if design["kinds"].get(master, {}).get("kind") in (None, "macro"):
            continue
        for index, workload in enumerate(WORKLOADS):
            gap[index] += dynamic(design, name, workload)
    log("Pattern copy and scheduler, dynamic mW: " + figures(gap))
    change = [-GAP_SHARE[workload] * (gap[1] - gap[2]) * (1.0 - share)
              for workload, share in zip(WORKLOADS, dynamic_share)]
    add(lines, "u_frl_packer", "combinational", change)
    return {"u_frl_packer": change}


def change_root_gates(design, lines, tree_before):
    """(f) register groups on the ungated trees behind gates at the root, each branch at its group's open share."""
    network, gates = design["network"], design["summary"]["gates"]
    loads = {}
    for name, (master, pins) in design["instances"].items():
        for pin in design["kinds"].get(master, {}).get("inputs", []):
            if pins.get(pin):
                loads.setdefault(pins[pin], []).append(name)
    memo = {}

    def sinks(name):
        if name not in memo:
            master, pins = design["instances"][name]
            found = []
            for load in loads.get(pins[design["kinds"][master]["outputs"][0]], []):
                found += sinks(load) if load in network["tree"] else [load]
            memo[name] = found
        return memo[name]

    fifo_read = {name for name, entry in network["registers"].items() if name.startswith("u_cdc_fifo/rd_")}
    fifo_gates = {network["registers"][name]["gate"] for name in fifo_read}
    raw = {}
    for name, entry in network["tree"].items():
        if not entry["section"].endswith(" ungated") or entry["gate"] or not sinks(name):
            continue
        line = report.budget_line(f"tree {entry['section']}")
        for sink in sinks(name):
            if sink not in network["gates"] or gates[sink]["kind"] != "synthesis" or sink in fifo_gates:
                continue
            for index, workload in enumerate(WORKLOADS):
                share = dynamic(design, name, workload) / len(sinks(name))
                raw.setdefault(line, [0.0] * 3)[index] -= share * (1.0 - gates[sink]["duty"][workload])
    deltas = {}
    for line, change in raw.items():
        # Scaled by what change (c) left of the line's tree
        scale = [now / before if before else 1.0 for now, before in zip(tree_dynamic(lines, line), tree_before[line])]
        deltas[line] = [value * ratio for value, ratio in zip(change, scale)]
        add(lines, line, "clock tree", deltas[line])
    return deltas


def change_targets(lines):
    """(g) and (h) lines taken to their targets; the packer's idle cut holds in the gap super blocks too."""
    deltas = {}
    for line, targets in TARGETS.items():
        now = total(lines, line)
        change = [0.0, 0.0, 0.0]
        for index, target in zip((1, 2), targets):
            if target is not None:
                change[index] = min(0.0, target - now[index])
        if line == "u_frl_packer":
            change = [GAP_SHARE["workload"] * change[2], GAP_SHARE["video1080"] * change[2], change[2]]
        add(lines, line, "combinational", change)
        deltas[line] = change
    return deltas


def figures(values):
    return " ".join(f"{value:7.3f}" for value in values)


def ratios(totals):
    return [100.0 * value / totals[0] for value in totals]


def main():
    work = os.path.abspath(sys.argv[1] if len(sys.argv) > 1 else "build/reports/power-breakdown-2")
    design = load(work)
    design["work"] = work
    baseline = baseline_lines(design)
    lines = json.loads(json.dumps(baseline))
    order = report.BUDGET_LINES + sorted(set(lines) - set(report.BUDGET_LINES))

    log(f"Baseline, signed database ({work}), mW at SS: full load, 1080p60, idle")
    for line in order:
        log(f"  {line:46} {figures(total(baseline, line))}")
    baseline_total = total(baseline)
    log(f"  {'all standard cells':46} {figures(baseline_total)}   "
        f"{ratios(baseline_total)[1]:.1f}% {ratios(baseline_total)[2]:.1f}%")

    steps = []
    steps.append(("(a) datapath and RS encoders gated in gap super blocks", change_packer(design, lines)))
    before_ab = {line: list(tree_dynamic(lines, line)) for line in lines}
    group_deltas, shares = change_groups(design, lines)
    steps.append(("(b) group gates in the video and audio sections", group_deltas))
    after_b = {line: list(tree_dynamic(lines, line)) for line in lines}
    # (c) scales its tree savings by what (a) and (b) left, against the baseline's trees
    before_ab = {line: list(tree_dynamic(baseline, line)) for line in lines}
    tree_deltas, factor, pin_penalty = change_tree(design, lines, before_ab)
    steps.append(("(c) shallower tree, no delay chains, smaller leaves", tree_deltas))
    recovery_deltas, leakage_ratio, dynamic_share = change_recovery(lines, baseline)
    steps.append(("(d) leakage recovery", recovery_deltas))

    log(f"Group open shares (full load, 1080p60, idle): " +
        ", ".join(f"{name} {figures(value).strip()}" for name, value in sorted(shares.items())))
    log(f"Leaf energy factor {factor:.3f}, register clock-pin energy {100.0 * pin_penalty:+.1f}% at "
        f"{LEAF_SLEW_PS[1]:g} ps, leakage kept {figures(leakage_ratio)}, off-tree dynamic power taken "
        f"{figures([100.0 * share for share in dynamic_share])} %")

    running = baseline_total
    for title, deltas in steps:
        log(title + ", change by line (each after the changes above it)")
        for line in order:
            if line in deltas and any(abs(value) >= 0.0005 for value in deltas[line]):
                log(f"  {line:46} {figures(deltas[line])}")
        step_total = [sum(deltas[line][index] for line in deltas) for index in range(3)]
        running = [value + change for value, change in zip(running, step_total)]
        log(f"  {'all lines':46} {figures(step_total)}   leaves {figures(running)}   "
            f"{ratios(running)[1]:.1f}% {ratios(running)[2]:.1f}%")

    log("Estimate with all four changes, by line")
    for line in order:
        log(f"  {line:46} {figures(total(lines, line))}   leakage {figures(lines[line]['leakage'])}")
    final = total(lines)
    log(f"  {'all standard cells':46} {figures(final)}")
    shift = [routed / TREE_STAGE[workload] for routed, workload in zip(baseline_total, WORKLOADS)]
    tree = [value / factor_shift for value, factor_shift in zip(final, shift)]
    log(f"Routed: 1080p60 {ratios(final)[1]:.1f}% (limit {LIMITS['video1080']:g}%), idle {ratios(final)[2]:.1f}% "
        f"(limit {LIMITS['idle']:g}%)")
    log(f"Tree stage (routed shift {figures([100.0 * (value - 1.0) for value in shift])} %): "
        f"{figures(tree)}, 1080p60 {ratios(tree)[1]:.1f}%, idle {ratios(tree)[2]:.1f}%")
    for workload, index in (("video1080", 1), ("idle", 2)):
        allowed = LIMITS[workload] / 100.0 * final[0]
        log(f"  {report.LABELS[workload]}: {final[index]:.3f} mW against {allowed:.3f} mW at the limit, "
            f"{final[index] - allowed:+.3f} mW")

    # The budget: the further items that the lines need
    items = [("(e) prediction and projection held in gap super blocks",
              change_projection(design, lines, dynamic_share)),
             ("(f) holding register groups of the ungated trees behind root gates",
              change_root_gates(design, lines, after_b)),
             ("(g) and (h) lines at their targets", change_targets(lines))]
    running = final
    for title, deltas in items:
        log(title + ", change by line")
        for line in order:
            if line in deltas and any(abs(value) >= 0.0005 for value in deltas[line]):
                log(f"  {line:46} {figures(deltas[line])}")
        step_total = [sum(deltas[line][index] for line in deltas) for index in range(3)]
        running = [value + change for value, change in zip(running, step_total)]
        log(f"  {'all lines':46} {figures(step_total)}   leaves {figures(running)}   "
            f"{ratios(running)[1]:.1f}% {ratios(running)[2]:.1f}%")
    log("Budget by line")
    for line in order:
        log(f"  {line:46} {figures(total(lines, line))}")
    budget = total(lines)
    tree = [value / factor_shift for value, factor_shift in zip(budget, shift)]
    log(f"  {'all standard cells':46} {figures(budget)}   routed {ratios(budget)[1]:.1f}% {ratios(budget)[2]:.1f}%, "
        f"tree stage {ratios(tree)[1]:.1f}% {ratios(tree)[2]:.1f}%")


if __name__ == "__main__":
    main()
