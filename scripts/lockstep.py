#!/usr/bin/env python3
# pcon lockstep against a release

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time
import tomllib

from simulation import FAKERAM_EDITS, cpu_limit, cpu_limit_hit

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
WORK = os.path.join(ROOT, "build", "lockstep")
CASES = os.path.join(ROOT, "tests", "cases")
SIGNOFF_CONFIG = os.path.join(ROOT, "signoff", "pcon.toml")
WRAPPER = "tests/lockstep/pcon_lockstep.sv"
CELL_MODELS = "tests/lockstep/pcon_lockstep_cells.sv"

# Release 1.0
REFERENCE_COMMIT = "402174a"

# Module prefixes that the wrapper expects
CURRENT_PREFIX = "current_"
REFERENCE_PREFIX = "reference_"

# The ports, and reframer_gate: the cycles in which the current RTL's re-framer gate enable is high without the audio
# unit gate enable, under which the re-framer hung in the reference (counted as mismatches of a constant zero). Once
# video has started, tx_chars is compared only at start positions, and the east port by what the specification
# promises: east_packets (line groups, video groups and island parts by kind, in content and order),
# east_line_latency (each line group's latency from its own line start, within the case's line jitter of release
# 1.0's), east_island_wait (each island packet within 520 ready cycles of its offer) and east_video_lag (video groups
# and island parts sent by release 1.0 beyond the current RTL's while the fill is high, at most 12).
PORTS = ["tx_valid", "tx_chars", "cfg_rsp_valid", "cfg_rsp_data", "scan_out_core", "scan_out_link", "reframer_gate",
         "east_packets", "east_line_latency", "east_island_wait", "east_video_lag"]
# Only some cases read registers, carry video or islands, or fill the rate buffer, so those ports are held to a
# compared cycle over the whole run instead
PORTS_IN_EVERY_CASE = ["tx_valid", "tx_chars", "cfg_rsp_valid", "reframer_gate", "east_packets"]

MAX_JOBS = 4
# Each compile and simulation is bounded by the processor time that it uses, which the machine's load does not move
# (the bench's own watchdog bounds the simulated time). A process over its bound is stopped with SIGXCPU.
COMPILE_CPU_SECONDS = 600
RUN_CPU_SECONDS = 120


# Verilator settings of the sign-off bench. Duplicate modules stay a warning, which the compile step reads.
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT",
                   "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique",
                   "--x-assign", "unique"]
RUN_FLAGS = ["+verilator+seed+1"]
# A broken copy keeps running past its first failed assertion, so that the comparison can still see the fault
BROKEN_RUN_FLAGS = ["+verilator+error+limit+1000000"]

# Self-test edits, each with the short case and the port that must fail
SELFTEST_CASES = [
    {
        "name": "output_stage",
        "file": "rtl/pcon_frl_output.sv",
        "what": "the output register is not loaded ahead of a super-block start group, so it keeps its gap group",
        "edits": [(r"kind_next_q\[START\] \|\| !chars_zero_q;", "!chars_zero_q;")],
        "case": "idle",
        "port": "tx_chars",
    },
    {
        "name": "response_queue",
        "file": "rtl/pcon_regs.sv",
        "what": "the response register keeps bit 0 when it loads from the queue",
        "edits": [(r"response_data_q  <= queue_q\[0\];",
                   "response_data_q  <= {queue_q[0][31:1], response_data_q[0]};")],
        "case": "config",
        "port": "cfg_rsp_data",
    },
    {
        "name": "reframer_gate",
        "file": "rtl/pcon_audio.sv",
        "what": "the re-framer gate's enable is loaded high in every cycle, so it no longer implies the unit gate's",
        "edits": [(r"reframer_enable_q <= !rst_n \|\|", "reframer_enable_q <= 1'b1 ||")],
        "case": "idle",
        "port": "reframer_gate",
    },
    {
        "name": "deadline",
        "file": "rtl/pcon_frl_packer.sv",
        "what": "the deadline term of the packer's rule is never true, so a line start can fall in a gap super block",
        "edits": [(r"deadline_q <= owed_blocks_q == 3'd7 \|\| \{4'd0, line_wraps_left\} <= deadline_bound;",
                   "deadline_q <= 1'b0;")],
        "case": "video1080",
        "port": "east_line_latency",
    },
    {
        "name": "waiting_island",
        "file": "rtl/pcon_frl_packer.sv",
        "what": "a waiting island is no term of the packer's rule, so it waits for a data super block that video needs",
        "edits": [(r"assign data_due = video_request \|\| line_waiting \|\| island_valid \|\| ",
                   "assign data_due = video_request || line_waiting || ")],
        "case": "video1080",
        "port": "east_island_wait",
    },
    {
        "name": "video_group",
        "file": "rtl/pcon_frl_packer.sv",
        "what": "the first pixel bit of every video group is inverted in stage 2",
        "edits": [(r"\{pixel_pair, KIND_VIDEO\}", "{pixel_pair ^ 60'd1, KIND_VIDEO}")],
        "case": "video1080",
        "port": "east_packets",
    },
    {
        "name": "high_fill",
        "file": "rtl/pcon_frl_packer.sv",
        "what": "the high-fill term of the packer's rule is never true, so reads are held back at a target of 1,600",
        "edits": [(r"\|\| fill_high \|\| ", "|| ")],
        "case": "../probes/gap_fill_high",
        "port": "east_video_lag",
    },
]

