// Output port gate: closes at once on the reset pin, opens with the synchronous reset
module acs_port_gate #(
  parameter int WIDTH = 1,
  parameter bit IDLE = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_release,
  input  logic [WIDTH-1:0] value,
  output logic [WIDTH-1:0] gated
);

  logic open;

  // One gate flop per port, placed beside its pin. The pin sets it at once, and
  // it loads the synchroniser's release one edge before the logic leaves reset,
  // so it opens at the same edge as the logic. A single gate signal for the whole
  // partition could not reach both edges inside the port budget.
  DFFASRHQNx1_ASAP7_75t_R u_gate (
    .CLK    (clk),
    .D      (port_release),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (open)
  );

  assign gated = open ? value : {WIDTH{IDLE}};

endmodule
