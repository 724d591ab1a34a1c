First full pass
===============

Run ``full-1`` took the frozen RTL (``rtl/`` as of commit 1bb2046) from synthesis to GDS at commit 52d2e04, with the
outline derived for 52% utilization, the scan chains, both clock trees and the ECO-free route, on 12 threads
(``make gds``). Sign-off run ``base-1`` then ran every check of ``signoff run signoff/pcon.toml`` on its database and
GDS. ``base-2`` ran the timing group again after two changes to the shift constraints, one of which was taken back,
and ``base-4`` is the whole run of record on the same database with the constraints as committed. The own reports ran
on the same database.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - synthesis
     - 3 min
     - 33,140 cells
   * - floorplan, placement
     - 18 min
     - 17,583 um2 (50%) with the 28 scan chains stitched; core setup -1.1 ps at SS with ideal clocks
   * - clock tree and repair
     - 8 min
     - setup -19.6 ps, hold +3.6 ps (estimated); 2,782 hold buffers, most of them on shift paths
   * - global route and repair
     - 18 min
     - overflow 0 on every layer; setup -16.7 ps at one endpoint, hold -2.2 ps; 450 more hold buffers
   * - detailed route
     - 120 min
     - 13,157 violations after iteration 0, 1,494 after 1, 761 after 3, 0 at the end
   * - final report and GDS
     - 7 min
     - 18,575 um2 of 35,482 um2 (52.4%); setup -12.1 ps at one endpoint with the flow's own extraction

The global-route capacity of M2 and M3 was lowered for this run (0.50 and 0.35, against 0.25 on M4 to M7). The first
iteration of detailed route still left 13,157 violations, as in the trial without it, but they fell to zero in the
following iterations, which the trial had not reached. Detailed route took 2 hours of 12 threads and 23 GB.

The final layout has 48,994 cells besides fill: 11 macros, 5,855 taps, 6,905 flops, 1,726 clock buffers and
inverters, 113 clock gates, and 10,917 repair buffers, most of them for hold. Scan hold repair is the main cost of
the 190 ps of register skew in ``clk_core``.

Clock figures of the final database with its extracted parasitics (``make clock-report-final``), at SS from the clock
port, including the driving cell::

    clk_core  registers 549 to 738 ps (mean 600), skew 189 ps; macros 645 to 714 ps
    clk_link  registers 376 to 443 ps (mean 426), skew 67 ps

Sign-off
--------

``base-1`` passed lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl (with the merged registers listed
under ``[[retimed]]``), structure, crossings, placement, macros, grid, routing, power, ir, drc, lvs, corners,
parasitics, sdc and constrained. It failed these, and ``base-4`` gave the same figures for all but the two items
fixed in between:

.. list-table::
   :header-rows: 1

   * - Check
     - Item
     - Figure
   * - slack
     - setup, ``func``, SS
     - -12.1 ps at the enable of the bank 6 leaf clock gate, 3 endpoints
   * - slack
     - hold, ``func`` and ``shift``, FF
     - -13.8 ps at the write data of bank 2, 18 endpoints
   * - slack
     - output setup, ``shift``
     - -2.31 ns, ``rst_core_n`` to ``tx_valid`` (fixed for ``base-2``)
   * - exceptions
     - paths
     - four crossing exceptions of the shift constraints matched no path (fixed for ``base-2``)
   * - electrical
     - slew, SS
     - 18 pins over the 320 ps limit, worst 372 ps in the rate buffer's read pointer logic
   * - clocks
     - port skew, ``clk_core``
     - 10 of 272 port registers more than 44.5 ps from the mean, worst 71 ps late (``u_timing_regen/acc_q[12]``)
   * - clocks
     - slew, TT
     - 12 clock pins over 60 ps, worst 160 ps at ``u_rate_buffer/rd_ptr_q[6]``

The shift output miss was a path from a reset pin, through the bypassed reset synchronizer, to ``tx_valid`` and
``cfg_rsp_valid``, held to the one-period bound against a 3 ns tester budget. The tester keeps the resets steady
while it shifts, so that path is now a false path with its reason.

