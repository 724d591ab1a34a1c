Clock nets routed first on the mended RTL
=========================================

Run ``full-13`` traces why the audio section's clock came out late after the route of ``full-12``, routes the clock
nets ahead of the other nets in global route (commit e4a9646), and lays out the mended RTL again from global route
onwards, with the whole sign-off. Its stages through the clock tree are ``full-12``'s, from the clean clone of commit
709b58f with an empty ``build/``: global route onwards ran with ``make signoff`` (12 threads) in a checkout of
e4a9646 over a copy of ``full-12``'s ``build/``, and the content stamps kept the stages up to the tree, whose inputs
do not differ. It is therefore not a rebuild from an empty ``build/``, and no release is named from it. The checkout
stood beside the locked limits.

Cause
-----

The capture clock path of ``u_audio/stage_word_q[2][9]``, the port register furthest from the mean in ``full-12``
(it drives ``scan_out_core[8]``), was read at SS on the tree (``4_cts.odb``, placement estimates) and on the ECO
database (sign-off's SS extraction). The register's clock arrived at 678.1 ps on the tree and 753.0 ps after the
route, although the path up to the root buffer's second stage was 11 ps earlier:

.. list-table:: Steps that grew, ``stage_word_q[2][9]`` clock path at SS
   :header-rows: 1

   * - Step
     - tree
     - routed
   * - load of ``delaybuf_102_clk_core``; wire to ``clkbuf_leaf_5_clk_core``
     - 9.6 fF; 2.1 ps
     - 30.2 fF; 14.6 ps
   * - ``u_gate_reframer/u_icg`` output slew; delay
     - 79.0 ps; 51.7 ps
     - 127.7 ps; 72.3 ps
   * - ``clkbuf_1_0__f_reframer_clk_gated`` load; wire to the next buffer
     - 16.9 fF; 3.1 ps
     - 25.3 fF; 14.7 ps
   * - arrival at the register's clock pin
     - 678.1 ps
     - 753.0 ps

The routed clock nets of the section were twice as long as the span of their pins: ``delaynet_102_clk_core`` 157.3 um
for 42.4 um, the re-framer gate's nets 62 to 111 um for 38 to 55 um, and the audio synthesis gates' nets up to 2.6 times
their span. The detours were already in the global route: the guide of ``delaynet_102_clk_core`` ran from
its driver between the two sample SRAMs north into the channel under the rate-buffer banks, then south under the
SRAMs along the die's edge, 163 um in all. Routed alone on the same tree and grid (a scratch session, the clock nets
only), the clock nets took 29,723 um of guide in place of 31,498, and that net 43 um. The router's congestion
iterations rip up and reroute every net through an overflowed gcell edge, clock nets included, and over the audio
SRAMs, which block M1 to M4, and in the full channel above them (M6 at 77 to 100% of its tracks) they moved the clock
nets out of the way. The clock nets' layer range (M5 to M7, ``route-clock-1``) does not prevent this.

Fix
---

``flow/scripts/clock_first_route.tcl``, sourced by the global-route hook, makes the stage's first ``global_route``
two routes of one grid: the clock nets alone, then every other net with one track taken off each gcell edge that a
clock route runs along (a region adjustment one track pitch thick over each clock segment), after which both sets of
routes are read back as one for the parasitics, the repairs and the guides. The incremental routes after repair, and
those of the ECO, pass through unchanged. In the scratch session the clock guides came out as in the clock-only
route, every one of the 43,547 routed nets had guides, and neither pass overflowed. While the second pass runs, the router's
timing-driven estimates print about a thousand EST-0026 warnings for pins of nets that the pass does not route.

Layout
------

Global route ran both passes in 50 s (``FLW-0933``: 1,904 clock nets first, 14,431 clock segments each taking a
track from the other 41,717 nets), with no overflow; its repair took 57 s for slew and load (107 s in ``full-12``)
and 177 s for timing (272 s). On the global route (placement of the tree, estimated parasitics) the audio synthesis
gates' branches lay 4.3 ps before to 3.7 ps after the ``clk_core`` register mean, the branch means spread 61.1 ps
(``full-12`` after the route: 118.7 ps), and every ``clk_core`` port register lay within 28.3 ps of the mean. The
detailed route reached zero violations in five passes (12,860 / 1,441 / 984 / 22 / 0, 726 s). On the routed
database with sign-off's SS extraction (``clock_report.tcl``, both corners loaded) the port registers lay within
26.2 ps of the mean, against 71.8 ps in ``full-12``.

