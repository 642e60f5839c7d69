// Shard stand-in: one register-to-register path through a heavily loaded net
module mbo_shard (clk, cmd_valid, scan_en, scan_in, ret_valid, scan_out);
  input clk;
  input cmd_valid;
  input scan_en;
  input [0:0] scan_in;
  output ret_valid;
  output [0:0] scan_out;
  wire launch;
  wire far;
  DFFHQNx1_ASAP7_75t_R \command_q (.CLK(clk), .D(cmd_valid), .QN(launch));
  INVx1_ASAP7_75t_R u_far (.A(launch), .Y(far));
  DFFHQNx1_ASAP7_75t_R \return_q (.CLK(clk), .D(far), .QN(ret_valid));
  BUFx2_ASAP7_75t_R u_scan (.A(scan_in[0]), .Y(scan_out[0]));
endmodule
