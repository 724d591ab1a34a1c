// Rate-buffer SRAM bank

module pcon_sram_256x128 (
  input  logic         clk,
  input  logic         scan_enable,
  input  logic         clock_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  // The macro's Liberty charges clock energy on every edge, so the macro is clocked only in cycles that may hold an
  // access. The gate takes the registered clock_enable, which covers ce a cycle ahead, because ce is late.
  pcon_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .scan_enable (scan_enable),
    .gated_clk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce)
  );

endmodule
