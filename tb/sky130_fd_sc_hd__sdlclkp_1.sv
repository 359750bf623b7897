// Behavioural model of the kit's clock gate for simulation
module sky130_fd_sc_hd__sdlclkp_1 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);

  logic enable_latched;

  // latch open while the clock is low
  always_latch
    if (!CLK)
      enable_latched = GATE | SCE;

  assign GCLK = CLK & enable_latched;

endmodule
