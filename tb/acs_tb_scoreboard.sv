// Scoreboard of the ports of acs. It keeps every flow's expected context (memory merged with the
// releases taken), the events of each flow in ingress order, the held locks and handles and the
// AXI traffic, and checks each dispatch, fill and eviction against them. Port gating is checked on
// every edge while a reset is in force.
module acs_tb_scoreboard
  import acs_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic         ring_clk,
  input logic         ring_rst_n,

  input logic         ing_valid,
  input logic         ing_ready,
  input logic [63:0]  ing_desc,

  input logic         dsp_valid,
  input logic [63:0]  dsp_desc,
  input logic [511:0] dsp_ctx,
  input logic [9:0]   dsp_handle,
  input logic         dsp_unlocked,
  input logic         dsp_error,
  input logic         dsp_credit,

  input logic         rel_valid,
  input logic         rel_ready,
  input logic [9:0]   rel_handle,
  input logic         rel_half,
  input logic [255:0] rel_data,
  input logic [31:0]  rel_mask,
  input logic         rel_last,

  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [5:0]   axi_arid,
  input logic [39:0]  axi_araddr,
  input logic         axi_rvalid,
  input logic         axi_rready,
  input logic [5:0]   axi_rid,
  input logic [1:0]   axi_rresp,
  input logic         axi_rlast,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [5:0]   axi_awid,
  input logic [39:0]  axi_awaddr,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [255:0] axi_wdata,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [5:0]   axi_bid,
  input logic [1:0]   axi_bresp,

  input logic         ring_out_valid,
  input logic [7:0]   ring_out_data
);

  // configuration, set by the test as it writes the ring registers
  logic [8:0] seed = 0;
  logic [39:0] base = 0;
  logic [31:0] salt = 0;
  bit enable_sent = 0;

  // events from a failed fill may still join its list this many cycles after the error beat
  localparam int FAILURE_SLACK = 32;

  typedef struct packed {
    logic [63:0] desc;
    logic [63:0] cycle;
  } event_t;

  typedef struct packed {
    logic [5:0] id;
    logic [31:0] flow;
    logic [33:0] line;
    logic [511:0] data;
  } write_t;

  event_t waiting [logic [31:0]][$];
  bit held [logic [31:0]];
  logic [31:0] handle_owner [logic [9:0]];
  logic [9:0] last_handle [logic [31:0]];
  bit refilled [logic [31:0]];
  logic [511:0] model [logic [31:0]];
  bit dirty [logic [31:0]];
  logic [511:0] shadow [logic [33:0]];
  int failed_fills_of [logic [31:0]];
  logic [63:0] failure_cycle [logic [31:0]];
  int error_dispatches_of [logic [31:0]];
  int reading [logic [33:0]];
  int write_pending [logic [33:0]];

  bit read_open [64];
  logic [31:0] read_flow [64];
  bit read_failed [64];
  write_t write_order [$];
  logic [255:0] write_beats [$];
  write_t response_wait [$];

  // release being collected
  int release_beats;
  logic [9:0] release_handle;
  logic [1:0] release_half;
  logic [255:0] release_data [2];
  logic [31:0] release_mask [2];

  // counts since the last rst_n
  longint accepted;
  longint dispatched;
  longint releases;
  longint credits_given;
  longint credits_returned;
  longint bank_events [4];
  longint bank_dispatches [4];
  longint ar_count [4];
  longint fill_errors [4];
  longint evict_errors [4];
  logic [31:0] evict_error_line [4];
  longint release_errors [4];
  int bogus_expected;
  longint evictions;
  logic [31:0] last_evicted;

  // figures
  longint cycle = 0;
  longint last_latency;
  int last_bank;
  int max_latency;

  // bank and cycle of each dispatch, kept while a test asks for them
  bit log_dispatches = 0;
  int dispatch_banks [$];
  longint dispatch_cycles [$];

  int errors = 0;
  int edges_after_reset = 0;
  bit started = 0;
  int ring_edges_after_reset = 0;
  bit ring_started = 0;

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL scoreboard: %s at cycle %0d", message, cycle);
    $error("scoreboard: %s", message);
  endfunction

  function automatic void clear();
    waiting.delete();
    held.delete();
    handle_owner.delete();
    last_handle.delete();
    refilled.delete();
    model.delete();
    dirty.delete();
    failed_fills_of.delete();
    failure_cycle.delete();
    error_dispatches_of.delete();
    reading.delete();
    write_pending.delete();
    for (int id = 0; id < 64; id++) begin
      read_open[id] = 0;
      read_flow[id] = 0;
      read_failed[id] = 0;
    end
    write_order.delete();
    write_beats.delete();
    response_wait.delete();
    release_beats = 0;
    accepted = 0;
    dispatched = 0;
    releases = 0;
    credits_given = 0;
    credits_returned = 0;
    for (int bank = 0; bank < 4; bank++) begin
      bank_events[bank] = 0;
      bank_dispatches[bank] = 0;
      ar_count[bank] = 0;
      fill_errors[bank] = 0;
      evict_errors[bank] = 0;
      evict_error_line[bank] = 0;
      release_errors[bank] = 0;
    end
    bogus_expected = 0;
    evictions = 0;
    last_evicted = 0;
    enable_sent = 0;
  endfunction

  // expected context and memory
  function automatic logic [511:0] memory_of(input logic [33:0] line);
    if (shadow.exists(line))
      return shadow[line];
    return initial_line(line, salt);
  endfunction

  function automatic logic [511:0] model_of(input logic [31:0] flow);
    if (model.exists(flow))
      return model[flow];
    return memory_of(flow_line(base, flow));
  endfunction

  function automatic int pending_events();
    int count = 0;
    foreach (waiting[flow])
      count += waiting[flow].size();
    return count;
  endfunction

  function automatic int open_reads();
    int count = 0;
    for (int id = 0; id < 64; id++)
      count += int'(read_open[id]);
    return count;
  endfunction

  function automatic bit quiet();
    return pending_events() == 0 && held.size() == 0 && open_reads() == 0 && write_order.size() == 0
           && response_wait.size() == 0 && release_beats == 0;
  endfunction

  function automatic string state_text();
    return $sformatf("%0d events waiting, %0d locks held, %0d reads and %0d writes open, %0d credits left",
                     pending_events(), held.size(), open_reads(), write_order.size() + response_wait.size(),
                     credits_given + credits_returned - dispatched);
  endfunction

  // the oldest waiting events, for a report
  function automatic string waiting_text();
    string text = "";
    int shown = 0;
    foreach (waiting[flow])
      if (waiting[flow].size() > 0 && shown < 6) begin
        text = {text, $sformatf(" flow %h (bank %0d set %0d) %0d waiting, oldest %h taken at cycle %0d", flow,
                                flow_bank(flow, seed), flow_set(flow, seed), waiting[flow].size(),
                                waiting[flow][0].desc, waiting[flow][0].cycle)};
        if (held.exists(flow))
          text = {text, " behind its locked dispatch"};
        text = {text, ";"};
        shown++;
      end
    return text;
  endfunction

  function automatic string first_difference(input logic [511:0] seen, input logic [511:0] expected);
    for (int lane = 0; lane < 64; lane++)
      if (seen[8*lane +: 8] != expected[8*lane +: 8])
        return $sformatf("byte %0d is %h, expected %h", lane, seen[8*lane +: 8], expected[8*lane +: 8]);
    return "no difference";
  endfunction

  // flow of a context address, or a failure
  function automatic bit address_flow(input logic [39:0] address, output logic [31:0] flow);
    logic [33:0] offset = address[39:6] - base[39:6];
    flow = offset[31:0];
    return address[5:0] == 0 && offset[33:32] == 0;
  endfunction

  // ingress
  function automatic void take_event();
    event_t entry;
    logic [31:0] flow = ing_desc[31:0];
    if (!enable_sent)
      fail("ingress took an event before the enable write");
    entry.desc = ing_desc;
    entry.cycle = 64'(cycle);
    waiting[flow].push_back(entry);
    accepted++;
    bank_events[flow_bank(flow, seed)]++;
  endfunction

  // release beats, merged at the last
  function automatic void take_release_beat();
    if (release_beats > 0 && rel_handle != release_handle)
      fail($sformatf("release beats of handles %h and %h interleave", release_handle, rel_handle));
    release_handle = rel_handle;
    release_half[release_beats] = rel_half;
    release_data[release_beats] = rel_data;
    release_mask[release_beats] = rel_mask;
    release_beats++;
    if (!rel_last && release_beats < 2)
      return;
    releases++;
    if (handle_owner.exists(release_handle)) begin
      logic [31:0] flow = handle_owner[release_handle];
      logic [511:0] value = model_of(flow);
      for (int beat = 0; beat < release_beats; beat++) begin
        value = merge(value, release_half[beat], release_data[beat], release_mask[beat]);
        if (release_mask[beat] != 0)
          dirty[flow] = 1;
      end
      model[flow] = value;
      held.delete(flow);
      handle_owner.delete(release_handle);
    end else if (bogus_expected > 0) begin
      bogus_expected--;
      release_errors[release_handle[9:8]]++;
    end else begin
      fail($sformatf("release of handle %h, which no flow holds", release_handle));
    end
    release_beats = 0;
  endfunction

  // dispatch
  function automatic void take_dispatch();
    logic [31:0] flow = dsp_desc[31:0];
    event_t entry;
    dispatched++;
    if (dispatched > credits_given + credits_returned)
      fail($sformatf("dispatch %0d beyond the %0d credits given and %0d returned", dispatched, credits_given,
                     credits_returned));
    if (!waiting.exists(flow) || waiting[flow].size() == 0) begin
      fail($sformatf("dispatch of descriptor %h, which was not taken or has left already", dsp_desc));
      return;
    end
    entry = waiting[flow].pop_front();
    if (entry.desc != dsp_desc) begin
      fail($sformatf("flow %h dispatched descriptor %h ahead of %h, taken earlier", flow, dsp_desc, entry.desc));
      return;
    end
    last_latency = cycle - longint'(entry.cycle);
    last_bank = int'(flow_bank(flow, seed));
    if (log_dispatches) begin
      dispatch_banks.push_back(last_bank);
      dispatch_cycles.push_back(cycle);
    end
    bank_dispatches[last_bank]++;
    if (dsp_handle[9:8] != flow_bank(flow, seed) || dsp_handle[6:0] != flow_set(flow, seed))
      fail($sformatf("flow %h dispatched with handle %h, but hashes to bank %0d set %0d", flow, dsp_handle,
                     flow_bank(flow, seed), flow_set(flow, seed)));
    if (dsp_error) begin
      if (!dsp_unlocked)
        fail($sformatf("flow %h dispatched with dsp_error but not dsp_unlocked", flow));
      if (dsp_ctx != 0)
        fail($sformatf("flow %h dispatched with dsp_error and a context that is not zero", flow));
      if (!failed_fills_of.exists(flow) || entry.cycle > failure_cycle[flow] + FAILURE_SLACK)
        fail($sformatf("flow %h dispatched with dsp_error, but no fill of it failed after the event came in", flow));
      if (!error_dispatches_of.exists(flow))
        error_dispatches_of[flow] = 0;
      error_dispatches_of[flow]++;
      return;
    end
    if (dsp_unlocked)
      fail($sformatf("flow %h dispatched unlocked without dsp_error", flow));
    if (held.exists(flow))
      fail($sformatf("flow %h dispatched locked while its previous dispatch is not released", flow));
    if (handle_owner.exists(dsp_handle))
      fail($sformatf("flow %h dispatched with handle %h, which flow %h still holds", flow, dsp_handle,
                     handle_owner[dsp_handle]));
    if (last_handle.exists(flow) && !refilled[flow] && last_handle[flow] != dsp_handle)
      fail($sformatf("flow %h moved from handle %h to %h without a fill", flow, last_handle[flow], dsp_handle));
    if (dsp_ctx != model_of(flow))
      fail($sformatf("flow %h dispatched a stale or wrong context: %s", flow,
                     first_difference(dsp_ctx, model_of(flow))));
    held[flow] = 1;
    handle_owner[dsp_handle] = flow;
    last_handle[flow] = dsp_handle;
    refilled[flow] = 0;
  endfunction

  // fills
  function automatic void take_read();
    logic [31:0] flow;
    logic [33:0] line = axi_araddr[39:6];
    int bank;
    if (!address_flow(axi_araddr, flow)) begin
      fail($sformatf("fill from %h, which is no context address of base %h", axi_araddr, base));
      return;
    end
    bank = int'(flow_bank(flow, seed));
    if (axi_arid[5:4] != 2'(bank) || axi_arid[3:0] >= FILL_ENTRIES)
      fail($sformatf("fill of flow %h (bank %0d) with ID %h", flow, bank, axi_arid));
    if (read_open[axi_arid])
      fail($sformatf("fill with ID %h while a read of that ID is outstanding", axi_arid));
    if (!waiting.exists(flow) || waiting[flow].size() == 0)
      fail($sformatf("fill of flow %h, which has no event waiting", flow));
    if (held.exists(flow))
      fail($sformatf("fill of flow %h while it holds a locked context", flow));
    if (reading.exists(line) && reading[line] > 0)
      fail($sformatf("second fill of flow %h while one is outstanding", flow));
    if (write_pending.exists(line) && write_pending[line] > 0)
      fail($sformatf("fill of flow %h while its eviction waits for its B response", flow));
    reading[line] = 1;
    refilled[flow] = 1;
    ar_count[bank]++;
    read_open[axi_arid] = 1;
    read_flow[axi_arid] = flow;
    read_failed[axi_arid] = 0;
  endfunction

  function automatic void take_read_beat();
    logic [5:0] id = axi_rid & ~UNREAD_ID_BITS;
    logic [31:0] flow = read_flow[id];
    if (!read_open[id])
      return;
    if (axi_rresp != OKAY)
      read_failed[id] = 1;
    if (!axi_rlast)
      return;
    read_open[id] = 0;
    reading[flow_line(base, flow)] = 0;
    if (read_failed[id]) begin
      if (!failed_fills_of.exists(flow))
        failed_fills_of[flow] = 0;
      failed_fills_of[flow]++;
      failure_cycle[flow] = 64'(cycle);
      fill_errors[id[5:4]]++;
    end
  endfunction

  // evictions
  function automatic void take_write();
    write_t entry;
    logic [31:0] flow;
    int bank;
    if (!address_flow(axi_awaddr, flow)) begin
      fail($sformatf("eviction to %h, which is no context address of base %h", axi_awaddr, base));
      return;
    end
    bank = int'(flow_bank(flow, seed));
    if (axi_awid[5:4] != 2'(bank) || axi_awid[3:0] >= FILL_ENTRIES)
      fail($sformatf("eviction of flow %h (bank %0d) with ID %h", flow, bank, axi_awid));
    if (!dirty.exists(flow) || !dirty[flow])
      fail($sformatf("eviction of flow %h, whose line is clean", flow));
    if (held.exists(flow))
      fail($sformatf("eviction of flow %h while it holds a locked context", flow));
    dirty.delete(flow);
    evictions++;
    last_evicted = flow;
    entry.id = axi_awid;
    entry.flow = flow;
    entry.line = flow_line(base, flow);
    entry.data = 0;
    write_order.push_back(entry);
    if (!write_pending.exists(entry.line))
      write_pending[entry.line] = 0;
    write_pending[entry.line]++;
  endfunction

  function automatic void match_write_beats();
    write_t entry;
    while (write_order.size() > 0 && write_beats.size() >= 2) begin
      entry = write_order.pop_front();
      entry.data = {write_beats[1], write_beats[0]};
      void'(write_beats.pop_front());
      void'(write_beats.pop_front());
      if (entry.data != model_of(entry.flow))
        fail($sformatf("eviction of flow %h wrote wrong data: %s", entry.flow,
                       first_difference(entry.data, model_of(entry.flow))));
      response_wait.push_back(entry);
    end
  endfunction

  function automatic void take_write_response();
    write_t entry;
    int bank;
    int found = -1;
    foreach (response_wait[index])
      if (found < 0 && response_wait[index].id == (axi_bid & ~UNREAD_ID_BITS))
        found = index;
    if (found < 0) begin
      fail($sformatf("B response for ID %h with no complete write", axi_bid));
      return;
    end
    entry = response_wait[found];
    response_wait.delete(found);
    write_pending[entry.line]--;
    bank = int'(flow_bank(entry.flow, seed));
    if (axi_bresp == OKAY) begin
      shadow[entry.line] = entry.data;
    end else begin
      evict_errors[bank]++;
      if (!evict_error_line[bank][31])
        evict_error_line[bank] = {1'b1, 1'b0, entry.flow[31:9], flow_set(entry.flow, seed)};
      // the line is lost and the next fill reads what memory still holds
      model.delete(entry.flow);
    end
  endfunction

  // X on the control outputs
  function automatic void check_known();
    if ($isunknown({ing_ready, dsp_valid, rel_ready, axi_arvalid, axi_rready, axi_awvalid, axi_wvalid, axi_bready}))
      fail("unknown value on a control output");
    if (dsp_valid && $isunknown({dsp_desc, dsp_ctx, dsp_handle, dsp_unlocked, dsp_error}))
      fail("unknown value on the dispatch port");
    if (axi_arvalid && $isunknown({axi_arid, axi_araddr}))
      fail("unknown value on the read address channel");
    if (axi_awvalid && $isunknown({axi_awid, axi_awaddr}))
      fail("unknown value on the write address channel");
    if (axi_wvalid && $isunknown(axi_wdata))
      fail("unknown value on the write data channel");
  endfunction

  always @(negedge rst_n)
    clear();

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      edges_after_reset = 0;
      started = 1;
    end else if (edges_after_reset < 8) begin
      edges_after_reset++;
    end

    // Outputs sampled up to the fourth edge after the pin rises still come from the reset, so they must be
    // gated. The fourth edge is the first that takes a transfer, and a credit pulse sampled there counts.
    if (started && (!rst_n || edges_after_reset <= 4)) begin
      if (ing_ready || rel_ready || dsp_valid || axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready)
        fail($sformatf("port active in reset: ing_ready %b rel_ready %b dsp_valid %b arvalid %b awvalid %b wvalid %b rready %b bready %b",
                       ing_ready, rel_ready, dsp_valid, axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready));
      if (rst_n && edges_after_reset == 4 && dsp_credit)
        credits_returned++;
    end else if (started) begin
      check_known();
      if (!axi_rready || !axi_bready)
        fail($sformatf("rready %b and bready %b outside reset (%0d edges after it ended)", axi_rready, axi_bready,
                       edges_after_reset - 4));
      if (rel_valid && rel_ready)
        take_release_beat();
      if (ing_valid && ing_ready)
        take_event();
      if (dsp_valid)
        take_dispatch();
      if (dsp_credit)
        credits_returned++;
      if (axi_arvalid && axi_arready)
        take_read();
      if (axi_rvalid && axi_rready)
        take_read_beat();
      if (axi_awvalid && axi_awready)
        take_write();
      if (axi_wvalid && axi_wready)
        write_beats.push_back(axi_wdata);
      match_write_beats();
      if (axi_bvalid && axi_bready)
        take_write_response();
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges_after_reset = 0;
      ring_started = 1;
    end else if (ring_edges_after_reset < 8) begin
      ring_edges_after_reset++;
    end
    if (ring_started && (!ring_rst_n || ring_edges_after_reset <= 4) && ring_out_valid)
      fail("ring_out_valid in ring reset");
    if (ring_started && !(!ring_rst_n || ring_edges_after_reset <= 4) && $isunknown(ring_out_valid))
      fail("unknown value on ring_out_valid");
  end

  initial
    clear();

endmodule
