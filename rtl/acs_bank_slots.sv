// List slots of a bank: owner line, events not yet back, failed flag
module acs_bank_slots
  import acs_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  output logic                  free_any,
  output logic [SLOT_BITS-1:0]  free_slot,
  output logic [4:0]            in_use,

  input  logic [SLOT_BITS-1:0]  lookup_slot,
  output logic                  lookup_way,
  output logic [SET_BITS-1:0]   lookup_set,

  input  logic [SLOT_BITS-1:0]  check_slot,
  output logic                  check_last,
  output logic                  check_failed,

  input  logic                  allocate,
  input  logic                  allocate_way,
  input  logic [SET_BITS-1:0]   allocate_set,
  input  logic                  append,
  input  logic [SLOT_BITS-1:0]  append_slot,
  input  logic                  arrive,
  input  logic                  fail,
  input  logic [SLOT_BITS-1:0]  fail_slot
);

  localparam int COUNT_BITS = LIST_INDEX_BITS + 1;

  logic [SLOTS-1:0]      busy;
  logic [SLOTS-1:0]      failed;
  logic [SLOTS-1:0]      last;
  logic [SLOTS-1:0]      way;
  logic [SET_BITS-1:0]   set [SLOTS];
  logic [COUNT_BITS-1:0] outstanding [SLOTS];

  logic [SLOT_BITS-1:0]  update_slot;
  logic [COUNT_BITS-1:0] current;
  logic [COUNT_BITS-1:0] updated;

  // first free slot
  always_comb begin
    free_any = 1'b0;
    free_slot = '0;
    for (int index = SLOTS - 1; index >= 0; index--) begin
      if (~busy[index]) begin
        free_any = 1'b1;
        free_slot = SLOT_BITS'(index);
      end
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

  assign check_last = last[check_slot];
  assign check_failed = failed[check_slot];

  // One counter update per cycle, shared by all slots. A new slot starts with
  // the event that took it.
  assign update_slot = allocate ? free_slot : append ? append_slot : check_slot;
  assign current = outstanding[update_slot];
  assign updated = allocate ? COUNT_BITS'(1) : append ? current + COUNT_BITS'(1) : current - COUNT_BITS'(1);

  always_ff @(posedge clk) begin
    if (allocate | append | arrive)
      outstanding[update_slot] <= updated;
    if (allocate) begin
      way[free_slot] <= allocate_way;
      set[free_slot] <= allocate_set;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= '0;
      failed <= '0;
    end else begin
      if (allocate) begin
        busy[free_slot] <= 1'b1;
        failed[free_slot] <= 1'b0;
      end
      if (arrive & check_last)
        busy[check_slot] <= 1'b0;
      if (fail)
        failed[fail_slot] <= 1'b1;
    end
  end

endmodule
