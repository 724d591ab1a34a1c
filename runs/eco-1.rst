Routed ECO and the detailed-route runtime
=========================================

Run ``eco-1`` took copies of run ``full-1``'s global-route and routed databases (``5_1_grt.odb``, ``5_route.odb``
and ``6_final.spef`` of commit 52d2e04) and looked at two things: why the main run's detailed route takes two hours,
and why the first scripted ECO restarted its route from 1,993 violations. Everything ran outside the main run's
folders, on at most six threads and 16 GB, with ``OR_SEED`` 42. That cap matters below: a whole-die detailed route
had reached 15 GB at half of its first pass on five threads, and took 23 GB on twelve, so the die was measured in
strips and windows and no whole-die route was finished here.

How the main run's detailed route spends its time
-------------------------------------------------

The router's log (``5_2_route.log`` of ``full-1``, 12 threads) gives each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - Kind
     - Violations after
     - Time
   * - pin access, track assignment
     -
     -
     - 4.4 min
   * - 0
     - every net ripped up and routed
     - 13,157
     - 27.9 min
   * - 1
     - every net ripped up and routed
     - 1,494
     - 46.4 min
   * - 2
     - every net ripped up and routed
     - 1,004
     - 24.0 min
   * - 3
     - only around violations
     - 18
     - 12.4 min
   * - 4 to 6
     - only around violations
     - 0
     - 4.3 min

The router's schedule rips up and routes every net in every tile of the die in passes 0 to 2, and later passes work
only on tiles with violations. It stops early only when a pass leaves no violation at all, so a first pass that
leaves any costs two more whole passes, here 70 of the 115 minutes. Pass 1, which starts from the 13,157
violations, took 46 minutes against 28 for pass 0.

A whole pass costs the same whatever is routed in it. The first ECO's pass 0 routed 435 nets and kept the other
43,000, and took 30.4 minutes and 5.4 CPU hours against 27.9 minutes and 5.1 CPU hours for routing all of them::

    full-1 pass 0:  [INFO DRT-0267] cpu time = 05:06:20, elapsed time = 00:27:52, memory = 17787.28 (MB), peak = 20614.14 (MB)
    ECO pass 0:     [INFO DRT-0267] cpu time = 05:22:26, elapsed time = 00:30:25, memory = 19919.63 (MB), peak = 22802.05 (MB)

The time therefore goes into setting up and checking the router's 2,400 tiles of 4 um, which grows with the die and
its shapes, and not into routing.

Threads help little past eight. The trial (``route-trial-1.rst``, without the scan chains) took 28 minutes and 18.7 GB
for pass 0 on eight threads, and ``full-1`` took 27.9 minutes and 20.6 GB on twelve. On five threads the same pass had
reached 50% after 28 minutes with 15.0 GB when it was stopped, and the tiles it had finished by 30% held the same
2,570 violations as ``full-1``'s at 30%, so the pass does not depend on the thread count.

Where the first pass leaves its violations
------------------------------------------

The main run kept no report of pass 0, and a whole-die pass 0 does not fit in 16 GB (stopped at 50% with 15.0 GB on
five threads), so the die was cut into three strips at the 4 um gaps between bank pairs (x 0 to 87.6 um, 87.6 to
182.4 um and 182.4 to 257.04 um), with all cells, supply shapes and obstructions outside a strip removed. Each strip
was routed globally with the flow's settings and then through pass 0 of detailed route, which wrote its report
(``set_debug_level DRT report 1``). The strips lost the 231 cells across their edges and the parts of nets outside
them, so they add up to 11,234 violations against the 13,157 of the whole die, with the same mix:

.. list-table::
   :header-rows: 1

   * - Strip
     - Violations after pass 0
     - Pass 0 (threads)
   * - x 0 to 87.6 um
     - 4,609
     - 29.7 min (4)
   * - x 87.6 to 182.4 um
     - 4,230
     - 41.4 min (3)
   * - x 182.4 to 257.04 um
     - 2,395
     - 29.3 min (2)

``flow/scripts/drc_map.py`` bins the three reports against the global-route database. By type and layer::

             type  M1    M2  V2    M3   V3    M4   V4   M5  V5  M6  total
        CutSpcTbl   0     0   0     0  154     0  151    0  26   0    331
              EOL   0   472   0    49    0    52    0    6   0   3    582
    Metal Spacing  13   208   0   429    0   272    0   41   0  26    989
          Recheck  18  2495   0  1768    0   633    0   90   0   3   5007
            Short   0   489  11   121    3   280   29   81   2  33   1049
       eolKeepOut   0  2730   0   198    0   303    0   36   0   9   3276
            total  31  6394  11  2565  157  1540  180  254  28  74  11234

