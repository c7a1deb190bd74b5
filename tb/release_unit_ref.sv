package release_unit_ref_pkg;

  import release_pkg::*;
  import release_unit_tb_pkg::*;

  // REVISION
  // Set for the statistics hold revision, in which a statistics record of a suspect
  // instrument is held or dropped instead of released unchecked.
  localparam bit STATISTICS_HOLD = 1'b0;

  class release_unit_ref;

    // CHANNEL TRACKER
    bit channel_valid[CHANNELS];
    logic [23:0] channel_expected[CHANNELS];
    logic [31:0] gap_sticky;
    logic [31:0] gap_count;
    logic [31:0] accepted;

    // HAZARD ENTRIES
    logic [1:0] entry_state[4][1024];
    logic [23:0] entry_last[4][1024];
    int entry_queue[4][1024];

    // HOLD QUEUES
    logic [127:0] hold[4][HOLD_QUEUES][$];
    bit queue_used[4][HOLD_QUEUES];
    int free_queues[4];

    // COUNTERS
    logic [31:0] bank_counter[4][BANK_COUNTERS];
    logic [31:0] merger_counter[4];

    // EXPECTED EGRESS
    expected_record_t pending[4096][$];
    int pending_total;
    int pending_bank[4];

    // Cycle bookkeeping for the latency rule and for the allocation check.
    longint last_drain_cycle[4];
    longint last_free_cycle[4];
    int errors;

    function new();
      errors = 0;
      reset_core(0);
    endfunction

    // CORE RESET
    // Every record in flight or held is lost, so every expectation is dropped.
    function void reset_core(longint cycle);
      for (int c = 0; c < CHANNELS; c++) begin
        channel_valid[c] = 0;
        channel_expected[c] = '0;
      end
      gap_sticky = '0;
      gap_count = '0;
      accepted = '0;

      for (int b = 0; b < 4; b++) begin
        for (int i = 0; i < 1024; i++) begin
          entry_state[b][i] = ENTRY_NOT_VALID;
          entry_last[b][i] = '0;
          entry_queue[b][i] = -1;
        end
        for (int q = 0; q < HOLD_QUEUES; q++) begin
          hold[b][q].delete();
          queue_used[b][q] = 0;
        end
        free_queues[b] = HOLD_QUEUES;
        for (int k = 0; k < BANK_COUNTERS; k++)
          bank_counter[b][k] = '0;
        pending_bank[b] = 0;
        last_drain_cycle[b] = cycle - 100000;
        last_free_cycle[b] = cycle - 100000;
      end

      for (int k = 0; k < 4; k++)
        merger_counter[k] = '0;

      for (int i = 0; i < 4096; i++)
        pending[i].delete();
      pending_total = 0;
    endfunction

    function void fail(string text);
      errors++;
      $display("ERROR MODEL %s", text);
    endfunction

    // INGRESS
    // Records of one acceptance cycle pass the tracker and their banks in stream order.
    function void accept(bit valid0, logic [127:0] record0, bit valid1, logic [127:0] record1,
                         longint cycle);
      logic [127:0] tracked;
      if (valid0) begin
        tracked = track_channel(record0);
        decide(tracked, cycle);
      end
      if (valid1) begin
        tracked = track_channel(record1);
        decide(tracked, cycle);
      end
    endfunction

    function logic [127:0] track_channel(logic [127:0] record);
      logic [127:0] tracked;
      logic [4:0] channel;
      logic [23:0] sequence_number;
      logic [23:0] distance;

      tracked = record;
      tracked[3:0] = 4'b0000;
      channel = channel_of(record);
      sequence_number = channel_sequence_of(record);
      accepted = accepted + 1;

      if (!channel_valid[channel]) begin
        channel_valid[channel] = 1;
        channel_expected[channel] = sequence_number + 24'd1;
        return tracked;
      end

      distance = sequence_number - channel_expected[channel];
      if (distance == 24'd0) begin
        channel_expected[channel] = sequence_number + 24'd1;
      end else if (distance < HALF_RANGE) begin
        tracked[STATUS_CHANNEL_GAP] = 1'b1;
        gap_sticky[channel] = 1'b1;
        gap_count = gap_count + 1;
        channel_expected[channel] = sequence_number + 24'd1;
      end
      return tracked;
    endfunction

    // RELEASE
    function void release_record(int bank, logic [127:0] record, longint cycle, bit candidate);
      expected_record_t expected;
      expected.data = record;
      expected.accepted_cycle = cycle;
      expected.latency_candidate = candidate;
      pending[instrument_of(record)].push_back(expected);
      pending_total++;
      pending_bank[bank]++;
      bank_counter[bank][C_RELEASED] = bank_counter[bank][C_RELEASED] + 1;
    endfunction

    function void count(int bank, int counter);
      bank_counter[bank][counter] = bank_counter[bank][counter] + 1;
    endfunction

    // QUEUE ALLOCATION
    // The bank frees a queue a few cycles after the model does, because the model
    // drains at once. Allocation against the last queues right after a free is
    // therefore not predictable, and a scenario that asks for it is a testbench fault.
    function int allocate_queue(int bank, longint cycle);
      if (free_queues[bank] <= 2 && cycle - last_free_cycle[bank] < 400)
        fail($sformatf("bank %0d allocates near exhaustion %0d cycles after a free", bank,
                       cycle - last_free_cycle[bank]));
      for (int q = 0; q < HOLD_QUEUES; q++) begin
        if (!queue_used[bank][q]) begin
          queue_used[bank][q] = 1;
          free_queues[bank]--;
          return q;
        end
      end
      return -1;
    endfunction

    function void free_queue(int bank, int queue);
      hold[bank][queue].delete();
      queue_used[bank][queue] = 0;
      free_queues[bank]++;
    endfunction

    function void append(int bank, int index, logic [127:0] record);
      int queue;
      queue = entry_queue[bank][index];
      if (hold[bank][queue].size() >= QUEUE_DEPTH) begin
        count(bank, C_FULL);
        return;
      end
      hold[bank][queue].push_back(record);
      count(bank, C_HELD);
    endfunction

    // DRAIN
    // The bank replays the queue later than this, but no live record of the
    // instrument is decided before the drain ends, so the outcome is the same.
    function void drain(int bank, int index, longint cycle);
      int queue;
      logic [127:0] head;
      logic [127:0] drained;
      sequence_class_t kind;

      queue = entry_queue[bank][index];
      last_drain_cycle[bank] = cycle;
      while (hold[bank][queue].size() > 0) begin
        head = hold[bank][queue][0];

        // held statistics leave without a compare and keep L
        if (STATISTICS_HOLD && type_of(head) == TYPE_STATISTICS) begin
          void'(hold[bank][queue].pop_front());
          drained = head;
          drained[STATUS_FROM_QUEUE] = 1'b1;
          drained[STATUS_UNCHECKED] = 1'b1;
          count(bank, C_DRAINED);
          count(bank, C_UNCHECKED);
          release_record(bank, drained, cycle, 0);
          continue;
        end

        kind = classify(sequence_of(head), entry_last[bank][index]);
        if (kind == CLASS_GAP)
          return;
        void'(hold[bank][queue].pop_front());
        if (kind == CLASS_STALE) begin
          count(bank, C_STALE);
        end else begin
          drained = head;
          drained[STATUS_FROM_QUEUE] = 1'b1;
          entry_last[bank][index] = sequence_of(head);
          count(bank, C_DRAINED);
          release_record(bank, drained, cycle, 0);
        end
      end
      free_queue(bank, queue);
      last_free_cycle[bank] = cycle;
      entry_state[bank][index] = ENTRY_NORMAL;
      entry_queue[bank][index] = -1;
    endfunction

    // DECISION
    function void decide(logic [127:0] record, longint cycle);
      int bank;
      int index;
      logic [2:0] record_type;
      logic [23:0] sequence_number;
      logic [1:0] state;
      sequence_class_t kind;
      bit snapshot;
      bit gap_fill;
      logic [127:0] unchecked;
      int queue;

      bank = int'(instrument_of(record) % 4);
      index = int'(instrument_of(record) / 4);
      record_type = type_of(record);
      sequence_number = sequence_of(record);
      state = entry_state[bank][index];
      kind = classify(sequence_number, entry_last[bank][index]);
      snapshot = record_type == TYPE_SNAPSHOT;
      gap_fill = record_type == TYPE_GAP_FILL;

      // statistics
      if (STATISTICS_HOLD && record_type == TYPE_STATISTICS && state == ENTRY_SUSPECT_QUEUE) begin
        append(bank, index, record);
        return;
      end
      if (STATISTICS_HOLD && record_type == TYPE_STATISTICS && state == ENTRY_SUSPECT_NO_QUEUE) begin
        count(bank, C_NO_QUEUE);
        return;
      end
      if (record_type == TYPE_STATISTICS) begin
        unchecked = record;
        unchecked[STATUS_UNCHECKED] = 1'b1;
        count(bank, C_UNCHECKED);
        release_record(bank, unchecked, cycle,
                       state == ENTRY_NOT_VALID || state == ENTRY_NORMAL);
        return;
      end

      case (state)
        ENTRY_NOT_VALID: begin
          entry_last[bank][index] = sequence_number;
          entry_state[bank][index] = ENTRY_NORMAL;
          release_record(bank, record, cycle, 1);
        end

        ENTRY_NORMAL: begin
          if (kind == CLASS_STALE) begin
            count(bank, C_STALE);
          end else if (kind == CLASS_CONTIGUOUS || snapshot) begin
            entry_last[bank][index] = sequence_number;
            release_record(bank, record, cycle, 1);
          end else begin
            queue = allocate_queue(bank, cycle);
            if (queue < 0) begin
              entry_state[bank][index] = ENTRY_SUSPECT_NO_QUEUE;
              count(bank, C_NO_QUEUE);
            end else begin
              entry_state[bank][index] = ENTRY_SUSPECT_QUEUE;
              entry_queue[bank][index] = queue;
              count(bank, C_GAPS);
              append(bank, index, record);
            end
          end
        end

        ENTRY_SUSPECT_QUEUE: begin
          if (kind == CLASS_STALE) begin
            count(bank, C_STALE);
          end else if (snapshot || (gap_fill && kind == CLASS_CONTIGUOUS)) begin
            entry_last[bank][index] = sequence_number;
            release_record(bank, record, cycle, 0);
            drain(bank, index, cycle);
          end else begin
            append(bank, index, record);
          end
        end

        default: begin
          if (kind == CLASS_STALE) begin
            count(bank, C_STALE);
          end else if (snapshot) begin
            entry_last[bank][index] = sequence_number;
            entry_state[bank][index] = ENTRY_NORMAL;
            release_record(bank, record, cycle, 0);
          end else begin
            count(bank, C_NO_QUEUE);
          end
        end
      endcase
    endfunction

    // RE-BASELINE COMMAND
    // Applied when the APB write completes, which is after B2 has executed it.
    function void rebaseline(int bank, int index, longint cycle);
      int queue;
      if (entry_state[bank][index] == ENTRY_SUSPECT_QUEUE) begin
        queue = entry_queue[bank][index];
        bank_counter[bank][C_DISCARDED] = bank_counter[bank][C_DISCARDED] + hold[bank][queue].size();
        free_queue(bank, queue);
      end
      entry_state[bank][index] = ENTRY_NOT_VALID;
      entry_queue[bank][index] = -1;
    endfunction

    // EGRESS
    // Returns 1 with the expectation that the record matches. A record that
    // matches a younger expectation is reported and taken out of order, so that
    // one fault is reported once and the older expectations stay for the end check.
    function bit take_egress(logic [127:0] record, longint cycle, output expected_record_t matched);
      logic [11:0] instrument;
      int position;
      instrument = instrument_of(record);
      matched.data = '0;
      matched.accepted_cycle = 0;
      matched.latency_candidate = 0;

      position = -1;
      foreach (pending[instrument][k]) begin
        if (position < 0 && pending[instrument][k].data === record)
          position = k;
      end

      if (position < 0) begin
        if (pending[instrument].size() == 0)
          fail($sformatf("unexpected record at cycle %0d: %s", cycle, record_text(record)));
        else
          fail($sformatf("unexpected record at cycle %0d: %s, oldest expected %s", cycle,
                         record_text(record), record_text(pending[instrument][0].data)));
        return 0;
      end
      if (position > 0)
        fail($sformatf("out of order at cycle %0d: %s leaves ahead of %0d older records, oldest %s",
                       cycle, record_text(record), position,
                       record_text(pending[instrument][0].data)));

      matched = pending[instrument][position];
      pending[instrument].delete(position);
      pending_total--;
      pending_bank[instrument % 4]--;
      merger_counter[M_RECORDS] = merger_counter[M_RECORDS] + 1;
      return position == 0;
    endfunction

    // Drops every expectation after the end check has reported it.
    function void forget_pending();
      for (int i = 0; i < 4096; i++)
        pending[i].delete();
      pending_total = 0;
      for (int b = 0; b < 4; b++)
        pending_bank[b] = 0;
    endfunction

    function void note_beat();
      merger_counter[M_BEATS] = merger_counter[M_BEATS] + 1;
    endfunction

    function void note_stall();
      merger_counter[M_STALLED] = merger_counter[M_STALLED] + 1;
    endfunction

    // Lists every record still expected, for the end of a test.
    function int report_missing(int limit);
      int shown;
      shown = 0;
      for (int i = 0; i < 4096; i++) begin
        foreach (pending[i][k]) begin
          if (shown < limit)
            $display("MISSING %s accepted at cycle %0d", record_text(pending[i][k].data),
                     pending[i][k].accepted_cycle);
          shown++;
        end
      end
      return shown;
    endfunction

    // APB WRITES
    // A write takes effect in the model when the bench issues it at a quiet time.
    function void apb_write(logic [11:0] address, logic [31:0] data, longint cycle);
      int bank;
      logic [7:0] offset;
      offset = address[7:0] & 8'hFC;

      if (address < 12'h100) begin
        case (offset)
          TOP_GAP_STICKY: gap_sticky = gap_sticky & ~data;
          TOP_GAP_COUNT: gap_count = '0;
          TOP_ACCEPTED: accepted = '0;
          default: ;
        endcase
      end else if (address < 12'h500) begin
        bank = int'(address[11:8]) - 1;
        if (offset >= BANK_RELEASED && offset <= BANK_GAPS)
          bank_counter[bank][offset / 4 - 1] = '0;
        else if (offset == BANK_REBASELINE)
          rebaseline(bank, int'(data[9:0]), cycle);
      end else if (address < 12'h600) begin
        if (offset >= MERGER_RECORDS && offset <= MERGER_STALLED)
          merger_counter[offset / 4 - 1] = '0;
      end
    endfunction

    // REGISTER PREDICTION
    // Returns 1 with the value and the bits to compare for a register that is
    // exactly predictable once the unit is quiet.
    function bit predict_register(logic [11:0] address, output logic [31:0] value,
                                  output logic [31:0] mask);
      int bank;
      logic [7:0] offset;
      offset = address[7:0] & 8'hFC;
      value = '0;
      mask = '1;

      if (address < 12'h100) begin
        case (offset)
          TOP_ID: value = ID_VALUE;
          TOP_STATUS: begin
            value = 32'd1;
            mask = 32'd1;
          end
          TOP_GAP_STICKY: value = gap_sticky;
          TOP_GAP_COUNT: value = gap_count;
          TOP_ACCEPTED: value = accepted;
          default: return 0;
        endcase
        return 1;
      end

      if (address < 12'h500) begin
        bank = int'(address[11:8]) - 1;
        if (offset == BANK_STATUS) begin
          value = 32'd1 | (32'(free_queues[bank]) << 8);
          mask = 32'h0000_7F03;
        end else if (offset >= BANK_RELEASED && offset <= BANK_GAPS) begin
          value = bank_counter[bank][offset / 4 - 1];
        end else if (offset == BANK_REBASELINE) begin
          return 0;
        end else begin
          value = '0;
        end
        return 1;
      end

      if (address < 12'h600) begin
        case (offset)
          MERGER_STATUS: begin
            value = 32'd1;
            mask = 32'd1;
          end
          MERGER_RECORDS: value = merger_counter[M_RECORDS];
          MERGER_BEATS: value = merger_counter[M_BEATS];
          MERGER_STALLED: value = merger_counter[M_STALLED];
          MERGER_BYPASSED: return 0;
          default: value = '0;
        endcase
        return 1;
      end
      return 0;
    endfunction

    // QUERIES FOR TESTS
    // A record that would take a hold queue if it were decided now.
    function bit would_allocate(logic [127:0] record);
      int bank;
      int index;
      logic [2:0] record_type;
      bank = int'(instrument_of(record) % 4);
      index = int'(instrument_of(record) / 4);
      record_type = type_of(record);
      if (record_type == TYPE_STATISTICS || record_type == TYPE_SNAPSHOT)
        return 0;
      return entry_state[bank][index] == ENTRY_NORMAL &&
             classify(sequence_of(record), entry_last[bank][index]) == CLASS_GAP;
    endfunction

    function logic [1:0] state_of(int instrument);
      return entry_state[instrument % 4][instrument / 4];
    endfunction

    function int held_of(int instrument);
      int queue;
      queue = entry_queue[instrument % 4][instrument / 4];
      if (queue < 0)
        return 0;
      return hold[instrument % 4][queue].size();
    endfunction

  endclass

endpackage
