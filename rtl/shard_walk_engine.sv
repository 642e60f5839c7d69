// Walk engine. It walks one level of a sweep from its head, one resting order per two
// cycles: the record read returns and is registered with its compares against the quantity
// still to take, and in the next cycle the delta is built from the register while the next
// pointer goes through engine arbitration as the following read. A fully filled order
// becomes a delete, the last partly filled one a modify that is written back with its new
// quantity, and the level entry is written back once at the end. Built deltas wait in a
// two-entry queue for the reorder buffer.
module shard_walk_engine
  import mbo_pkg::*;
  import shard_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              start,
  input  logic              start_read,
  input  walk_job_t         job_in,
  input  logic [SEQ_W-1:0]  sweep_seq_num,
  input  logic [PRICE_W-1:0] job_price,
  output logic              idle,
  output logic              single,

  output logic              request,
  output pointer_t          request_pointer,
  output logic              request_write,
  output record_t           request_record,
  input  logic              grant,
  input  logic [7:0][127:0] record_rdata,
  input  record_t           stash_rdata,

  output logic              finish_request,
  output logic              finish_write,
  output level_change_t     finish_level,
  input  logic              finish_grant,

  output logic              delta_valid,
  output delta_t            delta,
  output logic              delta_retire,
  output pointer_t          delta_pointer,
  input  logic              delta_taken
);

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    READ   = 3'd1,
    DATA   = 3'd2,
    LAST   = 3'd3,
    WRITE  = 3'd4,
    FINISH = 3'd5,
    DRAIN  = 3'd6
  } state_t;

  // What the engine keeps of its job. The event's sequence number is kept too, since the
  // dispatcher may start the next sweep while this one still walks.
  typedef struct packed {
    logic [SEQ_W-1:0]    seq_num;
    logic [LEVEL_W-1:0]  level;
    pointer_t            tail;
    logic [PRIO_W-1:0]   arrivals;
    logic [INSTR_W-1:0]  owner;
    logic                purge;
    logic [TICKET_W-1:0] ticket;
    logic                side;
  } kept_t;

  // per-order part of a delta, the rest coming from the job
  typedef struct packed {
    logic               ticket_last;
    logic [SLOT_W-1:0]  slot;
    logic               retire;
    pointer_t           pointer;
    logic [AGG_W-1:0]   level_quantity;
    logic [COUNT_W-1:0] level_orders;
    logic [PRIO_W-1:0]  prio;
    logic [QTY_W-1:0]   change_quantity;
    logic [QTY_W-1:0]   quantity;
    logic [OID_W-1:0]   order_id;
  } queued_t;

  state_t             state;
  kept_t              job;
  pointer_t           pointer;
  logic [8:0]         source;
  logic [QTY_W-1:0]   remaining;
  logic [COUNT_W-1:0] orders;
  logic [AGG_W-1:0]   aggregate;
  logic [COUNT_W-1:0] orders_less;
  logic [SLOT_W-1:0]  slot;
  pointer_t           head;
  logic [QTY_W-1:0]   left;

  logic               pending;
  record_t            held;
  pointer_t           held_pointer;
  logic               held_full;
  logic               held_last;

  logic               queue_valid;
  queued_t            queue;
  logic               spare_valid;
  logic               spare_select;
  queued_t            spare;

  shard_register #(.WIDTH($bits(kept_t))) u_job (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (start),
    .d       ({sweep_seq_num, job_in.level, job_in.entry.tail, job_in.entry.arrivals, job_in.entry.instrument,
               job_in.purge, job_in.ticket, job_in.side}),
    .q       (job)
  );

  // the level's price comes from the dispatcher a cycle after the start
  logic               started;
  logic [PRICE_W-1:0] price;

  always_ff @(posedge clk) begin
    if (!rst_n)
      started <= 1'b0;
    else
      started <= start;
  end

  shard_register #(.WIDTH(PRICE_W)) u_price (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (started),
    .d       (job_price),
    .q       (price)
  );

  // Read data. The source of the pointer's record is kept as a one-hot code beside the
  // pointer, so the read data passes one AND-OR select before its compares and registers.
  function automatic logic [8:0] source_of(input logic [3:0] place);
    source_of = '0;
    if (place[3])
      source_of[8] = 1'b1;
    else
      source_of[{1'b0, place[2:0]}] = 1'b1;
  endfunction

  logic    data_cycle;
  record_t record;
  logic    full;
  logic    last;

  assign data_cycle = (state == DATA);

  always_comb begin
    record = source[8] ? stash_rdata : '0;
    for (int b = 0; b < 8; b++)
      if (source[b])
        record = record | record_t'(record_rdata[b]);
  end

  // The remaining quantity is the fill's own and above 0 at every record read, so an order
  // of quantity 0 ends a level only at its tail.
  assign full = job.purge | (remaining >= record.quantity);
  assign last = (pointer == job.tail) | (~job.purge & (remaining <= record.quantity));

  // whether the held record is the level's first, so that a first that is also the last
  // tells the front end that the walk retires no other order
  logic first;
  logic held_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= 1'b0;
      held_first <= 1'b0;
    end else if (start) begin
      first <= 1'b1;
      held_first <= 1'b0;
    end else if (data_cycle) begin
      first <= 1'b0;
      held_first <= first;
    end
  end

  shard_register #(.WIDTH($bits(record_t) + PTR_W + 2)) u_held (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (data_cycle),
    .d       ({record, pointer, full, last}),
    .q       ({held, held_pointer, held_full, held_last})
  );

  // The delta of the held record is built in the cycle after its read. Both outcomes are
  // computed side by side and the full flag only picks one, so that no adder waits for it.
  logic             build;
  logic [QTY_W-1:0] amount;
  logic [QTY_W-1:0] unfilled;
  logic [QTY_W-1:0] remaining_next;
  logic [AGG_W-1:0] aggregate_full;
  logic [AGG_W-1:0] aggregate_part;
  queued_t          built;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [AGG_W-1:0] unfilled_wide;
  logic [AGG_W-1:0] left_over_wide;
  /* verilator lint_on UNUSEDSIGNAL */

  assign build = pending & ~spare_valid;
  assign orders_less = orders - COUNT_W'(1);
  assign amount = held_full ? held.quantity : remaining;
  assign unfilled_wide = difference(AGG_W'(held.quantity), AGG_W'(remaining));
  assign left_over_wide = difference(AGG_W'(remaining), AGG_W'(held.quantity));
  assign unfilled = unfilled_wide[QTY_W-1:0];
  assign remaining_next = held_full ? left_over_wide[QTY_W-1:0] : '0;
  assign aggregate_full = difference(aggregate, AGG_W'(held.quantity));
  assign aggregate_part = difference(aggregate, AGG_W'(remaining));

  always_comb begin
    built.ticket_last = held_last;
    built.slot = slot;
    built.retire = held_full;
    built.pointer = held_pointer;
    built.level_quantity = held_full ? aggregate_full : aggregate_part;
    built.level_orders = held_full ? orders_less : orders;
    built.prio = held.prio;
    built.change_quantity = amount;
    built.quantity = held_full ? '0 : unfilled;
    built.order_id = held.order_id;
  end

  // requests, none after the level's last order
  assign idle = (state == IDLE);
  assign single = held_first & held_last;
  assign request = ((state == READ) & (~pending | (build & ~held_last))) | (state == WRITE);
  assign request_pointer = (state == WRITE) ? held_pointer : pointer;
  assign request_write = (state == WRITE);

  always_comb begin
    request_record = held;
    request_record.quantity = left;
  end

  assign finish_request = (state == FINISH);
  assign finish_write = (orders != '0);
  assign finish_level.valid = (orders != '0);
  assign finish_level.level = job.level;
  assign finish_level.entry.reserved = '0;
  assign finish_level.entry.instrument = job.owner;
  assign finish_level.entry.arrivals = job.arrivals;
  assign finish_level.entry.tail = job.tail;
  assign finish_level.entry.head = head;
  assign finish_level.entry.orders = orders;
  assign finish_level.entry.aggregate = aggregate;

  // the delta at the head of the queue, offered to the reorder buffer
  assign delta_valid = queue_valid;
  assign delta.ticket = job.ticket;
  assign delta.slot = queue.slot;
  assign delta.ticket_last = queue.ticket_last;
  assign delta.message.seq_num = job.seq_num;
  assign delta.message.level_quantity = queue.level_quantity;
  assign delta.message.level_orders = queue.level_orders;
  assign delta.message.prio = queue.prio;
  assign delta.message.change_quantity = queue.change_quantity;
  assign delta.message.quantity = queue.quantity;
  assign delta.message.price = price;
  assign delta.message.order_id = queue.order_id;
  assign delta.message.instrument = job.owner;
  assign delta.message.cause = job.purge ? 2'd3 : 2'd1;
  assign delta.message.side = job.side;
  assign delta.message.kind = queue.retire ? MSG_DELETE : MSG_MODIFY;
  assign delta_retire = queue.retire;
  assign delta_pointer = queue.pointer;

  // A delta that cannot be written at once, because a release read holds its macro,
  // moves to the spare entry, so that the walk goes on. The head takes the spare, else the
  // new delta, whenever it is empty or taken. The spare flag is kept twice, once for the
  // control and once for the wide select.
  logic head_load;

  assign head_load = ~queue_valid | delta_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 1'b0;
      spare_valid <= 1'b0;
      spare_select <= 1'b0;
    end else begin
      queue_valid <= build | spare_valid | (queue_valid & ~delta_taken);
      spare_valid <= (spare_valid | (build & queue_valid)) & ~delta_taken;
      spare_select <= (spare_valid | (build & queue_valid)) & ~delta_taken;
    end
  end

  shard_register #(.WIDTH($bits(queued_t))) u_queued (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_load),
    .d       (spare_select ? spare : built),
    .q       (queue)
  );

  shard_register #(.WIDTH($bits(queued_t))) u_spare (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (build),
    .d       (built),
    .q       (spare)
  );

  // walk
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pending <= 1'b0;
    end else begin
      if (data_cycle)
        pending <= 1'b1;
      else if (build)
        pending <= 1'b0;
      case (state)
        IDLE:   if (start) state <= start_read ? DATA : READ;
        // the level's last order leaves the loop as its delta is built
        READ: begin
          if (pending & held_last)
            state <= ~build ? LAST : held_full ? FINISH : WRITE;
          else if (grant)
            state <= DATA;
        end
        DATA:   state <= READ;
        LAST:   if (build) state <= held_full ? FINISH : WRITE;
        WRITE:  if (grant) state <= FINISH;
        FINISH: if (finish_grant) state <= (spare_valid | (queue_valid & ~delta_taken)) ? DRAIN : IDLE;
        DRAIN:  if (~queue_valid) state <= IDLE;
        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      pointer <= job_in.entry.head;
      source <= source_of(job_in.entry.head[11:8]);
      remaining <= job_in.take;
      orders <= job_in.entry.orders;
      aggregate <= job_in.entry.aggregate;
      slot <= job_in.base;
    end else begin
      // after the level's last order the pointer is never read again, so it loads
      // without waiting for the last compare
      if (data_cycle) begin
        pointer <= record.next;
        source <= source_of(record.next[11:8]);
      end
      if (build) begin
        remaining <= remaining_next;
        orders <= built.level_orders;
        aggregate <= built.level_quantity;
        slot <= slot + SLOT_W'(1);
        head <= held_full ? held.next : held_pointer;
        left <= unfilled;
      end
    end
  end

endmodule
