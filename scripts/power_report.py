#!/usr/bin/env python3
# pcon workload power

import argparse
import glob
import gzip
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
RESULTS = os.path.join(ROOT, "build", "flow", "results", "asap7", "pcon", "base")
POWER_TCL = os.path.join(ROOT, "scripts", "power_report.tcl")
WINDOW_MAIN = os.path.join(ROOT, "tb", "power", "pcon_power_main.cpp")

WORKLOADS = ["workload", "video1080", "idle"]
LABELS = {"workload": "full load", "video1080": "1080p60", "idle": "idle"}
# Standard-cell power of each workload, at most this share of full load
RATIO_LIMITS = {"video1080": 40.0, "idle": 15.0}
ANNOTATED_MIN_PCT = 95.0
CLOCKS = ["clk_core", "clk_link"]
PERIOD_TOLERANCE = 0.01

CELL_GROUPS = ["AO", "INVBUF", "OA", "SEQ", "SIMPLE"]
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
MACROS = {
    "fakeram_256x128": os.path.join(PLATFORM, "verilog", "fakeram_256x128.v"),
    "fakeram7_256x32": os.path.join(PLATFORM, "verilog", "fakeram7_256x32.v"),
    "fakeram7_128x64": os.path.join(ROOT, "rtl", "models", "fakeram7_128x64.v"),
}
BUILD_SECONDS = 3600
RUN_SECONDS = 3600


def log(message):
    print(message, flush=True)


class ReportError(Exception):
    pass


# Liberty files of the SS corner, every threshold flavor

def corner_libraries(corner="SS"):
    files = []
    for flavor in THRESHOLDS.values():
        for group in CELL_GROUPS:
            found = sorted(glob.glob(os.path.join(LIB_DIR, f"asap7sc7p5t_{group}_{flavor}_{corner}_nldm_*.lib*")))
            if len(found) != 1:
                raise ReportError(f"expected one {group} {flavor} {corner} library in {LIB_DIR}, found {len(found)}")
            files.append(found[0])
    for macro in MACROS:
        path = os.path.join(LIB_DIR, f"{macro}.lib")
        if not os.path.exists(path):
            raise ReportError(f"missing macro library {path}")
        files.append(path)
    return files


# Liberty reader, only as deep as the cell functions need

TOKEN = re.compile(r'(?P<string>"(?:[^"\\]|\\.)*")|(?P<word>[A-Za-z0-9_.!\-+*\'\[\]]+)|(?P<mark>[(){};:,])'
                   r'|(?P<stray>\S)')


def parse_group(tokens, position):
    """Parse the statements of one group body; tokens[position] follows its opening brace."""
    body = []
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            return body, position + 1
        name = token
        position += 1
        if tokens[position] == ":":
            value = tokens[position + 1]
            position += 2
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            body.append(("attribute", name, value.strip('"'), None))
            continue
        if tokens[position] != "(":
            raise ReportError(f"unexpected Liberty token after {name}: {tokens[position]}")
        end = tokens.index(")", position)
        arguments = [token.strip('"') for token in tokens[position + 1:end] if token != ","]
        position = end + 1
        if position < len(tokens) and tokens[position] == "{":
            inner, position = parse_group(tokens, position + 1)
            body.append(("group", name, arguments, inner))
        else:
            if position < len(tokens) and tokens[position] == ";":
                position += 1
            body.append(("complex", name, arguments, None))
    raise ReportError("unterminated Liberty group")


def cell_texts(path, wanted):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    found = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        if name not in wanted:
            continue
        depth, index = 1, match.end()
        while depth:
            character = text[index]
            depth += character == "{"
            depth -= character == "}"
            index += 1
        found[name] = text[match.end():index - 1]
    return found


def liberty_cells(masters, files):
    cells = {}
    for path in files:
        for name, text in cell_texts(path, masters - set(cells)).items():
            tokens = []
            for match in TOKEN.finditer(text):
                if match.lastgroup == "stray":
                    raise ReportError(f"{name} in {path}: unexpected Liberty character {match.group()}")
                tokens.append(match.group())
            body, _ = parse_group(tokens + ["}"], 0)
            cells[name] = body
    return cells


