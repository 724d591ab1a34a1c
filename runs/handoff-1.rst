Hand-off views, power and IR of the signed-off database
=======================================================

The figures below come from the ``make signoff`` run of ``eco-6`` (``full-4``'s main run with the ECO of commit
8752181), on the database that sign-off then passed
(``build/flow/results/asap7/pcon/eco/6_final.odb``). ``make signoff`` builds them beside the whole sign-off: the own
reports (``make own-reports``), the scan shift simulation on the final netlist, the four-state check and the
hand-off views (``make views``).

Hand-off views
--------------

``make views`` wrote, from that database, the GDS, the LEF with the reserved M7 tracks open and its check, Liberty
models for SS and FF (one OpenSTA session each, from the functional SDC without the driving cell), the netlist, SPEF
for SS, FF and TT, and a stand-alone SDC for each mode, read back in a fresh OpenSTA session with the hand-off
netlist, SPEF and Liberty and checked to time the same paths (``scripts/handoff_sdc.py``). The step passed (1,609 s
beside the sign-off). The comparison of the models' port timing with flat timing was made once, on ``full-1``
(``views-1.rst``), and was not repeated here. The generated tables of the integration notes were printed again by
``make views-tables`` from these views and pasted into them: against ``full-3``'s database, the clock insertion
delays moved by up to 7 ps (``clk_core`` latest arrival 722 ps at SS for 715), the register named as each port
budget's reference changed, and the LEF has 278 M7 obstruction shapes for 286 over the same area.

Standard-cell and SRAM power at SS
----------------------------------

From ``build/reports/power.txt`` (netlist simulation of each workload's window, OpenROAD power at 0.63 V, 100 C, with
the routed parasitics)::

    workload   window ns   seq mW  comb mW clock mW  cells mW  macro mW  total mW  of full  limit
    full load       7501    2.607    3.297    3.740     9.644     4.348    13.992   100.0%      -
    1080p60        14815    1.584    1.513    3.140     6.237     1.801     8.038    64.7%    40%
    idle           16000    0.774    0.668    1.298     2.741     1.418     4.159    28.4%    15%

Per unit (mW; the top-level clock buffers are the trees of both clocks)::

    unit                  full load    1080p60       idle
    top clock buffers         3.143      2.573      1.171
    u_frl_packer              2.500      1.638      0.868
    u_rate_buffer             0.886      0.239      0.085
    u_ingress                 0.773      0.278      0.120
    u_cdc_fifo                0.655      0.168      0.107
    top                       0.635      0.410      0.073
    u_audio                   0.371      0.371      0.116
    u_timing_regen            0.357      0.372      0.051
    hold buffers              0.171      0.049      0.025
    u_regs                    0.085      0.085      0.085
    u_cfg_sync                0.051      0.037      0.030
    (reset synchronizers and coarse clock gates: 0.002 mW each or less)

The report also gives the power by role, by threshold voltage, the clocked share of registers per domain and the
clock sections, as ``power-breakdown-1.rst`` describes; the two ratios miss their limits as in ``full-3`` (see the
README and ``power-2.rst``), so the report ends ``POWER FAIL``.

The SRAM figures are estimates from typical-only views. Per macro (mW each), with the access rate that the
simulation gives each macro, the specification's figure used for IR (2.5 mW for a 256x128 macro and 0.8 mW for a
smaller one at one access a cycle, 0.05 mW disabled, scaled by the access rate) and the fakeram Liberty figure that
the power report uses, which is not below it in any row::

    full load  fakeram7_128x64  x1  accesses 0.0000           requirements 0.050  Liberty 0.129
    full load  fakeram7_256x32  x2  accesses 0.0009           requirements 0.051  Liberty 0.132
    full load  fakeram_256x128  x8  accesses 0.0853           requirements 0.259  Liberty 0.486 to 0.505
    1080p60    fakeram_256x128  x8  accesses 0.0107 to 0.0108 requirements 0.076  Liberty 0.175 to 0.178
    idle       every macro          accesses 0.0000           requirements 0.050  Liberty 0.129
    (the smaller macros at 1080p60 as at idle)

Static IR drop
--------------

From ``build/reports/ir.txt`` (each grid solved at its workload's standard-cell power plus the SRAM power above, from
135 VDD and 108 VSS feed points on M9; the drop at 1.25 times the power is held to 3% of 0.63 V)::

    workload    cells mW  SRAM mW  x1.25 mW  VDD mV    VDD  VSS mV    VSS
    full load      9.644    2.224    14.835    6.59  1.05%    7.01  1.11%
    1080p60        6.237    0.762     8.748    6.33  1.00%    6.92  1.10%
    idle           2.741    0.550     4.113    2.84  0.45%    2.94  0.47%
    full load  worst VDD drop at (156.3, 73.7) um, cell clkbuf_1_1_0_video_clk_gated_regs
    full load  worst VSS drop at (130.9, 24.8) um, cell clkbuf_0_audio_clk_gated_regs
    1080p60    worst VDD drop at (156.3, 73.7) um, cell clkbuf_1_1_0_video_clk_gated_regs
    1080p60    worst VSS drop at (130.9, 24.8) um, cell clkbuf_0_audio_clk_gated_regs
    idle       worst VDD drop at (90.9, 55.9) um, cell delaybuf_65_clk_core
    idle       worst VSS drop at (90.9, 56.2) um, cell delaybuf_65_clk_core

``IR PASS``. Sign-off's own IR check on the same database (full load, with the fakeram Liberty power) reads 0.91%
(5.73 mV).

Release
-------

``signoff run signoff/pcon.toml --release`` on this database (run ``release-1``, about 44 min beside the whole
sign-off ``eco6-full``) ended::

    SIGNOFF PASS pcon: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and ``report.json`` gives ``"release": true``. Release 1.0 was not made from it: the database comes from ``full-4``'s
main run with the ECO of commit 8752181 run on that build, not from one ``make signoff`` of a clean checkout, and the
release is to follow the first such rebuild that signs off. The project's own power report fails on the two ratios
that remain after three attempts (above), which sign-off does not judge.
