#!/usr/bin/env python3
# Flow stage stamps

import argparse
import fcntl
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import tempfile
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# Flow stages in the order that make builds them
# Hook variables are the ORFS settings that name a file which the stage's steps source or read (source_step_tcl and
# the do-step rules of the ORFS Makefile). Results are listed in the order of the make rules that write them, with
# {results} and {logs} the folders of the stage's flow variant and {pre_eco} and {mid_eco} sign-off's output folders.
FLOW_STAGES = [
    {
        "name": "synth",
        "variant": "base",
        "kit": ["Makefile", "scripts", "platforms/common", "{platform}"],
        "tools": ["yosys", "openroad"],
        "files": ["flow/config.mk"],
        "variables": ["VERILOG_FILES", "SDC_FILE", "SYNTH_SCRIPT", "SYNTH_CANONICALIZE_TCL", "SYNTH_NETLIST_FILES",
                      "PRE_SYNTH_TCL", "POST_SYNTH_TCL", "LAYER_PARASITICS_FILE", "PLATFORM_TCL"],
        "settings": ["NUM_CORES"],
        "results": ["{results}/clock_period.txt", "{results}/1_1_yosys_canonicalize.rtlil", "{results}/1_2_yosys.v",
                    "{results}/1_2_yosys.sdc", "{results}/1_synth.odb", "{results}/1_synth.sdc"],
    },
    {
        "name": "floorplan",
        "variant": "base",
        "variables": ["PRE_FLOORPLAN_TCL", "POST_FLOORPLAN_TCL", "FOOTPRINT", "FOOTPRINT_TCL", "SIG_MAP_FILE",
                      "IO_CONSTRAINTS", "MAKE_TRACKS", "PRE_MACRO_PLACE_TCL", "POST_MACRO_PLACE_TCL",
                      "MACRO_PLACEMENT", "MACRO_PLACEMENT_TCL", "MACRO_WRAPPERS", "PRE_TAPCELL_TCL",
                      "POST_TAPCELL_TCL", "TAPCELL_TCL", "PRE_PDN_TCL", "POST_PDN_TCL", "PDN_TCL"],
        "results": ["{results}/2_1_floorplan.odb", "{results}/2_1_floorplan.sdc", "{results}/2_2_floorplan_macro.odb",
                    "{results}/2_3_floorplan_tapcell.odb", "{results}/2_4_floorplan_pdn.odb",
                    "{results}/2_floorplan.odb", "{results}/2_floorplan.sdc"],
    },
    {
        "name": "global_place",
        "variant": "base",
        "variables": ["PRE_GLOBAL_PLACE_SKIP_IO_TCL", "POST_GLOBAL_PLACE_SKIP_IO_TCL", "PRE_IO_PLACEMENT_TCL",
                      "POST_IO_PLACEMENT_TCL", "PRE_GLOBAL_PLACE_TCL", "POST_GLOBAL_PLACE_TCL"],
        "results": ["{results}/3_1_place_gp_skip_io.odb", "{results}/3_2_place_iop.odb", "{results}/3_3_place_gp.odb"],
    },
    {
        "name": "place",
        "variant": "base",
        "variables": ["PRE_RESIZE_TCL", "POST_RESIZE_TCL", "PRE_DETAIL_PLACE_TCL", "POST_DETAIL_PLACE_TCL"],
        "results": ["{results}/3_4_place_resized.odb", "{results}/3_5_place_dp.odb", "{results}/3_place.odb",
                    "{results}/3_place.sdc"],
    },
    {
        "name": "cts",
        "variant": "base",
        "variables": ["PRE_CTS_TCL", "POST_CTS_TCL"],
        "results": ["{results}/4_1_cts.odb", "{results}/4_cts.odb", "{results}/4_cts.sdc"],
    },
    {
        "name": "global_route",
        "variant": "base",
        "variables": ["PRE_GLOBAL_ROUTE_TCL", "POST_GLOBAL_ROUTE_TCL", "FASTROUTE_TCL"],
        "results": ["{results}/5_1_grt.odb", "{results}/5_1_grt.sdc"],
    },
    {
        "name": "route",
        "variant": "base",
        "variables": ["PRE_DETAIL_ROUTE_TCL", "POST_DETAIL_ROUTE_TCL", "PRE_FILLCELL_TCL", "POST_FILLCELL_TCL"],
        "results": ["{results}/5_2_route.odb", "{results}/5_3_fillcell.odb", "{results}/5_route.odb",
                    "{results}/5_route.sdc"],
    },
    {
        "name": "finish",
        "variant": "base",
        "kit": ["util"],
        "tools": ["klayout"],
        "variables": ["FILL_CONFIG", "PRE_DENSITY_FILL_TCL", "POST_DENSITY_FILL_TCL", "PRE_FINAL_REPORT_TCL",
                      "POST_FINAL_REPORT_TCL"],
        "results": ["{results}/6_1_fill.odb", "{results}/6_1_fill.sdc", "{results}/6_final.sdc",
                    "{logs}/6_report.log", "{results}/6_final.odb", "{results}/6_final.def", "{results}/6_final.v",
                    "{results}/6_1_merged.gds", "{results}/6_final.gds"],
    },
    {
        "name": "pre_eco",
        "variant": "base",
        "tools": ["signoff"],
        "files": ["signoff/pcon.toml", "design.json", "constraints/pcon_func.sdc", "constraints/pcon_shift.sdc"],
        "results": ["{pre_eco}/parasitics/SS.spef", "{pre_eco}/parasitics/FF.spef"],
    },
    {
        "name": "eco1_route",
        "variant": "eco1",
        "files": ["flow/scripts/eco_clock_slew.tcl", "flow/scripts/eco.tcl", "flow/scripts/eco_route.tcl",
                  "flow/scripts/kept_wire_cuts.tcl"],
        "results": ["{results}/5_route.sdc", "{results}/5_route.odb"],
    },
    {
        "name": "eco1_finish",
        "variant": "eco1",
        "results": ["{results}/6_1_fill.odb", "{results}/6_1_fill.sdc", "{results}/6_final.sdc",
                    "{logs}/6_report.log", "{results}/6_final.odb"],
    },
    {
        "name": "mid_eco",
        "variant": "eco1",
        "results": ["{mid_eco}/parasitics/SS.spef", "{mid_eco}/parasitics/FF.spef"],
    },
    {
        "name": "eco_route",
        "variant": "eco",
        "files": ["flow/scripts/eco_incremental.tcl", "flow/scripts/kept_wire_cuts.tcl"],
        "settings": ["ECO_SECOND_ROUND"],
        "results": ["{results}/5_route.sdc", "{results}/5_route.odb"],
    },
    {
        "name": "eco_finish",
        "variant": "eco",
        "results": ["{results}/6_1_fill.odb", "{results}/6_1_fill.sdc", "{results}/6_final.sdc",
                    "{logs}/6_report.log", "{results}/6_final.odb", "{results}/6_final.def", "{results}/6_final.v",
                    "{results}/6_1_merged.gds", "{results}/6_final.gds"],
    },
]

