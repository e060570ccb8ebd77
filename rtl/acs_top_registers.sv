// Top registers at ring node 0, and the ring's return to the pins
module acs_top_registers
  import acs_pkg::*;
(
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      ring_reset,
  input  logic                      ring_port_reset,
  input  logic                      ring_port_release,

  input  logic                      ring_in_valid,
  input  logic [RING_BITS-1:0]      ring_in_data,
  output logic                      node_out_valid,
  output logic [RING_BITS-1:0]      node_out_data,
  input  logic                      return_valid,
  input  logic [RING_BITS-1:0]      return_data,
  output logic                      ring_out_valid,
  output logic [RING_BITS-1:0]      ring_out_data,

  input  logic [4:0]                init_done,
  input  logic                      event_taken,
  input  logic [31:0]               events_out,
  input  logic                      release_taken,
  output logic                      enable,
  output logic                      init_all,
  output logic [INDEX_BITS-1:0]     seed,
  output logic [AXI_ADDR_BITS-1:6]  base
);

  localparam int CONTROL = 0;
  localparam int HASH_SEED = 1;
  localparam int CONTEXT_BASE_LOW = 2;
  localparam int CONTEXT_BASE_HIGH = 3;

  logic                               write_valid;
  logic [2:0]                         write_index;
  logic [31:0]                        write_data;
  logic [RING_REGS-1:0]               write_allowed;
  logic [RING_REGS-1:0][31:0]         read_values;
  logic [31:0]                        events_in;
  logic                               release_counted;
  logic [31:0]                        releases;
  logic                               return_port_valid;

  acs_ring_node #(
    .WRITABLE (8'h0F)
  ) u_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_reset        (ring_reset),
    .ring_port_reset   (ring_port_reset),
    .ring_port_release (ring_port_release),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (node_out_valid),
    .ring_out_data     (node_out_data),
    .clk               (clk),
    .reset             (reset),
    .write_valid       (write_valid),
    .write_index       (write_index),
    .write_data        (write_data),
    .write_allowed     (write_allowed),
    .read_values       (read_values)
  );

  // Seed and base are frozen from the enable write on, so a flow's bank and
  // address never change while its line may be cached.
  assign write_allowed = {4'hF, {3{~enable}}, 1'b1};

  // control, seed and base
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      seed <= '0;
      base <= '0;
    end else if (write_valid) begin
      case (write_index)
        3'(CONTROL): enable <= enable | write_data[0];
        3'(HASH_SEED): seed <= write_data[INDEX_BITS-1:0];
        3'(CONTEXT_BASE_LOW): base[31:6] <= write_data[31:6];
        3'(CONTEXT_BASE_HIGH): base[AXI_ADDR_BITS-1:32] <= write_data[AXI_ADDR_BITS-33:0];
        default: ;
      endcase
    end
  end

  // counters. The release pulse comes from across the partition row, so it is
  // registered here before the add, and RELEASES counts one cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      init_all <= 1'b0;
      events_in <= '0;
      release_counted <= 1'b0;
      releases <= '0;
    end else begin
      init_all <= &init_done;
      events_in <= events_in + 32'(event_taken);
      release_counted <= release_taken;
      releases <= releases + 32'(release_counted);
    end
  end

  assign read_values[0] = {31'd0, enable};
  assign read_values[1] = {{(32-INDEX_BITS){1'b0}}, seed};
  assign read_values[2] = {base[31:6], 6'd0};
  assign read_values[3] = {{(64-AXI_ADDR_BITS){1'b0}}, base[AXI_ADDR_BITS-1:32]};
  assign read_values[4] = {30'd0, init_all, enable};
  assign read_values[5] = events_in;
  assign read_values[6] = events_out;
  assign read_values[7] = releases;

  // ring return from the last bank, registered at the pins
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      return_port_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      return_port_valid <= return_valid;
      ring_out_data <= return_data;
    end
  end

  acs_port_gate u_ring_out_valid_gate (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .port_release (ring_port_release),
    .value        (return_port_valid),
    .gated        (ring_out_valid)
  );

endmodule
