// Hold SRAMs with the append register and the drain engine that replays head slots into B1.
module hazard_bank_hold
  import release_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         hold_load,
  input  logic                         hold_append,
  input  logic [QUEUE_INDEX_WIDTH-1:0] hold_queue,
  input  logic [SLOT_WIDTH-1:0]        hold_slot,
  input  logic [RECORD_WIDTH-1:0]      hold_record,
  input  logic [HOLD_QUEUES-1:0]       draining,
  input  logic                         drain_request,
  input  logic [QUEUE_INDEX_WIDTH-1:0] drain_queue,
  input  logic [SLOT_WIDTH-1:0]        drain_head,
  input  logic [COUNT_WIDTH-1:0]       drain_count,
  output logic                         replay_valid,
  output logic [RECORD_WIDTH-1:0]      replay_record,
  output logic [QUEUE_INDEX_WIDTH-1:0] replay_queue,
  output logic [SLOT_WIDTH-1:0]        replay_slot,
  input  logic                         replay_take
);

  localparam int WORD_WIDTH = QUEUE_INDEX_WIDTH + SLOT_WIDTH - 1;

  // append register (B3)
  logic                    append_valid;
  logic                    append_ram;
  logic [WORD_WIDTH-1:0]   append_word;
  logic [RECORD_WIDTH-1:0] append_data;
  logic                    append_clock;

  // drain engine
  logic                         engine_active;
  logic [QUEUE_INDEX_WIDTH-1:0] engine_queue;
  logic [SLOT_WIDTH-1:0]        engine_slot;
  logic [COUNT_WIDTH-1:0]       engine_remaining;
  logic                         engine_pending;
  logic                         engine_live;
  logic [SLOT_WIDTH-1:0]        read_slot;
  logic                         read_request;
  logic                         read_go;
  logic                         pending_lost;

  // SRAM ports
  logic [1:0]              ram_enable;
  logic [1:0]              ram_write;
  logic [7:0]              ram_address [2];
  logic [RECORD_WIDTH-1:0] ram_read [2];

  // APPEND REGISTER
  clock_gate u_append_gate (
    .clk         (clk),
    .enable      (hold_load),
    .scan_enable (scan_en),
    .gated_clk   (append_clock)
  );

  always_ff @(posedge append_clock) begin
    append_data <= hold_record;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      append_valid <= 1'b0;
      append_ram <= 1'b0;
      append_word <= '0;
    end else begin
      append_valid <= hold_append;
      append_ram <= hold_slot[0];
      append_word <= {hold_queue, hold_slot[SLOT_WIDTH-1:1]};
    end
  end

  // DRAIN ENGINE
  // The engine keeps at most one read waiting on the SRAM outputs. Consecutive slots lie in
  // alternate SRAMs, so the next read can start in the cycle that B1 takes the waiting one.
  assign engine_live = engine_active && draining[engine_queue];
  assign replay_valid = engine_live && engine_pending;
  assign replay_record = ram_read[engine_slot[0]];
  assign replay_queue = engine_queue;
  assign replay_slot = engine_slot;

  assign read_slot = engine_pending ? engine_slot + 1'b1 : engine_slot;
  assign read_request = engine_pending ? (replay_take && engine_remaining > COUNT_WIDTH'(1)) : (engine_remaining != '0);
  assign read_go = engine_live && read_request && !(append_valid && append_ram == read_slot[0]);

  // An append to the SRAM that holds the waiting read replaces its output, so the slot is read again.
  assign pending_lost = append_valid && append_ram == engine_slot[0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      engine_active <= 1'b0;
      engine_queue <= '0;
      engine_slot <= '0;
      engine_remaining <= '0;
      engine_pending <= 1'b0;
    end else if (!engine_active) begin
      engine_active <= drain_request;
      engine_queue <= drain_queue;
      engine_slot <= drain_head;
      engine_remaining <= drain_count;
      engine_pending <= 1'b0;
    end else if (!engine_live) begin
      engine_active <= 1'b0;
      engine_pending <= 1'b0;
    end else begin
      if (replay_take) begin
        engine_slot <= engine_slot + 1'b1;
        engine_remaining <= engine_remaining - 1'b1;
      end
      engine_pending <= read_go || (engine_pending && !replay_take && !pending_lost);
    end
  end

  // SRAM PORTS
  // An append always wins the port, and a drain read that meets it waits a cycle.
  for (genvar k = 0; k < 2; k++) begin : gen_ram
    logic append_here;
    logic read_here;

    assign append_here = append_valid && append_ram == k[0];
    assign read_here = read_go && read_slot[0] == k[0];
    assign ram_enable[k] = append_here || read_here;
    assign ram_write[k] = append_here;
    assign ram_address[k] = append_here ? 8'(append_word) : 8'({engine_queue, read_slot[SLOT_WIDTH-1:1]});
  end

  ram_1p_256x128 u_hold_ram0 (
    .clk          (clk),
    .enable       (ram_enable[0]),
    .write_enable (ram_write[0]),
    .address      (ram_address[0]),
    .write_data   (append_data),
    .read_data    (ram_read[0])
  );

  ram_1p_256x128 u_hold_ram1 (
    .clk          (clk),
    .enable       (ram_enable[1]),
    .write_enable (ram_write[1]),
    .address      (ram_address[1]),
    .write_data   (append_data),
    .read_data    (ram_read[1])
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (!reset_n) !replay_take || replay_valid);
  assert property (@(posedge clk) disable iff (!reset_n) !(ram_enable[0] && ram_enable[1] && !append_valid));

endmodule
