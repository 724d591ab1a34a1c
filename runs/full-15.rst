Clock-tree feeds off the delay chains, and the layout of the mended RTL
=======================================================================

Run ``full-15`` finds where the tree of ``full-14`` spent the power that its mends had saved, mends the tree script
(commit 8ebc5be), and lays out the sources on ``main`` from the clock tree onwards, with the whole sign-off. Its
synthesis, floorplan and placement are ``full-14``'s, from the one empty ``build/`` of that run: the clock tree
onwards ran with ``make eco`` (12 threads) in a clean clone of 8ebc5be over a copy of those four stages, whose
content stamps kept them, since their inputs do not differ. It is therefore not a rebuild from an empty ``build/``,
and no release is named from it.

Cause
-----

The ungated ``clk_core`` tree of ``full-14`` cost 0.894 mW at 1080p60 and 0.833 mW idle at the tree stage, against
0.612 and 0.549 mW on the sources of ``full-13`` (``faults-2``). Each tree cell of the section was read from the
power report's instance power (idle workload, placement parasitics) and grouped by the script step that made it:

.. list-table:: Ungated ``clk_core`` tree cells at the tree stage, idle, mW
   :header-rows: 1

   * - Cells
     - 9f1f455 (``faults-2``)
     - 62cdd8e (``faults-2``)
     - ``full-14``
   * - tree builder's buffers
     - 21, 0.220
     - 30, 0.295
     - 28, 0.276
   * - tree builder's delay chains, BUFx12 / BUFx2
     - 15, 0.129 / 50, 0.077
     - 13, 0.105 / 71, 0.102
     - 18, 0.173 / 38, 0.061
   * - padding of the balancing
     - 8, 0.018
     - 4, 0.008
     - 5, 0.009
   * - feeds of gates, leaves and port registers tapped earlier (BUFx12)
     - 11, 0.076
     - 1, 0.007
     - 38, 0.279

The 38 feeds hold the difference to 62cdd8e. Each drives one clock pin and toggles on every edge of ``clk_core`` at
about 7.3 uW. Twelve clock the port registers that the tree script can tap earlier since commit 072a6ef, and 26
clock synthesis gates and the leaf buffers of the ungated register tree. The balancing log shows why so many: the
script hung feeds on the tree builder's delay chains, whose buffers it had made BUFx2 to drive one tree buffer close
by. A BUFx2 so loaded slowed every register below its chain, so the next round found those registers late and
tapped their leaves earlier in turn (14 leaves in round 2, 9 in round 5, up to 82 ps late). The chain buffers got
BUFx12 back only after the last round (14 of them), so the finished tree was not the one that the rounds had timed,
and 9 port registers then lay 58 ps after the mean. The mends of ``faults-2`` did what they were for in the video
section, and the flow fix of 072a6ef let the fault reach the port registers too.

Fix
---

Commit 8ebc5be changes three things in ``flow/scripts/cts.tcl``:

- A feed of a late gate, leaf or port register is never hung on a net driven by a delay chain buffer.
- Each balance round ends by giving a loaded chain buffer BUFx12 back, so that the next round times the tree that
  will be kept.
- The feed is BUFx4, in place of BUFx12, since it drives one clock pin close by. The script's later step still
  buffers any clock pin over 58 ps of slew at SS.

Three trees were built on ``full-14``'s placement, each in its own clean clone and ``build/`` (12 threads), and the
power report ran on a copy of each tree database:

