Kidwelly-PCON interface
=======================

``pcon`` takes one DisplayPort main-link stream on its west edge and sends an HDMI fixed-rate-link (FRL) character
stream on its east edge. This page gives everything that is seen at the ports: the signals, the symbol stream that
``pcon`` accepts, the register map, the character stream that it sends, and the outcome wherever two requests can meet
on one address or resource. Internal structure is in the specification (Kidwelly-PCON specification).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 8 18 6 6 10 52

   * - Edge
     - Port
     - Dir
     - Width
     - Clock
     - Function
   * - West
     - ``clk_link``
     - in
     - 1
     -
     - DP link clock, 810 MHz from the receive CDR
   * - West
     - ``rst_link_n``
     - in
     - 1
     - async
     - link-domain reset, active low, asserted asynchronously
   * - West
     - ``rx_data``
     - in
     - 32
     - ``clk_link``
     - one decoded 8b/10b symbol per lane, lane ``i`` in bits ``8i+7:8i``
   * - West
     - ``rx_control``
     - in
     - 4
     - ``clk_link``
     - K flag of each lane's symbol, lane ``i`` in bit ``i``
   * - West
     - ``rx_valid``
     - in
     - 1
     - ``clk_link``
     - lanes aligned and symbols present in this cycle
   * - West
     - ``cfg_rsp_data``
     - out
     - 32
     - ``clk_link``
     - register read response
   * - West
     - ``cfg_rsp_valid``
     - out
     - 1
     - ``clk_link``
     - a response is offered
   * - West
     - ``cfg_rsp_ready``
     - in
     - 1
     - ``clk_link``
     - the response is taken at the end of a cycle with both high
   * - East
     - ``clk_core``
     - in
     - 1
     -
     - core clock, 1.125 GHz, from the same PLL as the PCS character clock
   * - East
     - ``rst_core_n``
     - in
     - 1
     - async
     - core-domain reset, active low, asserted asynchronously
   * - East
     - ``tx_chars``
     - out
     - 64
     - ``clk_core``
     - four 16-bit FRL characters, character 0 in bits 15:0
   * - East
     - ``tx_valid``
     - out
     - 1
     - ``clk_core``
     - high in every cycle outside reset
   * - East
     - ``tx_ready``
     - in
     - 1
     - ``clk_core``
     - the PCS takes ``tx_chars`` at the end of a cycle with both high
   * - South
     - ``scan_enable``
     - in
     - 1
     -
     - scan shift enable; low in functional operation
   * - South
     - ``scan_mode``
     - in
     - 1
     -
     - test mode: bypasses the reset synchronizers; low in functional operation
   * - South
     - ``scan_in_core``, ``scan_out_core``
     - in, out
     - 20 each
     - ``clk_core``
     - core-domain scan chains
   * - South
     - ``scan_in_link``, ``scan_out_link``
     - in, out
     - 8 each
     - ``clk_link``
     - link-domain scan chains

Every input is sampled on the rising edge of its clock. Every output leaves a register; ``tx_valid`` and
``cfg_rsp_valid`` are also gated by their domain's reset. ``cfg_rsp_ready`` is the one input that is used before it is
registered (it steps the response queue in the same cycle).

Transfers on ``tx_*`` differ from an AXI stream in one point: ``tx_valid`` stays high and ``tx_chars`` may change in a
cycle in which ``tx_ready`` is low. The PCS must sample ``tx_chars`` only at the end of a cycle in which ``tx_ready`` is
high. A cycle with both high is one transfer of one group of four characters.

Resets
------

Each reset resets its own domain only, and flushes both sides of the crossings between the domains.

.. list-table::
   :header-rows: 1

   * - Event
     - What is seen
   * - ``rst_link_n`` low
     - ``cfg_rsp_valid`` falls at once (asynchronously); ``rx_*`` are ignored; every register returns to its reset
       value; queued responses are lost. The core domain stops video, empties the sample store, forgets the held
       infoframes and the last audio timestamp, finishes the island packet that it is sending, and then sends gap
       groups. A CTS computation in progress, and a CTS that waits to be sent, are dropped. The core keeps its
       copies of the FRL rate and lane count and of every other copied register until one of them is written again,
       and that write copies all five (see Collisions and order).
   * - ``rst_link_n`` rises
     - ``rx_*`` are captured from the third rising edge of ``clk_link`` after the rise. Symbols in the two cycles
       before are ignored and have no effect. The unpacker starts in blanking, so a packet may start in the first
       cycle that is captured, while pixel data waits for a BE.
   * - ``rst_core_n`` low
     - ``tx_valid`` falls at once (asynchronously); a ``tx_ready`` in reset transfers nothing. Video, audio and
       infoframe state, the rate buffer and the audio store are emptied. The link domain keeps its registers,
       counters and response queue, and the status copied from the core (``STATUS.stream_active``, ``FILL_LEVEL``,
       ``AUDIO_CTS``, ``FRL_ACTIVE``) keeps its last value until the next copy.
   * - ``rst_core_n`` rises
     - ``tx_valid`` rises at the third rising edge of ``clk_core`` after the rise. The first transfer carries
       characters 0 to 3 of a super block. The register values are copied to the core again before video or audio
       restarts, and this first copy takes effect at once, the FRL rate included; video restarts with the first frame
       that the stream begins after its next valid MSA.

Each reset must be held low for at least four cycles of its clock. ``scan_mode`` must be low in functional operation.

