// Release port and fan-out to the banks. The port register takes a beat
// whenever rel_ready is high, and a skid register behind it catches the one
// beat that can arrive while the registered ready falls. The older of the two
// goes to the bank named by its handle once that bank has a release credit.
module acs_top_release
  import acs_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   port_reset,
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
  logic                                      skid_valid;
  logic [BEAT_WIDTH-1:0]                     skid_beat;
  logic                                      skid_clk;
  logic [BEAT_WIDTH-1:0]                     oldest;
  logic [1:0]                                bank;
  logic                                      forward;
  logic                                      port_forwarded;
  logic                                      keep_skid;
  logic                                      port_to_skid;
  logic                                      skid_valid_next;
  logic [BANKS-1:0][CREDIT_COUNT_BITS-1:0]   credits;

  // port register
  assign rel_ready = ready & ~port_reset;

  acs_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (rel_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_beat <= {rel_handle, rel_half, rel_data, rel_mask, rel_last};
  end

  // older beat to its bank
  assign oldest = ({BEAT_WIDTH{skid_valid}} & skid_beat) | ({BEAT_WIDTH{~skid_valid}} & port_beat);
  assign bank = oldest[BEAT_WIDTH-1 -: 2];
  assign forward = (skid_valid | port_valid) & (credits[bank] != '0);
  assign {rls_way, rls_set, rls_half, rls_data, rls_mask, rls_last} = oldest[BEAT_WIDTH-3:0];
  assign release_taken = forward & rls_last;

  for (genvar index = 0; index < BANKS; index++) begin : g_bank
    assign rls_valid[index] = forward & (bank == 2'(index));
  end

  // skid
  assign port_forwarded = forward & ~skid_valid;
  assign keep_skid = skid_valid & ~forward;
  assign port_to_skid = port_valid & ~port_forwarded & ~keep_skid;
  assign skid_valid_next = keep_skid | port_to_skid;

  acs_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (port_to_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= port_beat;
  end

  // A high ready means the skid is empty, so the port's own beat has left or
  // moves into the skid at the edge that loads a new one.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      port_valid <= rel_ready ? rel_valid : (port_valid & ~port_forwarded & ~port_to_skid);
      skid_valid <= skid_valid_next;
      ready <= init_all & ~skid_valid_next;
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