# Stage names of the ORFS variable list, mapped to the first of our stages that they cover
ORFS_STAGE_NAMES = {"synth": "synth", "floorplan": "floorplan", "place": "global_place", "cts": "cts",
                    "grt": "global_route", "route": "route", "final": "finish", "All": "synth"}

# Variables that flow/flow.mk or ORFS set for every session, or whose files the kit digest covers, so that a value
# in the environment changes no result
SESSION_VARIABLES = {"NUM_CORES", "FLOW_VARIANT", "RUN_SCRIPT", "RUN_LOG_NAME_STEM", "WORK_HOME", "DESIGN_CONFIG",
                     "FLOW_HOME", "PLATFORM_DIR", "SCRIPTS_DIR", "RESULTS_DIR", "LOG_DIR", "REPORTS_DIR",
                     "OBJECTS_DIR", "PCON_ECO_SPEF_DIR", "PCON_ODB", "PCON_SPEF"}

# A result at this date was set back by a stamp check and has not been made again since
BACKDATED_NS = 0

SIBLING_SOURCE = re.compile(r"\[file join \[file dirname \[info script\]\] ([\w.]+)\]")
ENVIRONMENT_READ = re.compile(r"\$::env\((\w+)\)")


class StampError(Exception):
    pass


def log(message):
    print(f"stage stamps: {message}", flush=True)


