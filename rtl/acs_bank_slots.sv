// List slots of a bank: owner line, events not yet back, failed flag
module acs_bank_slots
  import acs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  output logic                     free_any,
  output logic [SLOT_BITS-1:0]     free_slot,
  output logic [4:0]               in_use,

  input  logic [SLOT_BITS-1:0]     lookup_slot,
  output logic                     lookup_way,
  output logic [SET_BITS-1:0]      lookup_set,

  input  logic [SLOT_BITS-1:0]     count_slot,
  output logic [LIST_INDEX_BITS:0] count,

  input  logic [SLOT_BITS-1:0]     check_slot,
  output logic                     check_last,
  output logic                     check_failed,

  input  logic                     allocate,
  input  logic                     allocate_way,
  input  logic [SET_BITS-1:0]      allocate_set,
  input  logic                     append,
  input  logic [SLOT_BITS-1:0]     append_slot,
  input  logic                     arrive,
  input  logic                     fail,
  input  logic [SLOT_BITS-1:0]     fail_slot
);

  localparam int COUNT_BITS = LIST_INDEX_BITS + 1;

  logic [SLOTS-1:0]      busy;
  logic [SLOTS-1:0]      free_select;
  logic [SLOTS-1:0]      failed;
  logic [SLOTS-1:0]      last;
  logic [SLOTS-1:0]      way;
  logic [SET_BITS-1:0]   set [SLOTS];
  logic [COUNT_BITS-1:0] outstanding [SLOTS];

  // first free slot, as a number and as a one-hot select
  always_comb begin
    free_any = 1'b0;
    free_slot = '0;
    free_select = '0;
    for (int index = 0; index < SLOTS; index++) begin
      free_select[index] = ~busy[index] & ~free_any;
      if (free_select[index])
        free_slot = SLOT_BITS'(index);
      free_any = free_any | ~busy[index];
    end
  end

  always_comb begin
    in_use = '0;
    for (int index = 0; index < SLOTS; index++)
      in_use = in_use + 5'(busy[index]);
  end

  // lookups
  assign lookup_way = way[lookup_slot];
  assign lookup_set = set[lookup_slot];

  for (genvar index = 0; index < SLOTS; index++) begin : g_last
    assign last[index] = outstanding[index] == COUNT_BITS'(1);
  end

  assign count = outstanding[count_slot];
  assign check_last = last[check_slot];
  assign check_failed = failed[check_slot];

  // Each slot has its own counter, so the slot number taken from the tag word
  // late in the loop cycle only selects, and never feeds an adder.
  for (genvar index = 0; index < SLOTS; index++) begin : g_count
    always_ff @(posedge clk) begin
      if (allocate & free_select[index])
        outstanding[index] <= COUNT_BITS'(1);
      else if (append & (append_slot == SLOT_BITS'(index)))
        outstanding[index] <= outstanding[index] + COUNT_BITS'(1);
      else if (arrive & (check_slot == SLOT_BITS'(index)))
        outstanding[index] <= outstanding[index] - COUNT_BITS'(1);
    end
  end

  // the first free slot takes its line in every cycle
  always_ff @(posedge clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      if (free_select[index]) begin
        way[index] <= allocate_way;
        set[index] <= allocate_set;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      failed <= '0;
    end else begin
      for (int index = 0; index < SLOTS; index++) begin
        if (allocate & free_select[index]) begin
          busy[index] <= 1'b1;
          failed[index] <= 1'b0;
        end
      end
      if (arrive & check_last)
        busy[check_slot] <= 1'b0;
      if (fail)
        failed[fail_slot] <= 1'b1;
    end
  end

endmodule
