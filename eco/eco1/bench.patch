diff --git a/model/acs_model.py b/model/acs_model.py
index 63f648c..28eaf33 100644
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
index f85fcec..54f987c 100644
--- a/tb/acs_tb.sv
+++ b/tb/acs_tb.sv
@@ -255,6 +255,7 @@ module acs_tb;
   logic [39:0] current_base;
   logic [23:0] sequence_number = 0;
   int ordered_percent = 0;
+  string figure_prefix = "";
   int failures = 0;
 
   // figure misses are reported at the end, so that the run still prints every figure
@@ -354,6 +355,14 @@ module acs_tb;
     send_flagged(flow, random_percent(random_state, ordered_percent));
   endfunction
 
+  // an event whose dsp_unlocked the scoreboard checks
+  function automatic void send_expecting(input logic [31:0] flow, input logic ordered, input bit unlocked);
+    logic [6:0] payload = 7'(random_next(random_state));
+    sequence_number++;
+    u_scoreboard.expect_unlocked[{sequence_number, payload, ordered, flow}] = unlocked;
+    u_queue.push({sequence_number, payload, ordered, flow});
+  endfunction
+
   // ring access
   function automatic void check_answer(input logic [7:0] command, input logic [7:0] address, input logic [7:0] sent,
                                        input bit write);
@@ -696,6 +705,197 @@ module acs_tb;
                      what, value, credit_at_fourth ? "fourth" : "third", credit_at_fourth));
   endtask
 
+  // ordered reads of ECO 1
+  task automatic test_ordered();
+    logic [31:0] a, b, c, f, g, h;
+    logic [31:0] pool [$];
+    logic [31:0] spare [$];
+    logic [9:0] holder;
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
+      send_expecting(a, 0, 0);
+      wait_dispatched(previous + 1, 100, "the lock holder");
+      holder = u_scoreboard.last_handle[a];
+      send_expecting(a, 1, 1);
+      wait_dispatched(previous + 2, 100, "an ordered read past a held lock");
+      latency = int'(u_scoreboard.last_latency);
+      $display("ordered read past a held lock on bank %0d: %0d cycles", index, latency);
+      if (latency != 9)
+        fail($sformatf("an ordered read past a held lock on bank %0d took %0d cycles, not nine", index, latency));
+      if (u_scoreboard.last_handle[a] != holder)
+        fail($sformatf("an ordered read left with handle %h, not its holder's %h", u_scoreboard.last_handle[a], holder));
+      send_expecting(a, 0, 0);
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
+    send_expecting(a, 1, 1);
+    wait_dispatched(previous + 1, 100, "an ordered read on a free line");
+    send_expecting(a, 0, 0);
+    wait_dispatched(previous + 2, 100, "a writer behind an ordered read that took no lock");
+    u_cluster.hold = 0;
+    drain(2000, "a writer behind an ordered read on a free line");
+
+    // read behind a deferred writer
+    a = pool[2];
+    u_cluster.hold = 1;
+    previous = u_scoreboard.dispatched;
+    send_expecting(a, 0, 0);
+    wait_dispatched(previous + 1, 100, "the lock holder");
+    send_expecting(a, 0, 0);
+    wait_cycles(20);
+    send_expecting(a, 1, 0);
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
+    send_expecting(b, 1, 0);
+    wait_cycles(20);
+    send_expecting(c, 0, 0);
+    wait_cycles(10);
+    send_expecting(c, 1, 0);
+    send_expecting(b, 1, 0);
+    drain(3000, "ordered reads on lines being filled");
+    u_memory.latency_min = 20;
+    u_memory.latency_max = 40;
+
+    // six events of one flow back to back, every mix
+    u_cluster.delay_min = 40;
+    u_cluster.delay_max = 40;
+    for (int pattern = 0; pattern < 64; pattern++) begin
+      bit taken = 0;
+      bit deferred = 0;
+      a = pool[pattern % 4];
+      for (int index = 0; index < 6; index++) begin
+        bit ordered = pattern[index];
+        if (ordered && !deferred) begin
+          send_expecting(a, 1, 1);
+        end else if (!taken && !deferred) begin
+          send_expecting(a, 0, 0);
+          taken = 1;
+        end else begin
+          send_expecting(a, ordered, 0);
+          deferred = 1;
+        end
+      end
+      if (pattern % 4 == 3)
+        drain(3000, "back-to-back ordered reads and writes of one flow");
+    end
+    u_cluster.delay_min = 1;
+    u_cluster.delay_max = 4;
+    drain(3000, "back-to-back ordered reads and writes of one flow");
+
+    // read around the pop of a writer
+    for (int bank = 0; bank < 4; bank++) begin
+      a = pool[bank];
+      for (int distance = 0; distance < 10; distance++) begin
+        u_cluster.hold = 1;
+        previous = u_scoreboard.dispatched;
+        send_expecting(a, 0, 0);
+        wait_dispatched(previous + 1, 100, "the lock holder");
+        send_expecting(a, 0, 0);
+        wait_cycles(20);
+        if (distance < 5) begin
+          send_expecting(a, 1, 0);
+          wait_cycles(5 - distance);
+          u_cluster.force_release(a);
+          wait_dispatched(previous + 2, 200, "the popped writer");
+          wait_cycles(40);
+          if (u_scoreboard.dispatched != previous + 2)
+            fail($sformatf("an ordered read %0d cycles before the pop of a writer passed the writer's lock",
+                           5 - distance));
+        end else begin
+
+          // Once the writer is back, the read may pass its lock, but never leave ahead of it.
+          u_cluster.force_release(a);
+          wait_cycles(distance - 5);
+          send_flagged(a, 1);
+          wait_dispatched(previous + 2, 200, "the popped writer");
+        end
+        u_cluster.hold = 0;
+        drain(2000, "an ordered read beside the pop of a writer");
+      end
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
+    send_expecting(h, 0, 0);
+    wait_dispatched(previous + 1, 100, "the lock holder");
+    spend_credits(spare);
+    send_expecting(h, 0, 0);
+    send_flagged(f, 0);
+    send_flagged(g, 0);
+    wait_cycles(60);
+    previous = u_scoreboard.dispatched;
+    u_cluster.force_release(h);
+    wait_cycles(60);
+    send_expecting(h, 1, 0);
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
+  endtask
+
   // sustained workload over 128 flows in distinct sets, four banks in turn
   task automatic test_workload(input bit two_beat);
     logic [31:0] flows [128];
