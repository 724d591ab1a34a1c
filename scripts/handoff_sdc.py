#!/usr/bin/env python3
# pcon hand-off constraints

import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK_SCRIPT = os.path.join(ROOT, "flow", "scripts", "views_sdc_check.tcl")

EXCEPTIONS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_case_analysis",
              "set_disable_timing", "set_clock_groups", "set_logic_zero", "set_logic_one", "set_logic_dc",
              "set_sense", "set_clock_sense", "set_data_check"}
OBJECT_OPTIONS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through",
                  "-fall_through", "-group", "-logically_exclusive", "-physically_exclusive", "-asynchronous"}
FINDERS = {"get_ports": "port", "get_clocks": "clock", "get_pins": "pin", "get_cells": "cell", "get_nets": "net",
           "get_lib_cells": "lib_cell"}
TOLERANCE_PS = 0.01
SESSION_SECONDS = 3600


def log(message):
    print(message, flush=True)


class SdcError(Exception):
    pass


# Tcl words, enough for SDC as the project and write_sdc spell it

def split_words(text):
    words, index = [], 0
    while index < len(text):
        while index < len(text) and text[index].isspace():
            index += 1
        if index >= len(text):
            break
        start = index
        if text[index] == "{":
            depth = 0
            while index < len(text):
                depth += {"{": 1, "}": -1}.get(text[index], 0)
                index += 1
                if depth == 0:
                    break
            if depth:
                raise SdcError(f"unbalanced braces in: {text}")
        else:
            depth = 0
            while index < len(text) and (depth or not text[index].isspace()):
                depth += {"[": 1, "]": -1}.get(text[index], 0)
                index += 1
            if depth:
                raise SdcError(f"unbalanced brackets in: {text}")
        words.append(text[start:index])
    return words


def commands(text):
    """(first line index, last line index, command text) for every command, continuation lines joined."""
    lines = text.split("\n")
    found, index = [], 0
    while index < len(lines):
        start, parts = index, [lines[index]]
        while parts[-1].rstrip().endswith("\\") and index + 1 < len(lines):
            parts[-1] = parts[-1].rstrip()[:-1]
            index += 1
            parts.append(lines[index])
        stripped = " ".join(part.strip() for part in parts).strip()
        if stripped and not stripped.startswith("#"):
            found.append((start, index, stripped))
        index += 1
    return lines, found


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def resolve(word, variables):
    """The objects that one argument names, as a set of (kind, name)."""
    if word.startswith("$"):
        name = word[1:].strip("{}")
        if name not in variables:
            raise SdcError(f"variable {name} is not set from a finder before its use")
        return variables[name]
    if not (word.startswith("[") and word.endswith("]")):
        raise SdcError(f"cannot read the objects of {word}")
    inner = split_words(word[1:-1])
    if inner[0] == "list":
        objects = set()
        for item in inner[1:]:
            objects |= resolve(item, variables)
        return frozenset(objects)
    if inner[0] not in FINDERS:
        raise SdcError(f"cannot resolve {word}, only {', '.join(sorted(FINDERS))} and list are read")
    names = []
    for item in inner[1:]:
        if item.startswith("-"):
            raise SdcError(f"finder option {item} in {word} is not read")
        names += unbrace(item).split()
    for name in names:
        if "*" in name or "?" in name:
            raise SdcError(f"{word} holds a pattern, which cannot be matched against the written objects")
    return frozenset((FINDERS[inner[0]], name) for name in names)


def number(word):
    try:
        return f"{float(word):.4f}"
    except ValueError:
        return None


def exception_key(words, variables):
    """Command, flags, values and objects of one exception, independent of spelling and order."""
    flags, values, objects = [], [], []
    index = 1
    while index < len(words):
        word = words[index]
        if word in OBJECT_OPTIONS:
            objects.append((word, resolve(words[index + 1], variables)))
            index += 2
            continue
        if word.startswith("-") and number(word) is None:
            flags.append(word)
        elif word.startswith(("[", "$")):
            objects.append(("", resolve(word, variables)))
        else:
            values.append(number(word) or unbrace(word))
        index += 1
    return words[0], tuple(sorted(flags)), tuple(values), tuple(objects)


