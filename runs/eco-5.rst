Second ECO round routed with the clock tree's non-default rules taken off
=========================================================================

Run ``eco-5`` is the second ECO round of ``full-4`` run again on the same build (``full-4``'s main run, first round
and ``mid-eco`` extraction, kept in ``build/``), with one change in ``flow/scripts/eco_incremental.tcl``: the clock
tree's non-default rule (double spacing) is taken off every net for the detailed route and put back after it. It ran
as ``make .../eco/5_route.odb ECO_SECOND_ROUND=1`` on twelve threads with the machine otherwise idle, and ``make
signoff`` then went on from its routed database.

Why the rules come off
----------------------

The router reads a kept wire as drawn and checks it against its net's rule. In ``eco-4`` the report after pass 1 put
775 of the M1 and M2 spacing violations between a signal net and a rail, 420 of them on ``clknet_*`` nets, whose wires
the router itself had drawn under that rule and passed in the first round. ``ndr-1`` saw no violation through 80% of
pass 0 with the rules cleared on the unchanged routed database. ``full-4``'s second round, which kept the rules, left
1,150 violations after pass 0 (938 of them M1 and M2 spacing), and each of its passes visited the whole die for 33
minutes.

The round takes the wires out only of nets whose pins changed or moved; none of the 333 nets with a rule is among
them (the script warns with ``FLW-0976`` if one is), so every wire drawn under a rule stays as drawn, and the rules
are put back on the database before it is written.

What the round did
------------------

The repair was ``full-4``'s second round again, to the cell (from ``5_4_eco.log``)::

    [INFO FLW-0966] Before the second round: worst setup 6.6 ps, worst hold -7.9 ps, 8 slew and 0 load violations
    [INFO FLW-0968] Repair added 29 cells, removed 0, resized 0 and swapped the Vt of 1
    max displacement            2.7 u
    [INFO FLW-0970] Wires removed from 29 of 58 changed nets; every other wire stays
    [INFO FLW-0977] Non-default rule taken off 333 nets for the detailed route
    Slack after repair, new and changed nets estimated: setup +13.7 ps, hold +10.0 ps

The detailed route, pass by pass (12 threads)::

    pass 0   188 violations   10 min 58 s   peak 22.1 GB   (no M1 or M2 spacing; 72 shorts, 63 rechecks)
    pass 1    11              10 min 41 s   peak 22.6 GB
    pass 2    12                      24 s
    pass 3     0                       6 s
    [INFO FLW-0971] Second-round detailed route took 1577 s

Against ``full-4``'s second round with the rules kept: 188 violations after pass 0 for 1,150, and 11 min for 33 min
for the pass. Passes 0 and 1 still visit the whole die, since the router treats the first three passes as
incremental and leaves the kept wires in place; the few violations between new and kept wires are mended in passes 2
and 3, which rip up only near a violation. The round took 30 min 19 s from its copy of the input database to its
routed database, against 2 h 4 min for the first round's route, which draws every signal net again.

The flow's final report on the result (its own extraction) gives setup +13.69 ps and TNS 0 (first round: +6.65 ps).

Sign-off
--------

``make signoff``, with the second round made its default (``ECO_SECOND_ROUND ?= 1``) and the round's routed database
in place, ran the final report and GDS of the ``eco`` variant and then the whole sign-off beside the own checks. The
whole sign-off (1,816 s) ended SIGNOFF FAIL, 28 checks passed, and failed only ``slack`` and ``electrical``, each
with::

    fail pending/hold/*: nothing fails under the pending row pcon:slack:hold/*: remove the row
    fail pending/slew/*: nothing fails under the pending row pcon:electrical:slew/*: remove the row

``record`` passed (the figures lie within 2% of ``runs/signoff.csv``). The two rows were removed from
``signoff/pending``; ``signoff run --only slack,electrical`` (run ``se-eco5``) then passed both, and a second whole
sign-off (run ``eco5-full``, 2,736 s at low priority beside a detailed route) gave::

    SIGNOFF PASS pcon: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its figures against ``full-3``'s ECO database (``full-4``'s ``mid-eco`` read the same):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-3`` ECO (first round only)
     - ``eco5-full``
   * - setup, worst (SS, ``func``)
     - +6.6 ps
     - +13.691 ps
   * - hold, worst (FF)
     - -7.9 ps at ``u_rate_buffer/fill_level[4]/SI``
     - +9.855 ps
   * - data pins over 320 ps at FF
     - 8 (worst 329 ps)
     - none
   * - placed cells
     - 39,939
     - 39,968
   * - cell area
     - 5,920 um2
     - 5,923 um2
   * - router violations, DRC violations
     - 0, 0
     - 0, 0

Sign-off's own IR drop at full load is 0.913% (5.751 mV). The own checks of the same ``make signoff`` on this
database: the SLVT share (0.4%), utilization (51.8%, 1.800 to 1), IR drop of the three workloads (full load VDD 1.04%, VSS 1.12%; 1080p60 1.00%, 1.10%; idle 0.45%, 0.47%), the
scan shift simulation on the final netlist, the four-state check and the hand-off views passed; the power ratios
missed as before (1080p60 64.7%, idle 28.4% of 9.643 mW), so ``own-reports`` failed on them alone.

What it decided
---------------

The second round is part of ``make signoff`` again (``ECO_SECOND_ROUND ?= 1`` in ``flow/flow.mk``); with
``ECO_SECOND_ROUND=0`` the first round's routed database passes to the final stage unchanged.

Not done
--------

- The first round still draws every signal net again (2 h 4 min); this run did not change it.
- The new nets of this round are drawn without the rules' double spacing to the kept clock wires, though none of
  them carries a rule itself. Whether a new wire runs closer to a clock wire than the rule's spacing was not
  measured; sign-off holds the rule's nets to the LEF's spacing only, as its ``routing`` check notes.