@@ -707,6 +907,7 @@ module acs_tb;
     longint taken_start;
     longint window_taken;
     longint previous;
+    longint locked_reads;
     realtime window_start;
     realtime window_end;
     int stretch;
@@ -734,6 +935,7 @@ module acs_tb;
     // That happens about four times before the stream settles, the last of them as late as 1,823
     // cycles in over the first thirty seeds, so the one-beat lead-in is 2,000 dispatches.
     start_count = u_scoreboard.dispatched;
+    locked_reads = u_scoreboard.ordered_locked;
     for (int index = 0; index < lead + window + tail; index++)
       send(flows[index % 128]);
     watched = '{{NODE_TOP, EVENTS_IN}, {bank_node(0), HITS}, {bank_node(1), HITS}, {bank_node(2), HITS},
@@ -749,7 +951,7 @@ module acs_tb;
       if (u_queue.waiting() == 0)
         fail("the queue manager ran dry inside the measuring window");
       rate = int'(window_count * 1000 / window);
-      $display("FIGURE two_beat_dispatch_per_kcycle %0d", rate);
+      $display("FIGURE %stwo_beat_dispatch_per_kcycle %0d", figure_prefix, rate);
       if (rate < 500 - 1000 * 17 / window || rate > 500 + 1000 * 17 / window)
         missed = {missed, $sformatf(" two-beat releases gave %0d dispatches per kcycle against the bound of 500;", rate)};
     end else begin
@@ -780,10 +982,10 @@ module acs_tb;
       if (stretch < window)
         fail("the queue manager ran dry inside the measuring window");
       rate = int'(window_count * 1000 / window);
-      $display("FIGURE dispatch_per_kcycle %0d", rate);
-      $display("FIGURE workload_bubbles %0d", bubbles);
-      $display("FIGURE steady_start_ns %0.1f", window_start);
-      $display("FIGURE steady_end_ns %0.1f", window_end);
+      $display("FIGURE %sdispatch_per_kcycle %0d", figure_prefix, rate);
+      $display("FIGURE %sworkload_bubbles %0d", figure_prefix, bubbles);
+      $display("FIGURE %ssteady_start_ns %0.1f", figure_prefix, window_start);
+      $display("FIGURE %ssteady_end_ns %0.1f", figure_prefix, window_end);
       if (rate < 1000)
         missed = {missed, $sformatf(" one-beat releases gave %0d dispatches per kcycle, not one per cycle;", rate)};
       if (bubbles != 0)
@@ -796,6 +998,14 @@ module acs_tb;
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
@@ -803,7 +1013,7 @@ module acs_tb;
         worst = latency;
     end
     if (!two_beat)
-      $display("FIGURE hit_latency_cycles %0d", worst);
+      $display("FIGURE %shit_latency_cycles %0d", figure_prefix, worst);
 
     // one event per cycle into bank 0 alone, so that its HITS changes at every copy to the ring side
     if (!two_beat) begin
