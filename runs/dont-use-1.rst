Complex AND-OR cells kept out of synthesis
==========================================

Run ``dont-use-1`` tried the first proposal of ``eco-1.rst`` for the detailed-route runtime: keep ``OA211x2``,
``AO32x1``, ``AO221x1`` and ``AO33x2`` out of synthesis, since they are 4.4% of the cell area and carried 23% of the
first-pass violations that fall on a cell. It ran in a separate checkout of commit ac7c09e, with the four masters
(all threshold voltages) added to ``DONT_USE_CELLS`` in ``flow/config.mk`` as an uncommitted change, through global
route on four threads and then detailed route on three, at low priority beside ``full-4``'s main run. It stopped after
the router's first pass, which is what was measured; the change was not committed.

The main run of ``full-4`` (twelve threads) is the reference. Placement, the tree and the global route depend on the
thread count, so the figures after synthesis compare exactly and the later ones only roughly.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-4``
     - ``dont-use-1``
   * - cells after synthesis (hierarchy report)
     - 31,941
     - 31,290
   * - instances of the four masters after synthesis
     - 1,114 / 232 / 95 / 313
     - 0
   * - setup after placement repair
     - -0.93 ps
     - +1.78 ps
   * - setup before tree repair, hold buffers of the tree stage
     - -181.55 ps, 6,206
     - -134.91 ps, 5,746
   * - setup after the tree stage
     - -0.09 ps
     - -16.73 ps
   * - global route: hold buffers, setup on estimates
     - 375, -11.55 ps
     - 1,154, -38.95 ps
   * - cell area after global route (with taps)
     - 18,369 um2
     - 18,417 um2
   * - violations after detailed-route pass 0
     - 12,425 (28 min 46 s, 12 threads)
     - 11,243 (1 h 49 min, 3 threads)

The first pass left 9.5% fewer violations, less than the 23% share of violations on those cells would suggest,
since their functions now take two cells each and add pins. A first pass with violations still costs the router two
more whole-die passes (``eco-1.rst``), so a tenth fewer violations saves a few minutes of pass 1 at most, against
worse timing at the global route: three times the hold buffers and 27 ps less setup on estimates. The change is not
taken. What would shorten the route is a first pass with none left, which this does not approach.
