// One node of the register ring. Every byte passes an input register, a hold
// register and an output register, and a command byte waits in the hold register
// until its address byte has arrived, so the node can set the done and error bits
// before the command leaves. A write crosses to clk as a toggled request with held
// data and comes back as a toggled acknowledge, and the eight registers are
// mirrored from clk to ring_clk one at a time with the same kind of handshake.
// The write permissions cross bit by bit through their own synchronisers.
module acs_ring_node #(
  parameter bit [7:0] WRITABLE = 8'h00,
  parameter logic [255:0] RESET_VALUES = '0
) (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_reset,
  input  logic         ring_port_reset,
  input  logic         ring_port_release,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         clk,
  input  logic         reset,
  output logic         write_valid,
  output logic [2:0]   write_index,
  output logic [31:0]  write_data,
  input  logic [7:0]   write_allowed,
  input  logic [255:0] read_values
);

  // ring side
  logic             in_valid;
  logic [7:0]       in_data;
  logic             in_taken;
  logic [2:0]       arrival_position;
  logic             hold_valid;
  logic [7:0]       hold_data;
  logic [2:0]       hold_position;
  logic [1:0]       byte_select;
  logic             advance;
  logic             deciding;
  logic             targeted;
  logic             index_writable;
  logic             write_busy;
  logic             write_accepted;
  logic             write_refused;
  logic             packet_answered;
  logic             packet_targeted;
  logic             packet_write;
  logic             packet_accepted;
  logic [3:0]       packet_index;
  logic [31:0]      read_word;
  logic [7:0]       out_next;
  logic             out_valid;
  logic             packet_end;
  logic             write_launch;
  logic             write_request;
  logic             held_valid;
  logic [2:0]       held_index;
  logic [31:0]      held_data;
  logic             acknowledge_sync;
  logic             mirror_request_sync;
  logic             mirror_seen;
  logic             mirror_stall;
  logic             mirror_arrived;
  logic [7:0][31:0] mirror_values;
  logic [7:0]       mirror_read;
  logic             core_reset_sync;
  logic [7:0]       allowed_sync;

  // clk side
  logic             write_request_sync;
  logic             request_taken;
  logic             request_new;
  logic [1:0]       acknowledge_pipe;
  logic             acknowledge;
  logic             mirror_seen_sync;
  logic             mirror_busy;
  logic             mirror_request;
  logic [2:0]       mirror_next;
  logic             mirror_valid;
  logic [2:0]       mirror_index;
  logic [31:0]      mirror_value;

  // input port register
  always_ff @(posedge ring_clk) begin
    in_valid <= ring_in_valid;
    in_data <= ring_in_data;
  end

  assign in_taken = in_valid & ~ring_port_reset;

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      arrival_position <= 3'd0;
    else if (in_taken)
      arrival_position <= (arrival_position == 3'd5) ? 3'd0 : arrival_position + 3'd1;
  end

  // The hold register only stalls while it holds a command and no byte waits in
  // the input register, so the input register is free whenever it stalls.
  assign advance = ~(hold_valid & (hold_position == 3'd0) & ~in_taken);
  assign deciding = hold_valid & (hold_position == 3'd0) & in_taken;
  assign packet_end = hold_valid & (hold_position == 3'd5);
  assign byte_select = hold_position[1:0] - 2'd2;

  // decision on the address byte
  assign targeted = ~hold_data[7] & (in_data[7:4] == 4'd0);
  assign index_writable = ~in_data[3] & WRITABLE[in_data[2:0]] & allowed_sync[in_data[2:0]];
  assign write_busy = write_request ^ acknowledge_sync;
  assign write_accepted = targeted & hold_data[0] & index_writable & ~write_busy;
  assign write_refused = targeted & hold_data[0] & ~(index_writable & ~write_busy);

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      packet_targeted <= 1'b0;
      packet_accepted <= 1'b0;
    end else if (deciding) begin
      packet_targeted <= targeted;
      packet_accepted <= write_accepted;
    end else if (advance & packet_end) begin
      packet_targeted <= 1'b0;
      packet_accepted <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (deciding) begin
      packet_answered <= hold_data[7];
      packet_write <= hold_data[0];
      packet_index <= in_data[3:0];
    end
  end

  // outgoing byte
  assign read_word = packet_index[3] ? 32'd0 : mirror_values[packet_index[2:0]];

  always_comb begin
    out_next = hold_data;
    case (hold_position)
      3'd0: begin
        out_next[7] = hold_data[7] | targeted;
        out_next[6] = hold_data[6] | write_refused;
      end
      3'd1: begin
        if (~packet_answered & ~packet_targeted)
          out_next[7:4] = hold_data[7:4] - 4'd1;
      end
      default: begin
        if (packet_targeted & ~packet_write)
          out_next = read_word[{byte_select, 3'b000} +: 8];
      end
    endcase
  end

  // hold and output registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      hold_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      hold_valid <= advance ? in_taken : hold_valid;
      out_valid <= advance & hold_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset)
      ring_out_data <= 8'd0;
    else if (advance & hold_valid)
      ring_out_data <= out_next;
  end

  always_ff @(posedge ring_clk) begin
    if (advance) begin
      hold_data <= in_data;
      hold_position <= arrival_position;
    end
  end

  acs_port_gate u_ring_out_valid_gate (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .port_release (ring_port_release),
    .value        (out_valid),
    .gated        (ring_out_valid)
  );

  // write request to clk
  assign write_launch = advance & packet_end & packet_accepted;

  always_ff @(posedge ring_clk) begin
    // Constant lane selects: Yosys turns a variable one into a negative base,
    // which Verilator then reads as zero.
    for (int lane = 0; lane < 4; lane++) begin
      if (advance & hold_valid & packet_accepted & (hold_position >= 3'd2) & (byte_select == 2'(lane)))
        held_data[8*lane +: 8] <= hold_data;
    end
    if (write_launch)
      held_index <= packet_index[2:0];
  end

  // A ring reset clears the request toggle, which may toggle it once more. The
  // held valid bit falls at the same edge, so clk sees an empty request and only
  // acknowledges it.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      write_request <= 1'b0;
      held_valid <= 1'b0;
    end else if (write_launch) begin
      write_request <= ~write_request;
      held_valid <= 1'b1;
    end
  end

  acs_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // register mirrors from clk
  acs_sync u_mirror_request_sync (
    .clk (ring_clk),
    .d   (mirror_request),
    .q   (mirror_request_sync)
  );

  // A mirror of the register being read waits, so a read never mixes bytes of two values.
  assign mirror_stall = packet_targeted & ~packet_write & (mirror_index == packet_index[2:0]);
  assign mirror_arrived = (mirror_request_sync ^ mirror_seen) & ~mirror_stall;

  always_ff @(posedge ring_clk) begin
    if (~mirror_stall)
      mirror_seen <= mirror_request_sync;
  end

  acs_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (reset),
    .q   (core_reset_sync)
  );

  // A ring reset alone keeps the copies and their updates, so a read right
  // after it returns the core's values. While this side sees the core in
  // reset, the copies hold the registers' reset values instead, which also
  // leaves none unknown after power-up. The copy that a read is sending waits
  // for the read's end like a mirror does, so the read returns the value from
  // before the reset whole. A mirror sent before the core reset and arriving
  // during it is dropped.
  for (genvar index = 0; index < 8; index++) begin : g_mirror_read
    assign mirror_read[index] = packet_targeted & ~packet_write & (packet_index == 4'(index));
  end

  always_ff @(posedge ring_clk) begin
    for (int index = 0; index < 8; index++) begin
      if (core_reset_sync & ~mirror_read[index])
        mirror_values[index] <= RESET_VALUES[32*index +: 32];
      else if (mirror_arrived & mirror_valid & (mirror_index == 3'(index)))
        mirror_values[index] <= mirror_value;
    end
  end

  // The permissions are quasi-static, and each bit is either old or new for one
  // cycle. After a write they change two cycles ahead of the acknowledge, more
  // than the skew between the crossings, so a write that follows its
  // acknowledge always sees them.
  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_allowed
    acs_sync u_allowed_sync (
      .clk (ring_clk),
      .d   (write_allowed[bit_index]),
      .q   (allowed_sync[bit_index])
    );
  end

  // write on clk
  acs_sync u_write_request_sync (
    .clk (clk),
    .d   (write_request),
    .q   (write_request_sync)
  );

  assign request_new = write_request_sync ^ request_taken;

  always_ff @(posedge clk) begin
    request_taken <= write_request_sync;
    write_valid <= request_new & held_valid & ~reset & write_allowed[held_index];
    if (request_new) begin
      write_index <= held_index;
      write_data <= held_data;
    end
  end

  // acknowledge, three cycles after the write pulse
  always_ff @(posedge clk) begin
    acknowledge_pipe <= {acknowledge_pipe[0], request_taken};
    acknowledge <= acknowledge_pipe[1];
  end

  // mirror requests on clk
  acs_sync u_mirror_seen_sync (
    .clk (clk),
    .d   (mirror_seen),
    .q   (mirror_seen_sync)
  );

  assign mirror_busy = mirror_request ^ mirror_seen_sync;

  // Busy is tested first, so reset never changes held data that ring_clk may be
  // sampling, and an unknown toggle after power-up still takes the reset.
  always_ff @(posedge clk) begin
    if (mirror_busy) begin
      mirror_request <= mirror_request;
    end else if (reset) begin
      mirror_request <= 1'b0;
      mirror_next <= 3'd0;
      mirror_valid <= 1'b0;
    end else begin
      mirror_request <= ~mirror_request;
      mirror_next <= mirror_next + 3'd1;
      mirror_valid <= 1'b1;
      mirror_index <= mirror_next;
      mirror_value <= read_values[{mirror_next, 5'b00000} +: 32];
    end
  end

endmodule