def expression(function):
    """Liberty function to a Verilog expression."""
    if re.search(r"['&|]{2}|'", function):
        raise ReportError(f"unsupported Liberty function: {function}")
    converted = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[A-Za-z0-9_)]\s+[A-Za-z0-9_(~]", converted):
        raise ReportError(f"implicit AND in Liberty function: {function}")
    return converted


def state_condition(inputs, levels):
    terms = []
    for name, level in zip(inputs, levels):
        if level in ("H", "1"):
            terms.append(name)
        elif level in ("L", "0"):
            terms.append(f"~{name}")
        elif level != "-":
            raise ReportError(f"unsupported statetable level {level}")
    return " & ".join(terms) if terms else "1'b1"


def cell_model(name, body):
    """Verilog for one cell: assigns for functions, an always block for each ff, latch or statetable."""
    pins, lines, ports = [], [], []
    for kind, key, arguments, inner in body:
        if kind == "group" and key == "pin":
            attributes = {entry[1]: entry[2] for entry in inner if entry[0] == "attribute"}
            pins.append((arguments[0], attributes))
    for pin, attributes in pins:
        direction = attributes.get("direction")
        if direction in ("input", "output"):
            ports.append(pin)
            lines.append(f"  {direction} {pin};")
    for kind, key, arguments, inner in body:
        if kind != "group" or key not in ("ff", "latch", "statetable"):
            continue
        attributes = {entry[1]: entry[2] for entry in inner if entry[0] == "attribute"}
        if key == "statetable":
            table = attributes["table"]
            inputs = arguments[0].split()
            state = arguments[1].split()
            if len(state) != 1:
                raise ReportError(f"{name}: statetable with {len(state)} states")
            lines.append(f"  reg {state[0]};")
            # Rows that keep the state are left out, which makes the block a latch
            branches = []
            for row in table.split(","):
                fields = [field.split() for field in row.split(":")]
                if len(fields) != 3 or len(fields[0]) != len(inputs) or len(fields[2]) != 1:
                    raise ReportError(f"{name}: unreadable statetable row {row.strip()}")
                result = fields[2][0]
                if result == "N":
                    continue
                if result not in ("L", "H"):
                    raise ReportError(f"{name}: statetable output {result}")
                branches.append(f"if ({state_condition(inputs, fields[0])}) {state[0]} = 1'b{int(result == 'H')};")
            lines.append("  always_latch begin")
            lines.append("    " + "\n    else ".join(branches))
            lines.append("  end")
            continue
        true_name, inverted_name = arguments[0], arguments[1]
        lines.append(f"  reg {true_name};")
        lines.append(f"  wire {inverted_name} = ~{true_name};")
        if key == "latch":
            lines.append(f"  always_latch if ({expression(attributes['enable'])}) "
                         f"{true_name} <= {expression(attributes['data_in'])};")
            continue
        clock = f"{true_name}_clock"
        lines.append(f"  wire {clock} = {expression(attributes['clocked_on'])};")
        events = [f"posedge {clock}"]
        branches = []
        clear, preset = attributes.get("clear"), attributes.get("preset")
        if clear:
            lines.append(f"  wire {true_name}_clear = {expression(clear)};")
            events.append(f"posedge {true_name}_clear")
        if preset:
            lines.append(f"  wire {true_name}_preset = {expression(preset)};")
            events.append(f"posedge {true_name}_preset")
        if clear and preset:
            both = attributes.get("clear_preset_var1", "L")
            if both not in ("L", "H"):
                raise ReportError(f"{name}: clear_preset_var1 {both}")
            branches.append(f"if ({true_name}_clear & {true_name}_preset) {true_name} <= 1'b{int(both == 'H')};")
        if clear:
            branches.append(f"if ({true_name}_clear) {true_name} <= 1'b0;")
        if preset:
            branches.append(f"if ({true_name}_preset) {true_name} <= 1'b1;")
        branches.append(f"{true_name} <= {expression(attributes['next_state'])};")
        lines.append(f"  always @({' or '.join(events)})")
        lines.append("    " + "\n    else ".join(branches))
    for pin, attributes in pins:
        if attributes.get("direction") != "output":
            continue
        function = attributes.get("function") or attributes.get("state_function")
        if function is None:
            raise ReportError(f"{name}: output {pin} has no function")
        lines.append(f"  assign {pin} = {expression(function)};")
    return f"module {name} ({', '.join(ports)});\n" + "\n".join(lines) + "\nendmodule\n"


def macro_model(master):
    with open(MACROS[master]) as handle:
        text = handle.read()
    # The kit's models OR a write into the old word, so the copy writes the whole word
    text, count = re.subn(r"mem\[addr_in\] <= \(wd_in\) \| \(mem\[addr_in\]\);", "mem[addr_in] <= wd_in;", text)
    if count != int(MACROS[master].startswith(PLATFORM)):
        raise ReportError(f"{master}: the write statement of the kit's model has changed")
    text = re.sub(r"\n[ \t]*specify\b.*?\bendspecify[ \t]*\n", "\n", text, flags=re.S)
    return text


def netlist_masters(text):
    masters, empty = set(), set()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, _, pins = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        masters.add(master)
        if not pins.strip():
            empty.add(master)
    return masters, empty


def write_models(netlist_text, folder, cells):
    masters, unconnected = netlist_masters(netlist_text)
    parts = []
    for master in sorted(masters):
        if master in MACROS:
            parts.append(macro_model(master))
        elif master in cells:
            parts.append(cell_model(master, cells[master]))
        elif master in unconnected:
            # Physical cells (taps, fillers, decaps) have no signal pins
            parts.append(f"module {master} ();\nendmodule\n")
        else:
            raise ReportError(f"no Liberty cell or model for {master}")
    path = os.path.join(folder, "cells.v")
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/1ps\n\n" + "\n".join(parts))
    log(f"  {len(masters)} cell and macro models written to {path}")
    return path


# Window SAIF

SAIF_NET = re.compile(r"^(\s*)\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ 0\) \(TX 0\) \(TB 0\) \(TC (\d+)\)\)\s*$")
SAIF_INSTANCE = re.compile(r"^(\s*)\(INSTANCE (\S+)\s*$")
SAIF_NAME = re.compile(r"[A-Za-z_](?:[A-Za-z0-9_$.]|\\[\[\]])*")
SAIF_DURATION = re.compile(r"^\(DURATION (\d+)\)\s*$")


def instance_names(netlist_text):
    """Short names for the cells, since the SAIF reader takes no divider inside an instance name."""
    names = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", netlist_text, re.M):
        name = match.group(2).lstrip("\\")
        if match.group(1) != "module" and name not in names:
            names[name] = f"pcon_cell_{len(names)}"
    return names


def window_saif(window_path, start_path, out_path, names, watched=()):
    """Counts of the window alone: the writer counts from time zero, and a rise for every bit high at its opening."""
    nets, cells, path, skipped = 0, 0, [], None
    activity = {name: {} for name in watched}
    clocks = {}
    start_time = end_time = duration = None
    with open(window_path) as window, open(start_path) as start, open(out_path, "w") as out:
        for line, start_line in zip(window, start):
            if skipped is not None:
                if line.rstrip() == skipped:
                    skipped = None
                continue
            match = SAIF_NET.match(line)
            if match:
                start_match = SAIF_NET.match(start_line)
                if not start_match or start_match.group(2) != match.group(2) or duration is None:
                    raise ReportError(f"the two SAIF files disagree at {match.group(2)}")
                if not SAIF_NAME.fullmatch(match.group(2)):
                    # Only the design's internal nets have a divider in their names, and the reader looks up pins
                    continue
                high = int(match.group(4))
                toggles = int(match.group(5)) - int(start_match.group(5))
                if toggles < 0 or high > duration:
                    raise ReportError(f"inconsistent SAIF counts for {match.group(2)}")
                if len(path) == 3 and path[-1][1] in activity:
                    activity[path[-1][1]][match.group(2)] = (high / duration, toggles)
                if len(path) == 1 and match.group(2) in CLOCKS:
                    clocks[match.group(2)] = 2.0 * duration / toggles if toggles else None
                out.write(f"{match.group(1)}({match.group(2)} (T0 {duration - high}) (T1 {high}) "
                          f"(TZ 0) (TX 0) (TB 0) (TC {toggles}))\n")
                nets += 1
                continue
            duration_match = SAIF_DURATION.match(line)
            if duration_match and SAIF_DURATION.match(start_line):
                end_time = int(duration_match.group(1))
                start_time = int(SAIF_DURATION.match(start_line).group(1))
                duration = end_time - start_time
                if duration <= 0:
                    raise ReportError("empty power window")
                out.write(f"(DURATION {duration})\n")
                continue
            if line != start_line:
                raise ReportError(f"the two SAIF files disagree: {line.strip()[:80]}")
            instance = SAIF_INSTANCE.match(line)
            if instance:
                indent, name = len(instance.group(1)), instance.group(2)
                while path and path[-1][0] >= indent:
                    path.pop()
                # Drop every top scope but the bench's (its packages, for one), since the reader takes only one
                if not path and name != "pcon_tb":
                    skipped = instance.group(1) + ")"
                    continue
                path.append((indent, name))
                if [entry[1] for entry in path[:2]] == ["pcon_tb", "dut"] and len(path) == 3:
                    if name not in names:
                        raise ReportError(f"SAIF instance {name} is not in the netlist")
                    name = names[name]
                    cells += 1
                out.write(f"{instance.group(1)}(INSTANCE {name}\n")
                continue
            out.write(line)
        if window.readline() or start.readline():
            raise ReportError("the two SAIF files differ in length")
    if duration is None or nets == 0 or cells == 0:
        raise ReportError(f"{window_path} holds no duration, nets or cells")
    missing = [name for name, found in activity.items() if not found]
    if missing:
        raise ReportError(f"no activity for {', '.join(missing[:3])} in {window_path}")
    return {"from_ps": start_time, "to_ps": end_time, "cells": cells, "nets": nets, "watched": activity,
            "clock_periods_ps": clocks}


# Roles of the cells

THRESHOLD_SUFFIX = re.compile(r"_(R|L|SL)$")
SYNTHESIS_NAME = re.compile(r"_\d+_")
HOLD_PREFIX = "hold"
# Prefixes that the flow gives to the buffers of its repair steps and port buffering
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "max_length", "max_cap", "load_slew", "fanout", "place",
                   "input", "output")
EVERY_CYCLE = 0.999
CATEGORIES = ["clock tree", "clock gates", "register clock pins", "register data", "combinational",
              "hold buffers", "other repair buffers"]
