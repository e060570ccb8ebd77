// Top-level testbench of acs. The test named by +test configures the block over the ring, drives
// the queue manager, cluster and memory models and checks the scoreboard and the ring registers at
// the end. Each run ends with BENCH PASS, or stops at the first BENCH FAIL.
module acs_tb;
  import acs_tb_pkg::*;

  // clocks and resets
  real period_ns = 1.176;
  localparam real RING_PERIOD_NS = 10.0;
  logic clk = 0;
  logic ring_clk = 0;
  logic sample_clk = 0;
  logic ring_sample_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  longint cycle = 0;
  longint watchdog_cycles = 200000;
  longint ring_rise_cycle = 0;

  // ports of dut
  logic         scan_en = 0;
  logic [1:0]   scan_in = 0;
  logic [1:0]   scan_out;
  logic         ing_valid;
  logic         ing_ready;
  logic [63:0]  ing_desc;
  logic         dsp_valid;
  logic [63:0]  dsp_desc;
  logic [511:0] dsp_ctx;
  logic [9:0]   dsp_handle;
  logic         dsp_unlocked;
  logic         dsp_error;
  logic         dsp_credit;
  logic         rel_valid;
  logic         rel_ready;
  logic [9:0]   rel_handle;
  logic         rel_half;
  logic [255:0] rel_data;
  logic [31:0]  rel_mask;
  logic         rel_last;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [5:0]   axi_arid;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [5:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [5:0]   axi_awid;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [5:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  acs dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_desc(ing_desc),
    .dsp_valid(dsp_valid),
    .dsp_desc(dsp_desc),
    .dsp_ctx(dsp_ctx),
    .dsp_handle(dsp_handle),
    .dsp_unlocked(dsp_unlocked),
    .dsp_error(dsp_error),
    .dsp_credit(dsp_credit),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_handle(rel_handle),
    .rel_half(rel_half),
    .rel_data(rel_data),
    .rel_mask(rel_mask),
    .rel_last(rel_last),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // neighbours
  acs_tb_queue_manager u_queue (
    .clk(sample_clk),
    .rst_n(rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_desc(ing_desc)
  );

  acs_tb_cluster u_cluster (
    .clk(sample_clk),
    .rst_n(rst_n),
    .dsp_valid(dsp_valid),
    .dsp_desc(dsp_desc),
    .dsp_handle(dsp_handle),
    .dsp_unlocked(dsp_unlocked),
    .dsp_credit(dsp_credit),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_handle(rel_handle),
    .rel_half(rel_half),
    .rel_data(rel_data),
    .rel_mask(rel_mask),
    .rel_last(rel_last)
  );

  acs_tb_memory u_memory (
    .clk(sample_clk),
    .rst_n(rst_n),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp)
  );

  acs_tb_ring_master u_ring (
    .ring_clk(ring_sample_clk),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  acs_tb_scoreboard u_scoreboard (
    .clk(sample_clk),
    .rst_n(rst_n),
    .ring_clk(ring_sample_clk),
    .ring_rst_n(ring_rst_n),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_desc(ing_desc),
    .dsp_valid(dsp_valid),
    .dsp_desc(dsp_desc),
    .dsp_ctx(dsp_ctx),
    .dsp_handle(dsp_handle),
    .dsp_unlocked(dsp_unlocked),
    .dsp_error(dsp_error),
    .dsp_credit(dsp_credit),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_handle(rel_handle),
    .rel_half(rel_half),
    .rel_data(rel_data),
    .rel_mask(rel_mask),
    .rel_last(rel_last),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data)
  );

  // run state
  string test = "workload";
  int run_seed = 1;
  logic [63:0] random_state;
  logic [8:0] current_seed;
  logic [39:0] current_base;
  logic [23:0] sequence_number = 0;
  int ordered_percent = 0;
  int failures = 0;

  // figure misses are reported at the end, so that the run still prints every figure
  string missed = "";

  // ring batch
  logic [7:0] batch_address [64];
  logic [31:0] batch_value [64];
  bit batch_error [64];
  int batch_size;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s: %s at cycle %0d", test, message, cycle);
    $error("%s", message);
  endfunction

  // clocks, each with a sampling copy that leads it
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0 - SAMPLE_LEAD);
      sample_clk = ~sample_clk;
      #(SAMPLE_LEAD);
      clk = ~clk;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(RING_PERIOD_NS / 2.0 - SAMPLE_LEAD);
      ring_sample_clk = ~ring_sample_clk;
      #(SAMPLE_LEAD);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == watchdog_cycles) begin
      $display("BENCH FAIL %s: watchdog after %0d cycles, %s", test, cycle, u_scoreboard.state_text());
      $fatal(1, "watchdog");
    end
  end

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_dispatched(input longint count, input int limit, input string what);
    int waited = 0;
    while (u_scoreboard.dispatched < count && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (u_scoreboard.dispatched < count)
      fail($sformatf("%s: %0d of %0d dispatches after %0d cycles, %s", what, u_scoreboard.dispatched, count, limit,
                     u_scoreboard.state_text()));
  endtask

  function automatic bit all_quiet();
    return u_queue.waiting() == 0 && !ing_valid && u_scoreboard.quiet() && u_cluster.outstanding() == 0
           && u_cluster.credits_owed() == 0;
  endfunction

  // every event dispatched and released, and the AXI port idle
  task automatic drain(input int limit, input string what);
    int waited = 0;
    while (!all_quiet() && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!all_quiet())
      fail($sformatf("%s did not drain within %0d cycles: %0d queued at ingress, %s;%s", what, limit, u_queue.waiting(),
                     u_scoreboard.state_text(), u_scoreboard.waiting_text()));
    wait_cycles(16);
  endtask

  // events
  function automatic logic [31:0] pick_flow(input int bank, input int set);
    return flow_at(2'(bank), 7'(set), 23'(random_next(random_state)), current_seed);
  endfunction

  function automatic void send_flagged(input logic [31:0] flow, input logic ordered);
    logic [6:0] payload = 7'(random_next(random_state));
    sequence_number++;
    u_queue.push({sequence_number, payload, ordered, flow});
  endfunction

  function automatic void send(input logic [31:0] flow);
    send_flagged(flow, random_percent(random_state, ordered_percent));
  endfunction

  // ring access
  function automatic void check_answer(input logic [7:0] command, input logic [7:0] address, input logic [7:0] sent,
                                       input bit write);
    if (!command[COMMAND_DONE])
      fail($sformatf("ring packet to address %h came back unanswered", sent));
    if (address != {4'h0, sent[3:0]} || command[COMMAND_WRITE] != write)
      fail($sformatf("ring answer %h %h to a %s of address %h", command, address, write ? "write" : "read", sent));
  endfunction

  task automatic ring_access(input logic [3:0] node, input logic [3:0] register, input bit write,
                             input logic [31:0] data, output logic [31:0] value, output bit error);
    logic [7:0] command;
    logic [7:0] address;
    bit timed_out;
    u_ring.post({7'b0, write}, {node, register}, data);
    u_ring.collect(command, address, value, 400, timed_out);
    if (timed_out)
      fail($sformatf("no ring answer from node %0d register %0d", node, register));
    else
      check_answer(command, address, {node, register}, write);
    error = command[COMMAND_ERROR];
  endtask

  task automatic ring_write(input logic [3:0] node, input logic [3:0] register, input logic [31:0] data,
                            input bit expect_error = 0);
    logic [31:0] value;
    bit error;
    ring_access(node, register, 1, data, value, error);
    if (error != expect_error)
      fail($sformatf("ring write of %h to node %0d register %0d answered with error bit %0d", data, node, register,
                     error));
  endtask

  task automatic ring_read(input logic [3:0] node, input logic [3:0] register, output logic [31:0] value);
    bit error;
    ring_access(node, register, 0, 0, value, error);
    if (error)
      fail($sformatf("ring read of node %0d register %0d answered with the error bit", node, register));
  endtask

  // A ring copy can be about 2 us old, so a read right after traffic or a write may still show the
  // value from before it. A value that later checks start from is read only after that long.
  localparam int COPY_AGE_RING_CYCLES = 220;

  task automatic settled_read(input logic [3:0] node, input logic [3:0] register, output logic [31:0] value);
    wait_ring_cycles(COPY_AGE_RING_CYCLES);
    ring_read(node, register, value);
  endtask

  // reads back to back, answered in order
  task automatic read_batch();
    logic [7:0] command;
    logic [7:0] address;
    bit timed_out;
    for (int index = 0; index < batch_size; index++)
      u_ring.post(8'h00, batch_address[index], 0);
    for (int index = 0; index < batch_size; index++) begin
      u_ring.collect(command, address, batch_value[index], 400, timed_out);
      if (timed_out) begin
        fail($sformatf("no ring answer to a read of address %h", batch_address[index]));
        return;
      end
      check_answer(command, address, batch_address[index], 0);
      batch_error[index] = command[COMMAND_ERROR];
    end
  endtask

  // Writes posted together, so the ring master sends each one write_gap idle cycles after the last.
  // Every one must be accepted and answered with its own data.
  task automatic write_stream(input logic [3:0] node, input logic [3:0] register, ref logic [31:0] data [$]);
    logic [7:0] command;
    logic [7:0] address;
    logic [31:0] value;
    bit timed_out;
    int close = u_ring.writes_at_gap;
    foreach (data[index])
      u_ring.post(8'h01, {node, register}, data[index]);
    foreach (data[index]) begin
      u_ring.collect(command, address, value, 400, timed_out);
      if (timed_out) begin
        fail($sformatf("no answer to write %0d of a stream to node %0d register %0d", index, node, register));
        return;
      end
      check_answer(command, address, {node, register}, 1);
      if (command[COMMAND_ERROR] || value != data[index])
        fail($sformatf("write %0d of a stream to node %0d register %0d answered with error bit %0d and data %h, sent %h",
                       index, node, register, command[COMMAND_ERROR], value, data[index]));
    end
    if (u_ring.writes_at_gap - close != data.size() - 1)
      fail($sformatf("%0d of the %0d writes behind the first of a stream to node %0d came %0d idle cycles after the last",
                     u_ring.writes_at_gap - close, data.size() - 1, node, u_ring.write_gap));
  endtask

  // status read until it shows the value under the mask, since the ring copy may lag the core
  task automatic poll(input logic [3:0] node, input logic [3:0] register, input logic [31:0] mask,
                      input logic [31:0] expected, input int ring_cycles, input string what);
    logic [31:0] value;
    longint deadline = u_ring.ring_cycle + ring_cycles;
    do begin
      ring_read(node, register, value);
    end while ((value & mask) != expected && u_ring.ring_cycle < deadline);
    if ((value & mask) != expected)
      fail($sformatf("%s: node %0d register %0d reads %h, expected %h under mask %h", what, node, register, value,
                     expected, mask));
  endtask

  // configuration
  task automatic add_credits(input int count);
    u_scoreboard.credits_given += count;
    ring_write(NODE_ORDER, CREDIT_ADD, 32'(count));
  endtask

  task automatic configure(input logic [8:0] seed, input logic [39:0] base, input int credits);
    poll(NODE_TOP, TOP_STATUS, 32'h3, 32'h2, 1000, "initialisation after reset");
    current_seed = seed;
    current_base = base;
    u_scoreboard.seed = seed;
    u_scoreboard.base = base;
    ring_write(NODE_TOP, HASH_SEED, {23'(random_next(random_state)), seed});
    ring_write(NODE_TOP, CONTEXT_BASE_LOW, {base[31:6], 6'(random_next(random_state))});
    ring_write(NODE_TOP, CONTEXT_BASE_HIGH, {24'h0, base[39:32]});
    add_credits(credits);
    u_scoreboard.enable_sent = 1;
    ring_write(NODE_TOP, CONTROL, 32'h1);
    poll(NODE_TOP, TOP_STATUS, 32'h3, 32'h3, 300, "enable");
  endtask

  function automatic logic [39:0] random_base();
    return {8'(random_next(random_state)), random_next(random_state)};
  endfunction

  // registers over the ring against the scoreboard, read again while the ring copies lag
  function automatic string register_problems();
    string problems = "";
    longint hits_total = 0;
    logic [31:0] value;
    logic [31:0] appends;
    logic [31:0] replays;
    for (int index = 0; index < batch_size; index++)
      if (batch_error[index])
        problems = {problems, $sformatf(" read of %h answered with error;", batch_address[index])};

    // top
    if (batch_value[0][0] != 1)
      problems = {problems, $sformatf(" CONTROL %h;", batch_value[0])};
    if (batch_value[1][8:0] != current_seed)
      problems = {problems, $sformatf(" HASH_SEED %h, expected %h;", batch_value[1], current_seed)};
    if (batch_value[2][31:6] != current_base[31:6])
      problems = {problems, $sformatf(" CONTEXT_BASE_LOW %h, expected %h;", batch_value[2], current_base[31:0])};
    if (batch_value[3][7:0] != current_base[39:32])
      problems = {problems, $sformatf(" CONTEXT_BASE_HIGH %h, expected %h;", batch_value[3], current_base[39:32])};
    if (batch_value[4][1:0] != 2'b11)
      problems = {problems, $sformatf(" STATUS %h;", batch_value[4])};
    if (batch_value[5] != 32'(u_scoreboard.accepted))
      problems = {problems, $sformatf(" EVENTS_IN %0d, expected %0d;", batch_value[5], u_scoreboard.accepted)};
    if (batch_value[6] != 32'(u_scoreboard.dispatched))
      problems = {problems, $sformatf(" EVENTS_OUT %0d, expected %0d;", batch_value[6], u_scoreboard.dispatched)};
    if (batch_value[7] != 32'(u_scoreboard.releases))
      problems = {problems, $sformatf(" RELEASES %0d, expected %0d;", batch_value[7], u_scoreboard.releases)};

    // banks
    for (int bank = 0; bank < 4; bank++) begin
      int first = 8 + 7 * bank;
      value = batch_value[first];
      if (value[3:0] != 0 || value[8:4] != 0 || !value[9])
        problems = {problems, $sformatf(" bank %0d STATUS %h;", bank, value)};
      if (batch_value[first + 1] + batch_value[first + 2] > 32'(u_scoreboard.bank_events[bank]))
        problems = {problems, $sformatf(" bank %0d HITS %0d and MISSES %0d exceed its %0d events;", bank,
                                        batch_value[first + 1], batch_value[first + 2],
                                        u_scoreboard.bank_events[bank])};
      if (batch_value[first + 2] != 32'(u_scoreboard.ar_count[bank]))
        problems = {problems, $sformatf(" bank %0d MISSES %0d, expected %0d fills;", bank, batch_value[first + 2],
                                        u_scoreboard.ar_count[bank])};
      if (batch_value[first + 3] != 32'(u_scoreboard.fill_errors[bank]))
        problems = {problems, $sformatf(" bank %0d FILL_ERRORS %0d, expected %0d;", bank, batch_value[first + 3],
                                        u_scoreboard.fill_errors[bank])};
      if (batch_value[first + 4] != 32'(u_scoreboard.evict_errors[bank]))
        problems = {problems, $sformatf(" bank %0d EVICT_ERRORS %0d, expected %0d;", bank, batch_value[first + 4],
                                        u_scoreboard.evict_errors[bank])};
      value = batch_value[first + 5];
      if ({value[31], value[29:0]} != {u_scoreboard.evict_error_line[bank][31], u_scoreboard.evict_error_line[bank][29:0]})
        problems = {problems, $sformatf(" bank %0d EVICT_ERROR_LINE %h, expected %h;", bank, value,
                                        u_scoreboard.evict_error_line[bank])};
      if (batch_value[first + 6] != 32'(u_scoreboard.release_errors[bank]))
        problems = {problems, $sformatf(" bank %0d RELEASE_ERRORS %0d, expected %0d;", bank, batch_value[first + 6],
                                        u_scoreboard.release_errors[bank])};
      hits_total += longint'(batch_value[first + 1]);
    end

    // order partition
    if (batch_value[36] != 32'(u_scoreboard.credits_given + u_scoreboard.credits_returned - u_scoreboard.dispatched))
      problems = {problems, $sformatf(" CREDIT_ADD reads %0d credits, expected %0d;", batch_value[36],
                                      u_scoreboard.credits_given + u_scoreboard.credits_returned
                                      - u_scoreboard.dispatched)};
    if (batch_value[37] != LIST_ENTRIES)
      problems = {problems, $sformatf(" FREE_ENTRIES %0d;", batch_value[37])};
    appends = batch_value[38];
    replays = batch_value[39];
    if (appends != replays)
      problems = {problems, $sformatf(" APPENDS %0d but REPLAYS %0d;", appends, replays)};
    if (32'(hits_total) + appends != 32'(u_scoreboard.accepted))
      problems = {problems, $sformatf(" HITS %0d and APPENDS %0d do not add up to the %0d events taken;", hits_total,
                                      appends, u_scoreboard.accepted)};
    return problems;
  endfunction

  // A batch takes longer than the ring copies may lag, so a second batch is always fresh.
  task automatic check_registers(input string what);
    string problems;
    longint deadline = u_ring.ring_cycle + 1000;
    batch_size = 0;
    for (int register = 0; register < 8; register++)
      batch_address[batch_size++] = {NODE_TOP, 4'(register)};
    for (int bank = 0; bank < 4; bank++)
      for (int register = 0; register < 7; register++)
        batch_address[batch_size++] = {bank_node(bank), 4'(register)};
    for (int register = 0; register < 4; register++)
      batch_address[batch_size++] = {NODE_ORDER, 4'(register)};
    forever begin
      read_batch();
      problems = register_problems();
      if (problems == "" || u_ring.ring_cycle > deadline)
        break;
    end
    if (problems != "")
      fail($sformatf("registers %s:%s", what, problems));
    else
      $display("registers %s: %0d events in, %0d out, %0d releases, %0d appends, fills %0d %0d %0d %0d", what,
               batch_value[5], batch_value[6], batch_value[7], batch_value[38], batch_value[10], batch_value[17],
               batch_value[24], batch_value[31]);
  endtask

  // Counters read over the ring while they count. Bytes of one mirrored value and of the next must never mix,
  // so every answer lies between the last one of its register and the scoreboard's count when it arrives.
  bit watching = 0;
  bit watcher_busy = 0;
  int watched_reads = 0;
  logic [7:0] watched [$];
  longint non_hits [4] = '{default: 0};

  function automatic longint counter_bound(input logic [7:0] address);
    for (int bank = 0; bank < 4; bank++)
      if (address == {bank_node(bank), HITS})
        return u_scoreboard.bank_events[bank] - non_hits[bank];
    if (address == {NODE_TOP, EVENTS_OUT})
      return u_scoreboard.dispatched;
    return u_scoreboard.accepted;
  endfunction

  task automatic watch_counters();
    logic [31:0] last [logic [7:0]];
    logic [7:0] command;
    logic [7:0] address;
    logic [31:0] value;
    bit timed_out;
    watcher_busy = 1;
    foreach (watched[index])
      last[watched[index]] = 0;
    while (watching) begin
      foreach (watched[index])
        u_ring.post(8'h00, watched[index], 0);
      foreach (watched[index]) begin
        u_ring.collect(command, address, value, 400, timed_out);
        if (timed_out) begin
          fail($sformatf("no ring answer to a read of address %h", watched[index]));
          watching = 0;
          break;
        end
        check_answer(command, address, watched[index], 0);
        watched_reads++;
        if (value < last[watched[index]] || longint'(value) > counter_bound(watched[index]))
          fail($sformatf("read of address %h while counting gave %0d, after %0d and with %0d counted", watched[index],
                         value, last[watched[index]], counter_bound(watched[index])));
        last[watched[index]] = value;
      end
    end
    watcher_busy = 0;
  endtask

  task automatic start_watching();
    watching = 1;
    fork
      watch_counters();
    join_none
  endtask

  task automatic stop_watching();
    watching = 0;
    while (watcher_busy)
      @(posedge clk);
  endtask

  // resets at the minimum length of four cycles, the pin falling between edges
  task automatic core_reset(input bit credit_at_fourth);
    u_queue.probe = 1;
    u_cluster.probe = 1;
    u_cluster.credit_at_third = !credit_at_fourth;
    u_cluster.credit_at_fourth = credit_at_fourth;
    u_memory.probe = 1;
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * real'(random_range(random_state, 0, 100)) / 100.0));
    rst_n = 0;
    #(4.0 * period_ns);
    rst_n = 1;
    wait_cycles(6);
    u_queue.probe = 0;
    u_cluster.probe = 0;
    u_memory.probe = 0;
  endtask

  task automatic ring_reset();
    u_ring.probe = 1;
    @(posedge ring_clk);
    #(RING_PERIOD_NS * (0.1 + 0.8 * real'(random_range(random_state, 0, 100)) / 100.0));
    ring_rst_n = 0;
    #(4.0 * RING_PERIOD_NS);
    ring_rst_n = 1;
    ring_rise_cycle = u_ring.ring_cycle;
  endtask

  // Both pins fall together, or rst_n the given time after ring_rst_n. ring_rst_n rises after its minimum
  // and rst_n after the given length.
  task automatic both_reset(input real core_delay_ns, input real core_length_ns, input bit credit_at_fourth);
    u_queue.probe = 1;
    u_cluster.probe = 1;
    u_cluster.credit_at_third = !credit_at_fourth;
    u_cluster.credit_at_fourth = credit_at_fourth;
    u_memory.probe = 1;
    u_ring.probe = 1;
    @(posedge ring_clk);
    #(RING_PERIOD_NS * (0.1 + 0.8 * real'(random_range(random_state, 0, 100)) / 100.0));
    fork
      begin
        ring_rst_n = 0;
        #(4.0 * RING_PERIOD_NS);
        ring_rst_n = 1;
        ring_rise_cycle = u_ring.ring_cycle;
      end
      begin
        #(core_delay_ns);
        rst_n = 0;
        #(core_length_ns);
        rst_n = 1;
      end
    join
    wait_cycles(6);
    u_queue.probe = 0;
    u_cluster.probe = 0;
    u_memory.probe = 0;
  endtask

  // Ring read whose first byte is sampled at the fourth edge after ring_rst_n rises, right behind a junk
  // byte at the third, or the ring master's idle_after_reset edges later. Either byte taken wrongly shifts
  // the packet, and the answer comes back wrong or never.
  task automatic first_ring_access(input logic [3:0] node, input logic [3:0] register, output logic [31:0] value);
    logic [7:0] command;
    logic [7:0] address;
    bit timed_out;
    longint first_edge = 4 + u_ring.idle_after_reset;
    u_ring.post(8'h00, {node, register}, 0);
    u_ring.collect(command, address, value, 400, timed_out);
    if (u_ring.first_byte_cycle + 1 - ring_rise_cycle != first_edge)
      fail($sformatf("the bench's first byte was sampled at ring edge %0d after the reset pin rose, not %0d",
                     u_ring.first_byte_cycle + 1 - ring_rise_cycle, first_edge));
    if (timed_out)
      fail($sformatf("no answer to a ring read whose first byte came at edge %0d after ring_rst_n rose (R9)",
                     first_edge));
    else
      check_answer(command, address, {node, register}, 0);
  endtask

  // Credits start at zero after rst_n, so once the ring copy has caught up CREDIT_ADD holds exactly the
  // probe's pulse at the fourth edge, or nothing when the last pulse came at the third.
  task automatic check_reset_credits(input bit credit_at_fourth, input string what);
    logic [31:0] value;
    wait_ring_cycles(250);
    ring_read(NODE_ORDER, CREDIT_ADD, value);
    if (value != 32'(credit_at_fourth))
      fail($sformatf("%s: CREDIT_ADD reads %0d with the last credit pulse at the %s edge after rst_n rose, expected %0d",
                     what, value, credit_at_fourth ? "fourth" : "third", credit_at_fourth));
  endtask

  // sustained workload over 128 flows in distinct sets, four banks in turn
  task automatic test_workload(input bit two_beat);
    logic [31:0] flows [128];
    int window = 1200;
    int lead = 2000;
    int tail = 800;
    longint start_count;
    longint window_count;
    longint taken_start;
    longint window_taken;
    longint previous;
    realtime window_start;
    realtime window_end;
    int stretch;
    int bubbles;
    int rate;
    int latency;
    int worst = 0;
    configure(9'(random_next(random_state)), random_base(), 64);
    u_memory.latency_min = 10;
    u_memory.latency_max = 40;
    u_cluster.delay_min = 1;
    u_cluster.delay_max = 2;
    u_cluster.two_beat_percent = two_beat ? 100 : 0;
    for (int index = 0; index < 128; index++)
      flows[index] = pick_flow(index % 4, 4 * (index / 4) + 1);

    // warm-up
    for (int round = 0; round < 2; round++)
      for (int index = 0; index < 128; index++)
        send(flows[index]);
    drain(8000, "warm-up");

    // Steady stream. Whenever a bank's context comes a cycle late while no other context waits for
    // dispatch, one slot is lost and the backlog grows by one, and later delays are then absorbed.
    // That happens about four times before the stream settles, the last of them as late as 1,823
    // cycles in over the first thirty seeds, so the one-beat lead-in is 2,000 dispatches.
    start_count = u_scoreboard.dispatched;
    for (int index = 0; index < lead + window + tail; index++)
      send(flows[index % 128]);
    watched = '{{NODE_TOP, EVENTS_IN}, {NODE_TOP, EVENTS_OUT}, {bank_node(0), HITS}, {bank_node(1), HITS},
                {bank_node(2), HITS}, {bank_node(3), HITS}};
    start_watching();
    wait_dispatched(start_count + lead, 4 * lead, "lead-in of the workload");

    // Every release takes two cycles at the release port, so the window holds exactly half as many
    // dispatches as cycles. One more or one fewer is a miss.
    if (two_beat) begin
      start_count = u_scoreboard.dispatched;
      window_start = $realtime;
      wait_cycles(window);
      window_count = u_scoreboard.dispatched - start_count;
      if (u_queue.waiting() == 0)
        fail("the queue manager ran dry inside the measuring window");
      rate = int'(window_count * 1000 / window);
      $display("two-beat window: %0d dispatches in %0d cycles", window_count, window);
      $display("FIGURE two_beat_dispatch_per_kcycle %0d", rate);
      if (window_count != window / 2)
        missed = {missed, $sformatf(" two-beat releases gave %0d dispatches in the %0d cycles after the lead-in, not %0d;",
                                    window_count, window, window / 2)};
    end else begin

      // window, then the rest of the stretch while the queue manager still offers events
      start_count = u_scoreboard.dispatched;
      taken_start = u_scoreboard.accepted;
      window_start = $realtime;
      window_count = 0;
      window_taken = 0;
      stretch = 0;
      bubbles = 0;
      while (u_queue.waiting() > 0 && stretch < 2 * (window + tail)) begin
        previous = u_scoreboard.dispatched;
        @(posedge clk);
        stretch++;
        if (u_scoreboard.dispatched == previous) begin
          bubbles++;
          if (bubbles <= 4)
            $display("dispatch bubble at %0.1f ns, %0d cycles after the lead-in", $realtime, stretch);
        end
        if (stretch == window) begin
          window_count = u_scoreboard.dispatched - start_count;
          window_taken = u_scoreboard.accepted - taken_start;
          window_end = $realtime;
        end
      end
      if (stretch < window)
        fail("the queue manager ran dry inside the measuring window");
      rate = int'(window_count * 1000 / window);
      $display("FIGURE dispatch_per_kcycle %0d", rate);
      $display("FIGURE workload_bubbles %0d", bubbles);
      $display("FIGURE steady_start_ns %0.1f", window_start);
      $display("FIGURE steady_end_ns %0.1f", window_end);
      if (rate < 1000)
        missed = {missed, $sformatf(" one-beat releases gave %0d dispatches per kcycle, not one per cycle;", rate)};
      if (bubbles != 0)
        missed = {missed, $sformatf(" %0d cycles without a dispatch in the %0d cycles after the lead-in;", bubbles,
                                    stretch)};
      if (window_taken != window)
        missed = {missed, $sformatf(" ingress took %0d events in the %0d cycles of the window;", window_taken, window)};
    end
    stop_watching();
    $display("%0d counter reads while counting", watched_reads);
    drain(8000, "workload");

    // uncontended hits, twice on each bank
    for (int index = 0; index < 8; index++) begin
      measure_hit(flows[index], latency);
      if (latency > worst)
        worst = latency;
    end
    if (!two_beat)
      $display("FIGURE hit_latency_cycles %0d", worst);

    // one event per cycle into bank 0 alone, so that its HITS changes at every copy to the ring side
    if (!two_beat) begin
      watched = '{{bank_node(0), HITS}, {bank_node(0), HITS}, {bank_node(0), HITS}, {NODE_TOP, EVENTS_IN}};
      start_watching();
      for (int index = 0; index < 1200; index++)
        send(flows[4 * (index % 32)]);
      drain(12000, "a stream into one bank");
      stop_watching();
      $display("%0d counter reads while counting", watched_reads);
    end
    check_registers("after the workload");
  endtask

  task automatic measure_hit(input logic [31:0] flow, output int latency);
    longint previous;
    drain(4000, "before an uncontended hit");
    previous = u_scoreboard.dispatched;
    send(flow);
    wait_dispatched(previous + 1, 100, "uncontended hit");
    latency = int'(u_scoreboard.last_latency);
    $display("uncontended hit of flow %h on bank %0d: %0d cycles", flow, u_scoreboard.last_bank, latency);
    if (latency != 9)
      fail($sformatf("uncontended hit on bank %0d took %0d cycles from ingress to dispatch, not nine", u_scoreboard.last_bank,
                     latency));
    drain(4000, "after an uncontended hit");
  endtask

  // hits of cached flows, one per flow, until no dispatch credit is left
  task automatic spend_credits(ref logic [31:0] pool [$]);
    longint target = u_scoreboard.credits_given + u_scoreboard.credits_returned;
    int index = 0;
    while (u_scoreboard.dispatched + longint'(u_scoreboard.pending_events() + u_queue.waiting()) < target
           && index < pool.size())
      send(pool[index++]);
    wait_dispatched(target, 400, "hits spending the last credits");
  endtask

  function automatic longint credits_left();
    return u_scoreboard.credits_given + u_scoreboard.credits_returned - u_scoreboard.dispatched;
  endfunction

  // lone miss, hit latency per bank and the directed cases of the protocol models
  task automatic test_directed();
    logic [31:0] lone;
    logic [31:0] a, b, c, d;
    logic [31:0] flows [$];
    logic [31:0] held [$];
    longint previous;
    int latency;
    configure(9'(random_next(random_state)), random_base(), 32);
    u_memory.latency_min = 20;
    u_memory.latency_max = 40;

    // R4: one miss and nothing after it
    lone = pick_flow(0, 5);
    send(lone);
    drain(3000, "a lone miss (R4)");
    if (u_scoreboard.dispatched != 1 || u_scoreboard.ar_count[0] != 1)
      fail($sformatf("a lone miss gave %0d dispatches and %0d fills", u_scoreboard.dispatched,
                     u_scoreboard.ar_count[0]));

    // R2: uncontended hit on each bank
    for (int bank = 0; bank < 4; bank++) begin
      logic [31:0] flow = bank == 0 ? lone : pick_flow(bank, 9 + bank);
      if (bank != 0) begin
        send(flow);
        drain(3000, "a miss");
      end
      measure_hit(flow, latency);
      if (u_scoreboard.last_bank != bank)
        fail($sformatf("flow %h left bank %0d", flow, u_scoreboard.last_bank));
    end

    // back-to-back events of one flow: the second sees the first's lock
    u_cluster.delay_min = 60;
    u_cluster.delay_max = 60;
    send(lone);
    send(lone);
    drain(3000, "back-to-back events of one flow");
    u_cluster.delay_min = 1;
    u_cluster.delay_max = 4;

    // hit one to eight cycles after a merge of the same line
    u_cluster.hold = 1;
    previous = u_scoreboard.dispatched;
    send(lone);
    wait_dispatched(previous + 1, 100, "hit before the merge sweep");
    for (int distance = 0; distance < 12; distance++) begin
      previous = u_scoreboard.dispatched;
      if (distance < 6) begin
        send(lone);
        wait_cycles(6 - distance);
        u_cluster.force_release(lone);
      end else begin
        u_cluster.force_release(lone);
        wait_cycles(distance - 6);
        send(lone);
      end
      wait_dispatched(previous + 1, 200, "hit close to a merge");
    end
    u_cluster.hold = 0;
    drain(2000, "the merge sweep");

    // a new event of a flow zero to nine cycles around the release that pops its list, in every bank
    for (int bank = 0; bank < 4; bank++) begin
      d = pick_flow(bank, 20);
      send(d);
      drain(2000, "a miss before the pop sweep");
      for (int waiters = 1; waiters <= 2; waiters++)
        for (int distance = 0; distance < 10; distance++) begin
          u_cluster.hold = 1;
          previous = u_scoreboard.dispatched;
          send(d);
          wait_dispatched(previous + 1, 100, "a hit before the pop sweep");
          repeat (waiters)
            send(d);
          wait_cycles(20);
          if (distance < 5) begin
            send(d);
            wait_cycles(5 - distance);
            u_cluster.force_release(d);
          end else begin
            u_cluster.force_release(d);
            wait_cycles(distance - 5);
            send(d);
          end
          wait_dispatched(previous + 2, 200, "a replay beside a new event of its flow");
          u_cluster.hold = 0;
          drain(2000, "a new event beside the pop of its list");
        end
    end

    // stale replay requests must leave no place reserved
    a = pick_flow(1, 30);
    b = pick_flow(1, 31);
    send(b);
    drain(2000, "a miss");
    send(a);
    send(a);
    drain(2000, "a miss with a follower");
    send(b);
    send(b);
    drain(2000, "two hits after replays");

    // list operations from every bank at once behind a miss with nine followers
    for (int bank = 1; bank < 4; bank++)
      for (int index = 0; index < 3; index++)
        held.push_back(pick_flow(bank, 40 + index));
    foreach (held[index])
      send(held[index]);
    drain(3000, "misses of the releasing flows");
    u_cluster.hold = 1;
    previous = u_scoreboard.dispatched;
    foreach (held[index]) begin
      send(held[index]);
      send(held[index]);
    end
    wait_dispatched(previous + longint'(held.size()), 300, "hits of the releasing flows");
    a = pick_flow(0, 40);
    for (int index = 0; index < 10; index++)
      send(a);
    wait_cycles(3);
    foreach (held[index])
      u_cluster.force_release(held[index]);
    u_cluster.hold = 0;
    drain(4000, "a miss with nine followers beside releases in every bank");

    // read of a line whose eviction has no B response yet
    a = pick_flow(2, 50);
    b = pick_flow(2, 50);
    c = pick_flow(2, 50);
    send(a);
    drain(2000, "fill of the first way");
    send(b);
    drain(2000, "fill of the second way");
    u_memory.held_line = flow_line(current_base, a);
    u_memory.hold_line = 1;
    send(c);
    wait_cycles(150);
    send(a);
    wait_cycles(300);
    if (u_scoreboard.last_evicted != a)
      fail($sformatf("a miss on a set of two dirty lines evicted flow %h, not flow %h of way 0",
                     u_scoreboard.last_evicted, a));
    u_memory.hold_line = 0;
    drain(3000, "a read after an eviction that waited for its B response");

    // held for a full set, and tried again once the line is released with an empty mask
    a = pick_flow(3, 60);
    b = pick_flow(3, 60);
    c = pick_flow(3, 60);
    send(c);
    drain(2000, "a miss");
    u_cluster.hold = 1;
    previous = u_scoreboard.dispatched;
    send(c);
    wait_dispatched(previous + 1, 100, "a hit");
    send(a);
    wait_cycles(2);
    send(b);
    wait_dispatched(previous + 2, 300, "a miss beside a locked way");
    u_cluster.zero_mask_percent = 100;
    u_cluster.force_release(a);
    wait_dispatched(previous + 3, 400, "an event held for a full set (protocol case)");
    u_cluster.zero_mask_percent = 0;
    u_cluster.hold = 0;
    drain(3000, "a full set");

    // A miss on a full set whose way 0 is free and whose way 1 is locked
    // claims way 0 at once, in every bank: the holder of way 1 is released
    // only after it.
    for (int bank = 0; bank < 4; bank++) begin
      a = pick_flow(bank, 70);
      b = pick_flow(bank, 70);
      c = pick_flow(bank, 70);
      send(a);
      drain(2000, "a miss into way 0, released");
      u_cluster.hold = 1;
      previous = u_scoreboard.dispatched;
      send(b);
      wait_dispatched(previous + 1, 300, "a miss into way 1, held");
      send(c);
      wait_dispatched(previous + 2, 400, "a miss on a full set with way 0 free and way 1 locked");
      if (u_scoreboard.last_handle[b][7] != 1 || u_scoreboard.last_handle[c][7] != 0)
        fail($sformatf("bank %0d: flows filled way %0d, then way %0d beside the locked way, not ways 1 and 0",
                       bank, u_scoreboard.last_handle[b][7], u_scoreboard.last_handle[c][7]));
      u_cluster.hold = 0;
      drain(3000, "a miss beside a locked way 1");
    end

    // release of a line that is not locked
    u_scoreboard.bogus_expected++;
    u_cluster.bogus_release(u_scoreboard.last_handle[lone]);
    wait_cycles(60);
    if (u_scoreboard.bogus_expected != 0)
      fail("the release of an unlocked line was not taken");
    measure_hit(lone, latency);
    check_registers("after the directed tests");
  endtask

  // fill entries and list slots of one bank exhausted
  task automatic test_exhaust();
    logic [31:0] flows [17];
    longint previous;
    configure(9'(random_next(random_state)), random_base(), 32);

    // R1: FILL_ENTRIES + 1 misses in distinct sets of bank 1, then 17 in all
    u_memory.latency_min = 150;
    u_memory.latency_max = 200;
    for (int index = 0; index < 17; index++)
      flows[index] = pick_flow(1, 20 + index);
    for (int index = 0; index < FILL_ENTRIES + 1; index++)
      send(flows[index]);
    drain(5000, "FILL_ENTRIES + 1 misses in one bank (R1)");
    for (int index = FILL_ENTRIES + 1; index < 17; index++)
      send(flows[index]);
    drain(5000, "17 misses in one bank (R1)");

    // R1: 17 busy lines with waiters in bank 1
    u_memory.latency_min = 20;
    u_memory.latency_max = 40;
    u_cluster.hold = 1;
    previous = u_scoreboard.dispatched;
    for (int index = 0; index < 17; index++)
      send(flows[index]);
    wait_dispatched(previous + 17, 500, "17 hits in one bank");
    for (int index = 0; index < 17; index++)
      send(flows[index]);
    for (int index = 0; index < 4; index++)
      send(flows[index]);
    wait_cycles(200);
    if (u_scoreboard.dispatched != previous + 17)
      fail("an event left while its flow was locked");
    poll(bank_node(1), BANK_STATUS, 32'h1F0, 32'(SLOTS) << 4, 250, "bank 1 with 17 busy lines");
    u_cluster.hold = 0;
    drain(5000, "17 busy lines with waiters in one bank (R1)");

    // fill entries of every bank at once
    u_memory.latency_min = 100;
    u_memory.latency_max = 160;
    for (int index = 0; index < 48; index++)
      send(pick_flow(index % 4, 60 + index / 4));
    drain(6000, "twelve misses in each bank");
    check_registers("after exhausting fill entries and slots");
  endtask

  // R5: credits at zero with releases that pass locks on
  task automatic test_credits();
    logic [31:0] a, b, c, d, e, f, g;
    logic [31:0] pool [$];
    logic [31:0] held [$];
    longint releases;
    longint previous;
    int waited;
    configure(9'(random_next(random_state)), random_base(), 8);
    u_cluster.delay_min = 1;
    u_cluster.delay_max = 4;
    a = pick_flow(0, 40);
    b = pick_flow(0, 41);
    c = pick_flow(0, 42);
    d = pick_flow(0, 43);
    e = pick_flow(0, 44);
    for (int index = 0; index < 40; index++)
      pool.push_back(pick_flow(1, 40 + index));
    foreach (pool[index])
      send(pool[index]);
    send(a);
    send(b);
    send(c);
    send(d);
    send(e);
    drain(4000, "warm-up");

    // spend every credit on held events, then defer behind two of them and fill the context queue
    u_cluster.hold = 1;
    u_cluster.hold_credits = 1;
    send(a);
    send(d);
    spend_credits(pool);
    send(a);
    send(d);
    send(b);
    send(c);
    send(e);
    wait_cycles(100);
    releases = u_scoreboard.releases;
    u_cluster.hold = 0;
    waited = 0;
    while (u_cluster.outstanding() > 0 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    if (u_cluster.outstanding() > 0)
      fail($sformatf("with no credit left only %0d releases were taken and %0d wait (R5)",
                     u_scoreboard.releases - releases, u_cluster.outstanding()));
    wait_cycles(50);
    u_cluster.hold_credits = 0;
    drain(4000, "credits returning after a stall at zero (R5)");

    // ordered read deferred behind an event that waits on the ready list
    f = pick_flow(2, 70);
    g = pick_flow(2, 71);
    send(f);
    send(g);
    drain(2000, "warm-up");
    a = pick_flow(2, 72);
    u_cluster.hold = 1;
    u_cluster.hold_credits = 1;
    spend_credits(pool);
    send(f);
    send(g);
    send(a);
    wait_cycles(120);
    send_flagged(a, 1);
    wait_cycles(40);
    previous = u_scoreboard.dispatched;
    add_credits(8);
    wait_dispatched(previous + 3, 400, "a miss after credits return");
    u_cluster.hold = 0;
    u_cluster.hold_credits = 0;
    drain(3000, "an ordered read behind a replay");

    // failed fill, then a new miss that claims the same way while the failed event waits
    b = pick_flow(2, 73);
    c = pick_flow(2, 73);
    send(c);
    drain(2000, "fill of one way");
    u_cluster.hold = 1;
    u_cluster.hold_credits = 1;
    send(c);
    spend_credits(pool);
    send(f);
    send(g);
    u_memory.inject_read_error(flow_line(current_base, b), DECERR, 2'b11, 1);
    send(b);
    wait_cycles(150);
    send(b);
    wait_cycles(150);
    add_credits(8);
    u_cluster.hold = 0;
    u_cluster.hold_credits = 0;
    drain(3000, "a failed fill and a new miss on its way");
    if (u_scoreboard.error_dispatches_of[b] != 1)
      fail($sformatf("the failed fill gave %0d error dispatches, expected one", u_scoreboard.error_dispatches_of[b]));
    // two contexts waiting in every bank when one credit batch arrives: grants rotate over the banks
    held.delete();
    for (int index = 0; index < 12; index++)
      held.push_back(pick_flow(index % 4, 90 + index / 4));
    foreach (held[index])
      send(held[index]);
    drain(3000, "misses of the rotation flows");
    u_cluster.hold = 1;
    u_cluster.hold_credits = 1;
    spend_credits(pool);
    previous = u_scoreboard.dispatched;
    for (int index = 0; index < 8; index++)
      send(held[index]);
    wait_cycles(100);
    u_scoreboard.dispatch_banks.delete();
    u_scoreboard.dispatch_cycles.delete();
    u_scoreboard.log_dispatches = 1;
    add_credits(8);
    wait_dispatched(previous + 8, 400, "eight contexts waiting in four banks");
    u_scoreboard.log_dispatches = 0;
    $display("banks of eight waiting contexts in dispatch order: %p", u_scoreboard.dispatch_banks);
    for (int index = 1; index < u_scoreboard.dispatch_banks.size(); index++) begin
      if (u_scoreboard.dispatch_banks[index] != (u_scoreboard.dispatch_banks[index - 1] + 1) % 4)
        fail($sformatf("dispatch %0d of eight waiting contexts left bank %0d after bank %0d, not in round-robin order",
                       index, u_scoreboard.dispatch_banks[index], u_scoreboard.dispatch_banks[index - 1]));
      if (u_scoreboard.dispatch_cycles[index] != u_scoreboard.dispatch_cycles[index - 1] + 1)
        fail($sformatf("dispatch %0d of eight waiting contexts came %0d cycles after the one before", index,
                       u_scoreboard.dispatch_cycles[index] - u_scoreboard.dispatch_cycles[index - 1]));
    end
    u_cluster.hold = 0;
    u_cluster.hold_credits = 0;
    drain(3000, "contexts granted in turn");

    // bank 1 granted twice as the only requester, then bank 2 must come before bank 1's third context
    u_cluster.hold = 1;
    u_cluster.hold_credits = 1;
    spend_credits(pool);
    previous = u_scoreboard.dispatched;
    send(held[1]);
    send(held[5]);
    send(held[9]);
    wait_cycles(100);
    add_credits(1);
    wait_dispatched(previous + 1, 300, "the first of three contexts in bank 1");
    wait_cycles(100);
    add_credits(1);
    wait_dispatched(previous + 2, 300, "the second of three contexts in bank 1");
    send(held[2]);
    wait_cycles(100);
    add_credits(1);
    wait_dispatched(previous + 3, 300, "contexts waiting in banks 1 and 2");
    if (u_scoreboard.last_bank != 2)
      fail($sformatf("bank %0d was granted after bank 1, with contexts waiting in banks 1 and 2", u_scoreboard.last_bank));
    add_credits(1);
    wait_dispatched(previous + 4, 300, "the last context in bank 1");
    u_cluster.hold = 0;
    u_cluster.hold_credits = 0;
    drain(3000, "grants after a lone requester");
    replay_rotation();
    check_registers("after the credit tests");
  endtask

  // Replays leave round-robin over the banks that hold a grant and a ready entry, starting after the
  // bank served last. Bank 3 and then bank 0 replay alone, then the locks of banks 0, 2 and 3 pass on
  // a few cycles apart. Bank 2's lock passes before bank 3's, so its follower must leave first.
  task automatic replay_rotation();
    logic [31:0] first;
    logic [31:0] lead;
    logic [31:0] holders [3];
    int banks [3] = '{0, 2, 3};
    int order [$];
    longint previous;
    add_credits(16);
    u_cluster.zero_mask_percent = 100;
    first = pick_flow(3, 120);
    lead = pick_flow(0, 120);
    foreach (holders[index])
      holders[index] = pick_flow(banks[index], 121);
    send(first);
    send(lead);
    foreach (holders[index])
      send(holders[index]);
    drain(3000, "misses of the replay rotation flows");

    for (int gap = 1; gap <= 3; gap++)
      for (int spacing = 1; spacing <= 2; spacing++) begin
        u_cluster.hold = 1;
        previous = u_scoreboard.dispatched;
        send(first);
        send(lead);
        foreach (holders[index])
          send(holders[index]);
        wait_dispatched(previous + 5, 300, "holders of the replay rotation");
        send(first);
        send(lead);
        foreach (holders[index])
          send(holders[index]);
        wait_cycles(60);

        // bank 3 replays alone, then bank 0
        u_cluster.force_release(first);
        wait_dispatched(previous + 6, 300, "a replay in bank 3 alone");
        u_cluster.force_release(lead);
        wait_dispatched(previous + 7, 300, "a replay in bank 0 alone");
        wait_cycles(20);

        // locks of banks 0, 2 and 3 passed on in quick succession
        u_scoreboard.dispatch_banks.delete();
        u_scoreboard.dispatch_cycles.delete();
        u_scoreboard.log_dispatches = 1;
        u_cluster.force_release(holders[0]);
        wait_cycles(gap);
        u_cluster.force_release(holders[1]);
        wait_cycles(spacing);
        u_cluster.force_release(holders[2]);
        wait_dispatched(previous + 10, 300, "followers in banks 0, 2 and 3");
        u_scoreboard.log_dispatches = 0;
        order = u_scoreboard.dispatch_banks;
        $display("replays after banks 3 and 0 alone, %0d and %0d cycles apart: banks %p", gap, spacing, order);
        foreach (order[index]) begin
          if (order[index] == 2)
            break;
          if (order[index] == 3)
            fail($sformatf("bank 3 replayed ahead of bank 2 after bank 0 was served last, releases %0d and %0d cycles apart",
                           gap, spacing));
        end
        u_cluster.hold = 0;
        drain(3000, "the replay rotation");
      end
    u_cluster.zero_mask_percent = 0;
  endtask

  // a hit and a replay for the last context place, then 64 busy flows
  task automatic test_contention();
    logic [31:0] p, q, r, s;
    logic [31:0] pool [$];
    logic [31:0] flows [64];
    longint previous;
    configure(9'(random_next(random_state)), random_base(), 8);
    u_cluster.delay_min = 1;
    u_cluster.delay_max = 4;
    p = pick_flow(2, 50);
    q = pick_flow(2, 51);
    r = pick_flow(2, 52);
    s = pick_flow(2, 53);
    for (int index = 0; index < 24; index++)
      pool.push_back(pick_flow(3, 50 + index));
    foreach (pool[index])
      send(pool[index]);
    send(p);
    send(q);
    send(r);
    send(s);
    drain(4000, "warm-up");

    // two hits fill bank 2's context queue, then a replay and a hit wait for the place that one credit frees
    for (int round = 0; round < 2; round++) begin
      u_cluster.hold = 1;
      u_cluster.hold_credits = 1;
      previous = u_scoreboard.dispatched;
      send(p);
      wait_dispatched(previous + 1, 100, "a hit");
      spend_credits(pool);
      send(p);
      send(q);
      send(s);
      wait_cycles(60);
      u_cluster.force_release(p);
      send(r);
      wait_cycles(60);
      previous = u_scoreboard.dispatched;
      u_cluster.credit_allowance = 1;
      wait_dispatched(previous + 1, 60, "one returned credit");
      wait_cycles(60);

      // then credits one at a time, so that grants and reservations meet
      for (int index = 0; index < 4; index++) begin
        add_credits(1);
        wait_cycles(random_range(random_state, 1, 5));
      end
      u_cluster.hold = 0;
      u_cluster.hold_credits = 0;
      drain(4000, "a hit and a replay for the last context place");
    end

    // 64 flows with long deferred lists, one single-beat release per cycle
    add_credits(56);
    for (int index = 0; index < 64; index++)
      flows[index] = pick_flow(index % 4, 2 * (index / 4) + 3);
    foreach (flows[index])
      send(flows[index]);
    drain(4000, "warm-up");
    u_cluster.delay_min = 0;
    u_cluster.delay_max = 1;
    u_cluster.zero_mask_percent = 10;

    // The first round's releases push entries back onto the free stack while appends hold the
    // link RAMs. The second round then takes most of the free list again, so an entry pushed
    // without its link word comes back in use twice.
    for (int round = 0; round < 2; round++) begin
      u_cluster.hold = 1;
      for (int index = 0; index < 2500; index++)
        send(flows[random_range(random_state, 0, 63)]);
      wait_cycles(400);
      u_cluster.hold = 0;
      drain(20000, "64 busy flows");
    end
    check_registers("after the contention tests");
  endtask

  // ring packets, write gaps and the seed and base fixed once enabled
  task automatic test_ring();
    logic [31:0] flows [$];
    logic [31:0] value;
    logic [7:0] command;
    logic [7:0] address;
    bit timed_out;
    int gap;
    longint credits;
    configure(9'(random_next(random_state)), random_base(), 16);
    random_flows(flows, 6, 3);
    random_traffic(flows, 300);

    // packets past the last node, and writes to read-only registers
    u_ring.post(8'h00, {4'd9, TOP_STATUS}, 0);
    u_ring.collect(command, address, value, 400, timed_out);
    if (timed_out || command[COMMAND_DONE] || address != {4'd3, TOP_STATUS})
      fail($sformatf("a packet past the last node came back as %h %h", command, address));
    ring_write(NODE_TOP, TOP_STATUS, 32'hFFFF_FFFF, 1);
    ring_write(NODE_TOP, EVENTS_IN, 32'h0, 1);
    ring_write(bank_node(2), HITS, 32'h0, 1);
    ring_write(bank_node(0), BANK_STATUS, 32'h0, 1);
    ring_write(NODE_ORDER, FREE_ENTRIES, 32'h0, 1);

    // seed and base writes after enable are refused
    ring_write(NODE_TOP, HASH_SEED, 32'(current_seed ^ 9'h155), 1);
    ring_write(NODE_TOP, CONTEXT_BASE_LOW, current_base[31:0] ^ 32'h00F0_0040, 1);
    ring_write(NODE_TOP, CONTEXT_BASE_HIGH, 32'(current_base[39:32] ^ 8'h01), 1);
    ring_write(NODE_TOP, CONTROL, 32'h0);

    // two writes to one node without the gap: a refused one must have no effect
    gap = u_ring.write_gap;
    u_ring.write_gap = 0;
    for (int index = 0; index < 4; index++) begin
      logic [7:0] first_command;
      u_ring.post(8'h01, {NODE_ORDER, CREDIT_ADD}, 32'd2);
      u_ring.post(8'h01, {NODE_ORDER, CREDIT_ADD}, 32'd3);
      u_ring.collect(first_command, address, value, 400, timed_out);
      if (timed_out || first_command[COMMAND_ERROR])
        fail("the first of two close writes was refused");
      u_scoreboard.credits_given += 2;
      u_ring.collect(command, address, value, 400, timed_out);
      if (timed_out)
        fail("no answer to the second of two close writes");
      if (!command[COMMAND_ERROR])
        u_scoreboard.credits_given += 3;
      wait_ring_cycles(10);
    end
    u_ring.write_gap = gap;

    // byte gaps inside packets
    u_ring.gap_percent = 40;
    random_traffic(flows, 300);
    for (int index = 0; index < 6; index++)
      ring_read(NODE_TOP, HASH_SEED, value);
    ring_write(NODE_ORDER, CREDIT_ADD, 32'h0);
    drain(20000, "traffic beside ring accesses");
    u_ring.gap_percent = 0;
    check_registers("after ring accesses");

    // unused registers of every node
    for (int node = 0; node < 6; node++) begin
      logic [3:0] unused = 4'(8 + random_range(random_state, 0, 7));
      bit error;
      ring_write(4'(node), unused, random_next(random_state), 1);
      ring_access(4'(node), unused, 0, 0, value, error);
    end

    // Sixteen writes into each node, eight idle cycles apart. CONTROL stays set, EVICT_ERROR_LINE is
    // cleared and CREDIT_ADD adds up every write.
    for (int node = 0; node < 6; node++) begin
      logic [31:0] data [$];
      logic [3:0] register = node == NODE_TOP ? CONTROL : node == NODE_ORDER ? CREDIT_ADD : EVICT_ERROR_LINE;
      for (int index = 0; index < 16; index++)
        data.push_back(node == NODE_ORDER ? 32'(1 + index % 3) : random_next(random_state));
      write_stream(4'(node), register, data);
      if (node == NODE_ORDER) begin
        foreach (data[index])
          u_scoreboard.credits_given += longint'(data[index]);
        poll(NODE_ORDER, CREDIT_ADD, '1, 32'(credits_left()), 250, "a stream of CREDIT_ADD writes");
      end
    end
    for (int bank = 0; bank < 4; bank++)
      u_scoreboard.evict_error_line[bank] = 0;
    check_registers("after streams of writes");

    // CREDIT_ADD takes bits 7:0 only, and the credits saturate at 255
    credits = credits_left();
    ring_write(NODE_ORDER, CREDIT_ADD, 32'hFFFF_FF01);
    poll(NODE_ORDER, CREDIT_ADD, '1, 32'(credits + 1), 250, "a CREDIT_ADD write with bits above 7:0");
    ring_write(NODE_ORDER, CREDIT_ADD, 32'h0000_00F0);
    ring_write(NODE_ORDER, CREDIT_ADD, 32'h0000_00F0);
    poll(NODE_ORDER, CREDIT_ADD, '1, 32'd255, 250, "credits added beyond 255");
    u_scoreboard.credits_given = 255 + u_scoreboard.dispatched - u_scoreboard.credits_returned;
    random_traffic(flows, 200);
    drain(20000, "traffic on saturated credits");

    // Each bank alone takes a stream of hits over 32 cached lines while its HITS is read four times a
    // round. Every read pauses 20 ring cycles after its first data byte, about one round of the node's
    // copies, so a copy that lands inside a read and carries into the second byte gives a mixed value.
    u_ring.data_gap = 20;
    for (int bank = 0; bank < 4; bank++) begin
      logic [31:0] stream [$];
      for (int index = 0; index < 32; index++)
        stream.push_back(pick_flow(bank, 4 * index + 3));
      foreach (stream[index])
        send(stream[index]);
      drain(8000, "misses ahead of a stream into one bank");

      // Events of the bank that did not hit so far are taken off the bound, which then exceeds the true
      // count by no more than the stream's own deferrals and the events still on their way to the loop.
      settled_read(bank_node(bank), HITS, value);
      non_hits[bank] = u_scoreboard.bank_events[bank] - longint'(value);

      watched = '{{bank_node(bank), HITS}, {bank_node(bank), HITS}, {bank_node(bank), HITS}, {bank_node(bank), HITS}};
      start_watching();
      for (int index = 0; index < 1200; index++)
        send(stream[index % 32]);
      drain(12000, "a stream into one bank");
      stop_watching();
    end
    u_ring.data_gap = 0;
    $display("%0d counter reads while counting", watched_reads);
    check_registers("after saturated credits");
  endtask

  // random traffic over a few sets, so that ways are contended and victims evicted
  function automatic void random_flows(ref logic [31:0] flows [$], input int sets, input int per_set);
    flows.delete();
    for (int group = 0; group < sets; group++) begin
      int bank = random_range(random_state, 0, 3);
      int set = random_range(random_state, 0, 127);
      for (int index = 0; index < per_set; index++)
        flows.push_back(pick_flow(bank, set));
    end
  endfunction

  task automatic random_settings();
    u_memory.latency_min = random_range(random_state, 1, 10);
    u_memory.latency_max = random_range(random_state, 10, 80);
    u_memory.ready_percent = random_range(random_state, 40, 100);
    u_memory.interleave_percent = random_range(random_state, 0, 50);
    u_memory.unread_id_junk = 1;
    u_cluster.delay_min = 0;
    u_cluster.delay_max = random_range(random_state, 0, 40);
    u_cluster.two_beat_percent = random_range(random_state, 0, 100);
    u_cluster.zero_mask_percent = random_range(random_state, 0, 30);
    u_cluster.idle_percent = random_range(random_state, 0, 30);
    u_cluster.credit_delay = random_range(random_state, 0, 6);
    u_queue.idle_percent = random_range(random_state, 0, 50);
    u_ring.gap_percent = random_range(random_state, 0, 30);
    ordered_percent = 50;
  endtask

  task automatic inject_errors(ref logic [31:0] flows [$], input int count);
    for (int index = 0; index < count; index++) begin
      logic [31:0] flow = flows[random_range(random_state, 0, flows.size() - 1)];
      u_memory.inject_read_error(flow_line(current_base, flow), random_percent(random_state, 50) ? SLVERR : DECERR,
                                 2'(random_range(random_state, 1, 3)), 1);
      flow = flows[random_range(random_state, 0, flows.size() - 1)];
      u_memory.inject_write_error(flow_line(current_base, flow), random_percent(random_state, 50) ? SLVERR : DECERR,
                                  1);
    end
  endtask

  task automatic random_traffic(ref logic [31:0] flows [$], input int count);
    for (int index = 0; index < count; index++)
      send(flows[random_range(random_state, 0, flows.size() - 1)]);
  endtask

  task automatic test_random();
    logic [31:0] flows [$];
    logic [39:0] base = random_base();
    if (random_percent(random_state, 50))
      base[39:34] = '1;
    configure(9'(random_next(random_state)), base, random_range(random_state, 2, 12));
    random_settings();
    random_flows(flows, random_range(random_state, 3, 6), 3);
    inject_errors(flows, 3);
    random_traffic(flows, 1200);
    wait_cycles(random_range(random_state, 500, 1500));
    add_credits(random_range(random_state, 1, 8));
    drain(30000, "random traffic");
    check_registers("after random traffic");
  endtask

  // A ring read takes its data bytes from the node's copy of the register one by one, so a copy that
  // arrived between two bytes would mix the old and the new value. Every answer must be the cleared
  // line or the failed one.
  task automatic watch_eviction_line(input int bank, input int set);
    logic [31:0] x = pick_flow(2'(bank), 7'(set));
    logic [31:0] y = pick_flow(2'(bank), 7'(set));
    logic [31:0] z = pick_flow(2'(bank), 7'(set));
    logic [31:0] value;
    logic [31:0] expected;
    logic [7:0] command;
    logic [7:0] address;
    bit timed_out;
    int after = 0;
    int reads = 0;
    send(x);
    drain(2000, "a fill ahead of a failed eviction");
    send(y);
    drain(2000, "a fill ahead of a failed eviction");

    // EVICT_ERROR_LINE is writable in every bank, and a write clears it
    ring_write(bank_node(bank), EVICT_ERROR_LINE, random_next(random_state));
    u_scoreboard.evict_error_line[bank] = 0;
    poll(bank_node(bank), EVICT_ERROR_LINE, '1, 0, 250, "an eviction line cleared by a write");

    u_memory.inject_write_error(flow_line(current_base, x), SLVERR, 1);
    send(z);
    while (after < 3 && reads < 200) begin
      for (int index = 0; index < 4; index++)
        u_ring.post(8'h00, {bank_node(bank), EVICT_ERROR_LINE}, 0);
      for (int index = 0; index < 4; index++) begin
        u_ring.collect(command, address, value, 400, timed_out);
        if (timed_out) begin
          fail($sformatf("no answer to a read of bank %0d EVICT_ERROR_LINE", bank));
          return;
        end
        check_answer(command, address, {bank_node(bank), EVICT_ERROR_LINE}, 0);
        reads++;
        expected = u_scoreboard.evict_error_line[bank];
        if (value != 0 && ({value[31], value[29:0]} != {expected[31], expected[29:0]} || !expected[31]))
          fail($sformatf("bank %0d EVICT_ERROR_LINE read %h while it was set to %h", bank, value, expected));
        if (value == 0 && after > 0)
          fail($sformatf("bank %0d EVICT_ERROR_LINE read 0 after it had read %h", bank, expected));
        if (value != 0)
          after++;
      end
    end
    if (after == 0)
      fail($sformatf("bank %0d EVICT_ERROR_LINE still read 0 after %0d reads behind a failed eviction", bank, reads));
    drain(2000, "a failed eviction read over the ring");
  endtask

  // fills and evictions answered with SLVERR and DECERR
  task automatic test_errors();
    logic [31:0] a, b, c, x, y, z;
    logic [31:0] value;
    longint previous;
    logic [31:0] flows [$];
    configure(9'(random_next(random_state)), random_base(), 32);
    u_cluster.delay_min = 2;
    u_cluster.delay_max = 6;

    // R7, R8: failed fills, each with three events in the list
    a = pick_flow(0, 60);
    b = pick_flow(1, 61);
    c = pick_flow(2, 62);
    u_memory.inject_read_error(flow_line(current_base, a), SLVERR, 2'b01, 1);
    u_memory.inject_read_error(flow_line(current_base, b), DECERR, 2'b10, 1);
    u_memory.inject_read_error(flow_line(current_base, c), SLVERR, 2'b11, 1);
    u_memory.latency_min = 40;
    u_memory.latency_max = 60;
    repeat (3) begin
      send(a);
      send(b);
      send(c);
    end
    drain(3000, "failed fills");
    if (u_scoreboard.error_dispatches_of[a] != 3 || u_scoreboard.error_dispatches_of[b] != 3
        || u_scoreboard.error_dispatches_of[c] != 3)
      fail($sformatf("failed fills gave %0d, %0d and %0d error dispatches, expected three each",
                     u_scoreboard.error_dispatches_of[a], u_scoreboard.error_dispatches_of[b],
                     u_scoreboard.error_dispatches_of[c]));
    send(a);
    send(b);
    send(c);
    drain(3000, "fills after failed ones");
    if (u_scoreboard.fill_errors[0] != 1 || u_scoreboard.fill_errors[1] != 1 || u_scoreboard.fill_errors[2] != 1)
      fail("the failed fills were not seen once each");

    // R8: failed evictions in one set of bank 3
    u_memory.latency_min = 5;
    u_memory.latency_max = 20;
    x = pick_flow(3, 70);
    y = pick_flow(3, 70);
    z = pick_flow(3, 70);
    send(x);
    drain(2000, "fill of the first way");
    send(y);
    drain(2000, "fill of the second way");
    if (u_scoreboard.last_handle[x][7] != 0 || u_scoreboard.last_handle[y][7] != 1)
      fail($sformatf("an empty set filled ways %0d and %0d, not way 0 first", u_scoreboard.last_handle[x][7],
                     u_scoreboard.last_handle[y][7]));
    u_memory.inject_write_error(flow_line(current_base, x), SLVERR, 1);
    send(z);
    drain(2000, "eviction answered with SLVERR");
    if (u_scoreboard.evictions != 1 || u_scoreboard.last_evicted != x)
      fail($sformatf("a miss on a set of two dirty lines evicted %0d lines, the last of flow %h, not way 0 (flow %h)",
                     u_scoreboard.evictions, u_scoreboard.last_evicted, x));
    u_memory.inject_write_error(flow_line(current_base, z), DECERR, 1);
    u_memory.inject_write_error(flow_line(current_base, y), DECERR, 1);
    send(x);
    drain(2000, "eviction answered with DECERR");
    if (u_scoreboard.evict_errors[3] != 2)
      fail($sformatf("%0d failed evictions seen, expected two", u_scoreboard.evict_errors[3]));
    poll(bank_node(3), EVICT_ERRORS, '1, 2, 250, "failed evictions");
    poll(bank_node(3), EVICT_ERROR_LINE, 32'hBFFF_FFFF, u_scoreboard.evict_error_line[3], 250,
         "line of the first failed eviction");

    // any write clears the sticky line, and the next failure sets it again
    ring_write(bank_node(3), EVICT_ERROR_LINE, 32'h1234_5678);
    u_scoreboard.evict_error_line[3] = 0;
    poll(bank_node(3), EVICT_ERROR_LINE, 32'h8000_0000, 0, 250, "the cleared eviction line");
    u_memory.inject_write_error(flow_line(current_base, y), SLVERR, 1);
    u_memory.inject_write_error(flow_line(current_base, x), SLVERR, 1);
    send(z);
    send(y);
    drain(2000, "a third failed eviction");
    check_registers("after directed errors");

    // A failed fill leaves its way invalid while the other way is locked, and a miss must claim it at once.
    x = pick_flow(1, 80);
    y = pick_flow(1, 80);
    z = pick_flow(1, 80);
    u_memory.inject_read_error(flow_line(current_base, x), SLVERR, 2'b10, 1);
    u_memory.latency_min = 40;
    u_memory.latency_max = 60;
    u_cluster.hold = 1;
    previous = u_scoreboard.dispatched;
    send(x);
    send(y);
    wait_dispatched(previous + 2, 400, "a failed fill beside a fill of the other way");
    send(z);
    wait_dispatched(previous + 3, 400, "a miss on a way left invalid beside a locked way");
    if (u_scoreboard.last_handle[y][7] != 1 || u_scoreboard.last_handle[z][7] != 0)
      fail($sformatf("flows filled way %0d, then way %0d after way 0 failed, not ways 1 and 0",
                     u_scoreboard.last_handle[y][7], u_scoreboard.last_handle[z][7]));
    u_cluster.hold = 0;
    drain(3000, "a miss beside a failed fill and a locked way");

    // every fill entry of bank 2 fails once, then serves a good fill
    flows.delete();
    for (int index = 0; index < 2 * FILL_ENTRIES; index++)
      flows.push_back(pick_flow(2, 100 + index));
    for (int index = 0; index < FILL_ENTRIES; index++) begin
      u_memory.inject_read_error(flow_line(current_base, flows[index]), DECERR, 2'b01, 1);
      send(flows[index]);
    end
    drain(3000, "a failed fill on every entry");
    for (int index = FILL_ENTRIES; index < 2 * FILL_ENTRIES; index++)
      send(flows[index]);
    drain(3000, "good fills on entries that failed before");
    for (int index = 0; index < FILL_ENTRIES; index++)
      if (u_scoreboard.error_dispatches_of[flows[index]] != 1)
        fail($sformatf("a failed fill on a busy bank gave %0d error dispatches, expected one",
                       u_scoreboard.error_dispatches_of[flows[index]]));
    u_memory.latency_min = 5;
    u_memory.latency_max = 20;

    // EVICT_ERROR_LINE read back to back while a failed eviction sets it, four times in every bank
    for (int bank = 0; bank < 4; bank++)
      for (int round = 0; round < 4; round++)
        watch_eviction_line(bank, 20 + round);
    check_registers("after eviction lines read while set");

    // random traffic with errors
    random_settings();
    random_flows(flows, 4, 3);
    inject_errors(flows, 6);
    random_traffic(flows, 800);
    drain(30000, "random traffic with errors");
    check_registers("after random traffic with errors");
  endtask

  // rst_n alone in mid-traffic, with every neighbour reset with it
  task automatic test_reset_core();
    logic [31:0] flows [$];
    logic [31:0] value;
    configure(9'(random_next(random_state)), random_base(), 12);
    random_settings();
    u_memory.latency_min = 20;
    random_flows(flows, 4, 3);
    inject_errors(flows, 2);
    random_traffic(flows, 2000);
    wait_cycles(random_range(random_state, 300, 900));
    core_reset(1);
    check_reset_credits(1, "rst_n in mid-traffic");
    poll(NODE_TOP, TOP_STATUS, 32'h1, 32'h0, 250, "enable after rst_n");

    // reset during initialisation, right after the enable write
    configure(9'(random_next(random_state)), random_base(), 12);
    random_flows(flows, 4, 3);
    random_traffic(flows, 400);
    wait_cycles(random_range(random_state, 5, 200));
    core_reset(0);
    check_reset_credits(0, "rst_n during initialisation");

    // reset with fills, evictions and two-beat releases in flight
    configure(9'(random_next(random_state)), random_base(), 12);
    u_memory.latency_min = 40;
    u_memory.latency_max = 80;
    u_cluster.two_beat_percent = 100;
    random_flows(flows, 5, 3);
    random_traffic(flows, 2000);
    wait_cycles(random_range(random_state, 600, 1200));
    core_reset(1);
    check_reset_credits(1, "rst_n with AXI in flight");

    // both pins together, then rst_n inside the ring reset
    configure(9'(random_next(random_state)), random_base(), 12);
    random_settings();
    u_ring.gap_percent = 0;
    random_flows(flows, 4, 3);
    random_traffic(flows, 2000);
    wait_cycles(random_range(random_state, 300, 900));
    both_reset(0.0, 4.0 * period_ns, 0);
    first_ring_access(NODE_TOP, TOP_STATUS, value);
    check_reset_credits(0, "both resets together");
    configure(9'(random_next(random_state)), random_base(), 12);
    random_flows(flows, 4, 3);
    random_traffic(flows, 2000);
    wait_cycles(random_range(random_state, 300, 900));
    both_reset(1.5 * RING_PERIOD_NS, 4.0 * period_ns, 1);
    first_ring_access(NODE_TOP, TOP_STATUS, value);
    check_reset_credits(1, "rst_n inside a ring reset");

    configure(9'(random_next(random_state)), random_base(), 12);
    random_settings();
    u_ring.gap_percent = 0;
    random_flows(flows, 4, 3);
    random_traffic(flows, 600);
    drain(20000, "traffic after rst_n");
    check_registers("after the resets");
    resets_behind_held_misses();
    reads_across_core_reset();
  endtask

  // rst_n alone while bank 0 holds misses for its fill entries. Of six misses the fifth waits for an entry
  // and is claimed as the first fill ends, so pins falling 0 to 7 cycles after that fill's last R beat meet
  // claims in both edges before the synchronous reset rises. The counters must then read zero.
  task automatic resets_behind_held_misses();
    logic [7:0] counters [$];
    string problems;
    int waited;

    counters = '{{bank_node(0), HITS}, {bank_node(0), MISSES}, {bank_node(0), FILL_ERRORS}, {bank_node(0), EVICT_ERRORS},
                 {bank_node(0), RELEASE_ERRORS}, {NODE_TOP, EVENTS_IN}, {NODE_TOP, EVENTS_OUT}, {NODE_TOP, RELEASES},
                 {NODE_ORDER, APPENDS}, {NODE_ORDER, REPLAYS}};

    @(posedge clk);
    #(period_ns / 2.0);
    rst_n = 0;
    #(4.0 * period_ns);
    rst_n = 1;
    wait_cycles(6);
    for (int offset = 0; offset < 8; offset++) begin
      configure(9'(random_next(random_state)), random_base(), 12);
      u_memory.latency_min = 40;
      u_memory.latency_max = 40;
      for (int index = 0; index < FILL_ENTRIES + 2; index++)
        send(pick_flow(0, 16 * index + offset));

      // pin falls half a cycle after an edge
      waited = 0;
      while (!(axi_rvalid && axi_rready && axi_rlast) && waited < 500) begin
        @(posedge clk);
        waited++;
      end
      if (waited == 500)
        fail("no fill ended within 500 cycles of six misses to bank 0");
      repeat (offset) @(posedge clk);
      #(period_ns / 2.0);
      rst_n = 0;
      #(4.0 * period_ns);
      rst_n = 1;
      wait_cycles(6);

      wait_ring_cycles(COPY_AGE_RING_CYCLES);
      batch_size = 0;
      foreach (counters[index])
        batch_address[batch_size++] = counters[index];
      read_batch();
      problems = "";
      for (int index = 0; index < batch_size; index++)
        if (batch_value[index] != 0)
          problems = {problems, $sformatf(" address %h reads %0d;", batch_address[index], batch_value[index])};
      if (problems != "")
        fail($sformatf("counters after rst_n %0d cycles behind a fill with a miss held in bank 0:%s", offset,
                       problems));
    end
    u_memory.latency_min = 4;
    u_memory.latency_max = 24;
  endtask

  // Reads of CONTEXT_BASE_LOW whose data bytes leave node 0 while rst_n alone is low. The ring copy
  // may show the value from before the reset or the reset value, and an answer with bytes of both is
  // a failure. Each read starts from a power-up, so that no enable write is made.
  //
  // The pins move half a core cycle after a core edge. At the 1.176 ns period that instant never
  // meets an edge of either clock, so no model samples a pin in the step in which it changes.
  task automatic reads_across_core_reset();
    logic [31:0] written = 32'h99A7_7340;
    logic [31:0] value;
    longint sent;
    realtime taken;
    real delay_ns;
    real fall_ns;
    int length;
    int kept = 0;
    int cleared = 0;
    int torn = 0;

    // The reads take about 190,000 cycles, most of them waiting for the ring copy, so the watchdog moves on.
    watchdog_cycles = cycle + 400000;
    u_ring.gap_percent = 0;
    u_ring.data_gap = 0;
    for (int read = 0; read < 60; read++) begin

      // both resets at their minimum length, then the base written and left to reach the ring copy
      @(posedge clk);
      #(period_ns / 2.0);
      rst_n = 0;
      ring_rst_n = 0;
      #(4.0 * RING_PERIOD_NS);
      rst_n = 1;
      ring_rst_n = 1;
      wait_ring_cycles(8);
      ring_write(NODE_TOP, CONTEXT_BASE_LOW, written);
      wait_ring_cycles(300);
      ring_read(NODE_TOP, CONTEXT_BASE_LOW, value);
      if (value != written)
        fail($sformatf("CONTEXT_BASE_LOW reads %h 300 ring cycles after a write of %h", value, written));

      // rst_n falls 1 to 6 ring cycles after the command byte is taken and stays low 4 to 27 cycles
      delay_ns = RING_PERIOD_NS * (1.0 + 5.0 * real'(read) / 60.0);
      length = 4 + (7 * read) % 24;
      sent = u_ring.ring_cycle;
      fork
        ring_read(NODE_TOP, CONTEXT_BASE_LOW, value);
        begin
          while (u_ring.first_byte_cycle <= sent)
            @(posedge ring_clk);
          @(posedge ring_clk);
          taken = $realtime;
          #(delay_ns);
          @(posedge clk);
          #(period_ns / 2.0);
          fall_ns = $realtime - taken;
          rst_n = 0;
          #(real'(length) * period_ns);
          rst_n = 1;
        end
      join

      if (value == written) begin
        kept++;
      end else if (value == 0) begin
        cleared++;
      end else begin
        torn++;
        fail($sformatf("read of CONTEXT_BASE_LOW with rst_n low from %0.2f ns after its command byte for %0d cycles gave %h, neither %h nor the reset value",
                       fall_ns, length, value, written));
      end
    end
    $display("%0d reads of CONTEXT_BASE_LOW across rst_n alone: %0d before the reset, %0d reset values, %0d torn",
             kept + cleared + torn, kept, cleared, torn);
  endtask

  // ring_rst_n alone: the core keeps running, and a write crossing into the core lands whole or not at all
  task automatic test_reset_ring();
    logic [31:0] flows [$];
    logic [31:0] value;
    logic [31:0] old_seed;
    logic [31:0] new_seed;
    logic [31:0] credits;
    logic [31:0] seen;
    longint sent;
    int limit;

    // ring reset in every cycle of a HASH_SEED write before enable
    poll(NODE_TOP, TOP_STATUS, 32'h3, 32'h2, 1000, "initialisation after reset");
    ring_write(NODE_TOP, HASH_SEED, 32'h0AB);
    old_seed = 32'h0AB;
    poll(NODE_TOP, HASH_SEED, 32'h1FF, old_seed, 250, "the first seed");
    for (int offset = 0; offset < 12; offset++) begin
      new_seed = 32'(offset * 37 + 5) & 32'h1FF;
      if (new_seed == old_seed)
        new_seed = new_seed ^ 32'h100;
      u_ring.post(8'h01, {NODE_TOP, HASH_SEED}, new_seed);
      sent = u_ring.ring_cycle;
      while (u_ring.last_byte_cycle < sent)
        @(posedge ring_clk);
      wait_ring_cycles(offset);
      ring_reset();
      wait_ring_cycles(4);
      limit = 0;
      do begin
        ring_read(NODE_TOP, HASH_SEED, value);
        value = value & 32'h1FF;
        limit++;
      end while (value != old_seed && value != new_seed && limit < 12);
      if (value != old_seed && value != new_seed)
        fail($sformatf("ring reset %0d cycles after a seed write left seed %h, neither the old %h nor the new %h",
                       offset, value, old_seed, new_seed));

      // The reads above can show the old seed after the write has landed, so the seed for the next
      // offset is read again once the copy has caught up.
      seen = value;
      settled_read(NODE_TOP, HASH_SEED, value);
      value = value & 32'h1FF;
      if ((value != old_seed && value != new_seed) || (seen == new_seed && value != new_seed))
        fail($sformatf("ring reset %0d cycles after a seed write: seed %h settled after a read of %h, old %h, new %h",
                       offset, value, seen, old_seed, new_seed));
      old_seed = value;
    end
    current_seed = old_seed[8:0];
    current_base = random_base();
    u_scoreboard.seed = current_seed;
    u_scoreboard.base = current_base;
    ring_write(NODE_TOP, CONTEXT_BASE_LOW, current_base[31:0]);
    ring_write(NODE_TOP, CONTEXT_BASE_HIGH, 32'(current_base[39:32]));
    add_credits(12);
    u_scoreboard.enable_sent = 1;
    ring_write(NODE_TOP, CONTROL, 32'h1);
    poll(NODE_TOP, TOP_STATUS, 32'h3, 32'h3, 300, "enable");

    // ring reset in mid-traffic with reads in flight
    random_settings();
    u_ring.gap_percent = 0;
    random_flows(flows, 5, 3);
    random_traffic(flows, 1500);
    wait_cycles(random_range(random_state, 200, 600));
    for (int index = 0; index < 4; index++)
      u_ring.post(8'h00, {bank_node(index), HITS}, 0);
    wait_ring_cycles(random_range(random_state, 2, 20));
    ring_reset();
    first_ring_access(NODE_TOP, TOP_STATUS, value);
    poll(NODE_TOP, TOP_STATUS, 32'h3, 32'h3, 250, "STATUS after ring_rst_n alone");
    drain(20000, "traffic across ring_rst_n");

    // ring reset in every cycle of a CREDIT_ADD write, on a quiet core
    settled_read(NODE_ORDER, CREDIT_ADD, credits);
    for (int offset = 0; offset < 12; offset++) begin
      u_ring.post(8'h01, {NODE_ORDER, CREDIT_ADD}, 32'd3);
      sent = u_ring.ring_cycle;
      while (u_ring.last_byte_cycle < sent)
        @(posedge ring_clk);
      wait_ring_cycles(offset);
      ring_reset();
      wait_ring_cycles(4);
      limit = 0;
      do begin
        ring_read(NODE_ORDER, CREDIT_ADD, value);
        limit++;
      end while (value != credits && value != credits + 3 && limit < 12);
      if (value != credits && value != credits + 3)
        fail($sformatf("ring reset %0d cycles after a CREDIT_ADD write left %0d credits, neither %0d nor %0d",
                       offset, value, credits, credits + 3));
      seen = value;
      settled_read(NODE_ORDER, CREDIT_ADD, value);
      if ((value != credits && value != credits + 3) || (seen == credits + 3 && value != seen))
        fail($sformatf("ring reset %0d cycles after a CREDIT_ADD write: %0d credits settled after a read of %0d, before the write %0d",
                       offset, value, seen, credits));
      credits = value;
    end
    u_scoreboard.credits_given = longint'(credits) + u_scoreboard.dispatched - u_scoreboard.credits_returned;
    random_traffic(flows, 300);
    drain(20000, "traffic after the ring resets");
    check_registers("after ring_rst_n");
    reads_after_ring_reset();
  endtask

  // counters that only grow while the core is out of reset
  function automatic bit is_counter(input logic [7:0] address);
    if (address[7:4] == NODE_TOP)
      return address[3:0] inside {EVENTS_IN, EVENTS_OUT, RELEASES};
    if (address[7:4] == NODE_ORDER)
      return address[3:0] inside {APPENDS, REPLAYS};
    return address[3:0] inside {HITS, MISSES, FILL_ERRORS, EVICT_ERRORS, RELEASE_ERRORS};
  endfunction

  // the scoreboard's count now, the highest value that a read of the counter may return
  function automatic longint count_now(input logic [7:0] address);
    for (int bank = 0; bank < 4; bank++)
      if (address[7:4] == bank_node(bank))
        case (address[3:0])
          HITS: return u_scoreboard.bank_events[bank] - u_scoreboard.ar_count[bank];
          MISSES: return u_scoreboard.ar_count[bank];
          FILL_ERRORS: return u_scoreboard.fill_errors[bank];
          EVICT_ERRORS: return u_scoreboard.evict_errors[bank];
          default: return u_scoreboard.release_errors[bank];
        endcase
    case (address)
      {NODE_TOP, EVENTS_IN}: return u_scoreboard.accepted;
      {NODE_TOP, EVENTS_OUT}: return u_scoreboard.dispatched;
      {NODE_TOP, RELEASES}: return u_scoreboard.releases;
      default: return u_scoreboard.accepted;
    endcase
  endfunction

  // Each register is read as the first access after a ring reset of its own, with the first byte 0 to 20
  // ring cycles after the fourth edge. The ring side keeps its copies through ring_rst_n, so a read returns
  // what the core holds: the value read before the resets for configuration and status, and for a counter
  // no less than that and no more than the scoreboard's count.
  task automatic reads_after_ring_reset();
    logic [31:0] flows [$];
    logic [7:0] addresses [$];
    logic [31:0] reference [logic [7:0]];
    logic [31:0] value;
    int offsets [6] = '{0, 1, 3, 6, 10, 20};
    int reads = 0;

    // both resets together at their minimum length, as at power-up
    u_ring.gap_percent = 0;
    u_ring.data_gap = 0;
    both_reset(0.0, 4.0 * RING_PERIOD_NS, 0);
    check_reset_credits(0, "both resets at their minimum length");

    // bring-up, fifty events, then an idle core
    configure(9'h112, random_base(), 77);
    random_flows(flows, 4, 3);
    random_traffic(flows, 50);
    drain(20000, "fifty events ahead of the reads after ring_rst_n");
    wait_cycles(3000);
    check_registers("ahead of the reads after ring_rst_n");
    for (int index = 0; index < batch_size; index++)
      reference[batch_address[index]] = batch_value[index];

    // every top and order register and every register of one bank, at each offset
    foreach (offsets[step]) begin
      addresses.delete();
      for (int register = 0; register < 8; register++)
        addresses.push_back({NODE_TOP, 4'(register)});
      for (int register = 0; register < 7; register++)
        addresses.push_back({bank_node(step % 4), 4'(register)});
      for (int register = 0; register < 4; register++)
        addresses.push_back({NODE_ORDER, 4'(register)});
      u_ring.idle_after_reset = offsets[step];
      foreach (addresses[index]) begin
        logic [7:0] address = addresses[index];
        longint highest = is_counter(address) ? count_now(address) : longint'(reference[address]);
        ring_reset();
        first_ring_access(address[7:4], address[3:0], value);
        reads++;
        if (value < reference[address] || longint'(value) > highest)
          fail($sformatf("node %0d register %0d reads %h as the first access %0d ring cycles after the fourth edge of ring_rst_n alone, expected %s",
                         address[7:4], address[3:0], value, offsets[step],
                         is_counter(address) ? $sformatf("%0d to %0d", reference[address], highest)
                                             : $sformatf("%h", reference[address])));
      end
    end
    u_ring.idle_after_reset = 0;
    $display("%0d reads after ring_rst_n alone, first bytes 0 to 20 ring cycles after the fourth edge", reads);
    check_registers("after the reads after ring_rst_n");
  endtask

  // power-on reset, then the test
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", run_seed));
    random_state = mix(64'(run_seed) ^ 64'h5A17_0000);
    u_memory.random_state = mix(random_state ^ 1);
    u_queue.random_state = mix(random_state ^ 2);
    u_cluster.random_state = mix(random_state ^ 3);
    u_ring.random_state = mix(random_state ^ 4);
    u_memory.salt = random_next(random_state);
    u_scoreboard.salt = u_memory.salt;

    #0.2;
    rst_n = 0;
    ring_rst_n = 0;
    #(10.0 * RING_PERIOD_NS);
    rst_n = 1;
    ring_rst_n = 1;
    wait_ring_cycles(6);

    case (test)
      "workload": test_workload(0);
      "two_beat": test_workload(1);
      "directed": test_directed();
      "exhaust": test_exhaust();
      "credits": test_credits();
      "contention": test_contention();
      "ring": test_ring();
      "errors": test_errors();
      "random": test_random();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      default: fail($sformatf("no test named %s", test));
    endcase

    $display("FIGURE cycles %0d", cycle);
    if (missed != "")
      fail({"figures:", missed});
    if (failures == 0 && u_scoreboard.errors == 0 && u_memory.protocol_errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test, failures + u_scoreboard.errors + u_memory.protocol_errors);
    $finish;
  end

endmodule
