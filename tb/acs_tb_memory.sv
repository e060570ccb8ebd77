// AXI4 slave memory behind the fabric stop, with random latency and injected errors
module acs_tb_memory
  import acs_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [5:0]   axi_arid,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,

  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [5:0]   axi_rid,
  output logic [255:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [5:0]   axi_awid,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,

  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [255:0] axi_wdata,
  input  logic [31:0]  axi_wstrb,
  input  logic         axi_wlast,

  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [5:0]   axi_bid,
  output logic [1:0]   axi_bresp
);

  // settings, changed by the test
  int latency_min = 4;
  int latency_max = 24;
  int ready_percent = 100;
  int interleave_percent = 0;
  bit unread_id_junk = 0;
  bit probe = 0;
  bit hold_line = 0;
  logic [33:0] held_line = 0;
  logic [31:0] salt = 0;
  logic [63:0] random_state = 64'h1;

  // injected errors: the next count accesses of a line answer resp
  logic [1:0] read_fault_resp [logic [33:0]];
  logic [1:0] read_fault_beat [logic [33:0]];
  int read_fault_count [logic [33:0]];
  logic [1:0] write_fault_resp [logic [33:0]];
  int write_fault_count [logic [33:0]];

  logic [511:0] lines [logic [33:0]];
  int protocol_errors = 0;

  typedef struct packed {
    logic [5:0] id;
    logic [511:0] data;
    logic [1:0] resp0;
    logic [1:0] resp1;
    logic [63:0] due;
    logic beat;
  } read_t;

  typedef struct packed {
    logic [5:0] id;
    logic [33:0] line;
    logic [1:0] resp;
  } write_t;

  typedef struct packed {
    logic [5:0] id;
    logic [33:0] line;
    logic [511:0] data;
    logic [1:0] resp;
    logic [63:0] due;
  } response_t;

  read_t reads [$];
  write_t writes [$];
  logic [255:0] write_beats [$];
  response_t responses [$];
  int read_current;
  int response_current;
  logic [63:0] cycle;
  int edges_after_reset;

  // held request of the last cycle, to check that valid stays and payload holds
  logic ar_held;
  logic [58:0] ar_last;
  logic aw_held;
  logic [58:0] aw_last;
  logic w_held;
  logic [288:0] w_last;

  function automatic void fail(input string message);
    protocol_errors++;
    $display("BENCH FAIL memory: %s at cycle %0d", message, cycle);
    $error("memory: %s", message);
  endfunction

  function automatic logic [511:0] line_data(input logic [33:0] line);
    if (lines.exists(line))
      return lines[line];
    return initial_line(line, salt);
  endfunction

  function automatic void inject_read_error(input logic [33:0] line, input logic [1:0] resp, input logic [1:0] beats,
                                            input int count);
    read_fault_resp[line] = resp;
    read_fault_beat[line] = beats;
    read_fault_count[line] = count;
  endfunction

  function automatic void inject_write_error(input logic [33:0] line, input logic [1:0] resp, input int count);
    write_fault_resp[line] = resp;
    write_fault_count[line] = count;
  endfunction

  function automatic logic [63:0] due_time();
    return cycle + 64'(random_range(random_state, latency_min, latency_max));
  endfunction

  function automatic void reset_state();
    reads.delete();
    writes.delete();
    write_beats.delete();
    responses.delete();
    read_current = -1;
    response_current = -1;
    ar_held = 0;
    aw_held = 0;
    w_held = 0;
  endfunction

  // read address
  function automatic void take_read();
    read_t entry;
    logic [33:0] line = axi_araddr[39:6];
    if (axi_arlen != 8'd1 || axi_arsize != 3'd5 || axi_arburst != 2'b01 || axi_araddr[5:0] != 0)
      fail($sformatf("read burst of arlen %0d arsize %0d arburst %0d at %h", axi_arlen, axi_arsize, axi_arburst,
                     axi_araddr));
    entry.id = axi_arid;
    entry.data = line_data(line);
    entry.resp0 = OKAY;
    entry.resp1 = OKAY;
    if (read_fault_count.exists(line) && read_fault_count[line] > 0) begin
      read_fault_count[line]--;
      if (read_fault_beat[line][0])
        entry.resp0 = read_fault_resp[line];
      if (read_fault_beat[line][1])
        entry.resp1 = read_fault_resp[line];
    end
    entry.due = due_time();
    entry.beat = 0;
    reads.push_back(entry);
  endfunction

  // write address, and write data matched in order
  function automatic void take_write();
    write_t entry;
    logic [33:0] line = axi_awaddr[39:6];
    if (axi_awlen != 8'd1 || axi_awsize != 3'd5 || axi_awburst != 2'b01 || axi_awaddr[5:0] != 0)
      fail($sformatf("write burst of awlen %0d awsize %0d awburst %0d at %h", axi_awlen, axi_awsize, axi_awburst,
                     axi_awaddr));
    entry.id = axi_awid;
    entry.line = line;
    entry.resp = OKAY;
    if (write_fault_count.exists(line) && write_fault_count[line] > 0) begin
      write_fault_count[line]--;
      entry.resp = write_fault_resp[line];
    end
    writes.push_back(entry);
  endfunction

  function automatic void take_beat();
    if (axi_wstrb != '1)
      fail($sformatf("write strobes %h", axi_wstrb));
    if (axi_wlast != (write_beats.size() % 2 == 1))
      fail($sformatf("wlast %0d on beat %0d of a burst", axi_wlast, write_beats.size() % 2));
    write_beats.push_back(axi_wdata);
  endfunction

  function automatic void match_writes();
    response_t response;
    while (writes.size() > 0 && write_beats.size() >= 2) begin
      response.id = writes[0].id;
      response.line = writes[0].line;
      response.resp = writes[0].resp;
      response.data = {write_beats[1], write_beats[0]};
      response.due = due_time();
      void'(writes.pop_front());
      void'(write_beats.pop_front());
      void'(write_beats.pop_front());
      responses.push_back(response);
    end
  endfunction

  // next read beat: the open burst, or any due one when interleaving
  function automatic int pick_read();
    int choice = -1;
    int count = 0;
    if (read_current >= 0 && !random_percent(random_state, interleave_percent))
      return read_current;
    for (int index = 0; index < reads.size(); index++) begin
      bit older_same_id = 0;
      for (int earlier = 0; earlier < index; earlier++)
        if (reads[earlier].id == reads[index].id)
          older_same_id = 1;
      if (reads[index].due <= cycle && !older_same_id) begin
        count++;
        if (random_next(random_state) % 32'(count) == 0)
          choice = index;
      end
    end
    if (choice < 0)
      return read_current;
    return choice;
  endfunction

  function automatic int pick_response();
    int choice = -1;
    int count = 0;
    for (int index = 0; index < responses.size(); index++) begin
      bit older_same_id = 0;
      for (int earlier = 0; earlier < index; earlier++)
        if (responses[earlier].id == responses[index].id)
          older_same_id = 1;
      if (responses[index].due <= cycle && !older_same_id && !(hold_line && responses[index].line == held_line)) begin
        count++;
        if (random_next(random_state) % 32'(count) == 0)
          choice = index;
      end
    end
    return choice;
  endfunction

  // Junk in the ID bits that the block does not read. It comes from the cycle count, so that it
  // leaves the latency and error draws as they were.
  function automatic logic [5:0] junk_id_bits();
    return unread_id_junk ? 6'(mix(cycle)) & UNREAD_ID_BITS : 6'b0;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n)
      edges_after_reset = 0;
    else if (edges_after_reset < 8)
      edges_after_reset++;

    // reset up to the third edge after the pin rises, with junk responses offered while the ports are gated
    if (!rst_n || edges_after_reset < 4) begin
      reset_state();
      axi_arready <= #DRIVE_DELAY 0;
      axi_awready <= #DRIVE_DELAY 0;
      axi_wready <= #DRIVE_DELAY 0;
      axi_rvalid <= #DRIVE_DELAY probe && edges_after_reset < 3;
      axi_rid <= #DRIVE_DELAY 6'(random_next(random_state));
      axi_rdata <= #DRIVE_DELAY random_beat(random_state);
      axi_rresp <= #DRIVE_DELAY OKAY;
      axi_rlast <= #DRIVE_DELAY 1;
      axi_bvalid <= #DRIVE_DELAY probe && edges_after_reset < 3;
      axi_bid <= #DRIVE_DELAY 6'(random_next(random_state));
      axi_bresp <= #DRIVE_DELAY OKAY;
    end else begin

      // stable requests
      if (ar_held && (!axi_arvalid || {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} != ar_last))
        fail($sformatf("read address %h of ID %h changed to %h of ID %h (arvalid %b) before arready", ar_last[52:13],
                       ar_last[58:53], axi_araddr, axi_arid, axi_arvalid));
      if (aw_held && (!axi_awvalid || {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} != aw_last))
        fail($sformatf("write address %h of ID %h changed to %h of ID %h (awvalid %b) before awready", aw_last[52:13],
                       aw_last[58:53], axi_awaddr, axi_awid, axi_awvalid));
      if (w_held && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_last))
        fail($sformatf("write data changed or withdrawn (wvalid %b) before wready", axi_wvalid));
      ar_held = axi_arvalid && !axi_arready;
      ar_last = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst};
      aw_held = axi_awvalid && !axi_awready;
      aw_last = {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst};
      w_held = axi_wvalid && !axi_wready;
      w_last = {axi_wdata, axi_wstrb, axi_wlast};

      // requests taken at this edge
      if (axi_arvalid && axi_arready)
        take_read();
      if (axi_awvalid && axi_awready)
        take_write();
      if (axi_wvalid && axi_wready)
        take_beat();
      match_writes();

      // read beat taken at this edge
      if (axi_rvalid && axi_rready) begin
        if (reads[read_current].beat) begin
          reads.delete(read_current);
          read_current = -1;
        end else begin
          reads[read_current].beat = 1;
        end
      end

      // write response taken at this edge
      if (axi_bvalid && axi_bready) begin
        if (responses[response_current].resp == OKAY)
          lines[responses[response_current].line] = responses[response_current].data;
        responses.delete(response_current);
        response_current = -1;
      end

      // next read beat
      if (!axi_rvalid || axi_rready)
        read_current = pick_read();
      if (read_current >= 0) begin
        axi_rvalid <= #DRIVE_DELAY 1;
        axi_rid <= #DRIVE_DELAY reads[read_current].id | junk_id_bits();
        axi_rdata <= #DRIVE_DELAY reads[read_current].data[256*reads[read_current].beat +: 256];
        axi_rresp <= #DRIVE_DELAY reads[read_current].beat ? reads[read_current].resp1 : reads[read_current].resp0;
        axi_rlast <= #DRIVE_DELAY reads[read_current].beat;
      end else begin
        axi_rvalid <= #DRIVE_DELAY 0;
      end

      // next write response
      if (!axi_bvalid || axi_bready)
        response_current = pick_response();
      if (response_current >= 0) begin
        axi_bvalid <= #DRIVE_DELAY 1;
        axi_bid <= #DRIVE_DELAY responses[response_current].id | junk_id_bits();
        axi_bresp <= #DRIVE_DELAY responses[response_current].resp;
      end else begin
        axi_bvalid <= #DRIVE_DELAY 0;
      end

      axi_arready <= #DRIVE_DELAY random_percent(random_state, ready_percent);
      axi_awready <= #DRIVE_DELAY random_percent(random_state, ready_percent);
      axi_wready <= #DRIVE_DELAY random_percent(random_state, ready_percent);
    end
  end

  initial begin
    cycle = 0;
    edges_after_reset = 0;
    reset_state();
    axi_arready = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_rvalid = 0;
    axi_rid = 0;
    axi_rdata = 0;
    axi_rresp = 0;
    axi_rlast = 0;
    axi_bvalid = 0;
    axi_bid = 0;
    axi_bresp = 0;
  end

endmodule
