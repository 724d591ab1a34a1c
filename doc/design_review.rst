Kidwelly-PCON design review
===========================

``pcon`` converts one DisplayPort stream into an HDMI FRL character stream across two asynchronous clocks. Its risks
lie where the plan fixes timing across those clocks and units: the five-cycle path from a rate-buffer read to the east
edge, the pixel-rate accumulator, the clock gates that must still see reset, the port handshakes around a reset, and
the floorplan that has to hold eleven SRAMs under a third of M7. The review set out to break the plan at those points.

The plan was reviewed before any design work by reviewers who had no part in it and who read only the requirements
and the plan. One looked for faults in ordinary operation, one at limits, errors and mode changes, and one against
the budgets. Each worked concrete cases through the plan step by step and recomputed its sizes and margins, by reading
and without running a flow, and reported only the faults that a case could show. The plan was then fixed. A later
review, again by reading with nothing run, went through the plan once more and found the five cases in rows 14 to 18.
Any later change to the architecture is reviewed the same way, and its cases are added here. Rows 19 to 35 come from
the review of the rate-buffer bank gates enabled a cycle ahead and of synthesis gating registers that have a
synchronous reset, by a reviewer who read only the requirements and the changed specification. Rows 36 to 63
come from the review of the release 1.1 gating change (registers that hold their value and the split re-framer gate)
by a reviewer who read only the requirements and the changed specification. Its findings were fixed in the
specification before the change's RTL was committed. Rows 64 to 75 come from the review of the pattern copy's held
prediction by a reviewer who read only the requirements and the changed specification. Rows 76 to 83 come from the
review of the re-framer gate moved to the clock root, by a reviewer who read only the requirements and the changed
specification. Rows 84 and 85 record faults that probe cases of the bench found in release 1.1, kept here because
their fixes changed the specification. Two changes of release 1.2 were each reviewed before their RTL by a reviewer
who read only the requirements and the changed specification: the group gates of the video and audio sections
(findings in rows 86 to 92, not yet all applied, cases under Cases for the review of the video and audio group
gates) and the packer's data and gap super blocks (cases and findings in rows 93 to 129, under Review of data and gap
super blocks, whose findings are applied). Rows 130 to 145 come from the review of six changes to the video path
(the fill monitor's trim level, the write held only for a read that issues, black words written by the rate buffer,
the packer's join of a gap super block at a video start, ``frame_wanted``, and a changed MSA taken at the frame that
follows it), by a reviewer who read only the requirements and the changed specification. The findings of rows 135 to
145 are applied.

