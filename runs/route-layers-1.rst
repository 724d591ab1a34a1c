Global-route capacity on M2 against the detailed route's violations
===================================================================

Run ``route-density-1`` showed that the first detailed-route pass's 12,500 violations do not follow the local cell
density. Most of them lie on M2 between two signal nets (end-of-line keep-out and recheck), where the cells' pins
are reached, so run ``route-layers-1`` took more of M2 away from global route and left it to pin access.

The run took ``full-8``'s database through the clock tree (its stage stamps kept synthesis to the tree), changed the
M2 adjustment in ``flow/scripts/route_layers.tcl`` from 0.50 to 0.65, and ran ``make route
DETAILED_ROUTE_END_ITERATION=1`` on 12 threads, which redid global route and stopped detailed route after its second
pass. The change was not committed.

.. list-table::
   :header-rows: 1

   * - Stage figure
     - ``full-8`` (M2 0.50)
     - ``route-layers-1`` (M2 0.65)
   * - Global route: wire, M2 demand, overflow
     - 438.7 mm, 117,988, 0
     - 444.2 mm (+1.3%), 83,436 (-29%), 0
   * - Global route, before repair: worst setup, hold endpoints
     - -43.9 ps, 427
     - -54.1 ps, 762
   * - Global route, after repair: worst setup, hold buffers added
     - -1.89 ps, 45
     - -37.05 ps, 845
   * - First detailed-route pass: violations, time
     - 12,512, 10 min 50 s
     - 12,175, 9 min 57 s
   * - Second pass: violations, time
     - 1,520, 14 min 48 s
     - 1,357, 13 min 49 s

M2 keep-out violations of the first pass fell from 2,922 to 2,670 and M2 shorts from 810 to 482, but M3 and M4 took
more (M3 recheck 1,615 to 1,794, M4 recheck 422 to 539), so the total fell by 3% and the two passes by 7% of their
time. Global route's timing moved the other way: with less of M2 the repair after global route found 762 hold
endpoints where it had found 427, added 845 buffers instead of 45, and left setup at -37.05 ps instead of -1.89 ps.
Why the hold estimate moved so far was not traced. Two minutes of detailed route are not worth that, so the adjustment stays
at 0.50. The later passes were not run.

Neither placement density nor global-route capacity on M2 changes the first pass much. That points to the router's
first attempt at the cells' pin access in this band, which its later passes repair, rather than to the floorplan. The
route's cost has fallen from 1 h 56 min in release 1.0 to 47 min in ``full-8`` without a floorplan change, and why
was not traced.
