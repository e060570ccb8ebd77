// Dispatch crossbar. The grant from the order partition is registered here at
// the same edge at which each bank registers it, so level 1 captures the head
// of the granted bank's context queue at the edge at which the bank pops it.
// Level 1 has one register set per bank pair and level 2 is the dispatch port.
module acs_top_crossbar
  import acs_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          rst_n,
  input  logic                          port_release,
  input  logic                          scan_en,

  input  logic [BANKS-1:0]              ctx_pop,
  input  logic [BANKS*DESC_BITS-1:0]    ctx_desc,
  input  logic [BANKS*CONTEXT_BITS-1:0] ctx_data,
  input  logic [BANKS-1:0]              ctx_way,
  input  logic [BANKS*SET_BITS-1:0]     ctx_set,
  input  logic [BANKS-1:0]              ctx_unlocked,
  input  logic [BANKS-1:0]              ctx_error,

  output logic                          dsp_valid,
  output logic [DESC_BITS-1:0]          dsp_desc,
  output logic [CONTEXT_BITS-1:0]       dsp_ctx,
  output logic [HANDLE_BITS-1:0]        dsp_handle,
  output logic                          dsp_unlocked,
  output logic                          dsp_error,
  output logic [31:0]                   events_out
);

  // desc, data, way, set, unlocked, error
  localparam int PAYLOAD_BITS = DESC_BITS + CONTEXT_BITS + 1 + SET_BITS + 2;

  logic [BANKS-1:0]                     pop_select;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0]   bank_payload;
  logic [1:0]                           pair_valid;
  logic [1:0]                           pair_member;
  logic [1:0][PAYLOAD_BITS-1:0]         pair_payload;
  logic                                 port_valid;
  logic                                 port_clk;
  logic [1:0]                           port_bank;
  logic [PAYLOAD_BITS-1:0]              port_payload;
  logic                                 dispatched;

  // grant at edge 6
  always_ff @(posedge clk) begin
    if (reset)
      pop_select <= '0;
    else
      pop_select <= ctx_pop;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    assign bank_payload[bank] = {
      ctx_desc[bank*DESC_BITS +: DESC_BITS],
      ctx_data[bank*CONTEXT_BITS +: CONTEXT_BITS],
      ctx_way[bank],
      ctx_set[bank*SET_BITS +: SET_BITS],
      ctx_unlocked[bank],
      ctx_error[bank]
    };
  end

  // level 1 at edge 7, one register set per pair. The selects are one-hot, so
  // each bit is a plain AND-OR with no inverted select.
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    logic pair_clk;

    acs_clock_gate u_gate (
      .clk         (clk),
      .enable      (pop_select[2*pair] | pop_select[2*pair+1]),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_member[pair] <= pop_select[2*pair+1];
      pair_payload[pair] <= ({PAYLOAD_BITS{pop_select[2*pair]}} & bank_payload[2*pair]) | ({PAYLOAD_BITS{pop_select[2*pair+1]}} & bank_payload[2*pair+1]);
    end

    always_ff @(posedge clk) begin
      if (reset)
        pair_valid[pair] <= 1'b0;
      else
        pair_valid[pair] <= pop_select[2*pair] | pop_select[2*pair+1];
    end
  end

  // level 2 at edge 8, the dispatch port
  acs_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (pair_valid[0] | pair_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_bank <= pair_valid[1] ? {1'b1, pair_member[1]} : {1'b0, pair_member[0]};
    port_payload <= ({PAYLOAD_BITS{pair_valid[0]}} & pair_payload[0]) | ({PAYLOAD_BITS{pair_valid[1]}} & pair_payload[1]);
  end

  always_ff @(posedge clk) begin
    if (reset)
      port_valid <= 1'b0;
    else
      port_valid <= pair_valid[0] | pair_valid[1];
  end

  acs_port_gate u_dsp_valid_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (port_valid),
    .gated        (dsp_valid)
  );

  assign dsp_desc = port_payload[PAYLOAD_BITS-1 -: DESC_BITS];
  assign dsp_ctx = port_payload[PAYLOAD_BITS-DESC_BITS-1 -: CONTEXT_BITS];
  assign dsp_handle = {port_bank, port_payload[SET_BITS+2], port_payload[SET_BITS+1:2]};
  // The flags leave low outside a dispatch, so they are never unknown after reset.
  assign dsp_unlocked = port_payload[1] & dsp_valid;
  assign dsp_error = port_payload[0] & dsp_valid;

  // Dispatches are counted here for the ring's EVENTS_OUT. Counted at the ring
  // node, the valid crossed the partition row twice in one cycle, and now only
  // the node's copy of the count goes that way. The count takes a registered
  // copy of the valid: the placer put the adder beside the ring node, and the
  // gate's inverter that it shared with dsp_unlocked then crossed the row and
  // back (293 ps over, trial run 58).
  always_ff @(posedge clk) begin
    if (reset)
      dispatched <= 1'b0;
    else
      dispatched <= dsp_valid;
  end

  always_ff @(posedge clk) begin
    if (reset)
      events_out <= '0;
    else
      events_out <= events_out + 32'(dispatched);
  end

endmodule
