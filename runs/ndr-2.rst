Clock tree without the double-spacing rule
==========================================

The tree builder gave 371 of the 1,668 clock nets of release 1.1 a non-default rule of double spacing (the root,
trunk and delay-chain nets above the leaves). The main route kept it but at 27 places, and the ECO rounds, which
route their new nets with the rule taken off the kept clock wires, added 133 more, so the signed database of
``full-8`` has 160 places where another net runs at the layer's own spacing beside a rule net. The ECO cannot keep
the rule in force: its second round in ``full-4`` routed with the rules on the kept wires and left 1,150 violations
after the first pass (``eco-5``). Run ``ndr-2`` measured what the rule is worth, and the tree is now built without it
(``-apply_ndr none`` in ``CTS_ARGS``), so that no rule is declared that the layout breaks. The name ``ndr-1`` belongs
to the trial of ``full-4.rst``.

Coupling in the sign-off extraction
-----------------------------------

Sign-off's SPEF of ``full-8`` (``signoff/pcon/parasitics``) carries coupling capacitance: 1,000,828 coupling
capacitors beside 377,741 grounded ones, and its SS, FF and TT files are identical, since ASAP7 has one set of
extraction rules. The flow's own ``6_final.spef`` holds the same counts. Timing reads each coupling capacitor as
grounded, so neither the flow nor sign-off analyses crosstalk, with or without the rule.

On the signed database the 371 rule nets hold 5,516 um of wire (M4 3,004 um, M5 1,597 um, M6 586 um, M3 230 um, M2
93 um) and 712.2 fF of wire capacitance, 239.2 fF (33.6%) of it coupling. The other 1,297 clock nets hold 3,888 fF,
49.8% of it coupling. The extraction rules give this coupling to one neighbour, in fF per um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum spacing
     - Double spacing
   * - M2, M3
     - 0.081
     - 0.038
   * - M4
     - 0.093
     - 0.041
   * - M5
     - 0.095
     - 0.044
   * - M6 (0.024 um row, the closest below 0.032 um)
     - 0.110
     - 0.039

A neighbour pulled in from the rule's spacing to the layer's own thus couples about 2.2 times as much.

The tree at the layer's own spacing
-----------------------------------

``scripts/clock_coupling_bound.py`` writes a copy of sign-off's SPEF in which only the rule nets change, in two ways:

- pulled in: each rule net's coupling capacitors are scaled by the ratio of coupling at minimum spacing to coupling
  at the rule's spacing, weighted by its wire on each layer (+42.9%, 1,018 fF);
- bound: each rule net is scaled up to a neighbour at minimum spacing on both sides of every micron of its wire
  (+75.2%, 1,248 fF).

Each copy was timed on ``full-8``'s signed netlist in a flow session with both corners loaded and the constraints read
after the SPEF, with ``flow/scripts/clock_report.tcl`` for the tree. That session reads setup +9.46 ps and hold +4.91
ps on the unchanged extraction, where sign-off reads +10.81 ps and +9.47 ps, so the rows compare with each other.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless stated)
     - Signed extraction
     - Pulled in
     - Bound
   * - worst setup, worst hold (both corners)
     - +9.46, +4.91 ps
     - +7.35, -22.44 ps
     - -23.51, -23.67 ps
   * - ``clk_core`` registers: mean insertion, skew
     - 643.1, 176.1 ps
     - 694.4, 188.7 ps
     - 772.5, 191.2 ps
   * - ``clk_link`` registers: mean insertion, skew
     - 401.7, 30.8 ps
     - 427.6, 24.6 ps
     - 456.6, 32.6 ps
   * - ``clk_core`` port registers, furthest from the mean (limit 44.5 ps)
     - -36.3 ps
     - -38.0 ps
     - -45.5 ps, 4 over
   * - slew at ``clkbuf_0_clk_core/A`` (limit 320 ps)
     - 203.9 ps
     - 267.5 ps
     - 379.0 ps
   * - slew at ``delaybuf_105_clk_core/A``
     - 176.1 ps
     - 225.3 ps
     - 327.0 ps
   * - register and macro clock-pin slew, worst
     - 61.4 ps
     - 61.4 ps
     - 61.4 ps
   * - clock network power, default activities
     - 3.96 mW
     - 4.01 mW
     - 4.05 mW

