// Release port and fan-out to the banks. A beat is taken only while every bank
// has a release credit for it, so the port register never has to hold a beat:
// the ready for the next cycle allows for the beat that may arrive at this edge.
module acs_top_release
  import acs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  port_reset,
  input  logic                  init_all,

  input  logic                  rel_valid,
  output logic                  rel_ready,
  input  logic [HANDLE_BITS-1:0] rel_handle,
  input  logic                  rel_half,
  input  logic [BEAT_BITS-1:0]  rel_data,
  input  logic [MASK_BITS-1:0]  rel_mask,
  input  logic                  rel_last,
  output logic                  release_taken,

  output logic [BANKS-1:0]      rls_valid,
  output logic                  rls_way,
  output logic [SET_BITS-1:0]   rls_set,
  output logic                  rls_half,
  output logic [BEAT_BITS-1:0]  rls_data,
  output logic [MASK_BITS-1:0]  rls_mask,
  output logic                  rls_last,
  input  logic [BANKS-1:0]      rls_credit
);

  localparam int CREDIT_COUNT_BITS = $clog2(RELEASE_PLACES + 1);

  logic                                      ready;
  logic                                      port_valid;
  logic [1:0]                                port_bank;
  logic [BANKS-1:0][CREDIT_COUNT_BITS-1:0]   credits;
  logic [BANKS-1:0][CREDIT_COUNT_BITS-1:0]   credits_next;
  logic [BANKS-1:0]                          room;

  // port registers
  assign rel_ready = ready & ~port_reset;

  always_ff @(posedge clk) begin
    if (rel_ready) begin
      port_bank <= rel_handle[HANDLE_BITS-1 -: 2];
      rls_way <= rel_handle[SET_BITS];
      rls_set <= rel_handle[SET_BITS-1:0];
      rls_half <= rel_half;
      rls_data <= rel_data;
      rls_mask <= rel_mask;
      rls_last <= rel_last;
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= rel_valid & rel_ready;
  end

  assign release_taken = port_valid & rls_last;

  // route by the handle's bank
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign rls_valid[bank] = port_valid & (port_bank == 2'(bank));
    assign credits_next[bank] = credits[bank] - CREDIT_COUNT_BITS'(rls_valid[bank]) + CREDIT_COUNT_BITS'(rls_credit[bank]);

    // One credit for the beat that the current ready may still take, one for the next.
    assign room[bank] = ready ? (credits_next[bank] >= CREDIT_COUNT_BITS'(2)) : (credits_next[bank] != '0);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= {BANKS{CREDIT_COUNT_BITS'(RELEASE_PLACES)}};
      ready <= 1'b0;
    end else begin
      credits <= credits_next;
      ready <= init_all & (&room);
    end
  end

endmodule
