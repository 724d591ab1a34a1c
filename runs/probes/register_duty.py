#!/usr/bin/env python3
"""Share of each power window in which chosen registers are high, and their pulse counts, from a power report's folder.

Usage: register_duty.py POWER_FOLDER REGEX
Reads cells.map and <workload>.saif that the own power report left in its work folder, and prints for every
register whose name matches REGEX the share of the window in which its output is high and its number of rising
edges. Fails if no register matches or a matched register is missing from a window.
"""
import os
import re
import sys

WORKLOADS = ["workload", "video1080", "idle"]
CORE_PERIOD_PS = 888.889


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    folder, pattern = sys.argv[1], re.compile(sys.argv[2])
    names = {}
    with open(os.path.join(folder, "cells.map")) as handle:
        for line in handle:
            cell, name = line.split(None, 1)
            if pattern.search(name):
                names[cell] = name.strip()
    if not names:
        print(f"no register matches {pattern.pattern}")
        print("REGISTER DUTY FAIL")
        return 1

    failed = False
    for workload in WORKLOADS:
        print(f"Reading {workload}.saif", flush=True)
        text = open(os.path.join(folder, f"{workload}.saif")).read()
        duration = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
        print(f"{workload}: {duration / CORE_PERIOD_PS:.0f} core cycles")
        for cell, name in sorted(names.items(), key=lambda item: item[1]):
            block = re.search(r"\(INSTANCE " + cell + r"\n\s*\(NET\n(.*?)\n\s*\)\n", text, re.S)
            output = block and re.search(r"\((Q|QN) \(T0 (\d+)\) \(T1 (\d+)\).*?\(TC (\d+)\)", block.group(1))
            if not output:
                print(f"  {name}: not in the window")
                failed = True
                continue
            pin, low, high, toggles = output.group(1), int(output.group(2)), int(output.group(3)), int(output.group(4))
            share = (high if pin == "Q" else low) / duration
            print(f"  {name:60s} high {share:6.3f}  rising edges {toggles // 2:6d}")
    print("REGISTER DUTY FAIL" if failed else "REGISTER DUTY PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
