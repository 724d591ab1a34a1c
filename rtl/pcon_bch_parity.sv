// BCH parity byte

module pcon_bch_parity #(
  parameter int BYTES = 7
) (
  input  logic [8*BYTES-1:0] data,
  output logic [7:0]         parity
);

  localparam int BITS = 8 * BYTES;

  // Run the serial code on one data bit to find which parity bits it reaches
  function automatic logic [BITS-1:0] parity_mask(input logic [2:0] parity_bit);
    logic [BITS-1:0] mask;
    logic [7:0]      state;
    for (int column = 0; column < BITS; column++) begin
      state = 8'h00;
      for (int position = 0; position < BITS; position++) begin
        state = (state >> 1) ^ (((state[0] ^ (position == column)) != 1'b0) ? 8'h83 : 8'h00);
      end
      mask[column] = state[parity_bit];
    end
    return mask;
  endfunction

  // Reduce each parity bit as one balanced XOR
  for (genvar i = 0; i < 8; i++) begin : gen_parity_bit
    localparam logic [BITS-1:0] MASK = parity_mask(3'(i));
    assign parity[i] = ^(data & MASK);
  end

endmodule
