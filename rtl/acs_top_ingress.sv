// Ingress port, flow hash and the four bank event queues. The port register
// takes an event whenever ing_ready is high, and a skid register behind it
// catches the one event that can arrive while the registered ready falls. The
// older of the two is hashed and goes to its bank, straight to the bank's event
// pins while that bank's queue is empty and a credit is left, else into the queue.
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
  logic                   port_clk;
  logic                   skid_valid;
  logic [DESC_BITS-1:0]   skid_desc;
  logic                   skid_clk;
  logic [DESC_BITS-1:0]   oldest_desc;
  logic                   oldest_valid;
  logic [TAG_BITS-1:0]    tag;
  logic [INDEX_BITS-1:0]  fold;
  logic [INDEX_BITS-1:0]  index;
  logic [1:0]             bank;
  logic [BANKS-1:0]       queue_full;
  logic                   consume;
  logic                   port_consumed;
  logic                   skid_consumed;
  logic                   keep_skid;
  logic                   port_to_skid;
  logic                   skid_valid_next;

  // port register
  acs_port_gate u_ing_ready_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (ready),
    .gated        (ing_ready)
  );

  acs_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ing_ready),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_desc <= ing_desc;
  end

  always_ff @(posedge clk) begin
    event_taken <= ing_valid & ing_ready;
  end

  // flow hash of the older event
  assign oldest_valid = skid_valid | port_valid;
  assign oldest_desc = ({DESC_BITS{skid_valid}} & skid_desc) | ({DESC_BITS{~skid_valid}} & port_desc);
  assign tag = oldest_desc[FLOW_BITS-1:INDEX_BITS];
  assign fold = tag[8:0] ^ tag[17:9] ^ {4'b0000, tag[22:18]};
  assign index = oldest_desc[INDEX_BITS-1:0] ^ fold ^ seed;
  assign bank = index[INDEX_BITS-1:SET_BITS];

  // routing
  assign consume = oldest_valid & ~queue_full[bank];
  assign port_consumed = consume & ~skid_valid;
  assign skid_consumed = consume & skid_valid;
  assign keep_skid = skid_valid & ~skid_consumed;
  assign port_to_skid = port_valid & ~port_consumed & ~keep_skid;
  assign skid_valid_next = keep_skid | port_to_skid;

  // A high ready means the skid is empty, so the port's own event has left or
  // moves into the skid at the edge that loads a new one.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      port_valid <= ing_ready ? ing_valid : (port_valid & ~port_consumed & ~port_to_skid);
      skid_valid <= skid_valid_next;
      ready <= init_all & enable & ~ing_hold & ~skid_valid_next;
    end
  end

  // skid register
  acs_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (port_to_skid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_desc <= port_desc;
  end

  // bank queues
  for (genvar bank_index = 0; bank_index < BANKS; bank_index++) begin : g_bank
    acs_top_event_queue u_queue (
      .clk          (clk),
      .reset        (reset),
      .scan_en      (scan_en),
      .arrive_valid (consume & (bank == 2'(bank_index))),
      .arrive_desc  (oldest_desc),
      .arrive_set   (index[SET_BITS-1:0]),
      .full         (queue_full[bank_index]),
      .evt_valid    (evt_valid[bank_index]),
      .evt_desc     (evt_desc[bank_index*DESC_BITS +: DESC_BITS]),
      .evt_set      (evt_set[bank_index*SET_BITS +: SET_BITS]),
      .evt_credit   (evt_credit[bank_index])
    );
  end

endmodule
