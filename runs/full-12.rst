Layout of the mended RTL
========================

Run ``full-12`` lays out the RTL of the eight mends (``faults-1``) and signs it off. Its stages through the clock
tree come from ``make signoff`` (12 threads) in a clean clone of commit 709b58f with an empty ``build/``, which
stopped in global route. Its global route and everything after it come from ``make signoff`` in a clone of commit
d9b7b31 over a copy of that ``build/``: the two commits differ in no input of the stages up to the tree, whose content
stamps kept them, and d9b7b31 changes only the global-route layer adjustments. It is therefore not a rebuild from an
empty ``build/``, and no release is named from it. Both checkouts stood beside the locked limits and did not move
while their runs went on.

First attempts
--------------

The first clean clone (commit 11079ac, before the blanking mend of the fill monitor) stopped in the tree stage. After
the first corrections of the SRAM leaf gates' taps, two rate-buffer bank gates that had been measured 108 and 88 ps
late were moved onto ``video_clk_gated``, the video section's root net, with feeds of 133 and 180 um. That load made
the whole section 100 to 180 ps late, the balancing rounds then removed buffers from a tree that was not late of its
own (branch means up to 738 ps against a target of 561.6 ps), and the hook stopped on a net without driver::

    Round 3, clk_core: 107 branches, means 546.7 to 738.0 ps, target 561.6 ps
    Error: cts.tcl, 90 invalid command name "NULL"

On that run's placement (scratch build, tree stage only), putting each leaf gate back on the tap with its smallest
timed miss alone still let the rounds diverge (means up to 1,128 ps), since the second correction moved the gates
onto the next net below the root. With a tap on the branch root charged 100 ps as well, the rounds converged (clk_core
registers 508.5 to 582.5 ps, skew 74.0 ps). Both changes are commit 04e4088. A clone of 01e4919 was stopped by hand
in its tree stage when probe ``trim_mean_restart`` was added to the sign-off configuration, which the ECO stages read.

The clean clone of 709b58f built the tree with the corrections converging (clk_core branch means 645.5 to 700.5 ps,
registers 611.8 to 790.7 ps, skew 178.8 ps, port registers within 17.5 ps of the 44.5 ps limit) and 189 hold buffers,
and left setup at -5.35 ps and hold at +9.52 ps after the tree's repair. Its global route then failed::

    M5              763285         98635           12.92%             1 /  0 /  7
    M6              606934        195648           32.24%             3 /  0 / 327
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay over the audio sample SRAMs (x 115 to 142 um, y 2 to 44 um) and in the channel between them and the
rate-buffer banks (from y 58.6 um), where the SRAMs block M1 to M4 and the clock nets are held to M5 to M7. Commit
d9b7b31 gives global route 0.10 of M5 and M6 in place of 0.25. With it global route had no overflow (M6 at 28.9%),
setup was -2.47 ps after its repair, and the detailed route went from 11,659 violations to none in seven passes
(11,659 / 1,271 / 814 / 10 / 6 / 6 / 0, 9 min 24 s).

ECO
---

.. list-table:: ``full-12``, ps at SS for setup and at the worst corner for hold (the ECO's readings)
   :header-rows: 1

   * - Step
     - Figures
   * - before the ECO (sign-off extraction)
     - setup -36.6, hold -2.0, 56 slew violations, 42 register clock pins over 54 ps at TT (worst 83.7 ps)
   * - first round, repair
     - 6 clock buffers for slew, driving the 42 pins; 202 cells added, 15 resized, 34 threshold-voltage swaps;
       setup +7.8 after the second pass
   * - first round, route
     - wires taken out of 228 of 430 changed nets and of 19 nets cut inside a pin of their own; 359 s, violations
       1,815, 110, 68, 1, 1, 0
   * - sign-off extraction after the first round
     - setup +5.2, hold -5.9
   * - second round
     - setup +10.3 after one pass; 15 cells added, 2 threshold-voltage swaps; wires taken out of 13 of 28 changed
       nets and 17 cut nets; route 367 s, violations 130, 7, 6, 0

Sign-off
--------

The whole sign-off of the ECO database failed two checks, ``clocks`` and ``record``, and passed every other one
(``rtl``, ``equiv``, ``crossings``, ``slack``, ``electrical``, ``drc`` and ``lvs`` among them)::

    port_skew/func/SS/clk_core 0.10417 ns (at most 0.04445), u_audio/stage_word_q[2][9]$_DFFE_PP_/CLK at 0.7514,
        mean 0.6472; 7 of 145 port registers over
    port_skew/func/TT/clk_core 0.074802 ns (at most 0.04445) ... 2 of 145 port registers over
    port_skew/func/FF/clk_core 0.058468 ns (at most 0.04445) ... 1 of 145 port registers over

At the tree stage every ``clk_core`` port register lay within 17.5 ps of the mean, and the re-framer gate's branch
2.5 ps early. On the final database (``make clock-report-final``, with the flow's own extraction) the whole audio
section is late: the re-framer gate's branch is 47.0 ps after the register mean and the audio synthesis gates' branches
20.8 to 77.2 ps after it, while the other sections lie within 42 ps before it. This is the failure of ``full-10``
in the same section, which the clock nets on M5 to M7 had cured in ``full-11``. Why the audio section's clock came
out late after this route, with M5 and M6 given more of their tracks, was not traced, and no fix was run.

``record`` failed on the figures that moved with the RTL (cell area 6,407.7 against 6,136.4 um2, among others).
``runs/signoff.csv`` was not renewed from this run, since its layout is not signed off.

.. list-table:: Sign-off figures, ``full-11`` against ``full-12``
   :header-rows: 1

   * - Figure
     - ``full-11``
     - ``full-12``
   * - setup at SS / hold at FF
     - +10.3 / +7.3 ps
     - +9.3 / +9.5 ps
   * - port skew, worst; clock-pin slew at TT, worst
     - 35.2 ps; 45.9 ps
     - 104.2 ps (failed); 52.9 ps
   * - ``clk_core`` latency at SS; skew
     - 597.5 ps; 152.7 ps
     - 647.2 ps; 171.2 ps
   * - placed cells; synthesized cells; cell area; wire
     - 41,442; 33,265; 6,136.4 um2; 361,459 um
     - 43,636; 34,611; 6,407.7 um2; 392,837 um
   * - DRC
     - 0
     - 0
   * - sign-off power (the command's full-load figure)
     - 12.671 mW
     - 13.291 mW

Own checks
----------

``make signoff`` ran the own checks on the final database. The SLVT share is 1.2% of 43,636 logic cells, utilization
53.2% at 1.800 to 1, and the static IR at 1.25 times each workload at most 0.97% (full load VSS). The scan shift
simulation on the final netlist, the four-state check and the hand-off views passed. The power report fails both
ratios:

.. list-table:: Standard-cell power at SS, mW
   :header-rows: 1

   * - Run
     - full load
     - 1080p60
     - idle
   * - ``full-11``
     - 8.168
     - 3.611 (44.2%)
     - 1.760 (21.5%)
   * - ``full-12``
     - 8.802
     - 4.097 (46.6%)
     - 1.798 (20.4%)

Not done
--------

The port skew of the audio section after the route was not mended in this run, so it gave the mended RTL no signed
layout, and the release run was not made; run ``full-13`` traces the cause and lays the design out again from global
route. The run took from 07:08 (clean clone) to 07:54 (global route failed), and from 08:31 to
09:40 for global route through the hand-off views on the copy, with the scratch runs of the tree stage and of the
global route beside it.
