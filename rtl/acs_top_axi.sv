// AXI4 master. AR and AW each have their own request channel over the four
// banks. W beats are pulled from the banks into one shared queue: the bank
// whose write address is oldest gets one w_credit pulse per beat, each pulse
// claiming the next queue place, so the beats leave in the order of the write
// addresses. R and B are captured at the pins and routed by the top two ID bits.
module acs_top_axi
  import acs_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          rst_n,
  input  logic                          port_release,
  input  logic                          scan_en,

  input  logic [INDEX_BITS-1:0]         seed,
  input  logic [AXI_ADDR_BITS-1:6]      base,

  // banks
  input  logic [BANKS-1:0]              ar_valid,
  input  logic [BANKS*ENTRY_BITS-1:0]   ar_entry,
  input  logic [BANKS*LINE_BITS-1:0]    ar_line,
  output logic [BANKS-1:0]              ar_credit,
  input  logic [BANKS-1:0]              aw_valid,
  input  logic [BANKS*ENTRY_BITS-1:0]   aw_entry,
  input  logic [BANKS*LINE_BITS-1:0]    aw_line,
  output logic [BANKS-1:0]              aw_credit,
  input  logic [BANKS-1:0]              w_valid,
  input  logic [BANKS*BEAT_BITS-1:0]    w_data,
  output logic [BANKS-1:0]              w_credit,
  output logic [BANKS-1:0]              r_valid,
  output logic [ENTRY_BITS-1:0]         r_entry,
  output logic [BEAT_BITS-1:0]          r_data,
  output logic [1:0]                    r_resp,
  output logic                          r_last,
  output logic [BANKS-1:0]              b_valid,
  output logic [ENTRY_BITS-1:0]         b_entry,
  output logic [1:0]                    b_resp,

  // AXI4
  output logic                          axi_arvalid,
  input  logic                          axi_arready,
  output logic [AXI_ID_BITS-1:0]        axi_arid,
  output logic [AXI_ADDR_BITS-1:0]      axi_araddr,
  output logic [7:0]                    axi_arlen,
  output logic [2:0]                    axi_arsize,
  output logic [1:0]                    axi_arburst,
  input  logic                          axi_rvalid,
  output logic                          axi_rready,
  input  logic [AXI_ID_BITS-1:0]        axi_rid,
  input  logic [BEAT_BITS-1:0]          axi_rdata,
  input  logic [1:0]                    axi_rresp,
  input  logic                          axi_rlast,
  output logic                          axi_awvalid,
  input  logic                          axi_awready,
  output logic [AXI_ID_BITS-1:0]        axi_awid,
  output logic [AXI_ADDR_BITS-1:0]      axi_awaddr,
  output logic [7:0]                    axi_awlen,
  output logic [2:0]                    axi_awsize,
  output logic [1:0]                    axi_awburst,
  output logic                          axi_wvalid,
  input  logic                          axi_wready,
  output logic [BEAT_BITS-1:0]          axi_wdata,
  output logic [MASK_BITS-1:0]          axi_wstrb,
  output logic                          axi_wlast,
  input  logic                          axi_bvalid,
  output logic                          axi_bready,
  input  logic [AXI_ID_BITS-1:0]        axi_bid,
  input  logic [1:0]                    axi_bresp
);

  localparam int BURST_BEATS = 2;
  localparam int BURSTS = BEAT_PLACES / BURST_BEATS;
  localparam int BURST_POINTER_BITS = $clog2(BURSTS);
  localparam int PLACE_BITS = $clog2(BEAT_PLACES);
  localparam int ORDER_POINTER_BITS = $clog2(BANKS);

  logic                                     aw_granted;
  logic [1:0]                               aw_granted_bank;
  logic [BANKS-1:0][1:0]                    order;
  logic [ORDER_POINTER_BITS-1:0]            order_write;
  logic [ORDER_POINTER_BITS-1:0]            order_read;
  logic [ORDER_POINTER_BITS:0]              order_count;
  logic [1:0]                               order_bank;
  logic                                     credit_send;
  logic                                     credit_second;
  logic [BURST_POINTER_BITS-1:0]            claim_burst;
  logic [BEAT_PLACES-1:0]                   claimed;
  logic [BEAT_PLACES-1:0]                   arrived;
  logic [BEAT_PLACES-1:0]                   arrive_place;
  logic [BEAT_PLACES-1:0]                   send_select;
  logic [BURSTS-1:0][BANKS-1:0]             burst_bank;
  logic [BURSTS-1:0][BEAT_BITS-1:0]         burst_bus;
  logic [BEAT_PLACES-1:0][BEAT_BITS-1:0]    beats;
  logic [BEAT_BITS-1:0]                     beat_head;
  logic                                     beat_last;
  logic                                     beat_send;
  logic                                     w_out_valid;
  logic                                     w_empty;
  logic                                     w_load;
  logic                                     r_port_valid;
  logic [1:0]                               r_port_bank;
  logic                                     b_port_valid;
  logic [1:0]                               b_port_bank;

  // address channels
  acs_top_request #(
    .PLACES (READ_PLACES)
  ) u_read (
    .clk          (clk),
    .reset        (reset),
    .rst_n        (rst_n),
    .port_release (port_release),
    .scan_en      (scan_en),
    .bank_valid   (ar_valid),
    .bank_entry   (ar_entry),
    .bank_line    (ar_line),
    .bank_credit  (ar_credit),
    .seed         (seed),
    .base         (base),
    .granted      (),
    .granted_bank (),
    .axi_valid    (axi_arvalid),
    .axi_ready    (axi_arready),
    .axi_id       (axi_arid),
    .axi_addr     (axi_araddr)
  );

  acs_top_request #(
    .PLACES (WRITE_PLACES)
  ) u_write (
    .clk          (clk),
    .reset        (reset),
    .rst_n        (rst_n),
    .port_release (port_release),
    .scan_en      (scan_en),
    .bank_valid   (aw_valid),
    .bank_entry   (aw_entry),
    .bank_line    (aw_line),
    .bank_credit  (aw_credit),
    .seed         (seed),
    .base         (base),
    .granted      (aw_granted),
    .granted_bank (aw_granted_bank),
    .axi_valid    (axi_awvalid),
    .axi_ready    (axi_awready),
    .axi_id       (axi_awid),
    .axi_addr     (axi_awaddr)
  );

  // Fills and evictions are two-beat INCR bursts of 32-byte beats.
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_awlen = 8'd1;
  assign axi_awsize = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wstrb = {MASK_BITS{1'b1}};

  // Write order, one entry per granted AW until both its beats are credited.
  // A bank sends its next AW only after the beats of the last one, so each
  // bank has at most one entry here and BANKS entries never overflow.
  assign order_bank = order[order_read];

  always_ff @(posedge clk) begin
    if (aw_granted)
      order[order_write] <= aw_granted_bank;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_write <= '0;
      order_read <= '0;
      order_count <= '0;
    end else begin
      order_write <= order_write + ORDER_POINTER_BITS'(aw_granted);
      order_read <= order_read + ORDER_POINTER_BITS'(credit_send & credit_second);
      order_count <= order_count + (ORDER_POINTER_BITS+1)'(aw_granted) - (ORDER_POINTER_BITS+1)'(credit_send & credit_second);
    end
  end

  // W credits. The first beat of a burst claims a whole burst slot of two
  // places, because the slot's input follows one bank at a time.
  assign credit_send = (order_count != '0) & (credit_second | ~(|claimed[claim_burst*BURST_BEATS +: BURST_BEATS]));

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_second <= 1'b0;
      claim_burst <= '0;
      w_credit <= '0;
    end else begin
      if (credit_send)
        credit_second <= ~credit_second;
      if (credit_send & credit_second)
        claim_burst <= claim_burst + BURST_POINTER_BITS'(1);
      for (int bank = 0; bank < BANKS; bank++)
        w_credit[bank] <= credit_send & (order_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk) begin
    if (credit_send & ~credit_second)
      burst_bank[claim_burst] <= BANKS'(1) << order_bank;
  end

  // Beats arrive in the order of each bank's credits, and a bank has credited
  // places in one slot at a time, so a beat goes to the first place of its
  // bank's slot that is claimed and still empty.
  for (genvar burst = 0; burst < BURSTS; burst++) begin : g_burst
    logic [BURST_BEATS-1:0] waiting;
    logic                   arrive;

    assign waiting = claimed[burst*BURST_BEATS +: BURST_BEATS] & ~arrived[burst*BURST_BEATS +: BURST_BEATS];
    assign arrive = |(burst_bank[burst] & w_valid);
    assign arrive_place[burst*BURST_BEATS] = arrive & waiting[0];
    assign arrive_place[burst*BURST_BEATS+1] = arrive & ~waiting[0] & waiting[1];

    always_comb begin
      burst_bus[burst] = '0;
      for (int bank = 0; bank < BANKS; bank++)
        burst_bus[burst] = burst_bus[burst] | ({BEAT_BITS{burst_bank[burst][bank]}} & w_data[bank*BEAT_BITS +: BEAT_BITS]);
    end
  end

  // shared beat queue, each place behind its own clock gate
  for (genvar place = 0; place < BEAT_PLACES; place++) begin : g_place
    logic                 place_clk;
    logic [BEAT_BITS-1:0] place_beat;

    acs_clock_gate u_gate (
      .clk         (clk),
      .enable      (arrive_place[place]),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      place_beat <= burst_bus[place / BURST_BEATS];
    end

    assign beats[place] = place_beat;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      claimed <= '0;
      arrived <= '0;
      send_select <= BEAT_PLACES'(1);
    end else begin
      for (int place = 0; place < BEAT_PLACES; place++) begin
        if (credit_send & (PLACE_BITS'(place) == {claim_burst, credit_second}))
          claimed[place] <= 1'b1;
        else if (beat_send & send_select[place])
          claimed[place] <= 1'b0;
        if (arrive_place[place])
          arrived[place] <= 1'b1;
        else if (beat_send & send_select[place])
          arrived[place] <= 1'b0;
      end
      if (beat_send)
        send_select <= {send_select[BEAT_PLACES-2:0], send_select[BEAT_PLACES-1]};
    end
  end

  // W output register. The place select is one-hot, so the head is one wide
  // AND-OR.
  always_comb begin
    beat_head = '0;
    for (int place = 0; place < BEAT_PLACES; place++)
      beat_head = beat_head | ({BEAT_BITS{send_select[place]}} & beats[place]);
  end

  assign w_load = w_empty | axi_wready;
  assign beat_send = w_load & (|(send_select & arrived));

  // The second place of every burst slot holds a last beat.
  always_comb begin
    beat_last = 1'b0;
    for (int place = BURST_BEATS - 1; place < BEAT_PLACES; place += BURST_BEATS)
      beat_last = beat_last | send_select[place];
  end

  // The W register takes its enable through a multiplexer, not a clock gate.
  // axi_wready arrives with the AXI input budget, and a gate in front of 257
  // flops takes its clock some 240 ps ahead of them, which leaves too little of
  // the cycle for the enable. The register loads whenever it may, also with no
  // beat at the head, and the data is then unused, as wvalid falls.
  always_ff @(posedge clk) begin
    if (w_load) begin
      axi_wlast <= beat_last;
      axi_wdata <= beat_head;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      w_out_valid <= 1'b0;
      w_empty <= 1'b1;
    end else if (w_load) begin
      w_out_valid <= beat_send;
      w_empty <= ~beat_send;
    end
  end

  acs_port_gate u_axi_wvalid_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (w_out_valid),
    .gated        (axi_wvalid)
  );

  // R and B are never held back outside reset, so each ready is its gate
  // flop's output alone and rises in the first cycle after the reset ends.
  acs_port_gate u_axi_rready_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (1'b1),
    .gated        (axi_rready)
  );

  acs_port_gate u_axi_bready_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (1'b1),
    .gated        (axi_bready)
  );

  always_ff @(posedge clk) begin
    r_port_valid <= axi_rvalid & axi_rready;
    r_port_bank <= axi_rid[AXI_ID_BITS-1 -: 2];
    r_entry <= axi_rid[ENTRY_BITS-1:0];
    r_data <= axi_rdata;
    r_resp <= axi_rresp;
    r_last <= axi_rlast;
    b_port_valid <= axi_bvalid & axi_bready;
    b_port_bank <= axi_bid[AXI_ID_BITS-1 -: 2];
    b_entry <= axi_bid[ENTRY_BITS-1:0];
    b_resp <= axi_bresp;
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_route
    assign r_valid[bank] = r_port_valid & (r_port_bank == 2'(bank));
    assign b_valid[bank] = b_port_valid & (b_port_bank == 2'(bank));
  end

endmodule