Recheck markers, 45% of the count, are the router's note that a tile's result must be checked again next pass; the
real ones are mostly M2 end-of-line keep-out, shorts and spacing where pins are reached. By region, 95.9% lie in the
standard-cell area, 2.1% within 3 um of a macro, 1.2% over macros and 0.8% in the macro channels, so the channels
and the SRAM pins are not the problem. Global route had no overflow and used 27% of M2 and 19% of M3.

Per 10 um bin, top of the die first ('M' is a bin that is mostly macro, '@' is 247 violations)::

    |   ... M M  M M  M M M    |
    |:.  M. M M .. M. M M.MM. .|
    |.   MM.M M  M M..M M MM  .|
    |    M. M M  M M. M M MM   |
    |    M..M M .M M. M M MM   |
    |  . MM.M M  M M  M M MM   |
    |:-==MM M M  M M  M M MM   |
    |#@*=MM M M .M.M  M M MM   |
    |**==MM.M M .M M. M M MM   |
    |.++*=-=-:=-=-=-*--.-==....|
    |.*=**++*:*+=---#=#:##@#:. |
    |.=-@+*=*=#+:. :++*:+-=-:..|
    |.  .: :=:+-::.-+*%:==+-.  |
    |      ...:-.:  M:@=:.-..  |
    |           .:. M:-:.      |

The violations follow the cells: the band under the banks (y 20 to 60 um) and the cluster west of bank 0. The fifteen
worst bins hold 155 to 247 violations each, most of them at 60% to 79% cell density and 15 to 19 signal pins per um2.
The cells take 27% of the core outside the macros (6,280 um2 with taps, of 23,180 um2), but placement packs them into
that band at the target density of 0.62, and the tree and hold repair (8,987 hold buffers) fill it further.

Three things raise the rate of violations above what the pins alone would give:

- Complex AND-OR and OR-AND cells. Counted by the cell under each M1 to M3 violation, per um2 of cell area, the
  whole design has 1.29, and the worst cells have many times that:

  .. list-table::
     :header-rows: 1

     * - Cell
       - Placed
       - Violations
       - Per um2 of cell
     * - AO33x2
       - 73
       - 135
       - 12.7
     * - AO221x1
       - 198
       - 343
       - 11.9
     * - AO32x1
       - 329
       - 328
       - 8.6
     * - OA211x2
       - 1,723
       - 1,047
       - 5.2
     * - AO21x1
       - 2,045
       - 496
       - 2.8
     * - SDFHx1
       - 6,859
       - 3,057
       - 1.2
     * - BUFx2
       - 9,907
       - 353
       - 0.5

  The first four are 4.4% of the cell area and carry 23% of the violations that fall on a cell. In OA211x2, for
  example, inputs A1, B and C are 18 nm M1 stubs on neighbouring 54 nm columns, C only 58 nm tall, so their M2
  landings crowd each other. The scan flops are the largest group only because they are 40% of the cell area.
- The M5 supply straps. 18.5% of the violations lie within 0.1 um of an M5 strap, which covers 9.4% of the die: the
  rails are tied to every strap by V2 to V4 stacks whose M3 and M4 landings take tracks next to the pins. That is
  about 1,000 violations more than an even spread would give.
- Local density. Per 1,000 signal pins, bins under 20% cell density have 48 violations, 20% to 40% have 66, and
  bins over 40% have 77 to 88.

A one-site padding was tried on a window of 40 x 25 um in the cluster west of bank 0 (x 2.2 to 42.0 um, y 55.1 to
80.2 um). The whole global-route database was legalized again with ``set_placement_padding -global -left 1 -right 1``
(average displacement 0.4 um, 11.4 um at most, wire length up 6%), both it and the original were cut to the window,
and each window was routed globally and through pass 0 on one thread:

.. list-table::
   :header-rows: 1

   * - Window
     - Pass 0
     - M2 end-of-line keep-out
     - Time
   * - as placed
     - 897
     - 219
     - 29.6 min
   * - one site of padding
     - 940
     - 180
     - 30.9 min

Padding at legalization alone does not help: it spreads the cells along their rows, but the band stays as dense.

Proposals for the configuration
-------------------------------