A finding is serious when the plan as written would lose data, break a requirement or fail sign-off in ordinary use,
and minor when it leaves a behaviour undefined or names something that does not work. The fix column states the plan
as it now stands, as the Kidwelly-PCON specification and the Kidwelly-PCON interface implement it. The last column
names the bench runs, checks and flow runs that cover each row.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 36 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Groups were queued ahead of demand in a credit-fed output FIFO. At 48 Gbps the PCS takes 16 of 27 cycles, so a
       full FIFO held a word 12 to 17 cycles (26 at 24 Gbps) instead of five.
     - serious
     - No group is queued ahead of demand. The packer locks a copy of the PCS ready pattern to ``tx_ready``, issues
       each read five cycles before the slot that carries it, and picks data, parity or gap in the output stage. A
       slip buffer (row 17) takes the groups of a missed slot. (Specification, FRL packer. Interface, PCS ready
       pattern.)
     - the packer's read-latency assertion in every run, ``test=workload``, ``test=low_rate``
   * - 2
     - The accumulator ran on the raw Mvid/Nvid, which is the stream clock over the link clock and not over the core
       clock. At 1080p60 the regenerator ran faster than the stream and emptied the buffer, and at 4K120 M exceeded N,
       so the wrap select never fired.
     - serious
     - The accumulator runs on ``M = 18 Mvid`` and ``N = 100 Nvid``, one wrap per four-pixel word. Both are formed at
       full width and shifted together (row 16). (Specification, Timing regenerator.)
     - ``test=video1080``, ``test=workload``, ``test=spread``
   * - 3
     - Open-loop regeneration slipped against the recovered link clock. A 0.5% down-spread moves about 22,000 pixels
       a 4K frame against an 8,192-pixel buffer, which underflows within the first frame.
     - serious
     - The fill monitor compares the fill with ``FILL_TARGET`` once a line and trims ``M`` by steps of ``M >> 10``,
       at most 16 either way. (Specification, Rate buffer.)
     - ``test=spread``
   * - 4
     - A reset with no stream left the coarse gates closed, so stage valids, buffer pointers and RS state kept their
       power-up values and the first stream went out with wrong parity.
     - serious
     - Every coarse gate is open while its unit is in reset, and each reset is held for at least four cycles of its
       clock. (Specification, Clock gating. Interface, Resets.)
     - ``test=reset_idle``; gate-level simulation of every bench run from three random starts and from all ones, on
       the synthesised and the routed netlist (sign-off ``gatesim``, run ``full2``)
   * - 5
     - The registered unit reset cleared ``tx_valid`` only at the second edge, so the PCS took two groups from a
       domain in reset. ``cfg_rsp_valid`` and the ``rx_*`` capture did the same.
     - serious
     - ``tx_valid``, ``cfg_rsp_valid`` and the ``rx_*`` capture enable are gated by the synchronizer output, which
       asserts asynchronously. (Specification, Clocks, resets and modes.)
     - the bench's reset check in every cycle of every run, ``test=reset_link``, ``test=reset_core``
   * - 6
     - A link reset in mid-block closed the packer gate with groups in flight and four partial codewords, and the
       idle generator could not finish the block with valid parity.
     - serious
     - The packer gate stays open while a stream is active, a block with payload is open or a stage holds a group.
       Control passes from the datapath to the idle generator only at a super-block boundary, and back at a boundary
       or at the join of a video start (row 139). (Specification, FRL packer.)
     - ``test=stops``, ``test=reset_link``
   * - 7
     - With ``cfg_rsp_ready`` registered, a response taken in cycle n with ready high again in n + 1 was offered and
       taken a second time.
     - serious
     - ``cfg_rsp_ready`` drives the response register's load enable and the queue's read pointer directly, with
       698 ps available. (Specification, Timing budgets.)
     - ``test=config`` with ready toggling every cycle
   * - 8
     - The north edge could not hold every SRAM. Beside the 40 um west strip, a rate-buffer row with 14 um channels
       left 20 um, while the three small SRAMs needed about 41 um.
     - serious
     - The channels are 10 um, which makes the row about 186 um, and the small SRAMs with the re-framer sit in the
       middle of the south edge. (Specification, Floorplan.)
     - the floorplan check in CI, placement runs
   * - 9
     - The crossing bound used ``set_max_delay -datapath_only``, which OpenSTA does not have.
     - minor
     - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. (Specification, Timing budgets.)
     - ``signoff run --early`` in CI
   * - 10
     - A character block is 510 characters (127.5 groups) and each codeword has 251 message bytes, so an encoder must
       end or start a codeword in the middle of a group.
     - minor
     - Each encoder has a one-byte step and a start from zero, chosen by the block's character counter.
       (Specification, FRL packer. Interface, Reed-Solomon parity.)
     - the bench's parity check over consecutive blocks in every run
   * - 11
     - Reads kept arriving in band while ``cfg_rsp_ready`` was low, and nothing said what happened to them.
     - minor
     - A queue of four responses, counting the one offered. A read that finds it full is dropped and sets
       ``STATUS.response_dropped``. (Interface, Read responses.)
     - ``test=config`` with ready held low
   * - 12
     - The crossing FIFO storage alone is about 1,950 link flops, so six link chains of 450 left too little for the
       rest of the link domain.
     - minor
     - Eight link chains. (Specification, Scan.)
     - the floorplan check and the scan shift simulation through every chain, both in CI (8 link chains of 375 to 376 flops)
   * - 13
     - The fakeram Liberty charges clock energy on every edge whatever ``ce_in`` does, so one gate for all eight
       banks counted about 24 mW of SRAM clock power at full load.
     - minor
     - Each SRAM clock is gated by its own ``ce_in``, and power rests on the Liberty energy at the access rate.
       (Specification, Clocking, and Power grid and IR.)
     - the sign-off power check on ``test=workload`` (run ``full2``: 4.49 mW of macros in 14.33 mW) and the own power
       report's macro column for the three workloads (run ``full-2``: 4.35, 1.80 and 1.42 mW at full load, 1080p60
       and idle, with each bank's leaf gate open 12%, 1.6% and 0% of cycles)
   * - 14
     - A rate-buffer word of four pixels fills two output groups, so the half of a word sent in the later group left
       after the five-cycle limit.
     - serious
     - Each video group carries exactly two pixels, half a word, and issues its own read, so every word is read twice
       and no pixel is kept between groups. (Specification, Rate buffer and FRL packer. Interface, Payload groups.)
     - the packer's read-latency assertion in every run, ``test=workload``, ``test=low_rate``
   * - 15
     - CTS computed from Maud/Naud and the nominal 810 MHz ignored the spread-spectrum of the real link clock, so the
       sink's audio buffer ran empty.
     - serious
     - CTS uses the ``clk_link`` cycles counted in a window of ``2^AUDIO_WINDOW`` core cycles. (Interface, Data
       islands.)
     - ``test=spread``
   * - 16
     - An Nvid above 167,772 overflowed ``N = 100 Nvid`` in 24 bits, and the plan blanked such a stream.
     - serious
     - ``M`` and ``N`` are formed at full width and shifted right together until ``N`` fits 24 bits. No Nvid is
       refused. (Specification, Timing regenerator.)
     - ``test=errors`` with Nvid 524,288 and Mvid 384,478
   * - 17
     - With reads in flight, ``tx_ready`` held low for several slots overflowed a slip buffer of two groups.
     - serious
     - The slip buffer holds eight groups, and no new read is issued while it holds a group. (Interface, PCS ready
       pattern.)
     - ``test=ready_slip`` with ten cycles low
   * - 18
     - A link reset cleared the core's FRL rate and lane count while the HDMI link kept running.
     - serious
     - The core shadows keep every value through a link reset and change only on a register write or a core reset.
       The core's rate and lane count are readable in ``FRL_ACTIVE``, so the outcome is seen at the ports.
       (Specification, Configuration crossing. Interface, Register map.)
     - ``test=low_rate`` reads ``FRL_ACTIVE`` after a link reset at 6 Gbit/s on three lanes; ``test=reset_link``
   * - 19
     - An ordinary write, popped and written in one cycle, would get no bank clock edge if only a waiting write opened
       the gate.
     - serious
     - Every popped pixel word passes through the holding register, so the next write and its bank are known a cycle
       ahead. (Specification, Rate buffer.)
     - the superset assertion in every run, ``test=workload``
   * - 20
     - Buffer nearly empty: a word written in cycle n and read in cycle n+1 would find its bank closed if the gate
       looked only at the current fill.
     - serious
     - The read term uses the next cycle's state: a half word is unread now or a word is written at this edge.
       (Specification, Clock gating.)
     - the superset assertion, ``test=stops`` pixel check
   * - 21
     - A flush, video stop, video disable or underflow with a read slot projected could meet a read on a closed bank.
     - minor
     - A read reaches a bank only while playback runs, and a flush ends playback at the same edge, so the read term's
       playback condition covers every read. (Specification, Rate buffer.)
     - the superset assertion in ``test=stops``, ``test=reset_link``, ``test=errors``
   * - 22
     - A link reset during a stream: the flush and the packer's credits see the reset on different edges.
     - minor
     - As row 21, the bank access needs playback, which the flush ends.
     - ``test=reset_link``, ``test=stops``
   * - 23
     - Pattern relock or an FRL rate change at a super-block boundary could move a slot after the flag was formed.
     - minor
     - ``rd_slot_ahead`` is the value that the slot register takes at the same edge, from the corrected pattern copy
       and the next super-block position.
     - the superset assertion in ``test=ready_slip``, ``test=low_rate``
   * - 24
     - Core reset alone while the gates are closed, with the unit reset two edges after the synchronizer.
     - sound
     - Coarse gates are open in reset, and no bank access comes before the unit reset ends. The assertion is checked only
       out of reset.
     - ``test=reset_core``, ``test=reset_idle``, gate-level simulation from random starts
   * - 25
     - Link reset alone while the rate-buffer gate is closed.
     - sound
     - ``bank_open_q`` is untouched, and no access is possible.
     - ``test=reset_idle``, ``test=reset_link``
   * - 26
     - A coarse gate that closes with a group in flight (packer stages, the rate buffer's stage 1).
     - sound
     - The packer gate stays open while any stage holds a group, and the rate-buffer gate stays open for the cycle after a
       read (``issue_q``).
     - the packer's read-latency assertion, ``test=stops`` pixel check, gate-level simulation
   * - 27
     - Wake-up latency against the five cycles from a rate-buffer read to the east edge.
     - sound
     - No cycle is added. The bank gate's enable is a register, which also removes the leaf-gate setup path through
       ``rd_issue``.
     - the packer's read-latency assertion, sign-off timing
   * - 28
     - Scan shift through every gate, coarse, leaf and added by synthesis.
     - sound
     - Every gate's test enable is ``scan_enable``.
     - the scan shift simulation on every placed and final netlist
   * - 29
     - Video begins in the same cycle as a possible read.
     - sound
     - No credits exist in that cycle, and the bank of the held frame start is opened for the next one.
     - ``test=video1080``, ``test=reset_link``
   * - 30
     - A write held by reads to the same bank for several cycles.
     - sound
     - The write bank stays open during the hold, and the extra edges cost only energy.
     - the superset assertion
   * - 31
     - The rate buffer full.
     - sound
     - Only extra edges on the write bank.
     - ``test=errors``
   * - 32
     - A bank clocked with ``ce_in`` low drives X on its read data in the macro model.
     - minor
     - Stage 1 loads only one cycle after a read, with the select of the bank that was read, so the X never reaches
       it. (Specification, Clock gating.)
     - gate-level simulation from random starts and from all ones, pixel checks in every run
   * - 33
     - Power at 1080p60: a loose read term could keep bank gates open in most cycles of playback.
     - minor
     - The read term needs a projected video slot with credits held or appearing, so the gates open little more often
       than the banks are accessed.
     - own power report, macro figures of ``test=video1080``
   * - 34
     - The SRAM power table still gave access rates after banks may see edges without an access.
     - minor
     - The table is refreshed from the sign-off power of the next routed run, at the clocked-edge rate.
     - sign-off power on ``test=workload``
   * - 35
     - Synthesis gating of registers with a synchronous reset and an enable.
     - sound
     - The reset joins the enable when it has priority, so every such register still sees its reset. The coarse-gate
       enable registers stay ungated.
     - equivalence check, four-state reset check, gate-level simulation from random starts
   * - 36
     - Core reset asserted while the video, re-framer, measurement and packer gates are closed, and released.
     - none
     - None: the re-framer gate and the unit gate beside it open in reset, and so does the packer gate. Every holding
       register that has a reset lists it among its loads. Those without one (the scheduler's projected flags and slot
       room, ``M`` and ``D``, the count synchronizer and converter) are read only after a load. The flags are read
       only together with the datapath flags, which the reset clears, ``M`` and ``D`` only after the Starting edges,
       and the count only after the settle.
     - ``test=reset_core``, ``test=reset_idle``, gate-level simulation from random starts and from all ones, the
       four-state check after reset
   * - 37
     - Link reset while the re-framer gate is closed. Audio runs with the sample store empty and no packet in
       flight, so the gate is closed now that the measurement no longer holds it. The new enable has no term for a
       link reset, so the re-framer gets no edge while the core sees the link in reset. The timestamp flag, Maud
       and Naud, the infoframe valid bits, the store pointers and the staging state survive the reset. ACR packets
       resume with the old Maud and Naud before any new timestamp, and the old infoframes go out at the next frame
       start, where the interface says that the core forgets both.
     - serious
     - Fixed: the re-framer gate keeps the term that opens it in the first cycle in which the core sees the link
       domain in reset, which gives the one gated edge that clears this state (specification, Audio and infoframe
       re-framer, and the gate table).
     - ``test=reset_link`` and ``test=stops`` (ACR and infoframe checks) when the reset finds the gate closed. An
       assertion that the timestamp flag and the infoframe valid bits are clear within three cycles of the core
       seeing a link reset would catch it in every run
   * - 38
     - A packet or a frame start reaches the re-framer while nothing is pending there. The new enable names pending
       sample sets and infoframes, a division, a window end and a packet being sent. An audio timestamp is none of
       these, so its words and its good event pass while the gate is closed, Maud and Naud are not taken, the
       measurement is never enabled and no ACR packet is sent. A frame-start pulse with nothing pending likewise
       never arms the held infoframes, so none is sent for that frame.
     - serious
     - Fixed: the re-framer gate opens a cycle ahead of every packet word, packet event and frame start, and stays
       open while staged words, a sample set, an infoframe, a division, an ACR result or the overflow event are held.
       Only the measurement's own busy term left its enable.
     - ``test=video1080``, ``test=workload``, ``test=spread`` (ACR and infoframe checks), lockstep comparison with
       release 1.0 on every case
   * - 39
     - A measurement window ends and its division starts. Coarse gates take their enables from a register a cycle
       ahead. The term for a window that ends in the next cycle opens the edge at which the divider sees the
       one-cycle length flag. At the edge after it the divider has just left idle, the window term has passed, and
       no listed term holds the gate, so the divider loses one edge and the ACR packet is ready a cycle later than in
       release 1.0. CTS is unchanged, but the packet's parts can take later slots. An enable formed in the same
       cycle would instead miss the start edge and lose the ACR packet.
     - minor
     - Fixed: the re-framer gate is open in the cycle before a window end and in the cycle of the length flag, and
       from then on the running division holds it open, so the divider sees every edge that it saw in release 1.0.
     - lockstep comparison with release 1.0 on ``test=workload``, ``test=video1080`` and ``test=spread``. The bench
       accepts the later slot, because it checks content and order only
   * - 40
     - A payload group in the packer stages or the slip buffer when the datapath super block ends.
     - none
     - None: the packer gate is unchanged and stays open while any stage or the slip buffer holds a group, and
       ``tx_chars`` loads while a payload group waits, whatever the super block.
     - the packer's read-latency assertion, ``test=ready_slip``, ``test=stops``
   * - 41
     - ``tx_chars`` at idle, and its start term a cycle late. Read as the register's own position, "at the start
       position" becomes true only once the start group should already be on the port. At idle the register holds
       zero at position 510, no listed term is true, and the transfer into position 0 leaves zero in place of the
       four ``0x5555`` characters, so every idle super block loses its start group. A start term a cycle late fails
       the same way whenever position 510 lasts one cycle, which at 48 Gbps follows two ready cycles in a row. The
       same paragraph gives three or four loads a super block at idle, which is two to four at 48 Gbps and up to
       18 at 3 Gbit/s on three lanes.
     - minor
     - Fixed: the specification names the terms by the output stage's registers (the unit reset, the datapath flag of
       the current super block, a payload group at the head of the slip buffer or arriving, a start position next, and
       a non-zero group held), none of them uses ``tx_ready``, and the idle load count is given for 48 Gbps.
     - the bench's super-block framing check in every transfer of ``test=idle`` and ``test=reset_idle``, lockstep
       comparison with release 1.0 on every case
   * - 42
     - An enable a cycle late on the other registers that hold their value.
     - none
     - None: each load in the table is a plain enable formed from registers and pulses of the same cycle, and
       synthesis gates the register on that enable, so no load moves. The projected flags load on stream work,
       which comes a cycle before the datapath flag that lets a slot decision read them. A load a cycle late would
       lose a word due or a line group from the credits, offer a stale response, miss a counted event, or run the
       first accumulation after video begin on the previous stream's ``M``. The multiples and ``M`` and ``D`` get
       exactly the nine and two loads that they need.
     - pixel checks of ``test=video1080`` and ``test=workload``, ``test=config``, ``test=errors``, lockstep
       comparison with release 1.0 on every case
   * - 43
     - The Power budget puts the scheduler's credits, the fill level and the pattern copy behind gates of their
       own, and a coarse gate takes its enable from a register a cycle ahead. The credits load on the
       regenerator's word-due and line-group pulses, which exist only in their own cycle. A gate enabled from them
       opens an edge late, a word due is not counted, the line goes out two video groups short, and its last word
       shifts the lines after it. The fill level would start a cycle late when a frame start is held, which delays
       video begin by a cycle.
     - minor
     - Fixed: the budget line now says that these registers take plain load enables, which synthesis gates with an
       enable formed in the same cycle, so no load moves.
     - pixel checks of ``test=video1080``, ``test=workload`` and ``test=spread``, lockstep comparison with release
       1.0 on every case
   * - 44
     - Wake-up latency against the five cycles from a rate-buffer read to the east edge.
     - none
     - None: no new gate or enable lies on that path. The stages stay on the packer datapath gate, and ``tx_chars``
       loads in every cycle of a datapath super block and whenever a payload group is at the head, from registers
       of the same cycle.
     - the packer's read-latency assertion in every run, lockstep comparison with release 1.0
   * - 45
     - Scan shift and capture through the measurement gate, the count-sample gate below it and the gates that
       synthesis adds on the new enables.
     - none
     - None: every one of them has ``scan_enable`` as its test enable, so every chain shifts, and capture uses the
       functional enables, which are formed from chain flops. The count-sample branch passes one gate more, which
       clock tree synthesis balances and hold repair of the shift paths covers.
     - the scan shift simulation through every chain, sign-off timing in ``shift``
   * - 46
     - A link reset in mid-stream, outside the re-framer.
     - none
     - None: the reset stops video, the credits clear on the video-stop term, the fill level loads until it is
       zero, and the packer keeps its datapath until the super block in flight ends, so ``tx_chars`` loads
       throughout. The response data and counters take their reset values. The core keeps its shadows, so the
       multiples stay valid.
     - ``test=reset_link``, ``test=stops``, lockstep comparison with release 1.0
   * - 47
     - An ``FRL_CONFIG`` write with a stream running.
     - none
     - None: the new rate reaches the pattern copy at a super-block boundary, and the multiples reload in the nine
       settle cycles that start there (see row 52 for the event that starts them). ``tx_chars`` and the projected
       flags load in every cycle of a datapath super block. Groups sent before the lock keep their order, as the
       interface allows.
     - ``test=low_rate``, lockstep comparison with release 1.0 on ``test=low_rate``
   * - 48
     - Hand-over from the idle generator into a datapath super block.
     - none
     - None, with the start term of row 41: at the last idle position ``tx_chars`` loads the start group, and the
       datapath flag rises at the same boundary, so from group 0 on the register loads in every cycle. The other
       hand-over is the join of a video start (row 139), where the flag rises one edge after ``datapath_join_q`` and
       the register loads in every cycle from there on.
     - ``test=video1080``, ``test=reset_idle``, the framing check, lockstep comparison with release 1.0
   * - 49
     - Hand-over from a data super block to a gap super block, at the end of a stream and, with the change to data
       and gap super blocks, between the data super blocks of a running stream.
     - none
     - None: the datapath flag holds through position 510, so the parity of the last block (positions 509 and 510)
       comes from the encoders and the boundary transfer loads the start group. Every block's parity lies in its own
       super block, so none is left to the idle generator, and the encoders are cleared at position 510 while the
       gate is still open, so they hold zero through the gap run. At position 0 of the gap super block the register
       holds a non-zero group and loads zero at the next transfer, and from then on both candidates are zero. A group
       still in a stage or the slip buffer at the boundary makes the next super block a data super block. Release
       1.1 left the datapath only after an all-gap super block. The change drops that extra super block, which
       would double the data super blocks of a running stream, and relies on the parity argument above instead.
     - release 1.1: ``test=stops``, ``test=idle``, the framing and parity checks, lockstep comparison with release
       1.0. With the change, once its RTL exists: the framing and parity checks of ``test=video1080``,
       ``test=spread`` and ``test=stops``, and the output stage's assertion that no payload group is sent in a gap
       super block
   * - 50
     - The pattern copy's phase after the datapath has been idle.
     - none
     - None: the FRL packer section keeps the copy's range and prediction registers running in every cycle, so
       its phase never freezes and needs no relock. Only the multiples hold, and they are fixed for a rate.
     - the packer's read-latency assertion in ``test=video1080`` and ``test=stops``, where the datapath rejoins
       after idle
   * - 51
     - The Power budget still lists the pattern copy among the registers that run only in super blocks that carry
       data and behind a gate of their own. A copy stopped for C cycles at 48 Gbps returns 16C mod 27 phases off
       (25 after 10,000 cycles) and relocks only within one period of 27 cycles. The datapath gate can open only
       about ten groups (18 cycles) before the boundary, so the first reads of the super block are issued on a
       wrong phase and leave after more than five cycles. The packer's assertion is silent while the copy
       disagrees.
     - minor
     - Fixed: the budget line no longer gates the pattern copy. Its range and prediction registers run in every cycle,
       and only the multiples table holds.
     - not covered. An assertion that the copy agrees with ``tx_ready`` in every cycle from one pattern period
       after a reset or a rate change, while the bench's PCS model follows its pattern, would catch a stopped copy
   * - 52
     - The multiples at a rate change. They load in the nine cycles after "a rate change", and three events carry
       that name: the ``FRL_CONFIG`` write, the arrival of the copy in the core, and the super-block boundary at
       which the pattern copy takes the new modulus and step. Counted from either of the first two, the nine loads
       come while the old step is in place, and the table keeps the old rate's multiples. The range logic then
       reports the copy locked while its predictions are wrong for as long as the rate holds, and the five-cycle
       limit fails with the packer's assertion silent.
     - minor
     - Fixed: the multiples load while the copy's own settle count runs, which restarts at the edge that loads a new
       modulus and step (in reset, or when the packer lets a new rate take effect), and for the nine cycles after it.
     - lockstep comparison with release 1.0 on ``test=low_rate``. The bench's checks can pass, because groups still
       leave in order. An assertion that each multiple equals its product modulo the modulus once the count ends
       would catch it
   * - 53
     - ``cfg_rsp_data`` while ``cfg_rsp_valid`` is low. In release 1.0 the response register loaded in every free
       cycle with whatever the read decoder gave, and it had no reset. It now holds the last response, and zero
       after a link reset. The interface does not say what the port carries while ``cfg_rsp_valid`` is low, so the
       change is visible at the port without being specified there, and a comparison of every output in every cycle
       fails on it.
     - minor
     - Fixed: the interface states that ``cfg_rsp_data`` carries a response only in a cycle in which ``cfg_rsp_valid``
       is high and is undefined otherwise, and the lockstep comparison compares it only then.
     - ``test=config``, lockstep comparison with release 1.0 under that rule
   * - 54
     - A read in the cycle in which the offered response is taken with ``cfg_rsp_ready`` high, and the response
       queue.
     - none
     - None: with the queue empty, a response is loaded from the read in that cycle, as in release 1.0, and the
       queue entries keep their own loads. ``cfg_rsp_ready`` still only enables the load, now through a gate beside
       the register at the west edge, and that gate's earlier clock takes little of the 698 ps.
     - ``test=config`` with ready toggling every cycle and held low, sign-off timing
   * - 55
     - An event in the same cycle as a write that clears its counter or sticky bit.
     - none
     - None: the event and the write both enable the load, and the value is formed as before, so the counter reads
       1 and the set bit stays, as the interface requires. Events from the core are one-cycle pulses of the status
       copy, which enable the load in their own cycle.
     - ``test=errors``, ``test=config``
   * - 56
     - The fill level, and ``FILL_TARGET`` written while video runs.
     - none
     - None: the fill level loads whenever release 1.0 could give it a new value, and clears in the cycle after
       playback and the held frame start end. The bounds load in the first cycle after the shadow changes, the same
       edge at which release 1.0 took them, so the next once-a-line comparison uses the new target and video that
       has not started starts at it.
     - ``test=spread``, ``test=config``, lockstep comparison with release 1.0
   * - 57
     - ``M`` and ``D`` at a trim step, at a new MSA applied at a frame start, and when ``N`` changes.
     - none
     - None: the base and ``N`` change only at video begin and at a regenerated frame start, and the offset only at
       video begin and at the end of a trim product. The first of the two loads takes the next ``M``, the second
       takes ``M`` and ``D`` as a pair, and until then the accumulator uses the old pair, which matches. At video
       begin the two loads fall in the Starting edges, and at an ``N`` change the accumulator is cleared over the
       same two edges. Formed from those load events rather than by comparing values, the enable is never unknown,
       although the base and ``N`` have no reset.
     - ``test=spread``, ``test=errors``, ``test=video1080``, the assertion that ``M`` stays below ``N``
   * - 58
     - The requirements fix that the pixel-rate accumulator updates in every core cycle. The change states that it
       keeps its value with no stream, and the regenerator also leaves it unchanged over the Starting edges and
       clears it over two edges at an ``N`` change. Read literally, the specification departs from a point that the
       architecture fixes, and it does not say why this is allowed.
     - minor
     - Fixed: the specification cites the requirement and states its reading. From video begin until video stops the
       accumulator makes one complete update in every core cycle, with no multicycle path, and with no stream the
       video gate is closed and the accumulator keeps its value until the next video begin clears it.
     - not covered, because it is a question of reading. The pixel checks of ``test=video1080`` show that the held
       value does no harm, since video begin clears it
   * - 59
     - A CTS window ends with the count synchronizer and converter clocked only near the sample.
     - none
     - None: they take the three edges before the sample, so the count at the sample has passed both synchronizer
       stages and the converter as when they ran in every cycle, and the first stage still has a full period to
       resolve. A Gray count sampled after a gap is exact or one behind. The 21-bit count wraps after 2^21 link
       cycles, well beyond the longest window of 2^20 core cycles (about 755,000 link cycles).
     - ACR checks (CTS within 1) of ``test=spread``, ``test=workload`` and ``test=video1080``, the sign-off
       clock-domain crossing check
   * - 60
     - The settle after the measurement is enabled. The start sample is taken at the fourth edge after the
       measurement leaves idle, and the synchronizer and converter need the three edges before it. If the
       count-sample gate's enable is a register set from the settling state, as the coarse gates' enables are, the
       gate first opens two edges after the measurement leaves idle. The converter then holds a count from before
       the gate closed, and the first ACR after audio is enabled, after a first timestamp or after a link reset
       carries a CTS from a wrong ``L``.
     - none
     - None for the design as specified: the count-sample gate's enable is formed in the same cycle from the
       measurement's state, so the gate passes every edge of the settling state, three of them before the start
       sample. A registered enable, as the reviewer assumed, would fail as described, so the specification names the
       same-cycle enable in the gate table.
     - ACR checks of ``test=low_rate`` (audio switched off and on with a measurement running), ``test=reset_link``
       and ``test=video1080``
   * - 61
     - Audio disabled in mid-window.
     - none
     - None: the measurement gate stays open while the measurement is enabled or finishing, so the measurement sees
       the cleared enable at its next edge and returns to idle without a sample. A running division is cancelled,
       because the re-framer gate is open while it runs. The next enable settles again.
     - ``test=low_rate``, ``test=errors``, lockstep comparison with release 1.0
   * - 62
     - The measurement gate's condition names the re-framer's enable of release 1.0, which the specification no
       longer states, so it can be neither built nor verified from the specification. The term is also not
       needed. With the measurement disabled and idle, an edge only writes the idle state, the zero settle count
       and the cleared length flag again, so the extra edges change nothing and only clock the measurement when
       packets or infoframes pass with audio off. The term does carry the reset that the measurement's state needs.
     - minor
     - Fixed: the gate table now states the unit gate's condition in the specification's own terms, the re-framer
       gate's terms or the measurement enabled, settling, measuring or holding a result, or the unit in reset. It
       keeps the re-framer terms so that the measurement sees every edge that it saw in release 1.0 (the re-framer
       gate now sits beside it at the root, row 81); the extra edges come only while packets pass with audio off.
     - lockstep comparison with release 1.0 on ``test=low_rate`` and ``test=reset_core``
   * - 63
     - The ``tx_chars`` port registers now sit behind a gate that synthesis adds on their enable.
     - none
     - None: the enable is formed from registers without ``tx_ready``, so the gate's enable path is short, and
       clock tree synthesis balances the gated port registers with those of ``tx_valid``, so the 462 ps output
       budget and the skew at the port registers are unchanged.
     - sign-off port budgets and skew at port registers, sign-off timing
   * - 64
     - The datapath chosen for the next super block after a long idle stretch, with the prediction held since the
       last stream. Stream work appears in cycle n while the position is below the point at which the choice is
       fixed.
     - none
     - None: the projection load is formed in cycle n from the same stream work that sets the next super block's
       datapath flag, so the prediction, the projected flags and that flag take their new values at the same edge.
       The flag is itself a register, so a slot decision (``slot_next``, ``rd_slot_ahead``, ``slot_room``) can read
       the prediction only in a cycle that follows a projection load, which the scheduler's assertion checks in
       every cycle with the datapath in this or the next super block. The prediction keeps no state of its own. One
       load forms it from that cycle's range, multiples, modulus and step, which is the value that release 1.0 had
       in the same cycle. After a datapath super block the projection loads until the datapath flags fall, and no
       slot decision reads it after that.
     - the scheduler's assertion that the projection loaded in the cycle before the datapath, the superset assertion
       of the bank gates, ``test=video1080``, ``test=stops`` and ``test=reset_idle`` (datapath after idle), lockstep
       comparison with release 1.0 on every case
   * - 65
     - The Pattern lock paragraph says that the copy compares its prediction for the current cycle with the
       registered ``tx_ready`` and moves its phase when they disagree. The change holds that prediction outside
       projection loads and says that "the range" is updated in every cycle, but the specification never says what
       the range is. A copy built from the paragraph compares ``tx_ready`` with a held bit at idle. At 48 Gbps a held
       high bit disagrees in 11 of 27 cycles, so the phase moves about 11 times a period and the copy returns from
       idle on a wrong phase. It then relocks within one period of the first load, which is 81 cycles at 32 and
       40 Gbit/s on four lanes, while the first read can come a few tens of cycles after the load when stream work
       appears just before the choice is fixed. Those reads leave late, with the packer's assertion silent because
       the copy disagrees, as in row 51.
     - minor
     - Fixed: the Pattern lock paragraph now defines the range, the set of phases that agree with every registered
       ``tx_ready``, restarted by a ready cycle that no phase explains, with the prediction taken from its middle, and
       says that the range is updated from ``tx_ready`` alone in every cycle and never from the prediction register.
     - not covered, because the packer's assertion is silent while the copy disagrees. An assertion that the
       range's middle predicts the registered ``tx_ready`` in every cycle from one pattern period after a reset, a
       rate change or a ready departure, while the bench's PCS model follows its pattern, would catch it
   * - 66
     - The change lists the terms of the projection load as stream work, the datapath in this or the next super
       block and a group in the slip buffer. The table of registers that hold their value gives the projected
       flags' load with a group in flight as well, and the new row for the prediction refers to that load. One
       enable is stated twice with different terms, so a prediction built from the paragraph and flags built from
       the table can load at different edges. Neither list fails on its own, because a group is in flight only
       after a read issued with the datapath, and the packer keeps the datapath for the super block after a
       boundary at which a stage still holds a group.
     - minor
     - Fixed: the projection load is stated once, in the table of registers that hold their value, with the reason why
       a group in flight needs no term, and the paragraph and the prediction's row refer to it.
     - the scheduler's assertion that the projection loaded in the cycle before the datapath, lockstep comparison
       with release 1.0 on every case
   * - 67
     - An ``FRL_CONFIG`` write with no stream, which takes effect at the next super-block boundary while the
       prediction is held. The modulus and step load, the settle count restarts, the multiples settle over nine
       cycles and the range restarts and relocks.
     - none
     - None: the held prediction belongs to the old rate, but nothing reads it, and the first load after the
       projection resumes forms the prediction from that cycle's range, multiples, modulus and step alone. If stream
       work appears during the nine settle cycles or before the range has relocked, the prediction is the one that
       release 1.0 had in that cycle, so the relock is unchanged. With a zero middle the adders toggle only while
       the multiples settle.
     - ``test=low_rate`` (rate change with video and audio stopped), lockstep comparison with release 1.0 on
       ``test=low_rate``
   * - 68
     - A core reset while the prediction is held. The new table row gives the prediction's loads only as the
       projection's loads, while every other row with a reset names it, and release 1.0 cleared the register in
       reset. Whether the reset clears it is left open. Without the clear the register keeps its value through the
       reset, unknown after power-up in the four-state simulation, until the first stream, and the packer's
       agreement between prediction and ``tx_ready`` is unknown or stale over the same cycles. No slot decision
       reads it before a load, since the reset clears both datapath flags.
     - minor
     - Fixed: the prediction's row reads "in reset (cleared), and with the projection load", as the RTL has it.
     - ``test=reset_core``, ``test=reset_idle``, the four-state check after reset, gate-level simulation from random
       starts and from all ones, lockstep comparison with release 1.0
   * - 69
     - The packer's read-latency assertion checks a read only after twelve cycles in which the copy is locked and
       its prediction for the current cycle agrees with the registered ``tx_ready``. While the prediction is held
       that agreement compares ``tx_ready`` with a stale bit, so the count of agreeing cycles is no longer carried
       through an idle stretch as it was in release 1.0.
     - none
     - None for the reads, which are what the assertion checks. A read needs video, which starts only once the
       current and the next super block carry the datapath, so the first read after an idle stretch comes at least
       ten groups after the projection resumes (about 17 cycles at 48 Gbps, more at lower rates), and its check
       five cycles after that. The twelve agreeing cycles are therefore reached from fresh predictions alone, as in
       release 1.0. A held bit adds at most one run of stale agreement to the count, eight cycles at 3 Gbit/s on
       three lanes and two at 48 Gbps, so the count never reaches twelve during a hold while the PCS follows its
       pattern. What is lost is the agreement during idle itself, so the assertion proposed in row 51 must count
       only from the cycle after a projection load, or be taken on the range's middle.
     - the packer's read-latency assertion in ``test=video1080`` and ``test=stops``, where the datapath rejoins
       after idle, lockstep comparison with release 1.0
   * - 70
     - A missing or extra ready cycle, or ``tx_ready`` held low, while the prediction is held.
     - none
     - None, with row 65 fixed: the range takes every registered ``tx_ready`` whether or not the prediction loads,
       so it moves to the new phase within one pattern period as in release 1.0, and the first load after the
       projection resumes predicts from it.
     - not covered, because ``test=ready_slip`` places its departures only while a stream runs, when the projection
       loads. A departure in the idle stretch of ``test=idle`` or ``test=reset_idle`` before a stream starts, with
       lockstep comparison with release 1.0, would cover it
   * - 71
     - The five cycles from a rate-buffer read to the east edge.
     - none
     - None: no stage or gate is added between a read and ``tx_chars``, and every slot decision reads the prediction
       that release 1.0 would have read (row 64), so each read is issued for the same slot.
     - the packer's read-latency assertion in every run, lockstep comparison with release 1.0
   * - 72
     - Scan shift and capture, with the prediction register behind the gate that synthesis adds on its new enable
       and the zero middle in front of the adders.
     - none
     - None: ten flops reach the eight at which synthesis adds a gate, and its test enable is ``scan_enable``, so
       they shift with their chain. In capture the enable and the select of the zero middle come
       from the projection load, which is formed from chain flops, and the adders are tested by patterns that set
       the load.
     - the scan shift simulation through every chain, sign-off timing in ``shift``
   * - 73
     - The projection load on the input of the prediction adders (889 ps period). The term is an OR of registers
       in four units, among them the regenerator's video flags under the SRAM row and the re-framer's
       ``island_valid`` from the middle of the south edge, about 100 um from the packer. It now selects the middle in
       front of ten eight-bit adders and their comparisons, where release 1.0 had only the range registers and the
       middle's own adder.
     - none
     - None: the term arrives in about the time of the middle's seven-bit adder, so the path gains one AND gate and
       part of the wire (an estimate of a few tens of ps) on a path of two short additions and a comparison, which is
       shallower than the 24-bit accumulator update that the plan already fits in one period. The path ends at the
       prediction register, so the bank-gate enable path from ``moved_q``, which run ``full-3`` found the worst,
       is not lengthened. The same-cycle term should stay. A registered term would work only because a slot of the
       next super block is seen about five groups before the boundary, after the choice is fixed. The prediction
       would then load an edge after the projected flags, outside the scheduler's assertion, and the select and the
       enable would both have to take the registered term, since a registered select with a same-cycle enable loads
       a prediction from a zero middle at the first load.
     - sign-off timing, ``signoff run --early`` in CI
   * - 74
     - The Power budget's line for the ungated ``clk_core`` tree still says that the pattern copy's range and
       prediction registers stay on that tree in every cycle, and rows 50 and 51 say the same. The packer section
       tree line still puts the pattern copy among what runs only in super blocks that carry data, against row 51,
       and with the prediction now held at idle it reads as leave to gate the whole copy again. The change gives no
       estimate per line, which the Power budget asks of every change before its RTL. At 1080p60 and full load the
       projection loads in every cycle, so the change can save only at idle.
     - minor
     - Fixed: both budget lines now keep the copy's range on the ungated tree in every cycle and load the prediction
       only with the projection load, and the Power budget section lists the change with its idle estimate, to be
       judged on ``test=idle``.
     - own power report and sign-off power on ``test=idle``
   * - 75
     - Mutants on the new enable and select. A mutant that keeps the prediction loading in every cycle, or that
       passes the range's middle in every cycle, changes only power and survives every bench case.
     - none
     - None in the design: such a survivor is an equivalent mutant and is argued in the bench record, as the
       gate-enable mutants are. The scores stand at 28 of 30 and 17 of 20 against 26 and 14 needed.
     - the sign-off mutant check
   * - 76
     - The clock edges of the re-framer registers once their gate hangs on ``clk_core`` beside the unit gate. Below
       the unit gate an edge reached them only when both registered enables were high, and now the re-framer enable
       alone decides.
     - none
     - None: both enables are loaded side by side on the ungated ``clk_core`` from the same reset, link-reset,
       packet word, packet event, frame-start and ``busy`` terms. They differ only where the unit enable has
       ``measure_busy`` and the re-framer enable has ``measure_ending`` and ``measure_valid``. ``measure_ending``
       needs the measurement enable and ``measure_valid`` is the registered length flag, and ``measure_busy`` is
       high with either. The re-framer enable therefore implies the unit enable in every cycle after the first
       edge, and the re-framer sees exactly the edges that it saw below the unit gate. The measurement keeps its
       gate and its edges.
     - lockstep comparison with release 1.0 on every case, which also counts every core cycle out of reset in which
       ``reframer_enable_q`` is high and ``gate_enable_q`` low as a mismatch of ``reframer_gate`` (its self-test
       loads the re-framer enable high and must see that count)
   * - 77
     - A core reset, and a link reset, that find the re-framer gate closed.
     - none
     - None: the re-framer enable has the synchronizer output and the registered unit reset among its terms, so the
       re-framer is cleared at the second edge after the synchronizer output asserts, and the gate stays open for
       the edge after the unit reset ends, as below the unit gate. The link reset's first-cycle term is loaded into
       the re-framer enable itself, so the one gated edge that clears the timestamp flag, Maud and Naud, the
       infoframe valid bits and the store pointers comes in the cycle after the core first sees the link in reset,
       while ``link_in_reset_core`` is still high. That edge no longer needs the unit gate to be open.
     - ``test=reset_core``, ``test=reset_idle``, ``test=reset_link``, gate-level simulation from random starts and
       from all ones, the four-state check after reset
   * - 78
     - Scan shift and capture through ``u_gate_reframer`` at the clock root.
     - none
     - None: its test enable is ``scan_enable`` in the RTL, as for the other coarse gates, so the re-framer flops and
       the three audio SRAM leaf gates get every shift edge. In capture the gate takes ``reframer_enable_q``, a
       chain flop on the ungated ``clk_core``, and the unit enable flop no longer has to be loaded high as well. The
       re-framer branch is balanced with the rest of ``clk_core`` instead of being 65 to 100 ps late, so hold
       repair of the shift paths into re-framer flops no longer has to cover that skew.
     - the scan shift simulation through every chain, sign-off timing in ``shift``
   * - 79
     - The leaf gates of the two sample SRAMs and the infoframe SRAM, which now hang below a root gate instead of
       below a gate that was itself gated.
     - none
     - None: a leaf gate still passes an edge only when the re-framer gate passes one and its ``ce`` register is
       high, and ``sample_ce_q`` and ``infoframe_ce_q`` are terms of ``busy``, so the edge that clears them always
       comes. The flow takes each leaf gate off its clock before the tree is built and hangs it again at a tap of
       the re-framer branch 10 ps before the domain's target, as it does for the rate-buffer banks below
       ``u_gate_video``. The three macros are then clocked with the registers that drive their inputs, which should
       remove the 117 ps spread of SRAM clock pins that run ``gating-1`` recorded, and the 50 ps hold at their
       inputs is met with hold buffers as at the rate-buffer banks.
     - sign-off timing (setup and hold at the macro inputs), the clock report's macro arrivals at the tree stage,
       gate-level simulation from random starts
   * - 80
     - The path from ``reframer_enable_q`` to ``u_gate_reframer``. The flow moves the gate next to the ``clk_core``
       pin at the middle of the east edge, while the register stays in ``u_audio`` at the middle of the south edge,
       about 150 to 180 um away. The Clocking section says that each coarse gate is enabled from a register placed
       beside it and that a short wire keeps the path within the period less the insertion delay. No script places
       an enable register, so the only argument that the specification gives for this path does not hold for the
       new gate, nor for the unit gate, whose enable register sits beside this one.
     - minor
     - Fixed: the Clocking section says where each coarse gate's enable register is and gives the budget. The
       path itself closes. At SS the gate's clock arrives at about 120 ps, most of it the port's driving cell, and
       the ungated registers at about 620 ps, which leaves 889 + 120 - 620 - 27 = 362 ps, about 300 ps after the
       gate's setup and 5% OCV, for the register's clock-to-output and about 180 um of buffered wire, which need
       about half of that (an estimate). This is the unit gate's path again and is no longer than that of
       ``u_gate_video``, whose enable is an OR of registers in two units under the SRAM row. It is about 500 ps
       tighter than when the gate hung below the unit gate, and only timing after the tree sees that, because
       placement times ideal clocks.
     - sign-off timing in ``func`` at SS, ``signoff run --early`` in CI
   * - 81
     - Rows 36 and 62 still describe the re-framer gate as hanging below the unit gate. Row 36 opens "the unit gate
       above it" in reset, and row 62 says that the unit gate keeps the re-framer terms because the re-framer gate
       hangs below it. With the re-framer gate at the root those terms clock only the measurement, and row 62
       itself shows that an edge with the measurement disabled and idle changes nothing there. The specification now
       keeps them so that the measurement sees every edge of release 1.0, which is a choice and not a need, so a
       mutant that drops one of them survives.
     - minor
     - Fixed: row 36 reads "the unit gate beside it", and row 62 gives the reason that the specification now
       gives. Keeping the terms costs edges on the measurement branch only while packets pass with audio off, which
       none of the three power workloads does, since the measurement holds the unit gate open whenever audio runs
       and the idle case carries no packets. A survivor on those terms is argued in the bench record as an equivalent
       mutant, as the gate-enable mutants are.
     - not covered, because it is wording. The sign-off mutant check for the survivors
   * - 82
     - The Power budget asks for every change to be written against the budget before its RTL, with an estimate per
       line, and row 74 found the same gap in the previous change. The changes table has no line for the
       re-framer gate at the root. The change adds a second trunk of about 180 um from the east-edge pin to the
       re-framer, clocked whenever the re-framer gate is open, and whatever delay buffers the tree builder gives the
       new branch. The power report also shows ``u_gate_reframer`` as a tree section of its own, which the budget's
       single audio section line has to include.
     - minor
     - Fixed: the changes table lists the move with its estimate, about 0.02 mW on the audio section tree if the
       trunk were clocked in every cycle (an estimate from about 50 fF at 0.63 V and 1.125 GHz), so less at full load
       and 1080p60 and nothing at idle, where the gate is closed. The audio section line names both coarse gates,
       and the change is judged with the tree-stage power report together with the skew that it removes.
     - own power report and sign-off power on the three workloads
   * - 83
     - The re-framer paragraph cites run ``gating-2a`` for the 65 to 100 ps by which the nested branch was late,
       which is the reason for the change. The runs table has no row for it and no record of it is kept, so the
       figure cannot be checked.
     - minor
     - Fixed: ``runs/gating-2a.rst`` records the run, its figures and what was lost with its database, and the runs
       table has its row.
     - not covered, because it is a record
   * - 84
     - A ``tx_ready`` hold longer than one regenerated line while a line group waits. The scheduler kept one line
       group, so the next one replaced it (probe ``ready_hold``: lines of 1,814 core cycles and a hold of 2,000),
       while the interface promised no loss off the pattern with no bound on the hold. A second place alone cannot
       make that promise true, because during a hold the rate buffer fills from its target towards 2,048 words, at
       4K with the reset target in less than one line, and the crossing FIFO then drops. A bound in the interface
       alone would leave the 2,000-cycle probe beyond it.
     - serious
     - Fixed: the scheduler keeps two line groups with their credits, and a third that arrives while two wait cuts
       the video and sets ``STATUS.line_overflow``. The interface bounds a hold by the smaller of a line-group term
       and a rate-buffer term, which the specification derives (3,444 cycles for the probe's stream, 3,949 at
       4K120 with the reset target), and states the cut beyond it, by ``line_overflow`` or ``fifo_overflow``,
       whichever limit is reached first.
     - probes ``ready_hold``, ``ready_hold_bound`` (a hold at the bound, which fails on the RTL of release 1.1) and
       ``ready_hold_cut`` (the cut and ``STATUS.line_overflow``), all in the extra bench; the scheduler's assertion
       on the line groups taken and issued. The rate-buffer term's cut was seen only in scratch runs
       (``ready-hold-1``)
   * - 85
     - A frame that arrives whole in the vertical blanking of the regenerated frame before it is read only from its
       own regenerated frame start, so the core must hold all of it. The specification stated neither the room nor
       that a regenerated frame start does not follow the stream's, and the reference model took the frame to be read
       at the MSA's mean rate from its arrival. With frames of one 2,066-word line the model expected a complete
       frame, where the design drops the line-end event, sets ``STATUS.fifo_overflow`` and cuts the frame.
     - minor
     - Fixed: the Rate buffer section derives the room of 2,066 entries, and the interface's table of memories and
       queues states it with its outcome. The RTL is unchanged. The model reads a continuing frame from its
       regenerated frame start and counts the entries exactly while nothing of the frame can have been read.
     - probe cases ``fifo_fill``, ``fifo_fill_over`` and ``fifo_fill_stop``, ``make model-test``
   * - 86
     - The first rate-buffer read of a burst while ``u_gate_buffer`` is closed (group gates, case 9). ``bank_open_q``
       is a register of the buffer group, and its read term must load at E(c) from ``read_may_follow`` in cycle c for
       a read in c+1. The buffer gate is open in c only when a term held in c-1, and ``read_may_follow`` in c-1 is not
       such a term for the first read after a gap. With the gate closed in c (about 80 to 85% of cycles at 1080p60,
       from the design note's open shares), the bit stays low and the bank's leaf gate stays closed at E(c+1) while
       ``ce_in`` is high. Stage 1 then takes the bank's previous output or X, and wrong pixels leave five cycles
       later. That happens at most of the 784 read bursts of the 1080p60 power window, and the superset assertion of
       the bank gates fails.
     - serious
     - Not yet applied. Clock ``bank_open_q`` from the ungated ``clk_core`` with a load enable of its own (its set
       terms or a bit set), as ``buffer_open_q`` is, and keep the leaf gates below ``u_gate_buffer``. That is eight
       flops, at most about 9 uW if they load in every cycle. A term two cycles ahead of each read in
       ``buffer_open_q`` would also work but needs the slot register's value one cycle earlier. The group's register
       list and the design note's counts change by eight.
     - the superset assertion of the bank gates and the group's load assertion in ``test=video1080``, the pixel
       checks, the lockstep comparison's count for ``u_gate_buffer``
   * - 87
     - The edge at the end of the first cycle of a link reset, which no group gate passes (cases 4 and 5).
       ``playing_q``, ``rd_available_q``, ``held_q``, ``pend_valid_q`` and the regenerator's run state clear one edge
       after release 1.0 whenever their gate is closed in that cycle, and they leave their groups in the next cycle.
       In mid-stream at 1080p60 a video slot decided in the second cycle finds the buffer still playing and a half
       word unread, so the packer issues a read that release 1.0 did not make. The bank's ``bank_open_q`` does not
       cover it, and stage 1 takes a stale output that leaves at the east edge after the stop has reached the core,
       against the interface (Stream stop). About one read in 15 cycles at 1080p60 makes this a matter of chance in
       ``test=reset_link`` and ``test=stops``. The claim that every group register holds release 1.0's value in every
       cycle is not true for that edge.
     - serious
     - Not yet applied. Clock the registers that clear on ``link_in_reset_core`` or on the flush and whose values
       leave their group (``playing_q``, ``rd_available_q``, ``held_q``, ``pend_valid_q``, the regenerator's run
       state) from the ungated ``clk_core`` with same-cycle load enables, so that they clear at the first edge as in
       release 1.0. The gates' second- and third-cycle terms then serve only registers that are read after them. State
       that a link reset has priority over video begin, and say in the Clock gating section which group registers, if
       any, still take the reset an edge late and why no port sees it.
     - ``test=reset_link``, ``test=stops``, a new probe case with link resets placed in each cycle of a read burst at
       1080p60, the bank superset assertion, the lockstep comparison
   * - 88
     - Video stop by ``CONTROL.video_enable`` cleared, by an underflow, or by ``line_overflow`` while ``u_gate_regen``
       is closed (case 12). The gate's terms name the FIFO, wraps, video begin, the MSA arithmetic, trim, ``M`` and
       ``D``, ``N`` and the resets, and none of these three causes. The run state then leaves active at the next wrap,
       up to 30 core cycles later at 1080p60 and about four at 4K120. Until then the packer keeps its credits, which
       clear at video stop, and can send video groups that release 1.0 cut, against the interface (Stream stop). The
       regenerator's load assertion also fires at the missed edge.
     - serious
     - Not yet applied. Add to ``regen_open_q``, and to ``buffer_open_q`` for the flush that a stop causes, a term for
       a stop at the next edge, formed from the next values of the ``video_enable`` shadow and of the registers that
       carry an underflow and ``line_overflow`` to the regenerator. Where one of them acts in the cycle in which it is
       raised, the run state moves to the ungated clock as in row 87 instead.
     - ``test=stops``, ``test=errors``, probe ``ready_hold_cut``, the regenerator's load assertion, the lockstep
       comparison
   * - 89
     - The CTS measurement's wording (case 18). The re-framer paragraph says that the measurement gate makes the
       measurement see every edge that it saw in release 1.0, but the gate drops the re-framer terms that gave it
       edges while packets passed with audio off. Rows 62 and 81 showed that those edges change nothing, so the values
       hold, but an edge count would not. The window counter's upper bits load "when its lower four bits are zero or a
       window starts" in the paragraph and "when the measurement enters its measuring state" and on zero lower bits in
       the table, which differ for a window that starts at a window end. Neither names reset or the return to idle,
       though every other table row that has a reset lists it.
     - minor
     - Not yet applied. Say that the measurement's registers hold release 1.0's values in every cycle, citing row 62
       for the edges dropped. State the counter's load once, in the table, as every window start, the cycles with the
       lower four bits zero, and reset or the return to idle if release 1.0 clears the counter there.
     - the lockstep comparison on ``test=low_rate`` and ``test=reset_core``, the ACR checks
   * - 90
     - Earlier rows and a check that name the removed gates. Rows 36, 45, 58, 62, 79, 80 and 81 state the fix in terms
       of the audio unit gate, the count-sample gate below it or ``u_gate_video``, and the fix column is meant to
       state the plan as it stands. Row 76's cover counts cycles with ``reframer_enable_q`` high and ``gate_enable_q``
       low, and the change removes ``gate_enable_q``, so that count can no longer run (case 21).
     - minor
     - Not yet applied. Restate the fix column of those rows for the group gates. Restate the re-framer's counted
       condition as a load of a re-framer register while ``reframer_enable_q`` is low, beside the new counts for the
       other gates.
     - not covered, because it is wording; the lockstep comparison's self-test for the restated count
   * - 91
     - The Power budget for the change (case 23). The video section tree line still assumes a gate for each function
       group, the audio section tree line the unit gate with the measurement below it, and changes row (b) carries
       ``power-breakdown-2``'s estimate for that other split. No changes row holds the estimate of ``gates-design-1``,
       which the Power budget asks for before the RTL, as rows 74 and 82 found before.
     - minor
     - Not yet applied. Restate both section lines for ``u_gate_buffer`` and ``u_gate_regen``, and for
       ``u_gate_reframer``, ``u_gate_measure`` and ``u_gate_sample``. Add a changes row with the design note's
       estimate per line and its ratios (52.5 to 54.3% at 1080p60, 21.7 to 22.1% idle), including the rise of the idle
       ratio and the cost of rows 86 and 87's ungated flops.
     - own power report on the change's tree-stage database
   * - 92
     - The Clock gating section's gate table keeps merge conflict markers. Between them stand the release 1.1 rows for
       the rate buffer and timing regenerator gate, the audio unit gate with the measurement below it, the re-framer
       gate beside it and the count sample below the unit gate. The specification therefore states both the removed
       gates and the group gates, and the table does not render.
     - minor
     - Fixed: the table keeps the change's side, which drops those four rows, with the packer row's wording from
       the data and gap super blocks change ("packer datapath (stages, slip buffer, RS encoders)"). No marker is
       left in doc/.
     - not covered, because it is text; a search for conflict markers over doc/ before each merge
   * - 130
     - Fill monitor, a stream at its MSA rate whose fill comes back from far above the target, as after
       ``FILL_TARGET`` is lowered from 1,024 to 16 at 4K120 (``hwidth`` 3,840). The trim must not carry the fill
       through the band, which the rule before the change did.
     - none
     - Holds. The level falls by one for each 32 words, and at up to 16 steps the fill moves at most
       ``16 hwidth / 4096`` words a line (15 here, 32 at 8,192 pixels), so the level falls by at most one a line. A trim
       at most one step above the level before a comparison is at or below it after, so the trim is at most six steps
       at the last comparison above the band, which finds the fill within ``6 hwidth / 4096`` words of the band's edge.
       Inside the band it winds back through 5, 4, 3, 2 and 1, so the fill moves ``21 hwidth / 4096`` words from that
       comparison and stops 12 to 18 words above the target here (10 below to 2 above at 8,192 pixels).
     - probes ``trim_target_drop`` and ``trim_hold``, ``test=spread``
   * - 131
     - Fill monitor across the vertical blanking. The monitor compares only in active lines, so the trim set at the
       last active line of a frame acts unchecked until the first active line of the next, 46 line periods at 1080p60
       (1,080 of 1,125 lines active) and 63 at 4K120 (2,160 of 2,222). The new rule winds the trim towards zero inside
       the band, where the rule before it left the trim alone. Take 1080p60 at 0.25% below its MSA rate (2.56 steps,
       the mean of a 0.5% down-spread) and ``FILL_TARGET`` 128, above the interface's least value of 118 words for an
       evenly spread source. The fill settles at the low edge of the band, with the trim running between 0 and -5 in
       cycles of about ten lines. Where the last active line leaves it at 0 or -1, the fill falls by 1.2 or 0.73 words
       in each of the 46 periods, 55 or 34 words, so the next frame's first line starts 66 to 87 words below the
       target, at 41 to 62 words. The dip of up to 70 words within that line empties the buffer, an underflow, and
       video stops until the next frame start. At 4K120 the same stream can leave the trim at -1, and the blanking
       then takes about 92 words. Before the change the trim stayed at -2 or -3, and the blanking moved the fill by at
       most 12 words at 1080p60 (33 at 4K120, already more than the 16 words allowed). A stream faster than its MSA
       rate is carried above the band in the same way. The 48 words of ``FILL_TARGET``'s least value and of ``F`` in
       the hold bound, and rows 120 and 122, rest on the band that this breaks.
     - serious
     - Fixed: the regenerator keeps a running mean of the trim over the active lines whose fill is within 96 words
       of the target, moved by a thirty-second of the difference a line, in 1/4096 of a step, and cleared at video
       begin. From the first blanking line to the next active line it trims ``M`` by the mean, rounded to a sixteenth
       of a step (an offset in units of ``M >> 14``), and then the trim resumes unchanged. Inside the band the trim
       still winds back to zero. The Fill monitor states the fill at a line start as
       ``B = 32 + 21 hwidth / 4096 + (vtotal - vheight) hwidth / 8192`` words below the target, and ``FILL_TARGET``'s
       least value (Interface, Register map) uses ``B`` in place of 48. ``F`` keeps 48, because only the low side
       was checked.
     - probe ``trim_blanking`` (a link 0.3% slow, 59 active and 132 blanking lines of 1,024 pixels, ``FILL_TARGET``
       raised from 80 to 112): the buffer empties at the first line after the blanking before the fix and holds 62
       words after it
   * - 132
     - The bound that the Fill monitor gives for a stream within six steps of its MSA rate, 32 words plus
       ``6 hwidth / 4096`` at active line starts. At video begin the fill is at the target, and if the trim starts at
       zero, a stream 0.5% below its MSA rate (5.1 steps) drifts out of the band by ``5.1 hwidth / 4096`` words a line
       while the trim takes five lines to reach -5. The fill at a line start then falls to
       ``32 + 15.6 hwidth / 4096`` words below the target, 47 at 3,840 pixels against the 38 stated. When the fill
       comes back from far above with that offset, as after ``FILL_TARGET`` is lowered by 500 words on 8,192-pixel
       lines, the trim enters the band at six steps and winds through zero to -6 while the offset keeps the fill
       falling, which takes it from about 30 words above the target to about 82 below, against 44. The six-step entry
       also needs the fill to move at most 32 words a line, ``(16 + offset) hwidth / 4096``, which fails above 8,192
       pixels at the MSA rate and above about 6,200 with that offset, while ``hwidth`` up to 16,380 is legal. The drift
       of one line at six steps exceeds the 16 words of ``F`` above 10,922 pixels. The trim's value at video begin is
       not stated.
     - minor
     - Fixed in the text: the Fill monitor states that the trim and the mean are cleared at video begin, that the
       six-step argument holds for ``hwidth`` up to 8,192 pixels (6,200 with a 0.5% offset), and the bound ``B`` of row 131, which includes the
       approach after video begin (``21 hwidth / 4096`` for an offset of six steps). The level still rises at the same
       rate on wider lines.
     - probes ``trim_target_drop`` for the return at the MSA rate and ``trim_blanking`` for the approach after video
       begin with an offset. Not covered on lines wider than 8,192 pixels
   * - 133
     - The fill monitor during a ``tx_ready`` hold at the bound, and the figures that rest on the trim: the
       line-group term's ``64 L / 65``, the table of ``T``, and the 0.2% of ``wraps_high``.
     - none
     - Holds. The trim still moves at most one step a line and at most 16 steps, so ``64 L / 65`` stands, and a hold of
       3,949 cycles at 4K120, under one line, moves it by one step. Recomputed, the table's figures stand: 8,180,
       3,949 and 8,202 cycles at 4K120, 32,692 and 13,790 at 1080p60 (``F`` 1,564.5 words, ``G`` 862), and 3,444 and
       8,299 for the probes' stream. ``wraps_high`` covers the next seven super blocks, at most two lines at 4K120 and
       at 1080p60 at 48 Gbps, in which the trim moves by at most two steps, 0.4 of the 204 wraps of a 4K120 super block,
       inside the 2 wraps added. At 1080p60 and 9 Gbit/s on three lanes three steps move about 150 wraps by 0.5. The
       new rule steps the trim in most lines of the cycle of row 131, which these figures allow. ``F`` itself does not
       hold at the first line of a frame (row 131).
     - probes ``ready_hold``, ``ready_hold_bound`` and ``trim_hold``, ``test=workload``, the assertion that no waiting
       line group meets a gap super block
   * - 134
     - Rate buffer, the write held out of the read bank only for a read that issues. A ``tx_ready`` hold of up to
       ``T`` (3,949 cycles at 4K120 with the reset target) with the write pointer in the read pointer's bank, where
       the rule before the change held the write for the whole hold. And the other direction: a read that issues in a
       cycle in which the write goes to the same bank.
     - none
     - Holds. During a hold the groups of the missed slots sit in the slip buffer, or the hold began in a gap super
       block, where no slot opens, so the slot is not open and the write goes in the next cycle. The FIFO then pops one
       entry a cycle against one word every 4.2 cycles, and the 18 words of margin in ``T`` stand. Every term of a video
       read's issue is in the list (an open slot, credits, the island priority, an unread half word), all of them
       registers. "No island part goes first" must be read with the scheduler's priority, because an island part does
       not go ahead of video owed to the line before a waiting line group. Where the list is wider than the issue, as
       with a waiting line group after the line before has been sent, the write only waits a cycle. At video begin the
       first read comes after the line group, once the read address has jumped.
     - probe ``ready_hold_step36``, the bank superset assertion, the pixel checks of ``test=workload``
   * - 135
     - Black words during a ``tx_ready`` hold. The black-word write "stops short of the bank under the read pointer
       when a read may issue", a condition that the Rate buffer section does not define. Take 4K120, a short line
       owing 950 words, and a hold that begins while they are written, with the read pointer's bank inside the row
       being written. If "may issue" is read as the rule that the change replaced (credits held, a half word unread,
       the pointer in that bank), it stays true for the whole hold, because credits pile up and the read pointer does
       not move. The write stops at that bank, starts there in the next cycle and writes nothing, popping stays
       stopped, and the crossing FIFO, which gets a word every 4.2 cycles, drops an entry after about 70 cycles. That
       is the failure that the change to the write hold removed for pixel words.
     - minor
     - Wording; the RTL holds. The black-word write stops short of the read pointer's bank only in a cycle in which a
       read issues (the rate buffer's ``read_possible``, which an assertion holds equal to ``rd_issue``) or when the
       full point lies in the row. No slot opens during a hold, so each row is written whole. With ``tx_ready`` held
       for 300 cycles from the BS of a line owing 950 words, the words took 119 cycles, as with nothing read, against
       220 to 225 under 4K120 reads, and popping then went on. The specification (Rate buffer, Black words) now names
       that condition.
     - probe ``short_pad_hold``, probe ``short_pad_wide`` for black words under reads, the rate buffer's assertions
       that the write is held exactly when a read issues and that no black word meets a read in its bank
   * - 136
     - Clock gating and flush for black words, which do not pass through the holding register. The write term of the
       bank gates opens only the bank that the holding register will write (Clock gating, "every written word passes
       through the holding register"), and the read term only the read pointer's bank and the next. At 4K120 a short
       line owing 950 words writes up to eight banks a cycle, so the other banks of each row get ``ce_in`` without a
       clock edge, the zeros are not written, the end of the line comes out with the words of an earlier line, and the
       superset assertion fails. ``pop_enable_q`` and the video unit gate have no term for owed words either, so with
       playback off (a frame filling to its target) and the FIFO empty the writing waits for the next entry, and the
       claim that every pop falls in release 1.0's cycle no longer holds after a short line. Nothing says that a
       flush (``CONTROL.video_enable`` cleared, an underflow, a link reset) clears the owed count. If it does not, up
       to 950 zeros are written into the emptied buffer ahead of the next frame start, and with ``FILL_TARGET`` above
       about 1,100 words that frame reaches the full point before its target.
     - minor
     - Wording; the RTL holds. ``bank_open_q`` opens every bank in the cycle that pops an event owing black words and
       while ``pad_active_q`` is set, and the rate buffer's unit enable, and so ``u_gate_video``, holds
       ``pad_active_q``, so every bank write and the popping after it see their edges. A flush leaves the owed count
       alone. The remaining words come before any frame start that can be held after the flush, so they count in no
       fill, and no full point applies while video is stopped. The specification (Rate buffer, Black words, and Clock
       gating) now states the bank term, the flush, black words among the buffer gate's and ``pop_enable_q``'s terms
       in the design with group gates, and limits the claim on release 1.0's pop cycles to streams without short
       lines.
     - the bank superset assertion and the pixel checks in probes ``short_pad``, ``short_pad_tall``,
       ``short_pad_wide`` and ``short_pad_hold``. A flush during black words is not covered
   * - 137
     - The claim that with 160 pixels of horizontal blanking the crossing FIFO holds the next line's words while 950
       black words are written (225 cycles with 4K120 video read). With the short line's BS at its usual time, the
       next line's words start after the blanking, 169 core cycles at ``htotal`` 4,000, and then come every 4.2
       cycles, so 13 wait when the writing ends, against 17 places (16 entries and the head register). Popping stops
       for packets as well, so an 8-channel audio sample set in that blanking adds 9 entries and the FIFO drops one.
       With CVT reduced blanking at 4K120 (``htotal`` 3,920, 80 pixels, 86 cycles) about 32 words arrive with no
       packet at all. The lost entry stops video until the next frame start, where the interface says only that the
       line is completed with black pixels.
     - minor
     - Allowed as it stands, and now stated. The FIFO does overflow. In bench runs of generated 4K120 streams (not
       kept as cases, because the model does not predict the overflow), lines owing 560 and 610 words passed with 80
       pixels of blanking and lines owing 640 and 660 set ``STATUS.fifo_overflow``, and with 160 pixels lines owing
       950 words passed without audio and overflowed with 8-channel sample sets at 192 kHz. A short line is malformed,
       so the interface (Pixels) now says that a line short by more words than its blanking and the FIFO cover can
       fill the FIFO, with the drop, ``STATUS.fifo_overflow`` and the stop of a full FIFO, and the specification's
       sentence gives the same limits.
     - probe ``short_pad_wide`` for 160 pixels of blanking without packets. The overflows only by the runs named in
       the fix
   * - 138
     - Black words with the other changes: an MSA, a stop or a frame start behind a short line's line-end event, the
       fill monitor's comparison at the next line start, a frame whose first line carries no pixels, and the room of
       2,066 entries.
     - none
     - Holds. Entries behind the event wait until the owed words are written, so an MSA records the write address
       after them, the first word of its frame, and a stop's eight-cycle bound counts from its exit from the FIFO. The
       owed words count in the fill, so video starts at ``FILL_TARGET`` words from a frame start and the next
       comparison sees a whole line. A first line with no pixels gets its first black word, with the frame-start mark,
       from the unpacker, and ``frame_wanted`` decides whether that start is held. The write stops at the full point
       and the event waits outside the FIFO, so the room and the interface's example of a 2,065-word frame are
       unchanged. The holding register is empty while the words are written, because the event waits behind a held
       word.
     - probes ``short_pad``, ``short_pad_tall`` and ``short_pad_wide``, ``test=errors``
   * - 139
     - The packer datapath joining a gap super block at a video start: the RS parity of the block under way, island
       parts and line 0 in the joined super block, ``packer_ready`` and the lookahead, and the rule that control passes
       to the idle generator only at a boundary.
     - none
     - Holds for a join at a payload position or a mixed group (row 140 takes a join inside a run of parity groups).
       Each encoder is a linear map of its state and input, so from a zero state gap bytes leave it at zero, and the
       parity sent after the join is that of the block's bytes. The blocks of that super block that ended before the
       join were all gap, so the idle generator's zero parity was theirs. The join only hands the idle generator's
       super block to the datapath, and the datapath still leaves only at a boundary, with its last block's parity
       sent. An island that waited since before the join, and line 0's line group, leave in payload slots after it, in
       order, in a super block whose flag is set. ``packer_ready`` follows from the flag and ``video_request``, and
       ``lookahead_valid_q`` stays low over the joined super block, because ``pixel_rate_steady`` is low in the
       Starting edges. Video now begins at the target fill, which only lowers the fill at which a hold can start.
     - probe ``start_in_gap``, the framing and parity checks in every run, the assertion that no payload group is
       sent in a gap super block
   * - 140
     - A join inside a run of parity groups, and the interface's kinds of super block. A block's parity is latched
       when its last message bytes are absorbed (positions 126, 253, 381 and 508) and sent over the next groups, and
       the specification clears only the encoders' state at the last parity position. A request that finds the idle
       generator at position 127, 128, 254, 255, 382, 383, 509 or 510 hands the rest of that parity to the datapath,
       whose latch was not loaded in the gap super block and still holds the parity of the last block of the last
       data super block. Those characters are then wrong, and the block fails the parity check, at about 8 of 511
       such starts. The interface (FRL character stream) still has each super block a data or a gap super block, with
       every ready group leaving in the first payload slot of a data super block, while an island offered before a
       join waits through payload slots of the super block that the join makes a data super block.
     - minor
     - Wording; the RTL holds. The RTL has no parity latch. The parity is sent from the encoders' state, which holds
       it from the block's last message bytes to its last parity position and is cleared there, so the state is zero
       in every gap super block. A join at a parity position sends the parity of the gap bytes so far, which is zero
       and is the block's parity. Joins placed at each of the eight positions after a data super block all passed the
       parity checks. The specification (RS encoders) now describes the state in place of a latch, and the interface
       (FRL character stream) says that at a video start the super block under way can become a data super block at
       any position, with ready groups leaving in its payload slots from there on.
     - probe ``start_join_parity`` (joins at 127, 128, 254, 255, 382, 383, 509 and 510 after the data super blocks of
       the start before), probe ``start_in_gap``, the framing and parity checks in every run
   * - 141
     - Earlier rows that the join contradicts. The fix column of row 6 says that control passes to and from the idle
       generator only at a super-block boundary, row 48 that the datapath flag rises at the boundary at which
       ``tx_chars`` loads the start group, and row 114 that video begins at release 1.1's edge except after a late
       rise. At a video start the datapath now joins at the current position, and video begins earlier than in
       release 1.1 when the request finds a gap super block.
     - minor
     - Applied. Row 6 now has control pass from the datapath to the idle generator only at a boundary, and back at a
       boundary or at the join of a video start. Row 48 names the join as the other hand-over, and row 114 the earlier
       video begin that the join gives.
     - not covered, because it is wording
   * - 142
     - ``frame_wanted`` through stops and resets: ``CONTROL.video_enable`` cleared with a frame start held and set
       again, a link reset and a core reset while a frame fills, a malformed MSA while stopped, an MSA whose SE is
       followed at once by the BE of its frame's first line, and a stop by VB-ID, an underflow or a line overflow.
     - none
     - Holds. A clear lowers ``frame_wanted``, the held start is dropped, and the next one after the setting is taken.
       A link reset lowers it while the core sees the reset, and the pending MSA's valid flag clears with it (row 87
       and case 4 of the group-gate review list ``pend_valid_q``), so the frame after the reset waits for the next MSA,
       from which the unpacker also takes its depth. A core reset clears the pending set, and the configuration is
       copied before a frame start is taken. A malformed MSA must clear the pending set's valid flag, as the
       interface's rule that video stays stopped until a valid MSA arrives requires. An MSA followed at once by its
       frame start is covered by the term for an MSA in the stages that has passed its shape check, and a bad packet
       lowers it again. After a stop by VB-ID, an underflow or a line overflow, ``frame_wanted`` is high while a valid
       MSA is pending, and the next frame start after the flush is held.
     - probes ``start_after_enable`` and ``start_after_reset``, ``test=stops``, ``test=reset_link``,
       ``test=reset_core``, ``test=errors``
   * - 143
     - A frame that begins just after the write that sets ``CONTROL.video_enable``. Take a register packet in the
       vertical blanking whose SE is followed within a few link cycles by the BE of a frame's first line. The core's
       copy of the enable arrives up to 7 link and 4 core cycles after the SE (9 and 8 with a copy in flight), and
       ``frame_wanted`` is a register a cycle later, while the frame's first word can leave the crossing FIFO about
       five link and four core cycles after the SE. The frame start is dropped and video starts a frame later, though
       the frame began after the setting, which the interface (Collisions and order, Stream stop) says is sent. The
       first copy after a core reset meets a frame start in the same way. Stream stop also lets a frame sent after a
       link reset count a valid MSA from before the reset, which the core forgets.
     - minor
     - Allowed, and now stated. In the RTL the margin is small but has held where tried. With the BE of a frame's
       first line right after the SE of the write that sets the enable, and with a write 0 to 8 link cycles before it
       to put a copy in flight, the frame was sent in every placement tried, and in the two traced ``frame_wanted``
       rose 4 ns (about four core cycles) before the frame's first word was written. The margin depends on the clocks'
       phase and on earlier writes, so the interface (Collisions and order) makes the order free for a BE within ten
       ``clk_link`` cycles of that SE. The first copy after a core reset cannot meet a frame start in this way,
       because it reaches the core about four link cycles after the crossing FIFO takes entries again, while an MSA
       sent after the reset takes longer than that to pass its check, and ``frame_wanted`` needs it. Stream stop now
       says that after a link reset the valid MSA must be one sent after the reset.
     - probe ``start_after_enable`` for a setting well ahead of the frame. The edge only by bench runs of generated
       streams, not kept because either outcome is now correct
   * - 144
     - A changed MSA taken at the frame that follows it, and the interface's limit of 2,048 words between changes:
       whether a change B is taken before the next change C can replace it, with small frames buffered and the buffer
       full. Also MSAs with the pending values, and a link or core reset with a change waiting.
     - none
     - Holds with the limit as stated. Packet words wait behind a pixel word in the holding register, so C reaches the
       regenerator only after every word before it is written, and the write address then lies more than 2,048 words
       past the first word of B's frame. The buffer holds at most 2,048 unread words, so a word of that frame has been
       read, its regenerated frame start has passed, and B was taken there, because each regenerated frame makes due
       as many words as a stream frame writes (short lines padded, long lines cut). An MSA with the pending values
       leaves the address alone, so one change waits through the MSAs of later frames. A link reset clears the pending
       set (row 142) and a core reset clears everything, so neither leaves a change behind. While video is stopped no
       count runs, and a change releases the held frame start instead.
     - probes ``msa_shift_change``, ``msa_ahead`` and ``msa_ahead_full``, ``test=errors``
   * - 145
     - The recorded address and the count outside a running stream. First, a change B recorded at write address
       1,900 while frames of the old set are buffered, then a stop (an underflow, which the interface names for a
       longer line period, or a VB-ID stop) before the count reaches 1,900. The buffer is flushed, and video begins on
       the next frame start, a frame of B, with the count started from its address. The specification takes B only at
       a regenerated frame start at which the count has reached 1,900, and does not say that video begin takes the
       pending set or that the flush clears the address. If the flush restarts the addresses, or they have wrapped
       since, the first frames after the restart are regenerated with the old ``htotal``, ``hwidth`` and ``M``, against
       the interface. Second, with the buffer full and no word due and unread, the count stands 2,048 words behind the
       write address, which an 11-bit compare cannot tell from equal, so B is taken at the next regenerated frame
       start, a frame early where frames are smaller than the buffer. Third, a change while stopped must release the
       held start before the frame start in the next FIFO entry is held, or it drops that one and video starts a frame
       later.
     - minor
     - Wording; the RTL holds. Video begin loads the current set from the pending one, clears the waiting change and
       starts the count from the held frame start, which after the flush is a frame sent after the change. The count
       and the mark have 12 bits against the 2,048 words of the buffer, so a full buffer gives a distance of 2,048,
       not zero. A change while stopped raises the flush in the cycle in which the entry after the MSA's end entry can
       first be written, and the rate buffer holds a frame start written in that cycle. The specification (Timing
       regenerator) now states all three.
     - probes ``msa_ahead`` and ``msa_ahead_full`` for a running stream. A stop with a change waiting, and a change
       while stopped followed at once by a frame start, are not covered

The reviewers also recomputed the following and found them sound: the port budgets (698, 648, 462 and 412 ps), the
HBR3 payload of 25.92 Gbit/s at 32 bits a link cycle, the depth of the crossing FIFO, 2,048 words for two 4K lines,
read priority at a bank conflict, the SRAM read path (about 450 of 862 ps), the depth of the accumulator's adders,
the timing of the root-gate enables, the IR limit of 2.4% at full load, M7 at 16 of 48 tracks, the macro area and
outline, and the pin count on each edge.

Review of data and gap super blocks
-----------------------------------

The FRL packer section of the specification now lets the packer send gap super blocks between the data super blocks of
a running stream, with the datapath and the RS encoders gated. The change was reviewed before its RTL by a reviewer
who read only the requirements and the changed specification: the FRL packer section (Slot scheduling, Data and gap
super blocks, Line queue, Ready holds, Idle generator), the packer datapath row of Clock gating, the table of
registers that hold their value, the Power budget's line for the change, and the interface's PCS ready pattern and FRL
character stream. Of the design note of run ``packer-design-1`` only its estimate and its plan for the lockstep
comparison and the probes were read, not its plan for the RTL, and of study ``packer-study-1`` the ``errors`` margin.
Each case was worked through by hand with the figures given in its result, and nothing was run. A finding is listed
with its proposed fix in the second table. The fixes were applied to the specification and the interface before
the change's RTL, and the fix column states the plan as it now stands. The last column names the checks that cover
each case. The probe cases named there (``gap_*``) are written by ``model/gen_probe_cases.py`` and run in the extra
bench, and the lockstep checks are those of the comparison with release 1.0 on the east port (packets in content and
order, line-group latency, island wait, video lag at a high fill), as the Verification section of the
specification describes them. Run ``packer-1`` built the RTL and ran them. Where a probe does less than the case
names, the column says so.

.. list-table::
   :header-rows: 1
   :widths: 4 36 38 22

   * - Row
     - Case
     - Result
     - Covered by
   * - 93
     - Rows 36 and 77 again: a core reset, and a link reset as the core sees it, while the packer gate is closed in a
       gap super block of a running stream. The gated stages, slip-buffer pointers and encoders must see the reset.
     - Holds. The packer gate is open while the unit is in reset, so the stages, the slip-buffer pointers and the
       encoders see a core reset in a gap run. A link reset does not reset the packer. In a gap super block no stage
       or slip-buffer entry holds a group, because a group in flight at the boundary would have made it a data super
       block, and the encoders hold zero. The credits and line groups clear on video stop through their own load
       enables, which no gap super block closes.
     - ``test=reset_core``, ``test=reset_link``, probe ``gap_reset`` (both resets in active lines of a stream with
       gap super blocks, where the line phase puts them, not aimed at a gap run), gate-level simulation from random
       starts and from all ones (not run on this change)
   * - 94
     - Row 40 again: a payload group in a stage or the slip buffer at the end of a data super block that the rule
       would follow with a gap super block.
     - Holds. The group-in-flight term is read in the boundary transfer's own cycle, and a slipped payload group can
       only take a payload position, the first of which is position 1 of the next super block, which that term makes a
       data super block.
     - ``test=ready_slip``, probe ``gap_hold``, the assertion that no payload group is sent in a gap super block
   * - 95
     - Rows 41 and 48 again: the start group and the ``tx_chars`` load terms at each hand-over between a gap and a
       data super block, now several times a line.
     - Holds. The start term and the non-zero term are those of rows 41, 48 and 49 and do not depend on how often the
       hand-over comes. Every block's parity lies in its own super block (positions 126 to 128, 254 and 255, 381 to
       383, 509 and 510, checked against the character table), so a gap super block needs only zeros after its start
       group.
     - the framing check of ``test=video1080`` and ``test=spread``, the lockstep comparison of ``tx_chars`` at every
       start position
   * - 96
     - Rows 42 and 43 again: the scheduler's credits, line group and due flag now load only on their events (a line
       group, a word due, an issue from them, starvation, video stop, reset). An event left out loses a credit, and
       the line goes out short.
     - Holds. The load list names every event that changes the credits. A third line group arrives as a line-group
       event, which also covers the cut, and an island issue does not touch the credits.
     - the scheduler's assertion that a cycle without those events leaves the credits' next value equal to the held
       one, the pixel checks of ``test=video1080`` and ``test=workload``
   * - 97
     - Rows 44 and 71 again: five cycles from a read to the east edge when the next super block's flag is set at the
       choice point, or later, up to the boundary, with the gate enable a register a cycle behind the flag.
     - Holds for the reads, and a finding (row 127) for the gate's enable. The flag and the projection load take the
       rule's value at the same edge, and the first slot of the next super block is decided and its read issued in the
       cycle after that edge at the earliest. Stage 1 loads at the next edge with the bank and buffer gates opened by
       ``rd_slot_ahead``, which takes the slot register's next value, and stage 2 one edge later, which even an enable
       a cycle behind the flag passes.
     - the packer's read-latency assertion with its new qualifier, probe ``gap_island`` (islands offered after the
       choice point)
   * - 98
     - Rows 50, 51, 65 and 69 again: the pattern copy's phase after a gap run of several super blocks, the
       prediction held through the run, and the read-latency assertion's count of agreeing cycles, which now counts
       only cycles after a projection load.
     - Holds. The range runs on the ungated tree in every cycle, so its phase is right after any gap run, and the
       first projection load forms the prediction afresh. From position 499 the count of agreeing cycles reaches
       twelve about five cycles before the first read of position 1 at 48 Gbps (13 transfers, 22 cycles). After a late
       rise the count carried from the last data super block still qualifies the reads, since a gap run neither counts
       nor clears it.
     - the read-latency assertion in ``test=video1080`` and ``test=spread``, probe ``gap_line_phase``
   * - 99
     - Rows 64 and 73 again: the projection load now comes from the rule's value at position 499 and later, and the
       rule's comparisons lie in front of the prediction's zero-middle select; a gap run ending with a late rise.
     - Holds. The horizon already budgets three cycles for the terms' registers, so the load term is an OR of
       registers and a position compare, no deeper than the projection load of row 73. A late rise loads the
       projection at the flag's own edge.
     - the scheduler's assertion that the projection loaded in the cycle before the datapath flags, sign-off timing,
       ``signoff run --early`` in CI
   * - 100
     - Row 70 again: a missing or extra ready cycle, or ``tx_ready`` held low, in a gap run of a running stream. The
       measured super block and the lookahead after it.
     - Holds. The range follows the departure in every cycle and unlocks, so ``lookahead_valid_q`` clears at the
       boundary after it and the super block after the next one carries data and is measured again. The super block
       chosen at the departure's own choice point uses the last measured count, which a departure of a cycle or two
       moves by less than one wrap. A ready hold is row 106.
     - probe ``gap_hold``, ``test=ready_slip``
   * - 101
     - Rows 46 and 47 again: a link reset, and an ``FRL_CONFIG`` write that takes effect at the next boundary, while
       a data super block is in flight, with reads issued and groups in the slip buffer.
     - Link reset: holds. The super block in flight ends with the encoders' parity, the group-in-flight term carries
       the groups still in the pipeline into a data super block, and the credits clear on video stop. Rate change:
       finding, row 121.
     - ``test=reset_link``, ``test=low_rate``, probe ``gap_reset``, probe ``gap_rate``
   * - 102
     - Rows 74 and 82 again: the budget's packer lines and the change's estimate per line, written before the RTL.
     - Finding, row 123.
     - own power report on the tree-stage database of the change's build, against the estimate in
       ``packer-design-1``
   * - 103
     - Row 75 again: mutants on the rule's terms. A term that no bench case needs (the ACR-window term, the high-fill
       term with a target below the mark) survives the locked bench.
     - Holds, with survivors to be argued or killed by probes. The ACR-window term is needed only by ``low_rate``
       (``AUDIO_WINDOW`` 10 at 9 and 18 Gbit/s, where a super block of 2,300 to 4,599 cycles exceeds the 1,024-cycle
       window), and the high-fill term with a target below the mark only by ``gap_fill_high``.
     - the sign-off mutant check with the probe cases, which count for mutants
   * - 104
     - A line start whose super block would be a gap one: the horizon at the choice point (``wraps_high``,
       ``deadline_bound[0]``) against the wraps to the end of the next super block, with the ready pattern's one-cycle
       variation, the trim's steps and the three cycles of the terms' registers.
     - Holds. At 1080p60 and 48 Gbps ``block_wraps`` is 28 or 29, ``wraps_high`` 30 and ``deadline_bound[0]`` 32,
       against at most 31 wraps in 887 cycles (523 transfers of 882.6 cycles, one cycle of pattern variation, three of
       registers, one wrap for the count). At 4K120 the figures are 214 against 212, and at 9 Gbit/s on three lanes
       159 against 157. The 1/32 term covers the 2.9% by which the span exceeds a super block, and ``wraps_high``
       covers the count and about 0.2% of trim, while a trim step comes at most once a line.
     - the assertion that no waiting line group meets a gap super block, probe ``gap_line_phase``, the lockstep
       line-group latency check
   * - 105
     - A line start in the last groups of a super block (positions 499 to 510), whose first payload slot is in the
       next super block, since positions 509, 510 and 0 carry no payload.
     - Holds. A line start at positions 499 to 510 is either still ahead at position 499 (``line_wraps_left`` 0 or 1,
       so the deadline term is true) or handed over or waiting (the line-group term). The regenerator's outputs change
       together one cycle after the wrap, so no cycle shows neither. A start at 509, 510 or 0 has its first payload
       slot at position 1 of a super block that carries data.
     - probe ``gap_line_phase`` (line starts at every position of a super block), the same assertion
   * - 106
     - A line start during a ``tx_ready`` hold that began in a gap super block. The line group waits for the rest of
       that super block after the hold; lines that start meanwhile; the bound on a hold and the scheduler's queue of
       two line groups.
     - Holds for the line groups, with the line-group term of T unchanged. The rest of the gap super block after the
       hold (at most 511 transfers) lies before the line start that the rule had placed beyond that super block, so
       the line group leaves no later than in release 1.1's worst case, plus the trim's drift during the hold (under
       0.3% of that time, about 14 cycles at 9 Gbit/s, inside the 40 cycles that the 128-cycle allowance leaves). The
       rate-buffer term of T does not hold: finding, row 120.
     - probe ``gap_hold``, the probes ``ready_hold`` and ``ready_hold_short`` with the queue of two line groups
   * - 107
     - A ``tx_ready`` hold during a data super block that passes the choice point while it lasts, with a line start
       and an island during the hold.
     - Holds. The position does not move during a hold, so at position 499 the flag follows the terms in every cycle
       until the hold ends, and the line-group, island and group-in-flight terms are then true. No slot of the next
       super block is decided before position 503, so a fall while at 499 costs nothing. The copy unlocks, so the next
       measured super block comes after a data super block.
     - probe ``gap_hold``
   * - 108
     - An island offered just after the choice point of a gap super block, and an island waiting through a gap run:
       its wait against the ACR window at each rate, the least ``AUDIO_WINDOW`` table, and an ACR result behind a
       sample packet in the builder.
     - Holds. An island offered anywhere in a gap super block makes the next one a data super block (at position 499
       or by a late rise), so it waits at most 511 transfers and a few groups, 864 cycles at 48 Gbps and about 4,620
       at 9 Gbit/s. The ACR result takes about 100 cycles (one bit a cycle, an estimate) and is taken once the packet
       before it has left, within about 970 cycles of the window end at 48 Gbps against 2,048 at window 11, so each
       row of the least-window table is met with the whole window and not only half. Eight-channel 192 kHz audio
       brings 0.15 sample sets a super block at 48 Gbps and 0.8 at 9 Gbit/s, and every waiting packet makes the next
       super block carry data, so the sample store does not fill from a gap run.
     - probe ``gap_island`` (``AUDIO_WINDOW`` 11 at 48 Gbps and 12 at 40 Gbps), the ACR checks of ``test=video1080``
       and ``test=workload``, the lockstep island-wait check
   * - 109
     - Island parts ahead of the current line's video: a burst of islands (the infoframes after a frame start, the
       sample store after a long hold) in the last data super blocks before a line start, against the 20 payload
       positions of each super block that the owed count leaves for them.
     - Holds in ordinary use. Bursts of infoframes follow a frame start, which is a line start and so lies early in
       the line, while in the last data super blocks of a line 8-channel 192 kHz audio with ACR at window 11 offers
       less than one packet (six parts) a super block against the 20 positions left. After a hold at the bound the
       store holds only the samples of the hold (about 37 in 24 us at 8 channels and 192 kHz). Parts beyond the 20
       positions delay the line group by about 1.7 cycles each at 48 Gbps, with no loss.
     - probe ``gap_island`` (two infoframe types at each frame start, not six), ``test=ready_slip`` (audio overflow
       section)
   * - 110
     - Owed video whose words are not yet due: a long line at a mid rate, and ``hwidth`` equal to ``htotal``, where
       the last word is due just before the next line start.
     - Holds. The owed count includes the words not yet due, and the deadline leaves as many whole super blocks before
       the line start as ``owed_blocks`` counts. With ``hwidth`` equal to ``htotal`` the last word falls due at the
       wrap before the line start and its two groups leave in the line start's super block, ahead of the line group as
       the interface allows. At 4K60-class lines (1,100 wraps, about 114 a super block, four owed blocks,
       ``deadline_bound[4]`` about 580) the data super blocks begin with about 1,040 groups already due.
     - probe ``gap_long_line``
   * - 111
     - Two line groups waiting with video owed to both lines: the owed count over the queue of two line groups.
     - Holds. The owed count takes the credits of both waiting lines, and the waiting line-group term makes every
       super block carry data until both line groups have left.
     - probe ``gap_hold``, probe ``ready_hold``
   * - 112
     - The ``errors`` case's overflow margin: the stream faster than its MSA at a target of 1,600 words, which the
       high-fill term must carry as release 1.1 did, with no read held back.
     - Holds while the case's fill stays at or above 1,536 words. The claim that a target at or above the mark makes
       every super block carry data is not exact: finding, row 122.
     - ``test=errors``, the lockstep check of held-back video groups while the fill is at or above the mark
   * - 113
     - The high mark crossed from a low target, and the fill above 2,016 words that would stop a held frame start;
       the fill monitor's once-a-line comparison with a line's video held back until late in the line.
     - Holds. From ``FILL_TARGET`` 1,024 at 1080p60 the fill reaches about 1,024 + 48 + 480 = 1,552 words late in a
       line, and the high-fill term then carries data until it falls, so the mark is passed by about one super block
       of words (30). The specification states no rule at 2,016 words, and the fill stays far below it. The line
       before has been read in full at each line start, so the monitor compares the fill that release 1.1 had.
     - probe ``gap_fill_high`` (the high mark crossed from ``FILL_TARGET`` 1,024 at the stream's MSA rate; the
       overflow from that target is not in it, because the model does not bound the crossing FIFO's drop with reads
       held back), ``test=spread``
   * - 114
     - Video begin: ``packer_ready`` formed from the rule's value a cycle ago, the first super blocks after video
       begin without a measured super block, and the timing of video begin against release 1.1.
     - Holds. ``packer_ready`` needs the current and the next super block to carry data with stream work present,
       ``video_request`` is a term, and ``lookahead_valid_q`` stays low over the super block of video begin
       (``pixel_rate_steady`` is low in the Starting edges), so the first super blocks carry data until a steady one
       has been measured. Video begins at release 1.1's edge except after a late rise, and earlier when the request
       finds a gap super block, which the datapath then joins (row 139).
     - ``test=video1080``, ``test=reset_idle``, ``test=stops``, the lockstep comparison (cycle by cycle until either
       copy first has a stream request, video or an island)
   * - 115
     - A frame start that applies a new MSA (``M``, ``N``, ``htotal``) while gap super blocks run: ``pixel_rate_steady``
       and ``line_wraps_left`` over the frame start.
     - Holds for the new line sizes, because ``line_wraps_left`` is loaded with the new line's wraps at the frame
       start. The super block chosen between that frame start and the next boundary still uses the old
       ``block_wraps``, which is the defect of row 121 and is fixed with it.
     - ``test=errors`` (10-bit mode change), probe ``gap_msa_change`` (a new pixel clock and ``htotal`` at a frame
       start of a stream with gap super blocks, at ``FILL_TARGET`` 32). At ``FILL_TARGET`` 16 the probe's new frame
       arrived after its first reads fell due and was cut by an underflow, on this RTL and on release 1.1's, which
       the interface allows (run ``msa-1``)
   * - 116
     - Video stop, underflow and link reset during a gap run: credits and line group cleared, the return to the
       idle generator, and the next stream.
     - Holds. Video stop clears the credits and line groups through their load enables, stream work keeps data super
       blocks until they are gone, the last data super block ends with its parity, and ``lookahead_valid_q`` clears at
       video stop, so the next stream starts as in row 114.
     - ``test=stops``, ``test=reset_link``, probe ``gap_reset``
   * - 117
     - ``CONTROL.audio_enable`` or ``AUDIO_WINDOW`` written while gap super blocks run, and a rate change that moves
       the least window across the current value.
     - Holds for the writes, because the term is formed in every cycle from the shadows and the flag can rise until
       the boundary. A rate change that moves the least window is part of row 121.
     - probe ``gap_rate``, ``test=low_rate``
   * - 118
     - Scan shift and capture of the rule's new registers and of the datapath gate with its new enable.
     - Holds. The new registers are on the ungated tree or below the packer gate, every gate's test enable is
       ``scan_enable``, and capture takes enables formed from chain flops.
     - the scan shift simulation through every chain, sign-off timing in ``shift``
   * - 119
     - The lockstep comparison's new form on the east port: whether each of its checks can fail, and what it no
       longer compares cycle by cycle.
     - Each check can fail, and the self-test shows the two that the change adds. ``east_video_lag`` fails on a
       correct design: finding, row 124.
     - the comparison's self-test, which breaks the line-start term and the waiting-island term in a copy and must
       see the line-latency and island-wait checks fail

