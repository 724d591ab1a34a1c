#!/usr/bin/env python3
"""Clock-tree power of one coarse gate's section, split by the nearest gate above each tree cell.

Usage: section_split.py ODB POWER_FOLDER GATE [GATE ...]
ODB is the database that the power report read, POWER_FOLDER its work folder (cells.map and
<workload>.instances.txt), GATE an instance such as u_gate_video/u_icg. Tree cells directly below the coarse gate
are its own tree above the synthesis gates; the rest are the subtrees below each synthesis or inner gate. Fails if a
tree cell has no power figure or a gate has no section.
"""
import collections
import os
import subprocess
import sys
import tempfile

WORKLOADS = ["workload", "video1080", "idle"]

# Walk each clock down from its port, naming the gates above every tree cell and gate
TREE_TCL = r"""
read_db $::env(SECTION_ODB)
set block [ord::get_db_block]
set out [open $::env(SECTION_OUT) w]
proc walk {net chain out} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      puts $out "[$inst getName]\tgate\t[join $chain ,]"
      set output [$inst findITerm GCLK]
      if {[$output getNet] ne "NULL"} {
        walk [$output getNet] [linsert $chain 0 [$inst getName]] $out
      }
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      puts $out "[$inst getName]\ttree\t[join $chain ,]"
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        walk [$output getNet] $chain $out
      }
    }
  }
}
foreach port {clk_core clk_link} {
  walk [[$block findBTerm $port] getNet] [list $port] $out
}
close $out
"""


def read_power(folder, workload):
    power = {}
    with open(os.path.join(folder, f"{workload}.instances.txt")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5 and fields[4].startswith("pcon_cell_"):
                power[fields[4]] = float(fields[3]) * 1e3
    return power


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    odb, folder, gates = sys.argv[1], sys.argv[2], sys.argv[3:]
    for path in (odb, os.path.join(folder, "cells.map")):
        if not os.path.isfile(path):
            sys.exit(f"section_split: missing {path}")

    # Read the tree
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "tree.tcl")
        table = os.path.join(work, "tree.tsv")
        with open(script, "w") as handle:
            handle.write(TREE_TCL)
        print(f"Reading the clock tree of {odb}", flush=True)
        environment = dict(os.environ, SECTION_ODB=odb, SECTION_OUT=table)
        result = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment, capture_output=True,
                                text=True, timeout=900)
        if result.returncode != 0 or not os.path.isfile(table):
            sys.exit(f"section_split: OpenROAD failed\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}")
        rows = [line.rstrip("\n").split("\t") for line in open(table)]

    # Read the power of each cell in each workload
    cell_of = {}
    with open(os.path.join(folder, "cells.map")) as handle:
        for line in handle:
            cell, name = line.split(None, 1)
            cell_of[name.strip()] = cell
    power = {workload: read_power(folder, workload) for workload in WORKLOADS}

    failed = False
    for gate in gates:
        split = collections.defaultdict(lambda: [0.0] * len(WORKLOADS) + [0])
        for instance, kind, chain_text in rows:
            chain = chain_text.split(",")
            if gate not in chain:
                continue
            if kind == "tree":
                key = "own tree" if chain[0] == gate else f"below {chain[0]}"
            else:
                key = "gate cells below"
            cell = cell_of.get(instance.replace("\\", ""))
            if cell is None or cell not in power[WORKLOADS[0]]:
                print(f"  no power for {instance}")
                failed = True
                continue
            entry = split[key]
            for index, workload in enumerate(WORKLOADS):
                entry[index] += power[workload][cell]
            entry[-1] += 1
        if not split:
            print(f"{gate}: no section")
            failed = True
            continue
        print(f"{gate}, mW at {', '.join(WORKLOADS)}")
        totals = [0.0] * len(WORKLOADS)
        for key, entry in sorted(split.items(), key=lambda item: -item[1][1]):
            print(f"  {key:50s} {entry[-1]:4d} cells  " + "  ".join(f"{value:.4f}" for value in entry[:-1]))
            totals = [total + value for total, value in zip(totals, entry[:-1])]
        print(f"  {'section':50s}             " + "  ".join(f"{value:.4f}" for value in totals))
    print("SECTION SPLIT FAIL" if failed else "SECTION SPLIT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
