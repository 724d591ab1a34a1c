# Kidwelly-PCON

Kidwelly-PCON (`pcon`) is the DisplayPort-to-HDMI FRL converter datapath of a PCON bridge chip, in ASAP7. It takes
four lanes of decoded DP symbols at 810 MHz (`clk_link`), rebuilds the video timing in a 1.125 GHz core domain
(`clk_core`) from the stream's M/N values, re-frames audio and infoframes as HDMI data islands, and sends four 16-bit
FRL characters per ready cycle to the transmit PCS, with RS(255,251) parity. It is one flat block with eleven SRAM
macros (eight `fakeram_256x128` for the rate buffer, two `fakeram7_256x32` and one `fakeram7_128x64` for audio and
infoframes).

![Routed pcon, coloured by unit](runs/pictures/final.png)

Routed layout of release 1.1's signed database, runs `full-7` and `full-8` (the same final DEF; [record](runs/full-8.rst), drawn by
`scripts/layout_picture.py`): rate-buffer SRAMs along the north edge, audio and infoframe SRAMs on the south edge;
ingress and register file (blue), crossing FIFO (violet), rate buffer (green), timing regenerator (olive), re-framer
(orange), FRL packer (red).

## Status

The design is not signed off, because the idle and 1080p60 power ratios are missed in every release and the
sources on `main` have not been rebuilt from an empty `build/` (both stand in `signoff/pending`).

The RTL was frozen at commit 1bb2046, and the outline was fixed then from the measured cell area: the die is 257.04 x
144.72 um (37,199 um2) around a core of 252.72 x 140.4 um, 1.8 to 1. Two RTL changes have been made since, in commit
d24a0ca, each with the report that gave its reason (see [runs](runs/README.rst)): the rate-buffer bank clock gates
are enabled by a register set a cycle ahead, and the packer's stage registers load only with a valid group. The bank
gate change went through the design review (rows 19 to 35 of `doc/design_review.rst`).

Run `full-5` ([record](runs/full-5.rst)) was one `make signoff`
in a clean clone of commit 61ad190 with an empty `build/`: the main run to GDS, the two ECO rounds and the whole
sign-off, which ended SIGNOFF PASS (29 checks passed; the clone stood where the locked limits could not be found,
so `lock` was not applicable there), with setup +11.2 ps at SS and hold +10.0 ps at FF in `func` and `shift`, no pin
over its slew or load limit and zero DRC violations. It took 4 h 4 min to the signed GDS and 5 h 0 min with the
sign-off, the own checks and the hand-off views; `make signoff` exits non-zero, since the own power report fails
(below), and every other part passed. Its logs equal those of `full-4`'s main run and `eco-6`'s ECO line
for line but for times and paths, and its final DEF equals `eco-6`'s. `signoff run signoff/pcon.toml --release` on
that build (run `release-2`, in a checkout beside the locked limits) ended SIGNOFF PASS with all 30 checks, `lock`
among them.

**Release 1.0** is commit 402174a: the sources of commit 61ad190, which `full-5` built, with the records of that run
(the release history, [doc/releases.rst](doc/releases.rst), names each release by its commit and its runs; a git tag
made for it is not carried with the repository). The sign-off command passes it (SIGNOFF PASS in `release-2`), but
release 1.0 is not signed off against the whole of the requirements: two of their targets, the idle and 1080p60 power
ratios (28.4% and 64.7% of full load, limits 15% and 40%), stay missed after three attempts (below), so the project's
own power report fails and both rows stay in `signoff/pending`. Its hand-off views
(`make views`, under `build/views/`) are built from the signed database; [integration notes](doc/integration.rst).

**Release 1.1** (the idle and 1080p60 power ratios) is commit 65b4cdd: the sources of commit 0a96fb2, which
`full-8` built, with the probe cases of the extra bench (commit a6a9fd9, read by no stage of the build) and the
records of that build (release history: [doc/releases.rst](doc/releases.rst)). It passes the sign-off command. Run
`full-8` ([record](runs/full-8.rst)) was one `make signoff` in a clean clone of 0a96fb2 with an empty `build/`, whose
checkout stayed at that commit: the signed GDS in 1 h 51 min, the whole sign-off SIGNOFF PASS (29 checks, `lock` not
applicable in the clone) with setup +10.8 ps at SS and hold +9.5 ps at FF, and the own checks, the scan shift
simulation, the four-state check and the hand-off views in 2 h 25 min. `signoff run signoff/pcon.toml --release` on
that build (run `release-4`, in a worktree of a6a9fd9 beside the locked limits) ended SIGNOFF PASS with all 30 checks,
`lock` among them. The own power report fails on both ratios, as in release 1.0, and both rows stay in
`signoff/pending`. Commit cc7b35d, first named release 1.1, holds the same design: its build, `full-7`
([record](runs/full-7.rst)), gave the same final DEF, but its checkout was moved twice while it ran.

