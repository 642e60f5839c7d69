// Command dispatch. Each command gets the next sequence number and goes out through the register
// at the top's edge toward its shard, while its shard number is pushed into the event order queue
// that the sequencer follows. Command credits are counted per shard, and the room left in the
// credits and the queue is handed back to the parser, which stops taking beats before either runs out.
module top_dispatch
  import mbo_pkg::*;
#(
  parameter int ORDER_DEPTH = 64
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                command_valid,
  input  logic [1:0]          command_shard,
  input  command_t            command,
  output logic [2:0]          room,

  output logic [SHARDS-1:0]   cmd_valid,
  output logic [CMD_W-1:0]    cmd_data [SHARDS],
  input  logic [SHARDS-1:0]   cmd_credit,

  output logic                order_valid,
  output logic [1:0]          order_shard,
  input  logic                order_pop,
  output logic                busy
);

  localparam int PTR = $clog2(ORDER_DEPTH);

  // sequence numbers
  logic [SEQ_W-1:0] sequence_number;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sequence_number <= '0;
    else if (command_valid)
      sequence_number <= sequence_number + SEQ_W'(1);
  end

  // command registers toward the shards
  command_t numbered;

  always_comb begin
    numbered         = command;
    numbered.seq_num = sequence_number;
  end

  for (genvar s = 0; s < SHARDS; s++) begin : g_shard
    logic       send;
    logic       load_clk;
    command_t   data;

    assign send = command_valid & (command_shard == 2'(s));

    mbo_clock_gate u_gate (
      .clk         (clk),
      .enable      (send),
      .test_enable (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      data <= numbered;
    end

    assign cmd_data[s] = data;

    always_ff @(posedge clk) begin
      if (!rst_n)
        cmd_valid[s] <= 1'b0;
      else
        cmd_valid[s] <= send;
    end
  end

  // command credits
  logic [SHARDS-1:0] credit_return;
  logic [3:0]        credit [SHARDS];
  logic [3:0]        credit_left [SHARDS];

  always_ff @(posedge clk) begin
    if (!rst_n)
      credit_return <= '0;
    else
      credit_return <= cmd_credit;
  end

  for (genvar s = 0; s < SHARDS; s++) begin : g_credit
    assign credit_left[s] = credit[s] - {3'd0, command_valid & (command_shard == 2'(s))};

    always_ff @(posedge clk) begin
      if (!rst_n)
        credit[s] <= 4'(CMD_QUEUE);
      else
        credit[s] <= credit_left[s] + {3'd0, credit_return[s]};
    end
  end

  // event order queue, with its head in a register of its own
  logic [1:0]     order_shards [ORDER_DEPTH];
  logic [PTR-1:0] write_pointer;
  logic [PTR-1:0] read_pointer;
  logic           stored;
  logic [PTR:0]   unused_slots;
  logic           many_unused;
  logic [2:0]     order_free;
  logic           head_load;
  logic           head_from_store;
  logic           store_push;

  assign head_load       = ~order_valid | order_pop;
  assign stored          = unused_slots != (PTR+1)'(ORDER_DEPTH);
  assign head_from_store = head_load & stored;
  assign store_push      = command_valid & ~(head_load & ~stored);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      unused_slots  <= (PTR+1)'(ORDER_DEPTH);
      many_unused   <= 1'b1;
      order_valid   <= 1'b0;
    end else begin
      if (store_push)
        write_pointer <= write_pointer + PTR'(1);
      if (head_from_store)
        read_pointer <= read_pointer + PTR'(1);
      unused_slots <= unused_slots - (PTR+1)'(store_push) + (PTR+1)'(head_from_store);
      many_unused  <= unused_slots - (PTR+1)'(store_push) + (PTR+1)'(head_from_store) > (PTR+1)'(7);
      if (head_load)
        order_valid <= stored | command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (store_push)
      order_shards[write_pointer] <= command_shard;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      order_shard <= 2'd0;
    else if (head_load)
      order_shard <= stored ? order_shards[read_pointer] : command_shard;
  end

  // only read while no more than 7 slots are unused
  assign order_free = unused_slots[2:0] - {2'b00, command_valid};

  // room for new beats, saturated at 7
  always_comb begin
    room = many_unused ? 3'd7 : order_free;
    for (int s = 0; s < SHARDS; s++) begin
      if (credit_left[s] < {1'b0, room})
        room = credit_left[s][2:0];
    end
  end

  assign busy = order_valid | (|cmd_valid);

endmodule
