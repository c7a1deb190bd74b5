// Eight-record input buffer with in-order issue, replay from the head and credit return.
module hazard_bank_input_buffer
  import release_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    in0_valid,
  input  logic [RECORD_WIDTH-1:0] in0_data,
  input  logic                    in1_valid,
  input  logic [RECORD_WIDTH-1:0] in1_data,
  input  logic                    credit_start,
  output logic                    issue_valid,
  output logic [RECORD_WIDTH-1:0] issue_record,
  input  logic                    issue_take,
  input  logic                    issue_rewind,
  input  logic                    record_free,
  output logic                    in_credit
);

  localparam int DEPTH = BANK_BUFFER_DEPTH;
  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [POINTER_WIDTH:0]   write_pointer;
  logic [POINTER_WIDTH:0]   head_pointer;
  logic [POINTER_WIDTH:0]   issue_pointer;
  logic [POINTER_WIDTH-1:0] second_pointer;
  logic [DEPTH-1:0]         entry_load;
  logic [DEPTH-1:0]         entry_clock;
  logic [RECORD_WIDTH-1:0]  entry [DEPTH];
  logic [POINTER_WIDTH:0]   credits_owed;
  logic [POINTER_WIDTH+1:0] credits_due;
  logic                     credit_pulse;

  // ENTRY WRITE
  // The first record of a cycle goes to the write pointer, a second one to the next entry.
  // Each entry selects in0_data only when it takes the first record and in0 has one, so the
  // valid from the pin passes one gate before the data select of 128 flops.
  assign second_pointer = write_pointer[POINTER_WIDTH-1:0] + 1'b1;

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic first_here;
    logic second_here;
    logic take_in0;

    assign first_here = (write_pointer[POINTER_WIDTH-1:0] == i) && (in0_valid || in1_valid);
    assign second_here = (second_pointer == i) && in0_valid && in1_valid;
    assign take_in0 = (write_pointer[POINTER_WIDTH-1:0] == i) && in0_valid;
    assign entry_load[i] = first_here || second_here;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .scan_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [RECORD_WIDTH-1:0] stored;

    always_ff @(posedge entry_clock[i]) begin
      stored <= take_in0 ? in0_data : in1_data;
    end

    assign entry[i] = stored;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      head_pointer <= '0;
      issue_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + {{POINTER_WIDTH{1'b0}}, in0_valid} + {{POINTER_WIDTH{1'b0}}, in1_valid};
      if (record_free) begin
        head_pointer <= head_pointer + 1'b1;
      end
      if (issue_rewind) begin
        issue_pointer <= head_pointer;
      end else if (issue_take) begin
        issue_pointer <= issue_pointer + 1'b1;
      end
    end
  end

  // ISSUE
  assign issue_valid = issue_pointer != write_pointer;
  assign issue_record = entry[issue_pointer[POINTER_WIDTH-1:0]];

  // CREDIT RETURN
  // Eight credits are owed once the clear ends, and a free adds one, so a free that meets
  // the initial return is sent one cycle later.
  assign credits_due = {1'b0, credits_owed} + {{(POINTER_WIDTH+1){1'b0}}, record_free};
  assign credit_pulse = credits_due != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits_owed <= '0;
      in_credit <= 1'b0;
    end else begin
      if (credit_start) begin
        credits_owed <= (POINTER_WIDTH+1)'(DEPTH);
      end else begin
        credits_owed <= (POINTER_WIDTH+1)'(credits_due - {{(POINTER_WIDTH+1){1'b0}}, credit_pulse});
      end
      in_credit <= credit_pulse;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!reset_n)
    {1'b0, write_pointer - head_pointer} + {{(POINTER_WIDTH+1){1'b0}}, in0_valid} + {{(POINTER_WIDTH+1){1'b0}}, in1_valid}
      <= (POINTER_WIDTH+2)'(DEPTH));
  assert property (@(posedge clk) disable iff (!reset_n) !record_free || head_pointer != issue_pointer);

endmodule