.. list-table:: ``full-13``, ps at SS for setup and at the worst corner for hold (the ECO's readings)
   :header-rows: 1

   * - Step
     - Figures
   * - before the ECO (sign-off extraction)
     - setup -30.5, hold +1.7, 63 slew violations, no register clock pin over 54 ps at TT (worst 44.6 ps; 42 pins in
       ``full-12``)
   * - first round, repair
     - no clock buffer for slew; 127 cells added, 16 resized, 34 threshold-voltage swaps
   * - first round, route
     - wires taken out of 153 of 280 changed nets and of 19 nets cut inside a pin of their own; 424 s, violations
       1,520, 101, 63, 0
   * - sign-off extraction after the first round
     - setup +5.3, hold +7.0 (42 of 42 slack items passed)
   * - second round
     - nothing to repair (setup +5.3, hold +7.6, no slew or load violation): the database passed through unchanged

The second round's first session stopped with a segmentation fault in the timer
(``sta::ArrivalVisitor::enqueueRefPinInputDelays``, 12 threads) at its first timing update, before it changed
anything; ``make signoff`` run again took the stamped stages as they were and the same session passed.

Sign-off
--------

The whole sign-off of the ECO database (``make signoff``) passed every check but ``record``, which failed on the
figures that moved with the RTL (cell area 6,370.1 against 6,136.4 um2, wire, power, synthesized cells and timed
endpoints). ``runs/signoff.csv`` was renewed from this run's report (``scripts/record_figures.py``, commit 44cc68a).

With the figures renewed, the sign-off command in release mode (``signoff run signoff/pcon.toml --release``), in a
checkout of 44cc68a beside the locked limits, on the same database, gave SIGNOFF PASS with 30 checks, ``lock`` and
``record`` among them (``frozen``, ``antenna``, ``rebuilt`` and ``levels`` not applicable). Its ``clocks`` check
read the ``clk_core`` port registers within 24.6 ps of the mean at SS (``u_audio/u_builder/packet_q[168]``), 15.7 ps
at TT and 21.9 ps at FF, against at most 44.45 ps.

.. list-table:: Sign-off figures, ``full-12`` against ``full-13``
   :header-rows: 1

   * - Figure
     - ``full-12``
     - ``full-13``
   * - setup at SS / hold at FF
     - +9.3 / +9.5 ps
     - +5.3 / +7.0 ps
   * - port skew, worst (``clk_core``, SS); clock-pin slew at TT, worst
     - 104.2 ps (failed); 52.9 ps
     - 24.6 ps; 44.6 ps
   * - ``clk_core`` latency at SS; skew
     - 647.2 ps; 171.2 ps
     - 646.8 ps; 155.2 ps
   * - placed cells; cell area; wire
     - 43,636; 6,407.7 um2; 392,837 um
     - 43,146; 6,370.1 um2; 391,670 um
   * - DRC
     - 0
     - 0
   * - sign-off power (the command's full-load figure)
     - 13.291 mW
     - 13.264 mW

Own checks
----------

``make signoff`` ran the own checks on the final database. The SLVT share is 1.2% of 43,146 logic cells, utilization
53.1% at 1.800 to 1, and the static IR at 1.25 times each workload at most 0.96% (full load VSS). The scan shift
simulation on the final netlist, the four-state check and the hand-off views passed. The power report fails both
ratios:

.. list-table:: Standard-cell power at SS, mW
   :header-rows: 1

   * - Run
     - full load
     - 1080p60
     - idle
   * - ``full-12``
     - 8.802
     - 4.097 (46.6%)
     - 1.798 (20.4%)
   * - ``full-13``
     - 8.774
     - 4.072 (46.4%)
     - 1.789 (20.4%)

Not done
--------

No ``make signoff`` from an empty ``build/`` has been run on these sources: this run took ``full-12``'s stages through
the tree, so no release is named from it. The crash of the second ECO round's first session was not traced. Global
route through the hand-off views took from 14:51 to 16:22, with the second round run twice, and the release-mode run
from 16:08 to 16:26.