# The same roles with the leakage of every cell taken out into a role of its own
ROLES_APART = ["clock tree", "clock gates", "register clock pins", "register data", "combinational", "leakage",
               "hold buffers", "other repair buffers"]
ROLE_HEADINGS = {"clock tree": "tree", "clock gates": "gates", "register clock pins": "clk pins",
                 "register data": "reg data", "combinational": "comb", "leakage": "leakage",
                 "hold buffers": "hold", "other repair buffers": "repair"}

# Budget lines: units without their clock-tree cells, and tree sections
BUDGET_UNITS = {"u_frl_packer": "u_frl_packer", "u_audio": "u_audio", "u_timing_regen": "u_timing_regen",
                "u_rate_buffer": "u_rate_buffer", "u_ingress": "u_ingress", "u_cdc_fifo": "u_cdc_fifo",
                "u_regs": "u_regs and u_cfg_sync", "u_cfg_sync": "u_regs and u_cfg_sync"}
BUDGET_SECTIONS = {"u_gate_video": "video section tree", "u_gate_audio": "audio section tree",
                   "u_gate_reframer": "audio section tree", "u_audio": "audio section tree",
                   "u_gate_packer": "packer section tree", "u_gate_ingress": "ingress section tree"}
BUDGET_TOP = "top buffers, gate cells, reset synchronizers"
BUDGET_LINES = ["clk_core ungated tree", "clk_link ungated tree", "video section tree", "audio section tree",
                "packer section tree", "ingress section tree", "u_frl_packer", "u_audio", "u_timing_regen",
                "u_rate_buffer", "u_ingress", "u_cdc_fifo", "u_regs and u_cfg_sync", BUDGET_TOP]


def cell_kinds(cells):
    """Kind of each Liberty cell (register, clock gate, buffer or inverter, logic) and its clock pins."""
    kinds = {}
    for master, body in cells.items():
        attributes = {entry[1]: entry[2] for entry in body if entry[0] == "attribute"}
        pins = {arguments[0]: {entry[1]: entry[2] for entry in inner if entry[0] == "attribute"}
                for kind, key, arguments, inner in body if kind == "group" and key == "pin"}
        inputs = [pin for pin, pin_attributes in pins.items() if pin_attributes.get("direction") == "input"]
        outputs = [pin for pin, pin_attributes in pins.items() if pin_attributes.get("direction") == "output"]
        clocks = [pin for pin, pin_attributes in pins.items() if pin_attributes.get("clock") == "true"]
        info = {"inputs": inputs, "outputs": outputs}
        if master in MACROS:
            info["kind"] = "macro"
        elif "clock_gating_integrated_cell" in attributes:
            info["kind"] = "gate"
            clocks = [pin for pin in inputs if pins[pin].get("clock_gate_clock_pin") == "true"]
            outputs = [pin for pin in outputs if pins[pin].get("clock_gate_out_pin") == "true"]
            if len(outputs) != 1:
                raise ReportError(f"{master}: a clock gate without exactly one gated clock output")
            info["output"] = outputs[0]
        elif any(kind == "group" and key == "ff" for kind, key, _, _ in body):
            info["kind"] = "register"
        elif len(inputs) == 1 and len(outputs) == 1 and \
                pins[outputs[0]].get("function", "").replace("(", "").replace(")", "") in (inputs[0], "!" + inputs[0]):
            info["kind"] = "buffer"
        else:
            info["kind"] = "logic"
        if info["kind"] in ("macro", "gate", "register"):
            if len(clocks) != 1:
                raise ReportError(f"{master}: expected one clock pin, found {len(clocks)}")
            info["clock"] = clocks[0]
        kinds[master] = info
    return kinds


CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def netlist_instances(text):
    """Master and pin connections of every cell of the netlist."""
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, pins = match.groups()
        if master == "module":
            continue
        instances[name.lstrip("\\")] = (master, {pin: net.lstrip("\\") for pin, net in CONNECTION.findall(pins)})
    return instances


def clock_network(instances, kinds):
    """Trace each clock from its port through buffers, inverters and gates to the register and macro clock pins."""
    loads = {}
    for name, (master, pins) in instances.items():
        for pin in kinds.get(master, {}).get("inputs", []):
            if pins.get(pin):
                loads.setdefault(pins[pin], []).append((name, pin))
    tree, gates, registers, macros, other = {}, {}, {}, {}, []
    for root in CLOCKS:
        pending, seen = [(root, None)], set()
        while pending:
            net, gate = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                kind = kinds[master]
                if name in tree or name in gates or name in registers or name in macros:
                    raise ReportError(f"{name} is reached twice from the clock ports")
                if kind["kind"] == "buffer":
                    output = pins.get(kind["outputs"][0])
                    tree[name] = {"domain": root, "gate": gate, "loads": loads.get(output, [])}
                    pending.append((output, gate))
                elif kind["kind"] == "gate" and pin == kind["clock"]:
                    gates[name] = {"domain": root, "parent": gate, "master": master}
                    pending.append((pins.get(kind["output"]), name))
                elif kind["kind"] == "register" and pin == kind["clock"]:
                    registers[name] = {"domain": root, "gate": gate}
                elif kind["kind"] == "macro" and pin == kind["clock"]:
                    macros[name] = {"domain": root, "gate": gate}
                else:
                    other.append(f"{name}/{pin}")

    # Coarse gates come from the RTL's gate wrapper, leaf gates clock an SRAM, the rest come from synthesis
    for name, gate in gates.items():
        gate.update(registers_direct=0, registers_below=0, macros=0,
                    kind="synthesis" if SYNTHESIS_NAME.fullmatch(name.split("/")[-1]) else "coarse")
    for sink in registers.values():
        gate = sink["gate"]
        if gate:
            gates[gate]["registers_direct"] += 1
        while gate:
            gates[gate]["registers_below"] += 1
            gate = gates[gate]["parent"]
    for sink in macros.values():
        if sink["gate"]:
            gates[sink["gate"]]["macros"] += 1
            gates[sink["gate"]]["kind"] = "SRAM leaf"

    # Tree cells by their place in the tree: dummy loads drive nothing, a delay chain drives one tree cell alone
    for entry in tree.values():
        names = [name for name, _ in entry.pop("loads")]
        if not names:
            entry["structure"] = "dummy load"
        elif all(name in tree for name in names):
            entry["structure"] = "delay chain" if len(names) == 1 else "branch"
        else:
            entry["structure"] = "leaf"

    # Section of a clock cell: the nearest coarse gate above it, or the ungated part of its tree
    starts = [(entry, entry["gate"]) for group in (tree, registers, macros) for entry in group.values()]
    starts += [(entry, entry["parent"]) for entry in gates.values()]
    for entry, gate in starts:
        while gate and gates[gate]["kind"] != "coarse":
            gate = gates[gate]["parent"]
        entry["section"] = gate or f"{entry['domain']} ungated"
    missing = [name for name, (master, _) in instances.items()
               if kinds.get(master, {}).get("kind") == "register" and name not in registers]
    if missing:
        raise ReportError(f"{len(missing)} registers, such as {missing[0]}, are clocked from no clock port")
    return {"tree": tree, "gates": gates, "registers": registers, "macros": macros, "other_loads": other}


