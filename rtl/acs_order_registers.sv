// Order partition ring node and its registers
module acs_order_registers
  import acs_pkg::*;
(
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       ring_reset,
  input  logic                       ring_port_reset,
  input  logic                       ring_port_release,
  input  logic                       ring_in_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_BITS-1:0]       ring_out_data,

  input  logic                       clk,
  input  logic                       reset,
  input  logic                       appended,
  input  logic                       replayed,
  input  logic [CREDIT_BITS-1:0]     credits,
  input  logic [LIST_INDEX_BITS:0]   free_count,
  output logic                       credit_add_valid,
  output logic [CREDIT_BITS-1:0]     credit_add
);

  localparam int REGISTER_BITS = 32;
  localparam int SELECT_BITS = $clog2(RING_REGS);
  localparam int CREDIT_ADD = 0;
  localparam int FREE_ENTRIES = 1;
  localparam int APPENDS = 2;
  localparam int REPLAYS = 3;

  // event counters
  logic [REGISTER_BITS-1:0] appends;
  logic [REGISTER_BITS-1:0] replays;

  always_ff @(posedge clk) begin
    if (reset) begin
      appends <= '0;
      replays <= '0;
    end else begin
      appends <= appends + REGISTER_BITS'(appended);
      replays <= replays + REGISTER_BITS'(replayed);
    end
  end

  // register file seen by the ring
  logic [RING_REGS*REGISTER_BITS-1:0] read_values;

  always_comb begin
    read_values = '0;
    read_values[CREDIT_ADD*REGISTER_BITS +: REGISTER_BITS] = REGISTER_BITS'(credits);
    read_values[FREE_ENTRIES*REGISTER_BITS +: REGISTER_BITS] = REGISTER_BITS'(free_count);
    read_values[APPENDS*REGISTER_BITS +: REGISTER_BITS] = appends;
    read_values[REPLAYS*REGISTER_BITS +: REGISTER_BITS] = replays;
  end

  // ring node
  logic                     write_valid;
  logic [SELECT_BITS-1:0]    write_index;
  logic [REGISTER_BITS-1:0] write_data;

  // The free list counts every entry from reset on, so its copy does too.
  localparam logic [RING_REGS*REGISTER_BITS-1:0] RESET_VALUES =
    (RING_REGS*REGISTER_BITS)'(LIST_ENTRIES) << (FREE_ENTRIES*REGISTER_BITS);

  acs_ring_node #(
    .WRITABLE     (8'h01),
    .RESET_VALUES (RESET_VALUES)
  ) u_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_reset        (ring_reset),
    .ring_port_reset   (ring_port_reset),
    .ring_port_release (ring_port_release),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .reset             (reset),
    .write_valid       (write_valid),
    .write_index       (write_index),
    .write_data        (write_data),
    .write_allowed     (8'h01),
    .read_values       (read_values)
  );

  assign credit_add_valid = write_valid && write_index == SELECT_BITS'(CREDIT_ADD);
  assign credit_add = write_data[CREDIT_BITS-1:0];

endmodule
