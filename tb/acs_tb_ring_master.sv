// Ring master: sends packets at ring_in and collects them at ring_out, in order
module acs_tb_ring_master
  import acs_tb_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);

  // settings, changed by the test
  int gap_percent = 0;
  int write_gap = 8;
  int data_gap = 0;
  int idle_after_reset = 0;
  bit probe = 0;
  logic [63:0] random_state = 64'h4;

  typedef struct packed {
    logic [7:0] command;
    logic [7:0] address;
    logic [31:0] data;
  } packet_t;

  packet_t outgoing [$];
  packet_t answers [$];
  packet_t sending;
  int byte_index;
  int idle;
  int pause;
  logic [47:0] arriving;
  int arrived;
  int edges_after_reset;
  longint ring_cycle = 0;

  // ring edges at which the first and last bytes of the last packet were driven
  longint first_byte_cycle = 0;
  longint last_byte_cycle = 0;

  // writes sent exactly write_gap idle cycles after the write ahead of them
  bit write_ahead = 0;
  int writes_at_gap = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL ring master: %s at ring cycle %0d", message, ring_cycle);
    $error("ring master: %s", message);
  endfunction

  function automatic void post(input logic [7:0] command, input logic [7:0] address, input logic [31:0] data);
    packet_t packet;
    packet.command = command;
    packet.address = address;
    packet.data = data;
    outgoing.push_back(packet);
  endfunction

  function automatic bit idle_now();
    return outgoing.size() == 0 && byte_index == 0;
  endfunction

  // packets posted while the reset is still in force go out in the first cycle after it
  always @(negedge ring_rst_n) begin
    outgoing.delete();
    answers.delete();
  end

  // next answer, or a time-out after the given ring cycles
  task automatic collect(output logic [7:0] command, output logic [7:0] address, output logic [31:0] data,
                         input int limit, output bit timed_out);
    packet_t answer;
    int waited = 0;
    while (answers.size() == 0 && waited < limit) begin
      @(posedge ring_clk);
      waited++;
    end
    timed_out = answers.size() == 0;
    answer = timed_out ? '0 : answers.pop_front();
    command = answer.command;
    address = answer.address;
    data = answer.data;
  endtask

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n)
      edges_after_reset = 0;
    else if (edges_after_reset < 8)
      edges_after_reset++;

    // Reset drops every packet in flight. Junk bytes are offered up to the third edge after the pin
    // rises and must be ignored, and the first byte of a posted packet is sampled at the fourth, or
    // idle_after_reset edges later. The probe ends by itself with the junk byte at the third edge,
    // because the test posts its first packet as soon as the pin has risen.
    if (!ring_rst_n || edges_after_reset < 3) begin
      byte_index = 0;
      idle = idle_after_reset;
      pause = 0;
      arrived = 0;
      write_ahead = 0;
      ring_in_valid <= #DRIVE_DELAY probe;
      ring_in_data <= #DRIVE_DELAY 8'(random_next(random_state));
      if (ring_rst_n && edges_after_reset == 2)
        probe = 0;
    end else begin

      // sender
      if (byte_index == 0 && idle > 0) begin
        idle--;
        ring_in_valid <= #DRIVE_DELAY 0;
      end else if (byte_index == 0 && outgoing.size() == 0) begin
        ring_in_valid <= #DRIVE_DELAY 0;
      end else if (byte_index > 0 && pause > 0) begin
        pause--;
        ring_in_valid <= #DRIVE_DELAY 0;
      end else if (byte_index > 0 && random_percent(random_state, gap_percent)) begin
        ring_in_valid <= #DRIVE_DELAY 0;
      end else begin
        logic [47:0] bytes;
        if (byte_index == 0) begin
          sending = outgoing.pop_front();
          if (write_ahead && sending.command[COMMAND_WRITE] && ring_cycle - last_byte_cycle - 1 == longint'(write_gap))
            writes_at_gap++;
          first_byte_cycle = ring_cycle;
        end
        bytes = {sending.data, sending.address, sending.command};
        ring_in_valid <= #DRIVE_DELAY 1;
        ring_in_data <= #DRIVE_DELAY bytes[8*byte_index +: 8];
        if (byte_index == 5) begin
          byte_index = 0;
          last_byte_cycle = ring_cycle;
          write_ahead = sending.command[COMMAND_WRITE];
          if (sending.command[COMMAND_WRITE])
            idle = write_gap;
        end else begin
          if (byte_index == 2)
            pause = data_gap;
          byte_index++;
        end
      end

      // receiver
      if (ring_out_valid) begin
        arriving[8*arrived +: 8] = ring_out_data;
        if (arrived == 5) begin
          answers.push_back({arriving[7:0], arriving[15:8], arriving[47:16]});
          arrived = 0;
        end else begin
          arrived++;
        end
      end
    end
  end

  initial begin
    byte_index = 0;
    idle = 0;
    pause = 0;
    arrived = 0;
    edges_after_reset = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
  end

endmodule
