// Late select of the bank's next merger credit count.
module hazard_bank_credit_select #(
  parameter int WIDTH = 4
) (
  input  logic             reserve,
  input  logic             unused,
  input  logic [WIDTH-1:0] count,
  input  logic [WIDTH-1:0] count_unused,
  input  logic [WIDTH-1:0] count_reserved,
  output logic [WIDTH-1:0] next
);

  always_comb begin
    if (reserve == unused) begin
      next = count;
    end else if (unused) begin
      next = count_unused;
    end else begin
      next = count_reserved;
    end
  end

endmodule