DP symbol stream
----------------

``pcon`` accepts a single-stream (SST) DisplayPort main link on four lanes after 8b/10b decoding and lane alignment. A
cycle with ``rx_valid`` low carries nothing and is skipped; the stream structure continues in the next valid cycle. In
every valid cycle all four lanes carry the same kind of symbol: either a data symbol on every lane, or the same control
symbol on every lane. A cycle whose lanes disagree is malformed.

.. list-table:: Control symbols (K codes)
   :header-rows: 1

   * - Symbol
     - Code
     - Byte
     - Meaning
   * - BS
     - K28.5
     - ``0xBC``
     - blanking start, ends an active line
   * - BE
     - K27.7
     - ``0xFB``
     - blanking end, starts the pixel data of an active line
   * - SS
     - K28.2
     - ``0x5C``
     - secondary-data start
   * - SE
     - K29.7
     - ``0xFD``
     - secondary-data end
   * - FS
     - K30.7
     - ``0xFE``
     - fill start, inside pixel data
   * - FE
     - K23.7
     - ``0xF7``
     - fill end
   * - SR
     - K28.0
     - ``0x1C``
     - scrambler reset, replaces BS every 512th time; treated as BS
   * - BF
     - K28.3
     - ``0x7C``
     - blanking fill; ignored

Any other K code, or a K symbol on only some lanes, is malformed. An SE outside a packet, and an FS or FE outside
pixel data, are ignored without a count.

Line structure
^^^^^^^^^^^^^^

The three valid cycles after a BS (or SR) carry VB-ID, Mvid[7:0] and Maud[7:0], the same byte on every lane. VB-ID
bit 0 is the vertical-blanking flag and bit 3 the no-video-stream flag; the other bits are ignored, as are the Mvid
and Maud bytes there. After those three cycles the link is in blanking. In blanking, SS ... SE packets may follow, and
BF and data symbols outside a packet are ignored.

BE starts the pixel data of an active line. The line is the first of a frame when the last BS before it had VB-ID bit 0
set. Pixel data runs until the next BS. Within it, the cycles from an FS up to and including the next FE carry stuffing
and are discarded. A BS with VB-ID bit 3 set stops video (see Stream stop).

Pixels
^^^^^^

Pixels are striped over the lanes: pixel ``4k + i`` of a line travels on lane ``i``. Each lane carries its pixels as
a bit stream, red, green, blue, most significant bit first, packed into its bytes most significant bit first. At 8 bits
per component a lane carries one component per cycle, so three data cycles carry four pixels. At 10 bits a lane
carries four pixels in 15 bytes, so 15 data cycles carry 16 pixels. A line must carry ``hwidth`` pixels (from the MSA);
``hwidth`` must be a multiple of four. Pixel data after ``hwidth`` pixels in a line is discarded; a line that ends
short is completed with black pixels, and either case counts as malformed. A long line counts once its extra data
completes a pixel on every lane. Fewer extra bytes are discarded without a count. The black pixels of a short line are
written while the entries after it wait in the crossing FIFO, so a line that ends short by more words than its
horizontal blanking and the FIFO cover can fill the FIFO. At 4K120 that is a line short by more than about 620 words
with 80 pixels of blanking, or by 950 words with 160 pixels and an 8-channel audio sample set in that blanking. The
next entry is then dropped, ``STATUS.fifo_overflow`` is set, and video stops until the next frame start, as for a full
crossing FIFO.

Secondary-data packets
^^^^^^^^^^^^^^^^^^^^^^

A packet is one cycle of SS, one header word, ``HB2`` payload words and one cycle of SE. A word is the four lane bytes
of one valid data cycle, lane 0 in bits 7:0. The header word carries ``HB0`` (lane 0) to ``HB3`` (lane 3).

.. list-table:: Header word
   :header-rows: 1

   * - Byte
     - Content
   * - ``HB0``
     - packet type
   * - ``HB1``
     - type-specific
   * - ``HB2``
     - payload length in words, 1 to 16
   * - ``HB3``
     - header ECC: BCH parity of ``HB0``, ``HB1``, ``HB2`` (see BCH parity)

A packet whose ``HB3`` does not match is dropped and counts as a header ECC error. A packet with a length outside 1 to
16, a control symbol before its last payload word, or anything but SE after it, is dropped and counts as malformed.
Packets of an unknown type with a good header and a length of 1 to 16 are skipped without a count. A malformed
cycle inside a packet drops the packet, which counts once as malformed.

.. list-table:: Packet types
   :header-rows: 1

   * - ``HB0``
     - Packet
     - ``HB1``
     - Length
     - Payload
   * - ``0x01``
     - main-stream attributes (MSA)
     - 0
     - 8
     - see MSA
   * - ``0x02``
     - audio sample set
     - channel count less one (1 or 7)
     - 2 or 8
     - one word a channel, channel 1 first: sample in bits 23:0, V 24, U 25, C 26, P 27, block start 28
   * - ``0x03``
     - audio timestamp
     - 0
     - 2
     - word 0: Maud in bits 23:0; word 1: Naud in bits 23:0
   * - ``0x04``
     - infoframe
     - infoframe type (for example ``0x82``), which must equal the infoframe's HB0 and keys the store
     - 8
     - 32 bytes, byte ``b`` in word ``b/4`` at bits ``8(b mod 4)+7:8(b mod 4)``: the HDMI infoframe's HB0 to HB2,
       then PB0 to PB27, then one zero byte
   * - ``0x80``
     - register write
     - 0
     - 2
     - word 0: register address in bits 15:0; word 1: data
   * - ``0x81``
     - register read
     - 0
     - 1
     - word 0: register address in bits 15:0

