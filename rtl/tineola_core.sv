// Tineola core logic

module tineola_core
  import tineola_pkg::*;
(
  input  logic                 ref_clk,
  input  logic                 pin_reset,          // asynchronous, from rst_n
  input  logic                 core_clk,
  input  logic                 core_reset_request, // asynchronous
  input  logic                 out_clk,
  input  logic                 out_reset_request,  // asynchronous
  input  logic [3:0]           link_clk,
  input  logic [3:0]           link_reset_request, // asynchronous, per subcarrier
  input  logic [15:0][3:0]     link_word,          // IDDRX2F word of lane 4s+k in link_clk[s]
  input  logic [3:0]           clock_good,         // ref domain

  // controls to the clock and reset logic, core domain registers
  output logic [15:0]          qualify_time,
  output logic [3:0]           link_reset_control,
  output logic                 out_reset_control,
  output logic                 core_reset_pulse,

  // host pins
  input  logic                 spi_sclk,
  input  logic                 spi_cs_n,
  input  logic                 spi_mosi,
  output logic                 spi_miso,
  input  logic                 tick_in,
  output logic                 irq_n,

  // bus, out domain registers ahead of the I/O cells
  output logic [63:0]          bus_data,
  output logic                 bus_valid,
  output logic [1:0]           bus_sc,
  output logic                 bus_sof,
  output logic                 bus_eof,
  output logic                 bus_err
);

endmodule
