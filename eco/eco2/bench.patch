diff --git a/model/acs_model.py b/model/acs_model.py
index d945231..3f7b706 100644
--- a/model/acs_model.py
+++ b/model/acs_model.py
@@ -10,6 +10,9 @@ SLOTS = 16
 FILL_ENTRIES = 4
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
index 5fc03dd..cad17bc 100644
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
@@ -467,6 +477,7 @@ module acs_tb;
   endtask
 
   task automatic configure(input logic [8:0] seed, input logic [39:0] base, input int credits);
+    int threshold;
     poll(NODE_TOP, TOP_STATUS, 32'h3, 32'h2, 1000, "initialisation after reset");
     current_seed = seed;
     current_base = base;
@@ -479,6 +490,8 @@ module acs_tb;
     u_scoreboard.enable_sent = 1;
     ring_write(NODE_TOP, CONTROL, 32'h1);
     poll(NODE_TOP, TOP_STATUS, 32'h3, 32'h3, 300, "enable");
+    if ($value$plusargs("threshold=%d", threshold))
+      set_threshold(threshold);
   endtask
 
   function automatic logic [39:0] random_base();
@@ -554,6 +567,8 @@ module acs_tb;
     replays = batch_value[39];
     if (appends != replays)
       problems = {problems, $sformatf(" APPENDS %0d but REPLAYS %0d;", appends, replays)};
+    if (batch_value[40] != 32'(current_threshold))
+      problems = {problems, $sformatf(" REPLAY_THRESHOLD %0d, expected %0d;", batch_value[40], current_threshold)};
     if (32'(hits_total) + appends != 32'(u_scoreboard.accepted))
       problems = {problems, $sformatf(" HITS %0d and APPENDS %0d do not add up to the %0d events taken;", hits_total,
                                       appends, u_scoreboard.accepted)};
@@ -570,7 +585,7 @@ module acs_tb;
     for (int bank = 0; bank < 4; bank++)
       for (int register = 0; register < 7; register++)
         batch_address[batch_size++] = {bank_node(bank), 4'(register)};
-    for (int register = 0; register < 4; register++)
+    for (int register = 0; register < 5; register++)
       batch_address[batch_size++] = {NODE_ORDER, 4'(register)};
     forever begin
       read_batch();
@@ -1569,6 +1584,435 @@ module acs_tb;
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
+  task automatic wait_queue_empty(input int limit, input string what);
+    int waited = 0;
+    while ((u_queue.waiting() > 0 || ing_valid) && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (u_queue.waiting() > 0)
+      fail($sformatf("%s: %0d events still offered at ingress after %0d cycles", what, u_queue.waiting(), limit));
+  endtask
+
+  // Edges from one that takes the given descriptor, or takes a release's last beat, until ing_ready
+  // reads the given level.
+  task automatic edges_to_ready(input bit after_release, input logic [63:0] desc, input logic level,
+                                output int edges);
+    do
+      @(posedge sample_clk);
+    while (after_release ? !(rel_valid && rel_ready && rel_last) : !(ing_valid && ing_ready && ing_desc == desc));
+    edges = 0;
+    do begin
+      @(posedge sample_clk);
+      edges++;
+    end while (ing_ready != level && edges < 200);
+  endtask
+
+  // Every offered cycle refused, and nothing taken, over the given cycles.
+  task automatic expect_refused(input int cycles, input string what);
+    longint offered = ingress_offered;
+    longint refused = ingress_refused;
+    longint accepted = u_scoreboard.accepted;
+    wait_cycles(cycles);
+    if (u_scoreboard.accepted != accepted || ingress_offered - offered != ingress_refused - refused)
+      fail($sformatf("%s: ingress took %0d events, ready in %0d of %0d offered cycles", what,
+                     u_scoreboard.accepted - accepted, (ingress_offered - offered) - (ingress_refused - refused),
+                     ingress_offered - offered));
+    if (ingress_offered == offered)
+      fail($sformatf("%s: the queue manager offered nothing", what));
+  endtask
+
+  // Events of the holders' flows are deferred until the occupancy is one over the threshold, or over
+  // the free-list margin for thresholds above it. A new event is offered at one below and at the
+  // threshold, and a burst of new events right behind the one that goes over it. The exact edges
+  // hold in an otherwise idle block, with the last deferral made alone.
+  task automatic threshold_sweep(input int threshold, ref logic [31:0] holders [$], ref logic [31:0] probes [$],
+                                 input bit ring_reset_held);
+    localparam int BURST = 12;
+    logic [63:0] over;
+    logic [31:0] value;
+    longint previous;
+    longint accepted;
+    int stop = threshold + 1;
+    int probe = 0;
+    int hold_edges;
+    int open_edges;
+    int dispatch_edges;
+    int refused_events;
+    bit exact = 1;
+    string what;
+
+    // past the base revision's margin the free list holds ingress anyway
+    if (stop > LIST_ENTRIES - acs_pkg::HOLD_MARGIN + 1) begin
+      stop = LIST_ENTRIES - acs_pkg::HOLD_MARGIN + 1;
+      exact = 0;
+    end
+    u_cluster.hold = 1;
+    previous = u_scoreboard.dispatched;
+    foreach (holders[index])
+      send_flagged(holders[index], 0);
+    wait_dispatched(previous + longint'(holders.size()), 200, "the lock holders");
+
+    // one below and at the threshold
+    for (int count = 0; count < stop; count++) begin
+      if (count > 0)
+        send_flagged(holders[count % holders.size()], 0);
+      if (count < stop - 2)
+        continue;
+      what = $sformatf("deferred occupancy %0d against a threshold of %0d", count, threshold);
+      wait_queue_empty(400 + 8 * count, what);
+      wait_cycles(40);
+      poll(NODE_ORDER, FREE_ENTRIES, '1, 32'(LIST_ENTRIES - count), 250, what);
+      previous = u_scoreboard.dispatched;
+      send_flagged(probes[probe], 0);
+      wait_dispatched(previous + 1, 100, {"a new event at ", what});
+      u_cluster.force_release(probes[probe]);
+      probe++;
+    end
+    wait_cycles(40);
+
+    // one over, with a burst behind it
+    what = $sformatf("deferred occupancy %0d against a threshold of %0d", stop, threshold);
+    accepted = u_scoreboard.accepted;
+    send_flagged(holders[0], 0);
+    over = u_queue.queue[$];
+    for (int index = 0; index < BURST; index++)
+      send_flagged(probes[probe + index], 0);
+    edges_to_ready(0, over, 0, hold_edges);
+    wait_cycles(40);
+    $display("threshold %0d: ingress held from edge %0d after the event that put the occupancy at %0d, %0d of %0d events behind it taken",
+             threshold, hold_edges, stop, u_scoreboard.accepted - accepted - 1, BURST);
+    if (exact && hold_edges != 10)
+      fail($sformatf("%s: ing_ready low from edge %0d after the ingress of the event over it, not the tenth", what,
+                     hold_edges));
+    if (exact && u_scoreboard.accepted - accepted != 10)
+      fail($sformatf("%s: %0d of the %0d events offered behind the one over it were taken, not nine", what,
+                     u_scoreboard.accepted - accepted - 1, BURST));
+    threshold_latency = hold_edges > threshold_latency ? hold_edges : threshold_latency;
+    expect_refused(200, what);
+    poll(NODE_ORDER, FREE_ENTRIES, '1, 32'(LIST_ENTRIES - stop), 250, what);
+
+    // ring_rst_n alone leaves the threshold and the hold
+    if (ring_reset_held) begin
+      ring_reset();
+      first_ring_access(NODE_ORDER, REPLAY_THRESHOLD, value);
+      if (value != 32'(threshold))
+        fail($sformatf("REPLAY_THRESHOLD reads %0d as the first access after ring_rst_n, expected %0d", value,
+                       threshold));
+      expect_refused(300, {what, " after ring_rst_n alone"});
+    end
+
+    // one replay brings the occupancy back, and the refused events go in behind it
+    previous = u_scoreboard.dispatched;
+    refused_events = u_queue.waiting();
+    u_cluster.force_release(holders[0]);
+    fork
+      edges_to_ready(1, 0, 1, open_edges);
+      begin
+        while (!(rel_valid && rel_ready && rel_last))
+          @(posedge sample_clk);
+        dispatch_edges = 0;
+        do begin
+          @(posedge sample_clk);
+          dispatch_edges++;
+        end while (!dsp_valid && dispatch_edges < 200);
+      end
+    join
+    $display("threshold %0d: ingress open from edge %0d after the release, the replay dispatched at edge %0d", threshold,
+             open_edges, dispatch_edges);
+    if (exact && (open_edges != 11 || dispatch_edges != 18))
+      fail($sformatf("%s: after the release that replays one event, ing_ready high from edge %0d and the replay dispatched at edge %0d, not 11 and 18",
+                     what, open_edges, dispatch_edges));
+    wait_queue_empty(200, {"events refused at ", what});
+    wait_dispatched(previous + 1 + longint'(refused_events), 200, {"the replay and the events refused at ", what});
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
+  // holders of one lock in each bank and new events for banks 1 to 3, all filled
+  task automatic threshold_flows(ref logic [31:0] holders [$], ref logic [31:0] probes [$]);
+    holders.delete();
+    probes.delete();
+    for (int bank = 0; bank < 4; bank++)
+      holders.push_back(pick_flow(bank, 20 + bank));
+    for (int index = 0; index < 15; index++)
+      probes.push_back(pick_flow(1 + index % 3, 40 + index));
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
+    logic [7:0] command;
+    logic [7:0] address;
+    longint previous;
+    bit timed_out;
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
+      threshold_sweep(thresholds[index], single, probes, 0);
+    end
+
+    // Thresholds from 512 up are never exceeded, and only the margin of the free list holds ingress.
+    set_threshold(32'd512);
+    threshold_sweep(512, holders, probes, 0);
+    set_threshold(32'd1023);
+    threshold_sweep(1023, holders, probes, 0);
+    $display("FIGURE threshold_hold_latency_cycles %0d", threshold_latency);
+
+    // Both holds at once: the first replay lifts the margin's hold but not the threshold's.
+    set_threshold(32'(LIST_ENTRIES - acs_pkg::HOLD_MARGIN - 1));
+    u_cluster.hold = 1;
+    previous = u_scoreboard.dispatched;
+    foreach (holders[index])
+      send_flagged(holders[index], 0);
+    wait_dispatched(previous + 4, 200, "the lock holders");
+    for (int count = 1; count <= LIST_ENTRIES - acs_pkg::HOLD_MARGIN + 1; count++)
+      send_flagged(holders[count % 4], 0);
+    wait_queue_empty(4000, "deferred events over the free-list margin");
+    wait_cycles(40);
+    poll(NODE_ORDER, FREE_ENTRIES, '1, 32'(acs_pkg::HOLD_MARGIN - 1), 250, "deferred events over the free-list margin");
+    send_flagged(probes[0], 0);
+    expect_refused(200, "occupancy over the free-list margin and the threshold");
+    previous = u_scoreboard.dispatched;
+    u_cluster.force_release(holders[1]);
+    wait_dispatched(previous + 1, 200, "a replay at the free-list margin");
+    expect_refused(200, "occupancy at the free-list margin and over the threshold");
+    u_cluster.force_release(holders[2]);
+    wait_queue_empty(200, "an event offered once the occupancy is back at the threshold");
+    u_cluster.hold = 0;
+    drain(20000, "deferred events over the free-list margin");
+
+    // a write below the occupancy holds ingress before its answer is back
+    u_cluster.hold = 1;
+    previous = u_scoreboard.dispatched;
+    send_flagged(holders[2], 0);
+    wait_dispatched(previous + 1, 100, "the lock holder");
+    repeat (6)
+      send_flagged(holders[2], 0);
+    wait_queue_empty(200, "six deferred events");
+    wait_cycles(40);
+    poll(NODE_ORDER, FREE_ENTRIES, '1, 32'(LIST_ENTRIES - 6), 250, "six deferred events");
+    u_ring.post(8'h01, {NODE_ORDER, REPLAY_THRESHOLD}, 32'd3);
+    u_ring.collect(command, address, value, 400, timed_out);
+    if (timed_out || command[COMMAND_ERROR])
+      fail("a threshold write below the occupancy was refused or not answered");
+    else if (ing_ready)
+      fail("ing_ready still high when the answer to a threshold write below the occupancy came back");
+    current_threshold = 3;
+    send_flagged(probes[0], 0);
+    expect_refused(200, "a threshold written below the occupancy");
+    set_threshold(32'd1023);
+    wait_queue_empty(100, "an event offered after the threshold was raised again");
+    u_cluster.hold = 0;
+    drain(3000, "a threshold written below the occupancy");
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
+    logic [31:0] seen;
+    longint sent;
+    int limit;
+    configure(9'(random_next(random_state)), random_base(), 32);
+    quiet_settings();
+    threshold_flows(holders, probes);
+    single.push_back(holders[0]);
+    set_threshold(32'd8);
+
+    // ring reset in mid-traffic
+    random_settings();
+    ordered_percent = 0;
+    u_ring.gap_percent = 0;
+    random_flows(flows, 2, 3);
+    random_traffic(flows, 1500);
+    wait_cycles(random_range(random_state, 200, 600));
+    ring_reset();
+    first_ring_access(NODE_ORDER, REPLAY_THRESHOLD, value);
+    if (value != 32'd8)
+      fail($sformatf("REPLAY_THRESHOLD reads %0d as the first access after ring_rst_n alone in mid-traffic, expected 8",
+                     value));
+    drain(20000, "traffic across ring_rst_n with the threshold in force");
+
+    // ring reset while the threshold holds ingress
+    quiet_settings();
+    threshold_sweep(8, single, probes, 1);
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
+      seen = value;
+      settled_read(NODE_ORDER, REPLAY_THRESHOLD, value);
+      if ((value != old_threshold && value != new_threshold) || (seen == new_threshold && value != seen))
+        fail($sformatf("ring reset %0d cycles after a threshold write: %0d settled after a read of %0d, old %0d, new %0d",
+                       offset, value, seen, old_threshold, new_threshold));
+      old_threshold = value;
+    end
+    set_threshold(32'd3);
+    threshold_sweep(3, single, probes, 0);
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
+    configure(9'(random_next(random_state)), random_base(), 32);
+    quiet_settings();
+    threshold_flows(holders, probes);
+    threshold_sweep(int'(THRESHOLD_AT_RESET), holders, probes, 0);
+    check_registers("after the resets with a threshold");
+  endtask
+
+  // Hot flows defer often. The stream runs with the threshold off and then in force, and the
+  // occupancy read over the ring must stay within the threshold and the events still in flight.
+  task automatic test_threshold_hot();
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
+        $display("FIGURE threshold_hot_off_dispatch_per_kcycle %0d", rate);
+        $display("FIGURE threshold_hot_off_peak_occupancy %0d", peak);
+      end else begin
+        $display("FIGURE threshold_hot_dispatch_per_kcycle %0d", rate);
+        $display("FIGURE threshold_hot_refused_per_kcycle %0d", int'((ingress_refused - refused) * 1000 / window));
+        $display("FIGURE threshold_hot_peak_occupancy %0d", peak);
+      end
+      while (u_queue.queue.size() > 1)
+        void'(u_queue.queue.pop_back());
+      drain(30000, $sformatf("hot flows with a threshold of %0d", thresholds[phase]));
+    end
+    check_registers("after the hot flows");
+  endtask
+
   // random traffic over a few sets, so that ways are contended and victims evicted
   function automatic void random_flows(ref logic [31:0] flows [$], input int sets, input int per_set);
     flows.delete();
@@ -2099,6 +2543,7 @@ module acs_tb;
 
     // bring-up, fifty events, then an idle core
     configure(9'h112, random_base(), 77);
+    set_threshold(32'd555);
     random_flows(flows, 4, 3);
     random_traffic(flows, 50);
     drain(20000, "fifty events ahead of the reads after ring_rst_n");
@@ -2114,7 +2559,7 @@ module acs_tb;
         addresses.push_back({NODE_TOP, 4'(register)});
       for (int register = 0; register < 7; register++)
         addresses.push_back({bank_node(step % 4), 4'(register)});
-      for (int register = 0; register < 4; register++)
+      for (int register = 0; register < 5; register++)
         addresses.push_back({NODE_ORDER, 4'(register)});
       u_ring.idle_after_reset = offsets[step];
       foreach (addresses[index]) begin
@@ -2167,6 +2612,9 @@ module acs_tb;
       "random": test_random();
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
+      "threshold": test_threshold();
+      "threshold_reset": test_threshold_reset();
+      "threshold_hot": test_threshold_hot();
       default: fail($sformatf("no test named %s", test));
     endcase
 
diff --git a/tb/acs_tb_pkg.sv b/tb/acs_tb_pkg.sv
index 6eb5f4c..afc2df8 100644
--- a/tb/acs_tb_pkg.sv
+++ b/tb/acs_tb_pkg.sv
@@ -23,6 +23,7 @@ package acs_tb_pkg;
   localparam logic [3:0] FREE_ENTRIES = 4'd1;
   localparam logic [3:0] APPENDS = 4'd2;
   localparam logic [3:0] REPLAYS = 4'd3;
+  localparam logic [3:0] REPLAY_THRESHOLD = 4'd4;
 
   // Models sample the ports just before a clock edge and drive them just after it, so no
   // simulator orders a bench process against the design's own logic at the edge.
