Clock tree held at the pin, on the packer's super blocks
========================================================

Run ``tree-10`` built the tree stage from an empty ``build/`` (``make cts FLOW_CORES=4``, synthesis to tree in 33 min)
on commit 71d0111, which is ``tree-6``'s tree merged with the main branch: the packer's data and gap super blocks, the
tree without the double-spacing rule, flat names for cloned cells, and leakage recovery after the repair
(``PCON_RECOVER_POWER`` 100). The tree settings are those of ``tree-6``. The coarse gates are held at the pin behind
an entry buffer, one padding chain goes below each early section, the SRAM leaf gates are tapped at the register
target with one tap pass after balancing, and the scan chains are reordered by clock leaf (``PCON_SCAN_REORDER`` 1).
The hook also clocks a gate that the tree builder cloned from its original's clock net, but the tree builder cloned
no gate on this placement (``FLW-0899``: 0 renamed), so the power report ran without it::

    [INFO FLW-0946] Section u_gate_reframer/u_icg 83.8 ps early, 3 BUFx2 and a BUFx12 below its gate
    [INFO FLW-0946] Section u_gate_audio/u_icg 111.7 ps early, 4 BUFx2 and a BUFx12 below its gate
    [INFO FLW-0946] Section u_gate_packer/u_icg 124.0 ps early, 4 BUFx2 and a BUFx12 below its gate
    [INFO FLW-0946] Section u_gate_ingress/u_icg 71.0 ps early, 2 BUFx2 and a BUFx12 below its gate
    [INFO FLW-0979] Scan chains reordered by clock leaf: 28 chains, leaf changes 5168 to 1978, stage wire 18683 to 23240 um, 24 buffers removed
    [INFO RSZ-0046] Found 2088 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2750 hold buffers.

There are two baselines. ``packer-1`` is the main branch's RTL built with release 1.1's tree at four threads, before
leakage recovery was adopted. The release build of the main branch (commit 562a9ae, with leakage recovery) ran at
eight threads, so its results are not repeatable at four. Its tree-stage database was copied and the power report
and a timing session ran on the copy. That build's tree (626.5 ps mean, 111.4 ps skew, 5,680 hold buffers) is the
same as ``packer-1``'s.

.. list-table:: Tree stage, ps and mW at SS (placement estimates)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``packer-1`` (4 threads)
     - release build of 562a9ae (8 threads)
     - ``tree-10`` (4 threads)
   * - ``clk_core`` registers, min / mean / max, skew
     - mean 626.5, skew 111.4
     - 590.3 / 626.5 / 701.7, 111.4
     - 376.8 / 416.9 / 499.9, 123.1
   * - ``clk_core`` branch-mean spread; macros
     - not read
     - 49.6; 608.4 to 653.4
     - 74.5; 398.6 to 428.3
   * - ``clk_core`` port registers beyond 44.5 ps of the mean
     - 3 (worst +75.2)
     - 3 (worst +75.2)
     - 3 (worst +83.0)
   * - ``clk_link`` min / mean / max, skew; branch spread
     - not read
     - 408.1 / 419.8 / 431.9, 23.7; 19.6
     - 315.8 / 326.9 / 343.1, 27.3; 22.4
   * - ``clk_link`` port registers beyond 61.7 ps
     - not read
     - 0 (worst +12.1)
     - 0 (worst +8.9)
   * - worst clock-pin slew, slow and fast corners
     - not read
     - 56.7
     - 56.3
   * - hold endpoints before repair; hold buffers
     - 5,680 buffers
     - 4,723; 5,682
     - 2,088; 2,751
   * - setup / hold after repair (flow log)
     - +0.37 / +9.76
     - -10.63 / +9.98
     - -0.52 / +11.69
   * - standard-cell power, full load / 1080p60 / idle, mW
     - 8.362 / 3.727 / 1.874
     - 7.965 / 3.484 / 1.653
     - 7.799 / 3.392 / 1.548
   * - ratios, 1080p60 / idle
     - 44.6% / 22.4%
     - 43.7% / 20.8%
     - 43.5% / 19.8%
   * - clock-tree role, full load / 1080p60 / idle, mW
     - not read
     - 2.750 / 1.858 / 0.915
     - 2.648 / 1.772 / 0.822
   * - hold-buffer role, full load / 1080p60 / idle, mW
     - not read
     - 0.188 / 0.039 / 0.020
     - 0.101 / 0.021 / 0.010

