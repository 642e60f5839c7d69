// Bit synchronizer, kept off the scan chains
module mbo_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic [STAGES-1:0] sync_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sync_stage <= '0;
    else
      sync_stage <= {sync_stage[STAGES-2:0], d};
  end

  assign q = sync_stage[STAGES-1];

endmodule
