// Level write queue. Stage U pushes changed levels, and a push merges into the entry of
// its level or takes a free one, so a level has at most one entry and entries may be
// written in any order. Every bank writes its first entry in a cycle in which neither stage
// M nor the dispatcher may read a level bank and stage I does not read that bank for an
// amend's new level. Level data read by the front end is merged with the entry for the
// same level or a newer push, so a waiting entry is never missed.
module shard_level_queue
  import mbo_pkg::*;
  import shard_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    push_hint,
  input  level_change_t [1:0]     push,
  input  logic [1:0][LEVEL_W-1:0] lookup_level,
  output logic [1:0]              lookup_hit,
  output level_t [1:0]            lookup_entry,
  output logic [3:0]              write_request,
  output level_change_t [3:0]     write_entry,
  input  logic [3:0]              write_fire,
  output logic [3:0]              count
);

  localparam int DEPTH = LEVEL_QUEUE;
  localparam int STORED = $bits(level_t) - 17;

  typedef struct packed {
    logic [LEVEL_W-1:0] level;
    logic [STORED-1:0]  entry;
  } stored_t;

  logic [DEPTH-1:0]    valid;
  stored_t [DEPTH-1:0] stored;

  // pushes join the queue a cycle after stage U and are merged from this register meanwhile
  logic [1:0]          pushed;
  stored_t [1:0]       pushed_entry;

  always_ff @(posedge clk) begin
    if (!rst_n)
      pushed <= '0;
    else
      pushed <= {push[1].valid, push[0].valid};
  end

  // the register opens for every event in stage U, since an entry is read only while pushed
  shard_register #(.WIDTH(2 * $bits(stored_t))) u_pushed (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (push_hint),
    .d       ({push[1].level, push[1].entry[STORED-1:0], push[0].level, push[0].entry[STORED-1:0]}),
    .q       (pushed_entry)
  );

  // Forwarding: a push is newer than the entry of its level. The two pushes of one event
  // name different levels, and the compares run on registered levels beside the bank read.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [DEPTH-1:0] match;
      logic [1:0]       push_match;
      stored_t          found;
      stored_t          found_push;
      found = '0;
      found_push = '0;
      for (int i = 0; i < DEPTH; i++) begin
        match[i] = valid[i] & (stored[i].level == lookup_level[l]);
        found = found | (match[i] ? stored[i] : '0);
      end
      for (int p = 0; p < 2; p++) begin
        push_match[p] = pushed[p] & (pushed_entry[p].level == lookup_level[l]);
        found_push = found_push | (push_match[p] ? pushed_entry[p] : '0);
      end
      lookup_hit[l] = (|match) | (|push_match);
      lookup_entry[l] = level_t'({17'b0, (|push_match) ? found_push.entry : found.entry});
    end
  end

  // one write a bank, its lowest entry
  logic [3:0][DEPTH-1:0] write_pick;
  logic [DEPTH-1:0]      written;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic taken;
      taken = 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        write_pick[b][i] = valid[i] & (stored[i].level[1:0] == 2'(b)) & ~taken;
        taken = taken | (valid[i] & (stored[i].level[1:0] == 2'(b)));
      end
      write_request[b] = taken;
      write_entry[b] = '0;
      write_entry[b].valid = taken;
      for (int i = 0; i < DEPTH; i++)
        if (write_pick[b][i]) begin
          write_entry[b].level = write_entry[b].level | stored[i].level;
          write_entry[b].entry = write_entry[b].entry | level_t'({17'b0, stored[i].entry});
        end
    end
  end

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      written[i] = 1'b0;
      for (int b = 0; b < 4; b++)
        written[i] = written[i] | (write_pick[b][i] & write_fire[b]);
    end
  end

  // Pushes land a cycle after stage U: each merges into the entry of its level, else the
  // first allocating push takes the lowest free entry and the second the next one. An entry
  // written in the same cycle as a push merges into it stays for another write. Entries
  // written in this cycle are not yet free, which keeps the write grants off the choice.
  logic [1:0][DEPTH-1:0] target;

  always_comb begin
    logic [1:0][DEPTH-1:0] same;
    logic                  first_allocates;
    logic [DEPTH-1:0]      first_free;
    logic [DEPTH-1:0]      second_free;
    logic                  seen_first;
    logic                  seen_second;
    seen_first = 1'b0;
    seen_second = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      first_free[i] = ~valid[i] & ~seen_first;
      second_free[i] = ~valid[i] & seen_first & ~seen_second;
      seen_second = seen_second | (~valid[i] & seen_first);
      seen_first = seen_first | ~valid[i];
    end
    for (int p = 0; p < 2; p++)
      for (int i = 0; i < DEPTH; i++)
        same[p][i] = valid[i] & (stored[i].level == pushed_entry[p].level);
    first_allocates = pushed[0] & ~(|same[0]);
    target[0] = pushed[0] ? ((|same[0]) ? same[0] : first_free) : '0;
    target[1] = pushed[1] ? ((|same[1]) ? same[1] : first_allocates ? second_free : first_free) : '0;
  end

  logic [DEPTH-1:0] valid_next;

  assign valid_next = (valid & ~written) | target[0] | target[1];

  // entries change only when a push lands, which a register tells
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    shard_register #(.WIDTH($bits(stored_t))) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (|pushed),
      .d       (target[1][i] ? pushed_entry[1] : target[0][i] ? pushed_entry[0] : stored[i]),
      .q       (stored[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= valid_next;
  end

  // Entries and pushes, counted ahead for the front end's issue check. Every push counts as
  // a new entry and this cycle's writes are not taken off, so the count is never low; the
  // writes go in cycles in which stage M is empty, and the count is up to date again in the
  // next issue cycle. The late pushes of stage U only pick one of three sums.
  logic [3:0] held_count;

  always_comb begin
    held_count = 4'(pushed[0]) + 4'(pushed[1]);
    for (int i = 0; i < DEPTH; i++)
      held_count = held_count + 4'(valid[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (push[0].valid & push[1].valid)
      count <= held_count + 4'd2;
    else if (push[0].valid | push[1].valid)
      count <= held_count + 4'd1;
    else
      count <= held_count;
  end

endmodule
