#!/usr/bin/env python3
# pcon probe misses

import argparse
import json
import os
import re
import subprocess
import sys
import time
import tomllib

from simulation import FAKERAM_EDITS, cpu_limit, cpu_limit_hit

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
SIGNOFF_CONFIG = os.path.join(ROOT, "signoff", "pcon.toml")
CELL_MODELS = "tests/lockstep/pcon_lockstep_cells.sv"

# Probe cases that the bench fails on the current RTL, kept out of the extra bench until the RTL or the case is fixed.
# None stands now.
MISSES = []
PROBES = os.path.join(ROOT, "tests", "probes")

# Verilator settings of the sign-off bench
VERILATOR_FLAGS = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
                   "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique",
                   "--x-assign", "unique"]
RUN_FLAGS = ["+verilator+seed+1"]

# Keep the compile to two jobs, so that it can run beside a layout run
JOBS = 2
COMPILE_CPU_SECONDS = 1200
RUN_CPU_SECONDS = 300
TAIL_LINES = 12


def log(message):
    print("probe-misses: " + message, flush=True)


# Take the model that the sign-off configuration names, else the kit's with its specify block and OR write changed
def macro_models(design, folder):
    with open(SIGNOFF_CONFIG, "rb") as handle:
        named = {entry["name"]: entry.get("model") or [] for entry in tomllib.load(handle).get("macro", [])}
    kit = os.path.join(FLOW_HOME, "platforms", design["platform"], "verilog")
    os.makedirs(folder, exist_ok=True)
    paths = []
    for name in design["macros"]:
        if named.get(name):
            paths += [os.path.join(ROOT, path) for path in named[name]]
            continue
        source = os.path.join(kit, name + ".v")
        with open(source) as handle:
            text = handle.read()
        for pattern, replacement, label in FAKERAM_EDITS:
            text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE | re.DOTALL)
            if count == 0:
                sys.exit(f"probe-misses: {name}, expected {label} not found in {source}")
        target = os.path.join(folder, name + ".v")
        with open(target, "w") as handle:
            handle.write(text)
        paths.append(target)
    return paths


def compile_bench(design, work):
    bench = design["bench"]
    objects = os.path.join(work, "obj")
    files = (macro_models(design, os.path.join(work, "models")) + [os.path.join(ROOT, CELL_MODELS)]
             + [os.path.join(ROOT, path) for path in design["files"] + bench["files"]])
    command = (["verilator"] + VERILATOR_FLAGS
               + ["--timescale", bench["timescale"], "-j", str(JOBS), "--top-module", bench["top"],
                  "--Mdir", objects, "-o", "bench"] + files)
    log(f"compiling {bench['top']} with {len(design['files'])} RTL files into {objects}")
    start = time.monotonic()
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                preexec_fn=cpu_limit(COMPILE_CPU_SECONDS))
    if cpu_limit_hit(result.returncode):
        sys.exit(f"probe-misses: the compile used more than {COMPILE_CPU_SECONDS} s of processor time and was stopped")
    if result.returncode != 0:
        sys.exit(f"probe-misses: compile failed with exit code {result.returncode}, "
                 f"log in {os.path.join(work, 'compile.log')}")
    log(f"compiled in {time.monotonic() - start:.0f} s")
    return os.path.join(objects, "bench")


# Run one case from the project root, as the sign-off bench does, and report its last lines
def run_case(binary, design, work, name):
    period_ns = design["clocks"][0]["period_ns"]
    command = [binary] + RUN_FLAGS + [f"+test=../probes/{name}", f"+period_ns={period_ns}"]
    log(f"running {name}")
    start = time.monotonic()
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=ROOT,
                            preexec_fn=cpu_limit(RUN_CPU_SECONDS))
    seconds = time.monotonic() - start
    log_path = os.path.join(work, name + ".log")
    with open(log_path, "w") as handle:
        handle.write(" ".join(command) + "\n" + result.stdout)
    lines = result.stdout.splitlines()
    for line in lines[-TAIL_LINES:]:
        print("  " + line)
    if cpu_limit_hit(result.returncode):
        verdict = f"stopped after {RUN_CPU_SECONDS} s of processor time"
    elif result.returncode != 0:
        verdict = f"failed with exit code {result.returncode}"
    elif "BENCH PASS" not in lines:
        verdict = "failed without BENCH PASS"
    else:
        verdict = "passed"
    log(f"{name} {verdict} in {seconds:.1f} s, log in {log_path}")
    return verdict == "passed"


# Check that every probe case is either in the extra bench or a listed miss, and never both
def check_listing():
    with open(SIGNOFF_CONFIG, "rb") as handle:
        benches = tomllib.load(handle).get("extra_bench", [])
    extra = set()
    for bench in benches:
        for plusargs in bench.get("plusargs", []):
            extra.update(re.findall(r"\+test=\.\./probes/(\S+)", plusargs))
    cases = sorted(name for name in os.listdir(PROBES) if os.path.isdir(os.path.join(PROBES, name)))
    unlisted = [name for name in cases if name not in extra and name not in MISSES]
    both = [name for name in MISSES if name in extra]
    missing = [name for name in MISSES + sorted(extra) if name not in cases]
    if unlisted or both or missing:
        sys.exit(f"probe-misses: probe cases in neither list: {unlisted}; listed misses in the extra bench: {both}; "
                 f"listed cases without a folder: {missing}")
    log(f"{len(cases)} probe cases: {len(extra)} in the extra bench, {len(MISSES)} listed misses")


# Run every probe case on one build of the bench, outside the sign-off command
def run_all(work):
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    os.makedirs(work, exist_ok=True)
    binary = compile_bench(design, work)
    cases = sorted(name for name in os.listdir(PROBES) if os.path.isdir(os.path.join(PROBES, name)))
    failed = [name for name in cases if not run_case(binary, design, work, name)]
    log(f"{len(cases) - len(failed)} of {len(cases)} probe cases pass; failing: {failed}")
    if failed:
        sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Build the bench and run the probe cases that it fails")
    parser.add_argument("--work", default="build/probe-misses", help="build folder, relative to the project root")
    parser.add_argument("--all", action="store_true", help="run every probe case, and fail on any that fails")
    arguments = parser.parse_args()
    work = os.path.join(ROOT, arguments.work)
    check_listing()
    if arguments.all:
        run_all(work)
        return
    if not MISSES:
        log("no listed misses stand: every probe case runs in the extra bench of the sign-off configuration")
        return
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    os.makedirs(work, exist_ok=True)
    binary = compile_bench(design, work)
    failed = [name for name in MISSES if not run_case(binary, design, work, name)]
    log(f"{len(MISSES) - len(failed)} of {len(MISSES)} listed misses pass")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
