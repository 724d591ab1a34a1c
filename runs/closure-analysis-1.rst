Closure analysis of run full-1
==============================

Run ``closure-analysis-1`` timed the routed database of run ``full-1`` (``6_final.odb``) again in OpenROAD, one
corner per session and three threads, to find why sign-off run ``base-4`` left hold, slew, clock-slew and port-skew
misses. Each session read the NLDM Liberty of one corner (LVT, RVT and SLVT, and the fakeram views), the committed
functional SDC with the tree built and the test controls held at 0, and one of three parasitic sources: the flow's
SPEF, the SPEF that sign-off extracted in its run ``s1``, or the placement estimate (``estimate_parasitics
-placement`` with the flow's layer RC and M5 for clock wires). The flow's SPEF and sign-off's are the same
extraction: after the hierarchy divider, their net sections are identical, so every routed figure below holds for
both.

Hold at the rate-buffer write data
----------------------------------

The 18 failing endpoints are ``wd_in`` pins of banks 1, 2 and 3, launched by ``u_rate_buffer/wr_data_q``. Those
registers hang on the rate buffer's own synthesis gate ``u_rate_buffer/_3234_``, the earliest branch of
``clk_core``, while the macro is clocked after the tap buffer and its leaf gate. At FF the macro clock therefore
arrives 124 ps after the launching register, and hold repair has to fill that gap, the macro's 50 ps hold time and
the uncertainty with buffers. The worst path, timed from the same final database with each source::

    estimate:  launch CLK 301.4  wd_in 482.4  macro clk 413.5  CRPR -18.2  slack +29.1
    routed:    launch CLK 276.3  wd_in 428.0  macro clk 400.3  CRPR -16.5  slack -13.8

.. list-table:: Change from estimate to routed, ``gen_bank[2]`` ``wd_in[112]``, FF
   :header-rows: 1

   * - Part
     - Change (ps)
     - Effect on slack (ps)
   * - Launch clock arrival
     - -25.1
     - -25.1
   * - Data path, register clock to ``wd_in``
     - -29.3
     - -29.3
   * - Macro clock arrival
     - -13.2
     - +13.2
   * - Clock reconvergence credit
     - -1.7
     - +1.7
   * - Slack
     -
     - -42.9

Both the clock and the data speed up after route, but the data path loses most. The estimate puts 53 ps on the
last net (``place3156``, BUFx5 into five macro pins, 30 fF), and the extraction only 34 ps. The flow repaired hold
last at global route, to its 10 ps margin, and the route report shows only two scan-input misses of -2.2 ps there,
so the write-data paths met the margin at that stage and lost about 24 ps in detailed route. A rerun of the global
route estimate from ``route.guide`` was tried but annotated some nets with no wire, and it is not used.

The miss is made by the clock offset (124 ps), which leaves the paths with long buffered data nets, and by a repair
margin smaller than the estimate's error on those nets. To fix it, add hold margin only at the macro inputs, in the
flow's constraints and not in sign-off's, for example ``set_clock_uncertainty -hold 45`` on the macros' ``clk`` pins
inside the existing ``SIGNOFF_MODE`` test, and move the ``_3234_`` branch later (see the clock skew section below).
Raising ``HOLD_SLACK_MARGIN`` would also work, but it applies to every endpoint (4,680 had hold misses after the
tree), so it adds buffers where the estimate is not in error.

Data slew
---------

Every pin over 320 ps at SS is at the end of a long net in the north macro row. Sign-off saw 18 pins, and only the
``rd_ptr_q[6]`` net fails at TT and FF too.

.. list-table:: Pins over 320 ps at SS, routed
   :header-rows: 1

   * - Driver (cell)
     - Sink pins over (SS, ps)
     - Fanout, HPWL, wire cap
     - Where the driver sits
   * - ``_1797_`` (AO22x1)
     - ``_1804_/A`` 372, own ``Y`` 366
     - 1, 97 um, 22.5 fF
     - channel of banks 4 and 5, soft blockage
   * - ``wire4046`` (BUFx16f, SLVT)
     - ``rd_ptr_q[6]/D`` 368 (TT 361, FF 357)
     - 1, 228 um, 61.7 fF
     - west column, 16 um from bank 0
   * - ``_2000_`` (AO22x1)
     - ``_2004_/B`` 364, own ``Y`` 349
     - 1, 101 um, 21.1 fF
     - west column, 17 um from bank 0
   * - ``_1786_`` (AO22x1)
     - ``_1787_/D`` 352, own ``Y`` 347
     - 1, 94 um, 21.3 fF
     - east column, 24 um from bank 7
   * - ``_1884_`` (AO22x1)
     - ``_1886_/C`` 339, own ``Y`` 336
     - 1, 98 um, 20.9 fF
     - channel of banks 4 and 5, soft blockage
   * - ``_1888_`` (AO22x1)
     - ``_1892_/B`` 333, own ``Y`` 326
     - 1, 83 um, 19.9 fF
     - 3 um from bank 2
   * - ``place3209`` (BUFx2)
     - ``_1819_/A2`` 331, ``_1933_/A2`` 326
     - 13, 152 um, 36.5 fF
     - 3 um from bank 3
   * - ``_2193_`` (AO22x1)
     - ``_2197_/A`` 329, own ``Y`` 323
     - 1, 91 um, 19.7 fF
     - 3 um from bank 7
   * - ``_2156_`` (AO22x1)
     - ``_2159_/B`` 327, own ``Y`` 320
     - 1, 81 um, 19.7 fF
     - 6 um from bank 6
   * - ``u_audio/u_cts/_2945_`` (NAND2x1)
     - ``u_audio/_3207_/B`` 322
     - 1, 56 um, 19.2 fF
     - 14 um from the audio sample store

No driver or net is dont_touch, and every net is a signal net. The slew comes from wire resistance, so the figures
barely change with the corner. The flow repairs slew at global route without a slew margin, so a net estimated just
under 320 ps ends over it once routed. The x1 read-data multiplexers sit beside their macros' pins and drive about
90 um to the next stage. ``rd_ptr_q[6]`` was placed in the north-east corner, 228 um from the rest of the read
pointer, which sits in the north-west corner, and the long-wire buffer drives the whole span.

To fix it, set ``SLEW_MARGIN = 20`` and ``CAP_MARGIN = 20`` (repair then aims at 256 ps) and give
``repair_design`` a maximum wire length of about 100 um. Keeping the read pointer together is covered in the next
section.

Clock slew
----------

Twelve register clock pins are over 60 ps at TT. Eleven are read-pointer registers of ``u_rate_buffer`` behind the
synthesis gate ``_3231_`` (ICGx1, which only drives the root buffer of its branch). The tree builder gave these 12
registers (``rd_ptr_q[12:1]``) two leaf buffers near the gate, at the pin edge of bank 2, but the registers are
spread along the whole north edge: nine in the north-west corner, ``rd_ptr_q[4]`` in the channel of banks 2 and 3,
``rd_ptr_q[10]`` in the channel of banks 6 and 7, and ``rd_ptr_q[6]`` in the north-east corner. The twelfth pin is ``issue_q``, fed by a long-wire buffer that the
clock-net repair inserted.

.. list-table:: Clock pins over 60 ps at TT, routed
   :header-rows: 1

   * - Driver (cell)
     - Pins and slew (ps)
     - Fanout, HPWL, wire cap
   * - ``clkbuf_1_1_0_u_rate_buffer/_1540_`` (BUFx12)
     - ``rd_ptr_q[6]`` 160, ``[2]``, ``[3]``, ``[7]`` 75 to 76
     - 6, 249 um, 45.3 fF
   * - ``clkbuf_1_0_0_u_rate_buffer/_1540_`` (BUFx12)
     - ``rd_ptr_q[1]``, ``[5]``, ``[8]``, ``[9]``, ``[11]``, ``[12]`` 89 to 90, ``[10]`` 68
     - 7, 208 um, 38.8 fF
   * - ``max_length4289`` (BUFx16f, SLVT)
     - ``issue_q`` 95
     - 4, 149 um, 29.3 fF

A larger buffer does not help, because the slew builds up along a 200 um wire. To fix these pins, run
``repair_clock_nets -max_wire_length 60`` in the post-tree hook after the leaf gates are attached, which splits each
of the three nets into leaves of one or two registers. A placement group or region that holds ``rd_ptr_q`` within
about 30 um fixes the clock slew and the ``rd_ptr_q[6]`` data slew together. The macro clock pins reach 81 to 84 ps
at SS but stay within 60 ps at TT.

Port-register skew
------------------

Sign-off measured ``acc_q[12]`` 71 ps after the mean at SS. In this run, every late port register of ``clk_core``
belongs to ``u_timing_regen`` (``acc_q``, ``d_q`` and ``m_q``) and is clocked directly by the coarse gate
``u_gate_video/u_icg``, with no synthesis gate in between. Their clock path is::

    clkbuf_0_clk_core  clkbuf_1_0__f_clk_core  u_gate_video/u_icg
    delaybuf_30_clk_core ... delaybuf_35_clk_core  clkbuf_regs_1_clk_core
    clkbuf_0_video_clk_gated_regs  clkbuf_1_0_0_video_clk_gated_regs  max_length4290  clkbuf_leaf_4_video_clk_gated_regs

.. list-table:: Latest clk_core port registers, SS, late arrival against the late mean of 599.8 ps
   :header-rows: 1

   * - Register
     - Arrival (ps)
     - Over the mean (ps)
     - Branch
   * - ``acc_q[12]``, ``acc_q[10]``, ``acc_q[6]``, ``acc_q[9]``, ``d_q[11]``
     - 674 to 677
     - 74 to 77
     - six delay buffers, then ``max_length4290``
   * - ``d_q[2]``
     - 667
     - 67
     - six delay buffers, then ``max_length4290``
   * - ``acc_q[15]``, ``acc_q[14]``, ``m_q[14]``, ``m_q[16]``
     - 647
     - 47
     - six delay buffers
   * - ``u_reset_sync_core/u_stage2``
     - 631
     - 31
     - 15 delay buffers on the ungated branch

The six delay buffers, which the tree builder added to balance the gate's register net against its synthesis gates,
put the branch about 50 ps after the mean. The long-wire buffer ``max_length4290`` adds another 28 ps to the leaves
in the south-east. This run's mean uses late arrivals and is 38 ps above sign-off's, so its offsets are about 6 ps
larger than sign-off's. To fix the skew, remove two or three of ``delaybuf_30`` to ``delaybuf_35`` in the post-tree
hook and keep ``max_length4290`` off this branch, using a leaf buffer nearer the registers. Moving the accumulator
registers behind a synthesis gate in the RTL would also put them on a balanced branch.

Clock skew by branch
--------------------

The ``clk_core`` register arrivals at SS run from 549 to 738 ps. Grouped by the nearest gate:

.. list-table:: clk_core branches, SS, late arrival (mean of all registers 599.8 ps)
   :header-rows: 1

   * - Branch (nearest gate)
     - Registers
     - Min / mean / max (ps)
   * - ``u_rate_buffer/_3234_`` (write data)
     - 121
     - 553 / 561 / 568
   * - ``u_rate_buffer/_3231_`` (read pointer)
     - 12
     - 549 / 571 / 600
   * - synthesis gates under ``u_gate_audio``, ``u_gate_packer`` and ``u_gate_video``
     - about 2,480
     - 571 to 615 (means)
   * - ``u_gate_packer/u_icg`` only
     - 465
     - 590 / 594 / 601
   * - ``u_gate_audio/u_icg`` only
     - 225
     - 593 / 609 / 621
   * - ungated ``clk_core``
     - 326
     - 598 / 612 / 631
   * - ``u_frl_packer`` gates ``_4102_``, ``_1360_``, ``_3756_``, ``u_cdc_fifo/_10883_``
     - 64
     - 629 to 651
   * - ``u_gate_video/u_icg`` only
     - 212
     - 627 / 665 / 738

The tree builder takes every synthesis gate for a macro sink. Under each coarse gate it built one tree to the
synthesis gates and one to the directly gated registers (``*_regs``), and then inserted 74 delay buffers to balance
latency across ``clk_core``. The registers behind synthesis gates end between 40 ps early and 15 ps late. The
directly gated and ungated register nets received delay buffers (six under ``u_gate_video``, 15 at the ungated root,
15 ahead of ``u_frl_packer/_4102_``) and end 10 to 140 ps late. The leaf gates of the SRAMs were off the clock while
the tree was built, so they did not take part in the balancing. They were tapped afterwards at the registers' mean,
which puts the macros' clock pins 45 to 115 ps after the mean at SS.

Proposals
---------

Ranked by effect on the remaining misses:

#. Trim the delay buffers after the tree. In the post-tree hook, remove ``delaybuf_*`` ahead of the
   ``u_gate_video`` register net (two or three of six) and on the ``u_frl_packer`` and ungated branches, then time
   the tree again. This is for the port-register skew and about 100 ps of the 190 ps spread. The flow has no setting
   for it, so it has to be done in the hook.
#. Add hold margin at the macro data pins in the flow only: ``set_clock_uncertainty -hold 45`` on
   ``[get_pins */u_macro/clk]`` while ``SIGNOFF_MODE`` is unset. This covers the estimate's error of 25 to 45 ps on
   the buffered write-data nets for the 18 hold misses, and leaves the other endpoints at the 10 ps margin.
#. Run ``repair_clock_nets -max_wire_length 60`` after the leaf gates are attached, for the twelve clock pins and
   ``max_length4290``.
#. Set ``SLEW_MARGIN = 20`` and ``CAP_MARGIN = 20``, and limit the wire length in ``repair_design`` to about 100 um,
   for the 18 data-slew pins.
#. Hold the read pointer together with a placement group, or duplicate ``rd_ptr_q`` in the RTL per bank pair, so the
   bank address no longer crosses the whole edge from one register.

Not checked
-----------

This run made no new layout, so none of the proposals has been tried. The setup miss of -12.1 ps at the enable of
the bank 6 leaf gate was not analyzed. The global-route estimate could not be reproduced, so the 24 ps loss after
global route is inferred from the flow's route report and not measured per path. Port registers were found by
tracing paths from and to the ``clk_core`` ports in this run's own session, and the arrival of ``u_frl_packer`` gates
``_4102_`` and ``_4103_`` was missing there. The shift mode was not timed again.
