// Deferred-event lists of the four banks, kept in the four list RAMs.
// Entry e has its descriptor word in RAM e[8] and its link word in RAM 2 + e[8], both at address
// e[7:0], and a link word holds the next entry and the entry's own slot. We decode one channel
// operation per cycle and look up its slot list, and the execute stage drives the RAMs ahead of
// every other user. Replays take the RAM cycles that it leaves, and free entries form a stack
// through the link words with a few of them held in flops for the next appends.
module acs_order_lists
  import acs_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  output logic                       init_done,

  // channel heads
  input  logic [BANKS-1:0]           channel_valid,
  input  logic [BANKS-1:0]           channel_pop,
  input  logic [BANKS-1:0]           channel_all,
  input  logic [BANKS*SLOT_BITS-1:0] channel_slot,
  input  logic [BANKS*DESC_BITS-1:0] channel_desc,
  output logic [BANKS-1:0]           channel_take,
  output logic                       appended,

  // replay
  output logic [BANKS-1:0]           ready_filled,
  output logic [BANKS-1:0]           replay_open,
  input  logic [BANKS-1:0]           replay_select,
  output logic [SLOT_BITS-1:0]       replay_slot,
  output logic [DESC_BITS-1:0]       replay_desc,

  output logic [LIST_INDEX_BITS:0]   free_count
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int LISTS = BANKS * SLOTS;
  localparam int LIST_BITS = BANK_BITS + SLOT_BITS;
  localparam int ADDRESS_BITS = LIST_INDEX_BITS - 1;
  localparam int SIDE = LIST_INDEX_BITS - 1;
  localparam int WORD_BITS = 64;
  localparam int QUEUE_PLACES = 4;
  localparam int QUEUE_BITS = $clog2(QUEUE_PLACES);

  // list RAMs
  logic [1:0]              desc_enable;
  logic [1:0]              desc_write;
  logic [ADDRESS_BITS-1:0] desc_address [2];
  logic [WORD_BITS-1:0]    desc_write_data [2];
  logic [WORD_BITS-1:0]    desc_read_data [2];
  logic [1:0]              link_enable;
  logic [1:0]              link_write;
  logic [ADDRESS_BITS-1:0] link_address [2];
  logic [WORD_BITS-1:0]    link_write_data [2];
  logic [WORD_BITS-1:0]    link_read_data [2];

  for (genvar side = 0; side < 2; side++) begin : g_ram
    acs_list_ram u_desc (
      .clk          (clk),
      .enable       (desc_enable[side]),
      .write_enable (desc_write[side]),
      .address      (desc_address[side]),
      .write_data   (desc_write_data[side]),
      .read_data    (desc_read_data[side])
    );

    acs_list_ram u_link (
      .clk          (clk),
      .enable       (link_enable[side]),
      .write_enable (link_write[side]),
      .address      (link_address[side]),
      .write_data   (link_write_data[side]),
      .read_data    (link_read_data[side])
    );
  end

  // slot lists and ready lists
  logic [LIST_INDEX_BITS-1:0] head [LISTS];
  logic [LIST_INDEX_BITS-1:0] tail [LISTS];
  logic [LISTS-1:0]           filled;
  logic [LISTS-1:0]           single;
  logic [LIST_INDEX_BITS-1:0] ready_head [BANKS];
  logic [LIST_INDEX_BITS-1:0] ready_tail [BANKS];
  logic [SLOT_BITS-1:0]       ready_slot [BANKS];

  // free entries
  logic [LIST_INDEX_BITS-1:0] stack_top;
  logic [LIST_INDEX_BITS:0]   stack_count;
  logic [LIST_INDEX_BITS-1:0] queue [QUEUE_PLACES];
  logic [QUEUE_BITS-1:0]      queue_read;
  logic [QUEUE_BITS-1:0]      queue_write;
  logic [QUEUE_BITS:0]        queue_count;
  logic                       returned_valid;
  logic [LIST_INDEX_BITS-1:0] returned;
  logic                       refill_pending;
  logic                       refill_side;

  // RAM data taken in the next cycle
  logic                       head_load;
  logic [LIST_BITS-1:0]       head_load_list;
  logic                       head_load_side;
  logic [LIST_INDEX_BITS-1:0] head_load_tail;
  logic                       ready_load;
  logic [BANK_BITS-1:0]       ready_load_bank;
  logic                       replay_side;
  logic                       replay_last;
  logic [SLOT_BITS-1:0]       replay_last_slot;

  // execute stage
  logic                       execute_valid;
  logic                       execute_second;
  logic [BANK_BITS-1:0]       execute_bank;
  logic [LIST_BITS-1:0]       execute_list;
  logic                       execute_append;
  logic                       execute_all;
  logic [LIST_INDEX_BITS-1:0] execute_head;
  logic [LIST_INDEX_BITS-1:0] execute_tail;
  logic                       execute_filled;
  logic                       execute_single;
  logic [LIST_INDEX_BITS-1:0] execute_entry;
  logic [DESC_BITS-1:0]       execute_desc;

  logic [BANK_BITS-1:0]       list_previous;
  logic [ADDRESS_BITS-1:0]    init_address;

  // decode: channel heads looked up per bank
  logic [LIST_BITS-1:0]       bank_list [BANKS];
  logic [LIST_INDEX_BITS-1:0] bank_head [BANKS];
  logic [LIST_INDEX_BITS-1:0] bank_tail [BANKS];
  logic [BANKS-1:0]           bank_filled;
  logic [BANKS-1:0]           bank_single;
  logic [BANKS-1:0]           eligible;

  // An operation waits while its own list is in the execute stage or its head is still on the way
  // from the RAM.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_list[bank] = {BANK_BITS'(bank), channel_slot[bank*SLOT_BITS +: SLOT_BITS]};
      bank_head[bank] = head[bank_list[bank]];
      bank_tail[bank] = tail[bank_list[bank]];
      bank_filled[bank] = filled[bank_list[bank]];
      bank_single[bank] = single[bank_list[bank]];
      eligible[bank] = init_done
                     && channel_valid[bank]
                     && !(execute_valid && execute_list == bank_list[bank])
                     && !(head_load && head_load_list == bank_list[bank])
                     && (channel_pop[bank] || queue_count != '0);
    end
  end

  logic [BANKS-1:0]     list_grant;
  logic [BANK_BITS-1:0] list_grant_index;
  logic                 split;
  logic                 decode;
  logic                 decode_append;

  acs_order_round_robin u_list_choice (
    .request     (eligible),
    .previous    (list_previous),
    .grant       (list_grant),
    .grant_index (list_grant_index)
  );

  assign decode = list_grant != '0 && !split;
  assign decode_append = decode && !channel_pop[list_grant_index];
  assign channel_take = decode ? list_grant : '0;

  // execute: ready list of the operation's bank
  logic                       execute_ready_filled;
  logic [LIST_INDEX_BITS-1:0] execute_ready_tail;
  logic [SLOT_BITS-1:0]       execute_ready_slot;

  assign execute_ready_filled = ready_filled[execute_bank];
  assign execute_ready_tail = ready_tail[execute_bank];
  assign execute_ready_slot = ready_slot[execute_bank];

  // execute: steps
  logic do_append;
  logic do_pop;
  logic do_pop_all;
  logic move_to_ready;
  logic link_ready;
  logic link_tail;
  logic read_next;
  logic read_now;

  assign do_append = execute_valid && execute_append;
  assign do_pop = execute_valid && !execute_append && !execute_all && execute_filled;
  assign do_pop_all = execute_valid && !execute_append && execute_all && execute_filled;
  assign move_to_ready = (do_pop || do_pop_all) && !execute_second;
  assign link_ready = move_to_ready && execute_ready_filled;
  assign link_tail = do_append && execute_filled;
  assign appended = do_append;
  assign read_next = do_pop && !execute_single;

  // A pop whose two link words share a RAM links the ready list first and reads the next head
  // in the following cycle, while decode waits.
  assign split = link_ready && read_next && execute_ready_tail[SIDE] == execute_head[SIDE];
  assign read_now = read_next && !split;

  // RAM use by the list operation
  logic [1:0] list_desc_use;
  logic [1:0] list_link_use;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      list_desc_use[side] = do_append && execute_entry[SIDE] == side[0];
      list_link_use[side] = (link_ready && execute_ready_tail[SIDE] == side[0])
                         || (link_tail && execute_tail[SIDE] == side[0])
                         || (read_now && execute_head[SIDE] == side[0]);
    end
  end

  // free entry moves
  logic returned_to_queue;
  logic returned_to_stack;
  logic refill;
  logic queue_full;

  assign queue_full = queue_count == (QUEUE_BITS + 1)'(QUEUE_PLACES);
  assign returned_to_queue = returned_valid && !queue_full && !refill_pending;
  assign returned_to_stack = returned_valid && !returned_to_queue && !refill_pending
                          && !list_link_use[returned[SIDE]];

  // replay heads
  logic [BANKS-1:0] replay_needs_link;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      replay_needs_link[bank] = ready_head[bank] != ready_tail[bank];
      replay_open[bank] = ready_filled[bank]
                       && !(ready_load && ready_load_bank == BANK_BITS'(bank))
                       && !(execute_valid && !execute_append && !execute_second && execute_bank == BANK_BITS'(bank))
                       && !list_desc_use[ready_head[bank][SIDE]]
                       && !(replay_needs_link[bank] && list_link_use[ready_head[bank][SIDE]])
                       && (!returned_valid || returned_to_queue);
    end
  end

  // replay taken this cycle
  logic                       replay_any;
  logic [BANK_BITS-1:0]       replay_bank;
  logic [LIST_INDEX_BITS-1:0] replay_head;
  logic                       replay_link;

  always_comb begin
    replay_bank = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (replay_select[bank]) begin
        replay_bank = BANK_BITS'(bank);
      end
    end
  end

  assign replay_any = replay_select != '0;
  assign replay_head = ready_head[replay_bank];
  assign replay_link = replay_any && replay_needs_link[replay_bank];

  assign refill = init_done
               && !returned_valid
               && stack_count != '0
               && !queue_full
               && !refill_pending
               && !list_link_use[stack_top[SIDE]]
               && !(replay_link && replay_head[SIDE] == stack_top[SIDE]);

  // RAM ports
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      desc_enable[side] = list_desc_use[side] || (replay_any && replay_head[SIDE] == side[0]);
      desc_write[side] = list_desc_use[side];
      desc_address[side] = list_desc_use[side] ? execute_entry[ADDRESS_BITS-1:0]
                                               : replay_head[ADDRESS_BITS-1:0];
      desc_write_data[side] = execute_desc;

      link_enable[side] = 1'b1;
      link_write[side] = 1'b1;
      link_address[side] = init_address;
      link_write_data[side] = WORD_BITS'(LIST_INDEX_BITS'({side[0], init_address} + 1'b1));
      if (init_done) begin
        link_enable[side] = 1'b0;
        link_write[side] = 1'b0;
        link_address[side] = execute_head[ADDRESS_BITS-1:0];
        link_write_data[side] = WORD_BITS'({execute_ready_slot, execute_head});
        if (link_ready && execute_ready_tail[SIDE] == side[0]) begin
          link_enable[side] = 1'b1;
          link_write[side] = 1'b1;
          link_address[side] = execute_ready_tail[ADDRESS_BITS-1:0];
        end else if (link_tail && execute_tail[SIDE] == side[0]) begin
          link_enable[side] = 1'b1;
          link_write[side] = 1'b1;
          link_address[side] = execute_tail[ADDRESS_BITS-1:0];
          link_write_data[side] = WORD_BITS'({execute_list[SLOT_BITS-1:0], execute_entry});
        end else if (read_now && execute_head[SIDE] == side[0]) begin
          link_enable[side] = 1'b1;
        end else if (replay_link && replay_head[SIDE] == side[0]) begin
          link_enable[side] = 1'b1;
          link_address[side] = replay_head[ADDRESS_BITS-1:0];
        end else if (returned_to_stack && returned[SIDE] == side[0]) begin
          link_enable[side] = 1'b1;
          link_write[side] = 1'b1;
          link_address[side] = returned[ADDRESS_BITS-1:0];
          link_write_data[side] = WORD_BITS'(stack_top);
        end else if (refill && stack_top[SIDE] == side[0]) begin
          link_enable[side] = 1'b1;
          link_address[side] = stack_top[ADDRESS_BITS-1:0];
        end
      end
    end
  end

  // replay data
  assign replay_desc = desc_read_data[replay_side];
  assign replay_slot = replay_last ? replay_last_slot
                                   : link_read_data[replay_side][LIST_INDEX_BITS +: SLOT_BITS];

  // decoded operation
  always_ff @(posedge clk) begin
    if (decode) begin
      execute_bank <= list_grant_index;
      execute_list <= bank_list[list_grant_index];
      execute_append <= !channel_pop[list_grant_index];
      execute_all <= channel_all[list_grant_index];
      execute_head <= bank_head[list_grant_index];
      execute_tail <= bank_tail[list_grant_index];
      execute_filled <= bank_filled[list_grant_index];
      execute_single <= bank_single[list_grant_index];
      execute_entry <= queue[queue_read];
      execute_desc <= channel_desc[list_grant_index*DESC_BITS +: DESC_BITS];
    end
  end

  // list heads and tails
  logic [LIST_INDEX_BITS-1:0] loaded_head;

  assign loaded_head = link_read_data[head_load_side][LIST_INDEX_BITS-1:0];

  always_ff @(posedge clk) begin
    if (head_load) begin
      head[head_load_list] <= loaded_head;
      single[head_load_list] <= loaded_head == head_load_tail;
    end
    if (do_append) begin
      tail[execute_list] <= execute_entry;
      single[execute_list] <= !execute_filled;
      if (!execute_filled) begin
        head[execute_list] <= execute_entry;
      end
    end
  end

  // ready list entries
  always_ff @(posedge clk) begin
    if (ready_load) begin
      ready_head[ready_load_bank] <= link_read_data[replay_side][LIST_INDEX_BITS-1:0];
    end
    if (move_to_ready) begin
      ready_tail[execute_bank] <= do_pop_all ? execute_tail : execute_head;
      ready_slot[execute_bank] <= execute_list[SLOT_BITS-1:0];
      if (!execute_ready_filled) begin
        ready_head[execute_bank] <= execute_head;
      end
    end
  end

  // free entries and RAM data steering
  always_ff @(posedge clk) begin
    if (returned_to_queue) begin
      queue[queue_write] <= returned;
    end else if (refill) begin
      queue[queue_write] <= stack_top;
    end
    // The build links every entry to the next, 511 back to 0, so the stack
    // starts at entry 0.
    if (reset) begin
      stack_top <= '0;
    end else if (returned_to_stack) begin
      stack_top <= returned;
    end else if (refill_pending) begin
      stack_top <= link_read_data[refill_side][LIST_INDEX_BITS-1:0];
    end
    if (replay_any) begin
      returned <= replay_head;
    end
    refill_side <= stack_top[SIDE];
    head_load_list <= execute_list;
    head_load_side <= execute_head[SIDE];
    head_load_tail <= execute_tail;
    ready_load_bank <= replay_bank;
    replay_side <= replay_head[SIDE];
    replay_last <= !replay_link;
    replay_last_slot <= ready_slot[replay_bank];
  end

  // control state
  always_ff @(posedge clk) begin
    if (reset) begin
      init_done <= 1'b0;
      init_address <= '0;
      filled <= '0;
      ready_filled <= '0;
      execute_valid <= 1'b0;
      execute_second <= 1'b0;
      stack_count <= (LIST_INDEX_BITS + 1)'(LIST_ENTRIES);
      free_count <= (LIST_INDEX_BITS + 1)'(LIST_ENTRIES);
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
      returned_valid <= 1'b0;
      refill_pending <= 1'b0;
      head_load <= 1'b0;
      ready_load <= 1'b0;
      list_previous <= '0;
    end else begin
      // free list build
      if (!init_done) begin
        init_address <= init_address + 1'b1;
        if (init_address == '1) begin
          init_done <= 1'b1;
        end
      end

      // decode and execute
      execute_valid <= decode || split;
      execute_second <= split;
      if (decode) begin
        list_previous <= list_grant_index;
      end

      // slot lists
      if (do_append) begin
        filled[execute_list] <= 1'b1;
      end
      if (do_pop_all || (do_pop && execute_single)) begin
        filled[execute_list] <= 1'b0;
      end
      head_load <= read_now;

      // ready lists
      if (move_to_ready) begin
        ready_filled[execute_bank] <= 1'b1;
      end
      if (replay_any && !replay_link) begin
        ready_filled[replay_bank] <= 1'b0;
      end
      ready_load <= replay_link;

      // free entries
      if (returned_to_queue || refill) begin
        queue_write <= queue_write + 1'b1;
      end
      if (decode_append) begin
        queue_read <= queue_read + 1'b1;
      end
      queue_count <= queue_count
                   + (QUEUE_BITS + 1)'(returned_to_queue || refill)
                   - (QUEUE_BITS + 1)'(decode_append);
      returned_valid <= replay_any || (returned_valid && !returned_to_queue && !returned_to_stack);
      stack_count <= stack_count
                   + (LIST_INDEX_BITS + 1)'(returned_to_stack)
                   - (LIST_INDEX_BITS + 1)'(refill);
      refill_pending <= refill;
      free_count <= free_count
                  + (LIST_INDEX_BITS + 1)'(replay_any)
                  - (LIST_INDEX_BITS + 1)'(do_append);
    end
  end

endmodule