A packet with the right type but the wrong length or ``HB1`` is malformed.

.. list-table:: MSA payload
   :header-rows: 1

   * - Word
     - Bits 31:16
     - Bits 15:0
   * - 0
     - Mvid[23:16] in 23:16
     - Mvid[15:0]
   * - 1
     - Nvid[23:16] in 23:16
     - Nvid[15:0]
   * - 2
     - ``vtotal``
     - ``htotal``
   * - 3
     - ``vstart``
     - ``hstart``
   * - 4
     - ``vsync`` width, polarity in bit 31
     - ``hsync`` width, polarity in bit 15
   * - 5
     - ``vheight`` (active lines)
     - ``hwidth`` (active pixels)
   * - 6
     - MISC1 in 15:8 of the upper half is unused
     - MISC0 in bits 7:0; bits 7:5 give the component depth, ``001`` for 8 bits and ``010`` for 10 bits
   * - 7
     - 0
     - 0

An MSA takes effect at the regenerated frame start of the first frame sent after it (see Lines and video), even
where the rate buffer still holds frames sent before it. In a running stream that frame start follows the frame
before it at the old line period, not the stream's frame start. A new MSA with a longer line period therefore makes
the stream's new frame arrive later against its regenerated frame than the frame before did, and a read that then
finds the rate buffer empty is an underflow (see Collisions and order). Any number of changes can wait in the rate
buffer for their frames, because the first frame start after a change is stored there with the new values, in one
word of the buffer's 2,048.

An MSA with another component depth, an ``hwidth`` that is zero or not a multiple of four, ``hwidth`` above
``htotal``, ``vheight`` zero or above ``vtotal``, ``htotal`` or ``vtotal`` above 16,383, or Mvid or Nvid zero is
malformed, and video stays stopped until a valid MSA arrives. An invalid MSA while video runs stops it at the next
regenerated frame start.

Stream stop
^^^^^^^^^^^

Video stops when a BS carries VB-ID bit 3, when ``CONTROL.video_enable`` is cleared, or on a link reset. The core then
ends the current line as soon as the stop reaches it (after the crossing, and with up to five groups already in the
packer's pipeline, which are sent), empties the rate buffer and sends no further line or video groups. The line that
is cut therefore carries fewer than ``hwidth / 2`` video groups. Where the packer holds a line's video back for gap
super blocks (see FRL character stream), the cut line can lack the words held back as well, up to the words by which
the fill can exceed its level without held-back reads (``F`` less ``FILL_TARGET + E + (htotal - hwidth) / 4``, see PCS
ready pattern). While ``tx_ready`` keeps its pattern, the last line or video group is transferred within eight
``clk_core`` cycles of the edge at which the stop leaves the crossing FIFO or clears the core's copy of
``CONTROL.video_enable``. Video starts again with the first frame that begins after a valid MSA while
``CONTROL.video_enable`` is set, when the rate buffer holds ``FILL_TARGET`` words of it. After a link reset that MSA
must be one sent after the reset. A frame that began earlier is not sent.

Register map
------------

Registers are 32 bits wide and word addressed. Address bits 1:0 and bits 31:16 of the address word are ignored. They are written and read only in band,
by register packets in the DP stream, and live in the link domain. Reads of unmapped addresses return 0; writes to
them and to read-only registers are ignored. Bits outside the fields read 0 and are ignored on write, and range checks
look at the field alone. ``SCRATCH`` holds 32 bits.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 12 56

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - ``0x00``
     - ``ID``
     - RO
     - ``0x50434F4E``
     - block identifier
   * - ``0x04``
     - ``CONTROL``
     - RW
     - ``0x3``
     - bit 0 ``video_enable``; bit 1 ``audio_enable``: while it is low, sample sets are dropped without a count and
       no audio sample or clock regeneration packet is sent; infoframes are not affected
   * - ``0x08``
     - ``FRL_CONFIG``
     - RW
     - ``0x1C``
     - bits 3:0 ``rate``, the FRL rate per lane in Gbit/s (3, 6, 8, 10 or 12); bit 4 ``four_lanes`` (0: three
       lanes, 1: four). A write with another rate is ignored as a whole
   * - ``0x0C``
     - ``FILL_TARGET``
     - RW
     - ``0x400``
     - bits 11:0, rate-buffer fill in words at which video starts and which the fill monitor holds; a write outside
       16 to 1984 is ignored. It must exceed ``min(hwidth, htotal - hwidth) / 4 + B`` words plus the words by which the
       stream's pixel data can run behind an even spread over its active part, with
       ``B = 32 + 21 htotal / 4096 + (vtotal - vheight) htotal / 8192`` the fill monitor's band (55.4 words at
       1080p60)
   * - ``0x10``
     - ``STATUS``
     - RO, W1C
     - 0
     - bit 0 ``stream_active`` (RO, the core is sending video); bit 1 ``response_dropped``; bit 2 ``header_error``; bit 3 ``malformed``;
       bit 4 ``fifo_overflow``; bit 5 ``buffer_underflow``; bit 6 ``audio_overflow``; bit 7 ``line_overflow`` (see
       PCS ready pattern). Bits 1 to 7 are sticky and cleared by writing 1
   * - ``0x14``
     - ``HEADER_ERRORS``
     - RO, clear on write
     - 0
     - bits 15:0, header ECC errors, saturating
   * - ``0x18``
     - ``MALFORMED``
     - RO, clear on write
     - 0
     - bits 15:0, malformed packets, lines and cycles, saturating
   * - ``0x1C``
     - ``FILL_LEVEL``
     - RO
     - 0
     - bits 11:0, rate-buffer fill in pixel words, sampled in the core
   * - ``0x20``
     - ``AUDIO_N``
     - RW
     - ``0x1800``
     - bits 19:0, N of the audio clock regeneration packet (6144)
   * - ``0x24``
     - ``AUDIO_CTS``
     - RO
     - 0
     - bits 19:0, the last CTS sent. After a core reset it reads 0 once the status has been copied again, until the
       next CTS is sent
   * - ``0x28``
     - ``AUDIO_WINDOW``
     - RW
     - ``0x14``
     - bits 4:0, log2 of the CTS measurement window in ``clk_core`` cycles, 10 to 20; other values are ignored
   * - ``0x2C``
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - ``0x30``
     - ``FRL_ACTIVE``
     - RO
     - 0
     - bits 3:0 rate and bit 4 ``four_lanes`` as the core holds them, in the format of ``FRL_CONFIG``; copied back
       from the core with the other status (see Register access). After a link reset it reads 0 until the first
       copy arrives and then shows the values that the core kept. A core reset leaves it at its last
       value while the reset lasts, and afterwards it can show the core's reset values (``0x1C``) for a few cycles
       before the registers have been copied to the core again

