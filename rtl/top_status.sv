// Reject counters and the copy that the TAP reads. A request toggle from the TAP is synchronized
// here, the counters are copied into the snapshot register, and the acknowledge toggle follows
// in the same edge, so the snapshot holds still whenever the TAP sees the two toggles agree.
module top_status (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    count,
  input  logic          request,
  output logic          acknowledge,
  output logic [127:0]  snapshot
);

  // saturating counters
  logic [15:0] counter [8];

  for (genvar c = 0; c < 8; c++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n)
        counter[c] <= 16'd0;
      else if (count[c] && (counter[c] != 16'hffff))
        counter[c] <= counter[c] + 16'd1;
    end
  end

  // snapshot on request
  logic request_sync;
  logic copy;
  logic copy_clk;

  mbo_sync #(.STAGES(2)) u_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  assign copy = request_sync != acknowledge;

  mbo_clock_gate u_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    snapshot <= {counter[7], counter[6], counter[5], counter[4],
                 counter[3], counter[2], counter[1], counter[0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync;
  end

endmodule
