Fourth full pass: a clean rebuild with the two-round ECO
=======================================================

Run ``full-4`` is a rebuild of commit ac7c09e in a checkout with an empty ``build/``, on a machine that had no
results of earlier runs: ``make gds`` on twelve threads with the machine otherwise idle but for a CI run during
synthesis and placement and, from the global route on, a trial flow at low priority on four and three threads
(``dont-use-1`` below). ``make signoff`` then went on from the routed database: sign-off's timing of the main run
(``pre-eco``), the first ECO round, sign-off's timing of its result (``mid-eco``) and the second round, whose detailed
route was stopped in its second pass (below).

Commit ac7c09e changes, against ``full-3``'s commits, only the ECO stage, the make targets after GDS and documents, so
the main run is ``full-3``'s main run built again. It is the first rebuild that runs the ECO in two rounds.

The main run
------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures, against ``full-3``
   * - synthesis
     - 2 min 26 s
     - 31,941 cells in the hierarchy report, as before
   * - floorplan, macros, taps, grid
     - 2 min 9 s
     -
   * - global placement (two runs, with the scan chains stitched between)
     - 7 min 1 s
     -
   * - resizing and detailed placement
     - 4 min 5 s
     - setup -0.93 ps, TNS -1.39 ps: the same
   * - clock tree with the hooks, repair
     - 9 min 4 s
     - before repair setup -181.55 ps; after it setup -0.09 ps, hold +9.64 ps, 6,206 hold buffers: the same
   * - global route and repair
     - 15 min 56 s
     - 375 hold buffers, setup -11.55 ps on estimates: the same
   * - detailed route
     - 1 h 57 min (7,044 s)
     - 0 violations after seven passes (below)

The main run took 9,856 s (2 h 44 min) from synthesis to GDS (``full-3``: 3 h 20 min, with a CI run beside its first
two route passes).

Stage times are the flow's elapsed seconds per step. Detailed route, pass by pass (12 threads, from ``5_2_route.log``)::

    pass 0   12,425 violations   28 min 46 s   peak 19.7 GB
    pass 1    1,528              35 min 21 s   peak 22.5 GB
    pass 2      906              24 min 26 s
    pass 3        8              13 min 22 s
    pass 4        6                       46 s
    pass 5        6                       21 s
    pass 6        0               9 min 44 s

The first three passes left the same counts as ``full-3``'s (12,425, 1,528 and 906).

Sign-off's timing of the routed main run (``pre-eco``)
------------------------------------------------------

``signoff run signoff/pcon.toml -D stage=base --only parasitics,slack`` (155 s) read the same figures as on ``full-3``::

    PASS  parasitics   3 of 3 items passed, 155 s
    OPEN  slack        40 of 42 items passed, 156 s
            fail hold/func/FF: -0.006523 ns (at least 0), u_rate_buffer/wr_data_q[106]$_DFFE_PP_/QN to
            u_rate_buffer/gen_bank[0].u_bank/u_macro/wd_in[106]; 15 of 15109 endpoints miss, by 0.04688 ns in all
            fail hold/shift/FF: (the same 15 endpoints)
    figures: period_ns=0.889 setup_slack_ns=0.002381 hold_slack_ns=-0.006523

So the rebuild from committed files alone repeats the main run to its sign-off figures.

The first ECO round
-------------------

The first round (variant ``eco1``: ``eco_clock_slew.tcl``, ``eco.tcl``, ``eco_route.tcl``) read sign-off's figures
and repaired as ``full-3``'s last ECO did, to the cell::

    [INFO FLW-0991] 11 register clock pins over 54 ps at TT, worst 95.6 ps
    [INFO FLW-0986] Before the ECO: worst setup 2.4 ps, worst hold -6.5 ps, 0 slew and 0 load violations
    [INFO FLW-0992] Clock buffers added for slew: 6, driving 11 register clock pins
    [INFO RSZ-0038] Inserted 21 buffers in 18 nets.
    [INFO RSZ-0094] Found 9 endpoints with setup violations.
    Slack after repair, new nets without wires: setup +10.8 ps, hold +10.0 ps
    [INFO FLW-0983] Repair added 275 cells, resized 1 and swapped the Vt of 2
    [INFO FLW-0982] Wires removed from all 40817 routed signal nets; their global routes stay as guides

Its detailed route (12 threads) drew every signal net again in 7,454 s::

    pass 0   12,360 violations   33 min 0 s
    pass 1    1,545              42 min 25 s
    pass 2      975              25 min 58 s
    pass 3       24              15 min 55 s
    pass 4        4               2 min 0 s
    pass 5        4                       0 s
    pass 6        0               1 min 2 s

