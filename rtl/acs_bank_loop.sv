// Tag loop of a bank: every change of tag state is one read, compare and write
// of the tag regfile. In the cycle before an operation we pick it (fill
// completion, ingress event, release, then replay) and present its set to the
// regfile. In the operation's own cycle we take the write of the previous cycle
// instead of the regfile data when it went to the same set, compare both ways,
// decide, and write the set back. The next ingress event is presented while the
// current one is decided, and it is cancelled and presented again when the
// current one is held.
module acs_bank_loop
  import acs_pkg::*;
#(
  localparam int EVENT_WIDTH = SET_BITS + DESC_BITS,
  localparam int REPLAY_WIDTH = SLOT_BITS + DESC_BITS,
  localparam int EVENT_INDEX_BITS = $clog2(EVENT_PLACES),
  localparam int EVENT_COUNT_BITS = $clog2(EVENT_PLACES + 1),
  localparam int REPLAY_INDEX_BITS = $clog2(CONTEXT_DEPTH),
  localparam int REPLAY_COUNT_BITS = $clog2(CONTEXT_DEPTH + 1)
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  port_reset,
  input  logic                                  rst_n,
  input  logic                                  port_release,
  output logic                                  init_done,

  input  logic [EVENT_PLACES*EVENT_WIDTH-1:0]   event_entries,
  input  logic [EVENT_INDEX_BITS-1:0]           event_oldest,
  input  logic [EVENT_COUNT_BITS-1:0]           event_count,
  input  logic                                  event_arrived,
  input  logic [EVENT_WIDTH-1:0]                event_port,
  input  logic [EVENT_INDEX_BITS-1:0]           event_written,
  output logic [1:0]                            event_free,
  output logic                                  evt_credit,

  input  logic [CONTEXT_DEPTH*REPLAY_WIDTH-1:0] replay_entries,
  input  logic [REPLAY_INDEX_BITS-1:0]          replay_oldest,
  input  logic [REPLAY_COUNT_BITS-1:0]          replay_count,
  output logic [1:0]                            replay_free,

  input  logic                                  release_valid,
  input  logic                                  release_way,
  input  logic [SET_BITS-1:0]                   release_set,
  input  logic                                  release_merge,
  input  logic                                  release_pair,
  output logic                                  release_issue,
  output logic                                  release_done,
  output logic                                  merging,
  input  logic [CONTEXT_BITS-1:0]               merged_line,

  input  logic                                  complete_any,
  input  logic [ENTRY_BITS-1:0]                 complete_entry,
  input  logic                                  complete_way,
  input  logic [SET_BITS-1:0]                   complete_set,
  input  logic                                  complete_error,
  output logic                                  completion_issue,
  output logic                                  completion_done,
  output logic [ENTRY_BITS-1:0]                 completion_entry,
  input  logic [CONTEXT_BITS-1:0]               fill_line,
  input  logic                                  entry_free_any,
  output logic                                  claim,
  output logic                                  claim_way,
  output logic [SET_BITS-1:0]                   claim_set,
  output logic [TAG_BITS-1:0]                   claim_tag,
  output logic                                  claim_victim,
  output logic [TAG_BITS-1:0]                   claim_victim_tag,
  output logic [TAG_BITS-1:0]                   check_tag,
  output logic [SET_BITS-1:0]                   check_set,
  input  logic                                  evict_hazard,
  input  logic                                  victim_busy,

  input  logic                                  slot_free_any,
  input  logic [SLOT_BITS-1:0]                  slot_free,
  output logic [SLOT_BITS-1:0]                  lookup_slot,
  input  logic                                  lookup_way,
  input  logic [SET_BITS-1:0]                   lookup_set,
  output logic [SLOT_BITS-1:0]                  check_slot,
  input  logic                                  check_last,
  input  logic                                  check_failed,
  output logic                                  allocate,
  output logic                                  allocate_way,
  output logic [SET_BITS-1:0]                   allocate_set,
  output logic                                  append,
  output logic [SLOT_BITS-1:0]                  append_slot,
  output logic                                  arrive,
  output logic                                  fail,
  output logic [SLOT_BITS-1:0]                  fail_slot,
  output logic [SLOT_BITS-1:0]                  count_slot,
  input  logic [LIST_INDEX_BITS:0]              count,
  output logic [LIST_INDEX_BITS:0]              ready_added,

  output logic                                  enter,
  output logic [DESC_BITS-1:0]                  enter_desc,
  output logic                                  enter_way,
  output logic [SET_BITS-1:0]                   enter_set,
  output logic                                  enter_failed,
  output logic                                  event_decided,
  output logic                                  hit_take,
  output logic                                  hit_blocked,
  input  logic                                  hit_place_ok,

  output logic                                  line_enable,
  output logic                                  line_write,
  output logic [7:0]                            line_address,
  output logic [CONTEXT_BITS-1:0]               line_write_data,

  output logic                                  lst_valid,
  output logic                                  lst_pop,
  output logic                                  lst_all,
  output logic [SLOT_BITS-1:0]                  lst_slot,
  output logic [DESC_BITS-1:0]                  lst_desc,
  input  logic                                  lst_credit,

  output logic                                  count_hit,
  output logic                                  count_miss,
  output logic                                  count_fill_error,
  output logic                                  count_release_error
);

  localparam int CREDIT_COUNT_BITS = $clog2(LIST_PLACES + 1);
  localparam logic [WAY_BITS-1:0] LOCK = WAY_BITS'(1) << WAY_LOCK;
  localparam logic [WAY_BITS-1:0] WAITER = WAY_BITS'(1) << WAY_WAITER;
  localparam logic [WAY_BITS-1:0] PENDING = WAY_BITS'(1) << WAY_PENDING;
  localparam logic [WAY_BITS-1:0] DIRTY = WAY_BITS'(1) << WAY_DIRTY;

  // regfile initialisation
  logic                init_active;
  logic [SET_BITS-1:0] init_set;
  logic                init_done_pin;

  // selection
  logic [EVENT_INDEX_BITS-1:0] event_position;
  logic [EVENT_WIDTH-1:0]      event_pick;
  logic                        event_available;
  logic [REPLAY_WIDTH-1:0]     replay_head;
  logic                        merge_next;
  logic                        list_reserved;
  logic                        list_spare;
  logic                        others_ready;
  logic [EVENT_COUNT_BITS-1:0] event_run;
  logic                        head_held;
  logic                        replay_turn;
  logic                        event_first;
  logic                        release_first;
  logic                        select_fill;
  logic                        select_release;
  logic                        select_replay;
  logic                        select_event;
  logic                        select_any;
  logic [SET_BITS-1:0]         next_set;
  logic                        next_way;
  logic [DESC_BITS-1:0]        next_desc;

  // operation in its decision cycle
  logic                  op_valid;
  logic                  op_fill;
  logic                  op_release;
  logic                  op_replay;
  logic                  op_event;
  logic [SET_BITS-1:0]   op_set;
  logic                  op_way;
  logic [DESC_BITS-1:0]  op_desc;
  logic [ENTRY_BITS-1:0] op_entry;
  logic                  op_error;
  logic                  op_merge;
  logic [SLOT_BITS-1:0]  op_slot;
  logic                  bypass;
  logic [2*WAY_BITS-1:0] last_write;
  logic                  merge_active;
  logic                  merge_way;
  logic [SET_BITS-1:0]   merge_set;

  // decision
  logic [2*WAY_BITS-1:0]        read_word;
  logic [2*WAY_BITS-1:0]        word;
  logic [WAY_BITS-1:0]          way_word [WAYS];
  logic [WAYS-1:0]              valid;
  logic [WAYS-1:0]              lock;
  logic [WAYS-1:0]              waiter;
  logic [WAYS-1:0]              pending;
  logic [WAYS-1:0]              dirty;
  logic [TAG_BITS-1:0]          tag [WAYS];
  logic [SLOT_BITS-1:0]         slot [WAYS];
  logic [WAYS-1:0]              match_read;
  logic [WAYS-1:0]              match_last;
  logic [WAYS-1:0]              match;
  logic [WAYS-1:0]              free;
  logic [TAG_BITS-1:0]          op_tag;
  logic                         ordered_read;
  logic                         event_valid;
  logic                         hit;
  logic                         hit_way;
  logic                         hit_free;
  logic                         hit_waiter;
  logic [SLOT_BITS-1:0]         hit_slot;
  logic                         victim_way;
  logic                         victim_any;
  logic                         victim_dirty;
  logic                         event_way;
  logic                         event_append;
  logic                         event_miss;
  logic                         new_slot;
  logic                         list_ok;
  logic                         go_hit;
  logic                         go_append;
  logic                         go_miss;
  logic                         event_go;
  logic                         event_held;
  logic                         release_ok;
  logic                         release_pass;
  logic                         replay_clear;
  logic [WAY_BITS-1:0]          claim_word;
  logic [2*WAY_BITS-1:0]        new_word;
  logic                         op_write;
  logic                         list_send;
  logic [CREDIT_COUNT_BITS-1:0] list_credits;

  // port registers
  logic evt_credit_pin;
  logic lst_valid_pin;
  logic lst_credit_pin;
  logic list_returned;

  // regfile initialisation
  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_set <= '0;
      init_done_pin <= 1'b0;
    end else if (init_active) begin
      init_set <= init_set + SET_BITS'(1);
      if (init_set == SET_BITS'(SETS - 1)) begin
        init_active <= 1'b0;
        init_done_pin <= 1'b1;
      end
    end
  end

  acs_port_gate u_init_done_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (init_done_pin),
    .gated        (init_done)
  );

  // candidates
  assign event_valid = op_valid & op_event;
  assign event_position = event_oldest + EVENT_INDEX_BITS'(event_valid);

  // An event that is still in the bank's port register is taken from there.
  assign event_pick = (event_arrived & (event_position == event_written)) ? event_port : event_entries[event_position*EVENT_WIDTH +: EVENT_WIDTH];
  assign event_available = event_valid ? (event_count > EVENT_COUNT_BITS'(1)) : (event_count != '0);
  assign replay_head = replay_entries[replay_oldest*REPLAY_WIDTH +: REPLAY_WIDTH];
  assign lookup_slot = replay_head[DESC_BITS +: SLOT_BITS];

  // A release that may merge writes the line RAMs in the cycle after its
  // decision, so that cycle starts no operation. An ingress event would mostly
  // need the line too, and holding it there would also cancel the next one.
  assign merge_next = op_valid & op_release & op_merge;
  assign list_reserved = op_valid & (op_event | op_fill | op_release);
  assign list_spare = list_credits > CREDIT_COUNT_BITS'(list_reserved);

  // Ingress events go ahead of releases and replays, so that a few releases
  // that come back together never hold the bank's next dispatch. A release or
  // replay that has waited behind EVENT_PLACES events in a row goes next, and
  // a held event waits behind both until it goes, so that neither starves.
  // Releases and replays take turns when both wait.
  //
  // A release of two beats goes ahead of the event and of a waiting replay. It
  // holds two release places, and the top lowers rel_ready while any bank has
  // fewer than two free, so making it wait costs the release port beats. Such
  // releases reach a bank at most every other cycle, so they never hold the
  // next event the way a burst of one-beat releases would.
  assign others_ready = (release_valid & list_spare) | (replay_count != '0);
  assign release_first = release_valid & list_spare & release_pair;
  assign event_first = (event_run != EVENT_COUNT_BITS'(EVENT_PLACES)) & ~head_held & ~release_first;

  always_ff @(posedge clk) begin
    if (reset)
      event_run <= '0;
    else if (~others_ready | select_release | select_replay)
      event_run <= '0;
    else if (select_event & event_first)
      event_run <= event_run + EVENT_COUNT_BITS'(1);
  end

  always_ff @(posedge clk) begin
    if (reset)
      head_held <= 1'b0;
    else if (event_valid)
      head_held <= event_held;
  end

  always_ff @(posedge clk) begin
    if (reset)
      replay_turn <= 1'b0;
    else if (select_release | select_replay)
      replay_turn <= select_release;
  end

  // selection by priority
  assign select_fill = init_done_pin & complete_any & ~merge_next & list_spare;
  assign select_event = init_done_pin & ~select_fill & event_available & ~merge_next & (event_first | ~others_ready);
  assign select_release = init_done_pin & ~select_fill & ~select_event & release_valid & ~merge_next & list_spare & ~(replay_turn & (replay_count != '0) & ~release_first);
  assign select_replay = init_done_pin & ~select_fill & ~select_event & ~select_release & (replay_count != '0) & ~merge_next;
  assign select_any = select_fill | select_release | select_replay | select_event;

  always_comb begin
    next_set = event_pick[DESC_BITS +: SET_BITS];
    next_way = lookup_way;
    next_desc = event_pick[DESC_BITS-1:0];
    if (select_fill) begin
      next_set = complete_set;
      next_way = complete_way;
    end else if (select_release) begin
      next_set = release_set;
      next_way = release_way;
    end else if (select_replay) begin
      next_set = lookup_set;
      next_desc = replay_head[DESC_BITS-1:0];
    end
  end

  assign completion_issue = select_fill;
  assign release_issue = select_release;
  assign replay_free = 2'(select_replay);

  // operation registers
  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= 1'b0;
      merge_active <= 1'b0;
    end else begin
      op_valid <= select_any & ~(select_event & event_held);
      merge_active <= op_valid & op_release & release_ok & op_merge;
    end
  end

  always_ff @(posedge clk) begin
    op_fill <= select_fill;
    op_release <= select_release;
    op_replay <= select_replay;
    op_event <= select_event;
    op_set <= next_set;
    op_way <= next_way;
    op_desc <= next_desc;
    op_entry <= complete_entry;
    op_error <= complete_error;
    op_merge <= release_merge;
    op_slot <= lookup_slot;
    bypass <= (next_set == op_set) & op_write;
    last_write <= new_word;
    merge_way <= op_way;
    merge_set <= op_set;
  end

  // tag regfile
  acs_tag_ram u_tag_ram (
    .clk           (clk),
    .read_enable   (select_any),
    .read_address  (next_set),
    .read_data     (read_word),
    .write_enable  (init_active | op_write),
    .write_address (init_active ? init_set : op_set),
    .write_data    (new_word & {2*WAY_BITS{~init_active}})
  );

  // Set word, with the write of the previous cycle when it went to this set.
  // Both words are compared with the tag, and the bypass only picks a result.
  assign word = bypass ? last_write : read_word;

  for (genvar index = 0; index < WAYS; index++) begin : g_compare
    assign match_read[index] = read_word[index*WAY_BITS + WAY_VALID] & (read_word[index*WAY_BITS + WAY_TAG_LSB +: TAG_BITS] == op_tag);
    assign match_last[index] = last_write[index*WAY_BITS + WAY_VALID] & (last_write[index*WAY_BITS + WAY_TAG_LSB +: TAG_BITS] == op_tag);
  end

  for (genvar index = 0; index < WAYS; index++) begin : g_way
    assign way_word[index] = word[index*WAY_BITS +: WAY_BITS];
    assign valid[index] = way_word[index][WAY_VALID];
    assign lock[index] = way_word[index][WAY_LOCK];
    assign waiter[index] = way_word[index][WAY_WAITER];
    assign pending[index] = way_word[index][WAY_PENDING];
    assign dirty[index] = way_word[index][WAY_DIRTY];
    assign tag[index] = way_word[index][WAY_TAG_LSB +: TAG_BITS];
    assign slot[index] = way_word[index][WAY_SLOT_LSB +: SLOT_BITS];
    assign match[index] = bypass ? match_last[index] : match_read[index];
    assign free[index] = valid[index] & ~lock[index] & ~waiter[index] & ~pending[index];
  end

  // The ordered-read flag is brought to the decision but not acted on.
  assign op_tag = op_desc[FLOW_BITS-1 -: TAG_BITS];
  assign ordered_read = op_desc[ORDERED_READ_BIT];

  // event outcome
  assign hit = |match;
  assign hit_way = match[1];
  assign hit_free = |(match & free);
  assign hit_waiter = |(match & waiter);
  assign hit_slot = match[1] ? slot[1] : slot[0];

  // victim order is invalid, clean, dirty, with way 0 first
  always_comb begin
    victim_way = 1'b1;
    if (~valid[0])
      victim_way = 1'b0;
    else if (valid[1])
      victim_way = ~(free[0] & ~dirty[0]) & ((free[1] & ~dirty[1]) | ~free[0]);
  end

  assign victim_any = ~valid[0] | ~valid[1] | free[0] | free[1];
  assign victim_dirty = victim_way ? (valid[1] & dirty[1]) : (valid[0] & dirty[0]);
  assign event_way = hit ? hit_way : victim_way;
  assign event_append = hit & ~hit_free;
  assign event_miss = ~hit;
  assign new_slot = event_miss | ~hit_waiter;
  assign list_ok = list_credits != '0;

  assign go_hit = hit_free & hit_place_ok;
  assign go_append = event_append & list_ok & (hit_waiter | slot_free_any);
  assign go_miss = event_miss & victim_any & entry_free_any & slot_free_any & list_ok & ~evict_hazard & ~(victim_dirty & victim_busy);
  assign event_go = event_valid & (go_hit | go_append | go_miss);
  assign event_held = event_valid & ~(go_hit | go_append | go_miss);

  // release and replay outcome
  assign release_ok = valid[op_way] & lock[op_way] & ~pending[op_way];
  assign release_pass = waiter[op_way];
  assign check_slot = op_slot;
  assign replay_clear = check_last & ~check_failed;

  // new set word
  assign claim_word = {1'b1, 1'b1, 1'b1, 1'b1, 1'b0, op_tag, slot_free};

  for (genvar index = 0; index < WAYS; index++) begin : g_update
    logic [WAY_BITS-1:0] updated;

    always_comb begin
      updated = way_word[index];
      if (op_event) begin
        if (event_miss & (victim_way == 1'(index)))
          updated = claim_word;
        else if (match[index] & free[index])
          updated = way_word[index] | LOCK;
        else if (match[index])
          updated = {way_word[index][WAY_BITS-1:SLOT_BITS] | WAITER[WAY_BITS-1:SLOT_BITS], waiter[index] ? slot[index] : slot_free};
      end else if (op_way == 1'(index)) begin
        if (op_fill)
          updated = op_error ? '0 : way_word[index] & ~PENDING;
        else if (op_release)
          updated = (way_word[index] & ~LOCK) | (waiter[index] ? LOCK : '0) | (op_merge ? DIRTY : '0);
        else
          updated = way_word[index] & ~WAITER;
      end
    end

    assign new_word[index*WAY_BITS +: WAY_BITS] = updated;
  end

  assign op_write = op_valid & ((op_event & event_go) | op_fill | (op_release & release_ok) | (op_replay & replay_clear));

  // line RAM port
  assign line_enable = merge_active | op_valid;
  assign line_write = merge_active | (op_valid & op_fill & ~op_error);
  assign line_address = merge_active ? {merge_way, merge_set} : {op_event ? event_way : op_way, op_set};
  assign merging = merge_active;

  // The fill buffer read and the merge are zero unless they write, so an OR joins them.
  assign line_write_data = merged_line | fill_line;
  assign release_done = (op_valid & op_release & ~(release_ok & op_merge)) | merge_active;

  // context queue
  assign enter = (event_valid & go_hit) | (op_valid & op_replay);
  assign enter_desc = op_desc;
  assign enter_way = op_event ? hit_way : op_way;
  assign enter_set = op_set;
  assign enter_failed = op_replay & check_failed;
  assign event_decided = event_valid;
  assign hit_take = event_valid & go_hit;
  assign hit_blocked = event_valid & hit_free & ~hit_place_ok;

  // fill entries
  assign claim = event_valid & go_miss;
  assign claim_way = victim_way;
  assign claim_set = op_set;
  assign claim_tag = op_tag;
  assign claim_victim = victim_dirty;
  assign claim_victim_tag = tag[victim_way];
  assign check_tag = op_tag;
  assign check_set = op_set;
  assign completion_done = op_valid & op_fill;
  assign completion_entry = op_entry;

  // list slots
  assign allocate = event_valid & (go_miss | (go_append & ~hit_waiter));
  assign allocate_way = event_way;
  assign allocate_set = op_set;
  assign append = event_valid & go_append & hit_waiter;
  assign append_slot = hit_slot;
  assign arrive = op_valid & op_replay;
  assign fail = op_valid & op_fill & op_error;
  assign fail_slot = slot[op_way];

  // event buffer
  assign event_free = 2'(event_go);

  // list channel
  assign list_send = (event_valid & (go_append | go_miss)) | (op_valid & op_fill) | (op_valid & op_release & release_ok & release_pass);

  always_ff @(posedge clk) begin
    lst_credit_pin <= lst_credit;
    lst_pop <= ~op_event;
    lst_all <= op_fill & op_error;
    lst_slot <= op_event ? (new_slot ? slot_free : hit_slot) : slot[op_way];
    lst_desc <= op_desc;
  end

  assign list_returned = lst_credit_pin & ~port_reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      lst_valid_pin <= 1'b0;
      evt_credit_pin <= 1'b0;
      list_credits <= CREDIT_COUNT_BITS'(LIST_PLACES);
    end else begin
      lst_valid_pin <= list_send;
      evt_credit_pin <= event_go;
      list_credits <= list_credits - CREDIT_COUNT_BITS'(list_send) + CREDIT_COUNT_BITS'(list_returned);
    end
  end

  acs_port_gate u_lst_valid_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (lst_valid_pin),
    .gated        (lst_valid)
  );

  // Entries sent to the ready list by the pop of the last cycle. A pop-all of a
  // failed fill moves every event of the slot, since none was popped before.
  assign count_slot = lst_slot;
  assign ready_added = ~lst_valid_pin | ~lst_pop ? '0 : lst_all ? count : (LIST_INDEX_BITS+1)'(1);
  acs_port_gate u_evt_credit_gate (
    .clk          (clk),
    .rst_n        (rst_n),
    .port_release (port_release),
    .value        (evt_credit_pin),
    .gated        (evt_credit)
  );

  // status
  assign count_hit = hit_take;
  assign count_miss = claim;
  assign count_fill_error = op_valid & op_fill & op_error;
  assign count_release_error = op_valid & op_release & ~release_ok;

endmodule
