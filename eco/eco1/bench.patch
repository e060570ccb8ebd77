diff --git a/model/acs_model.py b/model/acs_model.py
index d945231..fcbcd9b 100644
--- a/model/acs_model.py
+++ b/model/acs_model.py
@@ -111,7 +111,7 @@ class AcsModel:
     add_credits()/credit(). Dispatches collect in self.dispatched, AXI requests
     in self.reads and self.writes, and the memory image in self.memory."""
 
-    def __init__(self, seed=0, base=0, credits=0, fill_entries=FILL_ENTRIES, ordered_reads=False):
+    def __init__(self, seed=0, base=0, credits=0, fill_entries=FILL_ENTRIES, ordered_reads=True):
         self.seed = seed & 0x1FF
         self.base = base & ~0x3F & ADDRESS_MASK
         self.credits = credits
diff --git a/model/test_acs_model.py b/model/test_acs_model.py
index af3266a..359c021 100644
--- a/model/test_acs_model.py
+++ b/model/test_acs_model.py
@@ -277,7 +277,7 @@ def test_ordered_read_stays_behind_an_event_on_its_way_back():
 
 
 def test_base_revision_ignores_the_ordered_read_bit():
-    acs = model()
+    acs = model(ordered_reads=False)
     flow = acs.flow_in(0, 1, 1)
     acs.ingress(flow)
     acs.answer_reads()
@@ -287,6 +287,66 @@ def test_base_revision_ignores_the_ordered_read_bit():
     assert not acs.dispatched[1].unlocked
 
 
+def test_ordered_read_on_a_free_line_takes_no_lock():
+    acs = model()
+    flow = acs.flow_in(3, 14, 6)
+    acs.ingress(flow)
+    acs.answer_reads()
+    acs.release(acs.dispatched[0].handle, [])
+    acs.ingress(flow | (1 << 32) | (1 << 40))
+    acs.ingress(flow | (2 << 40))
+    reader, writer = acs.dispatched[1:]
+    assert reader.unlocked and not writer.unlocked
+    assert reader.handle == writer.handle
+    assert acs.banks[3].hits == 2
+
+
+def test_ordered_read_that_misses_or_meets_a_fill_takes_the_lock():
+    acs = model()
+    reader = acs.flow_in(0, 50, 3)
+    writer = acs.flow_in(1, 51, 4)
+    acs.ingress(reader | (1 << 32))
+    acs.ingress(writer)
+    acs.ingress(writer | (1 << 32) | (1 << 40))
+    acs.ingress(reader | (1 << 32) | (1 << 40))
+    assert acs.dispatched == []
+    acs.answer_reads()
+    assert [dispatch.desc for dispatch in acs.dispatched] == [reader | (1 << 32), writer]
+    assert not any(dispatch.unlocked for dispatch in acs.dispatched)
+    for dispatch in list(acs.dispatched):
+        acs.release(dispatch.handle, [])
+    assert [dispatch.desc >> 40 for dispatch in acs.dispatched[2:]] == [1, 1]
+    assert not any(dispatch.unlocked for dispatch in acs.dispatched[2:])
+
+
+def test_back_to_back_reads_and_writes_of_one_flow():
+    for pattern in range(64):
+        acs = model()
+        flow = acs.flow_in(pattern % 4, 30, 9)
+        acs.ingress(flow)
+        acs.answer_reads()
+        acs.release(acs.dispatched[0].handle, [])
+        expected = []
+        taken = deferred = False
+        for index in range(6):
+            ordered = pattern >> index & 1
+            acs.ingress(flow | (ordered << 32) | ((index + 1) << 40))
+            if ordered and not deferred:
+                expected.append(True)
+            elif not taken and not deferred:
+                expected.append(False)
+                taken = True
+            else:
+                expected.append(False)
+                deferred = True
+        while len(acs.dispatched) < 7:
+            locked = [dispatch for dispatch in acs.dispatched[1:] if not dispatch.unlocked]
+            acs.release(locked[-1].handle, [beat(0, len(acs.dispatched), mask=0x1)])
+        events = acs.dispatched[1:]
+        assert [dispatch.desc >> 40 for dispatch in events] == list(range(1, 7))
+        assert [dispatch.unlocked for dispatch in events] == expected
+
+
 def test_credits_bound_the_dispatches():
     acs = model(credits=0)
     flows = [acs.flow_in(bank, 4, 1) for bank in range(4)]
diff --git a/tb/acs_tb.sv b/tb/acs_tb.sv
index 5fc03dd..2637e5a 100644
--- a/tb/acs_tb.sv
+++ b/tb/acs_tb.sv
@@ -354,6 +354,30 @@ module acs_tb;
     send_flagged(flow, random_percent(random_state, ordered_percent));
   endfunction
 
+  // an event whose dsp_unlocked the scoreboard checks
+  function automatic logic [63:0] send_expecting(input logic [31:0] flow, input logic ordered, input bit unlocked);
+    logic [6:0] payload = 7'(random_next(random_state));
+    logic [63:0] desc;
+    sequence_number++;
+    desc = {sequence_number, payload, ordered, flow};
+    u_scoreboard.expect_unlocked[desc] = unlocked;
+    u_queue.push(desc);
+    return desc;
+  endfunction
+
+  // edges of the last release's last beat and of each event taken at ingress
+  longint sample_edge = 0;
+  longint release_edge = 0;
+  longint ingress_edge [logic [63:0]];
+
+  always @(posedge sample_clk) begin
+    sample_edge++;
+    if (rst_n && rel_valid && rel_ready && rel_last)
+      release_edge = sample_edge;
+    if (rst_n && ing_valid && ing_ready)
+      ingress_edge[ing_desc] = sample_edge;
+  end
+
   // ring access
   function automatic void check_answer(input logic [7:0] command, input logic [7:0] address, input logic [7:0] sent,
                                        input bit write);
@@ -736,6 +760,289 @@ module acs_tb;
                      what, value, credit_at_fourth ? "fourth" : "third", credit_at_fourth));
   endtask
 
+  task automatic wait_ingress(input logic [63:0] desc, input int limit);
+    int waited = 0;
+    while (!ingress_edge.exists(desc) && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (!ingress_edge.exists(desc))
+      fail($sformatf("descriptor %h not taken at ingress within %0d cycles", desc, limit));
+  endtask
+
+  // ordered reads of ECO 1
+  task automatic test_ordered();
+    logic [31:0] a, b, c, f, g, h;
+    logic [31:0] pool [$];
+    logic [31:0] spare [$];
+    logic [9:0] holder;
+    int lengths [3] = '{2, 3, 6};
+    logic [11:0] covered;
+    longint previous;
+    int latency;
+    configure(9'(random_next(random_state)), random_base(), 8);
+    u_memory.latency_min = 20;
+    u_memory.latency_max = 40;
+    u_cluster.delay_min = 1;
+    u_cluster.delay_max = 4;
+    for (int bank = 0; bank < 4; bank++)
+      pool.push_back(pick_flow(bank, 10));
+    for (int index = 0; index < 40; index++)
+      spare.push_back(pick_flow(1, 40 + index));
+    foreach (pool[index])
+      send_flagged(pool[index], 0);
+    foreach (spare[index])
+      send_flagged(spare[index], 0);
+    drain(4000, "fills of the read flows");
+
+    // read past a held lock, per bank
+    foreach (pool[index]) begin
+      a = pool[index];
+      u_cluster.hold = 1;
+      previous = u_scoreboard.dispatched;
+      void'(send_expecting(a, 0, 0));
+      wait_dispatched(previous + 1, 100, "the lock holder");
+      holder = u_scoreboard.last_handle[a];
+      void'(send_expecting(a, 1, 1));
+      wait_dispatched(previous + 2, 100, "an ordered read past a held lock");
+      latency = int'(u_scoreboard.last_latency);
+      $display("ordered read past a held lock on bank %0d: %0d cycles", index, latency);
+      if (latency != 9)
+        fail($sformatf("an ordered read past a held lock on bank %0d took %0d cycles, not nine", index, latency));
+      if (u_scoreboard.last_handle[a] != holder)
+        fail($sformatf("an ordered read left with handle %h, not its holder's %h", u_scoreboard.last_handle[a], holder));
+      void'(send_expecting(a, 0, 0));
+      wait_cycles(80);
+      if (u_scoreboard.dispatched != previous + 2)
+        fail("a writer left while the line's lock was held, after an ordered read had passed it");
+      u_cluster.force_release(a);
+      wait_dispatched(previous + 3, 100, "the writer behind the lock");
+      u_cluster.hold = 0;
+      drain(2000, "an ordered read past a held lock");
+    end
+
+    // read on a free line, then a writer
+    a = pool[1];
+    u_cluster.hold = 1;
+    previous = u_scoreboard.dispatched;
+    void'(send_expecting(a, 1, 1));
+    wait_dispatched(previous + 1, 100, "an ordered read on a free line");
+    void'(send_expecting(a, 0, 0));
+    wait_dispatched(previous + 2, 100, "a writer behind an ordered read that took no lock");
+    u_cluster.hold = 0;
+    drain(2000, "a writer behind an ordered read on a free line");
+
+    // read behind a deferred writer
+    a = pool[2];
+    u_cluster.hold = 1;
+    previous = u_scoreboard.dispatched;
+    void'(send_expecting(a, 0, 0));
+    wait_dispatched(previous + 1, 100, "the lock holder");
+    void'(send_expecting(a, 0, 0));
+    wait_cycles(20);
+    void'(send_expecting(a, 1, 0));
+    wait_cycles(80);
+    if (u_scoreboard.dispatched != previous + 1)
+      fail("an ordered read passed a held lock while a deferred writer waited");
+    u_cluster.force_release(a);
+    wait_dispatched(previous + 2, 100, "the deferred writer");
+    wait_cycles(60);
+    if (u_scoreboard.dispatched != previous + 2)
+      fail("an ordered read passed the lock of the writer it was deferred behind");
+    u_cluster.force_release(a);
+    wait_dispatched(previous + 3, 100, "the deferred ordered read");
+    u_cluster.hold = 0;
+    drain(2000, "an ordered read behind a deferred writer");
+
+    // reads on a miss and on a pending fill
+    u_memory.latency_min = 120;
+    u_memory.latency_max = 140;
+    b = pick_flow(3, 30);
+    c = pick_flow(0, 31);
+    void'(send_expecting(b, 1, 0));
+    wait_cycles(20);
+    void'(send_expecting(c, 0, 0));
+    wait_cycles(10);
+    void'(send_expecting(c, 1, 0));
+    void'(send_expecting(b, 1, 0));
+    drain(3000, "ordered reads on lines being filled");
+    u_memory.latency_min = 20;
+    u_memory.latency_max = 40;
+
+    // Two, three and six events of one flow back to back, every mix. The cluster keeps each lock for 40
+    // cycles, so every event is decided before the first release.
+    u_cluster.delay_min = 40;
+    u_cluster.delay_max = 40;
+    foreach (lengths[length_index])
+      for (int pattern = 0; pattern < (1 << lengths[length_index]); pattern++) begin
+        bit taken = 0;
+        bit deferred = 0;
+        a = pool[pattern % 4];
+        for (int index = 0; index < lengths[length_index]; index++) begin
+          bit ordered = pattern[index];
+          if (ordered && !deferred) begin
+            void'(send_expecting(a, 1, 1));
+          end else if (!taken && !deferred) begin
+            void'(send_expecting(a, 0, 0));
+            taken = 1;
+          end else begin
+            void'(send_expecting(a, ordered, 0));
+            deferred = 1;
+          end
+        end
+        if (pattern % 4 == 3)
+          drain(3000, "back-to-back ordered reads and writes of one flow");
+      end
+    u_cluster.delay_min = 1;
+    u_cluster.delay_max = 4;
+    drain(3000, "back-to-back ordered reads and writes of one flow");
+
+    // A read near the holder's release passes with either context, since no event waits.
+    for (int distance = 0; distance < 12; distance++) begin
+      a = pool[distance % 4];
+      u_cluster.hold = 1;
+      previous = u_scoreboard.dispatched;
+      void'(send_expecting(a, 0, 0));
+      wait_dispatched(previous + 1, 100, "the lock holder");
+      if (distance < 6) begin
+        void'(send_expecting(a, 1, 1));
+        wait_cycles(6 - distance);
+        u_cluster.force_release(a);
+      end else begin
+        u_cluster.force_release(a);
+        wait_cycles(distance - 6);
+        void'(send_expecting(a, 1, 1));
+      end
+      wait_dispatched(previous + 2, 200, "an ordered read near the holder's release");
+      u_cluster.hold = 0;
+      drain(2000, "an ordered read near the holder's release");
+    end
+
+    // popped writer held on the ready list
+    f = pick_flow(2, 70);
+    g = pick_flow(2, 71);
+    h = pick_flow(2, 72);
+    send_flagged(f, 0);
+    send_flagged(g, 0);
+    send_flagged(h, 0);
+    drain(2000, "fills of three flows in bank 2");
+    u_cluster.hold = 1;
+    u_cluster.hold_credits = 1;
+    previous = u_scoreboard.dispatched;
+    void'(send_expecting(h, 0, 0));
+    wait_dispatched(previous + 1, 100, "the lock holder");
+    spend_credits(spare);
+    void'(send_expecting(h, 0, 0));
+    send_flagged(f, 0);
+    send_flagged(g, 0);
+    wait_cycles(60);
+    previous = u_scoreboard.dispatched;
+    u_cluster.force_release(h);
+    wait_cycles(60);
+    void'(send_expecting(h, 1, 0));
+    wait_cycles(60);
+    if (u_scoreboard.dispatched != previous)
+      fail("a dispatch without a credit");
+    add_credits(8);
+    wait_dispatched(previous + 3, 300, "the contexts ahead of the popped writer");
+    wait_cycles(60);
+    if (u_scoreboard.dispatched != previous + 3)
+      fail("an ordered read passed a writer that was held on the ready list");
+    u_cluster.hold = 0;
+    u_cluster.hold_credits = 0;
+    drain(3000, "an ordered read behind a writer on the ready list");
+    check_registers("after the ordered reads");
+
+    // A read taken up to nine edges after the release that pops the only waiting writer waits behind
+    // it. At the ninth edge the read meets the writer's replay in the bank's loop and is decided ahead
+    // of it, so it still finds the writer waiting. From the tenth edge on the writer is back, and the
+    // read passes behind it. The read is pushed at a range of delays, and each one's edge is measured.
+    covered = 0;
+    for (int delay = 0; delay < 16; delay++) begin
+      logic [63:0] desc;
+      longint offset;
+      a = pool[delay % 4];
+      u_cluster.hold = 1;
+      previous = u_scoreboard.dispatched;
+      void'(send_expecting(a, 0, 0));
+      wait_dispatched(previous + 1, 100, "the lock holder");
+      void'(send_expecting(a, 0, 0));
+      wait_cycles(20);
+      release_edge = 0;
+      u_cluster.force_release(a);
+      wait_cycles(delay);
+      desc = send_expecting(a, 1, 0);
+      wait_ingress(desc, 100);
+      while (release_edge == 0)
+        @(posedge clk);
+      offset = ingress_edge[desc] - release_edge;
+      $display("ordered read taken %0d edges after the release that popped a writer, pushed %0d cycles after it was asked for",
+               offset, delay);
+      if (offset >= 0 && offset <= 11)
+        covered[offset] = 1;
+      if (offset >= 10) begin
+        u_scoreboard.expect_unlocked[desc] = 1;
+        wait_dispatched(previous + 3, 200, "the popped writer and an ordered read behind it");
+      end else begin
+        wait_dispatched(previous + 2, 200, "the popped writer");
+        wait_cycles(40);
+        if (u_scoreboard.dispatched != previous + 2)
+          fail($sformatf("an ordered read taken %0d edges after the release that popped a writer left before the writer's release",
+                         offset));
+      end
+      u_cluster.hold = 0;
+      drain(2000, "an ordered read beside the pop of a writer");
+    end
+    if (covered != '1)
+      fail($sformatf("ordered reads were taken only at the edges %b after a release that popped a writer", covered));
+  endtask
+
+  // Hot flows whose locks are held for a while, first with writers alone and then with reads among
+  // them, which pass the locks while no writer waits.
+  task automatic test_ordered_hot();
+    logic [31:0] flows [64];
+    int shares [2] = '{0, 75};
+    int window = 3000;
+    longint start_count;
+    longint passes;
+    int rate;
+    configure(9'(random_next(random_state)), random_base(), 64);
+    u_memory.latency_min = 10;
+    u_memory.latency_max = 40;
+    u_cluster.delay_min = 8;
+    u_cluster.delay_max = 16;
+    for (int index = 0; index < 64; index++)
+      flows[index] = pick_flow(index % 4, 60 + index / 4);
+    foreach (flows[index])
+      send_flagged(flows[index], 0);
+    drain(4000, "fills of the hot flows");
+
+    foreach (shares[phase]) begin
+      ordered_percent = shares[phase];
+      for (int index = 0; index < 3 * window; index++)
+        send(flows[random_range(random_state, 0, 63)]);
+      wait_cycles(500);
+      start_count = u_scoreboard.dispatched;
+      passes = u_scoreboard.ordered_past_lock;
+      wait_cycles(window);
+      if (u_queue.waiting() == 0)
+        fail("the queue manager ran dry inside the measuring window");
+      rate = int'((u_scoreboard.dispatched - start_count) * 1000 / window);
+      if (shares[phase] == 0) begin
+        $display("FIGURE ordered_hot_writers_dispatch_per_kcycle %0d", rate);
+      end else begin
+        $display("FIGURE ordered_hot_dispatch_per_kcycle %0d", rate);
+        $display("FIGURE ordered_hot_passes %0d", u_scoreboard.ordered_past_lock - passes);
+        if (u_scoreboard.ordered_past_lock == passes)
+          fail("no ordered read of the hot flows passed a held lock");
+      end
+      while (u_queue.queue.size() > 1)
+        void'(u_queue.queue.pop_back());
+      drain(20000, "hot flows");
+    end
+    check_registers("after the hot flows");
+  endtask
+
   // sustained workload over 128 flows in distinct sets, four banks in turn
   task automatic test_workload(input bit two_beat);
     logic [31:0] flows [128];
@@ -747,6 +1054,7 @@ module acs_tb;
     longint taken_start;
     longint window_taken;
     longint previous;
+    longint locked_reads;
     realtime window_start;
     realtime window_end;
     int stretch;
@@ -774,6 +1082,7 @@ module acs_tb;
     // That happens about four times before the stream settles, the last of them as late as 1,823
     // cycles in over the first thirty seeds, so the one-beat lead-in is 2,000 dispatches.
     start_count = u_scoreboard.dispatched;
+    locked_reads = u_scoreboard.ordered_locked;
     for (int index = 0; index < lead + window + tail; index++)
       send(flows[index % 128]);
     watched = '{{NODE_TOP, EVENTS_IN}, {NODE_TOP, EVENTS_OUT}, {bank_node(0), HITS}, {bank_node(1), HITS},
@@ -840,6 +1149,14 @@ module acs_tb;
     $display("%0d counter reads while counting", watched_reads);
     drain(8000, "workload");
 
+    // Every line of the stream is filled and free when its flow comes round, so each read must pass.
+    if (ordered_percent > 0) begin
+      $display("FIGURE ordered_passes %0d", u_scoreboard.ordered_passes);
+      if (u_scoreboard.ordered_locked != locked_reads)
+        fail($sformatf("%0d ordered reads of the stream were dispatched locked, not past the lock",
+                       u_scoreboard.ordered_locked - locked_reads));
+    end
+
     // uncontended hits, twice on each bank
     for (int index = 0; index < 8; index++) begin
       measure_hit(flows[index], latency);
@@ -2139,6 +2456,7 @@ module acs_tb;
   initial begin
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", run_seed));
+    void'($value$plusargs("ordered_percent=%d", ordered_percent));
     random_state = mix(64'(run_seed) ^ 64'h5A17_0000);
     u_memory.random_state = mix(random_state ^ 1);
     u_queue.random_state = mix(random_state ^ 2);
@@ -2164,6 +2482,8 @@ module acs_tb;
       "contention": test_contention();
       "ring": test_ring();
       "errors": test_errors();
+      "ordered": test_ordered();
+      "ordered_hot": test_ordered_hot();
       "random": test_random();
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
diff --git a/tb/acs_tb_scoreboard.sv b/tb/acs_tb_scoreboard.sv
index 892b1b4..75028cd 100644
--- a/tb/acs_tb_scoreboard.sv
+++ b/tb/acs_tb_scoreboard.sv
@@ -64,6 +64,10 @@ module acs_tb_scoreboard
   // events from a failed fill may still join its list this many cycles after the error beat
   localparam int FAILURE_SLACK = 32;
 
+  // A release reaches the bank's loop a few cycles after its last beat is taken, so an ordered read
+  // taken at ingress up to this many cycles after that beat may still carry the holder's context.
+  localparam int ORDERED_SLACK = 16;
+
   typedef struct packed {
     logic [63:0] desc;
     logic [63:0] cycle;
@@ -90,6 +94,13 @@ module acs_tb_scoreboard
   int reading [logic [33:0]];
   int write_pending [logic [33:0]];
 
+  // context of each flow's last locked dispatch, and the cycle of its release
+  logic [511:0] holder_context [logic [31:0]];
+  logic [63:0] holder_released [logic [31:0]];
+
+  // dsp_unlocked that a test expects for a descriptor
+  bit expect_unlocked [logic [63:0]];
+
   bit read_open [64];
   logic [31:0] read_flow [64];
   bit read_failed [64];
@@ -117,6 +128,9 @@ module acs_tb_scoreboard
   longint evict_errors [4];
   logic [31:0] evict_error_line [4];
   longint release_errors [4];
+  longint ordered_passes;
+  longint ordered_past_lock;
+  longint ordered_locked;
   int bogus_expected;
   longint evictions;
   logic [31:0] last_evicted;
@@ -157,6 +171,9 @@ module acs_tb_scoreboard
     error_dispatches_of.delete();
     reading.delete();
     write_pending.delete();
+    holder_context.delete();
+    holder_released.delete();
+    expect_unlocked.delete();
     for (int id = 0; id < 64; id++) begin
       read_open[id] = 0;
       read_flow[id] = 0;
@@ -180,6 +197,9 @@ module acs_tb_scoreboard
       evict_error_line[bank] = 0;
       release_errors[bank] = 0;
     end
+    ordered_passes = 0;
+    ordered_past_lock = 0;
+    ordered_locked = 0;
     bogus_expected = 0;
     evictions = 0;
     last_evicted = 0;
@@ -248,6 +268,15 @@ module acs_tb_scoreboard
     return "no difference";
   endfunction
 
+  // the holder's context, or the context after its release
+  function automatic bit passing_context(input logic [31:0] flow, input logic [511:0] seen, input logic [63:0] taken);
+    if (seen == model_of(flow))
+      return 1;
+    if (!holder_context.exists(flow) || seen != holder_context[flow])
+      return 0;
+    return held.exists(flow) || holder_released[flow] + 64'(ORDERED_SLACK) >= taken;
+  endfunction
+
   // flow of a context address, or a failure
   function automatic bit address_flow(input logic [39:0] address, output logic [31:0] flow);
     logic [33:0] offset = address[39:6] - base[39:6];
@@ -283,6 +312,7 @@ module acs_tb_scoreboard
     if (handle_owner.exists(release_handle)) begin
       logic [31:0] flow = handle_owner[release_handle];
       logic [511:0] value = model_of(flow);
+      holder_released[flow] = 64'(cycle);
       for (int beat = 0; beat < release_beats; beat++) begin
         value = merge(value, release_half[beat], release_data[beat], release_mask[beat]);
         if (release_mask[beat] != 0)
@@ -339,22 +369,42 @@ module acs_tb_scoreboard
       error_dispatches_of[flow]++;
       return;
     end
-    if (dsp_unlocked)
-      fail($sformatf("flow %h dispatched unlocked without dsp_error", flow));
+    if (expect_unlocked.exists(dsp_desc)) begin
+      if (dsp_unlocked != expect_unlocked[dsp_desc])
+        fail($sformatf("flow %h dispatched descriptor %h with dsp_unlocked %b, expected %b", flow, dsp_desc,
+                       dsp_unlocked, expect_unlocked[dsp_desc]));
+      expect_unlocked.delete(dsp_desc);
+    end
+    if (last_handle.exists(flow) && !refilled[flow] && last_handle[flow] != dsp_handle)
+      fail($sformatf("flow %h moved from handle %h to %h without a fill", flow, last_handle[flow], dsp_handle));
+    last_handle[flow] = dsp_handle;
+    refilled[flow] = 0;
+
+    // ordered read, with no lock and no release
+    if (dsp_unlocked) begin
+      if (!dsp_desc[32])
+        fail($sformatf("flow %h dispatched unlocked without dsp_error or the ordered-read flag", flow));
+      else if (!passing_context(flow, dsp_ctx, entry.cycle))
+        fail($sformatf("ordered read of flow %h dispatched a stale or wrong context: %s", flow,
+                       first_difference(dsp_ctx, model_of(flow))));
+      ordered_passes++;
+      if (held.exists(flow))
+        ordered_past_lock++;
+      return;
+    end
+    if (dsp_desc[32])
+      ordered_locked++;
     if (held.exists(flow))
       fail($sformatf("flow %h dispatched locked while its previous dispatch is not released", flow));
     if (handle_owner.exists(dsp_handle))
       fail($sformatf("flow %h dispatched with handle %h, which flow %h still holds", flow, dsp_handle,
                      handle_owner[dsp_handle]));
-    if (last_handle.exists(flow) && !refilled[flow] && last_handle[flow] != dsp_handle)
-      fail($sformatf("flow %h moved from handle %h to %h without a fill", flow, last_handle[flow], dsp_handle));
     if (dsp_ctx != model_of(flow))
       fail($sformatf("flow %h dispatched a stale or wrong context: %s", flow,
                      first_difference(dsp_ctx, model_of(flow))));
     held[flow] = 1;
     handle_owner[dsp_handle] = flow;
-    last_handle[flow] = dsp_handle;
-    refilled[flow] = 0;
+    holder_context[flow] = dsp_ctx;
   endfunction
 
   // fills
