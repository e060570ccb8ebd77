// Replay grants, choice of bank and the replay port registers
module acs_order_replay
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic [BANKS-1:0]     grant,
  input  logic [BANKS-1:0]     ready_filled,
  input  logic [BANKS-1:0]     replay_open,
  output logic [BANKS-1:0]     replay_select,
  input  logic [SLOT_BITS-1:0] replay_slot,
  input  logic [DESC_BITS-1:0] replay_desc,

  output logic [BANKS-1:0]     want_q,
  output logic [BANKS-1:0]     valid_q,
  output logic [SLOT_BITS-1:0] slot_q,
  output logic [DESC_BITS-1:0] desc_q
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int GRANT_BITS = $clog2(CONTEXT_DEPTH + 1);

  // places reserved by each bank
  logic [GRANT_BITS-1:0] grants [BANKS];
  logic [BANKS-1:0]      request;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        grants[bank] <= '0;
      end
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        grants[bank] <= grants[bank] + GRANT_BITS'(grant[bank]) - GRANT_BITS'(replay_select[bank]);
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      request[bank] = replay_open[bank] && grants[bank] != '0;
    end
  end

  // bank choice
  logic [BANK_BITS-1:0] previous;
  logic [BANK_BITS-1:0] choice;
  logic [BANKS-1:0]     selected_q;

  acs_order_round_robin u_choice (
    .request     (request),
    .previous    (previous),
    .grant       (replay_select),
    .grant_index (choice)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      previous <= '0;
      selected_q <= '0;
      valid_q <= '0;
      want_q <= '0;
    end else begin
      if (request != '0) begin
        previous <= choice;
      end
      selected_q <= replay_select;
      valid_q <= selected_q;
      want_q <= ready_filled;
    end
  end

  // replay data, loaded in the cycle after the RAM read
  logic data_clk;

  acs_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (selected_q != '0),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    slot_q <= replay_slot;
    desc_q <= replay_desc;
  end

endmodule
