A new MSA at a frame start of a running stream
==============================================

Probe ``gap_msa_change`` sends two frames of ``gap_line_phase``'s stream (148.5 MHz, ``htotal`` 345, ``hwidth`` 64,
12 lines of which 10 are active) and then two frames with a new MSA (165 MHz, ``htotal`` 402), at ``FILL_TARGET``
16. It was the one listed miss of ``make probe-misses``. Release 1.1's RTL failed it the same way. Run ``msa-1``
found the cause in the probe's stimulus. The RTL and the model are unchanged.

What the bench saw
------------------

``make probe-misses`` at commit 7d05c92::

    error: 94601 ns east: line group 0000000010000032; video: segment 2 cut after 17 of at least 332 items
    error: 143278 ns east: line period of segment 3 is off by 1237425 ppm
    BENCH FAIL (2 errors)

A scratch monitor bound into the regenerator showed the cut. The regenerated frame start that applies the new MSA
came at 65,002 ns, in a data super block, with 8 words in the rate buffer. The earlier frame starts had 16 words.
About eight wraps later the regenerator stopped on an underflow (65,224 ns). Video began again at the next frame start
(94,567 ns), so the frame with the new MSA showed its line group and 16 of its video groups. The second error follows
from the first, because the bench measures the restarted frame's line period from line 0 of the cut frame.

Cause
-----

The generator sends a line's 16 words in two bursts of eight, one after the BE and one at the end of the line's
active time, and the active time sits at the end of each line. The new lines are 113 ns longer (2,436.4 ns against
2,323.4 ns), and the new frame's first line ends after three of them, two blanking lines and its own. Against its
regenerated frame start, that line therefore ends 339 ns (14 words at 165 MHz) later than the first line of the frame
before.

.. list-table:: First active line at the west edge, and its regenerated frame start, ns
   :header-rows: 1

   * - Frame
     - Words 1 to 8 arrive
     - Words 9 to 16 arrive
     - Regenerated frame start
     - Words in the buffer there
   * - 2 (old MSA)
     - 36,653 to 36,679
     - 37,056 to 37,081
     - 37,118
     - 16
   * - 3 (new MSA)
     - 64,916 to 64,942
     - 65,275 to 65,301
     - 65,002
     - 8

Word 9 of frame 3 falls due 8 wraps (194 ns) after its frame start. The frame start fell in a data super block
(from 64,404 ns), so the scheduler read the word when it fell due and found the buffer empty. Had the frame start
fallen in a gap super block, the first reads would have waited for its end, up to 766 ns later, and a wait of more
than about 300 ns would have found the second burst there. That case was not run.

Which one is right
------------------

The specification decides the regenerated timing. A new MSA takes effect at the next regenerated frame start, and each
regenerated frame follows the one before it whatever the stream's frame start (Specification, Timing regenerator and
Rate buffer). The interface's table of memories and queues states the same for a frame that arrives early, and gives
the outcome of an empty rate buffer when a video word is due: a gap group, ``STATUS.buffer_underflow``, and video
stopped until the next frame start. Under Lines and video it lets a line's video groups leave in bursts late in the
line. Whether the first reads of the new frame come before its second burst therefore depends on where its frame
start falls among the super blocks. Both the cut frame and the whole frame are within the interface, and the RTL's
cut is exactly the stated outcome.

The model gives content and order, not the super block that carries a group. It calls an underflow only when its
least count of words read exceeds the words that have arrived, and otherwise expects the frame whole. In this stream
its window for a regenerated frame start is up to 1,096 link cycles wide, and for the new frame it begins 584 link
cycles before the frame's first word. Every frame of the stream is a possible underflow to it, and none a sure one. The expected files of the probe therefore
demanded one of two allowed outcomes. The fault is in the probe's stimulus, which must keep the outcome decided.

The interface's MSA paragraph said only that an MSA takes effect at the first frame start after it. It now says that
this is the regenerated frame start, that the frame start follows the frame before at the old line period, and that
a longer line period makes the stream's new frame arrive later against it, with a read that then finds the buffer
empty being an underflow. Design review row 115 names the probe at its new target.

Fix
---

``model/gen_probe_cases.py`` runs the probe at ``FILL_TARGET`` 32, so the regenerated video trails the stream by one
line more, and the buffer holds the new frame's whole first line at its frame start. The monitor then showed 16 words
there (32 at the earlier frame starts), no underflow, and two gap super blocks just before that frame start, so the
probe still covers the case of row 115. The probe moves from the list of ``scripts/probe_misses.py`` into the extra
bench of ``signoff/pcon.toml``. No listed miss stands.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - ``FILL_TARGET`` 16 (before)
     - ``FILL_TARGET`` 32 (after)
   * - bench on this RTL (7d05c92)
     - BENCH FAIL (2 errors), 34 line groups, 944 video groups
     - BENCH PASS, 45 line groups, 1,248 video groups
   * - bench on release 1.1's RTL (sources of 0a96fb2)
     - BENCH FAIL, the same two errors
     - BENCH PASS
   * - words in the buffer at the new MSA's frame start
     - 8
     - 16
   * - super blocks while video runs, data and gap
     - 55 and 46
     - 68 and 68
   * - line period of the new frames (bench)
     - off by 1,237,425 ppm
     - 2,436.6 ns against 2,436.4 ns, 109 ppm

The checks on the committed tree (RTL unchanged at 7d05c92, probe at a28f0fc):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Check
     - Result
   * - ``make ci-bench``
     - design 14 of 14, bench 16 of 16 (``lock`` not applicable in this worktree), coverage lines 99.762% and
       branches 99.258%, mutants 27 of 30 and 18 of 20 with the same five survivors as run ``packer-1``. Every bench
       run and all 18 probes printed BENCH PASS
   * - ``make probe-misses``
     - 18 probe cases, 18 in the extra bench, 0 listed misses
   * - ``make model-test``
     - model self-test passed, probe cases match their generator (18 runs)
   * - locked cases regenerated from the model into a scratch folder
     - 72 files compared with ``tests/cases/``, none differs
   * - ``make lockstep``
     - LOCKSTEP SELFTEST PASS with each of its seven edits failing as it must, 12 of 12 cases passed, no mismatch
       (``east_packets`` 437,557 compared)
   * - ``make xcheck``
     - XCHECK SELFTEST PASS, XCHECK PASS in both release orders

The bench printed the sustained workload's figures unchanged::

    figures: bench_power_from_ns=11598 bench_power_to_ns=19099 bench_cycles=39589
             bench_tx_chars_per_ready_cycle=4 bench_payload_bytes_lost=0

Not run or open
---------------

* No flow ran, and gate-level simulation was not run, because no RTL changed.
* The probe does not show the underflow itself. At ``FILL_TARGET`` 16 its outcome depends on the super-block phase at
  the frame start, which the model does not follow, so no expected result could be written for it.
* The model still expects a frame whole whenever it cannot show a sure underflow. It cannot refuse a stimulus like
  the old one, because its window for a regenerated frame start is wide enough at small targets to make every frame
  of these streams a possible underflow.
