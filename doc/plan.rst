Kidwelly-PCON specification
===========================

Kidwelly-PCON (``pcon``) converts one DisplayPort main-link stream into an HDMI fixed-rate-link (FRL) character
stream. It receives four lanes of decoded 8b/10b symbols at 810 MHz, rebuilds the video timing in a 1.125 GHz core
domain from the stream's M/N values, re-frames audio and infoframes as HDMI data islands, and sends four 16-bit FRL
characters per ready cycle to the transmit PCS, with Reed-Solomon parity. It is one flat block in ASAP7 with eleven
SRAM macros. Everything seen at the ports is specified in the Kidwelly-PCON interface page; this page describes how
the block does it, and derives its sizes and margins.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Name
     - Value
   * - Core clock
     - ``clk_core``
     - 1.125 GHz (889 ps), setup uncertainty 27 ps, hold 8 ps
   * - Link clock
     - ``clk_link``
     - 810 MHz (1234.568 ps), setup uncertainty 37 ps, hold 8 ps
   * - Resets
     - ``rst_core_n``, ``rst_link_n``
     - active low, asserted asynchronously, released through a two-flop synchronizer in their own domain
   * - Modes
     - ``func``, ``shift``
     - ``shift`` runs both clocks at 100 MHz with ``scan_enable`` and ``scan_mode`` high
   * - Corners
     - SS, FF, TT
     - setup at SS (0.63 V, 100 C), hold at SS and FF, 5% OCV on cells and nets; power and IR at SS

The two clocks are asynchronous. Every path between them is bounded to one core period (889 ps) and never timed as
synchronous.

Each domain has one reset synchronizer (``pcon_reset_sync``, two ``DFFASRHQNx1`` flops). Its output asserts
asynchronously and releases on the second edge. Every unit registers the synchronized reset once more and uses it as a
synchronous reset, so a unit leaves reset on the third edge. ``tx_valid``, ``cfg_rsp_valid`` and the ``rx_*`` capture
enable are also gated by the synchronizer output itself, so that no port transfers while its domain is in reset.
``scan_mode`` bypasses the synchronizers. The synchronizer flops are the only flops with an asynchronous reset, and
are left out of the scan chains.

Each domain also learns of the other's reset through a ``pcon_sync`` of the other synchronizer's output. The crossing
FIFO and the configuration crossing use it to flush their own side while the other domain is in reset.

Units and pipeline
------------------

Data flows west to east: ingress, crossing FIFO, rate buffer and re-framer, FRL packer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Domain
     - Function
   * - Ingress unpacker
     - ``pcon_ingress``
     - link
     - symbol classification, line and packet parsing with header ECC, stuffing removal, lane de-striping and pixel
       assembly, register packet decode
   * - Register file
     - ``pcon_regs``
     - link
     - register map, status counters, read-response queue on ``cfg_rsp_*``
   * - Crossing FIFO
     - ``pcon_cdc_fifo``
     - both
     - 16 entries of 122 bits in flops, Gray-coded pointers
   * - Configuration crossing
     - ``pcon_cfg_sync``
     - both
     - toggle handshake that copies register values to core shadows, and status back
   * - Rate buffer
     - ``pcon_rate_buffer``
     - core
     - FIFO read side and dispatch, eight 256x128 banks, bank mux, fill monitor
   * - Timing regenerator
     - ``pcon_timing_regen``
     - core
     - MSA, pixel-rate accumulator, line and frame timing, video start and stop
   * - Audio and infoframe re-framer
     - ``pcon_audio``
     - core
     - sample store (two 256x32), infoframe store (128x64), CTS measurement, data-island packets with BCH parity
   * - FRL packer
     - ``pcon_frl_packer``
     - core
     - slot scheduling locked to ``tx_ready``, video and island groups, super and character blocks, RS parity,
       slip buffer, output stage
   * - Wrappers
     - ``pcon_sram_256x128``, ``pcon_sram_256x32``, ``pcon_sram_128x64``, ``pcon_clock_gate``, ``pcon_sync``,
       ``pcon_reset_sync``
     -
     - one macro or cell each

Ingress unpacker
^^^^^^^^^^^^^^^^

The symbols are registered on entry, then classified per cycle (data, one of the control symbols, or malformed). A
two-cycle delay line after the classifier lets the unpacker open the clock gate of its packet and pixel sections two
cycles ahead of the data. A state machine follows the line structure (hunt, blanking, VB-ID bytes, packet, pixel
data, stuffing).

The packet section checks the header word's ECC, checks the length and the closing SE, and forwards MSA, audio,
timestamp and infoframe words to the crossing FIFO as they arrive, followed by an end entry that marks the packet
good or bad. Register packets go to the register file only when the SE arrives. The unpacker keeps the component depth
from the last valid MSA.

The pixel section de-stripes the lanes and assembles four-pixel words (120 bits, pixel ``k`` in bits ``30k+29:30k``,
8-bit components in the upper bits of each 10-bit field). At 8 bits every third data cycle completes a word; at 10
bits a 15-cycle pattern completes four. The first word of a frame is marked. A line that ends short is closed by
its line-end event, which carries the number of black words still owed, and the rate buffer writes them. Where the
first line of a frame carries no pixels, the unpacker sends its first black word itself, because that word marks the
frame start.

Crossing FIFO
^^^^^^^^^^^^^

The FIFO carries pixel words, packet words and events in stream order, so an MSA reaches the core before the frame
that it describes. An entry is a 2-bit tag and 120 bits of payload.

.. list-table::
   :header-rows: 1

   * - Tag
     - Entry
     - Payload
   * - 0
     - pixel word
     - four pixels
   * - 1
     - pixel word, first of a frame
     - four pixels
   * - 2
     - packet word
     - bits 31:0 data, 39:32 ``HB0``, 47:40 ``HB1``, 51:48 word index, 52 last payload word
   * - 3
     - event
     - bit 0 packet good, bit 1 packet bad, bit 2 line end, bit 3 video stop, bit 4 entries were lost, bits 19:8
       black words owed at a line end

The storage is 16 entries of flops. The pointers are Gray coded and cross through two-flop synchronizers; the data
is read only once the write pointer that covers it has crossed, so the storage needs no synchronizer. When the FIFO is
full the entry is dropped; the unpacker then writes a video-stop event with the lost flag as soon as there is room.
At 810 MHz in and 1.125 GHz out, and one word every third link cycle at most, the FIFO stays nearly empty while the
rate buffer has room; its depth covers the pointer crossing (about four core cycles) and a bank-conflict stall.

Configuration crossing
^^^^^^^^^^^^^^^^^^^^^^

A write to ``CONTROL``, ``FRL_CONFIG``, ``FILL_TARGET``, ``AUDIO_N`` or ``AUDIO_WINDOW`` marks the register set dirty.
While dirty and no copy is in flight, the link side loads a holding register with all five values and toggles a
request; the core side sees the synchronized toggle, copies the holding register into its shadows, and toggles an
acknowledge back. The holding register is stable for as long as the request is outstanding, so it needs no
synchronizer. The core side ignores a request while the link domain is in reset, and the link side marks the set dirty
when it sees the core domain leave reset, so the core gets every value again after a core reset. A link reset never
copies reset values to the core: the core keeps its shadows, including the FRL rate and lane count, until the next
register write.

Status flows back the same way: ``stream_active``, ``FILL_LEVEL``, the last CTS and the sticky underflow, audio
overflow and line overflow events are held in a core-side register, copied on a toggle, and merged into the link-side
registers. Like the configuration holding register, the status holding register has no reset, and it does not load
while the core domain is in reset. A copy that is crossing when the core is reset therefore arrives whole, with the
values from before the reset.

Rate buffer
^^^^^^^^^^^

The rate buffer holds 2,048 words of four 30-bit pixels in eight banks of ``fakeram_256x128``, word-interleaved:
bank = word address mod 8, row = word address div 8. It holds two 3,840-pixel lines with margin.

The FIFO read side pops one entry a cycle. Every popped pixel word is loaded into a holding register, and is
written to its bank from there in the next cycle or later; packet words and events go to the timing regenerator and
the re-framer. A write goes to its bank unless the packer reads that bank in the same cycle, which is the case
when the scheduler's slot is open (the slip buffer is empty and the groups in flight fit before the slot), it has
video credits and no island part goes first, a half word is unread and the read pointer is in that bank. These are
all registers, so the write is decided without waiting for the packer's read request. The read is done, the write
stays in the holding register, and the FIFO stops popping until it is written. A read reaches a bank only while
playback runs: the bank access is the packer's read request and the playback flag together.

Black words. A line-end event that owes black words stops the popping until they are written. Each cycle writes zeros
from the write address to the end of its row, one word in each of those banks. The write stops short of the bank under
the read pointer in a cycle in which a read issues, as a pixel word for that bank would wait, and short of the bank of
the full point when that lies in the row. No read issues during a ``tx_ready`` hold, so the row is then written whole.
A flush leaves the count as it is. The words still owed come before any frame start that the buffer can hold after the
flush, so they never count in its fill. A 3,840-pixel line that ends after 10 words owes 950, which take about 120
cycles while nothing is read and 225 while 4K120 video is read (probe ``short_pad_wide``). The next line's words and
the packets in its blanking wait in the crossing FIFO meanwhile. With 160 pixels of horizontal blanking it holds them,
but an 8-channel audio sample set in that blanking fills it, and with 80 pixels a line that owes more than about 620
words does (see the interface, Pixels).

Read path. The packer asks for a half word (two pixels) in the cycle in which it issues a slot's read. The bank that
holds the word is enabled, and its data is selected by an AND-OR bank mux with a registered one-hot select, so the
X that a disabled bank drives never reaches the mux output. The mux output is registered at the end of the read cycle
(stage 1). ``PIXELS_PER_CYCLE`` (2 to 4) sets the width of this path: at 2 the half word is selected at each bank
before the mux, at 4 the whole word is muxed and the half is selected in stage 2. Each mirrored pair of banks is
muxed 2:1 inside its pin channel, and the four pair outputs are combined under the middle of the SRAM row.

Each half word is read separately, so a word is read twice, once for each video group, and no pixel waits in the
packer for a later group.

Fill monitor. The fill is the count of pixel words written less words read, so parameter set words are left out
(see Timing regenerator). Video starts when the buffer holds the first
word of a frame and ``FILL_TARGET`` words from it, and the read address then jumps to that word. Once per active regenerated
line the monitor compares the words written and not yet due with ``FILL_TARGET`` and moves the trim of the
accumulator's increment by one step towards a level that this count sets. The count runs from the regenerator's
count of words due (see Timing regenerator), not from the read pointer, because words that fell due and wait unread,
as after a ``tx_ready`` hold, say nothing of the stream's rate. Within 32 words of the target the level is zero. Beyond that
dead band it is six steps on the side of the fill (a high fill raises the increment), and one more for each further
32 words or part of them, up to 16. A step is ``M >> 10`` (about 0.1%, at least 1). The trim is therefore wound back while the fill
returns, and it enters the band with at most six steps. A step moves the regenerated line start by ``htotal / 1024``
pixels a line, and so the fill by ``htotal / 4096`` words, and the six steps move the fill by at most
``21 htotal / 4096`` words before they are undone, so the fill stops inside the band. This needs the fill to move by
at most 32 words a line at 16 steps and the offset, which holds for ``htotal`` up to 8,192 pixels at the MSA rate and
up to about 5,950 with six steps of offset.

The trim is zero at video begin, and the monitor keeps a running mean of it over the active lines whose fill lies
within 96 words of the target. The mean moves by a thirty-second of its difference from the trim each such line and
is cleared at video begin. From the first blanking line of a frame to the first active line of the next, the
increment is trimmed by the mean, rounded to a sixteenth of a step, in place of the trim, and the trim takes over
again unchanged at that line. The vertical blanking therefore moves the fill only by the error of the mean, and not
by whatever point of its cycle the last active line left the trim at.

A stream up to six steps off its MSA's rate, which covers a 0.5% down-spread and the clocks' tolerance, holds the
fill near the edge of the band on its side, with the trim cycling a few steps around its offset. At every active line
start, including the first after the vertical blanking and those after video begin, the fill then lies within
``B = 32 + 21 htotal / 4096 + (vtotal - vheight) htotal / 8192`` words of the target. The last term allows the mean
an error of half a step over the blanking. ``B`` is 55.4 words at 1080p60 (2,200 by 1,125) and 82.8 words at 4K120
(4,000 by 2,222), and each further step of offset holds the fill 32 words further out.

