// Formats used only inside the book shard
package shard_pkg;

  import mbo_pkg::*;

  localparam int TICKETS = 8;
  localparam int TICKET_W = 3;
  localparam int SLOTS = 128;
  localparam int SLOT_W = 7;
  localparam int BANK_SLOT_W = 11;

  // A pointer with bit 11 clear names a bank slot (bits 10:8 bank, 7:0 address),
  // with bit 11 set a stash entry (bits 4:0).
  typedef logic [PTR_W-1:0] pointer_t;

  typedef struct packed {
    logic [SEQ_W-1:0] seq_num;
    logic [INSTR_W-1:0] instrument;
    logic side;
    logic feed;
    logic [OID_W-1:0] order_id;
    logic [QTY_W-1:0] quantity;
  } event_header_t;

  // record change: a whole record, one or both of its pointers, or a freed slot whose
  // pending change is dropped
  typedef struct packed {
    logic valid;
    logic discard;
    logic whole;
    logic set_next;
    logic set_previous;
    pointer_t pointer;
    record_t record;
  } record_change_t;

  typedef struct packed {
    logic valid;
    logic [LEVEL_W-1:0] level;
    level_t entry;
  } level_change_t;

  // one level of a sweep, handed to a walk engine
  typedef struct packed {
    logic [LEVEL_W-1:0] level;
    level_t entry;
    logic [QTY_W-1:0] take;
    logic purge;
    logic [TICKET_W-1:0] ticket;
    logic [SLOT_W-1:0] base;
    logic [SEQ_W-1:0] seq_num;
    logic [INSTR_W-1:0] instrument;
    logic side;
    logic [PRICE_W-1:0] price;
  } walk_job_t;

  // one delta on its way to the reorder buffer
  typedef struct packed {
    logic [TICKET_W-1:0] ticket;
    logic [SLOT_W-1:0] slot;
    logic ticket_last;
    message_t message;
  } delta_t;

endpackage
