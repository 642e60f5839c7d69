`timescale 1ns/100fs

// Memory BIST of all 62 macros of the top's final netlist, started and read through the TAP
module bist_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;
  wire  ev_tready;
  wire  feed0_tvalid, feed0_tlast, feed1_tvalid, feed1_tlast;
  wire  [255:0] feed0_tdata, feed1_tdata;
  wire  [19:0] scan_out;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  celadon_mbo dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .ev_tvalid    (1'b0),
    .ev_tready    (ev_tready),
    .ev_tdata     (256'd0),
    .feed0_tvalid (feed0_tvalid),
    .feed0_tready (1'b1),
    .feed0_tdata  (feed0_tdata),
    .feed0_tlast  (feed0_tlast),
    .feed1_tvalid (feed1_tvalid),
    .feed1_tready (1'b1),
    .feed1_tdata  (feed1_tdata),
    .feed1_tlast  (feed1_tlast),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .scan_en      (1'b0),
    .scan_in      (20'd0),
    .scan_out     (scan_out)
  );

  `include "tap.svh"

  // core clock, 833 ps
  initial begin
    forever begin
      #0.417 clk = 1'b1;
      #0.416 clk = 1'b0;
    end
  end

  // BIST_STATUS flag order: directory, feed buffers, then each shard's record,
  // level and reorder banks
  function automatic string macro_name(int flag);
    int shard;
    int bank;
    if (flag <= 4) return $sformatf("directory %0d", flag - 1);
    if (flag <= 6) return $sformatf("feed buffer %0d", flag - 5);
    shard = (flag - 7) / 14;
    bank = (flag - 7) % 14;
    if (bank < 8) return $sformatf("shard %0d record bank %0d", shard, bank);
    if (bank < 12) return $sformatf("shard %0d level bank %0d", shard, bank - 8);
    return $sformatf("shard %0d reorder bank %0d", shard, bank - 12);
  endfunction

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    fork
      begin
        wait (ev_tready === 1'b1);
      end
      begin
        repeat (600) @(posedge clk);
        fail("ev_tready still low 600 cycles after the reset");
      end
    join_any
    disable fork;
  endtask

  // Start, poll done one bit a scan, then read done and the 62 flags at once.
  // A March C- run takes 5,120 clk cycles, about 215 tck cycles.
  task automatic run_bist(bit algorithm);
    logic [127:0] seen;
    int polls;
    realtime start;
    string name;
    name = algorithm ? "MATS+" : "March C-";
    start = $realtime;
    tap_instruction(IR_BIST_CTRL);
    tap_data(2, {126'd0, algorithm, 1'b1}, seen);
    tap_instruction(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_data(1, 128'd0, seen);
      polls++;
    end while (seen[0] !== 1'b1 && polls < 200);
    if (seen[0] !== 1'b1) begin
      fail($sformatf("%s: done is %b after %0d polls", name, seen[0], polls));
      return;
    end
    tap_data(63, 128'd0, seen);
    if (seen[0] !== 1'b1) fail($sformatf("%s: done fell before the flags were read", name));
    if (seen[62:1] !== 62'd0) begin
      fail($sformatf("%s: fail flags %h", name, seen[62:1]));
      for (int flag = 1; flag <= 62; flag++)
        if (seen[flag] !== 1'b0) $display("  flag %0d (%s) is %b", flag, macro_name(flag), seen[flag]);
    end
    $display("bist: %s done after %0d polls, %0.1f us from the start, flags %h", name, polls,
             ($realtime - start) / 1000.0, seen[62:1]);
  endtask

  initial begin
    static string algorithms = "both";

    void'($value$plusargs("algorithms=%s", algorithms));
    $display("bist: algorithms %s", algorithms);
    #1.0;
    repeat (4) @(posedge clk);
    tap_reset();
    core_reset();
    if (algorithms == "march" || algorithms == "both") begin
      run_bist(1'b0);
      core_reset();
    end
    if (algorithms == "mats" || algorithms == "both") run_bist(1'b1);
    if (algorithms != "march" && algorithms != "mats" && algorithms != "both")
      fail($sformatf("unknown algorithms %s", algorithms));
    if (errors == 0) $display("BIST PASS");
    else $error("BIST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
