// Link clock measurement for CTS

module pcon_audio_measure (
  input  logic        clk_link,
  input  logic        link_rst_n,
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        reset,
  input  logic        enable,
  input  logic        reframer_open,
  input  logic [4:0]  window,
  output logic [20:0] length,
  output logic [4:0]  length_window,
  output logic        length_valid,
  output logic        ending
);

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    MEASURE
  } state_t;

  // Count link cycles in the link domain
  logic        link_reset_q;
  logic [20:0] link_count_q;
  logic [20:0] link_gray_q;

  always_ff @(posedge clk_link) begin
    link_reset_q <= ~link_rst_n;
    if (link_reset_q) begin
      link_count_q <= '0;
      link_gray_q  <= '0;
    end else begin
      link_count_q <= link_count_q + 21'd1;
      link_gray_q  <= link_count_q ^ (link_count_q >> 1);
    end
  end

  // Cross the count as Gray code. The synchronizer and the converter are clocked only in the three cycles before
  // each sample, and their value at the sample is then the same as with a free clock.
  state_t      state_q;
  logic [19:0] remaining_q;
  logic        sample_enable;
  logic        sample_clk;
  logic [20:0] gray_sync;

  assign sample_enable = (state_q == SETTLE) || (state_q == MEASURE && remaining_q != '0 && remaining_q <= 20'd3);

  pcon_clock_gate u_gate_sample (
    .clk         (clk),
    .enable      (sample_enable),
    .scan_enable (scan_enable),
    .gated_clk   (sample_clk)
  );

  pcon_sync #(
    .WIDTH (21)
  ) u_sync_link_count (
    .clk (sample_clk),
    .d   (link_gray_q),
    .q   (gray_sync)
  );

  // Convert back to binary in five XOR levels
  logic [20:0] count_binary;
  logic [20:0] count_q;

  always_comb begin
    count_binary = gray_sync;
    for (int level = 0; level < 5; level++) begin
      count_binary = count_binary ^ (count_binary >> (1 << level));
    end
  end

  always_ff @(posedge sample_clk) begin
    count_q <= count_binary;
  end

  // Clamp the window to 2^10 .. 2^20 core cycles
  logic [4:0]  window_log;
  logic [19:0] window_last;

  always_comb begin
    if (window < 5'd10) begin
      window_log = 5'd10;
    end else if (window > 5'd20) begin
      window_log = 5'd20;
    end else begin
      window_log = window;
    end
    window_last = ~(20'hFFFFF << window_log);
  end

  // Sample the count at both ends of each window
  logic [1:0]  settle_q;
  logic [20:0] start_q;
  logic [4:0]  window_q;
  logic [20:0] length_q;
  logic [4:0]  length_window_q;
  logic        length_valid_q;

  // Clock the measurement while the re-framer gate is open, or while it was enabled, running or holding a result in
  // the cycle before. A new enable therefore starts the settle at the first edge that the re-framer gate or the
  // measurement itself passes, as in release 1.0, and not always at the edge in which the enable rises.
  logic busy;
  logic busy_q;
  logic measure_clk;

  assign busy = enable || (state_q != IDLE) || length_valid_q;

  always_ff @(posedge clk) begin
    busy_q <= busy;
  end

  pcon_clock_gate u_gate_measure (
    .clk         (clk),
    .enable      (reframer_open || busy_q),
    .scan_enable (scan_enable),
    .gated_clk   (measure_clk)
  );

  // Wait four edges after enabling, since the synchronizer and converter may hold values from before the gate closed
  always_ff @(posedge measure_clk) begin
    if (reset || !enable) begin
      state_q        <= IDLE;
      settle_q       <= '0;
      length_valid_q <= 1'b0;
    end else begin
      length_valid_q <= 1'b0;
      case (state_q)
        IDLE: begin
          state_q  <= SETTLE;
          settle_q <= '0;
        end
        SETTLE: begin
          settle_q <= settle_q + 2'd1;
          if (settle_q == 2'd3) begin
            state_q     <= MEASURE;
            start_q     <= count_q;
            remaining_q <= window_last;
            window_q    <= window_log;
          end
        end
        default: begin
          if (remaining_q == '0) begin
            length_q        <= count_q - start_q;
            length_window_q <= window_q;
            length_valid_q  <= 1'b1;
            start_q         <= count_q;
            remaining_q     <= window_last;
            window_q        <= window_log;
          end else begin
            remaining_q[3:0] <= remaining_q[3:0] - 4'd1;
            if (remaining_q[3:0] == 4'd0) begin
              remaining_q[19:4] <= remaining_q[19:4] - 16'd1;
            end
          end
        end
      endcase
    end
  end

  assign length        = length_q;
  assign length_window = length_window_q;
  assign length_valid  = length_valid_q;
  assign ending        = enable && !reset && state_q == MEASURE && remaining_q == '0;

endmodule
