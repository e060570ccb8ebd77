diff --git a/model/acs_model.py b/model/acs_model.py
index 63f648c..5d61caf 100644
--- a/model/acs_model.py
+++ b/model/acs_model.py
@@ -10,6 +10,9 @@ SLOTS = 16
 FILL_ENTRIES = 8
 CONTEXT_DEPTH = 2
 LIST_ENTRIES = 512
+HOLD_MARGIN = 80
+THRESHOLD_BITS = 10
+THRESHOLD_AT_RESET = (1 << THRESHOLD_BITS) - 1
 CONTEXT_BYTES = 64
 BEAT_BYTES = 32
 ADDRESS_MASK = (1 << 40) - 1
@@ -128,6 +131,8 @@ class AcsModel:
         self.events_in = 0
         self.releases = 0
         self.next_bank = 0
+        self.threshold = THRESHOLD_AT_RESET
+        self.offered = deque()
 
     # memory image
 
@@ -140,10 +145,27 @@ class AcsModel:
     # ports
 
     def ingress(self, desc):
+        """Offer an event. It waits at the port while ingress is held, and
+        returns whether it went in at once."""
+        self.offered.append(desc)
+        self._settle()
+        return not self.offered
+
+    def write_threshold(self, value):
+        self.threshold = value & THRESHOLD_AT_RESET
+        self._settle()
+
+    def occupancy(self):
+        return LIST_ENTRIES - self.free_entries
+
+    def ingress_held(self):
+        return self.occupancy() > self.threshold or self.free_entries < HOLD_MARGIN
+
+    def _take(self):
+        desc = self.offered.popleft()
         bank, _, _ = flow_hash(desc & 0xFFFFFFFF, self.seed)
         self.banks[bank].events.append(desc)
         self.events_in += 1
-        self._settle()
 
     def add_credits(self, count):
         self.credits = min(255, self.credits + count)
@@ -333,7 +355,8 @@ class AcsModel:
         bank.events.popleft()
         return True
 
-    # run every bank until nothing more moves, then dispatch
+    # Run every bank until nothing more moves, then dispatch. A new event goes in
+    # only once no replay can move, so replays beat ingress while it is held.
 
     def _settle(self):
         moved = True
@@ -356,6 +379,9 @@ class AcsModel:
                 self.credits -= 1
                 self.next_bank = (bank_index + 1) % BANKS
                 moved = True
+            if not moved and self.offered and not self.ingress_held():
+                self._take()
+                moved = True
 
     # helpers for tests and benches
 
diff --git a/model/test_acs_model.py b/model/test_acs_model.py
index af3266a..5ffcd7b 100644
--- a/model/test_acs_model.py
+++ b/model/test_acs_model.py
@@ -1,7 +1,7 @@
 import random
 
-from acs_model import (DECERR, FILL_ENTRIES, SLOTS, SLVERR, AcsModel, context_address,
-                       flow_from_line, flow_hash, make_handle, split_handle)
+from acs_model import (DECERR, FILL_ENTRIES, HOLD_MARGIN, LIST_ENTRIES, SLOTS, SLVERR, THRESHOLD_AT_RESET,
+                       AcsModel, context_address, flow_from_line, flow_hash, make_handle, split_handle)
 
 SEED = 0x15A
 BASE = 0x12_3456_7000
@@ -299,3 +299,61 @@ def test_credits_bound_the_dispatches():
     assert len(acs.dispatched) == 2
     acs.add_credits(300)
     assert len(acs.dispatched) == 4 and acs.credits == 253