def saif_toggles(path, wanted):
    """Pin toggle counts of the named cells, and of the design's clock ports, in a window SAIF."""
    cells, ports, stack = {}, {}, []
    with open(path) as handle:
        for line in handle:
            match = SAIF_NET.match(line)
            if match:
                indent = len(match.group(1))
                owner = stack[-1] if stack and stack[-1][0] == indent - 2 else None
                if owner and owner[1] in wanted:
                    cells.setdefault(owner[1], {})[match.group(2)] = int(match.group(5))
                elif owner and [entry[1] for entry in stack] == ["pcon_tb", "dut"] and match.group(2) in CLOCKS:
                    ports[match.group(2)] = int(match.group(5))
                continue
            instance = SAIF_INSTANCE.match(line)
            if instance:
                indent = len(instance.group(1))
                while stack and stack[-1][0] >= indent:
                    stack.pop()
                stack.append((indent, instance.group(2)))
    missing = [name for name in wanted if name not in cells]
    if missing or sorted(ports) != sorted(CLOCKS) or not all(ports.values()):
        raise ReportError(f"{path} lacks the clock ports or cells such as {', '.join(missing[:3])}")
    return cells, ports


def read_instance_power(path):
    """Internal, switching, leakage and total power of every cell in mW, by short name."""
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[4].startswith("pcon_cell_"):
                rows[fields[4]] = [float(value) * 1e3 for value in fields[:4]]
    if not rows:
        raise ReportError(f"{path} lists no cell power")
    return rows


def category_of(name, kind, network):
    if name in network["tree"]:
        return "clock tree"
    if kind == "gate":
        return "clock gates"
    if kind == "buffer":
        leaf = name.split("/")[-1]
        if leaf.startswith(HOLD_PREFIX):
            return "hold buffers"
        if leaf.startswith(REPAIR_PREFIXES):
            return "other repair buffers"
    return "combinational"


def register_group(name):
    """Register name without its bit index and synthesis suffix."""
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


def workload_breakdown(design, power_path, clock_pin_path, saif_path):
    """Power by role, threshold and clock section, and the clock activity of registers and gates."""
    network, short, kinds = design["network"], design["short_names"], design["kinds"]
    rows = read_instance_power(power_path)
    clock_rows = read_instance_power(clock_pin_path)
    watched = {short[name]: name for name in list(network["registers"]) + list(network["gates"])}
    toggles, ports = saif_toggles(saif_path, watched)

    categories = {category: [0.0, 0.0, 0.0] for category in CATEGORIES}
    thresholds, register_power, macros = {}, {}, {}
    owners = {}
    for name, master in design["masters"].items():
        kind = kinds.get(master, {}).get("kind")
        values = rows.get(short[name])
        if values is None:
            raise ReportError(f"no power for {name} in {power_path}")
        if kind is None:
            if values[3] != 0.0:
                raise ReportError(f"{name} ({master}) draws power but has no Liberty cell")
            continue
        if kind == "macro":
            macros[name] = values[3]
            continue
        flavor = THRESHOLDS[THRESHOLD_SUFFIX.search(master).group(1)]
        counts = thresholds.setdefault(flavor, {"cells": 0, "total_mw": 0.0, "leakage_mw": 0.0})
        counts["cells"] += 1
        counts["total_mw"] += values[3]
        counts["leakage_mw"] += values[2]
        if kind == "register":
            clock_pin = clock_rows[short[name]]
            # Only the clock pin keeps its transitions in that pass, so any switching means a data pin kept its own
            if clock_pin[1] > 1e-9:
                raise ReportError(f"{name}: the clock-pin pass left data activity ({clock_pin})")
            register_power[name] = (clock_pin[0], values[3] - clock_pin[0])
            categories["register clock pins"][0] += clock_pin[0]
            parts = [values[0] - clock_pin[0], values[1], values[2]]
            category = "register data"
        else:
            parts = values[:3]
            category = category_of(name, kind, network)
        categories[category] = [total + part for total, part in zip(categories[category], parts)]

        # Clock-tree cells go to their tree section, every other cell to its unit
        owner = f"tree {network['tree'][name]['section']}" if name in network["tree"] else unit_of(name)
        roles = owners.setdefault(owner, dict.fromkeys(ROLES_APART, 0.0))
        roles[category] += parts[0] + parts[1]
        roles["leakage"] += parts[2]
        if kind == "register":
            roles["register clock pins"] += clock_pin[0]

    # Clock activity of the registers, by domain and by section of the tree
    domains = {clock: {"registers": 0, "toggling": 0, "rate_sum": 0.0, "every_cycle": 0,
                       "every_cycle_clock_pins_mw": 0.0} for clock in CLOCKS}
    sections = {}
    for entry in list(network["registers"].values()) + list(network["tree"].values()) + \
            list(network["gates"].values()):
        sections.setdefault(entry["section"], {"domain": entry["domain"], "registers": 0, "gates": 0,
                                               "rate_sum": 0.0, "tree_mw": 0.0, "gates_mw": 0.0,
                                               "clock_pins_mw": 0.0, "tree_by_structure_mw": {}})
    groups = {}
    for name, entry in network["registers"].items():
        master = design["masters"][name]
        rate = toggles[short[name]][kinds[master]["clock"]] / ports[entry["domain"]]
        domain = domains[entry["domain"]]
        domain["registers"] += 1
        domain["toggling"] += rate > 0
        domain["rate_sum"] += rate
        # A register clocked in every cycle of the window may miss the port's first or last edge
        if rate >= EVERY_CYCLE:
            domain["every_cycle"] += 1
            domain["every_cycle_clock_pins_mw"] += register_power[name][0]
        section = sections[entry["section"]]
        section["registers"] += 1
        section["rate_sum"] += rate
        section["clock_pins_mw"] += register_power[name][0]
        group = groups.setdefault(register_group(name), {"domain": entry["domain"], "registers": 0, "rate_sum": 0.0,
                                                         "clock_pins_mw": 0.0, "data_mw": 0.0, "gates": set()})
        group["registers"] += 1
        group["rate_sum"] += rate
        group["clock_pins_mw"] += register_power[name][0]
        group["data_mw"] += register_power[name][1]
        group["gates"].add(network["gates"][entry["gate"]]["kind"] if entry["gate"] else "none")
    for name, entry in network["tree"].items():
        section = sections[entry["section"]]
        section["tree_mw"] += rows[short[name]][3]
        structure = section["tree_by_structure_mw"]
        structure[entry["structure"]] = structure.get(entry["structure"], 0.0) + rows[short[name]][3]
    for name, entry in network["gates"].items():
        sections[entry["section"]]["gates"] += 1
        sections[entry["section"]]["gates_mw"] += rows[short[name]][3]
    for summary in list(domains.values()) + list(sections.values()) + list(groups.values()):
        count = summary["registers"]
        summary["mean_rate"] = summary.pop("rate_sum") / count if count else None
    for summary in domains.values():
        summary["toggling_pct"] = 100.0 * summary["toggling"] / summary["registers"] if summary["registers"] else None
    for group in groups.values():
        group["gates"] = sorted(group["gates"])

    # Gated clock rate of every gate, against its domain's port and against its own clock input
    gates = {}
    for name, entry in network["gates"].items():
        kind = kinds[design["masters"][name]]
        pins = toggles[short[name]]
        gates[name] = {"duty": pins[kind["output"]] / ports[entry["domain"]],
                       "own_duty": pins[kind["output"]] / pins[kind["clock"]] if pins[kind["clock"]] else None}

    stdcell = [sum(values[index] for values in categories.values()) for index in range(3)]
    return {"categories_mw": categories,
            "clock_network_mw": sum(sum(categories[name]) for name in ("clock tree", "clock gates",
                                                                       "register clock pins")),
            "internal_mw": stdcell[0], "switching_mw": stdcell[1], "leakage_mw": stdcell[2],
            "thresholds": thresholds, "domains": domains, "sections": sections,
            "register_groups": dict(sorted(groups.items(), key=lambda item: -item[1]["clock_pins_mw"])),
            "gates": gates, "macros_mw": macros, "owners_mw": owners, "budget_lines_mw": budget_lines(owners)}


