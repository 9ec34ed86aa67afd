diff -u a/tb/svd_tb.sv b/tb/svd_tb.sv
--- a/tb/svd_tb.sv
+++ b/tb/svd_tb.sv
@@ -252,6 +252,11 @@
   longint unsigned data_full_cycle    [MEASURE_BATCHES];
   longint unsigned data_window_bytes  [MEASURE_BATCHES];
 
+  // Cycles of the current batch's first view beat and first data beats
+  localparam int   TIMED_BEATS = 16;
+  longint unsigned batch_view_cycle;
+  longint unsigned batch_data_cycle [TIMED_BEATS];
+
   // Latency watch
   bit              latency_watch = 0;
   longint unsigned latency_start;
@@ -516,6 +521,8 @@
     bit two;
     h = sb.view_batches % 2;
     b = int'(sb.view_batches);
+    if (sb.view_beat == 0)
+      batch_view_cycle = cycle;
     if (sb.view_beat == 0) begin
       if (!(phase[h] == PH_BUSY && !phase_viewed[h]))
         fail($sformatf("view batch %0d accepted while half %0d was not FULL", sb.view_batches, h));
@@ -628,6 +635,8 @@
                          data_batch_index, why));
       end
     end
+    if (data_beats_in_batch < TIMED_BEATS)
+      batch_data_cycle[data_beats_in_batch] = cycle;
     sb.data_count++;
     data_transfers++;
     b = int'(data_batch_index);
@@ -2254,6 +2263,103 @@
       submit(p);
     end
     check_quiet();
+    merge_stream_fairness();
+    check_quiet();
+  endtask
+
+  // Each trial sends one batch twice into an idle block, all into one bank:
+  // an odd number of strings on one line pair, two strings on other lines in
+  // one beat, then strings on the pair again. The second time the pair
+  // strings after the two run on for 240 views, the first time only one
+  // follows. All strings are 16 bytes long, so a data beat ends with each of
+  // the two, and the cycles from the first view beat to those data beats are
+  // compared between the sends. The stream may hold back the older of the two
+  // by 16 cycles and the other by 32.
+  localparam int FAIRNESS_FIRST_CYCLES  = 16;
+  localparam int FAIRNESS_SECOND_CYCLES = 32;
+  localparam int FAIRNESS_BEFORE        = 3;
+  localparam int FAIRNESS_STREAM        = 240;
+
+  task automatic merge_stream_fairness();
+    batch_plan       p;
+    view_beat_t      beat;
+    logic [127:0]    views [$];
+    int unsigned     region;
+    int unsigned     pair;
+    int unsigned     lines [2];
+    int              h;
+    int              n;
+    longint          alone [2];
+    longint          delay [2];
+    longint          worst [2];
+    data_mode = 0;
+    offs_mode = 0;
+    view_gap = 0;
+    worst = '{0, 0};
+    for (int trial = 0; trial < 8; trial++) begin
+      region = trial / 2;
+      if (trial % 2 == 0) begin
+        pair = random_below(REGION_BYTES / 16 - 2);
+        lines[0] = (pair + random_range(2, 254)) % (REGION_BYTES / 16);
+        lines[1] = (lines[0] + random_range(1, 254)) % (REGION_BYTES / 16);
+      end
+
+      // Views, the two other strings together in one beat
+      h = plan_half();
+      p = new_plan();
+      plan_random_tables(p, 8);
+      plan_dma(p, MAX_DMA_BEATS);
+      views.delete();
+      for (int k = 0; k < FAIRNESS_BEFORE; k++)
+        views.push_back(long_at(region * REGION_BYTES + 16 * pair + (k == 0 ? 0 : random_below(16)), 16));
+      for (int k = 0; k < 2; k++)
+        views.push_back(long_at(region * REGION_BYTES + 16 * lines[k], 16));
+      for (int k = 0; k < (trial % 2 == 0 ? 1 : FAIRNESS_STREAM); k++)
+        views.push_back(long_at(region * REGION_BYTES + 16 * pair + random_below(16), 16));
+      n = 0;
+      while (n < views.size()) begin
+        beat.data = random256();
+        beat.data[127:0] = views[n];
+        beat.two = n + 1 < views.size() && n != FAIRNESS_BEFORE - 1;
+        if (beat.two)
+          beat.data[255:128] = views[n + 1];
+        n += beat.two ? 2 : 1;
+        beat.last = n >= views.size();
+        p.views.push_back(beat);
+      end
+
+      // Into an idle block once the half is FULL
+      view_hold = 1;
+      submit(p);
+      while (phase[h] != PH_BUSY)
+        @(posedge clk);
+      idle(50);
+      view_hold = 0;
+      drain();
+
+      // Data beats that end with the two strings
+      for (int k = 0; k < 2; k++) begin
+        if (trial % 2 == 0) begin
+          alone[k] = longint'(batch_data_cycle[FAIRNESS_BEFORE / 2 + k] - batch_view_cycle);
+        end else begin
+          delay[k] = longint'(batch_data_cycle[FAIRNESS_BEFORE / 2 + k] - batch_view_cycle) - alone[k];
+          if (delay[k] > worst[k])
+            worst[k] = delay[k];
+        end
+      end
+      if (trial % 2 == 1) begin
+        $display("NOTE merge stream in bank %0d: first line %0d cycles later than alone, second %0d",
+                 region, delay[0], delay[1]);
+        if (delay[0] > FAIRNESS_FIRST_CYCLES)
+          fail($sformatf("bank %0d served the oldest line %0d cycles late behind a merge stream, limit %0d",
+                         region, delay[0], FAIRNESS_FIRST_CYCLES));
+        if (delay[1] > FAIRNESS_SECOND_CYCLES)
+          fail($sformatf("bank %0d served the second of two lines %0d cycles late behind a merge stream, limit %0d",
+                         region, delay[1], FAIRNESS_SECOND_CYCLES));
+      end
+    end
+    $display("FIGURE merge_stream_first_delay_cycles %0d", worst[0]);
+    $display("FIGURE merge_stream_second_delay_cycles %0d", worst[1]);
   endtask
 
   // --------------------------------------------------------------------------
