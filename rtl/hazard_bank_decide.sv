// B2 decision of a live record, a replayed record or a re-baseline command against its entry.
module hazard_bank_decide
  import release_pkg::*;
(
  input  logic                      live,
  input  logic                      replay,
  input  logic                      command,
  input  logic                      snapshot,
  input  logic                      statistics,
  input  logic                      gap_fill,
  input  logic [SEQUENCE_WIDTH-1:0] sequence_number,
  input  logic [SEQUENCE_WIDTH-1:0] sequence_before,
  input  logic [1:0]                entry_state,
  input  logic [SEQUENCE_WIDTH-1:0] entry_last,
  input  logic                      has_queue,
  input  logic                      queue_draining,
  input  logic                      queue_full,
  input  logic                      queue_last,
  input  logic                      replay_match,
  input  logic                      free_available,
  output logic                      refuse,
  output logic                      decided,
  output logic                      release_record,
  output logic                      class_stale,
  output logic                      class_contiguous,
  output logic [2:0]                class_write_state,   // contiguous, gap, stale
  output logic [2:0]                class_write_queue,
  output logic [2:0]                class_write_last,
  output logic [2:0][1:0]           class_new_state,
  output logic                      allocate,
  output logic                      append,
  output logic                      set_draining,
  output logic                      pop,
  output logic                      stop,
  output logic                      free_queue,
  output logic                      count_released,
  output logic                      count_held,
  output logic                      count_drained,
  output logic                      count_stale,
  output logic                      count_full,
  output logic                      count_no_queue,
  output logic                      count_discarded,
  output logic                      count_unchecked,
  output logic                      count_gaps
);

  typedef struct packed {
    logic       release_record;
    logic       write_state;
    logic       write_queue;
    logic       write_last;
    logic [1:0] new_state;
    logic       allocate;
    logic       append;
    logic       set_draining;
    logic       pop;
    logic       stop;
    logic       free_queue;
    logic       count_released;
    logic       count_held;
    logic       count_drained;
    logic       count_stale;
    logic       count_full;
    logic       count_no_queue;
    logic       count_unchecked;
    logic       count_gaps;
  } outcome_t;

  localparam int LOW_BITS = SEQUENCE_WIDTH - 1;
  localparam int LEVELS = $clog2(LOW_BITS);

  (* keep *) logic [LOW_BITS-1:0] borrow_generate [LEVELS+1];
  (* keep *) logic [LOW_BITS-1:0] borrow_propagate [LEVELS+1];
  logic                      distance_top;
  logic                      contiguous;
  logic                      stale;
  logic                      not_valid;
  logic                      normal;
  logic                      suspect_queue;
  logic                      suspect_no_queue;
  logic                      checked;
  logic                      update;
  logic                      replay_valid;
  outcome_t [2:0]            outcome;
  outcome_t                  result;

  // SEQUENCE COMPARE
  // The equality tests do not wait for the subtraction, only the gap limit uses its top bit.
  // That bit's borrow is built as a prefix tree and kept through synthesis, because the
  // subtraction was mapped to a ripple chain on the hazard loop.
  for (genvar position = 0; position < LOW_BITS; position++) begin : gen_borrow
    assign borrow_generate[0][position] = !sequence_number[position] && entry_last[position];
    assign borrow_propagate[0][position] = sequence_number[position] == entry_last[position];
  end

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    for (genvar position = 0; position < LOW_BITS; position++) begin : gen_bit
      if (position >= (1 << level)) begin : gen_merge
        assign borrow_generate[level+1][position] = borrow_generate[level][position]
          || (borrow_propagate[level][position] && borrow_generate[level][position-(1<<level)]);
        assign borrow_propagate[level+1][position] = borrow_propagate[level][position]
          && borrow_propagate[level][position-(1<<level)];
      end else begin : gen_pass
        assign borrow_generate[level+1][position] = borrow_generate[level][position];
        assign borrow_propagate[level+1][position] = borrow_propagate[level][position];
      end
    end
  end

  assign distance_top = sequence_number[LOW_BITS] ^ entry_last[LOW_BITS] ^ borrow_generate[LEVELS][LOW_BITS-1];
  assign contiguous = entry_last == sequence_before;
  assign stale = (entry_last == sequence_number) || distance_top;

  assign not_valid = entry_state == ENTRY_NOT_VALID;
  assign normal = entry_state == ENTRY_NORMAL;
  assign suspect_queue = entry_state == ENTRY_SUSPECT_QUEUE;
  assign suspect_no_queue = entry_state == ENTRY_SUSPECT_NO_QUEUE;

  // CLASS-INDEPENDENT TERMS
  // A live record of a draining instrument is refused whatever its type. A replay counts only
  // while its queue drains and it is the head slot, so replays read ahead of a stop are
  // discarded even when a new drain of the queue has started.
  assign refuse = live && has_queue && queue_draining;
  assign decided = live && !refuse;
  assign checked = decided && !statistics;
  assign update = !snapshot;
  assign replay_valid = replay && has_queue && queue_draining && replay_match;

  // OUTCOME FOR EACH SEQUENCE CLASS
  // The outcome is worked out for all three classes from the entry state and the prepared
  // flags, and the compare result selects one at the end, because it arrives last.
  for (genvar k = 0; k < 3; k++) begin : gen_class
    localparam logic IS_CONTIGUOUS = k == 0;
    localparam logic IS_GAP = k == 1;
    localparam logic IS_STALE = k == 2;

    outcome_t value;
    logic     live_release;
    logic     live_append;
    logic     live_no_free;
    logic     turn_normal;
    logic     replay_release;
    logic     replay_stale;

    assign live_release = checked && (not_valid
                                      || (!IS_STALE && snapshot)
                                      || (normal && update && IS_CONTIGUOUS)
                                      || (suspect_queue && gap_fill && IS_CONTIGUOUS));
    assign live_append = checked && update && !IS_STALE && suspect_queue && !(gap_fill && IS_CONTIGUOUS);
    assign live_no_free = checked && normal && update && IS_GAP && !free_available;
    assign turn_normal = checked && (not_valid || (suspect_no_queue && snapshot && !IS_STALE));
    assign replay_release = replay_valid && IS_CONTIGUOUS;
    assign replay_stale = replay_valid && IS_STALE;

    assign value.allocate = checked && normal && update && IS_GAP && free_available;
    assign value.append = live_append && !queue_full;
    assign value.set_draining = checked && suspect_queue && !IS_STALE && (snapshot || (gap_fill && IS_CONTIGUOUS));
    assign value.pop = replay_release || replay_stale;
    assign value.stop = replay_valid && IS_GAP;
    assign value.free_queue = ((replay_release || replay_stale) && queue_last) || (command && has_queue);
    assign value.release_record = live_release || replay_release || (decided && statistics);
    assign value.write_last = live_release || replay_release;
    assign value.write_queue = value.allocate;
    assign value.write_state = turn_normal || value.allocate || live_no_free
                               || ((replay_release || replay_stale) && queue_last) || command;
    assign value.new_state[1] = value.allocate || live_no_free;
    assign value.new_state[0] = !value.allocate && !command;
    assign value.count_released = value.release_record;
    assign value.count_held = value.append || value.allocate;
    assign value.count_drained = replay_release;
    assign value.count_stale = (checked && !not_valid && IS_STALE) || replay_stale;
    assign value.count_full = live_append && queue_full;
    assign value.count_no_queue = live_no_free || (checked && suspect_no_queue && update && !IS_STALE);
    assign value.count_unchecked = decided && statistics;
    assign value.count_gaps = value.allocate;
    assign outcome[k] = value;
  end

  assign result = stale ? outcome[2] : (contiguous ? outcome[0] : outcome[1]);

  // OUTPUTS
  assign release_record = result.release_record;
  assign class_stale = stale;
  assign class_contiguous = contiguous;

  for (genvar k = 0; k < 3; k++) begin : gen_write
    assign class_write_state[k] = outcome[k].write_state;
    assign class_write_queue[k] = outcome[k].write_queue;
    assign class_write_last[k] = outcome[k].write_last;
    assign class_new_state[k] = outcome[k].new_state;
  end

  assign allocate = result.allocate;
  assign append = result.append;
  assign set_draining = result.set_draining;
  assign pop = result.pop;
  assign stop = result.stop;
  assign free_queue = result.free_queue;
  assign count_released = result.count_released;
  assign count_held = result.count_held;
  assign count_drained = result.count_drained;
  assign count_stale = result.count_stale;
  assign count_full = result.count_full;
  assign count_no_queue = result.count_no_queue;
  assign count_discarded = command && has_queue;
  assign count_unchecked = result.count_unchecked;
  assign count_gaps = result.count_gaps;

endmodule
