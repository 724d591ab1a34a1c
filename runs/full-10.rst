Failed build: the audio section's clock late after the route, and the ECO route stopped
=======================================================================================

Run ``full-10`` was one ``make signoff`` (12 threads) in a clean clone of commit 8e5eee9 with an empty ``build/``:
the packer's data and gap super blocks, the tree without the double-spacing rule, the port-register step of
``full-9``, leakage recovery, flat names and the ECO's placement estimates. It stopped in the ECO's first-round
detailed route, 1 h 40 min after its start, and a sign-off run of the clock checks on its main run's routed database
failed on port skew.

Main run
--------

.. list-table:: ``full-10``, ps at SS unless stated
   :header-rows: 1

   * - Stage
     - Figures
   * - tree (placement estimates)
     - as in ``full-9`` with the port step: ``clk_core`` 590.3 / 626.5 / 686.9, worst port register +24.7; setup
       -10.63, hold +9.98; the stage took 775 s
   * - global route
     - setup -39.4 (``bank_open_q[0]`` from the packer's ``moved_q``), hold -0.6; ``clk_core`` 630.5 / 699.7 /
       807.7, skew 177.2, 23 port registers beyond 44.5 ps (worst +84.1 at ``u_audio/stage_word_q[2][12]``)
   * - detailed route
     - 8 min 31 s, violations after each pass 11,264, 1,207, 834, 6, 0 (``full-8``: 47 min from 12,512)
   * - sign-off extraction before the ECO (``make pre-eco``)
     - setup -24.3 (``tx_ready`` into the scheduler), hold -22.9 at SS, -6.1 at FF (scan inputs of
       ``u_audio/u_builder``)
   * - ECO first round, repair
     - 244 cells added, 20 resized, 49 threshold-voltage swaps; setup +4.2, hold +10.0 as the ECO reads them
   * - ECO first round, detailed route
     - stopped in its second optimization pass: ``[ERROR DRT-1231] Pin
       u_timing_regen/msa_hwidth_copy_q\[4\]$_DFFE_PP_/SE does not have access point``

The main detailed route took a fifth of ``full-8``'s time. The tree's nets no longer carry the double-spacing rule, and
the first pass left fewer violations, but why the later passes converge so much faster was not traced.

Port skew
---------

``signoff run signoff/pcon.toml -D stage=base --only clocks`` on the main run's routed database::

    FAIL  clocks       13 of 16 items passed, 180 s
            fail port_skew/func/SS/clk_core: 0.092741 ns (at most 0.04445), u_audio/stage_word_q[2][12]$_DFFE_PP_/CLK at 0.734, mean 0.6412; 23 of 145 port registers over
            fail port_skew/func/TT/clk_core: 0.06054 ns (at most 0.04445), u_audio/stage_word_q[2][12]$_DFFE_PP_/CLK at 0.5177, mean 0.4571; 7 of 145 port registers over
            fail port_skew/func/FF/clk_core: 0.047722 ns (at most 0.04445), u_frl_packer/tx_ready_q$_DFF_P_/CLK at 0.3089, mean 0.3566; 2 of 145 port registers over

The clock report on the routed database (the flow's extraction) shows the whole re-framer section late: its branches
at +50 to +113 ps from the ``clk_core`` mean of 684.5 ps (``full-9`` at global route: -5 to +16 ps), skew 192.4 ps.
The section's nets have the largest wire capacitance for their extent of all clock nets. The re-framer gate
(``ICGx1``) sits at (131, 29) um in the channel between the two audio sample SRAMs (``fakeram7_256x32``, 8.4 x 42 um,
at x = 115 and 134 um on the south edge), and its output net goes to the section's first buffer at (147, 26) um,
across the top of one of them. The SRAMs block M1 to M4, and the clock nets may use M4 to M7, so the router took the
net on M5 down to the die's edge, 60 um along M4 below the SRAMs and up again: 14.4 fF of wire for 16 um between its
ends, which the weak gate drives with 108 ps of slew at FF. ``full-9``'s global route of the same tree had not
detoured it, so which way it goes depends on small changes of the placement. The scan-input hold misses before the
ECO are paths into that late section.

The early ``tx_ready_q`` at FF is the port step's tap, chosen for the mean at SS with placement estimates.

Not run: the ECO's second round, GDS, the rest of the sign-off, the own reports and the release run. The ECO route's
stop and the clock nets' layers are worked on in runs ``eco-route-1`` and ``route-clock-1``.
