// Ingress pixel assembly

module pcon_ingress_pixel (
  input  logic         clk,
  input  logic         reset,

  input  logic         line_start,
  input  logic         frame_start,
  input  logic         apply_msa,
  input  logic         msa_deep,
  input  logic [13:0]  msa_words,
  input  logic         line_data,
  input  logic [31:0]  data,
  input  logic         line_end,

  output logic         word_valid,
  output logic [119:0] word,
  output logic         word_first,
  output logic         malformed,

  output logic         pad_pending,
  output logic         pad_first,
  output logic [11:0]  pad_words,
  output logic         line_end_pending,
  input  logic         pad_take,
  input  logic         line_end_take,
  input  logic         pending_abort
);

  logic        video_ready_q;
  logic        deep_q;
  logic [13:0] line_words_q;
  logic        line_active_q;
  logic        first_q;
  logic        long_q;
  logic [3:0]  phase_q;
  logic [13:0] word_count_q;
  logic [11:0] pad_count_q;
  logic        pad_pending_q;
  logic        line_end_pending_q;

  // Take the geometry of each valid MSA
  always_ff @(posedge clk) begin
    if (reset) begin
      video_ready_q <= 1'b0;
    end else if (apply_msa) begin
      video_ready_q <= 1'b1;
    end
    if (apply_msa) begin
      deep_q       <= msa_deep;
      line_words_q <= msa_words;
    end
  end

  // Find the cycles that complete a word
  logic       load;
  logic       complete;
  logic [3:0] phase_next;

  assign load = line_data && line_active_q;

  always_comb begin
    if (deep_q) begin
      complete   = (phase_q == 4'd3) || (phase_q == 4'd7) || (phase_q == 4'd11) || (phase_q == 4'd14);
      phase_next = (phase_q == 4'd14) ? 4'd0 : phase_q + 4'd1;
    end else begin
      complete   = (phase_q == 4'd2);
      phase_next = (phase_q == 4'd2) ? 4'd0 : phase_q + 4'd1;
    end
  end

  // De-stripe the four lanes
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    pcon_ingress_lane u_lane (
      .clk        (clk),
      .load       (load),
      .data_byte  (data[8*lane+7:8*lane]),
      .deep_color (deep_q),
      .phase      (phase_q),
      .pixel      (word[30*lane+29:30*lane])
    );
  end

  // Keep the words that fit the line and discard the rest
  logic in_width;

  assign in_width   = word_count_q < line_words_q;
  assign word_valid = load && complete && in_width;
  assign word_first = first_q;
  assign pad_first  = first_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      line_active_q <= 1'b0;
      first_q       <= 1'b0;
      long_q        <= 1'b0;
      phase_q       <= 4'd0;
      word_count_q  <= 14'd0;
    end else if (line_start) begin
      line_active_q <= video_ready_q;
      first_q       <= frame_start;
      long_q        <= 1'b0;
      phase_q       <= 4'd0;
      word_count_q  <= 14'd0;
    end else if (line_end) begin
      line_active_q <= 1'b0;
    end else if (load) begin
      phase_q <= phase_next;
      if (complete && in_width) begin
        word_count_q <= word_count_q + 14'd1;
        first_q      <= 1'b0;
      end else if (complete) begin
        long_q <= 1'b1;
      end
    end else if (pad_take) begin
      first_q <= 1'b0;
    end
  end

  // Owe a short line's black words to the rate buffer with its line end. A frame's first word carries the frame start,
  // so a line 0 with no pixels sends that black word here first.
  logic short_line;

  assign short_line = line_end && line_active_q && in_width;

  always_ff @(posedge clk) begin
    if (reset || pending_abort) begin
      pad_pending_q      <= 1'b0;
      line_end_pending_q <= 1'b0;
    end else if (line_end && line_active_q) begin
      pad_pending_q      <= short_line && first_q;
      line_end_pending_q <= 1'b1;
      pad_count_q        <= 12'(first_q ? line_words_q - 14'd1 : line_words_q - word_count_q);
    end else if (pad_take) begin
      pad_pending_q <= 1'b0;
    end else if (line_end_take) begin
      line_end_pending_q <= 1'b0;
    end
  end

  assign pad_pending      = pad_pending_q;
  assign line_end_pending = line_end_pending_q;
  assign pad_words        = pad_count_q;

  // Count a line that is too long or too short once
  assign malformed = (load && complete && !in_width && !long_q) || short_line;

endmodule
