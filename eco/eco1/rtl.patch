--- a/rtl/acs_bank.sv
+++ b/rtl/acs_bank.sv
@@ -169,6 +169,7 @@
   logic                 enter_way;
   logic [SET_BITS-1:0]  enter_set;
   logic                 enter_failed;
+  logic                 enter_passed;
   logic                 event_decided;
   logic                 hit_take;
   logic                 hit_blocked;
@@ -341,6 +342,7 @@
     .enter_way           (enter_way),
     .enter_set           (enter_set),
     .enter_failed        (enter_failed),
+    .enter_passed        (enter_passed),
     .event_decided       (event_decided),
     .hit_take            (hit_take),
     .hit_blocked         (hit_blocked),
@@ -451,6 +453,7 @@
     .enter_way     (enter_way),
     .enter_set     (enter_set),
     .enter_failed  (enter_failed),
+    .enter_passed  (enter_passed),
     .event_decided (event_decided),
     .hit_take      (hit_take),
     .hit_blocked   (hit_blocked),
--- a/rtl/acs_bank_context.sv
+++ b/rtl/acs_bank_context.sv
@@ -19,6 +19,7 @@
   input  logic                     enter_way,
   input  logic [SET_BITS-1:0]      enter_set,
   input  logic                     enter_failed,
+  input  logic                     enter_passed,
   input  logic                     event_decided,
   input  logic                     hit_take,
   input  logic                     hit_blocked,
@@ -55,14 +56,17 @@
   logic                   stage_way;
   logic [SET_BITS-1:0]    stage_set;
   logic                   stage_failed;
+  logic                   stage_passed;
   logic [ENTRY_WIDTH-1:0] arriving;
 
   // queue
   logic [ENTRY_WIDTH-1:0]   entry [CONTEXT_DEPTH];
   logic [CONTEXT_DEPTH-1:0] entry_valid;
   logic [CONTEXT_DEPTH-1:0] entry_failed;
+  logic [CONTEXT_DEPTH-1:0] entry_unlocked;
   logic [CONTEXT_DEPTH-1:0] valid_behind;
   logic [CONTEXT_DEPTH-1:0] failed_behind;
+  logic [CONTEXT_DEPTH-1:0] unlocked_behind;
   logic [PLACE_BITS-1:0]    filled;
   logic [PLACE_BITS-1:0]    position;
 
@@ -94,6 +98,7 @@
     stage_way <= enter_way;
     stage_set <= enter_set;
     stage_failed <= enter_failed;
+    stage_passed <= enter_passed;
   end
 
   // A failed slot's replay carries an all-zero context.
@@ -103,6 +108,7 @@
   assign position = filled - PLACE_BITS'(pop);
   assign valid_behind = entry_valid >> 1;
   assign failed_behind = entry_failed >> 1;
+  assign unlocked_behind = entry_unlocked >> 1;
 
   always_ff @(posedge clk) begin
     if (reset)
@@ -149,12 +155,16 @@
       if (reset) begin
         entry_valid[index] <= 1'b0;
         entry_failed[index] <= 1'b0;
+        entry_unlocked[index] <= 1'b0;
       end else begin
         entry_valid[index] <= (position + PLACE_BITS'(stage_valid)) > PLACE_BITS'(index);
-        if (load_new)
+        if (load_new) begin
           entry_failed[index] <= stage_failed;
-        else if (load_next)
+          entry_unlocked[index] <= stage_failed | stage_passed;
+        end else if (load_next) begin
           entry_failed[index] <= failed_behind[index];
+          entry_unlocked[index] <= unlocked_behind[index];
+        end
       end
     end
   end
@@ -169,7 +179,7 @@
   );
   assign {ctx_way, ctx_set, ctx_desc, ctx_data} = entry[0];
   assign ctx_error = entry_failed[0];
-  assign ctx_unlocked = entry_failed[0];
+  assign ctx_unlocked = entry_unlocked[0];
 
   // Places and replay grants. The loop counts the entries that its pops send to
   // the ready list, and a place is reserved only against that count. rpl_want
--- a/rtl/acs_bank_loop.sv
+++ b/rtl/acs_bank_loop.sv
@@ -93,6 +93,7 @@
   output logic                                  enter_way,
   output logic [SET_BITS-1:0]                   enter_set,
   output logic                                  enter_failed,
+  output logic                                  enter_passed,
   output logic                                  event_decided,
   output logic                                  hit_take,
   output logic                                  hit_blocked,
@@ -184,6 +185,8 @@
   logic [WAYS-1:0]              match_last;
   logic [WAYS-1:0]              match;
   logic [WAYS-1:0]              free;
+  logic [WAYS-1:0]              open;
+  logic [WAYS-1:0]              pass;
   logic [TAG_BITS-1:0]          op_tag;
   logic                         ordered_read;
   logic                         event_valid;
@@ -384,17 +387,20 @@
     assign tag[index] = way_word[index][WAY_TAG_LSB +: TAG_BITS];
     assign slot[index] = way_word[index][WAY_SLOT_LSB +: SLOT_BITS];
     assign match[index] = bypass ? match_last[index] : match_read[index];
-    assign free[index] = valid[index] & ~lock[index] & ~waiter[index] & ~pending[index];
+    assign open[index] = valid[index] & ~waiter[index] & ~pending[index];
+    assign free[index] = open[index] & ~lock[index];
+    assign pass[index] = free[index] | (ordered_read & open[index]);
   end
 
-  // The ordered-read flag is brought to the decision but not acted on.
+  // An ordered read takes a filled line with no waiter whether it is locked or
+  // not, and leaves the lock as it found it.
   assign op_tag = op_desc[FLOW_BITS-1 -: TAG_BITS];
   assign ordered_read = op_desc[ORDERED_READ_BIT];
 
   // event outcome
   assign hit = |match;
   assign hit_way = match[1];
-  assign hit_free = |(match & free);
+  assign hit_free = |(match & pass);
   assign hit_waiter = |(match & waiter);
   assign hit_slot = match[1] ? slot[1] : slot[0];
 
@@ -438,8 +444,8 @@
       if (op_event) begin
         if (event_miss & (victim_way == 1'(index)))
           updated = claim_word;
-        else if (match[index] & free[index])
-          updated = way_word[index] | LOCK;
+        else if (match[index] & pass[index])
+          updated = way_word[index] | (ordered_read ? '0 : LOCK);
         else if (match[index])
           updated = {way_word[index][WAY_BITS-1:SLOT_BITS] | WAITER[WAY_BITS-1:SLOT_BITS], waiter[index] ? slot[index] : slot_free};
       end else if (op_way == 1'(index)) begin
@@ -473,6 +479,7 @@
   assign enter_way = op_event ? hit_way : op_way;
   assign enter_set = op_set;
   assign enter_failed = op_replay & check_failed;
+  assign enter_passed = op_event & ordered_read;
   assign event_decided = event_valid;
   assign hit_take = event_valid & go_hit;
   assign hit_blocked = event_valid & hit_free & ~hit_place_ok;
