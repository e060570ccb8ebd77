// One AXI4 address channel (AR or AW). Each bank writes its requests into its
// own two-place queue, and a round-robin arbiter moves one head at a time into
// a stage register with the flow ID rebuilt from tag, bank, set and seed. The
// context base is added on the way to the channel's output register, which
// loads whenever it is empty or the slave takes its request.
module acs_top_request
  import acs_pkg::*;
#(
  parameter int PLACES = 2
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          rst_n,
  input  logic                          port_release,
  input  logic                          scan_en,

  input  logic [BANKS-1:0]              bank_valid,
  input  logic [BANKS*ENTRY_BITS-1:0]   bank_entry,
  input  logic [BANKS*LINE_BITS-1:0]    bank_line,
  output logic [BANKS-1:0]              bank_credit,

  input  logic [INDEX_BITS-1:0]         seed,
  input  logic [AXI_ADDR_BITS-1:6]      base,
  output logic                          granted,
  output logic [1:0]                    granted_bank,

  output logic                          axi_valid,
  input  logic                          axi_ready,
  output logic [AXI_ID_BITS-1:0]        axi_id,
  output logic [AXI_ADDR_BITS-1:0]      axi_addr
);

  localparam int REQUEST_BITS = ENTRY_BITS + LINE_BITS;
  localparam int POINTER_BITS = $clog2(PLACES);
  localparam int COUNT_BITS = $clog2(PLACES + 1);

  logic [BANKS*PLACES-1:0][REQUEST_BITS-1:0] queue;
  logic [BANKS*PLACES-1:0]               head_select;
  logic [BANKS-1:0][POINTER_BITS-1:0]    write_pointer;
  logic [BANKS-1:0][POINTER_BITS-1:0]    read_pointer;
  logic [BANKS-1:0][COUNT_BITS-1:0]      count;
  logic [BANKS-1:0]                      waiting;
  logic [BANKS-1:0]                      pop;
  logic [1:0]                            last_bank;
  logic [1:0]                            pick;
  logic                                  pick_valid;
  logic [REQUEST_BITS-1:0]               head;
  logic [TAG_BITS-1:0]                   tag;
  logic [SET_BITS-1:0]                   set;
  logic [INDEX_BITS-1:0]                 fold;
  logic                                  stage_valid;
  logic [1:0]                            stage_bank;
  logic [ENTRY_BITS-1:0]                 stage_entry;
  logic [FLOW_BITS-1:0]                  stage_flow;
  logic                                  stage_clk;
  logic                                  out_valid;
  logic                                  out_load;
  logic                                  out_clk;
  logic [1:0]                            out_bank;
  logic [ENTRY_BITS-1:0]                 out_entry;

  // bank queues; the bank's credits keep them from overflowing
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    for (genvar place = 0; place < PLACES; place++) begin : g_place
      logic                    place_clk;
      logic [REQUEST_BITS-1:0] place_request;

      acs_clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_valid[bank] & (write_pointer[bank] == POINTER_BITS'(place))),
        .test_enable (scan_en),
        .gated_clk   (place_clk)
      );

      always_ff @(posedge place_clk) begin
        place_request <= {bank_entry[bank*ENTRY_BITS +: ENTRY_BITS], bank_line[bank*LINE_BITS +: LINE_BITS]};
      end

      assign queue[bank*PLACES + place] = place_request;
      assign head_select[bank*PLACES + place] = (pick == 2'(bank)) & (read_pointer[bank] == POINTER_BITS'(place));
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        write_pointer[bank] <= '0;
        read_pointer[bank] <= '0;
        count[bank] <= '0;
        bank_credit[bank] <= 1'b0;
      end else begin
        write_pointer[bank] <= write_pointer[bank] + POINTER_BITS'(bank_valid[bank]);
        read_pointer[bank] <= read_pointer[bank] + POINTER_BITS'(pop[bank]);
        count[bank] <= count[bank] + COUNT_BITS'(bank_valid[bank]) - COUNT_BITS'(pop[bank]);
        bank_credit[bank] <= pop[bank];
      end
    end

    assign waiting[bank] = (count[bank] != '0);
    assign pop[bank] = granted & (pick == 2'(bank));
  end

  // round robin from the bank after the last one granted
  always_comb begin
    pick = last_bank;
    pick_valid = 1'b0;
    for (int step = BANKS; step >= 1; step--) begin
      if (waiting[2'(last_bank + 2'(step))]) begin
        pick = 2'(last_bank + 2'(step));
        pick_valid = 1'b1;
      end
    end
  end

  // The stage takes a new request only while empty, one every two cycles at
  // most. Each request carries a two-beat burst, so the data channels bound the
  // rate to that anyway, and the slave's ready then only reaches the output and
  // stage registers.
  assign granted = pick_valid & ~stage_valid;
  assign granted_bank = pick;

  // one-hot head select, one AND-OR per bit
  always_comb begin
    head = '0;
    for (int index = 0; index < BANKS * PLACES; index++)
      head = head | ({REQUEST_BITS{head_select[index]}} & queue[index]);
  end
  assign tag = head[LINE_BITS-1 -: TAG_BITS];
  assign set = head[SET_BITS-1:0];
  assign fold = tag[8:0] ^ tag[17:9] ^ {4'b0000, tag[22:18]};

  acs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (granted),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_bank <= pick;
    stage_entry <= head[REQUEST_BITS-1 -: ENTRY_BITS];
    stage_flow <= {tag, {pick, set} ^ fold ^ seed};
  end

  always_ff @(posedge clk) begin
    if (reset)
      last_bank <= 2'd3;
    else if (granted)
      last_bank <= pick;
  end

  // output register
  assign out_load = ~out_valid | axi_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      stage_valid <= stage_valid ? ~out_load : granted;
      out_valid <= out_load ? stage_valid : out_valid;
    end
  end

  // The sum wraps at 40 bits. The base's low six bits are zero.
  acs_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load & stage_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_bank <= stage_bank;
    out_entry <= stage_entry;
    axi_addr <= {base + (AXI_ADDR_BITS-6)'(stage_flow), 6'b000000};
  end

  // The ID's entry field is zero above ENTRY_BITS, and those bits are tied
  // rather than registered.
  assign axi_id = (AXI_ID_BITS'(out_bank) << (AXI_ID_BITS - 2)) | AXI_ID_BITS'(out_entry);

  acs_port_gate u_valid_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (out_valid),
    .gated        (axi_valid)
  );

endmodule
