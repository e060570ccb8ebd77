--- a/rtl/acs_order.sv
+++ b/rtl/acs_order.sv
@@ -179,6 +179,7 @@
   logic [CREDIT_BITS-1:0] credits;
   logic                   credit_add_valid;
   logic [CREDIT_BITS-1:0] credit_add;
+  logic [LIST_INDEX_BITS:0] threshold;
 
   acs_order_arbiter u_arbiter (
     .clk              (clk),
@@ -209,9 +210,18 @@
     .credits           (credits),
     .free_count        (free_count),
     .credit_add_valid  (credit_add_valid),
-    .credit_add        (credit_add)
+    .credit_add        (credit_add),
+    .threshold         (threshold)
   );
 
+  // The occupancy exceeds the replay threshold exactly when the free entries
+  // and the threshold add up to less than all entries, so no subtractor is needed.
+  logic [LIST_INDEX_BITS+1:0] free_and_threshold;
+  logic                       over_threshold;
+
+  assign free_and_threshold = (LIST_INDEX_BITS + 2)'(free_count) + (LIST_INDEX_BITS + 2)'(threshold);
+  assign over_threshold = free_and_threshold < (LIST_INDEX_BITS + 2)'(LIST_ENTRIES);
+
   // output port flops
   logic [BANKS-1:0] lst_credit_q;
   logic             init_done_q;
@@ -225,7 +235,7 @@
     end else begin
       lst_credit_q <= channel_take;
       init_done_q <= lists_ready;
-      ing_hold_q <= !lists_ready || free_count < (LIST_INDEX_BITS + 1)'(HOLD_MARGIN);
+      ing_hold_q <= !lists_ready || free_count < (LIST_INDEX_BITS + 1)'(HOLD_MARGIN) || over_threshold;
     end
   end
 
--- a/rtl/acs_order_registers.sv
+++ b/rtl/acs_order_registers.sv
@@ -19,7 +19,8 @@
   input  logic [CREDIT_BITS-1:0]     credits,
   input  logic [LIST_INDEX_BITS:0]   free_count,
   output logic                       credit_add_valid,
-  output logic [CREDIT_BITS-1:0]     credit_add
+  output logic [CREDIT_BITS-1:0]     credit_add,
+  output logic [LIST_INDEX_BITS:0]   threshold
 );
 
   localparam int REGISTER_BITS = 32;
@@ -28,6 +29,7 @@
   localparam int FREE_ENTRIES = 1;
   localparam int APPENDS = 2;
   localparam int REPLAYS = 3;
+  localparam int REPLAY_THRESHOLD = 4;
 
   // event counters
   logic [REGISTER_BITS-1:0] appends;
@@ -52,6 +54,7 @@
     read_values[FREE_ENTRIES*REGISTER_BITS +: REGISTER_BITS] = REGISTER_BITS'(free_count);
     read_values[APPENDS*REGISTER_BITS +: REGISTER_BITS] = appends;
     read_values[REPLAYS*REGISTER_BITS +: REGISTER_BITS] = replays;
+    read_values[REPLAY_THRESHOLD*REGISTER_BITS +: REGISTER_BITS] = REGISTER_BITS'(threshold);
   end
 
   // ring node
@@ -59,12 +62,14 @@
   logic [SELECT_BITS-1:0]    write_index;
   logic [REGISTER_BITS-1:0] write_data;
 
-  // The free list counts every entry from reset on, so its copy does too.
+  // The free list counts every entry from reset on, and the threshold resets
+  // to its largest value, so their copies do too.
   localparam logic [RING_REGS*REGISTER_BITS-1:0] RESET_VALUES =
-    (RING_REGS*REGISTER_BITS)'(LIST_ENTRIES) << (FREE_ENTRIES*REGISTER_BITS);
+    ((RING_REGS*REGISTER_BITS)'(LIST_ENTRIES) << (FREE_ENTRIES*REGISTER_BITS)) |
+    ((RING_REGS*REGISTER_BITS)'(1023) << (REPLAY_THRESHOLD*REGISTER_BITS));
 
   acs_ring_node #(
-    .WRITABLE     (8'h01),
+    .WRITABLE     (8'h11),
     .RESET_VALUES (RESET_VALUES)
   ) u_node (
     .ring_clk          (ring_clk),
@@ -81,11 +86,19 @@
     .write_valid       (write_valid),
     .write_index       (write_index),
     .write_data        (write_data),
-    .write_allowed     (8'h01),
+    .write_allowed     (8'h11),
     .read_values       (read_values)
   );
 
   assign credit_add_valid = write_valid && write_index == SELECT_BITS'(CREDIT_ADD);
   assign credit_add = write_data[CREDIT_BITS-1:0];
 
+  // The reset value is above any occupancy, so the threshold never fires until it is written.
+  always_ff @(posedge clk) begin
+    if (reset)
+      threshold <= '1;
+    else if (write_valid && write_index == SELECT_BITS'(REPLAY_THRESHOLD))
+      threshold <= write_data[LIST_INDEX_BITS:0];
+  end
+
 endmodule
