// IDDRX2F simulation model
`timescale 1ps/1ps

module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output Q3,
  output Q2,
  output Q1,
  output Q0
);

  // Bits taken on both edge clock edges, newest in bit 4. The word handed to
  // SCLK starts with the bit of the rising edge that started the SCLK period.
  reg [4:0] shift = 5'd0;
  reg [3:0] word = 4'd0;

  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) shift <= 5'd0;
    else     shift <= {D, shift[4:1]};
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) word <= 4'd0;
    else     word <= shift[3:0];
  end

  assign {Q3, Q2, Q1, Q0} = word;

endmodule
