// Behavioural model of the kit clock gate ICGx1_ASAP7_75t_R for RTL simulation
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // transparent while CLK is low, so the enable is held over the high phase
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
