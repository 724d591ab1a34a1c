Power breakdown of the three workloads
======================================

Run ``power-breakdown-1`` took a copy of the routed database of run ``full-1`` (RTL commit 1bb2046, flow commit
52d2e04) with its SPEF and ran the power and IR reports of the same commit as this record on it::

    make -k power-report ir-report REPORTS_ODB=<full-1 results>/6_final.odb REPORTS_DIR=<folder>

The ``-k`` lets the IR report run although the power report fails on its two ratios. The power report builds the
bench on the database's netlist with Verilator, runs ``test=workload``, ``test=video1080`` and ``test=idle``, and
takes the standard-cell power of each bench window from OpenROAD at SS (0.63 V, 100 C) with the SAIF of that window.
Every figure below comes from this run. The totals are those of ``full-1``: 10.67 mW at full load, 7.38 mW (69.2%)
in 1080p60 against a 40% limit, and 3.12 mW (29.3%) idle against 15%.

The first attempt stopped at the first power evaluation::

    [ERROR STA-0169] .../workload.saif line 351439,

The SAIF that Verilator writes for the current bench has a second top scope after ``pcon_tb``, the bench package
``pcon_tb_pkg``, and the OpenSTA reader takes only one. The power report now drops every top scope but the bench's
when it cuts the window file.

How the figures are made
------------------------

The report traces each clock from its port through buffers, inverters and gates to the register and SRAM clock pins,
so it finds the clock network by connection and Liberty function, never by instance name. Each standard cell then
gets one role:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Role
     - Cells
   * - clock tree
     - every buffer and inverter on a traced clock net, including the tree's delay buffers, its dummy loads and the
       repair buffers that landed on clock nets
   * - clock gates
     - every integrated clock-gate cell (Liberty ``clock_gating_integrated_cell``)
   * - register clock pins
     - the internal power that the Liberty charges to each register's clock pin
   * - register data
     - the rest of each register's power: data and scan pins, output transitions, output net and leakage
   * - hold buffers
     - buffers and inverters off the clock nets whose names start with ``hold``
   * - other repair buffers
     - buffers and inverters off the clock nets named by the flow's repair and port buffering steps (``place``,
       ``wire``, ``rebuffer``, ``max_length``, ``load_slew``, ``input``, ``output`` and similar)
   * - combinational
     - every other cell, synthesis buffers and tie cells included

OpenSTA charges the switching power of a net to the cell that drives it, so the clock wires and the capacitance of
every register clock pin are in the tree and gate rows. OpenSTA gives no power per pin, so the clock-pin figure comes
from a second evaluation in the same session. Every register pin other than the clock keeps its duty but loses its
transitions, and the register's internal power is then the clock pin's alone. The duty is kept because the clock
pin's energy table is chosen by the state of the other pins. The report refuses that second pass if any register
still shows switching power.

The clock rate of a register is its clock pin's toggle count in the window over that of its domain's port. The open
share of a gate is its gated output's toggle count over the port's, so a nested gate shows its parents' gating as
well. A section of the tree is everything below one coarse gate (``u_gate_*``), or, for "ungated", everything
between a port and the coarse gates, synthesis gates and the registers behind them included. Threshold voltage is
read from the master suffix (``_L``, ``_R``, ``_SL``).

Power by role
-------------

.. list-table:: Standard-cell power (mW, and share of the workload's own total)
   :header-rows: 1

   * - Role
     - Full load
     - 1080p60
     - Idle
   * - clock tree
     - 3.855 (36.1%)
     - 3.419 (46.3%)
     - 1.394 (44.6%)
   * - clock gates
     - 0.073 (0.7%)
     - 0.056 (0.8%)
     - 0.013 (0.4%)
   * - register clock pins
     - 2.158 (20.2%)
     - 1.885 (25.5%)
     - 0.702 (22.5%)
   * - clock network, the three rows above
     - 6.085 (57.1%)
     - 5.361 (72.6%)
     - 2.109 (67.5%)
   * - register data
     - 1.123 (10.5%)
     - 0.456 (6.2%)
     - 0.259 (8.3%)
   * - combinational
     - 2.170 (20.3%)
     - 1.195 (16.2%)
     - 0.538 (17.2%)
   * - hold buffers
     - 0.309 (2.9%)
     - 0.071 (1.0%)
     - 0.031 (1.0%)
   * - other repair buffers
     - 0.980 (9.2%)
     - 0.298 (4.0%)
     - 0.185 (5.9%)
   * - all standard cells
     - 10.666
     - 7.380
     - 3.123
   * - internal
     - 6.588 (61.8%)
     - 4.768 (64.6%)
     - 1.841 (59.0%)
   * - switching
     - 3.628 (34.0%)
     - 2.146 (29.1%)
     - 0.742 (23.8%)
   * - leakage
     - 0.451 (4.2%)
     - 0.466 (6.3%)
     - 0.539 (17.3%)

The clock-tree row is larger than the "top clock buffers" line of the report's table by unit (3.487, 3.052 and
1.366 mW), because that table counts only the tree cells at the top of the hierarchy by name, while the role counts
every cell on a clock net.