Register access
^^^^^^^^^^^^^^^

A register packet acts in a fixed number of ``clk_link`` cycles after the cycle in which its SE is on ``rx_*``,
whatever ``rx_valid`` does in between. A write takes effect at the end of the fifth cycle, and a read samples the
register map in the fifth cycle, so it returns the value as it stands before that cycle's updates. A counter or
sticky bit that a symbol or SE sets changes at the end of the fifth cycle after the one in which that symbol is on
``rx_*``, and ``STATUS.fifo_overflow`` at the end of the sixth after the symbol whose entry is dropped. A write to a
register that the core copies reaches the core within four ``clk_core`` cycles after the end of the seventh
``clk_link`` cycle, and within eight ``clk_core`` cycles after the end of the ninth while an earlier copy is in
flight. A change in the core reaches ``STATUS.stream_active``, ``FILL_LEVEL``, ``AUDIO_CTS`` and ``FRL_ACTIVE`` within
eight ``clk_link`` and four ``clk_core`` cycles of the ``clk_core`` edge that makes it, and an underflow, audio
overflow or line overflow sets its ``STATUS`` bit within nine ``clk_link`` and four ``clk_core`` cycles. Packets act
in the order of their SEs, and a read that follows a write to the same address returns the new value. A write and a read
never reach the register map in the same cycle, because each packet is at least four valid cycles long.

Read responses
^^^^^^^^^^^^^^

Each read packet with a good header and a correct length and SE produces one response, in the order of the reads.
Responses wait in a queue of four, counting the one offered on ``cfg_rsp_data``. ``cfg_rsp_data`` carries a
response only in a cycle in which ``cfg_rsp_valid`` is high, and its value in any other cycle is undefined. With the queue empty, the response
is offered from the sixth cycle after the SE. A read that finds four responses waiting is dropped and sets
``STATUS.response_dropped``, and nothing is sent for it.

Collisions and order
--------------------

Each row gives what is seen when two requests meet on one register, queue, memory or reset in the same cycle, or
while one of them is in progress. Where a row says that the order is free, either outcome is correct and a
testbench must accept both.

.. list-table:: Register file
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - W1C write to ``STATUS`` in the cycle in which hardware sets the same bit
     - the set wins: the bit stays set. Bits that are not written with 1 keep their value, and bit 0 ignores the write.
   * - write to ``HEADER_ERRORS`` or ``MALFORMED`` (any data clears it) in a cycle in which the counter counts
     - the counter reads 1 afterwards, so no event is lost.
   * - counter at ``0xFFFF`` when another event arrives
     - the counter stays at ``0xFFFF`` until it is cleared.
   * - read of a counter, a sticky bit or a copied status register in the cycle in which it changes
     - the read returns the value before the change.
   * - read while the queue holds four responses, in a cycle in which ``cfg_rsp_ready`` takes one of them
     - the read is still dropped and ``STATUS.response_dropped`` is set. Space freed in the same cycle is not used.
   * - read while the queue holds fewer than four responses, in any cycle of ``cfg_rsp_ready``
     - the response joins the queue behind the others. No response is lost, repeated or reordered.
   * - ``cfg_rsp_ready`` high while ``cfg_rsp_valid`` is low
     - nothing is taken.
   * - write to ``FRL_CONFIG`` with an unsupported rate, ``FILL_TARGET`` outside 16 to 1984 or ``AUDIO_WINDOW``
       outside 10 to 20
     - the write is ignored as a whole and starts no copy to the core.