Room. While nothing is read, the core holds 2,066 entries: 2,048 words in the banks, one in the write holding
register, and the 16 entries of the crossing FIFO with its head register. Events and packet words pass straight on
to the regenerator and the re-framer while the buffer has room, and take an entry only once a word waits in the
holding register. Each regenerated frame follows the one before it, whatever the stream's frame start, and reads
only in its active lines, so this room bounds how far the stream can run ahead of the regenerated video. At the fill
that the monitor holds, the stream has 2,066 less ``FILL_TARGET`` entries in hand, about one 3,840-pixel line (960
words) at the default target of 1,024. The interface gives the outcome when the room runs out.

Timing regenerator
^^^^^^^^^^^^^^^^^^

Mvid/Nvid is the stream's pixel clock over the 810 MHz link clock, and one accumulator wrap is one four-pixel word, so
the accumulator runs on ``M = 18 Mvid`` and ``N = 100 Nvid`` (810/1125 = 18/25, and four pixels a word). Both are
formed at full width (31 bits) and shifted right by the same count, the least that brings ``N`` below ``2^24``, so
every legal Nvid is shown. The rounding that this adds is within the fill monitor's trim.

The accumulator updates in every core cycle as ``acc <= (acc + M >= N) ? acc + M - N : acc + M`` on 24 bits, with
``M`` including the trim. It is built from two parallel-prefix adders (``acc + M`` and ``acc + D``, with ``D = M - N``
held in a register) and a select on the carry of the second. ``M`` stays below ``N`` for pixel clocks up to 4.5 G
pixels/s. ``M`` and ``D`` are loaded only in the two cycles after the base, the trim offset or ``N`` has changed.

The requirements fix that the accumulator updates in every core cycle (Kidwelly-PCON statement of work, Known
risks). It does so while a stream is regenerated: from video begin until video stops it makes one complete update in
every core cycle, with no multicycle path. With no stream there is nothing to regenerate, the regenerator is idle,
and the accumulator keeps its last value. It is cleared at video begin and while ``N`` changes. The accumulator and
its wrap flag are clocked from the ungated ``clk_core`` through their own load enable, so they see every edge of a
stream, while the rest of the regenerator is clocked only around a wrap, an MSA or a trim step (see Clock
gating).

Each wrap advances a word counter within the line. A line is ``htotal / 4`` wraps. Where ``htotal`` is not a multiple
of four, the remainder is carried: a line ends at the first wrap at which its pixels (four a wrap, plus the excess
carried from the line before) reach ``htotal``, and the excess is carried on, so lines average ``htotal`` pixels. In an active line the first
``hwidth / 4`` wraps each make one word due, which gives the packer two video group credits. At the first wrap of
each line the regenerator hands the packer a line group (frame start, active, line number, ``hwidth``). Frames are
``vtotal`` lines, of which the first ``vheight`` are active. Video stops, and the regenerator waits for the next
frame start, on a video-stop event, on an underflow, or when ``CONTROL.video_enable`` is low.

A new MSA takes effect at the regenerated frame start of the first stream frame after it. MSA words pass the rate
buffer, so with small frames they can arrive while frames sent before them are still buffered, and any number of
changes can wait at once. Each change therefore travels through the rate buffer with its frames. Once an MSA has
changed the regenerator's newest set (``M``, ``N``, the trim step and the line and frame sizes, 117 bits with a
valid flag), the rate buffer writes that set as one word ahead of the first pixel word of the next frame, with a
tag in the spare bits. A refused MSA's set is written at once, since no frame start follows it before a valid MSA.
Every frame start waits while an MSA is in the arithmetic's stages. A frame whose first word has no tag keeps the
values of the frame before it.

From the start of a frame's last active line the regenerator knows where the next frame's first word lies, and it
asks the rate buffer for it. If that word is written after the request, the rate buffer passes the set, or the
absence of one, over as it writes it. If it was written before, the rate buffer reads it in a cycle that holds no
read slot of the packer, with the bank's clock held open from the request to the read. The values are taken at the
frame's regenerated start. A stream within the fill rules has written the word by then. A frame whose first word
has not arrived, as at the end of a stream, keeps the values of the frame before, and a read of its missing words
is an underflow. The regenerator's count of words due steps over each set word, and the frame's first line group
tells the packer's reader to step over it too. By then every word of the frame before has been read, and a set not
yet written is stepped over once it is. While the regenerator holds the set under the reader, the writer may
overwrite that word, so a frame start does not cost a full buffer any pixel room. The fill monitor and
``FILL_LEVEL`` leave the set words out. Every further set word that waits takes one word of the room below.

A frame start held while video is stopped passes its values to the regenerator as it is written, and video begins
with them. While stopped, a change releases the held frame start, so that video begins on a frame sent after the
MSA. The release reaches the rate buffer in the first cycle in which the entry after the MSA can be written, and a
frame start written in that cycle is held.

Video starts only once the packer carries the datapath. While stopped with a valid MSA, the enables and the
configuration, the regenerator holds ``video_request`` high if an MSA has arrived since the last stop or a frame is
buffered, and it starts line 0 (``video_begin``, the accumulator and the first line group) in the first cycle in which
the frame is buffered and the packer's registered ``packer_ready`` is high. The packer joins a few cycles after the
request, in the middle of a gap super block as well (see FRL packer), so video starts at the target fill.

The rate buffer takes a frame start only while the regenerator's registered ``frame_wanted`` is high, and drops a
held one when it falls. It is high while ``CONTROL.video_enable`` is set, the configuration has arrived, the link
domain is out of reset, and a valid MSA is pending or one in the stages has passed its shape check, because the frame
start can follow the MSA within a few FIFO entries. Video therefore starts with a frame that begins after the enable
and a valid MSA, and never with one that was buffered while video could not start.

Audio and infoframe re-framer
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Sample sets from the FIFO are staged until their packet-good event and then written into the sample store, a FIFO of
512 32-bit samples in the two ``fakeram7_256x32`` (even entries in one, odd in the other). A set that does not fit is
dropped and counted. Infoframes are staged likewise and written into the infoframe store, four 64-bit words per type
at row ``4 (type mod 32)`` of the ``fakeram7_128x64``, with a valid bit per type.

The CTS unit counts ``clk_link`` cycles in a window of ``2^AUDIO_WINDOW`` core cycles. The count crosses as a Gray
code. The window counter runs in every core cycle while the measurement is enabled, so the measurement has a gate of
its own (``u_gate_measure``) on the ungated ``clk_core`` beside its registers, and the rest of the re-framer is below
the re-framer gate at the clock root. A gate hung below another root gate puts its registers three gates down, and
such a branch was 65 to 100 ps later than the rest of ``clk_core`` after the tree (run ``gating-2a``). The window
counter's upper sixteen bits load only when its lower four bits are zero or a window starts, so every bit has the
value that it had in release 1.0 in every cycle, and synthesis gates the upper part. The synchronizer of the count and
its conversion to binary are needed only at the two ends of a window, so they are clocked by a third gate
(``u_gate_sample``), also on the ungated clock, whose enable is formed in the same cycle from the measurement's state:
it is open in every cycle of the settling state and in the three cycles before each window end. Each sample then
sees three edges of the synchronizer and converter, and their value is the same as if they ran in every cycle. The
division ``N Naud W / (2 Maud L)`` is done iteratively: the products by shift and add, one bit a cycle, and the
quotient by restoring division, one bit a cycle. A measurement finishes well inside the next window.

The packet builder forms one 36-byte data-island packet at a time (audio clock regeneration, audio sample, or
infoframe, in that priority), computes its BCH parity bytes, and offers it to the packer as six island parts. The
re-framer's clock gate is open a cycle ahead of every packet word, packet event and frame start, in the first cycle
in which the core sees the link domain in reset, while staged words, a sample set, an infoframe, a division, an ACR
result or an overflow event are held, while a packet is being sent, and in the cycle before and the cycle of a
window end. The running measurement alone does not hold it open. The measurement gate is open in the unit reset and
while the measurement is enabled, settling, measuring or holding a result, so that the measurement sees every edge
that it saw in release 1.0.

FRL packer
^^^^^^^^^^

The packer sends one group in every cycle in which ``tx_ready`` is high. Its output stage owns the super-block
position (group ``s`` of 511) and chooses, for each group, the start characters, parity characters, gap characters or
the next payload group.

Every super block is either a data super block, carried by the datapath, or a gap super block, sent by the idle
generator while the datapath and the RS encoders are clock gated. While a stream is active the packer makes a super
block a data super block only when a deadline needs it (see Data and gap super blocks). In the bench's 1080p60 run
13 of the 58 super blocks with video carry data, and in the 4K120 run every one (run ``packer-1``). Release 1.1's RTL
made every super block of a stream a data super block.

Pattern lock. The packer runs its own copy of the PCS pattern accumulator, six cycles ahead of the output. The copy
keeps a range, the set of accumulator phases that agree with every registered ``tx_ready`` seen so far, and steps it
with the pattern in every cycle. A ready cycle that no phase in the range explains restarts the range from that cycle
alone, so the copy follows a moved phase within one pattern period, and it is locked when the range holds one phase.
The range is updated from ``tx_ready`` alone in every cycle, never from the prediction register, so its phase never
needs to be found again after the datapath has been idle, and it is not gated in gap super blocks. The prediction of
the next ten ready cycles is taken from the middle of the range. Its table of step multiples is constant for a rate,
so it loads only while the copy's own settle count runs, which restarts at the edge that loads a new modulus and step
(in reset, or when the packer lets a new rate take effect), and for the nine cycles after it. The prediction is read
only by slot decisions, so it is formed only in the cycles in which the scheduler's projection loads (see Clock
gating), and the prediction register is cleared in reset. In other cycles the adders of the prediction see a zero
middle instead of the range's middle, so that they do not toggle, and the prediction register holds.

Slot scheduling. In each cycle the scheduler looks at the slot that the predicted pattern gives five cycles later. If
that slot will carry a payload group of a data super block (known from the projected super-block position and the
datapath flags of the current and the next super block), it picks what the group carries, in this priority:

1. a video group still owed to the line before a waiting line group;
2. the waiting line group;
3. the next island part;
4. a video group of the current line, while video credits are left;
5. a gap group.

A video group issues its rate-buffer read in this cycle, and a video slot that finds the rate buffer empty is an
underflow, as in release 1.1. The scheduler issues nothing while the slip buffer holds a
group, and no slot opens in a gap super block. Island parts go ahead of the current line's video because that video
is held back on purpose: with video first, an island offered while a line's held-back video drains would wait until
the last of it had left, which for long lines at mid rates is several super blocks, longer than an ACR window.

Data and gap super blocks. The next super block is a data super block when at least one of the terms below is true. The
terms are formed in every cycle. Without running video only the first four and the ACR-window term can be true. The
first four are release 1.1's rule for the idle generator, less the data super block that it added after the last one
that carried payload. The next super block's datapath flag is cleared by the boundary transfer, takes the value of the
terms in every cycle at position 499, and from position 500 up to the boundary can be set but not cleared. The boundary
transfer makes the new super block a data super block if the flag is set or the terms are true in that cycle. Position
500 is the choice point, eleven groups ahead of the boundary, as in release 1.1: the scheduler decides a slot at most
eight positions ahead, so a slot of the next super block is first decided at position 503, and a flag that rises after
the choice point only leaves the first slots of that super block empty. A flag that fell after a slot had been decided
would leave a group without a data super block, so it never falls there.