.. list-table:: Threshold voltage (share of standard-cell power, and of its leakage)
   :header-rows: 1

   * - Threshold
     - Cells
     - Power, full load
     - Power, 1080p60
     - Power, idle
     - Leakage, idle
   * - LVT
     - 18,368
     - 84.5%
     - 87.9%
     - 88.3%
     - 80.6%
   * - RVT
     - 24,264
     - 11.6%
     - 7.9%
     - 7.5%
     - 8.1%
   * - SLVT
     - 496
     - 3.9%
     - 4.2%
     - 4.2%
     - 11.3%

Clock activity and gates
------------------------

.. list-table:: Registers by domain (full load, 1080p60, idle)
   :header-rows: 1

   * - Domain
     - Registers
     - Clock pin toggles
     - Mean clock rate
     - Clocked in every cycle
     - Their clock-pin power (mW)
   * - ``clk_core``
     - 3,902
     - 71.9%, 66.8%, 10.2%
     - 0.376, 0.337, 0.095
     - 1,248, 1,248, 326
     - 1.405, 1.425, 0.377
   * - ``clk_link``
     - 3,003
     - 90.7%, 90.7%, 14.4%
     - 0.216, 0.159, 0.112
     - 337, 337, 337
     - 0.274, 0.275, 0.279

.. list-table:: Tree sections (mW): tree and gates, then register clock pins
   :header-rows: 1

   * - Section
     - Registers
     - Mean clock rate (full, 1080p60, idle)
     - Full load
     - 1080p60
     - Idle
   * - ``clk_core`` ungated
     - 623
     - 0.675, 0.603, 0.593
     - 0.916, 0.477
     - 0.841, 0.429
     - 0.821, 0.423
   * - ``u_gate_video``
     - 1,191
     - 0.255, 0.188, 0
     - 1.030, 0.349
     - 0.860, 0.260
     - 0.024, 0
   * - ``u_gate_audio``
     - 1,111
     - 0.223, 0.222, 0
     - 0.524, 0.282
     - 0.522, 0.281
     - 0.017, 0
   * - ``u_gate_packer``
     - 977
     - 0.506, 0.480, 0
     - 0.566, 0.536
     - 0.529, 0.528
     - 0.013, 0
   * - ``clk_link`` ungated
     - 2,693
     - 0.188, 0.160, 0.125
     - 0.713, 0.403
     - 0.619, 0.349
     - 0.526, 0.279
   * - ``u_gate_ingress``
     - 310
     - 0.464, 0.153, 0
     - 0.179, 0.111
     - 0.104, 0.038
     - 0.005, 0

Delay chains (tree cells that drive a single tree cell) cost 0.265 mW in the ungated ``clk_core`` section and
0.137 mW in the ungated ``clk_link`` section in all three workloads, and 0.146 mW below ``u_gate_video`` whenever it
is open.