print_lock = threading.Lock()


def log(message):
    with print_lock:
        print(message, flush=True)


class LockstepError(Exception):
    pass


# Sources of the two copies

def git_show(commit, path):
    result = subprocess.run(["git", "-C", ROOT, "show", f"{commit}:{path}"], capture_output=True, text=True)
    if result.returncode != 0:
        raise LockstepError(f"git show {commit}:{path} failed, {result.stderr.strip()}")
    return result.stdout


def read_text(path):
    with open(os.path.join(ROOT, path)) as handle:
        return handle.read()


def reference_sources(commit):
    design = json.loads(git_show(commit, "design.json"))
    sources = {path: git_show(commit, path) for path in design["files"]}
    log(f"lockstep: reference RTL is commit {commit}, {len(sources)} files from its design.json")
    return design, sources


def current_sources():
    design = json.loads(read_text("design.json"))
    sources = {path: read_text(path) for path in design["files"]}
    log(f"lockstep: current RTL is the working tree, {len(sources)} files from design.json")
    return design, sources


def without_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"//[^\n]*", "", text)


def defined_names(texts):
    names = set()
    for text in texts:
        names.update(re.findall(r"^\s*(?:module|macromodule|package|interface|program)\s+"
                                r"(?:automatic\s+|static\s+)?(\w+)", without_comments(text), flags=re.MULTILINE))
    return names


def renamed(text, names, prefix):
    # Prefix whole words, but not in include lines, whose file names must stay
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    lines = text.splitlines(keepends=True)
    return "".join(line if line.lstrip().startswith("`include") else pattern.sub(lambda match: prefix + match[1], line)
                   for line in lines)


def write_copy(folder, sources, prefix, top):
    names = defined_names(sources.values())
    if top not in names:
        raise LockstepError(f"top module {top} is not defined in the RTL files")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    paths = []
    for path, text in sources.items():
        target = os.path.join(folder, prefix + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(renamed(text, names, prefix))
        paths.append(target)
    log(f"lockstep: {len(names)} modules renamed to {prefix}* in {os.path.relpath(folder, ROOT)}")
    return paths


def edited_sources(sources, case):
    text = sources[case["file"]]
    for pattern, replacement in case["edits"]:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            raise LockstepError(f"self-test {case['name']}, '{pattern}' matched {count} times in {case['file']}")
    edited = dict(sources)
    edited[case["file"]] = text
    return edited


# Macro and cell models

def macro_models(designs, folder):
    # Take the model that the sign-off configuration names, else the kit's
    with open(SIGNOFF_CONFIG, "rb") as handle:
        named = {entry["name"]: entry.get("model") or [] for entry in tomllib.load(handle).get("macro", [])}
    macros = list(dict.fromkeys(name for design in designs for name in design.get("macros") or []))
    kit = os.path.join(FLOW_HOME, "platforms", designs[0]["platform"], "verilog")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in macros:
        if named.get(name):
            paths += [os.path.join(ROOT, path) for path in named[name]]
            log(f"lockstep: {name} model from {', '.join(named[name])}")
            continue
        source = next((os.path.join(kit, name + ending) for ending in (".v", ".sv")
                       if os.path.isfile(os.path.join(kit, name + ending))), None)
        if source is None:
            raise LockstepError(f"macro {name} has no model in signoff/pcon.toml or in {kit}")
        with open(source) as handle:
            text = handle.read()
        for pattern, replacement, label in FAKERAM_EDITS:
            text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE | re.DOTALL)
            if count == 0:
                raise LockstepError(f"{name}, expected {label} not found, the kit model has changed")
        target = os.path.join(folder, os.path.basename(source))
        with open(target, "w") as handle:
            handle.write(text)
        log(f"lockstep: {name} model copied from the kit with its specify block and OR write changed")
        paths.append(target)
    return paths


