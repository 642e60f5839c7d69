// Sequencer. Return beats are registered at the top's edge and queued per shard (4 beats, one
// return credit each). The head of the event order queue names the shard that holds the oldest
// unfinished event, and that shard's beats are taken one slot a cycle, until the slot marked
// last, into the message register. A shard's reject status is counted when its event ends.
module top_sequencer
  import mbo_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic [SHARDS-1:0]   ret_valid,
  input  logic [RET_W-1:0]    ret_data [SHARDS],
  output logic [SHARDS-1:0]   ret_credit,

  input  logic                order_valid,
  input  logic [1:0]          order_shard,
  output logic                order_pop,

  output logic                message_valid,
  output logic [255:0]        message,
  output logic                message_feed,
  output logic                message_last,
  input  logic                message_taken,

  output logic [3:0]          reject,
  output logic                busy
);

  // Header fields other than the slot flags and status repeat what the deltas carry, so only
  // those are kept.
  typedef struct packed {
    message_t    delta1;
    message_t    delta0;
    logic [2:0]  status;
    slot_flags_t slot1;
    slot_flags_t slot0;
  } beat_t;

  beat_t             head [SHARDS];
  logic [SHARDS-1:0] head_valid;
  logic [SHARDS-1:0] beat_pop;

  // return queues
  for (genvar s = 0; s < SHARDS; s++) begin : g_queue
    logic        input_valid;
    beat_t       input_beat;
    beat_t       entries [RET_QUEUE];
    logic [1:0]  write_pointer;
    logic [1:0]  read_pointer;
    logic [2:0]  count;
    logic        queued;
    logic        write;

    // unused header fields
    logic unused_header;
    assign unused_header = ^{ret_data[s][127:63], ret_data[s][53:0]};

    always_ff @(posedge clk) begin
      if (!rst_n)
        input_valid <= 1'b0;
      else
        input_valid <= ret_valid[s];
    end

    always_ff @(posedge clk) begin
      input_beat <= beat_t'({ret_data[s][639:128], ret_data[s][62:54]});
    end

    assign write = input_valid & ~(beat_pop[s] & ~queued);

    // The free entry at the write pointer takes every incoming beat, also one that is passed
    // straight on, which keeps the slow pop logic off the clock gates.
    for (genvar e = 0; e < RET_QUEUE; e++) begin : g_entry
      logic  load_clk;
      beat_t entry;

      mbo_clock_gate u_gate (
        .clk         (clk),
        .enable      (input_valid & (write_pointer == 2'(e))),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
      );

      always_ff @(posedge load_clk) begin
        entry <= input_beat;
      end

      assign entries[e] = entry;
    end

    logic [2:0] count_next;

    assign count_next = count + {2'd0, write} - {2'd0, beat_pop[s] & queued};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= 2'd0;
        read_pointer  <= 2'd0;
        count         <= 3'd0;
        queued        <= 1'b0;
      end else begin
        if (write)
          write_pointer <= write_pointer + 2'd1;
        if (beat_pop[s] & queued)
          read_pointer <= read_pointer + 2'd1;
        count  <= count_next;
        queued <= count_next != 3'd0;
      end
    end

    // an empty queue passes the registered beat straight on
    assign head_valid[s] = queued | input_valid;
    assign head[s]       = queued ? entries[read_pointer] : input_beat;
  end

  // slot selection
  logic  second;
  beat_t beat;
  logic  active;
  logic  emit;
  logic  step;
  logic  event_end;
  logic  free;

  assign beat   = head[order_shard];
  assign active = order_valid & head_valid[order_shard];
  assign free   = ~message_valid | message_taken;

  always_comb begin
    if (second) begin
      emit      = active;
      event_end = beat.slot1.last;
    end else begin
      emit      = active & beat.slot0.valid;
      event_end = beat.slot0.last & ~beat.slot1.valid;
    end
  end

  assign step      = active & (~emit | free);
  assign order_pop = step & event_end;

  always_comb begin
    beat_pop = '0;
    beat_pop[order_shard] = step & (second | ~beat.slot0.valid | ~beat.slot1.valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      second <= 1'b0;
    else if (step)
      second <= ~second & beat.slot0.valid & beat.slot1.valid;
  end

  // message register
  logic load;
  logic message_clk;

  assign load = emit & free;

  // Whenever the register is free it may load, as message_valid says whether it took a message.
  mbo_clock_gate u_gate (
    .clk         (clk),
    .enable      (free),
    .test_enable (scan_en),
    .gated_clk   (message_clk)
  );

  always_ff @(posedge message_clk) begin
    message      <= second ? beat.delta1 : beat.delta0;
    message_feed <= second ? beat.slot1.feed : beat.slot0.feed;
    message_last <= second ? beat.slot1.last : beat.slot0.last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      message_valid <= 1'b0;
    else if (free)
      message_valid <= load;
  end

  // credits and reject counts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_credit <= '0;
      reject     <= 4'd0;
    end else begin
      ret_credit <= beat_pop;
      reject[0]  <= order_pop & (beat.status == ST_UNKNOWN_ORDER);
      reject[1]  <= order_pop & (beat.status == ST_DUPLICATE);
      reject[2]  <= order_pop & (beat.status == ST_TABLE_FULL);
      reject[3]  <= order_pop & ((beat.status == ST_SIDE_CONFLICT) | (beat.status == ST_BAD_AMEND));
    end
  end

  assign busy = (|head_valid) | second | message_valid;

endmodule
