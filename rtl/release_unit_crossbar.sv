// Crossbar register and credit counters of the four bank inputs.
module release_unit_crossbar
  import release_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         pair_full,
  input  logic [1:0]   pair_valid,
  input  logic [127:0] pair_record0,
  input  logic [127:0] pair_record1,
  output logic         pair_advance,

  output logic [3:0]   bank_valid0,
  output logic [3:0]   bank_valid1,
  output logic [127:0] bank_record0,
  output logic [127:0] bank_record1,
  input  logic [3:0]   bank_credit,

  output logic         banks_cleared           // every bank has returned its first credits
);

  localparam logic [3:0] FULL_CREDITS = 4'(BANK_BUFFER_DEPTH);

  logic [1:0] bank0;
  logic [1:0] bank1;
  logic [3:0] hit0;
  logic [3:0] hit1;
  logic [3:0] bank_ready;
  logic [3:0] credit_count [4];
  logic [3:0] bank_cleared;
  logic       bank_clock;

  // DESTINATIONS
  assign bank0 = pair_record0[INSTRUMENT_LSB+1:INSTRUMENT_LSB];
  assign bank1 = pair_record1[INSTRUMENT_LSB+1:INSTRUMENT_LSB];

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] taken;
    logic       has_one;
    logic       has_two;

    assign hit0[bank] = pair_valid[0] & (bank0 == 2'(bank));
    assign hit1[bank] = pair_valid[1] & (bank1 == 2'(bank));

    // CREDIT CHECK
    assign has_one = credit_count[bank] != 4'd0;
    assign has_two = credit_count[bank] > 4'd1;

    assign bank_ready[bank] = (hit0[bank] & hit1[bank]) ? has_two : ((hit0[bank] | hit1[bank]) ? has_one : 1'b1);

    // CREDIT COUNT
    // A returned credit is added at once but is usable from the next cycle.
    assign taken = pair_advance ? {1'b0, hit0[bank]} + {1'b0, hit1[bank]} : 2'd0;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_count[bank] <= 4'd0;
        bank_cleared[bank] <= 1'b0;
      end else begin
        credit_count[bank] <= credit_count[bank] - {2'b00, taken} + {3'b000, bank_credit[bank]};
        if (credit_count[bank] == FULL_CREDITS) begin
          bank_cleared[bank] <= 1'b1;
        end
      end
    end

    // BANK VALIDS
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_valid0[bank] <= 1'b0;
        bank_valid1[bank] <= 1'b0;
      end else begin
        bank_valid0[bank] <= pair_advance & hit0[bank];
        bank_valid1[bank] <= pair_advance & hit1[bank];
      end
    end
  end

  assign pair_advance = pair_full & (&bank_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      banks_cleared <= 1'b0;
    end else begin
      banks_cleared <= &bank_cleared;
    end
  end

  // BANK RECORDS
  clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (pair_advance),
    .scan_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  always_ff @(posedge bank_clock) begin
    bank_record0 <= pair_record0;
    bank_record1 <= pair_record1;
  end

endmodule
