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

  // timing regenerator
  input  logic                           line_valid,
  input  logic                           line_frame_start,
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

  // rate buffer
  output logic                           rd_issue,
  output logic                           rd_slot,
  output logic                           rd_slot_ahead,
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
  logic        slip_empty;
  logic        group_sent;
  logic        from_arrival_q;

  logic        issue_valid;
  logic        issue_video;
  logic [63:0] issue_word;
  logic        stream_work;
  logic        projection_load;
  logic        pipeline_busy;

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
    .agree      (agree),
    .locked     (locked)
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
    .slip_empty       (slip_empty),
    .group_sent       (group_sent),
    .line_valid       (line_valid),
    .line_frame_start (line_frame_start),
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
    .island_valid     (island_valid),
    .island_part      (island_part),
    .island_take      (island_take),
    .issue_valid      (issue_valid),
    .issue_video      (issue_video),
    .issue_word       (issue_word),
    .stream_work      (stream_work),
    .projection_load  (projection_load)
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
    .stream_work     (stream_work),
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

  // Open the datapath clock in reset, for a datapath super block, and while groups are in flight
  always_ff @(posedge clk)
    gate_enable_q <= !rst_n || reset_q || datapath_q || datapath_next_q || pipeline_busy || !slip_empty;

  assign gate_enable = gate_enable_q;

  // Tell the regenerator that line groups will be carried. This needs the next super block to be a datapath one
  // as well, and the work that keeps it so, because the choice of the next super block freezes near its end.
  always_ff @(posedge clk) begin
    if (reset_q)
      packer_ready_q <= 1'b0;
    else
      packer_ready_q <= datapath_q && datapath_next_q && stream_work;
  end

  assign packer_ready = packer_ready_q;

  // Check the read-to-edge latency. Every read issued while the pattern copy has been locked and right for twelve
  // cycles must be on tx_chars, straight from the assembly stage, in the ready cycle six cycles later.
  logic [5:0] read_age_q;
  logic [3:0] agree_count_q;

  always_ff @(posedge clk) begin
    if (reset_q) begin
      read_age_q <= 6'd0;
      agree_count_q <= 4'd0;
    end else begin
      read_age_q <= {read_age_q[4:0], rd_issue};
      if (!agree || !locked)
        agree_count_q <= 4'd0;
      else if (agree_count_q != 4'hF)
        agree_count_q <= agree_count_q + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_q && read_age_q[5] && agree && locked && agree_count_q >= 4'd12 && tx_ready)
      assert (from_arrival_q && tx_chars[3:0] == KIND_VIDEO)
        else $error("rate-buffer read did not reach tx_chars five cycles after it was issued");
    if (!reset_q && read_valid_q && read_video_q)
      assert (rd_data_valid) else $error("rate buffer returned no data for a read");
    if (!reset_q && boundary_q && video_active)
      assert (datapath_q) else $error("video is running but the packer went back to its idle generator");
  end

endmodule
