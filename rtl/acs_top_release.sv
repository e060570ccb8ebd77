// Release port and fan-out to the banks. The port register takes a beat
// whenever rel_ready is high and passes it to the bank named by its handle in
// the next cycle. The registered ready only rises while every bank has a
// release place left for that beat and for the one that may be in the port.
module acs_top_release
  import acs_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   rst_n,
  input  logic                   port_release,
  input  logic                   scan_en,
  input  logic                   init_all,

  input  logic                   rel_valid,
  output logic                   rel_ready,
  input  logic [HANDLE_BITS-1:0] rel_handle,
  input  logic                   rel_half,
  input  logic [BEAT_BITS-1:0]   rel_data,
  input  logic [MASK_BITS-1:0]   rel_mask,
  input  logic                   rel_last,
  output logic                   release_taken,

  output logic [BANKS-1:0]       rls_valid,
  output logic                   rls_way,
  output logic [SET_BITS-1:0]    rls_set,
  output logic                   rls_half,
  output logic [BEAT_BITS-1:0]   rls_data,
  output logic [MASK_BITS-1:0]   rls_mask,
  output logic                   rls_last,
  input  logic [BANKS-1:0]       rls_credit
);

  // handle, half, data, mask, last
  localparam int BEAT_WIDTH = HANDLE_BITS + 1 + BEAT_BITS + MASK_BITS + 1;
  localparam int CREDIT_COUNT_BITS = $clog2(RELEASE_PLACES + 1);

  logic                                      ready;
  logic                                      port_valid;
  logic [BEAT_WIDTH-1:0]                     port_beat;
  logic                                      port_clk;
  logic [1:0]                                bank;
  logic [BANKS-1:0]                          room;
  logic [BANKS-1:0][CREDIT_COUNT_BITS-1:0]   credits;

  // port register
  acs_port_gate u_rel_ready_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (ready),
    .gated        (rel_ready)
  );

  acs_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rel_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat <= {rel_handle, rel_half, rel_data, rel_mask, rel_last};
  end

  // beat to its bank
  assign bank = port_beat[BEAT_WIDTH-1 -: 2];
  assign {rls_way, rls_set, rls_half, rls_data, rls_mask, rls_last} = port_beat[BEAT_WIDTH-3:0];
  assign release_taken = port_valid & rls_last;

  for (genvar index = 0; index < BANKS; index++) begin : g_bank
    assign rls_valid[index] = port_valid & (bank == 2'(index));
  end

  // The ready is decided before the bank of either beat is known, so every
  // bank must keep two places after this cycle's beat: one for the beat that
  // may be taken at the next edge, one for the beat taken at the edge after.
  for (genvar index = 0; index < BANKS; index++) begin : g_room
    assign room[index] = credits[index] > (CREDIT_COUNT_BITS'(1) + CREDIT_COUNT_BITS'(rls_valid[index]));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      port_valid <= rel_ready & rel_valid;
      ready <= init_all & (&room);
    end
  end

  // release credits, one per beat place in each bank
  always_ff @(posedge clk) begin
    if (reset)
      credits <= {BANKS{CREDIT_COUNT_BITS'(RELEASE_PLACES)}};
    else
      for (int index = 0; index < BANKS; index++)
        credits[index] <= credits[index] - CREDIT_COUNT_BITS'(rls_valid[index]) + CREDIT_COUNT_BITS'(rls_credit[index]);
  end

endmodule
