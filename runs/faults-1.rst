Eight functional faults of the RTL after release 1.1
====================================================

Streams that the interface allows, driven at ``pcon``'s ports, showed eight faults in the RTL of commit 0ac51b8. Two
of them lost video in normal operation. Each fault is mended in the RTL, and each has at least one new probe case in
the extra bench that fails on 0ac51b8 and passes on the mended RTL. The locked bench and cases are unchanged, and the
locked cases regenerated from the mended model are identical to the committed ones.

Faults and mends
----------------

1. Fill monitor wind-up (commit 709faca). The trim moved one step a line only while the fill was more than 32 words
   from the target and was left as it stood inside that band. A trim raised while the fill was high carried the fill
   through the band and on until the rate buffer was empty, after a ``FILL_TARGET`` write from 600 to 40 or after
   repeated ``tx_ready`` holds near the bound. The trim now moves one step a line towards a level that the fill's
   distance from the target sets (zero within 32 words, then six steps and one more for each further 32 words, up
   to 16), so it winds back as the fill returns. The design review of the mends then found that this rule leaves
   the trim cycling around the stream's offset, so that a stream off its MSA rate drifts by up to 92 words over the
   vertical blanking, where no line is compared (row 131). The monitor now keeps a running mean of the trim over the
   active lines and trims the blanking by it (commit 8459a01, probe ``trim_blanking``).
2. Write held for a read that could not issue (c4c6fb4). The rate buffer kept its write out of the read bank while
   ``rd_slot`` (``slot_q && video_due_q``) was high. At PCS step 36 the pattern copy predicts a ready cycle in every
   cycle of a long low run, so during a hold of 356 cycles the write stalled, the crossing FIFO filled and dropped an
   entry. ``rd_slot`` now takes every term of ``rd_issue`` but ``rd_available``, and an assertion checks that the
   write is held exactly when a read issues.
3. Status cleared by a core reset (8e42ea8). The core reset cleared ``status_hold_q`` while a copy could still be
   crossing, and the link side could load the cleared value. The register has no reset now and loads only on a
   launch outside a core reset.
4. Video start waiting for a super-block boundary (20ea52e). With no stream every super block is a gap super block,
   and the regenerator began only with ``packer_ready``, which rose at the next boundary, up to 4,599 core cycles
   after the buffer held ``FILL_TARGET`` words. The datapath now joins a gap super block when video asks for it.
   Everything sent in that super block before the join is start, gap or zero-parity characters, so the RS parity
   after the join is the block's own. Control still returns to the idle generator only at a boundary.
5. Video restarting with a frame buffered while it could not start (79b6e6a). The rate buffer held the first frame
   start written while video was not playing, whatever the enable. It now takes a frame start only while the
   regenerator's registered ``frame_wanted`` is high (video enabled, the configuration copied, the link out of
   reset and a valid MSA pending) and drops a held one when it falls.
6. A new MSA applied to the last frame of the old format (d001afb). MSA words pass the rate buffer, and the pending
   set was loaded at the next regenerated frame start, whatever stream frame the buffered words belonged to. A
   changed MSA now marks the rate buffer's write address, and the regenerator loads it at the first regenerated
   frame start whose due count has reached that mark. The interface now requires a further change to come more than
   2,048 words after the first word of the frame of the change before it.
7. A short line stopping the video (7edaf37). The pixel section padded a short line after its BS with one black
   word per free link cycle, and when the next line's BE came first the rest was dropped with a lost-entry event,
   which stops the video. The line-end event now carries the words owed, and the rate buffer writes them itself, up
   to a row of eight banks a cycle.
8. Increment assertion on a legal MSA change (66e369e). At a frame start that loads a new ``N``, ``M`` and ``D``
   follow two edges later while the accumulator is held clear, and the assertion ``m_q < n_q`` fired in between. It
   now checks the pair only while the accumulator uses it. No logic changed.

