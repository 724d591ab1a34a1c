Hand-off views of run full-1
============================

Run ``views-1`` built the hand-off views from the final database of run ``full-1`` (``6_final.odb``, RTL of commit
1bb2046) with ``make views VIEWS_DIR=build/views-h3`` on four threads, one OpenROAD or OpenSTA session at a time. It
wrote the GDS, the LEF and its stripe check, the netlist, SPEF for SS, FF and TT, Liberty models for SS and FF, and a
stand-alone SDC for each mode with its check, and then compared the models' port timing with flat timing. The build
from an empty folder took 29 minutes on a machine shared with other flow runs. After the annotation gained its
self-test, ``make views`` ran again and rebuilt every step after the SPEF and the netlist in 18 minutes, with the same
files and figures. The tables of the Kidwelly-PCON integration page were printed from the same folder by ``make
views-tables``.

Stand-alone constraints
-----------------------

Before this run the hand-off SDCs were copies of ``constraints/pcon_func.sdc`` and ``constraints/pcon_shift.sdc``.
Both source the sign-off command's ``sdc.tcl`` to place every port budget on the register nearest the mean clock
arrival, so a chip team without that command could not read them. ``flow/scripts/views_sdc.tcl`` now reads each mode's
constraints on the final database at SS, FF and TT, as sign-off reads them, and writes them back with ``write_sdc``.
Every port delay then names its register, for example::

    set_input_delay 500.0000 -clock [get_clocks {clk_link}] -max -add_delay -reference_pin [get_pins {u_cdc_fifo/entry_q[13][121]$_DFFE_PP_/CLK}] [get_ports {rx_data[0]}]

``write_sdc`` drops comments, so ``scripts/handoff_sdc.py annotate`` matches every exception of the written file with
the exception of the source that covers it, by command, flags, value and objects, and puts the source's comment back
above it. It fails on a written exception that no source exception covers, or a source exception without a comment,
and its self-test feeds it both::

    Self-test: an added false path from tx_ready gives 1 problems
    Self-test: the source without the comment above line 21 gives 2 problems
    SELFTEST PASS

The flow-only bound ``set_max_delay 7000 -from $test_controls`` is not in the ``func`` file, because sign-off reads
the source with ``SIGNOFF_MODE`` set.

``scripts/handoff_sdc.py check`` then compares each hand-off file with the file that the session wrote, command by
command, and times it in a fresh OpenSTA session with the kit's Liberty (its sequential files as described under Clock
gates in shift), the hand-off netlist and the three SPEF files. The figures are the worst setup and hold slack of
every clock pair and of 15 named ports at each corner, 114 in all, and each must agree with the source constraints on
the database within 0.01 ps and end at the same pin. Both modes agree exactly and read without a message::

    CHECK PASS: 114 figures agree within 0.01 ps, and the file reads without a message

.. list-table:: Worst slack of each mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, hand-off SDC
     - Setup, sign-off ``base-4``
     - Hold, hand-off SDC
     - Hold, sign-off ``base-4``
   * - ``func``
     - SS
     - -12.07
     - -12.07
     - 2.75
     - 2.75
   * - ``func``
     - FF
     - 167.57
     - 167.02
     - -13.80
     - -13.80
   * - ``func``
     - TT
     - 117.89
     - 116.86
     - 0.06
     - 0.06
   * - ``shift``
     - SS
     - 408.85
     - 408.85
     - 2.75
     - 2.75
   * - ``shift``
     - FF
     - 623.66
     - 623.66
     - -13.80
     - -13.80
   * - ``shift``
     - TT
     - 546.46
     - 546.46
     - 0.06
     - 0.06

The two differences are the setup of ``tx_ready`` at FF and TT. Sign-off runs one session for each corner and picks
the register nearest the mean arrival of that corner, while the hand-off file names one register for all three corners
(``u_frl_packer/issue_word_q[3]`` for ``clk_core``), whose latency sits 0.5 ps and 1.0 ps off the corner's own choice.
The hand-off file is the more optimistic of the two there, by at most 1.03 ps.