Findings of the review, with their fixes:

.. list-table::
   :header-rows: 1
   :widths: 4 44 8 26 18

   * - Row
     - Failing case
     - Severity
     - Proposed fix
     - Covered by
   * - 120
     - The rate-buffer term of the hold bound ``T`` takes the fill at the start of a hold as release 1.1's,
       ``FILL_TARGET + 48 + (htotal - hwidth) / 4``, and has reads resume as soon as the hold ends. With reads held
       back the fill rises within a line by up to the line's words, and after a hold that begins in a gap super block
       nothing is read for up to 511 more transfers (862 cycles at 48 Gbps). At 1080p60 with the reset ``FILL_TARGET``
       of 1,024 the fill is about 1,552 words late in a line (up to about 1,566 once the high-fill term acts), and the
       stream's words arrive at 0.0330 a cycle, so 2,048 words are reached after about 14,600 cycles, or 13,700 with
       the rest of a gap super block, against the stated 27,454. A hold of 20,000 cycles, within the stated bound,
       overflows the crossing FIFO and cuts the video. The line-group term stands (row 106). 4K120 keeps its figures,
       because its deadline term is true in every super block (``deadline_bound[4]`` is about 1,038 wraps against
       lines of 1,000), and the probes' stream stays bound by the line-group term.
     - serious
     - Fixed: where gap super blocks can fall while a line's video is owed, the interface takes the fill at the
       start of a hold as ``min(FILL_TARGET + 48 + htotal / 4, max(FILL_TARGET + 48 + (htotal - hwidth) / 4, 1536 +
       S))``, with ``S`` the wraps of one super block, and takes ``G = 511 x 81 / n`` cycles, the rest of a gap super
       block, off the rate-buffer term. It states when a stream holds no read back (a target of 1,536 or more, the
       ACR-window term, or lines whose deadline term holds at every choice point while video is owed), where release
       1.1's fill and ``G`` of zero still apply. 1080p60 with the reset target now has ``T`` of 13,790 cycles
       (12.3 us). 4K120 and the probes' stream keep 3,949, 8,180 and 3,444 (Specification, FRL packer, Ready holds.
       Interface, PCS ready pattern).
     - probe ``gap_hold_bound``: 1080p60 at ``FILL_TARGET`` 1,024 and 48 Gbps with a hold of the restated bound
       starting in a gap super block late in a line (fill 1,307 words at its start in run ``packer-1``). The hold
       10% longer that must show the cut is not written, because the model cannot place the fill at the start of a
       hold closely enough to expect the crossing FIFO's drop
   * - 121
     - The super block in which a new FRL rate takes effect is chosen at the choice point before it with the old
       rate's lookahead, since ``lookahead_valid_q`` clears only at the boundary after the change and a pending rate
       is no term. From 48 to 40 Gbps during 1080p60 the first super block at 40 Gbps covers about 35 wraps from the
       choice point (1,055 cycles) against a ``deadline_bound[0]`` of 32 measured at 48 Gbps, so a line start in its
       last 90 cycles or so finds a gap super block. From 48 to 9 Gbit/s it covers about 153 wraps (4,622 cycles), and
       a line start in its last 3,600 cycles or so waits to its end, where the interface says that it leaves in the
       first payload slot after its line start. In the second case a sample packet that waits there also keeps the ACR
       result behind it untaken past a 2,048-cycle window (``AUDIO_WINDOW`` 11), which drops it. A frame start that
       loads a new base ``M`` or ``N`` leaves the same stale ``block_wraps`` for one choice (row 115). No video is
       lost, because the line queue keeps the group.
     - minor
     - Fixed: a new FRL rate that waits for its boundary while video runs is a term of the rule, and
       ``lookahead_valid_q`` is cleared in any cycle in which ``pixel_rate_steady`` is low or the pattern copy is not
       locked, so the no-lookahead term is true from that cycle. The super block in which a new rate takes effect and
       the one after it carry data, and no choice uses a count of the old rate or the old pixel rate (Specification,
       FRL packer, Data and gap super blocks. Interface, FRL character stream).
     - probe ``gap_rate`` with rate changes from 48 to 40, back, from 48 to 9 Gbit/s and back while the stream runs
       (line starts fall where the line phase puts them, not swept), the assertion that no waiting line group meets
       a gap super block, the lockstep line-latency check
   * - 122
     - The FRL packer section says that a target at or above 1,536 words makes every super block carry data, but the
       high-fill term reads the fill. The fill monitor holds the fill at a line start only within 32 words of the
       target (48 with the drift), and within a line the fill dips by up to ``(htotal - hwidth) / 4`` where the
       input's blanking meets the regenerated active line. At ``FILL_TARGET`` 1,600 with 1080p60 timing the fill can
       fall to about 1,482 words, the term is false at that choice point, and reads are held back until the fill
       passes the mark again, about 54 words and one super block's 30 more. By the factor of five of run
       ``packer-study-1`` that takes most of the ``errors`` case's 498-word margin. Whether the locked case meets it
       depends on where its fill sits, which the specification does not bound.
     - minor
     - Fixed: the high-fill term is true while the fill or ``FILL_TARGET`` is 1,536 words or more (``fill_high``
       takes both), so a target at or above the mark makes every super block carry data whatever the fill does
       within a line (Specification, FRL packer, Data and gap super blocks. Interface, FRL character stream).
     - ``test=errors``, probe ``gap_fill_high`` with a stream at its MSA rate and ``FILL_TARGET`` 1,600, the lockstep
       check ``east_video_lag``
   * - 123
     - The changes table of the Power budget still gives line (a) the estimate of study ``packer-study-1``: full load
       -0.17 and -0.06 mW, 1080p60 -0.62 and -0.22 mW, and a full-load saving that raises the idle ratio by 0.6
       points. The change's own estimate (run ``packer-design-1``) has full load unchanged, since every super block at
       4K120 carries data, which the rule's figures above confirm, and ``u_frl_packer`` at 1080p60 falling from 1.654
       to 0.69 to 0.75 mW routed. The change is therefore not written against the budget with the estimate by which it
       will be judged, which rows 74 and 82 found for earlier changes.
     - minor
     - Fixed: line (a) of the changes table gives the design note's figures for ``u_frl_packer`` and the packer
       section tree, routed and at the tree stage, with full load unchanged, and no longer claims a full-load
       saving or a change of the idle ratio (Specification, Power budget).
     - the own power report on the tree-stage database of the change's build
   * - 124
     - The lockstep check ``east_video_lag`` allows release 1.0 to lead by 12 video groups while ``fill_high`` is set,
       but island parts now go ahead of the current line's video. A 4K120 stream at ``FILL_TARGET`` 1,600 with six
       infoframe types sends 36 parts after a frame start (about 61 cycles at 48 Gbps), in which about 29 video groups
       fall due that release 1.0 sends first, so the check fails on a correct design.
     - minor
     - Fixed: the lag check counts video groups and island parts together, so an island sent ahead of video by the
       current RTL leaves the count unchanged (Specification, Verification).
     - the comparison's self-test, and a case with infoframes at a high fill (``gap_fill_high`` with infoframes)
   * - 125
     - The Clock gating table of the specification holds the conflict markers of a merge. The packer datapath row is
       named twice, and the unit-gate rows of the video and audio sections stand beside the group gates that replace
       them, so the packer gate's row cannot be read as one statement.
     - minor
     - Fixed: the table keeps the group gates' side, with the packer row named ``packer datapath (stages, slip
       buffer, RS encoders)`` and its new condition. The same markers in this review were resolved by keeping both
       new sections.
     - not covered, because it is wording
   * - 126
     - Row 84 was used twice, for the ``tx_ready`` hold in the table above and for the first case of this section, and
       the design note ``packer-design-1`` cites this section's rows by number.
     - minor
     - Fixed: this section's rows are numbered from 93, after rows 84 to 92 of the table above, and the design
       note's references follow them.
     - not covered, because it is numbering
   * - 127
     - The packer datapath row of Clock gating says that the gate is open when the next super block's flag is set, but
       not whether the enable register rises at the flag's own edge or a cycle after it. When the flag rises at the
       boundary transfer, or late enough that the first payload slot of the next super block is decided in the cycle
       after the flag's edge (position 509 or 510 at 48 Gbps, the boundary itself at 9 Gbit/s), a pick that the packer
       registers under that gate at the next edge, such as a line group or island part for that slot, finds the gate
       closed if the enable follows the flag a cycle late. The reads of row 97 are not affected.
     - minor
     - Fixed: the packer datapath row of Clock gating states that the enable register loads from the next values
       of both flags (the rule's terms at position 499 or later and at the boundary transfer), so the gate is open
       from the flag's own edge.
     - probe ``gap_island`` (islands offered after the choice point), probe ``gap_line_phase``, and an assertion that
       the packer gate's enable is high in every cycle in which the current or the next super block's flag is set.
       In the RTL of run ``packer-1`` the first register below the gate loads two edges after the flag, behind the
       scheduler's slot register, so the next-value term changes no output and a mutant of it survives the bench;
       the assertion fails on it
   * - 128
     - Found by the locked bench on the change's first RTL, after the review. In ``test=low_rate`` (18 Gbit/s,
       ``AUDIO_WINDOW`` 10, audio enabled) a link reset stops the video while audio clock regeneration goes on. The
       ACR-window term was formed only while video ran, so the packer went to gap super blocks of 2,300 cycles
       against a window of 1,024, and an ACR result waited past the next window end: ``ACR entry 1 sent 20 times, at
       least 21 expected``.
     - serious
     - Fixed: the ACR-window term is formed with or without video (Specification, FRL packer, Data and gap super
       blocks. Interface, FRL character stream). With the reset ``AUDIO_WINDOW`` of 20 it is never true, so the idle
       workload does not change.
     - ``test=low_rate``
   * - 129
     - Found by probe ``gap_fill_high`` on the change's first RTL. While a line's owed video is sent, new word
       credits are read as they fall due, so a read is often in a stage at position 499. The group-in-flight term,
       formed at the choice point from the stages, then made the next super block a data super block, and each data
       super block of a line's active part chose the next one: in the probe's 1080p-shaped lines at 594 MHz with
       ``FILL_TARGET`` 1,024, 95 of 98 super blocks with video carried data, and in ``test=video1080`` 18 of 58.
     - minor
     - Fixed: the stages count only at the boundary transfer, where a group still in a stage has missed its slot;
       the slip buffer counts at any time (Specification, FRL packer, Data and gap super blocks). The probe then
       sends 78 of 98 as data super blocks and ``test=video1080`` 13 of 58, while no payload group is sent in a gap
       super block.
     - probe ``gap_fill_high``, ``test=ready_slip``, the assertion that no payload group is sent in a gap super
       block

