// Ingress port, flow hash and the four bank event queues. The port register
// always holds the older of at most two waiting events, with its hashed index,
// and a skid register catches the one event that can arrive while the
// registered ready falls. The port register's event goes to its bank, straight
// to the bank's event pins while that bank's queue is empty and a credit is
// left, else into the queue.
module acs_top_ingress
  import acs_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          rst_n,
  input  logic                          port_release,
  input  logic                          scan_en,

  input  logic                          ing_valid,
  output logic                          ing_ready,
  input  logic [DESC_BITS-1:0]          ing_desc,

  input  logic [INDEX_BITS-1:0]         seed,
  input  logic                          enable,
  input  logic                          init_all,
  input  logic                          ing_hold,
  output logic                          event_taken,

  output logic [BANKS-1:0]              evt_valid,
  output logic [BANKS*DESC_BITS-1:0]    evt_desc,
  output logic [BANKS*SET_BITS-1:0]     evt_set,
  input  logic [BANKS-1:0]              evt_credit
);

  logic                   ready;
  logic                   port_valid;
  logic [DESC_BITS-1:0]   port_desc;
  logic [INDEX_BITS-1:0]  port_index;
  logic                   port_load;
  logic                   port_clk;
  logic                   skid_valid;
  logic [DESC_BITS-1:0]   skid_desc;
  logic [INDEX_BITS-1:0]  skid_index;
  logic                   skid_load;
  logic                   skid_clk;
  logic [TAG_BITS-1:0]    tag;
  logic [INDEX_BITS-1:0]  fold;
  logic [INDEX_BITS-1:0]  pin_index;
  logic [1:0]             bank;
  logic [BANKS-1:0]       queue_full;
  logic                   incoming;
  logic                   consume;
  logic                   waiting;

  // ready
  acs_port_gate u_ing_ready_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (ready),
    .gated        (ing_ready)
  );

  always_ff @(posedge clk) begin
    event_taken <= ing_valid & ing_ready;
  end

  // flow hash at the pins
  // The hash uses the ingress input budget, so that the path from the port
  // register across the die to bank 3 holds no logic but the queue's bypass.
  // The seed is frozen from the enable write until rst_n, which also empties
  // both registers, so an event's index is the one it would get after them.
  assign tag = ing_desc[FLOW_BITS-1:INDEX_BITS];
  assign fold = tag[8:0] ^ tag[17:9] ^ {4'b0000, tag[22:18]};
  assign pin_index = ing_desc[INDEX_BITS-1:0] ^ fold ^ seed;

  // routing of the older event
  assign bank = port_index[INDEX_BITS-1:SET_BITS];
  assign incoming = ing_valid & ing_ready;
  assign consume = port_valid & ~queue_full[bank];
  assign waiting = skid_valid | (port_valid & ~consume);

  // The port register takes the skid's event when its own leaves, else the
  // pins whenever it is free. A high ready means that no older event waits,
  // so the skid is empty whenever the pins can deliver.
  assign port_load = (skid_valid & consume) | (ing_ready & (~port_valid | consume));
  assign skid_load = ing_ready & port_valid & ~consume;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      port_valid <= skid_valid | (port_valid & ~consume) | incoming;
      skid_valid <= ~consume & (skid_valid | (port_valid & incoming));
      ready <= init_all & enable & ~ing_hold & ~waiting;
    end
  end

  // port register
  acs_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_load),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_desc <= skid_valid ? skid_desc : ing_desc;
    port_index <= skid_valid ? skid_index : pin_index;
  end

  // skid register
  acs_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_desc <= ing_desc;
    skid_index <= pin_index;
  end

  // bank queues
  for (genvar bank_index = 0; bank_index < BANKS; bank_index++) begin : g_bank
    acs_top_event_queue u_queue (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .arrive_valid (consume & (bank == 2'(bank_index))),
      .arrive_desc  (port_desc),
      .arrive_set   (port_index[SET_BITS-1:0]),
      .full         (queue_full[bank_index]),
      .evt_valid    (evt_valid[bank_index]),
      .evt_desc     (evt_desc[bank_index*DESC_BITS +: DESC_BITS]),
      .evt_set      (evt_set[bank_index*SET_BITS +: SET_BITS]),
      .evt_credit   (evt_credit[bank_index])
    );
  end

endmodule