def check_cells(source_sets):
    modelled = defined_names([read_text(CELL_MODELS)])
    used = set()
    for sources in source_sets:
        used.update(re.findall(r"\b(\w+_ASAP7_75t_\w+)\s+(?:#|\w)", without_comments("\n".join(sources.values()))))
    missing = sorted(used - modelled)
    if missing:
        raise LockstepError(f"kit cells without a model in {CELL_MODELS}: {', '.join(missing)}")
    log(f"lockstep: kit cells {', '.join(sorted(used))} from {CELL_MODELS}")


# Build and run


def compile_lockstep(folder, design, files, jobs):
    bench = design["bench"]
    defines = design.get("defines") or {}
    if isinstance(defines, dict):
        options = [f"-D{key}={value}" for key, value in defines.items()]
    else:
        options = [f"-D{item}" for item in defines]
    options += [f"-D{item}" for item in bench.get("defines") or []]
    options += [f"-I{os.path.join(ROOT, path)}" for path in (design.get("inc") or []) + (bench.get("inc") or [])]
    objects = os.path.join(folder, "obj")
    shutil.rmtree(objects, ignore_errors=True)
    command = (["verilator"] + VERILATOR_FLAGS
               + ["--timescale", bench.get("timescale") or "1ns/1ps", "-j", str(jobs), "--top-module", bench["top"],
                  "--Mdir", objects, "-o", "lockstep"]
               + options + files + [os.path.join(ROOT, path) for path in bench["files"]])
    with open(os.path.join(folder, "compile.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    start = time.monotonic()
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT,
                            preexec_fn=cpu_limit(COMPILE_CPU_SECONDS))
    output = result.stdout + result.stderr
    with open(os.path.join(folder, "compile.log"), "w") as handle:
        handle.write(output)
    if cpu_limit_hit(result.returncode):
        raise LockstepError(f"the compile used more than {COMPILE_CPU_SECONDS} s of processor time and was stopped")
    errors = re.findall(r"^%Error.*$", output, flags=re.MULTILINE)
    if result.returncode != 0 or errors:
        log("\n".join(errors[:5]))
        raise LockstepError(f"verilator failed with exit code {result.returncode}, "
                            f"log in {os.path.relpath(folder, ROOT)}/compile.log")

    # Stop on a module defined twice, because Verilator would keep the first and compare a design with itself
    duplicates = re.findall(r"^%Warning-MODDUP.*$", output, flags=re.MULTILINE)
    if duplicates:
        log("\n".join(duplicates[:5]))
        raise LockstepError("a module is defined twice")
    log(f"lockstep: compiled in {time.monotonic() - start:.1f} s, log in {os.path.relpath(folder, ROOT)}/compile.log")
    return os.path.join(objects, "lockstep")


def case_names():
    names = sorted(name for name in os.listdir(CASES) if os.path.isfile(os.path.join(CASES, name, "stimulus.txt")))
    if not names:
        raise LockstepError(f"no case folders in {os.path.relpath(CASES, ROOT)}")
    return names


def case_plusargs(design, name):
    plusargs = [f"+test={name}"]
    for entry in design["bench"].get("plusargs") or []:
        if f"+test={name}" in entry.split():
            plusargs = entry.split()

    # Add the core period that the case states, which the bench checks
    period_fs = round(design["clocks"][0]["period_ns"] * 1e6)
    with open(os.path.join(CASES, name, "stimulus.txt")) as handle:
        for line in handle:
            if not line.startswith(("set ", "//")):
                break
            match = re.match(r"set core_period_fs (\d+)", line)
            if match:
                period_fs = int(match[1])
            match = re.match(r"set line_jitter_cycles (\d+)", line)
            if match:
                plusargs.append(f"+line_jitter_cycles={match[1]}")
    return plusargs + [f"+period_ns={period_fs / 1e6:.6f}"]


def judge_run(name, lines, returncode):
    outcome = {
        "name": name,
        "ran": f"bench: run {name}" in lines,
        "counts": {},
        "first": [line for line in lines if line.startswith("lockstep: ") and "first mismatch" in line],
        "errors": [line for line in lines if "%Error" in line or "%Fatal" in line or line.startswith("error: ")],
    }
    for line in lines:
        if line.startswith("LOCKSTEP compared/mismatches"):
            for port, compared, mismatches in re.findall(r"(\w+)=(\d+)/(\d+)", line):
                outcome["counts"][port] = (int(compared), int(mismatches))
    bench_passed = "BENCH PASS" in lines and not any(line.startswith("BENCH FAIL") for line in lines)

    # Collect every reason to fail
    problems = []
    if cpu_limit_hit(returncode):
        problems.append(f"stopped after {RUN_CPU_SECONDS} s of processor time")
    elif returncode != 0:
        problems.append(f"exit code {returncode}")
    if not outcome["ran"]:
        problems.append("the case did not run")
    if not bench_passed:
        problems.append("the bench did not pass")
    if outcome["errors"] and bench_passed:
        problems.append("error lines in a passing run")
    if not outcome["counts"]:
        problems.append("no lockstep summary")
    else:
        mismatched = [port for port, (_, count) in outcome["counts"].items() if count]
        if mismatched:
            problems.append(f"mismatches on {', '.join(mismatched)}")
        unused = [port for port in PORTS_IN_EVERY_CASE if outcome["counts"].get(port, (0, 0))[0] == 0]
        if unused:
            problems.append(f"no compared cycles on {', '.join(unused)}")
    outcome["problems"] = problems
    outcome["passed"] = not problems
    return outcome


def run_case(folder, binary, design, name, flags=()):
    log_path = os.path.join(folder, name.replace("../", "").replace("/", "_") + ".log")
    command = [binary] + RUN_FLAGS + list(flags) + case_plusargs(design, name)
    log(f"lockstep: case {name} started")
    start = time.monotonic()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                            preexec_fn=cpu_limit(RUN_CPU_SECONDS))
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)
    outcome = judge_run(name, result.stdout.splitlines(), result.returncode)
    outcome["seconds"] = time.monotonic() - start

    # Report the case with its first mismatches and errors
    counts = outcome["counts"]
    cycles = ", ".join(f"{port} {counts[port][0]}" for port in ("tx_chars", "cfg_rsp_valid", "cfg_rsp_data",
                                                                "east_packets", "east_line_latency", "east_island_wait")
                       if port in counts) or "none"
    verdict = "passed" if outcome["passed"] else f"failed ({', '.join(outcome['problems'])})"
    lines = [f"lockstep: case {name} {verdict} in {outcome['seconds']:.1f} s, compared cycles {cycles}"]
    lines += [f"  {line}" for line in outcome["first"]]
    lines += [f"  {line}" for line in outcome["errors"][:3]]
    if not outcome["passed"]:
        lines.append(f"  log in {os.path.relpath(log_path, ROOT)}")
    log("\n".join(lines))
    return outcome


