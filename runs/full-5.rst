Fifth full pass: one make signoff from an empty build
=====================================================

Run ``full-5`` is ``make signoff FLOW_CORES=12`` in a clean clone of commit 61ad190 whose ``build/`` was an empty
folder, started at 22:05:49 and otherwise alone on the machine but for the two single-thread probes of
``eco-probe-1`` during synthesis and placement. It is the first run that takes the whole chain of the current
scripts from nothing to a signed-off database in one command: the main run to GDS, sign-off's timing of it
(``pre-eco``), the first ECO round, sign-off's timing of its result (``mid-eco``), the second round, the final report
and GDS, and then, in ``signoff-all``, the whole sign-off, the own reports, the scan shift simulation on the final
netlist, the four-state check and the hand-off views.

Commit 61ad190 changes, against the commits of ``full-4``'s main run and ``eco-6``'s ECO, only comments and
documents, so this run builds the database of ``eco-6`` again, now without any earlier result.

The chain
---------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Figures, against ``full-4`` and ``eco-6``
   * - synthesis
     - 2 min 28 s
     - 31,930 cells in the netlist sign-off reads (``synth_cells``)
   * - floorplan, macros, taps, grid
     - 2 min 18 s
     -
   * - global placement (two runs, with the scan chains stitched between)
     - 7 min 40 s
     -
   * - resizing and detailed placement
     - 4 min 34 s
     -
   * - clock tree with the hooks, repair
     - 9 min 17 s
     -
   * - global route and repair
     - 15 min 2 s
     -
   * - detailed route
     - 1 h 56 min 35 s
     - 0 violations after seven passes, the same count after every pass
   * - fill, final report, GDS of the main run
     - 6 min 33 s
     - main run done at 00:50:54, 2 h 45 min from the start (``full-4``: 2 h 44 min)
   * - ``pre-eco`` (sign-off's extraction and slack of the main run)
     - 3 min 2 s
     - setup +2.381 ps, hold -6.523 ps at FF: the same
   * - first ECO round, to its routed database
     - 32 min 11 s
     - 275 cells added; route 926 / 64 / 34 / 1 / 1 / 0 violations in 1,625 s (``eco-6``: the same counts, 1,750 s)
   * - first round's fill and final report
     - 6 min 24 s
     -
   * - ``mid-eco``
     - 2 min 43 s
     - setup +11.163 ps, hold -6.804 ps at ``u_rate_buffer/fill_level[4]/SI`` (cause in ``eco-probe-1.rst``): the same
   * - second ECO round, to its routed database
     - 28 min 41 s
     - 9 cells added; route 57 / 9 / 9 / 0 violations in 1,524 s (``eco-6``: the same counts, 1,589 s)
   * - second round's fill, final report and GDS
     - 5 min 56 s
     - GDS of the signed database at 02:09:51, 4 h 4 min from the start

Stage times are the flow's elapsed times per step and the times of the logs' last lines. Every log of the main run
and of both ECO rounds equals its counterpart of ``full-4`` and ``eco-6`` line for line once elapsed times, memory
figures and the checkout's path are taken out, and the final DEF of the signed database equals ``eco-6``'s but for
its header comments. The ``.odb`` and GDS files differ in their bytes (database paths and the GDS time stamp).

The detailed routes, pass by pass (12 threads)::

    main run      12,425 / 1,528 / 906 / 8 / 6 / 6 / 0   23 min 20 s, 38 min 11 s, 25 min 38 s, 13 min 56 s, 51 s, 23 s, 9 min 32 s
    first round      926 /    64 /  34 / 1 / 1 / 0       10 min 15 s, 9 min 45 s, 44 s, 1 min 19 s, 0 s, 35 s
    second round      57 /     9 /   9 / 0               10 min 29 s, 10 min 0 s, 8 s, 7 s

The whole sign-off and the own checks
--------------------------------------

``signoff-all`` runs the whole sign-off beside the own reports, then the scan shift simulation, the four-state
check and the views, and lists each part's result::

    signoff-all: own-reports FAILED in 1501 s
    signoff-all: sign-off passed in 1541 s
    signoff-all: scan-sim-final passed in 228 s
    signoff-all: xcheck passed in 18 s

The whole sign-off (``build/signoff/pcon``)::

    PASS  slack        42 of 42 items passed, 184 s
    PASS  electrical   13 of 13 items passed, 180 s
    PASS  clocks       16 of 16 items passed, 407 s
    PASS  drc          3 of 3 items passed, 858 s
    PASS  lvs          7 of 7 items passed, 359 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pcon: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    figures: setup_slack_ns=0.011156 hold_slack_ns=0.009962 placed_cells=39948 cell_area_um2=5921.06922
             die_area_um2=37198.8288 ir_drop_pct=0.9097

The clone stood in a folder without the locked limits beside it, so the command reported ``lock`` as not applicable
there (``there is no ../shared/lock, so nothing was compared``); the release run below compares them and passes.
The setup and hold figures are ``eco-6``'s to the picosecond.

The own reports on the final database: SLVT 0.4% of 39,948 logic cells (limit 28%), utilization 51.8% with the core
at 1.800 to 1, and static IR at 1.25 times each workload within 3% (full load VDD 1.05%, VSS 1.11%; 1080p60 1.00%,
1.10%; idle 0.45%, 0.47%), each with its self-test rejecting its bad case. The power report fails, as on ``eco-6``::

    workload   window ns   seq mW  comb mW clock mW  cells mW  macro mW  total mW  of full  limit
    full load       7501    2.607    3.297    3.740     9.644     4.348    13.992   100.0%      -
    1080p60        14815    1.584    1.513    3.140     6.237     1.801     8.038    64.7%    40%
    idle           16000    0.774    0.668    1.298     2.741     1.418     4.159    28.4%    15%
      FAIL 1080p60 standard-cell power is 64.7% of full load, over 40%
      FAIL idle standard-cell power is 28.4% of full load, over 15%

The scan shift simulation shifted through the 20 core chains (195 and 196 flops) and the 8 link chains (375 and 376)
of the final netlist and passed, and rejected its copy with broken chains; the four-state check passed in both
release orders.

The hand-off views, built last from the signed database, passed in 1,623 s: the LEF check found every reserved M7
stripe open (and its self-test a drawn shape), each mode's stand-alone SDC read cleanly in a fresh session and agreed
with the source constraints on 114 figures within 0.01 ps (each self-test rejected its copy with an exception
dropped), and the port models were timed against flat timing at SS and FF (largest difference 68.1 ps, an output
hold at ``tx_valid``, as ``views-1.rst`` explains for the models). The SS and FF Liberty, the LEF and the netlist equal
``eco-6``'s byte for byte, and ``make views-tables`` printed every table of the integration notes unchanged.

``make signoff`` ended at 03:06:01, 5 h 0 min after its start, with ``signoff-all: a part failed`` and a non-zero
exit, since the own power report fails; every other part passed.

The release run and release 1.0
-------------------------------

``signoff run signoff/pcon.toml --release --out build/signoff/release-2`` ran from 02:43 to 03:13 in a checkout of
commit ca4b90d (which adds only the ``eco-probe-1`` record, its probe and a report script to 61ad190) standing beside
the locked limits, with ``build/`` linked to this run's build::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        42 of 42 items passed, 195 s
    PASS  drc          3 of 3 items passed, 912 s
    PASS  rtl          7 of 7 items passed, 1594 s
    SIGNOFF PASS pcon: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: setup_slack_ns=0.011156 hold_slack_ns=0.009962; report.json: "release": true

Release 1.0 is the git tag ``release-1.0`` on the commit that adds this record (402174a). Its sources are those of 61ad190
(``git diff 61ad190 release-1.0`` touches only ``README.md``, ``doc/integration.rst``, ``runs/`` and the unused
``scripts/ndr_spacing_report.py``), so this run's database, views and reports are the release's. The sign-off command
passes it; it is not signed off against the whole of the requirements, since two of their targets, the idle and
1080p60 power ratios, are missed and stay in ``signoff/pending`` with their best figures and cause.
