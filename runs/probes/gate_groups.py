#!/usr/bin/env python3
"""Registers of the video and audio sections by planned group gate, from a tree-stage or later database.

Usage: gate_groups.py ODB [--keep TSV]
Runs OpenROAD on the database, follows each register's clock net up through buffers and clock gates to its port,
and sorts every register below u_gate_video and u_gate_audio into the group that the specification change places it
in. Prints the count per group, the gates over each register today, and the synthesis gates per group. Fails if a
register of those two sections matches no group, or matches two.
"""
import argparse
import collections
import os
import re
import subprocess
import sys
import tempfile

# Walk every register's clock up to its port, naming each clock gate on the way
CHAIN_TCL = r"""
read_db $::env(GATE_GROUPS_ODB)
set block [ord::get_db_block]
set out [open $::env(GATE_GROUPS_OUT) w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set clock "NULL"
  foreach pin {CLK clk} {
    if {[$inst findITerm $pin] ne "NULL"} {
      set clock [$inst findITerm $pin]
      break
    }
  }
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  set chain {}
  set port ""
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} {
      set port [[lindex [$net getBTerms] 0] getName]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[string match ICG* [[$cell getMaster] getName]]} {
      lappend chain [$cell getName]
      set net [[$cell findITerm CLK] getNet]
    } elseif {[$cell findITerm A] ne "NULL"} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  puts $out "[$inst getName]\t$master\t$port\t[join $chain ,]"
}
close $out
"""

# Planned groups, by register name below the unit gates
GROUPS = [
    ("u_gate_fifo_read", r"u_rate_buffer/(wr_data_q|wr_first_q|wr_pending_q|wr_addr_q|held_q|frame_start_q|"
                         r"pkt_valid|pkt_data|pkt_type|pkt_hb1|pkt_index|pkt_last|event_valid|event_bits)$"),
    ("u_gate_buffer_read", r"u_rate_buffer/(rd_ptr_q|issue_q|half_q|select_low_q|select_high_q|rd_pixels|rd_half|"
                           r"rd_data_valid)$"),
    ("ungated, buffer control", r"u_rate_buffer/(bank_open_q|rd_available|playing_q)$"),
    ("ungated, accumulator", r"u_timing_regen/(acc_q|wrap_q)$"),
    ("u_gate_regen", r"u_timing_regen/(?!acc_q$|wrap_q$).*"),
    ("u_gate_sample (ungated)", r"u_audio/u_measure/(count_q|u_sync_link_count/.*)$"),
    ("u_gate_measure (ungated)", r"u_audio/u_measure/(remaining_q|state_q|settle_q|length_valid|start_q|window_q|"
                                 r"length|length_window)$"),
]


def register_name(instance):
    name = instance.replace("\\", "")
    name = re.sub(r"\$_.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--keep", help="write the register clock chains to this file")
    args = parser.parse_args()
    if not os.path.isfile(args.odb):
        sys.exit(f"gate_groups: no database at {args.odb}")

    # Read the clock chains
    with tempfile.TemporaryDirectory() as work:
        script = os.path.join(work, "chains.tcl")
        table = args.keep or os.path.join(work, "chains.tsv")
        with open(script, "w") as handle:
            handle.write(CHAIN_TCL)
        print(f"Reading the clock chains of {args.odb}", flush=True)
        environment = dict(os.environ, GATE_GROUPS_ODB=args.odb, GATE_GROUPS_OUT=table)
        result = subprocess.run(["openroad", "-no_init", "-exit", script], env=environment, capture_output=True,
                                text=True, timeout=900)
        if result.returncode != 0 or not os.path.isfile(table):
            sys.exit(f"gate_groups: OpenROAD failed\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}")
        rows = [line.rstrip("\n").split("\t") for line in open(table)]

    # Sort the registers of the two sections into the planned groups
    counts = collections.Counter()
    today = collections.defaultdict(collections.Counter)
    synthesis = collections.defaultdict(set)
    unmatched = []
    section_total = 0
    for instance, master, port, chain_text in rows:
        if master.startswith("ICG") or master.startswith("fakeram") or port != "clk_core":
            continue
        chain = chain_text.split(",") if chain_text else []
        if not chain or chain[-1] not in ("u_gate_video/u_icg", "u_gate_audio/u_icg"):
            continue
        section_total += 1
        name = register_name(instance)
        matches = [group for group, pattern in GROUPS if re.fullmatch(pattern, name)]
        if len(matches) != 1:
            unmatched.append((name, matches))
            continue
        group = matches[0]
        counts[group] += 1
        today[group][" > ".join(reversed(chain))] += 1
        for gate in chain[:-1]:
            if "u_gate_" not in gate:
                synthesis[group].add(gate)

    for group, _ in GROUPS:
        print(f"{group:28s} {counts[group]:5d} registers, {len(synthesis[group]):3d} synthesis gates below")
        for chain, count in sorted(today[group].items(), key=lambda item: -item[1])[:4]:
            print(f"    {count:5d} today below {chain}")
    print(f"{'all':28s} {sum(counts.values()):5d} of {section_total} registers below u_gate_video and u_gate_audio")
    if unmatched or section_total == 0:
        for name, matches in unmatched[:20]:
            print(f"  not in exactly one group: {name} {matches}")
        print("GATE GROUPS FAIL")
        return 1
    print("GATE GROUPS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
