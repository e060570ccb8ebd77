// Sandalwood-ACS sizes shared by every level
package acs_pkg;

  // descriptor and hash
  localparam int DESC_BITS = 64;
  localparam int FLOW_BITS = 32;
  localparam int ORDERED_READ_BIT = 32;
  localparam int TAG_BITS = 23;
  localparam int INDEX_BITS = 9;
  localparam int SET_BITS = 7;
  localparam int LINE_BITS = TAG_BITS + SET_BITS;

  // banks and lines
  localparam int BANKS = 4;
  localparam int SETS = 128;
  localparam int WAYS = 2;
  localparam int CONTEXT_BITS = 512;
  localparam int BEAT_BITS = 256;
  localparam int MASK_BITS = 32;
  localparam int HANDLE_BITS = 10;

  // tag word of one way
  localparam int WAY_BITS = 32;
  localparam int WAY_VALID = 31;
  localparam int WAY_LOCK = 30;
  localparam int WAY_WAITER = 29;
  localparam int WAY_PENDING = 28;
  localparam int WAY_DIRTY = 27;
  localparam int WAY_TAG_LSB = 4;
  localparam int WAY_SLOT_LSB = 0;

  // bank resources
  localparam int FILL_ENTRIES = 4;
  localparam int ENTRY_BITS = $clog2(FILL_ENTRIES);
  localparam int SLOTS = 16;
  localparam int SLOT_BITS = 4;
  localparam int CONTEXT_DEPTH = 2;

  // order partition
  localparam int LIST_ENTRIES = 512;
  localparam int LIST_INDEX_BITS = 9;
  localparam int HOLD_MARGIN = 80;
  localparam int CREDIT_BITS = 8;

  // credits across partition boundaries: the receiver's places
  localparam int EVENT_PLACES = 4;
  localparam int RELEASE_PLACES = 8;
  localparam int LIST_PLACES = 8;
  localparam int READ_PLACES = 2;
  localparam int WRITE_PLACES = 2;
  localparam int BEAT_PLACES = 4;
  localparam int TOP_QUEUE_DEPTH = 4;

  // AXI4, ID {bank, entry} with a four-bit entry field
  localparam int AXI_ADDR_BITS = 40;
  localparam int AXI_ID_BITS = 6;

  // register ring
  localparam int RING_BITS = 8;
  localparam int RING_REGS = 8;

endpackage