def covers(source, written):
    """Whether the written exception is the source exception or a part of it."""
    if source[:3] != written[:3] or len(source[3]) != len(written[3]):
        return False
    return all(option == other and part and part <= whole
               for (option, whole), (other, part) in zip(source[3], written[3]))


# Source exceptions and their comments

def comment_above(lines, start):
    """The comment lines that give the reason for the command on line start."""
    comments, index = [], start - 1
    while index >= 0:
        text = lines[index].strip()
        if not text:
            break
        if text.startswith("#"):
            comments.insert(0, text)
        elif text.endswith("{"):
            pass
        elif comments:
            break
        elif text.split()[0] not in EXCEPTIONS:
            break
        index -= 1
    return comments


def source_exceptions(text):
    lines, found = commands(text)
    variables, exceptions = {}, []
    for start, _, command in found:
        first = command.split()[0]
        if first == "set":
            words = split_words(command)
            if len(words) == 3 and words[2].startswith("["):
                try:
                    variables[words[1]] = resolve(words[2], variables)
                except SdcError:
                    variables.pop(words[1], None)
        elif first in EXCEPTIONS:
            key = exception_key(split_words(command), variables)
            exceptions.append({"line": start + 1, "text": command, "key": key,
                               "comment": comment_above(lines, start), "used": 0})
    return exceptions


# Annotate

def annotated_body(source_text, written_text):
    """The written commands with the source comments above each exception, and the problems found."""
    exceptions = source_exceptions(source_text)
    problems = [f"source line {item['line']} has no comment above it: {item['text']}"
                for item in exceptions if not item["comment"]]
    lines, found = commands(written_text)
    chunks, duplicates, seen = [], 0, set()
    for start, end, text in found:
        words = split_words(text)
        chunk = {"lines": lines[start:end + 1], "order": None, "start": start}
        if words[0] in EXCEPTIONS:
            key = exception_key(words, {})
            candidates = [item for item in exceptions if covers(item["key"], key)]
            if not candidates:
                problems.append(f"no source exception covers the written line: {text}")
                continue
            # Take the narrowest source exception when more than one covers the line
            candidates.sort(key=lambda item: sum(len(part) for _, part in item["key"][3]))
            source = candidates[0]
            source["used"] += 1
            chunk["order"] = exceptions.index(source)
            chunk["comment"] = source["comment"]
        elif words[0] == "set_timing_derate":
            if text in seen:
                duplicates += 1
                continue
            seen.add(text)
        chunks.append(chunk)

    # Put each run of exceptions in source order, the comments right above each one
    body, index = [], 0
    while index < len(chunks):
        if chunks[index]["order"] is None:
            body += chunks[index]["lines"]
            index += 1
            continue
        run = []
        while index < len(chunks) and chunks[index]["order"] is not None:
            run.append(chunks[index])
            index += 1
        for chunk in sorted(run, key=lambda chunk: (chunk["order"], chunk["start"])):
            body += chunk["comment"] + chunk["lines"]
    while body and (body[0].startswith("#") or not body[0].strip()):
        body.pop(0)
    unused = [item for item in exceptions if not item["used"]]
    annotated = sum(1 for chunk in chunks if chunk["order"] is not None)
    return body, problems, unused, annotated, duplicates


