Stopped build: port registers late behind a slew buffer
=======================================================

Run ``full-9`` was the first build of the sources after release 1.1 with the packer's data and gap super blocks, the
tree without the double-spacing rule, the flat names and the ECO's placement estimates, and leakage recovery on: one
``make signoff FLOW_CORES=8`` in a clean clone of commit 562a9ae with an empty ``build/``. It was stopped in the main
detailed route, because the tree stage had left three ``clk_core`` port registers beyond the sign-off limit of 5% of
the period (44.5 ps) from the mean, which neither the route nor the ECO changes.

::

    [INFO FLW-0943] Buffered 1 groups of register clock pins for slew
      registers                 4072 sinks  min  590.3  mean  626.5  max  701.7 ps  skew  111.4 ps
      port registers 145, 3 more than 44.5 ps from the mean, worst +75.2 ps at u_frl_packer/tx_ready_q$_DFF_P_

The path report on the tree-stage database shows the cause. The hook's slew step had put one ``BUFx4``
(``clock_balance_136``) at the middle of four registers on the leaf net ``clkbuf_3_5_0_clk_core_regs``: the two
reset-synchronizer stages at x = 250 um, ``tx_real_q`` at 227 um and ``tx_ready_q`` at 186 um. The buffer drives
14.8 fF with 57 ps of delay, and ``tx_ready_q`` sits 40 um from it, so the clock reaches it at 701.6 ps, 72 ps after
its leaf. The balancing works on branch means and the ungated ``clk_core`` branch (111 registers, 611 to 702 ps)
stayed within its tolerance.

Fix
---

The hook now ends with a step for port registers (commit bd29e4c): every register on a port path of a domain whose
arrival is more than 15 ps inside the limit from the domain's register mean is tapped earlier from its own branch
through a feed buffer, by the procedure that the balancing uses for late gates. The 15 ps are left for the route,
since ``full-9``'s global route moved the worst port register by 10 ps. The step was tried on ``full-9``'s placed
database (tree stage only, 8 threads):

::

      port register u_frl_packer/tx_ready_q$_DFF_P_                     +76.0 ps from the mean, tapped earlier
      port register u_frl_packer/u_output/tx_real_q$_DFF_P_             +70.8 ps from the mean, tapped earlier
      port register u_reset_sync_core/u_stage2                          +72.4 ps from the mean, tapped earlier
    [INFO FLW-0947] Port registers tapped earlier: 3

.. list-table:: Tree stage of ``full-9``'s placement, ps at SS (placement estimates)
   :header-rows: 1

   * - Figure
     - ``full-9``
     - with the port step
   * - ``clk_core`` registers, min / mean / max, skew
     - 590.3 / 626.5 / 701.7, 111.4
     - 590.3 / 626.5 / 686.9, 96.6
   * - ``clk_core`` port registers beyond 44.5 ps; worst
     - 3; +75.2 (``tx_ready_q``)
     - 0; +24.7 (``tx_real_q``)
   * - ``clk_link`` registers, mean and skew; worst port register
     - 419.8, 23.7; +12.1
     - the same
   * - setup / hold after the tree's repair and the recovery
     - -10.63 / +9.98
     - -10.63 / +9.98
   * - standard-cell power, full load / 1080p60 / idle, mW (``scripts/power_report.py``)
     - not run
     - 7.985 / 3.504 (43.9%) / 1.673 (21.0%)

Other figures of ``full-9``
---------------------------

The tree's repair inserted 5,680 hold buffers, and the recovery resized 9,846 cells and added two hold buffers. Setup
read +0.42 ps after the repair and -10.63 ps after the legalization that follows the recovery (up to 10.8 um of
displacement). Global route repaired it to -1.17 ps (three endpoints, two from ``tx_ready``), with hold met, 7 hold
buffers and no overflow. At global route ``clk_core`` read 626.3 / 671.7 / 782.5 ps (skew 156.2 ps) with three port
registers still beyond the limit (worst +64.8 ps, ``tx_ready_q``), and ``clk_link`` 435.5 ps mean with a skew of
26.7 ps. Not run: detailed route (stopped in its first pass), ECO, sign-off and the own reports.
