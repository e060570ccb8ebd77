// Input buffer of a bank port, with the entries taking the pins directly.
// Every cycle the next free entry captures the pins, and the registered valid
// tells one cycle later whether that capture was a real transfer, in which case
// it is counted and the write position moves on. Each entry has its own clock
// gate, so a held entry needs no multiplexer.
module acs_bank_buffer #(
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
  output logic [COUNT_BITS-1:0]  count
);

  logic                  valid_pin;
  logic                  arrived;
  logic [INDEX_BITS-1:0] written;
  logic [INDEX_BITS-1:0] target;
  logic [COUNT_BITS-1:0] stored;
  logic                  room;

  // valid at the pin
  always_ff @(posedge clk) begin
    valid_pin <= in_valid;
  end

  assign arrived = valid_pin & ~port_reset;
  assign count = stored + COUNT_BITS'(arrived);
  assign target = written + INDEX_BITS'(arrived);
  assign room = count < COUNT_BITS'(DEPTH);

  // positions
  always_ff @(posedge clk) begin
    if (reset) begin
      written <= '0;
      oldest <= '0;
      stored <= '0;
    end else begin
      written <= target;
      oldest <= oldest + INDEX_BITS'(free_count);
      stored <= count - COUNT_BITS'(free_count);
    end
  end

  // entries
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             gated_clk;
    logic [WIDTH-1:0] data;

    acs_clock_gate u_gate (
      .clk         (clk),
      .enable      (room & (target == INDEX_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= in_data;
    end

    assign entries[index*WIDTH +: WIDTH] = data;
  end

endmodule
