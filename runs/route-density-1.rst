Placement density against the detailed route's violations
=========================================================

Run ``route-map-1`` found the detailed route's violations after its second pass in the band below the rate-buffer
SRAMs, at a rate that rose with the local cell density: 6.5 per 1,000 pins in 10 um bins under 20% density and 13.0
to 15.2 in bins of 60 to 80%, where 62% of them lay. Global placement sees 30.3% of the area outside the macros
filled by movable cells (5,231 um2 of 17,254 um2), yet ``PLACE_DENSITY`` of 0.62 lets it pack them to 62% near their
connections and leave the macro channels nearly empty. A lower target spreads the band over more of the core, so run
``route-density-1`` tested whether local density sets the router's work.

The run was ``make route PLACE_DENSITY=0.50 DETAILED_ROUTE_END_ITERATION=1`` (12 threads) in a clean clone of commit
a6a9fd9 with an empty ``build/``, whose stage inputs equal those of ``full-8`` (0a96fb2) but for the density. It
stopped after the second detailed-route pass, and ``flow/scripts/drc_map.py`` binned that pass's report over the
global-routed database. The baseline figures are ``full-8``'s stage logs.

.. list-table::
   :header-rows: 1

   * - Stage figure
     - ``full-8`` (0.62)
     - ``route-density-1`` (0.50)
   * - Global placement: HPWL at the last timing-driven resize
     - 237.8 mm (iteration 1,305)
     - 250.7 mm (+5.4%, iteration 745)
   * - Tree stage after repair: worst setup, worst hold
     - -0.42 ps, +9.63 ps
     - -17.90 ps, +9.91 ps
   * - Global route: wire, M2 demand, overflow
     - 438.7 mm, 117,988, 0
     - 447.4 mm (+2.0%), 130,705 (+10.8%), 0
   * - Global route after repair: worst setup
     - -1.89 ps
     - -1.62 ps
   * - First detailed-route pass: violations, time
     - 12,512, 10 min 50 s
     - 12,412, 10 min 51 s
   * - Second pass: violations, time
     - 1,520, 14 min 48 s
     - 1,160, 15 min 11 s

The first pass left the same count of the same kinds (at 0.50 against 0.62: M2 end-of-line keep-out 2,958 against
2,922, M2 recheck 2,785 against 2,499), and the two passes took as long as before. After the second pass a quarter fewer remained, but the
rate by density turned flat rather than low::

           range  bins   pins  violations  share  per 1000 pins
        0 to 20%   169   7030          59   5.1%            8.4
       20 to 40%    44  27588         188  16.2%            6.8
       40 to 50%    40  41480         375  32.3%            9.0
       50 to 60%    35  42779         363  31.3%            8.5
       60 to 70%    12  15265         169  14.6%           11.1

No bin was over 70%, 95.8% of the violations still lay in the standard-cell area, 58% on M2 and mostly between two
signal nets (439 of 675), and 164 on M3 between a signal and a supply strap. So local density is not what makes the
first pass's 12,500 violations, which are M2 pin access on the cells themselves and come out alike at either
density. The lower density was not adopted: it costs 17.5 ps of setup at the tree stage and 2% of wire for a route
that is no faster through its first two passes. The later passes (about 24 minutes in ``full-8``, from 1,520
violations) were not run, so whether 1,160 would shorten them is not known. The cause of the first-pass count, the
cells' M2 pin access and the M3 straps over the band, is still to be separated.
