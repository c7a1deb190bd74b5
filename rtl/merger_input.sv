// Bank input of the merger: pin register, record FIFO and credit return.
module merger_input
  import release_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    rel_valid,
  input  logic [RECORD_WIDTH-1:0] rel_data,
  output logic                    rel_credit,
  input  logic [1:0]              take,           // oldest records leaving this cycle
  output logic                    head_valid,
  output logic [RECORD_WIDTH-1:0] head_record,
  output logic                    next_valid,
  output logic [RECORD_WIDTH-1:0] next_record
);

  // The pin register is one of the buffer's records, so the FIFO behind it needs one slot less.
  localparam int FIFO_DEPTH = MERGER_INPUT_DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(FIFO_DEPTH);
  localparam int FILL_WIDTH = $clog2(FIFO_DEPTH + 1);
  localparam int CREDIT_WIDTH = $clog2(MERGER_INPUT_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(FIFO_DEPTH - 1);
  localparam logic [FILL_WIDTH-1:0] FULL = FILL_WIDTH'(FIFO_DEPTH);

  function automatic logic [POINTER_WIDTH-1:0] advance(input logic [POINTER_WIDTH-1:0] pointer);
    advance = (pointer == LAST_SLOT) ? '0 : pointer + 1'b1;
  endfunction

  logic                    arrival;
  logic                    held;
  logic                    hold_pin;
  logic                    pin_valid;
  logic                    pin_valid_next;
  logic                    pin_clk;
  logic [RECORD_WIDTH-1:0] pin_record;

  logic [RECORD_WIDTH-1:0] fifo_record [FIFO_DEPTH];
  logic [POINTER_WIDTH-1:0] fifo_head;
  logic [POINTER_WIDTH-1:0] fifo_head_second;
  logic [POINTER_WIDTH-1:0] fifo_head_next;
  logic [POINTER_WIDTH-1:0] fifo_tail;
  logic [FILL_WIDTH-1:0]    fifo_fill;
  logic [FILL_WIDTH-1:0]    fifo_fill_next;
  logic [1:0]               from_fifo;
  logic [FILL_WIDTH-1:0]    remaining;
  logic                     pin_taken;
  logic                     move;

  logic [CREDIT_WIDTH-1:0] pending;
  logic [CREDIT_WIDTH-1:0] pending_total;
  logic                    credit_due;

  // PIN REGISTER
  clock_gate u_pin_gate (
    .clk         (clk),
    .enable      (rel_valid),
    .scan_enable (scan_en),
    .gated_clk   (pin_clk)
  );

  always_ff @(posedge pin_clk) begin
    pin_record <= rel_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      arrival <= 1'b0;
      held <= 1'b0;
    end else begin
      arrival <= rel_valid;
      held <= hold_pin;
    end
  end

  assign pin_valid = arrival | held;
  assign pin_valid_next = rel_valid | hold_pin;

  // CANDIDATES
  // The valid flags are registered from the next state because they start the arbiter's path.
  assign fifo_head_second = advance(fifo_head);

  assign head_record = (fifo_fill != '0) ? fifo_record[fifo_head] : pin_record;
  assign next_record = (fifo_fill > FILL_WIDTH'(1)) ? fifo_record[fifo_head_second] : pin_record;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      head_valid <= (fifo_fill_next != '0) | pin_valid_next;
      next_valid <= (fifo_fill_next > FILL_WIDTH'(1)) | ((fifo_fill_next == FILL_WIDTH'(1)) & pin_valid_next);
    end
  end

  // DEPARTURES
  // Records leave in the order FIFO head, FIFO second, pin register.
  assign pin_taken = fifo_fill < FILL_WIDTH'(take);
  assign from_fifo = pin_taken ? fifo_fill[1:0] : take;
  assign remaining = fifo_fill - FILL_WIDTH'(from_fifo);
  assign move = pin_valid & !pin_taken & (remaining != FULL);
  assign hold_pin = pin_valid & !pin_taken & !move;

  always_comb begin
    fifo_head_next = fifo_head;
    if (from_fifo == 2'd1) begin
      fifo_head_next = fifo_head_second;
    end
    if (from_fifo == 2'd2) begin
      fifo_head_next = advance(fifo_head_second);
    end
  end

  assign fifo_fill_next = remaining + FILL_WIDTH'(move);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_fill <= '0;
    end else begin
      fifo_head <= fifo_head_next;
      fifo_fill <= fifo_fill_next;
      if (move) begin
        fifo_tail <= advance(fifo_tail);
      end
    end
  end

  // FIFO SLOTS
  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_slot
    logic                    slot_clk;
    logic [RECORD_WIDTH-1:0] slot_record;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (move && (fifo_tail == POINTER_WIDTH'(slot))),
      .scan_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_record <= pin_record;
    end

    assign fifo_record[slot] = slot_record;
  end

  // CREDIT RETURN
  // Two records can leave in one cycle, so credits wait in a count and go back one a cycle.
  assign pending_total = pending + CREDIT_WIDTH'(take);
  assign credit_due = pending_total != '0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending <= CREDIT_WIDTH'(MERGER_INPUT_DEPTH);
      rel_credit <= 1'b0;
    end else begin
      pending <= pending_total - CREDIT_WIDTH'(credit_due);
      rel_credit <= credit_due;
    end
  end

endmodule
