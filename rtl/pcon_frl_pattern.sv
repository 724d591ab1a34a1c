// FRL ready pattern copy

module pcon_frl_pattern (
  input  logic       clk,
  input  logic       reset,
  input  logic       rate_update,
  input  logic [3:0] frl_rate,
  input  logic       four_lanes,
  input  logic       tx_ready_q,
  input  logic       predict,
  output logic [9:0] window_q,
  output logic       agree,
  output logic       locked,
  output logic       rate_pending
);

  // The PCS steps its accumulator by n = rate x lanes modulo 81. The pattern depends only on the accumulator divided
  // by gcd(n, 81), so the copy counts modulo 81 / gcd with step n / gcd, and one value is one phase.
  logic [6:0] modulus_q;
  logic [5:0] step_q;
  logic [6:0] floor_q;
  logic [12:0] pattern;
  logic       rate_change;

  logic [6:0] multiple_q [1:9];
  logic [6:0] multiple [10];
  logic [3:0] settle_q;
  logic [6:0] lower_q;
  logic [6:0] upper_q;
  logic [6:0] lower_next;
  logic [6:0] upper_next;
  logic [6:0] middle;
  logic [9:0] prediction;

  // Modulus and step for each rate and lane count
  function automatic logic [12:0] pattern_shape(input logic [3:0] rate, input logic four);
    case ({four, rate})
      {1'b0, 4'd3}: return {7'd9, 6'd1};
      {1'b0, 4'd6}: return {7'd9, 6'd2};
      {1'b0, 4'd8}: return {7'd27, 6'd8};
      {1'b0, 4'd10}: return {7'd27, 6'd10};
      {1'b0, 4'd12}: return {7'd9, 6'd4};
      {1'b1, 4'd3}: return {7'd27, 6'd4};
      {1'b1, 4'd6}: return {7'd27, 6'd8};
      {1'b1, 4'd8}: return {7'd81, 6'd32};
      {1'b1, 4'd10}: return {7'd81, 6'd40};
      default: return {7'd27, 6'd16};
    endcase
  endfunction

  // Take a new rate at reset and when the packer allows it
  assign pattern = pattern_shape(frl_rate, four_lanes);
  assign rate_change = rate_update && pattern != {modulus_q, step_q};

  // Flag a rate that waits for its boundary, for the packer's rule
  always_ff @(posedge clk) begin
    if (reset)
      rate_pending <= 1'b0;
    else
      rate_pending <= pattern != {modulus_q, step_q} && !rate_change;
  end

  always_ff @(posedge clk) begin
    if (reset || rate_change) begin
      modulus_q <= pattern[12:6];
      step_q <= pattern[5:0];
      floor_q <= pattern[12:6] - 7'(pattern[5:0]);
    end
  end

  // Count down while the multiples settle after a rate change, since the copy is not locked before
  always_ff @(posedge clk) begin
    if (reset || rate_change)
      settle_q <= 4'd9;
    else if (settle_q != 4'd0)
      settle_q <= settle_q - 4'd1;
  end

  // Build the multiples of the step one per cycle, so that no adders are chained
  always_comb begin
    multiple[0] = 7'd0;
    for (int index = 1; index < 10; index++)
      multiple[index] = multiple_q[index];
  end

  // Hold the table once it has settled, since it only changes with the rate
  always_ff @(posedge clk) begin
    if (reset || rate_change || settle_q != 4'd0) begin
      for (int index = 1; index < 10; index++) begin
        logic [7:0] sum;
        sum = {1'b0, multiple[index - 1]} + {2'b00, step_q};
        multiple_q[index] <= (sum >= {1'b0, modulus_q}) ? 7'(sum - {1'b0, modulus_q}) : sum[6:0];
      end
    end
  end

  // Keep the range of PCS phases that agree with every tx_ready seen. A ready cycle that no phase in the range
  // explains restarts the range from that cycle alone, so the copy follows a new phase within one period. The sums
  // are formed beside the comparisons, so that the update is a single select.
  always_comb begin
    if (tx_ready_q) begin
      if (upper_q < floor_q) begin
        lower_next = 7'd0;
        upper_next = 7'(step_q) - 7'd1;
      end else begin
        lower_next = (lower_q < floor_q) ? 7'd0 : lower_q - floor_q;
        upper_next = upper_q - floor_q;
      end
    end else begin
      if (lower_q >= floor_q) begin
        lower_next = 7'(step_q);
        upper_next = modulus_q - 7'd1;
      end else begin
        lower_next = lower_q + 7'(step_q);
        upper_next = (upper_q < floor_q) ? upper_q + 7'(step_q) : modulus_q - 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || rate_change) begin
      lower_q <= 7'd0;
      upper_q <= pattern[12:6] - 7'd1;
    end else begin
      lower_q <= lower_next;
      upper_q <= upper_next;
    end
  end

  // Predict from the middle of the range, so that a wrong prediction removes about half of it. Only slot decisions
  // read the prediction, so the adders see a zero middle and the register holds while no slot can open.
  assign middle = predict ? 7'(({1'b0, lower_q} + {1'b0, upper_q}) >> 1) : 7'd0;

  always_comb begin
    for (int index = 0; index < 10; index++) begin
      logic [7:0] sum;
      sum = {1'b0, middle} + {1'b0, multiple[index]};
      prediction[index] = (sum >= {1'b0, floor_q} && sum < {1'b0, modulus_q}) ||
                          sum >= {1'b0, floor_q} + {1'b0, modulus_q};
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      window_q <= '0;
    else if (predict)
      window_q <= prediction;
  end

  assign agree = tx_ready_q == window_q[1];
  assign locked = lower_q == upper_q && settle_q == 4'd0;

endmodule
