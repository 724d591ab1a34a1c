Run gates-2: bank leaf gates on the ungated tree
================================================

The group gates of run ``gates-1`` failed twice at the tree stage, because the hook hung the eight rate-buffer bank
leaf gates on far taps of the small ``u_gate_buffer`` branch and the balancing then made that branch later round by
round. In this run the bank gates take the ungated ``clk_core`` (commit 83b6ad2), which the specification allows
because a bit of ``bank_open_q`` is set only after a cycle in which ``pending_next`` or ``read_may_follow`` held, and
both are terms of ``buffer_open_q`` (review case 24). The claim was checked on the RTL before it was used. The next
value of ``bank_open_q`` never depends on its own value except to hold zero, so the implication holds after every
edge from the first one on, in and out of reset. With ``scan_enable`` high both forms pass every edge. The one
difference is a capture edge after a shift that leaves a bank bit set with ``buffer_open_q`` clear, a state that the
function cannot reach, where the bank now sees an edge. The macros are not on a scan chain.

The tree hook was changed in the same commit, so that no balancing step adds a load on a net that a clock gate drives
(``hoist_gate``, the removal of delay buffers and ``pick_tap``), and the tree preparation names the clock port as the
driver of a leaf gate that sits on the port's own net. The branch was then merged with the packer's data and gap
super blocks (commit 3748692), and the lockstep comparison was fixed for the merge (commit d6b621c).

RTL checks
----------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result on the merge (the lockstep on d6b621c)
   * - ``signoff run signoff/pcon.toml --only lock,design,bench,coverage,mutants -j 3``
     - design 14 of 14, bench 16 of 16, coverage 99.8% of lines (1,679 of 1,683) and 99.3% of branches (808 of
       814), mutants 27 of 30 and 18 of 20. The lock check read N/A, since no lock folder is reachable
   * - ``make model-test``
     - pass, 23 probe cases match their generator
   * - ``make xcheck``
     - pass, with its self-test
   * - ``scripts/lockstep.py --selftest``, then the twelve cases
     - each of the ten self-test edits fails on its port, and 12 of 12 cases pass with 0 mismatches on every port
       and group count (720,803 core cycles)
   * - probes of both extra benches, on the bench binary of ``make probe-misses``
     - 21 of 21 print BENCH PASS
   * - ``make probe-misses``
     - both listed misses fail as recorded: ``link_reset_audio`` (``east: audio: no expected item left after
       segment 2``) and ``gap_msa_change`` (``video: segment 2 cut after 17 of at least 332 items``)

The five surviving mutants are those of ``packer-1`` and ``gates-1``. The merged model moved three segment headers of
``core_reset_quiet``'s expected video, which was regenerated.

The first lockstep run on the merge failed: ``reframer_gate`` counted 26,008 cycles over ten cases and ``buffer_gate``
11 cycles in ``low_rate``. The re-framer offers its islands when the packer's rule takes them, so release 1.0 no
longer matches it. The buffer count came from the reference copy itself. With every gate of that copy open, its
measurement started at another edge and offered an ACR packet about 50 ns earlier, and the packer, which chooses data
super blocks by the islands waiting, moved its reads four cycles. The copy now has only the buffer, regenerator and
re-framer gates forced open through their test enables, the re-framer is held against it, and the measurement stays
held against release 1.0.

Tree stage
----------

``make cts FLOW_CORES=4`` from an empty ``build/`` on commit 3748692 (the RTL of the merge) ran synthesis to the tree
in 30 minutes, 20 of them in the tree stage. The hook found the bank gates on the port's net::

    [INFO FLW-0963] Leaf gate u_rate_buffer/gen_bank\[0\].u_bank/u_clock_gate/u_icg moved to the clock pin of
    u_rate_buffer/gen_bank\[0\].u_bank/u_macro, taken off clk_core

and finished with the bank gates on delay-chain nets of the ungated tree::

    [INFO FLW-0975] Leaf gate u_rate_buffer/gen_bank\[6\].u_bank/u_clock_gate/u_icg missed by +76 ps, now on
    delaynet_32_clk_core, 115.2 um away, estimated 424 ps

.. list-table:: Tree stage, ``func``, ps at SS with placement estimates
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``packer-1`` (main RTL, 4 threads)
     - ``full-9`` (8 threads)
     - ``gates-2`` (4 threads)
   * - ``clk_core`` registers, min / mean / max, skew
     - 626.5 mean, 111.4
     - 590.3 / 626.5 / 701.7, 111.4
     - 556.6 / 599.5 / 668.9, 112.3
   * - ``clk_core`` SRAM clock pins, min / mean / max
     - not recorded
     - 608.4 / 620.7 / 653.4
     - 486.7 / 549.9 / 599.3
   * - ``u_gate_buffer`` branch (main: ``u_gate_video``)
     - not recorded
     - not read
     - 616.2 (+16.7)
   * - bank gate taps, distance, arrival at the gate's clock pin
     - below ``u_gate_video``
     - below ``u_gate_video``, 61 to 126 um when first hung
     - ungated tree, 59 to 126 um, 428.4 to 543.4
   * - ``clk_core`` port registers beyond 44.5 ps of the mean
     - 3 (worst +75.2)
     - not read
     - 0 of 145 (worst -39.0)
   * - ``clk_link`` registers, min / mean / max, skew
     - not recorded
     - 408.1 / 419.8 / 431.9, 23.7
     - 410.8 / 420.1 / 431.4, 20.6
   * - clock-pin slew, worst
     - not recorded
     - 56.7
     - 55.9, none of 7,253 pins over 60
   * - setup after the repair
     - +0.37
     - -10.63
     - -10.23 (``gen_encoder[2]`` gate enable in the packer)
   * - hold after the repair, hold buffers
     - +9.76, 5,680
     - +9.98, 5,682
     - +10.00, 5,194