.. list-table:: Open share of port cycles of the coarse gates, the SRAM leaf gates and the largest synthesis gates
   :header-rows: 1

   * - Gate
     - Domain
     - Registers below
     - Full load
     - 1080p60
     - Idle
   * - ``u_gate_video/u_icg``
     - ``clk_core``
     - 1,191
     - 1.000
     - 1.000
     - 0
   * - ``u_gate_audio/u_icg``
     - ``clk_core``
     - 1,111
     - 1.000
     - 1.000
     - 0
   * - ``u_gate_packer/u_icg``
     - ``clk_core``
     - 977
     - 1.000
     - 1.000
     - 0
   * - ``u_gate_ingress/u_icg``
     - ``clk_link``
     - 310
     - 0.966
     - 0.874
     - 0
   * - rate-buffer bank leaf gates, each of eight
     - ``clk_core``
     - SRAM
     - 0.085
     - 0.011
     - 0
   * - audio sample leaf gates, each of two
     - ``clk_core``
     - SRAM
     - 0.001
     - 0.000
     - 0
   * - infoframe leaf gate
     - ``clk_core``
     - SRAM
     - 0
     - 0
     - 0
   * - two timing-regenerator gates
     - ``clk_core``
     - 144 and 143
     - 0
     - 0
     - 0
   * - crossing FIFO write side, each of 16 gates
     - ``clk_link``
     - 122
     - 0.020
     - 0.003
     - 0
   * - crossing FIFO read side
     - ``clk_core``
     - 122
     - 0.230
     - 0.029
     - 0
   * - ingress FIFO write entry
     - ``clk_link``
     - 122
     - 0.319
     - 0.040
     - 0
   * - two rate-buffer read and write gates
     - ``clk_core``
     - 121 each
     - 0.455, 0.228
     - 0.058, 0.029
     - 0
   * - packer output stage (``tx_chars``)
     - ``clk_core``
     - 64
     - 0.921
     - 0.634
     - 0.593
   * - register file response (``cfg_rsp_data``)
     - ``clk_link``
     - 32
     - 1.000
     - 1.000
     - 1.000

The report lists every one of the 113 gates with its domain, kind, parent and register counts in ``power.json``.
The synthesis gates carry synthesis names (``u_timing_regen/_6961_`` and so on), which change with every synthesis,
so they are described here by the registers below them.

Where the idle power goes
-------------------------

- All four coarse gates stay closed for the whole idle window. What they cut off costs 0.06 mW, the leakage of the
  gated tree sections.
- The ungated part of the ``clk_core`` tree costs 0.82 mW, of which 0.27 mW is delay chains and 0.44 mW leaf
  buffers, for 623 registers whose clock pins add 0.42 mW.
- The ungated part of the ``clk_link`` tree costs 0.53 mW (0.14 mW of delay chains) for 2,693 registers, most of
  them behind synthesis gates that stay closed, so their clock pins add only 0.28 mW.
- 663 registers are clocked in every cycle (326 in ``clk_core``, 337 in ``clk_link``), 0.66 mW of the 0.70 mW of
  register clock-pin power. The largest groups are the packer's pattern copy ``u_pattern/multiple_q`` (63
  registers), the configuration shadows ``u_cfg_sync/shadow_q`` (44) and ``status_hold_q`` (40), the ingress
  capture ``rx_data_q`` (32), the register file's ``scratch_q`` (32) and ``cfg_rsp_data`` (32, behind a synthesis gate
  that is open in every cycle), the audio measurement counters ``link_count_q`` and ``link_gray_q``, and the rate
  buffer's ``fill_level`` and ``target_low_q``. The packer's ``tx_chars`` (64) is clocked in 59% of the cycles.
- Leakage is 0.54 mW (17%). LVT cells carry 81% of it and the 496 SLVT cells 11%.

Where the 1080p60 power goes
----------------------------

- The video, audio and packer gates are open in every cycle and the ingress gate in 87%, because a stream is active.
  The sections below the three core gates cost 1.91 mW of tree and gates and 1.07 mW of register clock pins.
- Below those gates most registers are idle: the mean clock rate is 0.19 below ``u_gate_video``, 0.22 below
  ``u_gate_audio`` and 0.48 below ``u_gate_packer``. Many synthesis gates there are closed (the two
  timing-regenerator gates of 144 and 143 registers in every workload), but the tree down to them runs in every
  cycle.
- 1,585 registers are clocked in every cycle, 1.70 mW of the 1.89 mW of register clock-pin power. The largest groups
  are the packer's five datapath stages (``read_word_q``, ``issue_word_q``, ``select_word_q``, ``pack_word_q`` and
  ``assembly_word_q``, 64 registers each, 0.37 mW), the four RS encoder states (32 each, 0.13 mW), the audio
  ``infoframe_valid_q`` and ``pending_q`` (32 each) and the timing regenerator's ``m_q``, ``m_next_q``, ``d_q``,
  ``acc_q`` and ``offset_q``, besides the groups that run in idle too.
