// ECLKSYNCB simulation model
`timescale 1ps/1ps

module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // Take STOP on the falling edge so that the gated clock has no runt pulse
  reg enable = 1'b1;

  always @(negedge ECLKI) enable <= !STOP;

  assign ECLKO = ECLKI & enable;

endmodule
