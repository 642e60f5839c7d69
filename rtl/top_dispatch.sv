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
  output logic [4:0]          room_over,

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
  // The count steps in chunks of 11 bits. A chunk steps when every chunk below it is all ones,
  // which a register per chunk keeps, so that no carry runs through all 44 bits in one cycle.
  localparam int CHUNK = 11;
  localparam int CHUNKS = SEQ_W / CHUNK;

  logic [SEQ_W-1:0]  sequence_number;
  logic [CHUNKS-1:0] chunk_full;

  for (genvar c = 0; c < CHUNKS; c++) begin : g_sequence
    logic             step;
    logic [CHUNK-1:0] next;

    if (c == 0) begin : g_first
      assign step = command_valid;
    end else begin : g_upper
      assign step = command_valid & (&chunk_full[c-1:0]);
    end

    assign next = sequence_number[c*CHUNK +: CHUNK] + CHUNK'(1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sequence_number[c*CHUNK +: CHUNK] <= '0;
        chunk_full[c]                     <= 1'b0;
      end else if (step) begin
        sequence_number[c*CHUNK +: CHUNK] <= next;
        chunk_full[c]                     <= &next;
      end
    end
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

  // Each count also keeps its comparisons with 0 to 5 in registers (credit_above), so that the
  // room checks below take only the send of this cycle.
  logic [5:0] credit_above [SHARDS];

  for (genvar s = 0; s < SHARDS; s++) begin : g_credit
    logic [3:0] credit_next;

    assign credit_left[s] = credit[s] - {3'd0, command_valid & (command_shard == 2'(s))};
    assign credit_next    = credit_left[s] + {3'd0, credit_return[s]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit[s] <= 4'(CMD_QUEUE);
        for (int p = 0; p < 6; p++)
          credit_above[s][p] <= CMD_QUEUE > p;
      end else begin
        credit[s] <= credit_next;
        for (int p = 0; p < 6; p++)
          credit_above[s][p] <= credit_next > 4'(p);
      end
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

  // The sequencer's pop comes late in the cycle, so the count is worked out both for a head
  // that stays and for one that loads, and the pop only picks between them.
  logic [PTR:0] unused_kept;
  logic [PTR:0] unused_loaded;

  assign unused_kept   = unused_slots - (PTR+1)'(command_valid);
  assign unused_loaded = stored ? unused_kept + (PTR+1)'(1) : unused_slots;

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
      unused_slots <= head_load ? unused_loaded : unused_kept;
      many_unused  <= head_load ? (unused_loaded > (PTR+1)'(7)) : (unused_kept > (PTR+1)'(7));
      if (head_load)
        order_valid <= stored | command_valid;
    end
  end

  // Every command is written at the write pointer, also one that goes straight to the head, so
  // that the sequencer's pop stays off the entries' enables. That slot is free whenever the
  // store is empty, and the pointer only moves on a push.
  always_ff @(posedge clk) begin
    if (command_valid)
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

  // room for new beats
  // The room is the least of the queue's room (saturated at 7) and every shard's credits, and the
  // parser only asks whether it exceeds the 0 to 4 beats that may still come. So each count is
  // checked against all of them side by side, rather than through a chain of minimums.
  logic [2:0] queue_room;

  assign queue_room = many_unused ? 3'd7 : order_free;

  for (genvar p = 0; p < 5; p++) begin : g_room
    logic [SHARDS-1:0] credit_over;

    // A send leaves credit - 1, which is above p when the credit is above p + 1, or when it
    // was 0 and wraps.
    for (genvar s = 0; s < SHARDS; s++) begin : g_over
      assign credit_over[s] = (command_valid & (command_shard == 2'(s)))
                            ? (~credit_above[s][0] | credit_above[s][p+1])
                            : credit_above[s][p];
    end

    assign room_over[p] = (queue_room > 3'(p)) & (&credit_over);
  end

  assign busy = order_valid | (|cmd_valid);

endmodule
