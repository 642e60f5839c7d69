// Each feed owns 256 buffer slots, with even slots in macro 0 and odd slots in macro 1, so the
// reads and writes of a feed both alternate between the macros. Reads win a macro over the write
// from the message register, which then waits a cycle and falls out of step with the reads. A
// message for a feed with nothing buffered skips the macros and goes straight to the feed's
// three-entry output stage, whose head drives the port. The output stages stand at the south end
// of the band, and the strip decides its reads and bypasses from a count of its own.
module top_feed
  import mbo_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_n_async,
  input  logic          scan_en,

  input  logic          message_valid,
  input  logic [255:0]  message,
  input  logic          message_feed,
  input  logic          message_last,
  output logic          message_taken,

  output logic [1:0]    feed_tvalid,
  input  logic [1:0]    feed_ready,
  output logic [255:0]  feed_data [2],
  output logic [1:0]    feed_last,
  output logic          busy,

  input  logic          bist_mode,
  input  logic [1:0]    bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_wdata,
  input  logic          bist_expect,
  output logic [1:0]    bist_mismatch
);

  logic [7:0]   write_pointer [2];
  logic [7:0]   read_pointer [2];
  logic [8:0]   stored [2];
  logic [1:0]   buffered;
  logic [1:0]   full;
  logic [255:0] last_flags [2];
  logic [1:0]   inflight;
  logic [1:0]   inflight_last;
  logic [1:0]   occupancy [2];
  logic [1:0]   used [2];
  logic [1:0]   feed_valid;
  logic [1:0]   read_request;
  logic [1:0]   read_grant;
  logic [1:0]   read_macro;
  logic [1:0]   macro_read;
  logic         turn;
  logic [255:0] read_data [2];

  // read requests and grants
  for (genvar f = 0; f < 2; f++) begin : g_request
    assign read_request[f] = buffered[f] & ({1'b0, used[f]} + {2'b00, inflight[f]} < 3'd3);
    assign read_macro[f]   = read_pointer[f][0];
  end

  always_comb begin
    read_grant = read_request;
    if (&read_request && (read_macro[0] == read_macro[1]))
      read_grant = turn ? 2'b10 : 2'b01;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      turn <= 1'b0;
    else if (&read_request && (read_macro[0] == read_macro[1]))
      turn <= ~turn;
  end

  for (genvar m = 0; m < 2; m++) begin : g_busy
    assign macro_read[m] = (read_grant[0] & (read_macro[0] == 1'(m)))
                         | (read_grant[1] & (read_macro[1] == 1'(m)));
  end

  // message register: bypass, write or wait
  logic       target;
  logic       bypass;
  logic       write_ok;
  logic       write;
  logic       write_macro;
  logic [1:0] enqueue;

  assign target        = message_feed;
  assign bypass        = ~buffered[target] & ~inflight[target] & (used[target] != 2'd3);
  assign write_macro   = write_pointer[target][0];
  assign write_ok      = ~full[target] & ~macro_read[write_macro];
  assign message_taken = message_valid & (bypass | write_ok);
  assign write         = message_valid & ~bypass & write_ok;

  for (genvar f = 0; f < 2; f++) begin : g_enqueue
    assign enqueue[f] = inflight[f] | (message_valid & bypass & (target == 1'(f)));
  end

  // strip copy of the stage occupancy
  // The stages and their count stand at the south end, and the bypass and read decisions taken
  // from the count feed back into it within the cycle. So the strip keeps an exact copy, from what
  // it enqueued less last cycle's pop, which it rebuilds from a register on feed_ready.
  for (genvar f = 0; f < 2; f++) begin : g_count
    logic [1:0] entries;
    logic       valid_last;
    logic       ready_last;

    assign used[f] = entries - {1'b0, valid_last & ready_last};

    always_ff @(posedge clk) begin
      ready_last <= feed_ready[f];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entries    <= 2'd0;
        valid_last <= 1'b0;
      end else begin
        entries    <= used[f] + {1'b0, enqueue[f]};
        valid_last <= used[f] != 2'd0;
      end
    end
  end

  // buffer macros
  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic       macro_write;
    logic       reader;
    logic [7:0] macro_addr;

    assign macro_write = write & (write_macro == 1'(m));
    assign reader      = read_grant[1] & (read_macro[1] == 1'(m));
    assign macro_addr  = macro_write ? {target, write_pointer[target][7:1]}
                                     : {reader, read_pointer[reader][7:1]};

    mbo_sram_256x256 u_buffer (
      .clk           (clk),
      .ce            (macro_write | macro_read[m]),
      .we            (macro_write),
      .addr          (macro_addr),
      .wdata         (message),
      .rdata         (read_data[m]),
      .bist_mode     (bist_mode),
      .bist_ce       (bist_ce[m]),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[m])
    );
  end

  // buffer pointers and last flags
  for (genvar f = 0; f < 2; f++) begin : g_pointer
    logic       feed_write;
    logic [8:0] stored_up;
    logic [8:0] stored_down;
    logic [8:0] stored_next;
    logic       empty_next;
    logic       full_next;

    assign feed_write  = write & (target == 1'(f));
    assign stored_up   = stored[f] + 9'd1;
    assign stored_down = stored[f] - 9'd1;

    // The write and the grant come late in the cycle, so they only pick among the count as it
    // stands, one up and one down, and the compares of the count.
    always_comb begin
      if (feed_write == read_grant[f]) begin
        stored_next = stored[f];
        empty_next  = stored[f] == 9'd0;
        full_next   = stored[f] == 9'd256;
      end else if (read_grant[f]) begin
        stored_next = stored_down;
        empty_next  = stored[f] == 9'd1;
        full_next   = stored[f] == 9'd257;
      end else begin
        stored_next = stored_up;
        empty_next  = stored[f] == 9'd511;
        full_next   = stored[f] == 9'd255;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[f]  <= 8'd0;
        read_pointer[f]   <= 8'd0;
        stored[f]         <= 9'd0;
        buffered[f]       <= 1'b0;
        full[f]           <= 1'b0;
        inflight[f]       <= 1'b0;
        inflight_last[f]  <= 1'b0;
      end else begin
        if (feed_write)
          write_pointer[f] <= write_pointer[f] + 8'd1;
        if (read_grant[f])
          read_pointer[f] <= read_pointer[f] + 8'd1;
        stored[f]         <= stored_next;
        buffered[f]       <= ~empty_next;
        full[f]           <= full_next;
        inflight[f]       <= read_grant[f];
        inflight_last[f]  <= last_flags[f][read_pointer[f]];
      end
    end

    // The flag at the write pointer is free unless the buffer is full, so it follows the
    // message register whether or not the write goes ahead. A full buffer's write pointer
    // names its oldest message, whose flag must stay.
    always_ff @(posedge clk) begin
      if (message_valid && (target == 1'(f)) && !full[f])
        last_flags[f][write_pointer[f]] <= message_last;
    end
  end

  // data selects of the output stages
  // A stage takes the read data of macro m when from_macro[m] is set, else the message. The selects
  // repeat inflight and its macro once for every 32 bits, because one register cannot drive the
  // 257 muxes of a feed within the cycle.
  logic [1:0] from_macro [2][9];

  for (genvar f = 0; f < 2; f++) begin : g_select
    for (genvar g = 0; g < 9; g++) begin : g_group
      always_ff @(posedge clk) begin
        if (!rst_n)
          from_macro[f][g] <= 2'b00;
        else
          from_macro[f][g] <= {read_grant[f] & read_macro[f], read_grant[f] & ~read_macro[f]};
      end
    end
  end

  // output stages
  for (genvar f = 0; f < 2; f++) begin : g_output
    logic [255:0] incoming;
    logic         incoming_last;
    logic         pop;
    logic [1:0]   slot;
    logic [1:0]   load;
    logic [1:0]   shift;
    logic [2:0]   stage_load;
    logic [256:0] stage [3];
    logic         arriving;

    // The stage works out its own enqueue, the same as enqueue[f] but from its own count and the
    // strip's registers, so that the strip's bypass logic does not lie on its paths.
    assign arriving = inflight[f]
                    | (message_valid & (message_feed == 1'(f)) & ~buffered[f] & ~inflight[f]
                       & (occupancy[f] != 2'd3));

    for (genvar g = 0; g < 8; g++) begin : g_incoming
      assign incoming[32*g +: 32] = from_macro[f][g][0] ? read_data[0][32*g +: 32]
                                  : from_macro[f][g][1] ? read_data[1][32*g +: 32]
                                  : message[32*g +: 32];
    end

    assign incoming_last = (from_macro[f][8] != 2'b00) ? inflight_last[f] : message_last;
    assign pop           = feed_valid[f] & feed_ready[f];
    assign slot          = occupancy[f] - {1'b0, pop};
    assign load          = {pop & (occupancy[f] == 2'd3), pop & (occupancy[f] >= 2'd2)};

    assign stage_load[0] = load[0] | (arriving & (slot == 2'd0));
    assign stage_load[1] = load[1] | (arriving & (slot == 2'd1));
    assign stage_load[2] = arriving & (slot == 2'd2);

    for (genvar e = 0; e < 3; e++) begin : g_stage
      logic         load_clk;
      logic [256:0] next;
      logic [256:0] value;

      mbo_clock_gate u_gate (
        .clk         (clk),
        .enable      (stage_load[e]),
        .test_enable (scan_en),
        .gated_clk   (load_clk)
      );

      if (e < 2) begin : g_shift
        assign next = shift[e] ? stage[e+1] : {incoming_last, incoming};
      end else begin : g_tail
        assign next = {incoming_last, incoming};
      end

      always_ff @(posedge load_clk) begin
        value <= next;
      end

      assign stage[e] = value;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        occupancy[f]  <= 2'd0;
        feed_valid[f] <= 1'b0;
      end else begin
        occupancy[f]  <= occupancy[f] + {1'b0, arriving} - {1'b0, pop};
        feed_valid[f] <= (occupancy[f] + {1'b0, arriving} - {1'b0, pop}) != 2'd0;
      end
    end

    // A loading stage shifts exactly when an entry stands behind it (occupancy above e + 1).
    // That select gets registers of its own, so that tready stays off the 257 muxes and the
    // strip's reads of occupancy share no gate with them.
    always_ff @(posedge clk) begin
      if (!rst_n)
        shift <= 2'b00;
      else
        shift <= {(occupancy[f] + {1'b0, arriving} - {1'b0, pop}) == 2'd3,
                  (occupancy[f] + {1'b0, arriving} - {1'b0, pop}) >= 2'd2};
    end

    assign feed_data[f] = stage[0][255:0];
    // tlast is held low with tvalid, so it is never unknown after reset
    assign feed_last[f] = stage[0][256] & feed_valid[f];
  end

  // port fence
  // The end keeps a synchronizer of its own for the release, so that it never crosses the band,
  // and the pin itself takes tvalid down, which is the quickest way from the pin. Test mode needs
  // no bypass here, because a low pin also clears test_mode. The name keeps the synchronizer in
  // the south end's fence and off the scan chains.
  logic released;

  mbo_sync #(.STAGES(2)) feed_valid_sync (
    .clk   (clk),
    .rst_n (rst_n_async),
    .d     (1'b1),
    .q     (released)
  );

  assign feed_tvalid = feed_valid & {2{released & rst_n_async}};

  assign busy = (|buffered) | (|inflight)
              | (used[0] != 2'd0) | (used[1] != 2'd0);

endmodule
