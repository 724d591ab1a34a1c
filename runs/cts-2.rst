Clock tree for the gated structure
==================================

Run ``cts-2`` built the clock tree of the next RTL's placed netlist (the ``3_place.odb`` with registered bank clock
enables, 3,910 ``clk_core`` and 3,003 ``clk_link`` registers, 129 synthesis gates) several ways, each from the same
placement on four threads. Only the tree step ran (``make do-4_1_cts``), with copies of ``flow/config.mk`` and of the
three clock hooks. The reference is the tree step of the same placement with the committed hooks and settings. Every
figure uses placement parasitics with clock wires on M5 and is the late arrival of the active edge from the clock
port. The tree figures are those of ``clock_report.tcl`` run on its own on the step's ``4_1_cts.odb`` with one
corner's views loaded, and the repair figures come from the step's log. Hold buffers are counted as the ``hold*``
instances in the database, because the count in message RSZ-0032 differs from it (3,148 against 6,332 in the
reference).

Cause
-----

The tree builder takes each synthesis gate for a macro sink of its parent's tree and balances the branches with its
own delay model. On this netlist it left the synthesis-gate branches of the rate buffer and the timing regenerator
40 ps early and a few gates under the root 45 ps late, and the branch means spread over 92 ps. Its 534 dummy loads
(inverters of every size) only serve that balancing. The SRAM leaf gates were tapped at the register mean, so the
macros were clocked 50 to 88 ps after the registers that launch their write data. Three leaf gate feeds ran about 150 um
from a BUFx12 at the tap and reached 107 to 112 ps of slew at TT. A handful of registers sit on leaf wires of 60 to 120 um.

Changes
-------

``cts_prepare.tcl`` also records the driver of each SRAM leaf gate's clock, since the tap nets may be renamed once
buffers are removed. ``cts.tcl`` now works the tree in this order:

#. Each leaf buffer whose registers lie more than 45 um away is moved to their middle.
#. A target is fixed per domain, the branch mean below which 85% of the registers lie. A branch is a synthesis or
   coarse gate, or the port, with the registers it clocks directly.
#. Late synthesis gates lose the buffer above them or are tapped earlier in their parent branch. Late directly gated
   and ungated register trees lose the tree builder's delay buffers that clock only them. Early branches get BUFx2
   padding ahead of their gate or register tree (about 30 ps each at SS). Branches within 12 ps are left alone, and
   the rounds repeat up to five times.
#. The SRAM leaf gates (ICGx5 for the 25 fF macro pin) are tapped for a macro arrival 10 ps before the target, and
   tapped again where the timed arrival misses by more than 8 ps.
#. Register clock pins still over 58 ps of slew at SS get a BUFx4 beside them.

``clock_report.tcl`` now also prints each branch's mean against the domain mean, the port registers furthest from the
mean, the macro arrivals, the tree cells by master, the dummy loads, the worst clock pins by slew and the power.

Settings
--------

The tree builder runs with ``CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L
-dont_use_dummy_load``. ``CTS_ARGS`` replaces ``CTS_BUF_LIST``.

Skew target
-----------

Sign-off's clocks check holds port registers within 5% of the period of the domain mean at every corner, which is
44.5 ps for ``clk_core`` and 61.7 ps for ``clk_link``. The routed tree of run ``full-1`` moved single clock paths by up
to 25 ps against the placement estimate, so the flow keeps 15 ps of that for routing, and port registers must be
within 30 ps (``clk_core``) and 45 ps (``clk_link``) of the mean at SS on the estimate. Most branches hold their
registers within 10 ps, so the branch means must lie within 20 ps of the domain mean. Hold sets a tighter bound.
A scan shift path from one branch into a later one needs a picosecond of delay for every picosecond of offset, and
the measured offsets at FF are about the same as at SS, because the long leaf wires dominate. Branch means within
15 ps of each other bound that extra delay to what a single hold buffer adds. The target per domain is therefore a branch-mean spread of at most 30 ps at SS, with port registers within
30 ps (``clk_core``) and 45 ps (``clk_link``) of the mean at every corner. The overall register skew is not the
target, because a few registers on long leaf wires set it.

Results
-------

