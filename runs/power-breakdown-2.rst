Power budget from release 1.1's signed database
===============================================

Release 1.1 (run ``full-8``) signs off with 8.488 mW of standard-cell power at full load, 5.053 mW (59.5%) at
1080p60 and 1.818 mW (21.4%) idle, against limits of 40% and 15%. The specification's power budget was solved
against release 1.0's tree-stage database (run ``power-budget-1``). Run ``power-breakdown-2`` breaks the signed
database down by unit, tree section and role, and solves the budget again from it.

The project's power report of commit b12637d ran on ``full-8``'s signed database in place, with its SPEF and SDC,
nothing copied::

    python3 scripts/power_report.py --selftest --odb <full-8>/flow/results/asap7/pcon/eco/6_final.odb \
        --sdc <full-8>/flow/results/asap7/pcon/eco/6_final.sdc \
        --spef <full-8>/flow/results/asap7/pcon/eco/6_final.spef --work build/reports/power-breakdown-2

It took about 8 minutes (the Verilator build of the netlist bench 140 s, Verilator and OpenROAD at two threads
each). Every line that ``full-8``'s own report printed came out again unchanged, the totals included, and the
report fails on the two ratios as before. Commit b12637d adds 122 lines: leakage as a role of its own, the units
and tree sections by role for each workload, and the budget lines. A clock-tree cell counts in its tree section,
every other cell in its unit (first level of hierarchy). The report refuses a unit table that does not add up to the
total, and its self-tests pass, the new one included::

    Self-test: a unit table that leaves out the largest idle unit must be rejected
      rejected: selftest: the units and tree sections add up to 1.370 mW, not 1.818 mW
    SELFTEST PASS
    POWER FAIL

The estimates below come from the probe ``runs/probes/power_budget_estimate.py`` on the report's work folder
(``python3 runs/probes/power_budget_estimate.py build/reports/power-breakdown-2``). It reads the cell power, clock
pins, gate duties and clock tree of the same run, and the few figures of earlier runs that it needs are typed in
with the run's name.

By role
-------

.. list-table:: Standard-cell power by role, leakage apart (mW at SS, signed database)
   :header-rows: 1

   * - Role
     - Full load
     - 1080p60
     - Idle
   * - clock tree
     - 2.634
     - 2.053
     - 0.715
   * - clock gates
     - 0.093
     - 0.064
     - 0.017
   * - register clock pins
     - 1.192
     - 0.764
     - 0.249
   * - register data
     - 0.827
     - 0.255
     - 0.032
   * - combinational
     - 2.088
     - 1.090
     - 0.175
   * - leakage
     - 0.445
     - 0.461
     - 0.528
   * - hold buffers
     - 0.191
     - 0.049
     - 0.013
   * - other repair buffers
     - 1.018
     - 0.317
     - 0.089
   * - all standard cells
     - 8.488
     - 5.053
     - 1.818

Units and tree sections by role
-------------------------------