Passes 0 and 1 ran beside ``dont-use-1``'s route on three threads.

Sign-off's timing of the first round's database (``mid-eco``)
--------------------------------------------------------------

``signoff run signoff/pcon.toml -D stage=eco1 --only parasitics,slack`` (155 s) gave ``full-3``'s ECO figures
again: setup +6.649 ps, and one hold miss at FF in both modes, -7.913 ps at ``u_rate_buffer/fill_level[4]/SI`` from
``u_rate_buffer/wr_data_q[27]/QN`` (1 of 15,109 endpoints in ``func``). ``slack`` alone does not judge slew.

The second ECO round
--------------------

The second round (variant ``eco``, ``eco_incremental.tcl``) read that extraction, with the placement estimates under
it, and repaired what was left, as ``eco2-trial`` (below) had on ``full-3``'s database::

    [INFO FLW-0966] Before the second round: worst setup 6.6 ps, worst hold -7.9 ps, 8 slew and 0 load violations
    [INFO RSZ-0038] Inserted 3 buffers in 3 nets.
    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0046] Found 28 endpoints with hold violations.
    Slack after repair, new and changed nets estimated: setup +13.7 ps, hold +10.0 ps
    [INFO FLW-0968] Repair added 29 cells, removed 0, resized 0 and swapped the Vt of 1
    max displacement            2.7 u
    [INFO FLW-0970] Wires removed from 29 of 58 changed nets; every other wire stays

Legalisation moved no cell but the new ones (no ``FLW-0969``), so the 29 nets without wires are the new cells' nets
and the other 29 are the nets they were put on.

The second round's detailed route (12 threads) keeps every other wire. Its first pass took 32 min 43 s (peak 23.3
GB) and left 1,150 violations, not the none that the trials had seen at 10% of that pass::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0      5      0      5      0      2      0
    EOL                  0      1      0      3      0      2      0      0      0      1
    Metal Spacing      381    557      0      8      0      5      0      0      0      1
    Recheck              0     37      0     27      0     10      0      2      0      0
    Short                0     27      2     19      0     11      2      4      0      8
    eolKeepOut           0      3      0     12      0     12      0      0      0      3

None had appeared by 20% of the pass; 425 were counted at 30%, 946 at 80%. The 938 M1 and M2 spacing violations are
the mix that stopped ``full-3``'s first ECO route and ``eco-4`` (about 360 on M1 and 510 on M2 through their first
two passes), there with 275 changed cells and here with 29, so they do not scale with the change. ``ndr-1`` saw no
violation through 80% of its pass with the non-default rules cleared, but looked at only 10% with them kept, as
here: the kept wires of the non-default-rule nets are the first suspect, and the report of the pass (written only at
the end of the route) is needed to place the violations. The route was in its second pass when the run was stopped,
so this rebuild has no second-round database, no whole sign-off and no release.
After this run, commit 485c14c made the second round run only with ``ECO_SECOND_ROUND=1``, so that ``make signoff``
again signs off the first round's routed database.

Trials that shaped the second round
-----------------------------------

Two trials ran on ``full-3``'s databases before this rebuild, on the machine that was then replaced; their logs went
with it, and the figures below are those read from the logs while the runs went on. Neither ran to its end.

- ``ndr-1``: the unchanged routed ECO database of ``full-3`` routed again in detail with every wire kept (six
  threads, about 19 GB), once with the 333 non-default-rule nets cleared to default rules and once with them kept.
  Cleared: no violation through 80% of pass 0, after 15 min 44 s. Kept: no violation at 10% of pass 0, after 5 min 34
  s, three times slower. Kept wires alone leave no violation, so a round that strips only changed nets can keep the
  rules; both were stopped.
- ``eco2-trial``: ``eco_incremental.tcl`` on ``full-3``'s routed ECO database, with sign-off's extraction of that
  database (eight threads). It read sign-off's figures exactly (setup +6.6 ps, hold -7.9 ps, eight slew pins), and
  added 29 cells in all, slew and hold buffers, swapped one Vt and removed or resized none; setup +13.7 ps and hold
  +10.0 ps on its estimates after repair. Legalisation displaced cells by 2.7 um at most, wires came out of 29 of the
  58 changed nets (the other 29 were new), and pass 0 of the detailed route had reached 10% with no violation after 4
  min 33 s (11 GB) when the machine stopped. Its first version had stopped at once with ``EST-0104`` because the
  placement estimates came before the fill was taken out and the incremental global route began; the script now
  estimates after both.
