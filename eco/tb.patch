diff -ruN a/tb/release_unit_ref.sv b/tb/release_unit_ref.sv
--- a/tb/release_unit_ref.sv
+++ b/tb/release_unit_ref.sv
@@ -6,7 +6,7 @@
   // REVISION
   // Set for the statistics hold revision, in which a statistics record of a suspect
   // instrument is held or dropped instead of released unchecked.
-  localparam bit STATISTICS_HOLD = 1'b0;
+  localparam bit STATISTICS_HOLD = 1'b1;
 
   class release_unit_ref;
 
diff -ruN a/tb/release_unit_tb.sv b/tb/release_unit_tb.sv
--- a/tb/release_unit_tb.sv
+++ b/tb/release_unit_tb.sv
@@ -1075,6 +1075,10 @@
       stale_and_duplicate();
       statistics_unchecked();
       reserved_types_as_updates();
+      statistics_hold_decisions();
+      statistics_hold_full_queue();
+      statistics_hold_no_queue();
+      statistics_live_during_drain();
       end_of_run_registers();
     endtask
 
@@ -1403,6 +1407,8 @@
     task automatic run_rebaseline();
       rebaseline_command();
       rebaseline_suspect_frees_queue();
+      statistics_rebaseline();
+      statistics_rebaseline_during_drain();
       dr5_sequence_wrap();
       dr5_sequence_wrap_with_loss();
       end_of_run_registers();
@@ -2660,10 +2666,539 @@
       stale_replay_behind_stop();
       back_to_back_same_instrument();
       gap_fill_for_later_hole_first();
+      statistics_back_to_back();
       latency_low_load();
       end_of_run_registers();
     endtask
 
