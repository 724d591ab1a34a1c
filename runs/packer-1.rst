Data and gap super blocks in the packer
=======================================

Run ``packer-1`` built the data and gap super blocks of the FRL packer from the specification (FRL packer, Data and
gap super blocks) and the design note of run ``packer-design-1``, after the review's open findings had been applied
to the specification and the interface (design review rows 120 to 124 and 127). While a stream runs, the packer now
makes a super block a data super block only when the rule needs it, and the idle generator sends gap super blocks
between them with the datapath and the RS encoders gated. The RTL is commit 31b5d76, measured at the tree stage
with ``make cts FLOW_CORES=4`` and the project's power report on that database. The baseline is the main branch's
RTL (commit 8e1b714) built the same way, through the tree at four threads.

What was built
--------------

The regenerator hands the packer its wrap pulse, the wraps and the due words left before the next line start, and a
flag that the pixel rate is steady. The rate buffer adds ``fill_high``, which is set by the fill or by
``FILL_TARGET`` at 1,536 words or more. The pattern copy flags a rate that waits for its boundary. The packer counts
the wraps of each super block, forms the bounds of the deadline from them, forms the owed count in three registered
stages, and registers the deadline, ACR-window and pending-rate terms, so the rule is an OR of registers. The output
stage takes the next super block's flag from the rule at position 499, lets it rise up to the boundary, and makes the
boundary transfer take the rule of its own cycle and a group still in a stage. The scheduler sends island parts ahead
of the current line's video, loads its credits only on their events, and loads its projection from position 499 on
in every super block. Synthesis adds 108 flops (80 in ``u_frl_packer``, 26 in ``u_timing_regen``).

The assertion that video never runs on the idle generator is replaced by one that no line group waits at a payload
position of a gap super block while ``tx_ready`` has kept its pattern since that super block's choice point. New
assertions check that no payload group is sent in a gap super block, that the datapath gate's enable is high under a
set flag, that a cycle without a credit event leaves the credits as they are, and the regenerator's lookahead counts
against its line flags. The read-latency check now counts agreeing cycles only after a projection load. With the
deadline term tied low in a scratch copy, ``test=video1080`` and probe ``gap_line_phase`` stopped at the first of
these::

    %Error: pcon_frl_packer.sv:506: Assertion failed in pcon_tb.dut.u_frl_packer: line group waits in a gap super
    block at position 64

Three faults of the specification were found while building it, and fixed in it before the RTL that follows it.

* ``test=low_rate`` lost an ACR after its link reset (``ACR entry 1 sent 20 times, at least 21 expected``): the
  ACR-window term was formed only while video ran, and audio clock regeneration goes on after a stop. The term now
  holds with or without video (design review row 128). With the reset ``AUDIO_WINDOW`` of 20 it is never true, so
  the idle workload does not change.
* Probe ``gap_fill_high`` sent 95 of its 98 super blocks with video as data super blocks. A read still in a stage at
  position 499 counted as a group in flight, and while a line's video is sent a read is often in flight there, so
  each data super block chose the next one. The stages now count only at the boundary transfer (row 129). The probe
  then sends 78 of 98, and ``test=video1080`` 13 of 58 instead of 18.
* The first tree-stage build missed setup by 265.6 ps, from the scheduler's credits through the owed count and the
  rule into the projection load, which enables the pattern copy's prediction. Row 99 had asked for an OR of
  registers there. The terms were registered, and the second build missed by 41.3 ps at the prediction register and
  by 8 ps at the owed count, whose sum of four operands synthesis left as a ripple of majority cells. The projection
  now loads from position 499 on whatever the rule says (about 12 transfers a super block, so the prediction runs in
  about 2% of idle cycles), and the owed count takes three registered stages. Its lag only errs towards a data super
  block, because the count does not change at a word due and rises only at an active line start.

The hold bound of the interface was restated for held-back reads (row 120): 13,790 cycles at 1080p60 with the
reset target, in place of 27,454. The model takes the restated bound, and a stop may now cut the video held back in
the current line, which the interface states under Stream stop. The locked cases regenerate unchanged from the model.

Bench, probes and lockstep
--------------------------

``signoff run signoff/pcon.toml --only lock,design,bench -j 4 --out build/signoff/bench`` (lock not applicable in
this checkout)::

    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 16 s
    figures: ... bench_tx_chars_per_ready_cycle=4 bench_payload_bytes_lost=0

A scratch monitor bound into the packer of each RTL counted the super blocks of each run:

