// Behavioural model of the ASAP7 integrated clock gate for RTL simulation.
module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enabled;

  // ENABLE LATCH
  always_latch begin
    if (!CLK)
      enabled = ENA | SE;
  end

  assign GCLK = CLK & enabled;

endmodule
