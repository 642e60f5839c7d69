// Level valid and side bits in flip-flops, gated in groups of 32
module shard_level_state
  import mbo_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  output logic [LEVELS-1:0]       level_valid,
  output logic [LEVELS-1:0]       level_side,
  input  logic                    write_hint,
  input  logic [1:0]              write,
  input  logic [1:0][LEVEL_W-1:0] write_level,
  input  logic [1:0]              write_valid,
  input  logic [1:0]              write_side,
  input  logic                    engine_clear,
  input  logic [LEVEL_W-1:0]      engine_clear_level
);

  localparam int GROUPS = LEVELS / 32;

  function automatic logic [LEVELS-1:0] decode(input logic enable, input logic [LEVEL_W-1:0] level);
    logic [GROUPS-1:0] group_code;
    logic [31:0]       bit_code;
    group_code = '0;
    bit_code = '0;
    group_code[level[9:5]] = enable;
    bit_code[level[4:0]] = 1'b1;
    for (int g = 0; g < GROUPS; g++)
      decode[g*32 +: 32] = group_code[g] ? bit_code : '0;
  endfunction

  logic [LEVELS-1:0] port0;
  logic [LEVELS-1:0] port1;
  logic [LEVELS-1:0] engine;
  logic [LEVELS-1:0] valid_next;
  logic [LEVELS-1:0] side_next;
  logic [LEVELS-1:0] touched;

  // stage U's second port is the later change when both name one level
  assign port0 = decode(write[0], write_level[0]);
  assign port1 = decode(write[1], write_level[1]);
  assign engine = decode(engine_clear, engine_clear_level);
  // Clocks are enabled from stage U's registered levels, and the late write decision is data.
  assign touched = decode(write_hint, write_level[0]) | decode(write_hint, write_level[1]) | engine;

  always_comb begin
    for (int i = 0; i < LEVELS; i++) begin
      valid_next[i] = port1[i] ? write_valid[1] : port0[i] ? write_valid[0] : level_valid[i] & ~engine[i];
      side_next[i] = port1[i] ? write_side[1] : port0[i] ? write_side[0] : level_side[i];
    end
  end

  // Each group's bits are registers of their own: kept as one array over the gated clocks,
  // they would read as a memory with a write port on every clock.
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        group_clk;
    logic [31:0] valid_bits;
    logic [31:0] side_bits;

    mbo_clock_gate u_gate (
      .clk         (clk),
      .enable      (~rst_n | (|touched[g*32 +: 32])),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        valid_bits <= '0;
        side_bits <= '0;
      end else begin
        valid_bits <= valid_next[g*32 +: 32];
        side_bits <= side_next[g*32 +: 32];
      end
    end

    assign level_valid[g*32 +: 32] = valid_bits;
    assign level_side[g*32 +: 32] = side_bits;
  end

endmodule
