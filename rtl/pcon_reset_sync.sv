// Reset synchronizer

module pcon_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_qn;
  logic stage2_qn;

  // Clear stage 1 in reset, it loads 1 after release
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (stage1_qn)
  );

  // Preset stage 2 in reset, it clears one edge after stage 1
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  // Bypass the synchronizer in scan so the tester controls reset
  assign rst_sync_n = scan_mode ? rst_n : ~stage2_qn;

endmodule