None of these was tried in a whole run, and each needs a run to confirm. They are ordered by the evidence above.

1. Keep the complex AND-OR and OR-AND cells out of synthesis: add ``OA211x2_ASAP7_75t_*``, ``AO32x1_ASAP7_75t_*``,
   ``AO221x1_ASAP7_75t_*`` and ``AO33x2_ASAP7_75t_*`` to ``DONT_USE_CELLS`` in ``flow/config.mk``. They are 4.4% of
   the cell area and 23% of the first-pass violations on cells. The cell count, area and setup slack after synthesis
   and placement must be checked, since the functions then take two cells.
2. Spread the cells: they fill 27% of the area outside the macros but sit in a band at 60% to 80%. A lower
   ``PLACE_DENSITY`` (0.62 now) lowers the rate per pin, which is 1.7 times higher in dense bins than in sparse
   ones, at the cost of longer wires. Padding only at legalization did not help (above).
3. Tie the M2 rails to fewer M5 straps. The via stacks double the violations next to each strap. In
   ``flow/scripts/pdn.tcl``, an M5 pitch of 10.8 um instead of 5.4 um would halve the stacks, and the drop of the
   grid must then be checked again by sign-off.
4. Route on eight threads. Pass 0 took the same 28 minutes on eight threads in the trial as on twelve in ``full-1``,
   with 2 GB less. This is ``FLOW_CORES`` in ``flow/flow.mk``, not the configuration.

The M2 and M3 capacities of ``flow/scripts/route_layers.tcl`` did not change the first pass (12,988 in the trial
without them, 13,157 with them) and can stay: the violations come from pin access in dense bins, not from the
global route, which had no overflow.

ECO
---

The ECO stage (``flow/scripts/eco.tcl``, ``make eco``) repairs the routed database on the main run's extracted
parasitics and routes again only what it changed. The first run of it, on ``full-1``'s database, added 14 slew
buffers and 278 hold buffers, swapped one Vt, stripped 435 nets, and restarted its detailed route from 1,993
violations::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    CutSpcTbl            0      0      0      0     24      0     20      0     26      0      1
    EOL                  0     35      0     16      0     10      0      6      0      1      0
    Metal Spacing      351    569      0     32      0     15      0      4      0      1      0
    Recheck              0     20      0     12      0      7      0      6      0      6      0
    Short                0    229     11     90      0     56      2     10      2     63      0
    eolKeepOut           0    234      0     51      0     59      0     21      0      3      0

Its report was not kept, so its log and a window of the die were used to judge the four suspects:

- Fill was not it. The stage took every filler out before the edits and put fill back only after the route, so the
  router never saw fill, as in the main run, where fill also follows the route.
- Pin access was not it. The log has no DRT-1231, and pin access found an access point for every pin
  (``#stdCellPinNoAp = 0``, ``#macroNoAp = 0``).
- The global route did not re-guide the kept nets for the router. It kept the old routes of unchanged nets
  (``-start_incremental`` before the edits), and although the router read guides for every net, its first three
  passes keep every net that still has wires and route only the stripped ones. The wire length after pass 0
  (379,496 um) is that of the routed database (379,016 um) plus the new nets, so no kept net was routed twice.
- Moved cells may have added to it, but not much. The first run's detailed placement had 446 free cells, 152 more
  than it added and resized, and its log does not tell which they were. The changed stage frees exactly the new and
  resized cells (354 of 354 below), and its first pass still leaves violations at the same rate.

What remains is the first pass itself. It routes the stripped nets between kept wires that it may not move before
pass 3, and it leaves about one violation for each net it routes, which the next two passes clear. The window runs
below show this, and the stopped run was on the same path, at 1,605 violations at 30% of its pass 1 and 1,436 at 60%.
It was slow because each of its passes covers the whole die, about 30 minutes on 12 threads, as the table of the main
run shows, and not because its route diverged.

Window runs
~~~~~~~~~~~

The whole-die route could not be run under the 16 GB cap, so the ECO was measured on a window of 30 x 25 um (x 12.1 to
42.0 um, y 75.1 to 99.9 um) in the dense cluster west of bank 0, which holds 70 of the 354 new and resized cells on 2%
of the die. The ECO stage ran on the whole database up to the route, the result was cut to the window (cells, supply
shapes and obstructions outside it removed, and nets that cross its edge stripped and routed again), and the window
was routed globally and in detail on its own. A control cut the routed database of ``full-1``, without fill and
without any ECO, to the same window, so that it routes only the nets across the edge.

.. list-table::
   :header-rows: 1

   * - Window run
     - Nets routed
     - Pass 0
     - Pass 1
     - Pass 2
     - Pass 3
     - Passes to zero (one thread)
   * - control, no ECO
     - 131
     - 263
     - not run
     -
     -
     -
   * - ECO, nets on new and resized cells stripped
     - 263
     - 329
     - 9
     - 8
     - 0
     - 11.0 min
   * - ECO, also nets within 50 nm of their pins
     - 314
     - 347
     - 8
     - 0
     -
     - 10.7 min

Pin access took another 2.7 minutes in each ECO window. The stage's last steps (fill, ``global_connect`` and
``check_placement``) were run on the routed window of the stage as committed (the second row) and passed, with 2,822
fillers placed. Stripping the neighbours of new pins as well, which was tried on the assumption that kept vias beside
new pins were the cause, added 563 stripped nets on the whole die and did not lower pass 0, so it was dropped. None of
the window runs has an M1 violation, so the 351 M1 spacing violations of the first run are not explained by this
measurement; they may sit elsewhere on the die. The control's violations are spread over the window like its area (44%
within
4 um of the edge, which is 50% of the area), so they are the same first-pass effect and not an edge artefact.