.. list-table:: Terms that make the next super block a data super block
   :header-rows: 1
   :widths: 18 46 36

   * - Term
     - True when
     - Why
   * - stream work
     - ``video_request`` is high, video is starting, or credits are held while video is not running
     - as in release 1.1, the stream's start and end are carried by data super blocks
   * - group in flight
     - the slip buffer holds a payload group, or, at the boundary transfer only, a stage holds one
     - a group that missed its slot is sent from the slip buffer. A group in a stage at the choice point leaves in
       the current super block while ``tx_ready`` keeps its pattern, so the stages count only at the boundary
   * - waiting line group
     - the scheduler holds a line group, or the regenerator hands one over in this cycle
     - no line group waits in a gap super block
   * - waiting island
     - ``island_valid`` is high
     - the builder takes an ACR result only once the packet before it has left; an ACR result still untaken when
       the next measurement ends is dropped
   * - new FRL rate
     - video is running and the rate shadows name another pattern than the pattern copy's, so a new rate waits for
       the boundary
     - the super block in which a new rate takes effect has another length than the one measured
   * - no lookahead
     - video is running and ``lookahead_valid_q`` is low
     - the deadline term needs a measured super block
   * - ACR window
     - ``CONTROL.audio_enable`` is set and ``AUDIO_WINDOW`` is below the least window for the FRL rate, with or
       without video
     - at low rates a super block is too long for the window. Audio clock regeneration goes on after video stops,
       and an ACR result offered in a gap super block would wait past the next window end
   * - high fill
     - video is running, and the rate buffer holds 1,536 words or more or ``FILL_TARGET`` is 1,536 words or more
       (``fill_high``)
     - held-back reads must not bring an overflow forward
   * - deadline
     - video is running and ``owed_blocks`` is above 6, or ``line_wraps_left`` is at most
       ``deadline_bound[owed_blocks]``
     - the next line start falls in the next super block, or the video still owed to the current line needs the
       super blocks left before the next line start

The deadline term counts in wraps of the pixel-rate accumulator, the regenerator's own unit, so that no division is
needed. ``block_wraps`` is the number of wraps in the last complete super block (511 transfers), counted by the
packer from the regenerator's ``wrap`` pulse. From it the packer forms

* ``wraps_high = block_wraps + (block_wraps >> 9) + 2``, at least the wraps of any one of the next seven super
  blocks: the count is exact to one wrap, and the fill monitor's trim moves the pixel rate by less than 0.2% in that
  time;
* ``deadline_bound[0] = wraps_high + (wraps_high >> 5) + 2``, at least the wraps from the cycle of the choice to the
  end of the next super block (523 transfers, about 880 core cycles at 48 Gbps, and up to three cycles for the
  terms' registers);
* ``deadline_bound[k] = deadline_bound[k - 1] + wraps_high`` for ``k`` from 1 to 6, each entry saturating at 4,096.

``owed`` is the number of video groups that must leave before the next line group can: the credits held for every
line whose line group has been sent or waits, and two groups for each word that the regenerator will still make due
before the next line start (``due_words_left``). ``owed_blocks`` is ``owed`` divided by 480 and rounded up, so it
counts the data super blocks that the owed video needs. 480 of the 500 payload positions are counted, which leaves
room in each super block for a line group and three island packets.

The line-start part of the rule (``owed_blocks`` zero) makes the next super block a data super block whenever the next
line start can fall in it. A line start in the last groups of a super block, whose first payload slot is in the next
one, is still ahead at that super block's own choice point, so it is a data super block too. The owed part makes data
super blocks as late as the line allows, so every video group of a line has left by the next line start. The line
group therefore never waits behind owed video, and the fill monitor's once-a-line comparison sees the fill of release
1.1, because the line before has been read in full. Within a line the fill rises above ``FILL_TARGET`` by up to the
line's held-back words, about 480 words at 1080p60. The high-fill term bounds that: from 1,536 words every super block
carries data until the fill falls below the mark again, so the fill passes the mark by at most the words due before
the next super block starts. The term is also true while ``FILL_TARGET`` is 1,536 words or more, because the fill
dips below the target within a line by up to ``(htotal - hwidth) / 4`` words and the fill alone would then let reads
be held back. A stream whose target is at or above 1,536 words therefore has every super block carry data, as in
release 1.1, and no read held back: the ``errors`` case's stream that overflows at a target of 1,600 keeps its margin
of about 498 words (run ``packer-study-1``), which held-back reads of D words would shorten by about 5D.

The terms use these signals from other units. The regenerator's signals are registers that change only at a wrap,
one cycle after it, with ``line_valid`` and ``word_due``. The packer registers the deadline, ACR-window and
pending-rate terms, so that the rule is an OR of registers, and the deadline term follows ``line_wraps_left`` within
two cycles. It forms ``owed`` in three registered stages (the credits' sum, the count with the words still to fall
due, the blocks), so ``owed_blocks`` lags its events by up to six cycles. That lag only errs towards a data super
block: a word due adds two credits and takes one word off the words to come, so ``owed`` falls with each read and
rises only at the start of an active line, whose waiting line group carries the super block meanwhile.

.. list-table:: Signals that the packer takes ahead of time
   :header-rows: 1
   :widths: 22 14 64

   * - Signal
     - From
     - Meaning
   * - ``wrap``
     - regenerator
     - one cycle for every wrap while video is running, including the wraps that make a word due or start a line
   * - ``line_wraps_left`` [11:0]
     - regenerator
     - the wraps still to come before the wrap that starts the next line: zero when the next wrap starts a line. It
       is loaded with the line's wraps less one at each line start and counts down at every other wrap, so it
       follows long lines and the new sizes of a frame start
   * - ``due_words_left`` [11:0]
     - regenerator
     - the words that the wraps before the next line start will still make due: ``hwidth / 4 - 1`` after the first
       wrap of an active line, zero in a blanking line, and one less at every word due
   * - ``pixel_rate_steady``
     - regenerator
     - high while video is running, low in the Starting edges and for one cycle at a frame start that loads a new
       base ``M`` or ``N``. Trim steps leave it high
   * - ``fill_high``
     - rate buffer
     - the fill or ``FILL_TARGET`` is 1,536 words or more, registered from the fill level and the target's shadow
   * - ``core_audio_enable``, ``core_audio_window``
     - configuration crossing
     - the shadows that the re-framer uses

``lookahead_valid_q`` is set at a boundary transfer when, through the whole super block just ended,
``pixel_rate_steady`` was high and the pattern copy's range stayed locked (a rate change or a departure from the
pattern unlocks it). It is cleared at any other boundary, and in any cycle in which ``pixel_rate_steady`` is low or
the range is not locked, at video stop and in reset. A new base ``M`` or ``N`` at a frame start, a new FRL rate or a
ready departure therefore removes the lookahead at once, and a choice made after it never uses a count of the old
rate. The super block in which a new FRL rate takes effect is a data super block by the new-rate term, and the next
one because the copy settles in it. After video begin, a new pixel rate, a rate change or a ready departure, the
packer therefore carries at least one more data super block before it measures again.

The least window is given in the Kidwelly-PCON interface (FRL character stream). It keeps an island's wait, at most
one super block and a few groups, under half of the ACR window.

Two assertions in the packer check the rule. No line group may wait at a payload position of a gap super block, while
``tx_ready`` has followed its pattern since that super block's choice point. No payload group may be sent in a gap
super block. A ``tx_ready`` hold is outside the first check: a line group whose line starts during a hold that began
in a gap super block waits for the rest of that super block once the hold ends, at most 511 transfers, and then leaves
first in the next one, which the waiting line group makes a data super block. A bound on a ``tx_ready`` hold counts
that time as part of the hold, since the scheduler must keep every line group that starts before the waiting one has
left.

Line queue. Besides the credits of the line being sent, the scheduler holds up to two line groups, each with the
credits of its own line, and a credit that falls due while line groups wait belongs to the last of them. A line group
is issued once the credits of the line before it are spent, and the one behind it moves up. A third line group that
arrives while two wait is not kept: the scheduler drops the queue and its credits, stops taking video as after an
underflow, and raises ``line_overflow``, which stops the regenerator and sets ``STATUS.line_overflow``. An assertion
counts the line groups taken and issued, and checks that the queue holds exactly the difference until a cut or a stop.

Ready holds. While ``tx_ready`` is held low nothing leaves, but the regenerator keeps running, so credits and line
groups pile up and the rate buffer fills from the input. The interface bounds a hold by the smaller of two terms, in
``clk_core`` cycles, with ``L = 25 htotal Nvid / (18 Mvid)`` the line period:

* Line groups. Words that a hold leaves unread do not move the fill monitor's trim, and the bound allows for the
  trim at its full 16 steps of ``M / 1024``, which shorten a line to ``64 L / 65``. After a hold the video owed before the oldest waiting line group leaves first, and
  it is only what fell due since the hold began, so the worst case is a hold that starts as a line group arrives. That
  group must be issued before the third line start after it, ``2 L x 64 / 65`` later. Once the hold ends it can still
  wait for the slip buffer's five groups, a run of three start and parity positions, one more slot and the scheduler's
  seven-cycle look-ahead, 88 cycles at the slowest pattern (a ready cycle in nine), taken as 128. Where the FRL rate
  carries the stream with room to spare, the packer then sends the owed video faster than it falls due, so the video
  still owed, counted in stream time, only shrinks and never spans three line starts again.
* Rate buffer. The fill monitor holds the fill at each active line start within its 32-word dead band of
  ``FILL_TARGET``, and within a line the fill can rise by the words of one horizontal blanking,
  ``(htotal - hwidth) / 4``. With 16 words of margin for the drift between comparisons, a hold in a stream that
  holds no read back starts at no more than ``F = FILL_TARGET + E + (htotal - hwidth) / 4`` words, with
  ``E = max(48, B)`` from the Fill monitor. Where gap super
  blocks can fall while a line's video is owed, reads are held back as well, so the fill rises within a line by up
  to the line's words, and the high-fill term stops that at 1,536 words plus the words of the super
  block under way. A hold then starts at no more than
  ``F = min(FILL_TARGET + E + htotal / 4, max(FILL_TARGET + E + (htotal - hwidth) / 4, 1536 + S))`` words, with
  ``S = 511 (81 / n) htotal / (4 L)`` the wraps of one super block at the FRL rate ``n``. A hold that begins in a gap
  super block is also followed by the rest of that super block, up to ``G = 511 x 81 / n`` cycles (862 at 48 Gbps),
  in which nothing is read either. Nothing is read during the hold, and the stream's words arrive at
  ``htotal / (4 L)`` a cycle at most, so the 2,048 words are reached after ``4 L (2048 - F) / htotal - G`` cycles of
  hold, with ``G`` zero in a stream that holds no read back. The crossing FIFO, its head register and the
  write holding register take 18 more words before the first entry is dropped, which is kept as margin. The second
  term takes the input rate as that of a source that spreads a line's pixels over its active time in transfer units.
  A source that sends them faster fills the buffer sooner.

A stream holds no read back, and has no gap super block while a line's video is owed, when ``FILL_TARGET`` is 1,536
words or more, when the ACR-window term is true, or when the deadline term is true at every choice point while video
is owed. The last holds when the wraps left in the line never exceed the wraps of one more super block than the owed
video needs, that is when ``(htotal - hwidth + 960 j) / 4 <= (j + 1) S`` for every ``j`` from 1 to ``hwidth / 960``
rounded up, at most 6, since an owed count above 2,880 groups makes every super block carry data. 4K120 with
``htotal`` 4,000 meets it (``S`` is 204 wraps, and the tightest case, ``j`` 4, gives 1,000 against 1,022), and 1080p60
does not (``S`` is 28 wraps). Gap super blocks in the blanking at the end of a line hold nothing back, because the
super block of the next line start carries data.

.. list-table:: Hold bound for some streams (cycles of ``clk_core``)
   :header-rows: 1

   * - Stream
     - ``FILL_TARGET``
     - ``L``
     - Line groups
     - Rate buffer
     - ``T``
   * - 4K120, ``htotal`` 4,000
     - 1,024
     - 4,219
     - 8,180
     - 3,949
     - 3,949 (3.5 us)
   * - 4K120, ``htotal`` 4,000
     - 16
     - 4,219
     - 8,180
     - 8,202
     - 8,180 (7.3 us)
   * - 1080p60, ``htotal`` 2,200
     - 1,024
     - 16,667
     - 32,692
     - 13,790
     - 13,790 (12.3 us)
   * - probes ``ready_hold*``, ``htotal`` 1,720 at 1,066.56 MHz
     - 16
     - 1,814
     - 3,444
     - 8,299
     - 3,444 (3.1 us)

At 1080p60 with the reset target the fill at the start of a hold is taken as 1,564 words (1,536 and a super block's 28.5
wraps) and ``G`` as 862 cycles. Release 1.1's RTL, which holds no read back, has a rate-buffer term of 27,454 cycles for
the same stream. The 4K120 rows and the probes' stream keep their figures, because they hold no read back. With a single
line group the first term was ``L`` less the same margin, which the 2,000-cycle hold of probe ``ready_hold`` exceeded. A
second line group doubles it, and more places would raise only the first term, which does not bind at 4K with the reset
target. In scratch sweeps of the hold's length and start (run ``ready-hold-1``) video was first lost at 3,640 cycles
(3,600 passed) for the probes' stream, against a bound of 3,444, and at 2,800 cycles (2,400 passed) with ``FILL_TARGET``
1,500 and the hold late in a frame, against a rate-buffer term of 2,038.

