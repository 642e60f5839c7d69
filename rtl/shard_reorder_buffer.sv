// Delta reorder buffer. Every event, and every level of a sweep, takes a ticket in event
// order and reserves its slots in a 128-slot ring over two 64x256 macros (even and odd
// slots). Deltas are written to their own slots, one a cycle, and released in ring order
// into return beats of one event each, with last on the event's final delta. A delta
// for the slot being released goes straight to the beat instead. A reservation never
// takes the last free slot unless no older ticket is unfinished, and a level too deep
// for the ring then takes its slots one at a time as the oldest unfinished ticket.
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
  } ticket_t;

  ticket_t [TICKETS-1:0] ticket;
  logic [TICKET_W:0] alloc_pointer;
  logic [TICKET_W:0] release_ticket;
  logic [TICKET_W:0] free_pointer;
  logic [7:0]        reserve_pointer;
  logic [7:0]        release_pointer;
  logic [4:0]        unfinished;
  logic              streaming;

  logic [7:0] used;
  logic [8:0] free_slots;
  logic       tickets_full;
  logic       no_unfinished;

  assign used = reserve_pointer - release_pointer;
  assign free_slots = 9'd128 - 9'(used);
  assign tickets_full = (alloc_pointer - free_pointer) == (TICKET_W + 1)'(TICKETS);

  assign no_unfinished = (unfinished == '0);

  // one slot always stays for the oldest unfinished ticket
  logic dispatch_fits;
  logic dispatch_stream;

  assign front_ok = ~tickets_full & ~streaming & ((free_slots >= 9'd2) | ((free_slots >= 9'd1) & no_unfinished));
  assign dispatch_fits = ({1'b0, dispatch_count} < {4'b0, free_slots})
                         | (no_unfinished & ({1'b0, dispatch_count} <= {4'b0, free_slots}));
  assign dispatch_stream = ~dispatch_fits & no_unfinished;
  assign dispatch_ok = ~tickets_full & ~streaming & (dispatch_fits | dispatch_stream);
  assign reserve_ticket = alloc_pointer[TICKET_W-1:0];
  assign reserve_base = reserve_pointer[SLOT_W-1:0];

  logic       allocate;
  logic [7:0] reserve_step;
  ticket_t    allocated;

  // The front end reserves only while the dispatcher is idle, so the dispatcher's request,
  // which is known early, picks the fields of a new ticket. The slot after a ticket's
  // reservation comes from the same sum that moves the reserve pointer.
  assign reserve_step = dispatch_reserve ? dispatch_count[7:0] : 8'd1;

  always_comb begin
    allocate = (front_reserve & front_ok) | (dispatch_reserve & dispatch_ok);
    allocated.base = reserve_pointer[SLOT_W-1:0];
    allocated.end_slot = reserve_pointer[SLOT_W-1:0] + reserve_step[SLOT_W-1:0];
    allocated.status = ST_OK;
    if (dispatch_reserve) begin
      allocated.header = dispatch_header;
      allocated.size = dispatch_stream ? 8'd0 : dispatch_count[7:0];
      allocated.complete = (dispatch_count == '0);
      allocated.empty = (dispatch_count == '0);
      allocated.last = dispatch_last;
      allocated.stream = dispatch_stream;
    end else begin
      allocated.header = front_header;
      allocated.size = 8'd1;
      allocated.complete = 1'b0;
      allocated.empty = 1'b0;
      allocated.last = 1'b1;
      allocated.stream = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // release side state and staging

  typedef struct packed {
    logic                marker;
    logic                ticket_last;
    logic [TICKET_W-1:0] ticket;
    message_t            message;
  } item_t;

  localparam int STAGE = 3;

  logic [STAGE-1:0] stage_valid;
  item_t [STAGE-1:0] stage;
  logic             read_q;
  logic             read_parity_q;
  logic             read_marker_q;
  logic             read_last_q;
  logic [TICKET_W-1:0] read_ticket_q;
  logic [SLOTS-1:0] written;
  logic [SLOTS-1:0] slot_last;
  logic [2:0]       credits;

  /* verilator lint_off UNUSEDSIGNAL */
  ticket_t            current;
  ticket_t            owner0;
  ticket_t            owner1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOT_W-1:0]  slot;
  logic               current_valid;
  logic [1:0]         occupied;

  assign current = ticket[release_ticket[TICKET_W-1:0]];
  assign current_valid = (release_ticket != alloc_pointer);
  assign slot = release_pointer[SLOT_W-1:0];
  assign occupied = 2'(stage_valid[0]) + 2'(stage_valid[1]) + 2'(stage_valid[2]);

  // ---------------------------------------------------------------------------
  // write port: the front end first, then one engine

  logic                front_write;
  logic [SLOT_W-1:0]   front_slot;
  logic                quiet;

  assign front_slot = ticket[deliver_ticket].base;
  assign front_write = deliver & deliver_message_valid;
  assign quiet = (occupied == 2'd0) & ~read_q;

  // release this cycle: a read of a written slot, or a marker for an empty ticket
  logic release_read;
  logic release_ready;
  logic release_marker;
  logic room;

  // Engines never write beside the front end, so their check leaves out its macro conflict.
  assign room = ({1'b0, occupied} + 3'(read_q)) <= 3'd2;
  assign release_ready = current_valid & ~current.empty & written[slot] & room;
  assign release_read = release_ready & ~(front_write & (front_slot[0] == slot[0]));
  assign release_marker = current_valid & current.complete & current.empty & room;

  logic [ENGINES-1:0] engine_ready;
  logic [ENGINES-1:0] engine_pick;
  logic               engine_write;
  delta_t             picked;

  always_comb begin
    logic preferred;
    for (int e = 0; e < ENGINES; e++) begin
      engine_ready[e] = engine_valid[e] & ~front_write
                        & ~(release_ready & (engine_delta[e].slot[0] == slot[0]))
                        & ~(ticket[engine_delta[e].ticket].stream & (used == 8'd128));
    end
    engine_pick = '0;
    preferred = 1'b0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_ready[e] & (engine_delta[e].ticket == release_ticket[TICKET_W-1:0])) begin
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
  assign engine_taken = engine_pick;

  // the delta for the slot under release skips the macro when nothing waits ahead of it
  logic                write_valid;
  logic [SLOT_W-1:0]   write_slot;
  logic [TICKET_W-1:0] write_ticket;
  logic                write_last;
  message_t            write_message;
  logic                bypass;
  logic                bypass_marker;

  assign write_valid = front_write | engine_write;
  assign write_slot = front_write ? front_slot : picked.slot;
  assign write_ticket = front_write ? deliver_ticket : picked.ticket;
  assign write_last = front_write | picked.ticket_last;
  assign write_message = front_write ? deliver_message : picked.message;
  assign bypass = write_valid & current_valid & quiet & ~written[slot] & (write_slot == slot)
                  & (write_ticket == release_ticket[TICKET_W-1:0]);
  assign bypass_marker = deliver & ~deliver_message_valid & current_valid & quiet
                         & (deliver_ticket == release_ticket[TICKET_W-1:0]);

  // macros
  always_comb begin
    macro_ce = '0;
    macro_we = '0;
    macro_addr[0] = slot[6:1];
    macro_addr[1] = slot[6:1];
    if (release_read & ~bypass)
      macro_ce[slot[0]] = 1'b1;
    if (write_valid & ~bypass) begin
      macro_ce[write_slot[0]] = 1'b1;
      macro_we[write_slot[0]] = 1'b1;
      macro_addr[write_slot[0]] = write_slot[6:1];
    end
  end

  assign macro_wdata = write_message;

  // ---------------------------------------------------------------------------
  // incoming item this cycle: read data, marker, or bypass

  logic  incoming_valid;
  item_t incoming;

  always_comb begin
    incoming_valid = read_q | bypass | bypass_marker;
    incoming.marker = read_q ? read_marker_q : bypass_marker;
    incoming.ticket_last = read_q ? read_last_q : (bypass_marker | write_last);
    incoming.ticket = read_q ? read_ticket_q : (bypass_marker ? deliver_ticket : write_ticket);
    incoming.message = read_q ? message_t'(macro_rdata[read_parity_q]) : write_message;
  end

  // ---------------------------------------------------------------------------
  // beats

  // two spare places keep every shifted read inside the array
  item_t [STAGE+2:0] view;
  logic [STAGE+2:0]  view_valid;

  always_comb begin
    int n;
    view = '0;
    view_valid = '0;
    n = 0;
    for (int i = 0; i < STAGE; i++) begin
      if (stage_valid[i]) begin
        view[n] = stage[i];
        view_valid[n] = 1'b1;
        n = n + 1;
      end
    end
    if (incoming_valid) begin
      view[n] = incoming;
      view_valid[n] = 1'b1;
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

  logic    next0;
  logic    next1;
  logic [1:0] status0;
  logic [1:0] status1;

  assign owner0 = ticket[view[0].ticket];
  assign owner1 = ticket[view[1].ticket];
  logic [TICKET_W:0] held;

  assign held = alloc_pointer - free_pointer;
  assign next0 = ({1'b0, view[0].ticket - free_pointer[TICKET_W-1:0]} + 1'b1) < held;
  assign next1 = ({1'b0, view[1].ticket - free_pointer[TICKET_W-1:0]} + 1'b1) < held;
  assign status0 = item_status(view[0].marker, view[0].ticket_last, owner0.last, next0);
  assign status1 = item_status(view[1].marker, view[1].ticket_last, owner1.last, next1);

  logic       emit;
  logic [1:0] consume;
  logic       pair;

  always_comb begin
    emit = 1'b0;
    pair = 1'b0;
    if (view_valid[0] & (credits != 3'd0)) begin
      if (status0[1]) begin
        emit = 1'b1;
      end else if (status0[0] & view_valid[1]) begin
        emit = 1'b1;
        pair = status1[1] | status1[0];
      end
    end
    consume = emit ? (pair ? 2'd2 : 2'd1) : 2'd0;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  return_t next_beat;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [RET_W-2:0] beat_held;

  always_comb begin
    next_beat = '0;
    next_beat.header.seq_num = owner0.header.seq_num;
    next_beat.header.instrument = owner0.header.instrument;
    next_beat.header.slot0.valid = ~view[0].marker;
    next_beat.header.slot0.last = status0[1];
    next_beat.header.slot0.feed = owner0.header.feed;
    next_beat.header.slot1.valid = pair;
    next_beat.header.slot1.last = pair & status1[1];
    next_beat.header.slot1.feed = owner0.header.feed;
    next_beat.header.status = (deliver & (deliver_ticket == view[0].ticket)) ? deliver_status : owner0.status;
    next_beat.header.side = owner0.header.side;
    next_beat.header.order_id = owner0.header.order_id;
    next_beat.header.quantity = owner0.header.quantity;
    next_beat.delta0 = view[0].message;
    next_beat.delta1 = pair ? view[1].message : '0;
  end

  // tickets finished by this beat
  logic [1:0] tickets_done;

  assign tickets_done = emit ? (2'(view[0].marker | view[0].ticket_last)
                               + 2'(pair & view[1].ticket_last)) : 2'd0;

  // staging keeps what was not sent
  logic [STAGE-1:0]  stage_valid_next;
  item_t [STAGE-1:0] stage_next;

  always_comb begin
    stage_valid_next = '0;
    stage_next = stage;
    for (int i = 0; i < STAGE; i++) begin
      stage_valid_next[i] = view_valid[i + int'(consume)];
      stage_next[i] = view[i + int'(consume)];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= '0;
    else
      stage_valid <= stage_valid_next;
  end

  // the staging and beat registers load on plain enables: their enables settle late in
  // the cycle, too late for a clock gate
  always_ff @(posedge clk) begin
    for (int i = 0; i < STAGE; i++)
      if (stage_valid_next[i] & (consume != 2'd0 | ~stage_valid[i]))
        stage[i] <= stage_next[i];
    if (emit)
      beat_held <= {next_beat[RET_W-1:60], next_beat[58:0]};
  end

  // both slots carry the event's feed, so one register bit drives both
  assign beat = {beat_held[RET_W-2:59], beat_held[56], beat_held[58:0]};

  // return port register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      credits <= 3'(RET_QUEUE);
    end else begin
      beat_valid <= emit;
      credits <= credits + 3'(credit) - 3'(emit);
    end
  end


  // ---------------------------------------------------------------------------
  // pointers, slot flags and ticket state

  logic release_step;
  logic release_last;

  assign release_step = release_read | release_marker | bypass | bypass_marker;
  assign release_last = release_marker | bypass_marker
                        | (release_read & slot_last[slot]) | (bypass & write_last);

  // A finished ticket gives back the slots it reserved and did not use, so the pointer moves
  // to the slot after its reservation, wrapping once when that is not ahead of it.
  logic [7:0] finished_pointer;

  always_comb begin
    if (current.stream)
      finished_pointer = release_pointer + 8'd1;
    else if (current.size == 8'd0)
      finished_pointer = release_pointer;
    else
      finished_pointer = {release_pointer[7] ^ (current.end_slot <= slot), current.end_slot};
  end

  logic complete_front;
  logic complete_engine;

  assign complete_front = deliver;
  assign complete_engine = engine_write & picked.ticket_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      release_ticket <= '0;
      free_pointer <= '0;
      reserve_pointer <= '0;
      release_pointer <= '0;
      unfinished <= '0;
      streaming <= 1'b0;
      written <= '0;
      read_q <= 1'b0;
    end else begin
      if (allocate) begin
        alloc_pointer <= alloc_pointer + 1'b1;
        if (dispatch_reserve & dispatch_stream)
          streaming <= 1'b1;
        else
          reserve_pointer <= reserve_pointer + reserve_step;
      end
      if (engine_write & ticket[picked.ticket].stream) begin
        reserve_pointer <= reserve_pointer + 8'd1;
        if (picked.ticket_last)
          streaming <= 1'b0;
      end

      unfinished <= unfinished + 5'(allocate & !allocated.complete) - 5'(complete_front) - 5'(complete_engine);

      read_q <= (release_read | release_marker) & ~bypass & ~bypass_marker;
      free_pointer <= free_pointer + (TICKET_W + 1)'(tickets_done);

      if (release_step) begin
        if (release_last) begin
          release_ticket <= release_ticket + 1'b1;
          release_pointer <= finished_pointer;
        end else begin
          release_pointer <= release_pointer + 8'd1;
        end
      end

      if (write_valid & ~bypass)
        written[write_slot] <= 1'b1;
      if (release_read & ~bypass)
        written[slot] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    read_parity_q <= slot[0];
    read_marker_q <= release_marker & ~release_read;
    read_last_q <= release_marker | slot_last[slot];
    read_ticket_q <= release_ticket[TICKET_W-1:0];
    if (write_valid & ~bypass)
      slot_last[write_slot] <= write_last;
  end

  // ticket entries
  for (genvar t = 0; t < TICKETS; t++) begin : g_ticket
    logic    touch;
    ticket_t next;

    // The ticket at the allocation pointer is free unless all are in use, and nothing else
    // names a free ticket, so its data is the new ticket whether or not the allocation
    // goes ahead, and only the late enable waits for it.
    logic free_slot;

    assign free_slot = (alloc_pointer[TICKET_W-1:0] == TICKET_W'(t)) & ~tickets_full;

    always_comb begin
      touch = 1'b0;
      next = ticket[t];
      if (allocate & (alloc_pointer[TICKET_W-1:0] == TICKET_W'(t)))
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
