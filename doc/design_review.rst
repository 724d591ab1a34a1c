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
their fixes changed the specification.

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
       Control passes to and from the idle generator only at a super-block boundary. (Specification, FRL packer.)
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
       datapath flag rises at the same boundary, so from group 0 on the register loads in every cycle.
     - ``test=video1080``, ``test=reset_idle``, the framing check, lockstep comparison with release 1.0
   * - 49
     - Hand-over from a datapath super block to the idle generator.
     - none
     - None: the datapath flag holds through position 510, so the boundary transfer loads the start group. At
       position 0 of the idle super block the register holds a non-zero group and loads zero at the next transfer,
       and from then on both candidates are zero. The packer leaves the datapath only after an all-gap super block,
       so no parity of a payload block is left to the idle generator.
     - ``test=stops``, ``test=idle``, the framing and parity checks, lockstep comparison with release 1.0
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

The reviewers also recomputed the following and found them sound: the port budgets (698, 648, 462 and 412 ps), the
HBR3 payload of 25.92 Gbit/s at 32 bits a link cycle, the depth of the crossing FIFO, 2,048 words for two 4K lines,
read priority at a bank conflict, the SRAM read path (about 450 of 862 ps), the depth of the accumulator's adders,
the timing of the root-gate enables, the IR limit of 2.4% at full load, M7 at 16 of 48 tracks, the macro area and
outline, and the pin count on each edge.