Stages. Read and bank mux (1), pixel select (2), character packing into the 64-bit group (3), packet assembly with the
line, island and gap groups (4), and the output stage (5), which inserts start, parity and gap characters, runs the
four RS encoders and holds ``tx_chars``. The data of a rate-buffer read is on ``tx_chars`` five cycles after the
read, in the cycle in which its slot's ``tx_ready`` is predicted. An assertion in the packer checks this for every
read while the pattern holds: the copy must be locked and its prediction must have agreed with the registered
``tx_ready`` for twelve cycles, counting only the cycles after a projection load, so that a held prediction in a gap
run neither counts nor clears the agreement.

Output stage. ``tx_chars`` holds the group for the next transfer: after a transfer the next position's group,
otherwise the same position's group, refreshed if a payload group has arrived. The register loads only when that
group can differ from what it holds: in the unit reset, in a data super block, while a payload group is at the head
of the slip buffer or arriving, when the position after the current one is the start position, and while it holds a
non-zero group. None of these terms uses ``tx_ready``. In a gap super block every other group is a gap group or zero
parity, which are all zero, so at 48 Gbps the register loads in two to four cycles of a gap super block, with or
without a stream. Payload groups wait in the slip buffer (eight groups) when their slot is missed. ``tx_ready``
selects only between these two candidates and enables the position counter and the encoder state, so it drives few
loads.

RS encoders. Four encoders, one per codeword, each take two bytes per group (bytes ``k`` and ``k+4`` of the group go to
codeword ``k``). In the two mixed groups of a block boundary each encoder takes one byte, either as the last message
byte of a block or as the first of the next, which starts from zero. Each encoder's update is a precomputed linear
map of its state and input bytes, an XOR per state bit, not a chain of LFSR steps. Once a block's last message bytes
are absorbed, the state is the block's parity. The state holds it over the next two or three groups, which are sent
from it, and is cleared at the block's last parity position. The encoders
therefore leave a data super block at zero and hold zero, gated, through any gap super blocks after it, so a join at
any position, a parity position included, sends the parity of gap bytes, which is zero.

Idle generator. The output stage itself sends a gap super block: the start group, gap groups in every payload position
and in the mixed groups, and zero parity, which is the parity of an all-gap block. It does so with no stream and between
the data super blocks of a stream, and the packer datapath clock gate is closed while it does. Control passes from the
datapath to the idle generator only at a super-block boundary. The datapath takes over at a boundary as well, except at
a video start, when it joins a gap super block at the current position. Every character sent in that super block so far
is a start, gap or zero parity character and the encoders hold zero, so the parity sent after the join is that of the
whole block. Every parity character of a block lies in the block's own super block (positions 126 to 128, 254 and 255,
381 to 383, 509 and 510), so a data super block ends with its parity sent, and the next data super block starts its
encoders from zero whether gap super blocks came between them or not.

``video_request`` is a term of the rule, so the packer carries data super blocks from the request on. A request
that finds a gap super block also sets ``datapath_join_q`` for one cycle, which loads the scheduler's projection and
the pattern copy's prediction, and the current super block's datapath flag rises at the next edge. The packer raises
``packer_ready`` while the current super block is a data super block, the next one is one too (its flag is set, or
the terms were true a cycle ago), and stream work is present, so that line 0 never waits behind the idle generator.
After video begin the packer carries data super blocks until it has measured one whole super block of running video.
When video stops, the packer sends gap super blocks as soon as no group is in flight and no line group, island or
credit is left.

Clock gating
^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Gate
     - Domain
     - Open when
   * - ingress packet and pixel sections
     - link
     - a packet or a line is being received (two cycles ahead of it), or the unit is in reset
   * - packer datapath (stages, slip buffer, RS encoders)
     - core
     - the current super block is a data super block, the next one's datapath flag is set (at the choice point at the
       earliest, twelve transfers before the boundary), a join is due (``datapath_join_q``), any stage or the slip
       buffer holds a group, or the unit is in reset. The enable register loads from the next values of both flags (the
       rule's terms at position 499 or later, and at the boundary transfer), so the gate is open from the flag's own
       edge

Note that the build does not carry the group gates below. Built on the current tree (run ``gates-2``), they took
0.49 mW off the video section at 1080p60, but the bank leaf gates' feeds loaded the trunk of the ungated register
tree, whose balancing then added 0.55 mW in every workload, so idle rose from 20.8% to 27.1%. The RTL keeps the
unit gates of release 1.1 (``u_gate_video`` over the FIFO read side, the rate buffer and the regenerator, and
``u_gate_audio`` with the re-framer gate at the root beside it) until the tree gives the bank gates a branch of
their own.

In the design with group gates, the video and audio sections have no unit gate. Each is split into groups of
registers that work at different times, and each group has a gate of its own that is open only while the group has work. A group whose registers
are too few to pay for a trunk of its own shares a gate with a neighbour (see the design note of run
``gates-design-1`` for the figures).

.. list-table:: Group gates of the video and audio sections
   :header-rows: 1
   :widths: 13 6 17 32 22 10

   * - Gate
     - Domain
     - Registers below
     - Open when
     - Enable
     - Depth
   * - ``u_gate_buffer``, at the clock root
     - core
     - 360 of ``u_rate_buffer``: FIFO read side and dispatch (holding register, packet words, events), write
       pointer and held frame start, read pointer, bank select and stage 1, ``bank_open_q``, ``rd_available_q``,
       ``playing_q``; the eight bank leaf gates
     - in a cycle in which an entry was at the FIFO head or in storage in the cycle before, a pixel word is in the
       holding register, black words are owed, a read can issue (``read_may_follow`` in the cycle before), a read
       issued in the cycle before or its data was registered then, video begins or is flushed, the unit reset is
       registered, or the core sees the link domain in reset for the second or third cycle
     - ``buffer_open_q`` in ``u_rate_buffer``, on the ungated clock, formed a cycle ahead
     - 2
   * - ``u_gate_regen``, at the clock root
     - core
     - 816 of ``u_timing_regen``: MSA staging and arithmetic, pending and current parameters, trim and its
       multiplier, ``M`` and ``D``, line and frame position, line groups and word credits
     - in a cycle in which the accumulator wraps or wrapped in the cycle before, video begins or began in the
       cycle before, a packet word or event is broadcast or was at the FIFO head in the cycle before, an event
       arrived in the cycle before, the MSA arithmetic runs, a trim step is due or multiplying, ``M`` and ``D``
       settle, ``N`` changed in the cycle before, the unit reset is registered, or the core sees the link domain in
       reset for the second or third cycle
     - ``regen_open_q | wrap_q``, both registers of ``u_timing_regen`` on the ungated clock; ``regen_open_q`` is
       formed a cycle ahead, and ``wrap_q`` is high exactly in the cycle of a wrap
     - 2
   * - ``u_gate_reframer``, at the clock root
     - core
     - 971 of ``u_audio``: sample and infoframe staging and stores, packet builder, CTS divider; the three audio
       SRAM leaf gates
     - a packet word, packet event or frame start arrives next cycle, the link reset's first cycle, staged or
       pending work (sample set, infoframe, division, ACR result, overflow event, packet being sent), a window end in
       this or the next cycle, or the unit is in reset (unchanged from release 1.1)
     - ``reframer_enable_q`` in ``u_audio``, on the ungated clock, formed a cycle ahead
     - 2
   * - ``u_gate_measure``, on the ungated ``clk_core`` beside the measurement
     - core
     - 77 of the CTS measurement: window counter, state, settling count, window ends and length
     - in a cycle in which the measurement is enabled, settling, measuring or holding a result, or the unit reset
       is registered
     - formed in the same cycle from the measurement's state
     - 2
   * - ``u_gate_sample``, on the ungated ``clk_core`` beside the measurement
     - core
     - 63: synchronizer of the link count and its binary value
     - in every cycle of the settling state, and the three cycles before a window end (unchanged)
     - formed in the same cycle from the measurement's state
     - 1

Depth counts the gates between ``clk_core`` and a register, synthesis gates and SRAM leaf gates included. No
register of the core domain is more than two gates down. The pixel-rate accumulator and its wrap flag (25 registers)
are on the ungated ``clk_core`` with a load enable of their own (see the table of registers that hold their value),
because they must see every edge of a stream. The sample and island groups of the re-framer share one gate,
because the whole section costs 0.019 mW at 1080p60 and a second trunk to the same place would cost more than it
could save. The FIFO read side, the rate-buffer write and the rate-buffer read share ``u_gate_buffer`` for the same
reason: below their synthesis gates they leave only 28 leaf loads, and a pixel word opens the write side in the
cycle after its pop.

The root gates are ``pcon_clock_gate`` instances in ``pcon`` and are placed next to the clock pin (see Clocking for
their enable paths). ``u_gate_measure`` and ``u_gate_sample`` stay inside the measurement and are placed and
balanced as synthesis gates are, so their enables have almost a whole cycle.

Each enable that is formed a cycle ahead is a superset of the cycles in which a register of its group can change, so a
group register holds exactly the value that it held in release 1.0 in every cycle, and the ports see no difference. An
assertion in each unit checks this on every edge out of reset, from the conditions under which the group's registers
load. A root gate's enable is a register, or an OR of two, because the path from it to the gate has about 300 ps. Its
terms are formed in the cycle before, so they cannot see ``rd_issue`` or the accumulator's carry of the cycle in which a
register loads. The buffer gate therefore takes the FIFO's stored flag (its read pointer against the synchronized write
pointer) for an entry that reaches the head at the next edge and the possible-read flag of the bank gates for a read,
and uses an issued read only to stay open for stage 1 in the next cycle. The regenerator gate takes the accumulator's
wrap register itself, high in the cycle of the wrap, so that the accumulator's select gains no load.

The rate buffer pops an entry only in a cycle in which ``pop_enable_q`` is high. This register keeps the terms of the
rate buffer's unit enable (reset, an entry at the head, a word in the holding register, black words owed, playback,
video begin or flush, a held frame start no longer wanted, a read in the cycle before), so on a stream without short
lines every pop falls in the same cycle as in release 1.0. An entry that reaches the FIFO head while the buffer gate
is closed is popped when ``pop_enable_q`` allows it, and the buffer gate is open then, because the entry was in
storage or at the head in the cycle before.

Every group gate is open in every cycle in which its unit's registered reset is high, so each synchronously reset
register is cleared at the first edge of the reset and stays cleared. A link reset is seen in the core for at least four
cycles: the interface holds a reset for at least four link cycles (5.6 core cycles), the link synchronizer releases it
only at its second edge, and the core's synchronizer can lose one cycle. A gate opened in the second and third of those
cycles therefore gives every register that clears on ``link_in_reset_core``, or on the flush that follows it, an edge
while the clear still holds. The test enable of every gate is ``scan_enable``, so every gate passes every edge while it
is high, whatever its enable.

The flow moves each root gate next to the ``clk_core`` pin before the tree is built, and the tree builder builds the
tree below each gate. The balancing step then treats the registers clocked directly below each root gate as one
branch against the domain's target: an early branch gets ``BUFx2`` padding at its register entries, a late one loses
the builder's delay buffers that clock only it. A synthesis gate, ``u_gate_measure`` and ``u_gate_sample`` are
balanced as gates: a late one loses the buffer above it or is tapped earlier, an early one is padded at its clock
pin. A gate, leaf buffer or port register tapped earlier gets a ``BUFx4`` feed from a net of the tree, never from one
of the builder's delay chains, whose buffers are sized to drive one tree buffer; each balancing round ends by giving
a chain buffer that a feed has loaded ``BUFx12`` back, so that the next round times the tree that is kept. The bank leaf gates are taken off the tree before it is built and hung again on the ``u_gate_buffer`` branch,
at the tap that clocks their macros 10 ps before the target. Because no gate hangs inside another gated branch with a
third gate below it, no branch relies on the builder's clustering to balance a nested gate, which left such a branch
65 to 100 ps late in run ``gating-2a``.

