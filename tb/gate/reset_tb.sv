`timescale 1ns/100fs

// Four-state reset of the top's final netlist from all X: no control output may stay unknown
module reset_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ev_tvalid = 1'b0;
  logic feed0_tready = 1'b1;
  logic feed1_tready = 1'b1;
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
    .ev_tvalid    (ev_tvalid),
    .ev_tready    (ev_tready),
    .ev_tdata     (256'd0),
    .feed0_tvalid (feed0_tvalid),
    .feed0_tready (feed0_tready),
    .feed0_tdata  (feed0_tdata),
    .feed0_tlast  (feed0_tlast),
    .feed1_tvalid (feed1_tvalid),
    .feed1_tready (feed1_tready),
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

  // Checks at every falling clk edge. The ports that rst_n closes at once
  // must be low while it is low; after the release every control output
  // must be known, and tdo once the TAP reset has set it.
  bit checking = 1'b0;
  bit released = 1'b0;
  int cycles_checked = 0;
  int ready_cycle = -1;

  function automatic void check_known(string name, logic value);
    if (value !== 1'b0 && value !== 1'b1) fail($sformatf("%s is %b %0d cycles after the release", name, value,
                                                          cycles_checked));
  endfunction

  always @(negedge clk) begin
    if (checking && !released) begin
      if (ev_tready !== 1'b0) fail($sformatf("ev_tready is %b during the reset", ev_tready));
      if (feed0_tvalid !== 1'b0) fail($sformatf("feed0_tvalid is %b during the reset", feed0_tvalid));
      if (feed1_tvalid !== 1'b0) fail($sformatf("feed1_tvalid is %b during the reset", feed1_tvalid));
    end
    if (checking && released) begin
      check_known("ev_tready", ev_tready);
      check_known("feed0_tvalid", feed0_tvalid);
      check_known("feed0_tlast", feed0_tlast);
      check_known("feed1_tvalid", feed1_tvalid);
      check_known("feed1_tlast", feed1_tlast);
      if (tdo_driven) check_known("tdo", tdo);
      if (ready_cycle < 0 && ev_tready === 1'b1) ready_cycle = cycles_checked;
      cycles_checked++;
    end
  end

  initial begin
    static int check_cycles = 1000;
    logic [127:0] seen;

    void'($value$plusargs("check_cycles=%d", check_cycles));
    $display("reset: %0d cycles to check after the release", check_cycles);

    // rst_n is low from the start; the TAP reset runs while it is held
    #1.0;
    checking = 1'b1;
    repeat (4) @(posedge clk);
    tap_reset();
    repeat (4) @(posedge clk);
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    released = 1'b1;

    // IDCODE after the TAP reset, which drives tdo through a shift
    repeat (20) @(posedge clk);
    tap_data(32, 128'd0, seen);
    if (seen[31:0] !== IDCODE_VALUE) fail($sformatf("IDCODE read %h after the reset", seen[31:0]));

    wait (cycles_checked >= check_cycles);
    checking = 1'b0;
    $display("reset: %0d cycles checked, ev_tready high from cycle %0d after the release", cycles_checked,
             ready_cycle);
    if (errors == 0) $display("RESET PASS");
    else $error("RESET FAIL: %0d errors", errors);
    $finish;
  end

endmodule
