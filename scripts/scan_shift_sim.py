#!/usr/bin/env python3
# pcon scan shift simulation

import argparse
import os
import random
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
STDCELL_MODELS = os.path.join(PLATFORM, "verilog", "stdcell")
BENCH = os.path.join(ROOT, "tb", "scan", "pcon_scan_tb.sv")
MACRO_MODELS = {
    "fakeram_256x128": os.path.join(PLATFORM, "verilog", "fakeram_256x128.v"),
    "fakeram7_256x32": os.path.join(PLATFORM, "verilog", "fakeram7_256x32.v"),
    "fakeram7_128x64": os.path.join(ROOT, "rtl", "models", "fakeram7_128x64.v"),
}

LIMIT = 500
COMPARED = 64
DOMAINS = {"core": "clk_core", "link": "clk_link"}
PHASES = [("both", True, True), ("core", True, False), ("link", False, True)]
CLOCK_TO_OUTPUT_NS = 0.02
SEED = 1


def log(message):
    print(message, flush=True)


# Netlist

class Netlist:
    def __init__(self, text):
        self.text = text
        self.inputs = set()
        self.widths = {}
        self.aliases = {}
        self.instances = {}
        body = text[text.index(");", text.index("module ")) + 2:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = " ".join(statement.split())
            if not statement:
                continue
            keyword = statement.split(" ", 1)[0]
            if keyword in ("input", "output"):
                match = re.fullmatch(r"(input|output) (?:\[(\d+):(\d+)\] )?(\S+)", statement)
                direction, high, low, name = match.groups()
                bits = [name] if high is None else [f"{name}[{index}]" for index in range(int(low), int(high) + 1)]
                self.widths[name] = len(bits)
                if direction == "input":
                    self.inputs.update(bits)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                left, right = statement[len("assign "):].split(" = ")
                self.aliases[left.strip()] = right.strip()
            else:
                match = re.fullmatch(r"(\S+) (\S+) \((.*)\)", statement)
                if not match:
                    raise ValueError(f"unreadable netlist statement: {statement[:80]}")
                master, name, pins = match.groups()
                self.instances[name] = (master, dict(re.findall(r"\.(\w+)\(([^(){}]*?|\{[^}]*\})\s*\)", pins)))

    def net(self, name):
        seen = set()
        while name in self.aliases and name not in seen:
            seen.add(name)
            name = self.aliases[name]
        return name


# Cell models from the kit, in every threshold flavor that the netlist uses

def cell_models(masters):
    primitives, modules, outputs = [], {}, {}
    for file_name in sorted(os.listdir(STDCELL_MODELS)):
        if not file_name.endswith(".v"):
            continue
        with open(os.path.join(STDCELL_MODELS, file_name)) as handle:
            text = handle.read()
        primitives += re.findall(r"^primitive .*?^endprimitive", text, re.M | re.S)
        for module in re.findall(r"^module .*?^endmodule", text, re.M | re.S):
            base = re.match(r"module (\w+)_ASAP7_75t_R\b", module).group(1)
            modules[base] = module
    models = ["`timescale 1ns/10ps"] + sorted(set(primitives))
    for master in sorted(masters):
        match = re.fullmatch(r"(\w+)_ASAP7_75t_(R|L|SL)", master)
        if match and match.group(1) in modules:
            module = modules[match.group(1)].replace("_ASAP7_75t_R", "_ASAP7_75t_" + match.group(2), 1)
            # Drop the timing checks, whose gates cost most of the run, and feed the delayed copies of the inputs directly
            if "// Timing" in module:
                declared = re.search(r"^\s*wire (delayed_\w+(?:, delayed_\w+)*);", module, re.M)
                delayed = re.findall(r"delayed_(\w+)", declared.group(1)) if declared else []
                module = module.split("// Timing")[0].rstrip() + "\n" + "".join(
                    f"\tassign delayed_{name} = {name};\n" for name in delayed) + "endmodule"
            # Give flops a clock-to-output delay, so that a flop behind a clock gate never sees its neighbour's new value
            module = re.sub(r"buf \((QN?), (int_fwire_IQN?)\);", rf"buf #{CLOCK_TO_OUTPUT_NS} (\1, \2);", module)
            models.append(module)
            outputs[master] = set(re.findall(r"^\s*output (\w+);", module, re.M))
        elif master in MACRO_MODELS:
            with open(MACRO_MODELS[master]) as handle:
                text = handle.read()
            # Keep only the ports, so the macros are black boxes with unknown outputs
            header = text[text.index("module "):text.index(");") + 2]
            declarations = re.findall(r"^\s*(?:parameter|input|output)\b[^;]*;", text, re.M)
            models.append("\n".join([header] + declarations + ["endmodule"]))
            outputs[master] = {re.findall(r"(\w+)\s*;", line)[-1] for line in declarations if "output" in line}
        else:
            raise ValueError(f"no model for {master}")
    return "\n\n".join(models) + "\n", outputs


# Chains as the netlist wires them, traced back from each scan output

def trace_chains(netlist, outputs):
    drivers, faults = {}, []
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in outputs[master] and net:
                net = netlist.net(net)
                if net in drivers or net in netlist.inputs:
                    faults.append(f"net {net} has more than one driver, {name} among them")
                drivers[net] = (name, pin)

    domains = {}

    def clock_domain(net):
        net = netlist.net(net)
        if net in domains:
            return domains[net]
        domain = None
        if net in netlist.inputs:
            domain = net
        elif net in drivers:
            name, _ = drivers[net]
            master, pins = netlist.instances[name]
            if master.startswith("ICG"):
                domain = clock_domain(pins["CLK"])
            elif master.startswith(("BUF", "HB")):
                domain = clock_domain(pins["A"])
        domains[net] = domain
        return domain

    chains, owner = [], {}
    for domain, clock in DOMAINS.items():
        for index in range(netlist.widths.get(f"scan_out_{domain}", 0)):
            name = f"scan_out_{domain}[{index}]"
            chain = {"name": f"{domain}[{index}]", "domain": domain, "index": index,
                     "flops": [], "inverters": 0, "start": None, "faults": []}
            chains.append(chain)
            net = netlist.net(name)
            while True:
                if net in netlist.inputs:
                    chain["start"] = net
                    break
                if net not in drivers or len(chain["flops"]) > 2 * LIMIT:
                    chain["faults"].append(f"net {net} is not driven by a scan flop, buffer or inverter")
                    break
                instance, _ = drivers[net]
                master, pins = netlist.instances[instance]
                if master.startswith("SDF"):
                    if instance in chain["flops"]:
                        chain["faults"].append(f"loops back to {instance}")
                        break
                    chain["flops"].append(instance)
                    net = netlist.net(pins["SI"])
                elif master.startswith(("BUF", "HB")):
                    net = netlist.net(pins["A"])
                elif master.startswith("INV"):
                    chain["inverters"] += 1
                    net = netlist.net(pins["A"])
                else:
                    chain["faults"].append(f"net {net} is driven by {master} {instance}")
                    break
            chain["flops"].reverse()

            expected = f"scan_in_{domain}[{index}]"
            if chain["start"] not in (None, expected):
                chain["faults"].append(f"starts at {chain['start']}, not {expected}")
            if len(chain["flops"]) > LIMIT:
                chain["faults"].append(f"holds {len(chain['flops'])} flops, over the limit of {LIMIT}")
            if chain["flops"] and "meta_q" in chain["flops"][-1]:
                chain["faults"].append(f"ends on the synchronizer stage {chain['flops'][-1]}")
            strangers = [flop for flop in chain["flops"]
                         if clock_domain(netlist.instances[flop][1]["CLK"]) != clock]
            if strangers:
                chain["faults"].append(f"{len(strangers)} flops are not clocked from {clock}, e.g. {strangers[0]}")
            for flop in chain["flops"]:
                if flop in owner:
                    chain["faults"].append(f"shares {flop} with chain {owner[flop]}")
                    break
                owner[flop] = chain["name"]

    scan_flops = [name for name, (master, _) in netlist.instances.items() if master.startswith("SDF")]
    loose = [name for name in scan_flops if name not in owner]
    if loose:
        faults.append(f"{len(loose)} scan flops are in no chain, e.g. {loose[0]}")
    left_out = sorted(name for name, (master, _) in netlist.instances.items() if master.startswith("DFF"))
    return chains, faults, left_out


# Shift patterns through every chain and measure each one

def simulate(netlist, models, work, chains):
    core = netlist.widths.get("scan_in_core", 0)
    link = netlist.widths.get("scan_in_link", 0)
    length = LIMIT + COMPARED
    generator = random.Random(SEED)
    steps, stimulus = [], {}
    for phase, pulse_core, pulse_link in PHASES:
        for chain in chains:
            stimulus[(phase, chain["name"])] = [generator.randint(0, 1) for _ in range(length)]
        for step in range(length):
            core_bits = "".join(str(stimulus[(phase, f"core[{index}]")][step]) for index in reversed(range(core)))
            link_bits = "".join(str(stimulus[(phase, f"link[{index}]")][step]) for index in reversed(range(link)))
            steps.append(f"{int(pulse_core)}{int(pulse_link)}{core_bits}{link_bits}")

    steps_path = os.path.join(work, "steps.mem")
    with open(steps_path, "w") as handle:
        handle.write("\n".join(steps) + "\n")
    models_path = os.path.join(work, "cells.v")
    with open(models_path, "w") as handle:
        handle.write(models)
    netlist_path = os.path.join(work, "netlist.v")
    with open(netlist_path, "w") as handle:
        handle.write(netlist.text)

    log(f"Compiling the bench with Icarus ({len(netlist.instances)} instances)")
    binary = os.path.join(work, "scan.vvp")
    command = ["iverilog", "-g2012", "-o", binary, "-s", "pcon_scan_tb",
               f"-Ppcon_scan_tb.CORE_CHAINS={core}", f"-Ppcon_scan_tb.LINK_CHAINS={link}",
               f"-Ppcon_scan_tb.MAX_STEPS={len(steps)}", BENCH, models_path, netlist_path]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        raise RuntimeError("iverilog failed:\n" + result.stderr[-3000:])

    log(f"Shifting {len(steps)} steps: {length} with both clocks, then {length} with each clock alone")
    started = time.time()
    result = subprocess.run(["vvp", "-n", binary, f"+steps={steps_path}", f"+count={len(steps)}"],
                            capture_output=True, text=True)
    with open(os.path.join(work, "shift.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    samples = [line.split()[2:] for line in result.stdout.splitlines() if line.startswith("STEP ")]
    if result.returncode != 0 or "SCAN DONE" not in result.stdout or len(samples) != len(steps):
        raise RuntimeError(f"the simulation stopped after {len(samples)} of {len(steps)} steps")
    log(f"  {len(steps)} steps in {time.time() - started:.0f} s")

    for number, (phase, _, _) in enumerate(PHASES):
        window = samples[number * length:(number + 1) * length]
        for chain in chains:
            width = core if chain["domain"] == "core" else link
            column = 0 if chain["domain"] == "core" else 1
            window_bits = [sample[column][width - 1 - chain["index"]] for sample in window]
            if phase in ("both", chain["domain"]):
                chain[phase] = measure(stimulus[(phase, chain["name"])], window_bits)
            else:
                chain[phase] = None if len(set(window_bits)) == 1 else "moved"


def measure(applied, observed):
    # The bit applied at step j reaches the output at the sample of step j + L - 1, possibly inverted
    for shifts in range(1, LIMIT + 1):
        first = observed[shifts - 1]
        if first not in "01":
            continue
        polarity = int(first) ^ applied[0]
        if all(observed[step] == str(applied[step - shifts + 1] ^ polarity)
               for step in range(shifts - 1, len(observed))):
            return shifts, polarity
    return None


def judge(chains):
    for chain in chains:
        chain["shift_faults"] = []
        flops = len(chain["flops"])
        expected_polarity = (flops + chain["inverters"]) % 2
        for phase in ("both", chain["domain"]):
            result = chain[phase]
            label = "with both clocks" if phase == "both" else f"with {DOMAINS[phase]} alone"
            if result is None:
                chain["shift_faults"].append(f"no pattern within {LIMIT} shifts {label}")
                continue
            shifts, polarity = result
            if shifts != flops:
                chain["shift_faults"].append(f"{shifts} shifts {label}, but the netlist chain holds {flops} flops")
            if polarity != expected_polarity:
                chain["shift_faults"].append(f"output {'inverted' if polarity else 'true'} {label}, "
                                       f"against {flops + chain['inverters']} inversions in the netlist")
        other = "link" if chain["domain"] == "core" else "core"
        if chain[other] == "moved":
            chain["shift_faults"].append(f"the output moves with {DOMAINS[other]} alone")


def report(chains, faults, left_out):
    log(f"{'chain':10} {'domain':9} {'flops':>6} {'shifts':>7} {'alone':>6} {'inversions':>11}  result")
    for chain in chains:
        both = chain.get("both")
        alone = chain.get(chain["domain"])
        inversions = len(chain["flops"]) + chain["inverters"]
        observed = "" if both is None else (" inverted" if both[1] else " true")
        log(f"{chain['name']:10} {DOMAINS[chain['domain']]:9} {len(chain['flops']):6} "
            f"{'-' if both is None else both[0]:>7} {'-' if alone is None else alone[0]:>6} "
            f"{inversions:11}{observed:9}  {'FAIL' if chain['faults'] or chain['shift_faults'] else 'ok'}")
        for fault in chain["faults"]:
            log(f"  FAIL {chain['name']} in the netlist: {fault}")
        for fault in chain["shift_faults"]:
            log(f"  FAIL {chain['name']} in simulation: {fault}")
    for domain, clock in DOMAINS.items():
        lengths = [len(chain["flops"]) for chain in chains if chain["domain"] == domain]
        if lengths:
            log(f"{clock}: {len(lengths)} chains, {sum(lengths)} flops, {min(lengths)} to {max(lengths)} per chain")
    log(f"Left out of the chains: {', '.join(left_out) if left_out else 'none'}")
    for fault in faults:
        log(f"  FAIL {fault}")
    return faults + [fault for chain in chains for fault in chain["faults"] + chain["shift_faults"]]


def check(text, work):
    os.makedirs(work, exist_ok=True)
    netlist = Netlist(text)
    masters = {master for master, _ in netlist.instances.values()}
    models, outputs = cell_models(masters)
    log("Tracing the chains in the netlist")
    chains, faults, left_out = trace_chains(netlist, outputs)
    if not chains:
        faults.append("the netlist has no scan outputs")
    simulate(netlist, models, work, chains)
    judge(chains)
    return report(chains, faults, left_out), chains


def write_netlist(odb, path):
    log(f"Writing the netlist of {odb}")
    script = path + ".tcl"
    with open(script, "w") as handle:
        handle.write(f"read_db {{{odb}}}\nwrite_verilog {{{path}}}\n")
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(path):
        raise RuntimeError("openroad could not write the netlist:\n" + result.stdout[-2000:] + result.stderr[-2000:])


# Faults that the check must find: a broken link, and a flop clocked from the other domain

def mutate(text, instance, pin, net):
    start = text.index(f" {instance} ")
    end = text.index(";", start)
    # An escaped name ends at white space
    connection = f".{pin}({net} )" if net.startswith("\\") else f".{pin}({net})"
    statement, count = re.subn(rf"\.{pin}\([^(){{}}]*\)", lambda _: connection, text[start:end])
    if count != 1:
        raise ValueError(f"no pin {pin} on {instance}")
    return text[:start] + statement + text[end:]


def selftest(text, work):
    netlist = Netlist(text)
    _, outputs = cell_models({master for master, _ in netlist.instances.values()})
    chains, _, _ = trace_chains(netlist, outputs)
    core = next(chain for chain in chains if chain["domain"] == "core" and len(chain["flops"]) > 2)
    link = next(chain for chain in chains if chain["domain"] == "link" and len(chain["flops"]) > 2)
    broken = core["flops"][len(core["flops"]) // 2]
    stranger = link["flops"][len(link["flops"]) // 2]

    # Break both chains in one copy, since the chains shift independently
    log(f"Self-test: {broken} takes its scan input from its own output, in chain {core['name']}")
    log(f"Self-test: {stranger} is clocked from clk_core, in chain {link['name']}")
    changed = mutate(text, broken, "SI", netlist.instances[broken][1]["QN"])
    changed = mutate(changed, stranger, "CLK", "clk_core")
    _, chains = check(changed, os.path.join(work, "selftest"))

    caught = {chain["name"] for chain in chains if chain["shift_faults"]}
    passed = caught == {core["name"], link["name"]}
    log(f"Self-test: the simulation rejected {', '.join(sorted(caught)) or 'no chain'}")
    log("SELFTEST PASS" if passed else f"SELFTEST FAIL: expected exactly {core['name']} and {link['name']}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a placed pcon")
    parser.add_argument("--odb", default=os.path.join(ROOT, "build/flow/results/asap7/pcon/base/3_place.odb"))
    parser.add_argument("--work", default=os.path.join(ROOT, "build/scan-sim"))
    parser.add_argument("--selftest", action="store_true", help="also check that broken chains are rejected")
    arguments = parser.parse_args()

    os.makedirs(arguments.work, exist_ok=True)
    if not os.path.exists(arguments.odb):
        log(f"SCAN FAIL: {arguments.odb} does not exist")
        return 1
    netlist_path = os.path.join(arguments.work, "pcon_placed.v")
    write_netlist(os.path.abspath(arguments.odb), netlist_path)
    with open(netlist_path) as handle:
        text = handle.read()

    failures, _ = check(text, os.path.join(arguments.work, "design"))
    if failures:
        log(f"SCAN FAIL: {len(failures)} faults")
        return 1
    if arguments.selftest and not selftest(text, arguments.work):
        return 1
    log("SCAN PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, ValueError, OSError) as error:
        log(f"SCAN FAIL: {error}")
        sys.exit(1)
