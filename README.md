# Kidwelly-PCON

Kidwelly-PCON (`pcon`) is the DisplayPort-to-HDMI FRL converter datapath of a PCON bridge chip, in ASAP7. It takes
four lanes of decoded DP symbols at 810 MHz (`clk_link`), rebuilds the video timing in a 1.125 GHz core domain
(`clk_core`) from the stream's M/N values, re-frames audio and infoframes as HDMI data islands, and sends four 16-bit
FRL characters per ready cycle to the transmit PCS, with RS(255,251) parity. It is one flat block with eleven SRAM
macros (eight `fakeram_256x128` for the rate buffer, two `fakeram7_256x32` and one `fakeram7_128x64` for audio and
infoframes).

![Placed pcon, coloured by unit](runs/pictures/place.png)

Placed trial layout (run `place-3` in [runs](runs/README.rst)): rate-buffer SRAMs along the north edge, audio and
infoframe SRAMs on the south edge; ingress and register file (blue), crossing FIFO (violet), rate buffer (green),
timing regenerator (olive), re-framer (orange), FRL packer (red).

## Targets and results

The design is a trial netlist: it is placed at the real clocks, and a trial has reached global route, but no run has
finished detailed routing or written a GDS, so it is **not signed off**. Every figure names the run that produced it; the runs are described in [runs](runs/README.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core setup at placement (SS, 5% OCV, 27 ps uncertainty, scan flops, ideal clock) | WNS no worse than -44 ps | -2.1 ps, TNS -3.8 ps with the chains stitched (+0.8 ps without) | `scan-1` (`place-3`) |
| Link setup at placement (SS, 5% OCV, 37 ps uncertainty) | WNS no worse than -62 ps | met (no failing endpoint) | `scan-1` |
| Characters per ready cycle, full load | at least 4.0 | 4.0 | bench `test=workload` |
| Payload bytes lost, full load | 0 | 0 | bench `test=workload` |
| Bench, twelve runs on the RTL | all pass | all pass | `signoff run --only bench`, [bench record](runs/bench.rst) |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 16 of 20 | `signoff run --only mutants` |
| No control output unknown after reset (Icarus, four-state) | none | none, both release orders | `make xcheck` |
| Cells | about 50,000 (estimate) | 33,162 synthesized, 32,123 placed (no taps), at `PIXELS_PER_CYCLE` 4 | `place-3` |
| SLVT share | at most 28% | 7 cells (0.0%) at placement, not final | `place-3` |
| Utilization, outline 1.8:1 | 52% | 45.1% of a 264.4 x 146.9 um core (outline fixed at RTL freeze) | `place-3` |
| Setup and hold, `func` and `shift`, SS and FF | closed | not signed off; a trial without scan chains reached global route at +0.87 ps setup and +9.3 ps hold (FF), with global-route parasitics | `grt-1` |
| Static IR at 1.25x full load | 3% (2.4% at full load) | not run | |
| Idle / 1080p60 power against full load | 15% / 40% | not run | |
| Scan chains | at most 500 flops | 20 core chains of 194 to 195 flops, 8 link chains of 374 to 375; shift simulation passes | `scan-1` |

Closed: the specification and interface, the review table, the reference model and stimulus, the full RTL, the
bench with all twelve runs passing and its mutants, the four-state reset check, constraints for both modes, the flow
through detailed placement with timing at placement within 5% of each period, and the scan chains with their shift
simulation.

Open: the clock trees and routing of the full design (a trial reached global route, see
[route-trial-1](runs/route-trial-1.rst)), GDS, the whole sign-off run, and the power, IR and utilization targets.
These follow in the first full pass.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/models/` holds the model of `fakeram7_128x64` |
| `model/` | Python reference model, stimulus generator and the model's self-test |
| `tests/cases/` | generated stimulus and expected packets of each bench run (written by `model/gen_cases.py`) |
| `tb/` | the self-checking testbench |
| `constraints/` | SDC of the `func` and `shift` modes |
| `flow/` | OpenROAD-flow-scripts settings and the project's hook scripts |
| `scripts/` | floorplan check, bump list, RS table generator, layout picture |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table, run records and pictures |

## Tools

The project needs the `signoff` command (the project's sign-off), OpenROAD with OpenROAD-flow-scripts in
`$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, GNU make and
Python 3. No package is installed from a registry.

## Test command

```
.ci/run
```

runs `make ci`: the model's self-test, the check of the generated RS tables, the four-state reset check in Icarus
(`make xcheck`, with its self-test), `signoff run signoff/pcon.toml --only lock,design,bench,mutants`, the flow through global placement with its placement checks and their self-test,
`signoff run --early` on the placed database, the floorplan check with its self-test, and the scan shift
simulation with its self-test. It takes about 40 minutes
on eight cores. `make place` runs the flow through detailed placement, and `make cases` regenerates the bench's
stimulus from the model.
