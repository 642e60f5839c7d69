// Formats used only inside the book shard
package shard_pkg;

  import mbo_pkg::*;

  localparam int TICKETS = 8;
  localparam int TICKET_W = 3;
  localparam int SLOTS = 128;
  localparam int SLOT_W = 7;
  localparam int BANK_SLOT_W = 11;
  localparam int LEVEL_QUEUE = 8;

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

  // One level of a sweep, handed to a walk engine. The event's sequence number and
  // instrument stay in the dispatcher, since one sweep runs at a time, and the level's
  // price follows a cycle after the job.
  typedef struct packed {
    logic [LEVEL_W-1:0] level;
    level_t entry;
    logic [QTY_W-1:0] take;
    logic purge;
    logic [TICKET_W-1:0] ticket;
    logic [SLOT_W-1:0] base;
    logic side;
  } walk_job_t;

  // one delta on its way to the reorder buffer
  typedef struct packed {
    logic [TICKET_W-1:0] ticket;
    logic [SLOT_W-1:0] slot;
    logic ticket_last;
    message_t message;
  } delta_t;

  // Difference of two level sums as a parallel prefix (Sklansky) network, written out so
  // that synthesis keeps it as written rather than sizing the carry chain to the slack.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [AGG_W-1:0] difference(input logic [AGG_W-1:0] minuend,
                                                  input logic [AGG_W-1:0] subtrahend);
    logic [AGG_W-1:0] propagate;
    logic [AGG_W-1:0] generate_bit;
    logic [AGG_W-1:0] group_generate;
    logic [AGG_W-1:0] group_propagate;
    logic [AGG_W-1:0] carry;
    propagate = minuend ^ ~subtrahend;
    generate_bit = minuend & ~subtrahend;
    // the carry into bit 0 is set, so bit 0 generates whenever it propagates
    group_generate = generate_bit;
    group_generate[0] = generate_bit[0] | propagate[0];
    group_propagate = propagate;
    for (int level = 0; (1 << level) < AGG_W; level++) begin
      for (int i = 0; i < AGG_W; i++) begin
        if (((i >> level) & 1) == 1) begin
          int j;
          j = ((i >> level) << level) - 1;
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[j]);
          group_propagate[i] = group_propagate[i] & group_propagate[j];
        end
      end
    end
    carry = {group_generate[AGG_W-2:0], 1'b1};
    difference = propagate ^ carry;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
