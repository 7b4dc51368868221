// Output FIFOs, bus scheduler and output check words

module output_path
  import tineola_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst,
  input  logic                     out_clk,
  input  logic                     out_rst,

  // FIFO write side, core domain
  input  logic [3:0]               fifo_write,
  input  beat_t [3:0]              fifo_word,
  output logic [3:0]               fifo_ready,

  // lane maps, core domain
  input  lane_map_t [3:0][3:0]     lane_map,
  input  logic [3:0]               map_send,
  output logic [3:0]               map_busy,

  // tick count, core domain
  input  logic [7:0]               tick_count,

  // output check words, core domain
  output logic [15:0][3:0]         check_crc,
  output logic [15:0][7:0]         check_sequence,
  output logic [15:0]              check_valid,

  // bus, out domain registers ahead of the I/O cells
  output logic [63:0]              bus_data,
  output logic                     bus_valid,
  output logic [1:0]               bus_sc,
  output logic                     bus_sof,
  output logic                     bus_eof,
  output logic                     bus_err
);

endmodule
