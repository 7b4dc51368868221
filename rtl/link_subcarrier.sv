// Link side of one subcarrier

module link_subcarrier
  import tineola_pkg::*;
(
  input  logic                 clk,             // link_clk of the subcarrier
  input  logic                 rst,             // link domain reset, synchronous release
  input  logic [3:0]           lane_rst,        // copies of rst, one per lane
  input  logic [3:0]           delay_rst,       // copies of rst, one per lane's delay trim
  input  logic [3:0][3:0]      word,            // raw IDDRX2F word per lane, Q0 in bit 0
  input  track_config_t        config_in,       // link domain copy, stable between updates
  input  logic                 config_update,   // one cycle when config_in changed
  input  logic                 config_fresh,    // with config_update, the set was sent after the release
  input  lane_control_t [3:0]  lane_control,    // link domain copy
  input  logic [3:0]           error_event,     // mismatch or overflow charged to a lane
  input  logic [7:0]           tick_count,      // synchronized tick count
  input  logic                 tick_event,      // one cycle when tick_count steps, in reset too
  input  logic [3:0][7:0]      delay_target,    // link domain copy, with config_in

  // DELAYF controls and trim status {offset, busy, cflag}
  output logic [3:0]           delay_loadn,
  output logic [3:0]           delay_move,
  output logic [3:0]           delay_direction,
  input  logic [3:0]           delay_cflag,
  output logic [3:0][9:0]      delay_status,

  // skew buffer write, every cycle out of reset
  output logic [10:0]          write_address,
  output logic [3:0][8:0]      write_word,

  // reports, sent when not busy, else dropped
  output report_t [3:0]        report,
  output logic [3:0]           report_send,
  input  logic [3:0]           report_busy,

  // input check words
  output logic [3:0][3:0]      check_crc,
  output logic [3:0][7:0]      check_sequence,
  output logic [3:0]           check_send,
  input  logic [3:0]           check_busy,

  // counter increments
  output lane_events_t [3:0]   events
);

  // common write address
  always_ff @(posedge clk) begin
    if (rst) write_address <= '0;
    else     write_address <= write_address + 11'd1;
  end

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic delay_ready;
    logic delay_stepped;

    delay_trim u_trim (
      .clk           (clk),
      .rst           (delay_rst[k]),
      .target        (delay_target[k]),
      .config_update (config_update),
      .config_fresh  (config_fresh),
      .loadn         (delay_loadn[k]),
      .move          (delay_move[k]),
      .direction     (delay_direction[k]),
      .cflag         (delay_cflag[k]),
      .ready         (delay_ready),
      .stepped       (delay_stepped),
      .status        (delay_status[k])
    );

    frame_tracker u_tracker (
      .clk           (clk),
      .rst           (lane_rst[k]),
      .delay_ready   (delay_ready),
      .delay_stepped (delay_stepped),
      .word          (word[k]),
      .config_in     (config_in),
      .config_update (config_update),
      .lane_control  (lane_control[k]),
      .error_event   (error_event[k]),
      .tick_count    (tick_count),
      .tick_event    (tick_event && !lane_rst[k]),
      .write_address (write_address),
      .buffer_word   (write_word[k]),
      .report        (report[k]),
      .report_send   (report_send[k]),
      .report_busy   (report_busy[k]),
      .check_crc     (check_crc[k]),
      .check_sequence(check_sequence[k]),
      .check_send    (check_send[k]),
      .check_busy    (check_busy[k]),
      .events        (events[k])
    );
  end

endmodule
