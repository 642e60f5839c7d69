// Book shard: order and level tables for a quarter of the instruments, the front end,
// the sweep dispatcher with its walk engines, the delta reorder buffer and the memory
// BIST. Every port is registered at the shard's edge.
module mbo_shard
  import mbo_pkg::*;
  import shard_pkg::*;
#(
  parameter int WALK_ENGINES = 2
) (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          cmd_valid,
  input  logic [255:0]  cmd_data,
  output logic          cmd_credit,
  output logic          ret_valid,
  output logic [639:0]  ret_data,
  input  logic          ret_credit,
  input  logic          bist_start,
  input  logic          bist_algo,
  output logic          bist_done,
  output logic [13:0]   bist_fail,
  input  logic          scan_en,
  input  logic [3:0]    scan_in,
  output logic [3:0]    scan_out
);

  localparam int ENGINES = WALK_ENGINES;
  localparam int BUFFER_ENTRIES = 16;

  // ---------------------------------------------------------------------------
  // boundary registers

  logic          reset_n;
  logic          command_valid;
  command_t      command;
  logic          return_credit;
  logic          start_q;
  logic          algo_q;
  logic          credit_out;
  logic          done_out;
  logic [13:0]   fail_out;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_valid <= 1'b0;
      return_credit <= 1'b0;
      start_q <= 1'b0;
      cmd_credit <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      command_valid <= cmd_valid;
      return_credit <= ret_credit;
      start_q <= bist_start;
      cmd_credit <= credit_out;
      bist_done <= done_out;
      bist_fail <= fail_out;
    end
  end

  // the command is taken every cycle: a gate enabled straight from the port would leave
  // the enable no time after the port's budget
  always_ff @(posedge clk) begin
    algo_q <= bist_algo;
    command <= cmd_data;
  end

  // the flow stitches the scan chains
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_scan;
  assign unused_scan = ^scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  // ---------------------------------------------------------------------------
  // command queue and front end

  logic                 head_valid;
  command_t             head_command;
  logic [WAYS-1:0][8:0] head_hash;
  logic                 head_load;
  logic                 pop;
  logic                 fast_valid;
  logic                 take_fast;

  shard_command_queue u_queue (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .in_valid     (command_valid),
    .in_command   (command),
    .head_valid   (head_valid),
    .head_command (head_command),
    .head_hash    (head_hash),
    .head_load    (head_load),
    .pop          (pop),
    .fast_valid   (fast_valid),
    .take_fast    (take_fast),
    .credit       (credit_out)
  );

  logic [7:0][127:0] record_rdata;
  logic [3:0][127:0] level_rdata;
  logic [LEVELS-1:0] level_valid;
  logic [LEVELS-1:0] level_side;

  logic [7:0]                       way_claim;
  logic [WAYS-1:0]                  way_read;
  logic                             buffer_idle;
  logic [WAYS-1:0][BANK_SLOT_W-1:0] issue_slot;
  logic [WAYS-1:0]                  issue_slot_valid;
  logic [WAYS-1:0][8:0]             way_index;
  logic                             new_level_read;
  logic [3:0]                       level_write_busy;
  logic [LEVEL_W-1:0]               new_level_index;
  logic [OID_W-1:0]                 lookup_order_id;
  logic [LEVEL_W-1:0]               lookup_new_level;
  logic [LEVEL_W-1:0]               lookup_first_level;
  logic [11:0]                      lookup_ladder_end;
  logic [WAYS-1:0][BANK_SLOT_W-1:0] lookup_slot;
  logic [WAYS-1:0][15:0]            lookup_row;
  logic [WAYS-1:0][31:0]            lookup_column;
  logic [WAYS-1:0]                  slot_valid;
  logic                             stash_hit;
  logic [4:0]                       stash_hit_index;
  record_t                          stash_hit_record;
  logic [1:0]                       stash_hit_checks;
  logic                             stash_free;
  logic [4:0]                       stash_free_index;
  logic [WAYS-1:0]                  buffer_hit;
  logic [WAYS-1:0]                  buffer_match;
  record_change_t [WAYS-1:0]        buffer_entry;
  logic [4:0]                       buffer_free;
  logic                             front_level_read;
  logic [LEVEL_W-1:0]               front_level_index;
  logic [1:0][LEVEL_W-1:0]          queue_lookup_level;
  logic [1:0]                       queue_hit;
  level_t [1:0]                     queue_entry;
  logic [3:0]                       queue_count;
  logic                             hint_valid;
  pointer_t [1:0]                   hint_pointer;
  logic                             set_valid;
  pointer_t                         set_pointer;
  logic                             clear_valid;
  pointer_t                         clear_pointer;
  record_change_t [3:0]             change;
  logic [1:0]                       level_write;
  logic [1:0][LEVEL_W-1:0]          level_write_index;
  logic [1:0]                       level_write_valid;
  logic [1:0]                       level_write_side;
  level_change_t [1:0]              queue_push;
  logic                             front_reserve;
  event_header_t                    front_header;
  logic                             front_ok;
  logic [TICKET_W-1:0]              reserve_ticket;
  logic [SLOT_W-1:0]                reserve_base;
  logic                             deliver;
  logic [TICKET_W-1:0]              deliver_ticket;
  logic                             deliver_message_valid;
  message_t                         deliver_message;
  logic [2:0]                       deliver_status;
  logic                             dispatcher_busy;
  logic                             sweep_active;
  logic [INSTR_W-1:0]               swept_instrument;
  logic [SEQ_W-1:0]                 swept_seq_num;
  logic [ENGINES-1:0]               engine_idle;
  logic [ENGINES-1:0]               engine_start;
  logic [ENGINES-1:0]               engine_single;
  walk_job_t                        job;
  logic                             sweep_start;
  logic                             sweep_early;
  command_t                         sweep_command;
  logic [10:0]                      sweep_low;
  logic [10:0]                      sweep_high;
  logic                             front_busy;

  shard_front_end #(.ENGINES(ENGINES)) u_front (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head_command          (head_command),
    .head_hash             (head_hash),
    .head_load             (head_load),
    .pop                   (pop),
    .fast_valid            (fast_valid),
    .fast_command          (command),
    .take_fast             (take_fast),
    .buffer_idle           (buffer_idle),
    .way_claim             (way_claim),
    .way_read              (way_read),
    .way_index              (way_index),
    .new_level_read        (new_level_read),
    .level_write_busy      (level_write_busy),
    .new_level_index       (new_level_index),
    .issue_slot            (issue_slot),
    .issue_slot_valid      (issue_slot_valid),
    .lookup_order_id       (lookup_order_id),
    .lookup_new_level      (lookup_new_level),
    .lookup_first_level    (lookup_first_level),
    .lookup_ladder_end     (lookup_ladder_end),
    .lookup_slot           (lookup_slot),
    .lookup_row            (lookup_row),
    .lookup_column         (lookup_column),
    .slot_valid            (slot_valid),
    .stash_hit             (stash_hit),
    .stash_hit_index       (stash_hit_index),
    .stash_hit_record      (stash_hit_record),
    .stash_hit_checks      (stash_hit_checks),
    .stash_free            (stash_free),
    .stash_free_index      (stash_free_index),
    .buffer_hit            (buffer_hit),
    .buffer_match          (buffer_match),
    .buffer_entry          (buffer_entry),
    .buffer_free           (buffer_free),
    .record_rdata          (record_rdata),
    .level_read            (front_level_read),
    .level_index           (front_level_index),
    .level_rdata           (level_rdata),
    .queue_lookup_level    (queue_lookup_level),
    .queue_hit             (queue_hit),
    .queue_entry           (queue_entry),
    .queue_count           (queue_count),
    .level_valid           (level_valid),
    .level_side            (level_side),
    .hint_valid            (hint_valid),
    .hint_pointer          (hint_pointer),
    .set_valid             (set_valid),
    .set_pointer           (set_pointer),
    .clear_valid           (clear_valid),
    .clear_pointer         (clear_pointer),
    .change                (change),
    .level_write           (level_write),
    .level_write_index     (level_write_index),
    .level_write_valid     (level_write_valid),
    .level_write_side      (level_write_side),
    .queue_push            (queue_push),
    .reserve               (front_reserve),
    .reserve_header        (front_header),
    .reserve_ok            (front_ok),
    .reserve_ticket        (reserve_ticket),
    .deliver               (deliver),
    .deliver_ticket        (deliver_ticket),
    .deliver_message_valid (deliver_message_valid),
    .deliver_message       (deliver_message),
    .deliver_status        (deliver_status),
    .dispatcher_busy       (dispatcher_busy),
    .sweep_active          (sweep_active),
    .swept_instrument      (swept_instrument),
    .engine_idle           (engine_idle),
    .engine_start          (engine_start),
    .engine_single         (engine_single),
    .job_level             (job.level),
    .job_head              (job.entry.head),
    .sweep_start           (sweep_start),
    .sweep_early           (sweep_early),
    .sweep_command         (sweep_command),
    .sweep_low             (sweep_low),
    .sweep_high            (sweep_high),
    .front_busy            (front_busy)
  );

  // ---------------------------------------------------------------------------
  // tables held in flip-flops

  logic [ENGINES-1:0]          delta_valid;
  delta_t [ENGINES-1:0]        delta;
  logic [ENGINES-1:0]          delta_retire;
  pointer_t [ENGINES-1:0]      delta_pointer;
  logic [ENGINES-1:0]          delta_taken;

  logic                engine_clear;
  pointer_t            engine_clear_pointer;
  logic                stash_read;
  logic                stash_read_head;
  logic [4:0]          stash_head_index;
  logic [4:0]          stash_read_index;
  record_t             stash_rdata;
  logic                stash_write;
  logic [4:0]          stash_write_index;
  logic [QTY_W-1:0]    stash_write_quantity;
  logic                level_clear;
  logic [LEVEL_W-1:0]  level_clear_index;

  shard_record_state #(.ENGINES(ENGINES)) u_records (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .issue_slot            (issue_slot),
    .issue_slot_valid      (issue_slot_valid),
    .lookup_order_id       (lookup_order_id),
    .lookup_new_level      (lookup_new_level),
    .lookup_first_level    (lookup_first_level),
    .lookup_ladder_end     (lookup_ladder_end),
    .lookup_row            (lookup_row),
    .lookup_column         (lookup_column),
    .slot_valid            (slot_valid),
    .stash_hit             (stash_hit),
    .stash_hit_index       (stash_hit_index),
    .stash_hit_record      (stash_hit_record),
    .stash_hit_checks      (stash_hit_checks),
    .stash_free            (stash_free),
    .stash_free_index      (stash_free_index),
    .hint_valid            (hint_valid),
    .hint_pointer          (hint_pointer),
    .set_valid             (set_valid),
    .set_pointer           (set_pointer),
    .clear_valid           (clear_valid),
    .clear_pointer         (clear_pointer),
    .change                (change),
    .engine_hint           (delta_valid & delta_retire),
    .engine_hint_pointer   (delta_pointer),
    .engine_clear          (engine_clear),
    .engine_clear_pointer  (engine_clear_pointer),
    .engine_read           (stash_read),
    .engine_read_head      (stash_read_head),
    .engine_head_index     (stash_head_index),
    .engine_read_index     (stash_read_index),
    .engine_read_record    (stash_rdata),
    .engine_write          (stash_write),
    .engine_write_index    (stash_write_index),
    .engine_write_quantity (stash_write_quantity)
  );

  shard_level_state u_levels (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .level_valid        (level_valid),
    .level_side         (level_side),
    .write_hint         (hint_valid),
    .write              (level_write),
    .write_level        (level_write_index),
    .write_valid        (level_write_valid),
    .write_side         (level_write_side),
    .engine_clear       (level_clear),
    .engine_clear_level (level_clear_index)
  );

  // ---------------------------------------------------------------------------
  // write-back structures

  logic [1:0]                  buffer_read_request;
  logic [1:0][BANK_SLOT_W-1:0] buffer_read_slot;
  logic [1:0]                  buffer_read_fire;
  logic [7:0]                  buffer_write_request;
  logic [7:0][7:0]             buffer_write_address;
  record_t [7:0]               buffer_write_data;
  logic [7:0]                  buffer_write_fire;
  logic                        engine_bank_write;

  shard_record_buffer #(.ENTRIES(BUFFER_ENTRIES)) u_buffer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .lookup_slot   (lookup_slot),
    .lookup_hit    (buffer_hit),
    .lookup_entry  (buffer_entry),
    .lookup_order_id (lookup_order_id),
    .lookup_match  (buffer_match),
    .change_hint   (hint_valid),
    .change_in     (change),
    .read_request  (buffer_read_request),
    .read_slot     (buffer_read_slot),
    .read_fire     (buffer_read_fire),
    .bank_rdata    (record_rdata),
    .write_request (buffer_write_request),
    .write_address (buffer_write_address),
    .write_data    (buffer_write_data),
    .write_fire    (buffer_write_fire),
    .engine_bank_write (engine_bank_write),
    .free_count    (buffer_free),
    .idle          (buffer_idle)
  );

  logic [3:0]          queue_request;
  level_change_t [3:0] queue_write;
  logic [3:0]          queue_fire;

  shard_level_queue u_level_queue (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .push_hint     (hint_valid),
    .push          (queue_push),
    .lookup_level  (queue_lookup_level),
    .lookup_hit    (queue_hit),
    .lookup_entry  (queue_entry),
    .write_request (queue_request),
    .write_entry   (queue_write),
    .write_fire    (queue_fire),
    .count         (queue_count)
  );

  // ---------------------------------------------------------------------------
  // sweeps

  logic                 dispatch_read;
  logic                 dispatch_claim;
  logic [LEVEL_W-1:0]   dispatch_index;
  logic                 dispatch_reserve;
  logic [11:0]          dispatch_count;
  logic                 dispatch_last;
  event_header_t        dispatch_header;
  logic                 dispatch_ok;
  logic                 close;
  logic [TICKET_W-1:0]  close_ticket;
  logic [PRICE_W-1:0]   job_price;
  logic                 head_read;
  pointer_t             head_pointer;
  logic                 head_grant;

  shard_dispatcher #(.ENGINES(ENGINES)) u_dispatcher (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .start            (sweep_start),
    .command          (sweep_command),
    .command_low      (sweep_low),
    .command_high     (sweep_high),
    .busy             (dispatcher_busy),
    .sweep_active     (sweep_active),
    .swept_instrument (swept_instrument),
    .swept_seq_num    (swept_seq_num),
    .early            (sweep_early),
    .level_valid      (level_valid),
    .level_side       (level_side),
    .level_claim      (dispatch_claim),
    .level_read       (dispatch_read),
    .level_read_index (dispatch_index),
    .level_rdata      (level_rdata),
    .reserve          (dispatch_reserve),
    .reserve_count    (dispatch_count),
    .reserve_last     (dispatch_last),
    .reserve_header   (dispatch_header),
    .reserve_ok       (dispatch_ok),
    .reserve_ticket   (reserve_ticket),
    .reserve_base     (reserve_base),
    .close            (close),
    .close_ticket     (close_ticket),
    .engine_idle      (engine_idle),
    .head_read        (head_read),
    .head_pointer     (head_pointer),
    .engine_start     (engine_start),
    .job              (job),
    .job_price        (job_price)
  );

  logic [ENGINES-1:0]          engine_request;
  pointer_t [ENGINES-1:0]      engine_pointer;
  logic [ENGINES-1:0]          engine_write;
  record_t [ENGINES-1:0]       engine_record;
  logic [ENGINES-1:0]          engine_grant;
  logic [ENGINES-1:0]          finish_request;
  logic [ENGINES-1:0]          finish_write;
  level_change_t [ENGINES-1:0] finish_level;
  logic [ENGINES-1:0]          finish_grant;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    shard_walk_engine u_engine (
      .clk             (clk),
      .rst_n           (reset_n),
      .scan_en         (scan_en),
      .start           (engine_start[e]),
      .start_read      (head_grant),
      .job_in          (job),
      .sweep_seq_num   (swept_seq_num),
      .job_price       (job_price),
      .idle            (engine_idle[e]),
      .single          (engine_single[e]),
      .request         (engine_request[e]),
      .request_pointer (engine_pointer[e]),
      .request_write   (engine_write[e]),
      .request_record  (engine_record[e]),
      .grant           (engine_grant[e]),
      .record_rdata    (record_rdata),
      .stash_rdata     (stash_rdata),
      .finish_request  (finish_request[e]),
      .finish_write    (finish_write[e]),
      .finish_level    (finish_level[e]),
      .finish_grant    (finish_grant[e]),
      .delta_valid     (delta_valid[e]),
      .delta           (delta[e]),
      .delta_retire    (delta_retire[e]),
      .delta_pointer   (delta_pointer[e]),
      .delta_taken     (delta_taken[e])
    );
  end

  // a walk engine that asks to write a record bank, granted or not; the buffer drops its
  // clean copies then
  always_comb begin
    engine_bank_write = 1'b0;
    for (int e = 0; e < ENGINES; e++)
      engine_bank_write = engine_bank_write | (engine_request[e] & engine_write[e] & ~engine_pointer[e][11]);
  end

  // a retired order's valid bit clears as its delta enters the reorder buffer
  always_comb begin
    engine_clear = 1'b0;
    engine_clear_pointer = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (delta_taken[e]) begin
        engine_clear = delta_retire[e];
        engine_clear_pointer = delta_pointer[e];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // banks

  logic [7:0]        record_ce;
  logic [7:0]        record_we;
  logic [7:0][7:0]   record_addr;
  logic [7:0][127:0] record_wdata;
  logic [3:0]        level_ce;
  logic [3:0]        level_we;
  logic [3:0][7:0]   level_addr;
  logic [3:0][127:0] level_wdata;

  shard_bank_crossbar #(.ENGINES(ENGINES)) u_crossbar (
    .way_claim            (way_claim),
    .way_read             (way_read),
    .way_index             (way_index),
    .buffer_read_request  (buffer_read_request),
    .buffer_read_slot     (buffer_read_slot),
    .buffer_read_fire     (buffer_read_fire),
    .buffer_write_request (buffer_write_request),
    .buffer_write_address (buffer_write_address),
    .buffer_write_data    (buffer_write_data),
    .buffer_write_fire    (buffer_write_fire),
    .head_read            (head_read),
    .head_pointer         (head_pointer),
    .head_grant           (head_grant),
    .engine_request       (engine_request),
    .engine_pointer       (engine_pointer),
    .engine_write         (engine_write),
    .engine_record        (engine_record),
    .engine_grant         (engine_grant),
    .stash_read           (stash_read),
    .stash_read_head      (stash_read_head),
    .stash_head_index     (stash_head_index),
    .stash_read_index     (stash_read_index),
    .stash_write          (stash_write),
    .stash_write_index    (stash_write_index),
    .stash_write_quantity (stash_write_quantity),
    .record_ce            (record_ce),
    .record_we            (record_we),
    .record_addr          (record_addr),
    .record_wdata         (record_wdata),
    .front_new_read       (new_level_read),
    .level_write_busy     (level_write_busy),
    .front_new_index      (new_level_index),
    .front_read           (front_level_read),
    .front_index          (front_level_index),
    .front_busy           (front_busy),
    .queue_request        (queue_request),
    .queue_entry          (queue_write),
    .queue_fire           (queue_fire),
    .dispatch_read        (dispatch_read),
    .dispatch_claim       (dispatch_claim),
    .dispatch_index       (dispatch_index),
    .finish_request       (finish_request),
    .finish_write         (finish_write),
    .finish_level         (finish_level),
    .finish_grant         (finish_grant),
    .level_ce             (level_ce),
    .level_we             (level_we),
    .level_addr           (level_addr),
    .level_wdata          (level_wdata),
    .level_clear          (level_clear),
    .level_clear_index    (level_clear_index)
  );

  // ---------------------------------------------------------------------------
  // reorder buffer and return port

  logic [1:0]        rob_ce;
  logic [1:0]        rob_we;
  logic [1:0][5:0]   rob_addr;
  logic [255:0]      rob_wdata;
  logic [1:0][255:0] rob_rdata;
  return_t           beat;

  shard_reorder_buffer #(.ENGINES(ENGINES)) u_reorder (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .scan_en               (scan_en),
    .front_reserve         (front_reserve),
    .front_header          (front_header),
    .front_ok              (front_ok),
    .dispatch_reserve      (dispatch_reserve),
    .dispatch_count        (dispatch_count),
    .dispatch_last         (dispatch_last),
    .dispatch_header       (dispatch_header),
    .dispatch_ok           (dispatch_ok),
    .reserve_ticket        (reserve_ticket),
    .reserve_base          (reserve_base),
    .close                 (close),
    .close_ticket          (close_ticket),
    .deliver               (deliver),
    .deliver_ticket        (deliver_ticket),
    .deliver_message_valid (deliver_message_valid),
    .deliver_message       (deliver_message),
    .deliver_status        (deliver_status),
    .engine_valid          (delta_valid),
    .engine_delta          (delta),
    .engine_taken          (delta_taken),
    .macro_ce              (rob_ce),
    .macro_we              (rob_we),
    .macro_addr            (rob_addr),
    .macro_wdata           (rob_wdata),
    .macro_rdata           (rob_rdata),
    .beat_valid            (ret_valid),
    .beat                  (beat),
    .credit                (return_credit)
  );

  assign ret_data = beat;

  // ---------------------------------------------------------------------------
  // memories and BIST

  localparam int MACROS = 14;

  logic              bist_active;
  logic [MACROS-1:0] bist_ce;
  logic              bist_we;
  logic [7:0]        bist_addr;
  logic              bist_wdata;
  logic              bist_expect;
  logic [MACROS-1:0] bist_mismatch;

  mbo_bist #(
    .MACROS  (MACROS),
    .SHALLOW (14'b11_0000_0000_0000)
  ) u_bist (
    .clk        (clk),
    .rst_n      (reset_n),
    .scan_en    (scan_en),
    .start      (start_q),
    .algo       (algo_q),
    .active     (bist_active),
    .mem_ce     (bist_ce),
    .mem_we     (bist_we),
    .mem_addr   (bist_addr),
    .mem_wdata  (bist_wdata),
    .mem_expect (bist_expect),
    .mismatch   (bist_mismatch),
    .done       (done_out),
    .fail       (fail_out)
  );

  for (genvar b = 0; b < 8; b++) begin : g_record_bank
    mbo_sram_256x128 u_bank (
      .clk           (clk),
      .ce            (record_ce[b]),
      .we            (record_we[b]),
      .addr          (record_addr[b]),
      .wdata         (record_wdata[b]),
      .rdata         (record_rdata[b]),
      .bist_mode     (bist_active),
      .bist_ce       (bist_ce[b]),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[b])
    );
  end

  for (genvar b = 0; b < 4; b++) begin : g_level_bank
    mbo_sram_256x128 u_bank (
      .clk           (clk),
      .ce            (level_ce[b]),
      .we            (level_we[b]),
      .addr          (level_addr[b]),
      .wdata         (level_wdata[b]),
      .rdata         (level_rdata[b]),
      .bist_mode     (bist_active),
      .bist_ce       (bist_ce[8 + b]),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[8 + b])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : g_reorder_bank
    mbo_sram_64x256 u_bank (
      .clk           (clk),
      .ce            (rob_ce[b]),
      .we            (rob_we[b]),
      .addr          (rob_addr[b]),
      .wdata         (rob_wdata),
      .rdata         (rob_rdata[b]),
      .bist_mode     (bist_active),
      .bist_ce       (bist_ce[12 + b]),
      .bist_we       (bist_we),
      .bist_addr     (bist_addr),
      .bist_wdata    (bist_wdata),
      .bist_expect   (bist_expect),
      .bist_mismatch (bist_mismatch[12 + b])
    );
  end

endmodule
