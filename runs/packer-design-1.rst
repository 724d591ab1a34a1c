Design note: data and gap super blocks in the packer
====================================================

The FRL packer section of the specification now carries a running stream in as few data super blocks as its
deadlines need, with the idle generator sending gap super blocks between them and the datapath and RS encoders gated
(specification, FRL packer, Data and gap super blocks). This note is what the RTL change is to be built from. It
follows study ``packer-study-1``. No RTL, model or test was changed for it. What was run is a short Python sketch of
the rule (``runs/probes/packer_rule_estimate.py``) and arithmetic on the power figures of ``gating-1``, ``gating-2``
and ``full-8``. Every figure below is an estimate made before the RTL.

The rule
--------

The next super block is a data super block when any of these is true: stream work without running video
(``video_request``, video starting, credits held), a group in a stage or the slip buffer, a waiting line group, a
waiting island, and, while video runs, no valid lookahead, an ACR window below the least for the rate, a fill of
1,536 words or more, or the deadline. The deadline counts wraps: the next line start lies within the wraps of the next
super block (``deadline_bound[0]``), or the video still owed before the next line start needs the super blocks that
are left (``deadline_bound[owed_blocks]``). The flag of the next super block takes the rule's value at position 499,
can only rise from position 500 to the boundary, and the boundary transfer itself also takes the rule's value of its
own cycle. Island parts go ahead of the current line's video in the scheduler's priority.

Changes by file
---------------

``pcon_timing_regen.sv``. Four outputs, all registered and loaded beside ``line_valid_q`` and ``word_due_q``, on the
video gate's clock, which is open whenever video is active. The accumulator and its update in every cycle of a
running stream are untouched, and the new registers load only at a wrap.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Register (output)
     - Bits
     - Loads
   * - ``wrap_q`` (``wrap``)
     - 1
     - ``emit`` in every cycle, cleared in reset
   * - ``line_wraps_left_q`` (``line_wraps_left``)
     - 12
     - at video begin 0; at an ``emit`` with ``line_start_q``, ``cur_wpl_minus_one_q + long_line_q`` (the line's
       wraps less the one just made); at any other ``emit``, one less
   * - ``due_words_left_q`` (``due_words_left``)
     - 12
     - at video begin 0; at an ``emit`` with ``line_start_q``, ``cur_wa_minus_one_q`` if ``active_line_q``, else 0;
       at any other ``emit`` with ``due_q``, one less
   * - ``rate_steady_q`` (``pixel_rate_steady``)
     - 1
     - ``running`` and not (``apply`` with ``pend_n_q != n_q`` or ``pend_m_q != base_q``), in every cycle; cleared in
       reset

Two assertions go with them: while running, ``line_wraps_left_q`` is zero exactly when ``line_start_q`` is set, and
``due_words_left_q`` is zero whenever ``due_q`` is clear.

``pcon_rate_buffer.sv``. ``fill_high_q`` loads ``fill_q >= 12'd1536`` in every cycle and clears in reset, beside
``fill_above_q``. It is an output, ``fill_high``.

``pcon.sv``. Wire the five new signals to the packer, and ``core_audio_enable`` and ``core_audio_window`` as well.

``pcon_frl_scheduler.sv``. The pick and the credits change, and the owed count is formed here from the credits.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Signal or register
     - Change
   * - ``rd_issue``, ``starved``
     - also need ``line_pending_q || !island_valid``, so that an offered island takes the slot when no line group
       waits
   * - ``island_take``
     - ``slot_open && !line_pending_q && island_valid``, no longer behind ``video_due_q``
   * - ``issue_line``
     - unchanged: ``slot_open && !video_due_q && line_pending_q``
   * - ``rd_slot``
     - unchanged (``slot_q && video_due_q``), a superset of ``rd_issue`` still. A slot taken by an island keeps a
       write out of the read bank for one cycle, as a read would
   * - ``credits_load``
     - ``reset || video_stop || starved || line_valid || word_due || issue_line || rd_issue``, without
       ``stream_work``
   * - ``credits_owed`` (output)
     - ``credits_q + next_credits_q``, and the credits of a second waiting line once the queue of two line groups is
       merged
   * - ``line_waiting`` (output)
     - ``line_pending_q`` (any entry of the queue once merged) or ``line_valid``
   * - ``projection_load``
     - ``datapath_q || datapath_next_q || !slip_empty || (data_due && choice_reached)``, where ``data_due`` is the
       packer's rule and ``choice_reached`` is ``position_q >= 499``; ``stream_work`` leaves it
   * - ``stream_work``
     - unchanged, still used by ``packer_ready``