# Plans

class Stage:
    def __init__(self, name, inputs, settings, results, labels):
        self.name = name
        self.inputs = inputs
        self.settings = settings
        self.results = results
        self.labels = labels


class Plan:
    def __init__(self, stamps, stages):
        self.stamps = stamps
        self.stages = stages

    def stamp_path(self, stage):
        return os.path.join(self.stamps, stage.name + ".json")


def label_of(path, flow_home):
    path = os.path.abspath(path)
    for prefix, base in (("", ROOT), ("orfs:", flow_home)):
        if base and path.startswith(base.rstrip("/") + "/"):
            return prefix + os.path.relpath(path, base)
    return path


def read_orfs_values(options, names):
    # Keep only the variable definitions of the calling make, so that a dry run or a job server is not passed on
    environment = dict(os.environ)
    flags = " " + environment.pop("MAKEFLAGS", "")
    for name in ("MFLAGS", "MAKELEVEL", "MAKEOVERRIDES"):
        environment.pop(name, None)
    if " -- " in flags:
        environment["MAKEFLAGS"] = "-- " + flags.split(" -- ", 1)[1]
    command = ["make", "--no-print-directory", "-s", "-C", options.flow_home, f"DESIGN_CONFIG={options.config}",
               f"WORK_HOME={options.work}"] + [f"print-{name}" for name in names]
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        raise StampError("ORFS did not print its settings: " + result.stderr.strip()[-400:])
    values = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(\w+): ?(.*)$", line)
        if match and match.group(1) in names:
            values[match.group(1)] = match.group(2).strip()
    missing = [name for name in names if name not in values]
    if missing:
        raise StampError("ORFS did not print " + " ".join(missing))
    return values


def read_variable_stages(flow_home):
    stages = {}
    name = None
    listing = False
    with open(os.path.join(flow_home, "scripts", "variables.yaml")) as file:
        for line in file:
            key = re.match(r"^(\w+):\s*$", line)
            if key:
                name = key.group(1)
                stages[name] = []
                listing = False
            elif re.match(r"^  stages:\s*$", line):
                listing = True
            elif listing and re.match(r"^\s+- \S+\s*$", line):
                stages[name].append(line.split("-", 1)[1].strip())
            else:
                listing = False
    return stages


def tool_version(command):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired):
        return "unavailable"
    lines = [line.strip() for line in (result.stdout + result.stderr).splitlines() if line.strip()]
    return lines[0] if lines else "unavailable"


def sibling_files(path, seen):
    # Follow the sources that a project script names beside itself
    if path in seen or not path.endswith(".tcl") or not os.path.isfile(path):
        return []
    seen.add(path)
    with open(path, errors="replace") as file:
        text = file.read()
    found = []
    for name in SIBLING_SOURCE.findall(text):
        sibling = os.path.join(os.path.dirname(path), name)
        if sibling not in seen:
            found.append(sibling)
            found.extend(sibling_files(sibling, seen))
    return found