+
+
+def held_lock(acs, bank, set_index, tag):
+    flow = acs.flow_in(bank, set_index, tag)
+    acs.ingress(flow)
+    acs.answer_reads()
+    return flow, acs.dispatched[-1].handle
+
+
+def filled(acs, bank, set_index, tag):
+    flow = acs.flow_in(bank, set_index, tag)
+    acs.ingress(flow)
+    acs.answer_reads()
+    acs.release(acs.dispatched[-1].handle, [])
+    return flow
+
+
+def test_threshold_keeps_ten_bits():
+    acs = model()
+    assert acs.threshold == THRESHOLD_AT_RESET
+    acs.write_threshold(0xFFFFFC00 | 517)
+    assert acs.threshold == 517
+
+
+def test_ingress_held_over_the_threshold_until_a_replay():
+    for threshold in (0, 1, 5, 37):
+        acs = model()
+        acs.write_threshold(threshold)
+        probes = [filled(acs, 2, 60 + index, 1) for index in range(3)]
+        flow, handle = held_lock(acs, 0, 7, 2)
+        for number in range(1, threshold + 1):
+            assert acs.ingress(flow | (number << 40))
+        assert acs.occupancy() == threshold
+        assert acs.ingress(probes[0])
+        assert acs.ingress(flow | ((threshold + 1) << 40))
+        assert acs.occupancy() == threshold + 1 and acs.ingress_held()
+        assert not acs.ingress(probes[1])
+        before = len(acs.dispatched)
+        acs.release(handle, [])
+        assert [dispatch.desc for dispatch in acs.dispatched[before:]] == [flow | (1 << 40), probes[1]]
+        assert acs.occupancy() == threshold and not acs.offered
+
+
+def test_highest_threshold_leaves_only_the_free_list_margin():
+    acs = model()
+    probe = filled(acs, 1, 9, 4)
+    holders = [held_lock(acs, bank, 11, 5) for bank in range(4)]
+    limit = LIST_ENTRIES - HOLD_MARGIN
+    for number in range(limit):
+        flow, _ = holders[number % 4]
+        assert acs.ingress(flow | ((number + 1) << 40))
+    assert acs.occupancy() == limit and not acs.ingress_held()
+    flow, handle = holders[limit % 4]
+    assert acs.ingress(flow | (1 << 60))
+    assert not acs.ingress(probe)
+    acs.release(handle, [])
+    assert acs.dispatched[-1].desc == probe
+
diff --git a/tb/acs_tb.sv b/tb/acs_tb.sv
index f85fcec..feb66a6 100644
--- a/tb/acs_tb.sv
+++ b/tb/acs_tb.sv
@@ -260,6 +260,16 @@ module acs_tb;
   // figure misses are reported at the end, so that the run still prints every figure
   string missed = "";
 
+  // replay threshold
+  localparam logic [9:0] THRESHOLD_AT_RESET = 10'd1023;
+  logic [9:0] current_threshold = THRESHOLD_AT_RESET;
+  longint ingress_offered = 0;
+  longint ingress_refused = 0;
+  int threshold_latency = 0;
+
+  // appends that can still reach the lists once the hold is raised, as for the free-list margin
+  localparam int THRESHOLD_SLACK = 74;
+
   // ring batch
   logic [7:0] batch_address [64];
   logic [31:0] batch_value [64];
@@ -519,6 +529,8 @@ module acs_tb;
     replays = batch_value[39];
     if (appends != replays)
       problems = {problems, $sformatf(" APPENDS %0d but REPLAYS %0d;", appends, replays)};