.. list-table:: Tree stage, ps and mW at SS (placement estimates)
   :header-rows: 1

   * - Figure
     - ``full-14``
     - no feed on a chain, chains sized each round
     - the same with BUFx4 feeds (8ebc5be)
     - the same with the balance target at 95% of the registers
   * - ``clk_core`` balance target; rounds that moved a cell
     - 601.0; 5 of 5 (26 to 31 cells in rounds 3 to 5)
     - 601.0; 5 of 5 (1 to 3 cells in rounds 3 to 5)
     - 601.0; 5 of 5 (1 to 3 cells in rounds 3 to 5)
     - 617.8; 2 of 3
   * - feeds; port registers tapped earlier
     - 38; 12
     - 1; 0
     - 1; 0
     - 4; 0
   * - ``clk_core`` registers min / mean / max, skew
     - 523.9 / 596.8 / 658.3, 134.4
     - 576.9 / 601.2 / 644.3, 67.4
     - 576.9 / 601.2 / 644.3, 67.4
     - 601.6 / 617.6 / 653.6, 52.1
   * - hold buffers on the tree database (cells named by the hold repair)
     - 5,451
     - 5,472
     - 5,476
     - 5,883
   * - setup / hold after repair (flow log)
     - -2.28 / +10.71
     - -2.42 / +10.08
     - -2.42 / +10.08
     - -1.47 / +10.04
   * - ungated ``clk_core`` tree and gates, 1080p60 / idle (delay chain)
     - 0.894 / 0.833 (0.206)
     - 0.575 / 0.514 (0.104)
     - 0.575 / 0.514 (0.104)
     - 0.600 / 0.540 (0.099)
   * - standard-cell power, full load / 1080p60 / idle, mW
     - 8.503 / 3.922 / 1.971
     - 8.170 / 3.591 / 1.663
     - 8.165 / 3.585 / 1.662
     - 8.301 / 3.693 / 1.717
   * - ratios, 1080p60 / idle
     - 46.1% / 23.2%
     - 43.9% / 20.4%
     - 43.9% / 20.4%
     - 44.5% / 20.7%

The higher balance target gave 140 more padding buffers and more power, and was not taken. The BUFx4 feed changes
only the one feed that the balancing still adds. The hold repair's own count in the flow log (2,077 on ``full-14``,
4,299 on 8ebc5be) does not match the hold buffers on the database, which are nearly the same in the three trees; the
specification's Clock tree targets allow at most 3,000.

Layout
------

Global route ran both passes with no overflow (``FLW-0933``: 1,790 clock nets first, 15,386 clock segments each
taking a track from the other 43,891 nets). The detailed route reached zero violations in seven passes (13,849 /
1,517 / 950 / 24 / 5 / 5 / 0, 18 min 57 s).

.. list-table:: ``full-15``, ps at SS for setup and at the worst corner for hold (the ECO's readings)
   :header-rows: 1

   * - Step
     - Figures
   * - before the ECO (sign-off extraction)
     - setup -22.3, hold +0.3, 2 slew and 0 load violations, no register clock pin to buffer for slew at TT
   * - first round, repair
     - no clock buffer for slew; 64 cells added, 15 resized, 19 threshold-voltage swaps; setup -15.6 then +7.9 ps
       in the two passes on the extraction
   * - first round, route
     - wires taken out of 117 of 181 changed nets and of 26 nets cut inside a pin of their own; 898 s,
       violations 1,329, 79, 33, 0
   * - sign-off extraction after the first round
     - setup +3.5, hold +10.0 (42 of 42 slack items passed)
   * - second round
     - nothing to repair (no slew or load violation): the database passed through unchanged

Sign-off
--------

``make signoff`` in the clone ran the whole sign-off on the ECO database. Every check passed but ``record``, which
failed on the figures that moved with the RTL of ``faults-2`` and this layout: cell area 6,776.8 against 6,370.1 um2,
synthesized cells 37,112 against 34,611, timed endpoints 34,454 against 31,902, and the command's full-load power
12.805 against 13.264 mW. ``runs/signoff.csv`` was renewed from this run's report (``scripts/record_figures.py``,
commit 714d644), and the sign-off command (``signoff run signoff/pcon.toml``) run again on the same database in a
checkout of that commit, beside the locked limits: SIGNOFF PASS with 30 checks, ``lock`` and ``record`` among them
(``frozen``, ``antenna``, ``rebuilt`` and ``levels`` not applicable). The ``clocks`` check read the ``clk_core`` port
registers within 26.8 ps of the mean at SS, against at most 44.45 ps.