The macro target was 592.1 ps. The bank macros were clocked 486.7 to 599.3 ps, up to 105 ps early, since the tap
correction chases its estimate and the balancing moved the taps again. Early macro clocks cost setup at the macro
inputs, and ``gen_bank[6]``'s address was among the worst endpoints during the repair, which ended with two
endpoints failing, the worst -10.3 ps at a packer encoder's gate enable. ``full-9`` misses by the same amount at the same stage, so the miss
is not from this change.

Power
-----

``python3 scripts/power_report.py`` on the tree-stage database of this run and on a copy of ``full-9``'s
(commit 562a9ae, leakage recovery at 100, 8 threads). Both have leakage recovery, so ``full-9`` is the baseline
for each comparison below; ``packer-1`` had none and ran at 4 threads. mW at SS with placement estimates:

.. list-table:: Budget lines, full load / 1080p60 / idle, mW
   :header-rows: 1
   :widths: 30 35 35

   * - Line
     - ``full-9``, tree stage
     - ``gates-2``
   * - video section tree
     - 0.712 / 0.570 / 0.019
     - 0.446 / 0.076 / 0.018
   * - audio section tree
     - 0.110 / 0.118 / 0.015
     - 0.081 / 0.091 / 0.015
   * - ``clk_core`` ungated tree
     - 0.765 / 0.574 / 0.520
     - 1.360 / 1.150 / 1.065
   * - ``u_timing_regen``
     - 0.215 / 0.222 / 0.030
     - 0.207 / 0.193 / 0.032
   * - ``u_rate_buffer``
     - 0.723 / 0.149 / 0.030
     - 0.766 / 0.145 / 0.048
   * - ``u_audio``
     - 0.119 / 0.123 / 0.080
     - 0.108 / 0.112 / 0.081
   * - all standard cells
     - 7.965 / 3.484 / 1.653
     - 8.193 / 3.471 / 2.219
   * - 1080p60 and idle against full load
     - 43.7% / 20.8%
     - 42.4% / 27.1%

Against ``packer-1`` (8.362 / 3.727 / 1.874, 44.6% / 22.4%) the same figures read 1080p60 -0.26 mW and idle
+0.35 mW. The gate sections, as the report gives them (registers, then tree and gate mW and register clock-pin mW for
each workload)::

    clk_core ungated            794   1.407 0.341   1.173 0.191   1.081 0.130
    u_gate_buffer/u_icg         352   0.326 0.108   0.050 0.013   0.007 0.000
    u_gate_regen/u_icg          839   0.132 0.025   0.028 0.003   0.011 0.000
    u_gate_measure/u_icg         77   0.056 0.010   0.056 0.010   0.001 0.000
    u_gate_sample/u_icg          63   0.001 0.000   0.001 0.000   0.001 0.000
    u_gate_reframer/u_icg       971   0.026 0.005   0.036 0.007   0.014 0.000

The group gates did what they were built for: the video section tree falls by 0.49 mW at 1080p60, where the
buffer gate is open 14.4% and the regenerator gate 6.6% of cycles. The ungated ``clk_core`` tree rose by about
0.55 mW in every workload, which outweighs it. Its delay chains rose from 0.135 to 0.240 mW, its feed buffers
(``gate_clock_buffer_*``) from 9 cells and 0.054 mW to 33 cells and 0.224 mW, a level of 16 fanout buffers that the
``full-9`` does not have takes 0.158 mW, the bank gates' feeds take 0.075 mW (about 0.05 was estimated), and nine
buffers drive nothing (0.051 mW). The hook's log shows the cause. In balancing round 2, after the bank gates were hung
with their 59 to 126 um feeds on delay-chain nets and on ``clk_core_regs`` (the register tree's root), all sixteen
leaves of the ungated register tree were 55 to 68 ps late::

    leaf clknet_4_3__leaf_clk_core_regs                 +67.7 ps, tapped earlier

and each was fed again from an earlier tap through a ``BUFx12``, which left the eight level-3 buffers without loads.
The bank feeds load the register tree's trunk, so the whole register tree goes late, and the balancing answers with
long feeds that toggle in every cycle. Hanging the bank gates on leaf nets near the SRAM row, or a register-tree
branch of their own, would avoid that, but a leaf net arrives about 60 ps later than the macro target needs. No fix was
tried in this run.

Not run or not checked
----------------------

- Only one tree-stage run was made. The tree stage did not fail, so the ungated tree's balancing was diagnosed but
  not changed.
- The idle ratio (27.1%) and the 1080p60 ratio (42.4%) both miss their limits, and idle is worse than ``full-9``'s.
- ``make clock-report`` on the repaired database, gate-level simulation, the scan shift simulation, sign-off timing,
  equivalence and the crossing check, which need a routed database or a netlist of the change.
- Whether the model or the RTL is right in ``link_reset_audio``. The cause of ``gap_msa_change`` was later found in
  the probe itself (``msa-1``).

Outcome
-------

The group gates are not taken into the main sources, since idle rises by 6.3 points for 1.3 points at 1080p60. Their
sources stay in the history (commit d631088) for a tree that gives the bank gates a branch of their own. The
specification's Clock gating section still describes them, and says that the build keeps the coarse video and audio
gates.

