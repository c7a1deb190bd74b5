// Round-robin choice of up to two records a cycle from the bank inputs.
module merger_arbiter
  import release_pkg::*;
#(
  parameter int BANKS = 4
) (
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 enable,
  input  logic [BANKS-1:0]                     head_valid,
  input  logic [BANKS-1:0][RECORD_WIDTH-1:0]   head_record,
  input  logic [BANKS-1:0]                     next_valid,
  input  logic [BANKS-1:0][RECORD_WIDTH-1:0]   next_record,
  output logic [BANKS-1:0][1:0]                take,
  output logic                                 older_valid,
  output logic [RECORD_WIDTH-1:0]              older_record,
  output logic                                 younger_valid,
  output logic [RECORD_WIDTH-1:0]              younger_record
);

  logic [BANKS-1:0] priority_bank;    // one-hot
  logic [BANKS-1:0] first_free;       // no valid head between the priority bank and this one
  logic [BANKS-1:0] second_free;      // one valid head between the priority bank and this one
  logic [BANKS-1:0] older_grant;
  logic [BANKS-1:0] younger_grant;
  logic [BANKS-1:0] follow_grant;
  logic [BANKS-1:0] last_grant;
  logic             several_heads;
  logic             single_head;
  int unsigned      heads_ahead;

  // GRANTS
  // Each bank's head is served first, starting at the priority bank. A second record of one bank
  // is taken only when no other bank has a head, so two records leave whenever two wait.
  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int start = 0; start < BANKS; start++) begin
        heads_ahead = 0;
        for (int step = 0; step < (bank - start + BANKS) % BANKS; step++) begin
          heads_ahead = heads_ahead + 32'(head_valid[(start + step) % BANKS]);
        end
        first_free[bank] = first_free[bank] | (priority_bank[start] & (heads_ahead == 0));
        second_free[bank] = second_free[bank] | (priority_bank[start] & (heads_ahead == 1));
      end
    end
  end

  always_comb begin
    several_heads = 1'b0;
    for (int first = 0; first < BANKS; first++) begin
      for (int second = first + 1; second < BANKS; second++) begin
        several_heads = several_heads | (head_valid[first] & head_valid[second]);
      end
    end
  end

  assign single_head = (head_valid != '0) & !several_heads;

  assign older_grant = {BANKS{enable}} & head_valid & first_free;
  assign younger_grant = {BANKS{enable}} & head_valid & second_free;
  assign follow_grant = {BANKS{enable & single_head}} & head_valid & next_valid;

  // The counts do not wait for the priority search.
  assign older_valid = enable & (head_valid != '0);
  assign younger_valid = enable & (several_heads | ((head_valid & next_valid) != '0));

  for (genvar index = 0; index < BANKS; index++) begin : g_take
    assign take[index] = 2'(older_grant[index]) + 2'(younger_grant[index]) + 2'(follow_grant[index]);
  end

  // RECORD SELECT
  always_comb begin
    older_record = '0;
    younger_record = '0;
    for (int index = 0; index < BANKS; index++) begin
      older_record = older_record | ({RECORD_WIDTH{older_grant[index]}} & head_record[index]);
      younger_record = younger_record | ({RECORD_WIDTH{younger_grant[index]}} & head_record[index]);
      younger_record = younger_record | ({RECORD_WIDTH{follow_grant[index]}} & next_record[index]);
    end
  end

  // PRIORITY POINTER
  // Priority moves to the bank after the last one served.
  assign last_grant = several_heads ? younger_grant : older_grant;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      priority_bank <= BANKS'(1);
    end else if (last_grant != '0) begin
      priority_bank <= {last_grant[BANKS-2:0], last_grant[BANKS-1]};
    end
  end

endmodule