+    // STATISTICS HOLD
+    // The model's counts are held to hand-counted figures of the decision table before
+    // the registers are compared with the model, so that a model fault shows as well.
+    logic [31:0] marked_counts[BANK_COUNTERS];
+    int marked_bank;
+
+    function automatic logic [127:0] statistics(int instrument, int number);
+      return make_record(instrument, 24'(number), TYPE_STATISTICS);
+    endfunction
+
+    function automatic void mark_counts(int bank);
+      marked_bank = bank;
+      for (int k = 0; k < BANK_COUNTERS; k++)
+        marked_counts[k] = model.bank_counter[bank][k];
+    endfunction
+
+    function automatic void expect_counts(string where, int released, int held, int drained, int stale,
+                                          int full, int no_queue, int discarded, int unchecked, int gaps);
+      int expected[BANK_COUNTERS];
+      string names[BANK_COUNTERS];
+      expected = '{released, held, drained, stale, full, no_queue, discarded, unchecked, gaps};
+      names = '{"RELEASED", "HELD", "DRAINED", "STALE", "FULL", "NO_QUEUE", "DISCARDED", "UNCHECKED", "GAPS"};
+      for (int k = 0; k < BANK_COUNTERS; k++)
+        if (model.bank_counter[marked_bank][k] - marked_counts[k] != 32'(expected[k]))
+          bench_error($sformatf("%s: the model counts %0d %s, the decision table %0d", where,
+                                model.bank_counter[marked_bank][k] - marked_counts[k], names[k], expected[k]));
+      mark_counts(marked_bank);
+    endfunction
+
+    function automatic void expect_held(int instrument, int records, string where);
+      if (model.held_of(instrument) != records)
+        bench_error($sformatf("%s: scenario holds %0d records of %0d, not %0d", where,
+                              model.held_of(instrument), instrument, records));
+    endfunction
+
+    function automatic void expect_last(int instrument, logic [23:0] last, string where);
+      if (model.entry_last[instrument % 4][instrument / 4] != last)
+        bench_error($sformatf("%s: scenario leaves L of %0d at %0d, not %0d", where, instrument,
+                              model.entry_last[instrument % 4][instrument / 4], last));
+    endfunction
+
+    // Sequence fields of the statistics records are chosen so that a compare or a
+    // write of L would change the outcome.
+    task automatic statistics_hold_decisions();
+      int a;
+      int b;
+      int c;
+      int d;
+      int e;
+      int channel;
+      begin_test("statistics_hold_decisions");
+      wait_idle(16);
+      mark_counts(2);
+
+      // not valid and normal
+      a = fresh(2);
+      send(a, 24'd40, TYPE_STATISTICS);
+      wait_idle(16);
+      expect_state(a, ENTRY_NOT_VALID, "statistics on a not-valid entry");
+      send(a, 24'd100);
+      send(a, 24'd101, TYPE_STATISTICS);
+      send(a, 24'd100, TYPE_STATISTICS);
+      send(a, 24'd300, TYPE_STATISTICS);
+      send(a, 24'd101);
+      wait_idle(16);
+      expect_state(a, ENTRY_NORMAL, "statistics on a normal entry");
+      expect_counts("not valid and normal", 6, 0, 0, 0, 0, 0, 0, 4, 0);
+
+      // suspect with queue
+      b = fresh(2);
+      send(b, 24'd200);
+      send(b, 24'd202);
+      send(b, 24'd201, TYPE_STATISTICS);
+      send(b, 24'd200, TYPE_STATISTICS);
+      send(b, 24'd202 + 24'h80_0000, TYPE_STATISTICS);
+      send(b, 24'd203);
+      wait_idle(16);
+      expect_state(b, ENTRY_SUSPECT_QUEUE, "statistics held");
+      expect_held(b, 5, "statistics held");
+      expect_counts("appended", 1, 5, 0, 0, 0, 0, 0, 0, 1);
+      check_bank_registers(2);
+      send(b, 24'd201, TYPE_GAP_FILL);
+      send(b, 24'd204);
+      wait_idle(16);
+      expect_state(b, ENTRY_NORMAL, "held statistics drained");
+      expect_last(b, 24'd204, "held statistics drained");
+      expect_counts("drained", 7, 0, 5, 0, 0, 0, 0, 3, 0);
+
+      // updates behind statistics
+      c = fresh(2);
+      send(c, 24'd300);
+      send(c, 24'd302);
+      send(c, 24'd303, TYPE_STATISTICS);
+      send(c, 24'd302, TYPE_STATISTICS);
+      send(c, 24'd400, TYPE_STATISTICS);
+      send(c, 24'd303);
+      wait_idle(16);
+      expect_held(c, 5, "updates behind statistics");
+      send(c, 24'd301, TYPE_GAP_FILL);
+      wait_idle(16);
+      expect_state(c, ENTRY_NORMAL, "updates behind statistics");
+      expect_last(c, 24'd303, "updates behind statistics");
+      expect_counts("updates behind statistics", 7, 5, 5, 0, 0, 0, 0, 3, 1);
+
+      // drain stopped ahead of statistics
+      d = fresh(2);
+      send(d, 24'd500);
+      send(d, 24'd502);
+      send(d, 24'd1, TYPE_STATISTICS);
+      send(d, 24'd504);
+      send(d, 24'd2, TYPE_STATISTICS);
+      send(d, 24'd3, TYPE_STATISTICS);
+      wait_idle(16);
+      send(d, 24'd501, TYPE_GAP_FILL);
+      wait_idle(16);
+      expect_state(d, ENTRY_SUSPECT_QUEUE, "drain stopped at 504");
+      expect_held(d, 3, "drain stopped at 504");
+      expect_last(d, 24'd502, "drain stopped at 504");
+      send(d, 24'd4, TYPE_STATISTICS);
+      wait_idle(16);
+      expect_held(d, 4, "appended behind the stop");
+      expect_counts("stopped drain", 4, 6, 2, 0, 0, 0, 0, 1, 1);
+      check_bank_registers(2);
+      send(d, 24'd503, TYPE_GAP_FILL);
+      send(d, 24'd505);
+      wait_idle(16);
+      expect_state(d, ENTRY_NORMAL, "second fill");
+      expect_counts("second fill", 6, 0, 4, 0, 0, 0, 0, 3, 0);
+
+      // snapshot drain, one channel gap
+      e = fresh(2);
+      channel = e % CHANNELS;
+      send(e, 24'd600);
+      send(e, 24'd602);
+      send(e, 24'd603, TYPE_STATISTICS);
+      send(e, 24'd603);
+      send_channel(e, 24'd700, TYPE_STATISTICS, channel, channel_next[channel] + 24'd2);
+      channel_next[channel] = channel_next[channel] + 24'd3;
+      send(e, 24'd610, TYPE_SNAPSHOT);
+      send(e, 24'd611);
+      wait_idle(16);
+      expect_state(e, ENTRY_NORMAL, "snapshot drain");
+      expect_last(e, 24'd611, "snapshot drain");
+      expect_counts("snapshot drain", 5, 4, 2, 2, 0, 0, 0, 2, 1);
+      check_bank_registers(2);
+      check_top_registers();
+      end_test();
+    endtask
+
+    task automatic statistics_hold_full_queue();
+      int a;
+      int b;
+      int c;
+      int d;
+      begin_test("statistics_hold_full_queue");
+      wait_idle(16);
+      mark_counts(0);
+
+      // behind the gap record
+      a = fresh(0);
+      send(a, 24'd10);
+      send(a, 24'd12);
+      send(a, 24'd12, TYPE_STATISTICS);
+      send(a, 24'd13);
+      wait_idle(16);
+      send(a, 24'd11, TYPE_GAP_FILL);
+      wait_idle(16);
+      expect_state(a, ENTRY_NORMAL, "statistics second in the queue");
+      expect_counts("second in the queue", 5, 3, 3, 0, 0, 0, 0, 1, 1);
+
+      // head and tail behind a stale record
+      a = fresh(0);
+      send(a, 24'd10);
+      send(a, 24'd12);
+      send(a, 24'd11, TYPE_STATISTICS);
+      wait_idle(16);
+      send(a, 24'd12, TYPE_SNAPSHOT);
+      send(a, 24'd13);
+      wait_idle(16);
+      expect_state(a, ENTRY_NORMAL, "statistics alone behind a stale record");
+      expect_last(a, 24'd13, "statistics alone behind a stale record");
+      expect_counts("behind a stale record", 4, 2, 1, 1, 0, 0, 0, 1, 1);
+
+      // tail of a full queue
+      b = fresh(0);
+      send(b, 24'd1);
+      for (int s = 3; s < 2 + QUEUE_DEPTH; s++)
+        send(b, 24'(s));
+      send(b, 24'd50, TYPE_STATISTICS);
+      wait_idle(16);
+      expect_held(b, QUEUE_DEPTH, "full with statistics last");
+      send(b, 24'd51, TYPE_STATISTICS);
+      send(b, 24'(2 + QUEUE_DEPTH));
+      wait_idle(16);
+      expect_state(b, ENTRY_SUSPECT_QUEUE, "full queue");
+      expect_counts("full queue", 1, QUEUE_DEPTH, 0, 0, 2, 0, 0, 0, 1);
+      check_bank_registers(0);
+      send(b, 24'd2, TYPE_GAP_FILL);
+      wait_idle(16);
+      expect_state(b, ENTRY_NORMAL, "freed by the statistics record");
+      send(b, 24'(2 + QUEUE_DEPTH));
+      wait_idle(16);
+      expect_counts("full queue drained", QUEUE_DEPTH + 2, 0, QUEUE_DEPTH, 0, 0, 0, 0, 1, 0);
+
+      // pair on the last free slot
+      c = fresh(0);
+      send(c, 24'd1);
+      for (int s = 3; s < 2 + QUEUE_DEPTH; s++)
+        send(c, 24'(s));
+      wait_idle(16);
+      push_pair(1'b1, statistics(c, 60), 1'b1, statistics(c, 61));
+      push_pair(1'b1, statistics(c, 62), 1'b1, u(c, 2 + QUEUE_DEPTH));
+      wait_idle(16);
+      expect_held(c, QUEUE_DEPTH, "pair on the last slot");
+      expect_counts("pair on the last slot", 1, QUEUE_DEPTH, 0, 0, 3, 0, 0, 0, 1);
+      send(c, 24'd2, TYPE_GAP_FILL);
+      send(c, 24'(2 + QUEUE_DEPTH));
+      wait_idle(16);
+      expect_state(c, ENTRY_NORMAL, "pair on the last slot drained");
+
+      // moved head, slots wrap
+      d = fresh(0);
+      send(d, 24'd50);
+      send(d, 24'd52);
+      send(d, 24'd53);
+      send(d, 24'd55);
+      send(d, 24'd51, TYPE_GAP_FILL);
+      for (int k = 0; k < QUEUE_DEPTH - 1; k++) begin
+        if (k % 2 == 0)
+          send(d, 24'(900 + k), TYPE_STATISTICS);
+        else
+          send(d, 24'(56 + k / 2));
+      end
+      wait_idle(16);
+      expect_held(d, QUEUE_DEPTH, "moved head");
+      send(d, 24'(56 + QUEUE_DEPTH / 2));
+      send(d, 24'd54, TYPE_GAP_FILL);
+      wait_idle(16);
+      expect_state(d, ENTRY_NORMAL, "moved head drained");
+      send(d, 24'(55 + QUEUE_DEPTH / 2));
+      wait_idle(16);
+      check_bank_registers(0);
+      end_test();
+    endtask
+
+    // The bank must have freed no queue for a while, or the last allocations are not
+    // predictable.
+    task automatic statistics_hold_no_queue();
+      int suspects[HOLD_QUEUES];
+      int x;
+      int y;
+      begin_test("statistics_hold_no_queue");
+      wait_idle(450);
+      for (int i = 0; i < HOLD_QUEUES; i++) begin
+        suspects[i] = fresh(1);
+        send(suspects[i], 24'd200);
+      end
+      x = fresh(1);
+      y = fresh(1);
+      send(x, 24'd300);
+      send(y, 24'd400);
+      wait_idle(16);
+      for (int i = 0; i < HOLD_QUEUES; i += 2)
+        push_pair(1'b1, u(suspects[i], 202), 1'b1, u(suspects[i + 1], 202));
+      wait_idle(16);
+      send(x, 24'd302);
+      send(x, 24'd7, TYPE_STATISTICS);
+      wait_idle(16);
+      expect_state(x, ENTRY_SUSPECT_NO_QUEUE, "no queue");
+      mark_counts(1);
+      send(x, 24'd301, TYPE_STATISTICS);
+      send(x, 24'd300, TYPE_STATISTICS);
+      send(x, 24'd303, TYPE_STATISTICS);
+      push_pair(1'b1, u(y, 402), 1'b1, statistics(y, 5));
+      wait_idle(16);
+      expect_state(x, ENTRY_SUSPECT_NO_QUEUE, "statistics dropped");
+      expect_state(y, ENTRY_SUSPECT_NO_QUEUE, "gap and statistics");
+      expect_counts("without queue", 0, 0, 0, 0, 0, 5, 0, 0, 0);
+      check_bank_registers(1);
+
+      // snapshot in the cycle of a statistics record
+      push_pair(1'b1, snapshot(x, 310), 1'b1, statistics(x, 6));
+      push_pair(1'b1, statistics(y, 7), 1'b1, snapshot(y, 410));
+      push_pair(1'b1, u(y, 411), 1'b1, statistics(y, 8));
+      wait_idle(16);
+      expect_state(x, ENTRY_NORMAL, "snapshot and statistics");
+      expect_state(y, ENTRY_NORMAL, "statistics and snapshot");
+      expect_counts("recovered", 5, 0, 0, 0, 0, 1, 0, 2, 0);
+
+      // free every queue
+      for (int i = 0; i < HOLD_QUEUES; i += 2)
+        push_pair(1'b1, g(suspects[i], 201), 1'b1, g(suspects[i + 1], 201));
+      wait_idle(16);
+      check_bank_registers(1);
+      end_test();
+    endtask
+
+    task automatic statistics_live_during_drain();
+      int x;
+      begin_test("statistics_live_during_drain");
+      for (int variant = 0; variant < 5; variant++) begin
+        x = fresh(3);
+        on_in0(u(x, 1));
+        on_in0(u(x, 3));
+        case (variant)
+          1: on_in0(u(x, 5));
+          2: begin
+            on_in0(statistics(x, 70));
+            on_in0(u(x, 4));
+            on_in0(statistics(x, 71));
+            on_in0(u(x, 5));
+          end
+          default: begin
+            for (int s = 4; s < 2 + QUEUE_DEPTH; s++)
+              on_in0(u(x, s));
+          end
+        endcase
+        wait_idle(16);
+        mark_counts(3);
+        case (variant)
+          0: on_both(g(x, 2), statistics(x, 80));
+          1: begin
+            on_both(g(x, 2), statistics(x, 80));
+            wait_idle(16);
+            expect_state(x, ENTRY_SUSPECT_QUEUE, "stopped at 5");
+            expect_held(x, 2, "stopped at 5");
+            expect_counts("refused and appended", 2, 1, 1, 0, 0, 0, 0, 0, 0);
+            on_in0(g(x, 4));
+          end
+          2: begin
+            on_in0(g(x, 2));
+            idle_cycles(1);
+            on_in0(statistics(x, 80));
+            on_in1(u(x, 6));
+          end
+          3: begin
+            on_in0(g(x, 2));
+            idle_cycles(3);
+            on_in1(statistics(x, 80));
+            on_in0(statistics(x, 81));
+          end
+          default: begin
+            on_in1(g(x, 2));
+            on_both(statistics(x, 80), u(x, 2 + QUEUE_DEPTH));
+          end
+        endcase
+        wait_idle(16);
+        expect_state(x, ENTRY_NORMAL, $sformatf("variant %0d", variant));
+        if (variant == 0)
+          expect_counts("refused and released", QUEUE_DEPTH + 1, 0, QUEUE_DEPTH - 1, 0, 0, 0, 0, 1, 0);
+      end
+      check_bank_registers(3);
+      end_test();
+    endtask
+
+    task automatic statistics_back_to_back();
+      int x;
+      int y;
+      int z;
+      begin_test("statistics_back_to_back");
+      for (int spacing = 0; spacing < 4; spacing++) begin
+        x = fresh(spacing);
+        y = fresh(spacing);
+        z = fresh(spacing);
+        on_both(u(x, 1), u(y, 1));
+        on_in0(u(x, 3));
+        wait_idle(16);
+        mark_counts(spacing);
+        if (spacing == 0) begin
+          on_both(statistics(x, 10), statistics(x, 11));
+          on_both(u(y, 3), statistics(y, 20));
+        end else begin
+          on_in0(statistics(x, 10));
+          idle_cycles(spacing - 1);
+          on_in1(statistics(x, 11));
+          on_in0(u(y, 3));
+          idle_cycles(spacing - 1);
+          on_in0(statistics(y, 20));
+        end
+        on_both(statistics(x, 12), u(x, 4));
+        wait_idle(16);
+        expect_held(x, 5, $sformatf("x spacing %0d", spacing));
+        expect_held(y, 2, $sformatf("y spacing %0d", spacing));
+        expect_counts("back to back appends", 0, 6, 0, 0, 0, 0, 0, 0, 1);
+        check_register(bank_address(spacing, BANK_HELD));
+
+        // around the fill
+        on_both(statistics(y, 21), g(y, 2));
+        on_both(g(x, 2), statistics(x, 13));
+        if (spacing > 0)
+          idle_cycles(spacing - 1);
+        on_in0(statistics(x, 14));
+
+        // not valid and normal
+        on_both(statistics(z, 30), u(z, 1));
+        on_both(u(z, 2), statistics(z, 31));
+        on_both(statistics(z, 32), statistics(z, 33));
+        wait_idle(16);
+        expect_state(x, ENTRY_NORMAL, $sformatf("x drained, spacing %0d", spacing));
+        expect_state(y, ENTRY_NORMAL, $sformatf("y drained, spacing %0d", spacing));
+        expect_state(z, ENTRY_NORMAL, $sformatf("z, spacing %0d", spacing));
+        expect_counts("drains", 18, 1, 8, 0, 0, 0, 0, 11, 0);
+        check_bank_registers(spacing);
+      end
+      end_test();
+    endtask
+
+    task automatic statistics_rebaseline();
+      int a;
+      int b;
+      begin_test("statistics_rebaseline");
+      wait_idle(16);
+      a = fresh(2);
+      send(a, 24'd1);
+      send(a, 24'd3);
+      send(a, 24'd3, TYPE_STATISTICS);
+      send(a, 24'd9, TYPE_STATISTICS);
+      send(a, 24'd4);
+      send(a, 24'd10, TYPE_STATISTICS);
+      wait_idle(16);
+      expect_held(a, 5, "queue with statistics");
+      mark_counts(2);
+      rebaseline(a);
+      check_register(bank_address(2, BANK_STATUS));
+      check_register(bank_address(2, BANK_DISCARDED));
+      send(a, 24'd7, TYPE_STATISTICS);
+      wait_idle(16);
+      expect_state(a, ENTRY_NOT_VALID, "statistics after the command");
+      send(a, 24'd50);
+      send(a, 24'd51);
+      wait_idle(16);
+      expect_state(a, ENTRY_NORMAL, "new baseline");
+      expect_last(a, 24'd51, "new baseline");
+      expect_counts("re-baseline", 3, 0, 0, 0, 0, 0, 5, 1, 0);
+
+      // stopped drain
+      b = fresh(2);
+      send(b, 24'd1);
+      send(b, 24'd3);
+      send(b, 24'd20, TYPE_STATISTICS);
+      send(b, 24'd5);
+      send(b, 24'd21, TYPE_STATISTICS);
+      send(b, 24'd22, TYPE_STATISTICS);
+      send(b, 24'd2, TYPE_GAP_FILL);
+      wait_idle(16);
+      expect_state(b, ENTRY_SUSPECT_QUEUE, "stopped at 5");
+      expect_held(b, 3, "stopped at 5");
+      mark_counts(2);
+      rebaseline(b);
+      send(b, 24'd100);
+      send(b, 24'd23, TYPE_STATISTICS);
+      wait_idle(16);
+      expect_state(b, ENTRY_NORMAL, "after discard");
+      expect_counts("stopped drain discarded", 2, 0, 0, 0, 0, 0, 3, 1, 0);
+      check_bank_registers(2);
+      end_test();
+    endtask
+
+    // The command cannot be placed on a bank cycle from the ports, so the gap-fill
+    // moves across it a clk cycle at a time. The held records that never leave were
+    // discarded by the command, and the model is told so. Replays take B1 ahead of the
+    // command, so a command that meets the drain mostly waits for its end.
+    task automatic statistics_rebaseline_during_drain();
+      int x;
+      int bank;
+      int discarded;
+      int outcomes[4];
+      logic [31:0] data;
+      bit error;
+      bit aborted;
+      begin_test("statistics_rebaseline_during_drain");
+      bank = 1;
+      outcomes = '{0, 0, 0, 0};
+      for (int offset = 0; offset < 72; offset++) begin
+        x = fresh(bank);
+        on_in0(u(x, 1));
+        on_in0(u(x, 3));
+        on_in0(statistics(x, 50));
+        on_in0(statistics(x, 51));
+        wait_idle(8);
+        @(negedge pclk);
+        command_in_flight = 1'b1;
+        fork
+          apb_access(bank_address(bank, BANK_REBASELINE), 1'b1, 32'(x / 4), 1'b1, data, error, aborted);
+          begin
+            repeat (offset)
+              @(negedge clk);
+            on_in0(g(x, 2));
+          end
+        join
+        if (error)
+          bench_error("the re-baseline ends with pslverr");
+        model.apb_write(bank_address(bank, BANK_REBASELINE), 32'(x / 4), cycle);
+        command_in_flight = 1'b0;
+        wait_ingress();
+        wait_cycles(40);
+
+        // discarded records
+        discarded = model.pending[x].size();
+        foreach (model.pending[x][k]) begin
+          if (!model.pending[x][k].data[STATUS_FROM_QUEUE])
+            bench_error($sformatf("offset %0d: live record never left: %s", offset,
+                                  record_text(model.pending[x][k].data)));
+          model.bank_counter[bank][C_RELEASED] = model.bank_counter[bank][C_RELEASED] - 1;
+          model.bank_counter[bank][C_DRAINED] = model.bank_counter[bank][C_DRAINED] - 1;
+          if (type_of(model.pending[x][k].data) == TYPE_STATISTICS)
+            model.bank_counter[bank][C_UNCHECKED] = model.bank_counter[bank][C_UNCHECKED] - 1;
+        end
+        model.bank_counter[bank][C_DISCARDED] = model.bank_counter[bank][C_DISCARDED] + 32'(discarded);
+        model.pending_total -= discarded;
+        model.pending_bank[bank] -= discarded;
+        model.pending[x].delete();
+        if (discarded < 4)
+          outcomes[discarded]++;
+
+        // the same record follows either baseline
+        on_in0(u(x, 3));
+        wait_idle(16);
+        expect_state(x, ENTRY_NORMAL, $sformatf("offset %0d", offset));
+      end
+      check_bank_registers(bank);
+      $display("INFO held records discarded by the command: none in %0d, 1 in %0d, 2 in %0d, 3 in %0d cases",
+               outcomes[0], outcomes[1], outcomes[2], outcomes[3]);
+      if (outcomes[0] == 0 || outcomes[3] == 0)
+        bench_error("the sweep does not reach both sides of the drain");
+      end_test();
+    endtask
+
     task automatic finish_run();
       current_test = "summary";
       errors += model.errors;
