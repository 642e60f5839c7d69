// Hand-written netlist with three SLVT cells of four, for the SLVT check
module slvt_heavy (input a, input b, output y, output z);
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(y));
  INVx1_ASAP7_75t_R u_out (.A(n2), .Y(z));
endmodule