def flow_plan(options):
    variables = sorted({name for entry in FLOW_STAGES for name in entry.get("variables", [])})
    values = read_orfs_values(options, variables + ["PLATFORM", "DESIGN_NICKNAME", "PLATFORM_DIR", "YOSYS_EXE",
                                                    "OPENROAD_EXE", "KLAYOUT_VERSION"])
    tools = {
        "yosys": lambda: tool_version([values["YOSYS_EXE"], "-V"]),
        "openroad": lambda: tool_version([values["OPENROAD_EXE"], "-version"]),
        "klayout": lambda: values["KLAYOUT_VERSION"] or "unavailable",
        "signoff": lambda: tool_version(["signoff", "--version"]),
    }
    flow_home = os.path.abspath(options.flow_home)
    work = os.path.abspath(options.work)
    design = os.path.join(values["PLATFORM"], values["DESIGN_NICKNAME"])

    # Collect each stage's input files, with the project scripts that they source
    stage_files = []
    for entry in FLOW_STAGES:
        paths = [os.path.join(flow_home, path.format(platform=values["PLATFORM_DIR"])) for path in entry.get("kit", [])]
        paths += [os.path.join(ROOT, path) for path in entry.get("files", [])]
        for name in entry.get("variables", []):
            paths += [os.path.join(flow_home, path) for path in values[name].split()]
        seen = set()
        for path in list(paths):
            paths += sibling_files(path, seen)
        unique = []
        for path in paths:
            if path not in unique:
                unique.append(path)
        stage_files.append(unique)

    # Give each environment setting to the first stage that reads it
    variable_stages = read_variable_stages(flow_home)
    stage_order = [entry["name"] for entry in FLOW_STAGES]
    script_reads = []
    for paths in stage_files:
        names = set()
        for path in paths:
            if path.startswith(ROOT + "/") and os.path.isfile(path):
                with open(path, errors="replace") as file:
                    names.update(ENVIRONMENT_READ.findall(file.read()))
        script_reads.append(names)
    overrides = {name: [] for name in stage_order}
    for name in sorted(os.environ):
        if name in SESSION_VARIABLES:
            continue
        readers = [entry["name"] for entry, names in zip(FLOW_STAGES, script_reads) if name in names]
        if name in variable_stages:
            listed = variable_stages[name] or ["All"]
            readers += [ORFS_STAGE_NAMES[stage] for stage in listed if stage in ORFS_STAGE_NAMES]
        if readers:
            first = min(readers, key=stage_order.index)
            overrides[first].append((f"environment {name}", os.environ[name].replace(ROOT, ".")))

    stages = []
    for entry, paths in zip(FLOW_STAGES, stage_files):
        folders = {
            "results": os.path.join(work, "results", design, entry["variant"]),
            "logs": os.path.join(work, "logs", design, entry["variant"]),
            "pre_eco": os.path.abspath(options.pre_eco),
            "mid_eco": os.path.abspath(options.mid_eco),
        }
        inputs = [(label_of(path, flow_home), path) for path in paths]
        settings = [(name, options.settings.get(name, "")) for name in entry.get("settings", [])]
        settings += [(f"tool {tool}", tools[tool]()) for tool in entry.get("tools", [])]
        settings += overrides[entry["name"]]
        results = [path.format(**folders) for path in entry["results"]]
        labels = [label_of(path, flow_home) for path in results]
        stages.append(Stage(entry["name"], inputs, settings, results, labels))
    return Plan(os.path.join(work, "stamps"), stages)


def file_plan(options):
    # A plan written out as JSON, with paths relative to its own folder (used by the self-test)
    folder = os.path.dirname(os.path.abspath(options.plan_file))
    with open(options.plan_file) as file:
        description = json.load(file)
    stages = []
    for entry in description["stages"]:
        inputs = [(path, os.path.join(folder, path)) for path in entry.get("files", [])]
        settings = [(name, options.settings.get(name, "")) for name in entry.get("settings", [])]
        results = [os.path.join(folder, path) for path in entry["results"]]
        stages.append(Stage(entry["name"], inputs, settings, results, list(entry["results"])))
    return Plan(os.path.join(folder, description["stamps"]), stages)


# Digests

class Hasher:
    def __init__(self):
        self.cache = {}
        self.fault = os.environ.get("STAGE_STAMP_FAULT", "")

    def file_digest(self, path):
        status = os.stat(path)
        if self.fault == "names":
            return hashlib.sha256(path.encode()).hexdigest()
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        if self.fault == "dates":
            digest.update(str(status.st_mtime_ns).encode())
        return digest.hexdigest()

    def digest(self, path):
        # Give the content digest of a file or folder, and the newest date in it
        if path in self.cache:
            return self.cache[path]
        if os.path.isdir(path):
            digest = hashlib.sha256()
            newest = 0
            for folder, folders, files in os.walk(path):
                folders.sort()
                for name in sorted(files):
                    member = os.path.join(folder, name)
                    if not os.path.isfile(member):
                        continue
                    digest.update(f"{os.path.relpath(member, path)} {self.file_digest(member)}\n".encode())
                    newest = max(newest, os.stat(member).st_mtime_ns)
            value = (digest.hexdigest(), newest)
        elif os.path.isfile(path):
            value = (self.file_digest(path), os.stat(path).st_mtime_ns)
        else:
            value = ("missing", 0)
        self.cache[path] = value
        return value