Since release 1.1, the sources on `main` carry changes that no release build has yet signed, and release 1.1 stays the
released design. The two faults that the probe cases found after its build are fixed (see `runs/bench.rst`, Probe
cases). The scheduler keeps two waiting line groups, the interface bounds a `tx_ready` hold in core cycles, and a
longer hold cuts the video and sets `STATUS.line_overflow` (run `ready-hold-1`, [record](runs/ready-hold-1.rst)). For
a frame sent whole in the blanking of the regenerated frame the RTL's overflow is right, and the model's read bound
was fixed (run `read-bound-1`, [record](runs/read-bound-1.rst)). A new MSA at a frame start of a running stream
takes effect at the regenerated frame start as the interface states, and probe `gap_msa_change` now runs in the extra
bench at a `FILL_TARGET` that keeps its outcome decided (run `msa-1`, [record](runs/msa-1.rst)). `make probe-misses`
lists no miss now. The power budget was solved again from release 1.1's signed database (run `power-breakdown-2`,
[record](runs/power-breakdown-2.rst)).

The packer carries the stream in data super blocks and runs its idle generator in gap super blocks, with the datapath
gated there (run `packer-1`, [record](runs/packer-1.rst)). The flow recovers leakage after the tree (`leak-2`), builds
the tree without the double-spacing rule (`ndr-2`), names cloned nets so that the SPEF reads back, times the ECO's
first round with placement estimates, taps port registers that the tree leaves late (`full-9`) and routes the clock
nets on M5 to M7 (`route-clock-1`). The first build of these sources, `full-9` ([record](runs/full-9.rst)), was
stopped for three port registers late behind a slew buffer, and the second, `full-10` ([record](runs/full-10.rst)),
failed port skew after the route, where the re-framer section's clock net had gone round the audio SRAMs, and stopped
in the ECO's first detailed route on a pin without access point (`eco-route-1`). Run `full-11`
([record](runs/full-11.rst)) then carried `full-10`'s tree, routed with the clock nets on M5 to M7, through both ECO
rounds and the whole sign-off: every check passed but `record`, whose figures were then written from that run, and
`signoff run signoff/pcon.toml --release` on the same build ended SIGNOFF PASS with 30 checks, `lock` among them
(setup +10.3 ps at SS, hold +7.3 ps at FF, port skew 35.2 ps, no DRC violation). Its power report reads 8.168 /
3.611 (44.2%) / 1.760 (21.5%) mW, so both ratios still miss. `full-11` kept the stages up to the main run's final
stage from `full-10` and `route-clock-1` by their content stamps, so it is not a rebuild from an empty `build/`, and
no release has been named from it. Group gates
in the video and audio sections (`gates-1`, `gates-2`) and a shallow clock tree (`tree-3` to `tree-11`) were built
and measured at the tree stage and are not in the build: the gates raised idle to 27.1%, and the tree has not been
routed. Open items are in `signoff/pending`.

Release 1.1's design changes: a power budget
in the specification (run `power-budget-1`), registers that load only when their value can change and the re-framer
behind a gate of its own at the clock root (commits a1f770e and a36b491, runs `gating-1` and `gating-2`, after
`gating-2a` failed with the gate nested), the pattern copy's prediction held with no slot to decide (0eaa192), the
tree builder's delay chains made of `BUFx2` (2d0cf22, run `tree-2`), with the slew faults of that change fixed
(734f38a, c2d00e2), and leakage recovery after the tree as a flow option (`PCON_RECOVER_POWER`, run `leak-1`, not
on in the release build). Each change went through the design review (rows 36 to 83) and the lockstep comparison
with release 1.0 on every bench case. Study `packer-study-1` estimates what carrying the stream in fewer super blocks
would save at 1080p60 (about 0.9 mW, to about 49%); it is not designed.

