// Video rate buffer

module pcon_rate_buffer #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic                             clk,
  input  logic                             clk_gated,
  input  logic                             rst_n,
  input  logic                             scan_enable,
  output logic                             gate_enable,

  input  logic                             rd_valid,
  input  logic [121:0]                     rd_entry,
  output logic                             rd_pop,

  output logic                             pkt_valid,
  output logic [7:0]                       pkt_type,
  output logic [7:0]                       pkt_hb1,
  output logic [3:0]                       pkt_index,
  output logic                             pkt_last,
  output logic [31:0]                      pkt_data,
  output logic                             event_valid,
  output logic [4:0]                       event_bits,

  input  logic [11:0]                      core_fill_target,
  output logic                             frame_buffered,
  input  logic                             frame_wanted,
  output logic [11:0]                      fill_level,
  output logic signed [5:0]                fill_trim,
  output logic                             fill_high,
  output logic [11:0]                      write_address,
  output logic [11:0]                      start_address,
  input  logic [11:0]                      due_address,
  input  logic                             trim_window,
  input  logic                             video_begin,
  input  logic                             video_flush,
  input  logic [116:0]                     desc_set,
  input  logic                             desc_hold,
  input  logic                             desc_dirty,
  input  logic                             desc_now,
  input  logic [11:0]                      desc_address,
  input  logic                             desc_request,
  input  logic                             desc_held,
  input  logic                             frame_applied,
  output logic                             desc_write_next,
  output logic                             desc_bypass,
  output logic                             desc_bypass_set,
  output logic                             desc_written,
  output logic                             desc_coming,
  output logic                             desc_valid,
  output logic                             desc_tag,
  output logic [116:0]                     desc_data,

  input  logic                             rd_issue,
  input  logic                             rd_slot,
  input  logic                             rd_slot_ahead,
  input  logic                             rd_skip,
  output logic                             rd_available,
  output logic [PIXELS_PER_CYCLE*30-1:0]   rd_pixels,
  output logic                             rd_half,
  output logic                             rd_data_valid
);

  localparam int Width = PIXELS_PER_CYCLE * 30;
  localparam bit SplitHalves = PIXELS_PER_CYCLE < 4;
  localparam int Banks = 8;

  logic reset_q;
  logic gate_enable_q;

  logic         wr_pending_q;
  logic         wr_first_q;
  logic         wr_desc_done_q;
  logic         skip_pending_q;
  logic         held_set_q;
  logic         alone_armed_q;
  logic         pad_active_q;
  logic [11:0]  pad_left_q;
  logic [119:0] wr_data_q;
  logic [11:0]  wr_addr_q;
  logic         playing_q;
  logic         held_q;
  logic [11:0]  frame_start_q;
  logic [12:0]  rd_ptr_q;
  logic         rd_available_q;

  logic [11:0]  fill_q;
  logic [11:0]  fill_words_q;
  logic [11:0]  desc_stored_q;
  logic [11:0]  desc_ahead_q;
  logic [12:0]  target_above_q;
  logic [12:0]  target_below_q;
  logic [13:0]  fill_over_q;
  logic [13:0]  fill_under_q;
  logic         frame_buffered_q;
  logic signed [5:0] fill_trim_q;
  logic         fill_high_q;

  logic              pkt_valid_q;
  logic [7:0]        pkt_type_q;
  logic [7:0]        pkt_hb1_q;
  logic [3:0]        pkt_index_q;
  logic              pkt_last_q;
  logic [31:0]       pkt_data_q;
  logic              event_valid_q;
  logic [4:0]        event_bits_q;

  logic              issue_q;
  logic              desc_armed_q;
  logic [2:0]        desc_armed_bank_q;
  logic              desc_issue_q;
  logic              desc_valid_q;
  logic              desc_tag_q;
  logic              half_q;
  logic [Banks-1:0]  select_low_q;
  logic [Banks-1:0]  select_high_q;
  logic [Width-1:0]  rd_pixels_q;
  logic              rd_half_q;
  logic              rd_data_valid_q;

  // Register the unit reset
  always_ff @(posedge clk) begin
    reset_q <= ~rst_n;
  end

  // Keep the gate open one cycle ahead of every change of a gated register: an entry waiting in the FIFO, a write
  // waiting for its bank, black words owed, playback, a begin or flush from the regenerator, a held frame start no
  // longer wanted, and the last data stages of a read.
  always_ff @(posedge clk) begin
    gate_enable_q <= ~rst_n | reset_q | rd_valid | wr_pending_q | pad_active_q | playing_q | video_begin | video_flush
                     | (held_q & ~frame_wanted) | issue_q | desc_issue_q | desc_valid_q | desc_now;
  end

  assign gate_enable = gate_enable_q;

  // Decode the entry at the FIFO head
  logic [1:0] head_tag;
  logic       head_pixel;
  logic       head_pad;

  assign head_tag   = rd_entry[121:120];
  assign head_pixel = ~head_tag[1];
  assign head_pad   = (head_tag == 2'd3) & (rd_entry[19:8] != 12'd0);

  // Place read and write in the banks
  logic [2:0] read_bank;
  logic [7:0] read_row;
  logic [2:0] write_bank;
  logic [7:0] write_row;
  logic       read_go;
  logic       read_possible;
  logic       buffer_full;
  logic       frame_first;
  logic       wr_alone;
  logic       wr_desc;
  logic       desc_go;
  logic       write_blocked;
  logic       write_go;

  assign read_bank  = rd_ptr_q[3:1];
  assign read_row   = rd_ptr_q[11:4];
  assign write_bank = wr_addr_q[2:0];
  assign write_row  = wr_addr_q[10:3];

  // Read only during playback. The packer issues only while rd_available is high, which is asserted below.
  assign read_go = rd_issue & playing_q;

  // Keep the write out of the read bank when a read issues. The read is formed again here from the packer's rd_slot
  // and registers, so that the write, the FIFO pop and the write address do not wait for the late rd_issue.
  assign read_possible = rd_slot & rd_available_q;

  // A word still being read counts as unread, so the writer never overtakes the reader. A frame start waits while
  // an MSA is in the stages, and its first pixel word follows the regenerator's pending set, written as a word of
  // its own, when an MSA has changed the set since the last one written. The set under the reader may be
  // overwritten once the regenerator holds it, because the reader steps over it, so that the sets cost no pixel
  // room.
  logic [11:0] written_distance;
  logic        set_passable;

  assign written_distance = wr_addr_q - rd_ptr_q[12:1];
  assign set_passable     = desc_held & (rd_ptr_q == {desc_address, 1'b0});
  assign buffer_full      = playing_q & (written_distance >= (set_passable ? 12'd2049 : 12'd2048));
  assign frame_first   = wr_pending_q & wr_first_q & ~wr_desc_done_q;
  assign wr_alone      = desc_now & alone_armed_q & ~wr_pending_q & ~pad_active_q;
  assign wr_desc       = (frame_first & desc_dirty) | wr_alone;
  assign write_blocked = (read_possible & (read_bank == write_bank)) | buffer_full
                         | (desc_go & (desc_address[2:0] == write_bank)) | (frame_first & desc_hold);
  assign write_go      = (wr_pending_q | wr_alone) & ~write_blocked;

  // Pop only out of reset, when the holding register is free at this edge, no black words are owed, no refused set
  // waits and the gate clocks it
  assign rd_pop = rd_valid & gate_enable_q & ~reset_q & ~(wr_pending_q & (write_blocked | wr_desc)) & ~pad_active_q
                  & ~desc_now;

  // Write a refused set a cycle after it is asked for, once its bank's clock is open
  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      alone_armed_q <= 1'b0;
    end else begin
      alone_armed_q <= desc_now;
    end
  end

  // Hold the pixel word until its bank is free
  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      wr_pending_q <= 1'b0;
    end else if (rd_pop) begin
      wr_pending_q <= head_pixel;
    end else if (write_go && !wr_desc) begin
      wr_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset_q || rd_pop) begin
      wr_desc_done_q <= 1'b0;
    end else if (write_go && wr_desc) begin
      wr_desc_done_q <= 1'b1;
    end
  end

  // Tell the regenerator a cycle ahead that a frame start may be written, so that its gate is open for the bypass
  assign desc_write_next = (rd_pop & head_pixel & head_tag[0]) | (frame_first & ~write_go);
  assign desc_written    = write_go & wr_desc;

  // Clear the write data at an event, for the black words that a line end may owe
  always_ff @(posedge clk_gated) begin
    if (rd_pop && head_tag != 2'd2) begin
      wr_data_q <= rd_entry[119:0] & {120{head_pixel}};
    end
    if (rd_pop && head_pixel) begin
      wr_first_q <= head_tag[0];
    end
  end

  // Write a short line's black words, from the write address up to the row end in one cycle. Stop short of the
  // read pointer's bank when a read may issue or when that bank holds the word at which the buffer is full.
  logic             pad_limited;
  logic             pad_go;
  logic [3:0]       pad_sum;
  logic [3:0]       pad_stop_left;
  logic [3:0]       pad_stop_read;
  logic [3:0]       pad_stop;
  logic [3:0]       pad_span;
  logic [Banks-1:0] pad_here;

  assign pad_limited   = read_possible | (playing_q & (wr_addr_q[11:3] == (rd_ptr_q[12:4] ^ 9'h100)));
  assign pad_sum       = {1'b0, write_bank} + {1'b0, pad_left_q[2:0]};
  assign pad_stop_left = ((pad_left_q[11:3] == 9'd0) && !pad_sum[3]) ? pad_sum : 4'd8;
  assign pad_stop_read = (pad_limited && read_bank >= write_bank) ? {1'b0, read_bank} : 4'd8;
  assign pad_stop      = (pad_stop_read < pad_stop_left) ? pad_stop_read : pad_stop_left;
  assign pad_span      = pad_stop - {1'b0, write_bank};
  assign pad_go        = pad_active_q & ~(pad_limited & (read_bank == write_bank)) & ~desc_go;

  for (genvar i = 0; i < Banks; i++) begin : gen_pad
    assign pad_here[i] = pad_go & (4'(i) >= {1'b0, write_bank}) & (4'(i) < pad_stop);
  end

  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      pad_active_q <= 1'b0;
    end else if (rd_pop && head_pad) begin
      pad_active_q <= 1'b1;
      pad_left_q   <= rd_entry[19:8];
    end else if (pad_go) begin
      pad_active_q <= (pad_left_q[11:4] != 8'd0) || (pad_left_q[3:0] != pad_span);
      pad_left_q   <= pad_left_q - 12'(pad_span);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      wr_addr_q <= '0;
    end else if (write_go) begin
      wr_addr_q <= wr_addr_q + 12'd1;
    end else if (pad_go) begin
      wr_addr_q <= wr_addr_q + 12'(pad_span);
    end
  end

  // Broadcast packet words and events
  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      pkt_valid_q   <= 1'b0;
      event_valid_q <= 1'b0;
    end else begin
      pkt_valid_q   <= rd_pop & (head_tag == 2'd2);
      event_valid_q <= rd_pop & (head_tag == 2'd3);
    end
  end

  always_ff @(posedge clk_gated) begin
    if (rd_pop && head_tag == 2'd2) begin
      pkt_data_q  <= rd_entry[31:0];
      pkt_type_q  <= rd_entry[39:32];
      pkt_hb1_q   <= rd_entry[47:40];
      pkt_index_q <= rd_entry[51:48];
      pkt_last_q  <= rd_entry[52];
    end
  end

  always_ff @(posedge clk_gated) begin
    if (rd_pop && head_tag == 2'd3) begin
      event_bits_q <= rd_entry[4:0];
    end
  end

  assign pkt_valid   = pkt_valid_q;
  assign pkt_type    = pkt_type_q;
  assign pkt_hb1     = pkt_hb1_q;
  assign pkt_index   = pkt_index_q;
  assign pkt_last    = pkt_last_q;
  assign pkt_data    = pkt_data_q;
  assign event_valid = event_valid_q;
  assign event_bits  = event_bits_q;

  // Track playback
  always_ff @(posedge clk_gated) begin
    if (reset_q || video_flush) begin
      playing_q <= 1'b0;
    end else if (video_begin) begin
      playing_q <= 1'b1;
    end
  end

  // Hold the first frame-start word written while waiting and wanted, until video begins, a flush or the regenerator
  // no longer wants it. It is dropped before the writer can wrap onto it, and the fill limit below keeps
  // frame_buffered low for 24 words before that.
  logic take_frame_start;
  logic forget_frame_start;

  assign take_frame_start   = write_go & frame_first & ~video_begin & frame_wanted
                              & (video_flush | (~held_q & ~playing_q));
  assign forget_frame_start = (write_go | pad_go) & held_q & (fill_q >= 12'd2032);

  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      held_q <= 1'b0;
    end else if (take_frame_start) begin
      held_q <= 1'b1;
    end else if (video_flush || video_begin || forget_frame_start || !frame_wanted) begin
      held_q <= 1'b0;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (take_frame_start) begin
      frame_start_q <= wr_addr_q;
      held_set_q    <= wr_desc;
    end
  end

  assign write_address = wr_addr_q;
  assign start_address = frame_start_q;

  // Pass the set to the regenerator as it is written, for a frame start taken while stopped or for the next frame
  // that the regenerator asks for
  assign desc_bypass     = take_frame_start
                           | (write_go & frame_first & playing_q & ~video_flush & desc_request
                              & (wr_addr_q == desc_address));
  assign desc_bypass_set = wr_desc;

  // Step the read pointer in half words, over the set at each frame start with the frame's first line group. A set
  // not yet written is stepped over once it is, and until then nothing is unread.
  logic skip_wanted;
  logic skip_go;

  assign skip_wanted = (rd_skip | skip_pending_q) & playing_q;
  assign skip_go     = skip_wanted & (rd_ptr_q != {wr_addr_q, 1'b0});

  always_ff @(posedge clk_gated) begin
    if (reset_q || video_begin || video_flush) begin
      skip_pending_q <= 1'b0;
    end else begin
      skip_pending_q <= skip_wanted & ~skip_go;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (video_begin) begin
      rd_ptr_q <= {frame_start_q, 1'b0};
    end else if (read_go) begin
      rd_ptr_q <= rd_ptr_q + 13'd1;
    end else if (skip_go) begin
      rd_ptr_q <= rd_ptr_q + 13'd2;
    end
  end

  // Register rd_available for the next cycle, because the packer's rd_issue depends on it within the cycle and
  // goes on to the bank pins. After a write at least one half word is unread, after a read the count drops by one.
  logic none_unread;
  logic one_unread;
  logic set_unread;
  logic available_next;

  assign none_unread = rd_ptr_q == {wr_addr_q, 1'b0};
  assign one_unread  = rd_ptr_q == {wr_addr_q, 1'b0} - 13'd1;
  assign set_unread  = rd_ptr_q == {wr_addr_q, 1'b0} - 13'd2;

  always_comb begin
    if (video_flush) begin
      available_next = 1'b0;
    end else if (video_begin) begin
      available_next = write_go | (wr_addr_q != frame_start_q);
    end else if (skip_go) begin
      available_next = write_go | pad_go | ~set_unread;
    end else if (skip_wanted) begin
      available_next = 1'b0;
    end else if (write_go || pad_go) begin
      available_next = playing_q;
    end else if (read_go) begin
      available_next = ~one_unread;
    end else begin
      available_next = playing_q & ~none_unread;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      rd_available_q <= 1'b0;
    end else begin
      rd_available_q <= available_next;
    end
  end

  assign rd_available = rd_available_q;

  // Read the next frame's first word for the regenerator once it is written, in a cycle that holds no read slot.
  // The bank's clock opens a cycle after the request, and stays open until the read.
  logic [11:0] desc_distance;
  logic        desc_want;

  assign desc_distance = desc_address - rd_ptr_q[12:1];
  assign desc_want     = desc_request & playing_q & ~video_begin & ~video_flush & (desc_distance < written_distance)
                         & ~desc_issue_q & ~desc_valid_q;
  assign desc_go       = desc_want & desc_armed_q & (desc_armed_bank_q == desc_address[2:0]) & ~rd_slot;

  always_ff @(posedge clk_gated) begin
    if (reset_q || video_flush) begin
      desc_armed_q <= 1'b0;
      desc_issue_q <= 1'b0;
      desc_valid_q <= 1'b0;
    end else begin
      desc_armed_q <= desc_want & ~desc_go;
      desc_issue_q <= desc_go;
      desc_valid_q <= desc_issue_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (desc_want) begin
      desc_armed_bank_q <= desc_address[2:0];
    end
  end

  assign desc_coming = desc_issue_q;
  assign desc_valid  = desc_valid_q;

  // Open each bank clock a cycle ahead of any access that can reach the bank
  // The bank gates take a registered enable, because rd_issue arrives too late in the cycle for a gate enable. The
  // next write is known exactly, and black words open every bank. A read can follow only in a read slot with a word
  // unread, from the bank under the read pointer, the bank after one half-word step, or the bank of the frame start
  // when video begins.
  logic             pending_next;
  logic [2:0]       write_bank_next;
  logic             read_may_follow;
  logic [2:0]       read_bank_step;
  logic [Banks-1:0] bank_open_q;

  assign pending_next    = rd_pop ? head_pixel : (wr_pending_q & ~(write_go & ~wr_desc));
  assign write_bank_next = write_bank + 3'(write_go);
  assign read_may_follow = rd_slot_ahead & ~video_flush & (video_begin | (playing_q & (write_go | ~none_unread)));
  assign read_bank_step  = read_bank + 3'(rd_ptr_q[0]);

  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      bank_open_q <= '0;
    end else begin
      for (int i = 0; i < Banks; i++) begin
        bank_open_q[i] <= ((pending_next | desc_now) & (write_bank_next == 3'(i))) | (rd_pop & head_pad) | pad_active_q |
                          (read_may_follow & (video_begin ? frame_start_q[2:0] == 3'(i)
                                                          : (read_bank == 3'(i) | read_bank_step == 3'(i)
                                                             | (skip_go & (read_bank + 3'd1 == 3'(i)))))) |
                          (desc_want & ~desc_go & (desc_address[2:0] == 3'(i)));
      end
    end
  end

  // Drive the banks
  logic [Banks-1:0] bank_ce;
  logic [Banks-1:0] bank_we;
  logic [7:0]       bank_addr [Banks];
  logic [127:0]     bank_rdata [Banks];

  logic [127:0] write_data;

  assign write_data = wr_desc ? {7'd0, 1'b1, 3'd0, desc_set} : {8'd0, wr_data_q};

  for (genvar i = 0; i < Banks; i++) begin : gen_bank
    logic read_here;
    logic desc_here;
    logic write_here;

    assign read_here    = read_go & (read_bank == 3'(i));
    assign desc_here    = desc_go & (desc_address[2:0] == 3'(i));
    assign write_here   = (write_go & (write_bank == 3'(i))) | pad_here[i];
    assign bank_ce[i]   = read_here | desc_here | write_here;
    assign bank_we[i]   = write_here;
    assign bank_addr[i] = desc_here ? desc_address[10:3] : read_here ? read_row : write_row;

    pcon_sram_256x128 u_bank (
      .clk          (clk_gated),
      .scan_enable  (scan_enable),
      .clock_enable (bank_open_q[i]),
      .ce           (bank_ce[i]),
      .we           (bank_we[i]),
      .addr         (bank_addr[i]),
      .wdata        (write_data),
      .rdata        (bank_rdata[i])
    );
  end

  // Register the one-hot bank select at the read edge
  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      issue_q <= 1'b0;
    end else begin
      issue_q <= read_go;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (read_go) begin
      half_q <= rd_ptr_q[0];
    end
    if (desc_go) begin
      for (int i = 0; i < Banks; i++) begin
        select_low_q[i]  <= desc_address[2:0] == 3'(i);
        select_high_q[i] <= 1'b0;
      end
    end else if (read_go) begin
      for (int i = 0; i < Banks; i++) begin
        select_low_q[i]  <= (read_bank == 3'(i)) & (~SplitHalves | ~rd_ptr_q[0]);
        select_high_q[i] <= (read_bank == 3'(i)) & SplitHalves & rd_ptr_q[0];
      end
    end
  end

  // Mux the banks, each mirrored pair first. Below four pixels a cycle each bank offers its two halves, so only
  // Width bits reach the pair mux. A disabled bank drives X, which its zero select masks.
  logic [Width-1:0] bank_pixels [Banks];
  logic [Width-1:0] pair_pixels [Banks/2];
  logic [Width-1:0] read_pixels;

  for (genvar i = 0; i < Banks; i++) begin : gen_bank_select
    logic [119:0]     word;
    logic [Width-1:0] low_part;
    logic [Width-1:0] high_part;

    assign word     = bank_rdata[i][119:0];
    assign low_part = word[Width-1:0];

    if (SplitHalves) begin : gen_high
      assign high_part = Width'(word[119:60]);
    end else begin : gen_no_high
      assign high_part = '0;
    end

    assign bank_pixels[i] = (low_part & {Width{select_low_q[i]}}) | (high_part & {Width{select_high_q[i]}});
  end

  for (genvar p = 0; p < Banks / 2; p++) begin : gen_pair
    assign pair_pixels[p] = bank_pixels[2*p] | bank_pixels[2*p+1];
  end

  assign read_pixels = pair_pixels[0] | pair_pixels[1] | pair_pixels[2] | pair_pixels[3];

  // Pick the set's tag from the spare bits, and below four pixels a cycle the set itself, which the pixel path
  // is too narrow to carry
  logic             read_tag;
  logic [116:0]     read_set;

  always_comb begin
    read_tag = 1'b0;
    read_set = '0;
    for (int i = 0; i < Banks; i++) begin
      read_tag = read_tag | (bank_rdata[i][120] & select_low_q[i]);
      if (Width < 117) begin
        read_set = read_set | (bank_rdata[i][116:0] & {117{select_low_q[i]}});
      end
    end
  end

  always_ff @(posedge clk_gated) begin
    if (desc_issue_q) begin
      desc_tag_q <= read_tag;
    end
  end

  assign desc_tag = desc_tag_q;

  if (Width >= 117) begin : gen_set_shared
    assign desc_data = rd_pixels_q[116:0];
  end else begin : gen_set_own
    logic [116:0] desc_data_q;

    always_ff @(posedge clk_gated) begin
      if (desc_issue_q) begin
        desc_data_q <= read_set;
      end
    end

    assign desc_data = desc_data_q;
  end

  // Register stage 1
  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      rd_data_valid_q <= 1'b0;
    end else begin
      rd_data_valid_q <= issue_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (issue_q || (desc_issue_q && Width >= 117)) begin
      rd_pixels_q <= read_pixels;
    end
    if (issue_q) begin
      rd_half_q <= half_q;
    end
  end

  assign rd_pixels     = rd_pixels_q;
  assign rd_half       = rd_half_q;
  assign rd_data_valid = rd_data_valid_q;

  // Count the sets held from the reader and from the due count to the writer
  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      desc_stored_q <= '0;
      desc_ahead_q  <= '0;
    end else if (take_frame_start) begin
      desc_stored_q <= 12'(wr_desc);
      desc_ahead_q  <= 12'(wr_desc);
    end else if (playing_q || held_q) begin
      desc_stored_q <= desc_stored_q + 12'(desc_written) - 12'(skip_go);
      desc_ahead_q  <= desc_ahead_q + 12'(desc_written) - 12'((video_begin & held_set_q) | frame_applied);
    end
  end

  // Measure the fill. While waiting it counts from the held frame start, during playback from the read pointer.
  // The space left counts every word, and the level leaves out the sets.
  logic [11:0] fill_base;
  logic [11:0] fill_count;

  assign fill_base  = playing_q ? rd_ptr_q[12:1] : frame_start_q;
  assign fill_count = wr_addr_q - fill_base;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fill_q       <= '0;
      fill_words_q <= '0;
    end else if (playing_q || held_q) begin
      fill_q       <= fill_count;
      fill_words_q <= fill_count - desc_stored_q;
    end else if (fill_q != '0 || fill_words_q != '0) begin
      fill_q       <= '0;
      fill_words_q <= '0;
    end
  end

  // Take a new target when it differs
  logic [12:0] target_above;

  assign target_above = {1'b0, core_fill_target} + 13'd1;

  always_ff @(posedge clk) begin
    if (reset_q || target_above != target_above_q) begin
      target_above_q <= target_above;
      target_below_q <= {1'b0, core_fill_target} - 13'd1;
    end
  end

  // Measure the fill against the target around each active line start
  // The trim counts the words written and not yet due, from the regenerator's due address and not from the read
  // pointer, because words that fell due in a tx_ready hold and are still unread say nothing of the stream's rate.
  logic [11:0] fill_ahead;

  assign fill_ahead = wr_addr_q - due_address - desc_ahead_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fill_over_q  <= '0;
      fill_under_q <= '0;
    end else if (playing_q && trim_window) begin
      fill_over_q  <= {2'b0, fill_ahead} - {1'b0, target_above_q};
      fill_under_q <= {target_below_q[12], target_below_q} - {2'b0, fill_ahead};
    end
  end

  // Ask for a trim of six steps on the fill's side once the fill leaves the 32-word dead band, one more for each
  // further 32 words or part of them, at most 16, and for none inside the band. The trim follows this level, so it
  // is wound back while the fill returns and enters the band with at most six steps, whatever it had reached.
  always_ff @(posedge clk) begin
    if (reset_q) begin
      frame_buffered_q <= 1'b0;
      fill_high_q      <= 1'b0;
    end else begin
      frame_buffered_q <= ~playing_q & held_q & ~video_begin & ~video_flush
                          & (fill_words_q >= core_fill_target) & (fill_q < 12'd2016);
      fill_high_q      <= (fill_q >= 12'd1536) | (core_fill_target >= 12'd1536);
    end
  end

  always_ff @(posedge clk) begin
    if (reset_q) begin
      fill_trim_q <= '0;
    end else if (trim_window) begin
      if (!fill_over_q[13] && fill_over_q[12:5] != '0) begin
        fill_trim_q <= (fill_over_q[12:5] >= 8'd11) ? 6'sd16 : $signed({2'd0, fill_over_q[8:5] + 4'd5});
      end else if (!fill_under_q[13] && fill_under_q[12:5] != '0) begin
        fill_trim_q <= (fill_under_q[12:5] >= 8'd11) ? -6'sd16 : -$signed({2'd0, fill_under_q[8:5] + 4'd5});
      end else begin
        fill_trim_q <= '0;
      end
    end
  end

  assign frame_buffered = frame_buffered_q;
  assign fill_level     = fill_words_q;
  assign fill_trim      = fill_trim_q;
  assign fill_high      = fill_high_q;

  // Check the packer and the regenerator
  always_ff @(posedge clk) begin
    if (!reset_q) begin
      assert (!rd_issue || rd_available)
        else $error("rate buffer read issued with no unread half word");
      assert (rd_available == (playing_q && rd_ptr_q != {wr_addr_q, 1'b0} && !skip_pending_q))
        else $error("rd_available differs from the pointers");
      assert (!video_begin || held_q)
        else $error("video begin without a held frame start");
      assert (!rd_issue || rd_slot)
        else $error("rate buffer read issued outside a read slot");
      assert (read_possible == rd_issue)
        else $error("rate buffer write held for a read that did not issue");
      assert (!(read_go && write_go && read_bank == write_bank))
        else $error("read and write in bank %0d at the same edge", read_bank);
      assert (!(read_go && pad_here[read_bank]))
        else $error("read and black word in bank %0d at the same edge", read_bank);
      assert (!(write_go && pad_go))
        else $error("pixel word and black words written at the same edge");
      assert (!(desc_go && read_go))
        else $error("set read and pixel read at the same edge");
      assert ((bank_ce & ~bank_open_q) == '0)
        else $error("bank access with its clock gate closed (ce %b, open %b)", bank_ce, bank_open_q);
    end
  end

endmodule
