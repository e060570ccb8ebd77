// Fill entries of a bank and their AXI requests.
// A miss claims an entry, which first writes back a dirty victim, then issues
// its two-beat read. Every buffer is a two-beat shift register fed from one
// beat bus, which carries R beats and, when no R beat arrives, the two halves of
// a victim line held in the staging register since its read at the claim. The
// loop writes the buffer to the line RAMs at the fill completion. One evicting
// entry owns the write channel at a time, so W beats follow their AW in order.
module acs_bank_fill
  import acs_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    port_reset,
  input  logic                    rst_n,
  input  logic                    port_release,
  input  logic                    scan_en,

  output logic                    free_any,
  output logic [3:0]              in_use,

  input  logic                    claim,
  input  logic                    claim_way,
  input  logic [SET_BITS-1:0]     claim_set,
  input  logic [TAG_BITS-1:0]     claim_tag,
  input  logic                    claim_victim,
  input  logic [TAG_BITS-1:0]     claim_victim_tag,
  input  logic [CONTEXT_BITS-1:0] line_data,

  input  logic [TAG_BITS-1:0]     check_tag,
  input  logic [SET_BITS-1:0]     check_set,
  output logic                    evict_hazard,
  output logic                    victim_busy,

  output logic                    complete_any,
  output logic [ENTRY_BITS-1:0]   complete_entry,
  output logic                    complete_way,
  output logic [SET_BITS-1:0]     complete_set,
  output logic                    complete_error,
  input  logic                    completion_issue,
  input  logic                    completion_done,
  input  logic [ENTRY_BITS-1:0]   completion_entry,
  input  logic                    merging,
  output logic [CONTEXT_BITS-1:0] fill_line,

  output logic                    evict_error,
  output logic [LINE_BITS-1:0]    evict_error_line,

  output logic                    ar_valid,
  output logic [ENTRY_BITS-1:0]   ar_entry,
  output logic [LINE_BITS-1:0]    ar_line,
  input  logic                    ar_credit,
  output logic                    aw_valid,
  output logic [ENTRY_BITS-1:0]   aw_entry,
  output logic [LINE_BITS-1:0]    aw_line,
  input  logic                    aw_credit,
  output logic                    w_valid,
  output logic [BEAT_BITS-1:0]    w_data,
  output logic                    w_last,
  input  logic                    w_credit,
  input  logic                    r_valid,
  input  logic [ENTRY_BITS-1:0]   r_entry,
  input  logic [BEAT_BITS-1:0]    r_data,
  input  logic [1:0]              r_resp,
  input  logic                    r_last,
  input  logic                    b_valid,
  input  logic [ENTRY_BITS-1:0]   b_entry,
  input  logic [1:0]              b_resp
);

  // port registers
  logic                        r_valid_pin;
  logic [BEAT_BITS-1:0]        r_data_pin;
  logic [1:0]                  r_resp_pin;
  logic                        r_last_pin;
  logic                        b_valid_pin;
  logic [1:0]                  b_resp_pin;
  logic                        ar_credit_pin;
  logic                        aw_credit_pin;
  logic                        w_credit_pin;
  logic                        ar_valid_pin;
  logic                        aw_valid_pin;
  logic                        w_valid_pin;
  logic                        r_arrived;
  logic                        b_arrived;
  logic [ENTRY_BITS-1:0]       r_index;
  logic [ENTRY_BITS-1:0]       b_index;

  // entry state
  logic [FILL_ENTRIES-1:0]     filling;
  logic [FILL_ENTRIES-1:0]     response_pending;
  logic [FILL_ENTRIES-1:0]     evict_pending;
  logic [FILL_ENTRIES-1:0]     read_pending;
  logic [FILL_ENTRIES-1:0]     complete;
  logic [FILL_ENTRIES-1:0]     completion_taken;
  logic [FILL_ENTRIES-1:0]     failed;
  logic [FILL_ENTRIES-1:0]     way;
  logic [SET_BITS-1:0]         set [FILL_ENTRIES];
  logic [TAG_BITS-1:0]         tag [FILL_ENTRIES];
  logic [TAG_BITS-1:0]         victim_tag [FILL_ENTRIES];
  logic [FILL_ENTRIES-1:0]     busy;
  logic [CONTEXT_BITS-1:0]     buffer [FILL_ENTRIES];
  logic [ENTRY_BITS-1:0]       claim_index;
  logic [FILL_ENTRIES-1:0]     claim_select;
  logic                        victim_load;
  logic [ENTRY_BITS-1:0]       victim_index;
  logic [CONTEXT_BITS-1:0]     victim_stage;
  logic                        stage_gated_clk;
  logic                        stage_full;
  logic                        stage_half;
  logic                        stage_push;
  logic [FILL_ENTRIES-1:0]     copied;
  logic [BEAT_BITS-1:0]        beat_bus;
  logic [ENTRY_BITS-1:0]       beat_index;
  logic                        beat_write;

  // write channel owner
  logic                        owner_valid;
  logic [ENTRY_BITS-1:0]       owner;
  logic [1:0]                  owner_step;
  logic                        owner_next_valid;
  logic [ENTRY_BITS-1:0]       owner_next;
  logic [1:0]                  owner_next_step;
  logic                        evict_any;
  logic [ENTRY_BITS-1:0]       evict_index;
  logic [FILL_ENTRIES-1:0]     read_select;
  logic [FILL_ENTRIES-1:0]     read_select_next;
  logic [FILL_ENTRIES-1:0]     reading;
  logic                        aw_send;
  logic                        w_send;

  // read requests
  logic                        read_any;
  logic [ENTRY_BITS-1:0]       read_index;
  logic                        ar_send;

  // credits
  logic [1:0] ar_credits;
  logic [1:0] aw_credits;
  logic [2:0] w_credits;
  logic       ar_returned;
  logic       aw_returned;
  logic       w_returned;

  // input ports
  always_ff @(posedge clk) begin
    r_valid_pin <= r_valid;
    r_index <= r_entry;
    r_data_pin <= r_data;
    r_resp_pin <= r_resp;
    r_last_pin <= r_last;
    b_valid_pin <= b_valid;
    b_index <= b_entry;
    b_resp_pin <= b_resp;
    ar_credit_pin <= ar_credit;
    aw_credit_pin <= aw_credit;
    w_credit_pin <= w_credit;
  end

  assign r_arrived = r_valid_pin & ~port_reset;
  assign b_arrived = b_valid_pin & ~port_reset;

  // busy entries
  assign busy = filling | response_pending;

  // first free entry, as an index and as a one-hot select
  always_comb begin
    free_any = 1'b0;
    claim_index = '0;
    claim_select = '0;
    in_use = '0;
    for (int index = 0; index < FILL_ENTRIES; index++) begin
      claim_select[index] = ~busy[index] & ~free_any;
      if (claim_select[index])
        claim_index = ENTRY_BITS'(index);
      free_any = free_any | ~busy[index];
      in_use = in_use + 4'(busy[index]);
    end
  end

  // A read of a line waits while its eviction has no B response yet.
  always_comb begin
    evict_hazard = 1'b0;
    for (int index = 0; index < FILL_ENTRIES; index++) begin
      if (response_pending[index] & (victim_tag[index] == check_tag) & (set[index] == check_set))
        evict_hazard = 1'b1;
    end
  end

  // completed fills for the loop
  always_comb begin
    complete_any = 1'b0;
    complete_entry = '0;
    for (int index = FILL_ENTRIES - 1; index >= 0; index--) begin
      if (complete[index] & ~completion_taken[index]) begin
        complete_any = 1'b1;
        complete_entry = ENTRY_BITS'(index);
      end
    end
  end

  assign complete_way = way[complete_entry];
  assign complete_set = set[complete_entry];
  assign complete_error = failed[complete_entry];

  // entry state
  always_ff @(posedge clk) begin
    if (reset) begin
      filling <= '0;
      response_pending <= '0;
      evict_pending <= '0;
      read_pending <= '0;
      complete <= '0;
      completion_taken <= '0;
      failed <= '0;
      copied <= '0;
      victim_load <= 1'b0;
      victim_busy <= 1'b0;
      stage_full <= 1'b0;
      stage_half <= 1'b0;
    end else begin
      victim_load <= claim & claim_victim;
      if (claim & claim_victim)
        victim_busy <= 1'b1;
      else if (stage_push & stage_half)
        victim_busy <= 1'b0;
      if (victim_load)
        stage_full <= 1'b1;
      else if (stage_push & stage_half)
        stage_full <= 1'b0;
      if (stage_push)
        stage_half <= ~stage_half;
      if (stage_push & stage_half)
        copied[victim_index] <= 1'b1;
      for (int index = 0; index < FILL_ENTRIES; index++) begin
        if (claim & claim_select[index]) begin
          filling[index] <= 1'b1;
          response_pending[index] <= claim_victim;
          evict_pending[index] <= claim_victim;
          read_pending[index] <= 1'b1;
          complete[index] <= 1'b0;
          completion_taken[index] <= 1'b0;
          failed[index] <= 1'b0;
          copied[index] <= 1'b0;
        end
      end
      if (w_send & (owner_step == 2'd2))
        evict_pending[owner] <= 1'b0;
      if (ar_send)
        read_pending[read_index] <= 1'b0;
      if (r_arrived) begin
        complete[r_index] <= r_last_pin;
        failed[r_index] <= failed[r_index] | r_resp_pin[1];
      end
      if (b_arrived)
        response_pending[b_index] <= 1'b0;
      if (completion_issue)
        completion_taken[complete_entry] <= 1'b1;
      if (completion_done)
        filling[completion_entry] <= 1'b0;
    end
  end

  // The first free entry takes the line fields in every cycle, so the late
  // claim decision only reaches the state flags.
  always_ff @(posedge clk) begin
    for (int index = 0; index < FILL_ENTRIES; index++) begin
      if (claim_select[index]) begin
        way[index] <= claim_way;
        set[index] <= claim_set;
        tag[index] <= claim_tag;
        victim_tag[index] <= claim_victim_tag;
      end
    end
    if (claim & claim_victim)
      victim_index <= claim_index;
  end

  // Victim staging. The claim's line read lands here, and its halves go to the
  // entry's buffer over the beat bus in cycles without an R beat. The loop holds
  // a dirty miss while the stage is busy.
  acs_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (victim_load),
    .test_enable (scan_en),
    .gated_clk   (stage_gated_clk)
  );

  always_ff @(posedge stage_gated_clk) begin
    victim_stage <= line_data;
  end

  assign stage_push = stage_full & ~r_arrived;

  // beat bus
  assign beat_write = r_arrived | stage_push;
  assign beat_index = r_arrived ? r_index : victim_index;
  assign beat_bus = r_arrived ? r_data_pin : (stage_half ? victim_stage[CONTEXT_BITS-1:BEAT_BITS] : victim_stage[BEAT_BITS-1:0]);

  // line buffers, the first beat moving to the low half when the second arrives
  for (genvar index = 0; index < FILL_ENTRIES; index++) begin : g_buffer
    logic                    gated_clk;
    logic [CONTEXT_BITS-1:0] line;

    acs_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_write & (beat_index == ENTRY_BITS'(index))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line <= {beat_bus, line[CONTEXT_BITS-1:BEAT_BITS]};
    end

    assign buffer[index] = line;
  end

  // One buffer read port for completions and W beats, chosen a cycle ahead.
  // It reads zero while a merge drives the line RAM write data.
  assign reading = read_select & {FILL_ENTRIES{~merging}};

  always_comb begin
    fill_line = '0;
    for (int index = 0; index < FILL_ENTRIES; index++)
      fill_line = fill_line | (buffer[index] & {CONTEXT_BITS{reading[index]}});
  end

  // write channel owner
  always_comb begin
    evict_any = 1'b0;
    evict_index = '0;
    for (int index = FILL_ENTRIES - 1; index >= 0; index--) begin
      if (evict_pending[index] & copied[index]) begin
        evict_any = 1'b1;
        evict_index = ENTRY_BITS'(index);
      end
    end
  end

  assign aw_send = owner_valid & (owner_step == 2'd0) & (aw_credits != 2'd0);
  assign w_send = owner_valid & (owner_step != 2'd0) & (w_credits != 3'd0) & reading[owner];

  always_comb begin
    owner_next_valid = owner_valid;
    owner_next = owner;
    owner_next_step = owner_step;
    if (~owner_valid) begin
      owner_next_valid = evict_any;
      owner_next = evict_index;
      owner_next_step = 2'd0;
    end else if (aw_send | w_send) begin
      owner_next_valid = ~(w_send & (owner_step == 2'd2));
      owner_next_step = owner_step + 2'd1;
    end
  end

  always_comb begin
    read_select_next = '0;
    if (completion_issue)
      read_select_next[complete_entry] = 1'b1;
    else if (owner_next_valid)
      read_select_next[owner_next] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      owner_valid <= 1'b0;
      owner_step <= 2'd0;
      read_select <= '0;
    end else begin
      owner_valid <= owner_next_valid;
      owner_step <= owner_next_step;
      read_select <= read_select_next;
    end
  end

  always_ff @(posedge clk) begin
    owner <= owner_next;
  end

  // read requests after any write-back
  always_comb begin
    read_any = 1'b0;
    read_index = '0;
    for (int index = FILL_ENTRIES - 1; index >= 0; index--) begin
      if (read_pending[index] & ~evict_pending[index]) begin
        read_any = 1'b1;
        read_index = ENTRY_BITS'(index);
      end
    end
  end

  assign ar_send = read_any & (ar_credits != 2'd0);

  // request registers
  always_ff @(posedge clk) begin
    if (reset) begin
      ar_valid_pin <= 1'b0;
      aw_valid_pin <= 1'b0;
      w_valid_pin <= 1'b0;
    end else begin
      ar_valid_pin <= ar_send;
      aw_valid_pin <= aw_send;
      w_valid_pin <= w_send;
    end
  end

  always_ff @(posedge clk) begin
    ar_entry <= read_index;
    ar_line <= {tag[read_index], set[read_index]};
    aw_entry <= owner;
    aw_line <= {victim_tag[owner], set[owner]};
    w_data <= (owner_step == 2'd2) ? fill_line[CONTEXT_BITS-1:BEAT_BITS] : fill_line[BEAT_BITS-1:0];
    w_last <= owner_step == 2'd2;
  end

  acs_port_gate u_ar_valid_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (ar_valid_pin),
    .gated        (ar_valid)
  );
  acs_port_gate u_aw_valid_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (aw_valid_pin),
    .gated        (aw_valid)
  );
  acs_port_gate u_w_valid_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (w_valid_pin),
    .gated        (w_valid)
  );

  // credits
  assign ar_returned = ar_credit_pin & ~port_reset;
  assign aw_returned = aw_credit_pin & ~port_reset;
  assign w_returned = w_credit_pin & ~port_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      ar_credits <= 2'(READ_PLACES);
      aw_credits <= 2'(WRITE_PLACES);
      w_credits <= 3'd0;
    end else begin
      ar_credits <= ar_credits - 2'(ar_send) + 2'(ar_returned);
      aw_credits <= aw_credits - 2'(aw_send) + 2'(aw_returned);
      w_credits <= w_credits - 3'(w_send) + 3'(w_returned);
    end
  end

  // eviction errors
  assign evict_error = b_arrived & b_resp_pin[1];
  assign evict_error_line = {victim_tag[b_index], set[b_index]};

endmodule
