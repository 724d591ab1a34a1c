// FRL packer

module pcon_frl_packer #(
  parameter int PIXELS_PER_CYCLE = 4
) (
  input  logic                           clk,
  input  logic                           clk_gated,
  input  logic                           rst_n,
  output logic                           gate_enable,

  // configuration shadows
  input  logic [3:0]                     core_frl_rate,
  input  logic                           core_frl_four_lanes,
  input  logic                           core_config_valid,
  input  logic                           core_audio_enable,
  input  logic [4:0]                     core_audio_window,

  // timing regenerator
  input  logic                           line_valid,
  input  logic                           line_frame_start,
  input  logic                           line_frame_set,
  input  logic                           line_active,
  input  logic [13:0]                    line_number,
  input  logic [13:0]                    line_hwidth,
  input  logic                           word_due,
  input  logic                           video_active,
  input  logic                           video_stop,
  output logic                           underflow,
  output logic                           line_overflow,
  input  logic                           video_request,
  output logic                           packer_ready,
  input  logic                           wrap,
  input  logic [11:0]                    line_wraps_left,
  input  logic [11:0]                    due_words_left,
  input  logic                           pixel_rate_steady,
  input  logic                           fill_high,

  // rate buffer
  output logic                           rd_issue,
  output logic                           rd_slot,
  output logic                           rd_slot_ahead,
  output logic                           rd_skip,
  input  logic                           rd_available,
  input  logic [PIXELS_PER_CYCLE*30-1:0] rd_pixels,
  input  logic                           rd_half,
  input  logic                           rd_data_valid,

  // data islands
  input  logic                           island_valid,
  input  logic [63:0]                    island_part,
  output logic                           island_take,

  // east edge
  output logic [63:0]                    tx_chars,
  output logic                           tx_valid,
  input  logic                           tx_ready
);

  localparam logic [3:0] KIND_VIDEO = 4'd1;
  localparam logic [8:0] CHOICE_POSITION = 9'd500;

  logic        reset_q;
  logic        config_valid_q;
  logic        tx_ready_q;
  logic        gate_enable_q;
  logic        packer_ready_q;

  logic [9:0]  window_q;
  logic        agree;
  logic        locked;
  logic [8:0]  position_q;
  logic        moved_q;
  logic        boundary_q;
  logic        datapath_q;
  logic        datapath_next_q;
  logic        datapath_join_q;
  logic        slip_empty;
  logic        group_sent;
  logic        from_arrival_q;

  logic        issue_valid;
  logic        issue_video;
  logic [63:0] issue_word;
  logic        stream_work;
  logic        projection_load;
  logic        projection_loaded;
  logic        pipeline_busy;
  logic        rate_pending;
  logic        line_waiting;
  logic [13:0] credits_owed;
  logic        credits_held;
  logic        credits_event;
  logic        data_due;

  logic        issue_valid_q;
  logic        issue_video_q;
  logic [63:0] issue_word_q;
  logic        read_valid_q;
  logic        read_video_q;
  logic [63:0] read_word_q;
  logic [59:0] pixel_pair;
  logic        select_valid_q;
  logic [63:0] select_word_q;
  logic        pack_valid_q;
  logic [63:0] pack_word_q;
  logic        assembly_valid_q;
  logic [63:0] assembly_word_q;

  // Register the reset and tx_ready
  always_ff @(posedge clk) begin
    reset_q <= !rst_n;
    tx_ready_q <= tx_ready;
  end

  // Follow the rate shadows at once until the first copy after a reset has arrived
  always_ff @(posedge clk) begin
    if (reset_q)
      config_valid_q <= 1'b0;
    else
      config_valid_q <= core_config_valid;
  end

  // Ready pattern
  pcon_frl_pattern u_pattern (
    .clk        (clk),
    .reset      (reset_q),
    .rate_update(boundary_q || !config_valid_q),
    .frl_rate   (core_frl_rate),
    .four_lanes (core_frl_four_lanes),
    .tx_ready_q (tx_ready_q),
    .predict    (projection_load),
    .window_q   (window_q),
    .agree       (agree),
    .locked      (locked),
    .rate_pending(rate_pending)
  );

  // Slot scheduling
  pcon_frl_scheduler u_scheduler (
    .clk              (clk),
    .reset            (reset_q),
    .position_q       (position_q),
    .window_q         (window_q),
    .moved_q          (moved_q),
    .datapath_q       (datapath_q),
    .datapath_next_q  (datapath_next_q),
    .datapath_join    (datapath_join_q),
    .slip_empty       (slip_empty),
    .group_sent       (group_sent),
    .line_valid       (line_valid),
    .line_frame_start (line_frame_start),
    .line_frame_set   (line_frame_set),
    .line_active      (line_active),
    .line_number      (line_number),
    .line_hwidth      (line_hwidth),
    .word_due         (word_due),
    .video_active     (video_active),
    .video_request    (video_request),
    .video_stop       (video_stop),
    .underflow        (underflow),
    .line_overflow    (line_overflow),
    .rd_available     (rd_available),
    .rd_issue         (rd_issue),
    .rd_slot          (rd_slot),
    .rd_slot_ahead    (rd_slot_ahead),
    .rd_skip          (rd_skip),
    .island_valid     (island_valid),
    .island_part      (island_part),
    .island_take      (island_take),
    .issue_valid      (issue_valid),
    .issue_video      (issue_video),
    .issue_word       (issue_word),
    .stream_work      (stream_work),
    .projection_load  (projection_load),
    .projection_loaded(projection_loaded),
    .line_waiting     (line_waiting),
    .credits_owed     (credits_owed),
    .credits_held     (credits_held),
    .credits_event    (credits_event)
  );

  // Stage 1: the rate buffer reads, the issued group waits beside it
  // Each stage loads its group only with a valid one, so that synthesis gates the group registers.
  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      issue_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_valid;
      read_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (issue_valid) begin
      issue_video_q <= issue_video;
      issue_word_q <= issue_word;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (issue_valid_q) begin
      read_video_q <= issue_video_q;
      read_word_q <= issue_word_q;
    end
  end

  // Stage 2: pick the two pixels of the half word and form the video group
  if (PIXELS_PER_CYCLE == 4) begin : gen_half_select
    assign pixel_pair = rd_half ? rd_pixels[119:60] : rd_pixels[59:0];
  end else begin : gen_half_given
    assign pixel_pair = rd_pixels[59:0];
  end

  always_ff @(posedge clk_gated) begin
    if (reset_q)
      select_valid_q <= 1'b0;
    else
      select_valid_q <= read_valid_q;
  end

  always_ff @(posedge clk_gated) begin
    if (read_valid_q)
      select_word_q <= read_video_q ? {pixel_pair, KIND_VIDEO} : read_word_q;
  end

  // Stages 3 and 4 carry the group from under the SRAM row to the output stage at the east edge
  always_ff @(posedge clk_gated) begin
    if (reset_q) begin
      pack_valid_q <= 1'b0;
      assembly_valid_q <= 1'b0;
    end else begin
      pack_valid_q <= select_valid_q;
      assembly_valid_q <= pack_valid_q;
    end
  end

  always_ff @(posedge clk_gated) begin
    if (select_valid_q)
      pack_word_q <= select_word_q;
  end

  always_ff @(posedge clk_gated) begin
    if (pack_valid_q)
      assembly_word_q <= pack_word_q;
  end

  assign pipeline_busy = issue_valid_q || read_valid_q || select_valid_q || pack_valid_q || assembly_valid_q;

  // Stage 5: output stage
  pcon_frl_output u_output (
    .clk             (clk),
    .clk_gated       (clk_gated),
    .rst_n           (rst_n),
    .reset           (reset_q),
    .tx_chars        (tx_chars),
    .tx_valid        (tx_valid),
    .tx_ready        (tx_ready),
    .arrival_valid   (assembly_valid_q),
    .arrival_word    (assembly_word_q),
    .data_due        (data_due),
    .datapath_join   (datapath_join_q),
    .pipeline_busy   (pipeline_busy),
    .position_q      (position_q),
    .moved_q         (moved_q),
    .boundary_q      (boundary_q),
    .datapath_q      (datapath_q),
    .datapath_next_q (datapath_next_q),
    .slip_empty      (slip_empty),
    .group_sent      (group_sent),
    .from_arrival_q  (from_arrival_q)
  );

  // Count the wraps of each super block, from the cycle after one boundary transfer to the cycle after the next
  logic [12:0] block_wraps_q;
  logic [12:0] wraps_high_q;
  logic [12:0] bound_first_q;
  logic        boundary_late_q;
  logic [13:0] wraps_high_sum;
  logic [13:0] bound_first_sum;

  always_ff @(posedge clk) begin
    if (reset_q)
      block_wraps_q <= 13'd0;
    else if (boundary_q)
      block_wraps_q <= 13'(wrap);
    else if (wrap && block_wraps_q != 13'h1FFF)
      block_wraps_q <= block_wraps_q + 13'd1;
  end

  // Bound the wraps of any of the next seven super blocks, then of the span from a choice point to the end of the
  // next super block
  assign wraps_high_sum = 14'(block_wraps_q) + 14'(block_wraps_q >> 9) + 14'd2;
  assign bound_first_sum = 14'(wraps_high_q) + 14'(wraps_high_q >> 5) + 14'd2;

  always_ff @(posedge clk) begin
    if (reset_q)
      boundary_late_q <= 1'b0;
    else
      boundary_late_q <= boundary_q;
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      wraps_high_q <= 13'd0;
    else if (boundary_q)
      wraps_high_q <= wraps_high_sum[13] ? 13'h1FFF : wraps_high_sum[12:0];
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      bound_first_q <= 13'd0;
    else if (boundary_late_q)
      bound_first_q <= (bound_first_sum >= 14'd4096) ? 13'd4096 : bound_first_sum[12:0];
  end

  // Count the super blocks that the owed video needs, 480 groups each, in three registered stages: the credits'
  // sum, the owed count with the words still to fall due, and the blocks. A word due adds two credits and takes one
  // word off the words to come, so the count falls with each read and rises only at the start of an active line,
  // whose waiting line group carries the super block meanwhile. A count that lags its events therefore only errs
  // towards a data super block.
  logic        credits_new_q;
  logic        credits_sum_new_q;
  logic        owed_new_q;
  logic        owed_load;
  logic [13:0] credits_owed_q;
  logic [14:0] owed_q;
  logic [2:0]  owed_blocks;
  logic [2:0]  owed_blocks_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      credits_new_q <= 1'b1;
      credits_sum_new_q <= 1'b1;
      owed_new_q <= 1'b1;
    end else begin
      credits_new_q <= credits_event;
      credits_sum_new_q <= credits_new_q;
      owed_new_q <= owed_load;
    end
  end

  assign owed_load = wrap || credits_sum_new_q;

  always_ff @(posedge clk) begin
    if (reset_q)
      credits_owed_q <= 14'd0;
    else if (credits_new_q)
      credits_owed_q <= credits_owed;
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      owed_q <= 15'd0;
    else if (owed_load)
      owed_q <= 15'(credits_owed_q) + {2'b00, due_words_left, 1'b0};
  end

  always_comb begin
    if (owed_q == 15'd0)
      owed_blocks = 3'd0;
    else if (owed_q <= 15'd480)
      owed_blocks = 3'd1;
    else if (owed_q <= 15'd960)
      owed_blocks = 3'd2;
    else if (owed_q <= 15'd1440)
      owed_blocks = 3'd3;
    else if (owed_q <= 15'd1920)
      owed_blocks = 3'd4;
    else if (owed_q <= 15'd2400)
      owed_blocks = 3'd5;
    else if (owed_q <= 15'd2880)
      owed_blocks = 3'd6;
    else
      owed_blocks = 3'd7;
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      owed_blocks_q <= 3'd0;
    else if (owed_new_q)
      owed_blocks_q <= owed_blocks;
  end

  // Compare the wraps left in the line with the bound for the owed blocks, a super block's wraps for each, added as
  // three shifted terms. The term is registered, so that the rule is an OR of registers.
  logic [15:0] deadline_bound;
  logic        deadline_q;

  assign deadline_bound = 16'(bound_first_q) + (owed_blocks_q[0] ? 16'(wraps_high_q) : 16'd0) +
                          (owed_blocks_q[1] ? 16'(wraps_high_q) << 1 : 16'd0) +
                          (owed_blocks_q[2] ? 16'(wraps_high_q) << 2 : 16'd0);

  always_ff @(posedge clk) begin
    if (reset_q)
      deadline_q <= 1'b0;
    else
      deadline_q <= owed_blocks_q == 3'd7 || {4'd0, line_wraps_left} <= deadline_bound;
  end

  // Trust the count of a super block only if the pixel rate and the pattern held through all of it
  logic measure_ok_q;
  logic lookahead_valid_q;
  logic measure_lost;

  assign measure_lost = !pixel_rate_steady || !locked || video_stop;

  always_ff @(posedge clk) begin
    if (reset_q || measure_lost)
      measure_ok_q <= 1'b0;
    else if (boundary_q)
      measure_ok_q <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_q || measure_lost)
      lookahead_valid_q <= 1'b0;
    else if (boundary_q)
      lookahead_valid_q <= measure_ok_q;
  end

  // Allow gap super blocks with audio only at or above the least ACR window for the rate
  logic [4:0] least_window;
  logic       gap_allowed_q;

  always_comb begin
    case ({core_frl_four_lanes, core_frl_rate})
      {1'b1, 4'd12}: least_window = 5'd11;
      {1'b0, 4'd6}, {1'b1, 4'd3}: least_window = 5'd13;
      {1'b0, 4'd3}: least_window = 5'd14;
      default: least_window = 5'd12;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset_q)
      gap_allowed_q <= 1'b1;
    else
      gap_allowed_q <= !core_audio_enable || core_audio_window >= least_window;
  end

  // Decide whether the next super block carries data
  logic video_due;

  assign video_due = video_active && (!lookahead_valid_q || fill_high || rate_pending || deadline_q);
  assign data_due = video_request || line_waiting || island_valid || !slip_empty ||
                    (credits_held && !video_active) || !gap_allowed_q || video_due;

  // Join a gap super block at once when the regenerator asks for the datapath, so that video starts at the fill
  // target and not at the next boundary
  always_ff @(posedge clk) begin
    if (reset_q)
      datapath_join_q <= 1'b0;
    else
      datapath_join_q <= video_request && !datapath_q && !datapath_join_q;
  end

  // Open the datapath clock in reset, for a data super block, and while groups are in flight. The flags' next
  // values are taken as well, so that the gate is open from a flag's own edge.
  always_ff @(posedge clk)
    gate_enable_q <= !rst_n || reset_q || datapath_q || datapath_next_q || datapath_join_q ||
                     (data_due && position_q >= 9'd499) || pipeline_busy || !slip_empty;

  assign gate_enable = gate_enable_q;

  // Tell the regenerator that line groups will be carried. This needs the next super block to carry data as well,
  // with the work that keeps it so.
  logic data_due_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      data_due_q <= 1'b0;
      packer_ready_q <= 1'b0;
    end else begin
      data_due_q <= data_due;
      packer_ready_q <= datapath_q && (datapath_next_q || data_due_q) && stream_work;
    end
  end

  assign packer_ready = packer_ready_q;

  // Check the read-to-edge latency. Every read issued while the pattern copy has been locked and right for twelve
  // cycles must be on tx_chars, straight from the assembly stage, in the ready cycle six cycles later. Only a
  // fresh prediction counts, so a prediction held in a gap run neither counts nor clears the agreement.
  logic [5:0] read_age_q;
  logic [3:0] agree_count_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_age_q <= 6'd0;
      agree_count_q <= 4'd0;
    end else begin
      read_age_q <= {read_age_q[4:0], rd_issue};
      if (!locked || (projection_loaded && !agree))
        agree_count_q <= 4'd0;
      else if (projection_loaded && agree_count_q != 4'hF)
        agree_count_q <= agree_count_q + 4'd1;
    end
  end

  // Note whether tx_ready has kept its pattern since the choice point of the current super block
  logic kept_since_choice_q;
  logic kept_block_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      kept_since_choice_q <= 1'b0;
      kept_block_q <= 1'b0;
    end else begin
      if (position_q == CHOICE_POSITION - 9'd1)
        kept_since_choice_q <= locked;
      else if (!locked)
        kept_since_choice_q <= 1'b0;
      if (boundary_q)
        kept_block_q <= kept_since_choice_q && locked;
      else if (!locked)
        kept_block_q <= 1'b0;
    end
  end

  // Tell a payload position from the others
  function automatic logic payload_position(input logic [8:0] position);
    return (position >= 9'd1 && position <= 9'd125) || (position >= 9'd129 && position <= 9'd253) ||
           (position >= 9'd256 && position <= 9'd380) || (position >= 9'd384 && position <= 9'd508);
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_q && read_age_q[5] && agree && locked && agree_count_q >= 4'd12 && tx_ready)
      assert (from_arrival_q && tx_chars[3:0] == KIND_VIDEO)
        else $error("rate-buffer read did not reach tx_chars five cycles after it was issued");
    if (!reset_q && read_valid_q && read_video_q)
      assert (rd_data_valid) else $error("rate buffer returned no data for a read");
    if (!reset_q && tx_ready && payload_position(position_q) && !datapath_q && kept_block_q && video_active)
      assert (!line_waiting) else $error("line group waits in a gap super block at position %0d", position_q);
    if (!reset_q && (datapath_q || datapath_next_q))
      assert (gate_enable_q) else $error("datapath gate closed while a super block's datapath flag is set");
  end

endmodule
