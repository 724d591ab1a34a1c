Clock tree: constraints read again before the repair
====================================================

Run ``tree-11`` is ``tree-10`` with one change in the clock tree hook (commit dbbb4b6). The constraints are read
again after the tree is finished and before its repair. ``tree-10``'s database, timed afresh, read +1.43 ps of hold
at the scan inputs against the flow's +11.69 ps, because ``at_mean_arrival`` had picked the port budgets' reference
register before the hook's balancing moved the sections by up to 124 ps. Only the tree stage ran again
(``make cts FLOW_CORES=4``, 13 min 25 s, synthesis to placement kept by their stamps).

The tree is the same as ``tree-10``'s, register for register (``clk_core`` 376.8 / 416.9 / 499.9 ps, 123.1 ps of
skew, 74.5 ps of branch spread, the same three port registers beyond 44.5 ps). Only the repair changed.

.. list-table:: Tree stage, ps and mW at SS (placement estimates)
   :header-rows: 1

   * - Figure
     - ``tree-10``
     - ``tree-11``
   * - hold endpoints before repair; hold buffers
     - 2,088; 2,751
     - 2,089; 2,738
   * - setup / hold after repair, flow log
     - -0.52 / +11.69
     - -1.22 / +11.20
   * - setup / hold after repair, database timed afresh
     - -0.10 / +1.43
     - -0.10 / +6.20
   * - worst hold, timed afresh
     - ``scan_in_core[11]`` to ``u_audio/u_builder/packet_q[8]``
     - ``tx_ready`` to ``u_frl_packer/u_output/tx_real_q``
   * - standard-cell power, full load / 1080p60 / idle, mW
     - 7.799 / 3.392 / 1.548
     - 7.794 / 3.391 / 1.547
   * - clock-tree role, mW
     - 2.648 / 1.772 / 0.822
     - 2.648 / 1.772 / 0.822

The scan inputs now read +10.17 ps at worst when timed afresh. The worst hold is the ``tx_ready`` input into
``tx_real_q``, one of the three late port registers, whose clock arrives at 298.0 ps at FF against a reference of
210.2 ps. A fresh session still reads 5 ps less than the flow's last report, and why was not found. The worst setup
is ``gen_bank[6]``'s write data as in ``tree-10`` (-0.10 ps timed afresh, -1.22 ps in the flow). Both are better
than -2 ps.

The change is kept, since the repair must work against the budgets that sign-off reads. The three late port
registers are still open at the tree stage. The scan shift simulation passed on this database (28 chains, both
clocks and each clock alone, self-test passed). Not run: route, sign-off.