Probe cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 20 38 34

   * - Fault
     - Probe
     - On 0ac51b8
     - Mended RTL
   * - 1
     - ``trim_target_drop``, ``trim_hold``
     - ``segment 13 cut after 2254 of at least 3210 items``; ``segment 15 cut after 241 of at least 813 items``
     - ``BENCH PASS`` (both)
   * - 1 (blanking)
     - ``trim_blanking``
     - ``segment 1 ended after 2 of at least 28362 items``, the fill 0 at the first active line after the blanking
     - ``BENCH PASS``, the fill 62 words there (50 below the target)
   * - 2
     - ``ready_hold_step36``
     - ``segment 1 cut after 1625 of at least 2265 items``, ``fifo_overflow`` read back, 13 errors
     - ``BENCH PASS``
   * - 3
     - ``status_core_reset``
     - 3 of 20 core resets read 0 for ``AUDIO_CTS`` or ``FRL_ACTIVE``, 18 errors
     - ``BENCH PASS``
   * - 4
     - ``start_in_gap``
     - ``FILL_LEVEL`` read 0x2F after a start against a target of 16
     - ``BENCH PASS``, both reads within 1 word of 16
   * - 5
     - ``start_after_enable``, ``start_after_reset``
     - video groups of the frame buffered before the enable or the reset, 41 errors each
     - ``BENCH PASS``
   * - 6
     - ``msa_ahead``, ``msa_ahead_full``
     - the 48-pixel frame where a 32-pixel one was due, 4 and 41 errors
     - ``BENCH PASS``
   * - 7
     - ``short_pad``, ``short_pad_tall``, ``short_pad_wide``
     - video groups of the wrong line and segments cut, 42, 3 and 41 errors
     - ``BENCH PASS``
   * - 8
     - ``msa_shift_change``
     - ``pcon_timing_regen.sv:677: Assertion failed ... pixel-rate increment 3460300 not below N 3276800``
     - ``BENCH PASS``

Two more probes came from the design review of the mends (rows 135 and 140), which found no further RTL fault:
``short_pad_hold`` writes black words through a ``tx_ready`` hold, and ``start_join_parity`` starts video at each
parity position of a gap super block. Both fail on 0ac51b8 (41 and 21 errors) and pass on the mended RTL, and
``start_join_parity`` fails with 8 RS parity errors on a copy of the RTL that sends parity from a register that is
never cleared.

Some of the streams differ from the ones in which the faults were first seen, because the model refuses those.
``ready_hold_step36`` runs at 594 MHz, since the model refuses a hold in video where the slots exceed the groups of
whole lines by less than a twentieth. ``trim_hold`` runs at 24 Gbit/s and ``FILL_TARGET`` 48. ``short_pad`` stops a
10-bit line after 15 data cycles, since the model refuses a line that ends inside a pixel.
``status_core_reset`` uses the stream of the locked ``reset_core`` case, since the model needs ``FILL_TARGET`` plus
eight words in a frame. Which of the 20 resets meets a copy in flight depends on the phase of the two clocks.

On the merged RTL (commit 67bf674), ``make model-test``, the bench (16 of 16), ``make probe-runs`` (34 of 34 probe
cases), ``make lockstep`` (12 of 12 cases, no mismatch), ``make xcheck`` and ``make ci-bench`` (lock, design, bench,
coverage and mutants) passed. Coverage by the locked bench alone is 98.4% of lines and 98.1% of branches, and the
control mutants that it catches fell from 85% to 75% (at least 70%). The mutant check left the five survivors that
``bench.rst`` and ``packer-1.rst`` argue (``pcon_audio.sv:456``, ``pcon_audio_measure.sv:144``, the MSA staging of
``pcon_timing_regen.sv``, ``pcon_frl_packer.sv:458`` and ``pcon_frl_scheduler.sv:193``) and one new one:
``reset_q || video_begin_q`` stuck at 0 in ``mean_due_q`` (``pcon_timing_regen.sv:575``), which keeps the running
mean of the trim from one video start to the next. Probe ``trim_mean_restart`` answers it: a stream five steps slower
than its MSA, a stop, and a stream at its MSA rate with 64 blanking lines to 4 active. It passes on the RTL and fails
with the mutant from a zero and an all-ones start (``video: segment 5 ended after 2 of at least 1199 items``), and
the mutant check then lists the five argued survivors alone (35 probe cases).

What was left
-------------

- Infoframes also pass the rate buffer straight to the re-framer, so with frames smaller than the fill they go out
  with an earlier frame, as MSAs did. The new MSA probes send no infoframes.
- A change whose MSA arrives within about five cycles of its own regenerated frame start still takes effect one
  frame late, as before.
- The flush of a held frame start when the format changes while video is stopped has no probe, because the model
  cannot express a first frame that holds fewer than ``FILL_TARGET`` words.
- While video is read, each pad cycle stops its row at the read bank, so about half the cycles write a full row. With
  much less than 160 pixels of horizontal blanking at 4K120, a line that owes almost all its words can still fill
  the crossing FIFO, which sets ``STATUS.fifo_overflow``.
- The 8-bit lines of fewer than 16 pixels that were reported with fault 7 were not reproduced (12 of 20 pixels passed
  before and after the mend).
- The model skips its underflow check in the last line of a frame. It expects a stopped last frame's trailing
  blanking line groups even when the stop reaches the core before they are due, and its catch-up guard for holds
  counts whole lines, so it refuses some holds that the RTL handles.
- A draft of ``status_core_reset`` with a 64-pixel mode, ``AUDIO_N`` 6144 and ``AUDIO_WINDOW`` 10 showed, on
  0ac51b8, CTS values that moved by about 190 between measurements and a video segment cut at a core reset. Neither
  was traced.
