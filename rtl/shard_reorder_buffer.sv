// Delta reorder buffer. Every event, and every level of a sweep, takes a ticket in event
// order and reserves its slots in a 128-slot ring over two 64x256 macros (even and odd
// slots). Deltas are written to their own slots, one a cycle, and the release stage moves
// one item a cycle in ring order (a macro read, a marker for an empty ticket, or the delta
// for the slot under release, which skips the macro) into a small queue. The beat stage
// packs return beats from the queue's registers alone, one event each, with last on the
// event's final delta. A reservation never takes the last free slot unless no older ticket
// is unfinished, and a level too deep for the ring then takes its slots one at a time as
// the oldest unfinished ticket.
module shard_reorder_buffer
  import mbo_pkg::*;
  import shard_pkg::*;
#(
  parameter int ENGINES = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // reservations
  input  logic                       front_reserve,
  input  event_header_t              front_header,
  output logic                       front_ok,
  input  logic                       dispatch_reserve,
  input  logic [11:0]                dispatch_count,
  input  logic                       dispatch_last,
  input  event_header_t              dispatch_header,
  output logic                       dispatch_ok,
  output logic [TICKET_W-1:0]        reserve_ticket,
  output logic [SLOT_W-1:0]          reserve_base,
  input  logic                       close,
  input  logic [TICKET_W-1:0]        close_ticket,

  // front end, stage O
  input  logic                       deliver,
  input  logic [TICKET_W-1:0]        deliver_ticket,
  input  logic                       deliver_message_valid,
  input  message_t                   deliver_message,
  input  logic [2:0]                 deliver_status,

  // walk engines
  input  logic [ENGINES-1:0]         engine_valid,
  input  delta_t [ENGINES-1:0]       engine_delta,
  output logic [ENGINES-1:0]         engine_taken,

  // macros, even slots in 0 and odd slots in 1
  output logic [1:0]                 macro_ce,
  output logic [1:0]                 macro_we,
  output logic [1:0][5:0]            macro_addr,
  output logic [255:0]               macro_wdata,
  input  logic [1:0][255:0]          macro_rdata,

  // return beats
  output logic                       beat_valid,
  output return_t                    beat,
  input  logic                       credit
);

  // ---------------------------------------------------------------------------
  // tickets

  typedef struct packed {
    event_header_t     header;
    logic [2:0]        status;
    logic [SLOT_W-1:0] base;
    logic [SLOT_W-1:0] end_slot;
    logic [7:0]        size;
    logic              complete;
    logic              empty;
    logic              last;
    logic              stream;
    logic              level;
  } ticket_t;

  ticket_t [TICKETS-1:0] ticket;
  logic [TICKET_W:0] alloc_pointer;
  logic [TICKET_W:0] release_ticket;
  logic [TICKETS-1:0] release_hot;
  logic [TICKET_W:0] free_pointer;
  logic [TICKET_W:0] held;
  logic [7:0]        reserve_pointer;
  logic [7:0]        release_pointer;
  logic [7:0]        free_slots;
  logic [4:0]        unfinished;
  logic              streaming;

  logic tickets_full;
  logic no_unfinished;

  assign tickets_full = held[TICKET_W];
  assign no_unfinished = (unfinished == '0);

  // Reservations are checked against a registered free count that follows the reserve
  // pointer at once and the release pointer a cycle late. The count is never above the
  // true one, so the rules below still hold, and the compare with a dispatch count stays
  // short.
  logic dispatch_fits;
  logic dispatch_stream;

  assign front_ok = ~tickets_full & ~streaming & ((free_slots >= 8'd2) | ((free_slots != 8'd0) & no_unfinished));
  assign dispatch_fits = (dispatch_count[11:8] == '0) & (dispatch_count[7:0] < free_slots);
  assign dispatch_stream = no_unfinished & ((dispatch_count[11:8] != '0) | (dispatch_count[7:0] > free_slots));
  assign dispatch_ok = ~tickets_full & ~streaming & (dispatch_fits | no_unfinished);
  assign reserve_ticket = alloc_pointer[TICKET_W-1:0];
  assign reserve_base = reserve_pointer[SLOT_W-1:0];

  // Sums with a dispatch count as a parallel prefix (Sklansky) network. The count comes
  // from a level read late in the cycle, and synthesis would otherwise size a ripple
  // carry to the slack it sees in this unit alone.
  function automatic logic [7:0] prefix_sum(input logic [7:0] augend, input logic [7:0] addend,
                                            input logic carry_in);
    logic [7:0] propagate;
    logic [7:0] group_generate;
    logic [7:0] group_propagate;
    propagate = augend ^ addend;
    group_generate = augend & addend;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int level = 0; level < 3; level++) begin
      for (int i = 0; i < 8; i++) begin
        if (((i >> level) & 1) == 1) begin
          int j;
          j = ((i >> level) << level) - 1;
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[j]);
          group_propagate[i] = group_propagate[i] & group_propagate[j];
        end
      end
    end
    prefix_sum = propagate ^ {group_generate[6:0], carry_in};
  endfunction

  logic       allocate;
  logic [7:0] reserve_step;
  ticket_t    allocated;

  // The front end reserves only while the dispatcher is idle, so the dispatcher's request
  // picks the fields of a new ticket. The slot after a ticket's reservation comes from the
  // same sum that moves the reserve pointer.
  assign reserve_step = dispatch_reserve ? dispatch_count[7:0] : 8'd1;

  logic [7:0] reserved_end;

  assign reserved_end = prefix_sum(reserve_pointer, reserve_step, 1'b0);

  always_comb begin
    allocate = (front_reserve & front_ok) | (dispatch_reserve & dispatch_ok);
    allocated.base = reserve_pointer[SLOT_W-1:0];
    allocated.end_slot = reserved_end[SLOT_W-1:0];
    allocated.status = ST_OK;
    if (dispatch_reserve) begin
      allocated.header = dispatch_header;
      allocated.size = dispatch_stream ? 8'd0 : dispatch_count[7:0];
      allocated.complete = (dispatch_count == '0);
      allocated.empty = (dispatch_count == '0);
      allocated.last = dispatch_last;
      allocated.stream = dispatch_stream;
      allocated.level = 1'b1;
    end else begin
      allocated.header = front_header;
      allocated.size = 8'd1;
      allocated.complete = 1'b0;
      allocated.empty = 1'b0;
      allocated.last = 1'b1;
      allocated.stream = 1'b0;
      allocated.level = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // release state

  localparam int QUEUE = 8;
  localparam int READ_LIMIT = 4;

  /* verilator lint_off UNUSEDSIGNAL */
  ticket_t            current;
  ticket_t            owner0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOT_W-1:0]  slot;
  logic [SLOT_W-1:0]  slot_after;
  logic               current_valid;
  logic               more_tickets;
  logic [SLOTS-1:0]   written;
  logic [SLOTS-1:0]   slot_last;
  logic               slot_written;
  logic               slot_final;
  logic [3:0]         queue_count;
  logic               queue_room;
  logic               queue_low;

  always_comb begin
    current = '0;
    for (int t = 0; t < TICKETS; t++)
      if (release_hot[t])
        current = current | ticket[t];
  end

  assign slot = release_pointer[SLOT_W-1:0];
  assign slot_after = slot + 1'b1;

  // ---------------------------------------------------------------------------
  // write port: the front end first, then one engine

  logic                front_write;
  logic [SLOT_W-1:0]   front_slot;
  logic                front_current;

  assign front_slot = ticket[deliver_ticket].base;
  assign front_write = deliver & deliver_message_valid;
  assign front_current = (deliver_ticket == release_ticket[TICKET_W-1:0]);

  // release this cycle: a read of a written slot, or a marker for an empty ticket
  logic release_ready;
  logic release_read;
  logic release_marker;

  // Reads stop while the queue holds more than the beat stage can use, which leaves the
  // macros to the engines. Engines never write beside the front end, so their check
  // leaves out its macro conflict.
  assign release_ready = current_valid & ~current.empty & slot_written & queue_low;
  assign release_read = release_ready & ~(front_write & (front_slot[0] == slot[0]));
  assign release_marker = current_valid & current.complete & current.empty & queue_room;

  // An engine stays off the macro that a read may use this cycle. The check leaves out
  // the ticket's empty flag, which only holds an engine back while a marker waits.
  // A streaming ticket's writes wait while the ring is full.
  logic read_claim;

  assign read_claim = current_valid & slot_written & queue_low;

  logic [ENGINES-1:0] engine_ready;
  logic [ENGINES-1:0] engine_current;
  logic [ENGINES-1:0] engine_stream;
  logic [ENGINES-1:0] engine_pick;
  logic               engine_write;
  logic               stream_write;
  delta_t             picked;

  always_comb begin
    logic preferred;
    for (int e = 0; e < ENGINES; e++) begin
      engine_current[e] = (engine_delta[e].ticket == release_ticket[TICKET_W-1:0]);
      engine_stream[e] = ticket[engine_delta[e].ticket].stream;
      engine_ready[e] = engine_valid[e] & ~front_write
                        & ~(read_claim & (engine_delta[e].slot[0] == slot[0]))
                        & ~(engine_stream[e] & (free_slots == '0));
    end
    engine_pick = '0;
    preferred = 1'b0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_ready[e] & engine_current[e]) begin
        engine_pick = '0;
        engine_pick[e] = 1'b1;
        preferred = 1'b1;
      end
    end
    if (~preferred) begin
      for (int e = ENGINES - 1; e >= 0; e--) begin
        if (engine_ready[e]) begin
          engine_pick = '0;
          engine_pick[e] = 1'b1;
        end
      end
    end
    picked = '0;
    for (int e = 0; e < ENGINES; e++)
      if (engine_pick[e])
        picked = picked | engine_delta[e];
  end

  assign engine_write = |engine_pick;
  assign stream_write = |(engine_pick & engine_stream);
  assign engine_taken = engine_pick;

  // The delta for the slot under release skips the macro. Each source compares its own
  // slot beside the arbitration, and the pick only chooses among the results. A front
  // ticket has one slot, so while it is current the release pointer is on that slot.
  logic                write_valid;
  logic [SLOT_W-1:0]   write_slot;
  logic                write_last;
  message_t            write_message;
  logic                bypass;
  logic                bypass_marker;
  logic                commit;
  logic [ENGINES-1:0]  engine_here;

  always_comb begin
    logic hit;
    hit = front_write & front_current;
    for (int e = 0; e < ENGINES; e++) begin
      engine_here[e] = (engine_delta[e].slot == slot);
      hit = hit | (engine_pick[e] & engine_here[e] & engine_current[e]);
    end
    bypass = hit & current_valid & ~slot_written & queue_room;
  end

  assign write_valid = front_write | engine_write;
  assign write_slot = front_write ? front_slot : picked.slot;
  assign write_last = front_write | picked.ticket_last;
  assign write_message = front_write ? deliver_message : picked.message;
  assign bypass_marker = deliver & ~deliver_message_valid & current_valid & front_current & queue_room;

  // The last delta of a level that the release has stepped past fills the queue entry
  // kept for it and stays off the macro.
  logic                skip_valid;
  logic [QUEUE-1:0]    skip_entry;
  logic [SLOT_W-1:0]   skip_slot;
  logic [7:0]          skip_pointer;
  logic [TICKET_W-1:0] skip_ticket;
  logic                late;

  assign skip_slot = skip_pointer[SLOT_W-1:0];

  always_comb begin
    late = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      late = late | (engine_pick[e] & (engine_delta[e].slot == skip_slot) & (engine_delta[e].ticket == skip_ticket));
    late = late & skip_valid;
  end

  assign commit = write_valid & ~bypass & ~late;

  // A bypassed delta is written to its macro as well, where nothing reads it. A bypass
  // only happens on a slot that is not written, when no read is made, so the macro
  // enables need not wait for the bypass decision.
  logic [1:0] write_macro;

  always_comb begin
    write_macro[0] = front_write & ~front_slot[0];
    write_macro[1] = front_write & front_slot[0];
    for (int e = 0; e < ENGINES; e++) begin
      write_macro[0] = write_macro[0] | (engine_pick[e] & ~engine_delta[e].slot[0]);
      write_macro[1] = write_macro[1] | (engine_pick[e] & engine_delta[e].slot[0]);
    end
  end

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      macro_we[m] = write_macro[m];
      macro_ce[m] = write_macro[m] | (release_read & (slot[0] == 1'(m)));
      macro_addr[m] = write_macro[m] ? write_slot[6:1] : slot[6:1];
    end
  end

  assign macro_wdata = write_message;

  // ---------------------------------------------------------------------------
  // queue between the release and beat stages

  // Every release takes the queue entry at the tail in ring order. A bypass or marker
  // fills its entry at once, and a read fills it a cycle later from the macro, so
  // items may fill out of order and the beat stage still takes them in order.
  logic [QUEUE-1:0]                entry_filled;
  logic [QUEUE-1:0]                entry_marker;
  logic [QUEUE-1:0]                entry_last;
  logic [QUEUE-1:0][TICKET_W-1:0]  entry_ticket;
  message_t [QUEUE-1:0]            entry_message;
  logic [QUEUE-1:0]                head;
  logic [QUEUE-1:0]                head_next;
  logic [QUEUE-1:0]                head_second;

  // the head pointer is kept twice, once for the flags and once for the wide selects
  logic [QUEUE-1:0]                head_copy;
  logic [QUEUE-1:0]                head_copy_second;
  logic [QUEUE-1:0]                tail;
  logic                            emit;
  logic                            pair;

  assign head_second = {head[QUEUE-2:0], head[QUEUE-1]};
  assign head_copy_second = {head_copy[QUEUE-2:0], head_copy[QUEUE-1]};

  logic                release_step;
  logic                release_fill;
  logic                incoming_marker;
  logic                incoming_last;

  // A level that waits only for the delta of its last slot steps past it, keeping a queue
  // entry for that delta, so that the next ticket's reads start without waiting for the
  // engine. One such entry is kept at a time.
  logic release_skip;

  assign release_skip = current_valid & current.level & ~current.stream & ~current.complete
                        & ~slot_written & (slot_after == current.end_slot) & more_tickets
                        & ~skip_valid & queue_room;
  assign release_step = release_read | release_marker | bypass | bypass_marker | release_skip;
  assign release_fill = release_marker | bypass | bypass_marker;
  assign incoming_marker = release_marker | bypass_marker;
  assign incoming_last = incoming_marker | release_skip | (slot_written ? slot_final : write_last);

  // read in flight, its data due from the macro in this cycle
  logic              read_pending;
  logic [QUEUE-1:0]  read_entry;
  logic              read_parity;
  message_t          read_data;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_pending <= 1'b0;
    else
      read_pending <= release_read;
    read_entry <= tail;
    read_parity <= slot[0];
  end

  assign read_data = message_t'(macro_rdata[read_parity]);

  // The tail entry is free unless the queue is full, so it takes the incoming item
  // every cycle and only its filled flag waits for the release decision.
  for (genvar i = 0; i < QUEUE; i++) begin : g_entry
    logic land;
    logic load;

    assign land = read_pending & read_entry[i];
    assign load = land | (tail[i] & queue_room) | (skip_valid & skip_entry[i]);

    shard_register #(.WIDTH($bits(message_t))) u_message (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (load),
      .d       (land ? read_data : write_message),
      .q       (entry_message[i])
    );

    shard_register #(.WIDTH(2 + TICKET_W)) u_item (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (tail[i] & queue_room),
      .d       ({incoming_marker, incoming_last, release_ticket[TICKET_W-1:0]}),
      .q       ({entry_marker[i], entry_last[i], entry_ticket[i]})
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        entry_filled[i] <= 1'b0;
      else if (land | (tail[i] & release_fill) | (late & skip_entry[i]))
        entry_filled[i] <= 1'b1;
      else if ((head[i] & emit) | (head_second[i] & pair))
        entry_filled[i] <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // beats

  logic     [1:0]             view_valid;
  logic     [1:0]             view_marker;
  logic     [1:0]             view_last;
  logic     [1:0][TICKET_W-1:0] view_ticket;
  message_t [1:0]             view_message;

  always_comb begin
    view_valid = '0;
    view_marker = '0;
    view_last = '0;
    view_ticket = '0;
    view_message = '0;
    for (int i = 0; i < QUEUE; i++) begin
      if (head[i]) begin
        view_valid[0] = view_valid[0] | entry_filled[i];
        view_marker[0] = view_marker[0] | entry_marker[i];
        view_last[0] = view_last[0] | entry_last[i];
        view_ticket[0] = view_ticket[0] | entry_ticket[i];
      end
      if (head_copy[i])
        view_message[0] = view_message[0] | entry_message[i];
      if (head_second[i]) begin
        view_valid[1] = view_valid[1] | entry_filled[i];
        view_marker[1] = view_marker[1] | entry_marker[i];
        view_last[1] = view_last[1] | entry_last[i];
        view_ticket[1] = view_ticket[1] | entry_ticket[i];
      end
      if (head_copy_second[i])
        view_message[1] = view_message[1] | entry_message[i];
    end
  end

  // status of a delta: the event's last one, or one that another of the event follows
  function automatic logic [1:0] item_status(input logic marker, input logic ticket_last, input logic event_last,
                                             input logic next_exists);
    logic final_delta;
    logic more;
    final_delta = marker | (ticket_last & event_last);
    more = ~marker & (~ticket_last | (~event_last & next_exists));
    item_status = {final_delta, more};
  endfunction

  logic       next0;
  logic       next1;
  logic [1:0] status0;
  logic [1:0] status1;
  logic [2:0] credits;

  assign owner0 = ticket[view_ticket[0]];
  // a later ticket exists unless this one is the newest
  assign next0 = (view_ticket[0] + 1'b1 != alloc_pointer[TICKET_W-1:0]);
  assign next1 = (view_ticket[1] + 1'b1 != alloc_pointer[TICKET_W-1:0]);
  assign status0 = item_status(view_marker[0], view_last[0], owner0.last, next0);
  assign status1 = item_status(view_marker[1], view_last[1], ticket[view_ticket[1]].last, next1);

  // A delta that more of its event follows waits only for a next entry whose read lands
  // in this cycle, so that a long sweep still fills both slots. Otherwise it goes alone,
  // because the next delta may still be with its engine.
  logic second_landing;

  assign second_landing = read_pending & (|(read_entry & head_second));

  always_comb begin
    emit = 1'b0;
    pair = 1'b0;
    if (view_valid[0] & (credits != 3'd0)) begin
      if (status0[1]) begin
        emit = 1'b1;
      end else if (status0[0] & (view_valid[1] | ~second_landing)) begin
        emit = 1'b1;
        pair = view_valid[1] & (status1[1] | status1[0]);
      end
    end
  end

  /* verilator lint_off UNUSEDSIGNAL */
  return_t next_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RET_W-2:0] beat_held;

  always_comb begin
    next_beat = '0;
    next_beat.header.seq_num = owner0.header.seq_num;
    next_beat.header.instrument = owner0.header.instrument;
    next_beat.header.slot0.valid = ~view_marker[0];
    next_beat.header.slot0.last = status0[1];
    next_beat.header.slot0.feed = owner0.header.feed;
    next_beat.header.slot1.valid = pair;
    next_beat.header.slot1.last = pair & status1[1];
    next_beat.header.slot1.feed = owner0.header.feed;
    next_beat.header.status = owner0.status;
    next_beat.header.side = owner0.header.side;
    next_beat.header.order_id = owner0.header.order_id;
    next_beat.header.quantity = owner0.header.quantity;
    next_beat.delta0 = view_message[0];
    next_beat.delta1 = pair ? view_message[1] : '0;
  end

  // The beat register loads whenever the head is filled, since beat data counts only
  // with its valid bit. A deliver lands in its ticket a cycle before the beat reads it.
  shard_register #(.WIDTH(RET_W - 1)) u_beat (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (view_valid[0]),
    .d       ({next_beat[RET_W-1:60], next_beat[58:0]}),
    .q       (beat_held)
  );

  // both slots carry the event's feed, so one register bit drives both
  assign beat = {beat_held[RET_W-2:59], beat_held[56], beat_held[58:0]};

  // tickets finished by this beat
  logic [1:0] tickets_done;
  logic [1:0] consume;

  assign consume = emit ? (pair ? 2'd2 : 2'd1) : 2'd0;
  assign tickets_done = emit ? (2'(view_marker[0] | view_last[0]) + 2'(pair & view_last[1])) : 2'd0;

  // the count's sums are ready before the late step and consume pick one
  logic [3:0] queue_count_next;
  logic       queue_room_next;

  always_comb begin
    case ({release_step, consume})
      3'b100:  queue_count_next = queue_count + 4'd1;
      3'b001:  queue_count_next = queue_count - 4'd1;
      3'b101:  queue_count_next = queue_count;
      3'b010:  queue_count_next = queue_count - 4'd2;
      3'b110:  queue_count_next = queue_count - 4'd1;
      default: queue_count_next = queue_count;
    endcase
    if (consume == 2'd0)
      queue_room_next = release_step ? (queue_count != 4'(QUEUE - 1)) : queue_room;
    else
      queue_room_next = (consume == 2'd2) | ~release_step | queue_room;
  end

  always_comb begin
    case (consume)
      2'd1:    head_next = head_second;
      2'd2:    head_next = {head_second[QUEUE-2:0], head_second[QUEUE-1]};
      default: head_next = head;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      credits <= 3'(RET_QUEUE);
      head <= QUEUE'(1);
      head_copy <= QUEUE'(1);
      tail <= QUEUE'(1);
      queue_count <= '0;
      queue_room <= 1'b1;
      queue_low <= 1'b1;
    end else begin
      beat_valid <= emit;
      if (credit & ~emit)
        credits <= credits + 3'd1;
      else if (emit & ~credit)
        credits <= credits - 3'd1;
      head <= head_next;
      head_copy <= head_next;
      if (release_step)
        tail <= {tail[QUEUE-2:0], tail[QUEUE-1]};
      queue_count <= queue_count_next;
      queue_room <= queue_room_next;
      queue_low <= (queue_count_next < 4'(READ_LIMIT));
    end
  end

  // ---------------------------------------------------------------------------
  // pointers, slot flags and ticket state

  logic release_last;

  assign release_last = release_marker | bypass_marker | release_skip
                        | (release_read & slot_final) | (bypass & write_last);

  // A finished ticket gives back the slots it reserved and did not use, so the pointer moves
  // to the slot after its reservation, wrapping once when that is not ahead of it.
  logic [7:0]        finished_pointer;

  always_comb begin
    if (current.stream)
      finished_pointer = release_pointer + 8'd1;
    else if (current.size == 8'd0)
      finished_pointer = release_pointer;
    else
      finished_pointer = {release_pointer[7] ^ (current.end_slot <= slot), current.end_slot};
  end

  // The written and last flags of the slot under release are kept in their own
  // registers, so the read decision starts from flops. Their next values are the flags
  // of the slot that the release pointer moves to, with this cycle's write to that slot
  // folded in. A streaming ticket ends on the slot after, and a ticket without slots
  // on the same slot, so only the slot after a reservation needs its own lookup.
  logic [ENGINES-1:0] engine_after;
  logic [ENGINES-1:0] engine_end;
  logic               write_here;
  logic               write_after;
  logic               write_end;
  logic               slot_written_next;
  logic               slot_final_next;

  always_comb begin
    write_here = front_write & (front_slot == slot);
    write_after = front_write & (front_slot == slot_after);
    write_end = front_write & (front_slot == current.end_slot);
    for (int e = 0; e < ENGINES; e++) begin
      engine_after[e] = (engine_delta[e].slot == slot_after);
      engine_end[e] = (engine_delta[e].slot == current.end_slot);
      write_here = write_here | (engine_pick[e] & engine_here[e]);
      write_after = write_after | (engine_pick[e] & engine_after[e]);
      write_end = write_end | (engine_pick[e] & engine_end[e]);
    end
    if (~release_step | (release_last & ~current.stream & (current.size == 8'd0))) begin
      slot_written_next = slot_written | (commit & write_here);
      slot_final_next = (commit & write_here) ? write_last : slot_final;
    end else if (~release_last | current.stream) begin
      slot_written_next = written[slot_after] | (commit & write_after);
      slot_final_next = (commit & write_after) ? write_last : slot_last[slot_after];
    end else begin
      slot_written_next = written[current.end_slot] | (commit & write_end);
      slot_final_next = (commit & write_end) ? write_last : slot_last[current.end_slot];
    end
  end

  logic complete_front;
  logic complete_engine;
  logic [7:0] free_now;
  logic retire;

  assign retire = release_step & release_last;

  // a ticket after the current one is already allocated
  assign more_tickets = (alloc_pointer != release_ticket + 1'b1);

  assign complete_front = deliver;
  assign complete_engine = engine_write & picked.ticket_last;
  // While a slot is kept, the free slots end at it rather than at the release pointer.
  // Reservations are contiguous from the reserve pointer, so counting the released slots
  // beyond it would let a reservation cover the kept slot before its late delta comes.
  logic [7:0] free_limit;

  assign free_limit = skip_valid ? skip_pointer : release_pointer;
  assign free_now = 8'd128 - (reserve_pointer - free_limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      release_ticket <= '0;
      release_hot <= TICKETS'(1);
      current_valid <= 1'b0;
      free_pointer <= '0;
      held <= '0;
      reserve_pointer <= '0;
      release_pointer <= '0;
      free_slots <= 8'd128;
      unfinished <= '0;
      streaming <= 1'b0;
      written <= '0;
      slot_written <= 1'b0;
      slot_final <= 1'b0;
      skip_valid <= 1'b0;
    end else begin
      free_slots <= free_now;
      if (allocate) begin
        alloc_pointer <= alloc_pointer + 1'b1;
        if (dispatch_reserve & dispatch_stream) begin
          streaming <= 1'b1;
        end else begin
          reserve_pointer <= reserved_end;
          free_slots <= prefix_sum(free_now, ~reserve_step, 1'b1);
        end
      end
      if (stream_write) begin
        reserve_pointer <= reserve_pointer + 8'd1;
        free_slots <= free_now - 8'd1;
        if (picked.ticket_last)
          streaming <= 1'b0;
      end

      case ({allocate & ~allocated.complete, complete_front, complete_engine})
        3'b100:  unfinished <= unfinished + 5'd1;
        3'b010,
        3'b001,
        3'b111:  unfinished <= unfinished - 5'd1;
        3'b011:  unfinished <= unfinished - 5'd2;
        default: unfinished <= unfinished;
      endcase
      case ({allocate, tickets_done})
        3'b100:  held <= held + 1'b1;
        3'b001,
        3'b110:  held <= held - 1'b1;
        3'b010:  held <= held - 4'd2;
        default: held <= held;
      endcase
      case (tickets_done)
        2'd1:    free_pointer <= free_pointer + 1'b1;
        2'd2:    free_pointer <= free_pointer + 4'd2;
        default: free_pointer <= free_pointer;
      endcase
      slot_written <= slot_written_next;
      slot_final <= slot_final_next;

      current_valid <= allocate | (retire ? more_tickets : current_valid);
      if (retire)
        release_hot <= {release_hot[TICKETS-2:0], release_hot[TICKETS-1]};

      if (release_step) begin
        if (release_last) begin
          release_ticket <= release_ticket + 1'b1;
          release_pointer <= finished_pointer;
        end else begin
          release_pointer <= release_pointer + 8'd1;
        end
      end

      if (release_skip & ~bypass)
        skip_valid <= 1'b1;
      else if (late)
        skip_valid <= 1'b0;

      if (commit)
        written[write_slot] <= 1'b1;
      if (release_read)
        written[slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit)
      slot_last[write_slot] <= write_last;
    if (release_skip) begin
      skip_entry <= tail;
      skip_pointer <= release_pointer;
      skip_ticket <= release_ticket[TICKET_W-1:0];
    end
  end

  // ticket entries
  for (genvar t = 0; t < TICKETS; t++) begin : g_ticket
    logic    touch;
    ticket_t next;

    // The ticket at the allocation pointer is free unless all are in use, and nothing else
    // names a free ticket, so it takes the new ticket on any request and only the pointer
    // waits for the late grant.
    logic free_slot;

    assign free_slot = (alloc_pointer[TICKET_W-1:0] == TICKET_W'(t)) & ~tickets_full;

    always_comb begin
      touch = 1'b0;
      next = ticket[t];
      if (free_slot & (front_reserve | dispatch_reserve))
        touch = 1'b1;
      if (close & (close_ticket == TICKET_W'(t))) begin
        touch = 1'b1;
        next.last = 1'b1;
      end
      if (deliver & (deliver_ticket == TICKET_W'(t))) begin
        touch = 1'b1;
        next.complete = 1'b1;
        next.empty = ~deliver_message_valid;
        next.status = deliver_status;
      end
      if (engine_write & (picked.ticket == TICKET_W'(t))) begin
        touch = 1'b1;
        if (picked.ticket_last)
          next.complete = 1'b1;
        if (ticket[t].stream)
          next.size = ticket[t].size + 8'd1;
      end
    end

    shard_register #(.WIDTH($bits(ticket_t))) u_ticket (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (touch),
      .d       (free_slot ? allocated : next),
      .q       (ticket[t])
    );
  end

endmodule