The exceptions check of ``base-1`` reported the four crossing exceptions of the shift constraints as matching no
path. In shift every flop but the reset synchronizers takes its scan input, so they were removed for ``base-2``. The
slack check of that run then timed 194 hold paths from ``clk_link`` registers into the data pins of ``clk_core``
synchronizer flops in shift and failed them::

    fail hold/shift/SS: -0.16571 ns (at least 0), u_audio/u_measure/link_gray_q[8]$_SDFF_PP0_/QN to
        u_audio/u_measure/u_sync_link_count/meta_q[8]$_DFF_P_/D; 194 of 15090 endpoints miss

The exceptions were put back. In ``base-4``, with them and the new false path from the resets to the two outputs, the
exceptions check passes. Why ``base-1`` found no path under them was not analysed further.

``base-1`` also stopped at the record check, since ``runs/signoff.csv`` did not exist yet. ``base-4`` ran with
``--record`` and wrote its 18 figures there, and its verdict was::

    SIGNOFF OPEN pcon (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

The outline then joined the goals as a die area of at most 37,200 um2, and a run of the design, bench, placement and
goals checks passed all three goals.

Own reports
-----------

On the same database, with its SPEF, at SS (``make own-reports``):

.. list-table::
   :header-rows: 1

   * - Report
     - Figure
     - Target
   * - SLVT share
     - 496 of 43,128 logic cells, 1.2%
     - at most 28%, met
   * - Utilization
     - 52.4% of a 252.72 x 140.4 um core, 1.800 to 1
     - 52%, 1.8 to 1, met
   * - Standard-cell power, full load
     - 10.67 mW (clock 3.93 mW)
     -
   * - Standard-cell power, 1080p60
     - 7.38 mW, 69.2% of full load
     - at most 40%, missed
   * - Standard-cell power, idle
     - 3.12 mW, 29.3% of full load
     - at most 15%, missed
   * - Static IR, full load
     - VDD 0.95%, VSS 0.85%
     - at most 2.4%, met
   * - Static IR, 1080p60 and idle
     - VDD 0.92% and 0.57%, VSS 0.83% and 0.51%
     - at most 2.4%, met
   * - Scan shift simulation
     - 20 core chains of 195, 8 link chains of 375 and 376
     - at most 500, met

The clock tree alone draws 3.49 mW at full load, 3.05 mW in 1080p60 and 1.37 mW idle. The coarse gates stay open
through the whole 1080p60 run because a stream is active, and the packer draws 2.0 mW there and 0.9 mW idle. The
power ratios need finer gating of the packer and the rate buffer by stream rate, and gates that close while the link
is idle. That is an RTL change, left for the next pass.

ECO
---

The scripted ECO (``make eco``, ``flow/scripts/eco.tcl``) was run once on this database. It read the final report's
SPEF, fixed the 10 slew misses it saw with 14 buffers, the setup miss with one Vt swap and the hold misses with 278
buffers, and stripped and routed again the 435 nets on changed cells. A first attempt stopped in global route
(GRT-0116) because the ECO session had not set the routing layers and their adjustments; the script now sources the
platform's and the project's settings first. The second attempt's detailed route started from 1,993 violations, stood
at 1,436 after 50 minutes in its second iteration, and was stopped to free the machine for sign-off. The sign-off
above is therefore of the database without the ECO. The ECO's route touches far more than its nets: the next attempt
should keep unchanged wires and give the router only the changed nets.

Not done in this pass
---------------------

- The clock-slew and port-skew misses need the synthesized clock gates in the rate buffer sized up and the ``tx_*``
  port registers balanced in the tree; neither was tried.
- Deciding each bank's ``ce`` a cycle early, proposed in the trial to take the write data out of the hold squeeze,
  was not made, and 18 bank inputs still miss hold at FF.

Sign-off with the next command release
--------------------------------------

Run ``s1`` ran the whole sign-off again on the same database with ``signoff`` 1.6d, which adds the ``frozen``,
``antenna``, ``rebuilt``, ``levels`` and ``faults`` checks and draws other random starts for the gate-level
simulation. It gave the same slack, clock and electrical figures as ``base-4``, the new checks had nothing to judge,
and ``gatesim`` failed one item::

    fail synth/test=ready_slip: fails from seed3: BENCH FAIL (1 errors), after: error: 42090 ns east: line period of
    segment 4 is off by 43996 ppm

In that start the bench held ``tx_ready`` low for 1,138 cycles inside a five-line video segment, and the bench still
judged that segment's line period. The bench now leaves a frame overlapped by a long ready hold out of the
line-period check (``bench.rst``). With that bench, run ``gatesim-1`` passed all 24 items on the same netlists.
