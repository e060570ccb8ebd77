// Four-state reset check of acs: every flop starts unknown, no control output may stay so
`timescale 1ns/1ps

module acs_fourstate;
  import acs_pkg::*;

  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime RING_PERIOD = 10.0;
  localparam int RESET_CYCLES = 4;
  localparam int RUN_CYCLES = 400;

  logic                      clk = 1'b0;
  logic                      rst_n = 1'b1;
  logic                      ring_clk = 1'b0;
  logic                      ring_rst_n = 1'b1;
  logic                      scan_en = 1'b0;
  logic [1:0]                scan_in = '0;
  logic [1:0]                scan_out;

  logic                      ing_valid = 1'b0;
  logic                      ing_ready;
  logic [DESC_BITS-1:0]      ing_desc = '0;

  logic                      dsp_valid;
  logic [DESC_BITS-1:0]      dsp_desc;
  logic [CONTEXT_BITS-1:0]   dsp_ctx;
  logic [HANDLE_BITS-1:0]    dsp_handle;
  logic                      dsp_unlocked;
  logic                      dsp_error;
  logic                      dsp_credit = 1'b0;

  logic                      rel_valid = 1'b0;
  logic                      rel_ready;
  logic [HANDLE_BITS-1:0]    rel_handle = '0;
  logic                      rel_half = 1'b0;
  logic [BEAT_BITS-1:0]      rel_data = '0;
  logic [MASK_BITS-1:0]      rel_mask = '0;
  logic                      rel_last = 1'b0;

  logic                      axi_arvalid;
  logic                      axi_arready = 1'b1;
  logic [AXI_ID_BITS-1:0]    axi_arid;
  logic [AXI_ADDR_BITS-1:0]  axi_araddr;
  logic [7:0]                axi_arlen;
  logic [2:0]                axi_arsize;
  logic [1:0]                axi_arburst;
  logic                      axi_rvalid = 1'b0;
  logic                      axi_rready;
  logic [AXI_ID_BITS-1:0]    axi_rid = '0;
  logic [BEAT_BITS-1:0]      axi_rdata = '0;
  logic [1:0]                axi_rresp = '0;
  logic                      axi_rlast = 1'b0;
  logic                      axi_awvalid;
  logic                      axi_awready = 1'b1;
  logic [AXI_ID_BITS-1:0]    axi_awid;
  logic [AXI_ADDR_BITS-1:0]  axi_awaddr;
  logic [7:0]                axi_awlen;
  logic [2:0]                axi_awsize;
  logic [1:0]                axi_awburst;
  logic                      axi_wvalid;
  logic                      axi_wready = 1'b1;
  logic [BEAT_BITS-1:0]      axi_wdata;
  logic [MASK_BITS-1:0]      axi_wstrb;
  logic                      axi_wlast;
  logic                      axi_bvalid = 1'b0;
  logic                      axi_bready;
  logic [AXI_ID_BITS-1:0]    axi_bid = '0;
  logic [1:0]                axi_bresp = '0;

  logic                      ring_in_valid = 1'b0;
  logic [RING_BITS-1:0]      ring_in_data = '0;
  logic                      ring_out_valid;
  logic [RING_BITS-1:0]      ring_out_data;

  acs dut (.*);

  // clocks, asynchronous to each other
  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #0.37;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Output checks

  // Outputs are sampled 50 ps before each rising edge of their own clock, from
  // the first edge after the reset pin falls. A data bus counts only while its
  // valid is high.
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int core_checks = 0;
  int ring_checks = 0;
  int unknowns = 0;
  int core_cycle = 0;
  int ring_cycle = 0;

  // every unknown counts, and the first few thousand are printed
  function automatic void report(input string name, input string phase, input int cycle);
    unknowns++;
    if (unknowns <= 5000)
      $display("UNKNOWN %s, %s, %s cycle %0d, %0.3f ns", name, phase, (name == "ring_out_valid" || name == "ring_out_data") ? "ring" : "core", cycle, $realtime);
  endfunction

  string phase = "start";

  always @(posedge clk) begin
    core_cycle++;
    #(CORE_PERIOD - 0.05);
    if (core_checking) begin
      core_checks++;
      if ($isunknown(ing_ready)) report("ing_ready", phase, core_cycle);
      if ($isunknown(rel_ready)) report("rel_ready", phase, core_cycle);
      if ($isunknown(dsp_valid)) report("dsp_valid", phase, core_cycle);
      if ($isunknown(dsp_unlocked)) report("dsp_unlocked", phase, core_cycle);
      if ($isunknown(dsp_error)) report("dsp_error", phase, core_cycle);
      if ($isunknown(axi_arvalid)) report("axi_arvalid", phase, core_cycle);
      if ($isunknown(axi_awvalid)) report("axi_awvalid", phase, core_cycle);
      if ($isunknown(axi_wvalid)) report("axi_wvalid", phase, core_cycle);
      if ($isunknown(axi_rready)) report("axi_rready", phase, core_cycle);
      if ($isunknown(axi_bready)) report("axi_bready", phase, core_cycle);
      if (dsp_valid === 1'b1 && ($isunknown(dsp_desc) || $isunknown(dsp_ctx) || $isunknown(dsp_handle)))
        report("dsp_desc, dsp_ctx or dsp_handle", phase, core_cycle);
      if (axi_arvalid === 1'b1 && ($isunknown(axi_arid) || $isunknown(axi_araddr) || $isunknown(axi_arlen) || $isunknown(axi_arsize) || $isunknown(axi_arburst)))
        report("axi_ar fields", phase, core_cycle);
      if (axi_awvalid === 1'b1 && ($isunknown(axi_awid) || $isunknown(axi_awaddr) || $isunknown(axi_awlen) || $isunknown(axi_awsize) || $isunknown(axi_awburst)))
        report("axi_aw fields", phase, core_cycle);
      if (axi_wvalid === 1'b1 && ($isunknown(axi_wdata) || $isunknown(axi_wstrb) || $isunknown(axi_wlast)))
        report("axi_w fields", phase, core_cycle);
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    #(RING_PERIOD - 0.05);
    if (ring_checking) begin
      ring_checks++;
      if ($isunknown(ring_out_valid)) report("ring_out_valid", phase, ring_cycle);
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) report("ring_out_data", phase, ring_cycle);
    end
  end

  // Resets at the minimum length

  // The pin falls 100 ps after an edge and rises 100 ps after the fourth edge
  // that follows, so the reset spans exactly four cycles of its clock.
  task automatic core_reset();
    @(posedge clk) #0.1;
    rst_n = 1'b0;
    core_checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    #0.1 rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    @(posedge ring_clk) #0.1;
    ring_rst_n = 1'b0;
    ring_checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
  endtask

  // Ring writes

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [47:0] packet;
    packet = {value, address, 8'h01};
    for (int index = 0; index < 6; index++) begin
      @(posedge ring_clk) #0.1;
      ring_in_valid = 1'b1;
      ring_in_data = packet[8*index +: 8];
    end
    @(posedge ring_clk) #0.1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    repeat (12) @(posedge ring_clk);
  endtask

  // One event and its fill

  // A single event of flow 5 misses, so a fill is read with known data and the
  // event is dispatched under one credit. That puts a valid on the AR and
  // dispatch ports while the data buses are checked.
  task automatic one_event();
    int wait_cycles;
    logic [AXI_ID_BITS-1:0] fill_id;
    wait_cycles = 0;
    while (ing_ready !== 1'b1 && wait_cycles < 2000) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (ing_ready !== 1'b1) begin
      $display("STALL ing_ready not high %0d cycles after the enable write", wait_cycles);
      return;
    end
    #0.1;
    ing_valid = 1'b1;
    ing_desc = 64'h0000_0000_0000_0005;
    @(posedge clk) #0.1;
    ing_valid = 1'b0;
    ing_desc = '0;
    wait_cycles = 0;
    while (axi_arvalid !== 1'b1 && wait_cycles < 200) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (axi_arvalid !== 1'b1) begin
      $display("STALL no fill read 200 cycles after the event");
      return;
    end
    fill_id = axi_arid;
    repeat (4) @(posedge clk);
    #0.1;
    for (int beat = 0; beat < 2; beat++) begin
      axi_rvalid = 1'b1;
      axi_rid = fill_id;
      axi_rdata = {8{32'h5a5a_0000 + 32'(beat)}};
      axi_rresp = 2'b00;
      axi_rlast = (beat == 1);
      @(posedge clk) #0.1;
    end
    axi_rvalid = 1'b0;
    axi_rlast = 1'b0;
    wait_cycles = 0;
    while (dsp_valid !== 1'b1 && wait_cycles < 200) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (dsp_valid !== 1'b1)
      $display("STALL no dispatch 200 cycles after the fill");
  endtask

  // Sequence

  initial begin
    // flops start unknown, pins high
    repeat (3) @(posedge clk);

    // both resets together
    phase = "both resets";
    // Together, rst_n stays low until the fourth ring edge, as at power-up.
    @(posedge ring_clk) #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_checking = 1'b1;
    ring_checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #0.1 ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge ring_clk);

    // enable, credits, then one event
    phase = "after both resets";
    ring_write(8'h00, 32'h0000_0001);
    ring_write(8'h30, 32'h0000_0004);
    one_event();
    repeat (RUN_CYCLES) @(posedge clk);

    // core reset alone
    phase = "rst_n alone";
    core_reset();
    repeat (RESET_CYCLES) @(posedge clk);
    phase = "after rst_n alone";
    repeat (RUN_CYCLES) @(posedge clk);

    // ring reset alone
    phase = "ring_rst_n alone";
    ring_reset();
    repeat (RESET_CYCLES) @(posedge ring_clk);
    phase = "after ring_rst_n alone";
    repeat (RUN_CYCLES / 10) @(posedge ring_clk);
    ring_write(8'h00, 32'h0000_0001);
    repeat (RUN_CYCLES) @(posedge clk);

    #1;
    $display("FOURSTATE DONE core_checks %0d ring_checks %0d unknowns %0d", core_checks, ring_checks, unknowns);
    $finish;
  end

  initial begin
    #200_000;
    $display("FOURSTATE TIMEOUT");
    $finish;
  end

endmodule
