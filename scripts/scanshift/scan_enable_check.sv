// scan_en window of the top's shift constraints, for the shift bench
`timescale 1ps/1ps
module scan_enable_check #(
  parameter longint EARLIEST_PS = 1500,
  parameter longint LATEST_PS = 5000,
  parameter longint CYCLE_PS = 9408
) (
  input logic clk,
  input logic ring_clk,
  input logic scan_en
);

  logic   previous = 1'bx;
  longint launch_ps = -1;
  longint clk_rose_ps = -1;
  longint ring_clk_rose_ps = -1;
  int     changes = 0;
  int     judged = 0;
  int     violations = 0;
  bit     waiting = 1'b0;

  // A change counts from the last rising edge of each clock, and the next
  // edge that takes it must come at least one multicycle after that edge.
  task automatic changed_after(input string clock, input longint rose_ps);
    if (rose_ps < 0) begin
      violations++;
      $display("SCANEN FAIL window: scan_en changed at %0d ps before %s ever rose", $time, clock);
    end else if ($time - rose_ps < EARLIEST_PS || $time - rose_ps > LATEST_PS) begin
      violations++;
      $display("SCANEN FAIL window: scan_en changed at %0d ps, %0d ps after %s rose, outside %0d to %0d ps",
               $time, $time - rose_ps, clock, EARLIEST_PS, LATEST_PS);
    end
  endtask

  // The value that scan_en starts from at time 0 is not a change.
  initial previous = scan_en;

  always @(scan_en) begin
    if ($time == 0) begin
      previous = scan_en;
    end else if (scan_en !== 1'b0 && scan_en !== 1'b1) begin
      violations++;
      $display("SCANEN FAIL unknown: scan_en is %b at %0d ps", scan_en, $time);
    end else if (scan_en !== previous) begin
      if (waiting) begin
        violations++;
        $display("SCANEN FAIL window: scan_en changed at %0d ps, again before any clock rose", $time);
      end
      changed_after("clk", clk_rose_ps);
      changed_after("ring_clk", ring_clk_rose_ps);
      changes++;
      launch_ps = clk_rose_ps < ring_clk_rose_ps ? clk_rose_ps : ring_clk_rose_ps;
      waiting = 1'b1;
    end
    previous = scan_en;
  end

  task automatic rising(input string clock);
    if (scan_en !== 1'b0 && scan_en !== 1'b1) begin
      violations++;
      $display("SCANEN FAIL unknown: scan_en is %b where %s rose at %0d ps", scan_en, clock, $time);
    end
    if (waiting) begin
      if ($time - launch_ps < CYCLE_PS) begin
        violations++;
        $display("SCANEN FAIL window: %s rose at %0d ps, %0d ps after the edge before the change of scan_en",
                 clock, $time, $time - launch_ps);
      end
      judged++;
      waiting = 1'b0;
    end
  endtask

  always @(posedge clk) begin
    clk_rose_ps = $time;
    rising("clk");
  end

  always @(posedge ring_clk) begin
    ring_clk_rose_ps = $time;
    rising("ring_clk");
  end

  task automatic summary();
    $display("SCANEN DONE %0d %0d %0d", changes, judged, violations);
  endtask

endmodule