``pcon_frl_output.sv``. ``stream_work`` is replaced by the packer's ``data_due`` as the input of the choice, and
``payload_seen_q`` is removed.

.. code-block:: systemverilog

   if (reset) begin
     datapath_q <= 1'b0;
     datapath_next_q <= 1'b0;
   end else if (tx_ready && position_q == LAST_POSITION) begin
     datapath_q <= datapath_next_q || data_due;
     datapath_next_q <= 1'b0;
   end else if (position_q == CHOICE_POSITION - 1)
     datapath_next_q <= data_due;
   else if (position_q >= CHOICE_POSITION)
     datapath_next_q <= datapath_next_q || data_due;

``CHOICE_POSITION`` is 500, as ``DECISION_POSITION`` is now. ``data_due`` includes ``pipeline_busy`` and
``!slip_empty``, so the boundary keeps the datapath for a group in flight as before. The first output stage
assertion checks that no payload group is sent in a gap super block: ``tx_ready && tx_real_q`` implies
``datapath_q``.

``pcon_frl_packer.sv``. The rule's registers, the rule, ``packer_ready``, the gate enable and the assertions.

.. list-table::
   :header-rows: 1
   :widths: 26 8 66

   * - Register
     - Bits
     - Loads
   * - ``line_wraps_left_q``, ``due_words_left_q``
     - 12, 12
     - the regenerator's values when ``wrap`` is high; cleared in reset and at ``video_stop``
   * - ``block_wraps_q``
     - 13
     - counts ``wrap``, saturating at 8,191; at the boundary transfer restarts at ``wrap``
   * - ``wraps_high_q``
     - 13
     - at the boundary transfer, ``block_wraps_q + (block_wraps_q >> 9) + 2``, saturating
   * - ``bound_first_q``
     - 13
     - in the cycle after a boundary transfer, ``wraps_high_q + (wraps_high_q >> 5) + 2``, saturating at 4,096
   * - ``owed_q``
     - 14
     - ``credits_owed + 2 * due_words_left_q`` whenever either changes (a plain enable on a wrap, a credit event
       or an issue)
   * - ``owed_blocks_q``
     - 3
     - from ``owed_q``: 0 when zero, else ``k`` for ``owed_q`` up to ``480 k``, ``k`` from 1 to 6, and 7 above 2,880
   * - ``deadline_bound_q``
     - 13
     - ``bound_first_q + owed_blocks_q * wraps_high_q`` (three shifted terms selected by the bits of
       ``owed_blocks_q``), saturating at 4,096, in every cycle in which an operand changed
   * - ``measure_ok_q``
     - 1
     - set by the boundary transfer, cleared in any cycle with ``!pixel_rate_steady``, ``!locked`` or
       ``video_stop``. A rate change clears it through ``locked``, which is low for the nine settle cycles
   * - ``lookahead_valid_q``
     - 1
     - ``measure_ok_q`` at the boundary transfer; cleared in reset and at ``video_stop``
   * - ``gap_allowed_q``
     - 1
     - ``!core_audio_enable || core_audio_window >= least_window(core_frl_rate, core_frl_four_lanes)``, a plain
       enable on a change of the three shadows
   * - ``kept_since_choice_q``, ``kept_block_q``
     - 1, 1
     - the first takes ``locked`` at position 499 and clears on ``!locked`` after it; the second takes the first at
       the boundary transfer and clears on ``!locked`` during the super block
   * - ``data_due_q``
     - 1
     - ``data_due`` in every cycle, for ``packer_ready``

