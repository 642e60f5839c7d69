// A start pulse runs March C- (algo 0) or MATS+ (algo 1) over every macro at once, first on a
// background of zeros and then of ones, and the 64-word macros sit out the addresses above 63.
// Read data is compared in the wrapper a cycle after the read and the result registered there;
// a cycle later each macro's mismatch sets a sticky fail flag. Done rises when the last compare
// is in.
module mbo_bist #(
  parameter int MACROS = 14,
  parameter logic [MACROS-1:0] SHALLOW = '0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  input  logic              algo,
  output logic              active,
  output logic [MACROS-1:0] mem_ce,
  output logic              mem_we,
  output logic [7:0]        mem_addr,
  output logic              mem_wdata,
  output logic              mem_expect,
  input  logic [MACROS-1:0] mismatch,
  output logic              done,
  output logic [MACROS-1:0] fail
);

  localparam logic [7:0] LAST_ADDRESS = (&SHALLOW) ? 8'd63 : 8'd255;

  // march element: {two operations, descending, first is a write, first value}
  function automatic logic [3:0] element_code(input logic mats, input logic [2:0] element);
    if (mats) begin
      case (element)
        3'd0:    element_code = 4'b0010;
        3'd1:    element_code = 4'b1000;
        default: element_code = 4'b1101;
      endcase
    end else begin
      case (element)
        3'd0:    element_code = 4'b0010;
        3'd1:    element_code = 4'b1000;
        3'd2:    element_code = 4'b1001;
        3'd3:    element_code = 4'b1100;
        3'd4:    element_code = 4'b1101;
        default: element_code = 4'b0000;
      endcase
    end
  endfunction

  logic       running;
  logic       mats;
  logic       background;
  logic [2:0] element;
  logic [7:0] index;
  logic       second;
  logic [1:0] drain;
  logic       op_valid;

  logic [3:0] code;
  logic       two_ops;
  logic       descending;
  logic       op_write;
  logic       op_value;
  logic       last_op;
  logic       last_element;

  assign code       = element_code(mats, element);
  assign two_ops    = code[3];
  assign descending = code[2];
  assign op_write   = second | code[1];
  assign op_value   = (second ? ~code[0] : code[0]) ^ background;
  assign last_op    = ~two_ops | second;
  assign last_element = mats ? (element == 3'd2) : (element == 3'd5);

  // engine clock
  logic reset_last;
  logic engine_clk;

  always_ff @(posedge clk) begin
    reset_last <= ~rst_n;
  end

  // After reset the memory port still takes one step to the idle state's write at address zero,
  // so the gate stays open for the first edge after reset as well.
  mbo_clock_gate u_gate (
    .clk         (clk),
    .enable      (~rst_n | reset_last | start | running | (drain != 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  // sequence
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      running    <= 1'b0;
      mats       <= 1'b0;
      background <= 1'b0;
      element    <= 3'd0;
      index      <= 8'd0;
      second     <= 1'b0;
      drain      <= 2'd0;
      active     <= 1'b0;
      done       <= 1'b0;
    end else if (start) begin
      running    <= 1'b1;
      mats       <= algo;
      background <= 1'b0;
      element    <= 3'd0;
      index      <= 8'd0;
      second     <= 1'b0;
      drain      <= 2'd0;
      active     <= 1'b1;
      done       <= 1'b0;
    end else if (running) begin
      second <= ~last_op;
      if (last_op) begin
        if (index == LAST_ADDRESS) begin
          index <= 8'd0;
          if (last_element) begin
            element    <= 3'd0;
            background <= 1'b1;
            if (background) begin
              running <= 1'b0;
              drain   <= 2'd3;
            end
          end else begin
            element <= element + 3'd1;
          end
        end else begin
          index <= index + 8'd1;
        end
      end
    end else if (drain != 2'd0) begin
      drain <= drain - 2'd1;
      if (drain == 2'd1) begin
        active <= 1'b0;
        done   <= 1'b1;
      end
    end
  end

  // memory port
  always_ff @(posedge engine_clk) begin
    if (!rst_n) begin
      op_valid  <= 1'b0;
      mem_we    <= 1'b0;
      mem_addr  <= 8'd0;
      mem_wdata <= 1'b0;
    end else begin
      op_valid  <= running & ~start;
      mem_we    <= op_write;
      mem_addr  <= descending ? LAST_ADDRESS - index : index;
      mem_wdata <= op_value;
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++)
      mem_ce[m] = op_valid & (~SHALLOW[m] | (mem_addr[7:6] == 2'b00));
  end

  // The wrappers compare a cycle after each read and register the result, so the flags take
  // it two cycles after the read. Every deep macro reads in the same cycles, and so does every
  // shallow one, so one flag each is enough.
  logic              read_deep;
  logic              read_shallow;
  logic              check_deep;
  logic              check_shallow;
  logic [MACROS-1:0] check;

  always_ff @(posedge engine_clk) begin
    if (!rst_n || start) begin
      read_deep     <= 1'b0;
      read_shallow  <= 1'b0;
      check_deep    <= 1'b0;
      check_shallow <= 1'b0;
      mem_expect    <= 1'b0;
      fail          <= '0;
    end else begin
      read_deep     <= op_valid & ~mem_we;
      read_shallow  <= op_valid & (mem_addr[7:6] == 2'b00) & ~mem_we;
      check_deep    <= read_deep;
      check_shallow <= read_shallow;
      mem_expect    <= mem_wdata;
      fail          <= fail | (check & mismatch);
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++)
      check[m] = SHALLOW[m] ? check_shallow : check_deep;
  end

endmodule
