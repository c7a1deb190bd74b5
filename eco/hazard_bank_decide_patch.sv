// Statistics-record change of the decision stage, as gates between the frozen decision outputs and their loads.
module hazard_bank_decide_patch (
  input  logic       statistics,
  input  logic       decided,
  input  logic       replay,
  input  logic       command,
  input  logic [1:0] entry_state,
  input  logic       has_queue,
  input  logic       queue_draining,
  input  logic       queue_full,
  input  logic       queue_last,
  input  logic       replay_match,
  input  logic       base_append,
  input  logic       base_pop,
  input  logic       base_stop,
  input  logic       base_free_queue,
  input  logic       base_release_record,
  input  logic       base_count_released,
  input  logic [2:0] base_class_write_last,
  input  logic [2:0] base_class_write_state,
  input  logic       base_count_held,
  input  logic       base_count_drained,
  input  logic       base_count_stale,
  input  logic       base_count_full,
  input  logic       base_count_no_queue,
  input  logic       record_unchecked_n,     // QN of the B2 record's status bit 2
  input  logic       statistics_n,           // QN of the B2 statistics flag
  output logic       append,
  output logic       pop,
  output logic       stop,
  output logic       free_queue,
  output logic       release_record,
  output logic       count_released,
  output logic [2:0] class_write_last,
  output logic [2:0] class_write_state,
  output logic       count_held,
  output logic       count_drained,
  output logic       count_stale,
  output logic       count_full,
  output logic       count_no_queue,
  output logic       count_unchecked,
  output logic       status_unchecked
);

  logic replay_valid;
  logic unchecked_state;
  logic suspect_queue;
  logic suspect_no_queue;
  logic statistics_live;
  logic statistics_append;
  logic statistics_release;
  logic statistics_last;

  // STATISTICS TERMS
  assign replay_valid = replay && has_queue && queue_draining && replay_match;
  assign unchecked_state = !entry_state[1];
  assign suspect_queue = entry_state[1] && !entry_state[0];
  assign suspect_no_queue = entry_state[1] && entry_state[0];
  assign statistics_live = decided && statistics;
  assign statistics_append = statistics_live && suspect_queue && !queue_full;
  assign statistics_release = (decided && unchecked_state) || replay_valid;
  assign statistics_last = (replay_valid && queue_last) || command;

  // PATCHED OUTPUTS
  assign append = base_append || statistics_append;
  assign pop = statistics ? replay_valid : base_pop;
  assign stop = base_stop && !statistics;
  assign free_queue = statistics ? ((replay_valid && queue_last) || (command && has_queue)) : base_free_queue;
  assign release_record = statistics ? statistics_release : base_release_record;
  assign count_released = statistics ? statistics_release : base_count_released;
  assign class_write_last = base_class_write_last & {3{!statistics}};
  assign class_write_state = statistics ? {3{statistics_last}} : base_class_write_state;
  assign count_held = base_count_held || statistics_append;
  assign count_drained = statistics ? replay_valid : base_count_drained;
  assign count_stale = base_count_stale && !statistics;
  assign count_full = statistics ? (statistics_live && suspect_queue && queue_full) : base_count_full;
  assign count_no_queue = base_count_no_queue || (statistics_live && suspect_no_queue);
  assign count_unchecked = statistics && statistics_release;

  // RELEASE STATUS
  // A statistics record leaves with status bit 2 whether it is live or drained.
  assign status_unchecked = !(record_unchecked_n && statistics_n);

endmodule
