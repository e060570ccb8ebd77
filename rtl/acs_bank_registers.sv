// Bank status counters and the bank's node of the register ring
module acs_bank_registers
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 ring_clk,
  input  logic                 ring_rst_n,
  input  logic                 ring_reset,
  input  logic                 ring_port_reset,
  input  logic                 ring_port_release,
  input  logic                 ring_in_valid,
  input  logic [RING_BITS-1:0] ring_in_data,
  output logic                 ring_out_valid,
  output logic [RING_BITS-1:0] ring_out_data,

  input  logic [3:0]           entries_in_use,
  input  logic [4:0]           slots_in_use,
  input  logic                 initialised,
  input  logic                 hit,
  input  logic                 miss,
  input  logic                 fill_error,
  input  logic                 evict_error,
  input  logic [LINE_BITS-1:0] evict_error_line,
  input  logic                 release_error
);

  localparam logic [RING_REGS-1:0] WRITABLE = 8'h20;
  localparam int CLEAR_INDEX = 5;

  logic                 hit_seen;
  logic                 miss_seen;
  logic                 fill_error_seen;
  logic                 evict_error_seen;
  logic [LINE_BITS-1:0] evict_line_seen;
  logic                 release_error_seen;

  logic [31:0]          status;
  logic [31:0]          hits;
  logic [31:0]          misses;
  logic [31:0]          fill_errors;
  logic [31:0]          evict_errors;
  logic                 evict_line_valid;
  logic [LINE_BITS-1:0] evict_line;
  logic [31:0]          release_errors;

  logic        write_valid;
  logic [2:0]  write_index;
  logic [31:0] write_data;
  logic        clear;

  // event pulses, registered off the loop
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_seen <= 1'b0;
      miss_seen <= 1'b0;
      fill_error_seen <= 1'b0;
      evict_error_seen <= 1'b0;
      release_error_seen <= 1'b0;
    end else begin
      hit_seen <= hit;
      miss_seen <= miss;
      fill_error_seen <= fill_error;
      evict_error_seen <= evict_error;
      release_error_seen <= release_error;
    end
  end

  always_ff @(posedge clk) begin
    evict_line_seen <= evict_error_line;
  end

  // counters
  always_ff @(posedge clk) begin
    if (reset) begin
      status <= '0;
      hits <= '0;
      misses <= '0;
      fill_errors <= '0;
      evict_errors <= '0;
      release_errors <= '0;
    end else begin
      status <= {22'd0, initialised, slots_in_use, entries_in_use};
      hits <= hits + 32'(hit_seen);
      misses <= misses + 32'(miss_seen);
      fill_errors <= fill_errors + 32'(fill_error_seen);
      evict_errors <= evict_errors + 32'(evict_error_seen);
      release_errors <= release_errors + 32'(release_error_seen);
    end
  end

  // A write clears the failed line, and an error in the same cycle is kept.
  assign clear = write_valid & (write_index == 3'(CLEAR_INDEX));

  always_ff @(posedge clk) begin
    if (reset | (clear & ~evict_error_seen)) begin
      evict_line_valid <= 1'b0;
      evict_line <= '0;
    end else if (evict_error_seen & (clear | ~evict_line_valid)) begin
      evict_line_valid <= 1'b1;
      evict_line <= evict_line_seen;
    end
  end

  acs_ring_node #(
    .WRITABLE (WRITABLE)
  ) u_ring_node (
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
    .write_allowed     (WRITABLE),
    .read_values       ({32'd0,
                       release_errors,
                       evict_line_valid, 1'b0, evict_line,
                       evict_errors,
                       fill_errors,
                       misses,
                       hits,
                       status})
  );

endmodule
