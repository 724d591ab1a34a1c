Two functional faults and the 1080p60 power of the mended RTL
=============================================================

Streams that the interface allows showed two faults in the RTL of commit 62cdd8e, and the signed layout of that RTL
(``full-13``) read a higher 1080p60 power ratio than the sources before the mends (``full-11``). Each fault is
mended in the RTL and has new probe cases in the extra bench that fail on 62cdd8e and pass on the mended RTL. The
locked bench and cases are unchanged.

Faults and mends
----------------

1. Holds within ``T`` sink the fill (commit a7d9c32). The fill monitor measured the fill from the read pointer. After
   a ``tx_ready`` hold, the words that had fallen due during the hold were still unread at the next active line
   starts, so the fill read high by about 390 words for seven lines and the trim climbed one step a line to +7. Once
   the backlog had gone the fill was back inside the dead band with the trim still at +7, and the trim unwound one
   step a line, so the regenerated lines ran fast for some fourteen lines and took about ten words more than the
   stream gave. Nothing returns words inside the band, so each hold lowered the fill, and the running mean of the
   trim rose with it. The trim now counts the words written and not yet due, from the regenerator's due address, so
   words that a hold leaves unread do not move the trim or its mean. ``FILL_LEVEL`` still reads written less read.
2. A second MSA change before the first is taken (commit a7d9c32). The regenerator kept one pending set and one
   change mark, so a change that arrived before the regenerated frames had reached the mark of the change before it
   replaced both, and the frames of the first change went out with the values that it replaced. Each change now
   waits in a queue of four with its own mark and its own passed flag, and the set at the head is taken at the first
   regenerated frame start after its mark. A change that finds four waiting stops the video, which begins again with
   the newest set. The interface's limit of 2,048 words between changes is removed.

Probe cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 8 22 40 30

   * - Fault
     - Probe
     - On 62cdd8e
     - Mended RTL (1aa88e0)
   * - 1
     - ``trim_hold_repeat``: 840 x 2 of 842 x 2 at Mvid 27896, Nvid 32768, ``FRL_CONFIG`` 0x18, ``FILL_TARGET`` 44,
       nine holds of 2,571 cycles (``T`` 2,577) every fourteen lines
     - ``segment 34 cut after 1 of at least 842 items`` after the fifth hold, 41 errors
     - ``BENCH PASS``
   * - 1
     - ``trim_hold_band``: the same holds at ``FILL_TARGET`` 84
     - ``FILL_LEVEL`` read below the allowed 44 words from the target, 8 errors
     - ``BENCH PASS``
   * - 1
     - ``trim_hold_random``: 14 holds of 600 to 2,571 cycles at points drawn with a fixed seed
     - ``segment 62 cut after 1 of at least 842 items`` after the tenth hold, 41 errors
     - ``BENCH PASS``
   * - 2
     - ``msa_queue``: 32 x 4 of 40 x 6 at ``FRL_CONFIG`` 0x1C and ``FILL_TARGET`` 96, then one frame 48 x 4 of
       56 x 6 and frames 64 x 4 of 72 x 6, each MSA in its frame's first blanking line
     - the 48-wide frame and the first 64-wide frame sent with ``hwidth`` 32, 7 errors
     - ``BENCH PASS``
   * - 2
     - ``msa_queue_chain``: 60 x 1 of 110 x 4, then 12 x 3 of 13 x 4, 192 x 5 of 251 x 8 and 60 x 1 again at
       ``FILL_TARGET`` 256, three changes waiting together
     - every later frame sent 60 wide, 23 errors
     - ``BENCH PASS``

The three hold cases read ``FILL_LEVEL`` in the two lines before each hold and ``STATUS`` at the end, and the bench
checks each read within 44 words of ``FILL_TARGET`` (``B`` 36.3 words, half a word of blanking and the 7 words of
spread that the target allows), because the register can be read anywhere in a line. At ``FILL_TARGET`` 44 that
window cannot fail low, so the cut video catches the fault there and ``trim_hold_band`` catches it by the reads. The
stream has 2 pixels of horizontal blanking, so the generator sends its data in 16-cycle transfer units between BE and
the next BS (``unit_line``), measured at most 3.4 words behind an even spread. The model began video only on one
frame of ``FILL_TARGET`` words and refused ``msa_queue``; it now begins on several buffered frames once they hold the
target, as the specification states, with its self-test ``test_buffered_start``.

1080p60 power
-------------

The 1080p60 ratio rose from 44.2% (``full-11``) to 46.4% (``full-13``) with 0.46 mW more at 1080p60. To find where,
the sources of ``full-11`` (9f1f455) and of ``full-13`` (62cdd8e) were each built through the clock tree in a clean
clone (5 threads), and the power report ran on both tree-stage databases with placement parasitics:

