// Level write queue. Stage U pushes changed levels in order. The oldest entry, and the
// second oldest when it sits in another bank, are written in cycles in which neither
// stage M nor the dispatcher may read a level bank. Level data read by the front end is
// merged with the newest entry for the same level, so a waiting entry is never missed.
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
  output logic [1:0]              write_request,
  output level_change_t [1:0]     write_entry,
  input  logic [1:0]              write_fire,
  output logic [3:0]              write_banks,
  output logic [2:0]              count
);

  localparam int DEPTH = 4;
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

  // Forwarding, newest entry last. The compares run on registered levels, beside the bank read.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      lookup_hit[l] = 1'b0;
      lookup_entry[l] = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (valid[i] & (stored[i].level == lookup_level[l])) begin
          lookup_hit[l] = 1'b1;
          lookup_entry[l] = level_t'({17'b0, stored[i].entry});
        end
      end
      for (int p = 0; p < 2; p++) begin
        if (pushed[p] & (pushed_entry[p].level == lookup_level[l])) begin
          lookup_hit[l] = 1'b1;
          lookup_entry[l] = level_t'({17'b0, pushed_entry[p].entry});
        end
      end
    end
  end

  // write requests
  assign write_request[0] = valid[0];
  assign write_request[1] = valid[1] & (stored[1].level[1:0] != stored[0].level[1:0]);

  // Banks the two requests name. The second entry needs no compare here: in the first
  // entry's bank it adds nothing, since the first entry is valid whenever the second is.
  always_comb begin
    write_banks = '0;
    for (int p = 0; p < 2; p++)
      if (valid[p])
        write_banks[stored[p].level[1:0]] = 1'b1;
  end

  for (genvar p = 0; p < 2; p++) begin : g_write
    assign write_entry[p].valid = write_request[p];
    assign write_entry[p].level = stored[p].level;
    assign write_entry[p].entry = level_t'({17'b0, stored[p].entry});
  end

  // compaction of the kept entries and the pushes
  logic [DEPTH+1:0]    keep;
  stored_t [DEPTH+1:0] candidate;
  logic [DEPTH-1:0]    valid_next;
  stored_t [DEPTH-1:0] stored_next;

  always_comb begin
    int position;
    for (int i = 0; i < DEPTH; i++) begin
      keep[i] = valid[i] & ~((i < 2) && write_fire[i]);
      candidate[i] = stored[i];
    end
    for (int p = 0; p < 2; p++) begin
      keep[DEPTH+p] = pushed[p];
      candidate[DEPTH+p] = pushed_entry[p];
    end
    valid_next = '0;
    stored_next = stored;
    position = 0;
    for (int i = 0; i < DEPTH + 2; i++) begin
      if (keep[i] && position < DEPTH) begin
        valid_next[position] = 1'b1;
        stored_next[position] = candidate[i];
        position = position + 1;
      end
    end
  end

  // The clocks open whenever the queue may move, which is known from registers. An entry
  // that does not move is loaded with its own value.
  logic moving;

  assign moving = (|pushed) | (|write_request);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    shard_register #(.WIDTH($bits(stored_t))) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (moving),
      .d       (stored_next[i]),
      .q       (stored[i])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= valid_next;
  end

  // entries, counted ahead for the front end's issue check
  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else
      count <= 3'(valid_next[0]) + 3'(valid_next[1]) + 3'(valid_next[2]) + 3'(valid_next[3])
               + 3'(push[0].valid) + 3'(push[1].valid);
  end

endmodule
