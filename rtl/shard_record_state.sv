// Record valid bits and the 32-entry stash. Both live in flip-flops so that a retired
// order costs no bank write and a reset empties the table at once. The front end looks
// them up in stage M and changes them at the end of stage U. The walk engines clear
// retired orders, read stash records through one port and shorten partly filled ones.
module shard_record_state
  import mbo_pkg::*;
  import shard_pkg::*;
#(
  parameter int ENGINES = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // way slots read by stage I
  input  logic [1:0][WAYS-1:0][BANK_SLOT_W-1:0] issue_slot,
  output logic [1:0][WAYS-1:0]                  issue_slot_valid,

  // lookup in stage M
  input  logic [OID_W-1:0]                 lookup_order_id,
  input  logic [WAYS-1:0][BANK_SLOT_W-1:0] lookup_slot,
  output logic [WAYS-1:0]                  slot_valid,
  output logic                             stash_hit,
  output logic [4:0]                       stash_hit_index,
  output record_t                          stash_hit_record,
  output logic                             stash_free,
  output logic [4:0]                       stash_free_index,
  input  logic [LEVEL_W-1:0]               swept_first,
  input  logic [10:0]                      swept_end,
  output logic                             stash_swept,

  // changes from stage U, and the registered slots they can name
  input  logic                             hint_valid,
  input  pointer_t [3:0]                   hint_pointer,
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
  input  logic [4:0]                       engine_read_index,
  output record_t                          engine_read_record,
  input  logic                             engine_write,
  input  logic [4:0]                       engine_write_index,
  input  logic [QTY_W-1:0]                 engine_write_quantity
);

  localparam int GROUPS = RECORDS / 32;

  logic [RECORDS-1:0] valid;
  logic [31:0]        valid_group [GROUPS];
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

  for (genvar g = 0; g < GROUPS; g++) begin : g_valid
    logic group_clk;

    mbo_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | group_hint[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n)
        valid_group[g] <= '0;
      else
        valid_group[g] <= (valid_group[g] | set_onehot[g*32 +: 32]) & ~clear_onehot[g*32 +: 32];
    end

    assign valid[g*32 +: 32] = valid_group[g];
  end

  // way slots in stage M: way w only uses banks 2w and 2w+1
  for (genvar w = 0; w < WAYS; w++) begin : g_slot
    assign slot_valid[w] = valid[{2'(w), lookup_slot[w][8:0]}];
    assign issue_slot_valid[0][w] = valid[{2'(w), issue_slot[0][w][8:0]}];
    assign issue_slot_valid[1][w] = valid[{2'(w), issue_slot[1][w][8:0]}];
  end

  // stash lookup
  logic [STASH-1:0] hit_onehot;

  always_comb begin
    stash_hit_index = '0;
    stash_hit_record = '0;
    for (int i = 0; i < STASH; i++) begin
      hit_onehot[i] = stash_valid[i] & (stash[i].order_id == lookup_order_id);
      if (hit_onehot[i]) begin
        stash_hit_index = stash_hit_index | 5'(i);
        stash_hit_record = stash_hit_record | stash[i];
      end
    end
  end

  assign stash_hit = |hit_onehot;

  // a stash record of the ladder under sweep may be retired by it
  always_comb begin
    stash_swept = 1'b0;
    for (int i = 0; i < STASH; i++)
      stash_swept = stash_swept | (stash_valid[i] & (stash[i].level >= swept_first)
                                   & ({1'b0, stash[i].level} < swept_end));
  end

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

  // stash entries, in field groups: change 2 writes whole records, changes 0, 1 and 3
  // set next pointers, change 1 sets previous pointers, and engines shorten quantities
  typedef struct packed {
    logic [LEVEL_W-1:0] level;
    logic [PRIO_W-1:0]  prio;
    logic [OID_W-1:0]   order_id;
  } fixed_t;

  function automatic logic names(input logic enable, input logic stash_pointer, input logic [4:0] entry,
                                 input logic [4:0] index);
    names = enable & stash_pointer & (entry == index);
  endfunction

  for (genvar i = 0; i < STASH; i++) begin : g_stash
    logic             hinted;
    logic             whole;
    logic             shorten;
    logic [3:0]       next_set;
    logic             previous_set;
    fixed_t           fixed;
    logic [QTY_W-1:0] quantity;
    pointer_t         next;
    pointer_t         previous;

    always_comb begin
      hinted = 1'b0;
      for (int h = 0; h < 4; h++)
        hinted = hinted | (hint_valid & hint_pointer[h][11] & (hint_pointer[h][4:0] == 5'(i)));
    end

    assign whole = names(change[2].valid & change[2].whole, change[2].pointer[11], change[2].pointer[4:0], 5'(i));
    assign shorten = engine_write & (engine_write_index == 5'(i));
    assign next_set[0] = names(change[0].valid, change[0].pointer[11], change[0].pointer[4:0], 5'(i));
    assign next_set[1] = names(change[1].valid, change[1].pointer[11], change[1].pointer[4:0], 5'(i)) & change[1].set_next;
    assign next_set[2] = whole;
    assign next_set[3] = names(change[3].valid, change[3].pointer[11], change[3].pointer[4:0], 5'(i));
    assign previous_set = whole | (names(change[1].valid, change[1].pointer[11], change[1].pointer[4:0], 5'(i)) & change[1].set_previous);

    shard_register #(.WIDTH($bits(fixed_t))) u_fixed (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (hinted),
      .d       (whole ? {change[2].record.level, change[2].record.prio, change[2].record.order_id} : fixed),
      .q       (fixed)
    );

    shard_register #(.WIDTH(QTY_W)) u_quantity (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (hinted | shorten),
      .d       (whole ? change[2].record.quantity : shorten ? engine_write_quantity : quantity),
      .q       (quantity)
    );

    shard_register #(.WIDTH(PTR_W)) u_previous (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (hinted),
      .d       (whole ? change[2].record.prev : previous_set ? change[1].record.prev : previous),
      .q       (previous)
    );

    // a next pointer can come from the level data of the same cycle, too late for a gate
    always_ff @(posedge clk) begin
      if (next_set[3])
        next <= change[3].record.next;
      else if (next_set[2])
        next <= change[2].record.next;
      else if (next_set[1])
        next <= change[1].record.next;
      else if (next_set[0])
        next <= change[0].record.next;
    end

    assign stash[i] = '{level: fixed.level, prev: previous, next: next, prio: fixed.prio,
                        quantity: quantity, order_id: fixed.order_id};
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

  // stash read port for the engines, registered like a bank
  shard_register #(.WIDTH($bits(record_t))) u_engine_read (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (engine_read),
    .d       (stash[engine_read_index]),
    .q       (engine_read_record)
  );

endmodule