.. list-table:: Configuration and status crossing
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - write to ``CONTROL``, ``FRL_CONFIG``, ``FILL_TARGET``, ``AUDIO_N`` or ``AUDIO_WINDOW`` while a copy to the
       core is in flight
     - the copy in flight keeps the values that it was loaded with, and a second copy with all five registers follows
       once the first is acknowledged. The core never sees a part of a copy.
   * - several of those registers written close together
     - the core takes them in one copy or in several, in write order. Which writes share a copy is free.
   * - ``FRL_CONFIG`` written while a stream runs
     - the core takes the new rate and lane count at the next super-block boundary after the copy arrives, and
       relocks to ``tx_ready`` within one pattern period. The PCS must take the new rate at the super-block boundary
       at which the block does. Until it does, the block may send no payload, and the time counts as a hold (see PCS
       ready pattern). Groups sent before the lock are correct, but their read latency is not bounded. No group is
       lost while that hold stays within its bound.
   * - ``FILL_TARGET`` written while video runs
     - the fill monitor uses the new target from its next once-a-line comparison. Video that has not started yet
       starts at the new target.
   * - ``CONTROL.video_enable`` cleared while video runs
     - video stops as for a stream stop (see Stream stop). Setting it again starts video with the first frame that
       begins after the setting and after a valid MSA.
   * - the BE of a frame's first line within ten ``clk_link`` cycles of the SE of the write that sets
       ``CONTROL.video_enable``
     - the order is free. Video starts with that frame or with the next one.
   * - ``CONTROL.audio_enable`` cleared while audio runs
     - the sample store is emptied, sample sets are dropped without a count, and no further sample or clock
       regeneration packet is started. A data-island packet whose parts are already being sent is finished.
   * - ``AUDIO_WINDOW`` written during a CTS measurement
     - the window in progress keeps its length, and the new length applies from the next window.
   * - ``AUDIO_N`` written, or an audio timestamp received, while a CTS is being computed
     - the computation in progress uses the N, Maud and Naud that it started with, and its packet carries that N.
       The new values apply from the next measurement.
   * - a register written in band after a link reset
     - the copy carries all five registers from the link domain, so the core then also takes the link domain's reset
       values of the ones not written since the reset, the FRL rate and lane count included.

.. list-table:: Memories and queues in the core
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - read and write on one rate-buffer bank in one cycle
     - the read is done. The write waits one cycle in a holding register and the crossing FIFO stops popping until
       it is written. No pixel is lost and no read is delayed.
   * - sample store written and read in one cycle
     - the write is done and the read waits a cycle. No sample is lost.
   * - infoframe received while an infoframe is being fetched from the store for sending
     - the write is done first and the fetch starts again, so a packet never mixes an old and a new copy. If the
       packet's parts are already being sent, the old copy is sent in full and the new one at the next frame start.
   * - infoframe of a type that was not held received after a frame start
     - it is first sent after the next frame start.
   * - audio store full
     - new sample sets are dropped whole and ``STATUS.audio_overflow`` is set.
   * - crossing FIFO full
     - the entry is dropped and ``STATUS.fifo_overflow`` is set. Video stops until the next frame start.
   * - stream frame that arrives ahead of its regenerated frame start
     - the core holds 2,066 entries that the regenerated video has not read: 2,048 words in the rate buffer, one in
       its write holding register, 16 in the crossing FIFO and one in the FIFO's head register. A line-end, stop or
       packet entry takes one of them while it waits behind a full rate buffer, and so does the word that carries
       the new values of each further frame start after an MSA change held ahead of the regenerated video. A regenerated frame starts ``vtotal``
       lines after the one before it and not at the stream's frame start, and its words are read only in its active
       lines, so the part of a frame that arrives before then must fit in that room with what is still unread. The
       next entry is dropped as for a full crossing FIFO. A frame of one 2,065-word line sent whole in the vertical
       blanking of the regenerated frame before it fits with its line-end event, or with a stop whose VB-ID follows
       its BS in the next cycle, because that stop takes the place of the line-end event. With one word more the last
       entry is dropped. A stop after the held words, or the stop that follows a dropped entry, acts when it reaches
       the core, so the early frame starts and is cut, and video starts again at the frame start after it.
   * - rate buffer empty when a video word is due
     - a gap group is sent in its place, ``STATUS.buffer_underflow`` is set, and video stops until the next frame
       start.
   * - ``tx_ready`` off its pattern
     - see PCS ready pattern. The slip buffer holds at most the five groups in flight, because no read is issued
       while it holds a group, so it never overflows.

.. list-table:: Resets during transfers
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``rst_core_n`` falls in a cycle in which ``tx_ready`` is high
     - ``tx_valid`` falls with the reset, without waiting for a clock edge, so no transfer completes at the next edge.
   * - ``rst_link_n`` falls while a response is offered
     - ``cfg_rsp_valid`` falls with the reset, so the response is not taken. It is lost with the rest of the queue.
   * - ``rst_link_n`` falls during a packet or a line
     - the packet or line is lost. A register packet whose SE has not reached the register map has no effect.
   * - ``rst_core_n`` low while the DP stream runs
     - the link domain keeps parsing and answers register packets. Pixels and packets for the core are dropped at
       the crossing FIFO without a count (``STATUS.fifo_overflow`` stays clear). After the reset, video restarts at
       a frame start as after a stream stop.
   * - configuration copy in flight when ``rst_link_n`` falls
     - the copy is discarded, and the core keeps its previous values. The core never takes reset values from a link
       reset.
   * - configuration copy in flight when ``rst_core_n`` falls
     - the copy is lost with the reset. After the core reset ends, every register value is copied to the core again
       before video or audio restarts.
   * - status copy from the core in flight when ``rst_link_n`` falls
     - the copy is discarded, and ``STATUS.stream_active``, ``FILL_LEVEL``, ``AUDIO_CTS`` and ``FRL_ACTIVE`` are set
       to 0 until the next copy arrives.
   * - status copy from the core in flight when ``rst_core_n`` falls
     - the copy either arrives whole, with the values from before the reset, or is discarded. ``STATUS.stream_active``,
       ``FILL_LEVEL``, ``AUDIO_CTS`` and ``FRL_ACTIVE`` keep the values of the last copy taken until the first copy
       after the reset arrives.
   * - access in the first cycle after a reset ends
     - ignored: ``rx_*`` are captured from the third rising edge of ``clk_link`` after ``rst_link_n`` rises, and
       ``tx_valid`` rises at the third rising edge of ``clk_core`` after ``rst_core_n`` rises (see Resets).
   * - both resets low together, and released in either order
     - each domain leaves reset on its own clock. The order is free, and the block behaves as after a reset of each
       domain alone.

