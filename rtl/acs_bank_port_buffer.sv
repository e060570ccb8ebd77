// Input buffer of a bank port behind one register per pin.
// The port register takes the pins in every cycle, so each pin drives one flop
// and the fan-out to the entries starts behind it. A valid beat is counted from
// the cycle in which it sits in the port register, and moves into the next free
// entry at the following edge. Until then the reader takes it from the port
// register, which keeps the port's latency what it was without the register.
module acs_bank_port_buffer #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
  input  logic                   scan_en,
  input  logic                   in_valid,
  input  logic [WIDTH-1:0]       in_data,
  input  logic [1:0]             free_count,
  output logic [DEPTH*WIDTH-1:0] entries,
  output logic [INDEX_BITS-1:0]  oldest,
  output logic [COUNT_BITS-1:0]  count,
  output logic                   arrived,
  output logic [WIDTH-1:0]       port_data,
  output logic [INDEX_BITS-1:0]  written
);

  logic                  port_valid;
  logic [COUNT_BITS-1:0] stored;

  // positions wrap at DEPTH, which need not be a power of two
  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] position, input logic [1:0] step);
    logic [INDEX_BITS:0] sum;
    sum = (INDEX_BITS+1)'(position) + (INDEX_BITS+1)'(step);
    return (sum >= (INDEX_BITS+1)'(DEPTH)) ? INDEX_BITS'(sum - (INDEX_BITS+1)'(DEPTH)) : INDEX_BITS'(sum);
  endfunction

  // port register
  always_ff @(posedge clk) begin
    port_valid <= in_valid;
    port_data <= in_data;
  end

  assign arrived = port_valid & ~port_reset;
  assign count = stored + COUNT_BITS'(arrived);

  // positions
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
      oldest <= '0;
      stored <= '0;
    end else begin
      written <= advance(written, 2'(arrived));
      oldest <= advance(oldest, free_count);
      stored <= count - COUNT_BITS'(free_count);
    end
  end

  // The sender's credits keep the written entry free, so an arrival needs no room check.
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] data;

    acs_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrived & (written == INDEX_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= port_data;
    end

    assign entries[index*WIDTH +: WIDTH] = data;
  end

endmodule
