// Sandalwood-ACS top: ingress, dispatch crossbar, release fan-out, AXI4 master
// and the ring head, around four context banks and the order partition
module acs
  import acs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      ring_clk,
  input  logic                      ring_rst_n,
  input  logic                      scan_en,
  input  logic [1:0]                scan_in,
  output logic [1:0]                scan_out,

  input  logic                      ing_valid,
  output logic                      ing_ready,
  input  logic [DESC_BITS-1:0]      ing_desc,

  output logic                      dsp_valid,
  output logic [DESC_BITS-1:0]      dsp_desc,
  output logic [CONTEXT_BITS-1:0]   dsp_ctx,
  output logic [HANDLE_BITS-1:0]    dsp_handle,
  output logic                      dsp_unlocked,
  output logic                      dsp_error,
  input  logic                      dsp_credit,

  input  logic                      rel_valid,
  output logic                      rel_ready,
  input  logic [HANDLE_BITS-1:0]    rel_handle,
  input  logic                      rel_half,
  input  logic [BEAT_BITS-1:0]      rel_data,
  input  logic [MASK_BITS-1:0]      rel_mask,
  input  logic                      rel_last,

  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [AXI_ID_BITS-1:0]    axi_arid,
  output logic [AXI_ADDR_BITS-1:0]  axi_araddr,
  output logic [7:0]                axi_arlen,
  output logic [2:0]                axi_arsize,
  output logic [1:0]                axi_arburst,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [AXI_ID_BITS-1:0]    axi_rid,
  input  logic [BEAT_BITS-1:0]      axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast,
  output logic                      axi_awvalid,
  input  logic                      axi_awready,
  output logic [AXI_ID_BITS-1:0]    axi_awid,
  output logic [AXI_ADDR_BITS-1:0]  axi_awaddr,
  output logic [7:0]                axi_awlen,
  output logic [2:0]                axi_awsize,
  output logic [1:0]                axi_awburst,
  output logic                      axi_wvalid,
  input  logic                      axi_wready,
  output logic [BEAT_BITS-1:0]      axi_wdata,
  output logic [MASK_BITS-1:0]      axi_wstrb,
  output logic                      axi_wlast,
  input  logic                      axi_bvalid,
  output logic                      axi_bready,
  input  logic [AXI_ID_BITS-1:0]    axi_bid,
  input  logic [1:0]                axi_bresp,

  input  logic                      ring_in_valid,
  input  logic [RING_BITS-1:0]      ring_in_data,
  output logic                      ring_out_valid,
  output logic [RING_BITS-1:0]      ring_out_data
);

  // resets
  logic                             reset;
  logic                             port_reset;
  logic                             port_release;
  logic                             ring_reset;
  logic                             ring_port_reset;
  logic                             ring_port_release;

  // top registers
  logic                             enable;
  logic                             init_all;
  logic [INDEX_BITS-1:0]            seed;
  logic [AXI_ADDR_BITS-1:6]         base;
  logic                             event_taken;
  logic                             release_taken;
  logic [31:0]                      events_out;
  logic                             credit_port;

  // ring, from node 0 to node 5 and back
  logic [5:0]                       ring_valid;
  logic [5:0][RING_BITS-1:0]        ring_data;

  // scan, bank 0, bank 1, order, bank 2, bank 3
  logic [4:0][1:0]                  scan_chain;

  // partitions
  logic [4:0]                       init_done;
  logic [BANKS-1:0]                 evt_valid;
  logic [BANKS*DESC_BITS-1:0]       evt_desc;
  logic [BANKS*SET_BITS-1:0]        evt_set;
  logic [BANKS-1:0]                 evt_credit;
  logic [BANKS-1:0]                 rls_valid;
  logic                             rls_way;
  logic [SET_BITS-1:0]              rls_set;
  logic                             rls_half;
  logic [BEAT_BITS-1:0]             rls_data;
  logic [MASK_BITS-1:0]             rls_mask;
  logic                             rls_last;
  logic [BANKS-1:0]                 rls_credit;
  logic [BANKS*DESC_BITS-1:0]       ctx_desc;
  logic [BANKS*CONTEXT_BITS-1:0]    ctx_data;
  logic [BANKS-1:0]                 ctx_way;
  logic [BANKS*SET_BITS-1:0]        ctx_set;
  logic [BANKS-1:0]                 ctx_unlocked;
  logic [BANKS-1:0]                 ctx_error;
  logic [BANKS-1:0]                 ctx_pop;
  logic [BANKS-1:0]                 ctx_ready;
  logic [BANKS-1:0]                 lst_valid;
  logic [BANKS-1:0]                 lst_pop;
  logic [BANKS-1:0]                 lst_all;
  logic [BANKS*SLOT_BITS-1:0]       lst_slot;
  logic [BANKS*DESC_BITS-1:0]       lst_desc;
  logic [BANKS-1:0]                 lst_credit;
  logic [BANKS-1:0]                 rpl_want;
  logic [BANKS-1:0]                 rpl_grant;
  logic [BANKS-1:0]                 rpl_valid;
  logic [SLOT_BITS-1:0]             rpl_slot;
  logic [DESC_BITS-1:0]             rpl_desc;
  logic                             ing_hold;
  logic [BANKS-1:0]                 ar_valid;
  logic [BANKS*ENTRY_BITS-1:0]      ar_entry;
  logic [BANKS*LINE_BITS-1:0]       ar_line;
  logic [BANKS-1:0]                 ar_credit;
  logic [BANKS-1:0]                 aw_valid;
  logic [BANKS*ENTRY_BITS-1:0]      aw_entry;
  logic [BANKS*LINE_BITS-1:0]       aw_line;
  logic [BANKS-1:0]                 aw_credit;
  logic [BANKS-1:0]                 w_valid;
  logic [BANKS*BEAT_BITS-1:0]       w_data;
  logic [BANKS-1:0]                 w_credit;
  logic [BANKS-1:0]                 r_valid;
  logic [ENTRY_BITS-1:0]            r_entry;
  logic [BEAT_BITS-1:0]             r_data;
  logic [1:0]                       r_resp;
  logic                             r_last;
  logic [BANKS-1:0]                 b_valid;
  logic [ENTRY_BITS-1:0]            b_entry;
  logic [1:0]                       b_resp;

  // reset synchronisers
  acs_reset_sync u_reset_sync (
    .clk          (clk),
    .rst_n        (rst_n),
    .reset_port   (port_reset),
    .port_release (port_release),
    .reset_logic  (reset)
  );

  acs_reset_sync u_ring_reset_sync (
    .clk          (ring_clk),
    .rst_n        (ring_rst_n),
    .reset_port   (ring_port_reset),
    .port_release (ring_port_release),
    .reset_logic  (ring_reset)
  );

  // ring head and top registers
  acs_top_registers u_registers (
    .clk               (clk),
    .reset             (reset),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_reset        (ring_reset),
    .ring_port_reset   (ring_port_reset),
    .ring_port_release (ring_port_release),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .node_out_valid    (ring_valid[0]),
    .node_out_data     (ring_data[0]),
    .return_valid      (ring_valid[5]),
    .return_data       (ring_data[5]),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .init_done         (init_done),
    .event_taken       (event_taken),
    .events_out        (events_out),
    .release_taken     (release_taken),
    .enable            (enable),
    .init_all          (init_all),
    .seed              (seed),
    .base              (base)
  );

  // ingress and bank event queues
  acs_top_ingress u_ingress (
    .clk          (clk),
    .reset        (reset),
    .rst_n        (rst_n),
    .port_release (port_release),
    .scan_en      (scan_en),
    .ing_valid    (ing_valid),
    .ing_ready    (ing_ready),
    .ing_desc     (ing_desc),
    .seed         (seed),
    .enable       (enable),
    .init_all     (init_all),
    .ing_hold     (ing_hold),
    .event_taken  (event_taken),
    .evt_valid    (evt_valid),
    .evt_desc     (evt_desc),
    .evt_set      (evt_set),
    .evt_credit   (evt_credit)
  );

  // dispatch crossbar
  acs_top_crossbar u_crossbar (
    .clk          (clk),
    .reset        (reset),
    .rst_n        (rst_n),
    .port_release (port_release),
    .scan_en      (scan_en),
    .ctx_pop      (ctx_pop),
    .ctx_desc     (ctx_desc),
    .ctx_data     (ctx_data),
    .ctx_way      (ctx_way),
    .ctx_set      (ctx_set),
    .ctx_unlocked (ctx_unlocked),
    .ctx_error    (ctx_error),
    .dsp_valid    (dsp_valid),
    .dsp_desc     (dsp_desc),
    .dsp_ctx      (dsp_ctx),
    .dsp_handle   (dsp_handle),
    .dsp_unlocked (dsp_unlocked),
    .dsp_error    (dsp_error),
    .events_out   (events_out)
  );

  // dispatch credits, captured at the pin
  always_ff @(posedge clk) begin
    credit_port <= dsp_credit;
  end

  // release fan-out
  acs_top_release u_release (
    .clk           (clk),
    .reset         (reset),
    .rst_n         (rst_n),
    .port_release  (port_release),
    .scan_en       (scan_en),
    .init_all      (init_all),
    .rel_valid     (rel_valid),
    .rel_ready     (rel_ready),
    .rel_handle    (rel_handle),
    .rel_half      (rel_half),
    .rel_data      (rel_data),
    .rel_mask      (rel_mask),
    .rel_last      (rel_last),
    .release_taken (release_taken),
    .rls_valid     (rls_valid),
    .rls_way       (rls_way),
    .rls_set       (rls_set),
    .rls_half      (rls_half),
    .rls_data      (rls_data),
    .rls_mask      (rls_mask),
    .rls_last      (rls_last),
    .rls_credit    (rls_credit)
  );

  // AXI4 master
  acs_top_axi u_axi (
    .clk          (clk),
    .reset        (reset),
    .rst_n        (rst_n),
    .port_release (port_release),
    .scan_en      (scan_en),
    .seed         (seed),
    .base         (base),
    .ar_valid     (ar_valid),
    .ar_entry     (ar_entry),
    .ar_line      (ar_line),
    .ar_credit    (ar_credit),
    .aw_valid     (aw_valid),
    .aw_entry     (aw_entry),
    .aw_line      (aw_line),
    .aw_credit    (aw_credit),
    .w_valid      (w_valid),
    .w_data       (w_data),
    .w_credit     (w_credit),
    .r_valid      (r_valid),
    .r_entry      (r_entry),
    .r_data       (r_data),
    .r_resp       (r_resp),
    .r_last       (r_last),
    .b_valid      (b_valid),
    .b_entry      (b_entry),
    .b_resp       (b_resp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_arid     (axi_arid),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_arsize   (axi_arsize),
    .axi_arburst  (axi_arburst),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rid      (axi_rid),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awid     (axi_awid),
    .axi_awaddr   (axi_awaddr),
    .axi_awlen    (axi_awlen),
    .axi_awsize   (axi_awsize),
    .axi_awburst  (axi_awburst),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wlast    (axi_wlast),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bid      (axi_bid),
    .axi_bresp    (axi_bresp)
  );


  // bank 0
  acs_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_chain[0]),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .init_done      (init_done[0]),
    .evt_valid      (evt_valid[0]),
    .evt_desc       (evt_desc[0*DESC_BITS +: DESC_BITS]),
    .evt_set        (evt_set[0*SET_BITS +: SET_BITS]),
    .evt_credit     (evt_credit[0]),
    .rls_valid      (rls_valid[0]),
    .rls_way        (rls_way),
    .rls_set        (rls_set),
    .rls_half       (rls_half),
    .rls_data       (rls_data),
    .rls_mask       (rls_mask),
    .rls_last       (rls_last),
    .rls_credit     (rls_credit[0]),
    .ctx_valid      (),
    .ctx_desc       (ctx_desc[0*DESC_BITS +: DESC_BITS]),
    .ctx_data       (ctx_data[0*CONTEXT_BITS +: CONTEXT_BITS]),
    .ctx_way        (ctx_way[0]),
    .ctx_set        (ctx_set[0*SET_BITS +: SET_BITS]),
    .ctx_unlocked   (ctx_unlocked[0]),
    .ctx_error      (ctx_error[0]),
    .ctx_pop        (ctx_pop[0]),
    .ctx_ready      (ctx_ready[0]),
    .lst_valid      (lst_valid[0]),
    .lst_pop        (lst_pop[0]),
    .lst_all        (lst_all[0]),
    .lst_slot       (lst_slot[0*SLOT_BITS +: SLOT_BITS]),
    .lst_desc       (lst_desc[0*DESC_BITS +: DESC_BITS]),
    .lst_credit     (lst_credit[0]),
    .rpl_want       (rpl_want[0]),
    .rpl_grant      (rpl_grant[0]),
    .rpl_valid      (rpl_valid[0]),
    .rpl_slot       (rpl_slot),
    .rpl_desc       (rpl_desc),
    .ar_valid       (ar_valid[0]),
    .ar_entry       (ar_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .ar_line        (ar_line[0*LINE_BITS +: LINE_BITS]),
    .ar_credit      (ar_credit[0]),
    .aw_valid       (aw_valid[0]),
    .aw_entry       (aw_entry[0*ENTRY_BITS +: ENTRY_BITS]),
    .aw_line        (aw_line[0*LINE_BITS +: LINE_BITS]),
    .aw_credit      (aw_credit[0]),
    .w_valid        (w_valid[0]),
    .w_data         (w_data[0*BEAT_BITS +: BEAT_BITS]),
    .w_last         (),
    .w_credit       (w_credit[0]),
    .r_valid        (r_valid[0]),
    .r_entry        (r_entry),
    .r_data         (r_data),
    .r_resp         (r_resp),
    .r_last         (r_last),
    .b_valid        (b_valid[0]),
    .b_entry        (b_entry),
    .b_resp         (b_resp)
  );

  // bank 1
  acs_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .init_done      (init_done[1]),
    .evt_valid      (evt_valid[1]),
    .evt_desc       (evt_desc[1*DESC_BITS +: DESC_BITS]),
    .evt_set        (evt_set[1*SET_BITS +: SET_BITS]),
    .evt_credit     (evt_credit[1]),
    .rls_valid      (rls_valid[1]),
    .rls_way        (rls_way),
    .rls_set        (rls_set),
    .rls_half       (rls_half),
    .rls_data       (rls_data),
    .rls_mask       (rls_mask),
    .rls_last       (rls_last),
    .rls_credit     (rls_credit[1]),
    .ctx_valid      (),
    .ctx_desc       (ctx_desc[1*DESC_BITS +: DESC_BITS]),
    .ctx_data       (ctx_data[1*CONTEXT_BITS +: CONTEXT_BITS]),
    .ctx_way        (ctx_way[1]),
    .ctx_set        (ctx_set[1*SET_BITS +: SET_BITS]),
    .ctx_unlocked   (ctx_unlocked[1]),
    .ctx_error      (ctx_error[1]),
    .ctx_pop        (ctx_pop[1]),
    .ctx_ready      (ctx_ready[1]),
    .lst_valid      (lst_valid[1]),
    .lst_pop        (lst_pop[1]),
    .lst_all        (lst_all[1]),
    .lst_slot       (lst_slot[1*SLOT_BITS +: SLOT_BITS]),
    .lst_desc       (lst_desc[1*DESC_BITS +: DESC_BITS]),
    .lst_credit     (lst_credit[1]),
    .rpl_want       (rpl_want[1]),
    .rpl_grant      (rpl_grant[1]),
    .rpl_valid      (rpl_valid[1]),
    .rpl_slot       (rpl_slot),
    .rpl_desc       (rpl_desc),
    .ar_valid       (ar_valid[1]),
    .ar_entry       (ar_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .ar_line        (ar_line[1*LINE_BITS +: LINE_BITS]),
    .ar_credit      (ar_credit[1]),
    .aw_valid       (aw_valid[1]),
    .aw_entry       (aw_entry[1*ENTRY_BITS +: ENTRY_BITS]),
    .aw_line        (aw_line[1*LINE_BITS +: LINE_BITS]),
    .aw_credit      (aw_credit[1]),
    .w_valid        (w_valid[1]),
    .w_data         (w_data[1*BEAT_BITS +: BEAT_BITS]),
    .w_last         (),
    .w_credit       (w_credit[1]),
    .r_valid        (r_valid[1]),
    .r_entry        (r_entry),
    .r_data         (r_data),
    .r_resp         (r_resp),
    .r_last         (r_last),
    .b_valid        (b_valid[1]),
    .b_entry        (b_entry),
    .b_resp         (b_resp)
  );

  // order partition
  acs_order u_order (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .init_done      (init_done[2]),
    .lst_valid      (lst_valid),
    .lst_pop        (lst_pop),
    .lst_all        (lst_all),
    .lst_slot       (lst_slot),
    .lst_desc       (lst_desc),
    .lst_credit     (lst_credit),
    .ctx_ready      (ctx_ready),
    .ctx_pop        (ctx_pop),
    .rpl_want       (rpl_want),
    .rpl_grant      (rpl_grant),
    .rpl_valid      (rpl_valid),
    .rpl_slot       (rpl_slot),
    .rpl_desc       (rpl_desc),
    .dsp_credit     (credit_port & ~port_reset),
    .ing_hold       (ing_hold)
  );

  // bank 2
  acs_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .init_done      (init_done[3]),
    .evt_valid      (evt_valid[2]),
    .evt_desc       (evt_desc[2*DESC_BITS +: DESC_BITS]),
    .evt_set        (evt_set[2*SET_BITS +: SET_BITS]),
    .evt_credit     (evt_credit[2]),
    .rls_valid      (rls_valid[2]),
    .rls_way        (rls_way),
    .rls_set        (rls_set),
    .rls_half       (rls_half),
    .rls_data       (rls_data),
    .rls_mask       (rls_mask),
    .rls_last       (rls_last),
    .rls_credit     (rls_credit[2]),
    .ctx_valid      (),
    .ctx_desc       (ctx_desc[2*DESC_BITS +: DESC_BITS]),
    .ctx_data       (ctx_data[2*CONTEXT_BITS +: CONTEXT_BITS]),
    .ctx_way        (ctx_way[2]),
    .ctx_set        (ctx_set[2*SET_BITS +: SET_BITS]),
    .ctx_unlocked   (ctx_unlocked[2]),
    .ctx_error      (ctx_error[2]),
    .ctx_pop        (ctx_pop[2]),
    .ctx_ready      (ctx_ready[2]),
    .lst_valid      (lst_valid[2]),
    .lst_pop        (lst_pop[2]),
    .lst_all        (lst_all[2]),
    .lst_slot       (lst_slot[2*SLOT_BITS +: SLOT_BITS]),
    .lst_desc       (lst_desc[2*DESC_BITS +: DESC_BITS]),
    .lst_credit     (lst_credit[2]),
    .rpl_want       (rpl_want[2]),
    .rpl_grant      (rpl_grant[2]),
    .rpl_valid      (rpl_valid[2]),
    .rpl_slot       (rpl_slot),
    .rpl_desc       (rpl_desc),
    .ar_valid       (ar_valid[2]),
    .ar_entry       (ar_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .ar_line        (ar_line[2*LINE_BITS +: LINE_BITS]),
    .ar_credit      (ar_credit[2]),
    .aw_valid       (aw_valid[2]),
    .aw_entry       (aw_entry[2*ENTRY_BITS +: ENTRY_BITS]),
    .aw_line        (aw_line[2*LINE_BITS +: LINE_BITS]),
    .aw_credit      (aw_credit[2]),
    .w_valid        (w_valid[2]),
    .w_data         (w_data[2*BEAT_BITS +: BEAT_BITS]),
    .w_last         (),
    .w_credit       (w_credit[2]),
    .r_valid        (r_valid[2]),
    .r_entry        (r_entry),
    .r_data         (r_data),
    .r_resp         (r_resp),
    .r_last         (r_last),
    .b_valid        (b_valid[2]),
    .b_entry        (b_entry),
    .b_resp         (b_resp)
  );

  // bank 3
  acs_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .init_done      (init_done[4]),
    .evt_valid      (evt_valid[3]),
    .evt_desc       (evt_desc[3*DESC_BITS +: DESC_BITS]),
    .evt_set        (evt_set[3*SET_BITS +: SET_BITS]),
    .evt_credit     (evt_credit[3]),
    .rls_valid      (rls_valid[3]),
    .rls_way        (rls_way),
    .rls_set        (rls_set),
    .rls_half       (rls_half),
    .rls_data       (rls_data),
    .rls_mask       (rls_mask),
    .rls_last       (rls_last),
    .rls_credit     (rls_credit[3]),
    .ctx_valid      (),
    .ctx_desc       (ctx_desc[3*DESC_BITS +: DESC_BITS]),
    .ctx_data       (ctx_data[3*CONTEXT_BITS +: CONTEXT_BITS]),
    .ctx_way        (ctx_way[3]),
    .ctx_set        (ctx_set[3*SET_BITS +: SET_BITS]),
    .ctx_unlocked   (ctx_unlocked[3]),
    .ctx_error      (ctx_error[3]),
    .ctx_pop        (ctx_pop[3]),
    .ctx_ready      (ctx_ready[3]),
    .lst_valid      (lst_valid[3]),
    .lst_pop        (lst_pop[3]),
    .lst_all        (lst_all[3]),
    .lst_slot       (lst_slot[3*SLOT_BITS +: SLOT_BITS]),
    .lst_desc       (lst_desc[3*DESC_BITS +: DESC_BITS]),
    .lst_credit     (lst_credit[3]),
    .rpl_want       (rpl_want[3]),
    .rpl_grant      (rpl_grant[3]),
    .rpl_valid      (rpl_valid[3]),
    .rpl_slot       (rpl_slot),
    .rpl_desc       (rpl_desc),
    .ar_valid       (ar_valid[3]),
    .ar_entry       (ar_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .ar_line        (ar_line[3*LINE_BITS +: LINE_BITS]),
    .ar_credit      (ar_credit[3]),
    .aw_valid       (aw_valid[3]),
    .aw_entry       (aw_entry[3*ENTRY_BITS +: ENTRY_BITS]),
    .aw_line        (aw_line[3*LINE_BITS +: LINE_BITS]),
    .aw_credit      (aw_credit[3]),
    .w_valid        (w_valid[3]),
    .w_data         (w_data[3*BEAT_BITS +: BEAT_BITS]),
    .w_last         (),
    .w_credit       (w_credit[3]),
    .r_valid        (r_valid[3]),
    .r_entry        (r_entry),
    .r_data         (r_data),
    .r_resp         (r_resp),
    .r_last         (r_last),
    .b_valid        (b_valid[3]),
    .b_entry        (b_entry),
    .b_resp         (b_resp)
  );

  // The top's own flops join chain 0 and chain 1 after synthesis.
  assign scan_out = scan_chain[4];

endmodule
