MSA values carried by the rate buffer, and the layout from an empty build/
==========================================================================

Run ``full-16`` lays out the sources of commit f5d432d with one ``make signoff`` (12 threads) from an empty
``build/`` in a clean clone. Its RTL carries each changed set of MSA values through the rate buffer with its frame,
in place of the regenerator's queue of four, and its clock-tree stage reorders the scan chains by clock leaf. The
whole sign-off failed ``record`` (figures moved with the RTL) and ``faults`` (the fault patch no longer applied).
With the patch cut again (4ed0ad4) and the record renewed (0fecc63), the sign-off command was run again on the same
database.

MSA changes waiting in any number
---------------------------------

The regenerator held the changed sets in a queue of four, each with the rate buffer's write address at its MSA, and
a change that found four waiting stopped the video. A frame can be one word, so more changed frames can fit in the
lag of the rate buffer than any fixed queue holds (probe ``msa_queue_cycle``: eight changes in a row at
``FILL_TARGET`` 320, the fifth stops the video in the ninth frame on 43c030b).

Each change now travels in the rate buffer. Once an MSA changes the regenerator's pending set, the rate buffer
writes that set (``M``, ``N``, the trim step and the line and frame sizes, 117 bits with its valid flag) as one word
ahead of the first pixel word of the next frame, tagged in the spare bits 127:120. A refused MSA's set is written at
once, since no frame start follows it before a valid MSA. A frame whose first word carries no tag keeps the values
of the frame before. From the start of a frame's last active line the regenerator knows where the next frame's first
word lies. It takes the word as it is written, or asks the rate buffer to read it in a cycle without a read slot,
with the bank's clock held open from the request to the read. The due count, the fill monitor and ``FILL_LEVEL``
leave the set words out, and the packer's reader steps over them with the frame's first line group. The writer may
overwrite the set under the reader once the regenerator holds it, so a full buffer still holds 2,048 pixel words
(probe ``fifo_fill``).

The first version wrote a set word at every frame start and read it only in cycles that the pattern copy projected
free of read slots. Probes written for it showed three faults, each mended before the layout:

- At PCS step 36 the pattern copy projects a slot in every cycle of a ``tx_ready`` hold, so a read asked for in a
  hold never went, and the frame started without its set (probe ``msa_queue_hold``). The read now waits only for a
  cycle without an actual read slot.
- A set word at every frame start halved the room for streams of one-word frames, and at ``FILL_TARGET`` 1,024
  video never began on a stream that kept its format. Sets are now written only after a change.
- A frame whose set had not arrived stopped the video as an underflow. At the end of a stream that moved the frame
  starts and, through the audio measurement, the ACR packets of cases ``low_rate``, ``reset_core`` and ``stops``
  against release 1.0 in the lockstep comparison. Such a frame now keeps the values of the frame before, and a read
  of its missing words is an underflow as before the change.

The probes ``msa_queue_cycle``, ``msa_queue_many`` (200 changing frames of 4 to 16 pixels at ``FILL_TARGET`` 1,024,
up to 148 sets stored at once), ``msa_queue_tight`` (changes at the least legal ``FILL_TARGET``, 0 or 1 blanking
lines) and ``msa_queue_hold`` (80 changes with 19 holds of 3,150 cycles at step 36) are in the extra bench. On
f5d432d every bench case and all 45 probes pass, and so do the lockstep against release 1.0, the four-state check and
the bench, coverage and mutant checks (control mutants 70.0%, the limit). ``msa_queue_cycle`` and
``msa_queue_many`` fail on 43c030b.

Scan chains by clock leaf
-------------------------

After the tree is built and before its repair, each scan chain is reordered nearest flop first, with a change of
clock leaf counted as 30 um, keeping its first and last flop (``flow/scripts/scan_reorder.tcl``). A stage between
flops on one leaf shares its clock path and needs no hold buffer. In ``full-16`` the 28 chains went from 5,242 leaf
changes to 1,865, and the database holds 1,891 hold buffers against 5,476 in ``full-15``.

The same reorder on ``full-15``'s RTL and placement (run ``v4``, commit 8ebc5be with the hook) was taken through the
ECO and the whole sign-off. It passed every check but ``record`` and ``clocks``: five clock pins of
``u_audio/stage_word_q`` reached 67.0 ps at TT against 60 ps, on a leaf buffer that drives six registers within
3 um. The cause was not traced. ``full-16`` meets the limit with 35.3 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-15``
     - ``full-16``
   * - synthesized cells, cell area (um2)
     - 37,112, 6,776.8
     - 36,404, 6,356.0
   * - clk_core register mean and skew at the tree stage (ps)
     - 601.2, 67.4
     - 563.8, 41.2
   * - setup and hold before the ECO (ps)
     - -22.3, +0.3
     - -21.9, -7.6
   * - ECO rounds
     - 64 cells, none
     - 73 cells, none
   * - setup, hold, port skew, clock-pin slew at TT (sign-off)
     - +3.5, +10.0, 26.8, 53.4 ps
     - +9.3, +9.9, 22.3, 35.3 ps
   * - hold buffers, placed cells, wire (um)
     - 5,476, 45,178, 397,270
     - 1,891, 40,938, 410,923
   * - utilization (own report)
     - 54.2% (fails)
     - 53.1% (passes)
   * - standard-cell power, full load / 1080p60 / idle (mW)
     - 8.324 / 3.673 (44.1%) / 1.725 (20.7%)
     - 8.554 / 3.840 (44.9%) / 1.870 (21.9%)

Global route had no overflow and the detailed route ended with zero violations in seven passes. The first ECO round
left setup at +9.3 ps and hold at +9.9 ps, so the second had nothing to repair. The scan shift simulation of the
final netlist, the four-state check, the views and the IR report (0.76% at full load) passed.

Power
-----

Both ratios rose, and the run misses the figures that it was to keep (44.1% and 20.4%). The power report's tables
put the rise in leakage and in the always-on tree:

.. list-table:: Idle standard-cell power, mW
   :header-rows: 1

   * - Part
     - ``full-15``
     - ``full-16``
   * - rate buffer cells (leakage)
     - 0.049 (0.037)
     - 0.121 (0.109)
   * - ungated clk_core and clk_link delay chains
     - 0.138
     - 0.192
   * - timing regenerator
     - 0.064
     - 0.055
   * - hold buffers
     - 0.019
     - 0.006
   * - leakage share of idle
     - 21.9%
     - 23.6%
   * - SLVT cells
     - 329
     - 838

The rate buffer's repair buffers (``place*``, ``wire*``, ``rebuffer*``) grew from 925 to 1,368, 169 of them SLVT
against 37. They carry the set bus from the regenerator's pending registers to the write-data multiplexer, which
drives all eight banks, and the read data back. Leakage is the same at every load, so it raises the idle share most.
The tree's delay chains differ with the tree, which the new placement moved. A recovery of leakage by threshold
voltage on ``full-15``'s signed database (``repair_timing -recover_power 100 -setup_margin 8
-match_cell_footprint`` with sign-off's SS and FF extraction) resized 2,324 cells in 12.5 minutes for 0.028 mW of
leakage and took setup from +3.5 to +1.9 ps. It was not taken into the flow. Only 239 registers were still LVT after
the tree's recovery, so a swap of registers alone would save about 2 uW.

Not done
--------

- The power ratios of 44.1% and 20.4% are not met.
- The set bus was not given placement guidance or held to RVT repair buffers, and no run measures what that saves.
- No run from an empty ``build/`` was made with the renewed record, so no release is named.
