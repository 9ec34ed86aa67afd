diff -u a/tb/svd_tb.sv b/tb/svd_tb.sv
--- a/tb/svd_tb.sv
+++ b/tb/svd_tb.sv
@@ -523,6 +523,8 @@
       set_phase(h, phase[h]);
     end
     two = tkeep == 32'hFFFF_FFFF;
+    if (!sb.malformed)
+      sticky_change_cycle = cycle;
     sb.view_transfer(tdata, two, tlast);
     if (sb.fault != "") begin
       fail(sb.fault);
@@ -1075,8 +1077,6 @@
                          sb.base[register_half(addr)][word[7:2]]));
       KIND_COUNTER: begin
         high = counter_value(word);
-        if (rev_b && word == REG_LONG_COUNT)
-          low = low > sb.malformed_count ? low - sb.malformed_count : 0;
         if (r.rdata < low[31:0] || r.rdata > high[31:0])
           fail($sformatf("counter %03h reads %0d, expected %0d to %0d", word, r.rdata, low, high));
       end
@@ -1590,10 +1590,7 @@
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
@@ -1640,6 +1637,8 @@
       for (int unsigned m = 0; m < reader.plans[n].table_index.size(); m++)
         if (!reader.plans[n].table_count[m])
           gen_base[(gen_batches - 1) % 2][reader.plans[n].table_index[m]] = reader.plans[n].table_value[m][14:0];
+        else
+          gen_count[(gen_batches - 1) % 2] = reader.plans[n].table_value[m][6:0];
       gen_extent[(gen_batches - 1) % 2] = HALF_BYTES;
     end
     drain();
@@ -1683,6 +1682,7 @@
       "random":     test_random();
       "halves":     test_halves();
       "merges":     test_merges();
+      "malformed":  test_malformed();
       "apb":        test_apb();
       "reset_core": test_reset_core();
       "reset_apb":  test_reset_apb();