def result_identity(path):
    status = os.stat(path)
    return [status.st_size, status.st_mtime_ns // 1_000_000_000]


def read_stamp(plan, stage):
    try:
        with open(plan.stamp_path(stage)) as file:
            return json.load(file)
    except (OSError, ValueError):
        return None


def write_stamp(plan, stage, check):
    os.makedirs(plan.stamps, exist_ok=True)
    stamp = {
        "stage": stage.name,
        "digest": check["digest"],
        "inputs": check["inputs"],
        "settings": check["settings"],
        "results": {label: result_identity(path) for label, path in zip(stage.labels, stage.results)},
    }
    part = plan.stamp_path(stage) + ".part"
    with open(part, "w") as file:
        json.dump(stamp, file, indent=1, sort_keys=True)
        file.write("\n")
    os.replace(part, plan.stamp_path(stage))


def remove_stamp(plan, stage):
    try:
        os.remove(plan.stamp_path(stage))
    except FileNotFoundError:
        pass


def check_stages(plan):
    # Decide for each stage whether its results can be kept, and why not
    hasher = Hasher()
    checks = []
    previous = ""
    keeping = True
    for stage in plan.stages:
        inputs = {}
        newest = 0
        digest = hashlib.sha256(f"stage {stage.name}\nprevious {previous}\n".encode())
        for label, path in stage.inputs:
            content, date = hasher.digest(path)
            inputs[label] = content
            newest = max(newest, date)
            digest.update(f"input {label} {content}\n".encode())
        settings = dict(stage.settings)
        for name, value in stage.settings:
            digest.update(f"setting {name}={value}\n".encode())
        check = {"digest": digest.hexdigest(), "inputs": inputs, "settings": settings, "newest": newest}
        stamp = read_stamp(plan, stage)
        missing = [label for label, path in zip(stage.labels, stage.results) if not os.path.isfile(path)]
        if not keeping:
            reason = "an earlier stage is redone"
        elif stamp is None:
            reason = "no stamp"
        elif stamp.get("digest") != check["digest"]:
            changed = [label for label in inputs if stamp.get("inputs", {}).get(label) != inputs[label]]
            changed += [name for name in settings if stamp.get("settings", {}).get(name) != settings[name]]
            changed += [label for label in stamp.get("inputs", {}) if label not in inputs]
            reason = ("changed " + ", ".join(changed)) if changed else "an earlier stage changed"
        elif missing:
            reason = "missing " + ", ".join(missing)
        else:
            recorded = stamp.get("results", {})
            moved = [label for label, path in zip(stage.labels, stage.results)
                     if recorded.get(label) != result_identity(path)]
            reason = ("changed outside the stamps: " + ", ".join(moved)) if moved else None
        check["keep"] = reason is None
        check["reason"] = reason
        keeping = keeping and check["keep"]
        checks.append(check)
        previous = check["digest"]
    return checks


# Stamp steps

def prepare(plan, checks):
    # Date kept results after their inputs and after each other, in make's order, so that make skips them
    floor = 0
    for stage, check in zip(plan.stages, checks):
        if not check["keep"]:
            break
        floor = max(floor, check["newest"])
        for path in stage.results:
            status = os.stat(path)
            if status.st_mtime_ns < floor:
                # Round up to whole microseconds, so that a file system with coarser dates keeps the order
                date = -(-floor // 1000) * 1000
                os.utime(path, ns=(status.st_atime_ns, date))
            floor = max(floor, os.stat(path).st_mtime_ns)
        write_stamp(plan, stage, check)

    # Set back the results of every stage from the first one redone, so that make redoes them all
    for stage, check in zip(plan.stages, checks):
        if check["keep"]:
            continue
        remove_stamp(plan, stage)
        for path in stage.results:
            if os.path.isfile(path):
                os.utime(path, ns=(os.stat(path).st_atime_ns, BACKDATED_NS))

    kept = [stage.name for stage, check in zip(plan.stages, checks) if check["keep"]]
    redone = [(stage.name, check["reason"]) for stage, check in zip(plan.stages, checks) if not check["keep"]]
    if kept:
        log("kept " + " ".join(kept))
    if redone:
        first, reason = redone[0]
        after = f" and the {len(redone) - 1} stages after it" if len(redone) > 1 else ""
        log(f"redo {first} ({reason}){after}")


def record(plan, checks):
    # Stamp each stage whose results all exist and were made or kept in this run, up to the first one that is not
    stamped = []
    complete = True
    for stage, check in zip(plan.stages, checks):
        if complete:
            complete = all(os.path.isfile(path) and os.stat(path).st_mtime_ns > BACKDATED_NS
                           for path in stage.results)
        if not complete:
            remove_stamp(plan, stage)
            continue
        write_stamp(plan, stage, check)
        if not check["keep"]:
            stamped.append(stage.name)
    if stamped:
        log("stamped " + " ".join(stamped))


def dry_run():
    flags = os.environ.get("MAKEFLAGS", "").split()
    return bool(flags) and not flags[0].startswith("-") and any(flag in flags[0] for flag in "nqt")


class Lock:
    def __init__(self, folder):
        os.makedirs(folder, exist_ok=True)
        self.file = open(os.path.join(folder, "lock"), "w")

    def __enter__(self):
        try:
            fcntl.flock(self.file, fcntl.LOCK_EX | fcntl.LOCK_NB)
        except BlockingIOError:
            log(f"waiting for another flow run that holds {self.file.name}")
            fcntl.flock(self.file, fcntl.LOCK_EX)
        return self

    def __exit__(self, *details):
        fcntl.flock(self.file, fcntl.LOCK_UN)
        self.file.close()


def run_command(options, command):
    if not command:
        raise StampError("run needs a command after --")

    # Pass the command straight through under an outer stamp run of the same flow, or in a make dry run
    holder = os.path.abspath(options.plan_file or options.work)
    if dry_run() or os.environ.get("STAGE_STAMP_HELD") == holder:
        return subprocess.call(command)

    plan = build_plan(options)
    with Lock(plan.stamps):
        checks = check_stages(plan)
        prepare(plan, checks)
        environment = dict(os.environ, STAGE_STAMP_HELD=holder)
        child = subprocess.Popen(command, env=environment)

        # Let an interrupt reach make alone, and stamp what it finished
        signal.signal(signal.SIGINT, signal.SIG_IGN)
        signal.signal(signal.SIGTERM, lambda number, frame: child.send_signal(number))
        status = child.wait()
        record(plan, checks)
    return status if status >= 0 else 128 - status


def show_status(options):
    plan = build_plan(options)
    checks = check_stages(plan)
    width = max(len(stage.name) for stage in plan.stages)
    for stage, check in zip(plan.stages, checks):
        verdict = "keep" if check["keep"] else "redo: " + check["reason"]
        print(f"{stage.name:<{width}}  {verdict}", flush=True)
    return 0


def adopt(options):
    # Stamp results made before the stamps existed, as they stand, for as long as every result is there
    plan = build_plan(options)
    with Lock(plan.stamps):
        checks = check_stages(plan)
        for stage, check in zip(plan.stages, checks):
            missing = [label for label, path in zip(stage.labels, stage.results) if not os.path.isfile(path)]
            if missing:
                log(f"{stage.name} not stamped, missing {', '.join(missing)}")
                break
            write_stamp(plan, stage, check)
            log(f"{stage.name} stamped as it stands")
        prepare(plan, check_stages(plan))
    return 0


def build_plan(options):
    return file_plan(options) if options.plan_file else flow_plan(options)


# Self-test

SELFTEST_MAKEFILE = """\
all: out/two.txt

out/one.txt: in/a.txt
\tmkdir -p out
\techo one >> ran.txt
\tcat in/a.txt > out/one.txt

out/two.txt: out/one.txt in/b.txt
\techo two >> ran.txt
\ttest -z "$(FAIL_TWO)"
\tcat out/one.txt in/b.txt in/hook.txt > out/two.txt
"""

SELFTEST_PLAN = {
    "stamps": "stamps",
    "stages": [
        {"name": "one", "files": ["in/a.txt"], "settings": ["CORES"], "results": ["out/one.txt"]},
        {"name": "two", "files": ["in/b.txt", "in/hook.txt"], "results": ["out/two.txt"]},
    ],
}

# Each fault must make the self-test fail
SELFTEST_FAULTS = [
    ("names", "digests of file names without their content"),
    ("dates", "digests that take in file dates"),
]


class Bench:
    def __init__(self, folder, fault):
        self.folder = folder
        self.fault = fault
        self.cores = "4"
        self.passed = 0
        self.failed = 0
        os.makedirs(os.path.join(folder, "in"))
        with open(os.path.join(folder, "Makefile"), "w") as file:
            file.write(SELFTEST_MAKEFILE)
        with open(os.path.join(folder, "plan.json"), "w") as file:
            json.dump(SELFTEST_PLAN, file)
        for name, text in (("a.txt", "alpha\n"), ("b.txt", "bravo\n"), ("hook.txt", "hook\n")):
            self.write(name, text)

    def path(self, name):
        return os.path.join(self.folder, name)

    def write(self, name, text):
        with open(self.path(os.path.join("in", name)), "w") as file:
            file.write(text)

    def touch_inputs(self):
        now = time.time_ns()
        for name in ("a.txt", "b.txt", "hook.txt"):
            os.utime(self.path(os.path.join("in", name)), ns=(now, now))

    def ran(self):
        try:
            with open(self.path("ran.txt")) as file:
                return file.read().split()
        except FileNotFoundError:
            return []

    def environment(self, **extra):
        environment = {name: value for name, value in os.environ.items()
                       if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "STAGE_STAMP_HELD", "STAGE_STAMP_FAULT")}
        if self.fault:
            environment["STAGE_STAMP_FAULT"] = self.fault
        environment.update(extra)
        return environment

    def build(self, **extra):
        # Run the stand-in flow through the stamps and give its status and the stages that ran
        before = len(self.ran())
        command = [sys.executable, os.path.abspath(__file__), "--plan-file", self.path("plan.json"),
                   "--setting", f"CORES={self.cores}", "run", "--", "make", "--no-print-directory", "-s",
                   "-C", self.folder, "all"]
        result = subprocess.run(command, env=self.environment(**extra), capture_output=True, text=True)
        return result.returncode, self.ran()[before:]

    def make_would_run(self):
        result = subprocess.run(["make", "-q", "-C", self.folder, "all"], env=self.environment(),
                                capture_output=True)
        return result.returncode != 0

    def check(self, name, passed, detail):
        if passed:
            self.passed += 1
            print(f"  {name}: ok", flush=True)
        else:
            self.failed += 1
            print(f"  {name}: FAIL ({detail})", flush=True)

    def expect(self, name, outcome, stages, status=0):
        code, ran = outcome
        self.check(name, code == status and ran == stages,
                   f"ran {' '.join(ran) or 'nothing'} with status {code}, expected {' '.join(stages) or 'nothing'}")


def selftest_run(fault):
    with tempfile.TemporaryDirectory(prefix="stage-stamp-") as folder:
        bench = Bench(folder, fault)

        bench.expect("first build runs both stages", bench.build(), ["one", "two"])
        stamps = [os.path.isfile(bench.path(f"stamps/{name}.json")) for name in ("one", "two")]
        bench.check("first build leaves a stamp of each stage", all(stamps), f"stamps {stamps}")

        bench.touch_inputs()
        bench.check("touched inputs alone would make make redo both", bench.make_would_run(), "make -q says up to date")
        bench.expect("touched inputs keep both stages", bench.build(), [])

        bench.write("a.txt", "alphA\n")
        bench.write("a.txt", "alpha\n")
        bench.expect("an edit undone before the build keeps both stages", bench.build(), [])

        bench.write("b.txt", "bravO\n")
        bench.expect("one changed byte in b.txt redoes stage two only", bench.build(), ["two"])

        bench.write("hook.txt", "hooK\n")
        bench.expect("a changed input that make does not know of redoes stage two", bench.build(), ["two"])

        bench.write("a.txt", "alphA\n")
        bench.expect("one changed byte in a.txt redoes both stages", bench.build(), ["one", "two"])

        bench.cores = "2"
        bench.expect("a changed thread count redoes both stages", bench.build(), ["one", "two"])
        bench.expect("an unchanged second build keeps both stages", bench.build(), [])

        bench.write("a.txt", "Alpha\n")
        bench.expect("a failed stage two stops the build", bench.build(FAIL_TWO="1"), ["one", "two"], status=2)
        stamps = [os.path.isfile(bench.path(f"stamps/{name}.json")) for name in ("one", "two")]
        bench.check("the failed build stamps stage one and not stage two", stamps == [True, False],
                    f"stamps {stamps}")
        bench.expect("the next build redoes stage two only", bench.build(), ["two"])

        with open(bench.path("out/one.txt"), "a") as file:
            file.write("edited\n")
        bench.expect("a result changed outside the stamps redoes its stage", bench.build(), ["one", "two"])

        os.remove(bench.path("stamps/two.json"))
        bench.expect("a deleted stamp redoes its stage", bench.build(), ["two"])

        bench.touch_inputs()
        dates = [os.stat(bench.path(name)).st_mtime_ns for name in ("out/one.txt", "out/two.txt")]
        code, ran = bench.build(MAKEFLAGS="n")
        after = [os.stat(bench.path(name)).st_mtime_ns for name in ("out/one.txt", "out/two.txt")]
        bench.check("a dry run changes no date", code == 0 and ran == [] and dates == after,
                    f"status {code}, ran {ran}, dates {'kept' if dates == after else 'changed'}")
        bench.expect("the build after the dry run keeps both stages", bench.build(), [])
        return bench.passed, bench.failed


def selftest():
    start = time.monotonic()
    print("stage stamps self-test: content digests, every check must pass", flush=True)
    passed, failed = selftest_run(None)
    print(f"  {passed} passed, {failed} failed", flush=True)
    good = failed == 0
    for fault, description in SELFTEST_FAULTS:
        print(f"stage stamps self-test: broken mode '{fault}' ({description}), some check must fail", flush=True)
        passed, failed = selftest_run(fault)
        caught = failed > 0
        print(f"  {passed} passed, {failed} failed, {'so the fault is caught' if caught else 'so it is MISSED'}",
              flush=True)
        good = good and caught
    print(f"stage stamps self-test: done in {time.monotonic() - start:.1f} s", flush=True)
    print("STAGE STAMP SELFTEST PASS" if good else "STAGE STAMP SELFTEST FAIL", flush=True)
    return 0 if good else 1


def main():
    parser = argparse.ArgumentParser(description="Redo a flow stage when the content of its inputs changes")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "flow"), help="the flow's WORK_HOME")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--config", default=os.path.join(ROOT, "flow", "config.mk"))
    parser.add_argument("--pre-eco", default=os.path.join(ROOT, "build", "signoff", "pre-eco"))
    parser.add_argument("--mid-eco", default=os.path.join(ROOT, "build", "signoff", "mid-eco"))
    parser.add_argument("--plan-file", help="stages described in JSON instead of the flow's")
    parser.add_argument("--setting", action="append", default=[], metavar="NAME=VALUE",
                        help="a setting that changes results, such as NUM_CORES")
    commands = parser.add_subparsers(dest="action", required=True)
    run = commands.add_parser("run", help="check the stamps, run the command after --, then stamp its stages")
    run.add_argument("command", nargs=argparse.REMAINDER)
    commands.add_parser("status", help="say which stages would be kept, and why the others would be redone")
    commands.add_parser("adopt", help="stamp the results that exist as they stand")
    commands.add_parser("selftest", help="check the stamps on a stand-in flow in a temporary folder")
    options = parser.parse_args()
    options.settings = dict(setting.split("=", 1) for setting in options.setting)

    try:
        if options.action == "run":
            command = options.command[1:] if options.command[:1] == ["--"] else options.command
            return run_command(options, command)
        if options.action == "status":
            return show_status(options)
        if options.action == "adopt":
            return adopt(options)
        return selftest()
    except (StampError, OSError) as error:
        log(f"error: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
