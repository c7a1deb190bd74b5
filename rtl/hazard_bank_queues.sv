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
  input  logic                         select_forward,     // B2 queue is the forwarded entry's
  input  logic [QUEUE_INDEX_WIDTH-1:0] forward_queue,
  input  logic [QUEUE_INDEX_WIDTH-1:0] lookup_queue_b2,
  input  logic                         forward_has_queue,  // for the forward check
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
  logic [QUEUES-1:0]            draining_stored;
  logic [SLOT_WIDTH-1:0]        head [QUEUES];
  logic [COUNT_WIDTH-1:0]       count [QUEUES];
  logic [LOCAL_INDEX_WIDTH-1:0] owner [QUEUES];
  logic [QUEUES-1:0]            owner_match;
  logic [QUEUES-1:0]            owner_clock;

  // B2 result for its queue
  logic [INDEX-1:0]             target_queue;
  logic                         next_free;
  logic                         next_draining;
  logic                         next_full;
  logic                         next_last;
  logic [SLOT_WIDTH-1:0]        next_head;
  logic [COUNT_WIDTH-1:0]       next_count;

  // B3 queue update
  logic                         pending_valid;
  logic [INDEX-1:0]             pending_queue;
  logic                         pending_allocate;
  logic [LOCAL_INDEX_WIDTH-1:0] pending_owner;
  logic                         pending_free;
  logic                         pending_draining;
  logic                         pending_full;
  logic                         pending_last;
  logic [SLOT_WIDTH-1:0]        pending_head;
  logic [COUNT_WIDTH-1:0]       pending_count;
  logic [QUEUES-1:0]            pending_here;
  logic [QUEUES-1:0]            free_view;
  logic                         select_free;
  logic                         drain_hit;
  logic [SLOT_WIDTH-1:0]        stored_drain_head;
  logic [COUNT_WIDTH-1:0]       stored_drain_count;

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

  // B3 VIEW
  // B2 hands the new state of its queue to B3, which stores it one cycle later. Every
  // reader sees that queue through the B3 register in the meantime, so the state reads
  // exactly as if B2 had stored it.
  // The drain selection and the hold engine read the draining flags through a
  // copy of the B3 queue index. Through the decode that also enables every
  // queue register, the index reached the stage 1 gates at -34.0 ps (run 023).
  // The copy is held inverted, because synthesis merges registers that hold
  // the same value.
  logic             pending_idle_drain;
  logic [INDEX-1:0] pending_queue_drain_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_idle_drain <= 1'b1;
    end else begin
      pending_idle_drain <= !(queue_allocate || queue_append || queue_pop || queue_free || queue_set_draining || queue_stop);
    end
    pending_queue_drain_n <= ~target_queue;
  end

  for (genvar q = 0; q < QUEUES; q++) begin : gen_view
    assign pending_here[q] = pending_valid && pending_queue == INDEX'(q);
    assign free_view[q] = pending_here[q] ? pending_free : free[q];
    assign draining[q] = (!pending_idle_drain && pending_queue_drain_n == ~INDEX'(q)) ? pending_draining : draining_stored[q];
  end

  // OWNER LOOKUP FOR B1
  for (genvar q = 0; q < QUEUES; q++) begin : gen_match
    logic owner_equal;

    assign owner_equal = (pending_here[q] && pending_allocate) ? pending_owner == lookup_index : owner[q] == lookup_index;
    assign owner_match[q] = !free_view[q] && owner_equal;
  end

  assign lookup_hit = |owner_match;

  always_comb begin
    lookup_queue = '0;
    for (int q = 0; q < QUEUES; q++) begin
      lookup_queue = lookup_queue | (INDEX'(q) & {INDEX{owner_match[q]}});
    end
  end

  // B1 READ OF THE LOOKUP QUEUE
  // The owner match reads the state of its queue one stage early, so that B2 selects
  // between registers only. The 64-way read behind the registered queue index was the
  // start of the hazard loop (run 021).
  logic                   lookup_pending;
  logic                   lookup_free_read;
  logic                   lookup_draining_read;
  logic                   lookup_full_read;
  logic                   lookup_last_read;
  logic [COUNT_WIDTH-1:0] lookup_count_read;
  logic [SLOT_WIDTH-1:0]  lookup_head_read;

  assign lookup_pending = |(owner_match & pending_here);

  always_comb begin
    lookup_free_read = 1'b0;
    lookup_draining_read = 1'b0;
    lookup_full_read = 1'b0;
    lookup_last_read = 1'b0;
    lookup_count_read = '0;
    lookup_head_read = '0;
    for (int q = 0; q < QUEUES; q++) begin
      lookup_free_read = lookup_free_read | (free[q] & owner_match[q]);
      lookup_draining_read = lookup_draining_read | (draining_stored[q] & owner_match[q]);
      lookup_full_read = lookup_full_read | (full[q] & owner_match[q]);
      lookup_last_read = lookup_last_read | (last[q] & owner_match[q]);
      lookup_count_read = lookup_count_read | (count[q] & {COUNT_WIDTH{owner_match[q]}});
      lookup_head_read = lookup_head_read | (head[q] & {SLOT_WIDTH{owner_match[q]}});
    end
  end

  // Loaded every cycle, because B2 uses them only in the cycle after B1 advanced.
  logic                   lookup_free_b2;
  logic                   lookup_draining_b2;
  logic                   lookup_full_b2;
  logic                   lookup_last_b2;
  logic [COUNT_WIDTH-1:0] lookup_count_b2;
  logic [SLOT_WIDTH-1:0]  lookup_head_b2;

  always_ff @(posedge clk) begin
    lookup_free_b2 <= lookup_pending ? pending_free : lookup_free_read;
    lookup_draining_b2 <= lookup_pending ? pending_draining : lookup_draining_read;
    lookup_full_b2 <= lookup_pending ? pending_full : lookup_full_read;
    lookup_last_b2 <= lookup_pending ? pending_last : lookup_last_read;
    lookup_count_b2 <= lookup_pending ? pending_count : lookup_count_read;
    lookup_head_b2 <= lookup_pending ? pending_head : lookup_head_read;
  end

  // FLAGS OF THE B2 QUEUE
  // The forwarded entry's queue is the one that the previous B2 item selected or
  // allocated, so its state is the B3 register, which B2 loads every cycle. The B1
  // read misses only an update by the previous B2 item, which B3 holds now. Its
  // compare takes a copy of the B3 queue index of its own, because the index fans
  // out to every queue and reached this compare through five buffers (run 021).
  logic             pending_valid_copy;
  logic [INDEX-1:0] pending_queue_copy;
  logic             take_pending;

  (* keep *)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid_copy <= 1'b0;
    end else begin
      pending_valid_copy <= queue_allocate || queue_append || queue_pop || queue_free || queue_set_draining || queue_stop;
    end
    pending_queue_copy <= target_queue;
  end

  assign take_pending = select_forward || (pending_valid_copy && pending_queue_copy == lookup_queue_b2);
  assign select_free = take_pending ? pending_free : lookup_free_b2;
  assign select_draining = take_pending ? pending_draining : lookup_draining_b2;
  assign select_full = take_pending ? pending_full : lookup_full_b2;
  assign select_last = take_pending ? pending_last : lookup_last_b2;
  assign select_count = take_pending ? pending_count : lookup_count_b2;
  assign select_head = take_pending ? pending_head : lookup_head_b2;

  // ALLOCATION CANDIDATES
  // The two lowest free queues are registered from the free mask, and B2 skips the one
  // that the previous cycle allocated, because the mask did not show it yet.
  assign first_free = free_view & (~free_view + 1'b1);
  assign other_free = free_view & ~first_free;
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

  // B2 UPDATE OF ITS QUEUE
  // An allocation never meets another operation, so one queue changes a cycle.
  assign target_queue = queue_allocate ? allocate_queue : select_queue;

  always_comb begin
    next_free = select_free;
    next_draining = select_draining;
    next_full = select_full;
    next_last = select_last;
    next_head = select_head;
    next_count = select_count;
    if (queue_allocate) begin
      next_free = 1'b0;
      next_draining = 1'b0;
      next_full = 1'b0;
      next_last = 1'b1;
      next_head = '0;
      next_count = COUNT_WIDTH'(1);
    end else begin
      if (queue_free) begin
        next_free = 1'b1;
        next_draining = 1'b0;
        next_full = 1'b0;
        next_last = 1'b0;
        next_count = '0;
      end
      if (queue_append) begin
        next_count = select_count + 1'b1;
        next_full = select_count == COUNT_WIDTH'(QUEUE_DEPTH - 1);
        next_last = 1'b0;
      end
      if (queue_pop && !queue_free) begin
        next_head = select_head + 1'b1;
        next_count = select_count - 1'b1;
        next_full = 1'b0;
        next_last = select_count == COUNT_WIDTH'(2);
      end
      if (queue_set_draining) begin
        next_draining = 1'b1;
      end
      if (queue_stop) begin
        next_draining = 1'b0;
      end
    end
  end

  // B3 REGISTER
  // It holds the new state of the queue that B2 changed in the previous cycle, so the late
  // decision reaches only these few flops.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pending_valid <= 1'b0;
      pending_queue <= '0;
      pending_allocate <= 1'b0;
      pending_free <= 1'b1;
      pending_draining <= 1'b0;
      pending_full <= 1'b0;
      pending_last <= 1'b0;
      pending_head <= '0;
      pending_count <= '0;
    end else begin
      pending_valid <= queue_allocate || queue_append || queue_pop || queue_free || queue_set_draining || queue_stop;
      pending_queue <= target_queue;
      pending_allocate <= queue_allocate;
      pending_free <= next_free;
      pending_draining <= next_draining;
      pending_full <= next_full;
      pending_last <= next_last;
      pending_head <= next_head;
      pending_count <= next_count;
    end
  end

  always_ff @(posedge clk) begin
    pending_owner <= queue_owner;
  end

  // QUEUE REGISTERS
  for (genvar q = 0; q < QUEUES; q++) begin : gen_queue
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        free[q] <= 1'b1;
        draining_stored[q] <= 1'b0;
        full[q] <= 1'b0;
        last[q] <= 1'b0;
        head[q] <= '0;
        count[q] <= '0;
      end else if (pending_here[q]) begin
        free[q] <= pending_free;
        draining_stored[q] <= pending_draining;
        full[q] <= pending_full;
        last[q] <= pending_last;
        head[q] <= pending_head;
        count[q] <= pending_count;
      end
    end

    // Owners change only at allocation, so each is clock gated.
    clock_gate u_owner_gate (
      .clk         (clk),
      .enable      (pending_here[q] && pending_allocate),
      .scan_enable (scan_en),
      .gated_clk   (owner_clock[q])
    );

    logic [LOCAL_INDEX_WIDTH-1:0] stored_owner;

    always_ff @(posedge owner_clock[q]) begin
      stored_owner <= pending_owner;
    end

    assign owner[q] = stored_owner;
  end

  // DRAIN SELECTION
  assign first_draining = draining & (~draining + 1'b1);
  assign drain_request = |draining;

  always_comb begin
    drain_queue = '0;
    stored_drain_head = '0;
    stored_drain_count = '0;
    for (int q = 0; q < QUEUES; q++) begin
      drain_queue = drain_queue | (INDEX'(q) & {INDEX{first_draining[q]}});
      stored_drain_head = stored_drain_head | (head[q] & {SLOT_WIDTH{first_draining[q]}});
      stored_drain_count = stored_drain_count | (count[q] & {COUNT_WIDTH{first_draining[q]}});
    end
  end

  assign drain_hit = !pending_idle_drain && pending_queue_drain_n == ~drain_queue;
  assign drain_head = drain_hit ? pending_head : stored_drain_head;
  assign drain_count = drain_hit ? pending_count : stored_drain_count;

  logic [6:0] free_count;

  // FREE QUEUE COUNT
  // Registered for STATUS, because the count of 64 flags after the B3 bypass
  // was the bank's longest path into the register read data. It counts the
  // stored flags, which hold the B3 view one cycle later, because through the
  // view the B3 queue index reached the count at -14.4 ps (run 027).
  always_comb begin
    free_count = '0;
    for (int q = 0; q < QUEUES; q++) begin
      free_count = free_count + {6'd0, free[q]};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_queues <= '0;
    end else begin
      free_queues <= free_count;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!reset_n)
    pending_idle_drain == !pending_valid && (!pending_valid || pending_queue_drain_n == ~pending_queue));

  // The forwarded entry's queue reads the same through B3 as through its own register.
  logic forward_hit;
  logic forward_free_read;
  logic [COUNT_WIDTH-1:0] forward_count_read;
  logic [SLOT_WIDTH-1:0] forward_head_read;

  assign forward_hit = pending_valid && pending_queue == forward_queue;
  assign forward_free_read = forward_hit ? pending_free : free[forward_queue];
  assign forward_count_read = forward_hit ? pending_count : count[forward_queue];
  assign forward_head_read = forward_hit ? pending_head : head[forward_queue];

  assert property (@(posedge clk) disable iff (!reset_n)
    !forward_has_queue || (pending_queue == forward_queue && select_free == forward_free_read
      && select_count == forward_count_read && select_head == forward_head_read));

  assert property (@(posedge clk) disable iff (!reset_n) !queue_append || (!select_full && !select_free));
  assert property (@(posedge clk) disable iff (!reset_n) !queue_pop || select_count != '0);
  assert property (@(posedge clk) disable iff (!reset_n) !queue_allocate || free_view[allocate_queue]);
  assert property (@(posedge clk) disable iff (!reset_n)
    !queue_allocate || !(queue_append || queue_pop || queue_free || queue_set_draining || queue_stop));

  // An instrument that already owns a queue never gets a second one.
  for (genvar q = 0; q < QUEUES; q++) begin : gen_owner_check
    logic [LOCAL_INDEX_WIDTH-1:0] owner_view;

    assign owner_view = (pending_here[q] && pending_allocate) ? pending_owner : owner[q];

    assert property (@(posedge clk) disable iff (!reset_n) !(queue_allocate && !free_view[q] && owner_view == queue_owner));
  end

endmodule
