// Dual-clock skew buffers of one subcarrier

module skew_buffer
  import tineola_pkg::*;
(
  input  logic                 write_clk,
  input  logic                 write_rst,
  input  logic [10:0]          write_address,   // steps by one every cycle out of reset
  input  logic [3:0][8:0]      write_word,

  input  logic                 read_clk,
  input  logic                 read_rst,
  input  logic [3:0][10:0]     read_address,
  output logic [3:0][8:0]      read_word,       // one cycle after read_address
  output logic [10:0]          write_pointer,   // next address to be written, read domain
  output logic                 write_active     // write side out of reset, read domain
);

endmodule