| Figure, mW at SS | full load | 1080p60 | idle | run |
|---|---|---|---|---|
| release 1.0, routed | 9.644 | 6.237 (64.7%) | 2.741 (28.4%) | `full-5` |
| release 1.0 sources, tree stage | 9.540 | 6.165 (64.6%) | 2.695 (28.3%) | `power-budget-1` |
| registers that hold their value, tree stage | 8.656 | 5.320 (61.5%) | 2.362 (27.3%) | `gating-1` |
| delay chains of `BUFx2`, tree stage | 8.194 | 4.854 (59.2%) | 2.025 (24.7%) | `tree-2` |
| held prediction, re-framer gate at the root, tree stage | 8.379 | 4.987 (59.5%) | 1.774 (21.2%) | `gating-2` |
| leakage recovered after the tree, tree stage | 7.993 | 4.736 (59.2%) | 1.560 (19.5%) | `leak-1` |
| commit c2d00e2, routed (setup missed, not signed off) | 8.480 | 5.047 (59.5%) | 1.816 (21.4%) | `full-6` |
| release 1.1, signed database | 8.488 | 5.053 (59.5%) | 1.818 (21.4%) | `full-7`, `full-8` |
| data and gap super blocks, tree stage (no recovery, 4 threads) | 8.362 | 3.727 (44.6%) | 1.874 (22.4%) | `packer-1` |
| with leakage recovery and the port step, tree stage | 7.985 | 3.504 (43.9%) | 1.673 (21.0%) | `full-9` |
| group gates, tree stage (not taken in) | 8.193 | 3.471 (42.4%) | 2.219 (27.1%) | `gates-2` |
| shallow tree, tree stage (not taken in) | 7.799 | 3.392 (43.5%) | 1.548 (19.8%) | `tree-10` |
| sources after release 1.1, signed database (not a release) | 8.168 | 3.611 (44.2%) | 1.760 (21.5%) | `full-11` |

