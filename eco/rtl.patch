diff -ruN a/rtl/hazard_bank_decide.sv b/rtl/hazard_bank_decide.sv
--- a/rtl/hazard_bank_decide.sv
+++ b/rtl/hazard_bank_decide.sv
@@ -81,6 +81,13 @@
   logic                      checked;
   logic                      update;
   logic                      replay_valid;
+  logic                      replay_checked;
+  logic                      statistics_live;
+  logic                      statistics_release;
+  logic                      statistics_queue;
+  logic                      statistics_no_queue;
+  logic                      statistics_replay;
+  logic                      statistics_unchecked;
   outcome_t [2:0]            outcome;
   outcome_t                  result;
 
@@ -125,6 +132,18 @@
   assign checked = decided && !statistics;
   assign update = !snapshot;
   assign replay_valid = replay && has_queue && queue_draining && replay_match;
+  assign replay_checked = replay_valid && !statistics;
+
+  // STATISTICS RECORDS
+  // A statistics record carries no instrument sequence, so these terms skip the compare and
+  // join all three class outcomes alike. A suspect instrument holds it in its queue, and the
+  // drain releases it from the head slot without writing the last sequence.
+  assign statistics_live = decided && statistics;
+  assign statistics_release = statistics_live && (not_valid || normal);
+  assign statistics_queue = statistics_live && suspect_queue;
+  assign statistics_no_queue = statistics_live && suspect_no_queue;
+  assign statistics_replay = replay_valid && statistics;
+  assign statistics_unchecked = statistics_release || statistics_replay;
 
   // OUTCOME FOR EACH SEQUENCE CLASS
   // The outcome is worked out for all three classes from the entry state and the prepared
@@ -149,29 +168,29 @@
     assign live_append = checked && update && !IS_STALE && suspect_queue && !(gap_fill && IS_CONTIGUOUS);
     assign live_no_free = checked && normal && update && IS_GAP && !free_available;
     assign turn_normal = checked && (not_valid || (suspect_no_queue && snapshot && !IS_STALE));
-    assign replay_release = replay_valid && IS_CONTIGUOUS;
-    assign replay_stale = replay_valid && IS_STALE;
+    assign replay_release = replay_checked && IS_CONTIGUOUS;
+    assign replay_stale = replay_checked && IS_STALE;
 
     assign value.allocate = checked && normal && update && IS_GAP && free_available;
-    assign value.append = live_append && !queue_full;
+    assign value.append = (live_append || statistics_queue) && !queue_full;
     assign value.set_draining = checked && suspect_queue && !IS_STALE && (snapshot || (gap_fill && IS_CONTIGUOUS));
-    assign value.pop = replay_release || replay_stale;
-    assign value.stop = replay_valid && IS_GAP;
-    assign value.free_queue = ((replay_release || replay_stale) && queue_last) || (command && has_queue);
-    assign value.release_record = live_release || replay_release || (decided && statistics);
+    assign value.pop = replay_release || replay_stale || statistics_replay;
+    assign value.stop = replay_checked && IS_GAP;
+    assign value.free_queue = (value.pop && queue_last) || (command && has_queue);
+    assign value.release_record = live_release || replay_release || statistics_unchecked;
     assign value.write_last = live_release || replay_release;
     assign value.write_queue = value.allocate;
     assign value.write_state = turn_normal || value.allocate || live_no_free
-                               || ((replay_release || replay_stale) && queue_last) || command;
+                               || (value.pop && queue_last) || command;
     assign value.new_state[1] = value.allocate || live_no_free;
     assign value.new_state[0] = !value.allocate && !command;
     assign value.count_released = value.release_record;
     assign value.count_held = value.append || value.allocate;
-    assign value.count_drained = replay_release;
+    assign value.count_drained = replay_release || statistics_replay;
     assign value.count_stale = (checked && !not_valid && IS_STALE) || replay_stale;
-    assign value.count_full = live_append && queue_full;
-    assign value.count_no_queue = live_no_free || (checked && suspect_no_queue && update && !IS_STALE);
-    assign value.count_unchecked = decided && statistics;
+    assign value.count_full = (live_append || statistics_queue) && queue_full;
+    assign value.count_no_queue = live_no_free || (checked && suspect_no_queue && update && !IS_STALE) || statistics_no_queue;
+    assign value.count_unchecked = statistics_unchecked;
     assign value.count_gaps = value.allocate;
     assign outcome[k] = value;
   end
diff -ruN a/rtl/hazard_bank_pipeline.sv b/rtl/hazard_bank_pipeline.sv
--- a/rtl/hazard_bank_pipeline.sv
+++ b/rtl/hazard_bank_pipeline.sv
@@ -370,7 +370,7 @@
   always_comb begin
     release_record = stage2_record;
     release_record[STATUS_FROM_QUEUE] = stage2_record[STATUS_FROM_QUEUE] || stage2_replay;
-    release_record[STATUS_UNCHECKED] = stage2_record[STATUS_UNCHECKED] || (stage2_live && stage2_statistics);
+    release_record[STATUS_UNCHECKED] = stage2_record[STATUS_UNCHECKED] || stage2_statistics;
   end
 
   // MERGER CREDITS
@@ -396,4 +396,9 @@
     !stage2_valid || has_queue == (current_entry[31:30] == ENTRY_SUSPECT_QUEUE));
   assert property (@(posedge clk) disable iff (!reset_n) !(release_decision && hold_append));
 
+  // statistics records
+  assert property (@(posedge clk) disable iff (!reset_n)
+    !(stage2_valid && stage2_statistics) || (class_write_last == '0 && !allocate && !set_draining && !stop));
+  assert property (@(posedge clk) disable iff (!reset_n) !(stage2_live && stage2_statistics && entry_write));
+
 endmodule
