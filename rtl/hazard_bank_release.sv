// Output register that drives the release port toward the merger.
module hazard_bank_release
  import release_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    release_load,
  input  logic                    release_valid,
  input  logic [RECORD_WIDTH-1:0] release_record,
  output logic                    rel_valid,
  output logic [RECORD_WIDTH-1:0] rel_data
);

  logic data_clock;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rel_valid <= 1'b0;
    end else begin
      rel_valid <= release_valid;
    end
  end

  // The data loads for every B2 record that may be released, so the late release decision
  // drives only the valid flop.
  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (release_load),
    .scan_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    rel_data <= release_record;
  end

endmodule