Both ratios stay above their limits (40% and 15%) after three attempts against three causes that the breakdown
shows (registers and logic clocked with nothing to do, the tree's delay chains, leakage); the best figures and what
remains are in `signoff/pending`. The first build of the release sources, run `full-6` ([record](runs/full-6.rst)),
one `make signoff` in a clean clone of c2d00e2 with an empty `build/`, failed sign-off: setup -23.9 ps at SS at the
address inputs of one rate-buffer SRAM after both ECO rounds, which had each read about +13 ps because a swapped pin
is timed with no wire. The ECO now repairs setup in passes against the extraction read again, with no pin swaps and
no buffer removal, and its second round by threshold-voltage swaps and upsizing only (commits b12cb0b to 6350d92);
on `full-6`'s main run it closed at +10.8 ps ([eco-7](runs/eco-7.rst)). The first round's new and resized nets are
still timed without wire (it reads +11.2 ps and routes to -16.7 ps; the second round repairs the rest), which is the
fault of `eco-probe-1`, narrowed but open.

The main detailed route took 46 min in `full-6`, 56 min in `full-7` (the machine shared) and 47 min in `full-8` from
12,512 first-pass violations (1 h 56 min from 12,425 in `full-5`); why it fell was not traced, and no floorplan change has been made for the route's cost. Run `route-map-1`
([record](runs/route-map-1.rst)) maps release 1.0's violations after the second pass: 96% in the standard-cell area,
in the band below the rate-buffer SRAMs and at the SRAM row's west end. Run `route-density-1`
([record](runs/route-density-1.rst)) lowered the placement density from 0.62 to 0.50: the first pass left 12,412
violations (12,512 at 0.62) and the first two passes took as long, for 17.5 ps of setup lost at the tree stage, so local
density is not the cause and the setting was not adopted. Run `route-layers-1` ([record](runs/route-layers-1.rst))
gave global route less of M2 (0.65 in place of 0.50): 3% fewer first-pass violations and 7% less time over two passes,
but setup at -37 ps after global route with 845 hold buffers, so it was not adopted either. Run `tree-1` ([record](runs/tree-1.rst))
compared a tree of four buffer sizes with `BUFx12` alone. The ECO's new wires still sit at the layer's own spacing
beside clock nets with the double-spacing rule: 160 places in release 1.1, 133 of them from the two ECO rounds and
27 from the main route (144 in release 1.0; `runs/full-8.rst`); that was not worked on.

Both ECO rounds route only the nets they change against the kept wires, with the clock tree's non-default rules taken
off the kept wires for the route and put back after it: the first round's route took 1,625 to 1,750 s instead of
7,454 s, and the whole ECO about 1 h 10 min instead of about 2 h 48 min (runs `eco-5`, `eco-6`, `full-5`). Two
weaknesses of the ECO were measured after the release build ([eco-probe-1](runs/eco-probe-1.rst)): its first round
keeps a split net's extracted wire on the driver's side and gives the new net none, so that one scan-input hold path
reads +22.7 ps there and -6.8 ps once routed, which the second round then repairs; and the new wires sit at the
layer's own spacing beside the clock nets' double-spacing rule at 144 places (18 on the main run), which DRC and the
extracted timing accept.

The rebuild before `full-4` is run `full-3`
([record](runs/full-3.rst)): a clean clone of commit 7a64f11 with an empty `build/`, built to GDS by `make gds` (3 h
20 min, 2 h 26 min of it in detailed route), then moved to later commits that change no input of a flow stage up to
the main run's GDS, and continued by `make signoff`. It is the first routed layout of the balanced tree of commit
8a0c67f. At commit e3fe595, `make signoff` ran the ECO on the routed main run, routed the ECO's database to zero
violations (every signal net drawn again from its kept global route, 7,166 s) and signed it off. That whole sign-off
of the ECO database (26 min) ended SIGNOFF FAIL, 25 checks passed:

- `clocks` failed only because its pending row no longer matched a miss: no register clock pin is over 60 ps at TT
  (11 on the main run, worst 95.6 ps), and every `clk_core` port register is within 44.5 ps of the mean. The row was
  removed;
- open on `signoff/pending`: hold -7.9 ps at FF at one scan input (`u_rate_buffer/fill_level[4]/SI`), in place of
  the main run's -6.5 ps at 15 SRAM write-data inputs; and 8 data pins over 320 ps at FF (worst 329 ps) on one
  `u_cdc_fifo` net. Both came with the ECO's new wires after its repair, and a second ECO round was not run;
- `record` failed on the cell area that moved since `full2`; the figures of this database were then written to
  `runs/signoff.csv` (runs `eco-record`, `eco-record2`);
- setup met in every mode and corner (+6.6 ps); DRC, LVS, routing, IR, RTL match, gate-level simulation,
  equivalence, mutants and goals pass.

The second ECO round of `eco-5` repaired that hold miss and those slew pins. The ECO's two earlier routes kept the unchanged wires and stopped in their third pass on a pin
without access point (`DRT-1231`; `full-3`'s first ECO and [eco-4](runs/eco-4.rst)).

The whole sign-off of the main run ahead of the ECO (run `base-full`, at low priority beside a detailed route) failed
`rtl` once, with register counts unlike any other run; the check passed alone on the same database (`rtl-base`) and
in the ECO database's run, and its cause inside the command was not found. A whole sign-off that fails `rtl` should
be run again before its result is taken.

Since commit 4376b23 the signed database is the ECO variant's (`build/flow/results/asap7/pcon/eco/6_final.*`):
sign-off first extracts and times the main run's routed database (`make pre-eco`, about 3 minutes), the ECO repairs
against that extraction, and a database with nothing to repair passes through unchanged ([eco-2](runs/eco-2.rst)).
The ECO session reads the SDC again after that extraction, so that its port budgets count from the same reference
pins as sign-off's and it reads sign-off's figures exactly (+2.4 ps, -6.5 ps in `eco-3`; before commit a064508 it
read -22.1 ps of setup that sign-off does not see).

Three attempts at the power ratios, judged at the clock-tree stage, brought 1080p60 from 69.3% of full load to 64.5
to 64.8% and idle from 29.2% to 27.9 to 28.9% ([power-2](runs/power-2.rst)); the routed ECO database of `full-3` gives
64.7% and 28.4% (`full-2`: 64.6% and 29.0%). What remains is the clock network that a running stream
or link keeps going: the output stage, RS encoders, ready-pattern copy and scheduler run at the full FRL rate in every
workload with a stream, and at idle the ungated root sections and the idle generator run. Meeting 40% and 15% needs
gating below the stream level, which has not been designed.

The clock-tree hooks since commit 8a0c67f balance the gated branches and tap the SRAM clock gates at the register
mean ([cts-2](runs/cts-2.rst)). Routed in `full-3`, they brought the SRAM clocks to within 4 ps of the register mean
at the tree stage (50 to 88 ps late in `full-2`) and every port register within the skew limit.

The block is one flat level with no hardened partition, so the command's timing is already flat timing of the whole
design, and no separate flat timing script is needed.

## Targets and results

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
