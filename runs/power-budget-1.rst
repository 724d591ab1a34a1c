Power budget: the baseline by unit and role
===========================================

Run ``power-budget-1`` rebuilt the sources of release 1.0 (commit d5e343b, whose flow inputs equal those of commit
61ad190) in a clean clone with an empty ``build/`` through the clock tree (``make cts FLOW_CORES=12``), then ran the
project's power report on that database with placement estimates for the wires::

    make power-report REPORTS_ODB=<clone>/build/flow/results/asap7/pcon/base/4_cts.odb REPORTS_DIR=<folder>

and the probe ``runs/probes/power_budget_matrix.py`` on the report's work folder, which classifies every cell the
way the report does (clock-tree cells by tree section, every other cell by unit and role) and fails if a workload's
cells do not add up to the report's total within 1% (given a copy of the folder whose idle total was raised by 5%,
it stopped with "idle: cells add up to 2.695 mW, report says 2.830 mW"). The report's totals (it fails on the two ratios, as on every
database so far)::

    workload   window ns   seq mW  comb mW clock mW  cells mW  macro mW  total mW  of full  limit
    full load       7501    2.604    3.224    3.713     9.540     4.348    13.888   100.0%      -
    1080p60        14815    1.581    1.472    3.112     6.165     1.801     7.966    64.6%    40%
    idle           16000    0.772    0.639    1.284     2.695     1.418     4.113    28.3%    15%

They are within 1.7% of the routed figures of ``full-5`` (9.644, 6.237, 2.741 mW), which is the shift from the tree
stage to the routed database that the budget allows for.

By unit and role
----------------

mW at SS; "tree" is the internal and switching power of clock buffers and inverters (so it holds the clock wires and
the register clock-pin loads), "clock pins" the internal power that the Liberty charges to register clock pins,
"comb" logic and synthesis buffers, "repair" the flow's repair buffers. Leakage is a line of its own. Excerpt of the
probe's output, with the small units (reset synchronizers, gate cells) left out::

    unit or tree section     role            full  1080p60   idle
    u_frl_packer             clock pins     0.542   0.355   0.229
    u_frl_packer             register data  0.345   0.167   0.063
    u_frl_packer             comb           1.359   0.894   0.365
    u_frl_packer             = unit         2.402   1.553   0.800
    tree clk_core ungated    = unit         0.869   0.801   0.790
    tree u_gate_video        = unit         1.031   0.880   0.023
    tree clk_link ungated    = unit         0.600   0.507   0.422
    u_rate_buffer            repair         0.426   0.054   0.000
    u_rate_buffer            = unit         0.853   0.202   0.082
    u_ingress                clock pins     0.258   0.156   0.059
    u_ingress                = unit         0.744   0.249   0.091
    u_cdc_fifo               leakage        0.072   0.072   0.080
    u_cdc_fifo               = unit         0.644   0.167   0.107
    tree u_gate_audio        = unit         0.448   0.447   0.015
    tree u_gate_packer       = unit         0.498   0.314   0.013
    u_audio                  clock pins     0.243   0.240   0.041
    u_audio                  = unit         0.344   0.344   0.115
    u_timing_regen           = unit         0.320   0.335   0.050
    top                      repair         0.293   0.075   0.020
    tree u_gate_ingress      = unit         0.173   0.098   0.005
    u_regs                   clock pins     0.072   0.072   0.072
    hold buffers             = unit         0.155   0.042   0.022
    u_cfg_sync               = unit         0.051   0.037   0.030
    all standard cells                      9.541   6.165   2.695

What the figures say
--------------------

- The two ungated root sections cost 1.47 mW at full load and 1.21 mW idle, 45% of idle power; the ``clk_core``
  section's delay chains alone cost 0.32 mW in every workload (the report's tree-by-structure lines).
- The packer costs 0.80 mW idle and 1.55 mW at 1080p60, most of it combinational (0.37 and 0.89 mW): the idle
  generator, the output stage, the RS encoders and the pattern copy run whenever the link runs, and at 1080p60 the
  datapath runs in every super-block although the stream needs about 8% of the link.
- At 1080p60 the video, audio and packer sections' trees cost 1.64 mW while the mean clock rate below them is 0.13,
  0.16 and 0.12 (the report's section lines).
- Idle leakage is 0.49 mW (18% of idle power), 90% of it LVT.
- Even with every tree section at zero, this database gives 53% and 24%, so the budget must also cut the packer's
  logic at 1080p60 and the always-on registers and leakage at idle.

The budget that these figures give is written into the specification (section Power budget of the specification):
9.54, 6.17 and 2.70 mW become 7.55, 2.49 and 1.00 mW, 33.0% and 13.2% at the tree stage and 33.6% and 13.5% with
the routed shift. No design change has been made against it yet.