Each SRAM has its own leaf gate, because the macro's Liberty charges clock energy on every edge. The audio and
infoframe SRAMs gate on their ``ce_in``. A rate-buffer bank's ``ce_in`` depends on ``rd_issue``, which the packer
decides late in the cycle, so each bank gate is instead enabled by a register (``bank_open_q``) that is set a cycle
ahead whenever an access to that bank can come in the next cycle:

* a write, when the holding register will hold a word after this edge and the write pointer will point at the
  bank (both are known exactly a cycle ahead, because every pixel word passes through the holding register), and
  every bank while black words are owed or a line-end event that owes them is popped at this edge;
* a read, when the scheduler flags a possible read slot for the next cycle, playback will run in the next cycle
  (it runs now or begins at this edge, and no flush comes at this edge), and a half word will be unread (one is
  unread now, or a word is written at this edge), for the bank under the read pointer and the bank after one
  half-word step, or for the bank of the held frame start when video begins.

The scheduler's flag ``rd_slot_ahead`` is the value that its slot register takes at this edge (from the corrected
pattern copy and the next super-block position, as the slot register itself), together with video credits that
exist now or can appear at this edge: credits already held, a word due from the regenerator, or a waiting line group.
It is high only in the cycles before a video slot, so at 1080p60 a bank gate opens little more often than the bank
is accessed.

``bank_open_q`` is therefore a superset of the bank's ``ce_in`` in every cycle, which an assertion in the rate buffer
checks on every edge out of reset, and it is cleared by the unit reset. The bank leaf gates hang below
``u_gate_buffer``, whose enable holds every term that can set a bit of ``bank_open_q`` for the next cycle, so the gate
is open in every cycle in which a bit is set, and a bank's clock still follows its ``bank_open_q`` exactly. A second
assertion checks that no bit of ``bank_open_q`` is set while ``buffer_open_q`` is low. A bank can see a clock edge
without an access, which costs clock energy in the macro but changes no content, because ``ce_in`` stays exact. The
model of the macro then drives X on its read data. That never reaches stage 1: stage 1 loads only one cycle after a
read, with the select of the bank that was read, before a later edge of that bank.

Registers on the ungated roots and below open coarse gates load only when their value can change. The table lists
those that loaded in every cycle in release 1.0 with a value that was mostly the same.

.. list-table:: Registers that hold their value
   :header-rows: 1
   :widths: 30 35 35

   * - Register
     - Loads
     - Value when it holds
   * - ``tx_chars``
     - in reset, in a data super block, while a payload group waits, at the start position, and while it holds a
       non-zero group
     - the same group, or zero, which both candidates give then
   * - pattern copy's step multiples
     - in reset and in the nine cycles after a reset or a rate change
     - the multiples of the step, which are fixed for a rate
   * - scheduler's projected payload and wrap flags, slot room (the projection load)
     - while the current super block is a data super block, the next one's datapath flag is set, a join is due, the
       position is 499 or later (where the flag can rise, whatever the rule says, so that the rule stays off the path
       into the prediction), or a group is in the slip buffer. A group in flight needs no term of its own, because it
       exists only after a read issued in a data super block, and the packer makes the next super block a data super
       block while a stage holds a group at the boundary
     - flags that no slot decision reads, since no slot opens in a gap super block
   * - pattern copy's prediction (``window_q``)
     - in reset (cleared), and with the projection load, from the range's middle, which reaches the adders only then
     - a prediction that no slot decision reads, since no slot opens in a gap super block
   * - scheduler's credits, line group and due flag
     - in reset, at video stop or starvation, with a line group, a word due, or a group issued from them
     - the credits and the line group, which change only on those events
   * - packer's credit sum, owed count and owed blocks
     - in reset, and in the cycles after a wrap or a credit event, one stage a cycle
     - the values of the last wrap or issue
   * - packer's wrap count and the bounds of a super block's wraps
     - the count on a wrap and after a boundary transfer, the bounds in the two cycles after a boundary transfer
     - the bounds of the last measured super block
   * - response data (``cfg_rsp_data``)
     - in reset (cleared), and when a response is loaded from the queue or from a read
     - the last response; the port's value is defined only with ``cfg_rsp_valid``
   * - header-error and malformed counters, sticky status
     - in reset, on their event, and on a write that clears them
     - the count or the bits
   * - fill level
     - in reset, while playback runs or a frame start is held, and while it is not zero
     - zero
   * - fill target bounds
     - in reset, and when ``FILL_TARGET`` differs from the bounds
     - the bounds of the current target
   * - regenerator's ``M`` and ``D`` and the next ``M``
     - in the two cycles after the base, the offset or ``N`` changed
     - ``M`` and ``D`` of the current base, trim and ``N``
   * - pixel-rate accumulator and wrap flag (``acc_q``, ``wrap_q``, on the ungated ``clk_core``)
     - in reset, at video begin, in the two cycles after ``N`` changed, in every cycle while the regenerator is
       active, and while ``wrap_q`` is high
     - the last sum, and a clear wrap flag
   * - CTS window counter, upper sixteen bits
     - when the measurement enters its measuring state, and while measuring in the cycles in which the lower four
       bits are zero
     - the same bits, which a count that does not borrow from them leaves as they are

Synthesis adds fine-grained gates on register enables. A register with a synchronous reset and an enable is given a
plain enable first (the reset joins the enable when it has priority), so that it is gated as well. Every gate's test
enable is ``scan_enable``.

Floorplan
---------

The block is a rectangle of 257.04 x 144.72 um in which data flows from west to east. The link-domain logic fills a
strip along the west edge, the eight rate-buffer SRAMs form a row along the north edge, the re-framer and its three
small SRAMs sit in the middle of the south edge, and the packer ends at the east edge, where ``tx_*`` leave.

Outline
^^^^^^^

The core is sized for 52% utilization, counting standard cells, taps and macros over the core area, at an aspect of
1.8 to 1.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - Rate-buffer SRAMs, 8 x 16.72 x 84.0 um
     - 11,235.8
   * - Audio sample SRAMs, 2 x 8.36 x 42.0 um
     - 702.2
   * - Infoframe SRAM, 16.72 x 21.6 um
     - 361.2
   * - All macros
     - 12,299.2
   * - Standard cells, about 50,000 with scan flops (estimate)
     - 6,500
   * - Clock tree, hold and repair buffers (estimate)
     - 1,300
   * - Placed area
     - 20,099
   * - Core area at 52%
     - 38,652

A core of width ``W`` and height ``W / 1.8`` has this area for ``W = sqrt(1.8 x 38,652 um2) = 263.8 um``, so the first
trials used a core of 264.4 x 146.9 um (38,833 um2).

The outline was fixed at RTL freeze from the measured cell area, which came out well below the estimate because the
design has about 33,000 cells rather than 50,000.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - Macros, standard cells, taps, tree and repair buffers at global route, without scan chains (run ``grt-1``)
     - 18,223
   * - Scan chains at placement (run ``scan-1`` against ``place-3``)
     - 70
   * - Hold repair of the shift paths (allowance)
     - 160
   * - Placed area
     - 18,453
   * - Core area at 52%
     - 35,487

The core is 4,680 sites by 520 rows, 252.72 x 140.4 um (35,482 um2, exactly 1.8 to 1), and the die adds 2.16 um on
each side, 257.04 x 144.72 um (37,199 um2). The row of rate-buffer pairs then ends 27 um from the east edge, and the
channel between the rate-buffer row and the audio SRAMs is 14.4 um high.

Regions
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Logic
     - Region
   * - Ingress unpacker, register file, crossing FIFO storage and write side
     - west strip, full height, about 40 um wide
   * - Rate-buffer SRAMs
     - north edge, east of the west strip, 185.8 um long
   * - FIFO read side, write control, timing regenerator, bank mux
     - under the SRAM row, west and middle
   * - Audio and infoframe SRAMs, re-framer
     - middle of the south edge
   * - FRL packer and output stage
     - south-east, and the strip of about 27 um between the SRAM row and the east edge

The rate-buffer SRAMs are placed as four mirrored pairs, banks 0 to 7 in index order from west to east. In each pair
the first macro is ``MY`` and the second ``R0``, so both pin edges face a 10 um channel between them. A pair is
2 x 16.72 + 10 = 43.44 um wide, and four pairs 4 um apart make a row of 185.8 um. The gaps between pairs lie inside
the macro halos and hold no cells. That leaves 252.7 - 40 - 185.8 = 27 um at the east end for the packer.

The macro pins are on M4 along the pin edge. The read data takes the lower 37 um, the write data the middle, and the
address, enables and clock the top 6 um. The read data therefore leaves each channel at its south end, towards the
bank mux under the middle of the row. Each pair is muxed 2:1 inside its channel. Every SRAM input needs about 50 ps of
hold, so the channels keep room for hold buffers. Soft placement blockages reserve the channels for the pair muxes and
those buffers.

The two ``fakeram7_256x32`` form a mirrored pair (``MY`` then ``R0``) around their own pin channel, and the
``fakeram7_128x64`` stands beside them with its pins facing away from the pair. The group is about 46 um wide and
42 um tall, which leaves a band of 140.4 - 84 - 42 = 14.4 um between it and the SRAM row for the bank mux and the
video path. Most of the video path runs around the group, in the full-height space west and east of it.

Every macro sits flush with the core edge, because rows shorter than 14 um beside a macro get no tap. The halo around
each macro is at least 2 um. The floorplan scripts find macros, clock gates and pins by query (macros by master name,
ordered by the bank index in their instance path) and never by coordinates typed per instance.

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - Edge
     - Ports
     - Pins
   * - West
     - ``clk_link``, ``rst_link_n``, ``rx_data``, ``rx_control``, ``rx_valid``, ``cfg_rsp_data``, ``cfg_rsp_valid``,
       ``cfg_rsp_ready``
     - 73
   * - East
     - ``clk_core``, ``rst_core_n``, ``tx_chars``, ``tx_valid``, ``tx_ready``
     - 68
   * - South
     - ``scan_enable``, ``scan_mode``, then ``scan_in_link`` and ``scan_out_link`` west of the small SRAMs, and
       ``scan_in_core`` and ``scan_out_core`` east of them
     - 58
   * - North
     - none (the SRAM row)
     - 0

Each reset pin is on the same edge as the output that its synchronizer gates (``tx_valid`` or ``cfg_rsp_valid``), so
the synchronizer and the gate in front of that output can sit close to both pins.

M7 reservation
^^^^^^^^^^^^^^

The chip reserves a third of the M7 tracks over the whole block for its AUX, hot-plug and PHY sideband buses. M7 is
vertical with a 0.064 um pitch, so the floorplan places routing obstructions 1.024 um wide (16 tracks) at a 3.072 um
pitch (48 tracks), about 86 of them across the block. Signals route on M2 to M7 and keep two thirds of the M7 tracks.
The M7 power straps use only the tracks between the obstructions.

Data flow
^^^^^^^^^

Symbols enter on the west edge and are parsed in the west strip, where the crossing FIFO is written. The FIFO read side
sits just east of it, under the SRAM row. Pixel words go up the channels into the SRAM row, and their read data comes
back out of the channels' south ends into the bank mux. From there the video path runs east under the row into the
packer from the north-west. Audio samples and infoframes leave the FIFO read side towards the south-edge SRAMs, and
the re-framer's island parts join the packer from the west. The packer's output registers stand at the east edge.

Clocking
--------

Each clock has one root, at its pin: ``clk_link`` on the west edge and ``clk_core`` on the east edge. The two trees
are built and balanced separately and are never timed against each other. Most link-domain registers are in the west
strip. The link tree also has a branch to the re-framer, whose CTS unit counts ``clk_link`` cycles.

The coarse gates (see Clock gating) are the first cells of their trees, placed next to the root pin. Their enable
registers are not placed by the flow: each stays in its unit, on the ungated clock, where placement puts it. The
enable of the re-framer gate comes from ``u_audio`` under the middle of the south edge, about 150 to 180 um from the
gates at the ``clk_core`` pin in the middle of the east edge. The enable of ``u_gate_buffer`` comes from
``u_rate_buffer``, and that of ``u_gate_regen`` is an OR of two registers of ``u_timing_regen``, all under the SRAM
row. A root gate's clock arrives a full insertion delay before the clocks of the registers, so its enable path has
only the period less that delay. Placement times ideal clocks, so only timing after the tree sees these paths, and
sign-off timing in ``func`` at SS checks them. The budget sets the tree's insertion delay (see Clock tree).

