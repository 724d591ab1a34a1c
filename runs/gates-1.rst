Group gates of the video and audio sections: RTL, bench and tree stage
======================================================================

Run ``gates-1`` builds the group gates that the specification describes (Clock gating, table "Group gates of the
video and audio sections"), after the review findings of rows 86 to 91 were applied to it. The RTL passes the bench,
the probes, the four-state check and the lockstep comparison with release 1.0, with a count for each new gate. The
tree stage failed: the flow's balancing hook made the ``u_gate_buffer`` branch 400 to 500 ps late, and hold repair
stopped at the buffer limit, so no tree-stage database and no power report exist for the change.

What was built
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - ``pcon``
     - ``u_gate_buffer`` and ``u_gate_regen`` (``pcon_clock_gate`` at the clock root) in place of ``u_gate_video``,
       and no ``u_gate_audio``. Every gate's test enable is ``scan_enable``.
   * - ``u_rate_buffer``
     - ``buffer_open_q`` on the ungated clock: ``~rst_n | rd_valid | rd_stored | pending_next | read_may_follow |
       read_go | issue_q | video_begin_next | video_flush_next``. The old enable register stays as ``pop_enable_q``
       and alone qualifies ``rd_pop``. ``bank_open_q`` moves to the ungated clock with the load enable of its set
       terms or a bit set. New output ``dispatch_ahead``. Two assertions: no register below the gate loads while
       ``buffer_open_q`` is low, and no bit of ``bank_open_q`` is set while it is low.
   * - ``u_timing_regen``
     - ``regen_open_q`` on the ungated clock: ``~rst_n | begin_now | video_begin_q | dispatch_ahead | event_valid |
       msa_busy | fire | trim_due_q | seq_start_q | seq_busy_q | operands_changed_q``, and the gate's enable
       ``regen_open_q | wrap_q``. ``acc_q``, ``wrap_q`` and ``pend_valid_q`` move to the ungated clock with load
       enables. New outputs ``video_begin_next`` and ``video_flush_next``. One assertion: no register below the gate
       loads while its enable is low.
   * - ``u_cdc_fifo``
     - New output ``rd_stored`` (the read side's stored flag).
   * - ``u_audio``, ``u_measure``
     - The unit gate and its enable register are gone. ``u_gate_measure`` sits on the ungated clock inside the
       measurement, enabled by ``reframer_enable_q | busy_q``. ``u_gate_sample`` is unchanged and now one gate
       down. The window counter's upper sixteen bits load only on a borrow from the lower four.

Two departures from the design note of run ``gates-design-1`` came out of the tests.

The measurement gate first took the same-cycle enable of the design note (the unit reset or the measurement busy).
The lockstep comparison with release 1.0 then differed in ``test=low_rate`` in 270 cycles of ``tx_chars``. A probe of
the CTS output showed one value 342 against release 1.0's 343, and the next 343 against 342. That gate passes the edge
of the cycle in which the measurement enable rises, and release 1.0's unit gate passed it only when a re-framer term
held the unit gate open, so the settle started one edge early and every window moved by one cycle. The gate now takes
the unit gate's own terms, the re-framer enable or the measurement busy in the cycle before, and the lockstep
comparison shows no difference. The specification and review rows 62, 81 and 89 say so.

Three enable terms of the design note were dropped, because another term always covers them: ``reset_q`` in both
video enables (it is ``~rst_n`` of the cycle before) and ``n_changed_q`` in the regenerator's (the wrap that takes a
new ``N`` also sets ``operands_changed_q``). Scratch copies without each passed every bench run and probe with the
closed-gate assertions silent. The link-reset terms of the design note were left out as the specification now states
(review row 87): every register that clears on ``link_in_reset_core`` itself is on the ungated clock, and the rest
clear on the regenerator's flush, which the buffer gate's flush term covers.

Bench, lockstep and probes
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result on commit 83d17a5
   * - ``signoff run signoff/pcon.toml --only lock,design,bench -j 4``
     - design 14 of 14, bench 16 of 16 (twelve runs), ``tx_chars_per_ready_cycle`` 4, ``payload_bytes_lost`` 0.
       The lock check read N/A: no lock folder is reachable from the worktree
   * - ``make lockstep`` (self-test, then twelve cases)
     - 12 of 12 cases, 720,803 compared cycles of ``tx_chars`` and 0 mismatches, and 0 counted cycles of
       ``buffer_gate``, ``regen_gate``, ``reframer_gate`` and ``measure_gate``. The self-test's broken copy fails
       each of the six on its case (``buffer_gate`` and ``regen_gate`` in ``stops``, ``reframer_gate`` and
       ``measure_gate`` in ``video1080``)
   * - ``make xcheck``
     - pass, with its self-test
   * - ``make model-test``
     - pass, 14 probe cases match their generator
   * - probes in the extra benches
     - 13 of 13 pass
   * - ``make probe-misses``
     - ``link_reset_audio`` fails as listed

The lockstep comparison gained a count for each group gate. ``buffer_gate`` and ``regen_gate`` compare the registers
of each group, those with a reset as they are and the rest under their valid flags, with a third copy of the current
RTL whose ``scan_enable`` is high, so that every gate passes every edge. Release 1.1 changed when some regenerator
registers load, which rules out release 1.0 as the reference there. ``reframer_gate`` and ``measure_gate`` compare
with release 1.0's registers, because those groups must see exactly the edges of its audio unit gate. The re-framer is
not compared while the core sees the link domain in reset, where since release 1.1 it clears one edge after release
1.0 (review row 77). A failed assertion no longer stops a lockstep run, so that the count after it is printed, and its
``%Error`` line still fails the case. Run on the fourteen probes by hand, the buffer, regenerator and measurement
counts were zero on all of them. ``ready_hold``, ``ready_hold_bound`` and ``ready_hold_cut`` differ from release 1.0
on ``tx_chars``, as the scheduler's second line-group place of release 1.1 intends, and ``ready_hold`` and
``ready_hold_cut`` on ``reframer_gate`` too, since the re-framer follows the packer's island takes.

Five probes were added through ``model/gen_probe_cases.py``. Each matches release 1.0 cycle by cycle with every group
count at zero.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - Probe
     - What it does
     - Result
   * - ``link_reset_short``
     - link resets of exactly four link cycles in idle, 0 to 5 link cycles behind an MSA sent in blanking, and at
       three line starts, with no audio
     - pass
   * - ``link_reset_audio``
     - the same with audio
     - listed miss
   * - ``link_reset_burst``
     - link resets of four link cycles at twelve successive data cycles of an active line, at 1080p60's pixel rate
     - pass
   * - ``core_reset_wrap``
     - core resets of four cycles at eight successive data cycles, between wraps and beside reads
     - pass
   * - ``core_reset_quiet``
     - core resets of four cycles 10, 60 and 150 link cycles after a line's last data, with the FIFO empty
     - pass

``link_reset_audio`` fails with ``east: audio: no expected item left after segment 2`` after the sixth reset, the one
five link cycles behind the MSA. An audio sample packet leaves the east edge 45 ns after the reset where the model
expects none. Release 1.0 and the RTL of the previous main commit send the same characters, so the group gates did
not cause it. Whether the model or the RTL is right at that boundary was not settled. It stands in
``scripts/probe_misses.py``.

Coverage and mutants
--------------------

``signoff run signoff/pcon.toml --only bench,coverage,mutants -j 4`` on commit 83d17a5 (the same figures on 76a43e5,
before ``core_reset_quiet``): coverage 99.7% of lines and
99.5% of branches (99.0% and 99.1% by the locked bench alone), mutants 29 of 30 (96.7%) over all modules and 18 of 20
(90%) in control logic, 47 caught, 3 proved equivalent, 1 set aside, 20 redrawn by rule. The three survivors are those
that ``runs/bench.rst`` describes, with the reasons given there:

- ``u_audio.sample_ce_q`` inverted in ``busy`` keeps the re-framer's enable, and now the measurement gate, open one
  cycle longer, which moves the CTS window by one cycle. The bench allows CTS within 1 of the model, so no bench run
  can fail it, and the lockstep comparison sees it.
- ``state_q == MEASURE`` stuck at 1 in ``ending`` only opens the re-framer gate for a few more cycles.
- ``!msa_word`` stuck at 0 in ``msa_last_q`` shows only for an MSA cut by a link reset between its last word and SE.

The sign-off draw placed no mutant in the new enables, so each term was also dropped by hand on a scratch copy, which
ran the twelve bench cases and the probes until one failed. Every term was caught by a unit's closed-gate assertion,
mostly in ``test=workload``, except these:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Term dropped
     - Outcome
   * - ``reset_q`` (both video enables), ``n_changed_q`` (regenerator)
     - survived, being covered by another term; removed from the RTL (commit 76a43e5)
   * - ``~rst_n`` (either video enable, on the final RTL)
     - survived every bench run, the probes (``core_reset_quiet`` included) and the four-state check. In every reset
       that the tests make, another term opens the gate: a core reset clears the ``video_enable`` shadow and so
       flushes video, entries in the FIFO open it, and the power-up link reset flushes. A core reset with a stream
       stopped and the rate buffer's pointers away from zero would show it only in the lockstep's ``buffer_gate``
       count. The term stays, because the specification asks for every gate to be open in reset (review case 1)
   * - ``reframer_open`` (measurement gate)
     - survived the bench, whose CTS check allows one count either way, and failed the lockstep comparison in nine
       of twelve cases (809 cycles of ``tx_chars``)
   * - ``busy_q`` (measurement gate)
     - caught (``test=workload``, a CTS response)

Tree stage
----------

``make cts FLOW_CORES=4`` ran synthesis to the clock tree twice: on commit 744f187 (the RTL of 7d3e09f with its
probes) and on the final RTL of commit 83d17a5. Both failed the same way. The hooks found and moved the new root gates
as before::

    [INFO FLW-0960] Coarse gate u_gate_buffer/u_icg moved next to clk_core
    [INFO FLW-0960] Coarse gate u_gate_regen/u_icg moved next to clk_core
    [INFO FLW-0963] Leaf gate u_rate_buffer/gen_bank\[0\].u_bank/u_clock_gate/u_icg moved to the clock pin of
    u_rate_buffer/gen_bank\[0\].u_bank/u_macro, taken off buffer_clk_gated

``u_gate_measure`` and ``u_gate_sample`` are treated as synthesis gates, since their names do not start with
``u_gate_``, which is what the specification asks. No hook had to learn a new name.

The stage then failed (first run; the second inserted 7,991 hold buffers)::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 7931 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The tree builder split ``buffer_clk_gated`` into a macro net (the eight bank leaf gates) and a register net with 11
sinks, and padded that small branch with delay buffers, which the hook made ``BUFx2``. The hook then hung the eight
bank leaf gates on taps of that branch 33 to 196 um away, through ``BUFx12`` feeds, and the added load made the
branch late: the tap correction moved the gates back and forth (misses of -99 to +166 ps), and balancing round 2
found ``u_gate_buffer`` 106 ps late and removed five of its delay buffers. That left the weak root gate driving the
far feeds and synthesis gates, which made the branch later still. Rounds 3 to 5 removed more buffers and tapped
gates earlier, each time making it worse, and the last tap correction missed by +526 to +634 ps (+337 to +398 ps in
the second run, where round 3 found the branch 231.5 ps late):

.. list-table:: Clock tree before the repair, ps at SS (placement estimates)
   :header-rows: 1
   :widths: 28 24 24 24

   * - Figure
     - main, 4 threads (baseline)
     - ``gates-1``, 744f187
     - ``gates-1``, 83d17a5
   * - ``clk_core`` registers, min / mean / max, skew
     - 597.5 / 619.3 / 707.9, 110.4
     - 552.3 / 630.8 / 1133.0, 580.7
     - 514.8 / 606.1 / 1086.8, 572.1
   * - ``clk_core`` SRAM clock pins, mean, spread
     - 615.8, 41.0
     - 948.2, 550.1
     - 815.2, 386.4
   * - branch means, spread
     - 598.8 to 632.2, 33.4
     - 552.7 to 1130.5, 577.8
     - 515.2 to 1065.8, 550.6
   * - ``u_gate_buffer`` branch (main: ``u_gate_video``)
     - 628.2 (+8.9)
     - 1031.6 (+400.8), its synthesis gates +452 to +500
     - 892.0 (+286.0), its synthesis gates +311 to +460
   * - ``u_gate_regen`` branch
     - (no such gate)
     - 582.0 (-48.9)
     - 563.2 (-42.9)
   * - ``u_gate_reframer`` branch
     - 620.0 (+0.7)
     - 581.3 (-49.6)
     - 577.8 (-28.3)
   * - ``u_gate_measure``, ``u_gate_sample``
     - ``u_gate_sample`` 615.1 (-4.2)
     - 580.2 (-50.6), 581.1 (-49.7)
     - 568.9 (-37.2), 558.3 (-47.8)
   * - port registers beyond 44.5 ps of the mean
     - 0
     - 62 (worst +484.5 ps)
     - 37 (worst -73.9 ps)
   * - ``clk_link`` registers, mean, skew
     - 448.0, 24.2
     - 424.2, 23.1
     - not read
   * - setup before / after the setup repair
     - -150.9 / -0.53 (after the whole repair)
     - -582.1 / -262.3
     - -433.0 / -219.2
   * - hold after the repair, hold buffers
     - +8.56, 5,943
     - not reached, 7,931 when the limit stopped it
     - not reached, 7,991 when the limit stopped it

In the first run every other branch mean lies between 552.7 and 640.5 ps, against the balancing target of 583.5 ps.
The tree flow is being changed at the same time, so the
hook was not changed here. What it would need: feed the bank leaf gates of a small root branch from taps of their own
near the SRAM row (or give the branch a buffer there), and not take the tree builder's buffers off a coarse branch
whose lateness comes from the leaf gates' feeds.

Power
-----

No power was measured, since no tree-stage database was written. ``make clock-report`` and
``scripts/power_report.py`` need ``4_cts.odb``. The power report maps ``u_gate_buffer`` and ``u_gate_regen`` to the
video section tree (``scripts/power_report.py``), and the measurement's gates fall in the audio section through their
path in ``u_audio``. For reference, the baseline and the estimate:

.. list-table:: Budget lines, mW at SS (full load / 1080p60 / idle)
   :header-rows: 1
   :widths: 28 24 28 20

   * - Line
     - main at the tree stage (baseline)
     - Estimate (``gates-design-1``, from ``full-8`` routed)
     - ``gates-1``
   * - video section tree
     - 0.712 / 0.563 / 0.019
     - 0.63 to 0.79 / 0.11 to 0.16 / 0.02
     - not measured
   * - audio section tree
     - 0.128 / 0.117 / 0.016
     - 0.06 to 0.07 / 0.04 to 0.05 / 0.016
     - not measured
   * - ``clk_core`` ungated tree
     - 0.680 / 0.628 / 0.454
     - +0.032 / +0.032 / +0.006
     - not measured
   * - ``u_audio``
     - 0.155 / 0.152 / 0.115
     - 0.139 / 0.135 / 0.114
     - not measured
   * - ``u_timing_regen``
     - 0.235 / 0.250 / 0.051
     - 0.223 / 0.226 / 0.055
     - not measured
   * - ``u_rate_buffer``
     - 0.799 / 0.176 / 0.047
     - 0.80 / 0.16 / 0.054
     - not measured
   * - all standard cells
     - 8.255 / 4.866 (58.9%) / 1.792 (21.7%)
     - 8.25 to 8.42 / 4.42 to 4.48 / 1.83
     - not measured

Not run or not checked
----------------------

- The tree stage, its power report and ``make clock-report``, for the reason above.
- Gate-level simulation, the scan shift simulation, sign-off timing in ``func`` and ``shift``, equivalence and the
  crossing check, which need a netlist or a routed database of the change.
- The enable paths of the two root gates (review case 20), which only timing after a good tree shows.
- Whether the model or the RTL is right in ``link_reset_audio``.
