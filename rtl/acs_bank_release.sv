// Release beat buffer and byte merge of a bank.
// Beats wait in the buffer until the last beat of their release has arrived,
// and the loop then takes the release as one operation. A beat still in the
// port register already counts, and the release's fields are read from there.
// The beats stay in the buffer until the loop frees them, which for a merging
// release is the edge at which the merged line is written, one cycle after the
// line was read.
module acs_bank_release
  import acs_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    port_reset,
  input  logic                    rst_n,
  input  logic                    port_release,
  input  logic                    scan_en,

  input  logic                    rls_valid,
  input  logic                    rls_way,
  input  logic [SET_BITS-1:0]     rls_set,
  input  logic                    rls_half,
  input  logic [BEAT_BITS-1:0]    rls_data,
  input  logic [MASK_BITS-1:0]    rls_mask,
  input  logic                    rls_last,
  output logic                    rls_credit,

  output logic                    candidate_valid,
  output logic                    candidate_way,
  output logic [SET_BITS-1:0]     candidate_set,
  output logic                    candidate_merge,
  output logic                    candidate_pair,
  input  logic                    issue,
  input  logic                    done,

  input  logic                    merging,
  input  logic [CONTEXT_BITS-1:0] line_data,
  output logic [CONTEXT_BITS-1:0] merged
);

  localparam int BEAT_WIDTH = BEAT_BITS + MASK_BITS + 2 + SET_BITS + 1;
  localparam int PLACE_INDEX_BITS = $clog2(RELEASE_PLACES);
  localparam int COUNT_BITS = $clog2(RELEASE_PLACES + 1);
  localparam int BYTES = MASK_BITS;

  logic [RELEASE_PLACES*BEAT_WIDTH-1:0] entries;
  logic [PLACE_INDEX_BITS-1:0]          oldest;
  logic [COUNT_BITS-1:0]                count;
  logic [1:0]                           free_count;
  logic                                 arrived;
  logic [BEAT_WIDTH-1:0]                port_data;
  logic [PLACE_INDEX_BITS-1:0]          written;

  logic [BEAT_BITS-1:0]      beat_data [RELEASE_PLACES];
  logic [MASK_BITS-1:0]      beat_mask [RELEASE_PLACES];
  logic [RELEASE_PLACES-1:0] beat_last;
  logic [RELEASE_PLACES-1:0] beat_half;
  logic [RELEASE_PLACES-1:0] beat_written;
  logic [SET_BITS-1:0]       beat_set [RELEASE_PLACES];
  logic [RELEASE_PLACES-1:0] beat_way;

  logic [1:0]                  issued;
  logic [COUNT_BITS-1:0]       waiting;
  logic [PLACE_INDEX_BITS-1:0] first;
  logic [PLACE_INDEX_BITS-1:0] second;
  logic [PLACE_INDEX_BITS-1:0] oldest_second;
  logic                        oldest_pair;
  logic [1:0]                  candidate_beats;
  logic                        port_way;
  logic [SET_BITS-1:0]         port_set;
  logic                        port_last;
  logic [MASK_BITS-1:0]        port_mask;
  logic                        first_in_port;
  logic                        second_in_port;
  logic                        first_way;
  logic [SET_BITS-1:0]         first_set;
  logic                        first_last;
  logic                        first_written;
  logic                        second_last;
  logic                        second_written;

  logic [2:0] credits_owed;
  logic [2:0] credits_total;
  logic       credit_pulse;
  logic       rls_credit_pin;

  // places wrap at RELEASE_PLACES, which need not be a power of two
  function automatic logic [PLACE_INDEX_BITS-1:0] place_after(input logic [PLACE_INDEX_BITS-1:0] place, input logic [1:0] step);
    logic [PLACE_INDEX_BITS:0] sum;
    sum = (PLACE_INDEX_BITS+1)'(place) + (PLACE_INDEX_BITS+1)'(step);
    return (sum >= (PLACE_INDEX_BITS+1)'(RELEASE_PLACES)) ? PLACE_INDEX_BITS'(sum - (PLACE_INDEX_BITS+1)'(RELEASE_PLACES)) : PLACE_INDEX_BITS'(sum);
  endfunction

  acs_bank_port_buffer #(
    .WIDTH (BEAT_WIDTH),
    .DEPTH (RELEASE_PLACES)
  ) u_beats (
    .clk        (clk),
    .reset      (reset),
    .port_reset (port_reset),
    .scan_en    (scan_en),
    .in_valid   (rls_valid),
    .in_data    ({rls_way, rls_set, rls_half, rls_last, rls_mask, rls_data}),
    .free_count (free_count),
    .entries    (entries),
    .oldest     (oldest),
    .count      (count),
    .arrived    (arrived),
    .port_data  (port_data),
    .written    (written)
  );

  // beat fields
  always_comb begin
    for (int index = 0; index < RELEASE_PLACES; index++) begin
      {beat_way[index], beat_set[index], beat_half[index], beat_last[index], beat_mask[index], beat_data[index]} = entries[index*BEAT_WIDTH +: BEAT_WIDTH];
      beat_written[index] = |beat_mask[index];
    end
  end

  // beat in the port register
  assign port_way = port_data[BEAT_WIDTH-1];
  assign port_set = port_data[BEAT_BITS + MASK_BITS + 2 +: SET_BITS];
  assign port_last = port_data[BEAT_BITS + MASK_BITS];
  assign port_mask = port_data[BEAT_BITS +: MASK_BITS];

  // next release for the loop, its newest beat possibly still in the port register
  assign waiting = count - COUNT_BITS'(issued);
  assign first = place_after(oldest, issued);
  assign second = place_after(first, 2'd1);
  assign first_in_port = arrived & (first == written);
  assign second_in_port = arrived & (second == written);
  assign first_way = first_in_port ? port_way : beat_way[first];
  assign first_set = first_in_port ? port_set : beat_set[first];
  assign first_last = first_in_port ? port_last : beat_last[first];
  assign first_written = first_in_port ? |port_mask : beat_written[first];
  assign second_last = second_in_port ? port_last : beat_last[second];
  assign second_written = second_in_port ? |port_mask : beat_written[second];

  assign candidate_valid = ((waiting != '0) & first_last) | ((waiting > COUNT_BITS'(1)) & second_last);
  assign candidate_beats = first_last ? 2'd1 : 2'd2;
  assign candidate_way = first_way;
  assign candidate_set = first_set;
  assign candidate_merge = first_written | (~first_last & second_written);
  assign candidate_pair = candidate_valid & ~first_last;

  // Only one release is ever issued and not yet freed, and a new one is issued
  // at the earliest at the edge that frees the previous one.
  always_ff @(posedge clk) begin
    if (reset)
      issued <= 2'd0;
    else
      issued <= (done ? 2'd0 : issued) + (issue ? candidate_beats : 2'd0);
  end

  assign oldest_pair = ~beat_last[oldest];
  assign oldest_second = place_after(oldest, 2'd1);
  assign free_count = done ? (oldest_pair ? 2'd2 : 2'd1) : 2'd0;

  // Merge of the oldest release, zero outside a merge. Beats apply in order,
  // so where both beats name the same half and byte, the second one wins.
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [RELEASE_PLACES-1:0] first_beat;
    logic [RELEASE_PLACES-1:0] second_beat;

    for (genvar index = 0; index < RELEASE_PLACES; index++) begin : g_beat
      assign first_beat[index] = merging & (oldest == PLACE_INDEX_BITS'(index)) & (beat_half[index] == 1'(half));
      assign second_beat[index] = merging & oldest_pair & (oldest_second == PLACE_INDEX_BITS'(index)) & (beat_half[index] == 1'(half));
    end

    for (genvar byte_index = 0; byte_index < BYTES; byte_index++) begin : g_byte
      logic [RELEASE_PLACES-1:0] written_second;
      logic [RELEASE_PLACES-1:0] take;
      logic [7:0]                terms [RELEASE_PLACES+1];

      for (genvar index = 0; index < RELEASE_PLACES; index++) begin : g_take
        assign written_second[index] = second_beat[index] & beat_mask[index][byte_index];
        assign take[index] = beat_mask[index][byte_index] & (second_beat[index] | (first_beat[index] & ~|written_second));
        assign terms[index+1] = terms[index] | (beat_data[index][byte_index*8 +: 8] & {8{take[index]}});
      end

      assign terms[0] = line_data[half*BEAT_BITS + byte_index*8 +: 8] & {8{merging & ~|take}};
      assign merged[half*BEAT_BITS + byte_index*8 +: 8] = terms[RELEASE_PLACES];
    end
  end

  // One credit pulse per freed place. A two-beat release frees two places at
  // once, so the second pulse waits a cycle.
  assign credits_total = credits_owed + 3'(free_count);
  assign credit_pulse = credits_total != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= 3'd0;
      rls_credit_pin <= 1'b0;
    end else begin
      credits_owed <= credits_total - 3'(credit_pulse);
      rls_credit_pin <= credit_pulse;
    end
  end

  acs_port_gate u_rls_credit_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (rls_credit_pin),
    .gated        (rls_credit)
  );

endmodule
