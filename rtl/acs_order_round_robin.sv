// Four-way round-robin choice that starts after the previous winner
module acs_order_round_robin
  import acs_pkg::*;
(
  input  logic [BANKS-1:0]         request,
  input  logic [$clog2(BANKS)-1:0] previous,
  output logic [BANKS-1:0]         grant,
  output logic [$clog2(BANKS)-1:0] grant_index
);

  logic [$clog2(BANKS)-1:0] candidate;

  // nearest requester after the previous winner wins
  always_comb begin
    grant = '0;
    grant_index = previous;
    candidate = previous;
    for (int step = BANKS; step >= 1; step--) begin
      candidate = previous + $clog2(BANKS)'(step);
      if (request[candidate]) begin
        grant = BANKS'(1) << candidate;
        grant_index = candidate;
      end
    end
  end

endmodule
