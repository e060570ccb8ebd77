// Queue manager: offers the descriptors that the test queues, in order
module acs_tb_queue_manager
  import acs_tb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  output logic        ing_valid,
  input  logic        ing_ready,
  output logic [63:0] ing_desc
);

  // settings, changed by the test
  int idle_percent = 0;
  bit probe = 0;
  logic [63:0] random_state = 64'h2;

  logic [63:0] queue [$];
  int edges_after_reset;
  longint taken = 0;

  // a descriptor that no test sends, offered while the port must be gated
  localparam logic [63:0] PROBE_DESC = 64'hFFFF_FF00_FFFF_FFF0;

  function automatic void push(input logic [63:0] desc);
    queue.push_back(desc);
  endfunction

  function automatic int waiting();
    return queue.size();
  endfunction

  always @(posedge clk) begin
    if (!rst_n)
      edges_after_reset = 0;
    else if (edges_after_reset < 8)
      edges_after_reset++;

    // in reset up to the third edge after the pin rises
    if (!rst_n || edges_after_reset < 4) begin
      queue.delete();
      ing_valid <= #DRIVE_DELAY probe;
      ing_desc <= #DRIVE_DELAY PROBE_DESC;
    end else begin
      if (ing_valid && ing_ready) begin
        void'(queue.pop_front());
        taken++;
      end

      // a descriptor once offered stays offered until taken
      if (queue.size() > 0 && ((ing_valid && !ing_ready) || !random_percent(random_state, idle_percent))) begin
        ing_valid <= #DRIVE_DELAY 1;
        ing_desc <= #DRIVE_DELAY queue[0];
      end else begin
        ing_valid <= #DRIVE_DELAY 0;
      end
    end
  end

  initial begin
    edges_after_reset = 0;
    ing_valid = 0;
    ing_desc = 0;
  end

endmodule
