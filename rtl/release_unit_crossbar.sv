// Crossbar register and credit counters of the four bank inputs.
module release_unit_crossbar
  import release_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         pair_full,
  input  logic [3:0]   pair_target0,           // one-hot bank of each record
  input  logic [3:0]   pair_target1,
  input  logic [127:0] pair_record0,
  input  logic [127:0] pair_record1,
  output logic         pair_advance,

  output logic [3:0]   bank_valid0,
  output logic [3:0]   bank_valid1,
  output logic [127:0] bank_record0 [4],
  output logic [127:0] bank_record1 [4],
  input  logic [3:0]   bank_credit,

  output logic         banks_cleared           // every bank has returned its first credits
);

  localparam logic [3:0] FULL_CREDITS = 4'(BANK_BUFFER_DEPTH);

  logic [3:0] bank_ready;
  logic [3:0] credit_count [4];
  logic [3:0] one_credit;                      // at least one credit in this cycle
  logic [3:0] two_credits;                     // at least two credits in this cycle
  logic [3:0] bank_cleared;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [1:0] demand;
    logic [3:0] count_kept;
    logic [3:0] count_sent;
    logic [3:0] count_next;

    // CREDIT CHECK
    assign bank_ready[bank] = (pair_target0[bank] & pair_target1[bank]) ? two_credits[bank]
                            : ((pair_target0[bank] | pair_target1[bank]) ? one_credit[bank] : 1'b1);

    // CREDIT COUNT
    // The flags are registered from the count after this cycle's sends and returns, so the
    // advance decision starts at flops beside the crossbar and not at the counters, which the
    // returns of the far banks pull away. A returned credit is usable from the next cycle.
    assign demand = {1'b0, pair_target0[bank]} + {1'b0, pair_target1[bank]};
    assign count_kept = credit_count[bank] + {3'b000, bank_credit[bank]};
    assign count_sent = count_kept - {2'b00, demand};
    assign count_next = pair_advance ? count_sent : count_kept;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        credit_count[bank] <= 4'd0;
        one_credit[bank] <= 1'b0;
        two_credits[bank] <= 1'b0;
        bank_cleared[bank] <= 1'b0;
      end else begin
        credit_count[bank] <= count_next;
        one_credit[bank] <= count_next != 4'd0;
        two_credits[bank] <= count_next > 4'd1;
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
        bank_valid0[bank] <= pair_advance & pair_target0[bank];
        bank_valid1[bank] <= pair_advance & pair_target1[bank];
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
  // Each bank has its own copy beside its pins, so the broadcast to the far
  // banks gets a whole cycle. A copy loads while a pair for its bank waits,
  // whether or not the pair advances, so its clock gates need no credit
  // decision. The bank reads it only in the cycle after the advance, and the
  // waiting pair does not change until then.
  for (genvar bank = 0; bank < 4; bank++) begin : g_copy
    logic copy_clock;

    clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (pair_full & (pair_target0[bank] | pair_target1[bank])),
      .scan_enable (scan_en),
      .gated_clk   (copy_clock)
    );

    always_ff @(posedge copy_clock) begin
      bank_record0[bank] <= pair_record0;
      bank_record1[bank] <= pair_record1;
    end
  end

endmodule
