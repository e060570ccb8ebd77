// Order partition: deferred-event lists, replay and dispatch arbiter.
// Each bank's list operations wait in its own channel buffer and the list engine serves them in
// order, then replays popped entries to the bank against its grants. The dispatch arbiter grants
// the banks' ready contexts while credits last.
module acs_order
  import acs_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 scan_in,
  output logic [1:0]                 scan_out,

  input  logic                       ring_in_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_BITS-1:0]       ring_out_data,

  output logic                       init_done,

  input  logic [BANKS-1:0]           lst_valid,
  input  logic [BANKS-1:0]           lst_pop,
  input  logic [BANKS-1:0]           lst_all,
  input  logic [BANKS*SLOT_BITS-1:0] lst_slot,
  input  logic [BANKS*DESC_BITS-1:0] lst_desc,
  output logic [BANKS-1:0]           lst_credit,

  input  logic [BANKS-1:0]           ctx_ready,
  output logic [BANKS-1:0]           ctx_pop,

  output logic [BANKS-1:0]           rpl_want,
  input  logic [BANKS-1:0]           rpl_grant,
  output logic [BANKS-1:0]           rpl_valid,
  output logic [SLOT_BITS-1:0]       rpl_slot,
  output logic [DESC_BITS-1:0]       rpl_desc,

  input  logic                       dsp_credit,
  output logic                       ing_hold
);

  // resets
  logic reset_port;
  logic port_release;
  logic reset;
  logic ring_reset_port;
  logic ring_port_release;
  logic ring_reset;

  acs_reset_sync u_reset (
    .clk         (clk),
    .rst_n        (rst_n),
    .reset_port   (reset_port),
    .port_release (port_release),
    .reset_logic  (reset)
  );

  acs_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .rst_n        (ring_rst_n),
    .reset_port   (ring_reset_port),
    .port_release (ring_port_release),
    .reset_logic  (ring_reset)
  );

  assign scan_out = 2'b00;

  // input port flops
  logic [BANKS-1:0]           lst_valid_q;
  logic [BANKS-1:0]           lst_pop_q;
  logic [BANKS-1:0]           lst_all_q;
  logic [BANKS*SLOT_BITS-1:0] lst_slot_q;
  logic [BANKS*DESC_BITS-1:0] lst_desc_q;
  logic [BANKS-1:0]           ctx_ready_q;
  logic [BANKS-1:0]           rpl_grant_q;
  logic                       dsp_credit_q;

  always_ff @(posedge clk) begin
    lst_valid_q <= lst_valid;
    lst_pop_q <= lst_pop;
    lst_all_q <= lst_all;
    lst_slot_q <= lst_slot;
    lst_desc_q <= lst_desc;
    ctx_ready_q <= ctx_ready;
    rpl_grant_q <= rpl_grant;
    dsp_credit_q <= dsp_credit;
  end

  // pin valids count only outside reset
  logic [BANKS-1:0] list_valid;
  logic [BANKS-1:0] context_ready;
  logic [BANKS-1:0] replay_grant;
  logic             credit_return;

  assign list_valid = reset_port ? '0 : lst_valid_q;
  assign context_ready = reset_port ? '0 : ctx_ready_q;
  assign replay_grant = reset_port ? '0 : rpl_grant_q;
  assign credit_return = !reset_port && dsp_credit_q;

  // list channels
  logic [BANKS-1:0]           channel_valid;
  logic [BANKS-1:0]           channel_pop;
  logic [BANKS-1:0]           channel_all;
  logic [BANKS*SLOT_BITS-1:0] channel_slot;
  logic [BANKS*DESC_BITS-1:0] channel_desc;
  logic [BANKS-1:0]           channel_take;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_channel
    acs_order_channel u_channel (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .in_valid   (list_valid[bank]),
      .in_pop     (lst_pop_q[bank]),
      .in_all     (lst_all_q[bank]),
      .in_slot    (lst_slot_q[bank*SLOT_BITS +: SLOT_BITS]),
      .in_desc    (lst_desc_q[bank*DESC_BITS +: DESC_BITS]),
      .head_valid (channel_valid[bank]),
      .head_pop   (channel_pop[bank]),
      .head_all   (channel_all[bank]),
      .head_slot  (channel_slot[bank*SLOT_BITS +: SLOT_BITS]),
      .head_desc  (channel_desc[bank*DESC_BITS +: DESC_BITS]),
      .take       (channel_take[bank])
    );
  end

  // list engine
  logic                     lists_ready;
  logic                     appended;
  logic [BANKS-1:0]         ready_filled;
  logic [BANKS-1:0]         replay_open;
  logic [BANKS-1:0]         replay_select;
  logic [SLOT_BITS-1:0]     replay_slot;
  logic [DESC_BITS-1:0]     replay_desc;
  logic [LIST_INDEX_BITS:0] free_count;

  acs_order_lists u_lists (
    .clk           (clk),
    .reset         (reset),
    .init_done     (lists_ready),
    .channel_valid      (channel_valid),
    .channel_pop        (channel_pop),
    .channel_all        (channel_all),
    .channel_slot       (channel_slot),
    .channel_desc       (channel_desc),
    .channel_take       (channel_take),
    .appended      (appended),
    .ready_filled  (ready_filled),
    .replay_open   (replay_open),
    .replay_select (replay_select),
    .replay_slot   (replay_slot),
    .replay_desc   (replay_desc),
    .free_count    (free_count)
  );

  // replay
  logic [BANKS-1:0] rpl_want_q;
  logic [BANKS-1:0] rpl_valid_q;

  acs_order_replay u_replay (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .grant         (replay_grant),
    .ready_filled  (ready_filled),
    .replay_open   (replay_open),
    .replay_select (replay_select),
    .replay_slot   (replay_slot),
    .replay_desc   (replay_desc),
    .want_q        (rpl_want_q),
    .valid_q       (rpl_valid_q),
    .slot_q        (rpl_slot),
    .desc_q        (rpl_desc)
  );

  // dispatch arbiter
  logic [BANKS-1:0]       ctx_pop_q;
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_add_valid;
  logic [CREDIT_BITS-1:0] credit_add;

  acs_order_arbiter u_arbiter (
    .clk              (clk),
    .reset            (reset),
    .context_ready    (context_ready),
    .credit_return    (credit_return),
    .credit_add_valid (credit_add_valid),
    .credit_add       (credit_add),
    .pop_q            (ctx_pop_q),
    .credits          (credits)
  );

  // registers
  acs_order_registers u_registers (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_reset        (ring_reset),
    .ring_port_reset   (ring_reset_port),
    .ring_port_release (ring_port_release),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .clk               (clk),
    .reset             (reset),
    .appended          (appended),
    .replayed          (replay_select != '0),
    .credits           (credits),
    .free_count        (free_count),
    .credit_add_valid  (credit_add_valid),
    .credit_add        (credit_add)
  );

  // output port flops
  logic [BANKS-1:0] lst_credit_q;
  logic             init_done_q;
  logic             ing_hold_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      lst_credit_q <= '0;
      init_done_q <= 1'b0;
      ing_hold_q <= 1'b1;
    end else begin
      lst_credit_q <= channel_take;
      init_done_q <= lists_ready;
      ing_hold_q <= !lists_ready || free_count < (LIST_INDEX_BITS + 1)'(HOLD_MARGIN);
    end
  end

  // Output gates, one per pin, quiet from the moment the reset pin asserts.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_gate
    acs_port_gate u_lst_credit_gate (
      .clk          (clk),
      .rst_n        (rst_n),
      .port_release (port_release),
      .value        (lst_credit_q[bank]),
      .gated        (lst_credit[bank])
    );

    acs_port_gate u_ctx_pop_gate (
      .clk          (clk),
      .rst_n        (rst_n),
      .port_release (port_release),
      .value        (ctx_pop_q[bank]),
      .gated        (ctx_pop[bank])
    );

    acs_port_gate u_rpl_want_gate (
      .clk          (clk),
      .rst_n        (rst_n),
      .port_release (port_release),
      .value        (rpl_want_q[bank]),
      .gated        (rpl_want[bank])
    );

    acs_port_gate u_rpl_valid_gate (
      .clk          (clk),
      .rst_n        (rst_n),
      .port_release (port_release),
      .value        (rpl_valid_q[bank]),
      .gated        (rpl_valid[bank])
    );
  end

  acs_port_gate u_init_done_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (init_done_q),
    .gated        (init_done)
  );

  acs_port_gate #(
    .IDLE (1'b1)
  ) u_ing_hold_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (ing_hold_q),
    .gated        (ing_hold)
  );

endmodule
