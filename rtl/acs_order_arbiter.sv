// Dispatch grants and dispatch credits
module acs_order_arbiter
  import acs_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic [BANKS-1:0]       context_ready,
  input  logic                   credit_return,
  input  logic                   credit_add_valid,
  input  logic [CREDIT_BITS-1:0] credit_add,
  output logic [BANKS-1:0]       pop_q,
  output logic [CREDIT_BITS-1:0] credits
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int COUNT_BITS = $clog2(CONTEXT_DEPTH + 1);

  // contexts waiting in each bank
  logic [COUNT_BITS-1:0] contexts [BANKS];
  logic [BANKS-1:0]      request;

  // A context announced at the pin flop this cycle can be granted at once, which keeps the grant
  // register at edge 5 of an uncontended hit.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      request[bank] = credits != '0 && (contexts[bank] != '0 || context_ready[bank]);
    end
  end

  // round-robin grant
  logic [BANKS-1:0]     grant;
  logic [BANK_BITS-1:0] grant_index;
  logic [BANK_BITS-1:0] previous;

  acs_order_round_robin u_choice (
    .request     (request),
    .previous    (previous),
    .grant       (grant),
    .grant_index (grant_index)
  );

  // credits saturate at 255
  logic                 granting;
  logic [CREDIT_BITS:0] credit_gain;
  logic [CREDIT_BITS:0] credit_left;

  assign granting = request != '0;
  assign credit_gain = (CREDIT_BITS + 1)'(credits)
                     + (CREDIT_BITS + 1)'(credit_add_valid ? credit_add : '0)
                     + (CREDIT_BITS + 1)'(credit_return);
  assign credit_left = granting ? credit_gain - 1'b1 : credit_gain;

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        contexts[bank] <= '0;
      end
      previous <= '0;
      pop_q <= '0;
      credits <= '0;
    end else begin
      for (int bank = 0; bank < BANKS; bank++) begin
        contexts[bank] <= contexts[bank] + COUNT_BITS'(context_ready[bank]) - COUNT_BITS'(grant[bank]);
      end
      if (granting) begin
        previous <= grant_index;
      end
      pop_q <= grant;
      credits <= credit_left[CREDIT_BITS] ? '1 : credit_left[CREDIT_BITS-1:0];
    end
  end

endmodule
