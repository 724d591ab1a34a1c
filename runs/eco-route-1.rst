ECO route stopped by a kept wire cut inside its pin
===================================================

The release build of commit 8e5eee9 (run ``full-10``, a clean clone at 12 threads) stopped in the detailed route of
its first ECO round, in the router's second pass::

    [INFO DRT-0199]   Number of violations = 1320.
    [INFO DRT-0195] Start 1st optimization iteration.
    [INFO DRT-0199]   Number of violations = 80.
    [INFO DRT-0195] Start 2nd optimization iteration.
    [ERROR DRT-1231] Pin u_timing_regen/msa_hwidth_copy_q\[4\]$_DFFE_PP_/SE does not have access point
    Error: eco_route.tcl, 19 DRT-1231

Run ``eco-route-1`` took that round's ``5_4_eco_placed.odb`` and ``5_4_eco_in.sdc`` from the build into a flow
variant of its own and ran ``flow/scripts/eco_route.tcl`` on them at 4 threads. As committed, the script stopped
exactly as in the build, with the same violation counts and the same pin, after 16 min 48 s. The 12-thread route was
therefore not tried.

Cause
-----

The database shows nothing that the ECO moved or changed at that cell. The flop and the 144 cells within 2 um of it
kept their places and masters, apart from two new hold buffers in the rows above, and the net on ``SE`` (``net5104``,
22 pins) is not among the 287 nets whose wires ``eco.tcl`` took out. The pin is an M2 bar from x = 167.719 to 168.737
um with M1 at both ends, and its preferred access point, in the main route and in this one, is on M1 at x = 167.733
um. The kept wire joins the bar's other end on M2, in two pieces that both start without extension::

    M2  168.705 -> 168.720
    M2  168.720 -> 168.957, then VIA23 up

The main route ended a worker's box at x = 168.720 um, a gcell line (gcell 296 of 0.570 um), and cut the wire there,
inside the pin. When a pass of the ECO's route puts a box edge on that line, the box to the right holds the cut end,
takes the pin into its net through it, and finds none of the pin's access points inside the box. The router then
stops with DRT-1231 instead of dropping the pin. In this route that happened in the second pass. Every pin had access
points after pin access (``#stdCellPinNoAp = 0``), so the pin-access check cannot find such a pin beforehand.

The database holds 28 wire ends without extension on gcell lines, and 26 nets have one on a pin of their own: 18 on
SRAM pins and 8 on standard-cell pins (four ``SE``, two ``D``, one ``SI`` and one ``A``).

Fix
---

``flow/scripts/kept_wire_cuts.tcl``, sourced by both ECO rounds just before their detailed route, reads every kept
wire, lists its ends without extension that lie on a gcell line, and takes out the wire of each net that has such an
end within the bounding box of one of its own pins. The net keeps its guides and is routed again. The check takes
4 s. It replaces no stop: a route that still ends on DRT-1231 fails as before.

Trial
-----

``eco_route.tcl`` with the fix, on the same database at 4 threads, took out 26 nets and routed to zero violations
(``5_4_eco_drc.rpt`` is empty)::

    [INFO FLW-0980] Wires removed from 26 nets cut inside a pin of their own
      ...
      u_timing_regen/msa_hwidth_copy_q\[4\]$_DFFE_PP_/SE
      ...
    [INFO FLW-0984] ECO detailed route took 874 s

.. list-table::
   :header-rows: 1

   * - Pass
     - As committed
     - With the fix
   * - pin access
     - 5 min 16 s
     - 4 min 16 s
   * - 0
     - 1,320
     - 1,379 (4 min 52 s)
   * - 1
     - 80
     - 79 (4 min 37 s)
   * - 2
     - stopped at 70% (39), DRT-1231
     - 29 (15 s)
   * - 3
     -
     - 3 (13 s)
   * - 4
     -
     - 0 (2 s)
   * - detailed route
     - stopped, session 16 min 48 s
     - 874 s, session 15 min 3 s

The script's own timing line reads placement estimates for every net::

    Slack after the ECO, new wires estimated
    worst slack max -82.5
    tns max -609.2
    worst slack min -43.4

The main run's routed database gives the same worst setup and hold on that basis (TNS -790.2 ps), so these figures
show the estimate, not the ECO. With the flow's own extraction of each database (``extract_parasitics``, SPEF written
and read back, then the constraints read again as ``eco.tcl`` does), timed at SS and FF:

.. list-table::
   :header-rows: 1

   * - Database
     - Setup (TNS)
     - Hold
   * - main run (``5_4_eco_in.odb``)
     - -21.2 ps (-185.5 ps)
     - -22.9 ps
   * - first ECO round, routed with the fix
     - -12.8 ps (-42.7 ps)
     - -19.7 ps

The first row equals the reading of sign-off's extraction with which the ECO started in this build (``FLW-0986``),
so the method holds. The rest of the first
round's result is left to the second round. Both of its worst paths run through ``u_rate_buffer/rd_half``, whose clock
pin was on the list of slow clock pins and received a slew buffer from the round, 43 ps of extra clock delay at SS.
None of the 26 nets lies on those paths.

The routed result holds 18 nets cut so again, left by this route's own last passes. The second round would take them
out before its route.

Not run
-------

The first round's fill and final report, sign-off's extraction and timing of the result (``mid-eco``), the second
round, the GDS and the whole sign-off were not run. The second round now sources the same check, and that was not
run either. Whether the DRT-1231 stops of run ``eco-4`` had this cause was not checked.
