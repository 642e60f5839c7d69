// Celadon-MBO top level: event parser, directory, dispatch, sequencer, feed buffers, reject
// counters, BIST control, the TAP and the four book shards. The core reset is synchronized here.
// The parser and the feeds fence ev_tready and both feeds' tvalid with synchronizers of their own,
// so that rst_n forces the ports low at once.
module celadon_mbo
  import mbo_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic          ev_tvalid,
  output logic          ev_tready,
  input  logic [255:0]  ev_tdata,

  output logic          feed0_tvalid,
  input  logic          feed0_tready,
  output logic [255:0]  feed0_tdata,
  output logic          feed0_tlast,

  output logic          feed1_tvalid,
  input  logic          feed1_tready,
  output logic [255:0]  feed1_tdata,
  output logic          feed1_tlast,

  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,

  input  logic          scan_en,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  // core reset
  logic test_mode;
  logic core_rst_n;

  mbo_reset_sync u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  // The reserved event bits are not used.
  logic unused_event;
  assign unused_event = ^ev_tdata[255:174];

  // parser and directory
  logic          ready;
  logic          hold;
  logic [4:0]    room_over;
  logic          command_valid;
  logic [1:0]    command_shard;
  command_t      command;
  logic [3:0]    parser_reject;
  logic          parser_busy;
  logic          bist_active;
  logic [5:0]    bist_ce;
  logic          bist_we;
  logic [7:0]    bist_addr;
  logic          bist_wdata;
  logic          bist_expect;
  logic [5:0]    bist_mismatch;

  top_parser u_parser (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_async   (rst_n),
    .scan_en       (scan_en),
    .ev_tvalid     (ev_tvalid),
    .ev_tready     (ev_tready),
    .ev_tdata      (ev_tdata[173:0]),
    .ready         (ready),
    .hold          (hold),
    .room_over     (room_over),
    .command_valid (command_valid),
    .command_shard (command_shard),
    .command       (command),
    .reject        (parser_reject),
    .busy          (parser_busy),
    .bist_mode     (bist_active),
    .bist_ce       (bist_ce[3:0]),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[3:0])
  );

  // dispatch
  logic [SHARDS-1:0] cmd_valid;
  logic [CMD_W-1:0]  cmd_data [SHARDS];
  logic [SHARDS-1:0] cmd_credit;
  logic              order_valid;
  logic [1:0]        order_shard;
  logic              order_pop;
  logic              dispatch_busy;

  top_dispatch u_dispatch (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .command_valid (command_valid),
    .command_shard (command_shard),
    .command       (command),
    .room_over     (room_over),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_credit    (cmd_credit),
    .order_valid   (order_valid),
    .order_shard   (order_shard),
    .order_pop     (order_pop),
    .busy          (dispatch_busy)
  );

  // sequencer
  logic [SHARDS-1:0] ret_valid;
  logic [RET_W-1:0]  ret_data [SHARDS];
  logic [SHARDS-1:0] ret_credit;
  logic              message_valid;
  logic [255:0]      message;
  logic              message_feed;
  logic              message_last;
  logic              message_taken;
  logic [3:0]        shard_reject;
  logic              sequencer_busy;

  top_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .ret_credit    (ret_credit),
    .order_valid   (order_valid),
    .order_shard   (order_shard),
    .order_pop     (order_pop),
    .message_valid (message_valid),
    .message       (message),
    .message_feed  (message_feed),
    .message_last  (message_last),
    .message_taken (message_taken),
    .reject        (shard_reject),
    .busy          (sequencer_busy)
  );

  // feeds
  logic [255:0] feed_data [2];
  logic [1:0]   feed_last;
  logic         feed_busy;

  top_feed u_feed (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .rst_n_async   (rst_n),
    .scan_en       (scan_en),
    .message_valid (message_valid),
    .message       (message),
    .message_feed  (message_feed),
    .message_last  (message_last),
    .message_taken (message_taken),
    .feed_tvalid   ({feed1_tvalid, feed0_tvalid}),
    .feed_ready    ({feed1_tready, feed0_tready}),
    .feed_data     (feed_data),
    .feed_last     (feed_last),
    .busy          (feed_busy),
    .bist_mode     (bist_active),
    .bist_ce       (bist_ce[5:4]),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_expect   (bist_expect),
    .bist_mismatch (bist_mismatch[5:4])
  );

  assign feed0_tdata  = feed_data[0];
  assign feed0_tlast  = feed_last[0];
  assign feed1_tdata  = feed_data[1];
  assign feed1_tlast  = feed_last[1];

  // reject counters
  logic         status_request;
  logic         status_acknowledge;
  logic [127:0] status_data;

  top_status u_status (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .count       ({shard_reject, parser_reject}),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .snapshot    (status_data)
  );

  // BIST control
  logic              bist_start;
  logic              bist_algo;
  logic              bist_taken;
  logic              bist_done;
  logic [61:0]       bist_fail;
  logic [SHARDS-1:0] shard_bist_start;
  logic [SHARDS-1:0] shard_bist_algo;
  logic [SHARDS-1:0] shard_bist_done;
  logic [13:0]       shard_bist_fail [SHARDS];

  top_bist_control u_bist_control (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .start        (bist_start),
    .algo         (bist_algo),
    .taken        (bist_taken),
    .busy         (parser_busy | dispatch_busy | sequencer_busy | feed_busy),
    .ready        (ready),
    .hold         (hold),
    .shard_start  (shard_bist_start),
    .shard_algo   (shard_bist_algo),
    .shard_done   (shard_bist_done),
    .shard_fail   (shard_bist_fail),
    .mem_active   (bist_active),
    .mem_ce       (bist_ce),
    .mem_we       (bist_we),
    .mem_addr     (bist_addr),
    .mem_wdata    (bist_wdata),
    .mem_expect   (bist_expect),
    .mem_mismatch (bist_mismatch),
    .done         (bist_done),
    .fail         (bist_fail)
  );

  // test access port
  mbo_tap u_tap (
    .tck                (tck),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .rst_n              (rst_n),
    .test_mode          (test_mode),
    .bist_start         (bist_start),
    .bist_algo          (bist_algo),
    .bist_taken         (bist_taken),
    .bist_done          (bist_done),
    .bist_fail          (bist_fail),
    .status_request     (status_request),
    .status_acknowledge (status_acknowledge),
    .status_data        (status_data)
  );

  // shard reset, one register at the top's edge toward each shard
  logic [SHARDS-1:0] shard_rst_n;

  always_ff @(posedge clk) begin
    shard_rst_n <= {SHARDS{core_rst_n}};
  end

  // shards
  mbo_shard u_shard0 (
    .clk        (clk),
    .rst_n      (shard_rst_n[0]),
    .cmd_valid  (cmd_valid[0]),
    .cmd_data   (cmd_data[0]),
    .cmd_credit (cmd_credit[0]),
    .ret_valid  (ret_valid[0]),
    .ret_data   (ret_data[0]),
    .ret_credit (ret_credit[0]),
    .bist_start (shard_bist_start[0]),
    .bist_algo  (shard_bist_algo[0]),
    .bist_done  (shard_bist_done[0]),
    .bist_fail  (shard_bist_fail[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  mbo_shard u_shard1 (
    .clk        (clk),
    .rst_n      (shard_rst_n[1]),
    .cmd_valid  (cmd_valid[1]),
    .cmd_data   (cmd_data[1]),
    .cmd_credit (cmd_credit[1]),
    .ret_valid  (ret_valid[1]),
    .ret_data   (ret_data[1]),
    .ret_credit (ret_credit[1]),
    .bist_start (shard_bist_start[1]),
    .bist_algo  (shard_bist_algo[1]),
    .bist_done  (shard_bist_done[1]),
    .bist_fail  (shard_bist_fail[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  mbo_shard u_shard2 (
    .clk        (clk),
    .rst_n      (shard_rst_n[2]),
    .cmd_valid  (cmd_valid[2]),
    .cmd_data   (cmd_data[2]),
    .cmd_credit (cmd_credit[2]),
    .ret_valid  (ret_valid[2]),
    .ret_data   (ret_data[2]),
    .ret_credit (ret_credit[2]),
    .bist_start (shard_bist_start[2]),
    .bist_algo  (shard_bist_algo[2]),
    .bist_done  (shard_bist_done[2]),
    .bist_fail  (shard_bist_fail[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  mbo_shard u_shard3 (
    .clk        (clk),
    .rst_n      (shard_rst_n[3]),
    .cmd_valid  (cmd_valid[3]),
    .cmd_data   (cmd_data[3]),
    .cmd_credit (cmd_credit[3]),
    .ret_valid  (ret_valid[3]),
    .ret_data   (ret_data[3]),
    .ret_credit (ret_credit[3]),
    .bist_start (shard_bist_start[3]),
    .bist_algo  (shard_bist_algo[3]),
    .bist_done  (shard_bist_done[3]),
    .bist_fail  (shard_bist_fail[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // The top's own chains are stitched after synthesis.
  logic unused_scan;
  assign unused_scan    = ^scan_in[19:16];
  assign scan_out[19:16] = 4'd0;

endmodule