.. list-table:: Super blocks while video runs, data of all
   :header-rows: 1

   * - Run
     - main RTL (8e1b714)
     - ``packer-1``
   * - ``test=video1080``
     - 58 of 58
     - 13 of 58 (22%)
   * - ``test=spread``
     - 39 of 39
     - 9 of 39
   * - ``test=workload``
     - 25 of 25
     - 25 of 25
   * - packer gate open share at 1080p60 (power report)
     - 100%
     - 15.8%

Nine probe cases were added through ``model/gen_probe_cases.py``. Eight pass and run in the extra bench:
``gap_line_phase`` (line starts stepping 17 positions a line through every position of a super block),
``gap_island`` (eight-channel audio at 192 kHz, ``AUDIO_WINDOW`` 11 at 48 Gbps and 12 at 40 Gbps),
``gap_fill_high`` (``FILL_TARGET`` 1,600, then 1,024 with the high mark crossed late in a line), ``gap_hold_bound``
(1080p60 at the reset target with a hold of 13,788 cycles from a gap super block late in a line, fill 1,307 words at
its start), ``gap_rate`` (48, 40, 48, 9 and 48 Gbit/s while the stream runs, and ``AUDIO_WINDOW`` across the least
window), ``gap_hold`` (holds of 10, 200 and 1,500 cycles, a missing and an extra ready cycle), ``gap_reset`` (a core
and a link reset in active lines) and ``gap_long_line`` (4K60-class lines, and lines with ``hwidth`` equal to
``htotal``). ``gap_msa_change`` (a new pixel clock and ``htotal`` at a frame start of ``gap_line_phase``'s stream) is
a listed miss in ``make probe-misses``: the new frame is cut after its first line (``video: segment 2 cut after 17
of at least 332 items``), and release 1.1's RTL fails it the same way, so the cause is older than this change and was
not found. The probes' audio uses ``AUDIO_N`` 96, because with ``AUDIO_N`` 384 at window 11 one link cycle more in
a window moves the CTS by 1.5 and the bench's tolerance of 1 failed on both RTLs.

The lockstep comparison with release 1.0 (``make lockstep``) now compares the east port by packets once either copy
has a stream or an island (Specification, Verification)::

    lockstep: self-test deadline, case video1080 failed on east_line_latency as it must
    lockstep: self-test waiting_island, case video1080 failed on east_island_wait as it must
    lockstep: self-test video_group, case video1080 failed on east_packets as it must
    lockstep: self-test high_fill, case ../probes/gap_fill_high failed on east_video_lag as it must
    LOCKSTEP SELFTEST PASS
    lockstep: compared cycles and mismatches over all cases, ... east_packets 437557 and 0, east_line_latency 276
    and 0, east_island_wait 399 and 0, east_video_lag 30287 and 0
    lockstep: 12 of 12 cases passed

The three older self-test edits fail as before. One line group of ``low_rate``, sent by the current RTL before a stop
that cut release 1.0's frame a line earlier, was left unmatched and not compared.

``signoff run signoff/pcon.toml --only bench,coverage,mutants -j 4 --out build/signoff/mutants``, with 17 probe cases
in the extra bench::

    PASS  coverage     3 of 3 items passed, 60 s
    lines 99.762 % (at least 90), 1674 of 1678 covered
    branches 99.258 % (at least 90), 803 of 809 covered
    PASS  mutants      2 of 2 items passed, 273 s
    all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 1 set aside)
    control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)

Two of the five survivors are in this change and were not caught:

* ``position_q >= 9'd499`` with bit 6 stuck at 0 in the datapath gate's enable. The term opens the gate at the
  flag's own edge (row 127), but the first register below the gate loads two edges after the flag, because the
  scheduler's slot register comes first, so no output changes. The packer's assertion on the gate under a set flag
  fails on it, and mutants run without assertions.
* ``line_pending_q || !island_valid`` stuck at 1 in ``starved``. It differs only where a slot finds the rate buffer
  empty while an island is offered and a word arrives before the next video slot. A scratch probe with
  ``line_end_stall``'s stalls and eight-channel audio failed its line-period check on the unmodified RTL and was not
  kept.

