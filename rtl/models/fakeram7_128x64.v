// Behavioural model of fakeram7_128x64

module fakeram7_128x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [6:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:127];

  integer row;

  always @(posedge clk) begin
    if (ce_in) begin
      // Corrupt every word on an unknown write enable or address, as the kit's other models do
      if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
        for (row = 0; row < 128; row = row + 1)
          mem[row] <= 64'bx;
      end else if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      // Drive X when disabled so that a read of an idle macro is never used
      rd_out <= 64'bx;
    end
  end

endmodule
