// The parser registers each beat, reads its instrument's directory entry and, over two more
// cycles, maps the price into the ladder, clamps a fill's limit and checks a configuration packet
// before writing it back. Accepted events and purges leave as a command for the owning shard, and
// rejects as a pulse on one of four counters. After reset the four directory macros are cleared
// by a 256-cycle sweep while ev_tready is low.
module top_parser
  import mbo_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_n_async,
  input  logic          scan_en,

  input  logic          ev_tvalid,
  output logic          ev_tready,
  input  logic [173:0]  ev_tdata,
  output logic          ready,

  input  logic          hold,
  input  logic [4:0]    room_over,

  output logic          command_valid,
  output logic [1:0]    command_shard,
  output command_t      command,
  output logic [3:0]    reject,
  output logic          busy,

  input  logic          bist_mode,
  input  logic [3:0]    bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic          bist_wdata,
  input  logic          bist_expect,
  output logic [3:0]    bist_mismatch
);

  // intake
  logic         take;
  logic         take_config;
  logic         config_wait;
  logic         sweeping;
  logic [7:0]   sweep_address;
  logic         valid0;
  logic         valid1;
  logic         valid2;
  logic         north_valid1;
  logic         north_valid2;
  logic [2:0]   pending;

  assign take        = ev_tvalid & ready;
  assign take_config = take & (ev_tdata[2:0] == EV_CONFIG);
  assign pending     = {2'b00, ready} + {2'b00, valid0}
                     + {2'b00, north_valid1} + {2'b00, north_valid2};

  // A configuration packet holds the port for two cycles, so that the next beat reads the
  // directory after the packet's write instead of needing a forwarding path. Dispatch checks its
  // room against every count of pending beats, and the north end picks the answer from copies of
  // valid1 and valid2 of its own, so that no pending beat crosses the band and back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready        <= 1'b0;
      config_wait  <= 1'b0;
      north_valid1 <= 1'b0;
      north_valid2 <= 1'b0;
    end else begin
      ready        <= ~sweeping & ~hold & ~take_config & ~config_wait & room_over[pending];
      config_wait  <= take_config;
      north_valid1 <= valid0;
      north_valid2 <= north_valid1;
    end
  end

  // port fence
  // The end keeps a synchronizer of its own for the release, so that it never crosses the band,
  // and the pin itself takes ev_tready down, which is the quickest way from the pin. Test mode
  // needs no bypass here, because a low pin also clears test_mode. The name keeps the
  // synchronizer in the north end's fence and off the scan chains.
  logic released;

  mbo_sync #(.STAGES(2)) ready_sync (
    .clk   (clk),
    .rst_n (rst_n_async),
    .d     (1'b1),
    .q     (released)
  );

  assign ev_tready = ready & released & rst_n_async;

  // directory sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping      <= 1'b1;
      sweep_address <= 8'd0;
    end else if (sweeping) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hff)
        sweeping <= 1'b0;
    end
  end

  // stage 0: event register
  logic [173:0] beat0;
  /* verilator lint_off UNUSEDSIGNAL */
  event_t       event0;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         clk0;

  mbo_clock_gate u_gate0 (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk0)
  );

  always_ff @(posedge clk0) begin
    beat0 <= ev_tdata;
  end

  assign event0 = event_t'({82'd0, beat0});

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid0 <= 1'b0;
    else
      valid0 <= take;
  end

  // directory macros
  logic           config_write;
  logic [9:0]     write_instrument;
  logic [63:0]    write_entry;
  logic [63:0]    directory_data [4];

  for (genvar m = 0; m < 4; m++) begin : g_directory
    logic       macro_ce;
    logic       macro_we;
    logic [7:0] macro_addr;

    assign macro_we   = sweeping | (config_write & (write_instrument[9:8] == 2'(m)));
    assign macro_ce   = macro_we | (valid0 & (event0.instrument[9:8] == 2'(m)));
    assign macro_addr = sweeping     ? sweep_address :
                        config_write ? write_instrument[7:0] : event0.instrument[7:0];

    mbo_sram_256x64 u_directory (
      .clk           (clk),
      .ce            (macro_ce),
      .we            (macro_we),
      .addr          (macro_addr),
      .wdata         (sweeping ? 64'd0 : write_entry),
      .rdata         (directory_data[m]),
      .bist_mode     (bist_mode),
      .bist_ce       (bist_ce[m]),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[m])
    );
  end

  // stage 1: entry select and price offset
  logic [173:0] beat1;
  /* verilator lint_off UNUSEDSIGNAL */
  event_t       event1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         clk1;

  mbo_clock_gate u_gate1 (
    .clk         (clk),
    .enable      (valid0),
    .test_enable (scan_en),
    .gated_clk   (clk1)
  );

  // the directory bank as a one-hot select, so the read data passes one AND-OR level
  logic [3:0] bank1;

  always_ff @(posedge clk1) begin
    beat1 <= beat0;
    bank1 <= 4'b0001 << event0.instrument[9:8];
  end

  assign event1 = event_t'({82'd0, beat1});

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid1 <= 1'b0;
    else
      valid1 <= valid0;
  end

  entry_t      current;
  logic [25:0] span;
  logic [25:0] span_less;
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t      requested;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [32:0] offset;
  logic [11:0] ladder_end;
  logic        ladder_ok;

  assign current    = entry_t'(({64{bank1[0]}} & directory_data[0]) | ({64{bank1[1]}} & directory_data[1])
                             | ({64{bank1[2]}} & directory_data[2]) | ({64{bank1[3]}} & directory_data[3]));
  assign requested  = entry_t'(event1.entry);
  assign offset     = {1'b0, event1.price} - {1'b0, current.base_price};
  assign span       = {15'd0, current.level_count} << current.tick_log2;
  assign span_less  = {15'd0, current.level_count - 11'd1} << current.tick_log2;
  assign ladder_end = {2'b00, requested.first_level} + {1'b0, requested.level_count};
  assign ladder_ok  = (requested.level_count != 11'd0) & (ladder_end <= 12'd1024);

  // stage 2: ladder checks
  logic [173:0] beat2;
  /* verilator lint_off UNUSEDSIGNAL */
  event_t       event2;
  entry_t       entry2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [32:0]  offset2;
  logic [25:0]  span2;
  logic [25:0]  span_less2;
  logic         apply2;
  logic         purge2;
  logic         clk2;

  mbo_clock_gate u_gate2 (
    .clk         (clk),
    .enable      (valid1),
    .test_enable (scan_en),
    .gated_clk   (clk2)
  );

  always_ff @(posedge clk2) begin
    beat2      <= beat1;
    entry2     <= current;
    offset2    <= offset;
    span2      <= span;
    span_less2 <= span_less;
    apply2     <= current.enable ? ~requested.enable : ladder_ok;
    purge2     <= current.enable & ~requested.enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid2 <= 1'b0;
    else
      valid2 <= valid1;
  end

  assign event2 = event_t'({82'd0, beat2});

  logic        is_config;
  logic        is_invalid;
  logic        needs_ladder;
  logic        below;
  logic [9:0]  ticks;
  logic        remainder;
  logic [9:0]  count_less;
  logic        beyond;
  logic        beyond_ceiling;
  logic        in_ladder;
  logic [9:0]  level_offset;
  logic        level_carry;
  logic        fill_nothing;

  assign is_config    = event2.kind == EV_CONFIG;
  assign is_invalid   = event2.kind > EV_CONFIG;
  assign needs_ladder = (event2.kind == EV_ACCEPT) | (event2.kind == EV_AMEND);

  assign below          = offset2[32];
  assign ticks          = 10'(offset2[24:0] >> entry2.tick_log2);
  assign remainder      = |(offset2[31:0] & ~(32'hffff_ffff << entry2.tick_log2));
  assign count_less     = 10'(entry2.level_count - 11'd1);
  // Comparing the offset with the ladder's span in price avoids waiting for the shift.
  assign beyond         = (|offset2[31:26]) | (offset2[25:0] >= span2);
  assign beyond_ceiling = (|offset2[31:26]) | (offset2[25:0] > span_less2);
  assign in_ladder      = ~below & ~remainder & ~beyond;

  // The level is first_level + offset + carry, added in the next stage. A bid sweep rounds its
  // limit up and an ask sweep rounds it down, towards the best price.
  always_comb begin
    level_offset = ticks;
    level_carry  = 1'b0;
    fill_nothing = 1'b0;
    if (event2.kind == EV_FILL) begin
      if (event2.side == 1'b0) begin
        fill_nothing = ~below & beyond_ceiling;
        level_carry  = ~below & remainder;
        if (below)
          level_offset = 10'd0;
      end else begin
        fill_nothing = below;
        if (beyond)
          level_offset = count_less;
      end
    end
  end

  // configuration write
  assign config_write     = valid2 & is_config & apply2;
  assign write_instrument = event2.instrument;
  assign write_entry      = event2.entry;

  // stage 3: command fields
  logic send;
  logic clk3;

  assign send = valid2 & (is_config ? (apply2 & purge2)
                                    : (~is_invalid & entry2.enable & (in_ladder | ~needs_ladder)));

  mbo_clock_gate u_gate3 (
    .clk         (clk),
    .enable      (valid2),
    .test_enable (scan_en),
    .gated_clk   (clk3)
  );

  logic [2:0]         kind3;
  logic [INSTR_W-1:0] instrument3;
  logic               side3;
  logic               feed3;
  logic [OID_W-1:0]   order_id3;
  logic [LEVEL_W-1:0] level_offset3;
  logic               level_carry3;
  logic [LEVEL_W-1:0] level3;
  logic [PRICE_W-1:0] price3;
  logic [QTY_W-1:0]   quantity3;
  logic [PRICE_W-1:0] aux_price3;
  logic [QTY_W-1:0]   new_quantity3;
  logic [LEVEL_W-1:0] first_level3;
  logic [10:0]        level_count3;
  logic [3:0]         tick_log2_3;

  always_ff @(posedge clk3) begin
    command_shard <= entry2.shard;
    kind3         <= is_config ? CMD_PURGE : event2.kind;
    instrument3   <= event2.instrument;
    side3         <= event2.side;
    feed3         <= entry2.feed;
    order_id3     <= event2.order_id;
    level_offset3 <= level_offset;
    level_carry3  <= level_carry;
    price3        <= event2.price;
    quantity3     <= ((event2.kind == EV_FILL) & fill_nothing) ? '0 : event2.quantity;
    aux_price3    <= (event2.kind == EV_AMEND) ? event2.price : entry2.base_price;
    new_quantity3 <= event2.quantity;
    first_level3  <= entry2.first_level;
    level_count3  <= entry2.level_count;
    tick_log2_3   <= entry2.tick_log2;
  end

  assign level3 = first_level3 + level_offset3 + {9'd0, level_carry3};

  // the sequence number is given at dispatch, and an amend's new level is its level
  always_comb begin
    command              = '0;
    command.kind         = kind3;
    command.instrument   = instrument3;
    command.side         = side3;
    command.feed         = feed3;
    command.order_id     = order_id3;
    command.level        = level3;
    command.price        = price3;
    command.quantity     = quantity3;
    command.new_level    = level3;
    command.aux_price    = aux_price3;
    command.new_quantity = new_quantity3;
    command.first_level  = first_level3;
    command.level_count  = level_count3;
    command.tick_log2    = tick_log2_3;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      reject        <= 4'd0;
    end else begin
      command_valid <= send;
      reject[0]     <= valid2 & needs_ladder & entry2.enable & ~in_ladder;
      reject[1]     <= valid2 & ~is_config & ~is_invalid & ~entry2.enable;
      reject[2]     <= valid2 & is_invalid;
      reject[3]     <= valid2 & is_config & ~apply2;
    end
  end

  assign busy = sweeping | valid0 | valid1 | valid2 | command_valid;

endmodule