- The ungated sections cost about what they cost idle (0.84 and 0.43 mW in ``clk_core``, 0.62 and 0.35 mW in
  ``clk_link``). The delay chains of all sections together cost 0.62 mW.
- The rate-buffer banks are accessed in 1.1% of the cycles and the sample SRAMs almost never.

SRAM power and static IR
------------------------

The IR report sets the power of each SRAM from the requirements' figures (2.5 mW per 256x128 and 0.8 mW per smaller
macro when accessed in every cycle, 0.05 mW when disabled), scaled by the share of cycles with ``ce_in`` high in the
netlist simulation. In the zero-delay netlist simulation that share of time equals the share of cycles. Sign-off
power rests on the fakeram Liberty instead, and the report checks that its figure is not below the requirements' for
any macro in any workload. Both rest on typical-only views, so the SRAM figures are estimates.

.. list-table:: SRAM power per macro (mW, estimates)
   :header-rows: 1

   * - Workload
     - Macro
     - Accesses per cycle
     - Requirements
     - Liberty
   * - full load
     - ``fakeram_256x128``
     - 0.0853
     - 0.259
     - 0.390
   * - full load
     - ``fakeram7_256x32``
     - 0.0009
     - 0.051
     - 0.132
   * - full load
     - ``fakeram7_128x64``
     - 0
     - 0.050
     - 0.129
   * - 1080p60
     - ``fakeram_256x128``
     - 0.0107
     - 0.076
     - 0.162
   * - 1080p60 and idle
     - the two smaller types
     - 0
     - 0.050
     - 0.129
   * - idle
     - ``fakeram_256x128``
     - 0
     - 0.050
     - 0.129

The IR run now reads a copy of the SRAM Liberty with its power removed, so that the SRAM input pins load their nets
and the grid sees only the power set for each macro. Its standard-cell power matches the power report (10.667 mW at
full load), where the previous IR report, without those pin loads, had 10.563 mW (1.0% less, 0.2% less in 1080p60
and the same idle). The report now refuses a difference over 0.5%. The grid is solved at each workload's power and
the drop is scaled by 1.25, which is exact for the linear solve. The drops are those of the previous report to the
digits shown.

.. list-table:: Static IR drop at 1.25 times the power (limit 3%)
   :header-rows: 1

   * - Workload
     - Cells and SRAMs (mW)
     - At 1.25 times (mW)
     - VDD
     - VSS
     - Worst point (um)
   * - full load
     - 10.667 + 2.224
     - 16.11
     - 7.49 mV, 1.19%
     - 6.70 mV, 1.06%
     - (161.2, 75.9), a ``u_gate_video`` tree buffer
   * - 1080p60
     - 7.380 + 0.762
     - 10.18
     - 7.27 mV, 1.15%
     - 6.54 mV, 1.04%
     - as full load
   * - idle
     - 3.122 + 0.550
     - 4.59
     - 4.51 mV, 0.72%
     - 4.04 mV, 0.64%
     - (112.6, 44.0), a ``clk_core`` tree buffer

Self-tests
----------

Both reports ran their self-tests and each bad input was rejected: a bench run without a power window, a register
clocked from no port, a clock-pin pass that kept data activity, a power list without one register, an activity
file without the clock gates, roles that miss 5% of the power, idle measured with the full-load activity (100% of
full load, over 15%), the full-load grid with every SRAM at 1 W, SRAM Liberty power at a hundredth of its value, the
kit's own SRAM Liberty offered as powerless, a grid total that leaves out 10 mW, and cell power 2% above the IR
run's.

Not checked
-----------

- The clock-pin split rests on the Liberty's own division of energy between the clock pin and the output pin. The
  output transition's energy counts as register data.
- The repair-buffer rows depend on the names that the flow gives its buffers. A buffer that the flow names
  otherwise counts as combinational.
- The IR drop is a static solve with the bump feed points of ``scripts/bumps.py`` and no package resistance.
