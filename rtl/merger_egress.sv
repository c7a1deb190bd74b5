// Bypass slots, buffer steering and the two-beat output stage toward the DMA.
module merger_egress
  import release_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset_n,
  input  logic                      scan_en,
  input  logic                      older_valid,
  input  logic [RECORD_WIDTH-1:0]   older_record,
  input  logic                      younger_valid,
  input  logic [RECORD_WIDTH-1:0]   younger_record,
  input  logic [8:0]                stored,
  input  logic [8:0]                readable,
  input  logic [1:0]                landing,
  input  logic [RECORD_WIDTH-1:0]   landing_first,
  input  logic [RECORD_WIDTH-1:0]   landing_second,
  output logic [1:0]                write_count,
  output logic [RECORD_WIDTH-1:0]   write_first,
  output logic [RECORD_WIDTH-1:0]   write_second,
  output logic [1:0]                read_count,
  output logic                      out_valid,
  output logic [2*RECORD_WIDTH-1:0] out_data,
  output logic [1:0]                out_keep,
  input  logic                      out_ready,
  output logic                      beat,             // one cycle after each transfer
  output logic                      beat_pair,
  output logic                      stall,
  output logic [1:0]                bypassed
);

  // Four slots cover the two cycles between a read decision and its data, at two records a cycle.
  localparam int SLOTS = 4;
  localparam int SLOT_WIDTH_BITS = $clog2(SLOTS);
  localparam int FILL_WIDTH = $clog2(SLOTS + 1);
  localparam int BEAT_WIDTH = 2 * RECORD_WIDTH;
  localparam int SELECT_BITS = 32;                            // data mux selects per head copy
  localparam int DATA_COPIES = BEAT_WIDTH / SELECT_BITS;
  localparam int CONTROL_COPY = DATA_COPIES;                  // selects out_valid and out_keep

  logic [RECORD_WIDTH-1:0]    slot_record [SLOTS];
  logic [SLOT_WIDTH_BITS-1:0] slot_head;
  logic [SLOT_WIDTH_BITS-1:0] slot_tail;
  logic [FILL_WIDTH-1:0]      slot_fill;
  logic [FILL_WIDTH-1:0]      space;
  logic [FILL_WIDTH-1:0]      available;
  logic [FILL_WIDTH-1:0]      incoming;
  logic [1:0]                 taken;

  logic                      buffer_empty;
  logic                      bypass_open;
  logic                      bypass_older;
  logic                      bypass_younger;
  logic [1:0]                bypass_count;
  logic [1:0]                offered;
  logic [1:0]                read_limit;

  logic                      tail;
  logic                      refill;
  logic [1:0]                fill_keep;
  logic [RECORD_WIDTH-1:0]   low_record;
  logic [RECORD_WIDTH-1:0]   high_record;
  logic [BEAT_WIDTH-1:0]     beat_data [2];
  logic [1:0][1:0]           beat_keep;
  logic [1:0]                beat_valid;            // bit 0 of each beat's keep
  logic [CONTROL_COPY:0]     head;

  // STEERING
  // Records bypass the lanes only while the lanes hold nothing and the slots have room after
  // the reads in flight. Everything else is written to the lanes in arrival order. A record
  // is read no earlier than the cycle after its SRAM write.
  assign space = FILL_WIDTH'(SLOTS) - slot_fill - FILL_WIDTH'(landing);
  assign available = slot_fill + FILL_WIDTH'(landing);
  assign buffer_empty = stored == '0;
  assign bypass_open = buffer_empty & (space != '0);

  assign bypass_older = bypass_open & older_valid;
  assign bypass_younger = bypass_open & younger_valid & (space > FILL_WIDTH'(1));
  assign bypass_count = 2'(bypass_older) + 2'(bypass_younger);
  assign offered = 2'(older_valid) + 2'(younger_valid);

  assign write_count = offered - bypass_count;
  assign write_first = bypass_open ? younger_record : older_record;
  assign write_second = younger_record;

  always_comb begin
    read_limit = 2'd2;
    if (readable < 9'd2) begin
      read_limit = 2'(readable);
    end
    if (space < FILL_WIDTH'(read_limit)) begin
      read_limit = 2'(space);
    end
  end

  assign read_count = buffer_empty ? 2'd0 : read_limit;

  // BYPASS SLOTS
  // Read data always enters the slots behind the older records, even when the output
  // stage takes it in the same cycle, so the slot writes never wait for the stage.
  assign incoming = FILL_WIDTH'(landing) + FILL_WIDTH'(bypass_count);

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic [SLOT_WIDTH_BITS-1:0] position;
    logic                       slot_write;
    logic                       slot_clk;
    logic [RECORD_WIDTH-1:0]    slot_input;
    logic [RECORD_WIDTH-1:0]    slot_value;

    assign position = SLOT_WIDTH_BITS'(slot) - slot_tail;
    assign slot_write = FILL_WIDTH'(position) < incoming;

    always_comb begin
      case (position)
        2'd0: slot_input = (landing != 2'd0) ? landing_first : older_record;
        2'd1: slot_input = (landing == 2'd2) ? landing_second : ((landing == 2'd1) ? older_record : younger_record);
        2'd2: slot_input = (landing == 2'd2) ? older_record : younger_record;
        default: slot_input = younger_record;
      endcase
    end

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write),
      .scan_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_value <= slot_input;
    end

    assign slot_record[slot] = slot_value;
  end

  // REFILL
  // The output stage takes records only into its empty register at the tail, so the
  // slots see registered state and never out_ready.
  assign refill = !beat_valid[tail];
  assign taken = !refill ? 2'd0 : ((available > FILL_WIDTH'(1)) ? 2'd2 : 2'(available));
  assign fill_keep = {available > FILL_WIDTH'(1), available != '0};

  assign low_record = (slot_fill != '0) ? slot_record[slot_head] : landing_first;

  always_comb begin
    high_record = landing_second;
    if (slot_fill == FILL_WIDTH'(1)) begin
      high_record = landing_first;
    end
    if (slot_fill > FILL_WIDTH'(1)) begin
      high_record = slot_record[slot_head + 1'b1];
    end
    if (available < FILL_WIDTH'(2)) begin
      high_record = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_head <= '0;
      slot_tail <= '0;
      slot_fill <= '0;
      tail <= 1'b0;
    end else begin
      slot_head <= slot_head + SLOT_WIDTH_BITS'(taken);
      slot_tail <= slot_tail + SLOT_WIDTH_BITS'(incoming);
      slot_fill <= slot_fill + incoming - FILL_WIDTH'(taken);
      tail <= tail ^ (refill & (available != '0));
    end
  end

  // BEAT REGISTERS
  // A beat register is emptied when the DMA takes its beat and refilled in the next
  // cycle, while the other register holds the following beat.
  for (genvar index = 0; index < 2; index++) begin : g_beat
    logic                    fill;
    logic                    low_clk;
    logic                    high_clk;
    logic [RECORD_WIDTH-1:0] low_value;
    logic [RECORD_WIDTH-1:0] high_value;

    assign fill = (tail == 1'(index)) & !beat_valid[index] & (available != '0);

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (fill),
      .scan_enable (scan_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (fill),
      .scan_enable (scan_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_value <= low_record;
    end

    always_ff @(posedge high_clk) begin
      high_value <= high_record;
    end

    assign beat_data[index] = {high_value, low_value};
    assign beat_valid[index] = beat_keep[index][0];

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        beat_keep[index] <= 2'b00;
      end else if (fill) begin
        beat_keep[index] <= fill_keep;
      end else if ((head[CONTROL_COPY] == 1'(index)) & out_ready) begin
        beat_keep[index] <= 2'b00;
      end
    end
  end

  // HEAD POINTER
  // Each copy turns over on its own when the beat it points at is taken, and drives
  // at most 32 output mux selects. out_ready reaches only these copies, the keep
  // flops and the event flops, never a clock gate.
  for (genvar copy = 0; copy <= CONTROL_COPY; copy++) begin : g_head
    logic head_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        head_copy <= 1'b0;
      end else if (out_ready & beat_valid[head_copy]) begin
        head_copy <= !head_copy;
      end
    end

    assign head[copy] = head_copy;
  end

  // OUTPUT SELECT
  for (genvar part = 0; part < DATA_COPIES; part++) begin : g_select
    assign out_data[part*SELECT_BITS +: SELECT_BITS] = head[part] ? beat_data[1][part*SELECT_BITS +: SELECT_BITS]
                                                                  : beat_data[0][part*SELECT_BITS +: SELECT_BITS];
  end

  assign out_keep = head[CONTROL_COPY] ? beat_keep[1] : beat_keep[0];
  assign out_valid = out_keep[0];

  // EVENTS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat <= 1'b0;
      beat_pair <= 1'b0;
      stall <= 1'b0;
      bypassed <= 2'd0;
    end else begin
      beat <= out_valid & out_ready;
      beat_pair <= out_valid & out_ready & out_keep[1];
      stall <= out_valid & !out_ready;
      bypassed <= bypass_count;
    end
  end

endmodule