@@ -1819,6 +2029,12 @@ module acs_tb;
       "contention": test_contention();
       "ring": test_ring();
       "errors": test_errors();
+      "ordered": test_ordered();
+      "ordered_workload": begin
+        ordered_percent = 50;
+        figure_prefix = "ordered_";
+        test_workload(0);
+      end
       "random": test_random();
       "reset_core": test_reset_core();
       "reset_ring": test_reset_ring();
diff --git a/tb/acs_tb_scoreboard.sv b/tb/acs_tb_scoreboard.sv
index 1864598..c88c2f1 100644
--- a/tb/acs_tb_scoreboard.sv
+++ b/tb/acs_tb_scoreboard.sv
@@ -64,6 +64,11 @@ module acs_tb_scoreboard
   // events from a failed fill may still join its list this many cycles after the error beat
   localparam int FAILURE_SLACK = 32;
 
+  // An ordered read that passes a lock reads the line in the bank's loop, a few cycles after ingress,
+  // while a release taken at the port merges there a few cycles later. Either context is right when
+  // the two meet, so a value replaced this many cycles before the read came in still counts.
+  localparam int ORDERED_SLACK = 16;
+
   typedef struct packed {
     logic [63:0] desc;
     logic [63:0] cycle;
@@ -90,6 +95,16 @@ module acs_tb_scoreboard
   int reading [logic [33:0]];
   int write_pending [logic [33:0]];
 
+  // contexts that releases replaced, with the cycle of each release
+  typedef struct packed {
+    logic [511:0] value;
+    logic [63:0] replaced;
+  } past_t;
+  past_t history [logic [31:0]][$];
+
+  // dsp_unlocked that a test expects for a descriptor
+  bit expect_unlocked [logic [63:0]];
+
   bit read_open [64];
   logic [31:0] read_flow [64];
   bit read_failed [64];
@@ -117,6 +132,8 @@ module acs_tb_scoreboard
   longint evict_errors [4];
   logic [31:0] evict_error_line [4];
   longint release_errors [4];
+  longint ordered_passes;
+  longint ordered_locked;
   int bogus_expected;
   longint evictions;
   logic [31:0] last_evicted;
@@ -157,6 +174,8 @@ module acs_tb_scoreboard
     error_dispatches_of.delete();
     reading.delete();
     write_pending.delete();
+    history.delete();
+    expect_unlocked.delete();
     for (int id = 0; id < 64; id++) begin
       read_open[id] = 0;
       read_flow[id] = 0;
@@ -180,6 +199,8 @@ module acs_tb_scoreboard
       evict_error_line[bank] = 0;
       release_errors[bank] = 0;
     end
+    ordered_passes = 0;
+    ordered_locked = 0;
     bogus_expected = 0;
     evictions = 0;
     last_evicted = 0;
@@ -248,6 +269,17 @@ module acs_tb_scoreboard
     return "no difference";
   endfunction
 
+  // context current from shortly before ingress until now
+  function automatic bit recent_context(input logic [31:0] flow, input logic [511:0] seen, input logic [63:0] taken);
+    if (seen == model_of(flow))
+      return 1;
+    if (history.exists(flow))
+      foreach (history[flow][index])
+        if (history[flow][index].replaced + 64'(ORDERED_SLACK) >= taken && history[flow][index].value == seen)
+          return 1;
+    return 0;
+  endfunction
+
   // flow of a context address, or a failure
   function automatic bit address_flow(input logic [39:0] address, output logic [31:0] flow);
     logic [33:0] offset = address[39:6] - base[39:6];
@@ -283,6 +315,12 @@ module acs_tb_scoreboard
     if (handle_owner.exists(release_handle)) begin
       logic [31:0] flow = handle_owner[release_handle];
       logic [511:0] value = model_of(flow);
+      past_t past;
+      past.value = value;
+      past.replaced = 64'(cycle);
+      history[flow].push_back(past);
+      while (history[flow].size() > 0 && history[flow][0].replaced + 64'(4 * ORDERED_SLACK) < 64'(cycle))
+        void'(history[flow].pop_front());
       for (int beat = 0; beat < release_beats; beat++) begin
         value = merge(value, release_half[beat], release_data[beat], release_mask[beat]);
         if (release_mask[beat] != 0)
@@ -339,22 +377,39 @@ module acs_tb_scoreboard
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
+      else if (!recent_context(flow, dsp_ctx, entry.cycle))
+        fail($sformatf("ordered read of flow %h dispatched a stale or wrong context: %s", flow,
+                       first_difference(dsp_ctx, model_of(flow))));
+      ordered_passes++;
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
   endfunction
 
   // fills
