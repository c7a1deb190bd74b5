// Registered copy of the synchronized core reset for one region of the top.
module release_unit_reset_copy (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic copy_n;

  // Every copy has the same input, and synthesis would merge them into one flop without keep.
  (* keep *)
  always_ff @(posedge clk) begin
    copy_n <= reset_n_in;
  end

  // ASSERTION AND TEST BYPASS
  // The reset asserts at once through reset_n_in and is released by the copy one cycle
  // later. In test mode the copy is bypassed, so that rst_n reaches the region directly
  // and the copy's scan contents never reset it.
  assign reset_n_out = reset_n_in & (copy_n | test_mode);

  // CHECKS
  // A release of reset_n_in reaches reset_n_out one cycle later, never in the cycle of
  // its edge, which is the ground of the two-cycle path in the top's constraints.
  assert property (@(posedge clk) disable iff (test_mode) !(reset_n_in && !$past(reset_n_in)) || !reset_n_out);

endmodule
