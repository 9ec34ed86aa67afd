diff -u a/rtl/gather_bank/gb_scheduler.sv b/rtl/gather_bank/gb_scheduler.sv
--- a/rtl/gather_bank/gb_scheduler.sv
+++ b/rtl/gather_bank/gb_scheduler.sv
@@ -41,6 +41,7 @@
   logic                 held_valid_q;
   logic                 held_half_q;
   logic [LINE_BITS-1:0] held_line_q;
+  logic                 aged;
 
   // ==========================================================================
   // Candidates
@@ -121,13 +122,17 @@
   // Winner for each credit case
   // ==========================================================================
 
-  // A merge of the parities that hold a credit wins over every read
+  // A merge of the parities that hold a credit wins over every read, until
+  // the oldest request has aged
   logic                  any_valid;
   logic                  any_even;
   logic                  any_odd;
   logic                  any_held;
   logic                  any_held_even;
   logic                  any_held_odd;
+  logic                  merge_even_open;
+  logic                  merge_odd_open;
+  logic                  oldest_is_even;
   logic [CANDIDATES-1:0] winner_both;
   logic [CANDIDATES-1:0] winner_even;
   logic [CANDIDATES-1:0] winner_odd;
@@ -140,25 +145,36 @@
   assign any_held_even = |held_even;
   assign any_held_odd  = |held_odd;
 
+  assign merge_even_open = any_held_even && !aged;
+  assign merge_odd_open  = any_held_odd && !aged;
+  assign oldest_is_even  = |(oldest_any & ~slot_odd);
+
   assign winner_both      = any_held ? merge_any : oldest_any;
-  assign winner_even      = any_held_even ? merge_even : oldest_even;
-  assign winner_odd       = any_held_odd ? merge_odd : oldest_odd;
-  assign winner_both_even = any_held ? (|(merge_any & ~slot_odd)) : (|(oldest_any & ~slot_odd));
+  assign winner_even      = merge_even_open ? merge_even : oldest_even;
+  assign winner_odd       = merge_odd_open ? merge_odd : oldest_odd;
+  assign winner_both_even = any_held ? (|(merge_any & ~slot_odd)) : oldest_is_even;
 
   // ==========================================================================
   // Pick
   // ==========================================================================
 
+  // An aged oldest request closes the credit of the other parity, so the
+  // credit case can only pick the oldest of its own parity, which is it
+  logic credit_even_open;
+  logic credit_odd_open;
   logic credit_both;
   logic credit_even_only;
   logic credit_odd_only;
 
-  assign credit_both      = credit_free_even && credit_free_odd;
-  assign credit_even_only = credit_free_even && !credit_free_odd;
-  assign credit_odd_only  = credit_free_odd && !credit_free_even;
-
-  // Every later step uses pick_onehot alone, so a head-of-queue override can
-  // replace this block without other changes
+  assign credit_even_open = credit_free_even && !(aged && !oldest_is_even);
+  assign credit_odd_open  = credit_free_odd && !(aged && oldest_is_even);
+  assign credit_both      = credit_even_open && credit_odd_open;
+  assign credit_even_only = credit_even_open && !credit_odd_open;
+  assign credit_odd_only  = credit_odd_open && !credit_even_open;
+
+  // The queue frees the entry of this one-hot, but the read takes its fields
+  // from the parity winners, so any override must steer the credit case and
+  // the winners, never the one-hot alone
   assign pick_onehot = ({CANDIDATES{credit_both}} & winner_both)
                      | ({CANDIDATES{credit_even_only}} & winner_even)
                      | ({CANDIDATES{credit_odd_only}} & winner_odd);
@@ -212,14 +228,35 @@
                    || (credit_even_only && any_even)
                    || (credit_odd_only && any_odd);
   assign pick_merge = (credit_both && any_held)
-                   || (credit_even_only && any_held_even)
-                   || (credit_odd_only && any_held_odd);
+                   || (credit_even_only && merge_even_open)
+                   || (credit_odd_only && merge_odd_open);
   assign pick_read  = pick_valid && !pick_merge;
   assign take_even  = (credit_both && winner_both_even)
                    || (credit_even_only && any_even);
   assign take_odd   = pick_valid && !take_even;
 
   // ==========================================================================
+  // Age of the oldest request
+  // ==========================================================================
+
+  // Counts the cycles for which the oldest request has been the oldest, up to
+  // 16, and restarts when it is picked or the queue is empty
+  logic       oldest_picked;
+  logic [4:0] age_q;
+
+  assign oldest_picked = |(pick_onehot & oldest_any);
+  assign aged          = age_q[4];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      age_q <= '0;
+    else if (oldest_picked || !any_valid)
+      age_q <= '0;
+    else if (!aged)
+      age_q <= age_q + 5'd1;
+  end
+
+  // ==========================================================================
   // Held line tag
   // ==========================================================================
 
@@ -307,8 +344,12 @@
         else $error("gather_bank pick is not one-hot");
       assert ((pick_onehot & ~eligible) == '0)
         else $error("gather_bank pick of an ineligible entry");
-      assert (pick_merge == (|merge_candidate))
+      assert (pick_merge == ((|merge_candidate) && !aged))
         else $error("gather_bank merge select differs from merge candidates");
+      assert (!(aged && (|(oldest_any & credit_free)) && (pick_onehot != oldest_any)))
+        else $error("gather_bank aged oldest request not picked");
+      assert (!(aged && (pick_onehot & ~oldest_any) != '0))
+        else $error("gather_bank pick other than the aged oldest request");
       assert (take_odd == pick_slot[0])
         else $error("gather_bank credit take differs from pick parity");
       assert ((pick_slot == onehot_slot) && (pick_line == onehot_line))
