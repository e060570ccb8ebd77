// Context bank partition
module acs_bank
  import acs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    ring_clk,
  input  logic                    ring_rst_n,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out,

  input  logic                    ring_in_valid,
  input  logic [RING_BITS-1:0]    ring_in_data,
  output logic                    ring_out_valid,
  output logic [RING_BITS-1:0]    ring_out_data,

  output logic                    init_done,

  input  logic                    evt_valid,
  input  logic [DESC_BITS-1:0]    evt_desc,
  input  logic [SET_BITS-1:0]     evt_set,
  output logic                    evt_credit,

  input  logic                    rls_valid,
  input  logic                    rls_way,
  input  logic [SET_BITS-1:0]     rls_set,
  input  logic                    rls_half,
  input  logic [BEAT_BITS-1:0]    rls_data,
  input  logic [MASK_BITS-1:0]    rls_mask,
  input  logic                    rls_last,
  output logic                    rls_credit,

  output logic                    ctx_valid,
  output logic [DESC_BITS-1:0]    ctx_desc,
  output logic [CONTEXT_BITS-1:0] ctx_data,
  output logic                    ctx_way,
  output logic [SET_BITS-1:0]     ctx_set,
  output logic                    ctx_unlocked,
  output logic                    ctx_error,
  input  logic                    ctx_pop,
  output logic                    ctx_ready,

  output logic                    lst_valid,
  output logic                    lst_pop,
  output logic                    lst_all,
  output logic [SLOT_BITS-1:0]    lst_slot,
  output logic [DESC_BITS-1:0]    lst_desc,
  input  logic                    lst_credit,

  input  logic                    rpl_want,
  output logic                    rpl_grant,
  input  logic                    rpl_valid,
  input  logic [SLOT_BITS-1:0]    rpl_slot,
  input  logic [DESC_BITS-1:0]    rpl_desc,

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

  localparam int EVENT_WIDTH = SET_BITS + DESC_BITS;
  localparam int REPLAY_WIDTH = SLOT_BITS + DESC_BITS;
  localparam int EVENT_INDEX_BITS = $clog2(EVENT_PLACES);
  localparam int EVENT_COUNT_BITS = $clog2(EVENT_PLACES + 1);
  localparam int REPLAY_INDEX_BITS = $clog2(CONTEXT_DEPTH);
  localparam int REPLAY_COUNT_BITS = $clog2(CONTEXT_DEPTH + 1);
  localparam int LINE_RAMS = CONTEXT_BITS / 128;

  // resets
  logic reset_port;
  logic port_release;
  logic reset;
  logic ring_port_reset;
  logic ring_port_release;
  logic ring_reset;

  // input buffers
  logic [EVENT_PLACES*EVENT_WIDTH-1:0]   event_entries;
  logic [EVENT_INDEX_BITS-1:0]           event_oldest;
  logic [EVENT_COUNT_BITS-1:0]           event_count;
  logic                                  event_arrived;
  logic [EVENT_WIDTH-1:0]                event_port;
  logic [EVENT_INDEX_BITS-1:0]           event_written;
  logic [1:0]                            event_free;
  logic [CONTEXT_DEPTH*REPLAY_WIDTH-1:0] replay_entries;
  logic [REPLAY_INDEX_BITS-1:0]          replay_oldest;
  logic [REPLAY_COUNT_BITS-1:0]          replay_count;
  logic [1:0]                            replay_free;

  // releases
  logic                    release_valid;
  logic                    release_way;
  logic [SET_BITS-1:0]     release_set;
  logic                    release_merge;
  logic                    release_pair;
  logic                    release_issue;
  logic                    release_done;
  logic                    merging;
  logic [CONTEXT_BITS-1:0] merged_line;

  // fills
  logic                    complete_any;
  logic [ENTRY_BITS-1:0]   complete_entry;
  logic                    complete_way;
  logic [SET_BITS-1:0]     complete_set;
  logic                    complete_error;
  logic                    completion_issue;
  logic                    completion_done;
  logic [ENTRY_BITS-1:0]   completion_entry;
  logic [CONTEXT_BITS-1:0] fill_line;
  logic                    entry_free_any;
  logic [3:0]              entries_in_use;
  logic                    claim;
  logic                    claim_way;
  logic [SET_BITS-1:0]     claim_set;
  logic [TAG_BITS-1:0]     claim_tag;
  logic                    claim_victim;
  logic [TAG_BITS-1:0]     claim_victim_tag;
  logic [TAG_BITS-1:0]     check_tag;
  logic [SET_BITS-1:0]     check_set;
  logic                    evict_hazard;
  logic                    victim_busy;
  logic                    evict_error;
  logic [LINE_BITS-1:0]    evict_error_line;

  // slots
  logic                     slot_free_any;
  logic [SLOT_BITS-1:0]     slot_free;
  logic [4:0]               slots_in_use;
  logic [SLOT_BITS-1:0]     lookup_slot;
  logic                     lookup_way;
  logic [SET_BITS-1:0]      lookup_set;
  logic [SLOT_BITS-1:0]     check_slot;
  logic                     check_last;
  logic                     check_failed;
  logic                     allocate;
  logic                     allocate_way;
  logic [SET_BITS-1:0]      allocate_set;
  logic                     append;
  logic [SLOT_BITS-1:0]     append_slot;
  logic                     arrive;
  logic                     fail;
  logic [SLOT_BITS-1:0]     fail_slot;
  logic [SLOT_BITS-1:0]     count_slot;
  logic [LIST_INDEX_BITS:0] slot_count;
  logic [LIST_INDEX_BITS:0] ready_added;

  // context queue
  logic                 enter;
  logic [DESC_BITS-1:0] enter_desc;
  logic                 enter_way;
  logic [SET_BITS-1:0]  enter_set;
  logic                 enter_failed;
  logic                 event_decided;
  logic                 hit_take;
  logic                 hit_blocked;
  logic                 hit_place_ok;

  // line RAMs
  logic                    line_enable;
  logic                    line_write;
  logic [7:0]              line_address;
  logic [CONTEXT_BITS-1:0] line_write_data;
  logic [CONTEXT_BITS-1:0] line_data;

  // status
  logic count_hit;
  logic count_miss;
  logic count_fill_error;
  logic count_release_error;

  // Scan chains are stitched after synthesis.
  assign scan_out = 2'b00;

  acs_reset_sync u_reset_sync (
    .clk         (clk),
    .rst_n        (rst_n),
    .reset_port   (reset_port),
    .port_release (port_release),
    .reset_logic  (reset)
  );

  acs_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n        (ring_rst_n),
    .reset_port   (ring_port_reset),
    .port_release (ring_port_release),
    .reset_logic  (ring_reset)
  );

  acs_bank_port_buffer #(
    .WIDTH (EVENT_WIDTH),
    .DEPTH (EVENT_PLACES)
  ) u_events (
    .clk        (clk),
    .reset      (reset),
    .port_reset (reset_port),
    .scan_en    (scan_en),
    .in_valid   (evt_valid),
    .in_data    ({evt_set, evt_desc}),
    .free_count (event_free),
    .entries    (event_entries),
    .oldest     (event_oldest),
    .count      (event_count),
    .arrived    (event_arrived),
    .port_data  (event_port),
    .written    (event_written)
  );

  // At most one replay per reserved context place is ever waiting.
  acs_bank_buffer #(
    .WIDTH (REPLAY_WIDTH),
    .DEPTH (CONTEXT_DEPTH)
  ) u_replays (
    .clk        (clk),
    .reset      (reset),
    .port_reset (reset_port),
    .scan_en    (scan_en),
    .in_valid   (rpl_valid),
    .in_data    ({rpl_slot, rpl_desc}),
    .free_count (replay_free),
    .entries    (replay_entries),
    .oldest     (replay_oldest),
    .count      (replay_count)
  );

  acs_bank_release u_release (
    .clk             (clk),
    .reset           (reset),
    .port_reset      (reset_port),
    .rst_n           (rst_n),
    .port_release    (port_release),
    .scan_en         (scan_en),
    .rls_valid       (rls_valid),
    .rls_way         (rls_way),
    .rls_set         (rls_set),
    .rls_half        (rls_half),
    .rls_data        (rls_data),
    .rls_mask        (rls_mask),
    .rls_last        (rls_last),
    .rls_credit      (rls_credit),
    .candidate_valid (release_valid),
    .candidate_way   (release_way),
    .candidate_set   (release_set),
    .candidate_merge (release_merge),
    .candidate_pair  (release_pair),
    .issue           (release_issue),
    .done            (release_done),
    .merging         (merging),
    .line_data       (line_data),
    .merged          (merged_line)
  );

  acs_bank_loop u_loop (
    .clk                 (clk),
    .reset               (reset),
    .port_reset          (reset_port),
    .rst_n               (rst_n),
    .port_release        (port_release),
    .init_done           (init_done),
    .event_entries       (event_entries),
    .event_oldest        (event_oldest),
    .event_count         (event_count),
    .event_arrived       (event_arrived),
    .event_port          (event_port),
    .event_written       (event_written),
    .event_free          (event_free),
    .evt_credit          (evt_credit),
    .replay_entries      (replay_entries),
    .replay_oldest       (replay_oldest),
    .replay_count        (replay_count),
    .replay_free         (replay_free),
    .release_valid       (release_valid),
    .release_way         (release_way),
    .release_set         (release_set),
    .release_merge       (release_merge),
    .release_pair        (release_pair),
    .release_issue       (release_issue),
    .release_done        (release_done),
    .merging             (merging),
    .merged_line         (merged_line),
    .complete_any        (complete_any),
    .complete_entry      (complete_entry),
    .complete_way        (complete_way),
    .complete_set        (complete_set),
    .complete_error      (complete_error),
    .completion_issue    (completion_issue),
    .completion_done     (completion_done),
    .completion_entry    (completion_entry),
    .fill_line           (fill_line),
    .entry_free_any      (entry_free_any),
    .claim               (claim),
    .claim_way           (claim_way),
    .claim_set           (claim_set),
    .claim_tag           (claim_tag),
    .claim_victim        (claim_victim),
    .claim_victim_tag    (claim_victim_tag),
    .check_tag           (check_tag),
    .check_set           (check_set),
    .evict_hazard        (evict_hazard),
    .victim_busy         (victim_busy),
    .slot_free_any       (slot_free_any),
    .slot_free           (slot_free),
    .lookup_slot         (lookup_slot),
    .lookup_way          (lookup_way),
    .lookup_set          (lookup_set),
    .check_slot          (check_slot),
    .check_last          (check_last),
    .check_failed        (check_failed),
    .allocate            (allocate),
    .allocate_way        (allocate_way),
    .allocate_set        (allocate_set),
    .append              (append),
    .append_slot         (append_slot),
    .arrive              (arrive),
    .fail                (fail),
    .fail_slot           (fail_slot),
    .count_slot          (count_slot),
    .count               (slot_count),
    .ready_added         (ready_added),
    .enter               (enter),
    .enter_desc          (enter_desc),
    .enter_way           (enter_way),
    .enter_set           (enter_set),
    .enter_failed        (enter_failed),
    .event_decided       (event_decided),
    .hit_take            (hit_take),
    .hit_blocked         (hit_blocked),
    .hit_place_ok        (hit_place_ok),
    .line_enable         (line_enable),
    .line_write          (line_write),
    .line_address        (line_address),
    .line_write_data     (line_write_data),
    .lst_valid           (lst_valid),
    .lst_pop             (lst_pop),
    .lst_all             (lst_all),
    .lst_slot            (lst_slot),
    .lst_desc            (lst_desc),
    .lst_credit          (lst_credit),
    .count_hit           (count_hit),
    .count_miss          (count_miss),
    .count_fill_error    (count_fill_error),
    .count_release_error (count_release_error)
  );

  acs_bank_slots u_slots (
    .clk          (clk),
    .reset        (reset),
    .free_any     (slot_free_any),
    .free_slot    (slot_free),
    .in_use       (slots_in_use),
    .lookup_slot  (lookup_slot),
    .lookup_way   (lookup_way),
    .lookup_set   (lookup_set),
    .count_slot   (count_slot),
    .count        (slot_count),
    .check_slot   (check_slot),
    .check_last   (check_last),
    .check_failed (check_failed),
    .allocate     (allocate),
    .allocate_way (allocate_way),
    .allocate_set (allocate_set),
    .append       (append),
    .append_slot  (append_slot),
    .arrive       (arrive),
    .fail         (fail),
    .fail_slot    (fail_slot)
  );

  acs_bank_fill u_fill (
    .clk              (clk),
    .reset            (reset),
    .port_reset       (reset_port),
    .rst_n            (rst_n),
    .port_release     (port_release),
    .scan_en          (scan_en),
    .free_any         (entry_free_any),
    .in_use           (entries_in_use),
    .claim            (claim),
    .claim_way        (claim_way),
    .claim_set        (claim_set),
    .claim_tag        (claim_tag),
    .claim_victim     (claim_victim),
    .claim_victim_tag (claim_victim_tag),
    .line_data        (line_data),
    .check_tag        (check_tag),
    .check_set        (check_set),
    .evict_hazard     (evict_hazard),
    .victim_busy      (victim_busy),
    .complete_any     (complete_any),
    .complete_entry   (complete_entry),
    .complete_way     (complete_way),
    .complete_set     (complete_set),
    .complete_error   (complete_error),
    .completion_issue (completion_issue),
    .completion_done  (completion_done),
    .completion_entry (completion_entry),
    .merging          (merging),
    .fill_line        (fill_line),
    .evict_error      (evict_error),
    .evict_error_line (evict_error_line),
    .ar_valid         (ar_valid),
    .ar_entry         (ar_entry),
    .ar_line          (ar_line),
    .ar_credit        (ar_credit),
    .aw_valid         (aw_valid),
    .aw_entry         (aw_entry),
    .aw_line          (aw_line),
    .aw_credit        (aw_credit),
    .w_valid          (w_valid),
    .w_data           (w_data),
    .w_last           (w_last),
    .w_credit         (w_credit),
    .r_valid          (r_valid),
    .r_entry          (r_entry),
    .r_data           (r_data),
    .r_resp           (r_resp),
    .r_last           (r_last),
    .b_valid          (b_valid),
    .b_entry          (b_entry),
    .b_resp           (b_resp)
  );

  acs_bank_context u_context (
    .clk           (clk),
    .reset         (reset),
    .port_reset    (reset_port),
    .rst_n         (rst_n),
    .port_release  (port_release),
    .scan_en       (scan_en),
    .enter         (enter),
    .enter_desc    (enter_desc),
    .enter_way     (enter_way),
    .enter_set     (enter_set),
    .enter_failed  (enter_failed),
    .event_decided (event_decided),
    .hit_take      (hit_take),
    .hit_blocked   (hit_blocked),
    .hit_place_ok  (hit_place_ok),
    .ready_added   (ready_added),
    .line_data     (line_data),
    .ctx_valid     (ctx_valid),
    .ctx_desc      (ctx_desc),
    .ctx_data      (ctx_data),
    .ctx_way       (ctx_way),
    .ctx_set       (ctx_set),
    .ctx_unlocked  (ctx_unlocked),
    .ctx_error     (ctx_error),
    .ctx_pop       (ctx_pop),
    .ctx_ready     (ctx_ready),
    .rpl_want      (rpl_want),
    .rpl_grant     (rpl_grant)
  );

  // RAM i holds bytes 16*i to 16*i+15 of every line, at {way, set}.
  for (genvar index = 0; index < LINE_RAMS; index++) begin : g_line_ram
    acs_line_ram u_line_ram (
      .clk          (clk),
      .enable       (line_enable),
      .write_enable (line_write),
      .address      (line_address),
      .write_data   (line_write_data[index*128 +: 128]),
      .read_data    (line_data[index*128 +: 128])
    );
  end

  acs_bank_registers u_registers (
    .clk               (clk),
    .reset             (reset),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .ring_reset        (ring_reset),
    .ring_port_reset   (ring_port_reset),
    .ring_port_release (ring_port_release),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .entries_in_use    (entries_in_use),
    .slots_in_use      (slots_in_use),
    .initialised       (init_done),
    .hit               (count_hit),
    .miss              (count_miss),
    .fill_error        (count_fill_error),
    .evict_error       (evict_error),
    .evict_error_line  (evict_error_line),
    .release_error     (count_release_error)
  );

endmodule