@@ -2362,6 +2362,271 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // malformed
+  // --------------------------------------------------------------------------
+  // Revision B. The directed case has each cause in each view of a beat, both
+  // causes in one view, malformed views between long views of one line pair,
+  // buffer counts of 0, 4, 10 and 100, and two last batches of well-formed
+  // views after which STATUS.MALFORMED is still set. MALFORMED then clears only by
+  // a write of 1 to bit 9, which leaves DMA_OVERFLOW, and the reverse. View A
+  // alone with a malformed view in the unused half sets nothing. A clearing
+  // write then meets a malformed view in its own cycle and the cycles around
+  // it. In mixed traffic the bit outlasts an APB reset, and a core reset in
+  // mid-traffic clears it until the next malformed view.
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
+    // Clearing write against a malformed view, cycle by cycle
+    sticky_sweep();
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
+  // Clearing write and malformed view in one cycle
+  // --------------------------------------------------------------------------
+  // The interface specification (section 5.4) gives no clk cycle in which an
+  // APB access to STATUS takes effect. The cycle of a clearing write is
+  // therefore taken as the cycle in which a read of STATUS with the same
+  // timing against apb_clk samples the flag. A malformed view that this read
+  // does not see yet must leave MALFORMED at 1 after the write (section 3.2),
+  // and one that it sees must be cleared by it.
+  localparam int SWEEP_FIRST = -2;
+  localparam int SWEEP_LAST  = 3;
+
+  realtime clk_edge_time = 0.0;
+
+  always @(posedge clk)
+    clk_edge_time = $realtime;
+
+  // Number of the first clk edge after the given time, as cycle counts it
+  function automatic longint unsigned clk_edge_after(realtime when);
+    longint when_ps;
+    longint half_ps;
+    when_ps = longint'(when * 1000.0);
+    half_ps = longint'(period_ns * 500.0);
+    return longint'((when_ps - half_ps) / (2 * half_ps) + 2);
+  endfunction
+
+  // One access to STATUS, a read or a write of bit 9, with a one-beat batch
+  // whose view A is malformed. The view transfers at clk edge first + offset,
+  // where first is the first clk edge after the apb_clk edge that takes the
+  // access in its setup phase. Returns bit 9 as the read returned it, or as
+  // a later read finds it after the write.
+  task automatic sticky_trial(input bit write, input int offset, input bit expected, output bit flag);
+    batch_plan       p;
+    logic [127:0]    views [$];
+    logic [31:0]     value;
+    bit              err;
+    int              guard;
+    realtime         take_time;
+    realtime         take_seen;
+    longint unsigned first_edge;
+    longint unsigned target;
+    longint unsigned start_cycle;
+    longint unsigned ready_cycle;
+    longint unsigned transfers;
+    string           kind;
+
+    // Flag clear and the next half FULL, its view held back
+    kind = write ? "write" : "read";
+    if (sb.malformed)
+      write_expect(REG_STATUS, 32'h0000_0200, 0);
+    view_hold = 1;
+    p = new_plan();
+    plan_dma(p, 1);
+    views.delete();
+    views.push_back(malformed_view());
+    plan_views(p, views, 100);
+    submit(p);
+    guard = 0;
+    while (!(dma_plans.size() == 0 && dma_q.size() == 0 && !dma_presenting && view_tready) && guard < 2000) begin
+      @(posedge clk);
+      guard++;
+    end
+    if (!view_tready)
+      fail("bench: view_tready stayed 0 before the timed STATUS access");
+    idle(4);
+    transfers = view_transfers;
+
+    // Timed access, and the view released to meet it
+    fork
+      if (write)
+        reg_write(REG_STATUS, 32'h0000_0200, err);
+      else
+        reg_read(REG_STATUS, value, err);
+      begin
+        @(posedge apb_psel);
+        start_cycle = cycle;
+        take_time = $realtime - APB_SKEW_NS + 2.0 * APB_HALF_NS;
+        target = clk_edge_after(take_time) + longint'(offset);
+        fork
+          begin
+            while (cycle + 2 < target)
+              @(negedge clk);
+            view_hold = 0;
+            @(negedge clk);
+            view_hold = 1;
+            @(negedge clk);
+          end
+          begin
+            @(posedge apb_clk);
+            take_seen = $realtime;
+            @(negedge clk);
+            while (clk_edge_time <= take_seen)
+              @(negedge clk);
+            first_edge = cycle;
+          end
+          begin
+            @(posedge apb_pready);
+            ready_cycle = cycle;
+          end
+        join
+      end
+    join
+    view_hold = 0;
+
+    // The trial's own premises
+    if (err)
+      fail($sformatf("timed STATUS %s completed with apb_pslverr", kind));
+    if (view_transfers != transfers + 1 || last_view_transfer_cycle != target)
+      fail($sformatf("bench: malformed view did not transfer at cycle %0d", target));
+    if (int'(target - first_edge) != offset)
+      fail($sformatf("bench: view at offset %0d from the access, intended %0d", int'(target - first_edge), offset));
+
+    if (!write) begin
+      flag = value[9];
+    end else begin
+      sb.malformed = expected;
+      sticky_change_cycle = cycle;
+      drain();
+      idle(REGISTER_LAG_CYCLES + 4);
+      reg_read(REG_STATUS, value, err);
+      flag = value[9];
+    end
+    $display("NOTE MALFORMED %s: access from cycle %0d, first clk edge %0d, view at %0d (offset %0d), pready at %0d, bit 9 %0d",
+             kind, start_cycle, first_edge, target, offset, ready_cycle, flag);
+    drain();
+  endtask
+
+  // The view's arrival swept over cycles around the access. In the cycle of
+  // the write and after it the view must survive the clear.
+  task automatic sticky_sweep();
+    bit seen [SWEEP_LAST - SWEEP_FIRST + 1];
+    bit left;
+    int meet;
+    drain();
+    meet = SWEEP_LAST + 1;
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset++) begin
+      sticky_trial(0, offset, 0, seen[offset - SWEEP_FIRST]);
+      if (!seen[offset - SWEEP_FIRST] && meet > SWEEP_LAST)
+        meet = offset;
+      if (seen[offset - SWEEP_FIRST] && meet <= SWEEP_LAST)
+        fail($sformatf("read of STATUS sees a malformed view at offset %0d but not at %0d", offset, meet));
+      sticky_trial(1, offset, !seen[offset - SWEEP_FIRST], left);
+      if (left != !seen[offset - SWEEP_FIRST])
+        fail($sformatf("clearing write with the malformed view at offset %0d leaves MALFORMED at %0d, expected %0d",
+                       offset, left, !seen[offset - SWEEP_FIRST]));
+    end
+    if (!seen[0] || meet > SWEEP_LAST)
+      fail($sformatf("bench: the sweep from offset %0d to %0d misses the cycle of the STATUS access", SWEEP_FIRST, SWEEP_LAST));
+    else
+      $display("NOTE MALFORMED: the STATUS access takes its cycle with the view at offset %0d", meet);
+    if (sb.malformed)
+      write_expect(REG_STATUS, 32'h0000_0200, 0);
+    idle(100);
+    read_expect(REG_STATUS, {14'd0, sb.dma_batches[0], sb.view_batches[0], 16'd0});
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
