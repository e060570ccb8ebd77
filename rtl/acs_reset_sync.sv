// Reset synchroniser: immediate assertion, release on the clock
module acs_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset_port,
  output logic port_release,
  output logic reset_logic
);

  logic stage1_qn;
  logic stage2_qn;
  logic reset_delay;

  // Asynchronous stages, kept off the scan chains. Stage 1 is set by the pin and
  // loads 0, stage 2 is cleared by the pin and loads stage 1's QN, so stage 2's
  // QN is the active-high reset with no inverter between the stages.
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (rst_n),
    .RESETN (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .SETN   (1'b1),
    .RESETN (rst_n),
    .QN     (stage2_qn)
  );

  // synchronous reset for the logic
  always_ff @(posedge clk) begin
    reset_delay <= stage2_qn;
    reset_logic <= reset_delay;
  end

  assign reset_port = stage2_qn | reset_logic;

  // high until the edge before reset_logic falls, for the output port gates
  assign port_release = stage2_qn | reset_delay;

endmodule
