diff -u a/rtl/gather_bank/gb_scheduler.sv b/rtl/gather_bank/gb_scheduler.sv
--- a/rtl/gather_bank/gb_scheduler.sv	2026-12-26 09:00:33.650971264 +0000
+++ b/rtl/gather_bank/gb_scheduler.sv	2026-12-26 10:22:42.636199754 +0000
@@ -46,6 +46,29 @@
   // Candidates
   // ==========================================================================
 
+  // Once the oldest request has waited 16 cycles as the oldest (aged), the
+  // pick sees no other candidate, so that neither a merge nor a younger
+  // request can pass it. The oldest is found among all valid candidates.
+  // An aged request has been the oldest, in one queue entry, for at least
+  // 15 cycles, so the last cycle's oldest names it, which keeps the search
+  // off the path into the pick.
+  logic                  aged;
+  logic [CANDIDATES-1:0] oldest_any;
+  logic [CANDIDATES-1:0] oldest_q;
+  logic [CANDIDATES-1:0] candidate_open;
+
+  gb_oldest u_oldest_any (
+    .candidate       (candidate_valid),
+    .candidate_older (candidate_older),
+    .oldest          (oldest_any)
+  );
+
+  always_ff @(posedge clk) begin
+    oldest_q <= oldest_any;
+  end
+
+  assign candidate_open = candidate_valid & (oldest_q | {CANDIDATES{!aged}});
+
   logic [CANDIDATES-1:0] line_held;
   logic [CANDIDATES-1:0] slot_odd;
   logic [CANDIDATES-1:0] valid_even;
@@ -61,9 +84,9 @@
                        && (candidate_line[i] == held_line_q);
   end
 
-  assign valid_even = candidate_valid & ~slot_odd;
-  assign valid_odd  = candidate_valid & slot_odd;
-  assign held_any   = candidate_valid & line_held;
+  assign valid_even = candidate_open & ~slot_odd;
+  assign valid_odd  = candidate_open & slot_odd;
+  assign held_any   = candidate_open & line_held;
   assign held_even  = valid_even & line_held;
   assign held_odd   = valid_odd & line_held;
 
@@ -74,19 +97,12 @@
   // The credit flags come late in the cycle, so the winner of every credit
   // case is found from queue state alone, and the flags only choose among
   // the three winners
-  logic [CANDIDATES-1:0] oldest_any;
   logic [CANDIDATES-1:0] oldest_even;
   logic [CANDIDATES-1:0] oldest_odd;
   logic [CANDIDATES-1:0] merge_any;
   logic [CANDIDATES-1:0] merge_even;
   logic [CANDIDATES-1:0] merge_odd;
 
-  gb_oldest u_oldest_any (
-    .candidate       (candidate_valid),
-    .candidate_older (candidate_older),
-    .oldest          (oldest_any)
-  );
-
   gb_oldest u_oldest_even (
     .candidate       (valid_even),
     .candidate_older (candidate_older),
@@ -133,7 +149,7 @@
   logic [CANDIDATES-1:0] winner_odd;
   logic                  winner_both_even;
 
-  assign any_valid     = |candidate_valid;
+  assign any_valid     = |candidate_open;
   assign any_even      = |valid_even;
   assign any_odd       = |valid_odd;
   assign any_held      = |held_any;
@@ -220,6 +236,39 @@
   assign take_odd   = pick_valid && !take_even;
 
   // ==========================================================================
+  // Age of the oldest request
+  // ==========================================================================
+
+  // Counts the cycles for which the oldest request has been the oldest, up to
+  // 16, and restarts when it is picked or no request is waiting. The pick
+  // settles late in the cycle, so a pick of the oldest is registered first
+  // and the next oldest counts from 0 in the cycle after it.
+  logic       any_request;
+  logic       picked_q;
+  logic [4:0] age_q;
+  logic [4:0] age;
+
+  assign any_request = |candidate_valid;
+  assign age         = picked_q ? 5'd0 : age_q;
+  assign aged        = age[4];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      picked_q <= 1'b0;
+    else
+      picked_q <= |(pick_onehot & oldest_any);
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      age_q <= '0;
+    else if (!any_request)
+      age_q <= '0;
+    else if (!aged)
+      age_q <= age + 5'd1;
+  end
+
+  // ==========================================================================
   // Held line tag
   // ==========================================================================
 
@@ -286,7 +335,7 @@
   logic [CANDIDATES-1:0] merge_candidate;
 
   assign credit_free     = (slot_odd & {CANDIDATES{credit_free_odd}}) | (~slot_odd & {CANDIDATES{credit_free_even}});
-  assign eligible        = candidate_valid & credit_free;
+  assign eligible        = candidate_open & credit_free;
   assign merge_candidate = eligible & line_held;
 
   logic [SLOT_BITS-1:0] onehot_slot;
@@ -309,6 +358,10 @@
         else $error("gather_bank pick of an ineligible entry");
       assert (pick_merge == (|merge_candidate))
         else $error("gather_bank merge select differs from merge candidates");
+      assert (!(aged && (|(oldest_any & credit_free)) && (pick_onehot != oldest_any)))
+        else $error("gather_bank aged oldest request not picked");
+      assert (!(aged && ((pick_onehot & ~oldest_any) != '0)))
+        else $error("gather_bank pick other than the aged oldest request");
       assert (take_odd == pick_slot[0])
         else $error("gather_bank credit take differs from pick parity");
       assert ((pick_slot == onehot_slot) && (pick_line == onehot_line))