PCS ready pattern
-----------------

The PCS takes characters at the FRL rate. Its character clock and ``clk_core`` come from one PLL, so ``tx_ready``
follows a fixed pattern. With ``n`` the rate in Gbit/s times the lane count, the PCS runs an accumulator ``a`` modulo 81
and raises ``tx_ready`` in every cycle in which ``a + n >= 81``; each cycle ``a`` becomes ``(a + n) mod 81``. The
starting value is free.

.. list-table::
   :header-rows: 1

   * - Rate per lane
     - Three lanes: ready cycles
     - Four lanes: ready cycles
   * - 3 Gbit/s
     - 9 in 81 (1 in 9)
     - 12 in 81 (4 in 27)
   * - 6 Gbit/s
     - 18 in 81 (2 in 9)
     - 24 in 81 (8 in 27)
   * - 8 Gbit/s
     - 24 in 81 (8 in 27)
     - 32 in 81
   * - 10 Gbit/s
     - 30 in 81 (10 in 27)
     - 40 in 81
   * - 12 Gbit/s
     - 36 in 81 (4 in 9)
     - 48 in 81 (16 in 27)

``pcon`` locks a copy of this pattern to ``tx_ready`` and issues each rate-buffer read for a slot so that the data
reaches ``tx_chars`` five cycles after the read. While ``tx_ready`` follows the pattern, every rate-buffer word leaves
within five cycles of its read.

When ``tx_ready`` leaves the pattern, no video is lost while every hold stays within the bound below, and audio is
lost only where a hold fills the sample store. A missing ready cycle leaves the group that was due on ``tx_chars``
until the next ready cycle. An extra ready cycle takes the next group that is due, or a gap group if none is ready.
Groups that arrive while the PCS does not take them wait in a slip buffer of eight groups, and no new read is issued
while the slip buffer holds a group. The lock moves to the new phase within one pattern period once ``tx_ready``
follows a pattern again. ``tx_valid`` is high in every cycle outside reset, so every ready cycle transfers one group. A hold that begins in a
gap super block (see FRL character stream) delays the payload due after it by the rest of that super block as well,
at most 511 ready cycles once the hold has ended, and the next super block then carries data.

A hold is a run of consecutive cycles with ``tx_ready`` low, the pattern's own low cycles included. During a hold the
core keeps regenerating the stream's timing, so the video that falls due waits in the rate buffer, and up to two line
groups wait with it. When the hold ends, that video leaves ahead of island parts until the packer has caught up. A
hold of at most ``T`` cycles of ``clk_core`` loses no video::

    T = min(2 L x 64 / 65 - 128,  4 L (2048 - F) / htotal - G)
    L = 25 htotal Nvid / (18 Mvid)
    S = 511 (81 / n) htotal / (4 L)
    E = max(48,  32 + 21 htotal / 4096 + (vtotal - vheight) htotal / 8192)
    F = FILL_TARGET + E + (htotal - hwidth) / 4,  G = 0
          in a stream that holds no read back
    F = min(FILL_TARGET + E + htotal / 4,  max(FILL_TARGET + E + (htotal - hwidth) / 4,  1536 + S)),
    G = 511 x 81 / n
          otherwise

``L`` is the stream's line period in ``clk_core`` cycles, ``n`` the FRL rate as in the table above, and ``htotal``,
``hwidth``, ``vtotal``, ``vheight``, Mvid and Nvid are the values of the MSA. ``E`` is the fill monitor's band for a
stream within six trim steps (about 0.6%) of its MSA's rate. The first term is set by the line groups that the packer can hold,
the second by the room in the rate buffer above the fill at which a hold can start (``F`` words). Where gap super blocks
fall while a line's video is owed, video is read in bursts late in the line, so ``F`` can reach 1,536 words and the
words of one super block (``S``), and a hold that begins in a gap super block is followed by the rest of that super
block (``G`` cycles) before reads resume. A stream holds no read back when ``FILL_TARGET`` is 1,536 or more, when
``CONTROL.audio_enable`` is set with ``AUDIO_WINDOW`` below the least window (see FRL character stream), or when
``(htotal - hwidth + 960 j) / 4 <= (j + 1) S`` for every ``j`` from 1 to ``hwidth / 960`` rounded up, at most 6. At
4K120 (``htotal`` 4,000, ``vtotal`` 2,222) with the reset ``FILL_TARGET`` the second term is the smaller, at 3,802
cycles, and at 1080p60 with the reset target it is 13,790 cycles (12.3 us). Holds that follow each other before the packer has caught up count as one hold,
from the start of the first to the end of the last. Audio sample sets that arrive during a hold wait in the sample
store, and those that find it full are dropped (see Memories and queues in the core).