def annotate(arguments):
    with open(arguments.source) as handle:
        source_text = handle.read()
    with open(arguments.written) as handle:
        written_text = handle.read()
    body, problems, unused, annotated, duplicates = annotated_body(source_text, written_text)
    log(f"Read {len(source_exceptions(source_text))} exceptions from {arguments.source}")
    for item in unused:
        log(f"  line {item['line']} is not in the written constraints, so it does not apply in "
            f"{arguments.mode}: {item['text']}")
    for problem in problems:
        log(f"FAIL: {problem}")

    verdict = 1 if problems else 0
    if arguments.selftest:
        verdict = max(verdict, 0 if annotate_selftest(source_text, written_text) else 1)
    if verdict:
        log("ANNOTATE FAIL")
        return 1

    # Replace the writer's banner with a title that says how the file was made
    source_name = os.path.relpath(os.path.abspath(arguments.source), ROOT)
    header = [
        f"# pcon {arguments.mode} constraints, stand-alone",
        f"# Generated by make views-sdc: flow/scripts/views_sdc.tcl read {source_name} on",
        f"# {os.path.basename(arguments.database)} with SS, FF and TT parasitics and wrote it with write_sdc, and",
        "# scripts/handoff_sdc.py put the source's comment back above every exception. Edit the source, not this file.",
        "",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(header + body).rstrip() + "\n")
    log(f"Wrote {arguments.out}: {annotated} exceptions with their comments, {duplicates} repeated derates dropped")
    log("ANNOTATE PASS")
    return 0


def annotate_selftest(source_text, written_text):
    """An exception that the source lacks, and a source exception without its comment, must both be refused."""
    passed = True
    extra = written_text.rstrip() + "\nset_false_path -from [get_ports {tx_ready}]\n"
    _, problems, _, _, _ = annotated_body(source_text, extra)
    log(f"Self-test: an added false path from tx_ready gives {len(problems)} problems")
    passed &= len(problems) == 1

    lines = source_text.split("\n")
    _, found = commands(source_text)
    first = next(start for start, _, text in found if text.split()[0] in EXCEPTIONS)
    index = first - 1
    while index >= 0 and lines[index].strip().startswith("#"):
        lines[index] = ""
        index -= 1
    _, problems, _, _, _ = annotated_body("\n".join(lines), written_text)
    log(f"Self-test: the source without the comment above line {first + 1} gives {len(problems)} problems")
    passed &= len(problems) >= 1

    log("SELFTEST PASS" if passed else "SELFTEST FAIL")
    return passed


# Check

def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                raise SdcError(f"{path}: unreadable line {line.strip()}")
            corner, key, side, slack, far = fields
            figures[(corner, key, side)] = (None if slack == "none" else float(slack), far)
    if not figures:
        raise SdcError(f"{path} holds no figures")
    return figures


def compare(reference, candidate):
    """The differences between two sets of figures, as text lines."""
    differences = []
    for key in sorted(set(reference) | set(candidate)):
        if key not in reference or key not in candidate:
            differences.append(f"{' '.join(key)}: only in the {'reference' if key in reference else 'hand-off'} run")
            continue
        (first, first_pin), (second, second_pin) = reference[key], candidate[key]
        if (first is None) != (second is None):
            differences.append(f"{' '.join(key)}: {first} against {second} ps")
        elif first is not None and abs(first - second) > TOLERANCE_PS:
            differences.append(f"{' '.join(key)}: {first:.4f} against {second:.4f} ps")
        elif first_pin != second_pin:
            differences.append(f"{' '.join(key)}: ends at {first_pin} against {second_pin}")
    return differences


def command_keys(path):
    """Every command of an SDC as a comparable key: exceptions by their objects, the rest by their words."""
    with open(path) as handle:
        _, found = commands(handle.read())
    keys = set()
    for _, _, text in found:
        words = split_words(text)
        keys.add(exception_key(words, {}) if words[0] in EXCEPTIONS else " ".join(words))
    return keys


def compare_structure(written, handoff):
    """Commands that the hand-off file lost or gained against what the timing session wrote."""
    first, second = command_keys(written), command_keys(handoff)
    lost = [f"lost: {describe(key)}" for key in first - second]
    gained = [f"gained: {describe(key)}" for key in second - first]
    return sorted(lost) + sorted(gained)


