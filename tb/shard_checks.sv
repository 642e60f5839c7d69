// Assertions on the shard's record write buffer and level write queue, bound by module name

// checker instances, counted at time 0
package shard_checks_pkg;
  int record_buffers = 0;
  int level_queues = 0;
endpackage

module record_buffer_checks #(
  parameter int ENTRIES = 8,
  parameter int SLOT_W = 11
) (
  input logic                           clk,
  input logic                           rst_n,
  input logic [ENTRIES-1:0]             live,
  input logic [ENTRIES-1:0][SLOT_W-1:0] slot,
  input logic [ENTRIES-1:0]             free,
  input logic [3:0]                     allocating
);

  // Registers start in any state, so nothing is judged before the first edge with the
  // reset low.
  bit reset_seen = 1'b0;

  initial shard_checks_pkg::record_buffers++;

  function automatic int ones(input logic [ENTRIES-1:0] bits);
    ones = 0;
    for (int i = 0; i < ENTRIES; i++) ones += int'(bits[i]);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    else if (reset_seen) begin
      // one live entry a slot
      for (int i = 0; i < ENTRIES; i++)
        for (int j = i + 1; j < ENTRIES; j++)
          if (live[i] && live[j] && slot[i] == slot[j]) begin
            $display("ERROR record write buffer %m: entries %0d and %0d both hold slot %h", i, j, slot[i]);
            $error("two live entries of one slot");
          end

      // room for the changes that take an entry
      if (ones(ENTRIES'(allocating)) > ones(free)) begin
        $display("ERROR record write buffer %m: %0d changes need an entry, %0d entries are free",
                 ones(ENTRIES'(allocating)), ones(free));
        $error("record write buffer overflow");
      end
    end
  end

endmodule

module level_queue_checks #(
  parameter int DEPTH = 8,
  parameter int STORED_W = 121,
  parameter int LEVEL_W = 10,
  parameter int ENTRY_W = 128
) (
  input logic                           clk,
  input logic                           rst_n,
  input logic [DEPTH-1:0]               valid,
  input logic [DEPTH-1:0][STORED_W-1:0] stored,
  input logic [1:0]                     pushed,
  input logic [1:0][STORED_W-1:0]       pushed_entry,
  input logic [1:0][LEVEL_W-1:0]        lookup_level,
  input logic [1:0]                     lookup_hit,
  input logic [1:0][ENTRY_W-1:0]        lookup_entry
);

  localparam int DATA_W = STORED_W - LEVEL_W;

  bit reset_seen = 1'b0;

  initial shard_checks_pkg::level_queues++;

  function automatic logic [LEVEL_W-1:0] level_of(input logic [STORED_W-1:0] entry);
    return entry[STORED_W-1 -: LEVEL_W];
  endfunction

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1'b1;
    else if (reset_seen) begin
      // one entry a level
      for (int i = 0; i < DEPTH; i++)
        for (int j = i + 1; j < DEPTH; j++)
          if (valid[i] && valid[j] && level_of(stored[i]) == level_of(stored[j])) begin
            $display("ERROR level write queue %m: entries %0d and %0d both hold level %0d", i, j,
                     level_of(stored[i]));
            $error("level write queue holds a level twice");
          end
      if (pushed[0] && pushed[1] && level_of(pushed_entry[0]) == level_of(pushed_entry[1])) begin
        $display("ERROR level write queue %m: both pushes name level %0d", level_of(pushed_entry[0]));
        $error("level write queue holds a level twice");
      end

      // Pushes of a level without an entry need a free one. Entries written in this
      // cycle free only at the edge, so they do not count.
      begin
        int taking;
        int free;
        taking = 0;
        free = 0;
        for (int p = 0; p < 2; p++) begin
          logic held;
          held = 1'b0;
          for (int i = 0; i < DEPTH; i++)
            held = held | (valid[i] && level_of(stored[i]) == level_of(pushed_entry[p]));
          taking += int'(pushed[p] && !held);
        end
        for (int i = 0; i < DEPTH; i++) free += int'(!valid[i]);
        if (taking > free) begin
          $display("ERROR level write queue %m: %0d pushes need an entry, %0d entries are free", taking, free);
          $error("level write queue overflow");
        end
      end

      // Lookups hit exactly when an entry or a push holds the level, and a push is
      // newer than the entry of its level.
      for (int l = 0; l < 2; l++) begin
        logic                held;
        logic                from_push;
        logic [DATA_W-1:0] expected;
        held = 1'b0;
        from_push = 1'b0;
        expected = '0;
        for (int i = 0; i < DEPTH; i++)
          if (valid[i] && level_of(stored[i]) == lookup_level[l]) begin
            held = 1'b1;
            expected = stored[i][DATA_W-1:0];
          end
        for (int p = 0; p < 2; p++)
          if (pushed[p] && level_of(pushed_entry[p]) == lookup_level[l]) begin
            held = 1'b1;
            from_push = 1'b1;
            expected = pushed_entry[p][DATA_W-1:0];
          end
        if (lookup_hit[l] !== held) begin
          $display("ERROR level write queue %m: lookup %0d of level %0d gives hit %b, the queue holds it: %b", l,
                   lookup_level[l], lookup_hit[l], held);
          $error("level write queue lookup");
        end else if (held && lookup_entry[l][DATA_W-1:0] !== expected) begin
          $display("ERROR level write queue %m: lookup %0d of level %0d returns %h, the %s holds %h", l,
                   lookup_level[l], lookup_entry[l][DATA_W-1:0], from_push ? "push" : "entry", expected);
          $error("level write queue lookup data");
        end
      end
    end
  end

endmodule

// A bind to a module that the build lacks is dropped without a word, so the bench's top
// counts the checkers and fails the run unless every shard carries both.
module shard_checks_count #(
  parameter int SHARDS = 4
);
  initial begin
    #1;
    if (shard_checks_pkg::record_buffers != SHARDS || shard_checks_pkg::level_queues != SHARDS) begin
      $display("ERROR shard assertions: %0d record write buffers and %0d level write queues checked, %0d shards",
               shard_checks_pkg::record_buffers, shard_checks_pkg::level_queues, SHARDS);
      $error("shard assertions not bound");
    end
  end
endmodule

bind celadon_mbo_tb shard_checks_count #(.SHARDS(mbo_pkg::SHARDS)) u_shard_checks ();

bind shard_record_buffer record_buffer_checks #(.ENTRIES(ENTRIES), .SLOT_W(BANK_SLOT_W)) u_checks (
  .clk        (clk),
  .rst_n      (rst_n),
  .live       (live),
  .slot       (slot),
  .free       (free),
  .allocating (allocating)
);

bind shard_level_queue level_queue_checks #(.DEPTH(DEPTH), .STORED_W($bits(stored_t)), .LEVEL_W(LEVEL_W),
                                          .ENTRY_W($bits(level_t))) u_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .valid        (valid),
  .stored       (stored),
  .pushed       (pushed),
  .pushed_entry (pushed_entry),
  .lookup_level (lookup_level),
  .lookup_hit   (lookup_hit),
  .lookup_entry (lookup_entry)
);
