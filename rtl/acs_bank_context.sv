// Context queue of a bank, whose head drives the ctx pins.
// A place is taken when the loop decides a hit, or when a replay is granted,
// and freed by the pop one cycle after ctx_pop arrives. The line read at the
// decision lands one cycle later, together with the fields kept in the stage
// register. When a waiting hit and a replay compete for the last place, the
// place goes to each in turn.
module acs_bank_context
  import acs_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     port_reset,
  input  logic                     rst_n,
  input  logic                     port_release,
  input  logic                     scan_en,

  input  logic                     enter,
  input  logic [DESC_BITS-1:0]     enter_desc,
  input  logic                     enter_way,
  input  logic [SET_BITS-1:0]      enter_set,
  input  logic                     enter_failed,
  input  logic                     event_decided,
  input  logic                     hit_take,
  input  logic                     hit_blocked,
  output logic                     hit_place_ok,
  input  logic [LIST_INDEX_BITS:0] ready_added,
  input  logic [CONTEXT_BITS-1:0]  line_data,

  output logic                     ctx_valid,
  output logic [DESC_BITS-1:0]     ctx_desc,
  output logic [CONTEXT_BITS-1:0]  ctx_data,
  output logic                     ctx_way,
  output logic [SET_BITS-1:0]      ctx_set,
  output logic                     ctx_unlocked,
  output logic                     ctx_error,
  input  logic                     ctx_pop,
  output logic                     ctx_ready,
  input  logic                     rpl_want,
  output logic                     rpl_grant
);

  localparam int ENTRY_WIDTH = 1 + SET_BITS + DESC_BITS + CONTEXT_BITS;
  localparam int PLACE_BITS = $clog2(CONTEXT_DEPTH + 1);
  localparam int WANT_BITS = LIST_INDEX_BITS + 1;

  // port registers
  logic pop_pin;
  logic ready_pin;
  logic grant_pin;
  logic pop;

  // stage of the context being read
  logic                   stage_valid;
  logic [DESC_BITS-1:0]   stage_desc;
  logic                   stage_way;
  logic [SET_BITS-1:0]    stage_set;
  logic                   stage_failed;
  logic [ENTRY_WIDTH-1:0] arriving;

  // queue
  logic [ENTRY_WIDTH-1:0]   entry [CONTEXT_DEPTH];
  logic [CONTEXT_DEPTH-1:0] entry_valid;
  logic [CONTEXT_DEPTH-1:0] entry_failed;
  logic [CONTEXT_DEPTH-1:0] valid_behind;
  logic [CONTEXT_DEPTH-1:0] failed_behind;
  logic [PLACE_BITS-1:0]    filled;
  logic [PLACE_BITS-1:0]    position;

  // places
  logic [PLACE_BITS-1:0] places_used;
  logic [PLACE_BITS-1:0] places_free;
  logic                  grant;
  logic                  hit_waiting;
  logic                  replay_turn;
  logic [WANT_BITS-1:0]  wanted;
  logic [WANT_BITS-1:0]  unreserved;

  always_ff @(posedge clk) begin
    pop_pin <= ctx_pop;
  end

  assign pop = pop_pin & ~port_reset;

  // stage
  always_ff @(posedge clk) begin
    if (reset)
      stage_valid <= 1'b0;
    else
      stage_valid <= enter;
  end

  always_ff @(posedge clk) begin
    stage_desc <= enter_desc;
    stage_way <= enter_way;
    stage_set <= enter_set;
    stage_failed <= enter_failed;
  end

  // A failed slot's replay carries an all-zero context.
  assign arriving = {stage_way, stage_set, stage_desc, line_data & {CONTEXT_BITS{~stage_failed}}};

  // queue shifts towards the head
  assign position = filled - PLACE_BITS'(pop);
  assign valid_behind = entry_valid >> 1;
  assign failed_behind = entry_failed >> 1;

  always_ff @(posedge clk) begin
    if (reset)
      filled <= '0;
    else
      filled <= position + PLACE_BITS'(stage_valid);
  end

  for (genvar index = 0; index < CONTEXT_DEPTH; index++) begin : g_entry
    logic gated_clk;
    logic load_new;
    logic load_next;

    assign load_new = stage_valid & (position == PLACE_BITS'(index));
    assign load_next = pop & valid_behind[index];

    acs_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_new | load_next),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    if (index == CONTEXT_DEPTH - 1) begin : g_last
      logic [ENTRY_WIDTH-1:0] data;

      always_ff @(posedge gated_clk) begin
        data <= arriving;
      end

      assign entry[index] = data;
    end else begin : g_inner
      logic [ENTRY_WIDTH-1:0] data;

      always_ff @(posedge gated_clk) begin
        data <= load_new ? arriving : entry[index+1];
      end

      assign entry[index] = data;
    end

    // The flag bits are reset, so ctx_error and ctx_unlocked are known from reset on.
    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[index] <= 1'b0;
        entry_failed[index] <= 1'b0;
      end else begin
        entry_valid[index] <= (position + PLACE_BITS'(stage_valid)) > PLACE_BITS'(index);
        if (load_new)
          entry_failed[index] <= stage_failed;
        else if (load_next)
          entry_failed[index] <= failed_behind[index];
      end
    end
  end

  // head to the pins
  acs_port_gate u_ctx_valid_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (entry_valid[0]),
    .gated        (ctx_valid)
  );
  assign {ctx_way, ctx_set, ctx_desc, ctx_data} = entry[0];
  assign ctx_error = entry_failed[0];
  assign ctx_unlocked = entry_failed[0];

  // Places and replay grants. The loop counts the entries that its pops send to
  // the ready list, and a place is reserved only against that count. rpl_want
  // is a status level that would be seen two cycles late, so it is not used.
  assign unreserved = wanted + ready_added;
  assign places_free = PLACE_BITS'(CONTEXT_DEPTH) - places_used + PLACE_BITS'(pop);
  assign grant = (unreserved != '0) & (places_free != '0) & ~(hit_waiting & ~replay_turn & (places_free == PLACE_BITS'(1)));
  assign hit_place_ok = places_free > PLACE_BITS'(grant);

  always_ff @(posedge clk) begin
    if (reset) begin
      places_used <= '0;
      hit_waiting <= 1'b0;
      replay_turn <= 1'b0;
      wanted <= '0;
      ready_pin <= 1'b0;
      grant_pin <= 1'b0;
    end else begin
      places_used <= places_used + PLACE_BITS'(hit_take) + PLACE_BITS'(grant) - PLACE_BITS'(pop);
      if (event_decided)
        hit_waiting <= hit_blocked;
      if (hit_take)
        replay_turn <= 1'b1;
      else if (grant)
        replay_turn <= 1'b0;
      wanted <= unreserved - WANT_BITS'(grant);
      ready_pin <= enter;
      grant_pin <= grant;
    end
  end

  acs_port_gate u_ctx_ready_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (ready_pin),
    .gated        (ctx_ready)
  );
  acs_port_gate u_rpl_grant_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (grant_pin),
    .gated        (rpl_grant)
  );

endmodule
