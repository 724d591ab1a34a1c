// Iterative CTS divider

module pcon_audio_cts (
  input  logic        clk,
  input  logic        reset,
  input  logic        cancel,
  input  logic        start,
  input  logic [19:0] audio_n,
  input  logic [23:0] maud,
  input  logic [23:0] naud,
  input  logic [20:0] length,
  input  logic [4:0]  window,
  input  logic        taken,
  output logic [19:0] cts,
  output logic [19:0] cts_n,
  output logic        ready,
  output logic        busy
);

  typedef enum logic [1:0] {
    IDLE,
    MULTIPLY,
    DIVIDE
  } state_t;

  state_t      state_q;
  logic [6:0]  steps_q;
  logic [19:0] n_q;
  logic [43:0] numerator_q;
  logic [44:0] denominator_q;
  logic [45:0] remainder_q;
  logic [19:0] quotient_q;
  logic        overflow_q;
  logic        ready_q;

  // Shift Naud and Maud out of the low end and add N and L into the upper part for each set bit
  logic [20:0] numerator_sum;
  logic [21:0] denominator_sum;

  assign numerator_sum   = {1'b0, numerator_q[43:24]} + (numerator_q[0] ? {1'b0, n_q} : 21'd0);
  assign denominator_sum = {1'b0, denominator_q[44:24]} + (denominator_q[0] ? {1'b0, length} : 22'd0);

  // Try to subtract the divisor 2 Maud L from the shifted remainder
  logic [46:0] trial;
  logic [47:0] difference;
  logic        quotient_bit;

  assign trial        = {remainder_q, numerator_q[43]};
  assign difference   = {1'b0, trial} - {2'b00, denominator_q, 1'b0};
  assign quotient_bit = !difference[47];

  // Check that a kept difference fits the remainder, since the remainder stays below a nonzero divisor. A zero
  // Maud or L sets every quotient bit, so CTS saturates.
  always_ff @(posedge clk) begin
    if (!reset && state_q == DIVIDE && denominator_q != '0) begin
      assert (!quotient_bit || !difference[46]);
    end
  end

  // Multiply both products, then divide one quotient bit a cycle. The length and window hold for a whole window, so
  // they are used without a copy. A new start drops an ACR that was never taken, since its quotient is reused.
  always_ff @(posedge clk) begin
    if (reset || cancel) begin
      state_q <= IDLE;
      ready_q <= 1'b0;
    end else begin
      if (taken) begin
        ready_q <= 1'b0;
      end
      case (state_q)
        IDLE: begin
          if (start) begin
            state_q       <= MULTIPLY;
            ready_q       <= 1'b0;
            steps_q       <= 7'd23;
            n_q           <= audio_n;
            numerator_q   <= {20'd0, naud};
            denominator_q <= {21'd0, maud};
          end
        end
        MULTIPLY: begin
          numerator_q   <= {numerator_sum, numerator_q[23:1]};
          denominator_q <= {denominator_sum, denominator_q[23:1]};
          steps_q       <= steps_q - 7'd1;
          if (steps_q == '0) begin
            state_q     <= DIVIDE;
            steps_q     <= 7'd43 + {2'b00, window};
            remainder_q <= '0;
            quotient_q  <= '0;
            overflow_q  <= 1'b0;
          end
        end
        default: begin
          numerator_q <= {numerator_q[42:0], 1'b0};
          remainder_q <= quotient_bit ? difference[45:0] : trial[45:0];
          quotient_q  <= {quotient_q[18:0], quotient_bit};
          overflow_q  <= overflow_q || quotient_q[19];
          steps_q     <= steps_q - 7'd1;
          if (steps_q == '0) begin
            state_q <= IDLE;
            ready_q <= 1'b1;
          end
        end
      endcase
    end
  end

  assign cts   = overflow_q ? 20'hFFFFF : quotient_q;
  assign cts_n = n_q;
  assign ready = ready_q;
  assign busy  = (state_q != IDLE) || ready_q;

endmodule
