// Audio sample SRAM

module pcon_sram_256x32 (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic macro_clk;

  // Clock the macro only when it is enabled, because its Liberty charges every edge
  pcon_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .scan_enable (scan_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
