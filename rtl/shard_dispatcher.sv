// Sweep dispatcher. A fill or purge walks its instrument's ladder from the best level. Two
// stages alternate: stage A finds the first candidate of every group of 32 levels over the
// level valid and side flip-flops, and the first group, and stage B reads the level they
// name. The level goes with the fill's remaining quantity, a reorder buffer ticket and its
// price to a free walk engine. The search stops when the quantity is used up or the range
// is empty, and the sweep lasts until every engine is idle.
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
  input  logic                early,

  input  logic [LEVELS-1:0]   level_valid,
  input  logic [LEVELS-1:0]   level_side,
  output logic                level_claim,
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

  // index of the lowest set bit of a byte
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [2:0] lowest_in_byte(input logic [7:0] value);
    lowest_in_byte[2] = ~(|value[3:0]);
    lowest_in_byte[1] = ~(|value[1:0]) & ((|value[3:2]) | ~(|value[5:4]));
    lowest_in_byte[0] = ~value[0] & (value[1] | (~value[2] & (value[3] | (~value[4] & (value[5] | ~value[6])))));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // index of the lowest set bit: the bytes are encoded side by side and the first byte
  // with a bit set picks its code
  function automatic logic [4:0] lowest_set(input logic [31:0] value);
    logic [2:0] byte_any;
    logic [3:0] byte_first;
    for (int k = 0; k < 3; k++)
      byte_any[k] = |value[8*k +: 8];
    byte_first[0] = byte_any[0];
    byte_first[1] = byte_any[1] & ~byte_any[0];
    byte_first[2] = byte_any[2] & ~(|byte_any[1:0]);
    byte_first[3] = ~(|byte_any[2:0]);
    lowest_set = '0;
    for (int k = 0; k < 4; k++)
      if (byte_first[k])
        lowest_set = lowest_set | {2'(k), lowest_in_byte(value[8*k +: 8])};
  endfunction

  // A bound of the search as three 32-bit codes: the groups above it, its own group, and the
  // levels of a group at or above it (above it when the bound is exclusive).
  typedef struct packed {
    logic [GROUPS-1:0] group_above;
    logic [GROUPS-1:0] group_equal;
    logic [31:0]       bit_at_or_above;
  } bound_t;

  function automatic bound_t bound_code(input logic [10:0] bound, input logic exclusive);
    for (int g = 0; g < GROUPS; g++) begin
      bound_code.group_above[g] = ~bound[10] & (5'(g) > bound[9:5]);
      bound_code.group_equal[g] = ~bound[10] & (5'(g) == bound[9:5]);
    end
    for (int b = 0; b < 32; b++)
      bound_code.bit_at_or_above[b] = (5'(b) > bound[4:0]) | (~exclusive & (5'(b) == bound[4:0]));
  endfunction

  function automatic logic [LEVELS-1:0] at_or_above(input bound_t code);
    for (int g = 0; g < GROUPS; g++)
      for (int b = 0; b < 32; b++)
        at_or_above[g*32 + b] = code.group_above[g] | (code.group_equal[g] & code.bit_at_or_above[b]);
  endfunction

  function automatic logic [31:0] one_hot(input logic [4:0] index);
    one_hot = '0;
    one_hot[index] = 1'b1;
  endfunction

  // Sweep parameters. They follow the front end's offer while the shard is quiet, so that a
  // start is only a register load.
  logic                 capture;
  logic                 sweep_kind;
  logic                 purge;
  logic                 ascending;
  logic [QTY_W-1:0]     remaining;
  event_header_t        header;
  logic [PRICE_W-1:0]   base_price;
  logic [LEVEL_W-1:0]   first_level;
  logic [3:0]           tick_log2;
  bound_t               low;
  bound_t               high;

  // The engines keep what they need of their sweep, so the next one may load its
  // parameters as soon as the search has handed out every level.
  assign capture = ~busy;
  assign sweep_kind = (command.kind == CMD_FILL) | (command.kind == CMD_PURGE);

  shard_register #(.WIDTH($bits(event_header_t) + PRICE_W + LEVEL_W + 4)) u_sweep (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (capture & sweep_kind),
    .d       ({event_header_t'({command.seq_num, command.instrument, command.side, command.feed,
                                command.order_id, command.quantity}),
               command.aux_price, command.first_level, command.tick_log2}),
    .q       ({header, base_price, first_level, tick_log2})
  );

  assign swept_instrument = header.instrument;
  assign swept_seq_num = header.seq_num;

  // control state
  logic              searching;
  logic              a_pending;
  logic              b_pending;
  logic              data_valid;
  logic              hold_valid;
  logic              ticket_made;
  logic [TICKET_W-1:0] last_ticket;
  logic              finishing;

  // Stage A: the first candidate of every group, and the first group, in the sweep's
  // direction. A downward sweep reverses the whole ladder first, so that both directions
  // look for the lowest set bit. Stage B then only selects. While no sweep runs, stage A
  // runs on the offered command before the start decision is known, and its result is used
  // only at a start.
  bound_t                 search_low;
  bound_t                 search_high;
  logic                   search_purge;
  logic                   search_side;
  logic                   search_ascending;
  logic [LEVELS-1:0]      range;
  logic [LEVELS-1:0]      candidate;
  logic [LEVELS-1:0]      oriented;
  logic [GROUPS-1:0]      group_any;
  logic [GROUPS-1:0][4:0] group_first;
  logic [GROUPS-1:0]      group_pick;
  logic                   group_found;
  logic [GROUPS-1:0]      group_pick_q;
  logic [GROUPS-1:0][4:0] group_first_q;
  logic                   group_found_q;

  assign a_pending = capture | data_valid;
  assign search_low = capture ? bound_code(command_low, 1'b0) : low;
  assign search_high = capture ? bound_code(command_high, 1'b0) : high;
  assign search_purge = capture ? (command.kind == CMD_PURGE) : purge;
  assign search_side = capture ? command.side : header.side;
  assign search_ascending = capture ? (command.kind == CMD_PURGE) | command.side : ascending;

  always_comb begin
    range = at_or_above(search_low) & ~at_or_above(search_high);
    candidate = level_valid & range & (search_purge ? {LEVELS{1'b1}} : ~(level_side ^ {LEVELS{search_side}}));
    for (int i = 0; i < LEVELS; i++)
      oriented[i] = search_ascending ? candidate[i] : candidate[LEVELS - 1 - i];
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |oriented[g*32 +: 32];
      group_first[g] = lowest_set(oriented[g*32 +: 32]);
    end
  end

  // first group as a one-hot code, found within each byte of groups and across the bytes
  always_comb begin
    logic [2:0] byte_any;
    logic [3:0] byte_first;
    for (int k = 0; k < 3; k++)
      byte_any[k] = |group_any[8*k +: 8];
    byte_first[0] = 1'b1;
    byte_first[1] = ~byte_any[0];
    byte_first[2] = ~(|byte_any[1:0]);
    byte_first[3] = ~(|byte_any[2:0]);
    for (int g = 0; g < GROUPS; g++) begin
      logic lower;
      lower = 1'b0;
      for (int f = (g / 8) * 8; f < g; f++)
        lower = lower | group_any[f];
      group_pick[g] = group_any[g] & ~lower & byte_first[g / 8];
    end
    group_found = |group_any;
  end

  always_ff @(posedge clk) begin
    if (a_pending) begin
      group_pick_q <= group_pick;
      group_first_q <= group_first;
      group_found_q <= group_found;
    end
  end

  // stage B: the first level and its read
  logic [4:0]         picked_group;
  logic [4:0]         picked_bit;
  logic               b_go;
  logic [LEVEL_W-1:0] found_level;

  always_comb begin
    picked_group = '0;
    picked_bit = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_pick_q[g]) begin
        picked_group = picked_group | 5'(g);
        picked_bit = picked_bit | group_first_q[g];
      end
    end
  end

  // A fill that waited at the head has its first level read in the cycle of its start,
  // from the search of the cycle before (early, from the front end).
  logic searches;
  logic early_hit;
  logic early_miss;

  assign found_level = {picked_group, picked_bit} ^ {LEVEL_W{~ascending}};
  assign b_go = b_pending & searching & ~hold_valid;
  assign level_read = (b_go | early) & group_found_q;
  assign level_claim = b_go | early;
  assign searches = (command.quantity != '0) | (command.kind == CMD_PURGE);
  assign early_hit = early & searches & group_found_q;
  assign early_miss = early & searches & ~group_found_q;
  assign level_read_index = found_level;

  // level data: remaining quantity, ticket and engine
  level_t             entry;
  logic [LEVEL_W-1:0] data_level;
  logic [3:0]         data_bank;
  logic [31:0]        data_group_code;
  logic [31:0]        data_bit_code;
  logic [LEVEL_W-1:0] job_level;
  logic               last;
  logic               job_side;
  logic               handoff_valid;
  logic               handoff;
  logic [ENGINES-1:0] free_engine;
  logic               engine_free;

  level_t             hold_entry;
  logic [LEVEL_W-1:0] hold_level;
  logic               hold_last;
  logic               hold_side;

  level_t             data_entry;
  logic               data_last;
  logic               data_side;
  logic               data_covers;
  logic [QTY_W-1:0]   data_rest;
  logic [QTY_W-1:0]   hold_rest;
  logic [QTY_W-1:0]   rest;

  // The remainder is taken beside the compare, and only the low 24 bits of the level's sum
  // go into either, since any higher bit means the level covers the quantity.
  logic [QTY_W-1:0] level_sum;
  logic             level_sum_large;
  logic [QTY_W-1:0] short_by;

  always_comb begin
    data_entry = '0;
    for (int b = 0; b < 4; b++)
      if (data_bank[b])
        data_entry = data_entry | level_t'(level_rdata[b]);
  end

  assign level_sum = data_entry.aggregate[QTY_W-1:0];
  assign level_sum_large = |data_entry.aggregate[AGG_W-1:QTY_W];
  assign short_by = remaining - level_sum;
  assign data_covers = level_sum_large | (remaining <= level_sum);
  assign data_last = ~purge & data_covers;
  assign data_rest = data_covers ? '0 : short_by;

  // a purge takes the side of each level, selected with codes registered at the read
  always_comb begin
    logic [GROUPS-1:0] group_side;
    for (int g = 0; g < GROUPS; g++)
      group_side[g] = |(level_side[g*32 +: 32] & data_bit_code);
    data_side = purge ? |(group_side & data_group_code) : header.side;
  end

  assign rest = hold_valid ? hold_rest : data_rest;

  // the head record is read as the level data arrives, ahead of the engine that takes it
  assign head_read = data_valid & ~hold_valid;
  assign head_pointer = data_entry.head;

  assign entry = hold_valid ? hold_entry : data_entry;
  assign job_level = hold_valid ? hold_level : data_level;
  assign last = hold_valid ? hold_last : data_last;
  assign job_side = hold_valid ? hold_side : data_side;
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
  // Every level gets the whole remaining quantity, so the engine walks past orders of
  // quantity 0 until the fill is used up. A level that does not cover it is walked to its tail.
  assign job.take = remaining;
  assign job.purge = purge;
  assign job.ticket = reserve_ticket;
  assign job.base = reserve_base;
  assign job.side = job_side;

  // The price of the level on offer is registered every cycle, so an engine takes it in the
  // cycle after its start. The ladder's first level is folded into the base a cycle after the
  // parameters load, which leaves a shift and one adder on the level.
  logic [PRICE_W-1:0] price_base;

  always_ff @(posedge clk) begin
    price_base <= base_price - (PRICE_W'(first_level) << tick_log2);
  end

  always_ff @(posedge clk) begin
    job_price <= price_base + (PRICE_W'(job_level) << tick_log2);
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
        searching <= searches & ~early_miss;
        finishing <= ~searches | early_miss;
        b_pending <= ~early;
        data_valid <= early_hit;
        ticket_made <= 1'b0;
      end else begin
        // stage A after every level found (when its data is due), stage B after every stage A
        if (data_valid)
          b_pending <= 1'b1;
        else if (b_go)
          b_pending <= 1'b0;
        if (b_go & ~group_found_q) begin
          searching <= 1'b0;
          finishing <= 1'b1;
        end
        data_valid <= b_go & group_found_q;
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

  // An ascending search continues above the level it found and a descending one below it,
  // so the bound takes the level itself and the lower bound becomes exclusive.
  always_ff @(posedge clk) begin
    if (capture) begin
      purge <= (command.kind == CMD_PURGE);
      ascending <= (command.kind == CMD_PURGE) | command.side;
      remaining <= command.quantity;
      low <= (early & group_found_q & search_ascending) ? bound_code({1'b0, found_level}, 1'b1)
                                                        : bound_code(command_low, 1'b0);
      high <= (early & group_found_q & ~search_ascending) ? bound_code({1'b0, found_level}, 1'b0)
                                                          : bound_code(command_high, 1'b0);
    end else begin
      if (handoff)
        remaining <= rest;
      if (b_go & group_found_q) begin
        if (ascending)
          low <= bound_code({1'b0, found_level}, 1'b1);
        else
          high <= bound_code({1'b0, found_level}, 1'b0);
      end
    end
    if (level_read) begin
      data_level <= found_level;
      data_bank <= 4'(1) << found_level[1:0];
      data_group_code <= one_hot(found_level[9:5]);
      data_bit_code <= one_hot(found_level[4:0]);
    end
    if (handoff)
      last_ticket <= reserve_ticket;
  end

  // Level data that no engine takes at once waits here. The register loads with every level
  // read, since the next read waits until the held level is gone.
  logic [110:0] hold_stored;

  assign hold_entry = level_t'({17'b0, hold_stored});

  shard_register #(.WIDTH(111 + LEVEL_W + QTY_W + 2)) u_hold (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (data_valid),
    .d       ({data_entry[110:0], data_level, data_rest, data_last, data_side}),
    .q       ({hold_stored, hold_level, hold_rest, hold_last, hold_side})
  );

  // A sweep lasts until every engine is idle. The flag is registered, so it rises a cycle
  // after the start, while busy already holds the front end, and falls a cycle late.
  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_active <= 1'b0;
    else
      sweep_active <= start | busy | ~(&engine_idle);
  end

endmodule
