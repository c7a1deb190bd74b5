// Stages B1 and B2: issue, hazard read, one-cycle forward, decision and write-back.
module hazard_bank_pipeline
  import release_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset_n,
  input  logic                         scan_en,
  input  logic                         clear_done,
  input  logic                         issue_valid,
  input  logic [RECORD_WIDTH-1:0]      issue_record,
  output logic                         issue_take,
  output logic                         issue_rewind,
  output logic                         record_free,
  input  logic                         replay_valid,
  input  logic [RECORD_WIDTH-1:0]      replay_record,
  input  logic [QUEUE_INDEX_WIDTH-1:0] replay_queue,
  input  logic [SLOT_WIDTH-1:0]        replay_slot,
  output logic                         replay_take,
  input  logic                         command_valid,
  input  logic [LOCAL_INDEX_WIDTH-1:0] command_index,
  output logic                         command_take,
  output logic                         command_done,
  output logic [3:0]                   entry_read_enable,
  output logic [6:0]                   entry_read_address,
  output logic [3:0]                   entry_select,
  output logic                         entry_select_high,
  input  logic [31:0]                  entry_read,
  output logic [3:0]                   entry_write_enable,
  output logic [3:0]                   entry_write_select,
  output logic [6:0]                   entry_write_address,
  output logic                         entry_write_high,
  output logic [31:0]                  entry_write_data,
  output logic [LOCAL_INDEX_WIDTH-1:0] lookup_index,
  input  logic                         lookup_hit,
  input  logic [QUEUE_INDEX_WIDTH-1:0] lookup_queue,
  output logic [QUEUE_INDEX_WIDTH-1:0] select_queue,
  output logic                         select_forward,
  output logic [QUEUE_INDEX_WIDTH-1:0] forward_queue,
  output logic [QUEUE_INDEX_WIDTH-1:0] lookup_queue_b2,
  output logic                         forward_has_queue,  // for the forward check
  input  logic                         select_draining,
  input  logic                         select_full,
  input  logic                         select_last,
  input  logic [COUNT_WIDTH-1:0]       select_count,
  input  logic [SLOT_WIDTH-1:0]        select_head,
  input  logic                         allocate_available,
  input  logic [QUEUE_INDEX_WIDTH-1:0] allocate_queue,
  output logic                         queue_allocate,
  output logic [LOCAL_INDEX_WIDTH-1:0] queue_owner,
  output logic                         queue_append,
  output logic                         queue_set_draining,
  output logic                         queue_pop,
  output logic                         queue_stop,
  output logic                         queue_free,
  output logic                         hold_load,
  output logic                         hold_append,
  output logic [QUEUE_INDEX_WIDTH-1:0] hold_queue,
  output logic [SLOT_WIDTH-1:0]        hold_slot,
  output logic [RECORD_WIDTH-1:0]      stage2_record,
  input  logic                         release_credit,
  output logic                         release_load,
  output logic                         release_valid,
  output logic [RECORD_WIDTH-1:0]      release_record,
  output logic                         count_released,
  output logic                         count_held,
  output logic                         count_drained,
  output logic                         count_stale,
  output logic                         count_full,
  output logic                         count_no_queue,
  output logic                         count_discarded,
  output logic [COUNT_WIDTH-1:0]       discarded_records,
  output logic                         count_unchecked,
  output logic                         count_gaps
);

  localparam int INDEX_LSB = INSTRUMENT_LSB + 2;
  localparam int QUEUE_FIELD = 6;

  // B1
  logic                         stage1_valid;
  logic                         stage1_replay;
  logic                         stage1_command;
  logic                         stage1_live;
  logic [RECORD_WIDTH-1:0]      stage1_record;
  logic [QUEUE_INDEX_WIDTH-1:0] stage1_replay_queue;
  logic [SLOT_WIDTH-1:0]        stage1_replay_slot;
  logic [LOCAL_INDEX_WIDTH-1:0] stage1_index;
  logic [2:0]                   stage1_type;
  logic [SEQUENCE_WIDTH-1:0]    stage1_sequence;
  logic [3:0]                   stage1_select;
  logic                         stage1_forward;
  logic                         stage1_kill;
  logic                         stage1_advance;
  logic                         stage1_open;
  logic                         stage1_load;
  logic [RECORD_WIDTH-1:0]      stage1_next;
  logic                         stage1_clock;

  // B2
  logic                         stage2_valid;
  logic                         stage2_replay;
  logic                         stage2_command;
  logic                         stage2_live;
  logic [QUEUE_INDEX_WIDTH-1:0] stage2_replay_queue;
  logic [SLOT_WIDTH-1:0]        stage2_replay_slot;
  logic [3:0]                   stage2_select;
  logic [SEQUENCE_WIDTH-1:0]    stage2_sequence_before;
  logic                         stage2_snapshot;
  logic                         stage2_statistics;
  logic                         stage2_gap_fill;
  logic                         stage2_forward_queue;  // copy for the queue lookup
  logic                         stage2_lookup_hit;
  logic [QUEUE_INDEX_WIDTH-1:0] stage2_lookup_queue;
  logic [LOCAL_INDEX_WIDTH-1:0] stage2_index;
  logic [SEQUENCE_WIDTH-1:0]    stage2_sequence;
  logic                         stage2_clock;

  // forward and decision
  logic [31:0]                  forward_entry;
  logic [31:0]                  current_entry;
  logic [31:0]                  next_entry;
  logic                         has_queue;
  logic                         replay_match;
  logic                         replay_queue_match;
  logic                         refuse;
  logic                         decided;
  logic                         release_decision;
  (* keep *) logic              class_stale;
  (* keep *) logic              class_contiguous;
  logic [2:0]                   class_write_state;
  logic [2:0]                   class_write_queue;
  logic [2:0]                   class_write_last;
  logic [2:0][1:0]              class_new_state;
  (* keep *) logic [2:0][31:0]  class_entry;
  (* keep *) logic [2:0]        class_write;
  logic                         entry_write;
  logic                         allocate;
  logic                         append;
  logic                         set_draining;
  logic                         pop;
  logic                         stop;
  logic                         free_queue;

  // merger credits
  localparam int CREDIT_WIDTH = $clog2(MERGER_INPUT_DEPTH + 1);

  logic [CREDIT_WIDTH-1:0]      credit_available;
  logic                         credit_ok;
  logic                         credit_reserve;
  logic                         credit_unused;
  logic [CREDIT_WIDTH-1:0]      credit_next;
  logic [CREDIT_WIDTH-1:0]      credit_next_unused;
  logic [CREDIT_WIDTH-1:0]      credit_next_reserved;
  logic [CREDIT_WIDTH-1:0]      credit_selected;

  // B1 LOAD
  // A replay takes B1 ahead of a re-baseline command, which takes it ahead of the input
  // buffer. A refusal in B2 cancels the live record in B1 and the issue of this cycle.
  assign stage1_live = stage1_valid && !stage1_replay && !stage1_command;
  assign stage1_kill = refuse && stage1_live;
  assign credit_ok = credit_available != '0 || release_credit;
  assign stage1_advance = stage1_valid && !stage1_kill && (stage1_command || credit_ok);
  assign stage1_open = clear_done && (!stage1_valid || stage1_advance || stage1_kill);

  assign replay_take = stage1_open && replay_valid;
  assign command_take = stage1_open && !replay_valid && command_valid;
  assign issue_take = stage1_open && !replay_valid && !command_valid && issue_valid && !refuse;
  assign stage1_load = replay_take || command_take || issue_take;

  always_comb begin
    stage1_next = issue_record;
    if (replay_valid) begin
      stage1_next = replay_record;
    end else if (command_valid) begin
      stage1_next = '0;
      stage1_next[INSTRUMENT_MSB:INDEX_LSB] = command_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage1_replay <= 1'b0;
      stage1_command <= 1'b0;
    end else if (stage1_load) begin
      stage1_valid <= 1'b1;
      stage1_replay <= replay_take;
      stage1_command <= command_take;
    end else if (stage1_advance || stage1_kill) begin
      stage1_valid <= 1'b0;
      stage1_replay <= 1'b0;
      stage1_command <= 1'b0;
    end
  end

  clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .scan_enable (scan_en),
    .gated_clk   (stage1_clock)
  );

  always_ff @(posedge stage1_clock) begin
    stage1_record <= stage1_next;
    stage1_replay_queue <= replay_queue;
    stage1_replay_slot <= replay_slot;
  end

  // B1 PREPARATION
  // B1 reads the hazard SRAMs and registers everything that does not depend on the read
  // data, so B2 adds only selects and enables after the SRAM output.
  assign stage1_index = stage1_record[INSTRUMENT_MSB:INDEX_LSB];
  assign stage1_type = stage1_record[TYPE_MSB:TYPE_LSB];
  assign stage1_sequence = stage1_record[SEQUENCE_MSB:SEQUENCE_LSB];
  assign lookup_index = stage1_index;

  for (genvar k = 0; k < 4; k++) begin : gen_select
    assign stage1_select[k] = stage1_index[LOCAL_INDEX_WIDTH-1:LOCAL_INDEX_WIDTH-2] == k[1:0];
    assign entry_read_enable[k] = stage1_valid && stage1_select[k];
  end

  assign entry_read_address = stage1_index[7:1];
  assign stage1_forward = stage2_valid && stage2_index == stage1_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage2_replay <= 1'b0;
      stage2_command <= 1'b0;
    end else begin
      stage2_valid <= stage1_advance;
      stage2_replay <= stage1_advance && stage1_replay;
      stage2_command <= stage1_advance && stage1_command;
    end
  end

  clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_advance),
    .scan_enable (scan_en),
    .gated_clk   (stage2_clock)
  );

  always_ff @(posedge stage2_clock) begin
    stage2_record <= stage1_record;
    stage2_replay_queue <= stage1_replay_queue;
    stage2_replay_slot <= stage1_replay_slot;
    stage2_select <= stage1_select;
    stage2_sequence_before <= stage1_sequence - 1'b1;
    stage2_snapshot <= stage1_type == TYPE_SNAPSHOT;
    stage2_statistics <= stage1_type == TYPE_STATISTICS;
    stage2_gap_fill <= stage1_type == TYPE_GAP_FILL;
    stage2_lookup_hit <= lookup_hit;
    stage2_lookup_queue <= lookup_queue;
  end

  // B2 FORWARD
  // The previous B2 item wrote its entry at the edge that launched this read, so its
  // result replaces the SRAM data when the local index matches. Its queue ownership is
  // taken from the same forwarded entry.
  // The forward flags sit on the free clock and each copy selects one byte of the entry,
  // because one gated flag behind three buffer levels launched the hazard loop late
  // (run 020). Their value matters only when B2 holds an item, which moved in from B1
  // in the same edge. Each copy is a block of its own under keep, since synthesis merged
  // copies kept only as wires.
  assign stage2_live = stage2_valid && !stage2_replay && !stage2_command;
  assign stage2_index = stage2_record[INSTRUMENT_MSB:INDEX_LSB];
  assign stage2_sequence = stage2_record[SEQUENCE_MSB:SEQUENCE_LSB];
  assign entry_select = stage2_select;
  assign entry_select_high = stage2_index[0];

  for (genvar k = 0; k < 4; k++) begin : gen_forward
    logic forward_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      forward_copy <= stage1_forward;
    end

    assign current_entry[8*k +: 8] = forward_copy ? forward_entry[8*k +: 8] : entry_read[8*k +: 8];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stage2_forward_queue <= stage1_forward;
  end

  // The queue lookup takes its own copy of the forward flag, because the entry mux loads
  // the first copy with 32 selects and its buffer tree sat on the refusal path (run 020).
  assign has_queue = stage2_forward_queue ? forward_entry[31:30] == ENTRY_SUSPECT_QUEUE : stage2_lookup_hit;
  assign select_queue = stage2_forward_queue ? forward_entry[24 +: QUEUE_INDEX_WIDTH] : stage2_lookup_queue;
  assign select_forward = stage2_forward_queue;
  assign forward_queue = forward_entry[24 +: QUEUE_INDEX_WIDTH];
  assign lookup_queue_b2 = stage2_lookup_queue;
  assign forward_has_queue = stage2_valid && stage2_forward_queue && has_queue;
  assign replay_queue_match = stage2_forward_queue ? stage2_replay_queue == forward_queue : stage2_replay_queue == stage2_lookup_queue;
  assign replay_match = replay_queue_match && stage2_replay_slot == select_head;

  // B2 DECISION
  hazard_bank_decide u_decide (
    .live            (stage2_live),
    .replay          (stage2_replay),
    .command         (stage2_command),
    .snapshot        (stage2_snapshot),
    .statistics      (stage2_statistics),
    .gap_fill        (stage2_gap_fill),
    .sequence_number (stage2_sequence),
    .sequence_before (stage2_sequence_before),
    .entry_state     (current_entry[31:30]),
    .entry_last      (current_entry[SEQUENCE_WIDTH-1:0]),
    .has_queue       (has_queue),
    .queue_draining  (select_draining),
    .queue_full      (select_full),
    .queue_last      (select_last),
    .replay_match    (replay_match),
    .free_available  (allocate_available),
    .refuse          (refuse),
    .decided         (decided),
    .release_record  (release_decision),
    .class_stale       (class_stale),
    .class_contiguous  (class_contiguous),
    .class_write_state (class_write_state),
    .class_write_queue (class_write_queue),
    .class_write_last  (class_write_last),
    .class_new_state   (class_new_state),
    .allocate        (allocate),
    .append          (append),
    .set_draining    (set_draining),
    .pop             (pop),
    .stop            (stop),
    .free_queue      (free_queue),
    .count_released  (count_released),
    .count_held      (count_held),
    .count_drained   (count_drained),
    .count_stale     (count_stale),
    .count_full      (count_full),
    .count_no_queue  (count_no_queue),
    .count_discarded (count_discarded),
    .count_unchecked (count_unchecked),
    .count_gaps      (count_gaps)
  );

  // B2 WRITE-BACK
  // The next entry is prepared for each sequence class from the entry state, and the
  // compare result, which arrives last, selects one for the write port and the forward
  // register. The whole entry is written, so fields that do not change are written back.
  for (genvar k = 0; k < 3; k++) begin : gen_class_entry
    assign class_entry[k][31:30] = class_write_state[k] ? class_new_state[k] : current_entry[31:30];
    assign class_entry[k][29:24] = class_write_queue[k] ? QUEUE_FIELD'(allocate_queue) : current_entry[29:24];
    assign class_entry[k][23:0] = class_write_last[k] ? stage2_sequence : current_entry[23:0];
    assign class_write[k] = class_write_state[k] || class_write_queue[k] || class_write_last[k];
  end

  assign next_entry = class_stale ? class_entry[2] : (class_contiguous ? class_entry[0] : class_entry[1]);
  assign entry_write = class_stale ? class_write[2] : (class_contiguous ? class_write[0] : class_write[1]);

  assign entry_write_enable = stage2_select & {4{entry_write}};
  assign entry_write_select = stage2_select;
  assign entry_write_address = stage2_index[7:1];
  assign entry_write_high = stage2_index[0];
  assign entry_write_data = next_entry;

  always_ff @(posedge clk) begin
    forward_entry <= next_entry;
  end

  // QUEUE UPDATE
  assign queue_allocate = allocate;
  assign queue_owner = stage2_index;
  assign queue_append = append;
  assign queue_set_draining = set_draining;
  assign queue_pop = pop;
  assign queue_stop = stop;
  assign queue_free = free_queue;
  assign discarded_records = select_count;

  // INPUT BUFFER AND COMMAND
  assign record_free = decided;
  assign issue_rewind = refuse;
  assign command_done = stage2_command;

  // B3: HOLD WRITE AND RELEASE
  assign hold_load = stage2_live;
  assign hold_append = allocate || append;
  assign hold_queue = allocate ? allocate_queue : select_queue;
  assign hold_slot = allocate ? '0 : select_head + select_count[SLOT_WIDTH-1:0];

  assign release_load = stage2_valid && !stage2_command;
  assign release_valid = release_decision;

  always_comb begin
    release_record = stage2_record;
    release_record[STATUS_FROM_QUEUE] = stage2_record[STATUS_FROM_QUEUE] || stage2_replay;
    release_record[STATUS_UNCHECKED] = stage2_record[STATUS_UNCHECKED] || (stage2_live && stage2_statistics);
  end

  // MERGER CREDITS
  // B1 reserves a credit when a record or replay moves to B2, and B2 gives it back when
  // the record is not released, so the decision never waits for a credit.
  assign credit_reserve = stage1_advance && !stage1_command;
  assign credit_unused = stage2_valid && !stage2_command && !release_decision;

  // The three sums are formed from early terms. The release decision and the refusal
  // behind the reservation both arrive from the hazard SRAM read, so they only select
  // one (run 021, -134 ps, and run 022, -57 ps through the reservation). The select is
  // a block of its own under keep, because synthesis folded it back into the adder.
  assign credit_next = credit_available + CREDIT_WIDTH'(release_credit);
  assign credit_next_unused = credit_next + 1'b1;
  assign credit_next_reserved = credit_next - 1'b1;

  hazard_bank_credit_select #(
    .WIDTH (CREDIT_WIDTH)
  ) u_credit_select (
    .reserve        (credit_reserve),
    .unused         (credit_unused),
    .count          (credit_next),
    .count_unused   (credit_next_unused),
    .count_reserved (credit_next_reserved),
    .next           (credit_selected)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_available <= '0;
    end else begin
      credit_available <= credit_selected;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!reset_n)
    {1'b0, credit_available} + (CREDIT_WIDTH + 1)'(stage2_valid && !stage2_command) <= (CREDIT_WIDTH + 1)'(MERGER_INPUT_DEPTH));
  assert property (@(posedge clk) disable iff (!reset_n)
    {1'b0, credit_available} + (CREDIT_WIDTH + 1)'(release_credit) + (CREDIT_WIDTH + 1)'(credit_unused) >= (CREDIT_WIDTH + 1)'(credit_reserve));
  assert property (@(posedge clk) disable iff (!reset_n)
    !stage2_valid || has_queue == (current_entry[31:30] == ENTRY_SUSPECT_QUEUE));
  assert property (@(posedge clk) disable iff (!reset_n) !(release_decision && hold_append));

endmodule