Every SRAM has its own leaf gate inside its wrapper, enabled by the macro's ``ce_in`` (a rate-buffer bank by the
registered ``bank_open_q``, see Clock gating), because the fakeram Liberty charges clock energy on every edge whether
the macro is enabled or not. The macro clock pins are at the top of each
pin edge, so the leaf gates of the rate buffer are placed at the north end of the channels.

The SRAM clock pins hang on the register tree. Clock tree synthesis treats each macro clock pin, behind its leaf gate,
as an ordinary sink of its domain and balances it with the registers, so the SRAMs need no tree or latency of their
own. The read path then has 862 ps (the period less the setup uncertainty) for the macro's clock-to-output of 218 ps,
240 ps with its 10% derate, plus the bank mux and the stage-1 register, about 450 ps in all. The 50 ps hold at the
SRAM inputs is met with hold buffers in the channels and not by skewing the macro clocks.

The test enable of every gate, coarse, leaf or added by synthesis on a register enable, is ``scan_enable``, so every
gated clock runs while a chain shifts. ``scan_mode`` bypasses the reset synchronizers and does not touch the gates.

Clock tree
^^^^^^^^^^

Each clock pin drives one entry buffer (``BUFx12``) placed beside it. The entry buffer drives the domain's coarse
gates (``ICGx5``, held beside the pin while the tree is built) and a root buffer (``BUFx12``) for the ungated loads.
The tree builder then builds a tree of ``BUFx12`` on every net below the root buffer and below each coarse gate, and
never on the port net, so nothing above a coarse gate is padded and every section's trunk is gated. Leaves stay
``BUFx12`` until they can be sized with their final loads. Each gated section that comes out early is padded once,
right below its gate, by a chain of ``BUFx2`` (about 28 ps each at SS) that ends in a ``BUFx12``, so the padding runs
only while the gate is open. The branch-by-branch balancing then pads what is left. The SRAM leaf gates are tapped
for the register target. After the tree, each scan chain is reordered by clock leaf between its fixed first and last
flops, so most chain stages share their clock path down to one leaf.

A coarse gate is clocked 35 to 40 ps after the pin, so its enable path has the period less the insertion delay of
the register that launches the enable. In run ``tree-5`` (``clk_core`` mean 427 ps) the worst enables were those of
``u_gate_audio`` (+68.5 ps, 324 ps from the register's clock to the gate, ``ICGx5`` setup 69 ps) and
``u_gate_reframer`` (+75.1 ps). Every picosecond of insertion delay comes off these slacks, so the ``clk_core`` mean
is held at 430 ps or less at the tree stage, which leaves about 65 ps of enable slack for the route. The hold buffers
follow the skew and the clock OCV between the two flops of a stage. A scan stage has about 23 ps of hold slack above
the repair margin with no skew and no clock OCV, so the branch spread and the clock path below the split point
decide the buffer count.

.. list-table:: Clock tree targets at the tree stage, SS, placement estimates
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``clk_core``
     - ``clk_link``
   * - mean register insertion delay
     - at most 430 ps
     - at most 340 ps
   * - spread of branch means
     - at most 55 ps
     - at most 25 ps
   * - port registers from the register mean
     - within 29.5 ps (44.5 ps less 15 ps for the route)
     - within 46.7 ps (61.7 ps less 15 ps)
   * - SRAM clock pins
     - within 30 ps of the register target
     - none
   * - clock-pin slew
     - at most 58 ps at SS
     - at most 58 ps at SS
   * - hold buffers after the tree's repair, both domains
     - at most 3,000
     -

No delay chain is allowed above a coarse gate or on a port net, and the only chains on the ungated roots are the
balancing padding of their branches. Run ``tree-10`` meets the insertion, slew and hold-buffer targets (416.9 and
326.9 ps, 56.3 ps, 2,751 buffers) and misses the ``clk_core`` branch spread (74.5 ps) and the port registers (three
at +77 to +83 ps).

Note that the build does not have this tree yet. Its tree hook keeps release 1.1's shape, with the coarse gates moved
into their sections by the tree builder and delay chains of ``BUFx2`` above them, and reads a ``clk_core`` mean of
626.5 ps and 5,680 hold buffers at the tree stage (run ``full-9``). The shape above was built at the tree stage only,
and its route has not been run.

Power budget
------------

The requirements limit idle standard-cell power to 15% and 1080p60 standard-cell power to 40% of full load, each
measured at SS on the same database with the bench's power windows. A saving common to all workloads lowers full load
too, so the budget is solved against the full load that the planned changes leave, not against release 1.0's. Every
figure is standard-cell power in mW at SS after the clock tree (placement estimates for the wires), the stage at which
changes are judged; the routed databases of release 1.0 read 1.1% (full load), 1.2% (1080p60) and 1.7% (idle) above
the tree stage, and the budget keeps room for that shift.

Baseline: run ``power-budget-1`` on the tree-stage database of release 1.0's sources gives 9.54, 6.17 (64.6%) and
2.70 mW (28.3%). The lines below are units (first level of hierarchy, all their cells but the clock tree) and tree
sections (the tree cells below each coarse gate, or between a port and the coarse gates). Each line includes its
leakage.

.. list-table:: Budget by unit and tree section, mW at SS after the clock tree (baseline, then budget)
   :header-rows: 1
   :widths: 24 13 13 13 37

   * - Line
     - Full load
     - 1080p60
     - Idle
     - What the budget assumes
   * - ``clk_core`` ungated tree
     - 0.87, 0.22
     - 0.80, 0.22
     - 0.79, 0.20
     - no delay chains (0.32 today in every workload); smaller leaf buffers; the registers that now hang on it and
       mostly keep their value (configuration shadows, status hold, the pattern copy's step multiples, scheduler
       credits, fill level) given plain load enables, which synthesis gates with an enable formed in the same
       cycle. The pattern copy's range registers stay on this tree in every cycle, and its prediction loads only with
       the scheduler's projection load.
   * - ``clk_link`` ungated tree
     - 0.60, 0.15
     - 0.51, 0.15
     - 0.42, 0.15
     - the same for the link domain: register file, audio link counters and ingress capture behind gates
   * - video section tree
     - 1.03, 0.80
     - 0.88, 0.35
     - 0.02, 0.02
     - a gate for each function group (FIFO read side, rate-buffer write, rate-buffer read, regenerator counters)
       open only while its group has work
   * - audio section tree
     - 0.45, 0.30
     - 0.45, 0.10
     - 0.02, 0.02
     - both coarse gates (the unit gate with the measurement below it, and the re-framer gate) and the gates at the
       sample, island and measurement groups; 48 kHz audio leaves them closed in most cycles
   * - packer section tree
     - 0.50, 0.45
     - 0.31, 0.08
     - 0.01, 0.01
     - datapath and RS encoders run only in super-blocks that carry data. The pattern copy's range runs in every
       cycle on the ungated tree
   * - ingress section tree
     - 0.17, 0.17
     - 0.10, 0.09
     - 0.01, 0.01
     - unchanged
   * - ``u_frl_packer``
     - 2.40, 2.30
     - 1.55, 0.45
     - 0.80, 0.20
     - at 1080p60 the stream needs about 8% of the 48 Gbps link; the idle generator sends the other super-blocks
       (0.20 mW, a counter and fixed parity), and data super-blocks cost their share of full load
   * - ``u_audio``
     - 0.34, 0.15
     - 0.34, 0.10
     - 0.12, 0.08
     - the pending and measurement registers load only when their value changes
   * - ``u_timing_regen``
     - 0.32, 0.30
     - 0.34, 0.25
     - 0.05, 0.04
     - the pixel-rate accumulator runs in every cycle while a stream is active, the other counters only on events
   * - ``u_rate_buffer``
     - 0.85, 0.85
     - 0.20, 0.18
     - 0.08, 0.05
     - fill level and target registers load only on change
   * - ``u_ingress``
     - 0.74, 0.72
     - 0.25, 0.20
     - 0.09, 0.04
     - the capture register loads only while the link carries symbols for the unpacker
   * - ``u_cdc_fifo``
     - 0.64, 0.64
     - 0.17, 0.15
     - 0.11, 0.09
     - unchanged but for leakage
   * - ``u_regs`` and ``u_cfg_sync``
     - 0.14, 0.05
     - 0.12, 0.04
     - 0.12, 0.03
     - scratch and response data load only on a write or a read; the response data's gate, open in every cycle
       today, is a fault to find
   * - top-level repair and hold buffers, gate cells, reset synchronizers
     - 0.48, 0.45
     - 0.15, 0.13
     - 0.07, 0.06
     - unchanged
   * - **all standard cells**
     - **9.54, 7.55**
     - **6.17, 2.49**
     - **2.70, 1.00**
     -
   * - **ratio to full load**
     -
     - **64.6%, 33.0%**
     - **28.3%, 13.2%**
     -

With the routed database's shift (2% added to idle and 1080p60, full load taken as it is), the budget gives 13.5% and
33.6%: 1.5 and 6.4 points inside the limits. Idle is the tight line. Of its 1.00 mW, leakage is about 0.40 mW
(release 1.0: 0.49 mW at the tree stage, 90% of it LVT), so leakage must fall by a fifth, from a higher threshold
voltage where slack allows after the route and from the smaller tree, without giving away the ECO's setup margin.

Release 1.1 meets neither ratio. Its signed database reads 8.49, 5.05 (59.5%) and 1.82 mW (21.4%) (run ``full-8``),
so the budget is solved again from that database, broken down by the same lines in run ``power-breakdown-2``. Those
figures are routed (the sign-off extraction), so they need no allowance for the shift. The tree stage of the same
build (run ``gating-2``) read 1.3% (full load and 1080p60) and 2.5% (idle) lower, which takes about 0.2 points off
the idle ratio. The estimate applies release 1.2's four planned changes in turn ((a) to (d) in the table of changes
below), and the budget adds what the lines still need. Lines are rounded, totals are not.