def budget_line(owner):
    """Budget line of a unit or tree section; anything the budget does not name gets a line of its own."""
    if owner.startswith("tree "):
        section = owner[len("tree "):]
        if section.endswith(" ungated"):
            return f"{section} tree"
        return BUDGET_SECTIONS.get(section.split("/")[0], f"{owner} section")
    if owner in BUDGET_UNITS:
        return BUDGET_UNITS[owner]
    if owner in ("top", "top clock buffers", "hold buffers") or owner.startswith(("u_gate_", "u_reset_sync_",
                                                                                   "u_sync_")):
        return BUDGET_TOP
    return owner


def budget_lines(owners):
    lines = {}
    for owner, roles in owners.items():
        line = lines.setdefault(budget_line(owner), dict.fromkeys(ROLES_APART, 0.0))
        for role, value in roles.items():
            line[role] += value
    return lines


# Netlist of the database, and the bench built on it

def write_netlist(odb, path):
    log(f"Writing the netlist of {odb}")
    script = path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_verilog {{{path}}}\n")
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        raise ReportError("openroad could not write the netlist:\n" + result.stdout[-2000:] + result.stderr[-2000:])


def bench_settings():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    bench = design["bench"]
    files = [os.path.join(ROOT, name) for name in bench["files"]]
    period = design["clocks"][0]["period_ns"]
    return bench["top"], files, bench.get("timescale", "1ns/1ps"), period


def build_bench(work, netlist, models):
    top, files, timescale, _ = bench_settings()
    if top != "pcon_tb":
        raise ReportError(f"the window watch is written for the bench top pcon_tb, not {top}")
    objects = os.path.join(work, "obj")
    binary = os.path.join(objects, "pcon_power")
    command = ["verilator", "--cc", "--exe", "--build", "--timing", "--trace-saif",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
               "--timescale", timescale, "--top-module", top, "-j", "2", "--build-jobs", "2",
               "-Mdir", objects, "-o", "pcon_power"] + files + [models, netlist, WINDOW_MAIN]

    # Reuse a build of exactly these sources
    digest = hashlib.sha256(" ".join(command).encode())
    for path in files + [models, netlist, WINDOW_MAIN]:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    stamp = os.path.join(work, "build.sha256")
    if os.path.exists(binary) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                log("Reusing the bench built from the same netlist and sources")
                return binary
    if os.path.exists(objects):
        shutil.rmtree(objects)
    if os.path.exists(stamp):
        os.remove(stamp)
    log("Building the bench on the netlist with Verilator (a few minutes)")
    started = time.time()
    with open(os.path.join(work, "build.log"), "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
    if result.returncode != 0 or not os.path.exists(binary):
        raise ReportError(f"the Verilator build failed, see {os.path.join(work, 'build.log')}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    log(f"  built in {time.time() - started:.0f} s")
    return binary


def sdc_periods(path):
    """Clock periods of the SDC, in ps as the kit's libraries count time."""
    with open(path) as handle:
        text = handle.read()
    periods = {name: float(period) for name, period in
               re.findall(r"^create_clock -name (\w+) -period ([0-9.]+)", text, re.M)}
    missing = [clock for clock in CLOCKS if clock not in periods]
    if missing:
        raise ReportError(f"{path} creates no clock {', '.join(missing)}")
    return periods


def run_workload(binary, work, workload, names, macros, periods=None):
    """Run one bench workload on the netlist and return its window activity."""
    _, _, _, period = bench_settings()
    raw = os.path.join(work, f"{workload}.raw.saif")
    for stale in (raw, raw + ".start"):
        if os.path.exists(stale):
            os.remove(stale)
    log_path = os.path.join(work, f"{workload}.log")
    started = time.time()
    with open(log_path, "w") as handle:
        result = subprocess.run([binary, f"+test={workload}", f"+saif={raw}", f"+period_ns={period}"],
                                cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    with open(log_path) as handle:
        output = handle.read()
    lines = output.splitlines()
    figures = dict(re.findall(r"^FIGURE (power_from_ns|power_to_ns) (\d+)$", output, re.M))
    if result.returncode != 0:
        raise ReportError(f"{workload}: the run on the netlist stopped with code {result.returncode}, see {log_path}")
    if "BENCH PASS" not in lines or any(line.startswith("BENCH FAIL") for line in lines):
        raise ReportError(f"{workload}: the bench does not pass on the netlist, see {log_path}")
    if len(figures) != 2:
        raise ReportError(f"{workload}: the bench printed no power window, see {log_path}")
    window = window_saif(raw, raw + ".start", os.path.join(work, f"{workload}.saif"), names, macros)
    # The bench prints whole nanoseconds
    for key, time_ps in (("power_from_ns", window["from_ps"]), ("power_to_ns", window["to_ps"])):
        if abs(int(figures[key]) * 1000 - time_ps) > 1000:
            raise ReportError(f"{workload}: the activity window starts or ends away from the bench's {key}")
    os.remove(raw)
    os.remove(raw + ".start")

    # The bench must run each clock at the period that the power analysis assumes
    for clock, period in (periods or {}).items():
        measured = window["clock_periods_ps"].get(clock)
        if measured is None or abs(measured / period - 1.0) > PERIOD_TOLERANCE:
            raise ReportError(f"{workload}: {clock} runs at {measured} ps in the window, the SDC says {period:g} ps")
    log(f"  {LABELS.get(workload, workload):10} window {window['from_ps'] / 1e3:9.1f} to "
        f"{window['to_ps'] / 1e3:9.1f} ns, {window['cells']} cells, run in {time.time() - started:.0f} s")
    return window


# Power at the SS corner

POWER_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)")


def parse_power(text):
    groups = {}
    for line in text.splitlines():
        match = POWER_ROW.match(line)
        if match:
            try:
                groups[match.group(1)] = [float(value) * 1e3 for value in match.groups()[1:]]
            except ValueError:
                raise ReportError(f"unreadable power row: {line.strip()}")
    missing = [group for group in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
               if group not in groups]
    if missing:
        raise ReportError(f"the power report has no {', '.join(missing)} row")
    annotated = re.search(r"^saif\s+(\d+)\s*$", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)\s*$", text, re.M)
    if not annotated or not unannotated:
        raise ReportError("the power report has no activity annotation counts")
    pins = int(annotated.group(1)) + int(unannotated.group(1))
    annotated_pct = 100.0 * int(annotated.group(1)) / pins if pins else 0.0
    total = groups["Total"][3]
    cells = total - groups["Macro"][3] - groups["Pad"][3]
    return {"groups_mw": groups, "total_mw": total, "stdcell_mw": cells, "macro_mw": groups["Macro"][3],
            "annotated_pct": annotated_pct}


def power_of(work, label, saif, design):
    instances = os.path.join(work, f"{label}.instances.txt")
    clock_pins = os.path.join(work, f"{label}.clock_pins.txt")
    environment = dict(os.environ, PCON_LIBS=" ".join(design["libraries"]), PCON_ODB=design["odb"],
                       PCON_SDC=design["sdc"], PCON_SPEF=design["spef"] or "", PCON_SAIF=saif,
                       PCON_NAMES=design["names"], PCON_RC=os.path.join(ROOT, "flow", "scripts", "rc.tcl"),
                       PCON_INSTANCES=instances, PCON_REGISTERS=design["registers_file"],
                       PCON_CLOCK_PINS=clock_pins, PLATFORM_DIR=PLATFORM)
    log_path = os.path.join(work, f"{label}.power.log")
    with open(log_path, "w") as handle:
        result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "2", POWER_TCL],
                                stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=RUN_SECONDS)
    with open(log_path) as handle:
        text = handle.read()
    error = re.search(r"^(?:\[ERROR|Error).*$", text, re.M)
    if result.returncode != 0 or error:
        raise ReportError(f"{label}: openroad failed ({error.group(0) if error else 'no message'}), see {log_path}")
    power = parse_power(text)
    if power["annotated_pct"] < ANNOTATED_MIN_PCT:
        raise ReportError(f"{label}: only {power['annotated_pct']:.1f}% of the pins have simulated activity")
    power["units_mw"] = unit_power(instances, design["units"], power["stdcell_mw"])
    power["breakdown"] = workload_breakdown(design, instances, clock_pins, saif)
    check_roles(label, power["breakdown"], power["stdcell_mw"])
    return power


