// Celadon-MBO formats shared by the top, the shards and the testbench
package mbo_pkg;

  // sizes
  localparam int INSTRUMENTS = 1024;
  localparam int SHARDS = 4;
  localparam int LEVELS = 1024;
  localparam int RECORDS = 2048;
  localparam int STASH = 32;
  localparam int WAYS = 4;
  localparam int SEQ_W = 44;
  localparam int OID_W = 40;
  localparam int PRICE_W = 32;
  localparam int QTY_W = 24;
  localparam int PRIO_W = 30;
  localparam int PTR_W = 12;
  localparam int LEVEL_W = 10;
  localparam int INSTR_W = 10;
  localparam int COUNT_W = 12;
  localparam int AGG_W = 35;
  localparam int CMD_W = 256;
  localparam int RET_W = 640;
  localparam int CMD_QUEUE = 8;
  localparam int RET_QUEUE = 4;

  // event types on ev_tdata[2:0]
  typedef enum logic [2:0] {
    EV_ACCEPT = 3'd0,
    EV_FILL = 3'd1,
    EV_AMEND = 3'd2,
    EV_CANCEL = 3'd3,
    EV_CONFIG = 3'd4
  } event_type_t;

  // event beat, 256 bits; bits 255:174 are reserved and ignored
  typedef struct packed {
    logic [81:0] reserved;
    logic [63:0] entry;
    logic [QTY_W-1:0] quantity;
    logic [PRICE_W-1:0] price;
    logic [OID_W-1:0] order_id;
    logic [INSTR_W-1:0] instrument;
    logic side;
    logic [2:0] kind;
  } event_t;

  // instrument directory entry, 64 bits
  typedef struct packed {
    logic [2:0] reserved;
    logic [10:0] level_count;
    logic [LEVEL_W-1:0] first_level;
    logic [3:0] tick_log2;
    logic [PRICE_W-1:0] base_price;
    logic feed;
    logic enable;
    logic [1:0] shard;
  } entry_t;

  // shard command types
  typedef enum logic [2:0] {
    CMD_ACCEPT = 3'd0,
    CMD_FILL = 3'd1,
    CMD_AMEND = 3'd2,
    CMD_CANCEL = 3'd3,
    CMD_PURGE = 3'd4
  } command_type_t;

  // shard command, 256 bits
  typedef struct packed {
    logic [3:0] tick_log2;
    logic [10:0] level_count;
    logic [LEVEL_W-1:0] first_level;
    logic [QTY_W-1:0] new_quantity;
    logic [PRICE_W-1:0] aux_price;
    logic [LEVEL_W-1:0] new_level;
    logic [QTY_W-1:0] quantity;
    logic [PRICE_W-1:0] price;
    logic [LEVEL_W-1:0] level;
    logic [OID_W-1:0] order_id;
    logic feed;
    logic side;
    logic [INSTR_W-1:0] instrument;
    logic [SEQ_W-1:0] seq_num;
    logic [2:0] kind;
  } command_t;

  // message kinds
  typedef enum logic [1:0] {
    MSG_ADD = 2'd1,
    MSG_MODIFY = 2'd2,
    MSG_DELETE = 2'd3
  } message_kind_t;

  // feed message and shard delta, 256 bits
  typedef struct packed {
    logic [SEQ_W-1:0] seq_num;
    logic [AGG_W-1:0] level_quantity;
    logic [COUNT_W-1:0] level_orders;
    logic [PRIO_W-1:0] prio;
    logic [QTY_W-1:0] change_quantity;
    logic [QTY_W-1:0] quantity;
    logic [PRICE_W-1:0] price;
    logic [OID_W-1:0] order_id;
    logic [INSTR_W-1:0] instrument;
    logic [1:0] cause;
    logic side;
    logic [1:0] kind;
  } message_t;

  // reject codes in the return header
  typedef enum logic [2:0] {
    ST_OK = 3'd0,
    ST_UNKNOWN_ORDER = 3'd1,
    ST_DUPLICATE = 3'd2,
    ST_TABLE_FULL = 3'd3,
    ST_SIDE_CONFLICT = 3'd4,
    ST_BAD_AMEND = 3'd5
  } status_t;

  typedef struct packed {
    logic feed;
    logic last;
    logic valid;
  } slot_flags_t;

  // return beat header, 128 bits
  typedef struct packed {
    logic [QTY_W-1:0] quantity;
    logic [OID_W-1:0] order_id;
    logic side;
    logic [2:0] status;
    slot_flags_t slot1;
    slot_flags_t slot0;
    logic [INSTR_W-1:0] instrument;
    logic [SEQ_W-1:0] seq_num;
  } header_t;

  // return beat, 640 bits
  typedef struct packed {
    message_t delta1;
    message_t delta0;
    header_t header;
  } return_t;

  // order record, 128 bits
  typedef struct packed {
    logic [LEVEL_W-1:0] level;
    logic [PTR_W-1:0] prev;
    logic [PTR_W-1:0] next;
    logic [PRIO_W-1:0] prio;
    logic [QTY_W-1:0] quantity;
    logic [OID_W-1:0] order_id;
  } record_t;

  // price level entry, 128 bits
  typedef struct packed {
    logic [16:0] reserved;
    logic [INSTR_W-1:0] instrument;
    logic [PRIO_W-1:0] arrivals;
    logic [PTR_W-1:0] tail;
    logic [PTR_W-1:0] head;
    logic [COUNT_W-1:0] orders;
    logic [AGG_W-1:0] aggregate;
  } level_t;

  // per-way hash of an order id: bit 8 picks the bank of the way, bits 7:0 the address
  function automatic logic [8:0] rotate9(input logic [8:0] value, input int amount);
    int shift;
    shift = amount % 9;
    rotate9 = (value << shift) | (value >> (9 - shift));
  endfunction

  function automatic logic [8:0] way_hash(input logic [OID_W-1:0] order_id, input int way);
    logic [8:0] chunk0;
    logic [8:0] chunk1;
    logic [8:0] chunk2;
    logic [8:0] chunk3;
    logic [8:0] chunk4;
    logic [8:0] fold;
    chunk0 = order_id[8:0];
    chunk1 = order_id[17:9];
    chunk2 = order_id[26:18];
    chunk3 = order_id[35:27];
    chunk4 = {5'b0, order_id[39:36]};
    fold = rotate9(chunk0, way) ^ rotate9(chunk1, 1 + 2 * way) ^ rotate9(chunk2, 2 + 3 * way)
         ^ rotate9(chunk3, 3 + 4 * way) ^ rotate9(chunk4, 4 + 5 * way);
    // The bank is the parity of the whole order id (the parity of the fold), the same in
    // every way. Along any step of 2^k it changes at least every second id, since the bit
    // sums' parity of consecutive numbers never repeats three times; steps of 2^j - 1 and
    // 2^j + 1 keep it for up to 2^j ids. The address is the fold's low eight bits, so ids
    // that share a slot are those that share the fold, as before.
    way_hash = {^fold, fold[7:0]};
  endfunction

endpackage
