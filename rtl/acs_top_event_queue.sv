// Event queue of one bank at the top, with its bypass and event credits
module acs_top_event_queue
  import acs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  input  logic                  arrive_valid,
  input  logic [DESC_BITS-1:0]  arrive_desc,
  input  logic [SET_BITS-1:0]   arrive_set,
  output logic                  full,

  output logic                  evt_valid,
  output logic [DESC_BITS-1:0]  evt_desc,
  output logic [SET_BITS-1:0]   evt_set,
  input  logic                  evt_credit
);

  localparam int ENTRY_WIDTH = DESC_BITS + SET_BITS;
  localparam int POINTER_BITS = $clog2(TOP_QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(TOP_QUEUE_DEPTH + 1);
  localparam int CREDIT_COUNT_BITS = $clog2(EVENT_PLACES + 1);

  logic [TOP_QUEUE_DEPTH-1:0][ENTRY_WIDTH-1:0] entries;
  logic [POINTER_BITS-1:0]                     write_pointer;
  logic [TOP_QUEUE_DEPTH-1:0]                  read_select;
  logic [COUNT_BITS-1:0]                       count;
  logic [CREDIT_COUNT_BITS-1:0]                credits;
  logic                                        empty;
  logic                                        has_credit;
  logic                                        bypass;
  logic                                        pop;
  logic                                        push;
  logic [ENTRY_WIDTH-1:0]                      head;
  logic [ENTRY_WIDTH-1:0]                      evt_entry;

  assign empty = (count == '0);
  assign full = (count == COUNT_BITS'(TOP_QUEUE_DEPTH));
  assign has_credit = (credits != '0);

  // An event passes the queue only while the queue is empty, which keeps a
  // bank's events in arrival order.
  assign bypass = arrive_valid & empty & has_credit;
  assign pop = ~empty & has_credit;
  assign push = arrive_valid & ~bypass;

  // bank pins. The read pointer is one-hot, so the head and the bypass are
  // one AND-OR per bit.
  always_comb begin
    head = '0;
    for (int index = 0; index < TOP_QUEUE_DEPTH; index++)
      head = head | ({ENTRY_WIDTH{read_select[index] & ~empty}} & entries[index]);
  end

  assign evt_entry = ({ENTRY_WIDTH{empty}} & {arrive_desc, arrive_set}) | head;
  assign evt_valid = bypass | pop;
  assign evt_desc = evt_entry[ENTRY_WIDTH-1:SET_BITS];
  assign evt_set = evt_entry[SET_BITS-1:0];

  // entries, each behind its own clock gate
  for (genvar index = 0; index < TOP_QUEUE_DEPTH; index++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    acs_clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == POINTER_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {arrive_desc, arrive_set};
    end

    assign entries[index] = entry;
  end

  // pointers and count
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_select <= TOP_QUEUE_DEPTH'(1);
      count <= '0;
    end else begin
      write_pointer <= write_pointer + POINTER_BITS'(push);
      read_select <= pop ? {read_select[TOP_QUEUE_DEPTH-2:0], read_select[TOP_QUEUE_DEPTH-1]} : read_select;
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // event credits, one per place in the bank's event buffer
  always_ff @(posedge clk) begin
    if (reset)
      credits <= CREDIT_COUNT_BITS'(EVENT_PLACES);
    else
      credits <= credits - CREDIT_COUNT_BITS'(evt_valid) + CREDIT_COUNT_BITS'(evt_credit);
  end

endmodule