def check_roles(label, breakdown, stdcell_mw):
    roles = sum(sum(values) for values in breakdown["categories_mw"].values())
    if abs(roles - stdcell_mw) > 0.01 * stdcell_mw:
        raise ReportError(f"{label}: the roles add up to {roles:.3f} mW, not {stdcell_mw:.3f} mW")
    for key, table in (("owners_mw", "units and tree sections"), ("budget_lines_mw", "budget lines")):
        cells = sum(sum(roles.values()) for roles in breakdown[key].values())
        if abs(cells - stdcell_mw) > 0.01 * stdcell_mw:
            raise ReportError(f"{label}: the {table} add up to {cells:.3f} mW, not {stdcell_mw:.3f} mW")


def unit_of(name):
    """Unit of a cell: its first level of hierarchy, or the kind of buffer that the flow added at the top."""
    if name.startswith("u_"):
        return name.split("/")[0]
    if name.startswith(("clkbuf", "clkload", "delaybuf")):
        return "top clock buffers"
    if name.startswith("hold"):
        return "hold buffers"
    return "top"


def unit_power(path, units, stdcell_mw):
    """Standard-cell power by the first level of the instance path."""
    totals = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 5 or not fields[4].startswith("pcon_cell_"):
                continue
            unit = units.get(fields[4])
            if unit is None:
                raise ReportError(f"{fields[4]} in {path} is not a cell of the netlist")
            if unit:
                totals[unit] = totals.get(unit, 0.0) + float(fields[3]) * 1e3
    # Cells the simulation never saw (none, unless the netlist and database differ) would go missing here
    if abs(sum(totals.values()) - stdcell_mw) > 0.01 * stdcell_mw:
        raise ReportError(f"the cells of {path} add up to {sum(totals.values()):.3f} mW, not {stdcell_mw:.3f} mW")
    return totals


def judge(results):
    faults = []
    full = results["workload"]["stdcell_mw"]
    if full <= 0:
        return ["full-load standard-cell power is not positive"]
    for workload, limit in RATIO_LIMITS.items():
        ratio = 100.0 * results[workload]["stdcell_mw"] / full
        results[workload]["ratio_pct"] = ratio
        if ratio > limit:
            faults.append(f"{LABELS[workload]} standard-cell power is {ratio:.1f}% of full load, over {limit:g}%")
    results["workload"]["ratio_pct"] = 100.0
    return faults


def report(results, design):
    parasitics = f"SPEF {design['spef']}" if design["spef"] else "placement estimate (no SPEF)"
    log(f"Power at SS (0.63 V, 100 C) on {design['odb']}, parasitics: {parasitics}")
    log(f"{'workload':10} {'window ns':>9} {'seq mW':>8} {'comb mW':>8} {'clock mW':>8} {'cells mW':>9} "
        f"{'macro mW':>9} {'total mW':>9} {'of full':>8} {'limit':>6}  annotated")
    for workload in WORKLOADS:
        result = results[workload]
        groups = result["groups_mw"]
        limit = f"{RATIO_LIMITS[workload]:g}%" if workload in RATIO_LIMITS else "-"
        log(f"{LABELS[workload]:10} {result['window_ns']:9.0f} {groups['Sequential'][3]:8.3f} "
            f"{groups['Combinational'][3]:8.3f} {groups['Clock'][3]:8.3f} {result['stdcell_mw']:9.3f} "
            f"{result['macro_mw']:9.3f} {result['total_mw']:9.3f} {result.get('ratio_pct', 0):7.1f}% {limit:>6}  "
            f"{result['annotated_pct']:.1f}%")
    log("Macro power rests on the typical-only fakeram Liberty, so it is an estimate.")
    units = sorted(results["workload"]["units_mw"], key=lambda unit: -results["workload"]["units_mw"][unit])
    log("Standard-cell power by unit (mW)")
    log(f"{'unit':20} " + " ".join(f"{LABELS[workload]:>10}" for workload in WORKLOADS))
    for unit in units:
        log(f"{unit:20} " + " ".join(f"{results[workload]['units_mw'].get(unit, 0.0):10.3f}" for workload in WORKLOADS))