def run_cases(folder, binary, design, names, jobs, flags=()):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_case, folder, binary, design, name, flags) for name in names]
        return [future.result() for future in futures]


def summarize(outcomes, names):
    totals = {port: [0, 0] for port in PORTS}
    for outcome in outcomes:
        for port, (compared, mismatches) in outcome["counts"].items():
            if port in totals:
                totals[port][0] += compared
                totals[port][1] += mismatches
    log("lockstep: compared cycles and mismatches over all cases, "
        + ", ".join(f"{port} {compared} and {mismatches}" for port, (compared, mismatches) in totals.items()))
    passed = all(outcome["passed"] for outcome in outcomes)
    missing = sorted(set(names) - {outcome["name"] for outcome in outcomes if outcome["ran"]})
    if missing:
        log(f"lockstep: cases that did not run: {', '.join(missing)}")
        passed = False
    unused = [port for port, (compared, _) in totals.items() if compared == 0]
    if unused:
        log(f"lockstep: no compared cycles on {', '.join(unused)}")
        passed = False
    failed = [outcome["name"] for outcome in outcomes if not outcome["passed"]]
    log(f"lockstep: {len(outcomes) - len(failed)} of {len(names)} cases passed"
        + (f", failed: {', '.join(failed)}" if failed else ""))
    return passed


# Checks

def prepare(folder, reference_design, reference, design, current):
    check_cells([reference, current])
    models = macro_models([design, reference_design], os.path.join(folder, "models"))
    reference_files = write_copy(os.path.join(folder, "reference"), reference, REFERENCE_PREFIX, design["top"])
    return models + [os.path.join(ROOT, CELL_MODELS)] + reference_files