def describe(key):
    if isinstance(key, str):
        return key[:160]
    command, flags, values, objects = key
    parts = [command, *flags, *values]
    for option, names in objects:
        parts.append(f"{option} {{{' '.join(sorted(name for _, name in names))}}}".strip())
    return " ".join(parts)[:160]


def run_session(arguments, sdc, name):
    """Time the design with one SDC in a fresh OpenSTA session, and return its figures or a failure."""
    figures_path = os.path.join(arguments.work, f"{name}.tsv")
    log_path = os.path.join(arguments.work, f"{name}.log")
    if os.path.exists(figures_path):
        os.remove(figures_path)
    environment = dict(os.environ, VIEWS_LIBERTY=arguments.liberty, VIEWS_NETLIST=arguments.netlist,
                       VIEWS_SDC=sdc, VIEWS_SPEF=arguments.spef, VIEWS_FIGURES=figures_path)
    command = ["sta", "-no_splash", "-no_init", "-threads", str(arguments.threads), "-exit", CHECK_SCRIPT]
    log(f"  {name}: sta on {os.path.basename(sdc)}, log {log_path}")
    try:
        with open(log_path, "w") as handle:
            result = subprocess.run(command, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=SESSION_SECONDS)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, f"the session did not finish: {error}"
    with open(log_path) as handle:
        text = handle.read()
    if result.returncode or not os.path.exists(figures_path):
        tail = " / ".join(text.strip().splitlines()[-3:])
        return None, f"the session failed (exit {result.returncode}): {tail}"
    section = re.search(r"^VIEWS constraints start.*?^VIEWS constraints end", text, re.M | re.S)
    if not section:
        return None, "the log has no constraint markers"
    messages = [line for line in section.group(0).splitlines() if re.search(r"warning|error", line, re.I)]
    if messages:
        return None, f"{len(messages)} messages while the constraints were read, first: {messages[0]}"
    return read_figures(figures_path), None


def plant(text, fault):
    """A copy of the hand-off SDC with one fault, and what was changed."""
    lines, found = commands(text)
    if fault == "dropped exception":
        # Drop a hold false path between the clocks, which shows in the hold figures of that clock pair
        for start, end, command in found:
            if split_words(command)[0] == "set_false_path" and "-hold" in command and "get_clocks" in command:
                return "\n".join(lines[:start] + lines[end + 1:]), f"dropped line {start + 1}: {command}"
    if fault == "changed port delay":
        from_ports = {"tx_ready", "cfg_rsp_ready", "rx_valid", "rx_data[0]"}
        for start, end, command in found:
            words = split_words(command)
            if words[0] == "set_input_delay" and "-max" in words and words[-1].startswith("[get_ports"):
                port = unbrace(split_words(words[-1][1:-1])[1])
                if port in from_ports and float(words[1]) > 0:
                    changed = command.replace(words[1], f"{float(words[1]) + 10:.4f}", 1)
                    return ("\n".join(lines[:start] + [changed] + lines[end + 1:]),
                            f"line {start + 1}: {port} input delay {words[1]} raised by 10 ps")
    raise SdcError(f"found no place for a {fault}")


