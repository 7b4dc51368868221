// Core side of one subcarrier: arbiter, readers, crossbar and deframer

module core_subcarrier
  import tineola_pkg::*;
(
  input  logic                 clk,             // core_clk
  input  logic                 rst,             // core reset

  // skew buffer read side
  output logic [3:0][10:0]     read_address,
  input  logic [3:0][8:0]      read_word,
  input  logic [10:0]          write_pointer,
  input  logic                 write_active,

  // reports in the core domain
  input  report_t [3:0]        report,
  input  logic [3:0]           report_valid,

  // settings from the register file
  input  logic [12:0]          frame_length,
  input  logic [10:0]          skew_limit,
  input  logic [3:0]           lane_disable,
  input  logic                 arm,             // one cycle, START.arm or auto start
  input  logic                 start_value_enable,
  input  logic [7:0]           start_value,

  // lane map to the output side
  output lane_map_t [3:0]      lane_map,
  output logic                 map_send,
  input  logic                 map_busy,

  // output FIFO write side
  output logic                 fifo_write,
  output beat_t                fifo_word,
  input  logic                 fifo_ready,      // FIFO out of reset on both sides

  // status and counter increments
  output logic                 committed,
  output logic                 started,
  output logic                 commit_event,
  output logic [3:0]           mismatch_event,
  output logic [3:0]           overflow_event,
  output logic [3:0]           lock_state,      // from the latest reports
  output report_t [3:0]        latest_report
);

endmodule
