// Infoframe SRAM

module pcon_sram_128x64 (
  input  logic        clk,
  input  logic        scan_enable,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // Clock the macro only when it is enabled, because its Liberty charges every edge
  pcon_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (ce),
    .scan_enable (scan_enable),
    .gated_clk   (macro_clk)
  );

  fakeram7_128x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
