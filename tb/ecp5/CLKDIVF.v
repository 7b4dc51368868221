// CLKDIVF simulation model
`timescale 1ps/1ps

module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  reg divided = 1'b0;

  initial if (DIV != "2.0") $fatal(1, "CLKDIVF %m: only DIV \"2.0\" is modelled");

  always @(posedge CLKI or posedge RST) begin
    if (RST) divided <= 1'b0;
    else     divided <= ~divided;
  end

  // Delay the divided clock past the edge clock so that the IDDRX2F gearing
  // has taken the bit of the same edge before the word moves.
  assign #100 CDIVX = divided;

endmodule
