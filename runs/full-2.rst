Second full pass
================

Run ``full-2`` took commit d24a0ca (the bank gates enabled a cycle ahead, the packer's stage registers loaded only
with a valid group, synthesis gating registers that have a synchronous reset and an enable) from synthesis towards
GDS with the clock-tree hooks of that commit, on 6 threads through the tree and 10 threads from global route, on a
machine shared with other runs. The slew and load margins of 20% in the same commit were added after placement had
run, so they acted from global route on. The tree hooks of commit 8a0c67f came later and are not in this run.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 7 min
     - 31,941 cells (33,140 in ``full-1``); 6,166 of 6,926 flops behind a synthesis clock gate, 140 gates
   * - floorplan, placement
     - 17 min
     - 17,521 um2 with the 28 scan chains; core setup -4.0 ps at SS with ideal clocks
   * - clock tree and repair
     - 11 min
     - clk_core 596 to 721 ps (skew 125.5 ps), macros 695 to 733 ps, clk_link skew 39.3 ps; setup +1.1 ps, hold
       +1.3 ps (estimated); 3,148 hold buffers
   * - global route and repair
     - 35 min
     - overflow 0 on every layer (M2 27%, M3 20%); setup +0.4 ps, hold met with its 10 ps margin; 674 more hold
       buffers, 159 slew buffers
   * - detailed route
     - 180 min
     - 13,331 violations after pass 0, 1,619 after pass 1, 1,005 after pass 2, 15 after pass 3, 0 after pass 5;
       peak 22.7 GB
   * - final report and GDS
     - 8 min
     - 18,551 um2 of 35,482 um2 (52.3%); setup +22.6 ps with the flow's own extraction

The first pass of detailed route left as many violations as in ``full-1`` (13,331 against 13,157), as
``eco-1.rst`` expects: they come from pin access in the dense band under the banks, which this run does not change.

Sign-off
--------

Run ``full2`` ran every check of ``signoff run signoff/pcon.toml`` on the database and GDS of this run (``signoff``
1.6d, without ``--record``). Against ``s1`` on ``full-1``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``s1`` (``full-1``)
     - ``full2`` (``full-2``)
   * - setup, worst, ``func`` SS
     - -12.1 ps at the bank 6 leaf gate enable, 3 endpoints
     - met in every mode and corner
   * - hold, worst
     - -13.8 ps at FF, 18 endpoints
     - -21.3 ps at FF, 71 endpoints; -1.7 ps at TT, 1 endpoint; all at bank 2 write data
   * - data slew
     - 18 pins over 320 ps at SS, worst 372 ps
     - none over
   * - clock slew at TT
     - 12 pins over 60 ps, worst 160 ps
     - 13 pins over 60 ps, worst 77 ps
   * - port-register skew, ``clk_core`` at SS
     - 10 of 272 over 44.5 ps, worst 71 ps late
     - 12 of 142 over, worst 51.7 ps early
   * - gate-level simulation
     - one random start of ``ready_slip`` failed (bench)
     - 24 of 24

The setup miss at the bank gate enable is gone with the registered enable, and the data slews are gone with the 20%
repair margin. The hold misses at the bank write data grew: the write-data registers hang on the earliest branch of
this run's tree while the macro clocks arrive 50 to 88 ps after the register mean, the same cause as in ``full-1``
(``closure-analysis-1.rst``). The tree of commit 8a0c67f taps the macro clocks at the mean and leaves no clock pin over
60 ps at the tree stage (``cts-2.rst``), and the ECO stage would add the hold buffers, but neither is in this run. Its
other checks passed, apart from ``record``, whose setup slack and synthesized cell count moved with the RTL change.
Run ``full2-record`` (``--only size,slack,electrical,record --record``) wrote the new figures to ``runs/signoff.csv``,
and with the pending rows brought up to date it gives slack open and electrical passing. The verdict of ``full2`` as
run is::

    SIGNOFF FAIL pcon (not signed off): 26 passed; failed: slack, electrical, record; open: clocks; not applicable:
    frozen, antenna, rebuilt, levels

where ``slack`` failed on the TT hold miss, which had no pending row, and ``electrical`` and ``slack`` on the pending
rows of the data slew and the setup miss, which no longer fail and have been removed.

Own reports
-----------

``make own-reports`` on this database (``build/reports-full2``):

.. list-table::
   :header-rows: 1

   * - Report
     - Result
   * - SLVT share
     - 1.0% of 42,306 logic cells (limit 28%)
   * - utilization
     - 52.3% at 1.800 to 1
   * - standard-cell power, SS
     - full load 9.82 mW, 1080p60 6.35 mW (64.6%, limit 40%), idle 2.85 mW (29.0%, limit 15%)
   * - clock network share of cell power
     - 55.7% full load, 68.9% 1080p60, 67.6% idle
   * - scan shift simulation on the final netlist
     - 20 core chains of 195 and 196 flops, 8 link chains of 375 and 376, pass
   * - static IR at 1.25 times each workload
     - full load VDD 1.15%, VSS 0.88%; 1080p60 1.11%, 0.85%; idle 0.46%, 0.49% (limit 3%)

Against the routed ``full-1`` database (10.67, 7.38 and 3.12 mW), the register clock pins fell from 2.16 to 1.57 mW at
full load and from 1.89 to 1.13 mW at 1080p60, and the clock tree buffers stayed at 3.8 mW, so the tree is now the
largest single item in every workload.