+    if (batch_value[40] != 32'(current_threshold))
+      problems = {problems, $sformatf(" REPLAY_THRESHOLD %0d, expected %0d;", batch_value[40], current_threshold)};
     if (32'(hits_total) + appends != 32'(u_scoreboard.accepted))
       problems = {problems, $sformatf(" HITS %0d and APPENDS %0d do not add up to the %0d events taken;", hits_total,
                                       appends, u_scoreboard.accepted)};
@@ -535,7 +547,7 @@ module acs_tb;
     for (int bank = 0; bank < 4; bank++)
       for (int register = 0; register < 7; register++)
         batch_address[batch_size++] = {bank_node(bank), 4'(register)};
-    for (int register = 0; register < 4; register++)
+    for (int register = 0; register < 5; register++)
       batch_address[batch_size++] = {NODE_ORDER, 4'(register)};
     forever begin
       read_batch();
@@ -1451,6 +1463,325 @@ module acs_tb;
     check_registers("after saturated credits");
   endtask
 
+  // ingress as the queue manager sees it
+  always @(posedge sample_clk) begin
+    if (rst_n && ing_valid) begin
+      ingress_offered++;
+      if (!ing_ready)
+        ingress_refused++;
+    end
+  end
+
+  task automatic set_threshold(input logic [31:0] value);
+    ring_write(NODE_ORDER, REPLAY_THRESHOLD, value);
+    current_threshold = value[9:0];
+    poll(NODE_ORDER, REPLAY_THRESHOLD, '1, 32'(current_threshold), 250, "threshold read back after its write");
+  endtask
+
+  task automatic wait_taken(input int limit, input string what);
+    int waited = 0;
+    while ((u_queue.waiting() > 0 || ing_valid) && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (u_queue.waiting() > 0)
+      fail($sformatf("%s: %0d events still offered at ingress after %0d cycles", what, u_queue.waiting(), limit));
+  endtask
+
+  // Cycles from the edge that takes the event until ing_ready is low, the event being the one whose
+  // append puts the occupancy over the threshold.
+  task automatic send_over(input logic [31:0] flow, output int latency);
+    send_flagged(flow, 0);
+    while (!(ing_valid && ing_ready))
+      @(posedge sample_clk);
+    latency = 0;
+    do begin
+      @(posedge sample_clk);
+      latency++;
+    end while (ing_ready && latency < 100);
+  endtask
+
+  // An event offered with the occupancy over the threshold must wait at ingress with ready low in
+  // every cycle, and is taken once a replay brings the occupancy back down.
+  task automatic expect_refused(input logic [31:0] flow, input int cycles, input string what);
+    longint offered;
+    longint refused;
+    send_flagged(flow, 0);
+    wait_cycles(2);
+    offered = ingress_offered;
+    refused = ingress_refused;
+    wait_cycles(cycles);
+    if (u_queue.waiting() != 1 || ingress_offered - offered != ingress_refused - refused)
+      fail($sformatf("%s: ingress took an event, ready in %0d of %0d offered cycles", what,
+                     (ingress_offered - offered) - (ingress_refused - refused), ingress_offered - offered));
+  endtask
+
+  // events deferred behind held locks until the occupancy is one over the threshold, with a new event
+  // offered at one below, at and one over it
+  task automatic threshold_sweep(input int threshold, ref logic [31:0] holders [$], ref logic [31:0] probes [$]);
+    longint previous;
+    int latency;
+    int probe = 0;
+    int stop = threshold + 1;
+    string what;
+
+    // past the base revision's margin the order partition holds ingress anyway
+    if (stop > LIST_ENTRIES - acs_pkg::HOLD_MARGIN + 1)
+      stop = LIST_ENTRIES - acs_pkg::HOLD_MARGIN + 1;
+    u_cluster.hold = 1;
+    previous = u_scoreboard.dispatched;
+    foreach (holders[index])
+      send_flagged(holders[index], 0);
+    wait_dispatched(previous + longint'(holders.size()), 200, "the lock holders");
+
+    for (int count = 0; count <= stop; count++) begin
+      what = $sformatf("deferred occupancy %0d against a threshold of %0d", count, threshold);
+      if (count > 0 && count < stop)
+        send_flagged(holders[count % holders.size()], 0);
+      if (count < threshold - 1 && count < stop - 2)
+        continue;
+      if (count == stop) begin
+        send_over(holders[count % holders.size()], latency);
+        $display("ingress held %0d cycles after the event that put the occupancy at %0d, threshold %0d", latency, count,
+                 threshold);
+        threshold_latency = latency > threshold_latency ? latency : threshold_latency;
+      end
+      wait_taken(400 + 8 * count, what);
+      wait_cycles(40);
+      poll(NODE_ORDER, FREE_ENTRIES, '1, 32'(LIST_ENTRIES - count), 250, what);
+      if (count == stop) begin
+        expect_refused(probes[probe], 200, what);
+      end else begin
+        previous = u_scoreboard.dispatched;
+        send_flagged(probes[probe], 0);
+        wait_dispatched(previous + 1, 100, {"a new event at ", what});
+        u_cluster.force_release(probes[probe]);
+        probe = (probe + 1) % probes.size();
+      end
+    end
+
+    // one replay brings the occupancy back to the threshold, and the refused event then goes in
+    previous = u_scoreboard.dispatched;
+    u_cluster.force_release(holders[stop % holders.size()]);
+    wait_dispatched(previous + 2, 200, $sformatf("the replay and the refused event, threshold %0d", threshold));
+    u_cluster.hold = 0;
+    drain(20000, $sformatf("deferred events around a threshold of %0d", threshold));
+  endtask
+
+  // quiet neighbours for the directed threshold cases
+  task automatic quiet_settings();
+    u_memory.latency_min = 10;
+    u_memory.latency_max = 30;
+    u_memory.ready_percent = 100;
+    u_memory.interleave_percent = 0;
+    u_cluster.delay_min = 1;
+    u_cluster.delay_max = 4;
+    u_cluster.two_beat_percent = 0;
+    u_cluster.zero_mask_percent = 0;
+    u_cluster.idle_percent = 0;
+    u_cluster.credit_delay = 0;
+    u_queue.idle_percent = 0;
+    u_ring.gap_percent = 0;
+    ordered_percent = 0;
+  endtask
+
+  // holders of one lock in each bank and three flows to offer beside them, all filled
+  task automatic threshold_flows(ref logic [31:0] holders [$], ref logic [31:0] probes [$]);
+    holders.delete();
+    probes.delete();
+    for (int bank = 0; bank < 4; bank++)
+      holders.push_back(pick_flow(bank, 20 + bank));
+    for (int index = 0; index < 3; index++)
+      probes.push_back(pick_flow(index + 1, 40 + index));
+    foreach (holders[index])
+      send_flagged(holders[index], 0);
+    foreach (probes[index])
+      send_flagged(probes[index], 0);
+    drain(3000, "fills of the threshold flows");
+  endtask
+
+  // threshold written and read back, then the occupancy swept around several thresholds
+  task automatic test_threshold();
+    logic [31:0] value;
+    logic [31:0] holders [$];
+    logic [31:0] single [$];
+    logic [31:0] probes [$];
+    int thresholds [4] = '{5, 37, 1, 0};
+    poll(NODE_TOP, TOP_STATUS, 32'h3, 32'h2, 1000, "initialisation after reset");
+    ring_read(NODE_ORDER, REPLAY_THRESHOLD, value);
+    if (value != 32'(THRESHOLD_AT_RESET))
+      fail($sformatf("REPLAY_THRESHOLD reads %0d after reset, expected %0d", value, THRESHOLD_AT_RESET));
+
+    // written before the enable, and only bits 9:0 kept
+    set_threshold(32'hFFFF_FC00 | 32'd517);
+    set_threshold(32'd300);
+    configure(9'(random_next(random_state)), random_base(), 32);
+    poll(NODE_ORDER, REPLAY_THRESHOLD, '1, 32'd300, 250, "threshold after the enable");
+    quiet_settings();
+    threshold_flows(holders, probes);
+    single.push_back(holders[0]);
+
+    // just below, at and just over each threshold, behind one lock
+    foreach (thresholds[index]) begin
+      set_threshold(32'(thresholds[index]));
+      threshold_sweep(thresholds[index], single, probes);
+    end
+
+    // The highest threshold is never exceeded, and only the margin of the free list holds ingress.
+    set_threshold(32'd1023);
+    threshold_sweep(1023, holders, probes);
+    $display("FIGURE threshold_hold_latency_cycles %0d", threshold_latency);
+    check_registers("after the threshold sweeps");
+  endtask
+
+  // ring_rst_n alone with the threshold in force, then rst_n alone
+  task automatic test_threshold_reset();
+    logic [31:0] flows [$];
+    logic [31:0] holders [$];
+    logic [31:0] single [$];
+    logic [31:0] probes [$];
+    logic [31:0] value;
+    logic [31:0] old_threshold;
+    logic [31:0] new_threshold;
+    longint sent;
+    int limit;
+    configure(9'(random_next(random_state)), random_base(), 12);
+    quiet_settings();
+    threshold_flows(holders, probes);
+    single.push_back(holders[1]);
+    set_threshold(32'd8);
+
+    // ring reset in mid-traffic, and the threshold is the first register read after it
+    random_settings();
+    ordered_percent = 0;
+    u_ring.gap_percent = 0;
+    random_flows(flows, 2, 3);
+    random_traffic(flows, 1500);
+    wait_cycles(random_range(random_state, 200, 600));
+    ring_reset();
+    // the ring side's copy of the register is empty until the core's value has crossed again
+    first_ring_access(NODE_ORDER, REPLAY_THRESHOLD, value);
+    if (value != 32'd8 && value != 32'd0)
+      fail($sformatf("REPLAY_THRESHOLD reads %0d as the first access after ring_rst_n alone, expected 8", value));
+    poll(NODE_ORDER, REPLAY_THRESHOLD, '1, 32'd8, 250, "threshold after ring_rst_n alone");
+    drain(20000, "traffic across ring_rst_n with the threshold in force");
+    quiet_settings();
+    threshold_sweep(8, single, probes);
+
+    // ring reset in every cycle of a threshold write: the old value or the new one, never another
+    old_threshold = 8;
+    for (int offset = 0; offset < 12; offset++) begin
+      new_threshold = 32'(offset * 83 + 11) & 32'h3FF;
+      u_ring.post(8'h01, {NODE_ORDER, REPLAY_THRESHOLD}, new_threshold);
+      sent = u_ring.ring_cycle;
+      while (u_ring.last_byte_cycle < sent)
+        @(posedge ring_clk);
+      wait_ring_cycles(offset);
+      ring_reset();
+      wait_ring_cycles(4);
+      limit = 0;
+      do begin
+        ring_read(NODE_ORDER, REPLAY_THRESHOLD, value);
+        limit++;
+      end while (value != old_threshold && value != new_threshold && limit < 12);
+      if (value != old_threshold && value != new_threshold)
+        fail($sformatf("ring reset %0d cycles after a threshold write left %0d, neither the old %0d nor the new %0d",
+                       offset, value, old_threshold, new_threshold));
+      old_threshold = value;
+    end
+    wait_ring_cycles(220);
+    ring_read(NODE_ORDER, REPLAY_THRESHOLD, value);
+    current_threshold = value[9:0];
+    set_threshold(32'd3);
+    threshold_sweep(3, single, probes);
+
+    // rst_n alone in mid-traffic puts the threshold back to its reset value
+    random_settings();
+    ordered_percent = 0;
+    random_flows(flows, 2, 3);
+    random_traffic(flows, 1500);
+    wait_cycles(random_range(random_state, 200, 600));
+    core_reset(1);
+    check_reset_credits(1, "rst_n in mid-traffic with the threshold in force");
+    current_threshold = THRESHOLD_AT_RESET;
+    poll(NODE_ORDER, REPLAY_THRESHOLD, '1, 32'(THRESHOLD_AT_RESET), 250, "threshold after rst_n alone");
+    configure(9'(random_next(random_state)), random_base(), 12);
+    quiet_settings();
+    threshold_flows(holders, probes);
+    single.delete();
+    single.push_back(holders[2]);
+    threshold_sweep(int'(THRESHOLD_AT_RESET), holders, probes);
+    check_registers("after the resets with a threshold");
+  endtask
+
+  // Hot flows defer often. The stream runs with the threshold off and then in force, and the
+  // occupancy read over the ring must stay within the threshold and the events still in flight.
+  task automatic test_threshold_workload();
+    logic [31:0] flows [32];
+    int thresholds [2] = '{1023, 24};
+    int window = 3000;
+    longint start_count;
+    longint offered;
+    longint refused;
+    longint deadline;
+    logic [31:0] value;
+    int occupancy;
+    int peak;
+    int rate;
+    int reads;
+    configure(9'(random_next(random_state)), random_base(), 64);
+    quiet_settings();
+    u_memory.latency_min = 10;
+    u_memory.latency_max = 40;
+    u_cluster.delay_min = 2;
+    u_cluster.delay_max = 8;
+    for (int index = 0; index < 32; index++)
+      flows[index] = pick_flow(index % 4, 3 * (index / 4) + 2);
+    foreach (flows[index])
+      send_flagged(flows[index], 0);
+    drain(4000, "warm-up");
+
+    foreach (thresholds[phase]) begin
+      set_threshold(32'(thresholds[phase]));
+      for (int index = 0; index < 3 * window; index++)
+        send(flows[random_range(random_state, 0, 31)]);
+      wait_cycles(500);
+
+      // window, with the occupancy read back to back over the ring
+      start_count = u_scoreboard.dispatched;
+      offered = ingress_offered;
+      refused = ingress_refused;
+      deadline = cycle + window;
+      peak = 0;
+      reads = 0;
+      while (cycle < deadline) begin
+        ring_read(NODE_ORDER, FREE_ENTRIES, value);
+        occupancy = LIST_ENTRIES - int'(value);
+        reads++;
+        peak = occupancy > peak ? occupancy : peak;
+        if (occupancy > thresholds[phase] + THRESHOLD_SLACK)
+          fail($sformatf("deferred occupancy %0d with a threshold of %0d", occupancy, thresholds[phase]));
+      end
+      if (u_queue.waiting() == 0)
+        fail("the queue manager ran dry inside the measuring window");
+      rate = int'((u_scoreboard.dispatched - start_count) * 1000 / window);
+      $display("threshold %0d: %0d dispatches per kcycle, ready low in %0d of %0d offered cycles, peak occupancy %0d in %0d reads",
+               thresholds[phase], rate, ingress_refused - refused, ingress_offered - offered, peak, reads);
+      if (thresholds[phase] == 1023) begin
+        $display("FIGURE threshold_off_dispatch_per_kcycle %0d", rate);
+        $display("FIGURE threshold_off_peak_occupancy %0d", peak);
+      end else begin
+        $display("FIGURE threshold_dispatch_per_kcycle %0d", rate);
+        $display("FIGURE threshold_refused_per_kcycle %0d", int'((ingress_refused - refused) * 1000 / window));
+        $display("FIGURE threshold_peak_occupancy %0d", peak);
+      end
+      while (u_queue.queue.size() > 1)
+        void'(u_queue.queue.pop_back());
+      drain(30000, $sformatf("hot flows with a threshold of %0d", thresholds[phase]));
+    end
+    check_registers("after the threshold workload");
+  endtask
+
   // random traffic over a few sets, so that ways are contended and victims evicted
   function automatic void random_flows(ref logic [31:0] flows [$], input int sets, input int per_set);
     flows.delete();
@@ -1822,6 +2153,9 @@ module acs_tb;
       "random": test_random();
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
+      "threshold": test_threshold();
+      "threshold_reset": test_threshold_reset();
+      "threshold_workload": test_threshold_workload();
       default: fail($sformatf("no test named %s", test));
     endcase
 
diff --git a/tb/acs_tb_pkg.sv b/tb/acs_tb_pkg.sv
index 8c12167..d30d290 100644
--- a/tb/acs_tb_pkg.sv
+++ b/tb/acs_tb_pkg.sv
@@ -23,6 +23,7 @@ package acs_tb_pkg;
   localparam logic [3:0] FREE_ENTRIES = 4'd1;
   localparam logic [3:0] APPENDS = 4'd2;
   localparam logic [3:0] REPLAYS = 4'd3;
+  localparam logic [3:0] REPLAY_THRESHOLD = 4'd4;
 
   // Models sample the ports just before a clock edge and drive them just after it, so no
   // simulator orders a bench process against the design's own logic at the edge.
