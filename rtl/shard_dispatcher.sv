// Sweep dispatcher. A fill or purge walks its instrument's ladder from the best level:
// a two-cycle find-first over the level valid and side flip-flops picks the next level,
// the level entry is read, and the level goes with the quantity it must give up, a
// reorder buffer ticket and its price to a free walk engine. The search stops when the
// quantity is used up or the range is empty, and the sweep lasts until every engine is idle.
module shard_dispatcher
  import mbo_pkg::*;
  import shard_pkg::*;
#(
  parameter int ENGINES = 6
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  command_t            command,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0]         command_low,
  input  logic [10:0]         command_high,
  output logic                busy,
  output logic                sweep_active,
  output logic [INSTR_W-1:0]  swept_instrument,
  output logic [SEQ_W-1:0]    swept_seq_num,
  output logic [LEVEL_W-1:0]  swept_first,
  output logic [10:0]         swept_end,

  input  logic [LEVELS-1:0]   level_valid,
  input  logic [LEVELS-1:0]   level_side,
  output logic                level_read,
  output logic [LEVEL_W-1:0]  level_read_index,
  input  logic [3:0][127:0]   level_rdata,

  output logic                reserve,
  output logic [11:0]         reserve_count,
  output logic                reserve_last,
  output event_header_t       reserve_header,
  input  logic                reserve_ok,
  input  logic [TICKET_W-1:0] reserve_ticket,
  input  logic [SLOT_W-1:0]   reserve_base,
  output logic                close,
  output logic [TICKET_W-1:0] close_ticket,

  input  logic [ENGINES-1:0]  engine_idle,
  output logic                head_read,
  output pointer_t            head_pointer,
  output logic [ENGINES-1:0]  engine_start,
  output walk_job_t           job,
  output logic [PRICE_W-1:0]  job_price
);

  localparam int GROUPS = LEVELS / 32;

  // index of the lowest set bit, as a tree of halves rather than a chain
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] lowest_set(input logic [31:0] value);
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    logic        sixteenth;
    lowest_set[4] = ~(|value[15:0]);
    half = lowest_set[4] ? value[31:16] : value[15:0];
    lowest_set[3] = ~(|half[7:0]);
    quarter = lowest_set[3] ? half[15:8] : half[7:0];
    lowest_set[2] = ~(|quarter[3:0]);
    eighth = lowest_set[2] ? quarter[7:4] : quarter[3:0];
    lowest_set[1] = ~(|eighth[1:0]);
    sixteenth = lowest_set[1] ? eighth[2] : eighth[0];
    lowest_set[0] = ~sixteenth;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // The first set bit in the sweep's direction. A downward search reverses the word, so one
  // encoder serves both directions.
  function automatic logic [4:0] first_set(input logic [31:0] value, input logic upward);
    logic [31:0] oriented;
    for (int b = 0; b < 32; b++)
      oriented[b] = upward ? value[b] : value[31 - b];
    first_set = lowest_set(oriented) ^ {5{~upward}};
  endfunction

  // levels at or above a bound, built from two 32-bit codes
  function automatic logic [LEVELS-1:0] at_or_above(input logic [10:0] bound);
    logic [GROUPS-1:0] group_above;
    logic [GROUPS-1:0] group_equal;
    logic [31:0]       bit_at_or_above;
    for (int g = 0; g < GROUPS; g++) begin
      group_above[g] = ~bound[10] & (5'(g) > bound[9:5]);
      group_equal[g] = ~bound[10] & (5'(g) == bound[9:5]);
    end
    for (int b = 0; b < 32; b++)
      bit_at_or_above[b] = (5'(b) >= bound[4:0]);
    for (int g = 0; g < GROUPS; g++)
      for (int b = 0; b < 32; b++)
        at_or_above[g*32 + b] = group_above[g] | (group_equal[g] & bit_at_or_above[b]);
  endfunction

  // sweep parameters
  logic                 purge;
  logic [QTY_W-1:0]     remaining;
  event_header_t        header;
  logic [PRICE_W-1:0]   base_price;
  logic [LEVEL_W-1:0]   first_level;
  logic [3:0]           tick_log2;
  logic                 ascending;
  logic [10:0]          low;
  logic [10:0]          high;

  // first range, straight from the command
  logic [10:0] ladder_end;
  logic [10:0] start_low;
  logic [10:0] start_high;
  logic        start_ascending;
  logic        start_purge;

  assign start_purge = (command.kind == CMD_PURGE);
  assign start_ascending = start_purge | command.side;
  assign ladder_end = {1'b0, command.first_level} + command.level_count;
  assign start_low = command_low;
  assign start_high = command_high;

  // stage A: groups holding a candidate
  logic [10:0]       search_low;
  logic [10:0]       search_high;
  logic              search_purge;
  logic              search_side;
  logic [LEVELS-1:0] candidate;
  logic [GROUPS-1:0] group_any;

  // While no sweep runs, stage A runs on the command, before the start decision is known.
  // Its result is used only at a start, which reloads it, or during a sweep.
  logic prepare;

  assign prepare = ~busy;
  assign search_low = prepare ? start_low : low;
  assign search_high = prepare ? start_high : high;
  assign search_purge = prepare ? start_purge : purge;
  assign search_side = prepare ? command.side : header.side;

  // stage A also finds the first candidate of every group, in the sweep's direction
  logic [GROUPS-1:0][4:0] group_first;
  logic                   search_ascending;

  assign search_ascending = prepare ? start_ascending : ascending;

  always_comb begin
    logic [LEVELS-1:0] range;
    range = at_or_above(search_low) & ~at_or_above(search_high);
    candidate = level_valid & range & (search_purge ? {LEVELS{1'b1}} : ~(level_side ^ {LEVELS{search_side}}));
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |candidate[g*32 +: 32];
      group_first[g] = first_set(candidate[g*32 +: 32], search_ascending);
    end
  end

  // control state
  logic              searching;
  logic              a_pending;
  logic              b_pending;
  logic [GROUPS-1:0] group_any_q;
  logic [GROUPS-1:0][4:0] group_first_q;
  logic              data_valid;
  logic [LEVEL_W-1:0] data_level;
  logic              hold_valid;
  logic              ticket_made;
  logic [TICKET_W-1:0] last_ticket;
  logic              finishing;

  // stage B: the first group, its first level, and the level's read
  logic [4:0]  group;
  logic        group_found;
  logic [4:0]  bit_index;
  logic        b_go;
  logic [LEVEL_W-1:0] found_level;

  assign group_found = |group_any_q;
  assign group = first_set(group_any_q, ascending);
  assign bit_index = group_first_q[group];

  assign found_level = {group, bit_index};
  assign b_go = b_pending & searching & ~hold_valid;
  assign level_read = b_go & group_found;
  assign level_read_index = found_level;

  // level data: quantity to give up, ticket and engine
  level_t             entry;
  logic [LEVEL_W-1:0] job_level;
  logic [QTY_W-1:0]   take;
  logic               last;
  logic               job_side;
  logic               handoff_valid;
  logic               handoff;
  logic [ENGINES-1:0] free_engine;
  logic               engine_free;

  level_t             hold_entry;
  logic [LEVEL_W-1:0] hold_level;
  logic [QTY_W-1:0]   hold_take;
  logic               hold_last;
  logic               hold_side;

  logic [QTY_W-1:0]   data_take;
  logic               data_last;
  level_t             data_entry;
  logic               data_covers;
  logic [QTY_W-1:0]   data_rest;
  logic [QTY_W-1:0]   hold_rest;
  logic [QTY_W-1:0]   rest;

  // The quantity left after the level is made beside the compare, not behind the take.
  assign data_entry = level_t'(level_rdata[data_level[1:0]]);
  assign data_covers = (AGG_W'(remaining) <= data_entry.aggregate);
  assign data_take = data_covers ? remaining : QTY_W'(data_entry.aggregate);
  assign data_last = ~purge & data_covers;
  assign data_rest = data_covers ? '0 : remaining - QTY_W'(data_entry.aggregate);
  assign rest = hold_valid ? hold_rest : data_rest;

  // the head record is read as the level data arrives, ahead of the engine that takes it
  assign head_read = data_valid & ~hold_valid;
  assign head_pointer = data_entry.head;

  assign entry = hold_valid ? hold_entry : data_entry;
  assign job_level = hold_valid ? hold_level : data_level;
  assign take = hold_valid ? hold_take : data_take;
  assign last = hold_valid ? hold_last : data_last;
  assign job_side = hold_valid ? hold_side : (purge ? level_side[data_level] : header.side);
  assign handoff_valid = hold_valid | data_valid;

  always_comb begin
    free_engine = '0;
    engine_free = 1'b0;
    for (int e = ENGINES - 1; e >= 0; e--) begin
      if (engine_idle[e]) begin
        free_engine = '0;
        free_engine[e] = 1'b1;
        engine_free = 1'b1;
      end
    end
  end

  // an event with nothing to take still needs a ticket for its empty slot
  logic empty_event;

  assign empty_event = finishing & ~ticket_made;
  assign reserve = (handoff_valid & engine_free) | empty_event;
  assign reserve_count = empty_event ? 12'd0 : entry.orders;
  assign reserve_last = empty_event | last;
  assign reserve_header = header;
  assign handoff = handoff_valid & engine_free & reserve_ok;
  assign engine_start = handoff ? free_engine : '0;

  assign job.level = job_level;
  assign job.entry = entry;
  assign job.take = take;
  assign job.purge = purge;
  assign job.ticket = reserve_ticket;
  assign job.base = reserve_base;
  assign job.side = job_side;

  // The price of the level on offer is registered every cycle, so an engine takes it in the
  // cycle after its start, long before its first delta.
  always_ff @(posedge clk) begin
    job_price <= base_price + (PRICE_W'(job_level - first_level) << tick_log2);
  end

  // a search that ends on an empty range closes the last ticket it made
  assign close = finishing & ticket_made;
  assign close_ticket = last_ticket;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      searching <= 1'b0;
      b_pending <= 1'b0;
      data_valid <= 1'b0;
      hold_valid <= 1'b0;
      ticket_made <= 1'b0;
      finishing <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
        searching <= (command.quantity != '0) | start_purge;
        finishing <= (command.quantity == '0) & ~start_purge;
        b_pending <= 1'b1;
        ticket_made <= 1'b0;
      end else begin
        // stage A after every level found (when its data is due), stage B after every stage A
        if (a_pending)
          b_pending <= 1'b1;
        else if (b_go)
          b_pending <= 1'b0;
        if (b_go & ~group_found) begin
          searching <= 1'b0;
          finishing <= 1'b1;
        end
        data_valid <= level_read;
        if (data_valid & ~handoff)
          hold_valid <= 1'b1;
        else if (handoff)
          hold_valid <= 1'b0;
        if (handoff) begin
          ticket_made <= 1'b1;
          if (last) begin
            searching <= 1'b0;
            busy <= 1'b0;
          end
        end
        if (finishing & (ticket_made | reserve_ok)) begin
          finishing <= 1'b0;
          busy <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      purge <= start_purge;
      remaining <= command.quantity;
      low <= start_low;
      high <= start_high;
    end else begin
      if (handoff)
        remaining <= rest;
      if (b_go & group_found) begin
        if (ascending)
          low <= {1'b0, found_level} + 11'd1;
        else
          high <= {1'b0, found_level};
      end
    end
    if (level_read)
      data_level <= found_level;
    if (handoff)
      last_ticket <= reserve_ticket;
    if (start | a_pending) begin
      group_any_q <= group_any;
      group_first_q <= group_first;
    end
  end

  logic [110:0] hold_stored;

  assign hold_entry = level_t'({17'b0, hold_stored});

  shard_register #(.WIDTH(111 + LEVEL_W + 2 * QTY_W + 2)) u_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (data_valid & ~handoff),
    .d       ({data_entry[110:0], data_level, data_take, data_rest, data_last,
               purge ? level_side[data_level] : header.side}),
    .q       ({hold_stored, hold_level, hold_take, hold_rest, hold_last, hold_side})
  );

  shard_register #(.WIDTH($bits(event_header_t) + PRICE_W + LEVEL_W + 4 + 11)) u_sweep (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (start),
    .d       ({event_header_t'({command.seq_num, command.instrument, command.side, command.feed,
                                command.order_id, command.quantity}),
               command.aux_price, command.first_level, command.tick_log2, ladder_end}),
    .q       ({header, base_price, first_level, tick_log2, swept_end})
  );

  assign swept_first = first_level;

  assign swept_instrument = header.instrument;
  assign swept_seq_num = header.seq_num;
  assign ascending = purge | header.side;
  assign a_pending = data_valid;

  // A sweep lasts until every engine is idle. The flag is registered, so it rises a cycle
  // after the start, while busy already holds the front end, and falls a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_active <= 1'b0;
    else
      sweep_active <= start | busy | ~(&engine_idle);
  end

endmodule
