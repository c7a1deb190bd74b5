// Hazard bank: per-instrument sequence check, hold queues and drain for one quarter of the instruments.
module hazard_bank
  import release_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic         in0_valid,
  input  logic [127:0] in0_data,
  input  logic         in1_valid,
  input  logic [127:0] in1_data,
  output logic         in_credit,
  output logic         rel_valid,
  output logic [127:0] rel_data,
  input  logic         rel_credit,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata
);

  logic reset_n;

  // input buffer to B1
  logic                    issue_valid;
  logic [RECORD_WIDTH-1:0] issue_record;
  logic                    issue_take;
  logic                    issue_rewind;
  logic                    record_free;

  // hazard entries
  logic                    clear_done;
  logic                    clear_last;
  logic [3:0]              entry_read_enable;
  logic [6:0]              entry_read_address;
  logic [3:0]              entry_select;
  logic                    entry_select_high;
  logic [31:0]             entry_read;
  logic [3:0]              entry_write_enable;
  logic [3:0]              entry_write_select;
  logic [6:0]              entry_write_address;
  logic                    entry_write_high;
  logic [31:0]             entry_write_data;

  // queue state
  logic [LOCAL_INDEX_WIDTH-1:0] lookup_index;
  logic                         lookup_hit;
  logic [QUEUE_INDEX_WIDTH-1:0] lookup_queue;
  logic [QUEUE_INDEX_WIDTH-1:0] select_queue;
  logic                         select_forward;
  logic [QUEUE_INDEX_WIDTH-1:0] forward_queue;
  logic [QUEUE_INDEX_WIDTH-1:0] lookup_queue_b2;
  logic                         forward_has_queue;
  logic                         select_draining;
  logic                         select_full;
  logic                         select_last;
  logic [COUNT_WIDTH-1:0]       select_count;
  logic [SLOT_WIDTH-1:0]        select_head;
  logic                         allocate_available;
  logic [QUEUE_INDEX_WIDTH-1:0] allocate_queue;
  logic                         queue_allocate;
  logic [LOCAL_INDEX_WIDTH-1:0] queue_owner;
  logic                         queue_append;
  logic                         queue_set_draining;
  logic                         queue_pop;
  logic                         queue_stop;
  logic                         queue_free;
  logic [HOLD_QUEUES-1:0]       draining;
  logic                         drain_request;
  logic [QUEUE_INDEX_WIDTH-1:0] drain_queue;
  logic [SLOT_WIDTH-1:0]        drain_head;
  logic [COUNT_WIDTH-1:0]       drain_count;
  logic [6:0]                   free_queues;
  logic                         drain_active;

  // hold queues and replay
  logic                         hold_load;
  logic                         hold_append;
  logic [QUEUE_INDEX_WIDTH-1:0] hold_queue;
  logic [SLOT_WIDTH-1:0]        hold_slot;
  logic [RECORD_WIDTH-1:0]      stage2_record;
  logic                         replay_valid;
  logic [RECORD_WIDTH-1:0]      replay_record;
  logic [QUEUE_INDEX_WIDTH-1:0] replay_queue;
  logic [SLOT_WIDTH-1:0]        replay_slot;
  logic                         replay_take;

  // release port
  logic                    release_load;
  logic                    release_valid;
  logic [RECORD_WIDTH-1:0] release_record;
  logic                    rel_credit_pin;

  // register block
  logic                         command_valid;
  logic [LOCAL_INDEX_WIDTH-1:0] command_index;
  logic                         command_take;
  logic                         command_done;
  logic                         count_released;
  logic                         count_held;
  logic                         count_drained;
  logic                         count_stale;
  logic                         count_full;
  logic                         count_no_queue;
  logic                         count_discarded;
  logic [COUNT_WIDTH-1:0]       discarded_records;
  logic                         count_unchecked;
  logic                         count_gaps;

  // RESET AND TEST
  reset_sync u_reset_sync (
    .clk         (clk),
    .reset_n_in  (rst_n),
    .test_mode   (test_mode),
    .reset_n_out (reset_n)
  );

  // Chains are stitched by the flow, so the outputs stay low in the RTL.
  assign scan_out = 2'b00;

  // RELEASE CREDIT PIN
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      rel_credit_pin <= 1'b0;
    end else begin
      rel_credit_pin <= rel_credit;
    end
  end

  // INPUT BUFFER
  hazard_bank_input_buffer u_input_buffer (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .in0_valid    (in0_valid),
    .in0_data     (in0_data),
    .in1_valid    (in1_valid),
    .in1_data     (in1_data),
    .credit_start (clear_last),
    .issue_valid  (issue_valid),
    .issue_record (issue_record),
    .issue_take   (issue_take),
    .issue_rewind (issue_rewind),
    .record_free  (record_free),
    .in_credit    (in_credit)
  );

  // HAZARD ENTRIES
  hazard_bank_entries u_entries (
    .clk                 (clk),
    .reset_n             (reset_n),
    .clear_done          (clear_done),
    .clear_last          (clear_last),
    .read_enable         (entry_read_enable),
    .read_address        (entry_read_address),
    .select              (entry_select),
    .select_high         (entry_select_high),
    .entry               (entry_read),
    .write_enable        (entry_write_enable),
    .write_select        (entry_write_select),
    .write_address       (entry_write_address),
    .write_high          (entry_write_high),
    .write_data          (entry_write_data)
  );

  // B1 AND B2
  hazard_bank_pipeline u_pipeline (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (scan_en),
    .clear_done          (clear_done),
    .issue_valid         (issue_valid),
    .issue_record        (issue_record),
    .issue_take          (issue_take),
    .issue_rewind        (issue_rewind),
    .record_free         (record_free),
    .replay_valid        (replay_valid),
    .replay_record       (replay_record),
    .replay_queue        (replay_queue),
    .replay_slot         (replay_slot),
    .replay_take         (replay_take),
    .command_valid       (command_valid),
    .command_index       (command_index),
    .command_take        (command_take),
    .command_done        (command_done),
    .entry_read_enable   (entry_read_enable),
    .entry_read_address  (entry_read_address),
    .entry_select        (entry_select),
    .entry_select_high   (entry_select_high),
    .entry_read          (entry_read),
    .entry_write_enable  (entry_write_enable),
    .entry_write_select  (entry_write_select),
    .entry_write_address (entry_write_address),
    .entry_write_high    (entry_write_high),
    .entry_write_data    (entry_write_data),
    .lookup_index        (lookup_index),
    .lookup_hit          (lookup_hit),
    .lookup_queue        (lookup_queue),
    .select_queue        (select_queue),
    .select_forward      (select_forward),
    .forward_queue       (forward_queue),
    .lookup_queue_b2     (lookup_queue_b2),
    .forward_has_queue   (forward_has_queue),
    .select_draining     (select_draining),
    .select_full         (select_full),
    .select_last         (select_last),
    .select_count        (select_count),
    .select_head         (select_head),
    .allocate_available  (allocate_available),
    .allocate_queue      (allocate_queue),
    .queue_allocate      (queue_allocate),
    .queue_owner         (queue_owner),
    .queue_append        (queue_append),
    .queue_set_draining  (queue_set_draining),
    .queue_pop           (queue_pop),
    .queue_stop          (queue_stop),
    .queue_free          (queue_free),
    .hold_load           (hold_load),
    .hold_append         (hold_append),
    .hold_queue          (hold_queue),
    .hold_slot           (hold_slot),
    .stage2_record       (stage2_record),
    .release_credit      (rel_credit_pin),
    .release_load        (release_load),
    .release_valid       (release_valid),
    .release_record      (release_record),
    .count_released      (count_released),
    .count_held          (count_held),
    .count_drained       (count_drained),
    .count_stale         (count_stale),
    .count_full          (count_full),
    .count_no_queue      (count_no_queue),
    .count_discarded     (count_discarded),
    .discarded_records   (discarded_records),
    .count_unchecked     (count_unchecked),
    .count_gaps          (count_gaps)
  );

  // QUEUE STATE
  hazard_bank_queues u_queues (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .lookup_index       (lookup_index),
    .lookup_hit         (lookup_hit),
    .lookup_queue       (lookup_queue),
    .select_queue       (select_queue),
    .select_forward     (select_forward),
    .forward_queue      (forward_queue),
    .lookup_queue_b2    (lookup_queue_b2),
    .forward_has_queue  (forward_has_queue),
    .select_draining    (select_draining),
    .select_full        (select_full),
    .select_last        (select_last),
    .select_count       (select_count),
    .select_head        (select_head),
    .allocate_available (allocate_available),
    .allocate_queue     (allocate_queue),
    .queue_allocate     (queue_allocate),
    .queue_owner        (queue_owner),
    .queue_append       (queue_append),
    .queue_set_draining (queue_set_draining),
    .queue_pop          (queue_pop),
    .queue_stop         (queue_stop),
    .queue_free         (queue_free),
    .draining           (draining),
    .drain_request      (drain_request),
    .drain_queue        (drain_queue),
    .drain_head         (drain_head),
    .drain_count        (drain_count),
    .free_queues        (free_queues)
  );

  // HOLD QUEUES AND DRAIN
  hazard_bank_hold u_hold (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .hold_load     (hold_load),
    .hold_append   (hold_append),
    .hold_queue    (hold_queue),
    .hold_slot     (hold_slot),
    .hold_record   (stage2_record),
    .draining      (draining),
    .drain_request (drain_request),
    .drain_queue   (drain_queue),
    .drain_head    (drain_head),
    .drain_count   (drain_count),
    .replay_valid  (replay_valid),
    .replay_record (replay_record),
    .replay_queue  (replay_queue),
    .replay_slot   (replay_slot),
    .replay_take   (replay_take)
  );

  // RELEASE PORT
  hazard_bank_release u_release (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .release_load   (release_load),
    .release_valid  (release_valid),
    .release_record (release_record),
    .rel_valid      (rel_valid),
    .rel_data       (rel_data)
  );

  // CONFIGURATION REGISTERS
  assign drain_active = |draining;

  hazard_bank_registers u_registers (
    .clk               (clk),
    .reset_n           (reset_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .clear_done        (clear_done),
    .drain_active      (drain_active),
    .free_queues       (free_queues),
    .command_valid     (command_valid),
    .command_index     (command_index),
    .command_take      (command_take),
    .command_done      (command_done),
    .count_released    (count_released),
    .count_held        (count_held),
    .count_drained     (count_drained),
    .count_stale       (count_stale),
    .count_full        (count_full),
    .count_no_queue    (count_no_queue),
    .count_discarded   (count_discarded),
    .discarded_records (discarded_records),
    .count_unchecked   (count_unchecked),
    .count_gaps        (count_gaps)
  );

endmodule
