// Top stand-in with the top's ports and four shards
module celadon_mbo (clk, rst_n, tck, tms, tdi, tdo, ev_tvalid, ev_tready, ev_tdata,
    feed0_tvalid, feed0_tready, feed0_tdata, feed0_tlast,
    feed1_tvalid, feed1_tready, feed1_tdata, feed1_tlast,
    scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input tck;
  input tms;
  input tdi;
  output tdo;
  input ev_tvalid;
  output ev_tready;
  input [0:0] ev_tdata;
  output feed0_tvalid;
  input feed0_tready;
  output [0:0] feed0_tdata;
  output feed0_tlast;
  output feed1_tvalid;
  input feed1_tready;
  output [0:0] feed1_tdata;
  output feed1_tlast;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire [3:0] valid;
  wire test_mode;
  wire bist_active;
  DFFHQNx1_ASAP7_75t_R \u_tap.test_mode_q (.CLK(tck), .D(tms), .QN(test_mode));
  DFFHQNx1_ASAP7_75t_R \u_bist_control.u_bist.active_q (.CLK(clk), .D(ev_tvalid), .QN(bist_active));
  DFFHQNx1_ASAP7_75t_R \u_tap.tdo_q (.CLK(tck), .D(tdi), .QN(tdo));
  mbo_shard u_shard0 (.clk(clk), .cmd_valid(ev_tvalid), .scan_en(scan_en), .scan_in(scan_in[0]), .ret_valid(valid[0]), .scan_out(scan_out[0]));
  mbo_shard u_shard1 (.clk(clk), .cmd_valid(ev_tvalid), .scan_en(scan_en), .scan_in(scan_in[1]), .ret_valid(valid[1]), .scan_out(scan_out[1]));
  mbo_shard u_shard2 (.clk(clk), .cmd_valid(ev_tvalid), .scan_en(scan_en), .scan_in(scan_in[2]), .ret_valid(valid[2]), .scan_out(scan_out[2]));
  mbo_shard u_shard3 (.clk(clk), .cmd_valid(ev_tvalid), .scan_en(scan_en), .scan_in(scan_in[3]), .ret_valid(valid[3]), .scan_out(scan_out[3]));
  DFFHQNx1_ASAP7_75t_R \u_feed.valid_q (.CLK(clk), .D(valid[0]), .QN(feed0_tvalid));
endmodule
