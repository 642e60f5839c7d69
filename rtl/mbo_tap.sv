// IEEE 1149.1 test access port with the full 16-state controller and no TRST. Five rising edges
// of tck with tms high force Test-Logic-Reset through a history of tms, so that a four-state
// simulation is clean after them. Registers shift from tdi towards tdo, least significant bit
// first, and tdo changes on the falling edge. Values from the core are qualified by synchronized
// flags, done for the BIST results and a request and acknowledge toggle pair for STATUS.
module mbo_tap (
  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          rst_n,

  output logic          test_mode,
  output logic          bist_start,
  output logic          bist_algo,
  input  logic          bist_taken,
  input  logic          bist_done,
  input  logic [61:0]   bist_fail,
  output logic          status_request,
  input  logic          status_acknowledge,
  input  logic [127:0]  status_data
);

  typedef enum logic [3:0] {
    EXIT2_DR   = 4'h0,
    EXIT1_DR   = 4'h1,
    SHIFT_DR   = 4'h2,
    PAUSE_DR   = 4'h3,
    SELECT_IR  = 4'h4,
    UPDATE_DR  = 4'h5,
    CAPTURE_DR = 4'h6,
    SELECT_DR  = 4'h7,
    EXIT2_IR   = 4'h8,
    EXIT1_IR   = 4'h9,
    SHIFT_IR   = 4'ha,
    PAUSE_IR   = 4'hb,
    RUN_IDLE   = 4'hc,
    UPDATE_IR  = 4'hd,
    CAPTURE_IR = 4'he,
    RESET      = 4'hf
  } state_t;

  localparam logic [3:0]  IDCODE      = 4'b0001;
  localparam logic [3:0]  SCAN_CTRL   = 4'b1000;
  localparam logic [3:0]  BIST_CTRL   = 4'b1001;
  localparam logic [3:0]  BIST_STATUS = 4'b1010;
  localparam logic [3:0]  STATUS      = 4'b1011;
  localparam logic [31:0] IDCODE_VALUE = 32'h1CE1_A001;

  // reset from the core pin and synchronized qualifiers
  logic tck_rst_n;
  logic taken_sync;
  logic done_sync;
  logic acknowledge_sync;

  mbo_reset_sync u_reset (
    .clk        (tck),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_n_sync (tck_rst_n)
  );

  mbo_sync #(.STAGES(2)) u_taken (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (bist_taken),
    .q     (taken_sync)
  );

  mbo_sync #(.STAGES(2)) u_done (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (bist_done),
    .q     (done_sync)
  );

  mbo_sync #(.STAGES(2)) u_acknowledge (
    .clk   (tck),
    .rst_n (tck_rst_n),
    .d     (status_acknowledge),
    .q     (acknowledge_sync)
  );

  // controller
  state_t     state;
  state_t     next_state;
  state_t     step;
  logic [3:0] tms_history;

  always_comb begin
    case (state)
      RESET:      step = tms ? RESET     : RUN_IDLE;
      RUN_IDLE:   step = tms ? SELECT_DR : RUN_IDLE;
      SELECT_DR:  step = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: step = tms ? EXIT1_DR  : SHIFT_DR;
      SHIFT_DR:   step = tms ? EXIT1_DR  : SHIFT_DR;
      EXIT1_DR:   step = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:   step = tms ? EXIT2_DR  : PAUSE_DR;
      EXIT2_DR:   step = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:  step = tms ? SELECT_DR : RUN_IDLE;
      SELECT_IR:  step = tms ? RESET     : CAPTURE_IR;
      CAPTURE_IR: step = tms ? EXIT1_IR  : SHIFT_IR;
      SHIFT_IR:   step = tms ? EXIT1_IR  : SHIFT_IR;
      EXIT1_IR:   step = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:   step = tms ? EXIT2_IR  : PAUSE_IR;
      EXIT2_IR:   step = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:  step = tms ? SELECT_DR : RUN_IDLE;
      default:    step = RESET;
    endcase
  end

  // the last four samples and the present one
  assign next_state = (&{tms_history, tms}) ? RESET : step;

  always_ff @(posedge tck) begin
    tms_history <= {tms_history[2:0], tms};
    state       <= next_state;
  end

  // instruction register
  logic [3:0] instruction_shift;
  logic [3:0] instruction;
  logic       instruction_shift_clk;
  logic       instruction_clk;

  // The TAP is on no scan chain, so its clock gates take no test enable.
  mbo_clock_gate u_instruction_shift_gate (
    .clk         (tck),
    .enable      ((state == CAPTURE_IR) | (state == SHIFT_IR)),
    .test_enable (1'b0),
    .gated_clk   (instruction_shift_clk)
  );

  always_ff @(posedge instruction_shift_clk) begin
    if (state == CAPTURE_IR)
      instruction_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      instruction_shift <= {tdi, instruction_shift[3:1]};
  end

  mbo_clock_gate u_instruction_gate (
    .clk         (tck),
    .enable      ((next_state == RESET) | (state == UPDATE_IR)),
    .test_enable (1'b0),
    .gated_clk   (instruction_clk)
  );

  always_ff @(posedge instruction_clk) begin
    if (next_state == RESET)
      instruction <= IDCODE;
    else if (state == UPDATE_IR)
      instruction <= instruction_shift;
  end

  // data registers share one shift register, with tdi entering at the selected length
  logic [127:0] data_shift;
  logic [127:0] capture;
  logic [127:0] shifted;
  logic         status_ready;

  assign status_ready = acknowledge_sync == status_request;

  always_comb begin
    case (instruction)
      IDCODE:      capture = {96'd0, IDCODE_VALUE};
      SCAN_CTRL:   capture = {127'd0, test_mode};
      BIST_CTRL:   capture = {126'd0, bist_algo, bist_start};
      BIST_STATUS: capture = {65'd0, bist_fail & {62{done_sync}}, done_sync};
      STATUS:      capture = status_data & {128{status_ready}};
      default:     capture = 128'd0;
    endcase
  end

  always_comb begin
    shifted = {tdi, data_shift[127:1]};
    case (instruction)
      IDCODE:      shifted[31] = tdi;
      BIST_CTRL:   shifted[1]  = tdi;
      BIST_STATUS: shifted[62] = tdi;
      STATUS:      ;
      default:     shifted[0]  = tdi;
    endcase
  end

  logic data_clk;

  mbo_clock_gate u_data_gate (
    .clk         (tck),
    .enable      ((state == CAPTURE_DR) | (state == SHIFT_DR)),
    .test_enable (1'b0),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (state == CAPTURE_DR)
      data_shift <= capture;
    else if (state == SHIFT_DR)
      data_shift <= shifted;
  end

  // test output on the falling edge
  always_ff @(negedge tck) begin
    if (state == SHIFT_IR)
      tdo <= instruction_shift[0];
    else if (state == SHIFT_DR)
      tdo <= data_shift[0];
    else if (state == RESET)
      tdo <= 1'b0;
  end

  // SCAN_CTRL and BIST_CTRL
  logic taken_seen;
  logic update;

  // A write takes effect only on the edge from Update-DR to Run-Test/Idle. The five tms-high
  // edges of a TAP reset can pass Update-DR from the DR column with any shift register contents,
  // also from the state the TAP powers up in, and that pass must not reach the core.
  assign update = (state == UPDATE_DR) & ~tms;

  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n) begin
      test_mode  <= 1'b0;
      bist_start <= 1'b0;
      bist_algo  <= 1'b0;
      taken_seen <= 1'b0;
    end else begin
      taken_seen <= taken_sync;
      if (next_state == RESET) begin
        test_mode  <= 1'b0;
        bist_start <= 1'b0;
        bist_algo  <= 1'b0;
      end else begin
        if (update && instruction == SCAN_CTRL)
          test_mode <= data_shift[0];
        if (taken_sync && !taken_seen)
          bist_start <= 1'b0;
        else if (update && instruction == BIST_CTRL)
          bist_start <= data_shift[0];
        if (update && instruction == BIST_CTRL)
          bist_algo <= data_shift[1];
      end
    end
  end

  // STATUS copy request, raised on the way into Update-IR
  always_ff @(posedge tck or negedge tck_rst_n) begin
    if (!tck_rst_n)
      status_request <= 1'b0;
    else if (next_state == RESET)
      status_request <= 1'b0;
    else if (next_state == UPDATE_IR && instruction_shift == STATUS)
      status_request <= ~status_request;
  end

endmodule
