Where release 1.1's clock insertion delay and hold buffers come from
===================================================================

Run ``tree-3`` reads release 1.1's tree-stage database (``full-8``, the same tree as ``gating-2``) level by level and
counts its hold buffers by the cause of the path that each one repairs. It also builds the tree stage again from
``full-8``'s placement on four threads, the count at which the later trees of this series were built. That build
repeats the release's tree figure for figure (``clk_core`` 620.8 / 673.5 / 807.6 ps, setup -0.42 ps and hold +9.63 ps
after repair, 5,435 hold buffers), and the project's power report on it reads 8.379 / 4.987 / 1.774 mW, the figures of
``gating-2``.

All figures are late arrivals of the active edge at SS, with placement parasitics and clock wires estimated on M5, as
the tree stage times them. Each register's path was walked from its clock pin up to the port, and each stage is
charged with the arrival at its output less the arrival at the output above it, so a stage includes the wire into it.

Where the insertion delay goes
------------------------------

.. list-table:: Mean insertion delay by level, ps at SS (cells on a path in brackets)
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - ``clk_core`` (3,919 registers)
     - ``clk_link`` (3,003 registers)
   * - port driving cell and the wire to the first tree buffer
     - 109.3
     - 61.6
   * - trunk buffers
     - 245.2 (5.5)
     - 178.7 (3.9)
   * - tree builder's delay chains
     - 178.0 (7.6)
     - 120.3 (5.1)
   * - hook padding (BUFx2)
     - 25.6 (1.0)
     - 5.3 (0.2)
   * - coarse gate
     - 45.8 (0.84)
     - 4.6 (0.10)
   * - synthesis gate
     - 29.4 (0.94)
     - 28.1 (0.94)
   * - feed and slew buffers
     - 6.4 (0.15)
     - 0
   * - leaf buffer
     - 32.7 (1.0)
     - 29.7 (1.0)
   * - wire from the leaf buffer to the register
     - 1.1
     - 0.7
   * - mean insertion delay
     - 673.7
     - 428.9

Delay chains and padding are a third of ``clk_core``'s insertion delay (204 ps) and 29% of ``clk_link``'s. The
registers with the least intrinsic delay carry the most: the 93 ungated ``clk_core`` registers reach 658 ps through
526 ps of delay chain, the 537 registers below a synthesis gate alone through 314 ps, and the 162 ungated
``clk_link`` registers through 303 ps.

Three causes set the depth:

- The tree builder moves every clock gate to the middle of the registers that it clocks (the ``clock_tree_synthesis``
  of this OpenROAD build moves and clones gates, and says so in no message). ``cts_prepare.tcl`` puts the coarse gates
  next to the clock pin, and the tree builder then takes them to (113, 79) um (``u_gate_video``), (202, 47)
  (``u_gate_packer``), (144, 27) (``u_gate_reframer``), (83, 21) (``u_gate_audio``) and (39, 44)
  (``u_gate_ingress``). The trunk up to each gate is therefore ungated, and the gates are clocked at 232, 377, 395
  and 469 ps (``clk_core``) and 173 ps (``clk_link``), with 7 to 10 delay-chain buffers above the packer, re-framer and
  audio gates.
- The port net runs from the pin at (257.0, 68.4) um to ``clkbuf_0_clk_core`` at (141.3, 46.7) um, the middle of the
  sinks of the tree builder's macro tree (the gates and the synthesis gates on the port net). The port's driving cell
  (``BUFx2_ASAP7_75t_R`` by the constraints) drives 23.5 fF of wire there, which is the 109 ps of the first row.
  The path then comes back east to gates near the pin.
- The tree builder balances the register tree against the gated subtrees with its own delay model, and pads whatever
  is short with delay chains of ``BUFx12``, which the hook makes ``BUFx2``.

The coarse gates' enables have room to spare in this tree, because the gates are clocked late. Their worst setup
slack at SS is +172.4 ps (``u_gate_video``, enable path 173.7 ps from ``u_timing_regen/gate_enable``), then +305.1,
+351.4, +441.5 and +748.3 ps.

Where the hold buffers sit
--------------------------

All 5,435 hold buffers are ``BUFx2_ASAP7_75t_R``. 3,805 drive a scan input directly, and 1,134 drive another hold
buffer. To find the path that each repairs, the buffers were taken out of a copy of the database, each was charged to
the endpoint with the worst hold slack among the register, gate and macro pins below it, and each such endpoint was
timed for hold twice: as the constraints stand, and with the derates on the clock network set to 1.0. The shortfall
is the flow's 10 ps hold margin less the slack. An endpoint's cause is the one whose removal alone would have met the
margin: the clock OCV (5% early on the launch clock and late on the capture clock, below their common point), the
nominal skew (capture clock later than launch), either of them, or only both together.

.. list-table:: Hold buffers by endpoint and cause, release 1.1's tree stage
   :header-rows: 1
   :widths: 20 16 16 16 16 16

   * - Endpoint
     - skew or OCV
     - skew alone
     - OCV alone
     - both needed
     - all
   * - scan input of the next flop in a chain
     - 2,714
     - 1,386
     - 221
     - 531
     - 4,870 (+18 met)
   * - functional data input
     - 280
     - 168
     - 28
     - 49
     - 525 (+21 met)
   * - SRAM input
     - 12
     - 6
     - 1
     - 0
     - 19

No endpoint needs a buffer with both the skew and the clock OCV removed, so every hold buffer of this tree repairs the
tree's skew, its OCV, or both. Per buffer, the scan paths lose 15.5 ps to OCV and 32.5 ps to skew against a shortfall
of 17.0 ps, the functional paths 26.7 ps and 119.8 ps. The 39 buffers marked met sit in chains whose last buffer's
endpoint met the margin once the chain was gone, because the repair inserted them on a path through a shared net.

The scan paths hold 90% of the buffers. A chain stage runs from one flop's ``QN`` to the next flop's ``SI`` with no
logic between. With both clocks at the same time and no clock OCV its hold slack at FF would be 32.7 ps (median of the
3,823 stages), 23 ps above the margin, so a stage fails once the skew and the OCV of its two clock paths exceed that,
which happens wherever the two flops' clocks split high in the tree. The chains are stitched by place at global placement (columns in strips,
``scan_stitch.tcl``), while the tree clusters registers by clock gate first, so neighbouring flops of a chain hang on
different gates. By unit, the hold buffers sit in ``u_cdc_fifo`` (1,915), ``u_frl_packer`` (1,130), ``u_audio``
(665), ``u_ingress`` (627), ``u_rate_buffer`` (438) and ``u_timing_regen`` (431). The SRAM inputs' 50 ps hold needs
only 19 buffers, because the leaf gates clock the macros 10 ps before the registers.

Not checked
-----------

The causes are read at the tree stage with placement parasitics, after the setup repair that ran before the hold
repair (152 resizes, 7 buffers), which was left in place. The analysis scripts ran from a scratch folder and are not
part of the flow.