def report_breakdown(results, gates):
    columns = " ".join(f"{LABELS[workload]:>10}" for workload in WORKLOADS)

    def row(label, values, form="10.3f"):
        log(f"{label:36} " + " ".join(f"{value:{form}}" if value is not None else f"{'-':>10}"
                                      for value in values))

    breakdowns = [results[workload]["breakdown"] for workload in WORKLOADS]
    log("Standard-cell power by role (mW). Switching power is charged to the driving cell, so the clock wires and")
    log("the register clock-pin loads are in the tree and gate rows. Register clock pins are the internal power that")
    log("the Liberty puts on the clock pin, found with every other register pin held still at its own duty.")
    log(f"{'role':36} {columns}")
    for category in CATEGORIES:
        row(category, [sum(breakdown["categories_mw"][category]) for breakdown in breakdowns])
    row("clock network (tree, gates, pins)", [breakdown["clock_network_mw"] for breakdown in breakdowns])
    row("all standard cells", [results[workload]["stdcell_mw"] for workload in WORKLOADS])
    for key, label in (("internal_mw", "internal"), ("switching_mw", "switching"), ("leakage_mw", "leakage")):
        row(f"{label} (% of cells)", [100.0 * breakdown[key] / results[workload]["stdcell_mw"]
                                      for workload, breakdown in zip(WORKLOADS, breakdowns)], "9.1f")
    row("clock network (% of cells)", [100.0 * breakdown["clock_network_mw"] / results[workload]["stdcell_mw"]
                                       for workload, breakdown in zip(WORKLOADS, breakdowns)], "9.1f")

    log("Standard-cell power by threshold voltage (cells, then % of power and % of leakage per workload)")
    for flavor in sorted(breakdowns[0]["thresholds"]):
        cells = breakdowns[0]["thresholds"][flavor]["cells"]
        shares = [100.0 * breakdown["thresholds"][flavor]["total_mw"] / results[workload]["stdcell_mw"]
                  for workload, breakdown in zip(WORKLOADS, breakdowns)]
        leakage = [100.0 * breakdown["thresholds"][flavor]["leakage_mw"] / breakdown["leakage_mw"]
                   for breakdown in breakdowns]
        log(f"  {flavor:5} {cells:6d} cells  power " + " ".join(f"{share:5.1f}%" for share in shares) +
            "  leakage " + " ".join(f"{share:5.1f}%" for share in leakage))

    log("Registers by clock domain: share whose clock pin toggles in the window, mean clock rate against the port,")
    log("and the registers clocked in every cycle with their clock-pin mW")
    for clock in CLOCKS:
        domains = [breakdown["domains"][clock] for breakdown in breakdowns]
        log(f"  {clock:9} {domains[0]['registers']:5d} registers  toggling " +
            " ".join(f"{domain['toggling_pct']:5.1f}%" for domain in domains) + "  mean rate " +
            " ".join(f"{domain['mean_rate']:5.3f}" for domain in domains) + "  every cycle " +
            " ".join(f"{domain['every_cycle']:4d} {domain['every_cycle_clock_pins_mw']:5.3f}" for domain in domains))

    log("Clock sections (below each coarse gate, or ungated): registers, then per workload the mean clock rate,")
    log("the tree and gate mW and the register clock-pin mW")
    for section in sorted(breakdowns[0]["sections"], key=lambda name: (breakdowns[0]["sections"][name]["domain"],
                                                                        name)):
        figures = [breakdown["sections"].get(section) for breakdown in breakdowns]
        log(f"  {section:32} {figures[0]['domain']:9} {figures[0]['registers']:5d}  " +
            "  ".join(f"{figure['mean_rate'] if figure['mean_rate'] is not None else 0:5.3f} "
                      f"{figure['tree_mw'] + figure['gates_mw']:6.3f} {figure['clock_pins_mw']:6.3f}"
                      for figure in figures))

    log("Clock tree by structure (mW): delay chains drive one tree cell alone, dummy loads drive nothing")
    for section in sorted(breakdowns[0]["sections"]):
        for structure in ("delay chain", "branch", "leaf", "dummy load"):
            values = [breakdown["sections"][section]["tree_by_structure_mw"].get(structure, 0.0)
                      for breakdown in breakdowns]
            if any(values):
                row(f"  {section[:20]} {structure}", values)

    def gate_line(name):
        gate = gates[name]
        log(f"  {name:58} {gate['domain']:9} {gate['kind']:9} {gate['registers_below']:5d} " +
            " ".join(f"{gate['duty'][workload]:6.3f}" for workload in WORKLOADS))

    log(f"Coarse and SRAM leaf gates: domain, kind, registers below, open share of port cycles ({', '.join(LABELS[w] for w in WORKLOADS)})")
    for name in sorted(name for name, gate in gates.items() if gate["kind"] != "synthesis"):
        gate_line(name)
    log("Largest gates by registers below")
    for name in sorted(gates, key=lambda name: -gates[name]["registers_below"])[:20]:
        gate_line(name)

    for sort_by in ("idle", "video1080"):
        log(f"Register groups by {LABELS[sort_by]} clock-pin power: domain, registers, gates above them, then mean "
            f"clock rate and clock-pin mW per workload")
        for name in list(results[sort_by]["breakdown"]["register_groups"])[:15]:
            figures = [results[workload]["breakdown"]["register_groups"][name] for workload in WORKLOADS]
            log(f"  {name:54} {figures[0]['domain']:9} {figures[0]['registers']:4d} "
                f"{'+'.join(figures[0]['gates']):10} " +
                "  ".join(f"{figure['mean_rate']:5.3f} {figure['clock_pins_mw']:6.3f}" for figure in figures))

    log("Standard-cell power by role with leakage as a role of its own (mW)")
    log(f"{'role':36} {columns}")
    for role in ROLES_APART:
        if role == "leakage":
            row(role, [breakdown["leakage_mw"] for breakdown in breakdowns])
        else:
            row(role, [sum(breakdown["categories_mw"][role][:2]) for breakdown in breakdowns])
    row("all standard cells", [results[workload]["stdcell_mw"] for workload in WORKLOADS])

    # Rows in the order of full load, the same in every workload
    owners = sorted(set().union(*(breakdown["owners_mw"] for breakdown in breakdowns)),
                    key=lambda owner: -sum(breakdowns[0]["owners_mw"].get(owner, {}).values()))
    headings = " ".join(f"{ROLE_HEADINGS[role]:>8}" for role in ROLES_APART)
    for workload, breakdown in zip(WORKLOADS, breakdowns):
        log(f"Units and tree sections by role, {LABELS[workload]} (mW). A clock-tree cell counts in its tree "
            f"section, not in its unit")
        log(f"{'unit or tree section':44} {headings} {'total':>8}")
        totals = dict.fromkeys(ROLES_APART, 0.0)
        for owner in owners:
            roles = breakdown["owners_mw"].get(owner, dict.fromkeys(ROLES_APART, 0.0))
            for role in ROLES_APART:
                totals[role] += roles[role]
            log(f"{owner[:44]:44} " + " ".join(f"{roles[role]:8.3f}" for role in ROLES_APART) +
                f" {sum(roles.values()):8.3f}")
        log(f"{'all standard cells':44} " + " ".join(f"{totals[role]:8.3f}" for role in ROLES_APART) +
            f" {sum(totals.values()):8.3f}")

    log("Budget lines (mW): units without their clock-tree cells, and tree sections; each line with its leakage,")
    log("then the leakage alone")
    lines = BUDGET_LINES + sorted(set().union(*(breakdown["budget_lines_mw"] for breakdown in breakdowns)) -
                                  set(BUDGET_LINES))
    log(f"{'line':46} {columns}   " + " ".join(f"{'leakage':>8}" for _ in WORKLOADS))
    for line in lines:
        figures = [breakdown["budget_lines_mw"].get(line, dict.fromkeys(ROLES_APART, 0.0)) for breakdown in breakdowns]
        log(f"{line:46} " + " ".join(f"{sum(figure.values()):10.3f}" for figure in figures) + "   " +
            " ".join(f"{figure['leakage']:8.3f}" for figure in figures))
    log(f"{'all standard cells':46} " + " ".join(f"{results[workload]['stdcell_mw']:10.3f}" for workload in WORKLOADS))


# Self-tests: each check of the breakdown and the limits must reject a bad input

def expect_rejection(description, check):
    log(f"Self-test: {description}")
    try:
        outcome = check()
    except ReportError as error:
        log(f"  rejected: {error}")
        return True
    if outcome:
        log(f"  rejected: {outcome}")
        return True
    log("  not rejected")
    return False