A longer hold cuts the video. If a third line group arrives while two wait, the waiting line groups and the video
owed are dropped, ``STATUS.line_overflow`` is set, and video stops as on a stream stop. If the rate buffer fills
first, the crossing FIFO drops an entry and ``STATUS.fifo_overflow`` is set, with the same stop. Either way the groups
already issued are still sent, so the frame ends at a group boundary no later than the cut and its last line may be
short. Video starts again at the next frame start once the rate buffer holds ``FILL_TARGET`` words. A hold somewhat
longer than ``T`` can also pass without a loss, depending on where the line starts fall.

FRL character stream
--------------------

The character stream is the sequence of characters transferred on ``tx_chars``: transfer ``g`` after a core reset
carries characters ``4g`` to ``4g+3``, character ``4g+k`` in bits ``16k+15:16k``. The stream is cut into super blocks of
2,044 characters (511 groups), starting with the first transfer. Each super block holds one start group and four
character blocks.

.. list-table:: Super block
   :header-rows: 1

   * - Characters
     - Content
   * - 0 to 3
     - start group: four start characters ``0x5555``
   * - 4 to 513
     - character block 0
   * - 514 to 1023
     - character block 1
   * - 1024 to 1533
     - character block 2
   * - 1534 to 2043
     - character block 3

A character block is 510 characters: 502 payload characters and then 8 parity characters. Blocks 1 and 3 start in the
middle of a group. The groups of a super block are therefore of five kinds (group index ``s`` within the super block).

.. list-table:: Groups of a super block
   :header-rows: 1

   * - ``s``
     - Characters 0 to 3 of the group
   * - 0
     - start
   * - 1 to 125, 129 to 253, 256 to 380, 384 to 508
     - four payload characters: one payload group
   * - 126, 381
     - two payload characters (gap), then two parity characters
   * - 127, 254, 255, 382, 509, 510
     - four parity characters
   * - 128, 383
     - two parity characters, then two payload characters (gap)

The two payload characters of a mixed group are always the gap character ``0x0000``.

Each super block is a data super block or a gap super block. A data super block is open to payload: every group
that is ready leaves in its first payload slot, and the other payload groups are gap groups. In a gap super block
every payload group is a gap group. It has the start group of every super block and zero parity, the parity of an
all-gap block. With no stream every super block is a gap super block. While a stream is active, data super blocks
alternate with runs of gap super blocks, so a run of gap super blocks does not mean that the stream has ended. At a
video start the gap super block under way can become a data super block at any position. Its groups before that
position are those of a gap super block, and ready groups leave in its payload slots from that position on.

While video runs, the super block in which a new FRL rate takes effect and the one after it are data super
blocks. Every super block of a stream is a data super block while the rate buffer holds 1,536 words or more and
while ``FILL_TARGET`` is 1,536 or more. Every super block, with or without video, is a data super block while
``CONTROL.audio_enable`` is set and ``AUDIO_WINDOW`` is below the least window for the FRL rate, so that no audio
clock regeneration packet is lost to a run of gap super blocks:

.. list-table:: Least ``AUDIO_WINDOW`` for gap super blocks while audio is enabled
   :header-rows: 1

   * - FRL rate (Gbit/s per lane times lanes)
     - Super block (``clk_core`` cycles)
     - Least ``AUDIO_WINDOW``
   * - 48
     - 862
     - 11
   * - 24, 30, 32, 36, 40
     - 1,034 to 1,725
     - 12
   * - 12, 18
     - 2,300 to 3,449
     - 13
   * - 9
     - 4,599
     - 14

Reed-Solomon parity
^^^^^^^^^^^^^^^^^^^

Each character block is four interleaved RS(255,251) codewords over GF(2^8) with field polynomial
``x^8 + x^4 + x^3 + x^2 + 1`` and generator ``x^4 + 15x^3 + 54x^2 + 120x + 64``. The block's bytes are numbered ``i``
from 0 to 1019: character ``c`` of the block gives byte ``2c`` (its bits 7:0) and byte ``2c+1`` (bits 15:8). Byte ``i``
belongs to codeword ``i mod 4`` at position ``i div 4``. Positions 0 to 250 are the 251 message bytes, first byte as the
highest-order coefficient, and positions 251 to 254 are the parity ``r3, r2, r1, r0`` of the systematic code, where
``r3 x^3 + r2 x^2 + r1 x + r0`` is the remainder of the message polynomial times ``x^4`` divided by the generator. In
shift-register form, with state ``s3..s0`` cleared at the block start, each message byte ``d`` gives
``f = d ^ s3``, ``s3 = s2 ^ 15f``, ``s2 = s1 ^ 54f``, ``s1 = s0 ^ 120f``, ``s0 = 64f``, and the parity is the final
``s3, s2, s1, s0``. A block of gap characters has zero parity.

Payload groups
^^^^^^^^^^^^^^

Each payload group is one 64-bit word ``G``, with ``G[15:0]`` the group's first character. ``G[3:0]`` gives its kind.

