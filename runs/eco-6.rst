First ECO round keeps the unchanged wires
=========================================

Run ``eco-6`` makes the ECO's first round incremental as well: ``flow/scripts/eco.tcl`` takes out only the wires of
nets whose pins changed or moved, as the second round does, and ``flow/scripts/eco_route.tcl`` takes the clock tree's
non-default rules off the nets with kept wires for the detailed route and puts them back after it (the cause is in
``eco-5.rst``). Until this run the first round took out every signal net's wires and drew the whole layout again from
the kept global routes (7,454 s of detailed route in ``full-4``).

It ran first as a trial (flow variant ``eco1k``, the scripts outside the repository, 12 threads, beside a whole
sign-off at low priority) on ``full-4``'s main run and ``pre-eco`` extraction, kept in ``build/``. Once its route
reached zero violations, the scripts were put into ``flow/scripts/`` with only their comments changed, and ``make
signoff`` ran the first round again in the ``eco1`` variant, then ``mid-eco``, the second round, the final report and
GDS, and the whole sign-off with the own checks. Two comments of ``eco.tcl`` and ``eco_incremental.tcl`` were
corrected after the run; their file dates were kept, so that make, which compares dates, does not redo the ECO for
a change of comments.

The first round
---------------

The repair is ``full-4``'s first round to the cell, since nothing before the strip changed (``5_4_eco.log``)::

    [INFO FLW-0986] Before the ECO: worst setup 2.4 ps, worst hold -6.5 ps, 0 slew and 0 load violations
    [INFO FLW-0992] Clock buffers added for slew: 6, driving 11 register clock pins
    [INFO FLW-0983] Repair added 275 cells, resized 1 and swapped the Vt of 2
    [INFO FLW-0982] Wires removed from 263 of 538 changed nets; every other wire stays
    [INFO FLW-0977] Non-default rule taken off 333 nets with kept wires for the detailed route

No net with a rule lost its wires: the six clock buffers split leaf nets of the tree, which carry no rule.

The detailed route, pass by pass (12 threads; the trial's times, beside a sign-off, in brackets)::

    pass 0   926 violations   10 min 44 s  (14 min 0 s)   peak 20.9 GB
    pass 1    64              11 min 21 s  (14 min 8 s)
    pass 2    34                      45 s  (50 s)
    pass 3     1                  1 min 13 s  (1 min 31 s)
    pass 4     1                       0 s
    pass 5     0                      37 s  (40 s)
    [INFO FLW-0984] ECO detailed route took 1750 s   (trial: 2183 s)

The trial and the ``make signoff`` run left the same counts after every pass, and their routed databases
(``5_route.odb``) are equal byte for byte. Against ``full-4``'s first round, which drew every net again::

    full-4 eco1   12,360 / 1,545 / 975 / 24 / 4 / 4 / 0 violations   7,454 s
    eco-6            926 /    64 /  34 /  1 / 1 / 0     violations   1,750 s

Pass 0 has 926 violations, not the M1 and M2 spacing flood of the earlier kept-wire routes: no M1 violation, and on
M2 139 shorts, 105 end-of-line keep-outs and 25 spacing, where the new cells' nets meet the kept wires.

The first round took 34 min 11 s from its copy of the main run's database to its routed database (``full-4``: 2 h 9
min). Its final report and extraction took 6 min 34 s.

Sign-off's timing of the first round (``mid-eco``) and the second round
-------------------------------------------------------------------------

``mid-eco`` read setup +11.2 ps and hold -6.8 ps at FF, at the one endpoint that ``full-4``'s first round also left
(``u_rate_buffer/fill_level[4]/SI`` from ``u_rate_buffer/wr_data_q[27]/QN``, -7.9 ps there), in ``func`` and
``shift``, and no slew or load violation: the eight data pins over 320 ps at FF that the full reroute left on a
``u_cdc_fifo`` net are not there, since that net keeps its main-run wire. The first round's repair had read hold
+10.0 ps on its estimates in both runs; why this one endpoint comes back to about -7 ps once routed, with every
wire drawn again or with most of them kept, was not traced.

The second round (``5_4_eco.log``)::

    [INFO FLW-0966] Before the second round: worst setup 11.2 ps, worst hold -6.8 ps, 0 slew and 0 load violations
    [INFO FLW-0968] Repair added 9 cells, removed 0, resized 0 and swapped the Vt of 0
    [INFO FLW-0970] Wires removed from 9 of 18 changed nets; every other wire stays
    [INFO FLW-0977] Non-default rule taken off 333 nets for the detailed route
    Slack after repair, new and changed nets estimated: setup +11.2 ps, hold +10.0 ps

    pass 0    57 violations   10 min 56 s   peak 22.3 GB
    pass 1     9              10 min 23 s   peak 23.1 GB
    pass 2     9                      12 s
    pass 3     0                       9 s
    [INFO FLW-0971] Second-round detailed route took 1589 s

The round took 30 min 5 s. The whole ECO, from the main run's routed database to the second round's, took 1 h 14
min, against about 2 h 48 min in ``full-4`` with a second round that routes (2 h 9 min, 10 min and 30 min).

Sign-off
--------

The whole sign-off of that ``make signoff`` (1,825 s, beside the own checks) ended SIGNOFF FAIL with 29 checks
passed and only ``record`` failed::

    fail hold_slack_ns: 0.009962, recorded as -0.007913 (within 0.0178)

Setup +11.156 ps at SS and hold +9.962 ps at FF in ``func`` and ``shift``, 0 DRC violations, 39,948 placed logic
cells, 5,921 um2 of cells, 14.145 mW at full load and sign-off's IR drop 0.910%. The hold figure moved by 17.9 ps from
the recorded -7.9 ps, just over 2% of the period, so ``signoff run --only slack --record`` (run ``record-eco6``)
wrote the slack figures of this database to ``runs/signoff.csv`` (setup +11.156 ps, hold +9.962 ps).

The own checks of the same run: SLVT share 0.4% of 39,948 cells, utilization 51.8% (1.800 to 1), the IR drop of the
three workloads within 3% (``handoff-1.rst``), the scan shift simulation and the four-state check passed; the power
ratios missed as before (64.7% and 28.4%), so ``own-reports`` failed on them alone.


With the slack figures renewed, a whole sign-off (run ``eco6-full``, about 44 min at low priority beside a release run
and the hand-off views) and a release run (``release-1``, ``signoff run --release``, beside it) on the same database
both ended::

    SIGNOFF PASS pcon: 30 passed; not applicable: frozen, antenna, rebuilt, levels

with the figures above (setup +11.156 ps, hold +9.962 ps) and ``record`` passed (20 of 20 items).

Not done
--------

- The rebuild of this commit from an empty ``build/`` in one ``make signoff`` has not been run; the main run under
  this ECO is ``full-4``'s.
- The new nets are drawn without the rules' double spacing to kept clock wires, though none of them carries a rule
  itself (see ``eco-5.rst``).
- ``eco.tcl`` now repeats ``eco_incremental.tcl``'s record of each net's pins and its choice of the nets to strip
  (``duplicates`` finds the shared lines). A shared script was not made in this run, since it would change both
  rounds' scripts after their run.
