diff -u a/tb/svd_tb.sv b/tb/svd_tb.sv
--- a/tb/svd_tb.sv
+++ b/tb/svd_tb.sv
@@ -530,6 +530,8 @@
       set_phase(h, phase[h]);
     end
     two = tkeep == 32'hFFFF_FFFF;
+    if (!sb.malformed)
+      sticky_change_cycle = cycle;
     sb.view_transfer(tdata, two, tlast);
     if (sb.fault != "") begin
       fail(sb.fault);
@@ -1084,8 +1086,6 @@
                          sb.base[register_half(addr)][word[7:2]]));
       KIND_COUNTER: begin
         high = counter_value(word);
-        if (rev_b && word == REG_LONG_COUNT)
-          low = low > sb.malformed_count ? low - sb.malformed_count : 0;
         if (r.rdata < low[31:0] || r.rdata > high[31:0])
           fail($sformatf("counter %03h reads %0d, expected %0d to %0d", word, r.rdata, low, high));
       end
@@ -1592,10 +1592,7 @@
       if (phase[h] == PH_RELEASING && value[2*h +: 2] == STATE_FREE)
         set_phase(h, PH_FREE);
     read_expect(REG_VIEW_COUNT, sb.view_count[31:0]);
-    // Revision B leaves open whether a malformed view counts as long
-    reg_read(REG_LONG_COUNT, value, err);
-    if (err || (value != sb.long_count[31:0] && !(rev_b && value == 32'(sb.long_count - sb.malformed_count))))
-      fail($sformatf("LONG_COUNT reads %0d, expected %0d", value, sb.long_count));
+    read_expect(REG_LONG_COUNT, sb.long_count[31:0]);
     read_expect(REG_BATCH_COUNT, sb.batch_count[31:0]);
     read_expect(REG_DMA_COUNT, sb.dma_count[31:0]);
     read_expect(REG_DATA_COUNT, sb.data_count[31:0]);
@@ -1642,6 +1639,8 @@
       for (int unsigned m = 0; m < reader.plans[n].table_index.size(); m++)
         if (!reader.plans[n].table_count[m])
           gen_base[(gen_batches - 1) % 2][reader.plans[n].table_index[m]] = reader.plans[n].table_value[m][14:0];
+        else
+          gen_count[(gen_batches - 1) % 2] = reader.plans[n].table_value[m][6:0];
       gen_extent[(gen_batches - 1) % 2] = HALF_BYTES;
     end
     drain();
@@ -1685,6 +1684,7 @@
       "random":     test_random();
       "halves":     test_halves();
       "merges":     test_merges();
+      "malformed":  test_malformed();
       "apb":        test_apb();
       "reset_core": test_reset_core();
       "reset_apb":  test_reset_apb();
@@ -2461,6 +2461,111 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // malformed
+  // --------------------------------------------------------------------------
+  // Revision B. The directed case has each cause in each view of a beat, both
+  // causes in one view, malformed views between long views of one line pair,
+  // buffer counts of 0, 4, 10 and 100, and two last batches of well-formed
+  // views after which STATUS.MALFORMED is still set. MALFORMED then clears only by
+  // a write of 1 to bit 9, which leaves DMA_OVERFLOW, and the reverse. View A
+  // alone with a malformed view in the unused half sets nothing. In mixed
+  // traffic the bit outlasts an APB reset, and a core reset in mid-traffic
+  // clears it until the next malformed view.
+  task automatic test_malformed();
+    batch_plan    p;
+    view_beat_t   beat;
+    logic [127:0] views [$];
+    startup();
+    if (!rev_b) begin
+      fail("test malformed needs revision B, and ID reads revision A");
+      return;
+    end
+    data_mode = 1;
+    offs_mode = 1;
+    run_case("malformed");
+
+    // Both sticky bits, each cleared alone
+    p = new_plan();
+    plan_dma(p, MAX_DMA_BEATS + 2);
+    views.delete();
+    views.push_back(long_random(40));
+    views.push_back(malformed_view());
+    plan_views(p, views, 0);
+    submit(p);
+    drain();
+    idle(100);
+    read_expect(REG_STATUS, 32'h0000_0300 | {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});
+    write_expect(REG_STATUS, 32'h0000_0000, 0);
+    write_expect(REG_STATUS, 32'hFFFF_FCFF, 0);
+    read_expect(REG_STATUS, 32'h0000_0300 | {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});
+    write_expect(REG_STATUS, 32'h0000_0200, 0);
+    read_expect(REG_STATUS, 32'h0000_0100 | {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});
+    p = new_plan();
+    plan_dma(p, MAX_DMA_BEATS);
+    views.delete();
+    views.push_back(malformed_view());
+    views.push_back(inline_view(random_inline_length()));
+    plan_views(p, views, 0);
+    submit(p);
+    drain();
+    idle(100);
+    read_expect(REG_STATUS, 32'h0000_0300 | {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});
+    write_expect(REG_STATUS, 32'h0000_0100, 0);
+    read_expect(REG_STATUS, 32'h0000_0200 | {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});
+    write_expect(REG_STATUS, 32'h0000_0200, 0);
+    read_expect(REG_STATUS, {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});
+
+    // View A alone, a malformed view in the unused half
+    p = new_plan();
+    plan_dma(p, MAX_DMA_BEATS);
+    for (int n = 0; n < 6; n++) begin
+      beat.data = {malformed_view(), n % 2 == 0 ? long_random(random_range(13, 200)) : inline_view(5)};
+      beat.two = 0;
+      beat.last = n == 5;
+      p.views.push_back(beat);
+    end
+    submit(p);
+    drain();
+    idle(100);
+    read_expect(REG_STATUS, {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});
+
+    // Mixed traffic, an APB reset, then a core reset in mid-traffic
+    for (int round = 0; round < 2; round++) begin
+      for (int b = 0; b < 4; b++) begin
+        p = new_plan();
+        if (chance(50))
+          plan_count(p, random_range(1, 64));
+        plan_dma(p, MAX_DMA_BEATS);
+        views.delete();
+        for (int n = 0; n < 30; n++)
+          views.push_back(chance(15) ? malformed_view() : long_random(random_range(13, 600)));
+        plan_views(p, views, 20);
+        submit(p);
+      end
+      while (!sb.malformed)
+        @(posedge clk);
+      wait_busy(20000);
+      if (round == 0) begin
+        apb_reset_pulse(RESET_MIN_NS);
+        check_quiet();
+      end else begin
+        core_reset_pulse(RESET_MIN_NS);
+        wait_dma_ready();
+        read_expect(REG_STATUS, 32'd0);
+        p = new_plan();
+        plan_dma(p, MAX_DMA_BEATS);
+        views.delete();
+        views.push_back(long_random(100));
+        views.push_back(malformed_view());
+        views.push_back(long_random(100));
+        plan_views(p, views, 0);
+        submit(p);
+        check_quiet();
+      end
+    end
+  endtask
+
+  // --------------------------------------------------------------------------
   // Mixed background traffic for the reset tests
   // --------------------------------------------------------------------------
   task automatic submit_background(int unsigned batches, bit tables);
diff -u a/tb/svd_tb_pkg.sv b/tb/svd_tb_pkg.sv
--- a/tb/svd_tb_pkg.sv
+++ b/tb/svd_tb_pkg.sv
@@ -234,7 +234,6 @@
 
     longint unsigned  view_count;
     longint unsigned  long_count;
-    longint unsigned  malformed_count;
     longint unsigned  batch_count;
     longint unsigned  dma_count;
     longint unsigned  data_count;
@@ -274,7 +273,6 @@
       expect_offs.delete();
       view_count = 0;
       long_count = 0;
-      malformed_count = 0;
       batch_count = 0;
       dma_count = 0;
       data_count = 0;
@@ -327,12 +325,11 @@
         end
         return length;
       end
-      long_count++;
       if (view_malformed(h, view)) begin
-        malformed_count++;
         malformed = 1;
         return 0;
       end
+      long_count++;
       // Revision A leaves the bytes of the rest of the batch undefined
       if (length > MAX_LONG) begin
         batch_open = 1;
