// TAP access for the gate-level benches; the including module declares tck, tms, tdi, tdo and fail()

localparam logic [3:0] IR_IDCODE      = 4'b0001;
localparam logic [3:0] IR_SCAN_CTRL   = 4'b1000;
localparam logic [3:0] IR_BIST_CTRL   = 4'b1001;
localparam logic [3:0] IR_BIST_STATUS = 4'b1010;
localparam logic [3:0] IR_BYPASS      = 4'b1111;
localparam logic [31:0] IDCODE_VALUE  = 32'h1CE1_A001;

// Half of the 50 MHz tck. tck runs only inside these tasks, on a grid half a
// picosecond off every whole picosecond, so that no tck edge meets a clk edge.
localparam realtime TCK_HALF = 10.0;
localparam realtime TCK_PHASE = 1.3005;

bit tdo_driven = 1'b0;

// One tck cycle: tms and tdi are set while tck is low, and tdo is read just
// before the rising edge, as the value that the previous falling edge launched.
task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
  tms = tms_value;
  tdi = tdi_value;
  #(TCK_HALF);
  tdo_value = tdo;
  tck = 1'b1;
  #(TCK_HALF);
  tck = 1'b0;
endtask

task automatic tap_align();
  realtime phase;
  phase = $realtime - 5.0 * $floor($realtime / 5.0);
  #(phase <= TCK_PHASE ? TCK_PHASE - phase : 5.0 + TCK_PHASE - phase);
endtask

// five cycles with tms high reach Test-Logic-Reset, the sixth goes to Run-Test/Idle
task automatic tap_reset();
  logic unused;
  tap_align();
  repeat (5) tap_cycle(1'b1, 1'b0, unused);
  tap_cycle(1'b0, 1'b0, unused);
  tdo_driven = 1'b1;
endtask

// from Run-Test/Idle through Shift-IR and back to Run-Test/Idle
task automatic tap_instruction(input logic [3:0] code);
  logic [3:0] captured;
  logic unused;
  tap_align();
  tap_cycle(1'b1, 1'b0, unused);
  tap_cycle(1'b1, 1'b0, unused);
  tap_cycle(1'b0, 1'b0, unused);
  tap_cycle(1'b0, 1'b0, unused);
  for (int index = 0; index < 4; index++)
    tap_cycle(index == 3, code[index], captured[index]);
  tap_cycle(1'b1, 1'b0, unused);
  tap_cycle(1'b0, 1'b0, unused);
  if (captured !== 4'b0001)
    fail($sformatf("instruction register captured %b, not 0001", captured));
endtask

// from Run-Test/Idle through Shift-DR and back, least significant bit first
task automatic tap_data(input int width, input logic [127:0] data_in, output logic [127:0] data_out);
  logic unused;
  data_out = 'x;
  tap_align();
  tap_cycle(1'b1, 1'b0, unused);
  tap_cycle(1'b0, 1'b0, unused);
  tap_cycle(1'b0, 1'b0, unused);
  for (int index = 0; index < width; index++)
    tap_cycle(index == width - 1, data_in[index], data_out[index]);
  tap_cycle(1'b1, 1'b0, unused);
  tap_cycle(1'b0, 1'b0, unused);
endtask