The rule in each cycle, in the packer:

.. code-block:: systemverilog

   assign deadline = owed_blocks_q == 3'd7 || {1'b0, line_wraps_left_q} <= deadline_bound_q;

   assign video_due = video_active && (!lookahead_valid_q || !gap_allowed_q || fill_high || deadline);

   assign data_due = video_request || line_waiting || island_valid || pipeline_busy || !slip_empty ||
                     (credits_owed != 0 && !video_active) || video_due;

The specification's term for video that is starting needs no wire of its own: the Starting edges have
``pixel_rate_steady`` low, so ``lookahead_valid_q`` is low over them and ``video_due`` is true.

The margins of the deadline come from these bounds, each to be argued again in the review (row 104). The count of a
super block is exact to one wrap, so the true rate ``r`` of the next super block is at most
``block_wraps + 1`` and, with a trim step of at most 0.1% a line, at most ``wraps_high - 1`` for seven super blocks.
From the cycle at position 499 to the end of the next super block there are 523 transfers, 1.0235 super blocks, and
the terms lag the regenerator by three cycles, at most 0.35% of a super block at 48 Gbps. Both together are under
``wraps_high / 32`` plus the one wrap lost to the shift, so ``deadline_bound[0]`` covers them with one wrap to spare.

``packer_ready_q`` loads ``datapath_q && (datapath_next_q || data_due_q) && stream_work``. Before video begins
``data_due_q`` is the registered ``video_request`` term, which plays the part of release 1.1's ``datapath_next_q``
(registered stream work), so video begins at the same edge as in release 1.1 except where stream work appears after
the choice point, where the late rise lets it begin a super block earlier.

The datapath gate enable
------------------------

``gate_enable_q`` keeps its form: ``!rst_n || reset_q || datapath_q || datapath_next_q || pipeline_busy ||
!slip_empty``. What changes is ``datapath_next_q``, which is now zero until position 499. The gate therefore opens
at most twelve transfers and one cycle ahead of the boundary (about 21 cycles at 48 Gbps), and in a gap run it stays
closed throughout. When the flag rises late, or when the boundary transfer itself takes the rule, the enable follows
one edge later. The first slot of the new super block is decided in the cycle after the flag's edge and issued a cycle
later, so its stage 1 registers load at the second edge after the flag, with the gate open. The encoders leave every
data super block at zero (cleared at position 510, while ``datapath_q`` still holds the gate open) and need no edge in
the gap run.

Assertions
----------

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Assertion
     - Status
     - Condition
   * - video never on the idle generator (packer)
     - replaced
     - was ``boundary_q && video_active`` implies ``datapath_q``
   * - no waiting line group in a gap super block (packer)
     - new
     - ``tx_ready``, a payload position, ``!datapath_q``, ``kept_block_q`` and ``video_active`` together imply no
       line group waits (``!line_waiting``)
   * - no payload group sent in a gap super block (output stage)
     - new
     - ``tx_ready && tx_real_q`` implies ``datapath_q``
   * - read-to-edge latency (packer)
     - changed qualifier
     - ``agree_count_q`` clears on ``!locked``, and on ``!agree`` only in a cycle after a projection load; it counts
       up only in a cycle after a projection load and holds otherwise, so a held prediction neither counts nor clears
   * - credits held while not zero (scheduler)
     - replaced
     - now: in a cycle without ``credits_load`` the update logic's next credits, due flag, next credits and line
       group equal the held ones, which fails if an event is missing from the load
   * - projection loaded before the datapath needs it (scheduler)
     - unchanged
     - ``datapath_q || datapath_next_q`` implies ``projection_load_q``; it still holds, because the projection load
       contains the rule's value from position 499 on, the only cycles in which either flag can rise
   * - lookahead counters (regenerator)
     - new
     - ``line_wraps_left_q == 0`` exactly when ``line_start_q``, and ``due_words_left_q == 0`` when ``!due_q``, while
       running
   * - read issued in a read slot, superset of bank clock enables, the other rate-buffer checks
     - unchanged
     -

