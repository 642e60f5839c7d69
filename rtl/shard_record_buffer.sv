// Record write buffer. Stage U leaves every record change here, one entry per slot: a
// whole record is written as it is, while a pointer change first reads its slot and
// merges the bank data under its own fields. Every bank takes one write a cycle, and two
// read ports serve banks without a write, all chosen a cycle ahead and fired only in banks
// that stage I has not claimed. Stage M merges the entry for each way slot into the bank
// data, so the banks may lag the front end.
//
// A written entry stays as a clean copy of its slot's record until its place is taken, so
// that a later pointer change of that slot merges into the whole record and needs no bank
// read: an accept's change of its level's old tail record usually finds that record here.
// Places are taken in turn from a pointer that follows the last one taken, so the copies
// written last stay longest. Clean copies count as free, take no part in stage M's lookup
// and are all dropped in a cycle in which a walk engine asks to write a record bank, since
// the engines write the banks around the buffer.
module shard_record_buffer
  import mbo_pkg::*;
  import shard_pkg::*;
#(
  parameter int ENTRIES = 8
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  input  logic [WAYS-1:0][BANK_SLOT_W-1:0] lookup_slot,
  output logic [WAYS-1:0]                  lookup_hit,
  output record_change_t [WAYS-1:0]        lookup_entry,
  input  logic [OID_W-1:0]                 lookup_order_id,
  output logic [WAYS-1:0]                  lookup_match,

  input  logic                             change_hint,
  input  record_change_t [3:0]             change_in,

  output logic [1:0]                       read_request,
  output logic [1:0][BANK_SLOT_W-1:0]      read_slot,
  input  logic [1:0]                       read_fire,
  input  logic [7:0][127:0]                bank_rdata,
  output logic [7:0]                       write_request,
  output logic [7:0][7:0]                  write_address,
  output record_t [7:0]                    write_data,
  input  logic [7:0]                       write_fire,
  input  logic                             engine_bank_write,

  output logic [4:0]                       free_count,
  output logic                             idle
);


  typedef struct packed {
    logic [LEVEL_W-1:0] level;
    logic [PRIO_W-1:0]  prio;
    logic [QTY_W-1:0]   quantity;
    logic [OID_W-1:0]   order_id;
  } rest_t;


  // Changes land a cycle after stage U, and stage M merges them from this register meanwhile.
  // Each change keeps only the fields of its role: 0 and 3 set a next pointer, 1 sets a
  // previous pointer and maybe a next one, 2 writes a whole record or drops a slot.
  typedef struct packed {
    logic [BANK_SLOT_W-1:0] slot0;
    pointer_t               next0;
    logic [BANK_SLOT_W-1:0] slot1;
    logic                   next1_set;
    pointer_t               next1;
    pointer_t               previous1;
    logic [BANK_SLOT_W-1:0] slot2;
    logic                   discard2;
    record_t                record2;
    logic [BANK_SLOT_W-1:0] slot3;
    pointer_t               next3;
  } held_t;

  logic [3:0]           change_valid;
  held_t                held;
  record_change_t [3:0] change;

  always_ff @(posedge clk) begin
    if (!rst_n)
      change_valid <= '0;
    else
      for (int c = 0; c < 4; c++)
        change_valid[c] <= change_in[c].valid & ~change_in[c].pointer[11];
  end

  // the register opens for every event in stage U, since a change is read only while valid
  shard_register #(.WIDTH($bits(held_t))) u_change (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (change_hint),
    .d       ({change_in[0].pointer[10:0], change_in[0].record.next,
               change_in[1].pointer[10:0], change_in[1].set_next, change_in[1].record.next, change_in[1].record.prev,
               change_in[2].pointer[10:0], change_in[2].discard, change_in[2].record,
               change_in[3].pointer[10:0], change_in[3].record.next}),
    .q       (held)
  );

  always_comb begin
    change = '0;
    for (int c = 0; c < 4; c++)
      change[c].valid = change_valid[c];
    change[0].set_next = 1'b1;
    change[0].pointer = {1'b0, held.slot0};
    change[0].record.next = held.next0;
    change[1].set_next = held.next1_set;
    change[1].set_previous = 1'b1;
    change[1].pointer = {1'b0, held.slot1};
    change[1].record.next = held.next1;
    change[1].record.prev = held.previous1;
    change[2].discard = held.discard2;
    change[2].whole = ~held.discard2;
    change[2].pointer = {1'b0, held.slot2};
    change[2].record = held.record2;
    change[3].set_next = 1'b1;
    change[3].pointer = {1'b0, held.slot3};
    change[3].record.next = held.next3;
  end

  logic [ENTRIES-1:0]                  valid;
  logic [ENTRIES-1:0]                  clean;
  logic [ENTRIES-1:0]                  dirty;
  logic [ENTRIES-1:0]                  kept;
  logic [ENTRIES-1:0]                  live;
  logic [ENTRIES-1:0]                  reading;
  logic [ENTRIES-1:0]                  reading_port;
  logic [ENTRIES-1:0]                  whole;
  logic [ENTRIES-1:0]                  set_next;
  logic [ENTRIES-1:0]                  set_previous;
  logic [ENTRIES-1:0][BANK_SLOT_W-1:0] slot;
  rest_t [ENTRIES-1:0]                 rest;
  pointer_t [ENTRIES-1:0]              next;
  pointer_t [ENTRIES-1:0]              previous;
  record_t [ENTRIES-1:0]               record;

  // dirty entries still owe a bank write; kept ones are clean copies that stay this cycle
  assign dirty = valid & ~clean;
  assign kept = valid & clean & {ENTRIES{~engine_bank_write}};
  assign live = dirty | kept;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_record
    assign record[i] = '{level: rest[i].level, prev: previous[i], next: next[i], prio: rest[i].prio,
                         quantity: rest[i].quantity, order_id: rest[i].order_id};
  end

  // writes and reads chosen last cycle
  logic [1:0]                  read_q;
  logic [7:0]                  write_q;
  logic [1:0][2:0]             data_bank_q;
  logic [1:0][ENTRIES-1:0]     read_pick_q;
  logic [7:0][ENTRIES-1:0]     write_pick_q;
  logic [1:0][BANK_SLOT_W-1:0] read_slot_q;
  logic [7:0][7:0]             write_address_q;

  // A choice made last cycle still checks its entry, which may have changed since. Its slot
  // is registered with the choice: an entry that was valid then keeps its slot until it is
  // freed, which the check sees.
  for (genvar p = 0; p < 2; p++) begin : g_read_port
    assign read_request[p] = read_q[p] & (|(read_pick_q[p] & dirty & ~whole & ~reading));
    assign read_slot[p] = read_slot_q[p];
  end

  for (genvar b = 0; b < 8; b++) begin : g_write_bank
    assign write_request[b] = write_q[b] & (|(write_pick_q[b] & dirty & whole));
    assign write_address[b] = write_address_q[b];
    always_comb begin
      write_data[b] = '0;
      for (int i = 0; i < ENTRIES; i++)
        write_data[b] = write_data[b] | (write_pick_q[b][i] ? record[i] : '0);
    end
  end

  // lookup for stage M: bank data, under the entry, under a change still in the register.
  // A slot has at most one entry and one change, so the matches are plain one-hot sums.
  // The order identifier of every whole record is compared beside the slot compares, so
  // that a match needs no compare behind the select.
  logic [ENTRIES-1:0] entry_same_order;
  logic               change_same_order;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      entry_same_order[i] = whole[i] & (rest[i].order_id == lookup_order_id);
    change_same_order = (change[2].record.order_id == lookup_order_id);
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [ENTRIES-1:0] entry_match;
      logic [3:0]         change_match;
      logic               entry_whole;
      logic               entry_next;
      logic               entry_previous;
      record_t            entry_record;
      logic               change_whole;
      logic               change_next;
      logic               change_previous;
      logic               change_discard;
      record_t            change_record;
      pointer_t           change_next_value;
      pointer_t           change_previous_value;

      entry_whole = 1'b0;
      entry_next = 1'b0;
      entry_previous = 1'b0;
      entry_record = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        entry_match[i] = dirty[i] & (slot[i] == lookup_slot[w]);
        entry_whole = entry_whole | (entry_match[i] & whole[i]);
        entry_next = entry_next | (entry_match[i] & set_next[i]);
        entry_previous = entry_previous | (entry_match[i] & set_previous[i]);
        entry_record = entry_record | (entry_match[i] ? record[i] : '0);
      end

      change_whole = 1'b0;
      change_next = 1'b0;
      change_previous = 1'b0;
      change_discard = 1'b0;
      change_record = '0;
      change_next_value = '0;
      change_previous_value = '0;
      for (int c = 0; c < 4; c++) begin
        change_match[c] = change[c].valid & (change[c].pointer[10:0] == lookup_slot[w]);
        change_whole = change_whole | (change_match[c] & change[c].whole);
        change_next = change_next | (change_match[c] & change[c].set_next);
        change_previous = change_previous | (change_match[c] & change[c].set_previous);
        change_discard = change_discard | (change_match[c] & change[c].discard);
        change_record = change_record | ((change_match[c] & change[c].whole) ? change[c].record : '0);
        change_next_value = change_next_value | ((change_match[c] & change[c].set_next) ? change[c].record.next : '0);
        change_previous_value = change_previous_value
                                | ((change_match[c] & change[c].set_previous) ? change[c].record.prev : '0);
      end

      lookup_hit[w] = ((|entry_match) | (|change_match)) & ~change_discard;
      lookup_match[w] = ~change_discard & ((change_match[2] & change[2].whole) ? change_same_order
                                                                              : (|(entry_match & entry_same_order)));
      lookup_entry[w].valid = lookup_hit[w];
      lookup_entry[w].discard = 1'b0;
      lookup_entry[w].whole = entry_whole | change_whole;
      lookup_entry[w].set_next = entry_next | change_next | change_whole;
      lookup_entry[w].set_previous = entry_previous | change_previous | change_whole;
      lookup_entry[w].pointer = {1'b0, lookup_slot[w]};
      lookup_entry[w].record = change_whole ? change_record : entry_record;
      if (change_next)
        lookup_entry[w].record.next = change_next_value;
      if (change_previous)
        lookup_entry[w].record.prev = change_previous_value;
    end
  end

  // read data of the reads that fired last cycle
  record_t [1:0] port_data;

  for (genvar p = 0; p < 2; p++) begin : g_data
    assign port_data[p] = record_t'(bank_rdata[data_bank_q[p]]);
  end

  // changes: merge into the entry of the same slot, dirty or kept, else take a free entry.
  // One event never names a slot twice, so an entry takes at most one change a cycle.
  // The k-th change that needs an entry takes the k-th free one after the pointer, found by
  // counting rather than one search after another. A kept copy that a change names is
  // not free. Targets stay one-hot throughout.
  logic [3:0]               change_bank;
  logic [3:0]               change_hit;
  logic [3:0][ENTRIES-1:0]  change_same;
  logic [3:0][ENTRIES-1:0]  change_target;
  logic [3:0]               allocating;
  logic [ENTRIES-1:0][2:0]  free_rank;
  logic [3:0][ENTRIES-1:0]  free_by_rank;
  logic [ENTRIES-1:0]       free;
  logic [ENTRIES-1:0]       named;

  localparam int PLACE_W = $clog2(ENTRIES);

  logic [PLACE_W-1:0]       place;
  logic [PLACE_W-1:0]       place_next;
  logic [ENTRIES-1:0]       after_place;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      named[i] = 1'b0;
      for (int c = 0; c < 4; c++)
        named[i] = named[i] | (change[c].valid & change_same[c][i]);
      free[i] = ~live[i] | (kept[i] & ~named[i]);
      after_place[i] = (PLACE_W'(i) >= place);
    end
    // entry j comes before entry i when it lies at or after the pointer and i does not,
    // or both lie on the same side and j has the lower index
    for (int i = 0; i < ENTRIES; i++) begin
      logic [PLACE_W-1:0] seen;
      seen = '0;
      for (int j = 0; j < ENTRIES; j++)
        if ((j != i) & free[j] & ((after_place[j] & ~after_place[i]) | ((after_place[j] == after_place[i]) & (j < i))))
          seen = seen + 1'b1;
      free_rank[i] = (seen > 4) ? 3'd4 : seen[2:0];
    end
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < ENTRIES; i++)
        free_by_rank[k][i] = free[i] & (free_rank[i] == 3'(k));
  end

  always_comb begin
    for (int c = 0; c < 4; c++)
      for (int i = 0; i < ENTRIES; i++)
        change_same[c][i] = live[i] & (slot[i] == change[c].pointer[10:0]);
  end

  always_comb begin
    logic [2:0] rank;
    rank = '0;
    for (int c = 0; c < 4; c++) begin
      change_bank[c] = change[c].valid;
      change_hit[c] = |change_same[c];
      allocating[c] = change_bank[c] & ~change_hit[c] & ~change[c].discard;
      change_target[c] = (change_bank[c] & ~change[c].discard) ? change_same[c] : '0;
      if (allocating[c])
        change_target[c] = free_by_rank[rank[1:0]];
      rank = rank + 3'(allocating[c]);
    end
    // the pointer moves past the last entry taken
    place_next = place;
    for (int i = 0; i < ENTRIES; i++)
      if ((rank != 3'd0) & free[i] & (free_rank[i] == rank - 3'd1))
        place_next = (i == ENTRIES - 1) ? '0 : PLACE_W'(i + 1);
  end

  // entries whose write goes out in this cycle
  logic [ENTRIES-1:0] writing;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      writing[i] = 1'b0;
      for (int b = 0; b < 8; b++)
        writing[i] = writing[i] | (write_request[b] & write_fire[b] & write_pick_q[b][i]);
    end
  end

  // next state of every entry
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] clean_next;
  logic [ENTRIES-1:0] reading_next;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [3:0]             target;
    logic                   allocated;
    logic                   dropped;
    logic                   merge;
    logic                   rest_load;
    logic                   next_load;
    logic                   previous_load;
    logic                   meta_load;
    logic                   whole_next;
    logic                   set_next_next;
    logic                   set_previous_next;
    logic [BANK_SLOT_W-1:0] slot_next;
    rest_t                  rest_next;
    pointer_t               next_next;
    pointer_t               previous_next;
    logic                   port_next;

    always_comb begin
      for (int c = 0; c < 4; c++)
        target[c] = change_target[c][i];
      allocated = |(target & ~change_hit);
      dropped = change_bank[2] & change[2].discard & change_same[2][i];
      merge = dirty[i] & reading[i] & ~whole[i];

      // bank data first, then the change on top
      rest_load = target[2] | merge;
      if (target[2])
        rest_next = '{level: change[2].record.level, prio: change[2].record.prio,
                      quantity: change[2].record.quantity, order_id: change[2].record.order_id};
      else
        rest_next = '{level: port_data[reading_port[i]].level, prio: port_data[reading_port[i]].prio,
                      quantity: port_data[reading_port[i]].quantity, order_id: port_data[reading_port[i]].order_id};

      next_load = target[0] | (target[1] & change[1].set_next) | target[2] | target[3] | (merge & ~set_next[i]);
      next_next = port_data[reading_port[i]].next;
      if (target[0])
        next_next = change[0].record.next;
      if (target[1] & change[1].set_next)
        next_next = change[1].record.next;
      if (target[2])
        next_next = change[2].record.next;
      if (target[3])
        next_next = change[3].record.next;

      previous_load = (target[1] & change[1].set_previous) | target[2] | (merge & ~set_previous[i]);
      previous_next = port_data[reading_port[i]].prev;
      if (target[1] & change[1].set_previous)
        previous_next = change[1].record.prev;
      if (target[2])
        previous_next = change[2].record.prev;

      whole_next = (whole[i] & ~allocated) | merge | target[2];
      set_next_next = (set_next[i] & ~allocated) | target[0] | (target[1] & change[1].set_next) | target[3];
      set_previous_next = (set_previous[i] & ~allocated) | (target[1] & change[1].set_previous);
      slot_next = slot[i];
      for (int c = 0; c < 4; c++)
        if (target[c])
          slot_next = change[c].pointer[10:0];
      meta_load = (|target) | merge;

      valid_next[i] = (live[i] & ~dropped) | (|target);
      clean_next[i] = kept[i] & ~(|target);
      reading_next[i] = 1'b0;
      port_next = reading_port[i];
      for (int p = 0; p < 2; p++) begin
        if (read_request[p] & read_fire[p] & read_pick_q[p][i]) begin
          reading_next[i] = 1'b1;
          port_next = 1'(p);
        end
      end
      // a change that lands in the cycle of the write keeps the entry for another write
      if (writing[i] & ~(|target))
        clean_next[i] = 1'b1;
    end

    // The clocks open for any change in the register or a merge, which registers tell
    // early, and the late decisions hold a field by loading its own value.
    logic clock_open;

    assign clock_open = (|change_valid) | merge;

    shard_register #(.WIDTH($bits(rest_t))) u_rest (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (clock_open),
      .d       (rest_load ? rest_next : rest[i]),
      .q       (rest[i])
    );

    shard_register #(.WIDTH(PTR_W)) u_next (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (clock_open),
      .d       (next_load ? next_next : next[i]),
      .q       (next[i])
    );

    shard_register #(.WIDTH(PTR_W)) u_previous (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (clock_open),
      .d       (previous_load ? previous_next : previous[i]),
      .q       (previous[i])
    );

    shard_register #(.WIDTH(3 + BANK_SLOT_W)) u_meta (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (clock_open),
      .d       (meta_load ? {whole_next, set_next_next, set_previous_next, slot_next}
                          : {whole[i], set_next[i], set_previous[i], slot[i]}),
      .q       ({whole[i], set_next[i], set_previous[i], slot[i]})
    );

    always_ff @(posedge clk) begin
      reading_port[i] <= port_next;
    end
  end

  // Choice for the next cycle. Every bank takes one write a cycle, else a read, and two
  // read ports serve the banks with a read but no write, the lowest and the highest. An
  // entry whose write or read goes out now is left out, so that a bank moves on to its
  // next entry instead of naming a finished one again. Claimed banks are not predicted:
  // a choice in a bank that stage I claims simply waits, and the other banks go on.
  logic [7:0][ENTRIES-1:0] write_choice;
  logic [1:0][ENTRIES-1:0] read_choice;
  logic [1:0][2:0]         read_choice_bank;
  logic [1:0]              read_chosen;

  always_comb begin
    logic [ENTRIES-1:0]      write_ready;
    logic [ENTRIES-1:0]      read_ready;
    logic [7:0][ENTRIES-1:0] read_first;
    logic [7:0]              read_bank;
    for (int i = 0; i < ENTRIES; i++) begin
      write_ready[i] = dirty[i] & (whole[i] | reading[i]) & ~writing[i];
      read_ready[i] = dirty[i] & ~whole[i] & ~reading[i] & ~reading_next[i];
    end
    for (int b = 0; b < 8; b++) begin
      logic taken_write;
      logic taken_read;
      taken_write = 1'b0;
      taken_read = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        write_choice[b][i] = write_ready[i] & (slot[i][10:8] == 3'(b)) & ~taken_write;
        taken_write = taken_write | (write_ready[i] & (slot[i][10:8] == 3'(b)));
        read_first[b][i] = read_ready[i] & (slot[i][10:8] == 3'(b)) & ~taken_read;
        taken_read = taken_read | (read_ready[i] & (slot[i][10:8] == 3'(b)));
      end
      read_bank[b] = taken_read & ~taken_write;
    end
    read_chosen = '0;
    read_choice_bank = '0;
    for (int b = 7; b >= 0; b--)
      if (read_bank[b]) begin
        read_chosen[0] = 1'b1;
        read_choice_bank[0] = 3'(b);
      end
    for (int b = 0; b < 8; b++)
      if (read_bank[b] & (3'(b) != read_choice_bank[0])) begin
        read_chosen[1] = 1'b1;
        read_choice_bank[1] = 3'(b);
      end
    for (int p = 0; p < 2; p++)
      read_choice[p] = read_chosen[p] ? read_first[read_choice_bank[p]] : '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      clean <= '0;
      place <= '0;
      reading <= '0;
      read_q <= '0;
      write_q <= '0;
    end else begin
      valid <= valid_next;
      clean <= clean_next;
      place <= place_next;
      reading <= reading_next;
      read_q <= read_chosen;
      for (int b = 0; b < 8; b++)
        write_q[b] <= |write_choice[b];
    end
  end

  logic [1:0][BANK_SLOT_W-1:0] read_choice_slot;
  logic [7:0][7:0]             write_choice_address;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      read_choice_slot[p] = '0;
      for (int i = 0; i < ENTRIES; i++)
        read_choice_slot[p] = read_choice_slot[p] | (read_choice[p][i] ? slot[i] : '0);
    end
    for (int b = 0; b < 8; b++) begin
      write_choice_address[b] = '0;
      for (int i = 0; i < ENTRIES; i++)
        write_choice_address[b] = write_choice_address[b] | (write_choice[b][i] ? slot[i][7:0] : '0);
    end
  end

  always_ff @(posedge clk) begin
    read_pick_q <= read_choice;
    write_pick_q <= write_choice;
    read_slot_q <= read_choice_slot;
    write_address_q <= write_choice_address;
    for (int p = 0; p < 2; p++)
      data_bank_q[p] <= read_slot_q[p][10:8];
  end

  assign idle = ~(|dirty) & ~(|change_valid);

  // Free entries: those that owe no write. The count is registered from the entries and the
  // change register, and the changes that have entered the change register since are taken
  // off on the way out, so stage U's late changes never reach the count's register. An entry
  // whose write goes out in this cycle counts as free, and a change that lands in it then
  // counts as a new entry, as every change does, since some merge into an existing one.
  logic [4:0] free_held;
  logic [4:0] free_next;
  logic [2:0] change_entries;

  always_comb begin
    free_next = 5'(ENTRIES);
    for (int i = 0; i < ENTRIES; i++)
      free_next = free_next - 5'(dirty[i] && !writing[i]);
    change_entries = '0;
    for (int c = 0; c < 4; c++)
      change_entries = change_entries + 3'(change[c].valid && !change[c].discard);
    free_next = free_next - 5'(change_entries);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_held <= 5'(ENTRIES);
    else
      free_held <= free_next;
  end

  assign free_count = free_held - 5'(change_entries);

endmodule