def selftest(binary, work, design, results):
    passed = True
    passed &= expect_rejection("a bench run that prints no power window must be rejected",
                               lambda: run_workload(binary, work, "config", design["short_names"], ()))

    # Clock network and activity checks
    instances = dict(design["instances"])
    register = sorted(design["network"]["registers"])[0]
    master, pins = instances[register]
    clock_pin = design["kinds"][master]["clock"]
    instances[register] = (master, dict(pins, **{clock_pin: "selftest_floating_clock"}))
    passed &= expect_rejection("a register whose clock comes from no port must be rejected",
                               lambda: clock_network(instances, design["kinds"]))
    idle = os.path.join(work, "idle.instances.txt")
    passed &= expect_rejection("a clock-pin pass in which the data pins kept their activity must be rejected",
                               lambda: workload_breakdown(design, idle, idle, results["idle"]["saif"]))
    truncated = os.path.join(work, "truncated.instances.txt")
    with open(idle) as source, open(truncated, "w") as handle:
        handle.writelines(line for line in source if not line.rstrip().endswith(design["short_names"][register]))
    passed &= expect_rejection("a power list that lacks a register must be rejected",
                               lambda: workload_breakdown(design, truncated, os.path.join(work, "idle.clock_pins.txt"),
                                                          results["idle"]["saif"]))
    cut = os.path.join(work, "truncated.saif")
    with open(results["idle"]["saif"]) as source, open(cut, "w") as handle:
        for number, line in enumerate(source):
            if number > 2000:
                break
            handle.write(line)
    passed &= expect_rejection("an activity file that lacks the clock gates and registers must be rejected",
                               lambda: saif_toggles(cut, {design["short_names"][register]}))

    passed &= expect_rejection("roles that miss 5% of the idle standard-cell power must be rejected",
                               lambda: check_roles("selftest", results["idle"]["breakdown"],
                                                   1.05 * results["idle"]["stdcell_mw"]))

    def unit_left_out():
        breakdown = dict(results["idle"]["breakdown"])
        owners = dict(breakdown["owners_mw"])
        del owners[max(owners, key=lambda owner: sum(owners[owner].values()))]
        breakdown["owners_mw"] = owners
        check_roles("selftest", breakdown, results["idle"]["stdcell_mw"])
    passed &= expect_rejection("a unit table that leaves out the largest idle unit must be rejected", unit_left_out)

    def swapped_idle():
        swapped = dict(results, idle=power_of(work, "selftest", results["workload"]["saif"], design))
        faults = [fault for fault in judge(swapped) if fault.startswith(LABELS["idle"])]
        return faults[0] if faults else None
    passed &= expect_rejection("idle measured with the full-load activity must miss its 15% limit", swapped_idle)
    log("SELFTEST PASS" if passed else "SELFTEST FAIL")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the three pcon workloads from netlist simulation")
    parser.add_argument("--odb", default=os.path.join(RESULTS, "6_final.odb"))
    parser.add_argument("--sdc", help="constraints of the database (default: the .sdc beside it)")
    parser.add_argument("--spef", help="extracted parasitics; without one, placement estimates are used")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "reports", "power"))
    parser.add_argument("--selftest", action="store_true", help="also check that bad inputs are rejected")
    arguments = parser.parse_args()
    if not shutil.which("verilator") or not shutil.which("openroad"):
        raise ReportError("verilator and openroad must be on the PATH")

    odb = os.path.abspath(arguments.odb)
    sdc = os.path.abspath(arguments.sdc or os.path.splitext(odb)[0] + ".sdc")
    spef = os.path.abspath(arguments.spef) if arguments.spef else None
    for path in [odb, sdc] + ([spef] if spef else []):
        if not os.path.exists(path):
            raise ReportError(f"{path} does not exist")
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    design = {"odb": odb, "sdc": sdc, "spef": spef, "libraries": corner_libraries()}
    periods = {clock: period for clock, period in sdc_periods(sdc).items() if clock in CLOCKS}

    # Netlist, models and bench
    netlist = os.path.join(work, "pcon_netlist.v")
    write_netlist(odb, netlist)
    with open(netlist) as handle:
        text = handle.read()
    instances = netlist_instances(text)
    cells = liberty_cells({master for master, _ in instances.values()}, design["libraries"])
    models = write_models(text, work, cells)
    names = instance_names(text)
    design["names"] = os.path.join(work, "cells.map")
    with open(design["names"], "w") as handle:
        handle.write("".join(f"{short} {full}\n" for full, short in names.items()))
    macro_instances = {name: master for name, (master, _) in instances.items() if master in MACROS}
    design["units"] = {short: "" if full in macro_instances else unit_of(full) for full, short in names.items()}
    binary = build_bench(work, netlist, models)

    # Clock network, and the registers whose clock-pin power is split off
    kinds = cell_kinds(cells)
    network = clock_network(instances, kinds)
    log(f"Clock network: {len(network['tree'])} buffers and inverters, {len(network['gates'])} gates, "
        f"{len(network['registers'])} registers, {len(network['macros'])} SRAM clock pins, "
        f"{len(network['other_loads'])} other loads")
    design.update(instances=instances, kinds=kinds, network=network, short_names=names,
                  masters={name: master for name, (master, _) in instances.items()},
                  registers_file=os.path.join(work, "registers.txt"))
    with open(design["registers_file"], "w") as handle:
        handle.writelines(f"{names[name]} {kinds[instances[name][0]]['clock']}\n" for name in network["registers"])

    # Simulate each workload, then its power
    log("Running the workloads on the netlist")
    results = {}
    for workload in WORKLOADS:
        window = run_workload(binary, work, workload, names, sorted(macro_instances), periods)
        results[workload] = {"window_ns": (window["to_ps"] - window["from_ps"]) / 1e3,
                             "from_ns": window["from_ps"] / 1e3, "to_ns": window["to_ps"] / 1e3,
                             "saif": os.path.join(work, f"{workload}.saif"),
                             "macro_access": {name: {"master": macro_instances[name],
                                                     "ce_duty": nets["ce_in"][0]}
                                              for name, nets in window["watched"].items()}}
    log("Power of each window with OpenROAD")
    for workload in WORKLOADS:
        results[workload].update(power_of(work, workload, results[workload]["saif"], design))
        for name, figures in results[workload]["macro_access"].items():
            figures["liberty_mw"] = results[workload]["breakdown"]["macros_mw"][name]

    # Gates, with their open share in each workload
    gates = {}
    for name, gate in network["gates"].items():
        gates[name] = dict(gate, duty={}, own_duty={})
        for workload in WORKLOADS:
            for key in ("duty", "own_duty"):
                gates[name][key][workload] = results[workload]["breakdown"]["gates"][name][key]
    for workload in WORKLOADS:
        del results[workload]["breakdown"]["gates"]

    faults = judge(results)
    report(results, design)
    report_breakdown(results, gates)

    with open(os.path.join(work, "power.json"), "w") as handle:
        summary = {key: design[key] for key in ("odb", "sdc", "spef", "libraries")}
        json.dump({"design": summary, "names": design["names"], "workloads": results, "gates": gates,
                   "faults": faults}, handle, indent=1)

    passed = not faults
    for fault in faults:
        log(f"  FAIL {fault}")
    if arguments.selftest and not selftest(binary, work, design, results):
        passed = False
    log("POWER PASS" if passed else "POWER FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ReportError, OSError, subprocess.TimeoutExpired, KeyError, ValueError) as error:
        log(f"POWER FAIL: {error}")
        sys.exit(1)
