diff --git a/rtl/desc_fifo.sv b/rtl/desc_fifo.sv
index ae328fe..63ea417 100644
--- a/rtl/desc_fifo.sv
+++ b/rtl/desc_fifo.sv
@@ -12,7 +12,8 @@ module desc_fifo #(
   output logic [WIDTH-1:0] read_data,
   output logic [3:0]       write_gray,
   output logic             store_space,
-  output logic             full
+  output logic             full,
+  output logic             last
 );
 
   localparam int INDEX_BITS = (DEPTH > 1) ? $clog2(DEPTH) : 1;
@@ -67,6 +68,7 @@ module desc_fifo #(
 
   assign used = written - read_count;
   assign full = (int'(used) >= DEPTH);
+  assign last = (int'(used) + 1 >= DEPTH);
   assign store_space = commit ? (int'(used) + 1 < DEPTH) : (int'(used) < DEPTH);
   assign read_data = (int'(read_index) < DEPTH) ? storage[INDEX_BITS'(read_index)] : storage[0];
 
diff --git a/rtl/rx_write_ctrl.sv b/rtl/rx_write_ctrl.sv
index 4b46943..f42d98e 100644
--- a/rtl/rx_write_ctrl.sv
+++ b/rtl/rx_write_ctrl.sv
@@ -193,6 +193,7 @@ module rx_write_ctrl #(
   logic        store;
   logic        store_space;
   logic        fifo_full;
+  logic        fifo_last;
   logic [127:0] vector;
   logic        vlan_tagged;
   logic [154:0] entry;
@@ -388,7 +389,10 @@ module rx_write_ctrl #(
 
   // frame state for the sequencer
   assign frame_open = open && !writing && !(outcome_close && snap_current);
-  assign refuse_start = waiting_valid || (closing_valid && !closing_stored) || ((fifo_full || closing_valid) && (outcome_close || writing || open));
+  // a start that cuts the writing frame while an earlier frame closes from the snap stage
+  // brings two closes, and the second finds no entry when only one is left
+  assign refuse_start = waiting_valid || (closing_valid && !closing_stored) || ((fifo_full || closing_valid) && (outcome_close || writing || open))
+                     || (outcome_close && writing && fifo_last);
 
   always_ff @(posedge clock or negedge reset_n) begin
     if (!reset_n) begin
@@ -619,7 +623,8 @@ module rx_write_ctrl #(
     .read_data   (desc_data),
     .write_gray  (desc_write_gray),
     .store_space (store_space),
-    .full        (fifo_full)
+    .full        (fifo_full),
+    .last        (fifo_last)
   );
 
 endmodule