Changes to the stage
~~~~~~~~~~~~~~~~~~~~

- The extracted parasitics are read for each corner. A single read left the fast corner, where hold is repaired, on
  estimates: hold before the ECO read -16.3 ps over 438 endpoints then, and reads -13.8 ps over 250 to 257 now.
- A Vt swap keeps its wires. The swapped cell is locked like any unchanged cell and its nets are not stripped.
- Only new and resized cells are free in the detailed placement. A bound of 10 um on their displacement was tried and
  dropped, since slew buffers that repair puts over a macro then cannot be placed (DPL-0036).
- The placed database with its guides is written as ``5_4_eco_placed.odb``, so that the route can be run again
  alone, and ``PCON_ECO_ROUTE_ITERATIONS`` bounds the route's passes for such runs.

With the configuration of commit d24a0ca (slew and load margins of 20%), the stage on ``full-1``'s database
gives::

    Slack before the ECO
    worst slack max -12.1
    tns max -12.1
    worst slack min -13.8
    [INFO FLW-0983] Repair added 334 cells, resized 20 and swapped the Vt of 0
    [INFO FLW-0982] Wires removed from 377 nets on new and resized cells

After repair, on the extracted parasitics with estimates for the new nets, setup has no violation and hold is
+10.0 ps at FF (the repair's last line). The slack after the route, read from the ECO variant's own extraction, was
not measured, because the whole-die route was not run.

Not done
--------

- No whole-die detailed route ran to the end, for the ECO or otherwise, because of the 16 GB cap, and ``make eco``
  was not run end to end. The ECO's time to zero violations, its final slack from the ECO variant's extraction, and
  the number of nets the whole-die route touched after pass 2 are therefore not measured. On the main run's figures,
  each whole-die pass of an ECO costs about 30 minutes on twelve threads however small the change, so an ECO that
  needs passes 0 to 2 would take about an hour and a half. ``PCON_ECO_ROUTE_ITERATIONS`` bounds the passes.
- The first ECO run's report was not kept, so its 351 M1 spacing violations and the 152 extra free cells of its
  placement are unexplained.
- The strips and windows are cut out of the die, with their own global route: nets across their edges lose their
  far ends, and 231 cells across the strip edges are missing. Their counts are close to, but not, the whole die's.
- The cell, density and strap proposals were not tried in a run of the flow. The padding was tried
  only by legalizing the global-route database again, not by placing with padding.
- Making the ECO route cheaper than a whole-die pass would need the kept nets turned into fixed shapes for the
  router, for example as special wiring in a scratch session. That was not tried.

Files and commands
------------------

- ``flow/scripts/eco.tcl``: the stage as described above.
- ``flow/scripts/drc_map.py``: bins a DRC report of the router against a database and writes ``summary.txt`` and
  ``map.svg``. It stops on any line of the report that it cannot read, and on a count that differs from
  ``--expect``; ``--selftest`` shows it rejecting a broken report. The strip map above came from::

      openroad -python -exit flow/scripts/drc_map.py --drc strips_drc-0.rpt --odb 5_1_grt.odb --expect 11234 \
        --out build/eco-h4/map-strips

The cut-out databases were made with a throw-away script under ``build/``, which is not part of the repository.