Three points that the change must leave as they are were worked as well. While ``tx_ready`` follows its pattern each
line group leaves at the first payload slot after its line start, as in release 1.1 (rows 104, 105 and 110), so the
locked bench's ``line_jitter_cycles`` of 8 core cycles in ``video1080`` and ``spread`` still holds, since neither case
changes the rate (row 121). Every rate-buffer read is issued in a data super block from a fresh prediction with no
stage added (rows 97 and 98), so every word still reaches the east edge within five core cycles of its read. The
pixel-rate accumulator and its update in every core cycle of a running stream are not touched, and the new regenerator
outputs load beside ``line_valid`` one cycle after a wrap. The locked bench's line-period checks, the packer's
read-latency assertion in every run and the pixel checks of ``test=video1080`` and ``test=spread`` cover these points
once the RTL exists.

Cases for the review of the video and audio group gates
--------------------------------------------------------

The group gates replace the unit gates of the video and audio sections (Kidwelly-PCON specification, Clock gating,
table "Group gates of the video and audio sections"). The change is written before its RTL. A reviewer who read only
the requirements and the changed specification, with the register counts and power estimates of the design note of run
``gates-design-1`` but not its plan for the RTL, worked each case below through the specification cycle by cycle, with
small calculations by hand. Nothing was run for the review, and no RTL, bench, flow or sign-off run of the change
exists. E(c) is the ``clk_core`` edge at the end of cycle c.

