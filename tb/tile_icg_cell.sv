`timescale 1ns/1ps

// Sign-off builds its own model of this kit cell from the Liberty, so this file stays out of the design
// description and serves only the simulator runs of tile_tb.f.
module ICGx1_ASAP7_75t_R (
  input  wire CLK,
  input  wire ENA,
  input  wire SE,
  output wire GCLK
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule
