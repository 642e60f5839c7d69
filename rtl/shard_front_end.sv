// Front end of the book shard. Accepts, cancels and amends run through four stages in
// lock step, one event every two cycles: issue (hash and way reads), match (order
// lookup and level read), update (outcome, table changes and delta) and output. Every
// stall is decided at issue. Fills and purges go to the sweep dispatcher instead.
module shard_front_end
  import mbo_pkg::*;
  import shard_pkg::*;
#(
  parameter int ENGINES = 2
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // command queue
  input  logic                             head_valid,
  input  command_t                         head_command,
  input  logic [WAYS-1:0][8:0]             head_hash,
  input  logic                             head_load,
  output logic                             pop,
  input  logic                             fast_valid,
  input  command_t                         fast_command,
  output logic                             take_fast,
  input  logic                             buffer_idle,

  // stage I reads
  output logic [7:0]                       way_claim,
  output logic [WAYS-1:0]                  way_read,
  output logic [WAYS-1:0][8:0]             way_index,
  output logic [WAYS-1:0][BANK_SLOT_W-1:0] issue_slot,
  input  logic [WAYS-1:0]                  issue_slot_valid,
  output logic                             new_level_read,
  output logic [LEVEL_W-1:0]               new_level_index,
  input  logic [3:0]                       level_write_busy,

  // stage M
  output logic [OID_W-1:0]                 lookup_order_id,
  output logic [LEVEL_W-1:0]               lookup_new_level,
  output logic [LEVEL_W-1:0]               lookup_first_level,
  output logic [11:0]                      lookup_ladder_end,
  output logic [WAYS-1:0][BANK_SLOT_W-1:0] lookup_slot,
  output logic [WAYS-1:0][15:0]            lookup_row,
  output logic [WAYS-1:0][31:0]            lookup_column,
  input  logic [WAYS-1:0]                  slot_valid,
  input  logic                             stash_hit,
  input  logic [4:0]                       stash_hit_index,
  input  record_t                          stash_hit_record,
  input  logic [1:0]                       stash_hit_checks,
  input  logic                             stash_free,
  input  logic [4:0]                       stash_free_index,
  input  logic [WAYS-1:0]                  buffer_hit,
  input  logic [WAYS-1:0]                  buffer_match,
  input  record_change_t [WAYS-1:0]        buffer_entry,
  input  logic [4:0]                       buffer_free,
  input  logic [7:0][127:0]                record_rdata,
  output logic                             level_read,
  output logic [LEVEL_W-1:0]               level_index,
  input  logic [3:0][127:0]                level_rdata,
  output logic [1:0][LEVEL_W-1:0]          queue_lookup_level,
  input  logic [1:0]                       queue_hit,
  input  level_t [1:0]                     queue_entry,
  input  logic [3:0]                       queue_count,

  // stage U
  input  logic [LEVELS-1:0]                level_valid,
  input  logic [LEVELS-1:0]                level_side,
  output logic                             hint_valid,
  output pointer_t [1:0]                   hint_pointer,
  output logic                             set_valid,
  output pointer_t                         set_pointer,
  output logic                             clear_valid,
  output pointer_t                         clear_pointer,
  output record_change_t [3:0]             change,
  output logic [1:0]                       level_write,
  output logic [1:0][LEVEL_W-1:0]          level_write_index,
  output logic [1:0]                       level_write_valid,
  output logic [1:0]                       level_write_side,
  output level_change_t [1:0]              queue_push,

  // reorder buffer
  output logic                             reserve,
  output event_header_t                    reserve_header,
  input  logic                             reserve_ok,
  input  logic [TICKET_W-1:0]              reserve_ticket,
  output logic                             deliver,
  output logic [TICKET_W-1:0]              deliver_ticket,
  output logic                             deliver_message_valid,
  output message_t                         deliver_message,
  output logic [2:0]                       deliver_status,

  // sweep dispatcher and walk engines
  input  logic                             dispatcher_busy,
  input  logic                             sweep_active,
  input  logic [INSTR_W-1:0]               swept_instrument,
  input  logic [ENGINES-1:0]               engine_idle,
  input  logic [ENGINES-1:0]               engine_start,
  input  logic [ENGINES-1:0]               engine_single,
  input  logic [LEVEL_W-1:0]               job_level,
  input  pointer_t                         job_head,
  output logic                             sweep_start,
  output logic                             sweep_early,
  output command_t                         sweep_command,
  output logic [10:0]                      sweep_low,
  output logic [10:0]                      sweep_high,
  output logic                             front_busy
);

  // Kind decode of one source. Needs are one-hot: buffer entries 0, 2 or 4 and level
  // queue pushes 0, 1 or 2.
  typedef struct packed {
    logic       lookup;
    logic       sweep;
    logic       accept;
    logic       amend;
    logic [2:0] buffer_need;
    logic [2:0] queue_need;
  } kind_t;

  function automatic kind_t kind_of(input logic valid, input logic [2:0] kind);
    kind_of.lookup = valid & ((kind == CMD_ACCEPT) | (kind == CMD_CANCEL) | (kind == CMD_AMEND));
    kind_of.sweep = valid & ((kind == CMD_FILL) | (kind == CMD_PURGE));
    kind_of.accept = valid & (kind == CMD_ACCEPT);
    kind_of.amend = valid & (kind == CMD_AMEND);
    kind_of.buffer_need[0] = ~valid | ((kind != CMD_ACCEPT) & (kind != CMD_CANCEL) & (kind != CMD_AMEND));
    kind_of.buffer_need[1] = valid & ((kind == CMD_ACCEPT) | (kind == CMD_CANCEL));
    kind_of.buffer_need[2] = valid & (kind == CMD_AMEND);
    kind_of.queue_need = kind_of.buffer_need;
  endfunction

  // Ladder end of a sweep as a prefix network, so that the two sources keep an adder each.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [10:0] ladder_sum(input logic [10:0] augend, input logic [10:0] addend);
    logic [10:0] propagate;
    logic [10:0] group_generate;
    logic [10:0] group_propagate;
    propagate = augend ^ addend;
    group_generate = augend & addend;
    group_propagate = propagate;
    for (int level = 0; (1 << level) < 11; level++) begin
      for (int i = 0; i < 11; i++) begin
        if (((i >> level) & 1) == 1) begin
          int j;
          j = ((i >> level) << level) - 1;
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[j]);
          group_propagate[i] = group_propagate[i] & group_propagate[j];
        end
      end
    end
    ladder_sum = propagate ^ {group_generate[9:0], 1'b0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Level and price sums as prefix networks, kept as written
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [AGG_W-1:0] aggregate_sum(input logic [AGG_W-1:0] augend,
                                                     input logic [AGG_W-1:0] addend);
    logic [AGG_W-1:0] propagate;
    logic [AGG_W-1:0] group_generate;
    logic [AGG_W-1:0] group_propagate;
    propagate = augend ^ addend;
    group_generate = augend & addend;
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
    aggregate_sum = propagate ^ {group_generate[AGG_W-2:0], 1'b0};
  endfunction

  function automatic logic [PRICE_W-1:0] price_sum(input logic [PRICE_W-1:0] augend,
                                                   input logic [PRICE_W-1:0] addend,
                                                   input logic carry_in);
    logic [PRICE_W-1:0] propagate;
    logic [PRICE_W-1:0] group_generate;
    logic [PRICE_W-1:0] group_propagate;
    propagate = augend ^ addend;
    group_generate = augend & addend;
    group_generate[0] = group_generate[0] | (propagate[0] & carry_in);
    group_propagate = propagate;
    for (int level = 0; (1 << level) < PRICE_W; level++) begin
      for (int i = 0; i < PRICE_W; i++) begin
        if (((i >> level) & 1) == 1) begin
          int j;
          j = ((i >> level) << level) - 1;
          group_generate[i] = group_generate[i] | (group_propagate[i] & group_generate[j]);
          group_propagate[i] = group_propagate[i] & group_propagate[j];
        end
      end
    end
    price_sum = propagate ^ {group_generate[PRICE_W-2:0], carry_in};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // A bit of a 1,024-bit table at a level given as one-hot row and column codes
  function automatic logic table_bit(input logic [LEVELS-1:0] bits, input logic [31:0] row,
                                     input logic [31:0] column);
    logic [31:0] row_bits;
    for (int r = 0; r < 32; r++)
      row_bits[r] = |(bits[r*32 +: 32] & column);
    table_bit = |(row_bits & row);
  endfunction

  // ---------------------------------------------------------------------------
  // stage I

  logic                 park_valid;
  logic [TICKET_W-1:0]  u_ticket;
  command_t             park_command;
  logic [WAYS-1:0][8:0] park_hash;
  logic [TICKET_W-1:0]  park_ticket;
  logic                 m_valid;
  logic                 u_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  command_t             m_command;
  command_t             u_command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [ENGINES-1:0]   m_walk;
  logic [ENGINES-1:0]   u_walk;

  // the candidate: the parked event once its sweep is over, else the head register, else
  // on a quiet shard the input register
  logic                 park_go;
  logic                 quiet;
  logic                 from_fast;
  command_t             candidate;
  logic [WAYS-1:0][8:0] candidate_hash;
  logic [WAYS-1:0][8:0] fast_hash;
  logic                 candidate_valid;

  assign park_go = park_valid & ~sweep_active;
  assign quiet = ~sweep_active & ~dispatcher_busy & buffer_idle;
  assign from_fast = ~park_go & ~head_valid;

  for (genvar w = 0; w < WAYS; w++) begin : g_hash
    assign fast_hash[w] = way_hash(fast_command.order_id, w);
  end

  assign candidate = park_go ? park_command : head_valid ? head_command : fast_command;
  assign candidate_hash = park_go ? park_hash : head_valid ? head_hash : fast_hash;
  assign candidate_valid = park_go | head_valid | (fast_valid & quiet);

  // The checks run on each of the three sources, and the late source choice picks among
  // the results. This keeps the wide command select off the issue decision.
  /* verilator lint_off UNUSEDSIGNAL */
  kind_t park_kind;
  kind_t head_kind;
  kind_t fast_kind;
  kind_t u_kind;
  kind_t kind;
  /* verilator lint_on UNUSEDSIGNAL */

  assign park_kind = kind_of(1'b1, park_command.kind);
  assign head_kind = kind_of(1'b1, head_command.kind);
  assign fast_kind = kind_of(1'b1, fast_command.kind);
  assign u_kind = kind_of(u_valid, u_command.kind);
  assign kind = park_go ? park_kind : head_valid ? head_kind : fast_kind;

  // Room in the write structures for stage U's event and this one. An amend in stage U
  // that stays on its level pushes that level alone.
  logic       u_same_level;
  logic [2:0] u_queue_need;
  logic [4:0] buffer_least;
  logic [2:0] buffer_fits;
  logic [4:0] queue_least;
  logic [2:0] queue_fits;

  assign u_queue_need = (u_kind.amend & u_same_level) ? 3'b010 : u_kind.queue_need;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      buffer_least[k] = (buffer_free >= 5'(2 * k));
      queue_least[k] = (queue_count <= 4'(LEVEL_QUEUE - k));
    end
    for (int j = 0; j < 3; j++) begin
      buffer_fits[j] = 1'b0;
      queue_fits[j] = 1'b0;
      for (int u = 0; u < 3; u++) begin
        buffer_fits[j] = buffer_fits[j] | (u_kind.buffer_need[u] & buffer_least[u + j]);
        queue_fits[j] = queue_fits[j] | (u_queue_need[u] & queue_least[u + j]);
      end
    end
  end

  // an amend reads its new level in stage I, after a finishing engine's write to that bank
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic source_ready(input kind_t source, input logic [1:0] new_bank,
                                        input logic [2:0] buffer_fit, input logic [2:0] queue_fit,
                                        input logic [3:0] write_busy);
    source_ready = (|(source.buffer_need & buffer_fit)) & (|(source.queue_need & queue_fit))
                   & (~source.amend | ~write_busy[new_bank]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic park_ready;
  logic head_ready;
  logic fast_ready;
  logic ready;
  logic new_level_free;

  assign park_ready = source_ready(park_kind, park_command.new_level[1:0], buffer_fits, queue_fits, level_write_busy);
  assign head_ready = source_ready(head_kind, head_command.new_level[1:0], buffer_fits, queue_fits, level_write_busy);
  assign fast_ready = source_ready(fast_kind, fast_command.new_level[1:0], buffer_fits, queue_fits, level_write_busy);
  assign ready = park_go ? park_ready : head_valid ? head_ready : fast_ready;
  assign new_level_free = ~kind.amend | ~level_write_busy[candidate.new_level[1:0]];

  // Levels under walk. Each engine's level, head and instrument are copied at its start,
  // and an entry stays valid for a cycle after its engine goes idle, so that a level bit the
  // engine cleared in its last cycle has reached the dispatcher's search.
  logic [ENGINES-1:0]                walk_valid;
  logic [ENGINES-1:0]                walk_single;
  logic [ENGINES-1:0][LEVEL_W-1:0]   walk_level;
  pointer_t [ENGINES-1:0]            walk_head;
  logic [ENGINES-1:0][INSTR_W-1:0]   walk_instrument;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= '0;
      walk_single <= '0;
    end else begin
      walk_valid <= engine_start | ~engine_idle;
      walk_single <= engine_single;
    end
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_walk
    shard_register #(.WIDTH(LEVEL_W + PTR_W + INSTR_W)) u_walk (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (engine_start[e]),
      .d       ({job_level, job_head, swept_instrument}),
      .q       ({walk_level[e], walk_head[e], walk_instrument[e]})
    );
  end

  function automatic logic walked(input logic [ENGINES-1:0] valid, input logic [ENGINES-1:0][INSTR_W-1:0] owner,
                                  input logic [INSTR_W-1:0] instrument);
    walked = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      walked = walked | (valid[e] & (owner[e] == instrument));
  endfunction

  // events of an instrument under walk or of the parked one wait, and so does the parked order
  logic head_walked;
  logic fast_walked;
  logic head_held;
  logic fast_held;
  logic head_parked_order;
  logic fast_parked_order;
  logic held;
  logic parked_order;

  assign head_walked = walked(walk_valid, walk_instrument, head_command.instrument);
  assign fast_walked = walked(walk_valid, walk_instrument, fast_command.instrument);
  assign head_held = head_walked | (sweep_active & park_valid & (head_command.instrument == park_command.instrument));
  assign fast_held = fast_walked | (sweep_active & park_valid & (fast_command.instrument == park_command.instrument));
  assign head_parked_order = park_valid & (head_command.order_id == park_command.order_id);
  assign fast_parked_order = park_valid & (fast_command.order_id == park_command.order_id);
  assign held = head_valid ? head_held : fast_held;
  assign parked_order = head_valid ? head_parked_order : fast_parked_order;

  // The valid bits of the head's way slots are looked up in the cycle after it loads and
  // registered. An event that issues in that first cycle reads all four ways, as on the
  // fast path. A bit set in the cycle of the lookup is missed, but stage M then finds
  // that record whole in the write buffer, so the read is not needed.
  logic [WAYS-1:0] head_slot_valid;
  logic [WAYS-1:0] kept_slot_valid;
  logic            head_loaded;

  always_ff @(posedge clk) begin
    kept_slot_valid <= issue_slot_valid;
    head_loaded <= head_load;
  end

  assign head_slot_valid = head_loaded ? {WAYS{1'b1}} : kept_slot_valid;

  // Nothing issues and no sweep starts until a purge's last level is walked. The purged
  // levels may already lie in another instrument's new ladder, which the holds by
  // instrument number cannot see.
  logic purge_hold;

  // The banks of a registered candidate are claimed before the issue decision, so that
  // the buffer and the engines arbitrate against registers. A claim that fails twice in
  // a row is dropped for one cycle, which lets them drain whatever the candidate waits for.
  // A candidate that lacked room in the write structures claims nothing in the next cycle,
  // since its banks would hold back the very writes that it waits for. The flag is a
  // register, so the room arithmetic stays off the bank addresses.
  logic claim;
  logic claim_skip;
  logic room_short;

  always_ff @(posedge clk) begin
    if (!rst_n)
      room_short <= 1'b0;
    else if (park_go)
      room_short <= ~(|(park_kind.buffer_need & buffer_fits)) | ~(|(park_kind.queue_need & queue_fits));
    else
      room_short <= head_valid & head_kind.lookup
                    & (~(|(head_kind.buffer_need & buffer_fits)) | ~(|(head_kind.queue_need & queue_fits)));
  end

  assign claim = (park_go ? park_kind.lookup : head_valid & head_kind.lookup) & ~m_valid & ~claim_skip & ~room_short
                 & ~dispatcher_busy & ~purge_hold;

  always_comb begin
    way_claim = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (park_go)
        way_claim[2 * w + int'(park_hash[w][8])] = claim;
      else
        way_claim[2 * w + int'(head_hash[w][8])] = claim & head_slot_valid[w];
    end
  end

  logic issue;
  logic park_now;
  logic fill_go;

  // An accept of another instrument during a sweep may meet an order that an engine is
  // about to retire, and stage U then parks it until every sweep ends. No lookup issues
  // while such an accept is in stage U, and the next one waits for a free park register.
  // While an accept is parked, no later lookup issues either: a cancel could free a way
  // that the accept, issued again, would take, where in sequence order it found its set
  // full.
  logic bounce_possible;
  logic bounce;
  logic accept_blocked;

  assign bounce_possible = u_kind.accept & (|u_walk);
  assign accept_blocked = sweep_active & park_valid & (kind.accept | (park_kind.accept & kind.lookup));

  // An instrument's write-back may still be in the write structures until they have
  // drained once since its last event issued. The register names that instrument, or
  // marks a mix of several.
  logic               write_pending;
  logic               write_mixed;
  logic [INSTR_W-1:0] write_instrument;
  logic               write_drained;

  assign write_drained = ~m_valid & ~u_valid & buffer_idle & (queue_count == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
      write_mixed <= 1'b0;
    end else if (issue) begin
      write_pending <= 1'b1;
      write_mixed <= write_pending & ~write_drained & (write_mixed | (candidate.instrument != write_instrument));
    end else if (write_drained) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue)
      write_instrument <= candidate.instrument;
  end

  // A sweep starts once no write of its instrument is pending, no engine walks its ladder
  // and no event ahead of it can still be parked: an accept in stage M that may bounce
  // holds it for one cycle, and in stage U only one that bounces.
  logic head_fill_ready;
  logic fast_fill_ready;
  logic m_may_bounce;

  function automatic logic written_clear(input logic pending, input logic mixed, input logic [INSTR_W-1:0] last,
                                         input logic [INSTR_W-1:0] instrument);
    written_clear = ~pending | (~mixed & (last != instrument));
  endfunction

  assign m_may_bounce = m_valid & (m_command.kind == CMD_ACCEPT) & (|m_walk);
  assign head_fill_ready = written_clear(write_pending, write_mixed, write_instrument, head_command.instrument)
                           & ~head_walked;
  assign fast_fill_ready = written_clear(write_pending, write_mixed, write_instrument, fast_command.instrument)
                           & ~fast_walked;

  always_comb begin
    issue = 1'b0;
    park_now = 1'b0;
    fill_go = 1'b0;
    if (candidate_valid & ~dispatcher_busy & ~purge_hold) begin
      if (kind.sweep) begin
        fill_go = ~park_valid & ~m_may_bounce & ~bounce & (head_valid ? head_fill_ready : fast_fill_ready);
      end else if (~m_valid & ~bounce_possible) begin
        if (park_go)
          issue = claim & ready;
        else if (held)
          park_now = ~park_valid & ~parked_order & reserve_ok;
        else if (~parked_order & ~accept_blocked)
          issue = (claim | from_fast | ~kind.lookup) & reserve_ok & ready;
      end
    end
  end

  logic claim_waited;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_waited <= 1'b0;
      claim_skip <= 1'b0;
    end else begin
      claim_waited <= claim & ~issue;
      claim_skip <= claim & ~issue & claim_waited;
    end
  end

  logic taken;

  assign taken = (issue & ~park_go) | park_now | fill_go;
  assign pop = taken & ~from_fast;
  assign take_fast = taken & from_fast;
  assign reserve = (issue & ~park_go) | park_now;
  assign reserve_header.seq_num = candidate.seq_num;
  assign reserve_header.instrument = candidate.instrument;
  assign reserve_header.side = candidate.side;
  assign reserve_header.feed = candidate.feed;
  assign reserve_header.order_id = candidate.order_id;
  assign reserve_header.quantity = candidate.quantity;

  // A parked event is never a sweep, so the dispatcher looks only at the head register or
  // the input register, chosen by a register. The first level range of a sweep is made
  // from each register before the choice, which keeps the adders off the first search.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [21:0] sweep_range(input command_t sweep);
    logic        purge;
    logic        ascending;
    logic [10:0] ladder_end;
    purge = (sweep.kind == CMD_PURGE);
    ascending = purge | sweep.side;
    ladder_end = ladder_sum({1'b0, sweep.first_level}, sweep.level_count);
    sweep_range[21:11] = ascending ? {1'b0, sweep.first_level} : {1'b0, sweep.level};
    sweep_range[10:0] = (ascending & ~purge) ? ladder_sum({1'b0, sweep.level}, 11'd1) : ladder_end;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [21:0] head_range;
  logic [21:0] fast_range;

  assign head_range = sweep_range(head_command);
  assign fast_range = sweep_range(fast_command);

  assign sweep_command = head_valid ? head_command : fast_command;
  assign {sweep_low, sweep_high} = head_valid ? head_range : fast_range;

  assign sweep_start = fill_go;

  // The purge hold falls in the same cycle as the sweep flag, which the dispatcher registers
  // from the same terms.
  always_ff @(posedge clk) begin
    if (!rst_n)
      purge_hold <= 1'b0;
    else
      purge_hold <= (fill_go & (candidate.kind == CMD_PURGE))
                    | (purge_hold & (dispatcher_busy | ~(&engine_idle)));
  end

  // The dispatcher reads a sweep's first level in the cycle of its start when the fill has
  // waited at the head for a cycle, since its search then ran on the same command and level
  // bits. The flag is registered from the cycle before, so that the level banks are held
  // for the read without a late decision, and a read whose fill does not start is unused.
  logic early_next;

  assign early_next = head_valid & head_kind.sweep & ~pop & ~dispatcher_busy & ~purge_hold & ~issue & ~park_valid
                      & ~park_now & ~bounce & head_fill_ready
                      & ((head_command.quantity != '0) | (head_command.kind == CMD_PURGE));

  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_early <= 1'b0;
    else
      sweep_early <= early_next;
  end

  // Reads go out for the candidate before the issue decision is known and are simply
  // unused when it waits. A way whose slot is empty holds nothing to compare, so its
  // bank stays free.
  logic read_slot;

  assign read_slot = ~m_valid & ~dispatcher_busy & (claim | (from_fast & fast_valid & quiet & fast_kind.lookup));
  assign way_index = from_fast ? fast_hash : park_go ? park_hash : head_hash;
  assign way_read = {WAYS{read_slot}} & (park_go | from_fast ? {WAYS{1'b1}} : head_slot_valid);
  assign new_level_read = read_slot & kind.amend & new_level_free;
  assign new_level_index = candidate.new_level;

  // park register, loaded from the head or by an accept bounced in stage U
  logic [WAYS-1:0][8:0] bounce_hash;

  for (genvar w = 0; w < WAYS; w++) begin : g_bounce_hash
    assign bounce_hash[w] = way_hash(u_command.order_id, w);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid <= 1'b0;
    end else begin
      if (park_now | bounce)
        park_valid <= 1'b1;
      else if (issue & park_go)
        park_valid <= 1'b0;
    end
  end

  shard_register #(.WIDTH(CMD_W + WAYS * 9 + TICKET_W)) u_park (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (park_now | bounce),
    .d       (bounce ? {u_command, bounce_hash, u_ticket} : {candidate, candidate_hash, reserve_ticket}),
    .q       ({park_command, park_hash, park_ticket})
  );

  // ---------------------------------------------------------------------------
  // stage M

  logic [TICKET_W-1:0]              m_ticket;
  logic [WAYS-1:0][BANK_SLOT_W-1:0] m_slot;
  logic [WAYS-1:0][8:0]             m_hash;
  logic [WAYS-1:0]                  m_read;

  for (genvar w = 0; w < WAYS; w++) begin : g_slot
    assign issue_slot[w] = {2'(w), head_hash[w]};
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_m_slot
    assign m_slot[w] = {2'(w), m_hash[w]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      m_valid <= 1'b0;
    else
      m_valid <= issue;
  end

  // The feed went with the ticket, so the register leaves it out. The engines busy at issue
  // go along, since only their levels can change the outcome of an accept.
  logic [CMD_W-2:0] m_command_kept;

  shard_register #(.WIDTH(CMD_W - 1 + TICKET_W + WAYS * 9 + WAYS + ENGINES)) u_m_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue),
    .d       ({candidate[CMD_W-1:59], candidate[57:0], park_go ? park_ticket : reserve_ticket, candidate_hash, way_read,
               walk_valid}),
    .q       ({m_command_kept, m_ticket, m_hash, m_read, m_walk})
  );

  assign m_command = command_t'({m_command_kept[CMD_W-2:58], 1'b0, m_command_kept[57:0]});

  // The command's level, new level and way slots as one-hot row and column codes, the
  // ladder's end, its first level scaled by the tick size, and copies of each way's bank
  // bit for the wide bank data select.
  logic [31:0]           m_level_row;
  logic [31:0]           m_level_column;
  logic [31:0]           m_new_row;
  logic [31:0]           m_new_column;
  logic [WAYS-1:0][15:0] slot_row;
  logic [WAYS-1:0][31:0] slot_column;
  logic [PRICE_W-1:0]    m_first_offset;
  logic [11:0]           m_ladder_end;
  logic [WAYS-1:0][3:0]  m_bank_odd;

  for (genvar w = 0; w < WAYS; w++) begin : g_slot_code
    assign slot_row[w] = 16'b1 << candidate_hash[w][8:5];
    assign slot_column[w] = 32'b1 << candidate_hash[w][4:0];
  end

  shard_register #(.WIDTH(128 + WAYS * 48 + PRICE_W + 12 + WAYS * 4)) u_m_codes (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (issue),
    .d       ({32'b1 << candidate.level[9:5], 32'b1 << candidate.level[4:0],
               32'b1 << candidate.new_level[9:5], 32'b1 << candidate.new_level[4:0], slot_row, slot_column,
               PRICE_W'(candidate.first_level) << candidate.tick_log2,
               {2'b0, candidate.first_level} + {1'b0, candidate.level_count},
               {{4{candidate_hash[3][8]}}, {4{candidate_hash[2][8]}}, {4{candidate_hash[1][8]}},
                {4{candidate_hash[0][8]}}}}),
    .q       ({m_level_row, m_level_column, m_new_row, m_new_column, lookup_row, lookup_column, m_first_offset,
               m_ladder_end, m_bank_odd})
  );

  assign lookup_order_id = m_command.order_id;
  assign lookup_new_level = m_command.new_level;
  assign lookup_first_level = m_command.first_level;
  assign front_busy = m_valid;
  assign lookup_slot = m_slot;

  // way slots that hold the head of a walked level
  logic [WAYS-1:0][ENGINES-1:0] m_way_head;

  always_comb begin
    for (int w = 0; w < WAYS; w++)
      for (int e = 0; e < ENGINES; e++)
        m_way_head[w][e] = ({1'b0, m_slot[w]} == walk_head[e]);
  end

  // way records merged with the write buffer
  // The order identifier and level of a slot come either from a whole record waiting in
  // the write buffer or from the bank. Both compares run side by side, so that the bank
  // data passes only one compare and a select on its way to the level bank address.
  record_t [WAYS-1:0]            way_record;
  logic [WAYS-1:0]               way_hit;
  logic [WAYS-1:0]               buffered;
  logic [WAYS-1:0]               buffered_match;
  logic [WAYS-1:0]               bank_match;
  logic [WAYS-1:0][LEVEL_W-1:0]  way_level;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      record_t bank_record;
      for (int q = 0; q < 4; q++)
        bank_record[q*32 +: 32] = m_bank_odd[w][q] ? record_rdata[2 * w + 1][q*32 +: 32]
                                                   : record_rdata[2 * w][q*32 +: 32];
      buffered[w] = buffer_hit[w] & buffer_entry[w].whole;
      buffered_match[w] = buffer_match[w];
      bank_match[w] = m_read[w] & (bank_record.order_id == m_command.order_id);
      way_hit[w] = slot_valid[w] & (buffered[w] ? buffered_match[w] : bank_match[w]);
      way_level[w] = buffered[w] ? buffer_entry[w].record.level : bank_record.level;

      way_record[w] = bank_record;
      if (buffer_hit[w]) begin
        if (buffer_entry[w].whole)
          way_record[w] = buffer_entry[w].record;
        if (buffer_entry[w].set_next)
          way_record[w].next = buffer_entry[w].record.next;
        if (buffer_entry[w].set_previous)
          way_record[w].prev = buffer_entry[w].record.prev;
      end
    end
  end

  logic               found;
  pointer_t           found_pointer;
  record_t            found_record;
  logic [LEVEL_W-1:0] found_level;
  logic               free_ok;
  pointer_t           free_pointer;

  always_comb begin
    found = stash_hit | (|way_hit);
    found_pointer = stash_hit ? {7'b1000000, stash_hit_index} : '0;
    found_record = stash_hit ? stash_hit_record : '0;
    found_level = stash_hit ? stash_hit_record.level : '0;
    for (int w = 0; w < WAYS; w++) begin
      if (way_hit[w]) begin
        found_pointer = found_pointer | {1'b0, m_slot[w]};
        found_record = found_record | way_record[w];
        found_level = found_level | way_level[w];
      end
    end
    free_ok = stash_free;
    free_pointer = {7'b1000000, stash_free_index};
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (~slot_valid[w]) begin
        free_ok = 1'b1;
        free_pointer = {1'b0, m_slot[w]};
      end
    end
  end

  assign level_read = m_valid & ((m_command.kind == CMD_ACCEPT)
                      | (((m_command.kind == CMD_CANCEL) | (m_command.kind == CMD_AMEND)) & found));
  assign level_index = (m_command.kind == CMD_ACCEPT) ? m_command.level : found_level;

  // the amend's new level, read in stage I
  /* verilator lint_off UNUSEDSIGNAL */
  level_t new_level_entry;
  /* verilator lint_on UNUSEDSIGNAL */

  // Valid and side bits of the accept's level and the amend's new level, taken here from
  // registered indexes. Stage U of the event ahead has written them, and only an engine's
  // clear of a swept level, which these events never name, can change them before stage U.
  logic m_level_present;
  logic m_level_side;
  logic m_new_present;
  logic m_new_side;

  assign m_level_present = table_bit(level_valid, m_level_row, m_level_column);
  assign m_level_side = table_bit(level_side, m_level_row, m_level_column);
  assign m_new_present = table_bit(level_valid, m_new_row, m_new_column);
  assign m_new_side = table_bit(level_side, m_new_row, m_new_column);

  // The price of the ladder's level 0 comes from the command alone, so it is made here
  // and stage U keeps a single adder for the price.
  logic [PRICE_W-1:0] m_price_base;

  assign lookup_ladder_end = m_ladder_end;

  // Level checks of the found record, made on every way and stash entry beside the
  // identifier compares and picked with the hit: whether an amend stays on its level and
  // whether the level lies in the command's ladder.
  function automatic logic [1:0] level_checks(input logic [LEVEL_W-1:0] level, input logic [LEVEL_W-1:0] new_level,
                                              input logic [LEVEL_W-1:0] first_level, input logic [11:0] ladder_end);
    level_checks[1] = (new_level == level);
    level_checks[0] = (level >= first_level) & ({2'b0, level} < ladder_end);
  endfunction

  logic [1:0] m_level_checks;

  always_comb begin
    m_level_checks = stash_hit ? stash_hit_checks : '0;
    for (int w = 0; w < WAYS; w++)
      if (way_hit[w])
        m_level_checks = m_level_checks | level_checks(way_level[w], m_command.new_level,
                                                                m_command.first_level, m_ladder_end);
  end

  assign m_price_base = price_sum(m_command.aux_price, ~m_first_offset, 1'b1);

  assign queue_lookup_level[1] = m_command.new_level;
  assign new_level_entry = queue_hit[1] ? queue_entry[1] : level_t'(level_rdata[m_command.new_level[1:0]]);

  // ---------------------------------------------------------------------------
  // stage U

  logic                u_found;
  pointer_t            u_found_pointer;
  record_t             u_found_record;
  logic                u_free_ok;
  pointer_t            u_free_pointer;
  logic [LEVEL_W-1:0]  u_level;
  level_t              u_new_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      u_valid <= 1'b0;
    else
      u_valid <= m_valid;
  end

  // stage U uses neither the command's level and feed nor the new level's owner, so the
  // register leaves them out
  logic [CMD_W-LEVEL_W-2:0] u_command_kept;
  logic [100:0]             u_new_kept;

  logic [WAYS-1:0]              u_way_taken;
  logic [WAYS-1:0][ENGINES-1:0] u_way_head;

  logic u_level_present;
  logic u_level_side;
  logic u_new_present;
  logic u_new_side;

  shard_register #(.WIDTH(CMD_W - LEVEL_W - 1 + TICKET_W + 1 + 2 * PTR_W + 128 + 1 + LEVEL_W + 101 + WAYS
                          + WAYS * ENGINES + ENGINES + 4))
    u_u_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (m_valid),
    .d       ({m_command[CMD_W-1:109], m_command[98:59], m_command[57:0], m_ticket, found, found_pointer,
               found_record, free_ok, free_pointer, level_index, new_level_entry[100:0], slot_valid,
               m_way_head, m_walk, m_level_present, m_level_side, m_new_present, m_new_side}),
    .q       ({u_command_kept, u_ticket, u_found, u_found_pointer, u_found_record, u_free_ok, u_free_pointer, u_level,
               u_new_kept, u_way_taken, u_way_head, u_walk, u_level_present, u_level_side,
               u_new_present, u_new_side})
  );

  // The level's row, column and bank codes select the side bit and the bank data, with
  // copies of the column and bank codes for the fan-out. Way levels go on to the sweep
  // checks here, away from the level bank address.
  logic [31:0]                   u_level_row;
  logic [1:0][31:0]              u_level_column;
  logic [3:0][3:0]               u_level_bank;
  logic [WAYS-1:0][LEVEL_W-1:0]  u_way_level;
  logic                          u_in_ladder;
  logic                          u_accept;
  logic                          u_cancel;
  logic                          u_amend;
  logic [PRICE_W-1:0]            u_price_base;

  shard_register #(.WIDTH(96 + 16 + WAYS * LEVEL_W + 2 + 3 + PRICE_W)) u_u_codes (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (m_valid),
    .d       ({32'b1 << level_index[9:5], {2{32'b1 << level_index[4:0]}}, {4{4'b1 << level_index[1:0]}}, way_level,
               m_level_checks, m_command.kind == CMD_ACCEPT, m_command.kind == CMD_CANCEL,
               m_command.kind == CMD_AMEND, m_price_base}),
    .q       ({u_level_row, u_level_column, u_level_bank, u_way_level, u_same_level, u_in_ladder, u_accept,
               u_cancel, u_amend, u_price_base})
  );

  // Orders that an engine busy at issue may still retire, for the accepts that stage U may
  // bounce: any order of its level, or only the head once the engine has found that the
  // head is the level's last order. The engine's flag comes a cycle late, which is still
  // in time for an accept that issued after the engine's start. A walked order in a way
  // decides the accept's slot only when every way before it is taken.
  logic [WAYS-1:0] u_way_walked;
  logic            u_found_walked;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      u_way_walked[w] = 1'b0;
      for (int e = 0; e < ENGINES; e++)
        u_way_walked[w] = u_way_walked[w] | (u_walk[e] & (u_way_level[w] == walk_level[e])
                                             & (~walk_single[e] | u_way_head[w][e]));
      for (int v = 0; v < w; v++)
        u_way_walked[w] = u_way_walked[w] & u_way_taken[v];
    end
    u_found_walked = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      u_found_walked = u_found_walked | (u_walk[e] & (u_found_record.level == walk_level[e])
                                         & (~walk_single[e] | (u_found_pointer == walk_head[e])));
    u_found_walked = u_found_walked & u_found;
  end

  // level bank data, chosen by a one-hot bank code, a copy for each quarter of the word
  logic [127:0] level_bank_data;

  always_comb begin
    level_bank_data = '0;
    for (int q = 0; q < 4; q++)
      for (int b = 0; b < 4; b++)
        level_bank_data[q*32 +: 32] = level_bank_data[q*32 +: 32]
                                      | (u_level_bank[q][b] ? level_rdata[b][q*32 +: 32] : '0);
  end

  assign u_command = command_t'({u_command_kept[CMD_W-LEVEL_W-2:98], u_level, u_command_kept[97:58], 1'b0,
                                 u_command_kept[57:0]});
  assign u_new_entry = level_t'({27'b0, u_new_kept});

  level_t level_entry;
  logic   level_present;
  logic   level_bid_ask;
  logic   new_present;
  logic   new_bid_ask;

  assign queue_lookup_level[0] = u_level;
  assign level_entry = queue_hit[0] ? queue_entry[0] : level_t'(level_bank_data);
  // an accept's level comes from stage M, a found order's level is read here
  assign level_present = u_level_present;
  logic [31:0] side_row_bits;

  always_comb begin
    for (int r = 0; r < 32; r++)
      side_row_bits[r] = |(level_side[r*32 +: 32] & u_level_column[r / 16]);
  end

  assign level_bid_ask = |(side_row_bits & u_level_row);
  assign new_present = u_new_present;
  assign new_bid_ask = u_new_side;

  // slots and levels that stage U can change, known from registers
  assign hint_valid = u_valid & ((u_command.kind == CMD_ACCEPT) | (u_command.kind == CMD_CANCEL)
                                 | (u_command.kind == CMD_AMEND));
  assign hint_pointer[0] = u_free_pointer;
  assign hint_pointer[1] = u_found_pointer;

  // ladder check: a record of another instrument is an unknown order
  logic in_ladder;
  logic same_level;

  assign in_ladder = u_in_ladder;
  assign same_level = u_same_level;

  // One adder on the bank data gives the level's new sum for every kind: an accept adds
  // its quantity, a cancel or a move to another level takes the order's, and a change
  // within one level adds the difference.
  logic [AGG_W-1:0] level_sum;

  logic [QTY_W-1:0] level_gain;
  logic [QTY_W-1:0] level_loss;
  logic [AGG_W-1:0] level_base;
  logic [AGG_W-1:0] level_removed;
  logic [AGG_W-1:0] level_added;
  logic [AGG_W-1:0] level_partial;
  logic [AGG_W-1:0] level_carry;

  // The gain and the loss come from registers while the level data is read. One row of
  // full adders folds them into the bank data, and a single prefix adder follows.
  assign level_gain = u_accept ? u_command.quantity : (u_amend & same_level) ? u_command.new_quantity : '0;
  assign level_loss = u_accept ? '0 : u_found_record.quantity;
  assign level_base = (u_accept & ~level_present) ? '0 : level_entry.aggregate;
  assign level_removed = ~AGG_W'(level_loss);
  assign level_added = AGG_W'(level_gain);
  assign level_partial = level_base ^ level_removed ^ level_added;
  // the carry into bit 0 completes the two's complement of the loss
  assign level_carry = {(level_base[AGG_W-2:0] & level_removed[AGG_W-2:0])
                        | (level_base[AGG_W-2:0] & level_added[AGG_W-2:0])
                        | (level_removed[AGG_W-2:0] & level_added[AGG_W-2:0]), 1'b1};
  assign level_sum = aggregate_sum(level_partial, level_carry);

  // unlink of the found record from its level
  logic   unlink_head;
  logic   unlink_tail;
  logic   unlink_empty;
  level_t unlinked;

  always_comb begin
    unlink_head = (level_entry.head == u_found_pointer);
    unlink_tail = (level_entry.tail == u_found_pointer);
    unlink_empty = (level_entry.orders == COUNT_W'(1));
    unlinked = level_entry;
    unlinked.orders = level_entry.orders - COUNT_W'(1);
    unlinked.aggregate = level_sum;
    if (unlink_head & ~unlink_tail)
      unlinked.head = u_found_record.next;
    if (unlink_tail & ~unlink_head)
      unlinked.tail = u_found_record.prev;
  end

  // link at the tail of the amend's new level (the same level after the unlink)
  level_t target;
  logic   target_present;
  logic   target_tail_next;
  level_t linked;

  // whether the new tail is the record's old next neighbour, compared before the selects
  assign target_tail_next = ~same_level ? (u_new_entry.tail == u_found_record.next)
                          : (unlink_tail & ~unlink_head) ? (u_found_record.prev == u_found_record.next)
                          : (level_entry.tail == u_found_record.next);

  always_comb begin
    target = same_level ? unlinked : u_new_entry;
    target_present = same_level ? ~unlink_empty : new_present;
    linked = target;
    linked.reserved = '0;
    linked.instrument = u_command.instrument;
    linked.arrivals = (target_present ? target.arrivals : '0) + PRIO_W'(1);
    linked.head = target_present ? target.head : u_found_pointer;
    linked.tail = u_found_pointer;
    // within one level the unlink and the link cancel out in the count
    if (same_level) begin
      linked.orders = unlink_empty ? COUNT_W'(1) : level_entry.orders;
      linked.aggregate = unlink_empty ? AGG_W'(u_command.new_quantity) : level_sum;
    end else begin
      linked.orders = (new_present ? u_new_entry.orders : '0) + COUNT_W'(1);
      linked.aggregate = aggregate_sum(new_present ? u_new_entry.aggregate : '0, AGG_W'(u_command.new_quantity));
    end
  end

  // An accept whose outcome a walk could still change waits in the park register. One
  // that goes to the stash waits whenever an engine is busy, since the stash entries'
  // levels are not compared.
  assign bounce = bounce_possible & (u_found_walked | (|(u_way_taken & u_way_walked)) | (&u_way_taken));

  // outcome
  logic [2:0]  status;
  logic        message_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  message_t    message;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PRICE_W-1:0] level_price;

  assign level_price = price_sum(u_price_base, PRICE_W'(u_found_record.level) << u_command.tick_log2, 1'b0);

  // The delta is built by kind alone. Its register is read only with the valid flag, so a
  // rejected event may leave any fields, and the late outcome stays off the level sums.
  logic             amend_keeps;
  logic [QTY_W-1:0] amend_change;

  assign amend_keeps = same_level & (u_command.new_quantity <= u_found_record.quantity);
  assign amend_change = (u_command.new_quantity > u_found_record.quantity)
                        ? u_command.new_quantity - u_found_record.quantity
                        : u_found_record.quantity - u_command.new_quantity;

  always_comb begin
    message = '0;
    message.seq_num = u_command.seq_num;
    message.instrument = u_command.instrument;
    message.order_id = u_command.order_id;
    if (u_accept) begin
      message.kind = MSG_ADD;
      message.side = u_command.side;
      message.cause = 2'd0;
      message.price = u_command.price;
      message.quantity = u_command.quantity;
      message.change_quantity = u_command.quantity;
      message.prio = level_present ? level_entry.arrivals : '0;
      message.level_orders = (level_present ? level_entry.orders : '0) + COUNT_W'(1);
      message.level_quantity = level_sum;
    end else if (u_cancel) begin
      message.kind = MSG_DELETE;
      message.side = level_bid_ask;
      message.cause = 2'd3;
      message.price = level_price;
      message.quantity = '0;
      message.change_quantity = u_found_record.quantity;
      message.prio = u_found_record.prio;
      message.level_orders = unlinked.orders;
      message.level_quantity = level_sum;
    end else begin
      message.kind = MSG_MODIFY;
      message.side = level_bid_ask;
      message.cause = 2'd2;
      message.price = u_command.aux_price;
      message.quantity = u_command.new_quantity;
      message.change_quantity = amend_change;
      message.prio = amend_keeps ? u_found_record.prio : target_present ? target.arrivals : '0;
      message.level_orders = amend_keeps ? level_entry.orders : linked.orders;
      message.level_quantity = amend_keeps ? level_sum : linked.aggregate;
    end
  end

  always_comb begin
    level_t added;
    level_t shrunk;
    record_t record;

    status = ST_OK;
    message_valid = 1'b0;

    set_valid = 1'b0;
    set_pointer = u_free_pointer;
    clear_valid = 1'b0;
    clear_pointer = u_found_pointer;
    change = '0;
    level_write = '0;
    level_write_index[0] = u_level;
    level_write_index[1] = u_command.new_level;
    level_write_valid = '0;
    level_write_side = '0;
    queue_push = '0;
    queue_push[0].level = u_level;
    queue_push[1].level = u_command.new_level;

    added = level_entry;
    shrunk = level_entry;
    record = u_found_record;

    if (u_valid & ~bounce) begin
      if (u_accept) begin
        if (u_found) begin
          status = ST_DUPLICATE;
        end else if (level_present & (u_level_side != u_command.side)) begin
          status = ST_SIDE_CONFLICT;
        end else if (~u_free_ok) begin
          status = ST_TABLE_FULL;
        end else begin
          added.reserved = '0;
          added.instrument = u_command.instrument;
          added.arrivals = (level_present ? level_entry.arrivals : '0) + PRIO_W'(1);
          added.head = level_present ? level_entry.head : u_free_pointer;
          added.tail = u_free_pointer;
          added.orders = (level_present ? level_entry.orders : '0) + COUNT_W'(1);
          added.aggregate = level_sum;

          record.order_id = u_command.order_id;
          record.quantity = u_command.quantity;
          record.prio = level_present ? level_entry.arrivals : '0;
          record.next = '0;
          record.prev = level_present ? level_entry.tail : '0;
          record.level = u_level;

          set_valid = 1'b1;
          change[2].valid = 1'b1;
          change[2].whole = 1'b1;
          change[2].pointer = u_free_pointer;
          change[2].record = record;
          change[0].valid = level_present;
          change[0].set_next = 1'b1;
          change[0].pointer = level_entry.tail;
          change[0].record.next = u_free_pointer;

          level_write[0] = 1'b1;
          level_write_valid[0] = 1'b1;
          level_write_side[0] = u_command.side;
          queue_push[0].valid = 1'b1;
          queue_push[0].entry = added;

          message_valid = 1'b1;
        end
      end else if (u_cancel) begin
        if (~u_found | ~in_ladder) begin
          status = ST_UNKNOWN_ORDER;
        end else begin
          clear_valid = 1'b1;
          change[2].valid = 1'b1;
          change[2].discard = 1'b1;
          change[2].pointer = u_found_pointer;
          change[0].valid = ~unlink_head & ~unlink_tail;
          change[0].set_next = 1'b1;
          change[0].pointer = u_found_record.prev;
          change[0].record.next = u_found_record.next;
          change[1].valid = ~unlink_head & ~unlink_tail;
          change[1].set_previous = 1'b1;
          change[1].pointer = u_found_record.next;
          change[1].record.prev = u_found_record.prev;

          level_write[0] = unlink_empty;
          queue_push[0].valid = ~unlink_empty;
          queue_push[0].entry = unlinked;

          message_valid = 1'b1;
        end
      end else if (u_amend) begin
        if (u_command.new_quantity == '0) begin
          status = ST_BAD_AMEND;
        end else if (~u_found | ~in_ladder) begin
          status = ST_UNKNOWN_ORDER;
        end else if (same_level & (u_command.new_quantity <= u_found_record.quantity)) begin
          // smaller or equal quantity keeps the place
          shrunk.aggregate = level_sum;
          record.quantity = u_command.new_quantity;
          change[2].valid = 1'b1;
          change[2].whole = 1'b1;
          change[2].pointer = u_found_pointer;
          change[2].record = record;
          queue_push[0].valid = 1'b1;
          queue_push[0].entry = shrunk;

          message_valid = 1'b1;
        end else if (~same_level & new_present & (new_bid_ask != level_bid_ask)) begin
          status = ST_SIDE_CONFLICT;
        end else begin
          // leave the old level, join the tail of the new one
          record.quantity = u_command.new_quantity;
          record.prio = target_present ? target.arrivals : '0;
          record.next = '0;
          record.prev = target_present ? target.tail : '0;
          record.level = u_command.new_level;

          change[0].valid = ~unlink_head & ~unlink_tail;
          change[0].set_next = 1'b1;
          change[0].pointer = u_found_record.prev;
          change[0].record.next = u_found_record.next;
          change[1].valid = ~unlink_head & ~unlink_tail;
          change[1].set_previous = 1'b1;
          change[1].pointer = u_found_record.next;
          change[1].record.prev = u_found_record.prev;
          change[2].valid = 1'b1;
          change[2].whole = 1'b1;
          change[2].pointer = u_found_pointer;
          change[2].record = record;
          if (change[1].valid & target_present & target_tail_next) begin
            change[1].set_next = 1'b1;
            change[1].record.next = u_found_pointer;
          end else begin
            change[3].valid = target_present;
            change[3].set_next = 1'b1;
            change[3].pointer = target.tail;
            change[3].record.next = u_found_pointer;
          end

          level_write[0] = ~same_level & unlink_empty;
          level_write[1] = 1'b1;
          level_write_valid[1] = 1'b1;
          level_write_side[1] = level_bid_ask;
          queue_push[0].valid = ~same_level & ~unlink_empty;
          queue_push[0].entry = unlinked;
          queue_push[1].valid = 1'b1;
          queue_push[1].entry = linked;

          message_valid = 1'b1;
        end
      end else begin
        status = ST_UNKNOWN_ORDER;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // stage O

  logic o_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      o_valid <= 1'b0;
    else
      o_valid <= u_valid & ~bounce;
  end

  // a message's cause bit 1 always equals its kind bit 1, so the register keeps one of them
  message_t held_message;

  shard_register #(.WIDTH(TICKET_W + 1 + $bits(message_t) - 1 + 3)) u_o_stage (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (u_valid),
    .d       ({u_ticket, message_valid, message[255:5], message[3:0], status}),
    .q       ({deliver_ticket, deliver_message_valid, held_message[255:5], held_message[3:0], deliver_status})
  );

  assign held_message[4] = held_message[1];
  assign deliver_message = held_message;

  assign deliver = o_valid;

endmodule