The result column gives the outcome of each case. A case found faulty points to its finding in the table above (rows
86 to 92), whose fix is not yet applied. The last column names the test or run that will cover each case once the
RTL exists.

In every case, "equal" means that each port and each register of the group holds in every cycle the value that release
1.0 gives for the same inputs.

.. list-table::
   :header-rows: 1
   :widths: 4 36 36 24

   * - Case
     - What to work through
     - Result
     - Covered by
   * - 1
     - A core reset of exactly four cycles while the stream is idle and both video gates and the re-framer gate are
       closed. Every synchronously reset register of ``u_gate_buffer`` (holding register flag, packet and event
       valid, ``issue_q``, ``rd_data_valid``, ``rd_available_q``, ``playing_q``, ``held_q``, write pointer,
       ``bank_open_q``) and of ``u_gate_regen`` (MSA stage valids, ``pend_valid_q``, ``n_changed_q`` and the late
       copy, trim flags, ``seq_busy_q``, offset, line group and credit pulses) must see an edge with the unit reset
       registered. Count the edges from the asynchronous assertion of the synchronizer output.
     - Holds, provided that ``buffer_open_q`` and ``regen_open_q`` take the synchronizer output, a cycle ahead of the
       registered unit reset. ``rst_core_n`` falls in cycle 0, at E0 the unit reset register and both enable registers
       load, and both gates pass E1 to E5 at least (four cycles held low and the release at the synchronizer's second
       edge), so every listed register clears at E1 as in release 1.0. The regenerator's enable is 1 OR X, which is 1.
       If an enable register resolves an assertion close to E0 later than the unit reset register, the registers clear
       at E2, still inside the reset.
     - ``test=reset_idle``, ``test=reset_core``, gate-level simulation from random starts and from all ones, the
       four-state check after reset
   * - 2
     - A core reset in mid-stream in a cycle between two wraps, so that ``u_gate_regen`` is closed when
       ``rst_core_n`` falls, and again with a pixel word in the holding register and a read issued in the cycle
       before. The accumulator and ``wrap_q`` on the ungated clock, and ``wrap_q`` in the regenerator gate's enable
       while it is unknown after power-up.
     - Holds. ``acc_q`` and ``wrap_q`` load in reset on the ungated clock, so ``wrap_q`` (unknown after power-up) is
       cleared at E1 while ``regen_open_q`` is already high and the enable is never unknown after E0. A held pixel
       word or a read in cycle 0 keeps the buffer gate open in cycles 1 and 2 anyway, and the reset term keeps it open
       after.
     - ``test=reset_core``, gate-level simulation from random starts, the four-state check
   * - 3
     - A core reset with ``u_gate_measure`` closed (audio off) and with the measurement in each of its states, and
       with ``u_gate_sample`` closed. The synchronizer and converter have no reset: show that the settling state
       gives them their edges before the first sample, as in release 1.1.
     - Holds. ``u_gate_measure`` takes the registered reset in the same cycle, so state, settle count and length flag
       clear at E1 whatever the state. ``u_gate_sample`` stays closed in reset, and after the next enable the settling
       state opens it on every settle edge, three of them before the start sample (row 60), as in release 1.1.
     - ``test=reset_core``, the four-state check
   * - 4
     - A link reset seen in the core while every group gate is closed. The enable terms are formed from
       ``link_in_reset_core`` itself, so no group gate passes the edge at the end of the first cycle in which the
       core sees the reset, and the gates pass the second and third. List every register that clears on
       ``link_in_reset_core`` or on the flush that follows it (``pend_valid_q``, ``held_q``, ``playing_q``,
       ``rd_available_q``, the re-framer's staging, pointers and infoframe valid bits, the builder's clear) and show
       that the late edge changes no port value. Take the shortest link reset that the interface allows (four link
       cycles) and the synchronizer's worst sampling, which the specification takes as at least four core cycles.
     - Holds in idle, late by one edge (row 87). A reset of four link cycles plus at least one link cycle to the
       synchronizer's second edge lasts 6,173 ps or more, 6.9 core cycles, so the core sees at least six cycles and E2
       and E3 fall inside it. ``pend_valid_q``, ``held_q``, ``playing_q``, ``rd_available_q`` and the run state clear
       at E2 instead of E1. In idle only ``video_request`` leaves the group in cycle 2. At positions 499 to 510 it can
       make the next super block a data super block with no payload, which sends the same characters. Video begin at
       E2 must lose to the link reset, which the specification does not state. In mid-stream the late edge reaches the
       port (case 5).
     - ``test=reset_link``, ``test=reset_idle``, a new probe case with a link reset of exactly four link cycles in
       idle, during the MSA arithmetic and during a trim step
   * - 5
     - A link reset in mid-stream: the regenerator leaves the active state at the first edge on the ungated clock,
       video stops, the flush holds ``u_gate_buffer`` open, ``wrap_q`` clears through its own load term, and the
       accumulator keeps its last value. The packer's ``video_stop`` and its return to the idle generator.
     - Finding, row 87. The specification puts no run state on the ungated clock (the design note places every
       regenerator register but the accumulator below ``u_gate_regen``), so the regenerator leaves active at E2
       together with ``playing_q``. At 1080p60 the buffer gate is closed in about 80 to 85% of cycles. A video slot
       decided in cycle 2 then sees ``rd_available_q`` and ``playing_q`` still high, and the packer issues its read.
       ``bank_open_q`` does not cover that read, because it was formed with the flush in cycle 1 or held with the gate
       closed. Stage 1 takes the bank's stale output at E3, and the group leaves in cycle 7 after the stop has reached
       the core, against the interface (Stream stop). ``wrap_q`` clears through its own term and the accumulator
       holds.
     - ``test=reset_link``, ``test=stops``, the lockstep comparison
   * - 6
     - ``scan_enable`` high in ``func`` with the enables of every group gate low, and in ``shift``. Every gate passes
       every edge through its test enable. In the capture cycle the root gates take ``buffer_open_q``,
       ``regen_open_q`` and ``wrap_q``, which are chain flops on the ungated clock, and the leaf gates
       ``u_gate_measure`` and ``u_gate_sample`` take enables formed in the same cycle from chain flops.
     - Holds. Every gate, root, leaf, measurement and synthesis, has ``scan_enable`` as its test enable and passes
       every shift edge. In capture the root enables are chain flops on the ungated clock and the two measurement
       enables come from chain flops in the same cycle.
     - the scan shift simulation through every chain, sign-off timing in ``shift``
   * - 7
     - A FIFO entry that reaches storage while ``u_gate_buffer`` is closed, outside a stream (where
       ``pop_enable_q`` makes it wait one cycle at the head, as in release 1.0) and during playback (where it pops
       in its first cycle at the head). Also an entry that reaches the head in the same edge as the previous pop,
       and a pixel word held at the head for several cycles behind a read of its bank. The buffer gate must be
       open in every pop cycle and in the cycle after it, and every pop must fall in the cycle of release 1.0.
     - Holds, with the crossing FIFO's read pointer, synchronizer and head register on the ungated tree (they are not
       in the group) and ``pop_enable_q`` beside them. The synchronized pointer moves at E(k), the entry is stored in
       cycle k+1 and at the head from E(k+1). Outside a stream ``pop_enable_q`` pops it at E(k+3). The gate is open in
       k+2 (stored in k+1) and in k+3 and k+4 (at the head in k+2 and k+3), which covers the pop, the clearing of the
       packet or event valid and the bank write at E(k+4). In playback the pop is at E(k+2), open from storage in k+1.
       A second entry reaching the head at a pop edge, or a word held behind reads, keeps the gate open through the
       head or holding-register term.
     - ``test=video1080``, ``test=workload``, ``test=spread``, the lockstep comparison, the rate buffer's assertion
       that no group register loads while ``buffer_open_q`` is low
   * - 8
     - A packet word or an event at the FIFO head while ``u_gate_regen`` is closed: an MSA word, a complete MSA
       followed by its good event, the four stages of the MSA arithmetic and the load of the pending parameters,
       a non-MSA packet word that clears the MSA collection, and a bad-packet event.
     - Holds. The pop at E(p) makes the word or event visible to the regenerator in cycle p+1, and the gate is open
       then (at the head in p). The good event's load of the MSA stages, the four arithmetic stages and the pending
       load at the end follow under the broadcast, event and arithmetic terms, provided the arithmetic term is formed
       from the stage valids' next values. A non-MSA word and a bad event act only at E(p+1).
     - ``test=config``, ``test=errors``, ``test=video1080``, the regenerator's assertion that no group register
       loads while its gate's enable is low
   * - 9
     - A rate-buffer read issued while ``u_gate_buffer`` is closed. The packer raises ``rd_issue`` late in a cycle,
       so the gate must already be open from ``read_may_follow`` of the cycle before. Work through the first read
       after video begin, a read in the cycle in which the first word after an empty buffer is written, a read in
       the cycle after a flush, and a read in each ready pattern of ``test=low_rate``. Then the stage-1 edge and the
       clearing of ``issue_q`` and ``rd_data_valid`` after the last read of a burst.
     - Finding, row 86, for the first read of every burst. ``bank_open_q`` is a register of the group. It must load
       at E(c) from ``read_may_follow`` in cycle c, but the gate is open in c only if ``read_may_follow`` or another
       term held in c-1. The rest holds: a read issued in c+1 loads ``issue_q``, ``rd_ptr_q`` and the select at E(c+1)
       (``read_may_follow`` in c), stage 1 at E(c+2) (read issued in c+1), and ``rd_data_valid`` clears at E(c+3)
       (data registered in c+2). A read after a flush is impossible, because playback has ended.
     - ``test=workload``, ``test=low_rate``, ``test=ready_slip``, the packer's read-to-edge assertion, the rate
       buffer's assertions on ``bank_open_q`` and on reads with the gate closed
   * - 10
     - The bank leaf gates below ``u_gate_buffer``: a bit of ``bank_open_q`` set while ``buffer_open_q`` is low,
       a write to a bank in the cycle after its word was popped with the buffer gate closed before the pop, and
       a bank opened a cycle ahead for a read that is not issued. Every rate-buffer word must still reach the east
       edge within five core cycles of its read.
     - Holds for the leaf gates, with row 86 fixed. A bit of ``bank_open_q`` high in cycle c+1 was set from a term of
       cycle c, and the same term sets ``buffer_open_q`` for c+1, so each bank's clock follows its bit. A write one
       cycle after its pop finds the gate open (at the head in the pop cycle). An unissued read costs one bank edge
       and an unread X. Without the fix the five-cycle limit fails through the lost first read of a burst.
     - the packer's read-to-edge assertion in every bench run, the rate buffer's assertions, the clock report's
       macro arrivals at the tree stage
   * - 11
     - Video begin: ``video_request``, the first cycle in which the frame is buffered and ``packer_ready`` is high,
       the begin pulse, the load of the read pointer and the current parameters, the accumulator cleared on the
       ungated clock, ``M`` and ``D`` in the two cycles after, the starting state and the first wrap. Both root
       gates must be open at the begin edge from ``video_begin_next`` of the cycle before.
     - Holds. ``video_begin_next`` can be formed in cycle b-1 from the next values of registers only
       (``packer_ready``, fill level, held frame start, ``video_request``, shadows), so both gates pass E(b). ``M``
       and ``D`` load at E(b+1) (began in the cycle before) and E(b+2) (settle term). The accumulator clears at E(b)
       on the ungated clock, and the first wrap opens the regenerator gate through ``wrap_q``.
     - ``test=video1080``, ``test=workload``, ``test=stops``, the lockstep comparison
   * - 12
     - Video stop by each cause: a video-stop event, an underflow, ``CONTROL.video_enable`` low, and a frame end
       with no pending MSA. Playback, ``rd_available_q`` and the held frame start clear, ``wrap_q`` clears, the
       regenerator gate closes, and the line timing of the next stream is that of release 1.0.
     - Finding, row 88, for ``CONTROL.video_enable`` cleared and for an underflow. The regenerator gate has no term
       for them, or for ``line_overflow``. The stop then waits for the next wrap, up to 30 core cycles at 1080p60 and
       about four at 4K120, and the packer sends held credits meanwhile. A video-stop event (at the FIFO head) and a
       frame end with no pending MSA (at a wrap) hold.
     - ``test=stops``, ``test=errors``, the lockstep comparison
   * - 13
     - A new ``N`` at a regenerated frame start: ``apply``, ``n_changed_q`` and its late copy, the accumulator
       cleared for two edges on the ungated clock while the regenerator gate passes those two edges, and ``M`` and
       ``D`` formed again. Also a trim step at an active line start: the trim, the six cycles of the multiplier and
       the settling of ``M`` and ``D``, none of them in a wrap cycle.
     - Holds. The new ``N`` is taken at the frame-start wrap E(w), ``wrap_q`` being high in w. The accumulator clears
       at E(w+1) and E(w+2) on the ungated clock, and the gate is open in w+1 (wrapped in the cycle before) and w+2
       (``N`` changed in the cycle before), so ``M`` and ``D`` get their two loads. A trim step is due at a line-start
       wrap, and the multiplier's six cycles and the two settle cycles are covered by the trim and settle terms, wrap
       or no wrap.
     - ``test=spread``, ``test=video1080``, the lockstep comparison
   * - 14
     - The line timing that the locked bench checks (each line group within 8 core cycles of its slot, and the
       regenerated line period against the input's at 1080p60, at 4K120 and with the link clock 0.5% slow). The
       line and frame position registers load only at a wrap, which ``wrap_q`` in the enable covers, and the line
       group and credit pulses clear in the cycle after.
     - Holds. Line and frame position load only at wrap edges, which ``wrap_q`` opens, and the line group and credit
       pulses clear in the next cycle under the wrapped-before term. Every line group leaves the regenerator in
       release 1.0's cycle, so the 8-cycle tolerance is untouched, except at the stops of row 88.
     - ``test=video1080``, ``test=workload``, ``test=spread``, the lockstep comparison
   * - 15
     - Wraps in consecutive cycles (a stream whose ``M`` is above half of ``N``), where the regenerator gate must
       stay open and every pulse must still last exactly one cycle.
     - Holds. With ``wrap_q`` high in consecutive cycles the gate is open in each, and each pulse is set and cleared
       at the same edges as in release 1.0. ``M`` above ``N / 2`` needs more than 2.25 G pixels/s, against about 1.19
       G (``M / N`` about 0.26) at 4K120, so no case reaches it and no probe is needed.
     - not reached by a locked case at the HBR3 payload; a new probe case if the review finds a fault
   * - 16
     - An audio sample set, from its first word to its write into the sample store, arriving while
       ``u_gate_reframer`` is closed, with the measurement running below its own gate on the ungated clock.
     - Holds. The re-framer gate is that of release 1.1. ``pop_enable_q`` keeps every pop in release 1.0's cycle, so
       the re-framer's term for a packet word next cycle is unchanged, and ``u_gate_buffer`` passes the pop edge and
       the next one. The measurement's own gate clocks none of the staging or store registers.
     - ``test=workload``, ``test=video1080``, the lockstep comparison
   * - 17
     - An ACR window end while ``u_gate_reframer`` is closed: ``u_gate_sample`` open in the three cycles before,
       the window end, ``length_valid``, the divider's start and the ACR packet. CTS and the slot of every ACR
       part must equal release 1.0's.
     - Holds. ``u_gate_sample`` has the same same-cycle enable as in release 1.1, and the unit gate above it was open
       throughout a measurement, so its edges are the same. The re-framer gate is open in the cycle before and the
       cycle of the window end, and the running division then holds it (row 39). CTS and the ACR slots are unchanged.
     - ``test=workload``, ``test=video1080``, the bench's ACR check, the lockstep comparison
   * - 18
     - The measurement sees every edge that it saw in release 1.0: ``u_gate_measure`` is open in every cycle in
       which the measurement is enabled, settling, measuring or holding a result, and in the unit reset. Work
       through the measurement disabled in mid-window (audio off, a link reset, the timestamp lost), and the
       window counter's upper bits against release 1.0's counter at each window length from ``2^10`` to
       ``2^20``.
     - Holds in value, with row 89 on the wording. The gate is open whenever the state can change. Audio disabled in
       cycle c finds the measurement measuring in c, so it returns to idle at E(c), and a link reset reaches it
       through the timestamp flag cleared at E2 (row 77). Every window of ``2^10`` to ``2^20`` cycles is a multiple of
       16, so the down count borrows from the upper bits only at edges with the lower four bits zero. The table states
       the reload differently from the paragraph, though.
     - ``test=workload``, ``test=reset_link``, ``test=config``, the lockstep comparison
   * - 19
     - Depth and balance: no register more than two gates below ``clk_core``, the bank leaf gates tapped on the
       ``u_gate_buffer`` branch, and ``u_gate_measure`` and ``u_gate_sample`` balanced as synthesis gates on the
       ungated tree. The branch means of both video gates within the domain's target after the tree, and no
       clock pin over 60 ps of slew.
     - Holds by reading. Bank macros, audio macros and synthesis-gated registers are two gates down, and the
       measurement registers are two down through ``u_gate_measure`` and its synthesis gates. No gate hangs in a gated
       branch with a third below it. Each root gate's branch is balanced as one against the target, as
       ``u_gate_video``'s was. Branch means and slew are seen only at the tree stage.
     - the tree-stage clock report of the change's first build, sign-off timing
   * - 20
     - The enable paths of ``u_gate_buffer`` and ``u_gate_regen`` (an OR of two registers) from under the SRAM row
       to the gates at the ``clk_core`` pin, within about 300 ps at SS after the gate's setup and 5% OCV.
     - Holds as an estimate. From under the SRAM row to the east-edge pin is about 180 um, and the path has 362 ps at
       SS, about 300 ps after setup and OCV. Clock-to-output and buffered wire need about 150 ps, and the OR of
       ``regen_open_q`` and ``wrap_q`` adds one gate (about 20 ps) if it is placed by the registers.
     - sign-off timing in ``func`` at SS, ``signoff run --early`` in CI
   * - 21
     - Equality at the ports: the lockstep comparison with release 1.0 over every bench case, with a counted
       condition per group gate (the cycles in which a register of the group would load while its gate's enable
       is low), as the comparison already counts for the re-framer gate.
     - Holds as a plan. The counted conditions would catch rows 86 to 88. Row 76's condition names
       ``gate_enable_q``, which the change removes, so the re-framer's count must be restated (row 90).
     - the lockstep comparison and its self-test with one enable term removed
   * - 22
     - Mutants that drop one enable term. A term that no bench case needs (for example the link-reset term of the
       buffer gate, which the flush term covers) leaves a survivor, which must be argued as equivalent or caught by
       a new probe case.
     - Holds as a plan. A survivor on a link-reset term is not an equivalent mutant when that term gives the only edge
       inside a short link reset, so it needs the probe of case 4 (a link reset of four link cycles in idle) rather
       than an equivalence argument.
     - the sign-off mutant check, the probe cases
   * - 23
     - The power estimate per budget line in the design note of run ``gates-design-1``, and the changes table of
       the Power budget, which needs its row with that estimate before the RTL. Full load falls with 1080p60, so
       the idle ratio rises slightly although no idle line grows by more than a few microwatts.
     - Finding, row 91. The budget's video and audio section lines and changes row (b) still describe the gates that
       the change replaces, and no changes row carries the estimate of ``gates-design-1`` (1080p60 52.5 to 54.3% and
       idle 21.7 to 22.1% of full load, against 59.5% and 21.4% in ``full-8``).
     - the own power report on the change's tree-stage database and on the routed database

Rows 19 to 83 that the change touches were worked again against it. Rows 19, 20 and 23 still place the bank terms a
cycle ahead, and the leaf gates follow them, but a read bit cannot load with the buffer gate closed (row 86). Rows 21
and 22 rely on a flush that ends playback at the edge that the bank terms assume. A link reset no longer gives that
edge (row 87), and a video disable or an underflow gives it only once the gates have a term for it (row 88). Rows 24
to 35 hold. The reset terms open the buffer gate in a core reset, and row 25's link reset in idle finds no playback.
The issued-read term keeps stage 1 clocked, and no cycle is added to the read path. Every gate shifts with
``scan_enable``, and the write and full-buffer cases keep the holding-register term. Rows 37 to 39, 59 to 61, 77, 78,
82 and 83 hold. The re-framer gate and the count sample's enable are unchanged, and the unit gate above the sample
gate was open throughout a measurement. Row 57 holds with the accumulator cleared on the ungated clock. Rows 36, 45,
58, 62, 76 and 79 to 81 hold in substance, but their wording and row 76's counted condition name the removed gates
(row 90). Rows 40 to 44, 46 to 56 and 63 to 75 concern the packer, the configuration and the response port, which the
change does not touch.
