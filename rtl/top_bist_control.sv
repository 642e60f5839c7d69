// BIST control. A start from the TAP is synchronized and taken only when no test is running; the
// port is then held closed until every accepted event has been published, after which the four
// shards and the top's own controller test their macros together. Done and the 62 fail flags are
// gathered once every controller reports, and stay until the next start or a core reset.
module top_bist_control
  import mbo_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic                algo,
  output logic                taken,

  input  logic                busy,
  input  logic                ready,
  output logic                hold,

  output logic [SHARDS-1:0]   shard_start,
  output logic [SHARDS-1:0]   shard_algo,
  input  logic [SHARDS-1:0]   shard_done,
  input  logic [13:0]         shard_fail [SHARDS],

  output logic                mem_active,
  output logic [5:0]          mem_ce,
  output logic                mem_we,
  output logic [7:0]          mem_addr,
  output logic                mem_wdata,
  output logic                mem_expect,
  input  logic [5:0]          mem_mismatch,

  output logic                done,
  output logic [61:0]         fail
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    DRAIN = 2'd1,
    RUN   = 2'd2,
    DONE  = 2'd3
  } state_t;

  state_t            state;
  logic              start_sync;
  logic              take;
  logic              algorithm;
  logic              quiet;
  logic              launch;
  logic [SHARDS-1:0] done_in;
  logic [13:0]       fail_in [SHARDS];
  logic [SHARDS-1:0] armed;
  logic              top_done;
  logic [5:0]        top_fail;
  logic              finished;

  mbo_sync #(.STAGES(2)) u_start (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (start),
    .q     (start_sync)
  );

  // The algorithm bit is written with start and is stable by the time start_sync rises.
  assign take = start_sync & ~taken & ((state == IDLE) | (state == DONE));

  // Quiet needs ready low as well, so that no beat can slip in behind the last busy cycle.
  assign quiet = (state == DRAIN) & ~busy & ~ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      taken     <= 1'b0;
      algorithm <= 1'b0;
      launch    <= 1'b0;
    end else begin
      taken  <= start_sync & (taken | take);
      launch <= quiet;
      if (take)
        algorithm <= algo;
      case (state)
        IDLE, DONE: if (take) state <= DRAIN;
        DRAIN:      if (quiet) state <= RUN;
        RUN:        if (finished) state <= DONE;
        default:    state <= IDLE;
      endcase
    end
  end

  assign hold = state != IDLE;

  // shard ports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shard_start <= '0;
      shard_algo  <= '0;
      done_in     <= '0;
    end else begin
      shard_start <= {SHARDS{launch}};
      shard_algo  <= {SHARDS{algorithm}};
      done_in     <= shard_done;
    end
  end

  always_ff @(posedge clk) begin
    fail_in <= shard_fail;
  end

  // A shard's done from an earlier test stays high until a few cycles after the launch, so it
  // only counts once it has been seen low since the start was taken. The bits must already be
  // clear when the state enters RUN, or the old dones would end the test in its first cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || take)
      armed <= '0;
    else
      armed <= armed | ~done_in;
  end

  assign finished = (state == RUN) & top_done & (&(armed & done_in));

  // top macros
  mbo_bist #(.MACROS(6)) u_bist (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (launch),
    .algo       (algorithm),
    .active     (mem_active),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_expect (mem_expect),
    .mismatch   (mem_mismatch),
    .done       (top_done),
    .fail       (top_fail)
  );

  // results
  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      done <= 1'b0;
      fail <= '0;
    end else if (finished) begin
      done <= 1'b1;
      fail <= {fail_in[3], fail_in[2], fail_in[1], fail_in[0], top_fail};
    end
  end

endmodule
