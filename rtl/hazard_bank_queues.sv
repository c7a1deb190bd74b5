// Hold queue state: owners, heads, counts, flags, allocation candidates and drain selection.
module hazard_bank_queues
  import release_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic [LOCAL_INDEX_WIDTH-1:0] lookup_index,
  output logic                         lookup_hit,
  output logic [QUEUE_INDEX_WIDTH-1:0] lookup_queue,
  input  logic [QUEUE_INDEX_WIDTH-1:0] select_queue,
  output logic                         select_draining,
  output logic                         select_full,
  output logic                         select_last,
  output logic [COUNT_WIDTH-1:0]       select_count,
  output logic [SLOT_WIDTH-1:0]        select_head,
  output logic                         allocate_available,
  output logic [QUEUE_INDEX_WIDTH-1:0] allocate_queue,
  input  logic                         queue_allocate,
  input  logic [LOCAL_INDEX_WIDTH-1:0] queue_owner,
  input  logic                         queue_append,
  input  logic                         queue_set_draining,
  input  logic                         queue_pop,
  input  logic                         queue_stop,
  input  logic                         queue_free,
  output logic [HOLD_QUEUES-1:0]       draining,
  output logic                         drain_request,
  output logic [QUEUE_INDEX_WIDTH-1:0] drain_queue,
  output logic [SLOT_WIDTH-1:0]        drain_head,
  output logic [COUNT_WIDTH-1:0]       drain_count,
  output logic [6:0]                   free_queues
);

  localparam int QUEUES = HOLD_QUEUES;
  localparam int INDEX = QUEUE_INDEX_WIDTH;

  logic [QUEUES-1:0]            free;
  logic [QUEUES-1:0]            full;
  logic [QUEUES-1:0]            last;
  logic [SLOT_WIDTH-1:0]        head [QUEUES];
  logic [COUNT_WIDTH-1:0]       count [QUEUES];
  logic [LOCAL_INDEX_WIDTH-1:0] owner [QUEUES];
  logic [QUEUES-1:0]            owner_match;
  logic [QUEUES-1:0]            owner_clock;

  logic [QUEUES-1:0] first_free;
  logic [QUEUES-1:0] other_free;
  logic [QUEUES-1:0] second_free;
  logic [INDEX-1:0]  first_queue;
  logic [INDEX-1:0]  second_queue;
  logic              candidate0_valid;
  logic [INDEX-1:0]  candidate0;
  logic              candidate1_valid;
  logic [INDEX-1:0]  candidate1;
  logic              previous_valid;
  logic [INDEX-1:0]  previous_queue;
  logic              candidate0_ok;
  logic              candidate1_ok;

  logic [QUEUES-1:0] first_draining;

  // OWNER LOOKUP FOR B1
  for (genvar q = 0; q < QUEUES; q++) begin : gen_match
    assign owner_match[q] = !free[q] && (owner[q] == lookup_index);
  end

  assign lookup_hit = |owner_match;

  always_comb begin
    lookup_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      lookup_queue = lookup_queue | (INDEX'(q) & {INDEX{owner_match[q]}});
    end
  end

  // FLAGS OF THE B2 QUEUE
  assign select_draining = draining[select_queue];
  assign select_full = full[select_queue];
  assign select_last = last[select_queue];
  assign select_count = count[select_queue];
  assign select_head = head[select_queue];

  // ALLOCATION CANDIDATES
  // The two lowest free queues are registered from the free mask, and B2 skips the one
  // that the previous cycle allocated, because the mask did not show it yet.
  assign first_free = free & (~free + 1'b1);
  assign other_free = free & ~first_free;
  assign second_free = other_free & (~other_free + 1'b1);

  always_comb begin
    first_queue = '0;
    second_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      first_queue = first_queue | (INDEX'(q) & {INDEX{first_free[q]}});
      second_queue = second_queue | (INDEX'(q) & {INDEX{second_free[q]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      candidate0_valid <= 1'b0;
      candidate0 <= '0;
      candidate1_valid <= 1'b0;
      candidate1 <= '0;
      previous_valid <= 1'b0;
      previous_queue <= '0;
    end else begin
      candidate0_valid <= |first_free;
      candidate0 <= first_queue;
      candidate1_valid <= |second_free;
      candidate1 <= second_queue;
      previous_valid <= queue_allocate;
      previous_queue <= allocate_queue;
    end
  end

  assign candidate0_ok = candidate0_valid && !(previous_valid && previous_queue == candidate0);
  assign candidate1_ok = candidate1_valid && !(previous_valid && previous_queue == candidate1);
  assign allocate_available = candidate0_ok || candidate1_ok;
  assign allocate_queue = candidate0_ok ? candidate0 : candidate1;

  // QUEUE REGISTERS
  for (genvar q = 0; q < QUEUES; q++) begin : gen_queue
    logic allocate_here;
    logic update_here;

    assign allocate_here = queue_allocate && (allocate_queue == INDEX'(q));
    assign update_here = !allocate_here && (select_queue == INDEX'(q));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        free[q] <= 1'b1;
        draining[q] <= 1'b0;
        full[q] <= 1'b0;
        last[q] <= 1'b0;
        head[q] <= '0;
        count[q] <= '0;
      end else if (allocate_here) begin
        free[q] <= 1'b0;
        draining[q] <= 1'b0;
        full[q] <= 1'b0;
        last[q] <= 1'b1;
        head[q] <= '0;
        count[q] <= COUNT_WIDTH'(1);
      end else if (update_here) begin
        if (queue_free) begin
          free[q] <= 1'b1;
          draining[q] <= 1'b0;
          full[q] <= 1'b0;
          last[q] <= 1'b0;
          count[q] <= '0;
        end
        if (queue_append) begin
          count[q] <= count[q] + 1'b1;
          full[q] <= count[q] == COUNT_WIDTH'(QUEUE_DEPTH - 1);
          last[q] <= 1'b0;
        end
        if (queue_pop && !queue_free) begin
          head[q] <= head[q] + 1'b1;
          count[q] <= count[q] - 1'b1;
          full[q] <= 1'b0;
          last[q] <= count[q] == COUNT_WIDTH'(2);
        end
        if (queue_set_draining) begin
          draining[q] <= 1'b1;
        end
        if (queue_stop) begin
          draining[q] <= 1'b0;
        end
      end
    end

    // Owners change only at allocation, so each is clock gated.
    clock_gate u_owner_gate (
      .clk         (clk),
      .enable      (allocate_here),
      .scan_enable (scan_en),
      .gated_clk   (owner_clock[q])
    );

    logic [LOCAL_INDEX_WIDTH-1:0] stored_owner;

    always_ff @(posedge owner_clock[q]) begin
      stored_owner <= queue_owner;
    end

    assign owner[q] = stored_owner;
  end

  // DRAIN SELECTION
  assign first_draining = draining & (~draining + 1'b1);
  assign drain_request = |draining;

  always_comb begin
    drain_queue = '0;
    drain_head = '0;
    drain_count = '0;
    for (int q = 0; q < QUEUES; q++) begin
      drain_queue = drain_queue | (INDEX'(q) & {INDEX{first_draining[q]}});
      drain_head = drain_head | (head[q] & {SLOT_WIDTH{first_draining[q]}});
      drain_count = drain_count | (count[q] & {COUNT_WIDTH{first_draining[q]}});
    end
  end

  // FREE QUEUE COUNT
  always_comb begin
    free_queues = '0;
    for (int q = 0; q < QUEUES; q++) begin
      free_queues = free_queues + {6'd0, free[q]};
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!reset_n) !queue_append || (!full[select_queue] && !free[select_queue]));
  assert property (@(posedge clk) disable iff (!reset_n) !queue_pop || select_count != '0);
  assert property (@(posedge clk) disable iff (!reset_n) !queue_allocate || free[allocate_queue]);

  // An instrument that already owns a queue never gets a second one.
  for (genvar q = 0; q < QUEUES; q++) begin : gen_owner_check
    assert property (@(posedge clk) disable iff (!reset_n) !(queue_allocate && !free[q] && owner[q] == queue_owner));
  end

endmodule