def check(arguments):
    os.makedirs(arguments.work, exist_ok=True)
    log(f"Checking {arguments.sdc} ({arguments.mode})")
    try:
        reference = read_figures(arguments.reference)
        structure = compare_structure(arguments.written, arguments.sdc)
    except (SdcError, OSError) as error:
        log(f"CHECK FAIL: {error}")
        return 1

    # Compare the commands with what the timing session wrote
    for line in structure[:20]:
        log(f"  {line}")
    verdict = 0
    if structure:
        log(f"CHECK FAIL: {len(structure)} commands differ from {arguments.written}")
        verdict = 1
    else:
        log(f"Every command of {os.path.basename(arguments.written)} is in the hand-off file, and no other")

    # Time the hand-off file afresh and compare it with the source constraints
    figures, failure = run_session(arguments, arguments.sdc, f"{arguments.mode}_handoff")
    if failure:
        log(f"CHECK FAIL: {failure}")
        return 1
    differences = compare(reference, figures)
    report(reference, figures)
    for line in differences[:20]:
        log(f"  differs: {line}")
    if differences:
        log(f"CHECK FAIL: {len(differences)} of {len(reference)} figures differ")
        verdict = 1
    elif not verdict:
        log(f"CHECK PASS: {len(reference)} figures agree within {TOLERANCE_PS} ps, and the file reads without a message")

    if arguments.selftest:
        with open(arguments.sdc) as handle:
            text = handle.read()
        passed = True
        for index, fault in enumerate(("dropped exception", "changed port delay")):
            try:
                broken, change = plant(text, fault)
            except SdcError as error:
                log(f"Self-test FAIL: {error}")
                passed = False
                continue
            path = os.path.join(arguments.work, f"{arguments.mode}_fault{index + 1}.sdc")
            with open(path, "w") as handle:
                handle.write(broken)
            log(f"Self-test: {fault}, {change}")
            found = compare_structure(arguments.written, path)
            planted, failure = run_session(arguments, path, f"{arguments.mode}_fault{index + 1}")
            if failure:
                log(f"Self-test FAIL: the planted file could not be timed: {failure}")
                passed = False
                continue
            caught = compare(reference, planted)
            log(f"Self-test: {len(found)} commands and {len(caught)} figures differ"
                + (f", first figure: {caught[0]}" if caught else ""))
            if not found or not caught:
                log(f"Self-test FAIL: the {'command' if not found else 'timing'} comparison passes the {fault}")
                passed = False
        log("SELFTEST PASS" if passed else "SELFTEST FAIL")
        verdict = verdict or (0 if passed else 1)
    return verdict


def report(reference, figures):
    log(f"  {'corner':6} {'figure':38} {'side':5} {'source ps':>11} {'hand-off ps':>12}")
    for key in sorted(reference):
        if key[1].startswith("clocks"):
            first, second = reference[key][0], figures.get(key, (None, ""))[0]
            log(f"  {key[0]:6} {key[1]:38} {key[2]:5} "
                f"{'none' if first is None else f'{first:.2f}':>11} {'none' if second is None else f'{second:.2f}':>12}")


def main():
    parser = argparse.ArgumentParser(description="Annotate and check the stand-alone hand-off SDC of one mode.")
    commands_parser = parser.add_subparsers(dest="command", required=True)

    annotate_parser = commands_parser.add_parser("annotate", help="put the source comments above each exception")
    annotate_parser.add_argument("--mode", required=True)
    annotate_parser.add_argument("--source", required=True, help="the project's SDC of the mode")
    annotate_parser.add_argument("--written", required=True, help="write_sdc output of the timing session")
    annotate_parser.add_argument("--database", required=True, help="database that the session read")
    annotate_parser.add_argument("--out", required=True)
    annotate_parser.add_argument("--selftest", action="store_true", help="also refuse two broken inputs")

    check_parser = commands_parser.add_parser("check", help="time the hand-off SDC afresh and compare")
    check_parser.add_argument("--mode", required=True)
    check_parser.add_argument("--sdc", required=True, help="hand-off SDC")
    check_parser.add_argument("--reference", required=True, help="figures of the source SDC on the database")
    check_parser.add_argument("--written", required=True, help="write_sdc output that the hand-off file came from")
    check_parser.add_argument("--netlist", required=True)
    check_parser.add_argument("--spef", required=True, help="parasitics, with %%CORNER%% for the corner name")
    check_parser.add_argument("--liberty", required=True, help="list of each corner's Liberty files")
    check_parser.add_argument("--work", required=True)
    check_parser.add_argument("--threads", type=int, default=4)
    check_parser.add_argument("--selftest", action="store_true", help="also time two planted faults")

    arguments = parser.parse_args()
    try:
        sys.exit(annotate(arguments) if arguments.command == "annotate" else check(arguments))
    except (SdcError, OSError) as error:
        log(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