Against the release build, the tree falls from 626.5 to 416.9 ps of mean insertion delay on ``clk_core`` and from 419.8
to 326.9 ps on ``clk_link``. The hold buffers fall by half, to 2,751, and standard-cell power by 0.166, 0.092 and
0.105 mW, of which the clock tree is 0.102, 0.086 and 0.093 mW. Idle falls a point to 19.8% and 1080p60 stays at
43.5%, so neither limit is met at the tree stage. The clock tree's own part is small, because the lower insertion
delay saves buffers but the section padding (13 ``BUFx2`` and four ``BUFx12``), the entry and root buffers and the
hook's balancing padding remain. The ``clk_core`` ungated delay chains still take 0.098 mW in
every workload (release build 0.135 mW).

The coarse gates' clock arrives at 41.2 ps (``clk_link`` 36.0 ps), so their enables now carry the tree's insertion
delay. Timed afresh on the database, their setup slacks are the lowest yet. The enable of ``u_gate_reframer`` from
``u_audio/reframer_gate_enable`` has +28.2 ps, that of ``u_gate_audio`` +48.6 ps (launch clock 411.4 ps, then 373 ps to the
gate: 91 ps of clock-to-output, 195 ps in an ``INVx1`` that drives the wire and 87 ps of wire, ICGx5 setup 69.9 ps), ``u_gate_video`` +60.2 ps, ``u_gate_packer``
+177.5 ps and ``u_gate_ingress`` +647.1 ps. In ``tree-5`` the first two were +75.1 and +68.5 ps. The route will add
wire to these paths.

Setup after repair was -0.52 ps in the flow, and -0.10 ps when the database was timed afresh, at
``gen_bank[6]``'s write data (``wd_in[117]`` from ``u_rate_buffer/wr_data_q[117]``, through an ``INVx1`` and three
placement buffers with up to 289 ps of slew to the SRAM), with the macro's clock at 410.8 ps and the launching
register's at 420.9 ps.

The three late port registers are ``u_frl_packer/tx_ready_q`` (+82.5 ps), ``u_reset_sync_core/u_stage2`` (+79.0 ps)
and ``u_frl_packer/u_output/tx_real_q`` (+77.4 ps). All three hang on one of the hook's balancing buffers
(``clock_balance_249``, five registers from x = 186 to 251 um), and the release build has the same three. The
requirement is the sign-off port skew check on the final database. It was not run here.

Timed afresh, hold read +1.43 ps, not the flow's +11.69 ps, at the scan inputs of the first flops of chains
(``scan_in_core[11]`` to ``u_audio/u_builder/packet_q[8]``). Port budgets count from a reference register that
``at_mean_arrival`` picks when the constraints are read. The hook reads them before it balances, and the balancing
then moves the sections by up to 124 ps, so the repair worked against a reference that no longer sat at the mean. On
the release build's copy the two readings differ by only 0.8 ps (+9.14 against +9.98). Run ``tree-11`` reads the
constraints again before the repair.

The scan shift simulation (``scripts/scan_shift_sim.py`` on the tree-stage database, the script behind
``make scan-sim``) passed: 28 chains, 20 ``clk_core`` chains of 203 to 204 flops and eight ``clk_link`` chains of
375 to 376, each shifting with both clocks and with its own clock alone. Its self-test rejected the two broken copies.
The power report's figures fail the ratio limits as expected (``POWER FAIL``). Not run: route, sign-off.