The other three are in older code (``u_audio.busy``, the CTS measurement's ``ending`` and the MSA staging). The
uncovered branches of this change are the saturations of ``wraps_high_q`` and ``bound_first_q``, which no legal
stream reaches.

Tree stage
----------

.. list-table:: After the tree's repair, ``func`` at SS (flow log), ps
   :header-rows: 1

   * - Figure
     - main RTL (8e1b714)
     - ``packer-1`` (31b5d76)
   * - setup, worst slack
     - -0.53
     - +0.37
   * - hold, worst slack
     - +8.56
     - +9.76
   * - cells before the hold repair / after
     - 33,996 / 39,939
     - 34,689 / 40,372
   * - hold buffers inserted
     - 5,943
     - 5,680
   * - cells after synthesis, area
     - 32,559, 16,644.9 um2
     - 33,276, 16,733.9 um2
   * - ``clk_core`` registers, mean, skew
     - 3,965, 619.3 ps, 110.4 ps
     - 4,072, 626.5 ps, 111.4 ps
   * - ``clk_core`` port registers beyond 44.5 ps of the mean
     - 0 (worst +20.2 ps)
     - 3 (worst +75.2 ps at ``u_frl_packer/tx_ready_q``)

The three late port registers are a result of the tree's balancing, which the ECO and the route rework, and are not
checked further here. The sign-off port skew check runs on the final database only.

Power
-----

``python3 scripts/power_report.py`` on both tree-stage databases, mW at SS with placement estimates for the wires:

.. list-table:: Budget lines, full load / 1080p60 / idle, mW
   :header-rows: 1
   :widths: 28 24 24 24

   * - Line
     - main RTL, tree stage
     - Estimate at the tree stage (``packer-design-1``)
     - ``packer-1``
   * - ``u_frl_packer``
     - 2.526 / 1.626 / 0.456
     - 2.52 / 0.67 to 0.73 / 0.42
     - 2.528 / 0.703 / 0.434
   * - packer section tree (``u_gate_packer``, tree and gate)
     - 0.441 / 0.256 / 0.015
     - unchanged / 0.07 to 0.08 / 0.015
     - 0.493 / 0.082 / 0.015
   * - ``clk_core`` ungated tree and gates
     - 0.701 / 0.647 / 0.462
     - +0.02 for the rule's registers, less 0.03 for the credits
     - 0.791 / 0.591 / 0.530
   * - ``clk_core`` ungated register clock pins
     - 0.287 / 0.258 / 0.116
     - (in the line above)
     - 0.327 / 0.173 / 0.135
   * - ``u_timing_regen``
     - 0.262 / 0.277 / 0.052
     - not estimated
     - 0.301 / 0.306 / 0.055
   * - all standard cells
     - 8.255 / 4.866 / 1.792
     -
     - 8.362 / 3.727 / 1.874
   * - 1080p60 and idle against full load
     - 58.9% / 21.7%
     - 45.4 to 46.3% at 1080p60 (routed basis)
     - 44.6% / 22.4%

At 1080p60 the packer and its section fall by 1.10 mW together, as estimated, and standard-cell power by 1.14 mW, so
the ratio falls from 58.9% to 44.6%. Idle rose by 0.08 mW, where the estimate had 0.01. The rule's registers add 83
registers to the ungated ``clk_core`` section (676 to 759), whose tree and gates rise by 0.068 mW idle and whose
clock pins by 0.019 mW; 16 more ``clk_core`` registers clock in every idle cycle (95 to 111). Full load rose by
0.11 mW: the clock tree by 0.10 (the ungated section by 0.09 and the packer section, with 977 registers in both
builds, by 0.05), and register clock pins by 0.05, against less combinational and repair power. With both, the idle
ratio rises by 0.7 points. The estimate had not counted the tree down to the new registers, which runs in every
cycle.

Not checked or open
-------------------

* Gate-level simulation was not run on this change, and the flow did not go past the tree. On the globally placed
  database of the same build, ``signoff run --early`` passed (placement, constrained, exceptions, sdc), the floorplan
  check passed 7 of 7 (28 chains, longest 376 flops), and the scan shift simulation passed through all 28 chains
  (``clk_core`` 20 chains of 203 to 204 flops) with its self-test.
* The idle line rose by 0.08 mW. Most of the rule's registers only work while video runs and could sit below a gate
  of their own, which is not designed.
* ``gap_hold_bound`` has no hold 10% beyond the bound that must show the cut, because the model cannot place the
  fill at a hold's start closely enough to expect the crossing FIFO's drop, and ``gap_fill_high`` has no overflow
  from a target below the mark, because the model's overflow bound does not count held-back reads. The model's
  cut at a stop does count them.
* ``gap_island`` sends two infoframe types at each frame start, not six, and ``gap_rate`` does not sweep line starts
  over the first super block at a new rate.
* ``gap_msa_change`` stays a listed miss, with its cause not found.
