// Command queue: eight entries behind a head register that also holds the command's way
// hashes, so that the front end issues from registers. While the shard is quiet a
// command may instead go straight from the input register (the fast path). The read and
// write pointers and the count are one-hot, so the late pop and fast-path decisions from
// the front end only shift them.
module shard_command_queue
  import mbo_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 in_valid,
  input  command_t             in_command,
  output logic                 head_valid,
  output command_t             head_command,
  output logic [WAYS-1:0][8:0] head_hash,
  output logic                 head_load,
  input  logic                 pop,
  output logic                 fast_valid,
  input  logic                 take_fast,
  output logic                 credit
);

  logic [CMD_QUEUE-1:0][CMD_W-1:0] entry;
  logic [CMD_QUEUE-1:0] first;
  logic [CMD_QUEUE-1:0] tail;
  logic [CMD_QUEUE:0]   count;
  logic                 empty;
  logic [WAYS-1:0][8:0] hash_next;

  assign empty = count[0];

  // the input register goes to the head, behind the entries, unless taken at once
  assign fast_valid = in_valid & empty & ~head_valid;

  logic                 from_entries;
  logic                 push;
  logic                 take;
  command_t             oldest;
  command_t             head_next;
  logic [WAYS-1:0][8:0] oldest_hash;
  logic [WAYS-1:0][8:0] in_hash;

  assign head_load = (~head_valid | pop) & (~empty | (in_valid & ~take_fast));
  assign from_entries = ~empty;
  assign push = in_valid & ~take_fast & ~(head_load & empty);
  assign take = head_load & from_entries;
  assign head_next = from_entries ? oldest : in_command;

  always_comb begin
    oldest = '0;
    for (int i = 0; i < CMD_QUEUE; i++)
      if (first[i])
        oldest = oldest | command_t'(entry[i]);
  end

  for (genvar i = 0; i < CMD_QUEUE; i++) begin : g_entry
    shard_register #(.WIDTH(CMD_W)) u_entry (
      .clk     (clk),
      .scan_en (scan_en),
      .enable  (push & tail[i]),
      .d       (in_command),
      .q       (entry[i])
    );
  end

  // both hashes are made before the late choice of the source
  for (genvar w = 0; w < WAYS; w++) begin : g_hash
    assign oldest_hash[w] = way_hash(oldest.order_id, w);
    assign in_hash[w] = way_hash(in_command.order_id, w);
    assign hash_next[w] = from_entries ? oldest_hash[w] : in_hash[w];
  end

  shard_register #(.WIDTH(CMD_W + WAYS * 9)) u_head (
    .clk     (clk),
    .scan_en (scan_en),
    .enable  (head_load),
    .d       ({head_next, hash_next}),
    .q       ({head_command, head_hash})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= CMD_QUEUE'(1);
      tail <= CMD_QUEUE'(1);
      count <= (CMD_QUEUE + 1)'(1);
      head_valid <= 1'b0;
    end else begin
      if (push)
        tail <= {tail[CMD_QUEUE-2:0], tail[CMD_QUEUE-1]};
      if (take)
        first <= {first[CMD_QUEUE-2:0], first[CMD_QUEUE-1]};
      if (push & ~take)
        count <= {count[CMD_QUEUE-1:0], 1'b0};
      else if (take & ~push)
        count <= {1'b0, count[CMD_QUEUE:1]};
      if (head_load)
        head_valid <= 1'b1;
      else if (pop)
        head_valid <= 1'b0;
    end
  end

  assign credit = pop | take_fast;

endmodule
