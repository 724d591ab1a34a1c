Clock tree trial: smaller tree buffers
======================================

Run ``tree-1`` built the clock tree again on the placed database of ``power-budget-1`` (release 1.0's sources) as
flow variant ``tree1``, 4 threads, with the tree builder allowed four buffer sizes in place of ``BUFx12`` alone, and
every other setting and hook as committed::

    CTS_ARGS = -sink_clustering_enable -repair_clock_nets
               -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
               -dont_use_dummy_load

The builder chose ``BUFx8`` as root and sink buffer. The project's power report then ran on the tree-stage database
(placement estimates), as in ``power-budget-1``. The flow settings were not changed in the repository.

.. list-table:: Tree stage, release 1.0's sources: BUFx12 alone (``power-budget-1``) against four sizes (``tree-1``)
   :header-rows: 1

   * - Figure
     - BUFx12 alone
     - four sizes
   * - standard-cell power, full load / 1080p60 / idle, mW at SS
     - 9.540 / 6.165 / 2.695
     - 8.894 / 5.631 / 2.412
   * - ratios, 1080p60 / idle
     - 64.6% / 28.3%
     - 63.3% / 27.1%
   * - clock-tree role, full load / 1080p60 / idle, mW
     - 3.620 / 3.047 / 1.267
     - 2.984 / 2.519 / 0.989
   * - delay chains of the ungated ``clk_core`` / ``clk_link`` sections, mW in every workload
     - 0.323 / 0.112
     - 0.214 / 0.073
   * - ``clk_core`` register insertion delay at SS, min / mean / max, skew (the hook's report)
     - 637 / 656 / 734 ps, 97 ps
     - 654 / 671 / 761 ps, 107 ps
   * - ``clk_core`` SRAM clock pins, mean and spread
     - 651 ps, 27 ps
     - 663 ps, 61 ps
   * - ``clk_link`` register insertion delay, mean and skew
     - 422 ps, 30 ps
     - 427 ps, 29 ps
   * - setup / hold after the tree's repair (estimates), ps
     - -0.09 / +9.64
     - +0.46 / +9.76
   * - hold buffers inserted by that repair
     - 6,206
     - 6,273

The smaller buffers take 0.64 mW off full load, 0.53 mW off 1080p60 and 0.28 mW off idle, all in the tree. Since
the saving is larger at full load than idle, the idle ratio moves by only 1.2 points: as the specification's power
budget says, a saving common to all workloads helps the ratios little unless the always-on part shrinks with it. The
mean insertion delay did not fall (671 against 656 ps) and the SRAM clock pins spread over 61 ps in place of 27, so
this tree is not yet the tree of the budget (no delay chains, lower insertion); it was not routed, and no sign-off
check ran on it. It shows that buffer size is worth about 0.6 mW of full load at equal timing.