.. list-table:: Sign-off figures, ``full-13`` against ``full-15``
   :header-rows: 1

   * - Figure
     - ``full-13``
     - ``full-15``
   * - setup at SS / hold at FF
     - +5.3 / +7.0 ps
     - +3.5 / +10.0 ps
   * - port skew, worst (``clk_core``, SS); clock-pin slew at TT, worst
     - 24.6 ps; 44.6 ps
     - 26.8 ps; 53.4 ps
   * - ``clk_core`` latency at SS; skew
     - 646.8 ps; 155.2 ps
     - 551.8 ps; 68.4 ps
   * - placed cells; cell area; wire
     - 43,146; 6,370.1 um2; 391,670 um
     - 45,178; 6,776.8 um2; 397,270 um
   * - DRC
     - 0
     - 0
   * - sign-off power (the command's full-load figure)
     - 13.264 mW
     - 12.805 mW

Own checks
----------

``make signoff`` ran the own checks on the final database. The scan shift simulation on the final netlist, the
four-state check and the hand-off views passed. The SLVT share is 0.7% of 45,178 logic cells and the
static IR at 1.25 times each workload at most 1.02% (full load VSS). Utilization is 54.2% at 1.800 to 1, outside the
band of 50 to 54% around the specification's 52%, so the utilization report fails. The routed database of
``full-14``, before this run's tree, read 54.3% too (``scripts/util_report.py``, the same report), so the excess
comes with the ``faults-2`` mends (6,776.8 um2 of cells against 6,370.1 for ``full-13``, 53.1%) and not with the tree
fix. Placement reads 51.7%, and the tree, its hold buffers and the repairs add 2.5 points. The power report fails
both ratios against their limits:

.. list-table:: Standard-cell power at SS, mW
   :header-rows: 1

   * - Run
     - full load
     - 1080p60
     - idle
   * - ``full-11`` (signed)
     - 8.168
     - 3.611 (44.2%)
     - 1.760 (21.5%)
   * - ``full-13`` (signed)
     - 8.774
     - 4.072 (46.4%)
     - 1.789 (20.4%)
   * - ``full-15``, tree stage
     - 8.165
     - 3.585 (43.9%)
     - 1.662 (20.4%)
   * - ``full-15`` (signed)
     - 8.324
     - 3.673 (44.1%)
     - 1.725 (20.7%)

At 1080p60 the signed layout is back below ``full-11``'s 44.2%. Idle reads 20.7%, 0.3 points above ``full-13``'s
20.4%. From the tree stage to the signed layout idle rose by 0.063 mW: the repair buffers by 0.024 mW, the
combinational logic by 0.013, the register data by 0.014 and the clock tree by 0.007, as extracted wires replace the
placement estimates. The idle figure of the issue is therefore not met.

Not done
--------

- Idle is above ``full-13``'s 20.4%, and utilization above 54%. Both lie in what the tree and its repair add. The tree
  database holds 5,476 hold buffers, and 4,178 scan inputs are driven by one. The scan chains are stitched by
  location at placement. Reordering each chain by clock leaf cut the hold buffers of an earlier tree from 5,024 to
  2,849 (run ``tree-6``), but that step is not in the flow and this layout was not built with it. On this run's
  placement, ``scan_reorder.tcl`` of commit 75e98a6 sourced before the tree's repair in a scratch clone of 8ebc5be
  (tree stage only) changed clock leaf at 2,352 chain stages in place of 5,888, with 51 buffers removed, and left 2,526
  hold buffers on the tree database (5,476 here) at 53.2% utilization (53.8% here), setup -3.36 ps and hold +10.65 ps
  after the repair. Its power report read 8.097 / 3.562 (44.0%) / 1.651 (20.4%) mW, so it meets the utilization band
  but leaves both ratios where they are.
- No ``make signoff`` from an empty ``build/`` has been run on these sources: this run took ``full-14``'s stages
  through placement, so no release is named from it.
