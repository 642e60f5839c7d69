`timescale 1ns/100fs

// Scan shift through every chain of a final netlist at once, against the traced lengths and parity
module scan_tb;

  `include "scan_chains.svh"

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

`ifdef SCAN_TOP
  logic tck = 1'b0;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  wire  tdo;
  wire  ev_tready;
  wire  feed0_tvalid, feed0_tlast, feed1_tvalid, feed1_tlast;
  wire  [255:0] feed0_tdata, feed1_tdata;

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
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  `include "tap.svh"
`else
  wire         cmd_credit, ret_valid, bist_done;
  wire [639:0] ret_data;
  wire [13:0]  bist_fail;

  mbo_shard dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (1'b0),
    .cmd_data   (256'd0),
    .cmd_credit (cmd_credit),
    .ret_valid  (ret_valid),
    .ret_data   (ret_data),
    .ret_credit (1'b0),
    .bist_start (1'b0),
    .bist_algo  (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // shift clock, 5 ns
  bit clock_on = 1'b0;

  initial begin
    wait (clock_on);
    forever begin
      #2.5 clk = 1'b1;
      #2.5 clk = 1'b0;
    end
  end

  // Each chain gets a stream of its own from a 32-bit xorshift, so that a
  // swapped pair of chains shows as well as a wrong length or polarity.
  int pattern_bits = 256;
  bit [31:0] state [CHAINS];
  bit sent [CHAINS][$];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][31];
  endfunction

  // test_mode through SCAN_CTRL, as a scan session starts; the top only
  task automatic enter_test_mode();
`ifdef SCAN_TOP
    logic [127:0] seen;
    tap_reset();
    tap_instruction(IR_SCAN_CTRL);
    tap_data(1, 128'd1, seen);
    if (seen[0] !== 1'b0) fail($sformatf("SCAN_CTRL captured %b after Test-Logic-Reset", seen[0]));
    tap_data(1, 128'd1, seen);
    if (seen[0] !== 1'b1) fail($sformatf("SCAN_CTRL captured %b after test_mode was written", seen[0]));
`endif
  endtask

  initial begin
    int longest;
    int shift_cycles;
    int checked [CHAINS];
    int mismatches [CHAINS];
    int wrong_bits;
    int wrong_chains;

    void'($value$plusargs("pattern_bits=%d", pattern_bits));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h85EB_CA6B);
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    shift_cycles = longest + pattern_bits;
    $display("scan shift: %0d chains, longest %0d flops, %0d pattern bits, %0d shift cycles",
             CHAINS, longest, pattern_bits, shift_cycles);

    // reset with the clock running, then release and set test_mode
    clock_on = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    enter_test_mode();
    @(negedge clk);
    scan_en = 1'b1;

    // Shift, sampling scan_out and setting scan_in between the edges. The
    // sample after edge t holds the bit sent before edge t - length + 1.
    for (int cycle = 0; cycle <= shift_cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic seen;
        logic expected;
        index = cycle - CHAIN_LENGTH[chain];
        if (index >= 0 && index < pattern_bits) begin
          seen = scan_out[CHAIN_OUT[chain]];
          expected = sent[chain][index] ^ CHAIN_INVERTS[chain];
          checked[chain]++;
          if (seen !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3)
              fail($sformatf("chain %0d: scan_out[%0d] is %b after %0d shifts, %b expected (bit %0d of the pattern)",
                             chain, CHAIN_OUT[chain], seen, cycle, expected, index));
          end
        end
        if (cycle < pattern_bits) sent[chain].push_back(next_bit(chain));
        else sent[chain].push_back(1'b0);
        scan_in[chain] = sent[chain][cycle];
      end
      @(negedge clk);
    end

    wrong_bits = 0;
    wrong_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] != pattern_bits) fail($sformatf("chain %0d: %0d bits checked", chain, checked[chain]));
      wrong_bits += mismatches[chain];
      if (mismatches[chain] != 0) wrong_chains++;
      $display("chain %2d: scan_in[%0d] to scan_out[%0d], %0d flops, %s, %0d of %0d bits wrong", chain, chain,
               CHAIN_OUT[chain], CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "not inverting",
               mismatches[chain], checked[chain]);
    end
    if (errors == 0) $display("SCAN PASS");
    else $error("SCAN FAIL: %0d errors, %0d wrong bits on %0d chains", errors, wrong_bits, wrong_chains);
    $finish;
  end

endmodule
