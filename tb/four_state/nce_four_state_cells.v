// Four-state model of the kit clock gate that the RTL instantiates
`timescale 1ns/1ps

module ICGx1_ASAP7_75t_L (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  // Latch open while the clock is low
  reg enabled;

  always @(CLK or ENA or SE)
    if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