def build(folder, design, shared_files, current, jobs):
    os.makedirs(folder, exist_ok=True)
    current_files = write_copy(os.path.join(folder, "current"), current, CURRENT_PREFIX, design["top"])
    log(f"lockstep: compiling {os.path.relpath(folder, ROOT)}")
    return compile_lockstep(folder, design, shared_files + current_files + [os.path.join(ROOT, WRAPPER)], jobs)


def check(reference_design, reference, design, current, names, jobs):
    folder = os.path.join(WORK, "main")
    shared_files = prepare(folder, reference_design, reference, design, current)
    binary = build(folder, design, shared_files, current, jobs)
    log(f"lockstep: running {len(names)} cases, {jobs} at a time")
    outcomes = run_cases(folder, binary, design, names, jobs)
    return summarize(outcomes, names)


def selftest(reference_design, reference, design, current, jobs):
    folder = os.path.join(WORK, "selftest")
    shared_files = prepare(folder, reference_design, reference, design, current)
    names = list(dict.fromkeys(case["case"] for case in SELFTEST_CASES))
    expected = True

    # Run the unmodified copy, which must pass
    unmodified = os.path.join(folder, "unmodified")
    binary = build(unmodified, design, shared_files, current, jobs)
    for outcome in run_cases(unmodified, binary, design, names, jobs):
        if not outcome["passed"]:
            log(f"lockstep: self-test, the unmodified copy failed case {outcome['name']}")
            expected = False

    # Break a copy of the current RTL in each self-test place in turn, because one fault that fails the bench early
    # would end the run before another one shows
    for case in SELFTEST_CASES:
        edited = edited_sources(current, case)
        log(f"lockstep: self-test {case['name']}, {case['what']} in {case['file']}, "
            f"so case {case['case']} must fail on {case['port']}")

        # Run the broken copy, which must fail and name the broken port
        broken = os.path.join(folder, "broken", case["name"])
        binary = build(broken, design, shared_files, edited, jobs)
        outcome = run_cases(broken, binary, design, [case["case"]], jobs, BROKEN_RUN_FLAGS)[0]
        named = any(f"first mismatch on {case['port']}," in line for line in outcome["first"])
        counted = outcome["counts"].get(case["port"], (0, 0))[1] > 0
        if outcome["passed"] or not named or not counted:
            log(f"lockstep: self-test {case['name']}, the comparison did not report {case['port']}")
            expected = False
        else:
            log(f"lockstep: self-test {case['name']}, case {case['case']} failed on {case['port']} as it must")
    return expected


def main():
    global RUN_CPU_SECONDS
    parser = argparse.ArgumentParser(description="Lockstep of the current pcon RTL against a release")
    parser.add_argument("--selftest", action="store_true",
                        help="break a copy of the current RTL and expect the comparison to fail")
    parser.add_argument("--reference", default=REFERENCE_COMMIT, help="commit of the reference RTL")
    parser.add_argument("--cases", nargs="+", help="run only these cases")
    parser.add_argument("--jobs", type=int, default=MAX_JOBS,
                        help=f"parallel runs and compile jobs, at most {MAX_JOBS}")
    parser.add_argument("--run-cpu-seconds", type=int, default=RUN_CPU_SECONDS,
                        help="processor-time bound of each simulation")
    arguments = parser.parse_args()
    RUN_CPU_SECONDS = arguments.run_cpu_seconds
    jobs = max(1, min(arguments.jobs, MAX_JOBS))
    start = time.monotonic()
    try:
        reference_design, reference = reference_sources(arguments.reference)
        design, current = current_sources()
        if reference_design["top"] != design["top"]:
            raise LockstepError(f"top {design['top']} differs from the reference's {reference_design['top']}")
        if arguments.selftest:
            passed = selftest(reference_design, reference, design, current, jobs)
        else:
            names = case_names()
            unknown = sorted(set(arguments.cases or []) - set(names))
            if unknown:
                raise LockstepError(f"unknown cases: {', '.join(unknown)}")
            names = arguments.cases or names
            passed = check(reference_design, reference, design, current, names, jobs)
    except (LockstepError, OSError, KeyError, ValueError) as error:
        log(f"lockstep: {error}")
        passed = False
    log(f"lockstep: done in {time.monotonic() - start:.1f} s")
    if arguments.selftest:
        log("LOCKSTEP SELFTEST PASS" if passed else "LOCKSTEP SELFTEST FAIL")
    else:
        log("LOCKSTEP PASS" if passed else "LOCKSTEP FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