.. list-table:: Release 1.2 budget by line, mW at SS on the routed database (signed release 1.1, estimate
   after changes (a) to (d), budget)
   :header-rows: 1
   :widths: 22 13 13 13 39

   * - Line
     - Full load
     - 1080p60
     - Idle
     - What the budget assumes
   * - ``clk_core`` ungated tree
     - 0.68, 0.43, 0.36
     - 0.62, 0.39, 0.32
     - 0.45, 0.27, 0.16
     - The FIFO read side's branch moves to a video group gate (b). No ``BUFx2`` delay chains, and leaves sized to
       their loads (c). The register groups on this tree that hold their value (configuration shadows and status
       hold, the pattern copy's multiples, the scheduler's projection and credits, the fill level and target bounds,
       ``tx_chars``) sit behind gates at the root, so that the tree stops above their closed gates (f).
   * - ``clk_link`` ungated tree
     - 0.50, 0.34, 0.27
     - 0.40, 0.27, 0.20
     - 0.32, 0.21, 0.13
     - (c), and (f) for the register file, the configuration holding register and the crossing FIFO's write side
   * - video section tree
     - 0.78, 0.44, 0.44
     - 0.63, 0.24, 0.24
     - 0.02, 0.01, 0.01
     - A gate per function group (FIFO read side with the regenerator's MSA, ``M`` and ``D`` registers, rate-buffer
       write, rate-buffer read, regenerator counters), each open only while its group has work (b), and (c).
   * - audio section tree
     - 0.11, 0.07, 0.07
     - 0.10, 0.06, 0.06
     - 0.02, 0.01, 0.01
     - The measurement's result registers behind a gate of their own, and sample and island gates in place of the
       re-framer gate (b), and (c).
   * - packer section tree
     - 0.50, 0.31, 0.31
     - 0.31, 0.06, 0.06
     - 0.01, 0.01, 0.01
     - Datapath and RS encoders gated in gap super blocks (a), and (c).
   * - ingress section tree
     - 0.16, 0.13, 0.13
     - 0.09, 0.07, 0.07
     - 0.00, 0.00, 0.00
     - (c)
   * - ``u_frl_packer``
     - 2.56, 2.28, 2.16
     - 1.64, 0.96, 0.56
     - 0.43, 0.38, 0.20
     - Data in as few super blocks as the stream needs, 27% at 1080p60 and 3.9 of 4.89 at full load (a), and
       leakage recovery (d). The pattern copy's prediction and the scheduler's projection are held in gap super
       blocks while the range runs (e). The idle line (the idle generator, the pattern copy's range and leakage) is
       0.20 mW, which also holds in the gap super blocks of the other workloads (g).
   * - ``u_audio``
     - 0.16, 0.13, 0.13
     - 0.15, 0.13, 0.13
     - 0.12, 0.09, 0.09
     - (d)
   * - ``u_timing_regen``
     - 0.24, 0.21, 0.21
     - 0.26, 0.23, 0.23
     - 0.05, 0.04, 0.04
     - (d). The pixel-rate accumulator and the counters run in every cycle of a stream.
   * - ``u_rate_buffer``
     - 0.80, 0.75, 0.75
     - 0.18, 0.16, 0.16
     - 0.05, 0.04, 0.04
     - (d)
   * - ``u_ingress``
     - 0.75, 0.72, 0.72
     - 0.25, 0.24, 0.24
     - 0.09, 0.08, 0.05
     - (d). The capture register loads only while the link carries symbols for the unpacker (h).
   * - ``u_cdc_fifo``
     - 0.66, 0.61, 0.61
     - 0.17, 0.14, 0.14
     - 0.11, 0.08, 0.08
     - (d)
   * - ``u_regs`` and ``u_cfg_sync``
     - 0.09, 0.08, 0.08
     - 0.07, 0.06, 0.04
     - 0.06, 0.06, 0.04
     - (d). The registers clocked in every cycle load only on a write, a read or their event (h).
   * - top-level repair and hold buffers, gate cells, reset synchronizers
     - 0.51, 0.49, 0.49
     - 0.19, 0.18, 0.18
     - 0.08, 0.07, 0.07
     - (d). Hold and repair buffers as today.
   * - **all standard cells**
     - **8.49, 6.96, 6.71**
     - **5.05, 3.18, 2.61**
     - **1.82, 1.34, 0.91**
     -
   * - **ratio to full load**
     -
     - **59.5%, 45.7%, 38.9%**
     - **21.4%, 19.2%, 13.6%**
     -

At their estimates the four changes leave 6.96, 3.18 and 1.34 mW, 45.7% and 19.2%, so both limits are still
missed, by 0.39 mW at 1080p60 and 0.29 mW idle. The packer line limits both ratios: 0.96 and 0.38 mW at its estimate
against 0.56 and 0.20 mW in the budget. At 1080p60 its pattern copy and scheduler (0.57 mW) run in every cycle of a
stream whichever super blocks carry data, and idle the pattern copy's range and the output stage cost 0.31 mW. Idle,
the two ungated trees come next (0.27 and 0.21 mW), since a gate at a leaf stops its registers but not the tree down
to it. The budget therefore takes four items beyond the planned changes: (e) the prediction and projection held in
gap super blocks (-0.08, -0.27, 0), (f) the holding register groups of the ungated trees behind gates at the root
(-0.14, -0.14, -0.19), (g) the packer's idle line at 0.20 mW (-0.04, -0.13, -0.18), and (h) the ingress capture
register and the every-cycle registers of ``u_regs`` and ``u_cfg_sync`` (0, -0.02, -0.05). (e) and (f) are
estimated as the changes are, (g) and (h) are targets with no design behind them yet. With them the budget gives
38.9% and 13.6% on the routed database (38.9% and 13.5% at the tree stage), 1.1 and 1.4 points inside the limits,
and idle stays the tight line. Every point of idle is about 0.07 mW.

Each change is written against the current budget before its RTL, with its estimate per line, and judged by the power
report on the tree-stage database. A change that saves only at full load makes both ratios worse and is not taken.

.. list-table:: Changes against the budget, mW at SS after the clock tree (full load, 1080p60, idle)
   :header-rows: 1
   :widths: 28 36 36

   * - Change
     - Estimate before its RTL
     - Measured
   * - registers that hold their value, re-framer gate split from the CTS measurement
     - no estimate was written before the RTL
     - 9.54, 6.17, 2.70 to 8.66, 5.32, 2.36 (run ``gating-1``)
   * - pattern copy's prediction held with no slot to decide
     - ``u_frl_packer`` idle -0.30 (the copy's prediction adders and the scheduler's slot logic, 0.28 and 0.11 mW
       idle in ``gating-1``), no change at full load or 1080p60
     - measured together with the re-framer gate's move, below: the packer's idle figure fell by 0.24 mW (run
       ``gating-2``; run ``gating-2a`` failed on the tree before power was read)
   * - tree builder's delay-chain buffers made BUFx2 (flow change)
     - no estimate was written before the change
     - 8.66, 5.32, 2.36 to 8.19, 4.85, 2.03 on the placement of ``gating-1`` (run ``tree-2``)
   * - re-framer gate moved to the clock root beside the audio unit gate
     - audio section tree at most +0.02 (a second trunk of about 180 um, about 50 fF at 0.63 V, if clocked in every
       cycle), less at full load and 1080p60, nothing idle, where the gate is closed; it removes the 65 to 100 ps by
       which the nested branch was late
     - with the held prediction and two tree fixes, 8.19, 4.85, 2.03 (``tree-2``) to 8.38, 4.99, 1.77 (run
       ``gating-2``, another placement); the re-framer's own section 0.030, 0.019, 0.013
   * - leakage recovered after the tree (flow option ``PCON_RECOVER_POWER``, 20 ps kept)
     - leakage, the budget's first idle line: release 1.0 held 0.49 mW at the tree stage, 90% of it LVT
     - 8.38, 4.99, 1.77 to 7.99, 4.74, 1.56, idle leakage 0.51 to 0.32 (run ``leak-1``); not in release 1.1's
       build
   * - (a) the packer carries the stream in as few super blocks as it needs, with the idle generator between data
       super blocks and the datapath and RS encoders gated in gap super blocks
     - ``u_frl_packer`` 2.57, 0.69 to 0.75, 0.44 routed (``full-8``: 2.577, 1.654, 0.434), and 2.52, 0.67 to 0.73,
       0.42 at the tree stage (``gating-2``: 2.524, 1.618, 0.415). Packer section tree 0.52, 0.08 to 0.10, 0.015
       routed (``full-8``: 0.516, 0.320, 0.015), and 0.07 to 0.08 at 1080p60 at the tree stage (``gating-1``:
       0.27). Data super blocks are 22 to 27% at 1080p60 and every super block at full load carries data, so full
       load does not move (design note ``packer-design-1``)
     - ``u_frl_packer`` 2.526, 1.626, 0.456 to 2.528, 0.703, 0.434 and packer section tree 0.441, 0.256, 0.015 to
       0.493, 0.082, 0.015 at the tree stage, against the main branch's RTL built the same way (run ``packer-1``).
       All standard cells 8.255, 4.866, 1.792 to 8.362, 3.727, 1.874 (58.9% to 44.6%, 21.7% to 22.4%): the rule's
       registers on the ungated ``clk_core`` tree add about 0.09 mW idle, which the estimate did not count
   * - (b) a clock gate per function group: video (FIFO read side, rate-buffer write, rate-buffer read, regenerator
       counters) and audio (sample, island and measurement groups), each open only while its group has work
     - video section tree -0.18, -0.30, 0, ``clk_core`` ungated tree -0.05 in every workload (the FIFO read side's
       branch), audio section tree -0.02, -0.02, 0, gate cells -0.012, -0.015, -0.001, routed (run
       ``power-breakdown-2``). Each tree cell is shared out over the clock sinks below it, and a sink's share runs at
       the open share of its group's gate today
     - not yet measured
   * - (c) a shallower clock tree (``clk_core`` at the tree stage: 621 to 808 ps, mean 674 ps), with no delay chains
       that the budget does not list and smaller leaf buffers, in both domains
     - ``clk_core`` ungated tree -0.20, -0.18, -0.13, ``clk_link`` ungated tree -0.15, -0.12, -0.09, section trees
       -0.33, -0.13, 0, register clock pins +0.02, +0.01, 0, routed (run ``power-breakdown-2``). Every ``BUFx2`` chain
       cell (6.8 on the mean ``clk_core`` register path) and dummy load goes, and a leaf keeps 0.38 of a ``BUFx12``'s
       internal power (93% of leaves at ``BUFx4``). No change of hold buffers is counted
     - with (d) and the scan chains ordered by clock leaf, against the main branch's release build at eight threads:
       clock-tree role 2.750, 1.858, 0.915 to 2.648, 1.772, 0.822, hold buffers 5,682 to 2,751, all standard cells
       7.965, 3.484, 1.653 to 7.799, 3.392, 1.548 (43.7% to 43.5%, 20.8% to 19.8%) at the tree stage (run
       ``tree-10``). Leaves stay ``BUFx12`` and the sections keep their padding, so the tree role falls by 0.10, 0.09
       and 0.09 mW only
   * - (d) the leakage recovery of run ``leak-1`` (``PCON_RECOVER_POWER``) taken into the build
     - -0.38, -0.24, -0.22 over all lines, of which ``u_frl_packer`` -0.12, -0.06, -0.05, routed (run
       ``power-breakdown-2``). Leakage falls to 0.59, 0.60 and 0.62 of its value and other power off the clock tree by
       3.8, 2.8 and 3.4%, as in ``leak-1`` at the tree stage
     - not yet measured

Power grid and IR
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Layer
     - Use
   * - M1, M2
     - rails of the standard-cell rows
   * - M4
     - power pins of all three SRAM types
   * - M5, M6
     - lower straps, with M5 straps over the SRAMs to reach their M4 pins
   * - M7
     - straps between the M7 obstructions only
   * - M8, M9
     - top grid, with M9 straps under every bump

The chip's VDD and VSS bumps are at a 50 um pitch for each rail, in alternating columns 25 um apart. From the die
origin, VDD is at (25 + 50i, 25 + 50j) um and VSS at (50 + 50i, 25 + 50j) um. Each bump feeds the M9 straps under its
16 um square pad, and no other feed point is used. For the planned outline that gives three rows of five bumps for
each rail. The bump list for the final die is printed by ``scripts/bumps.py`` and entered as the power sources of the
sign-off configuration.

The static drop must stay within 3% of the supply at 1.25 times full-load power. The drop is linear in the current,
so at full-load power the limit is 3% / 1.25 = 2.4%, which is 15.1 mV of the 0.63 V supply at SS. Sign-off measures
the drop on the full-load workload against 2.4%. ``pcon`` is one flat level, so the whole limit is its own.

The requirements give SRAM power for IR analysis as 2.5 mW per 256x128 and 0.8 mW per smaller macro when accessed
every cycle, and 0.05 mW when disabled. The fakeram Liberty charges 1.345 pJ on each rising and falling clock edge
(3.03 mW at 1.125 GHz) and 0.129 mW of leakage, which is above those figures for every macro. Because each SRAM clock
is gated by its own ``ce_in`` (a rate-buffer bank by ``bank_open_q``, which covers ``ce_in``), a macro sees clock
edges only in the cycles in which it is accessed, or for a bank also in a cycle in which an access could have come.
Sign-off power and IR therefore rest on the Liberty energy at the workload's own clocked-edge rate, which is at or
above the access rate and so conservative, and nothing is added to the macros through ``macro_mw``.

.. list-table:: SRAM power at full load, per macro (estimates)
   :header-rows: 1
   :widths: 22 38 20 20

   * - Macro
     - Accesses
     - Requirements' figures
     - Liberty
   * - ``fakeram_256x128``
     - 100 M/s (8.9% of cycles). 266.6 M words/s are written and each is read twice, over eight banks
     - 0.27 mW
     - 0.40 mW
   * - ``fakeram7_256x32``
     - 1.5 M/s, one write and one read per sample
     - 0.05 mW
     - 0.13 mW
   * - ``fakeram7_128x64``
     - a few per frame
     - 0.05 mW
     - 0.13 mW
   * - all eleven
     -
     - 2.29 mW
     - 3.58 mW

The requirements' figures in this table are taken in proportion to the access rate. Every figure that rests on the
fakeram views is an estimate, because those views are typical only.

Timing budgets
--------------

A port budget counts from the mean clock arrival at the registers. What is left for the path inside the block is the
period less the external delay and the setup uncertainty, and on-chip variation on that path comes out of the same
figure. Minimum input and output delays are 0 ps, so hold at every port is checked against a zero external delay.
Every port is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 26 30

   * - Ports
     - Clock
     - External delay
     - Left inside the block
     - Path inside the block
   * - ``rx_data``, ``rx_control``, ``rx_valid``
     - ``clk_link``
     - 500 ps in
     - 1,234.568 - 500 - 37 = 698 ps
     - pin to the entry registers at the west edge
   * - ``cfg_rsp_ready``
     - ``clk_link``
     - 500 ps in
     - 698 ps
     - pin to the response register's load enable and the queue's read pointer
   * - ``cfg_rsp_data``, ``cfg_rsp_valid``
     - ``clk_link``
     - 550 ps out
     - 1,234.568 - 550 - 37 = 648 ps
     - registers at the west edge to the pins
   * - ``tx_ready``
     - ``clk_core``
     - 450 ps in
     - 889 - 450 - 27 = 412 ps
     - pin to fewer than 150 loads in the output stage
   * - ``tx_chars``, ``tx_valid``
     - ``clk_core``
     - 400 ps out
     - 889 - 400 - 27 = 462 ps
     - registers at the east edge to the pins
   * - every port in ``shift``
     - both at 10 ns
     - 3.0 ns in or out
     - 10,000 - 3,000 - 37 = 6,963 ps (6,973 ps on ``clk_core``)
     - chain ends and test controls at the south edge

The registered ports need only a wire and perhaps a buffer between pin and register, so nearly all of their figure is
margin. ``cfg_rsp_valid`` and ``tx_valid`` also pass the AND with their domain's reset synchronizer output, which sits
beside the output register.

``tx_ready`` has the tightest budget. Its 412 ps must cover a buffer tree for fewer than 150 loads and one 2:1 select
in front of each register that it controls. For that reason ``tx_ready`` only selects between two precomputed
candidates for ``tx_chars`` and enables the position counter, the encoder state and the slip-buffer pointers. Those
registers are placed in the east strip, close to the pin.

``cfg_rsp_ready`` is the one input used before a register, because a registered ready would offer a response twice.
Its 698 ps cover the load enable of the 33 bits of the response register and the queue's read pointer, all in the
register file at the west edge.

Crossings
^^^^^^^^^

Every path from one clock to the other is bounded by ``set_max_delay -ignore_clock_latency`` at 889 ps with
``set_false_path -hold``, and the reset inputs are bounded the same way. 889 ps is the shorter of the two periods, so
the bits of a Gray pointer or a toggle reach their synchronizer within one cycle of either clock, and a pointer that
changes at most once a cycle is never sampled with two bits in flight. The write pointer changes at most once a link
cycle, so the bound leaves it 345 ps to spare. The read pointer can change in every core cycle, so for it the bound is
exactly one period, and the real wires between the two regions are far shorter. Data beside a pointer or a toggle (the FIFO storage and the configuration holding register) is used only
after the pointer or toggle has passed two synchronizer stages, at least 2 x 889 = 1,778 ps after it changed, so the
data has settled with at least one core period to spare.

Scan shift
^^^^^^^^^^

In ``shift`` both clocks run at 10 ns, and every port has 3.0 ns of input and output delay, which leaves 6,963 ps on
``clk_link`` and 6,973 ps on ``clk_core``. Setup is not at risk there. Hold between neighbouring chain flops is, so
the flow's own constraints leave ``scan_enable`` and ``scan_mode`` free, and hold repair covers the shift paths too.

Scan
----

Every flop except the four reset synchronizer flops is a scan flop (``SDFH``), and every chain stays within one clock
domain. The chains are stitched after global placement in placement order, each from ``scan_in_core[i]`` to
``scan_out_core[i]`` or from ``scan_in_link[i]`` to ``scan_out_link[i]``. In ``shift``, ``scan_enable`` and
``scan_mode`` are high and both clocks run at 100 MHz. ``scan_enable`` opens every clock gate, so chains may pass
through any gated branch of their domain.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Domain
     - Chains
     - Flops per chain (plan)
     - Flops covered (plan)
     - Limit per chain
   * - ``clk_core``
     - 20
     - at most 450
     - 9,000
     - 500
   * - ``clk_link``
     - 8
     - at most 450
     - 3,600
     - 500

The crossing FIFO storage alone is 16 x 122 = 1,952 link-domain flops, so the link domain needs eight chains. The
chain counts, and with them the widths of the scan ports, are fixed from the flop count of the first synthesis, at
the least count that keeps every chain at or below 450 flops. The 50 flops between plan and limit absorb the RTL
changes up to RTL freeze. The measured flop and chain counts are recorded in the run records.

The reset synchronizer flops (``DFFASRHQNx1``) have no scan twin and are left out. ``scan_mode`` bypasses them, so in
test the resets come straight from ``rst_core_n`` and ``rst_link_n``. The flops of the ``pcon_sync`` synchronizers
are in the chains, but no chain ends on a first stage (``meta_q``). Its output is the net on which metastability
resolves, and the wire to a ``scan_out`` pin would load it.

Verification
------------

The testbench (``tb/pcon_tb.sv``) drives the west edge with a DP symbol stream that carries the register packets,
models the PCS on the east edge, and checks what leaves both edges. It is written from this specification and the
interface page, not from the RTL. Its PCS model raises ``tx_ready`` from the pattern accumulator modulo 81 of the
selected rate, starting at a free value.

In every transfer of every run the bench checks, without the model:

* ``tx_valid`` high outside reset and low in reset, and no transfer taken from a domain in reset
* the super-block framing, the parity and gap characters of the mixed groups, and the RS parity of every complete
  character block
* the payload group kinds, gap groups of all zeros, and island parts in order with correct BCH parity
* line groups in sequence (line numbers, frame start on line 0, active below ``vheight``).

Against the model's expected results it checks the pixels of every active line in order, the audio sample packets and
infoframes exactly, ACR packets with N exact and CTS within 1 of the model, and the read responses exactly and in
order. The model gives expected content per category and in order, not which slot carries it.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Covers
   * - ``test=workload``
     - 4K120 8-bit RGB at the full HBR3 payload, eight-channel audio at 192 kHz, FRL 48 Gbps, about five active lines
       and then blanking until every payload byte has left. Prints the throughput figures and the power window
   * - ``test=video1080``
     - 1080p60 8-bit RGB, stereo audio at 48 kHz, same link rates. Prints the power window
   * - ``test=idle``
     - links trained and no stream (blanking with the no-video flag and fill), FRL 48 Gbps. Prints the power window
   * - ``test=config``
     - every register read and written, W1C and clear on write, ``cfg_rsp_ready`` toggling every cycle (each
       response exactly once) and held low (four kept, the fifth dropped), unmapped addresses, an unsupported FRL rate
   * - ``test=reset_link``
     - ``rst_link_n`` pulsed during active video and audio, a register packet starting in the first cycle after the
       reset, FRL rate and lane count kept by the core, video back at the next frame start
   * - ``test=reset_core``
     - ``rst_core_n`` pulsed in mid-traffic, ``tx_ready`` high in the first cycle after it, the stream restarting at
       character 0 of a super block, registers copied again, video back
   * - ``test=reset_idle``
     - both resets while idle, then a stream that must be exact from its first group
   * - ``test=stops``
     - stream stops and link resets at random characters, several times, with framing and parity intact throughout;
       stalls inside active lines and a stream slower than its MSA, each an underflow with ``STATUS.buffer_underflow``
       and a clean restart
   * - ``test=ready_slip``
     - single missing and extra ready cycles, and ``tx_ready`` held low for ten cycles from a ready slot at 48 Gbps,
       with no payload lost and every group sent once and in order
   * - ``test=low_rate``
     - 3 Gbit/s on three lanes with a small video mode, a rate change by register write, and a link reset at 6 Gbit/s
       on three lanes after which ``FRL_ACTIVE`` still reads 6 Gbit/s on three lanes while ``FRL_CONFIG`` is back at
       its reset value
   * - ``test=spread``
     - the link clock 0.5% slow, 1080p-class video and audio. The regenerated line period stays within the fill
       monitor's trim, no pixel is lost, and CTS follows the measured clock ratio
   * - ``test=errors``
     - header ECC errors, malformed packets, lanes that disagree, 10-bit video, an MSA with Nvid 524,288 and Mvid
       384,478 (which must be shown), unknown packet types, a stream faster than its MSA that overflows the crossing FIFO
       (``STATUS.fifo_overflow``, video back at a later frame start), with the counters and sticky bits

The full-load run prints ``FIGURE tx_chars_per_ready_cycle`` (characters accepted over cycles with ``tx_ready`` high,
from the first accepted group), which must be 4.0, and ``FIGURE payload_bytes_lost`` (video and audio payload bytes
driven into ``rx_*`` that never reached ``tx_chars``), which must be 0. Because that run keeps the HBR3 payload full,
a zero loss also shows that the block takes 32 bits in every link cycle. The three workload runs print
``FIGURE power_from_ns`` and ``FIGURE power_to_ns``, which bound their steady window for power. Every run also carries
the packer's assertion that each rate-buffer word reaches ``tx_chars`` within five cycles of its read while
``tx_ready`` follows the pattern.

The reference model (``model/pcon_model.py``, Python standard library only) comes before the RTL.
``model/gen_cases.py`` writes each run's stimulus and expected results into ``tests/cases/``, where they are committed
with it, and ``model/test_model.py`` checks the model's RS encoder, BCH parity, CTS, accumulator and pattern counts.
A run simulates a few lines, not a frame, and all twelve together stay under 40 seconds on the RTL. The bench never
overrides ``PIXELS_PER_CYCLE``.

The lockstep comparison (``make lockstep``) runs every case of the bench on the current RTL and on release 1.0's side
by side, outside CI. Ports whose behaviour the release did not change (``tx_valid``, the read responses, the scan
outputs) are compared in every cycle. ``tx_chars`` is compared in every cycle until either copy first has a stream
request, running video or an island to send, and at every start position after that. From then on payload moves
between super blocks and island parts go ahead of video, so the east port is compared by what this page and the
interface promise: line groups, video groups and island packets each in content and order, each line group's latency
from its own line start against release 1.0's within the case's line jitter, each island packet's wait from its offer
against 520 ready cycles, and, while the rate buffer holds 1,536 words or more, the video groups and island parts that
release 1.0 has sent beyond the current RTL's, counted together, at most 12. Island parts are counted with the video
groups there, because they now go ahead of the current line's video. ACR packets are left out of the order, because
an ACR result that waits may be replaced by the next one, and the bench checks each against the model. Lines and
islands within 1,100 ready cycles of a ``tx_ready`` hold longer than 16 cycles are not timed. A stop may cut the two
copies' frames at different groups, so line and video groups that only one copy sent before a stop are dropped from
the comparison once both pipelines have drained, and their count is printed. The comparison's self-test breaks a copy
of the RTL for each check in turn and must see that check fail.

Mutants run in CI from the first landing whose bench passes, and coverage from RTL freeze. A surviving mutant is
answered with a better test. Once the bench is locked at a release, new tests are probe cases: ``model/gen_probe_cases.py``
writes them with the model's expected results into ``tests/probes/``, the locked bench opens them through its case
folder (``+test=../probes/NAME``), and they run as an extra bench that counts for mutants and coverage but not at a
release. A probe that fails on the RTL stays in as a listed miss, run by ``make probe-misses`` outside CI. The sign-off command runs every bench run again on the synthesized and the final netlist,
from random starts and from all ones, which is how a gated register that misses its reset is found. The project's own
scripts add a scan shift simulation through every chain and a short four-state simulation in Icarus in which no
control output is unknown after reset.

Targets
^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Measured by
   * - Setup and hold in ``func`` and ``shift`` at SS and FF, with 5% OCV
     - sign-off timing
   * - SLVT at most 28% of cells
     - own script on the final netlist
   * - Static IR drop at most 3% at 1.25 times full-load power
     - sign-off IR on ``test=workload`` against 2.4%
   * - Idle standard-cell power at most 15% of full load
     - sign-off power on ``test=idle`` and ``test=workload``, ratio by own script
   * - 1080p60 standard-cell power at most 40% of full load
     - sign-off power on ``test=video1080`` and ``test=workload``, ratio by own script
   * - Scan chains of at most 500 flops
     - own scan shift simulation through every chain
   * - 32 bits per link cycle and four characters per ready cycle
     - the figures of ``test=workload``
   * - 52% utilization and a 1.8 to 1 outline
     - the floorplan check in CI, and a die-area goal from RTL freeze

