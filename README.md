# Kidwelly-PCON

Kidwelly-PCON (`pcon`) is the DisplayPort-to-HDMI FRL converter datapath of a PCON bridge chip, in ASAP7. It takes
four lanes of decoded DP symbols at 810 MHz (`clk_link`), rebuilds the video timing in a 1.125 GHz core domain
(`clk_core`) from the stream's M/N values, re-frames audio and infoframes as HDMI data islands, and sends four 16-bit
FRL characters per ready cycle to the transmit PCS, with RS(255,251) parity. It is one flat block with eleven SRAM
macros (eight `fakeram_256x128` for the rate buffer, two `fakeram7_256x32` and one `fakeram7_128x64` for audio and
infoframes).

![Routed pcon, coloured by unit](runs/pictures/full-16.png)

Routed layout of the sources on `main`, the signed ECO database of run `full-16` ([record](runs/full-16.rst), drawn by
`scripts/layout_picture.py`; release 1.1's is `runs/pictures/final.png`): rate-buffer SRAMs along the north edge,
audio and infoframe SRAMs on the south edge;
ingress and register file (blue), crossing FIFO (violet), rate buffer (green), timing regenerator (olive), re-framer
(orange), FRL packer (red).

## Status

The design is not signed off, because the idle and 1080p60 power ratios are missed in every release (both stand in
`signoff/pending`). The layout of the sources on `main` (`full-16`) was built by one `make signoff` from an empty
`build/` at f5d432d, and its utilization (53.1%) lies in the band of 50 to 54%. It passes the sign-off command only at
a later commit, which renewed the record and the fault patch, and its power ratios (44.9% at 1080p60, 21.9% idle) are
above those of `full-15` (44.1% and 20.7%), so no release is named from it (`signoff/pending`,
`power-ratio-1080p60`, `power-ratio-idle` and `release-1.2-build`).

Each release is named by its commit in the [release history](doc/releases.rst): 1.0 (402174a, run `full-5`) and 1.1
(65b4cdd, run `full-8`). Each was built by one `make signoff` from an empty `build/`, passes the sign-off command
(SIGNOFF PASS with 30 checks, `lock` among them, in a checkout beside the locked limits) and misses both power
ratios, so the project's own power report fails. Release 1.1 stays the released design.

The outline was fixed at the RTL freeze (commit 1bb2046) from the measured cell area: the die is 257.04 x 144.72 um
(37,199 um2) around a core of 252.72 x 140.4 um, 1.8 to 1. Every RTL change since has its reason from a report, a
review or a failing test in the [runs](runs/README.rst) index (RTL freeze). The changes to the architecture up to
`faults-2` have their rows in `doc/design_review.rst`; the MSA values carried by the rate buffer (`full-16`) are
described in the specification and the run record and have no review rows.

The sources on `main` hold, against release 1.1:

- the packer's data and gap super blocks, with the datapath gated in gap super blocks (`packer-1`);
- two waiting line groups in the scheduler and the bound on a `tx_ready` hold (`ready-hold-1`);
- the mends of eight functional faults, each with a probe case that fails before it (`faults-1`, design review rows
  130 to 145): the fill monitor's trim and its running mean over the vertical blanking, the rate buffer's write
  hold, the status copy through a core reset, the video start in a gap super block and after an enable or a reset,
  a new MSA taken at the frame that it describes, and short lines completed with black in the rate buffer;
- the mends of two more faults, each with probe cases that fail before it (`faults-2`): the fill monitor's trim
  counts the words written and not yet due, so `tx_ready` holds within the bound no longer sink the fill, and each
  changed MSA is taken at the frame that follows it; the registers that the mends had put on every edge of the video
  clock now load only when their inputs move;
- each changed set of MSA values carried by the rate buffer as one word ahead of the next frame start, so that any
  number of changes wait for their frames, in place of a queue of four whose fifth change stopped the video
  (`full-16`, probes `msa_queue_cycle`, `msa_queue_many`, `msa_queue_tight` and `msa_queue_hold`);
- in the flow, leakage recovery after the tree (`leak-2`), the tree without the double-spacing rule (`ndr-2`),
  cloned nets named so that the SPEF reads back and the first ECO round timed with placement estimates (`eco-8`),
  late port registers tapped earlier (`full-9`), the clock nets on M5 to M7 (`route-clock-1`), ECO routes without
  kept wires cut inside their pins (`eco-route-1`), the SRAM leaf gates put back on their best timed tap, more
  of M5 and M6 left to global route over the audio SRAMs (`full-12`), and the clock nets routed ahead of the other
  nets in global route, whose congestion iterations had detoured the audio section's clock (`full-13`), port
  registers with bus names tapped earlier in the tree (`full-14`), the feeds of late gates, leaves and port
  registers kept off the tree builder's delay chains (`full-15`), and the scan chains reordered by clock leaf after
  the tree (`full-16`).

Run `full-16` ([record](runs/full-16.rst)) lays out the sources of commit f5d432d by one `make signoff` (12 threads)
from an empty `build/` in a clean clone. The tree reached a `clk_core` register skew of 41.2 ps, and the scan chains
reordered by clock leaf left 1,891 hold buffers (5,476 in `full-15`). Global route had no overflow, the detailed route
reached zero violations, and the first ECO round left setup at +9.3 ps and hold at +9.9 ps, so the second had nothing
to repair. The whole sign-off failed only `record`, whose figures had moved with the RTL, and `faults`, whose patch no
longer applied to the rate buffer. With the patch cut again (4ed0ad4) and `runs/signoff.csv` renewed (0fecc63), the
sign-off command on the same database gave SIGNOFF PASS with 30 checks. Utilization is 53.1%, and the power report
reads 44.9% at 1080p60 and 21.9% idle, above `full-15`: the rate buffer's repair buffers on the new set bus, 169 of
them SLVT, add leakage at every load, and the tree's delay chains cost more.

Run `full-14` ([record](runs/full-14.rst)) laid out the `faults-2` mends from an empty `build/` with `make signoff`
(12 threads) through the detailed route, and its tree-stage power read 46.1% at 1080p60 and 23.2% idle. Its
ECO and sign-off were not run to the end.

Run `full-15` ([record](runs/full-15.rst)) found where that tree spent the power: 38 BUFx12 feeds of late gates, leaves
and port registers on the ungated `clk_core` tree (0.28 mW at every load). The tree script had hung them on the tree
builder's delay chains, and each loaded chain made the registers below it late, so that the next round tapped those
earlier too. The script now keeps feeds off the chains, times each round with the chains at the size that they keep,
and feeds with BUFx4 (commit 8ebc5be). On `full-14`'s placement the balancing settles with one feed and `clk_core`
skew falls from 134.4 to 67.4 ps. `full-15` lays out the sources of 8ebc5be from that tree onwards with `make eco`
and `make signoff` (12 threads), over a copy of `full-14`'s `build/` whose content stamps kept synthesis to placement.
Global route had no overflow, the detailed route reached zero violations, and the first ECO round left setup at
+3.5 ps and hold at +10.0 ps, so the second had nothing to repair. The whole sign-off passed every check but `record`,
whose figures had moved with the RTL. With `runs/signoff.csv` renewed (commit 714d644), the sign-off command on the
same database gave SIGNOFF PASS with 30 checks, `lock` and `record` among them. The power report reads 44.1% at
1080p60 and 20.7% idle.

Run `full-13` ([record](runs/full-13.rst)) laid out the RTL before the `faults-2` mends, with the clock nets routed
first in global route, and its ECO database gave SIGNOFF PASS in release mode (commit 44cc68a); it was not built
from an empty `build/` either.

| Figure, mW at SS | full load | 1080p60 | idle | run |
|---|---|---|---|---|
| release 1.0, signed database | 9.644 | 6.237 (64.7%) | 2.741 (28.4%) | `full-5` |
| release 1.1, signed database | 8.488 | 5.053 (59.5%) | 1.818 (21.4%) | `full-7`, `full-8` |
| data and gap super blocks, tree stage (no recovery, 4 threads) | 8.362 | 3.727 (44.6%) | 1.874 (22.4%) | `packer-1` |
| group gates, tree stage (not taken in) | 8.193 | 3.471 (42.4%) | 2.219 (27.1%) | `gates-2` |
| shallow tree, tree stage (not taken in) | 7.799 | 3.392 (43.5%) | 1.548 (19.8%) | `tree-10` |
| sources after release 1.1, signed database (not a release) | 8.168 | 3.611 (44.2%) | 1.760 (21.5%) | `full-11` |
| mended RTL, routed database (port skew missed, not signed off) | 8.802 | 4.097 (46.6%) | 1.798 (20.4%) | `full-12` |
| mended RTL, signed database (not a release) | 8.774 | 4.072 (46.4%) | 1.789 (20.4%) | `full-13` |
| sources of `full-11`, tree stage | 7.985 | 3.504 (43.9%) | 1.673 (21.0%) | `faults-2` |
| sources of `full-13`, tree stage | 8.616 | 3.981 (46.2%) | 1.713 (19.9%) | `faults-2` |
| fill-monitor and MSA-queue mends, tree stage (no signed figure) | 8.503 | 3.922 (46.1%) | 1.971 (23.2%) | `full-14` |
| sources of 8ebc5be, tree stage | 8.165 | 3.585 (43.9%) | 1.662 (20.4%) | `full-15` |
| sources before the rate buffer carried the MSA values, signed database (not a release) | 8.324 | 3.673 (44.1%) | 1.725 (20.7%) | `full-15` |
| sources on `main`, signed database from an empty `build/` (not a release) | 8.554 | 3.840 (44.9%) | 1.870 (21.9%) | `full-16` |

Both ratios stay above their limits (40% and 15%). What remains at 1080p60 is mostly the clock network, with the
ungated roots and the video and audio sections that stay open while a stream runs; at idle it is the ungated
`clk_core` and `clk_link` trees, leakage and the registers clocked in every idle cycle. Group gates in the video and
audio sections and a shallow clock tree were built and measured at the tree stage and are not in the build: the
gates raised idle to 27.1% (`gates-2`), and the tree (`tree-10`) has not been routed. The earlier attempts and their
figures are in the run records (`power-2`, `gating-1`, `gating-2`, `tree-2`, `leak-1`, `leak-2`).

Two weaknesses of the flow are measured and open. The first ECO round times its new nets with placement estimates
under sign-off's extraction, so what its route moves is repaired by the second round (`eco-probe-1`, `eco-8`). A whole
sign-off once failed `rtl` with register counts unlike any other run, and the check passed alone on the same
database (`base-full`), so a whole sign-off that fails `rtl` should be run again before its result is taken.

The block is one flat level with no hardened partition, so the command's timing is already flat timing of the whole
design, and no separate flat timing script is needed.

## Targets and results

The table gives release 1.1, the released design (run `full-8`); the figures of the signed layout of the sources on
`main`, which is not a release, are in the record of `full-16`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Setup, `func` and `shift`, SS | closed | met in every mode and corner (+10.8 ps at SS in `func`; release 1.0 +11.2 ps) | `full-8` | 0a96fb2 |
| Hold, `func` and `shift`, FF and TT | closed | met in every mode and corner (+9.5 ps at FF) | `full-8` | 0a96fb2 |
| Slew, capacitance, fanout | within limits | met (13 of 13 items): no pin over its slew or load limit (worst 254.8 ps against 320 ps); neither Liberty nor the SDC limits fanout | `full-8` | 0a96fb2 |
| Clocks (edges, clock-pin slew, port-register skew) | within limits | met (16 of 16 items): clock-pin slew at most 50.2 ps at TT, port registers within 37.6 of 44.5 ps | `full-8` | 0a96fb2 |
| Other sign-off checks (lock, bench, coverage, mutants, gate simulation, equivalence, RTL match, crossings, structure, placement, macros, grid, routing, power, IR, DRC, LVS, corners, parasitics, SDC, constrained, exceptions, goals, faults, record) | pass | pass: SIGNOFF PASS, 29 checks (lock not applicable in the clone); 30 checks with lock in `release-4` | `full-8`, `release-4` | 0a96fb2, a6a9fd9 |
| SLVT share | at most 28% | 0.7% of 40,102 logic cells | `make signoff` of `full-8` | 0a96fb2 |
| Utilization, outline 1.8:1 | 52% | 51.8%, 1.800 to 1 | `make signoff` of `full-8` | 0a96fb2 |
| Static IR at 1.25x each workload | 3% | full load VDD 0.95%, VSS 0.91%; 1080p60 0.92%, 0.82%; idle 0.47%, 0.55% | `make signoff` of `full-8` | 0a96fb2 |
| Idle standard-cell power | at most 15% of full load | missed: 21.4% routed (1.82 of 8.49 mW at SS; release 1.0 28.4%), best 19.5% at the tree stage with leakage recovered, after three attempts | `make signoff` of `full-8`; `leak-1` | 0a96fb2; c2d00e2 |
| 1080p60 standard-cell power | at most 40% of full load | missed: 59.5% routed (5.05 mW; release 1.0 64.7%), best 59.2% at the tree stage, after three attempts | `make signoff` of `full-8`; `tree-2`, `leak-1` | 0a96fb2; a1f770e, c2d00e2 |
| Scan chains | at most 500 flops | 20 core chains of 195 and 196, 8 link chains of 375 and 376; shift simulation passes on the final netlist | `make signoff` of `full-8` | 0a96fb2 |
| Characters per ready cycle, full load | at least 4.0 | 4.0 | bench `test=workload` in `full-8` | 0a96fb2 |
| Payload bytes lost, full load | 0 | 0 | bench `test=workload` in `full-8` | 0a96fb2 |
| Coverage of lines / branches | 90% | 99.7% / 99.6% | `full-8` | 0a96fb2 |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | locked bench alone, as judged at a release: 28 of 30 / 16 of 20 (release 1.0: 17 of 20); with the probe cases of the extra bench 29 of 30 / 18 of 20, the three survivors argued in `runs/bench.rst` (Probe cases) | `full-8`, `release-4`; `probes-2` | 0a96fb2; a6a9fd9 |
| No control output unknown after reset (Icarus, four-state) | none | none, both release orders | `make xcheck` in `full-8` | 0a96fb2 |
| Cells | about 50,000 (estimate) | 32,419 synthesized; 40,102 routed logic cells and 11 macros, taps and fill not counted | `full-8` | 0a96fb2 |

Power figures rest on the typical-only fakeram views for the SRAMs and count standard cells only in the ratios.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the model of `fakeram7_128x64` |
| `model/` | Python reference model, stimulus generator and the model's self-test |
| `tests/cases/` | generated stimulus and expected packets of each bench run (written by `model/gen_cases.py`) |
| `tests/lockstep/` | the wrapper of the lockstep test, which holds the current RTL and release 1.0 as `pcon`, and Verilator models of the two kit cells in the RTL |
| `tb/` | the self-checking testbench; `tb/power/` holds the driver that records activity in the bench's power window |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and the project's hook scripts |
| `scripts/` | floorplan check, bump list, RS table generator, layout picture, scan shift simulation, four-state check, lockstep test, SLVT, utilization, power and IR reports, clock-rule spacing report, hand-off views and their LEF check, the sign-off record writer |
| `signoff/` | sign-off configuration, the locked limits and the list of open items (`pending`) |
| `runs/` | run table, run records, pictures and the probe scripts of the records (`runs/probes/`) |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3. No package is installed from a registry.

## Building

| Command | What it does |
|---|---|
| `make signoff` | rebuilds everything from a clean checkout to GDS, then runs the whole sign-off, the own reports, the scan shift simulation on the final netlist, the four-state check and the hand-off views; it lists every part that failed |
| `make gds` | the flow to the merged GDS (`build/flow/results/asap7/pcon/base/`) |
| `make pre-eco` | brings the main run up to GDS, then runs sign-off's extraction and slack on its routed database, which the ECO repairs against |
| `make eco` | the scripted timing ECO on the routed database in two rounds: the first (flow variant `eco1`) repairs against `pre-eco`, the second (variant `eco`) against `mid-eco`; each routes only the nets it changes against the kept wires, with the clock tree's non-default rules taken off the kept wires for that route and put back after it (`eco-5`, `eco-6`); `ECO_SECOND_ROUND=0` leaves the second round out and passes the first round's routed database on unchanged. The `eco` variant's database is the one signed off |
| `make mid-eco` | brings the main run up to GDS, then runs sign-off's extraction and slack on the first ECO round's database, which the second round repairs against |
| `make own-reports` | SLVT share, utilization, standard-cell power of the three workloads and static IR of each, under `build/reports/` |
| `make views` | GDS, LEF (with the reserved M7 stripes open, and a check of that), Liberty for SS, FF and TT (one session each, from the functional SDC without its driving cell), netlist, SPEF per corner, and a stand-alone SDC per mode with its check, under `build/views/` |
| `make views-tables` | the generated tables of the integration notes (pins, M7 reservation, supply, clocks, port budgets, scan) |
| `make clock-report-final` | insertion delay and skew of both clocks on the final database |
| `make probe-runs` | builds the bench once and runs every probe case of `tests/probes/` on the current RTL; it fails on any case that fails |
| `make stamp-status` | which flow stages the next flow command keeps, and why it redoes the others |
| `make lockstep` | runs the bench on the current RTL and release 1.0's RTL (read from commit 402174a) side by side in Verilator, every case, with the current copy's outputs going to the bench. It compares `tx_valid`, `tx_chars` and `cfg_rsp_valid` in every cycle, and `cfg_rsp_data` in every cycle that offers a response, and fails on any mismatch. It also counts, as mismatches of `reframer_gate`, the core cycles in which the current RTL's re-framer gate enable (`u_audio.reframer_enable_q`) is high while the audio unit gate enable is low, since in release 1.0 the re-framer hung below the unit gate. Its self-test (`make lockstep-selftest`, run first) breaks one register of each clock domain and the re-framer gate enable in a copy and expects the comparison to name the port. About 40 s on 4 cores, logs under `build/lockstep/` |

The flow runs on 12 threads (`FLOW_CORES`), and its results repeat only at the same count. In `full-5`, one `make
signoff` from an empty `build/` took 2 h 45 min to the main run's GDS (1 h 57 min of it in detailed route), 1 h 19
min more for sign-off's timing of the main run, the two ECO rounds (their routes 1,625 s and 1,524 s) and the final
GDS, and then the whole sign-off (26 min) beside the own reports, the scan shift simulation, the four-state check
and the hand-off views. The whole sign-off takes 46 min at low priority beside a detailed route.

### When a flow stage is redone

A flow stage is redone when the content of its inputs changes, not their dates, so a fresh clone over a filled
`build/` rebuilds only what its sources call for. Before every flow command, `flow/scripts/stage_stamp.py` takes a
SHA-256 digest over each stage's inputs and compares it with the stamp that the stage's last run left in
`build/flow/stamps/` (`synth.json` to `eco_finish.json`, in the order that `make stamp-status` lists). Synthesis
takes the RTL, the functional SDC, `flow/config.mk`, the installed ORFS scripts and ASAP7 platform, the Yosys and
OpenROAD versions and `FLOW_CORES`. Every later stage takes the hook scripts that it sources and the digest of the
stage before it, and the ECO stages take the ECO scripts, the sign-off configuration and `ECO_SECOND_ROUND`. An ORFS
variable that you set in your environment or on the make command line counts for the first stage that reads it.

A stage whose digest matches its stamp keeps its results, which are given dates that ORFS's make accepts. A stage
whose digest differs, or that has no stamp, is redone with every stage after it. Its stamp is removed and its
results are dated 1970 until make writes them again, and a result changed outside these commands has the same
effect. To force a stage, delete its stamp (for example `rm build/flow/stamps/cts.json`). Results built before the
stamps existed have none, so your first flow command would redo them. If you know that they match your checkout,
`make stamp-adopt` stamps them as they stand. Two flow commands on one `build/` wait for each other, and `make
stamp-selftest` checks the stamps on a small stand-in flow in a few seconds.

## Test command

```
.ci/run
```

runs the parts of `make ci` in two lanes and prints each part's time: the model's self-test, the check of the
generated RS tables, the four-state reset check in Icarus (`make xcheck`, with its self-test), the stage stamps'
self-test and `signoff run signoff/pcon.toml --only lock,design,bench,coverage,mutants` beside the flow through
global placement, after which the placement checks and their self-test, `signoff run --early` on the placed
database, the floorplan check with its self-test and the scan shift simulation with its self-test run side by side. A whole run on a clean clone of commit
402174a (release 1.0) took 1,110 s (19 minutes) with the machine idle, of which the flow through global placement
took about 900 s; on a clean clone of commit dfcce19 it took 448 s, the flow through global placement 342 s, with the
machine otherwise idle. The four-state check bounds each compile and simulation by the processor time it uses (120 s
each) and by the bench's own watchdog in simulated time, so the machine's load does not move its verdict. Up to release 1.0 it had a 60 s wall-clock time-out instead, which
failed its self-test once under heavy load (load 35, beside two sign-off runs, on commit a8c947f). With a bound of 1 s
(`python3 scripts/xcheck.py --run-cpu-seconds 1`) the check stops the run and fails, as it must. `make place` runs the flow through detailed placement, `make cases` regenerates the
bench's stimulus from the model and `make probes` the probe cases of the extra bench (`tests/probes/`), which the
model's self-test compares with the committed files.