.. list-table:: Standard-cell power at SS at the tree stage, mW
   :header-rows: 1

   * - Figure
     - 9f1f455
     - 62cdd8e
   * - full load
     - 7.985
     - 8.616
   * - 1080p60
     - 3.504 (43.9%)
     - 3.981 (46.2%)
   * - idle
     - 1.673 (21.0%)
     - 1.713 (19.9%)
   * - video section tree: delay chain, branch, leaf (1080p60)
     - 0.098, 0.231, 0.242
     - 0.282, 0.319, 0.331
   * - video section register clock pins (1080p60)
     - 0.092
     - 0.164
   * - ``clk_core`` registers clocked in every cycle at 1080p60
     - 223
     - 313
   * - ``clk_core`` balance target
     - 628.5 ps
     - 676.9 ps

The difference is almost all in the clock network of the video section, which is open in every cycle while a
stream runs, so it costs the same at 1080p60 and at full load and raises the ratio. Two causes add up there. The
mends added 90 registers that took every edge of the section's clock: the running mean's change and rounding
registers, the change mark and its flags, the due address, and the fill monitor's comparison registers, which had
moved onto their own register stage. And the tree builder's first-round branches came out later, so the balance
target (the branch mean below which 85% of the registers lie) rose by 48 ps, and the video section, the earliest,
took a delay chain about three times as long. Placement alone shows only 0.021 mW of the difference at 1080p60.

The RTL now loads those registers only when their inputs can move (commits a7d9c32, fcb28ef and 1aa88e0): the
mean's change at the trim step, its rounding in the two cycles after the mean moves, the due address at a word due,
the marks of the queue at a change, and the fill comparison and the trim level from the wrap before a line end to
the cycle after the line start. The queue's sets and marks load only at a change, so synthesis gives them their own
clock gates. In the synthesized netlist of commit 1aa88e0 the regenerator has 46 registers on the video clock that
synthesis does not gate (95 on 62cdd8e, 32 on 9f1f455), and the rate buffer has 10 on the ungated core clock (28 on
62cdd8e, 6 on 9f1f455). The tree's balance rule is unchanged, because a change to it could not be judged within one
build. At the tree stage of their layout (``full-14``) the registers clocked in every cycle at 1080p60 fell from 313 to
250, but the ratio stayed at 46.1%, because the tree's balance target moved the delay chains into the ungated
section.

Checks
------

On commit 1aa88e0, ``make model-test``, the bench (16 of 16), ``make probe-runs`` (40 of 40 probe cases),
``make xcheck`` and ``make lockstep`` passed. The mutant check (``make ci-bench`` with three jobs) then left a new
control survivor, ``blank_due_q`` stuck at 0 where it sets ``blank_q`` (``pcon_timing_regen.sv:714``), which keeps the
trim of the last active line through the vertical blanking in place of the running mean. ``trim_blanking`` had caught
that fault on 0ac51b8 but passes with the mutant now that the trim counts words not yet due, because the trim at its
one frame's last active line lies near the offset. Probe ``trim_blanking_frames`` (commit 7593a44) runs the same
stream for four frames on a link 0.44% slower than its MSA with ``FILL_TARGET`` raised to 104. It passes on the RTL
and fails with the mutant (``video: segment 3 ended after 2 of at least 26300 items``). With it,
``python3 model/gen_probe_cases.py --check`` (41 runs) and ``make probe-runs`` (41 of 41) passed, and the mutant
check passed with 86.7% of all mutants and 70.0% of the control mutants caught by the locked bench alone (at least
85% and 70%). Its survivors are the three that ``bench.rst`` and ``packer-1.rst`` argue (``pcon_audio.sv:456``,
``pcon_frl_packer.sv:458``, ``pcon_frl_scheduler.sv:193``), ``pcon_audio_measure.sv:144`` and the MSA staging of
``pcon_timing_regen.sv`` (line 315).

A first form of the trim window (commit fcb28ef) left a second reset assignment of the trim level in the target
process. Simulation passed, but synthesis reported two conflicting drivers of ``fill_trim``, and the mutant check
could not build its proof model. Commit 6918e06 removed it before the layout.

What was left
-------------

- Five or more MSA changes waiting at once stop the video, with no ``STATUS`` bit, where the requirements set no
  least frame size. A queue of four covers frames of at least a quarter of the fill, and no probe drives the stop.
- The bench checks the ``FILL_LEVEL`` reads of the hold cases within 44 words of the target, not at a line start.
- The clock gating table of the specification still names a regenerator gate that opens around a wrap, while the
  regenerator shares the video gate, open while a stream runs, and its register counts are those of an earlier RTL.
