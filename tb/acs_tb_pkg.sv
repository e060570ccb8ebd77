// Hash, memory content and random numbers shared by the bench models
package acs_tb_pkg;

  // ring nodes and registers
  localparam logic [3:0] NODE_TOP = 4'd0;
  localparam logic [3:0] NODE_ORDER = 4'd3;
  localparam logic [3:0] CONTROL = 4'd0;
  localparam logic [3:0] HASH_SEED = 4'd1;
  localparam logic [3:0] CONTEXT_BASE_LOW = 4'd2;
  localparam logic [3:0] CONTEXT_BASE_HIGH = 4'd3;
  localparam logic [3:0] TOP_STATUS = 4'd4;
  localparam logic [3:0] EVENTS_IN = 4'd5;
  localparam logic [3:0] EVENTS_OUT = 4'd6;
  localparam logic [3:0] RELEASES = 4'd7;
  localparam logic [3:0] BANK_STATUS = 4'd0;
  localparam logic [3:0] HITS = 4'd1;
  localparam logic [3:0] MISSES = 4'd2;
  localparam logic [3:0] FILL_ERRORS = 4'd3;
  localparam logic [3:0] EVICT_ERRORS = 4'd4;
  localparam logic [3:0] EVICT_ERROR_LINE = 4'd5;
  localparam logic [3:0] RELEASE_ERRORS = 4'd6;
  localparam logic [3:0] CREDIT_ADD = 4'd0;
  localparam logic [3:0] FREE_ENTRIES = 4'd1;
  localparam logic [3:0] APPENDS = 4'd2;
  localparam logic [3:0] REPLAYS = 4'd3;

  // Models sample the ports just before a clock edge and drive them just after it, so no
  // simulator orders a bench process against the design's own logic at the edge.
  localparam real SAMPLE_LEAD = 0.01;
  localparam real DRIVE_DELAY = 0.02;

  localparam int LIST_ENTRIES = acs_pkg::LIST_ENTRIES;
  localparam int FILL_ENTRIES = acs_pkg::FILL_ENTRIES;

  // ID bits 3:ENTRY_BITS, which the block drives low on AR and AW and never reads on R and B
  localparam logic [5:0] UNREAD_ID_BITS = 6'(16 - (1 << acs_pkg::ENTRY_BITS));
  localparam int SLOTS = acs_pkg::SLOTS;

  // command byte
  localparam int COMMAND_WRITE = 0;
  localparam int COMMAND_ERROR = 6;
  localparam int COMMAND_DONE = 7;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  function automatic logic [3:0] bank_node(input int bank);
    logic [3:0] nodes [4] = '{4'd1, 4'd2, 4'd4, 4'd5};
    return nodes[bank];
  endfunction

  // flow hash
  function automatic logic [8:0] fold(input logic [22:0] tag);
    return tag[8:0] ^ tag[17:9] ^ {4'b0, tag[22:18]};
  endfunction

  function automatic logic [8:0] flow_index(input logic [31:0] flow, input logic [8:0] seed);
    return flow[8:0] ^ fold(flow[31:9]) ^ seed;
  endfunction

  function automatic logic [1:0] flow_bank(input logic [31:0] flow, input logic [8:0] seed);
    logic [8:0] index = flow_index(flow, seed);
    return index[8:7];
  endfunction

  function automatic logic [6:0] flow_set(input logic [31:0] flow, input logic [8:0] seed);
    logic [8:0] index = flow_index(flow, seed);
    return index[6:0];
  endfunction

  function automatic logic [31:0] flow_at(input logic [1:0] bank, input logic [6:0] set, input logic [22:0] tag,
                                          input logic [8:0] seed);
    logic [8:0] index = {bank, set};
    return {tag, index ^ fold(tag) ^ seed};
  endfunction

  // context addresses, in 64-byte lines
  function automatic logic [33:0] flow_line(input logic [39:0] base, input logic [31:0] flow);
    return base[39:6] + {2'b0, flow};
  endfunction

  function automatic logic [39:0] flow_address(input logic [39:0] base, input logic [31:0] flow);
    return {flow_line(base, flow), 6'b0};
  endfunction

  // splitmix64 finaliser
  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [511:0] initial_line(input logic [33:0] line, input logic [31:0] salt);
    logic [511:0] value;
    for (int word = 0; word < 8; word++)
      value[64*word +: 64] = mix({salt, 30'(line)} ^ (64'(word) << 59) ^ (64'(line[33:30]) << 34));
    return value;
  endfunction

  function automatic logic [511:0] merge(input logic [511:0] line, input logic half, input logic [255:0] data,
                                         input logic [31:0] mask);
    logic [511:0] value = line;
    for (int lane = 0; lane < 32; lane++)
      if (mask[lane])
        value[256*half + 8*lane +: 8] = data[8*lane +: 8];
    return value;
  endfunction

  // xorshift64*
  function automatic logic [31:0] random_next(inout logic [63:0] state);
    if (state == 0)
      state = 64'h2545_F491_4F6C_DD1D;
    state = state ^ (state >> 12);
    state = state ^ (state << 25);
    state = state ^ (state >> 27);
    return 32'((state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(inout logic [63:0] state, input int low, input int high);
    if (high <= low)
      return low;
    return low + int'(random_next(state) % 32'(high - low + 1));
  endfunction

  function automatic bit random_percent(inout logic [63:0] state, input int percent);
    return int'(random_next(state) % 100) < percent;
  endfunction

  function automatic logic [255:0] random_beat(inout logic [63:0] state);
    logic [255:0] value;
    for (int word = 0; word < 8; word++)
      value[32*word +: 32] = random_next(state);
    return value;
  endfunction

endpackage