The first self-test dropped the first false path of the file, the hold false path from the reset pins, and the check
passed it::

    Self-test FAIL: the check passes the dropped exception

The reset pins carry no input delay, so no hold check starts there with or without that exception, and no figure
moved. The command comparison was added for exceptions of that kind, and the self-test now drops the hold false path
from ``clk_link`` to ``clk_core`` and raises one port delay by 10 ps. Both comparisons reject both faults in each
mode::

    Self-test: 1 commands and 3 figures differ, first figure: FF clocks clk_link clk_core min: None against -106.1032 ps
    Self-test: 2 commands and 6 figures differ, first figure: FF clocks clk_link clk_link max: 407.4637 against 397.4637 ps
    SELFTEST PASS

Clock gates in shift
--------------------

The first build timed ``shift`` with the kit's sequential Liberty as the flow lists it, and its hold figures came out
well above sign-off's. With ``scan_enable`` held high by case analysis, the condition ``(ENA) + (!ENA * SE)`` on the
falling ``CLK`` to ``GCLK`` arc of every ``ICG*`` cell is true, and OpenSTA then keeps that conditional arc alone. The
rising clock edge stopped at every clock gate, so every gated register and SRAM went untimed in ``shift`` without a
message, and the paths from the scan inputs found no timed endpoint at all. A report to the bank 2 write data in
``shift`` at FF printed ``No paths found``, and the clock reached the SRAM's clock pin only on its falling edge as an
unconstrained path. ``make views`` now writes copies of the nine ``asap7sc7p5t_SEQ_*`` files without that condition
under ``build/views-h3/work/liberty/`` (ten lines in each) and lists them in place of the kit's files for every
session. ``func``, where the condition is not constant, gave the same 114 figures with either set.

.. list-table:: Worst hold slack in ``shift`` (ps)
   :header-rows: 1

   * - Corner
     - Kit's Liberty
     - Copies without the condition
     - Sign-off ``base-4``
   * - SS
     - 31.62, ``u_cfg_sync/status_audio_cts[7]`` scan input
     - 2.75
     - 2.75
   * - FF
     - 8.56, ``u_regs/header_errors_q[4]`` scan input
     - -13.80, bank 2 write data
     - -13.80
   * - TT
     - 16.47, ``u_cfg_sync/status_audio_cts[7]`` scan input
     - 0.06
     - 0.06

Parasitics
----------