No leaf net carried the rule, so the clock-pin slew does not move. The nets that do move are the weakly driven long
ones: the ``clk_core`` port net (driven by the ``BUFx2`` of the port constraints over 170 um) and the nets behind
coarse gates. The pulled-in hold miss is one scan path inside ``u_rate_buffer``, launched from the branch of the
cloned gate ``clone_1_u_rate_buffer/_3473_`` (whose own wire this session does not read, see ``eco-8``), as the
trunks above the capturing register get later than that branch. With a Miller factor of 2 on every coupling
capacitor of the bound, setup fell to -161.8 ps; nothing in the flow or sign-off times that case.

The main route without the rule
-------------------------------

A tree built with ``-apply_ndr none`` is the tree of ``full-8``: ``clock_tree_synthesis`` on ``full-8``'s placed
database, with the stage's own preparation, made the same 1,343 tree cells with the same masters, places and nets with
and without the option, and left 372 rule nets and none. The run therefore took ``full-8``'s tree stage
(``4_cts.odb``), took the rule off its 371 nets, and ran global route and the first detailed-route pass in a flow
variant of its own, on 4 threads where ``full-8`` used 12.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-8`` (rule)
     - ``ndr-2`` (no rule)
   * - global route: demand, wire, overflow
     - 644,026, 438.7 mm, 0
     - 631,023 (-2.0%), 436.1 mm, 0
   * - after global route's repair: setup, hold endpoints, hold buffers
     - -1.89 ps, 427, 45
     - -1.63 ps, 567, 185
   * - ``clk_core`` at global route: mean insertion, skew
     - 738.2, 172.6 ps
     - 733.4, 198.8 ps
   * - first detailed-route pass: violations
     - 12,512
     - 11,451
   * - first pass: time, CPU time
     - 10 min 50 s (12 threads), 2 h 3 min
     - 13 min 20 s (4 threads), 52 min
   * - M4 spacing and shorts after it
     - 454, 327
     - 147, 207

The other layers changed little (M2 keep-out 2,922 and 2,985). Global route's estimates do not model coupling, so the
change of the hold picture there (567 endpoints for 427) comes from the clock nets' different global routes, and the
tree stage's own repair sees none of it.

After that first pass ``scripts/ndr_spacing_report.py``, on a copy with the rules put back only to name the nets,
counted 4,436 wire segments of other nets closer to a former rule net than the rule allows (M4 2,713, M3 1,097, M5
478, M2 101, M6 47). An extraction of that database with the flow's rules gives the former rule nets 990.9 fF, of it
561.7 fF coupling, against 700.3 fF and 224.9 fF in ``full-8``'s main run (+41.5%), and the other clock nets +1.2%.
The ``clk_core`` port net went from 19.3 to 24.2 fF. The router thus fills the space beside the trunks about as the
pulled-in case assumes, and reaches about half of the bound.

Decision
--------

With the neighbours that the router actually draws, the tree stays within every limit: the root's slew is about
270 ps of 320 ps, the clock pins do not move, skew grows by about 13 ps, insertion by about 50 ps on ``clk_core``
and 26 ps on ``clk_link`` (port budgets count from the mean arrival), and clock power by 1.3%. The branch shifts
cost hold on a few paths, which the ECO repairs against sign-off's extraction as it repairs its 11 ps of hold today.
The rule is therefore dropped from the whole tree (``flow/config.mk``), both ECO rounds no longer take it off and put
it back, and both stop with ``FLW-0896`` on a database whose nets carry a rule (tried on ``full-8``'s database, where
it stopped at ``audio_clk_gated``, and on a copy with the rules taken off, where it passed). The ECO's route on a tree
without rules sees what ``eco-6``'s route saw, since that route took the rule off every net.

Not done
--------

- The main route was not run to the end, and no build of the whole flow without the rule has been signed off. The
  slew and timing figures above rest on ``full-8``'s netlist with a scaled extraction, not on a layout without the
  rule. Sign-off's slew, clock and slack checks on that build decide.
- The first pass ran on 4 threads and ``full-8``'s on 12, so its counts and times compare only roughly.
- Crosstalk is not analysed by the flow or by sign-off, with or without the rule.
- ``scripts/ndr_spacing_report.py`` has no rule net to measure on a new build, and exits non-zero there.
