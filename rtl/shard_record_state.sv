// Record valid bits and the 32-entry stash. Both live in flip-flops so that a retired
// order costs no bank write and a reset empties the table at once. The front end looks
// them up in stage M and changes the valid bits at the end of stage U. Stash records
// take stage U's changes a cycle later from a register, and lookups see them through it
// meanwhile. The walk engines clear retired orders, read stash records through one port
// and shorten partly filled ones.
module shard_record_state
  import mbo_pkg::*;
  import shard_pkg::*;
#(
  parameter int ENGINES = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // way slots of the head register
  input  logic [WAYS-1:0][BANK_SLOT_W-1:0] issue_slot,
  output logic [WAYS-1:0]                  issue_slot_valid,

  // lookup in stage M
  input  logic [OID_W-1:0]                 lookup_order_id,
  input  logic [LEVEL_W-1:0]               lookup_new_level,
  input  logic [LEVEL_W-1:0]               lookup_first_level,
  input  logic [11:0]                      lookup_ladder_end,
  input  logic [WAYS-1:0][15:0]            lookup_row,
  input  logic [WAYS-1:0][31:0]            lookup_column,
  output logic [WAYS-1:0]                  slot_valid,
  output logic                             stash_hit,
  output logic [4:0]                       stash_hit_index,
  output record_t                          stash_hit_record,
  output logic [1:0]                       stash_hit_checks,
  output logic                             stash_free,
  output logic [4:0]                       stash_free_index,

  // changes from stage U, and the registered slots they can name
  input  logic                             hint_valid,
  input  pointer_t [1:0]                   hint_pointer,
  input  logic                             set_valid,
  input  pointer_t                         set_pointer,
  input  logic                             clear_valid,
  input  pointer_t                         clear_pointer,
  input  record_change_t [3:0]             change,

  // walk engines
  input  logic [ENGINES-1:0]               engine_hint,
  input  pointer_t [ENGINES-1:0]           engine_hint_pointer,
  input  logic                             engine_clear,
  input  pointer_t                         engine_clear_pointer,
  input  logic                             engine_read,
  input  logic                             engine_read_head,
  input  logic [4:0]                       engine_head_index,
  input  logic [4:0]                       engine_read_index,
  output record_t                          engine_read_record,
  input  logic                             engine_write,
  input  logic [4:0]                       engine_write_index,
  input  logic [QTY_W-1:0]                 engine_write_quantity
);

  localparam int GROUPS = RECORDS / 32;

  logic [RECORDS-1:0] valid;
  logic [STASH-1:0]   stash_valid;
  record_t [STASH-1:0] stash;

  // record valid bits in gated groups of 32, one-hot codes built from two short ones
  function automatic logic [RECORDS-1:0] decode(input logic enable, input pointer_t pointer);
    logic [GROUPS-1:0] group_code;
    logic [31:0]       bit_code;
    group_code = '0;
    bit_code = '0;
    group_code[pointer[10:5]] = enable & ~pointer[11];
    bit_code[pointer[4:0]] = 1'b1;
    for (int g = 0; g < GROUPS; g++)
      decode[g*32 +: 32] = group_code[g] ? bit_code : '0;
  endfunction

  logic [RECORDS-1:0] set_onehot;
  logic [RECORDS-1:0] clear_onehot;

  assign set_onehot = decode(set_valid, set_pointer);
  assign clear_onehot = decode(clear_valid, clear_pointer) | decode(engine_clear, engine_clear_pointer);

  // The clock of a group is enabled from registered slots, which arrive early: stage U's
  // two slots and the slot at the head of every engine's delta queue. Whether a bit really
  // changes is decided late, in the data.
  logic [GROUPS-1:0] group_hint;

  always_comb begin
    group_hint = '0;
    for (int h = 0; h < 2; h++)
      if (hint_valid & ~hint_pointer[h][11])
        group_hint[hint_pointer[h][10:5]] = 1'b1;
    for (int e = 0; e < ENGINES; e++)
      if (engine_hint[e] & ~engine_hint_pointer[e][11])
        group_hint[engine_hint_pointer[e][10:5]] = 1'b1;
  end

  // one register per group, as in the level table
  for (genvar g = 0; g < GROUPS; g++) begin : g_valid
    logic        group_clk;
    logic [31:0] valid_bits;

    mbo_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | group_hint[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n)
        valid_bits <= '0;
      else
        valid_bits <= (valid_bits | set_onehot[g*32 +: 32]) & ~clear_onehot[g*32 +: 32];
    end

    assign valid[g*32 +: 32] = valid_bits;
  end

  // Way slots in stage M, given as one-hot row (bits 8:5) and column (bits 4:0) codes so
  // that the select needs no decoder. Way w only uses banks 2w and 2w+1.
  for (genvar w = 0; w < WAYS; w++) begin : g_slot
    logic [15:0] row_valid;

    always_comb begin
      for (int r = 0; r < 16; r++)
        row_valid[r] = |(valid[w*512 + r*32 +: 32] & lookup_column[w]);
    end

    assign slot_valid[w] = |(row_valid & lookup_row[w]);
    assign issue_slot_valid[w] = valid[{2'(w), issue_slot[w][8:0]}];
  end

  // Stage U's stash changes wait a cycle in this register. Each keeps the fields of its
  // role: 0 and 3 set a next pointer, 1 a previous pointer and maybe a next one, 2 a
  // whole record. The whole record's entry, named by registers in stage U, is held
  // one-hot, and the other entries, which come late from the level data, as indexes.
  typedef struct packed {
    logic [4:0] index0;
    pointer_t   next0;
    logic [4:0] index1;
    pointer_t   next1;
    pointer_t   previous1;
    record_t    record2;
    logic [4:0] index3;
    pointer_t   next3;
  } pending_t;

  function automatic logic [STASH-1:0] entry_code(input logic enable, input logic [5:0] entry);
    entry_code = (enable & entry[5]) ? STASH'(1) << entry[4:0] : '0;
  endfunction

  logic             pending_next0;
  logic             pending_next1;
  logic             pending_previous1;
  logic [STASH-1:0] pending_whole;
  logic             pending_next3;
  pending_t         pending;

  // a copy of the whole record's code for the lookups, apart from the wide field selects
  logic [STASH-1:0] written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_next0 <= 1'b0;
      pending_next1 <= 1'b0;
      pending_previous1 <= 1'b0;
      pending_whole <= '0;
      written <= '0;
      pending_next3 <= 1'b0;
    end else begin
      pending_next0 <= change[0].valid & change[0].pointer[11];
      pending_next1 <= change[1].valid & change[1].set_next & change[1].pointer[11];
      pending_previous1 <= change[1].valid & change[1].set_previous & change[1].pointer[11];
      pending_whole <= entry_code(change[2].valid & change[2].whole, {change[2].pointer[11], change[2].pointer[4:0]});
      written <= entry_code(change[2].valid & change[2].whole, {change[2].pointer[11], change[2].pointer[4:0]});
      pending_next3 <= change[3].valid & change[3].pointer[11];
    end
  end

  // the register opens for every event in stage U, since a change is read only while named
  shard_register #(.WIDTH($bits(pending_t))) u_pending (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (hint_valid),
    .d       ({change[0].pointer[4:0], change[0].record.next, change[1].pointer[4:0], change[1].record.next,
               change[1].record.prev, change[2].record, change[3].pointer[4:0], change[3].record.next}),
    .q       (pending)
  );

  // stash entries, in field groups, and their view with the pending changes applied
  typedef struct packed {
    logic [LEVEL_W-1:0] level;
    logic [PRIO_W-1:0]  prio;
    logic [OID_W-1:0]   order_id;
  } fixed_t;

  record_t [STASH-1:0] view;

  for (genvar i = 0; i < STASH; i++) begin : g_stash
    logic             whole;
    logic             shorten;
    logic [3:0]       next_set;
    logic             previous_set;
    logic             touched;
    fixed_t           fixed;
    logic [QTY_W-1:0] quantity;
    pointer_t         next;
    pointer_t         previous;

    assign whole = pending_whole[i];
    assign shorten = engine_write & (engine_write_index == 5'(i));
    assign next_set[0] = pending_next0 & (pending.index0 == 5'(i));
    assign next_set[1] = pending_next1 & (pending.index1 == 5'(i));
    assign next_set[2] = whole;
    assign next_set[3] = pending_next3 & (pending.index3 == 5'(i));
    assign previous_set = pending_previous1 & (pending.index1 == 5'(i));
    assign touched = (|next_set) | previous_set;

    always_comb begin
      view[i] = '{level: fixed.level, prev: previous, next: next, prio: fixed.prio,
                  quantity: quantity, order_id: fixed.order_id};
      if (whole) begin
        view[i] = pending.record2;
      end else if (previous_set) begin
        view[i].prev = pending.previous1;
      end
      if (next_set[3])
        view[i].next = pending.next3;
      else if (next_set[2])
        view[i].next = pending.record2.next;
      else if (next_set[1])
        view[i].next = pending.next1;
      else if (next_set[0])
        view[i].next = pending.next0;
    end

    shard_register #(.WIDTH($bits(fixed_t))) u_fixed (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (whole),
      .d       ({view[i].level, view[i].prio, view[i].order_id}),
      .q       (fixed)
    );

    shard_register #(.WIDTH(QTY_W)) u_quantity (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (whole | shorten),
      .d       (whole ? view[i].quantity : engine_write_quantity),
      .q       (quantity)
    );

    shard_register #(.WIDTH(2 * PTR_W)) u_pointers (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (touched),
      .d       ({view[i].prev, view[i].next}),
      .q       ({previous, next})
    );

    assign stash[i] = '{level: fixed.level, prev: previous, next: next, prio: fixed.prio,
                        quantity: quantity, order_id: fixed.order_id};
  end

  // Stash lookup. A pending whole record is compared once, beside the stored identifiers,
  // and selected apart from them. Only the pointers are taken from the merged view.
  logic [STASH-1:0] hit_onehot;
  logic             pending_match;

  assign pending_match = (pending.record2.order_id == lookup_order_id);

  // The level checks of the event (an amend's stay on its level, the command's ladder)
  // run on every stored entry and the pending whole record beside the compares, and are
  // picked with the hit.
  function automatic logic [1:0] level_checks(input logic [LEVEL_W-1:0] level, input logic [LEVEL_W-1:0] new_level,
                                              input logic [LEVEL_W-1:0] first_level, input logic [11:0] ladder_end);
    level_checks[1] = (level == new_level);
    level_checks[0] = (level >= first_level) & ({2'b0, level} < ladder_end);
  endfunction

  always_comb begin
    pointer_t hit_next;
    pointer_t hit_previous;
    stash_hit_index = '0;
    stash_hit_record = '0;
    stash_hit_checks = '0;
    hit_next = '0;
    hit_previous = '0;
    for (int i = 0; i < STASH; i++) begin
      hit_onehot[i] = stash_valid[i] & (written[i] ? pending_match : (stash[i].order_id == lookup_order_id));
      if (hit_onehot[i]) begin
        stash_hit_index = stash_hit_index | 5'(i);
        stash_hit_checks = stash_hit_checks | (written[i] ? level_checks(pending.record2.level, lookup_new_level,
                                                                         lookup_first_level, lookup_ladder_end)
                                                          : level_checks(stash[i].level, lookup_new_level,
                                                                         lookup_first_level, lookup_ladder_end));
        hit_next = hit_next | view[i].next;
        hit_previous = hit_previous | view[i].prev;
      end
      if (hit_onehot[i] & ~written[i])
        stash_hit_record = stash_hit_record | stash[i];
    end
    if (pending_match & (|(stash_valid & written)))
      stash_hit_record = stash_hit_record | pending.record2;
    stash_hit_record.next = hit_next;
    stash_hit_record.prev = hit_previous;
  end

  assign stash_hit = |hit_onehot;

  always_comb begin
    stash_free = 1'b0;
    stash_free_index = '0;
    for (int i = STASH - 1; i >= 0; i--) begin
      if (~stash_valid[i]) begin
        stash_free = 1'b1;
        stash_free_index = 5'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stash_valid <= '0;
    end else begin
      for (int i = 0; i < STASH; i++) begin
        if (set_valid & set_pointer[11] & (set_pointer[4:0] == 5'(i)))
          stash_valid[i] <= 1'b1;
        if ((clear_valid & clear_pointer[11] & (clear_pointer[4:0] == 5'(i)))
            | (engine_clear & engine_clear_pointer[11] & (engine_clear_pointer[4:0] == 5'(i))))
          stash_valid[i] <= 1'b0;
      end
    end
  end

  // Stash read port for the engines, registered like a bank. It reads the stored records,
  // because stage U never changes a record of the ladder under sweep. The dispatcher's
  // head read has a select of its own and only picks at the register, since its index
  // comes straight from a level bank's read data.
  record_t head_record;
  record_t engine_record;

  assign head_record = stash[engine_head_index];
  assign engine_record = stash[engine_read_index];

  shard_register #(.WIDTH($bits(record_t))) u_engine_read (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (engine_read),
    .d       (engine_read_head ? head_record : engine_record),
    .q       (engine_read_record)
  );

endmodule