``flow/scripts/views_spef.tcl`` extracts each of SS, FF and TT in a session of its own. The kit holds one set of
extraction rules, so the three files are equal. Each of their 2,329,360 lines equals the line of sign-off's
``SS.spef`` of run ``base-4``, apart from the date and the hierarchy divider (``/`` with escaped names here, ``|`` in
sign-off's file).

Timing models against flat timing
---------------------------------

``flow/scripts/views_ports.tcl`` times a few port paths of each clock twice at SS and FF: flat, on the database with
the corner's SPEF, and through ``pcon_SS.lib`` or ``pcon_FF.lib`` in a fresh OpenSTA session with a wrapper around the
model. With no external delay, the slacks compare the block's side of each port, and the hold slacks of the inputs are
negative in both sessions, since the registers' clock arrives a few hundred picoseconds after the edge at the pin.

.. Generated by scripts/views_tables.py (Port paths, timing model against flat timing); do not edit by hand.

.. list-table:: Port paths, timing model against flat timing
   :header-rows: 1

   * - Corner
     - Port
     - Check
     - Flat slack (ps)
     - Model slack (ps)
     - Model less flat (ps)
     - Register in the flat path
   * - SS
     - ``rx_data[0]``
     - setup
     - 1356.0
     - 1381.5
     - +25.5
     - ``u_ingress/rx_data_q[0]$_DFF_P_/D``
   * - SS
     - ``rx_data[0]``
     - hold
     - -259.1
     - -234.3
     - +24.8
     - ``u_ingress/rx_data_q[0]$_DFF_P_/D``
   * - SS
     - ``rx_data[31]``
     - setup
     - 1362.1
     - 1387.6
     - +25.5
     - ``u_ingress/rx_data_q[31]$_DFF_P_/D``
   * - SS
     - ``rx_data[31]``
     - hold
     - -264.7
     - -239.9
     - +24.8
     - ``u_ingress/rx_data_q[31]$_DFF_P_/D``
   * - SS
     - ``rx_control[0]``
     - setup
     - 1358.0
     - 1383.5
     - +25.5
     - ``u_ingress/rx_control_q[0]$_DFF_P_/D``
   * - SS
     - ``rx_control[0]``
     - hold
     - -260.8
     - -236.1
     - +24.8
     - ``u_ingress/rx_control_q[0]$_DFF_P_/D``
   * - SS
     - ``rx_valid``
     - setup
     - 1346.5
     - 1372.5
     - +26.0
     - ``u_ingress/rx_valid_q$_DFF_P_/D``
   * - SS
     - ``rx_valid``
     - hold
     - -247.0
     - -221.5
     - +25.5
     - ``u_ingress/rx_valid_q$_DFF_P_/D``
   * - SS
     - ``cfg_rsp_ready``
     - setup
     - 1030.2
     - 1060.7
     - +30.5
     - ``u_regs/_2267_/ENA``
   * - SS
     - ``cfg_rsp_ready``
     - hold
     - -216.5
     - -188.6
     - +27.9
     - ``u_regs/queue_count_q[0]$_SDFFE_PP0P_/D``
   * - SS
     - ``tx_ready``
     - setup
     - 1024.5
     - 1060.5
     - +36.0
     - ``u_frl_packer/u_output/slip_write_q[2]$_DFF_P_/D``
   * - SS
     - ``tx_ready``
     - hold
     - -438.7
     - -409.2
     - +29.5
     - ``u_frl_packer/u_output/gen_encoder[0].u_encoder/state_q[19]$_SDFFE_PP0P_/D``
   * - SS
     - ``cfg_rsp_data[0]``
     - setup
     - 606.7
     - 577.8
     - -28.9
     - ``u_regs/cfg_rsp_data[0]$_DFFE_PP_/QN``
   * - SS
     - ``cfg_rsp_data[0]``
     - hold
     - 498.7
     - 537.1
     - +38.4
     - ``u_regs/cfg_rsp_data[0]$_DFFE_PP_/QN``
   * - SS
     - ``cfg_rsp_data[31]``
     - setup
     - 604.7
     - 575.6
     - -29.0
     - ``u_regs/cfg_rsp_data[31]$_DFFE_PP_/QN``
   * - SS
     - ``cfg_rsp_data[31]``
     - hold
     - 496.1
     - 535.5
     - +39.4
     - ``u_regs/cfg_rsp_data[31]$_DFFE_PP_/QN``
   * - SS
     - ``cfg_rsp_valid``
     - setup
     - 545.7
     - 518.0
     - -27.7
     - ``u_reset_sync_link/u_stage2/QN``
   * - SS
     - ``cfg_rsp_valid``
     - hold
     - 498.7
     - 583.1
     - +84.4
     - ``u_regs/response_valid_q$_SDFFE_PP0P_/QN``
   * - SS
     - ``tx_chars[0]``
     - setup
     - 146.4
     - 119.5
     - -26.9
     - ``u_frl_packer/u_output/tx_chars[0]$_DFFE_PP_/QN``
   * - SS
     - ``tx_chars[0]``
     - hold
     - 608.6
     - 646.8
     - +38.2
     - ``u_frl_packer/u_output/tx_chars[0]$_DFFE_PP_/QN``
   * - SS
     - ``tx_chars[63]``
     - setup
     - 116.8
     - 89.9
     - -26.9
     - ``u_frl_packer/u_output/tx_chars[63]$_DFFE_PP_/QN``
   * - SS
     - ``tx_chars[63]``
     - hold
     - 640.9
     - 678.8
     - +37.9
     - ``u_frl_packer/u_output/tx_chars[63]$_DFFE_PP_/QN``
   * - SS
     - ``tx_valid``
     - setup
     - 23.1
     - -4.7
     - -27.8
     - ``u_reset_sync_core/u_stage2/QN``
   * - SS
     - ``tx_valid``
     - hold
     - 703.1
     - 751.1
     - +48.0
     - ``u_reset_sync_core/u_stage2/QN``
   * - FF
     - ``rx_data[0]``
     - setup
     - 1319.1
     - 1333.4
     - +14.3
     - ``u_ingress/rx_data_q[0]$_DFF_P_/D``
   * - FF
     - ``rx_data[0]``
     - hold
     - -180.6
     - -166.0
     - +14.7
     - ``u_ingress/rx_data_q[0]$_DFF_P_/D``
   * - FF
     - ``rx_data[31]``
     - setup
     - 1322.7
     - 1337.1
     - +14.3
     - ``u_ingress/rx_data_q[31]$_DFF_P_/D``
   * - FF
     - ``rx_data[31]``
     - hold
     - -184.5
     - -169.8
     - +14.7
     - ``u_ingress/rx_data_q[31]$_DFF_P_/D``
   * - FF
     - ``rx_control[0]``
     - setup
     - 1320.2
     - 1334.5
     - +14.3
     - ``u_ingress/rx_control_q[0]$_DFF_P_/D``
   * - FF
     - ``rx_control[0]``
     - hold
     - -181.7
     - -167.1
     - +14.6
     - ``u_ingress/rx_control_q[0]$_DFF_P_/D``
   * - FF
     - ``rx_valid``
     - setup
     - 1312.5
     - 1327.2
     - +14.6
     - ``u_ingress/rx_valid_q$_DFF_P_/D``
   * - FF
     - ``rx_valid``
     - hold
     - -176.7
     - -161.8
     - +14.9
     - ``u_ingress/rx_valid_q$_DFF_P_/D``
   * - FF
     - ``cfg_rsp_ready``
     - setup
     - 1138.6
     - 1156.0
     - +17.4
     - ``u_regs/_2267_/ENA``
   * - FF
     - ``cfg_rsp_ready``
     - hold
     - -156.0
     - -139.9
     - +16.1
     - ``u_regs/response_valid_q$_SDFFE_PP0P_/D``
   * - FF
     - ``tx_ready``
     - setup
     - 946.1
     - 970.7
     - +24.6
     - ``u_frl_packer/u_output/tx_chars[0]$_DFFE_PP_/D``
   * - FF
     - ``tx_ready``
     - hold
     - -272.0
     - -252.4
     - +19.6
     - ``u_frl_packer/u_output/tx_real_q$_DFF_P_/D``
   * - FF
     - ``cfg_rsp_data[0]``
     - setup
     - 865.4
     - 852.7
     - -12.7
     - ``u_regs/cfg_rsp_data[0]$_DFFE_PP_/QN``
   * - FF
     - ``cfg_rsp_data[0]``
     - hold
     - 284.1
     - 303.9
     - +19.8
     - ``u_regs/cfg_rsp_data[0]$_DFFE_PP_/QN``
   * - FF
     - ``cfg_rsp_data[31]``
     - setup
     - 866.0
     - 853.0
     - -13.0
     - ``u_regs/cfg_rsp_data[31]$_DFFE_PP_/QN``
   * - FF
     - ``cfg_rsp_data[31]``
     - hold
     - 283.3
     - 303.3
     - +20.0
     - ``u_regs/cfg_rsp_data[31]$_DFFE_PP_/QN``
   * - FF
     - ``cfg_rsp_valid``
     - setup
     - 833.8
     - 821.0
     - -12.8
     - ``u_reset_sync_link/u_stage2/QN``
   * - FF
     - ``cfg_rsp_valid``
     - hold
     - 284.3
     - 326.9
     - +42.6
     - ``u_regs/response_valid_q$_SDFFE_PP0P_/QN``
   * - FF
     - ``tx_chars[0]``
     - setup
     - 446.4
     - 434.1
     - -12.3
     - ``u_frl_packer/u_output/tx_chars[0]$_DFFE_PP_/QN``
   * - FF
     - ``tx_chars[0]``
     - hold
     - 357.3
     - 376.7
     - +19.4
     - ``u_frl_packer/u_output/tx_chars[0]$_DFFE_PP_/QN``
   * - FF
     - ``tx_chars[63]``
     - setup
     - 432.1
     - 419.8
     - -12.3
     - ``u_frl_packer/u_output/tx_chars[63]$_DFFE_PP_/QN``
   * - FF
     - ``tx_chars[63]``
     - hold
     - 370.3
     - 389.5
     - +19.2
     - ``u_frl_packer/u_output/tx_chars[63]$_DFFE_PP_/QN``
   * - FF
     - ``tx_valid``
     - setup
     - 378.1
     - 366.2
     - -11.9
     - ``u_frl_packer/u_output/tx_valid_q$_DFF_P_/QN``
   * - FF
     - ``tx_valid``
     - hold
     - 401.4
     - 438.1
     - +36.6
     - ``u_reset_sync_core/u_stage2/QN``

Both sessions read the hand-off functional SDC without its port delays and drivers, and then count every data port
from its clock edge at the block's pin with zero external delay. A positive difference means that the model is
optimistic.

At SS the inputs agree exactly once the derates are taken out of both sessions (table below), so their differences are
the OCV derate. ``write_timing_model`` leaves the SDC's derates out of the model, and the chip's derates do not reach
a setup or hold arc, so an input check through the model misses 5% of the data delay and of the clock latency, 25 to
36 ps at SS and 14 to 25 ps at FF. The outputs differ even without derates, with the model's clock-to-output about 26
ps longer than the flat path for setup, and its earliest output change 40 to 89 ps later than the flat path for hold.
The model is therefore pessimistic for output setup and optimistic for output hold and for both input checks.

.. list-table:: Model against flat at SS, no derate in either session (ps)
   :header-rows: 1

   * - Port
     - Setup, model less flat
     - Hold, model less flat
   * - ``rx_data[0]``, ``rx_valid``, ``cfg_rsp_ready``, ``tx_ready``
     - 0.0
     - 0.0
   * - ``cfg_rsp_data[0]``
     - -27.5
     - +40.4
   * - ``cfg_rsp_valid``
     - -26.4
     - +88.9
   * - ``tx_chars[0]``
     - -25.6
     - +40.2
   * - ``tx_valid``
     - -26.5
     - +50.5

These two runs without derates were made by hand with a copy of the ``func`` file without its ``set_timing_derate``
lines and are not part of ``make views``. The integration page now tells the chip team to sign off the ports with the
netlist, the SPEF and the hand-off SDC, and to use the models only for planning.

Abstract
--------

The stripe check passed on the new abstract and rejected its three broken abstracts, as before::

    84 reserved stripes, 86.016 of 257.040 um (33.5% of the width)
    PASS: every reserved M7 stripe is open

Not done
--------

- The models were not changed. Carrying the derate in the model's check arcs, or writing the output arcs from the
  early and late paths apart, needs a change to how ``write_timing_model`` is run and was not tried.
- The hand-off SDC names one register for all three corners. A file for each corner would match sign-off to the
  picosecond, at the cost of three files per mode.
- The check compares worst paths per clock pair and 15 named ports, not every endpoint. A fault that changes only a
  path that is not the worst of its group is caught by the command comparison alone.
- The views are of ``full-1``, built from the RTL before commit d24a0ca, which changed the bank clock gates. They must
  be rebuilt from the next database.
