diff -u a/rtl/top/svd_apb_port.sv b/rtl/top/svd_apb_port.sv
--- a/rtl/top/svd_apb_port.sv
+++ b/rtl/top/svd_apb_port.sv
@@ -28,7 +28,7 @@
   input  logic        ack_error
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h5356_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h5356_0002;
 
   typedef enum logic [1:0] {
     IDLE,
diff -u a/rtl/top/svd_reg_block.sv b/rtl/top/svd_reg_block.sv
--- a/rtl/top/svd_reg_block.sv
+++ b/rtl/top/svd_reg_block.sv
@@ -26,6 +26,7 @@
   input  logic                 view_pointer,
   input  logic                 dma_pointer,
   input  logic                 dma_overflow,
+  input  logic                 malformed,
 
   // Counters
   input  logic [31:0]          view_count,
@@ -66,7 +67,9 @@
   logic        locked;
   logic        write_ok;
   logic        status_clear;
+  logic        malformed_clear;
   logic        overflow_flag;
+  logic        malformed_flag;
   logic [31:0] status_value;
   logic [31:0] read_value;
 
@@ -136,10 +139,11 @@
   // Base and buffer count of a FULL or IN_USE half are refused
   assign locked = (|((is_base | is_count) & half_locked));
 
-  assign write_ok     = perform && held_write && listed && !locked;
-  assign base_write   = {2{write_ok}} & is_base;
-  assign count_write  = {2{write_ok}} & is_count;
-  assign status_clear = write_ok && is_status && held_wdata[8];
+  assign write_ok        = perform && held_write && listed && !locked;
+  assign base_write      = {2{write_ok}} & is_base;
+  assign count_write     = {2{write_ok}} & is_count;
+  assign status_clear    = write_ok && is_status && held_wdata[8];
+  assign malformed_clear = write_ok && is_status && held_wdata[9];
 
   assign table_index = held_address[5:0];
   assign base_data   = held_wdata[BASE_BITS-1:0];
@@ -152,15 +156,16 @@
   // Hardware setting wins over a clearing write in the same cycle
   always_ff @(posedge clk) begin
     if (!rst_q_n) begin
-      overflow_flag <= 1'b0;
+      overflow_flag  <= 1'b0;
+      malformed_flag <= 1'b0;
     end else begin
-      overflow_flag <= dma_overflow || (overflow_flag && !status_clear);
+      overflow_flag  <= dma_overflow || (overflow_flag && !status_clear);
+      malformed_flag <= malformed || (malformed_flag && !malformed_clear);
     end
   end
 
-  // MALFORMED (bit 9) reads 0 in revision A
   assign status_value = {14'd0, dma_pointer, view_pointer,
-                         6'd0, 1'b0, overflow_flag,
+                         6'd0, malformed_flag, overflow_flag,
                          4'd0, half_state};
 
   // ---------------------------------------------------------------------------
diff -u a/rtl/top/svd_top.sv b/rtl/top/svd_top.sv
--- a/rtl/top/svd_top.sv
+++ b/rtl/top/svd_top.sv
@@ -69,6 +69,7 @@
   logic [1:0]                          view_increment;
   logic [1:0]                          long_increment;
   logic                                batch_increment;
+  logic                                view_malformed;
   logic [5:0]                          lookup_index_a;
   logic [5:0]                          lookup_index_b;
   logic [BASE_BITS-1:0]                half0_base_a;
@@ -175,6 +176,8 @@
     .half0_base_b    (half0_base_b),
     .half1_base_a    (half1_base_a),
     .half1_base_b    (half1_base_b),
+    .half0_buf_count (half0_buf_count),
+    .half1_buf_count (half1_buf_count),
     .view_valid      (view_valid),
     .view_data       (view_data),
     .view_two        (view_two),
@@ -189,7 +192,8 @@
     .pointer         (view_pointer),
     .view_increment  (view_increment),
     .long_increment  (long_increment),
-    .batch_increment (batch_increment)
+    .batch_increment (batch_increment),
+    .malformed       (view_malformed)
   );
 
   svd_base_table u_base_table0 (
@@ -492,6 +496,7 @@
     .view_pointer    (view_pointer),
     .dma_pointer     (dma_pointer),
     .dma_overflow    (dma_overflow),
+    .malformed       (view_malformed),
     .view_count      (view_count),
     .long_count      (long_count),
     .batch_count     (batch_count),
diff -u a/rtl/top/svd_view_ingress.sv b/rtl/top/svd_view_ingress.sv
--- a/rtl/top/svd_view_ingress.sv
+++ b/rtl/top/svd_view_ingress.sv
@@ -27,6 +27,10 @@
   input  logic [BASE_BITS-1:0] half1_base_a,
   input  logic [BASE_BITS-1:0] half1_base_b,
 
+  // Loaded buffer counts
+  input  logic [6:0]           half0_buf_count,
+  input  logic [6:0]           half1_buf_count,
+
   // View port of decode_pack
   output logic                 view_valid,
   output logic [255:0]         view_data,
@@ -46,7 +50,10 @@
   // Counter increments
   output logic [1:0]           view_increment,
   output logic [1:0]           long_increment,
-  output logic                 batch_increment
+  output logic                 batch_increment,
+
+  // Sticky error event
+  output logic                 malformed
 );
 
   localparam int CREDIT_BITS = $clog2(VIEW_BUFFER_DEPTH + 1);
@@ -71,6 +78,10 @@
   logic                   beat_half;
   logic                   long_a;
   logic                   long_b;
+  logic [6:0]             buf_count;
+  logic                   malformed_a;
+  logic                   malformed_b;
+  logic [255:0]           passed_data;
 
   always_ff @(posedge clk) begin
     rst_q_n <= rst_n;
@@ -150,22 +161,42 @@
   assign long_a = (beat_data[31:4] != '0) || (beat_data[3:0] > 4'd12);
   assign long_b = (beat_data[159:132] != '0) || (beat_data[131:128] > 4'd12);
 
+  // Malformed long views
+  assign buf_count = beat_half ? half1_buf_count : half0_buf_count;
+
+  assign malformed_a = long_a
+                    && ((beat_data[95:64] >= 32'(buf_count))
+                     || (beat_data[31:0] > 32'd32768));
+  assign malformed_b = long_b
+                    && ((beat_data[223:192] >= 32'(buf_count))
+                     || (beat_data[159:128] > 32'd32768));
+
   always_ff @(posedge clk) begin
     if (!rst_q_n) begin
       view_valid      <= 1'b0;
       view_increment  <= '0;
       long_increment  <= '0;
       batch_increment <= 1'b0;
+      malformed       <= 1'b0;
     end else begin
       view_valid      <= beat_valid;
       view_increment  <= beat_valid ? (beat_two ? 2'd2 : 2'd1) : 2'd0;
-      long_increment  <= beat_valid ? 2'(long_a) + 2'(beat_two && long_b) : 2'd0;
+      long_increment  <= beat_valid ? 2'(long_a && !malformed_a) + 2'(beat_two && long_b && !malformed_b)
+                                    : 2'd0;
       batch_increment <= beat_valid && beat_last;
+      malformed       <= beat_valid && (malformed_a || (beat_two && malformed_b));
     end
   end
 
+  // A malformed view leaves with length 0, so decode_pack takes it as an
+  // empty inline view
+  assign passed_data = {beat_data[255:160],
+                        malformed_b ? 32'd0 : beat_data[159:128],
+                        beat_data[127:32],
+                        malformed_a ? 32'd0 : beat_data[31:0]};
+
   always_ff @(posedge clk) begin
-    view_data   <= beat_data;
+    view_data   <= passed_data;
     view_two    <= beat_two;
     view_last   <= beat_last;
     view_half   <= beat_half;
