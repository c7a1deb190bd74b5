module release_unit_tb;

  import release_pkg::*;
  import release_unit_tb_pkg::*;
  import release_unit_ref_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // RUN SETTINGS
  string run_name;
  int seed;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  int pclk_phase_ps;
  bit pclk_phase_random;
  longint max_cycles;

  // PORTS
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic in0_valid;
  logic [127:0] in0_data;
  logic in0_ready;
  logic in1_valid;
  logic [127:0] in1_data;
  logic in1_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic [1:0] out_keep;
  logic out_ready;
  logic [11:0] paddr;
  logic psel;
  logic penable;
  logic pwrite;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;

  release_unit dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in0_valid(in0_valid),
    .in0_data(in0_data),
    .in0_ready(in0_ready),
    .in1_valid(in1_valid),
    .in1_data(in1_data),
    .in1_ready(in1_ready),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_keep(out_keep),
    .out_ready(out_ready),
    .paddr(paddr),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  release_unit_ref model;

  // ERRORS AND TEST NAMES
  int errors;
  int test_errors;
  longint test_start_cycle;
  string current_test;
  string results[$];

  // CLOCKS
  longint cycle;
  int pclk_stretch_ps;

  // RESET STATE
  bit core_judged;                              // core outputs are judged once rst_n has acted
  bit apb_judged;
  int core_reset_edges;
  int apb_reset_edges;
  int apb_edges_since_release;
  longint core_release_cycle;
  bit waiting_first_ready;
  longint accepted_total;
  longint stalled_total;
  longint ready_low_total;                      // cycles with ingress ready low while a pair is offered

  // INGRESS DRIVER
  typedef struct {
    bit valid0;
    logic [127:0] data0;
    bit valid1;
    logic [127:0] data1;
  } pair_t;

  pair_t ingress_queue[$];
  pair_t offered;
  bit offer_active;

  // random traffic settings
  bit traffic_on;
  int traffic_load;                             // percent per stream and cycle
  int traffic_first;                            // first instrument
  int traffic_count;                            // number of instruments
  int traffic_stride;
  int percent_gap;
  int percent_fill;
  int percent_snapshot;
  int percent_duplicate;
  int percent_statistics;
  int percent_reserved;
  int percent_channel_gap;
  int percent_channel_old;
  int traffic_free_floor;                       // no new gap while a bank has fewer free queues

  logic [23:0] next_sequence[4096];
  logic [23:0] channel_next[CHANNELS];
  int hole_instrument[$];
  logic [23:0] hole_sequence[$];

  // EGRESS READY
  typedef enum int {
    READY_ALWAYS,
    READY_RANDOM,
    READY_STRETCHES,
    READY_MANUAL
  } ready_mode_t;

  ready_mode_t ready_mode;
  int ready_percent;
  int stretch_low_min;
  int stretch_low_max;
  int stretch_high_min;
  int stretch_high_max;
  int stretch_left;
  bit manual_ready;

  // HISTORY FOR THE LATENCY RULE
  localparam int HISTORY = 256;
  int accepted_at[HISTORY];
  bit ready_low_at[HISTORY];
  bit disturbed_at[HISTORY];                    // drain started, command or reset in flight
  int pending_at[HISTORY];
  bit command_in_flight;

  typedef struct {
    longint accepted_cycle;
    longint transfer_cycle;
  } latency_sample_t;

  latency_sample_t latency_samples[$];
  int latency_checked;
  int latency_min;
  int latency_max;

  // CORE MONITOR
  bit stall_held;
  logic [255:0] stall_data;
  logic [1:0] stall_keep;

  // APB MASTER
  bit apb_lock;
  bit apb_abort;
  int apb_last_waits;
  longint apb_setup_snapshot[4];
  longint apb_done_snapshot[4];

  // SCRIPTED INSTRUMENTS
  // Scripted tests take local indices from 0 upward, random traffic uses local
  // indices 512 to 1022, and local index 1023 only ever receives harmless commands.
  int next_local[4];

  // BACK-PRESSURE
  int flood[8];

  // BACKGROUND APB
  bit background_apb;

  // RESET SWEEPS
  int handshake_cycles;

  // TEST SEQUENCES
  // Test-side tasks live in a class, so that every call stays a call and the
  // simulator does not expand them into one process.
  class release_unit_tests;

    task automatic begin_test(string name);
      current_test = name;
      test_start_cycle = cycle;
      test_errors = 0;
      model.errors = 0;
      $display("TEST %s", name);
    endtask

    task automatic end_test();
      int failures;
      failures = test_errors + model.errors;
      errors += model.errors;
      model.errors = 0;
      results.push_back($sformatf("%-48s %s", current_test, failures == 0 ? "PASS" : "FAIL"));
      $display("TEST_END %s %s (%0d errors, %0d cycles)", current_test, failures == 0 ? "PASS" : "FAIL",
               failures, cycle - test_start_cycle);
    endtask

    task automatic traffic_defaults();
      traffic_load = 100;
      traffic_first = 0;
      traffic_count = 4096;
      traffic_stride = 1;
      percent_gap = 0;
      percent_fill = 0;
      percent_snapshot = 0;
      percent_duplicate = 0;
      percent_statistics = 0;
      percent_reserved = 0;
      percent_channel_gap = 0;
      percent_channel_old = 0;
      traffic_free_floor = 8;
    endtask

    // Counts that a write may meet, taken at the setup phase and at the completion.
    function automatic void apb_snapshot(output longint snapshot[4]);
      snapshot[0] = longint'(model.accepted);
      snapshot[1] = longint'(model.gap_count);
      snapshot[2] = longint'(model.bank_counter[0][C_RELEASED]);
      snapshot[3] = stalled_total;
    endfunction

    task automatic apb_access(input logic [11:0] address, input bit write, input logic [31:0] data,
                              input bit immediate, output logic [31:0] read_data,
                              output bit error, output bit aborted);
      int waits;
      while (apb_lock)
        @(negedge pclk);
      apb_lock = 1'b1;
      if (!immediate)
        @(negedge pclk);
      while (!presetn)
        @(negedge pclk);
      read_data = '0;
      error = 1'b0;
      aborted = 1'b0;
      apb_abort = 1'b0;

      paddr = address;
      pwrite = write;
      pwdata = write ? data : $urandom();
      psel = 1'b1;
      penable = 1'b0;
      apb_snapshot(apb_setup_snapshot);
      @(negedge pclk);
      if (apb_abort) begin
        aborted = 1'b1;
      end else begin
        penable = 1'b1;
        waits = 0;
        forever begin
          @(posedge pclk);
          if (apb_abort) begin
            aborted = 1'b1;
            break;
          end
          if (pready === 1'b1) begin
            read_data = prdata;
            error = pslverr;
            apb_last_waits = waits;
            apb_snapshot(apb_done_snapshot);
            break;
          end
          waits++;
          if (waits > 2000) begin
            bench_error($sformatf("APB access to 0x%03h never completes", address));
            break;
          end
        end
        if (!aborted) begin
          @(negedge pclk);
          if (!apb_abort) begin
            psel = 1'b0;
            penable = 1'b0;
          end
        end
      end
      apb_lock = 1'b0;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data,
                            output bit error);
      bit aborted;
      apb_access(address, 1'b0, '0, 1'b0, data, error, aborted);
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error);
      logic [31:0] unused;
      bit aborted;
      apb_access(address, 1'b1, data, 1'b0, unused, error, aborted);
    endtask

    // A write that the model follows once the unit has taken it.
    task automatic write_register(logic [11:0] address, logic [31:0] data);
      bit error;
      bit command;
      command = address >= 12'h100 && address < 12'h500 && address[7:0] == BANK_REBASELINE;
      if (command)
        command_in_flight = 1'b1;
      apb_write(address, data, error);
      if (error)
        bench_error($sformatf("write of 0x%03h ends with pslverr", address));
      else
        model.apb_write(address, data, cycle);
      repeat (4)
        @(negedge clk);
      command_in_flight = 1'b0;
    endtask

    task automatic expect_register(logic [11:0] address, logic [31:0] value, logic [31:0] mask);
      logic [31:0] data;
      bit error;
      apb_read(address, data, error);
      if (error)
        bench_error($sformatf("read of 0x%03h ends with pslverr", address));
      else if ((data & mask) !== (value & mask))
        bench_error($sformatf("register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                              address, data, value, mask));
    endtask

    task automatic check_register(logic [11:0] address);
      logic [31:0] value;
      logic [31:0] mask;
      if (model.predict_register(address, value, mask))
        expect_register(address, value, mask);
    endtask

    task automatic check_bank_registers(int bank);
      for (int offset = 0; offset <= 'h24; offset += 4)
        check_register(bank_address(bank, 8'(offset)));
    endtask

    task automatic check_top_registers();
      for (int offset = 0; offset <= 'h10; offset += 4)
        check_register(12'(offset));
    endtask

    task automatic check_merger_registers();
      logic [31:0] bypassed;
      logic [31:0] records;
      bit error;
      for (int offset = 0; offset <= 'h10; offset += 4)
        check_register(12'h500 + 12'(offset));
      apb_read(12'h504, records, error);
      apb_read(12'h50C, bypassed, error);
      if (error)
        bench_error("read of BYPASSED ends with pslverr");
      else if (bypassed > records)
        bench_error($sformatf("BYPASSED %0d exceeds RECORDS %0d", bypassed, records));
    endtask

    task automatic check_all_registers();
      check_top_registers();
      for (int b = 0; b < 4; b++)
        check_bank_registers(b);
      check_merger_registers();
    endtask

    // RESETS
    // rst_n falls in the low phase of clk and rises after the given number of
    // rising edges, so it is low for exactly that many clk cycles.
    task automatic core_reset_assert();
      rst_n = 1'b0;
      core_reset_edges = 0;
      model.reset_core(cycle);
      accepted_total = 0;
      stalled_total = 0;
      latency_samples.delete();
      hole_instrument.delete();
      hole_sequence.delete();
    endtask

    task automatic core_reset_release();
      rst_n = 1'b1;
      core_release_cycle = cycle;
      waiting_first_ready = 1'b1;
      core_judged = 1'b1;
    endtask

    task automatic core_reset(int edges);
      core_reset_assert();
      repeat (edges)
        @(posedge clk);
      @(negedge clk);
      core_reset_release();
    endtask

    task automatic apb_reset_assert();
      presetn = 1'b0;
      apb_reset_edges = 0;
      apb_abort = 1'b1;
      psel = 1'b0;
      penable = 1'b0;
    endtask

    task automatic apb_reset(int edges);
      apb_reset_assert();
      repeat (edges)
        @(posedge pclk);
      @(negedge pclk);
      presetn = 1'b1;
      apb_judged = 1'b1;
    endtask

    // WAITS
    task automatic wait_cycles(int count);
      repeat (count)
        @(negedge clk);
    endtask

    task automatic wait_ingress(int limit = 20000);
      int waited;
      waited = 0;
      while ((ingress_queue.size() > 0 || offer_active) && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (waited >= limit)
        bench_error("ingress does not take the offered records");
    endtask

    // Waits until every predicted record has left, with out_ready high.
    task automatic wait_idle(int settle = 64, int limit = 20000);
      int waited;
      int missing;
      traffic_on = 1'b0;
      wait_ingress(limit);
      ready_mode = READY_ALWAYS;
      waited = 0;
      while (model.pending_total > 0 && waited < limit) begin
        @(negedge clk);
        waited++;
      end
      if (model.pending_total > 0) begin
        missing = model.report_missing(8);
        bench_error($sformatf("%0d predicted records never left", missing));
        model.forget_pending();
      end
      wait_cycles(settle);
    endtask

    task automatic wait_core_ready();
      logic [31:0] status;
      bit error;
      int tries;
      tries = 0;
      do begin
        apb_read(TOP_STATUS, status, error);
        tries++;
      end while ((error || status[0] !== 1'b1) && tries < 40);
      if (tries >= 40)
        bench_error("STATUS never shows the clear done");
      while (in0_ready !== 1'b1 && tries < 10000) begin
        @(negedge clk);
        tries++;
      end
    endtask

    // SENDING
    task automatic push_pair(bit valid0, logic [127:0] data0, bit valid1, logic [127:0] data1);
      pair_t pair;
      pair.valid0 = valid0;
      pair.data0 = data0;
      pair.valid1 = valid1;
      pair.data1 = data1;
      ingress_queue.push_back(pair);
    endtask

    task automatic push_one(logic [127:0] data);
      if ($urandom_range(1, 0) == 0)
        push_pair(1'b1, data, 1'b0, '0);
      else
        push_pair(1'b0, '0, 1'b1, data);
    endtask

    task automatic send(int instrument, logic [23:0] sequence_number, logic [2:0] record_type = TYPE_UPDATE);
      push_one(make_record(instrument, sequence_number, record_type));
    endtask

    task automatic send_gap(int cycles);
      for (int i = 0; i < cycles; i++)
        push_pair(1'b0, '0, 1'b0, '0);
    endtask

    function automatic void expect_state(int instrument, logic [1:0] state, string where);
      if (model.state_of(instrument) != state)
        bench_error($sformatf("%s: scenario leaves instrument %0d in state %0d, not %0d", where,
                              instrument, model.state_of(instrument), state));
    endfunction

    function automatic int fresh(int bank);
      int instrument;
      instrument = instrument_at(bank, next_local[bank]);
      next_local[bank] = (next_local[bank] + 1) % 512;
      return instrument;
    endfunction

    task automatic random_traffic_range();
      traffic_first = 2048;
      traffic_count = 2044;
      traffic_stride = 1;
    endtask

    task automatic send_channel(int instrument, logic [23:0] sequence_number, logic [2:0] record_type,
                                int channel, logic [23:0] channel_sequence);
      push_pair(1'b1, build_record(instrument, sequence_number, record_type, channel, channel_sequence),
                1'b0, '0);
    endtask

    task automatic end_of_run_registers();
      begin_test("end_of_run_registers");
      wait_idle();
      check_all_registers();
      end_test();
    endtask

    // LATENCY
    task automatic latency_low_load();
      int checked_before;
      int instrument;
      begin_test("latency_low_load");
      wait_idle();
      checked_before = latency_checked;
      for (int i = 0; i < 24; i++) begin
        instrument = fresh(i % 4);
        send(instrument, next_sequence[instrument]);
        if (i % 3 == 2)
          send(instrument, next_sequence[instrument] + 24'd1, TYPE_STATISTICS);
        wait_cycles(32 + $urandom_range(8, 0));
      end
      wait_idle();
      if (latency_checked - checked_before < 16)
        bench_error($sformatf("only %0d records met the latency rule", latency_checked - checked_before));
      $display("INFO latency checked on %0d records, %0d to %0d cycles", latency_checked - checked_before,
               latency_min, latency_max);
      end_test();
    endtask

    // GAPS AND DRAINS
    task automatic gap_snapshot_drain();
      int a;
      int b;
      begin_test("gap_snapshot_drain");
      a = fresh(0);
      send(a, 24'd100);
      send(a, 24'd101);
      send(a, 24'd103);
      send(a, 24'd104);
      send(a, 24'd105);
      wait_idle(16);
      expect_state(a, ENTRY_SUSPECT_QUEUE, "three held");
      send(a, 24'd104, TYPE_SNAPSHOT);
      send(a, 24'd106);
      wait_idle(16);
      expect_state(a, ENTRY_NORMAL, "snapshot drain");

      // a snapshot that supersedes the whole queue
      b = fresh(3);
      send(b, 24'd7000);
      send(b, 24'd7002);
      send(b, 24'd7003);
      send(b, 24'd7005);
      send(b, 24'd7010, TYPE_SNAPSHOT);
      send(b, 24'd7011);
      wait_idle(16);
      expect_state(b, ENTRY_NORMAL, "superseding snapshot");
      check_bank_registers(0);
      check_bank_registers(3);
      end_test();
    endtask

    task automatic gap_fill_drain();
      int a;
      int b;
      begin_test("gap_fill_drain");
      a = fresh(1);
      send(a, 24'd10);
      send(a, 24'd12);
      send(a, 24'd13);
      send(a, 24'd11, TYPE_GAP_FILL);
      send(a, 24'd14);
      wait_idle(16);
      expect_state(a, ENTRY_NORMAL, "single hole");

      // two holes, the first fill stops the drain at the second hole
      b = fresh(2);
      send(b, 24'd20);
      send(b, 24'd23);
      send(b, 24'd24);
      send(b, 24'd21, TYPE_GAP_FILL);
      wait_idle(16);
      expect_state(b, ENTRY_SUSPECT_QUEUE, "drain stopped");
      send(b, 24'd22, TYPE_GAP_FILL);
      send(b, 24'd25);
      wait_idle(16);
      expect_state(b, ENTRY_NORMAL, "second fill");
      check_bank_registers(1);
      check_bank_registers(2);
      end_test();
    endtask

    task automatic dr2_gap_fill_with_live_traffic();
      int a;
      logic [127:0] fill;
      begin_test("dr2_gap_fill_with_live_traffic");
      for (int offset = 0; offset < 6; offset++) begin
        a = fresh(2);
        send(a, 24'd100);
        send(a, 24'd102);
        wait_idle(16);
        fill = make_record(a, 24'd101, TYPE_GAP_FILL);
        if (offset == 0) begin
          push_pair(1'b1, fill, 1'b1, make_record(a, 24'd103, TYPE_UPDATE));
        end else begin
          push_pair(1'b1, fill, 1'b0, '0);
          send_gap(offset - 1);
          push_pair(1'b0, '0, 1'b1, make_record(a, 24'd103, TYPE_UPDATE));
        end
        push_pair(1'b1, make_record(a, 24'd104, TYPE_UPDATE), 1'b1, make_record(a, 24'd105, TYPE_UPDATE));
        push_pair(1'b1, make_record(a, 24'd106, TYPE_UPDATE), 1'b0, '0);
        wait_idle(16);
        expect_state(a, ENTRY_NORMAL, $sformatf("offset %0d", offset));
      end
      end_test();
    endtask

    task automatic dr3_two_holes_back_to_back_gap_fills();
      int a;
      begin_test("dr3_two_holes_back_to_back_gap_fills");
      for (int variant = 0; variant < 4; variant++) begin
        a = fresh(variant);
        send(a, 24'd100);
        send(a, 24'd102);
        send(a, 24'd104);
        wait_idle(16);
        case (variant)
          0: push_pair(1'b1, make_record(a, 24'd101, TYPE_GAP_FILL),
                       1'b1, make_record(a, 24'd103, TYPE_GAP_FILL));
          1: begin
            push_pair(1'b0, '0, 1'b1, make_record(a, 24'd101, TYPE_GAP_FILL));
            push_pair(1'b1, make_record(a, 24'd103, TYPE_GAP_FILL), 1'b0, '0);
          end
          2: begin
            push_pair(1'b1, make_record(a, 24'd101, TYPE_GAP_FILL), 1'b0, '0);
            push_pair(1'b0, '0, 1'b1, make_record(a, 24'd103, TYPE_GAP_FILL));
            push_pair(1'b1, make_record(a, 24'd105, TYPE_UPDATE), 1'b0, '0);
          end
          default: begin
            // the second fill first: it is held behind 104
            push_pair(1'b1, make_record(a, 24'd103, TYPE_GAP_FILL),
                      1'b1, make_record(a, 24'd101, TYPE_GAP_FILL));
            push_pair(1'b1, make_record(a, 24'd106, TYPE_SNAPSHOT), 1'b0, '0);
          end
        endcase
        wait_idle(16);
        expect_state(a, ENTRY_NORMAL, $sformatf("variant %0d", variant));
      end
      end_test();
    endtask

    task automatic dr3_snapshot_during_drain();
      int a;
      begin_test("dr3_snapshot_during_drain");
      for (int variant = 0; variant < 4; variant++) begin
        a = fresh(variant);
        send(a, 24'd100);
        if (variant < 2) begin
          send(a, 24'd102);
          send(a, 24'd103);
          send(a, 24'd105);
          send(a, 24'd106);
        end else begin
          for (int s = 102; s < 100 + QUEUE_DEPTH; s++)
            send(a, 24'(s));
        end
        wait_idle(16);
        case (variant)
          // the drain stops at 105, the snapshot releases the rest
          0: push_pair(1'b1, make_record(a, 24'd101, TYPE_GAP_FILL),
                       1'b1, make_record(a, 24'd104, TYPE_SNAPSHOT));
          // the snapshot supersedes the held records
          1: begin
            push_pair(1'b1, make_record(a, 24'd101, TYPE_GAP_FILL), 1'b0, '0);
            push_pair(1'b1, make_record(a, 24'd110, TYPE_SNAPSHOT), 1'b0, '0);
          end
          // a snapshot older than the drained records is stale and must not move L back
          2: begin
            push_pair(1'b1, make_record(a, 24'd101, TYPE_GAP_FILL), 1'b0, '0);
            push_pair(1'b0, '0, 1'b1, make_record(a, 24'(100 + QUEUE_DEPTH / 2), TYPE_SNAPSHOT));
          end
          default: push_pair(1'b1, make_record(a, 24'd101, TYPE_GAP_FILL),
                             1'b1, make_record(a, 24'(100 + QUEUE_DEPTH / 2), TYPE_SNAPSHOT));
        endcase
        if (variant == 0)
          push_pair(1'b1, make_record(a, 24'd107, TYPE_UPDATE), 1'b0, '0);
        else if (variant == 1)
          push_pair(1'b1, make_record(a, 24'd111, TYPE_UPDATE), 1'b0, '0);
        else
          push_pair(1'b1, make_record(a, 24'(100 + QUEUE_DEPTH), TYPE_UPDATE), 1'b0, '0);
        wait_idle(16);
        expect_state(a, ENTRY_NORMAL, $sformatf("variant %0d", variant));
      end
      end_test();
    endtask

    task automatic refused_live_not_overtaken();
      int a;
      int other;
      begin_test("refused_live_not_overtaken");
      for (int variant = 0; variant < 3; variant++) begin
        a = fresh(3);
        other = fresh(3);
        send(a, 24'd7);
        send(other, 24'd500);
        send(a, 24'd9);
        if (variant == 2)
          for (int s = 10; s < 8 + QUEUE_DEPTH; s++)
            send(a, 24'(s));
        wait_idle(16);
        if (variant == 0) begin
          push_pair(1'b1, make_record(a, 24'd8, TYPE_GAP_FILL), 1'b1, make_record(a, 24'd10, TYPE_UPDATE));
          push_pair(1'b1, make_record(a, 24'd11, TYPE_UPDATE), 1'b0, '0);
        end else if (variant == 1) begin
          push_pair(1'b1, make_record(a, 24'd8, TYPE_GAP_FILL), 1'b1, make_record(other, 24'd501, TYPE_UPDATE));
          push_pair(1'b1, make_record(a, 24'd10, TYPE_UPDATE), 1'b1, make_record(other, 24'd502, TYPE_UPDATE));
          push_pair(1'b1, make_record(other, 24'd503, TYPE_UPDATE), 1'b1, make_record(a, 24'd11, TYPE_UPDATE));
        end else begin
          push_pair(1'b1, make_record(a, 24'd8, TYPE_GAP_FILL), 1'b1, make_record(a, 24'(8 + QUEUE_DEPTH), TYPE_UPDATE));
          push_pair(1'b1, make_record(other, 24'd501, TYPE_UPDATE), 1'b1, make_record(a, 24'(9 + QUEUE_DEPTH), TYPE_UPDATE));
          push_pair(1'b1, make_record(a, 24'(10 + QUEUE_DEPTH), TYPE_UPDATE), 1'b1, make_record(other, 24'd502, TYPE_UPDATE));
        end
        wait_idle(16);
        expect_state(a, ENTRY_NORMAL, $sformatf("variant %0d", variant));
      end
      check_bank_registers(3);
      end_test();
    endtask


    task automatic dr4_gap_burst_one_bank();
      int burst[24];
      begin_test("dr4_gap_burst_one_bank");
      for (int i = 0; i < 24; i++) begin
        burst[i] = fresh(2);
        send(burst[i], 24'(1000 + i));
      end
      wait_idle(16);
      for (int round = 0; round < 2; round++)
        for (int i = 0; i < 24; i += 2)
          push_pair(1'b1, make_record(burst[i], 24'(1002 + i + round), TYPE_UPDATE),
                    1'b1, make_record(burst[i + 1], 24'(1003 + i + round), TYPE_UPDATE));
      wait_idle(16);
      for (int i = 0; i < 24; i++)
        expect_state(burst[i], ENTRY_SUSPECT_QUEUE, "burst held");
      check_register(bank_address(2, BANK_STATUS));
      for (int i = 0; i < 24; i += 2)
        push_pair(1'b1, make_record(burst[i + 1], 24'(1002 + i), TYPE_GAP_FILL),
                  1'b1, make_record(burst[i], 24'(1001 + i), TYPE_GAP_FILL));
      wait_idle(16);
      for (int i = 0; i < 24; i++)
        expect_state(burst[i], ENTRY_NORMAL, "burst drained");
      check_bank_registers(2);
      end_test();
    endtask

    // The updates of the third instrument wait in the input buffer behind the first drain's
    // replays, so one of them is appended in the cycle after the last pop. The engine then
    // takes up the full second queue while B3 holds the third queue, which has two records.
    task automatic next_drain_behind_append();
      int first;
      int second;
      int third;
      begin_test("next_drain_behind_append");
      for (int bank = 0; bank < 4; bank++) begin
        for (int lead = 1; lead < 5; lead++) begin
          first = fresh(bank);
          second = fresh(bank);
          third = fresh(bank);

          // baselines, gaps and held records
          send(first, 24'd100);
          send(second, 24'd200);
          send(third, 24'd300);
          for (int s = 102; s < 102 + QUEUE_DEPTH - 2; s++)
            send(first, 24'(s));
          for (int s = 202; s < 202 + QUEUE_DEPTH; s++)
            send(second, 24'(s));
          send(third, 24'd302);
          wait_idle(16);

          // both fills, then updates for the third
          push_pair(1'b1, make_record(first, 24'd101, TYPE_GAP_FILL),
                    1'b1, make_record(second, 24'd201, TYPE_GAP_FILL));
          send_gap(lead);
          push_pair(1'b1, make_record(third, 24'd303, TYPE_UPDATE), 1'b0, '0);
          push_pair(1'b0, '0, 1'b1, make_record(third, 24'd304, TYPE_UPDATE));
          wait_idle(16);
          expect_state(first, ENTRY_NORMAL, $sformatf("bank %0d lead %0d first", bank, lead));
          expect_state(second, ENTRY_NORMAL, $sformatf("bank %0d lead %0d second", bank, lead));

          // drain the third
          send(third, 24'd301, TYPE_GAP_FILL);
          wait_idle(16);
          expect_state(third, ENTRY_NORMAL, $sformatf("bank %0d lead %0d third", bank, lead));
        end
        check_bank_registers(bank);
      end
      end_test();
    endtask

    task automatic run_gaps();
      latency_low_load();
      gap_snapshot_drain();
      gap_fill_drain();
      dr2_gap_fill_with_live_traffic();
      dr3_two_holes_back_to_back_gap_fills();
      dr3_snapshot_during_drain();
      refused_live_not_overtaken();
      dr4_gap_burst_one_bank();
      next_drain_behind_append();
      end_of_run_registers();
    endtask

    // QUEUES
    task automatic no_free_queue();
      int suspects[HOLD_QUEUES];
      int x;
      int y;
      begin_test("no_free_queue");
      for (int i = 0; i < HOLD_QUEUES; i++) begin
        suspects[i] = fresh(3);
        send(suspects[i], 24'd200);
      end
      x = fresh(3);
      y = fresh(3);
      send(x, 24'd300);
      send(y, 24'd400);
      wait_idle(16);
      for (int i = 0; i < HOLD_QUEUES; i += 2)
        push_pair(1'b1, make_record(suspects[i], 24'd202, TYPE_UPDATE),
                  1'b1, make_record(suspects[i + 1], 24'd203, TYPE_UPDATE));
      wait_idle(16);
      check_register(bank_address(3, BANK_STATUS));

      // a gap with every queue taken
      send(x, 24'd302);
      send(y, 24'd402);
      wait_idle(16);
      expect_state(x, ENTRY_SUSPECT_NO_QUEUE, "no queue");
      check_register(bank_address(3, BANK_NO_QUEUE));
      end_test();

      begin_test("suspect_without_queue_snapshot");
      send(x, 24'd301);
      send(x, 24'd303);
      send(x, 24'd300);
      send(x, 24'd300, TYPE_SNAPSHOT);
      send(x, 24'd77, TYPE_STATISTICS);
      send(x, 24'd304, TYPE_SNAPSHOT);
      send(x, 24'd305);
      wait_idle(16);
      expect_state(x, ENTRY_NORMAL, "snapshot recovers");

      // freeing queues does not recover an instrument without a queue
      for (int i = 0; i < HOLD_QUEUES; i += 2)
        push_pair(1'b1, make_record(suspects[i], 24'd201, TYPE_GAP_FILL),
                  1'b1, make_record(suspects[i + 1], 24'd201, TYPE_GAP_FILL));
      wait_idle(16);
      for (int i = 1; i < HOLD_QUEUES; i += 2)
        send(suspects[i], 24'd202, TYPE_GAP_FILL);
      wait_idle(400);
      send(y, 24'd403);
      send(y, 24'd404);
      wait_idle(16);
      expect_state(y, ENTRY_SUSPECT_NO_QUEUE, "still without queue");
      send(y, 24'd410, TYPE_SNAPSHOT);
      send(y, 24'd412);
      send(y, 24'd411, TYPE_GAP_FILL);
      wait_idle(16);
      expect_state(y, ENTRY_NORMAL, "snapshot, gap and fill");
      check_bank_registers(3);
      end_test();
    endtask

    task automatic dr6_fill_queue_to_depth();
      int a;
      int b;
      begin_test("dr6_fill_queue_to_depth");
      a = fresh(0);
      send(a, 24'd1);
      for (int s = 3; s < 3 + QUEUE_DEPTH; s++)
        send(a, 24'(s));
      wait_idle(16);
      if (model.held_of(a) != QUEUE_DEPTH)
        bench_error($sformatf("scenario holds %0d records, not %0d", model.held_of(a), QUEUE_DEPTH));
      check_bank_registers(0);

      // one more on a full queue is dropped
      send(a, 24'(3 + QUEUE_DEPTH));
      send(a, 24'(4 + QUEUE_DEPTH), TYPE_GAP_FILL);
      wait_idle(16);
      check_register(bank_address(0, BANK_FULL));
      send(a, 24'd2, TYPE_GAP_FILL);
      send(a, 24'(3 + QUEUE_DEPTH));
      wait_idle(16);
      expect_state(a, ENTRY_NORMAL, "full queue drained");

      // the same across both hold SRAMs with the queue head moved
      b = fresh(0);
      send(b, 24'd50);
      send(b, 24'd52);
      send(b, 24'd53);
      send(b, 24'd55);
      send(b, 24'd51, TYPE_GAP_FILL);
      for (int s = 56; s < 56 + QUEUE_DEPTH - 1; s++)
        send(b, 24'(s));
      send(b, 24'(56 + QUEUE_DEPTH));
      wait_idle(16);
      send(b, 24'd54, TYPE_GAP_FILL);
      wait_idle(16);
      check_bank_registers(0);
      end_test();
    endtask

    task automatic stale_and_duplicate();
      int a;
      int b;
      int c;
      begin_test("stale_and_duplicate");
      a = fresh(1);
      send(a, 24'd50);
      send(a, 24'd50);
      send(a, 24'd49);
      send(a, 24'd50 - 24'h80_0000);
      send(a, 24'd50, TYPE_SNAPSHOT);
      send(a, 24'd45, TYPE_GAP_FILL);
      send(a, 24'd51);
      wait_idle(16);
      expect_state(a, ENTRY_NORMAL, "stale records");

      // the edges of the serial compare
      b = fresh(1);
      send(b, 24'd1000);
      send(b, 24'd1000 + 24'h80_0000);
      send(b, 24'd1000 + 24'h7F_FFFF);
      wait_idle(16);
      expect_state(b, ENTRY_SUSPECT_QUEUE, "largest gap");
      send(b, 24'd1000 + 24'h80_0000, TYPE_SNAPSHOT);
      send(b, 24'd1000 + 24'h7F_FFFF, TYPE_SNAPSHOT);
      send(b, 24'd1000 + 24'h80_0000);
      wait_idle(16);
      expect_state(b, ENTRY_NORMAL, "snapshot at the edge");

      // duplicates while suspect are held and dropped on the drain
      c = fresh(1);
      send(c, 24'd60);
      send(c, 24'd62);
      send(c, 24'd62);
      send(c, 24'd59);
      send(c, 24'd60, TYPE_GAP_FILL);
      send(c, 24'd63);
      send(c, 24'd61, TYPE_GAP_FILL);
      send(c, 24'd61, TYPE_GAP_FILL);
      send(c, 24'd64);
      wait_idle(16);
      expect_state(c, ENTRY_NORMAL, "duplicates while suspect");
      check_bank_registers(1);
      end_test();
    endtask

    task automatic statistics_unchecked();
      int a;
      int b;
      int c;
      int channel;
      begin_test("statistics_unchecked");
      a = fresh(2);
      send(a, 24'd9, TYPE_STATISTICS);
      send(a, 24'd500);
      send(a, 24'd3, TYPE_STATISTICS);
      send(a, 24'd501);
      b = fresh(2);
      send(b, 24'd10);
      send(b, 24'd12);
      send(b, 24'd12, TYPE_STATISTICS);
      send(b, 24'd13);
      send(b, 24'd0, TYPE_STATISTICS);
      send(b, 24'd11, TYPE_GAP_FILL);
      send(b, 24'd14, TYPE_STATISTICS);
      send(b, 24'd14);
      wait_idle(16);
      expect_state(a, ENTRY_NORMAL, "statistics leave no entry");
      expect_state(b, ENTRY_NORMAL, "statistics while suspect");

      // a statistics record with a channel gap carries both bits
      c = fresh(2);
      channel = 17;
      send_channel(c, 24'd5, TYPE_STATISTICS, channel, channel_next[channel]);
      send_channel(c, 24'd6, TYPE_STATISTICS, channel, channel_next[channel] + 24'd3);
      channel_next[channel] = channel_next[channel] + 24'd4;
      wait_idle(16);
      expect_state(c, ENTRY_NOT_VALID, "statistics only");
      check_bank_registers(2);
      end_test();
    endtask

    task automatic reserved_types_as_updates();
      int a;
      begin_test("reserved_types_as_updates");
      a = fresh(3);
      send(a, 24'd40, 3'd4);
      send(a, 24'd41, 3'd5);
      send(a, 24'd43, 3'd6);
      send(a, 24'd42, 3'd7);
      send(a, 24'd42, TYPE_GAP_FILL);
      send(a, 24'd44, 3'd4);
      wait_idle(16);
      expect_state(a, ENTRY_NORMAL, "reserved types");
      end_test();
    endtask

    // Every queue of every bank gets its head moved to one of four slots, is refilled to the
    // full depth and is drained back to back with the others, so that all but the first
    // wait for the drain engine with a full count. Allocation is in order, because the
    // bank has all its queues free when the test starts.
    task automatic moved_heads_full_drains();
      int a[4][HOLD_QUEUES];
      int popped;
      int k;
      begin_test("moved_heads_full_drains");
      for (int bank = 0; bank < 4; bank++)
        for (int q = 0; q < HOLD_QUEUES; q++) begin
          a[bank][q] = fresh(bank);
          send(a[bank][q], 24'd100);
        end
      wait_idle(16);

      // a first hole, 1 to 4 records, a second hole and two records
      for (int bank = 0; bank < 4; bank++)
        for (int q = 0; q < HOLD_QUEUES; q++) begin
          popped = 1 + q % 4;
          for (int s = 102; s < 102 + popped; s++)
            send(a[bank][q], 24'(s));
          send(a[bank][q], 24'(103 + popped));
          send(a[bank][q], 24'(104 + popped));
        end
      wait_idle(16);

      // the first fill pops the records ahead of the second hole
      for (int bank = 0; bank < 4; bank++)
        for (int q = 0; q < HOLD_QUEUES; q += 2)
          push_pair(1'b1, make_record(a[bank][q], 24'd101, TYPE_GAP_FILL),
                    1'b1, make_record(a[bank][q + 1], 24'd101, TYPE_GAP_FILL));
      wait_idle(16);
      for (int bank = 0; bank < 4; bank++)
        for (int q = 0; q < HOLD_QUEUES; q++) begin
          expect_state(a[bank][q], ENTRY_SUSPECT_QUEUE, "drain stopped");
          if (model.held_of(a[bank][q]) != 2)
            bench_error($sformatf("scenario holds %0d records of %0d, not 2", model.held_of(a[bank][q]),
                                  a[bank][q]));
        end

      // appends behind the moved heads up to the depth
      for (int q = 0; q < HOLD_QUEUES; q++)
        for (int bank = 0; bank < 4; bank++) begin
          popped = 1 + q % 4;
          for (int s = 105 + popped; s < 103 + popped + QUEUE_DEPTH; s++)
            send(a[bank][q], 24'(s));
        end
      wait_idle(16);
      for (int bank = 0; bank < 4; bank++)
        for (int q = 0; q < HOLD_QUEUES; q++)
          if (model.held_of(a[bank][q]) != QUEUE_DEPTH)
            bench_error($sformatf("scenario holds %0d records of %0d, not %0d", model.held_of(a[bank][q]),
                                  a[bank][q], QUEUE_DEPTH));

      // second fills back to back, the highest queue first on odd banks
      for (int bank = 0; bank < 4; bank++)
        for (int i = 0; i < HOLD_QUEUES; i += 2) begin
          k = bank % 2 == 0 ? i : HOLD_QUEUES - 2 - i;
          push_pair(1'b1, make_record(a[bank][k], 24'(103 + k % 4), TYPE_GAP_FILL),
                    1'b1, make_record(a[bank][k + 1], 24'(103 + (k + 1) % 4), TYPE_GAP_FILL));
        end
      wait_idle(16);
      for (int bank = 0; bank < 4; bank++)
        for (int q = 0; q < HOLD_QUEUES; q++) begin
          popped = 1 + q % 4;
          expect_state(a[bank][q], ENTRY_NORMAL, "full queues drained");
          send(a[bank][q], 24'(103 + popped + QUEUE_DEPTH));
        end
      wait_idle(16);
      for (int bank = 0; bank < 4; bank++)
        check_bank_registers(bank);
      end_test();
    endtask

    // Each bank takes gap, gap, next, next back to back for every one of its queues. The next
    // record then finds the queue that its gap took two cycles ahead through the bypass of
    // the queue state, not through the one-cycle forward.
    task automatic owner_lookup_behind_allocation();
      int a[4][HOLD_QUEUES];
      begin_test("owner_lookup_behind_allocation");
      for (int bank = 0; bank < 4; bank++)
        for (int q = 0; q < HOLD_QUEUES; q++) begin
          a[bank][q] = fresh(bank);
          send(a[bank][q], 24'd300);
        end
      wait_idle(16);

      // The model cannot order the last allocations of a bank within 400 cycles of a free.
      wait_cycles(400);

      // gaps and the owners' next records
      for (int bank = 0; bank < 4; bank++)
        for (int q = 0; q < HOLD_QUEUES; q += 2) begin
          push_pair(1'b1, make_record(a[bank][q], 24'd302, TYPE_UPDATE),
                    1'b1, make_record(a[bank][q + 1], 24'd302, TYPE_UPDATE));
          push_pair(1'b1, make_record(a[bank][q], 24'd303, TYPE_UPDATE),
                    1'b1, make_record(a[bank][q + 1], 24'd303, TYPE_UPDATE));
        end
      wait_idle(16);
      for (int bank = 0; bank < 4; bank++) begin
        for (int q = 0; q < HOLD_QUEUES; q++) begin
          expect_state(a[bank][q], ENTRY_SUSPECT_QUEUE, "gap held");
          if (model.held_of(a[bank][q]) != 2)
            bench_error($sformatf("scenario holds %0d records of %0d, not 2", model.held_of(a[bank][q]),
                                  a[bank][q]));
        end
        check_register(bank_address(bank, BANK_STATUS));
      end

      // fills drain both held records of every queue
      for (int bank = 0; bank < 4; bank++)
        for (int q = 0; q < HOLD_QUEUES; q += 2)
          push_pair(1'b1, make_record(a[bank][q], 24'd301, TYPE_GAP_FILL),
                    1'b1, make_record(a[bank][q + 1], 24'd301, TYPE_GAP_FILL));
      wait_idle(16);
      for (int bank = 0; bank < 4; bank++) begin
        for (int q = 0; q < HOLD_QUEUES; q++)
          expect_state(a[bank][q], ENTRY_NORMAL, "queues drained");
        check_bank_registers(bank);
      end
      end_test();
    endtask

    // Queues 0 and 1 are freed while 2 to 7 stay held, and two gaps then allocate back to
    // back. The second gap must take queue 1, the second free candidate, and never a queue
    // that is still held.
    task automatic back_to_back_gaps_below_held_queues();
      int a[4][8];
      int x[4];
      int y[4];
      begin_test("back_to_back_gaps_below_held_queues");
      for (int bank = 0; bank < 4; bank++) begin
        for (int q = 0; q < 8; q++) begin
          a[bank][q] = fresh(bank);
          send(a[bank][q], 24'd500);
        end
        x[bank] = fresh(bank);
        y[bank] = fresh(bank);
        send(x[bank], 24'd600);
        send(y[bank], 24'd700);
      end
      wait_idle(16);

      // one gap at a time, so that queue q goes to a[bank][q]
      for (int q = 0; q < 8; q++)
        for (int bank = 0; bank < 4; bank++) begin
          on_in0(u(a[bank][q], 502));
          idle_cycles(2);
        end
      wait_idle(16);

      // queues 0 and 1 drain and are freed
      for (int bank = 0; bank < 4; bank++)
        on_both(g(a[bank][0], 501), g(a[bank][1], 501));
      wait_idle(16);
      for (int bank = 0; bank < 4; bank++) begin
        expect_state(a[bank][0], ENTRY_NORMAL, "queue 0 drained");
        expect_state(a[bank][1], ENTRY_NORMAL, "queue 1 drained");
        check_register(bank_address(bank, BANK_STATUS));
      end

      // two gaps of one bank back to back
      for (int bank = 0; bank < 4; bank++) begin
        on_both(u(x[bank], 602), u(y[bank], 702));
        idle_cycles(4);
        on_both(u(x[bank], 603), u(y[bank], 703));
        idle_cycles(4);
      end
      wait_idle(16);
      for (int bank = 0; bank < 4; bank++) begin
        expect_state(x[bank], ENTRY_SUSPECT_QUEUE, "x held");
        expect_state(y[bank], ENTRY_SUSPECT_QUEUE, "y held");
        for (int q = 2; q < 8; q++)
          if (model.held_of(a[bank][q]) != 1)
            bench_error($sformatf("scenario holds %0d records of %0d, not 1", model.held_of(a[bank][q]),
                                  a[bank][q]));
        check_register(bank_address(bank, BANK_STATUS));
      end

      // fills release every held record in order
      for (int bank = 0; bank < 4; bank++) begin
        for (int q = 2; q < 8; q += 2)
          on_both(g(a[bank][q], 501), g(a[bank][q + 1], 501));
        on_both(g(x[bank], 601), g(y[bank], 701));
      end
      wait_idle(16);
      for (int bank = 0; bank < 4; bank++) begin
        for (int q = 2; q < 8; q++)
          expect_state(a[bank][q], ENTRY_NORMAL, "held queues drained");
        expect_state(x[bank], ENTRY_NORMAL, "x drained");
        expect_state(y[bank], ENTRY_NORMAL, "y drained");
        check_bank_registers(bank);
      end
      end_test();
    endtask

    task automatic run_queues();
      no_free_queue();
      dr6_fill_queue_to_depth();
      moved_heads_full_drains();
      owner_lookup_behind_allocation();
      back_to_back_gaps_below_held_queues();
      stale_and_duplicate();
      statistics_unchecked();
      reserved_types_as_updates();
      end_of_run_registers();
    endtask

    function automatic logic [127:0] flood_record();
      int instrument;
      instrument = flood[$urandom_range(7, 0)];
      next_sequence[instrument] = next_sequence[instrument] + 24'd1;
      return make_record(instrument, next_sequence[instrument] - 24'd1, TYPE_UPDATE);
    endfunction

    task automatic set_flood(int bank);
      for (int i = 0; i < 8; i++)
        flood[i] = fresh(bank);
    endtask

    // One instrument on both streams among records for a congested bank.
    task automatic one_instrument_phase(int instrument, int pairs);
      logic [23:0] s;
      int pattern;
      s = next_sequence[instrument];
      for (int i = 0; i < pairs; i++) begin
        pattern = $urandom_range(5, 0);
        case (pattern)
          0: begin
            push_pair(1'b1, make_record(instrument, s, TYPE_UPDATE), 1'b1, make_record(instrument, s + 24'd1, TYPE_UPDATE));
            s = s + 24'd2;
          end
          1: begin
            push_pair(1'b1, flood_record(), 1'b1, make_record(instrument, s, TYPE_UPDATE));
            push_pair(1'b1, make_record(instrument, s + 24'd1, TYPE_UPDATE), 1'b1, flood_record());
            s = s + 24'd2;
          end
          2: begin
            push_pair(1'b0, '0, 1'b1, make_record(instrument, s, TYPE_UPDATE));
            push_pair(1'b1, make_record(instrument, s + 24'd1, TYPE_UPDATE), 1'b0, '0);
            s = s + 24'd2;
          end
          default: push_pair(1'b1, flood_record(), 1'b1, flood_record());
        endcase
      end
      next_sequence[instrument] = s;
    endtask

    task automatic dr1_lockstep_backpressure();
      int instrument;
      begin_test("dr1_lockstep_backpressure");

      // its own bank congested, egress slow
      instrument = fresh(1);
      set_flood(1);
      next_sequence[instrument] = 24'd1000;
      ready_mode = READY_RANDOM;
      ready_percent = 30;
      one_instrument_phase(instrument, 300);
      wait_ingress();
      wait_idle(16);
      expect_state(instrument, ENTRY_NORMAL, "own bank");

      // another bank congested
      set_flood(2);
      ready_mode = READY_RANDOM;
      ready_percent = 60;
      one_instrument_phase(instrument, 300);
      wait_ingress();
      wait_idle(16);
      expect_state(instrument, ENTRY_NORMAL, "other bank");

      // egress stopped long enough to fill the merger
      set_flood(0);
      ready_mode = READY_MANUAL;
      manual_ready = 1'b0;
      one_instrument_phase(instrument, 400);
      wait_cycles(600);
      manual_ready = 1'b1;
      wait_ingress();
      wait_idle(16);
      expect_state(instrument, ENTRY_NORMAL, "egress stopped");
      end_test();
    endtask

    task automatic dr9_long_backpressure();
      longint accepted_before;
      longint stalled_before;
      begin_test("dr9_long_backpressure");
      traffic_defaults();
      random_traffic_range();
      traffic_count = 384;
      percent_gap = 2;
      percent_fill = 3;
      percent_snapshot = 1;
      percent_duplicate = 2;
      percent_statistics = 2;
      percent_reserved = 2;
      percent_channel_gap = 1;
      percent_channel_old = 1;
      ready_mode = READY_STRETCHES;
      stretch_low_min = 150;
      stretch_low_max = 900;
      stretch_high_min = 30;
      stretch_high_max = 300;
      stretch_left = 0;
      accepted_before = accepted_total;
      stalled_before = stalled_total;
      traffic_on = 1'b1;
      wait_cycles(7000);
      traffic_on = 1'b0;
      wait_idle();
      $display("INFO %0d records accepted, %0d stalled cycles", accepted_total - accepted_before,
               stalled_total - stalled_before);
      traffic_defaults();
      end_test();
    endtask

    // Merger STATUS read after every record while the lanes fill past half their depth
    // with the egress stopped. Statistics records are used because they are always released.
    task automatic merger_status_half_full();
      int instrument;
      begin_test("merger_status_half_full");
      wait_idle(16);
      ready_mode = READY_MANUAL;
      manual_ready = 1'b0;
      for (int n = 0; n < 112; n += 2)
        push_pair(1'b1, make_record(fresh(n % 4), 24'(n), TYPE_STATISTICS),
                  1'b1, make_record(fresh((n + 1) % 4), 24'(n + 1), TYPE_STATISTICS));
      wait_ingress();
      wait_cycles(64);
      for (int n = 112; n < 144; n++) begin
        instrument = fresh(n % 4);
        send(instrument, 24'(n), TYPE_STATISTICS);
        wait_ingress();
        wait_cycles(32);
        expect_register(12'h500 + 12'(MERGER_STATUS), 32'd0, 32'd1);
      end
      manual_ready = 1'b1;
      wait_idle(16);
      expect_register(12'h500 + 12'(MERGER_STATUS), 32'd1, 32'd1);
      end_test();
    endtask

    // Statistics records in pairs, egress stopped
    task automatic fill_merger_stopped(int count);
      ready_mode = READY_MANUAL;
      manual_ready = 1'b0;
      for (int n = 0; n < count; n += 2)
        push_pair(1'b1, make_record(fresh(n % 4), 24'(n), TYPE_STATISTICS),
                  n + 1 < count, make_record(fresh((n + 1) % 4), 24'(n + 1), TYPE_STATISTICS));
      wait_ingress();
    endtask

    // The stall is held for odd and even lengths with both beat registers and the slots full
    // and records in the lanes. With every record inside the merger, out_valid may not fall
    // before the last one has left.
    task automatic merger_beat_every_cycle_after_stall();
      int bubbles;
      begin_test("merger_beat_every_cycle_after_stall");
      for (int hold = 64; hold < 72; hold++) begin
        wait_idle(16);
        fill_merger_stopped(24);
        wait_cycles(hold);
        manual_ready = 1'b1;
        bubbles = 0;
        @(negedge clk);

        // one beat a cycle
        for (int waited = 0; model.pending_total > 0 && waited < 1000; waited++) begin
          if (out_valid !== 1'b1)
            bubbles++;
          @(negedge clk);
        end
        if (bubbles > 0)
          bench_error($sformatf("after a stall of %0d cycles out_valid is low in %0d cycles with records in the merger",
                                hold, bubbles));
      end
      wait_idle(16);
      end_test();
    endtask

    // A pair that bypasses in the cycle where the last two lane records land writes four
    // slots at once. Its arrival is swept over five cycles around that one. Each try passes
    // 15 records through the slots, so the tail moves by three between the hits and the
    // four records meet every slot position over the four rounds.
    task automatic merger_bypass_behind_last_read();
      begin_test("merger_bypass_behind_last_read");
      for (int round = 0; round < 4; round++) begin
        for (int lead = 6; lead < 11; lead++) begin
          wait_idle(16);
          send(fresh(2), 24'(lead), TYPE_STATISTICS);
          wait_idle(16);
          fill_merger_stopped(12);
          wait_cycles(40);

          // pair timed against the restart
          for (int step = 0; step < 14; step++) begin
            if (step == lead)
              push_pair(1'b1, make_record(fresh(0), 24'(step), TYPE_STATISTICS),
                        1'b1, make_record(fresh(1), 24'(step), TYPE_STATISTICS));
            if (step == 13)
              manual_ready = 1'b1;
            @(negedge clk);
          end
        end
      end
      wait_idle(16);
      end_test();
    endtask

    task automatic run_backpressure();
      dr1_lockstep_backpressure();
      dr9_long_backpressure();
      merger_status_half_full();
      merger_beat_every_cycle_after_stall();
      merger_bypass_behind_last_read();
      end_of_run_registers();
    endtask

    // STALLED is counted past 2^20, so that its read carries bit 20. The test takes about a
    // million cycles, so its run is not in the sign-off bench's list, and the watchdog limit
    // grows by the length of the stall.
    task automatic merger_stalled_bit_20();
      localparam int STALL = 1 << 20;
      begin_test("merger_stalled_bit_20");
      wait_idle(16);
      write_register(12'h500 + 12'(MERGER_STALLED), 32'd0);
      max_cycles += STALL;
      ready_mode = READY_MANUAL;
      manual_ready = 1'b0;
      send(fresh(0), 24'd0, TYPE_STATISTICS);

      // one beat held
      wait_cycles(STALL + 64);
      manual_ready = 1'b1;
      wait_idle(16);
      if (model.merger_counter[M_STALLED] < 32'(STALL))
        bench_error($sformatf("the stall counted only %0d cycles", model.merger_counter[M_STALLED]));
      check_register(12'h500 + 12'(MERGER_STALLED));
      end_test();
    endtask

    task automatic run_counters();
      merger_stalled_bit_20();
      bank_counters_above_20_bits();
      end_of_run_registers();
    endtask

    // RE-BASELINE
    task automatic rebaseline(int instrument);
      write_register(bank_address(instrument % 4, BANK_REBASELINE), 32'(instrument / 4));
    endtask

    task automatic rebaseline_command();
      int a;
      int b;
      int others;
      begin_test("rebaseline_command");

      // an exchange's sequence reset
      a = fresh(2);
      send(a, 24'd5000);
      send(a, 24'd5001);
      send(a, 24'd1);
      wait_idle(16);
      rebaseline(a);
      send(a, 24'd1);
      send(a, 24'd2);
      wait_idle(16);
      expect_state(a, ENTRY_NORMAL, "re-baselined");

      // a suspect instrument loses its held records
      b = fresh(2);
      send(b, 24'd100);
      for (int s = 102; s <= 106; s++)
        send(b, 24'(s));
      wait_idle(16);
      check_register(bank_address(2, BANK_STATUS));
      rebaseline(b);
      check_register(bank_address(2, BANK_STATUS));
      check_register(bank_address(2, BANK_DISCARDED));
      send(b, 24'd300);
      send(b, 24'd301);
      send(b, 24'd101, TYPE_GAP_FILL);
      wait_idle(16);
      expect_state(b, ENTRY_NORMAL, "after discard");

      // a command among live records of other instruments of the bank
      others = fresh(2);
      send(b, 24'd310);
      wait_idle(16);
      for (int i = 0; i < 40; i++)
        push_pair(1'b1, make_record(others, 24'(i), TYPE_UPDATE), 1'b0, '0);
      rebaseline(b);
      wait_idle(16);
      send(b, 24'd12);
      wait_idle(16);
      check_bank_registers(2);
      end_test();
    endtask

    task automatic rebaseline_suspect_frees_queue();
      int a;
      int pool[4];
      int fresh_suspects[HOLD_QUEUES];
      begin_test("rebaseline_suspect_frees_queue");
      for (int i = 0; i < 4; i++)
        pool[i] = fresh(0);
      for (int round = 0; round < HOLD_QUEUES + 8; round++) begin
        a = pool[round % 4];
        send(a, 24'(1000 * round));
        send(a, 24'(1000 * round + 2));
        send(a, 24'(1000 * round + 3));
        wait_idle(8);
        rebaseline(a);
      end
      check_register(bank_address(0, BANK_STATUS));
      check_register(bank_address(0, BANK_DISCARDED));
      check_register(bank_address(0, BANK_GAPS));

      // every queue is still there
      for (int i = 0; i < HOLD_QUEUES; i++) begin
        fresh_suspects[i] = fresh(0);
        send(fresh_suspects[i], 24'd70);
      end
      wait_idle(16);
      for (int i = 0; i < HOLD_QUEUES; i++)
        send(fresh_suspects[i], 24'd72);
      wait_idle(16);
      for (int i = 0; i < HOLD_QUEUES; i++)
        expect_state(fresh_suspects[i], ENTRY_SUSPECT_QUEUE, "new gap after re-baselines");
      check_register(bank_address(0, BANK_STATUS));
      check_register(bank_address(0, BANK_NO_QUEUE));
      for (int i = 0; i < HOLD_QUEUES; i++)
        send(fresh_suspects[i], 24'd71, TYPE_GAP_FILL);
      wait_idle(16);
      check_bank_registers(0);
      end_test();
    endtask

    // Leaves a channel expecting `target`, with gaps flagged on the way if needed.
    task automatic channel_move(int instrument, int channel, logic [23:0] target);
      logic [23:0] expected;
      expected = channel_next[channel];
      while (24'(target - 24'd1 - expected) >= 24'h80_0000) begin
        expected = expected + 24'h40_0000;
        send_channel(instrument, next_sequence[instrument], TYPE_UPDATE, channel, expected);
        next_sequence[instrument] = next_sequence[instrument] + 24'd1;
        expected = expected + 24'd1;
      end
      send_channel(instrument, next_sequence[instrument], TYPE_UPDATE, channel, target - 24'd1);
      next_sequence[instrument] = next_sequence[instrument] + 24'd1;
      channel_next[channel] = target;
    endtask

    task automatic dr5_sequence_wrap();
      int a;
      int b;
      int d;
      int channel;
      begin_test("dr5_sequence_wrap");
      a = fresh(1);
      for (logic [23:0] s = 24'hFF_FFFC; s != 24'h00_0003; s = s + 24'd1)
        send(a, s);
      b = fresh(1);
      send(b, 24'hFF_FFF0);
      send(b, 24'h00_0005, TYPE_SNAPSHOT);
      send(b, 24'h00_0006);

      // channel sequence across the wrap
      d = fresh(1);
      next_sequence[d] = 24'd10;
      channel = 23;
      channel_move(d, channel, 24'hFF_FFFD);
      for (int i = 0; i < 5; i++) begin
        send_channel(d, next_sequence[d], TYPE_UPDATE, channel, channel_next[channel]);
        next_sequence[d] = next_sequence[d] + 24'd1;
        channel_next[channel] = channel_next[channel] + 24'd1;
      end
      wait_idle(16);
      expect_state(a, ENTRY_NORMAL, "wrap");
      expect_state(b, ENTRY_NORMAL, "snapshot across the wrap");
      check_top_registers();
      end_test();
    endtask

    task automatic dr5_sequence_wrap_with_loss();
      int a;
      int b;
      int c;
      int channel;
      begin_test("dr5_sequence_wrap_with_loss");
      a = fresh(3);
      send(a, 24'hFF_FFFE);
      send(a, 24'h00_0000);
      send(a, 24'h00_0001);
      wait_idle(16);
      expect_state(a, ENTRY_SUSPECT_QUEUE, "loss at the wrap");
      send(a, 24'hFF_FFFF, TYPE_GAP_FILL);
      send(a, 24'h00_0002);
      b = fresh(3);
      send(b, 24'hFF_FFFD);
      send(b, 24'h00_0002);
      send(b, 24'h00_0001, TYPE_SNAPSHOT);
      c = fresh(3);
      send(c, 24'h00_0010);
      send(c, 24'hFF_FFF0);
      send(c, 24'h00_0011);

      // a channel gap across the wrap, then the late record
      channel = 29;
      next_sequence[c] = 24'h00_0012;
      channel_move(c, channel, 24'hFF_FFFF);
      send_channel(c, next_sequence[c], TYPE_UPDATE, channel, 24'h00_0001);
      send_channel(c, next_sequence[c] + 24'd1, TYPE_UPDATE, channel, 24'hFF_FFFF);
      send_channel(c, next_sequence[c] + 24'd2, TYPE_UPDATE, channel, 24'h00_0002);
      next_sequence[c] = next_sequence[c] + 24'd3;
      channel_next[channel] = 24'h00_0003;
      wait_idle(16);
      expect_state(a, ENTRY_NORMAL, "filled at the wrap");
      expect_state(b, ENTRY_NORMAL, "snapshot at the wrap");
      expect_state(c, ENTRY_NORMAL, "stale at the wrap");
      check_bank_registers(3);
      check_top_registers();
      end_test();
    endtask

    task automatic run_rebaseline();
      rebaseline_command();
      rebaseline_suspect_frees_queue();
      dr5_sequence_wrap();
      dr5_sequence_wrap_with_loss();
      end_of_run_registers();
    endtask

    // CHANNELS
    task automatic channel_send(int instrument, int channel, logic [23:0] channel_sequence);
      send_channel(instrument, next_sequence[instrument], TYPE_UPDATE, channel, channel_sequence);
      next_sequence[instrument] = next_sequence[instrument] + 24'd1;
    endtask

    function automatic logic [127:0] channel_record(int instrument, int channel,
                                                    logic [23:0] channel_sequence);
      next_sequence[instrument] = next_sequence[instrument] + 24'd1;
      return build_record(instrument, next_sequence[instrument] - 24'd1, TYPE_UPDATE, channel,
                          channel_sequence);
    endfunction

    task automatic channel_gaps();
      int a;
      begin_test("channel_gaps");
      a = fresh(0);
      next_sequence[a] = 24'd1;
      channel_move(a, 5, 24'h10_0000);
      channel_send(a, 5, 24'h10_0000);
      channel_send(a, 5, 24'h10_0001);
      channel_send(a, 5, 24'h10_0003);
      channel_send(a, 5, 24'h10_0004);
      channel_send(a, 5, 24'h10_000A);
      channel_send(a, 5, 24'h10_000B);
      channel_next[5] = 24'h10_000C;
      wait_idle(16);
      check_top_registers();
      end_test();
    endtask

    task automatic channel_duplicate_no_false_gap();
      int a;
      int g;
      begin_test("channel_duplicate_no_false_gap");
      a = fresh(1);
      next_sequence[a] = 24'd1;
      channel_move(a, 9, 24'd1000);
      channel_send(a, 9, 24'd1000);
      channel_send(a, 9, 24'd1001);
      channel_send(a, 9, 24'd1000);
      channel_send(a, 9, 24'd999);
      channel_send(a, 9, 24'd1002);

      // a retransmitted gap-fill keeps its original channel sequence
      g = fresh(1);
      send_channel(g, 24'd10, TYPE_UPDATE, 9, 24'd1003);
      send_channel(g, 24'd12, TYPE_UPDATE, 9, 24'd1005);
      send_channel(g, 24'd11, TYPE_GAP_FILL, 9, 24'd1004);
      send_channel(g, 24'd13, TYPE_UPDATE, 9, 24'd1006);
      send_channel(g, 24'd11, TYPE_GAP_FILL, 9, 24'd1004);
      send_channel(g, 24'd14, TYPE_UPDATE, 9, 24'd1007);
      channel_next[9] = 24'd1008;
      wait_idle(16);
      expect_state(g, ENTRY_NORMAL, "retransmitted fill");
      check_top_registers();
      end_test();
    endtask

    task automatic channel_same_cycle_both_streams();
      int a;
      int b;
      begin_test("channel_same_cycle_both_streams");
      a = fresh(2);
      b = fresh(3);
      next_sequence[a] = 24'd1;
      next_sequence[b] = 24'd1;
      channel_move(a, 12, 24'd5000);
      push_pair(1'b1, channel_record(a, 12, 24'd5000), 1'b1, channel_record(b, 12, 24'd5001));
      push_pair(1'b1, channel_record(a, 12, 24'd5002), 1'b1, channel_record(b, 12, 24'd5004));
      push_pair(1'b1, channel_record(a, 12, 24'd5007), 1'b1, channel_record(b, 12, 24'd5008));
      push_pair(1'b1, channel_record(a, 12, 24'd5007), 1'b1, channel_record(b, 12, 24'd5009));
      push_pair(1'b1, channel_record(a, 12, 24'd5012), 1'b1, channel_record(b, 12, 24'd5012));
      push_pair(1'b1, channel_record(a, 12, 24'd5011), 1'b1, channel_record(b, 12, 24'd5013));
      push_pair(1'b1, channel_record(a, 12, 24'd5015), 1'b1, channel_record(b, 12, 24'd5014));
      push_pair(1'b1, channel_record(a, 12, 24'd5016), 1'b1, channel_record(a, 13, channel_next[13]));
      channel_next[12] = 24'd5017;
      channel_next[13] = channel_next[13] + 24'd1;
      wait_idle(16);
      check_top_registers();
      end_test();
    endtask

    // Data on a stream whose valid is low is not a record.
    task automatic channel_invalid_data_ignored();
      int a;
      begin_test("channel_invalid_data_ignored");
      wait_idle(16);
      check_top_registers();
      wait_cycles(200);
      check_top_registers();
      a = fresh(0);
      next_sequence[a] = 24'd1;
      for (int i = 0; i < 40; i++) begin
        if (i % 2 == 0)
          push_pair(1'b1, make_record(a, next_sequence[a], TYPE_UPDATE), 1'b0, '0);
        else
          push_pair(1'b0, '0, 1'b1, make_record(a, next_sequence[a], TYPE_UPDATE));
        next_sequence[a] = next_sequence[a] + 24'd1;
      end
      wait_idle(16);
      check_top_registers();
      end_test();
    endtask

    task automatic gap_sticky_w1c();
      begin_test("gap_sticky_w1c");
      check_top_registers();
      write_register(TOP_GAP_STICKY, 32'h0);
      check_top_registers();
      write_register(TOP_GAP_STICKY, 32'h0000_0020);
      check_top_registers();
      write_register(TOP_GAP_STICKY, 32'hFFFF_FFFF);
      check_top_registers();
      write_register(TOP_GAP_COUNT, 32'h0000_1234);
      write_register(TOP_ACCEPTED, 32'h0);
      check_top_registers();
      end_test();
    endtask

    task automatic apb_register_map();
      logic [31:0] data;
      bit error;
      begin_test("apb_register_map");
      for (int low = 0; low < 4; low++)
        expect_register(12'(low), ID_VALUE, '1);
      write_register(TOP_ID, 32'h0);
      write_register(TOP_STATUS, 32'h0);
      check_top_registers();
      for (int b = 0; b < 4; b++) begin
        check_register(bank_address(b, BANK_STATUS));
        expect_register(bank_address(b, 8'h28), 32'h0, '1);
        expect_register(bank_address(b, 8'h3C), 32'h0, '1);
        expect_register(bank_address(b, 8'h44), 32'h0, '1);
        expect_register(bank_address(b, 8'hFC), 32'h0, '1);
      end
      write_register(bank_address(1, 8'h28), 32'hFFFF_FFFF);
      expect_register(bank_address(1, 8'h28), 32'h0, '1);
      write_register(bank_address(1, BANK_RELEASED), 32'hFFFF_FFFF);
      write_register(bank_address(2, BANK_STALE), 32'h1);
      check_bank_registers(1);
      check_bank_registers(2);
      expect_register(12'h514, 32'h0, '1);
      expect_register(12'h540, 32'h0, '1);
      expect_register(12'h5FC, 32'h0, '1);
      write_register(12'h500, 32'h0);
      write_register(12'h508, 32'h0);
      check_merger_registers();
      for (int offset = 'h14; offset < 'h100; offset += 'h74) begin
        apb_read(12'(offset), data, error);
        if (error)
          bench_error($sformatf("read of top offset 0x%03h ends with pslverr", offset));
      end
      end_test();
    endtask

    task automatic apb_unmapped_pslverr();
      logic [11:0] addresses[8];
      logic [31:0] data;
      bit error;
      begin_test("apb_unmapped_pslverr");
      addresses = '{12'h600, 12'h604, 12'h610, 12'h6FF, 12'h7FC, 12'h810, 12'hA08, 12'hFFC};
      foreach (addresses[i]) begin
        apb_read(addresses[i], data, error);
        if (!error)
          bench_error($sformatf("read of 0x%03h ends without pslverr", addresses[i]));
        if (apb_last_waits > 1)
          bench_error($sformatf("read of 0x%03h waits %0d cycles", addresses[i], apb_last_waits));
        apb_write(addresses[i], 32'hFFFF_FFFF, error);
        if (!error)
          bench_error($sformatf("write of 0x%03h ends without pslverr", addresses[i]));
      end
      check_top_registers();
      check_merger_registers();
      check_bank_registers(0);
      end_test();
    endtask

    // Bounds for a counter cleared by a write while it counts: the write lands
    // between the setup phase and the completion, plus the counter's own lag.
    task automatic expect_cleared_count(string name, logic [11:0] address, longint at_setup,
                                        longint at_done, longint at_end, int lag,
                                        output logic [31:0] value);
      bit error;
      apb_read(address, value, error);
      if (error)
        bench_error($sformatf("read of %s ends with pslverr", name));
      if (longint'(value) < at_end - at_done || longint'(value) > at_end - at_setup + lag)
        bench_error($sformatf("%s reads %0d after a clear during counting, expected %0d to %0d",
                              name, value, at_end - at_done, at_end - at_setup + lag));
      $display("INFO %s %0d within %0d to %0d", name, value, at_end - at_done, at_end - at_setup + lag);
    endtask

    task automatic counter_write_same_cycle_count();
      longint accepted_setup;
      longint accepted_done;
      longint gaps_setup;
      longint gaps_done;
      longint released_setup;
      longint released_done;
      longint stalled_setup;
      longint stalled_done;
      logic [31:0] value;
      bit error;
      begin_test("counter_write_same_cycle_count");
      traffic_defaults();
      random_traffic_range();
      percent_channel_gap = 100;
      ready_mode = READY_ALWAYS;
      traffic_on = 1'b1;
      wait_cycles(300);

      apb_write(TOP_ACCEPTED, 32'h0, error);
      if (error)
        bench_error("the clear of ACCEPTED ends with pslverr");
      accepted_setup = apb_setup_snapshot[0];
      accepted_done = apb_done_snapshot[0];
      wait_cycles(50);
      apb_write(TOP_GAP_COUNT, 32'h0, error);
      if (error)
        bench_error("the clear of GAP_COUNT ends with pslverr");
      gaps_setup = apb_setup_snapshot[1];
      gaps_done = apb_done_snapshot[1];
      wait_cycles(50);
      apb_write(bank_address(0, BANK_RELEASED), 32'h0, error);
      if (error)
        bench_error("the clear of RELEASED ends with pslverr");
      released_setup = apb_setup_snapshot[2];
      released_done = apb_done_snapshot[2];
      wait_cycles(50);
      traffic_on = 1'b0;
      wait_idle(16);

      expect_cleared_count("ACCEPTED", TOP_ACCEPTED, accepted_setup, accepted_done, model.accepted, 2, value);
      model.accepted = value;
      expect_cleared_count("GAP_COUNT", TOP_GAP_COUNT, gaps_setup, gaps_done, model.gap_count, 4, value);
      model.gap_count = value;
      expect_cleared_count("RELEASED", bank_address(0, BANK_RELEASED), released_setup, released_done,
                           model.bank_counter[0][C_RELEASED], 24, value);
      model.bank_counter[0][C_RELEASED] = value;

      // the stall counter while the egress is held
      traffic_defaults();
      random_traffic_range();
      ready_mode = READY_MANUAL;
      manual_ready = 1'b0;
      traffic_on = 1'b1;
      wait_cycles(400);
      apb_write(12'h500 + 12'(MERGER_STALLED), 32'h0, error);
      if (error)
        bench_error("the clear of STALLED ends with pslverr");
      stalled_setup = apb_setup_snapshot[3];
      stalled_done = apb_done_snapshot[3];
      wait_cycles(40);
      traffic_on = 1'b0;
      manual_ready = 1'b1;
      wait_idle(16);
      expect_cleared_count("STALLED", 12'h500 + 12'(MERGER_STALLED), stalled_setup, stalled_done,
                           model.merger_counter[M_STALLED], 0, value);
      model.merger_counter[M_STALLED] = value;
      traffic_defaults();
      end_test();
    endtask

    task automatic run_channels();
      channel_gaps();
      channel_duplicate_no_false_gap();
      channel_same_cycle_both_streams();
      channel_invalid_data_ignored();
      gap_sticky_w1c();
      apb_register_map();
      apb_unmapped_pslverr();
      counter_write_same_cycle_count();
      end_of_run_registers();
    endtask

    // COUNTER WIDTH
    // A bank counter reaches bit 20 only after 2^20 events at one a cycle, so this test runs
    // for over a million cycles, in the counters run outside the twelve sign-off runs.
    task automatic bank_counters_above_20_bits();
      longint target;
      longint limit;
      logic [31:0] value;
      bit error;
      begin_test("bank_counters_above_20_bits");
      target = longint'(1) << 20;
      limit = cycle + 3 * target;
      max_cycles = limit + 100000;

      // updates for banks 0 and 2 only, one a cycle for each
      traffic_defaults();
      random_traffic_range();
      traffic_stride = 2;
      traffic_count = 1022;
      ready_mode = READY_ALWAYS;
      traffic_on = 1'b1;
      while ((model.bank_counter[0][C_RELEASED] < 32'(target + 4096)
              || model.bank_counter[2][C_RELEASED] < 32'(target + 4096)) && cycle < limit)
        wait_cycles(1024);
      traffic_on = 1'b0;
      wait_idle();

      for (int bank = 0; bank < 4; bank += 2) begin
        apb_read(bank_address(bank, BANK_RELEASED), value, error);
        $display("INFO bank %0d RELEASED reads 0x%08h, model %0d", bank, value,
                 model.bank_counter[bank][C_RELEASED]);
        if (model.bank_counter[bank][C_RELEASED] < 32'(target))
          bench_error($sformatf("bank %0d released only %0d records", bank, model.bank_counter[bank][C_RELEASED]));
        check_bank_registers(bank);
      end
      end_test();
    endtask

    // WORKLOAD
    task automatic run_workload();
      longint start_cycle;
      longint start_accepted;
      longint start_ready_low;
      real rate;
      begin_test("dr9_workload_throughput");
      traffic_defaults();
      traffic_count = 4092;
      percent_statistics = 1;
      percent_snapshot = 1;
      ready_mode = READY_ALWAYS;
      traffic_on = 1'b1;
      wait_cycles(500);
      start_cycle = cycle;
      start_accepted = accepted_total;
      start_ready_low = ready_low_total;
      wait_cycles(3000);
      rate = real'(accepted_total - start_accepted) / real'(cycle - start_cycle);
      $display("FIGURE records_per_cycle %.3f", rate);
      $display("INFO ingress ready low in %0d of %0d cycles of the window", ready_low_total - start_ready_low,
               cycle - start_cycle);
      if (rate < 1.99)
        bench_error($sformatf("%.3f records per cycle, below 1.99", rate));
      traffic_on = 1'b0;
      wait_idle();
      end_test();
      end_of_run_registers();
    endtask

    task automatic stop_background_apb();
      background_apb = 1'b0;
      while (apb_lock)
        @(negedge pclk);
    endtask

    // Asserts rst_n at a random point of the clk period.
    task automatic random_phase_clk();
      @(negedge clk);
      #($urandom_range(clk_low_ps + clk_high_ps - 2, 1) * 1ps);
    endtask

    task automatic mid_traffic_settings();
      traffic_defaults();
      random_traffic_range();
      traffic_load = $urandom_range(100, 30);
      traffic_count = $urandom_range(1000, 16);
      percent_gap = 2;
      percent_fill = 3;
      percent_snapshot = 1;
      percent_duplicate = 1;
      percent_statistics = 1;
      case ($urandom_range(2, 0))
        0: ready_mode = READY_ALWAYS;
        1: begin
          ready_mode = READY_RANDOM;
          ready_percent = $urandom_range(90, 20);
        end
        default: begin
          ready_mode = READY_STRETCHES;
          stretch_low_min = 20;
          stretch_low_max = 300;
          stretch_high_min = 10;
          stretch_high_max = 200;
        end
      endcase
    endtask

    task automatic expect_no_channel_gaps();
      expect_register(TOP_GAP_COUNT, 32'h0, '1);
      expect_register(TOP_GAP_STICKY, 32'h0, '1);
    endtask

    task automatic first_access_after_core_reset();
      logic [31:0] data;
      bit error;
      bit aborted;
      apb_access(TOP_ID, 1'b0, '0, 1'b1, data, error, aborted);
      if (!error)
        bench_error("an access in the first cycle after rst_n ends completes without pslverr");
    endtask

    // CORE RESET
    task automatic dr7_reset_no_false_gaps();
      begin_test("dr7_reset_no_false_gaps");
      mid_traffic_settings();
      traffic_on = 1'b1;
      wait_cycles(600);
      expect_no_channel_gaps();
      random_phase_clk();
      core_reset_assert();
      repeat (4)
        @(posedge clk);
      @(negedge clk);
      core_reset_release();
      wait_core_ready();
      expect_no_channel_gaps();
      wait_cycles(500);
      traffic_on = 1'b0;
      wait_idle();
      expect_no_channel_gaps();
      check_all_registers();
      end_test();
    endtask

    task automatic core_reset_first_access();
      int a;
      begin_test("core_reset_first_access");
      a = fresh(2);
      next_sequence[a] = 24'd40;
      for (int i = 0; i < 4; i++)
        send(a, next_sequence[a] + 24'(i));
      @(negedge clk);
      core_reset_assert();
      repeat (4)
        @(posedge clk);
      @(negedge clk);
      core_reset_release();
      first_access_after_core_reset();
      wait_core_ready();
      expect_register(TOP_ID, ID_VALUE, '1);
      wait_idle(16);
      check_top_registers();
      end_test();
    endtask

    task automatic apb_during_core_reset_pslverr();
      logic [11:0] addresses[5];
      logic [31:0] data;
      bit error;
      begin_test("apb_during_core_reset_pslverr");
      addresses = '{TOP_ID, TOP_ACCEPTED, bank_address(2, BANK_STATUS), 12'h504, 12'h700};
      @(negedge clk);
      core_reset_assert();
      foreach (addresses[i]) begin
        apb_read(addresses[i], data, error);
        if (!error)
          bench_error($sformatf("read of 0x%03h in reset ends without pslverr", addresses[i]));
        apb_write(addresses[i], 32'hFFFF_FFFF, error);
        if (!error)
          bench_error($sformatf("write of 0x%03h in reset ends without pslverr", addresses[i]));
      end
      @(negedge clk);
      core_reset_release();
      wait_cycles(2);
      apb_read(TOP_STATUS, data, error);
      if (!error && cycle - core_release_cycle < BANK_CLEAR_CYCLES)
        bench_error("a read while the banks clear ends without pslverr");
      wait_core_ready();
      check_all_registers();
      end_test();
    endtask

    task automatic core_reset_minimum_length();
      begin_test("core_reset_minimum_length");
      mid_traffic_settings();
      percent_gap = 5;
      traffic_on = 1'b1;
      wait_cycles(400);
      random_phase_clk();
      core_reset_assert();
      repeat (4)
        @(posedge clk);
      @(negedge clk);
      core_reset_release();
      wait_core_ready();
      wait_cycles(300);
      traffic_on = 1'b0;
      wait_idle();
      check_all_registers();
      end_test();
    endtask

    // Edge 1 is the first rising edge of clk after rst_n rises.
    task automatic reset_to_ready(output int edges);
      @(negedge clk);
      core_reset_assert();
      repeat (4)
        @(posedge clk);
      @(negedge clk);
      core_reset_release();
      edges = 1;
      while (in0_ready !== 1'b1 && edges < 1000) begin
        @(negedge clk);
        edges++;
      end
    endtask

    // In test mode rst_n reaches every level directly, so ready rises PARTITION_RESET_EDGE
    // edges earlier than in functional mode.
    task automatic test_mode_reset_bypass();
      int functional_edges;
      int test_edges;
      int a;
      begin_test("test_mode_reset_bypass");
      wait_idle(16);
      reset_to_ready(functional_edges);
      if (functional_edges != READY_EDGE)
        bench_error($sformatf("in0_ready first high at edge %0d after rst_n, not %0d", functional_edges,
                              READY_EDGE));
      wait_core_ready();

      // the same release in test mode
      @(negedge clk);
      test_mode = 1'b1;
      reset_to_ready(test_edges);
      if (test_edges != READY_EDGE - PARTITION_RESET_EDGE)
        bench_error($sformatf("in test mode in0_ready first high at edge %0d after rst_n, not %0d",
                              test_edges, READY_EDGE - PARTITION_RESET_EDGE));
      $display("INFO in0_ready first high at edge %0d, in test mode at edge %0d", functional_edges,
               test_edges);
      wait_core_ready();

      // every bank holds and drains in test mode
      for (int bank = 0; bank < 4; bank++) begin
        a = fresh(bank);
        send(a, 24'd10);
        send(a, 24'd12);
        send(a, 24'd13);
        send(a, 24'd11, TYPE_GAP_FILL);
        send(a, 24'd14);
      end
      wait_idle(16);
      check_all_registers();

      // test mode ends while rst_n is low
      @(negedge clk);
      core_reset_assert();
      repeat (2)
        @(posedge clk);
      @(negedge clk);
      test_mode = 1'b0;
      repeat (2)
        @(posedge clk);
      @(negedge clk);
      core_reset_release();
      wait_core_ready();
      end_test();
    endtask

    task automatic run_core_reset();
      dr7_reset_no_false_gaps();
      core_reset_first_access();
      apb_during_core_reset_pslverr();
      core_reset_minimum_length();
      test_mode_reset_bypass();
      latency_low_load();
      end_of_run_registers();
    endtask

    // APB RESET
    task automatic apb_reset_minimum(bit core_too);
      fork
        begin
          if (core_too) begin
            core_reset_assert();
            repeat (4)
              @(posedge clk);
            @(negedge clk);
            core_reset_release();
          end
        end
        begin
          apb_reset_assert();
          repeat (4)
            @(posedge pclk);
          @(negedge pclk);
          background_apb = 1'b0;
          presetn = 1'b1;
          apb_judged = 1'b1;
        end
      join
    endtask

    task automatic first_access_after_apb_reset(bit expect_error);
      logic [31:0] data;
      bit error;
      bit aborted;
      apb_access(TOP_ID, 1'b0, '0, 1'b1, data, error, aborted);
      if (error != expect_error)
        bench_error($sformatf("the first access after presetn ends with pslverr %0d", error));
      else if (!error && data !== ID_VALUE)
        bench_error($sformatf("the first access after presetn reads 0x%08h, not the ID", data));
    endtask

    task automatic apb_reset_mid_traffic();
      begin_test("apb_reset_mid_traffic");
      mid_traffic_settings();
      traffic_on = 1'b1;
      background_apb = 1'b1;
      wait_cycles(500);
      random_phase_clk();
      apb_reset_minimum(1'b0);
      first_access_after_apb_reset(1'b0);
      wait_cycles(500);
      traffic_on = 1'b0;
      wait_idle();
      check_all_registers();
      end_test();
    endtask

    task automatic apb_reset_first_access();
      logic [31:0] data;
      bit error;
      bit aborted;
      begin_test("apb_reset_first_access");
      @(negedge pclk);
      apb_reset_minimum(1'b0);
      apb_access(TOP_GAP_STICKY, 1'b1, 32'hFFFF_FFFF, 1'b1, data, error, aborted);
      if (error)
        bench_error("a write in the first cycle after presetn ends with pslverr");
      else
        model.apb_write(TOP_GAP_STICKY, 32'hFFFF_FFFF, cycle);
      check_top_registers();
      end_test();
    endtask

    // Interrupts a slow access: the answer of the old access must not complete
    // the first access after the reset.
    task automatic apb_reset_minimum_length();
      logic [31:0] data;
      bit error;
      bit aborted;
      begin_test("apb_reset_minimum_length");
      for (int variant = 0; variant < 6; variant++) begin
        @(negedge pclk);
        fork
          begin
            if (variant % 2 == 0)
              apb_access(bank_address(variant % 4, BANK_STATUS), 1'b0, '0, 1'b1, data, error, aborted);
            else
              apb_access(bank_address(variant % 4, BANK_REBASELINE), 1'b1, 32'd1023, 1'b1, data, error, aborted);
          end
          begin
            repeat (1 + variant / 2)
              @(posedge pclk);
            #($urandom_range(9000, 100) * 1ps);
            apb_reset_minimum(1'b0);
          end
        join
        first_access_after_apb_reset(1'b0);
      end
      check_top_registers();
      end_test();
    endtask

    // A re-baseline command waits in the core behind a bank that the stopped egress
    // has stalled, and presetn withdraws its request. The core completes the command
    // without answering, and the first access after the reset waits for that.
    task automatic apb_reset_during_stalled_command();
      logic [31:0] data;
      bit error;
      bit aborted;
      int target;
      longint egress_restart;
      longint first_done;
      begin_test("apb_reset_during_stalled_command");
      wait_idle(16);
      target = fresh(0);
      send(target, 24'd500);
      send(target, 24'd501);
      wait_idle(16);

      // bank 0 stalled behind the stopped egress
      set_flood(0);
      ready_mode = READY_MANUAL;
      manual_ready = 1'b0;
      for (int n = 0; n < 320; n++)
        send(flood[n % 8], 24'(n), TYPE_STATISTICS);
      wait_cycles(600);
      if (in0_ready !== 1'b0 || ingress_queue.size() == 0)
        bench_error("bank 0 does not stall with the egress stopped");

      // command cut by presetn while the core waits
      command_in_flight = 1'b1;
      @(negedge pclk);
      fork
        apb_access(bank_address(0, BANK_REBASELINE), 1'b1, 32'(target / 4), 1'b1, data, error, aborted);
        begin
          repeat (6)
            @(posedge pclk);
          #($urandom_range(9000, 100) * 1ps);
          apb_reset_minimum(1'b0);
        end
      join
      if (!aborted)
        bench_error("the stalled command completed before presetn");

      // first access after the reset
      egress_restart = 0;
      first_done = 0;
      fork
        begin
          first_access_after_apb_reset(1'b0);
          first_done = cycle;
        end
        begin
          wait_cycles(300);
          egress_restart = cycle;
          manual_ready = 1'b1;
        end
      join
      if (first_done <= egress_restart)
        bench_error("the first access after presetn completed while the command was still stalled");
      wait_idle(16);
      command_in_flight = 1'b0;

      // the command took effect
      model.apb_write(bank_address(0, BANK_REBASELINE), 32'(target / 4), cycle);
      send(target, 24'd7);
      wait_idle(16);
      expect_state(target, ENTRY_NORMAL, "re-baselined by the withdrawn command");
      check_bank_registers(0);
      check_top_registers();
      end_test();
    endtask

    task automatic both_resets_minimum_length();
      begin_test("both_resets_minimum_length");
      mid_traffic_settings();
      traffic_on = 1'b1;
      background_apb = 1'b1;
      wait_cycles(400);
      random_phase_clk();
      apb_reset_minimum(1'b1);
      first_access_after_apb_reset(1'b1);
      wait_core_ready();
      expect_no_channel_gaps();
      wait_cycles(300);
      traffic_on = 1'b0;
      wait_idle();
      check_all_registers();
      end_test();
    endtask

    task automatic run_apb_reset();
      apb_reset_mid_traffic();
      apb_reset_first_access();
      apb_reset_minimum_length();
      apb_reset_during_stalled_command();
      both_resets_minimum_length();
      end_of_run_registers();
    endtask

    task automatic measure_handshake();
      logic [31:0] data;
      bit error;
      bit aborted;
      longint start;
      @(negedge pclk);
      start = cycle;
      apb_access(TOP_ID, 1'b0, '0, 1'b1, data, error, aborted);
      handshake_cycles = int'(cycle - start);
      $display("INFO an APB access takes %0d clk cycles", handshake_cycles);
    endtask

    task automatic core_reset_sweep_apb_handshake();
      logic [31:0] data;
      bit error;
      bit aborted;
      bit write;
      int a;
      begin_test("core_reset_sweep_apb_handshake");
      measure_handshake();
      for (int offset = 0; offset <= handshake_cycles + 2; offset++) begin
        write = offset % 2 == 1;
        @(negedge pclk);
        fork
          apb_access(write ? TOP_GAP_STICKY : TOP_ID, write, 32'hFFFF_FFFF, 1'b1, data, error, aborted);
          begin
            repeat (offset)
              @(posedge clk);
            @(negedge clk);
            core_reset_assert();
            repeat (4)
              @(posedge clk);
            @(negedge clk);
            core_reset_release();
          end
        join
        if (!error && !write && data !== ID_VALUE)
          bench_error($sformatf("offset %0d: ID reads 0x%08h", offset, data));
        wait_core_ready();
        a = fresh(offset % 4);
        push_pair(1'b1, make_record(a, 24'd1, TYPE_UPDATE), 1'b1, make_record(fresh((offset + 1) % 4), 24'd7, TYPE_UPDATE));
        push_pair(1'b1, make_record(a, 24'd2, TYPE_UPDATE), 1'b0, '0);
        wait_idle(4);
        if (offset % 8 == 0)
          check_top_registers();
      end
      end_test();
    endtask

    task automatic apb_reset_sweep_apb_handshake();
      logic [31:0] data;
      bit error;
      bit aborted;
      bit write;
      begin_test("apb_reset_sweep_apb_handshake");
      traffic_defaults();
      random_traffic_range();
      traffic_load = 20;
      percent_gap = 2;
      percent_fill = 3;
      traffic_on = 1'b1;
      measure_handshake();
      command_in_flight = 1'b1;
      for (int offset = 0; offset <= handshake_cycles + 2; offset++) begin
        write = offset % 2 == 1;
        @(negedge pclk);
        fork
          begin
            if (write)
              apb_access(bank_address(offset % 4, BANK_REBASELINE), 1'b1, 32'd1023, 1'b1, data, error, aborted);
            else
              apb_access(bank_address(offset % 4, BANK_STATUS), 1'b0, '0, 1'b1, data, error, aborted);
          end
          begin
            repeat (offset)
              @(posedge clk);
            @(negedge clk);
            apb_reset_minimum(1'b0);
          end
        join
        first_access_after_apb_reset(1'b0);
      end
      command_in_flight = 1'b0;
      traffic_on = 1'b0;
      wait_idle();
      check_all_registers();
      end_test();
    endtask

    task automatic run_core_reset_sweep();
      core_reset_sweep_apb_handshake();
      end_of_run_registers();
    endtask

    task automatic run_apb_reset_sweep();
      apb_reset_sweep_apb_handshake();
      end_of_run_registers();
    endtask

    // RANDOM START STATE
    task automatic random_start_reset(int kind, int iterations);
      string names[3];
      names = '{"random_start_core_reset", "random_start_apb_reset", "random_start_both_resets"};
      begin_test(names[kind]);
      for (int i = 0; i < iterations; i++) begin
        if (pclk_phase_random)
          pclk_stretch_ps = $urandom_range(9999, 1);
        mid_traffic_settings();
        percent_channel_gap = 1;
        percent_channel_old = 1;
        traffic_on = 1'b1;
        background_apb = 1'b1;
        wait_cycles($urandom_range(500, 100));
        random_phase_clk();
        case (kind)
          0: begin
            core_reset_assert();
            repeat (4)
              @(posedge clk);
            @(negedge clk);
            core_reset_release();
            background_apb = 1'b0;
            if (!apb_lock)
              first_access_after_core_reset();
            stop_background_apb();
            wait_core_ready();
          end
          1: begin
            apb_reset_minimum(1'b0);
            first_access_after_apb_reset(1'b0);
          end
          default: begin
            apb_reset_minimum(1'b1);
            first_access_after_apb_reset(1'b1);
            wait_core_ready();
          end
        endcase
        wait_cycles(200);
        traffic_on = 1'b0;
        wait_idle(32);
        check_top_registers();
        check_bank_registers($urandom_range(3, 0));
        check_merger_registers();
      end
      end_test();
    endtask

    task automatic run_random_reset();
      random_start_reset(0, 3);
      random_start_reset(1, 3);
      random_start_reset(2, 3);
      end_of_run_registers();
    endtask

    // MODEL COUNTEREXAMPLES
    // Each test replays one counterexample trace at the ports. The bank sees
    // every record a fixed number of cycles after the ingress, so one pair a
    // cycle with idle pairs between them keeps the cycle differences.
    task automatic idle_cycles(int count);
      send_gap(count);
    endtask

    task automatic on_in0(logic [127:0] record);
      push_pair(1'b1, record, 1'b0, '0);
    endtask

    task automatic on_in1(logic [127:0] record);
      push_pair(1'b0, '0, 1'b1, record);
    endtask

    task automatic on_both(logic [127:0] record0, logic [127:0] record1);
      push_pair(1'b1, record0, 1'b1, record1);
    endtask

    function automatic logic [127:0] u(int instrument, int number);
      return make_record(instrument, 24'(number), TYPE_UPDATE);
    endfunction

    function automatic logic [127:0] g(int instrument, int number);
      return make_record(instrument, 24'(number), TYPE_GAP_FILL);
    endfunction

    function automatic logic [127:0] snapshot(int instrument, int number);
      return make_record(instrument, 24'(number), TYPE_SNAPSHOT);
    endfunction

    task automatic stream_reorder_false_gap();
      int x;
      int n;
      begin_test("stream_reorder_false_gap");
      x = fresh(2);
      set_flood(2);
      n = 1;
      ready_mode = READY_RANDOM;
      ready_percent = 25;
      for (int i = 0; i < 150; i++) begin
        if (i % 2 == 0)
          on_both(u(x, n), flood_record());
        else
          on_both(flood_record(), u(x, n));
        n++;
      end
      wait_ingress();
      wait_idle(16);
      expect_state(x, ENTRY_NORMAL, "alternating streams");
      end_test();
    endtask

    task automatic drain_command_after_rebaseline();
      int x;
      begin_test("drain_command_after_rebaseline");
      x = fresh(3);
      on_in0(u(x, 1));
      on_in0(u(x, 4));
      on_in0(g(x, 2));
      wait_idle(16);
      expect_state(x, ENTRY_SUSPECT_QUEUE, "drain stopped at u4");
      rebaseline(x);
      on_in0(u(x, 50));
      on_in0(u(x, 51));
      wait_idle(16);
      expect_state(x, ENTRY_NORMAL, "new baseline");
      check_bank_registers(3);
      end_test();
    endtask

    task automatic live_append_during_drain();
      int x;
      begin_test("live_append_during_drain");
      for (int variant = 0; variant < 4; variant++) begin
        x = fresh(variant);
        on_in0(u(x, 1));
        if (variant < 2) begin
          on_in0(u(x, 3));
          if (variant == 0) begin
            on_in0(g(x, 2));
            on_in0(u(x, 4));
          end else begin
            on_both(g(x, 2), u(x, 4));
          end
        end else begin
          on_in0(u(x, 4));
          if (variant == 2) begin
            on_in0(g(x, 2));
            on_in0(g(x, 3));
          end else begin
            on_both(g(x, 2), g(x, 3));
          end
        end
        on_in0(u(x, 5));
        wait_idle(16);
        expect_state(x, ENTRY_NORMAL, $sformatf("variant %0d", variant));
        check_register(bank_address(variant, BANK_STATUS));
      end
      end_test();
    endtask

    task automatic two_holes_back_to_back_gap_fills();
      int x;
      begin_test("two_holes_back_to_back_gap_fills");
      for (int variant = 0; variant < 3; variant++) begin
        x = fresh(variant + 1);
        on_in0(u(x, 1));
        on_in0(u(x, 3));
        on_in0(u(x, 5));
        if (variant == 0) begin
          on_both(g(x, 2), g(x, 4));
        end else begin
          on_in0(g(x, 2));
          idle_cycles(variant - 1);
          on_in1(g(x, 4));
        end
        wait_idle(16);
        expect_state(x, ENTRY_NORMAL, $sformatf("variant %0d", variant));
      end
      end_test();
    endtask

    task automatic snapshot_during_engine_drain();
      int x;
      begin_test("snapshot_during_engine_drain");
      for (int variant = 0; variant < 3; variant++) begin
        x = fresh(variant);
        on_in0(u(x, 1));
        on_in0(u(x, 3));
        if (variant == 0) begin
          on_both(g(x, 2), snapshot(x, 3));
        end else begin
          on_in0(g(x, 2));
          idle_cycles(variant - 1);
          on_in0(snapshot(x, 3));
        end
        on_in0(u(x, 4));
        wait_idle(16);
        expect_state(x, ENTRY_NORMAL, $sformatf("variant %0d", variant));
        check_register(bank_address(variant, BANK_STALE));
      end
      end_test();
    endtask

    task automatic gaps_on_two_instruments_back_to_back();
      int x;
      int y;
      begin_test("gaps_on_two_instruments_back_to_back");
      for (int spacing = 0; spacing < 4; spacing++) begin
        x = fresh(1);
        y = fresh(1);
        on_in0(u(x, 1));
        idle_cycles(2);
        on_in0(u(y, 1));
        if (spacing == 0) begin
          on_both(u(x, 3), u(y, 3));
        end else begin
          on_in0(u(x, 3));
          idle_cycles(spacing - 1);
          on_in0(u(y, 3));
        end
        wait_idle(16);
        expect_state(x, ENTRY_SUSPECT_QUEUE, "x held");
        expect_state(y, ENTRY_SUSPECT_QUEUE, "y held");
        on_both(g(x, 2), g(y, 2));
        wait_idle(16);
        expect_state(x, ENTRY_NORMAL, "x drained");
        expect_state(y, ENTRY_NORMAL, "y drained");
      end
      check_bank_registers(1);
      end_test();
    endtask

    task automatic free_then_two_allocations();
      int a;
      int b;
      int c;
      int x;
      int y;
      begin_test("free_then_two_allocations");

      // the counterexample trace, on a bank with every queue free
      x = fresh(3);
      y = fresh(3);
      on_in0(u(x, 1));
      on_in0(u(x, 3));
      on_in0(g(x, 2));
      idle_cycles(2);
      on_in0(u(y, 1));
      idle_cycles(1);
      on_in0(u(x, 5));
      on_in0(u(y, 3));
      wait_idle(16);
      expect_state(x, ENTRY_SUSPECT_QUEUE, "x u5 held");
      expect_state(y, ENTRY_SUSPECT_QUEUE, "y u3 held");
      on_in0(g(x, 4));
      on_in0(g(y, 2));
      wait_idle(16);
      expect_state(x, ENTRY_NORMAL, "x drained");
      expect_state(y, ENTRY_NORMAL, "y drained");

      // the free at every distance from the two allocations
      for (int offset = 0; offset < 12; offset++) begin
        a = fresh(1);
        b = fresh(1);
        c = fresh(1);
        send(a, 24'd10);
        send(b, 24'd50);
        send(c, 24'd90);
        send(a, 24'd12);
        wait_idle(16);
        on_in0(g(a, 11));
        idle_cycles(offset);
        on_in0(u(b, 52));
        on_in0(u(c, 92));
        on_both(u(b, 53), u(c, 93));
        wait_idle(16);
        expect_state(b, ENTRY_SUSPECT_QUEUE, "b held");
        expect_state(c, ENTRY_SUSPECT_QUEUE, "c held");
        send(c, 24'd91, TYPE_GAP_FILL);
        send(b, 24'd51, TYPE_GAP_FILL);
        wait_idle(16);
        expect_state(b, ENTRY_NORMAL, "b drained");
        expect_state(c, ENTRY_NORMAL, "c drained");
      end
      check_bank_registers(1);
      check_bank_registers(3);
      end_test();
    endtask

    task automatic refused_record_overtaken();
      int x;
      begin_test("refused_record_overtaken");
      for (int spacing = 0; spacing < 5; spacing++) begin
        x = fresh(2);
        on_in0(u(x, 1));
        on_both(u(x, 3), snapshot(x, 3));
        idle_cycles(spacing);
        on_in0(u(x, 4));
        idle_cycles(1);
        on_in0(u(x, 5));
        wait_idle(16);
        expect_state(x, ENTRY_NORMAL, $sformatf("spacing %0d", spacing));
      end
      check_bank_registers(2);
      end_test();
    endtask

    task automatic drain_stop_keeps_flag();
      int x;
      begin_test("drain_stop_keeps_flag");
      x = fresh(0);
      on_in0(u(x, 1));
      idle_cycles(5);
      on_in0(u(x, 3));
      on_both(u(x, 5), g(x, 2));
      wait_idle(16);
      expect_state(x, ENTRY_SUSPECT_QUEUE, "u5 held");
      check_register(bank_address(0, BANK_STATUS));
      on_in0(g(x, 4));
      on_in0(u(x, 6));
      wait_idle(16);
      expect_state(x, ENTRY_NORMAL, "g4 drains");
      check_bank_registers(0);
      end_test();
    endtask

    task automatic rebaseline_with_queue();
      int x[HOLD_QUEUES];
      int y[HOLD_QUEUES];
      begin_test("rebaseline_with_queue");
      for (int i = 0; i < HOLD_QUEUES; i++) begin
        x[i] = fresh(2);
        on_in0(u(x[i], 1));
        on_in0(u(x[i], 3));
        rebaseline(x[i]);
        on_in0(u(x[i], 40));
      end
      wait_idle(16);
      check_register(bank_address(2, BANK_STATUS));
      check_register(bank_address(2, BANK_DISCARDED));

      // a leaked queue would show as a dropped gap here
      for (int i = 0; i < HOLD_QUEUES; i++) begin
        y[i] = fresh(2);
        on_in0(u(y[i], 1));
      end
      wait_idle(16);
      for (int i = 0; i < HOLD_QUEUES; i++)
        on_in0(u(y[i], 3));
      wait_idle(16);
      for (int i = 0; i < HOLD_QUEUES; i++)
        expect_state(y[i], ENTRY_SUSPECT_QUEUE, "gap after the re-baselines");
      check_register(bank_address(2, BANK_NO_QUEUE));
      for (int i = 0; i < HOLD_QUEUES; i++)
        on_in0(g(y[i], 2));
      wait_idle(16);
      check_bank_registers(2);
      end_test();
    endtask

    // The command cannot be placed on a bank cycle from the ports, so the
    // gap-fill moves across the command in steps of a few clk cycles. X u3
    // is either drained or discarded, and the model is told which one.
    task automatic rebaseline_during_drain();
      int x;
      int y;
      int bank;
      logic [31:0] data;
      bit error;
      bit aborted;
      int drained;
      int discarded;
      logic [127:0] held;
      begin_test("rebaseline_during_drain");
      bank = 0;
      drained = 0;
      discarded = 0;
      for (int offset = 0; offset < 72; offset += 3) begin
        x = fresh(bank);
        y = fresh(bank);
        on_both(u(x, 1), u(y, 1));
        on_in0(u(x, 3));
        wait_idle(8);
        held = model.hold[bank][model.entry_queue[bank][x / 4]][0];
        @(negedge pclk);
        command_in_flight = 1'b1;
        fork
          apb_access(bank_address(bank, BANK_REBASELINE), 1'b1, 32'(x / 4), 1'b1, data, error, aborted);
          begin
            repeat (offset)
              @(negedge clk);
            on_in0(g(x, 2));
            on_in0(u(y, 3));
          end
        join
        if (error)
          bench_error("the re-baseline ends with pslverr");
        model.apb_write(bank_address(bank, BANK_REBASELINE), 32'(x / 4), cycle);
        command_in_flight = 1'b0;
        wait_ingress();
        wait_cycles(40);

        // u3 drained before the command, or discarded by it
        held[STATUS_FROM_QUEUE] = 1'b1;
        if (model.pending[x].size() == 1 && model.pending[x][0].data === held) begin
          void'(model.pending[x].pop_front());
          model.pending_total--;
          model.pending_bank[bank]--;
          model.bank_counter[bank][C_RELEASED] = model.bank_counter[bank][C_RELEASED] - 1;
          model.bank_counter[bank][C_DRAINED] = model.bank_counter[bank][C_DRAINED] - 1;
          model.bank_counter[bank][C_DISCARDED] = model.bank_counter[bank][C_DISCARDED] + 1;
          discarded++;
        end else begin
          drained++;
        end
        wait_idle(16);
        on_in0(u(x, 3));
        on_in0(g(y, 2));
        wait_idle(16);
        expect_state(y, ENTRY_NORMAL, $sformatf("offset %0d", offset));
      end
      check_bank_registers(bank);
      $display("INFO u3 drained in %0d and discarded in %0d cases", drained, discarded);
      if (drained == 0 || discarded == 0)
        bench_error("the sweep does not reach both sides of the command");
      end_test();
    endtask

    task automatic stale_replay_behind_stop();
      int x;
      begin_test("stale_replay_behind_stop");
      for (int variant = 0; variant < 2; variant++) begin
        x = fresh(3);
        on_in0(u(x, 1));
        on_in0(u(x, 3));
        idle_cycles(2);
        on_in0(u(x, 5));
        on_in0(u(x, 6));
        if (variant == 1)
          on_in0(u(x, 7));
        on_in0(g(x, 2));
        wait_idle(16);
        expect_state(x, ENTRY_SUSPECT_QUEUE, "stopped at u5");
        check_register(bank_address(3, BANK_STATUS));
        on_in0(g(x, 4));
        on_in0(u(x, variant == 1 ? 8 : 7));
        wait_idle(16);
        expect_state(x, ENTRY_NORMAL, "g4 drains");
      end
      check_bank_registers(3);
      end_test();
    endtask

    task automatic back_to_back_same_instrument();
      int x;
      begin_test("back_to_back_same_instrument");
      for (int spacing = 0; spacing < 4; spacing++) begin
        x = fresh(spacing);
        on_both(u(x, 1), u(x, 2));
        idle_cycles(spacing);
        on_both(u(x, 3), u(x, 4));
        on_in0(u(x, 5));
        on_in1(u(x, 6));
        wait_idle(16);
        expect_state(x, ENTRY_NORMAL, $sformatf("spacing %0d", spacing));
        check_register(bank_address(spacing, BANK_STATUS));
      end
      end_test();
    endtask

    task automatic gap_fill_for_later_hole_first();
      int x;
      begin_test("gap_fill_for_later_hole_first");
      x = fresh(1);
      on_in0(u(x, 1));
      on_in0(u(x, 4));
      on_in0(g(x, 3));
      on_in0(g(x, 2));
      wait_idle(16);
      expect_state(x, ENTRY_SUSPECT_QUEUE, "g3 and u4 held");
      on_in0(snapshot(x, 4));
      on_in0(u(x, 5));
      wait_idle(16);
      expect_state(x, ENTRY_NORMAL, "snapshot drops both");
      check_bank_registers(1);
      end_test();
    endtask

    task automatic run_models();
      free_then_two_allocations();
      stream_reorder_false_gap();
      drain_command_after_rebaseline();
      live_append_during_drain();
      two_holes_back_to_back_gap_fills();
      snapshot_during_engine_drain();
      gaps_on_two_instruments_back_to_back();
      refused_record_overtaken();
      drain_stop_keeps_flag();
      rebaseline_with_queue();
      rebaseline_during_drain();
      stale_replay_behind_stop();
      back_to_back_same_instrument();
      gap_fill_for_later_hole_first();
      latency_low_load();
      end_of_run_registers();
    endtask

    task automatic finish_run();
      current_test = "summary";
      errors += model.errors;
      if (latency_checked > 0) begin
        $display("FIGURE latency_cycles_max %0d", latency_max);
        $display("latency over %0d uncontended records: %0d to %0d cycles", latency_checked, latency_min,
                 latency_max);
      end
      $display("FIGURE cycles %0d", cycle);
      foreach (results[i])
        $display("RESULT %s", results[i]);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    endtask

  endclass

  release_unit_tests bench;


  function automatic void bench_error(string text);
    errors++;
    test_errors++;
    $display("ERROR %s cycle %0d: %s", current_test, cycle, text);
  endfunction

  function automatic logic [127:0] build_record(int instrument, logic [23:0] sequence_number,
                                                logic [2:0] record_type, int channel,
                                                logic [23:0] channel_sequence);
    logic [127:0] record;
    record = '0;
    record[INSTRUMENT_MSB:INSTRUMENT_LSB] = 12'(instrument);
    record[SEQUENCE_MSB:SEQUENCE_LSB] = sequence_number;
    record[CHANNEL_MSB:CHANNEL_LSB] = 5'(channel);
    record[CHANNEL_SEQUENCE_MSB:CHANNEL_SEQUENCE_LSB] = channel_sequence;
    record[TYPE_MSB:TYPE_LSB] = record_type;
    record[59:28] = $urandom();
    record[27:4] = 24'($urandom());
    record[3:0] = 4'($urandom());
    return record;
  endfunction

  // A record on the instrument's home channel, next in that channel.
  function automatic logic [127:0] make_record(int instrument, logic [23:0] sequence_number,
                                               logic [2:0] record_type);
    int channel;
    channel = instrument % CHANNELS;
    channel_next[channel] = channel_next[channel] + 24'd1;
    return build_record(instrument, sequence_number, record_type, channel,
                        channel_next[channel] - 24'd1);
  endfunction

  function automatic int pick_instrument();
    return traffic_first + traffic_stride * $urandom_range(traffic_count - 1, 0);
  endfunction

  function automatic logic [127:0] random_record();
    int instrument;
    int roll;
    int channel;
    int bank;
    int pick;
    logic [23:0] channel_sequence;
    logic [23:0] sequence_number;
    logic [2:0] record_type;
    logic [127:0] record;

    instrument = pick_instrument();
    bank = instrument % 4;
    roll = $urandom_range(99, 0);
    record_type = TYPE_UPDATE;

    if (roll < percent_statistics) begin
      record_type = TYPE_STATISTICS;
      sequence_number = 24'($urandom());
    end else if (roll < percent_statistics + percent_snapshot) begin
      record_type = TYPE_SNAPSHOT;
      sequence_number = next_sequence[instrument];
      next_sequence[instrument] = next_sequence[instrument] + 24'd1;
    end else if (roll < percent_statistics + percent_snapshot + percent_gap &&
                 model.free_queues[bank] > traffic_free_floor) begin
      hole_instrument.push_back(instrument);
      hole_sequence.push_back(next_sequence[instrument]);
      sequence_number = next_sequence[instrument] + 24'd1 + 24'($urandom_range(2, 0));
      next_sequence[instrument] = sequence_number + 24'd1;
    end else if (roll < percent_statistics + percent_snapshot + percent_gap + percent_fill &&
                 hole_instrument.size() > 0) begin
      pick = $urandom_range(hole_instrument.size() - 1, 0);
      instrument = hole_instrument[pick];
      sequence_number = hole_sequence[pick];
      hole_instrument.delete(pick);
      hole_sequence.delete(pick);
      record_type = TYPE_GAP_FILL;
    end else if (roll < percent_statistics + percent_snapshot + percent_gap + percent_fill +
                 percent_duplicate) begin
      sequence_number = next_sequence[instrument] - 24'd1 - 24'($urandom_range(3, 0));
    end else begin
      sequence_number = next_sequence[instrument];
      next_sequence[instrument] = next_sequence[instrument] + 24'd1;
      if ($urandom_range(99, 0) < percent_reserved)
        record_type = 3'($urandom_range(7, 4));
    end

    channel = $urandom_range(CHANNELS - 1, 0);
    roll = $urandom_range(99, 0);
    if (roll < percent_channel_gap)
      channel_next[channel] = channel_next[channel] + 24'd1 + 24'($urandom_range(3, 0));
    if (roll >= percent_channel_gap && roll < percent_channel_gap + percent_channel_old) begin
      channel_sequence = channel_next[channel] - 24'd1 - 24'($urandom_range(3, 0));
    end else begin
      channel_sequence = channel_next[channel];
      channel_next[channel] = channel_next[channel] + 24'd1;
    end
    record = build_record(instrument, sequence_number, record_type, channel, channel_sequence);

    // Queue-full drops and lost holes make gaps that the traffic did not plan.
    // Near the last queues such a record is sent as a snapshot instead, so that
    // no allocation meets a drain's free in a way that the model cannot order.
    if (model.would_allocate(record) && model.free_queues[bank] <= traffic_free_floor)
      record[TYPE_MSB:TYPE_LSB] = TYPE_SNAPSHOT;
    return record;
  endfunction

  function automatic pair_t random_pair();
    pair_t pair;
    pair.valid0 = $urandom_range(99, 0) < traffic_load;
    pair.valid1 = $urandom_range(99, 0) < traffic_load;
    pair.data0 = '0;
    pair.data1 = '0;
    if (pair.valid0)
      pair.data0 = random_record();
    if (pair.valid1)
      pair.data1 = random_record();
    return pair;
  endfunction

  function automatic bit uncontended(longint accepted_cycle);
    if (accepted_at[accepted_cycle % HISTORY] != 1)
      return 0;
    if (pending_at[accepted_cycle % HISTORY] != 0)
      return 0;
    for (longint c = accepted_cycle - 16; c <= accepted_cycle + 12; c++)
      if (c != accepted_cycle && accepted_at[c % HISTORY] != 0)
        return 0;
    for (longint c = accepted_cycle - 128; c <= accepted_cycle + 12; c++)
      if (disturbed_at[c % HISTORY])
        return 0;
    for (longint c = accepted_cycle + 1; c <= accepted_cycle + 12; c++)
      if (ready_low_at[c % HISTORY])
        return 0;
    return 1;
  endfunction

  function automatic void judge_latency(latency_sample_t sample);
    int latency;
    if (sample.accepted_cycle < 200 || !uncontended(sample.accepted_cycle))
      return;
    latency = int'(sample.transfer_cycle - sample.accepted_cycle);
    latency_checked++;
    if (latency < latency_min)
      latency_min = latency;
    if (latency > latency_max)
      latency_max = latency;
    if (latency > 12)
      bench_error($sformatf("latency %0d cycles for a record accepted at cycle %0d", latency,
                            sample.accepted_cycle));
  endfunction

  function automatic logic [11:0] bank_address(int bank, logic [7:0] offset);
    return 12'h100 * 12'(bank + 1) + 12'(offset);
  endfunction

  function automatic int instrument_at(int bank, int index);
    return index * 4 + bank;
  endfunction

  initial begin
    clk = 1'b0;
    #1ps;
    forever begin
      #(clk_low_ps * 1ps);
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    pclk = 1'b0;
    pclk_stretch_ps = 0;
    #1ps;
    #(pclk_phase_ps * 1ps);
    forever begin
      #5ns;
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      if (pclk_stretch_ps > 0) begin
        #(pclk_stretch_ps * 1ps);
        pclk_stretch_ps = 0;
      end
    end
  end

  // Records and pairs are offered at the falling edge and held until accepted.
  always @(negedge clk) begin
    if (!offer_active) begin
      if (ingress_queue.size() > 0) begin
        offered = ingress_queue.pop_front();
        offer_active = 1'b1;
      end else if (traffic_on) begin
        offered = random_pair();
        offer_active = offered.valid0 || offered.valid1;
      end
    end
    in0_valid = offer_active && offered.valid0;
    in1_valid = offer_active && offered.valid1;
    in0_data = offer_active && offered.valid0 ? offered.data0 : {4{$urandom()}};
    in1_data = offer_active && offered.valid1 ? offered.data1 : {4{$urandom()}};
  end

  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: out_ready = 1'b1;
      READY_RANDOM: out_ready = $urandom_range(99, 0) < ready_percent;
      READY_STRETCHES: begin
        if (stretch_left <= 0) begin
          out_ready = !out_ready;
          stretch_left = out_ready ? $urandom_range(stretch_high_max, stretch_high_min)
                                   : $urandom_range(stretch_low_max, stretch_low_min);
        end
        stretch_left--;
      end
      default: out_ready = manual_ready;
    endcase
  end

  always @(posedge clk) begin
    int slot;
    int accepted_now;
    bit drain_started;
    expected_record_t matched;
    logic [127:0] record;

    cycle++;
    slot = int'(cycle % HISTORY);
    accepted_now = 0;
    drain_started = 0;

    // reset checks
    if (!rst_n) begin
      core_reset_edges++;
      if (core_reset_edges >= 2 && core_judged) begin
        if (in0_ready !== 1'b0 || in1_ready !== 1'b0)
          bench_error("ready is high while rst_n is low");
        if (out_valid !== 1'b0)
          bench_error("out_valid is high while rst_n is low");
      end
      if (offer_active && in0_ready && (in0_valid || in1_valid))
        offer_active = 1'b0;
      stall_held = 0;
    end else if (core_judged) begin
      if (in0_ready !== in1_ready)
        bench_error("in0_ready differs from in1_ready");

      if (waiting_first_ready && in0_ready) begin
        waiting_first_ready = 0;
        if (cycle - core_release_cycle < BANK_CLEAR_CYCLES)
          bench_error($sformatf("ready rises %0d cycles after rst_n, before the clear can end",
                                cycle - core_release_cycle));
      end

      // egress
      if (stall_held) begin
        if (out_valid !== 1'b1 || out_data !== stall_data || out_keep !== stall_keep)
          bench_error("the egress beat changed while out_ready was low");
      end
      stall_held = 0;
      if (out_valid === 1'b1) begin
        if (out_keep !== 2'b01 && out_keep !== 2'b11)
          bench_error($sformatf("out_keep is %b", out_keep));
        if (out_keep === 2'b01 && out_data[255:128] !== '0)
          bench_error("unused half of a one-record beat is not 0");
        if (out_ready) begin
          model.note_beat();
          for (int half = 0; half < 2; half++) begin
            if (half == 0 || out_keep[1]) begin
              record = half == 0 ? out_data[127:0] : out_data[255:128];
              if (model.take_egress(record, cycle, matched) && matched.latency_candidate)
                latency_samples.push_back('{matched.accepted_cycle, cycle});
            end
          end
        end else begin
          model.note_stall();
          stalled_total++;
          stall_held = 1;
          stall_data = out_data;
          stall_keep = out_keep;
        end
      end else if (out_valid !== 1'b0) begin
        bench_error("out_valid is unknown");
      end

      // ingress
      pending_at[slot] = model.pending_total;
      if (in0_ready !== 1'b1 && offer_active)
        ready_low_total++;
      if (in0_ready === 1'b1 && offer_active) begin
        accepted_now = int'(in0_valid) + int'(in1_valid);
        model.accept(in0_valid, in0_data, in1_valid, in1_data, cycle);
        accepted_total += accepted_now;
        offer_active = 1'b0;
        for (int b = 0; b < 4; b++)
          if (model.last_drain_cycle[b] == cycle)
            drain_started = 1;
      end
    end

    accepted_at[slot] = accepted_now;
    ready_low_at[slot] = !out_ready;
    disturbed_at[slot] = drain_started || command_in_flight || !rst_n || !core_judged;

    while (latency_samples.size() > 0 && latency_samples[0].accepted_cycle + 13 <= cycle)
      judge_latency(latency_samples.pop_front());
  end

  // APB MONITOR
  always @(posedge pclk) begin
    if (!presetn) begin
      apb_reset_edges++;
      apb_edges_since_release = 0;
      if (apb_judged && apb_reset_edges >= 2) begin
        if (pready !== 1'b0)
          bench_error("pready is high while presetn is low");
        if (prdata !== '0)
          bench_error("prdata is not 0 while presetn is low");
      end
    end else begin
      apb_edges_since_release++;
      if (apb_judged) begin
        if (apb_edges_since_release <= 2 && pready !== 1'b0)
          bench_error($sformatf("pready is high %0d pclk cycles after presetn", apb_edges_since_release));
        if (!(psel && penable && pready && !pwrite) && prdata !== '0)
          bench_error($sformatf("prdata is 0x%08h outside a completing read", prdata));
      end
    end
  end

  // BACKGROUND APB
  // Reads of mapped registers and harmless commands, so that a reset can meet an
  // access in any phase. Local index 1023 never carries a record.
  initial begin
    logic [11:0] address;
    logic [31:0] data;
    bit error;
    bit aborted;
    bit write;
    forever begin
      @(negedge pclk);
      if (background_apb && !apb_lock && presetn) begin
        write = $urandom_range(3, 0) == 0;
        if (write)
          address = bank_address($urandom_range(3, 0), BANK_REBASELINE);
        else if ($urandom_range(1, 0) == 0)
          address = TOP_ID;
        else
          address = 12'h100 * 12'($urandom_range(5, 1)) + 12'(4 * $urandom_range(9, 0));
        if (write)
          command_in_flight = 1'b1;
        bench.apb_access(address, write, 32'd1023, 1'b1, data, error, aborted);
        command_in_flight = 1'b0;
        if (!aborted && !error && !write && address == TOP_ID && data !== ID_VALUE)
          bench_error($sformatf("ID reads 0x%08h", data));
      end
    end
  end

  // WATCHDOG
  always @(posedge clk) begin
    if (cycle > max_cycles) begin
      $display("ERROR %s: watchdog after %0d cycles", current_test, cycle);
      $display("BENCH FAIL watchdog");
      $finish;
    end
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", run_name))
      run_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    void'($urandom(seed));
    clk_low_ps = int'(period_ns * 1000.0);
    clk_high_ps = clk_low_ps / 2;
    clk_low_ps = clk_low_ps - clk_high_ps;
    pclk_phase_random = 1'b0;
    if ($test$plusargs("pclk_phase_ps=random")) begin
      pclk_phase_random = 1'b1;
      pclk_phase_ps = $urandom_range(9999, 0);
    end else if (!$value$plusargs("pclk_phase_ps=%d", pclk_phase_ps)) begin
      pclk_phase_ps = 0;
    end
    if (!$value$plusargs("max_cycles=%d", max_cycles))
      max_cycles = 100000;

    model = new();
    bench = new();
    background_apb = 1'b0;
    for (int b = 0; b < 4; b++)
      next_local[b] = 0;
    errors = 0;
    test_errors = 0;
    current_test = "start";
    cycle = 0;
    core_judged = 1'b0;
    apb_judged = 1'b0;
    command_in_flight = 1'b0;
    offer_active = 1'b0;
    traffic_on = 1'b0;
    stall_held = 1'b0;
    apb_lock = 1'b0;
    apb_abort = 1'b0;
    latency_checked = 0;
    latency_min = 1000;
    latency_max = 0;
    accepted_total = 0;
    stalled_total = 0;
    ready_low_total = 0;
    waiting_first_ready = 1'b0;
    for (int i = 0; i < HISTORY; i++) begin
      accepted_at[i] = 0;
      ready_low_at[i] = 1'b0;
      disturbed_at[i] = 1'b1;
      pending_at[i] = 0;
    end
    for (int i = 0; i < 4096; i++)
      next_sequence[i] = 24'($urandom());
    for (int c = 0; c < CHANNELS; c++)
      channel_next[c] = 24'($urandom());
    bench.traffic_defaults();
    ready_mode = READY_ALWAYS;
    ready_percent = 100;
    manual_ready = 1'b1;
    stretch_left = 0;

    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    in0_valid = 1'b0;
    in1_valid = 1'b0;
    in0_data = '0;
    in1_data = '0;
    out_ready = 1'b1;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    rst_n = 1'b1;
    presetn = 1'b1;

    $display("RUN %s seed %0d clk %0d+%0d ps pclk phase %0d ps", run_name, seed, clk_high_ps,
             clk_low_ps, pclk_phase_ps);

    // power-on reset of both domains
    #100ps;
    rst_n = 1'b0;
    presetn = 1'b0;
    core_reset_edges = 0;
    apb_reset_edges = 0;
    fork
      begin
        repeat (8)
          @(posedge clk);
        @(negedge clk);
        bench.core_reset_release();
      end
      begin
        repeat (4)
          @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
        apb_judged = 1'b1;
      end
    join
    bench.wait_core_ready();

    case (run_name)
      "workload": bench.run_workload();
      "gaps": bench.run_gaps();
      "queues": bench.run_queues();
      "backpressure": bench.run_backpressure();
      "counters": bench.run_counters();
      "rebaseline": bench.run_rebaseline();
      "channels": bench.run_channels();
      "core_reset": bench.run_core_reset();
      "apb_reset": bench.run_apb_reset();
      "core_reset_sweep": bench.run_core_reset_sweep();
      "apb_reset_sweep": bench.run_apb_reset_sweep();
      "random_reset": bench.run_random_reset();
      "models": bench.run_models();
      default: bench_error($sformatf("unknown run %s", run_name));
    endcase

    bench.finish_run();
  end

endmodule