Lockstep comparison with release 1.0
------------------------------------

Cycle by cycle, ``tx_chars`` can no longer match release 1.0 once video has started, because payload moves to other
super blocks and islands move ahead of video. The new comparison keeps the cycle-by-cycle checks where the RTL does
not change, and compares the east port by packets after video starts.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check (port name)
     - What it compares
   * - ``tx_valid``, ``cfg_rsp_valid``, ``cfg_rsp_data``, ``scan_out_core``, ``scan_out_link``, ``reframer_gate``
     - as now, in every cycle (``cfg_rsp_data`` while both copies offer a response)
   * - ``tx_chars``
     - every cycle until the first cycle in which either copy's ``video_active`` is high, and after that every cycle
       at a start position, since both copies count the super-block position from the same ``tx_ready``
   * - ``east_packets``
     - every transfer at a payload position after video has started: each copy's line groups, video groups and
       island parts are queued by kind, and each kind must match in content and order. Island parts are compared
       as packets of six. A group of another kind, or a queue left unmatched at the end of the run, is a mismatch
   * - ``east_line_latency``
     - for each line group, the cycles from the copy's own ``line_valid`` to its transfer. The current copy's
       latency may exceed release 1.0's by at most the case's ``line_jitter_cycles``. Lines that start within 1,100
       ready cycles after ``tx_ready`` was low for more than 16 cycles in a row are not compared, as the model does
       not check the line period there
   * - ``east_island_wait``
     - for each island packet of the current copy, the cycles from ``island_valid`` rising for its part 0 to the
       transfer of that part, at most 520 ready cycles (computed with the case's PCS step), with the same exception
       for long holds
   * - ``east_video_lag``
     - in every cycle in which the current copy's ``fill_high`` is set, video groups sent by release 1.0 less those
       sent by the current copy, at most 12

The wrapper (``tests/lockstep/pcon_lockstep.sv``) reads ``video_active``, ``line_valid``, ``island_valid`` and
``fill_high`` of each copy by hierarchical name, as it reads the re-framer enables now; release 1.0 has the first
three under the same names, and for it the fill flag is formed in the wrapper from ``u_rate_buffer.fill_q``.
``scripts/lockstep.py`` passes ``+line_jitter_cycles`` and the PCS step from each case's stimulus settings, adds the
four new names to its port list, and requires compared transfers on ``east_packets`` in every case (every case has
payload positions, even ``idle``).

Its self-test keeps the three edits that it makes now (the ``output_stage`` edit still fails ``idle`` on ``tx_chars``,
because video never starts there; its pattern must match the new output stage) and adds two, each run on
``video1080``: ``deadline`` replaced by ``1'b0``, which must fail ``east_line_latency``, and ``island_valid`` taken out
of ``data_due``, which must fail ``east_island_wait``. Each must be seen failing once on the broken copy and passing on
the unmodified one before the comparison is trusted.

Tests
-----

Of the locked bench's cases, only ``video1080`` and ``spread`` are expected to send gap super blocks in numbers:
``workload`` carries data in every super block by the sketch, ``low_rate`` runs at 9 and 18 with ``AUDIO_WINDOW``
10, below the least window, and the other cases' small modes have lines shorter than the deadline's horizon
(``deadline_bound[0]``), so every super block of their streams is a data super block. Those cases still check that nothing changed for them, and
the locked bench's checks are what must pass at a release. The rule's corners need probe cases, written by
``model/gen_probe_cases.py`` with the model's expected results into ``tests/probes/``, as the extra bench does now. The
model gives content and order and needs no change: its ACR latency already allows one super block whenever the window
is longer than a super block (``close_acr``). Its comment there, which says that the packer stays on its datapath
while video runs, is to be corrected with the RTL.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Probe
     - Stream and what it exercises
   * - ``gap_line_phase``
     - a 148.5 MHz pixel clock with lines of three super blocks and 17 groups and 64 active pixels, 36 lines, so
       that line starts step through every position of a super block and gap super blocks lie between them; line
       starts in the last groups of a super block (review rows 104 and 105)
   * - ``gap_island``
     - ``gap_line_phase``'s timing with eight-channel audio at 192 kHz, ``AUDIO_WINDOW`` 11 at 48 Gbps, then 12 at
       40 Gbps, and six infoframe types at every frame start: islands offered in gap runs and just after a choice
       point, and bursts before a line start (rows 108 and 109)
   * - ``gap_fill_high``
     - 1080p60 timing at ``FILL_TARGET`` 1,600, every super block a data one from video begin, and 1080p60 sent 20%
       faster than its MSA at ``FILL_TARGET`` 1,024, whose fill passes 1,536 words and then overflows the crossing
       FIFO (rows 112 and 113)
   * - ``gap_hold``
     - ``gap_line_phase``'s timing with ``tx_ready`` held for 10, 200 and 1,500 cycles from a gap run just ahead of a
       line start, and across the choice point of a data super block; a ready departure in a gap run (rows 94, 100,
       106, 107, 111)
   * - ``gap_reset``
     - a link reset and a core reset placed in a gap run and in a data super block with reads in flight (rows 93,
       101, 116)
   * - ``gap_rate``
     - ``FRL_CONFIG`` from 48 to 40 Gbps and back while the stream runs, ``AUDIO_WINDOW`` written across the least
       window, ``audio_enable`` cleared and set, and a new MSA at a frame start (rows 101, 115, 117)
   * - ``gap_long_line``
     - 4K60-class lines (594 MHz, ``htotal`` 4,400, ``hwidth`` 3,840), where about half of the super blocks carry
       data, and a mode with ``hwidth`` equal to ``htotal`` (row 110)

The generator cannot see where the packer puts its gap runs, so each probe sweeps its events over a range of offsets,
as ``ready_slip`` spreads its departures, and the packer's assertions show where an event met a gap run. A probe that
fails on the RTL stays in as a listed miss, run by ``make probe-misses``.

Estimate against the budget
---------------------------

The sketch models the PCS pattern at 48 Gbps, the super-block positions, the regenerator's wraps, the credits, island
packets of six parts and the rule (choice at position 499, late rises, ``wraps_high``, ``deadline_bound``, 480 groups
a super block). It has no pipeline, slip buffer, rate buffer, ready departure, high-fill or ACR-window term. Two seeds:

.. code-block:: text

   packer rule estimate, seed 1; 'all' lines carry data in every super block, as release 1.1
   1080p60         2319 super blocks, data  22.2%, line group latency max   9 cycles, island wait max  858 cycles, credits max  572
   4K120            195 super blocks, data 100.0%, line group latency max  11 cycles, island wait max    1 cycles, credits max   10
   4K60             386 super blocks, data  53.4%, line group latency max  13 cycles, island wait max  780 cycles, credits max 1143
   720p60          4638 super blocks, data  14.7%, line group latency max   9 cycles, island wait max  864 cycles, credits max  286
   1080p60 all     2319 super blocks, data 100.0%, line group latency max   9 cycles, island wait max    7 cycles, credits max    2
   packer rule estimate, seed 2; ...
   1080p60         2319 super blocks, data  22.3%, line group latency max   9 cycles, island wait max  859 cycles, credits max  572
   4K120            195 super blocks, data 100.0%, line group latency max  15 cycles, island wait max    9 cycles, credits max    9

In every mode the longest line-group latency equals that of the same mode with data in every super block, and the
longest island wait stays within one super block (862 cycles) and a few cycles. At 1080p60 22% of the super blocks
carry data; ``packer-study-1`` gave 25 to 27% with a prompt super block for each island, so the estimate below uses
22 to 27%. At 4K120 every super block carries data, so full load does not move.

A gap super block is taken to cost the packer's idle figure, since in it the datapath, the encoders, the projection
and the prediction hold, and ``tx_chars`` loads two to four times. A data super block costs what a super block costs
now. The 1080p60 figure is then the idle figure plus 22 to 27% of what 1080p60 adds to it, plus about 0.02 mW for the
rule's registers and comparisons (about 130 flops, most of them loading once a wrap or once a super block), less
about 0.03 mW at 1080p60 and full load for the credits that no longer load in every cycle (about 28 flops at
1.2 uW of clock pin each, the per-flop figure of ``full-8``'s 93 always-clocked ``clk_core`` registers). The gate's
opening twelve transfers ahead adds about 2% of a data super block's tree power.

.. list-table:: Estimate, mW at SS, full load / 1080p60 / idle
   :header-rows: 1
   :widths: 30 35 35

   * - Line
     - Release 1.1, routed (``full-8``)
     - Estimate with data and gap super blocks
   * - ``u_frl_packer``
     - 2.577 / 1.654 / 0.434
     - 2.57 / 0.69 to 0.75 / 0.44
   * - packer section tree (``u_gate_packer``, tree and gate)
     - 0.516 / 0.320 / 0.015
     - 0.52 / 0.08 to 0.10 / 0.015
   * - both
     - 3.093 / 1.974 / 0.449
     - 3.09 / 0.77 to 0.85 / 0.46
   * - all standard cells, 1080p60 against full load
     - 5.053 of 8.488, 59.5%
     - 3.85 to 3.93 of 8.48, 45.4 to 46.3%

At the tree stage, where the budget is judged, the same arithmetic on ``gating-2``'s unit (2.524 / 1.618 / 0.415 mW)
and ``gating-1``'s section tree at 1080p60 (0.27 mW, idle 0.01 mW) gives 0.67 to 0.73 mW for ``u_frl_packer`` and
0.07 to 0.08 mW for its tree at 1080p60, against budget lines of 0.45 and 0.08 mW. The tree line then meets its
budget. The unit line stays 0.22 to 0.28 mW over it, most of which is the unit's idle figure (0.415 mW against the
idle budget of 0.20 mW), the work of the idle line. Idle rises by about 0.01 mW for the leakage of the new cells.

Open questions
--------------

- Islands make about a third of the 1080p60 data super blocks (22% in the sketch, against 15.5% for video alone in
  ``packer-study-1``). Sample and infoframe packets could wait for the next data super block within a bound, and only
  ACRs need the prompt term. That would save up to about 0.1 mW more at 1080p60 and needs a deadline per packet kind,
  which this change does not try.
- Control passes only at a super-block boundary, which the architecture fixes. A gap super block could become a data
  super block at any later position, since the encoders hold zero through it. That would shorten the wait after a hold
  that begins in a gap super block from up to 511 ready cycles to one character block, but it departs from the
  architecture and was not taken.
- The reserve of 20 payload positions a super block for islands and the line group is a choice, not a bound: a burst
  of islands late in a line (a full sample store after a long hold) can leave owed video for the line group to wait
  behind. Outside a hold, bursts come after a frame start, early in a line, where the rule has room. Row 109 asks the
  review to check this.
- The bound on a ``tx_ready`` hold, which another change states in the interface, must count the rest of a gap super
  block after the hold (at most 511 ready cycles), and its derivation from the buffer's room must use the fill of this
  design, which within a line is up to a line's words above the target.
- The least ``AUDIO_WINDOW`` table was derived from the longest wait of an island (one super block and a few groups)
  against half a window. Whether half is the right margin depends on the time from a window end to an ACR result
  (the division takes one quotient bit a cycle), which the specification does not bound.
- The ``errors`` case's margin rests on its target of 1,600 words being above the high mark. A stream that overflows
  from a target below the mark crosses the mark with up to a line's words held back, which the case does not show;
  ``gap_fill_high`` is to measure it.

Merging
-------

The change touches ``pcon_frl_scheduler.sv`` beside the change that gives the scheduler a queue of two line groups:
``line_waiting`` and ``credits_owed`` must cover both entries, and the credits assertion must cover both lines'
credits. The specification's FRL packer section and the interface's PCS ready pattern section are edited by both.

Not done: no RTL, no bench or probe run, no power run. The lockstep changes, the probes and the assertions are
described here and not written.
