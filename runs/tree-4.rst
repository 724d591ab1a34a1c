Clock tree: coarse gates held at the pin, one tree per net
==========================================================

Run ``tree-4`` built the tree stage again from ``full-8``'s placement (four threads, flow variant of its own) with
``cts_prepare.tcl`` changed in three ways, after ``tree-3`` found that the tree builder moves the coarse gates into
their sections and balances everything through a root buffer in the middle of the core:

- each coarse gate is made ``ICGx5`` and held ``FIRM`` beside the clock pin through the tree builder;
- the port's other loads (synthesis gates and ungated registers) move to a root buffer beside the gates;
- the tree builder gets the list of nets to build (``-clk_nets``): the root buffer's net and every gated net below
  it or below a coarse gate, and not the port net, so it neither routes the port net through the middle of the core
  nor pads the sections above their gates.

The hook's balancing, leaf-gate taps, slew buffers and repair ran as committed.

.. list-table:: Tree stage, ps at SS (placement estimates)
   :header-rows: 1

   * - Figure
     - ``tree-3`` (release 1.1, four threads)
     - ``tree-4``
   * - ``clk_core`` registers, min / mean / max, skew
     - 620.8 / 673.5 / 807.6, 186.8
     - 382.6 / 435.9 / 527.9, 145.3
   * - ``clk_core`` branch-mean spread; macros
     - 118.5; 524.3 to 704.4
     - 54.7; 370.7 to 436.3
   * - ``clk_link`` registers, min / mean / max, skew; branch spread
     - 420.2 / 428.8 / 441.2, 21.0; 17.3
     - 310.8 / 319.1 / 334.1, 23.4; 20.5
   * - tree builder's delay chains; hook padding (BUFx2)
     - 126 made BUFx2, 233 BUFx2 in all
     - none; 518
   * - worst clock-pin slew at SS
     - 57.2
     - 83.2 (four pins over 60 ps)
   * - hold buffers; setup / hold after the tree's repair
     - 5,435; -0.42 / +9.63
     - 5,885; -0.89 / +3.26

Before balancing, the sections came out of the tree builder 199 to 530 ps, the packer section (near the pin) about
50 ps early and the video section (up to the west strip) about 50 ps late, so the hook padded 304 branches in its
first round, one chain per branch. The four pins over 60 ps are the coarse gates' clock pins, driven straight by the
port's driving cell (``BUFx2_ASAP7_75t_R`` by the constraints). Hold needed more buffers than release 1.1: the scan
stages between branches (90% of the buffers, see ``tree-3``) gained nothing from the lower insertion delay, whose OCV
per buffer fell only from 15.5 to 14.3 ps.

The tree builder also cloned ``u_rate_buffer/_3473_`` and left the clone's clock pin unconnected, so one register
(``u_rate_buffer/select_low_q[6]``) had no clock in this run and in ``tree-5`` and ``tree-6``. From ``tree-8`` on the
hook clocks the clone from its original's clock net. Not run: power report, route, sign-off.