.. list-table::
   :header-rows: 1

   * - ``G[3:0]``
     - Group
     - Fields
   * - 0
     - gap
     - all 64 bits zero (four gap characters)
   * - 1
     - video
     - ``G[33:4]`` first pixel, ``G[63:34]`` second pixel; a pixel is red in bits 29:20, green 19:10, blue 9:0, and
       8-bit components are sent in the upper 8 bits of each field with the lower 2 bits zero
   * - 2
     - line
     - ``G[4]`` frame start; ``G[5]`` active line; ``G[21:8]`` line number in the frame, from 0; ``G[35:22]``
       ``hwidth``; other bits zero
   * - 3
     - island part
     - ``G[6:4]`` part index 0 to 5; ``G[63:16]`` bytes ``6j`` to ``6j+5`` of the 36-byte data-island packet, byte
       ``6j`` in ``G[23:16]``; other bits zero

Other kinds are not sent.

Lines and video
^^^^^^^^^^^^^^^

The core rebuilds the stream's timing: frames of ``vtotal`` lines, each ``htotal`` pixels long at the stream's pixel
rate. Line 0 of each frame is sent with the frame-start flag, lines 0 to ``vheight - 1`` are active, and the rest are
blanking lines. For every line the core sends one line group, and for an active line then ``hwidth / 2`` video groups
with the line's pixels in order, two pixels a group. Island parts and gap groups may sit between them, but the next
line group always follows the last video group of the line before. The interval between line groups is on average
one line period of the stream.

While ``tx_ready`` follows its pattern, each line group leaves in the first payload slot that follows both its line
start in the regenerated timing and the last video group of the line before, whether the super blocks before it
carried payload or not. The video groups of a line need not follow the pixel rate within the line: they may leave in
bursts in the data super blocks late in the line, and all of them have left before the next line group. ``FILL_LEVEL``
therefore rises within a line by up to the words of that line above ``FILL_TARGET``, and it is near the target again
at each line start. The fill monitor compares the words written and not yet due, which leaves out the video that a
``tx_ready`` hold keeps unread, and which equals ``FILL_LEVEL`` once every word due has been read.

Data islands
^^^^^^^^^^^^

A data-island packet is 36 bytes: header bytes HB0 to HB2, the header parity byte, and four subpackets of seven bytes
SB0 to SB6 each followed by its parity byte. Its six parts are sent in order, part 0 first, possibly with line, video or
gap groups between them; a packet's parts are never interleaved with another packet's. Island parts may go ahead of
video groups of the current line. A packet that is ready while a gap super block is being sent waits for the end of
that super block at most, and the super block after it carries data.

BCH parity. The header parity is the BCH(32,24) parity of HB0 to HB2, and each subpacket's the BCH(64,56) parity of
SB0 to SB6. Both use the generator ``1 + x^6 + x^7 + x^8``: with an 8-bit register ``e`` cleared, each data bit ``b``,
bytes in order and bit 0 of each byte first, gives ``e = (e >> 1) ^ (((e & 1) ^ b) ? 0x83 : 0)``, and the parity byte
is the final ``e``. The same code, over ``HB0`` to ``HB2`` of a DP packet, gives the DP header ECC ``HB3``.

.. list-table:: Packets sent
   :header-rows: 1

   * - HB0
     - Packet
     - When
     - Content
   * - ``0x01``
     - audio clock regeneration
     - after each CTS measurement window, while audio is enabled and a timestamp has arrived
     - HB1 = HB2 = 0; every subpacket SB0 = 0, SB1 to SB3 = CTS[19:16], CTS[15:8], CTS[7:0], SB4 to SB6 = N[19:16],
       N[15:8], N[7:0]
   * - ``0x02``
     - audio sample
     - one for every sample set received, in order
     - HB1 bit 4 is the layout (0: two channels, 1: eight) and bits 3:0 the subpackets present (``0001`` or
       ``1111``); HB2 bit 4 is the block-start flag of channel 1. Subpacket ``k`` carries channels ``2k+1`` and
       ``2k+2``: SB0 to SB2 the first sample, least significant byte first, SB3 to SB5 the second, SB6 the
       V, U, C, P bits of the first sample in bits 0 to 3 and of the second in bits 4 to 7. Absent subpackets are zero
   * - infoframe type
     - infoframe
     - once after each frame start, for every infoframe held, in ascending order of type mod 32. One infoframe is
       held for each value of type mod 32; a later one with the same low five bits replaces it. Where a frame is too
       short for the batch, the infoframe in flight is finished and the next frame start begins the batch again, so
       the infoframes not yet sent follow in that batch
     - HB0 to HB2 from the received infoframe, subpacket ``k`` SB0 to SB6 = PB``7k`` to PB``7k+6``

CTS. The audio clock reference is ``clk_core`` divided by 8, so ``128 fs = (f_core / 8) N / CTS``. The audio sample
rate follows from the stream as ``fs = (Maud / Naud) f_link / 512``. The core measures the link clock itself: it counts
``L``, the ``clk_link`` cycles in a window of ``W = 2^AUDIO_WINDOW`` ``clk_core`` cycles, and sends
``CTS = floor(N * Naud * W / (2 * Maud * L))``, using the Maud and Naud of the last timestamp. A CTS above
``2^20 - 1`` is sent as ``2^20 - 1``. A timestamp with Maud 0 gives ``2^20 - 1``, and one with Naud 0 and Maud
above 0 gives 0.

