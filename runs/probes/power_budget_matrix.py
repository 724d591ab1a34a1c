#!/usr/bin/env python3
"""Standard-cell power by unit and role for each workload, from the work folder of a finished power report.

Usage: power_budget_matrix.py WORK_FOLDER
Reads pcon_netlist.v, cells.map and <workload>.instances.txt / .clock_pins.txt that scripts/power_report.py left in
the folder, and classifies each cell the way that report does. Clock-tree cells are charged to the tree section
(coarse gate) they belong to; every other cell to its unit (first level of hierarchy). Fails if a workload's cells
do not add up to the report's total within 1%.
"""
import json
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import power_report as pr  # noqa: E402

WORKLOADS = ["workload", "video1080", "idle"]


def main():
    work = os.path.abspath(sys.argv[1])
    with open(os.path.join(work, "pcon_netlist.v")) as handle:
        text = handle.read()
    instances = pr.netlist_instances(text)
    libraries = pr.corner_libraries()
    cells = pr.liberty_cells({master for master, _ in instances.values()}, libraries)
    kinds = pr.cell_kinds(cells)
    network = pr.clock_network(instances, kinds)
    names = pr.instance_names(text)
    summary = json.load(open(os.path.join(work, "power.json")))
    table = {}
    for workload in WORKLOADS:
        rows = pr.read_instance_power(os.path.join(work, f"{workload}.instances.txt"))
        clock_rows = pr.read_instance_power(os.path.join(work, f"{workload}.clock_pins.txt"))
        total = 0.0
        for name, (master, _) in instances.items():
            kind = kinds.get(master, {}).get("kind")
            if kind in (None, "macro"):
                continue
            values = rows[names[name]]
            total += values[3]
            if name in network["tree"]:
                unit, parts = "tree " + network["tree"][name]["section"], {"tree": values[0] + values[1]}
            else:
                unit = pr.unit_of(name)
                if kind == "register":
                    pin = clock_rows[names[name]][0]
                    parts = {"clock pins": pin, "register data": values[0] - pin + values[1]}
                elif kind == "gate":
                    parts = {"gates": values[0] + values[1]}
                else:
                    role = pr.category_of(name, kind, network)
                    parts = {"repair" if role.endswith("buffers") else "comb": values[0] + values[1]}
            parts["leakage"] = values[2]
            entry = table.setdefault(unit, {})
            for role, value in parts.items():
                entry.setdefault(role, [0.0] * len(WORKLOADS))[WORKLOADS.index(workload)] += value
        reported = summary["workloads"][workload]["stdcell_mw"]
        if abs(total - reported) > 0.01 * reported:
            raise SystemExit(f"{workload}: cells add up to {total:.3f} mW, report says {reported:.3f} mW")
    roles = ["tree", "gates", "clock pins", "register data", "comb", "repair", "leakage"]
    print(f"{'unit or tree section':34s} {'role':14s} {'full':>7s} {'1080p60':>7s} {'idle':>7s}")
    totals = [0.0] * 3
    for unit in sorted(table, key=lambda u: -sum(sum(v) for v in table[u].values())):
        for role in roles:
            if role in table[unit]:
                values = table[unit][role]
                totals = [a + b for a, b in zip(totals, values)]
                print(f"{unit:34s} {role:14s} " + " ".join(f"{v:7.3f}" for v in values))
        sums = [sum(table[unit][r][i] for r in table[unit]) for i in range(3)]
        print(f"{unit:34s} {'= unit':14s} " + " ".join(f"{v:7.3f}" for v in sums))
    print(f"{'all standard cells':34s} {'':14s} " + " ".join(f"{v:7.3f}" for v in totals))


if __name__ == "__main__":
    main()