.. list-table:: Reference against variant ``final2`` (the hooks and settings proposed here)
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Reference
     - ``final2``
   * - ``clk_core`` registers, SS: min / mean / max, skew (ps)
     - 595.9 / 644.5 / 721.4, 125.5
     - 639.8 / 657.7 / 721.1, 81.4
   * - ``clk_core`` registers, FF: skew (ps)
     - 106.3
     - 76.6
   * - ``clk_core`` branch means, SS: range, spread (ps)
     - 598.9 to 690.9, 92.0
     - 645.6 to 671.6, 26.1
   * - ``clk_core`` port registers, worst offset from the mean, SS / FF (ps)
     - +42.8 / +30.4
     - +21.2 / +14.5
   * - ``clk_link`` registers, SS: min / mean / max, skew (ps)
     - 400.0 / 419.5 / 439.3, 39.3
     - 407.7 / 421.7 / 438.0, 30.3
   * - ``clk_link`` branch-mean spread, SS (ps); worst port register
     - 34.6; +17.9
     - 20.8; +15.6
   * - Macro clock pins, SS (ps)
     - 694.9 to 732.6 (50 to 88 after the mean)
     - 645.9 to 672.7 (12 before to 15 after the mean)
   * - Tree cells
     - 1,294 BUFx12, 3 BUFx12f, 1 BUFx6f, 534 inverters as dummy loads, 11 ICGx3 leaf gates
     - 1,291 BUFx12, 3 BUFx12f, 1 BUFx6f, 69 BUFx2, 1 BUFx4, 1 dummy load, 11 ICGx5 leaf gates
   * - Delay buffers of the tree builder on clock paths
     - 101
     - 99
   * - Clock pins over 60 ps, TT; worst
     - 15; 111.6 ps (leaf gate ``CLK``)
     - 0; 52.4 ps
   * - Clock group power, TT / SS, default activities (mW)
     - 5.37 / 4.44
     - 5.18 / 4.25
   * - Hold endpoints before repair; hold buffers after
     - 4,622; 6,332 (253 um2)
     - 4,488; 5,944 (238 um2)
   * - Setup / hold worst slack after repair (ps)
     - +1.13 / +1.33
     - +1.09 / +9.72
   * - Hook run time, repair included (s)
     - 409
     - 697

The tree builder's log gives 133 delay buffers in the reference and 131 in ``final2``. The report counts those still
on a clock path with a load.

Both domains meet the targets above at SS, TT and FF on the estimate. The overall ``clk_core`` skew is set by seven
registers, none of them a port register. Four at the west edge (``u_rate_buffer/bank_open_q[0]``, ``[5]``, ``[7]`` and
``playing_q``) arrive 63 ps after the mean. The tree builder hung them on a leaf buffer of the ``u_gate_video``
register tree about 100 um east of them and then buffered that wire again for length. Three more
(``u_timing_regen/msa_depth_q[2:1]``, ``u_rate_buffer/pkt_valid``) arrive 45 ps after the mean behind the BUFx4 that
brought their slew under 60 ps.

Tried and dropped
-----------------

All on the same placement, tree before repair unless stated:

- ``-dont_use_dummy_load`` alone: skew 122.4 ps, branch spread 90.9 ps, the same as the reference without the 534
  inverters. Kept.
- ``-buf_list`` BUFx4, BUFx6f, BUFx8 and BUFx12 with ``-root_buf BUFx12``: the builder still chose 1,232 BUFx12 and 61
  BUFx8, and after balancing the skew was 120.7 ps with one port register 48.8 ps late. Dropped.
- ``-sink_clustering_size 20 -sink_clustering_max_diameter 40``: 1,279 BUFx12, and after balancing 143.9 ps of skew and
  eight pins over 60 ps at SS. Dropped.
- Removing every delay buffer of the tree builder (on the previous netlist): branch means spread from 308 to 689 ps.
  Dropped for removal on late branches only.
- Moving a late gate to the input net of the buffer above it: the gate often came later, since that net runs to a
  delay chain at the root. Dropped for removing the buffer where it feeds only the gate, or tapping the gate again.
- A second buffer for the far registers of a long leaf: BUFx4 left 94 ps of slew, BUFx12 made them 25 ps late (skew
  113.8 ps). Replaced by moving the leaf buffer.
- A padding step of 15 ps with a tolerance of 8 ps: BUFx2 adds 30 to 35 ps at SS, and branches swung between rounds.
- The leaf gate feed at the tap: 112 ps of slew at TT over 150 um. The feed now stands halfway.
- All eight bank gates on one tap: the load of eight feeds made them 32 to 91 ps late. Each feed already on a tap now counts
  10 ps against it, and the timed arrival corrects the target.
- Variant ``full1`` (the proposed hooks without the leaf taps and the slew buffers) and ``full2`` (also without moving
  leaf buffers) gave 5,987 and 5,969 hold buffers, setup +0.76 and +0.49 ps after repair, and 3 pins over 60 ps at TT
  for ``full1``.

Not checked
-----------

- The tree is judged on placement parasitics only. No variant was routed, and sign-off was not run.
- Hold buffers fell by 6% only. The repair log's worst endpoints are mostly scan inputs fed straight from the
  previous register, which need delay to meet the 10 ps margin and 8 ps uncertainty at any skew. How many of the
  4,488 endpoints are of that kind was not counted, and hold at the macro write-data pins was not looked at
  separately.
- The four west-edge registers stay 63 ps late, because no tap of their branch was estimated early enough. Their
  neighbouring leaf (``bank_open_q[4:1]``, ``[6]``) was 93 ps late and then 104 ps late before its two taps, and now
  arrives before 700 ps, as does ``held_q``. The feeds of both run over 100 um.
- Tapping a leaf buffer again leaves its old driver without a load, and one BUFx12 of that kind remains.
- The bank gates' feeds run up to 135 um, and their routed delay may differ from the estimate by more than the 8 ps
  tolerance of the taps.
- The balancing is greedy. Padding added in one round is sometimes taken back in the next, and the five rounds add
  about five minutes to the step.
- The tree is still almost all BUFx12. Fewer or smaller tree buffers (``-distance_between_buffers``, smaller leaf
  buffers after the tree) were not tried, and the clock group power fell by 3.5% only.
- The power figures use default activities, and each gated branch's share of the clock power was not measured.
