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

  // Forwarding from the newest matching entry, the pushes being newer than every entry. The
  // compares run on registered levels, beside the bank read, and pick the entry one-hot.
  always_comb begin
    for (int l = 0; l < 2; l++) begin
      logic [DEPTH+1:0]    match;
      logic [DEPTH+1:0]    pick;
      stored_t [DEPTH+1:0] source;
      for (int i = 0; i < DEPTH; i++) begin
        match[i] = valid[i] & (stored[i].level == lookup_level[l]);
        source[i] = stored[i];
      end
      for (int p = 0; p < 2; p++) begin
        match[DEPTH+p] = pushed[p] & (pushed_entry[p].level == lookup_level[l]);
        source[DEPTH+p] = pushed_entry[p];
      end
      for (int k = 0; k < DEPTH + 2; k++) begin
        logic newer;
        newer = 1'b0;
        for (int n = k + 1; n < DEPTH + 2; n++)
          newer = newer | match[n];
        pick[k] = match[k] & ~newer;
      end
      lookup_hit[l] = |match;
      lookup_entry[l] = '0;
      for (int k = 0; k < DEPTH + 2; k++)
        if (pick[k])
          lookup_entry[l] = lookup_entry[l] | level_t'({17'b0, source[k].entry});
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

  // Compaction of the kept entries and the pushes. The queue is built for each number of
  // entries written, from registers alone, and the late write grant picks one. The second
  // entry is written only beside the first, so two written means the first two.
  logic [2:0][DEPTH-1:0]    valid_shifted;
  stored_t [2:0][DEPTH-1:0] stored_shifted;
  logic [2:0][2:0]          count_shifted;
  logic [DEPTH-1:0]         valid_next;
  stored_t [DEPTH-1:0]      stored_next;
  logic [2:0]               kept_count;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      logic [DEPTH+1:0]    keep;
      stored_t [DEPTH+1:0] candidate;
      int position;
      for (int i = 0; i < DEPTH; i++) begin
        keep[i] = valid[i] & (i >= s);
        candidate[i] = stored[i];
      end
      for (int p = 0; p < 2; p++) begin
        keep[DEPTH+p] = pushed[p];
        candidate[DEPTH+p] = pushed_entry[p];
      end
      valid_shifted[s] = '0;
      stored_shifted[s] = stored;
      position = 0;
      for (int i = 0; i < DEPTH + 2; i++) begin
        if (keep[i] && position < DEPTH) begin
          valid_shifted[s][position] = 1'b1;
          stored_shifted[s][position] = candidate[i];
          position = position + 1;
        end
      end
      count_shifted[s] = 3'(position);
    end
  end

  always_comb begin
    if (write_fire[1]) begin
      valid_next = valid_shifted[2];
      stored_next = stored_shifted[2];
      kept_count = count_shifted[2];
    end else if (write_fire[0]) begin
      valid_next = valid_shifted[1];
      stored_next = stored_shifted[1];
      kept_count = count_shifted[1];
    end else begin
      valid_next = valid_shifted[0];
      stored_next = stored_shifted[0];
      kept_count = count_shifted[0];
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

  // Entries, counted ahead for the front end's issue check. The count of the kept entries is
  // ready early, and the late pushes of stage U only pick one of three sums.

  always_ff @(posedge clk) begin
    if (!rst_n)
      count <= '0;
    else if (push[0].valid & push[1].valid)
      count <= kept_count + 3'd2;
    else if (push[0].valid | push[1].valid)
      count <= kept_count + 3'd1;
    else
      count <= kept_count;
  end

endmodule
