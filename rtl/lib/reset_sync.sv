// Reset synchronizer: asserts at once, releases after two clock edges.
module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic stage1_n;
  logic stage2_n;
  logic stage1_qn;
  logic stage2_qn;

  // SYNCHRONIZER STAGES
  // The cells store the inverse (QN), so D is inverted to keep the stages active low.
  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (reset_n_in),
    .QN     (stage1_qn)
  );

  assign stage1_n = stage1_qn;

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (~stage1_n),
    .RESETN (1'b1),
    .SETN   (reset_n_in),
    .QN     (stage2_qn)
  );

  assign stage2_n = stage2_qn;

  // TEST BYPASS
  assign reset_n_out = test_mode ? reset_n_in : stage2_n;

endmodule
