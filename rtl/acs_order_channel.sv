// List channel input buffer of one bank
module acs_order_channel
  import acs_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 in_valid,
  input  logic                 in_pop,
  input  logic                 in_all,
  input  logic [SLOT_BITS-1:0] in_slot,
  input  logic [DESC_BITS-1:0] in_desc,

  output logic                 head_valid,
  output logic                 head_pop,
  output logic                 head_all,
  output logic [SLOT_BITS-1:0] head_slot,
  output logic [DESC_BITS-1:0] head_desc,
  input  logic                 take
);

  localparam int POINTER_BITS = $clog2(LIST_PLACES);
  localparam int CONTROL_BITS = 2 + SLOT_BITS;

  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic [POINTER_BITS:0]   fill;
  logic [DESC_BITS-1:0]    places [LIST_PLACES];
  logic [LIST_PLACES-1:0]  held;
  logic [CONTROL_BITS-1:0] control [LIST_PLACES];

  // The control fields shift towards place 0, so the list engine decodes the head straight from
  // flops. Descriptors stay in their places and are read through the pointer.
  assign fill = count - (POINTER_BITS + 1)'(take);

  always_ff @(posedge clk) begin
    for (int place = 0; place < LIST_PLACES; place++) begin
      if (in_valid && fill == (POINTER_BITS + 1)'(place)) begin
        control[place] <= {in_pop, in_all, in_slot};
      end else if (take && place < LIST_PLACES - 1) begin
        control[place] <= control[place + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
    end else begin
      for (int place = 0; place < LIST_PLACES; place++) begin
        held[place] <= (in_valid && fill == (POINTER_BITS + 1)'(place))
                    || (take ? place < LIST_PLACES - 1 && held[place + 1] : held[place]);
      end
    end
  end

  // descriptor places
  for (genvar place = 0; place < LIST_PLACES; place++) begin : g_place
    logic                 place_clk;
    logic [DESC_BITS-1:0] desc;

    acs_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == POINTER_BITS'(place)),
      .test_enable (scan_en),
      .gated_clk   (place_clk)
    );

    always_ff @(posedge place_clk) begin
      desc <= in_desc;
    end

    assign places[place] = desc;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= fill + (POINTER_BITS + 1)'(in_valid);
    end
  end

  assign head_valid = held[0];
  assign {head_pop, head_all, head_slot} = control[0];
  assign head_desc = places[read_pointer];

endmodule
