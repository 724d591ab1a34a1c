Signed build on full-10's tree, with the clock nets above the SRAMs and the ECO's cut wires taken out
======================================================================================================

Run ``full-11`` is ``make signoff`` (12 threads) in a clean clone of commit 9f1f455, in a checkout beside the locked
limits, whose ``build/`` was not empty: it held the stages of ``full-10`` up to the clock tree and those of
``route-clock-1`` from global route to the main run's final stage. The stage stamps compare the content of every input
(sources, scripts, settings, tools, thread count) and kept those stages, so this build redid the sign-off extraction
before the ECO, both ECO rounds and the whole sign-off. It is not a rebuild from an empty ``build/``.

ECO
---

.. list-table:: ``full-11``, ps at SS for setup and at the worst corner for hold (the ECO's readings)
   :header-rows: 1

   * - Step
     - Figures
   * - before the ECO (sign-off extraction)
     - setup -14.1, hold +5.4, 11 register clock pins over 54 ps at TT (worst 77.3 ps)
   * - first round, repair
     - 3 clock buffers for slew, driving the 11 pins; 94 cells added, 16 resized, 34 threshold-voltage swaps; setup
       +1.8 after the second pass
   * - first round, route
     - wires taken out of 127 of 221 changed nets and of 22 nets cut inside a pin of their own; 419 s, violations
       984, 36, 23, 0
   * - sign-off extraction after the first round
     - setup -10.8 (``u_rate_buffer/rd_half`` into ``u_frl_packer/select_word_q[56]``), hold -6.7 at FF (into
       ``rd_half``, whose clock pin the round had buffered for slew)
   * - second round
     - setup -5.3 then +10.3 over two passes; 11 cells added, 1 resized, 1 threshold-voltage swap; wires taken out of
       12 of 23 changed nets and 16 cut nets; route 385 s, violations 100, 1, 1, 0

The ECO and the whole sign-off took from 19:27 to 20:33 (1 h 6 min), the own reports, the scan shift simulation, the
four-state check and the hand-off views another 30 min beside them.

Sign-off
--------

The whole sign-off passed every check but ``record``, whose figures moved with the RTL and the flow since release 1.1::

    record fail
        cell_area_um2 6136.4, recorded as 5918.4 (within 118)
        excepted_endpoints 1186, recorded as 1182 (within 0.02)
        power_mw 12.671, recorded as 12.977 (within 0.26)
        synth_cells 33265, recorded as 32419 (within 648)
        timed_endpoints 31256, recorded as 30618 (within 612)

``runs/signoff.csv`` was then written from this run's ``report.json`` by ``scripts/record_figures.py`` (commit
cb82b58).

.. list-table:: Sign-off figures, release 1.1 (``full-8``) against ``full-11``
   :header-rows: 1

   * - Figure
     - ``full-8``
     - ``full-11``
   * - setup at SS / hold at FF
     - +10.8 / +9.5 ps
     - +10.3 / +7.3 ps
   * - port skew, worst; clock-pin slew at TT, worst
     - 37.6 ps; 50.2 ps
     - 35.2 ps; 45.9 ps
   * - ``clk_core`` latency at SS; skew
     - see ``full-8.rst``
     - 597.5 ps; 152.7 ps
   * - placed cells; cell area; wire
     - 40,102; 5,918.4 um2; 366,525 um
     - 41,442; 6,136.4 um2; 361,459 um
   * - DRC
     - 0
     - 0
   * - sign-off power (the command's full-load figure)
     - 12.977 mW
     - 12.671 mW

Own checks
----------

``make signoff`` ran the own checks on the final database. The SLVT share is 1.0% of 41,442 logic cells, utilization
52.4% at 1.800 to 1, the static IR at 1.25 times each workload at most 1.16% (full load VSS), and the scan shift
simulation, the four-state check and the hand-off views pass. The power report fails on both ratios:

.. list-table:: Standard-cell power at SS on the signed database, mW
   :header-rows: 1

   * - Workload
     - release 1.1 (``full-8``)
     - ``full-11``
   * - full load
     - 8.488
     - 8.168
   * - 1080p60
     - 5.053 (59.5%)
     - 3.611 (44.2%)
   * - idle
     - 1.818 (21.4%)
     - 1.760 (21.5%)

1080p60 falls by 1.44 mW with the packer's super blocks and leakage recovery, and idle keeps its share: full load
fell too, and idle lost 0.06 mW only. The routed figures are 0.3 points above the tree stage's (``full-9``, 43.9% and
21.0%).

Release run
-----------

``signoff run signoff/pcon.toml --release --out ...`` on the same build, in the clone of commit cb82b58 (the record
written), beside the locked limits::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  clocks       16 of 16 items passed, 227 s
    PASS  slack        42 of 42 items passed, 108 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pcon: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Not run: ``make signoff`` from an empty ``build/`` on these sources, which a release needs, and the whole sign-off
again through ``make signoff`` after the record was written (the release run above is that sign-off with the release
bars). No release was named from this build.