Excerpt of the report, rows under 5 uW (gate cells, reset synchronizers, the CTS sample gate's tree) left out::

    Units and tree sections by role, full load (mW)
    unit or tree section          tree    gates clk pins reg data     comb  leakage     hold   repair    total
    u_frl_packer                 0.000    0.023    0.484    0.331    1.434    0.086    0.006    0.197    2.562
    u_rate_buffer                0.000    0.026    0.144    0.075    0.133    0.035    0.009    0.378    0.800
    tree u_gate_video/u_icg      0.761    0.000    0.000    0.000    0.000    0.015    0.000    0.000    0.777
    u_ingress                    0.000    0.010    0.258    0.226    0.199    0.027    0.008    0.023    0.751
    tree clk_core ungated        0.668    0.000    0.000    0.000    0.000    0.007    0.000    0.000    0.675
    u_cdc_fifo                   0.000    0.007    0.086    0.153    0.220    0.072    0.004    0.121    0.662
    tree u_gate_packer/u_icg     0.491    0.000    0.000    0.000    0.000    0.009    0.000    0.000    0.501
    tree clk_link ungated        0.460    0.000    0.000    0.000    0.000    0.040    0.000    0.000    0.500
    top                          0.000    0.001    0.000    0.000    0.009    0.016    0.000    0.294    0.320
    u_timing_regen               0.000    0.008    0.081    0.028    0.082    0.035    0.000    0.004    0.239
    hold buffers                 0.000    0.000    0.000    0.000    0.000    0.008    0.164    0.000    0.172
    tree u_gate_ingress/u_icg    0.155    0.000    0.000    0.000    0.000    0.003    0.000    0.000    0.159
    u_audio                      0.000    0.003    0.077    0.011    0.006    0.057    0.000    0.000    0.155
    tree u_gate_audio/u_icg      0.080    0.000    0.000    0.000    0.000    0.001    0.000    0.000    0.081
    u_cfg_sync                   0.000    0.002    0.035    0.003    0.006    0.006    0.000    0.000    0.051
    u_regs                       0.000    0.002    0.019    0.000    0.000    0.013    0.000    0.000    0.034
    tree u_gate_reframer/u_icg   0.017    0.000    0.000    0.000    0.000    0.013    0.000    0.000    0.031
    all standard cells           2.634    0.093    1.192    0.827    2.088    0.445    0.191    1.018    8.488

    Units and tree sections by role, 1080p60 (mW)
    u_frl_packer                 0.000    0.019    0.320    0.152    0.899    0.088    0.002    0.158    1.638
    u_rate_buffer                0.000    0.010    0.054    0.010    0.018    0.039    0.001    0.048    0.181
    tree u_gate_video/u_icg      0.611    0.000    0.000    0.000    0.000    0.016    0.000    0.000    0.627
    u_ingress                    0.000    0.007    0.156    0.030    0.026    0.027    0.001    0.003    0.250
    tree clk_core ungated        0.615    0.000    0.000    0.000    0.000    0.007    0.000    0.000    0.622
    u_cdc_fifo                   0.000    0.005    0.030    0.020    0.028    0.072    0.000    0.015    0.169
    tree u_gate_packer/u_icg     0.299    0.000    0.000    0.000    0.000    0.011    0.000    0.000    0.309
    tree clk_link ungated        0.362    0.000    0.000    0.000    0.000    0.041    0.000    0.000    0.403
    top                          0.000    0.000    0.000    0.000    0.009    0.017    0.000    0.092    0.119
    u_timing_regen               0.000    0.008    0.077    0.031    0.103    0.035    0.000    0.001    0.256
    hold buffers                 0.000    0.000    0.000    0.000    0.000    0.008    0.045    0.000    0.053
    tree u_gate_ingress/u_icg    0.081    0.000    0.000    0.000    0.000    0.004    0.000    0.000    0.085
    u_audio                      0.000    0.003    0.072    0.010    0.005    0.061    0.000    0.000    0.152
    tree u_gate_audio/u_icg      0.080    0.000    0.000    0.000    0.000    0.001    0.000    0.000    0.081
    u_cfg_sync                   0.000    0.001    0.027    0.001    0.002    0.006    0.000    0.000    0.037
    u_regs                       0.000    0.002    0.019    0.000    0.000    0.013    0.000    0.000    0.034
    tree u_gate_reframer/u_icg   0.005    0.000    0.000    0.000    0.000    0.013    0.000    0.000    0.019
    all standard cells           2.053    0.064    0.764    0.255    1.090    0.461    0.049    0.317    5.053

    Units and tree sections by role, idle (mW)
    u_frl_packer                 0.000    0.006    0.054    0.027    0.167    0.113    0.001    0.064    0.433
    u_rate_buffer                0.000    0.001    0.006    0.000    0.000    0.047    0.000    0.000    0.053
    tree u_gate_video/u_icg      0.000    0.000    0.000    0.000    0.000    0.020    0.000    0.000    0.020
    u_ingress                    0.000    0.001    0.059    0.000    0.000    0.030    0.000    0.000    0.091
    tree clk_core ungated        0.439    0.000    0.000    0.000    0.000    0.009    0.000    0.000    0.448
    u_cdc_fifo                   0.000    0.004    0.023    0.000    0.000    0.080    0.000    0.000    0.108
    tree u_gate_packer/u_icg     0.000    0.000    0.000    0.000    0.000    0.013    0.000    0.000    0.013
    tree clk_link ungated        0.276    0.000    0.000    0.000    0.000    0.042    0.000    0.000    0.317
    top                          0.000    0.000    0.000    0.000    0.006    0.019    0.000    0.024    0.049
    u_timing_regen               0.000    0.000    0.014    0.000    0.000    0.039    0.000    0.000    0.053
    hold buffers                 0.000    0.000    0.000    0.000    0.000    0.012    0.012    0.000    0.024
    u_audio                      0.000    0.000    0.042    0.005    0.002    0.066    0.000    0.000    0.115
    u_cfg_sync                   0.000    0.001    0.023    0.000    0.000    0.007    0.000    0.000    0.031
    u_regs                       0.000    0.002    0.019    0.000    0.000    0.013    0.000    0.000    0.034
    tree u_gate_reframer/u_icg   0.000    0.000    0.000    0.000    0.000    0.013    0.000    0.000    0.013
    all standard cells           0.715    0.017    0.249    0.032    0.175    0.528    0.013    0.089    1.818

The report's tree sections also give each section's registers and clock rates (full load, 1080p60, idle: mean clock
rate, then tree and gates, then register clock pins, mW)::

    clk_core ungated        630  0.422 0.696 0.302  0.375 0.642 0.273  0.156 0.455 0.115
    u_gate_video/u_icg     1201  0.145 0.811 0.191  0.073 0.644 0.099  0.000 0.020 0.000
    u_gate_packer/u_icg     977  0.273 0.516 0.293  0.115 0.320 0.126  0.000 0.015 0.000
    u_gate_reframer/u_icg   971  0.006 0.031 0.007  0.002 0.019 0.003  0.000 0.014 0.000
    u_gate_audio/u_icg       77  0.325 0.083 0.028  0.325 0.083 0.028  0.000 0.001 0.000
    clk_link ungated       2693  0.127 0.514 0.267  0.096 0.415 0.207  0.060 0.325 0.134
    u_gate_ingress/u_icg    310  0.435 0.165 0.104  0.116 0.088 0.029  0.000 0.005 0.000

Beside the budget
-----------------

.. list-table:: Budget lines, mW at SS (full load / 1080p60 / idle)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Line
     - ``power-budget-1`` (release 1.0, tree stage)
     - Budget of release 1.0's sources
     - ``power-breakdown-2`` (release 1.1, signed)
   * - ``clk_core`` ungated tree
     - 0.87 / 0.80 / 0.79
     - 0.22 / 0.22 / 0.20
     - 0.675 / 0.622 / 0.448
   * - ``clk_link`` ungated tree
     - 0.60 / 0.51 / 0.42
     - 0.15 / 0.15 / 0.15
     - 0.500 / 0.403 / 0.317
   * - video section tree
     - 1.03 / 0.88 / 0.02
     - 0.80 / 0.35 / 0.02
     - 0.777 / 0.627 / 0.020
   * - audio section tree
     - 0.45 / 0.45 / 0.02
     - 0.30 / 0.10 / 0.02
     - 0.113 / 0.101 / 0.016
   * - packer section tree
     - 0.50 / 0.31 / 0.01
     - 0.45 / 0.08 / 0.01
     - 0.501 / 0.309 / 0.013
   * - ingress section tree
     - 0.17 / 0.10 / 0.01
     - 0.17 / 0.09 / 0.01
     - 0.159 / 0.085 / 0.004
   * - ``u_frl_packer``
     - 2.40 / 1.55 / 0.80
     - 2.30 / 0.45 / 0.20
     - 2.562 / 1.638 / 0.433
   * - ``u_audio``
     - 0.34 / 0.34 / 0.12
     - 0.15 / 0.10 / 0.08
     - 0.155 / 0.152 / 0.115
   * - ``u_timing_regen``
     - 0.32 / 0.34 / 0.05
     - 0.30 / 0.25 / 0.04
     - 0.239 / 0.256 / 0.053
   * - ``u_rate_buffer``
     - 0.85 / 0.20 / 0.08
     - 0.85 / 0.18 / 0.05
     - 0.800 / 0.181 / 0.053
   * - ``u_ingress``
     - 0.74 / 0.25 / 0.09
     - 0.72 / 0.20 / 0.04
     - 0.751 / 0.250 / 0.091
   * - ``u_cdc_fifo``
     - 0.64 / 0.17 / 0.11
     - 0.64 / 0.15 / 0.09
     - 0.662 / 0.169 / 0.108
   * - ``u_regs`` and ``u_cfg_sync``
     - 0.14 / 0.12 / 0.12
     - 0.05 / 0.04 / 0.03
     - 0.085 / 0.071 / 0.064
   * - top-level repair and hold buffers, gate cells, reset synchronizers
     - 0.48 / 0.15 / 0.07
     - 0.45 / 0.13 / 0.06
     - 0.510 / 0.190 / 0.083
   * - all standard cells
     - 9.54 / 6.17 / 2.70
     - 7.55 / 2.49 / 1.00
     - 8.488 / 5.053 / 1.818

Release 1.0's audio section held the re-framer's registers below the unit gate. In release 1.1 they have a gate of
their own at the root, whose tree is counted in the audio section line.

What the figures say
--------------------

- The packer line is the furthest from its budget at 1080p60: 1.638 mW against 0.45. Its cells below the datapath
  gate and in the output stage cost 0.980 mW of dynamic power (the four RS encoders 0.683 mW with their leakage,
  most of it parity computed over gap groups), and the pattern copy and the scheduler 0.569 mW, which run in every
  cycle of a stream. With the packer section tree, 1.95 mW of 1080p60's 5.05 mW is the packer.
- Idle, the two ungated trees cost 0.765 mW, 42% of idle power, against 0.35 in the budget. The ``clk_core`` tree
  spends 0.12 mW in delay chains and 0.19 mW in leaves, and about 0.21 mW of it reaches the clock pins of 17
  synthesis and coarse gates that stay closed in idle, since a gate at a leaf stops its registers but not the tree
  down to it. On ``clk_link`` the same holds for 31 gates (about 0.10 mW).
- The packer costs 0.433 mW idle against 0.20 in the budget, most of it the pattern copy (0.164 mW, its range
  stepping in every cycle) and the output stage with the idle generator (0.150 mW).
- Leakage is 0.528 mW idle, 29% of idle power. The packer (0.113 mW), the crossing FIFO (0.080 mW) and ``u_audio``
  (0.066 mW) carry the most.
- The video section tree costs 0.627 mW at 1080p60 for a tree that mostly feeds synthesis gates that are closed in
  every window (the regenerator's MSA and ``M``/``D`` registers) or open in 3 to 6% of cycles (rate-buffer read and
  write, bank gates).

Estimates of the four changes
-----------------------------

Each change is estimated on the lines that the changes before it leave, in the order (a) to (d), so the changes add
up. Figures are mW at SS on the signed database, full load / 1080p60 / idle.

(a) The packer carries the stream in as few super blocks as it needs. In a gap super block the idle generator sends,
and the datapath and the RS encoders are gated, so such a super block costs what an idle one costs. The 1080p60
workload carries the datapath in nearly every super block with nearly only gap groups, so the cost of a gap super
block with the datapath is taken from 1080p60 and that of one with the idle generator from idle. Run
``packer-study-1`` puts the super blocks that must carry data at 25 to 27% at 1080p60 (27% taken) and at 3.9 of
4.89 at 4K120 (full load). The saving on a line is then the share of gap super blocks (0.73 and 0.20) times the
line's dynamic power at 1080p60 less that idle, over the packer cells below the datapath gate and in the output
stage (0.980 against 0.136 mW) and the packer section tree (0.298 against 0.000 mW). The pattern copy and the
scheduler are left as they are (the copy's range on the ungated tree in every cycle, since a copy stopped for C
cycles comes back 16C mod 27 phases off at 48 Gbps, and the prediction loaded with the projection), and so is
leakage. Result: ``u_frl_packer`` -0.171 / -0.616 / 0, packer
section tree -0.060 / -0.218 / 0. Each point of data super blocks at 1080p60 is worth 0.011 mW. Full load falls by
0.231 mW, which raises the idle ratio by 0.6 points.

(b) A gate per function group in the video and audio sections, each at the clock root beside the unit gates, as the
re-framer gate is. Each tree cell above the first gate of the video and audio sections is shared out over the clock
sinks below it (registers, gates, SRAM clock pins), one share per sink, and a sink's share then runs at the open
share of its group, taken from the gate that clocks that group today: FIFO read side 0.230 / 0.029 / 0 (with the
regenerator's MSA and ``M``/``D`` registers, which load after an MSA or a trim change), rate-buffer read 0.455 /
0.058 / 0, write 0.228 / 0.029 / 0, banks the sum of the two, and the regenerator counters, the rate buffer's
control registers and the audio measurement counter at the unit gate's share (1.0 with a stream). The FIFO read
side's branch leaves the ungated tree for a group gate. The re-framer's own section (gate open in 4.1% and 1.2% of
cycles) is not split further in the estimate, which is worth at most 0.017 and 0.005 mW. Result: video section tree
-0.180 / -0.300 / 0, ``clk_core`` ungated tree -0.045 in every workload, audio section tree -0.019 / -0.019 / 0, the
synthesis gates' own power in the units -0.016 / -0.015 / -0.001, and four new root gates +0.004 / 0 / 0.

(c) A shallower tree with no delay chains that the budget does not list, and smaller leaves. Every ``BUFx2``
delay-chain cell and dummy load goes (0.202 / 0.201 / 0.120 mW). Their 6.8 cells on the mean ``clk_core`` register
path are most of its depth, so their removal is the shallower tree of the estimate. Chain cells that the tree made
``BUFx12`` because they drive over 10 um (0.129 / 0.128 / 0.040 mW) are kept as repeaters. ``BUFx12`` leaves keep
their output net but take the internal energy of a smaller cell: the Liberty gives ``BUFx4`` 0.356 and ``BUFx8``
0.68 of ``BUFx12``'s energy at 20 ps and 23 fF, and with 93% of leaves at ``BUFx4``, as in ``tree-2``'s sizing
trials, a leaf keeps 0.379 of its internal power. The register clock pins see a slower slew (about 40 ps in place of
20 ps), for which the flop's clock-pin tables give +1.8%. The tree savings are scaled by what (a) and (b) left of
each section. Result: ``clk_core`` ungated tree -0.196 / -0.183 / -0.127, ``clk_link`` ungated tree -0.147 / -0.120
/ -0.091, video -0.149 / -0.079 / 0, packer -0.132 / -0.023 / 0, ingress -0.030 / -0.012 / 0, audio -0.021 /
-0.018 / 0, register clock pins in the units +0.021 / +0.011 / +0.004. No fall of hold buffers is counted.

(d) Leakage recovery (``PCON_RECOVER_POWER``). Run ``leak-1`` against ``gating-2`` at the tree stage kept 0.587,
0.601 and 0.621 of the leakage and took another 0.206, 0.072 and 0.019 mW of dynamic power, which is 3.8%, 2.8% and
3.4% of the signed database's dynamic power off the clock tree. Both are applied to every line. Result: -0.383 /
-0.238 / -0.219, of which the packer -0.124 / -0.062 / -0.054 and the crossing FIFO -0.052 / -0.031 / -0.031.

.. list-table:: Lines after the four changes, mW at SS
   :header-rows: 1

   * - Step
     - Full load
     - 1080p60
     - Idle
     - Ratios
   * - signed database (``full-8``)
     - 8.488
     - 5.053
     - 1.818
     - 59.5%, 21.4%
   * - after (a)
     - 8.257
     - 4.219
     - 1.818
     - 51.1%, 22.0%
   * - after (b)
     - 8.000
     - 3.841
     - 1.772
     - 48.0%, 22.2%
   * - after (c)
     - 7.346
     - 3.417
     - 1.557
     - 46.5%, 21.2%
   * - after (d)
     - 6.962
     - 3.179
     - 1.338
     - 45.7%, 19.2%

The figures are routed ones. ``gating-2``'s tree stage of the same build read 8.379, 4.987 and 1.774 mW, so the
routed database is 1.3%, 1.3% and 2.5% above the tree stage, and the estimate at the tree stage is 45.6% and 19.0%.
At their estimates the four changes miss both limits: 1080p60 by 0.394 mW and idle by 0.294 mW. The packer line
limits both, at 0.963 and 0.380 mW, followed idle by the two ungated trees (0.273 and 0.211 mW).

The budget solved again
-----------------------

Against the full load that the changes leave, the budget needs four more items, each estimated or set by the probe:

- (e) The pattern copy's prediction and the scheduler's projection are held in gap super blocks, while the range
  keeps running. Estimate: the gap share of their 1080p60 dynamic power less idle (0.569 against 0.184 mW), -0.075 /
  -0.273 / 0.
- (f) The register groups of the ungated trees that hold their value sit behind gates at the root, so that each
  branch runs at its group's open share instead of running to a closed synthesis gate. Estimate after (c):
  ``clk_core`` -0.071 / -0.071 / -0.109, ``clk_link`` -0.067 / -0.070 / -0.084.
- (g) The packer's idle line is set at 0.200 mW (the idle generator, the pattern copy's range and leakage), with
  the same cut in the gap super blocks of the other workloads, -0.037 / -0.132 / -0.180. No design is behind it yet.
- (h) The ingress capture register loads only while the link carries symbols for the unpacker (``u_ingress`` idle
  0.050), and the registers of ``u_regs`` and ``u_cfg_sync`` that are clocked in every cycle load only on their
  events (0.040 at 1080p60, 0.035 idle), -0.023 at 1080p60 and -0.050 idle. Both were assumptions of the earlier
  budget that release 1.1 did not meet.

With them the budget is 6.712, 2.610 and 0.914 mW, 38.9% and 13.6% routed (38.9% and 13.5% at the tree stage),
1.1 and 1.4 points inside the limits. The specification's power budget holds the lines.

Not checked
-----------

- The estimates are arithmetic on one database's figures. No change was built, and none of (a) to (h) is measured.
- (a) rests on ``packer-study-1``'s share of data super blocks, which was counted on an instrumented copy of the
  bench, not on a packer that bursts, and on gap super blocks costing at 1080p60 what they cost today.
- (b) shares each tree cell over its sinks by count, not by load. A real split tree will have other branches.
- (c) assumes that a tree without delay chains still meets skew, the port register bounds and hold, which ``tree-2``'s
  three leaf-sizing trials did not. The hold buffers may change either way and are left as they are.
- (d) is ``leak-1``'s tree-stage result. How much the route and the ECO's setup repair take back is not measured.
- The report's roles rest on the names the flow gives its buffers, as before.
