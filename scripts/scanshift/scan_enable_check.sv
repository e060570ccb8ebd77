// scan_en window of the top's multicycle exception, for the shift bench
`timescale 1ps/1ps
module scan_enable_check #(
  parameter longint WINDOW_PS = 9408
) (
  input logic clk,
  input logic ring_clk,
  input logic scan_en
);

  logic   previous = 1'bx;
  longint changed_ps = -1;
  longint clk_rose_ps = -1;
  longint ring_clk_rose_ps = -1;
  int     changes = 0;
  int     judged = 0;
  int     violations = 0;
  bit     waiting = 1'b0;

  // The value that scan_en starts from at time 0 is not a change.
  initial previous = scan_en;

  always @(scan_en) begin
    if ($time == 0) begin
      previous = scan_en;
    end else if (scan_en !== 1'b0 && scan_en !== 1'b1) begin
      violations++;
      $display("SCANEN FAIL unknown: scan_en is %b at %0d ps", scan_en, $time);
    end else if (scan_en !== previous) begin
      if (changes > 0 && $time - changed_ps < WINDOW_PS) begin
        violations++;
        $display("SCANEN FAIL window: scan_en changed at %0d ps, %0d ps after its previous change",
                 $time, $time - changed_ps);
      end
      if ($time == clk_rose_ps || $time == ring_clk_rose_ps) begin
        violations++;
        $display("SCANEN FAIL window: scan_en changed at %0d ps, in the same step as a rising clock",
                 $time);
      end
      changes++;
      changed_ps = $time;
      waiting = 1'b1;
    end
    previous = scan_en;
  end

  task automatic rising(input string clock);
    if (scan_en !== 1'b0 && scan_en !== 1'b1) begin
      violations++;
      $display("SCANEN FAIL unknown: scan_en is %b where %s rose at %0d ps", scan_en, clock, $time);
    end
    if (changes > 0 && $time - changed_ps < WINDOW_PS) begin
      violations++;
      $display("SCANEN FAIL window: %s rose at %0d ps, %0d ps after scan_en changed at %0d ps",
               clock, $time, $time - changed_ps, changed_ps);
    end
    if (waiting) begin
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
