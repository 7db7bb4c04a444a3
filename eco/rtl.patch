--- a/rtl/rename_retire.sv
+++ b/rtl/rename_retire.sv
@@ -89,6 +89,8 @@
   logic         rename_hold;
   logic         rename_hold_core;
   logic         count_enable;
+  logic         retire_hold;
+  logic         retire_hold_core;
   logic         snapshot_request;
   logic [2:0]   snapshot_counter;
   logic         snapshot_acknowledge;
@@ -150,6 +152,7 @@
     .core_clk           (core_clk),
     .core_rst_n         (core_reset_n),
     .scan_en            (scan_en),
+    .retire_hold        (retire_hold_core),
     .exe_cpl_valid      (exe_cpl_valid),
     .exe_cpl_rob        (exe_cpl_rob),
     .exe_cpl_dst_valid  (exe_cpl_dst_valid),
@@ -210,6 +213,7 @@
     .ring_out_data        (ring_out_data),
     .rename_hold          (rename_hold),
     .count_enable         (count_enable),
+    .retire_hold          (retire_hold),
     .snapshot_request     (snapshot_request),
     .snapshot_counter     (snapshot_counter),
     .snapshot_acknowledge (snapshot_acknowledge),
@@ -223,6 +227,13 @@
     .q     (rename_hold_core)
   );
 
+  synchronizer u_retire_hold_sync (
+    .clk   (core_clk),
+    .rst_n (core_reset_n),
+    .d     (retire_hold),
+    .q     (retire_hold_core)
+  );
+
   event_counters u_counters (
     .core_clk              (core_clk),
     .core_rst_n            (core_reset_n),
--- a/rtl/retire_control.sv
+++ b/rtl/retire_control.sv
@@ -13,6 +13,7 @@
   input  logic [6:0]    tail,
   input  logic          alloc,
   input  logic          walk_block,
+  input  logic          retire_hold,
 
   input  logic [7:0]    read_dst_valid,
   input  logic [71:0]   read_old_tag,
@@ -112,7 +113,7 @@
   assign a_exception = a_behind[7];
   assign a_commit = a_live & ~a_behind;
   assign a_allocated = read_pointer != tail;
-  assign hold = walk_block | cmt_exception;
+  assign hold = walk_block | cmt_exception | retire_hold;
   assign flush = c_valid & c_exception;
   assign a_ready = read_issued & a_allocated & row_ready[read_pointer[5:0]] & !hold & !flush;
 
--- a/rtl/retire_unit.sv
+++ b/rtl/retire_unit.sv
@@ -4,6 +4,7 @@
   input  logic          core_clk,
   input  logic          core_rst_n,
   input  logic          scan_en,
+  input  logic          retire_hold,
 
   input  logic          alloc,
   input  logic [7:0]    alloc_slot_valid,
@@ -227,6 +228,7 @@
     .tail               (tail),
     .alloc              (alloc),
     .walk_block         (walk_block),
+    .retire_hold        (retire_hold),
     .read_dst_valid     (read_dst_valid),
     .read_old_tag       (read_old_tag),
     .read_class         (read_class),
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -12,6 +12,7 @@
   output logic [31:0] ring_out_data,
   output logic        rename_hold,
   output logic        count_enable,
+  output logic        retire_hold,
   output logic        snapshot_request,
   output logic [2:0]  snapshot_counter,
   input  logic        snapshot_acknowledge,
@@ -68,9 +69,11 @@
     if (!ring_rst_n) begin
       rename_hold <= 1'b0;
       count_enable <= 1'b1;
+      retire_hold <= 1'b0;
     end else if (control_write) begin
       rename_hold <= word_data[0];
       count_enable <= word_data[1];
+      retire_hold <= word_data[2];
     end
   end
 
@@ -141,7 +144,7 @@
 
   always_comb begin
     case (word_address[3:0])
-      4'd0: read_data = {30'd0, count_enable, rename_hold};
+      4'd0: read_data = {29'd0, retire_hold, count_enable, rename_hold};
       4'd1: read_data = {snapshot_done, snapshot_pending, 27'd0, snapshot_counter};
       4'd2: read_data = snapshot_data;
       default: read_data = 32'd0;
