// Tineola core logic

module tineola_core
  import tineola_pkg::*;
(
  input  logic                 pin_reset,          // asynchronous, from rst_n
  input  logic                 core_clk,
  input  logic                 core_reset_request, // asynchronous
  input  logic                 out_clk,
  input  logic                 out_reset_request,  // asynchronous
  input  logic [3:0]           link_clk,
  input  logic [3:0]           link_reset_request, // asynchronous, per subcarrier
  input  logic [15:0][3:0]     link_word,          // IDDRX2F word of lane 4s+k in link_clk[s]
  output logic [15:0]          delay_loadn,        // DELAYF controls of lane 4s+k, link_clk[s] registers
  output logic [15:0]          delay_move,
  output logic [15:0]          delay_direction,
  input  logic [15:0]          delay_cflag,        // asynchronous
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

  localparam int REPORT_WIDTH = $bits(report_t);

  // synchronize core and out resets
  logic core_rst;
  logic core_config_rst;
  logic out_rst;

  reset_sync u_core_reset        (.clk(core_clk), .rst_in(core_reset_request || pin_reset), .rst_out(core_rst));
  reset_sync u_core_config_reset (.clk(core_clk), .rst_in(pin_reset),                       .rst_out(core_config_rst));
  reset_sync u_out_reset         (.clk(out_clk),  .rst_in(out_reset_request || pin_reset),  .rst_out(out_rst));

  // Copy the core reset for the output path, asserted with it and released
  // a cycle later. Every core-side unit takes a copy of its own, because one
  // reset register placed across the chip from its loads missed the core
  // clock. The host interface and the link hosts copy it inside.
  logic output_rst = 1'b1;

  (* keep *)
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) output_rst <= 1'b1;
    else          output_rst <= 1'b0;
  end

  // host interface
  track_config_t [3:0]        track_config;
  logic [3:0][10:0]           skew_limit;
  logic [3:0][3:0]            start_value;
  logic [3:0]                 start_value_enable;
  lane_control_t [15:0]       lane_control;
  logic [15:0][7:0]           delay_target;
  logic [15:0]                delay_write;
  logic [15:0][9:0]           delay_status;
  logic [3:0]                 arm;
  logic [7:0]                 tick_count;
  logic [7:0]                 snapshot_count;
  logic [3:0]                 link_active;
  logic [3:0]                 link_ready;
  logic [3:0]                 committed;
  logic [3:0]                 started;
  logic [3:0]                 commit_event;
  logic [3:0][3:0]            lock_state;
  report_t [15:0]             latest_report;
  logic [15:0]                report_valid;
  report_t [15:0]             core_report;
  logic [3:0][3:0]            mismatch_event;
  logic [3:0][3:0]            overflow_event;
  logic [3:0]                 beat_write;
  logic [15:0]                lane_enabled;
  logic [15:0]                in_check_arrive;
  logic [15:0][11:0]          in_check_word;
  logic [15:0]                out_check_arrive;
  logic [15:0][11:0]          out_check_word;
  logic [3:0]                 link_counters_arrive;
  logic [3:0][3:0]            counter_index;
  logic [3:0][3:0][31:0]      link_counter_select;
  logic [3:0]                 snapshot_done_arrive;
  logic [3:0][7:0]            snapshot_done_count;
  logic [11:0]                snapshot_address;
  logic [3:0][15:0]           snapshot_data;

  host_interface u_host (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .config_rst           (core_config_rst),
    .spi_sclk             (spi_sclk),
    .spi_cs_n             (spi_cs_n),
    .spi_mosi             (spi_mosi),
    .spi_miso             (spi_miso),
    .tick_in              (tick_in),
    .irq_n                (irq_n),
    .qualify_time         (qualify_time),
    .link_reset_control   (link_reset_control),
    .out_reset_control    (out_reset_control),
    .core_reset_pulse     (core_reset_pulse),
    .track_config         (track_config),
    .skew_limit           (skew_limit),
    .start_value          (start_value),
    .start_value_enable   (start_value_enable),
    .lane_control         (lane_control),
    .delay_target         (delay_target),
    .delay_write          (delay_write),
    .delay_status         (delay_status),
    .arm                  (arm),
    .tick_count           (tick_count),
    .snapshot_count       (snapshot_count),
    .clock_good           (clock_good),
    .link_active          (link_active),
    .link_ready           (link_ready),
    .committed            (committed),
    .started              (started),
    .commit_event         (commit_event),
    .lock_state           (lock_state),
    .latest_report        (latest_report),
    .report_valid         (report_valid),
    .report               (core_report),
    .overflow_event       (overflow_event),
    .mismatch_event       (mismatch_event),
    .beat_write           (beat_write),
    .lane_enabled         (lane_enabled),
    .in_check_arrive      (in_check_arrive),
    .in_check_word        (in_check_word),
    .out_check_arrive     (out_check_arrive),
    .out_check_word       (out_check_word),
    .link_counters_arrive (link_counters_arrive),
    .counter_index        (counter_index),
    .link_counter_select  (link_counter_select),
    .snapshot_done_arrive (snapshot_done_arrive),
    .snapshot_done_count  (snapshot_done_count),
    .snapshot_address     (snapshot_address),
    .snapshot_data        (snapshot_data)
  );

  // output path
  logic [3:0]            fifo_write;
  beat_t [3:0]           fifo_word;
  logic [3:0]            fifo_ready;
  lane_map_t [3:0][3:0]  lane_map;
  logic [3:0]            map_send;
  logic [3:0]            map_busy;
  logic [15:0][3:0]      out_check_crc;
  logic [15:0][7:0]      out_check_sequence;

  output_path u_output (
    .core_clk       (core_clk),
    .core_rst       (output_rst),
    .out_clk        (out_clk),
    .out_rst        (out_rst),
    .fifo_write     (fifo_write),
    .fifo_word      (fifo_word),
    .fifo_ready     (fifo_ready),
    .lane_map       (lane_map),
    .map_send       (map_send),
    .map_busy       (map_busy),
    .tick_count     (tick_count),
    .check_crc      (out_check_crc),
    .check_sequence (out_check_sequence),
    .check_valid    (out_check_arrive),
    .bus_data       (bus_data),
    .bus_valid      (bus_valid),
    .bus_sc         (bus_sc),
    .bus_sof        (bus_sof),
    .bus_eof        (bus_eof),
    .bus_err        (bus_err)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign out_check_word[lane] = {out_check_sequence[lane], out_check_crc[lane]};
    assign lane_enabled[lane]   = lane_map[lane / LANES_PER_SC][lane % LANES_PER_SC].enabled;
  end

  // subcarriers
  for (genvar s = 0; s < SUBCARRIERS; s++) begin : g_subcarrier

    // Synchronize the link reset into one copy for the subcarrier's shared
    // logic, one per lane and one per lane's delay trim, and one each for the
    // write address and the skew buffer's write side, which sit in different
    // regions, all released on the same edge.
    logic                    link_rst;
    logic [LANES_PER_SC-1:0] lane_rst;
    logic [LANES_PER_SC-1:0] delay_rst;
    logic                    address_rst;
    logic                    buffer_rst;
    logic                    link_config_rst;
    logic [LANES_PER_SC-1:0] counter_rst;

    reset_sync #(.COPIES(2 * LANES_PER_SC + 3)) u_link_reset (
      .clk     (link_clk[s]),
      .rst_in  (link_reset_request[s] || pin_reset),
      .rst_out ({buffer_rst, address_rst, delay_rst, lane_rst, link_rst})
    );

    // Give each lane's counters a copy of their own, because one copy for
    // the subcarrier reached their 384 resets across the device.
    reset_sync #(.COPIES(LANES_PER_SC + 1)) u_link_config_reset (
      .clk     (link_clk[s]),
      .rst_in  (pin_reset),
      .rst_out ({counter_rst, link_config_rst})
    );

    assign link_active[s] = !link_rst;

    // copy the core reset for the subcarrier's core side and its buffers
    logic sc_core_rst = 1'b1;
    logic buffer_core_rst = 1'b1;

    (* keep *)
    always_ff @(posedge core_clk or posedge core_rst) begin
      if (core_rst) begin
        sc_core_rst     <= 1'b1;
        buffer_core_rst <= 1'b1;
      end else begin
        sc_core_rst     <= 1'b0;
        buffer_core_rst <= 1'b0;
      end
    end

    // host crossings, counters and snapshot
    track_config_t       link_config;
    lane_control_t [3:0] link_lane_control;
    logic [3:0][7:0]     link_delay_target;
    logic [3:0][9:0]     link_delay_status;
    logic                config_update;
    logic                config_fresh;
    logic [3:0]          error_event;
    logic [7:0]          link_tick_count;
    logic                link_tick_arrive;
    lane_events_t [3:0]  events;

    link_host u_link_host (
      .core_clk             (core_clk),
      .core_rst             (core_rst),
      .core_config_rst      (core_config_rst),
      .track_config         (track_config[s]),
      .lane_control         (lane_control[4*s +: 4]),
      .delay_target         (delay_target[4*s +: 4]),
      .delay_write          (delay_write[4*s +: 4]),
      .delay_status         (delay_status[4*s +: 4]),
      .link_ready           (link_ready[s]),
      .error_event          (mismatch_event[s] | overflow_event[s]),
      .tick_count           (tick_count),
      .snapshot_count       (snapshot_count),
      .counters_arrive      (link_counters_arrive[s]),
      .counter_index        (counter_index[s]),
      .counter_select       (link_counter_select[s]),
      .snapshot_done_arrive (snapshot_done_arrive[s]),
      .snapshot_done_count  (snapshot_done_count[s]),
      .snapshot_address     (snapshot_address),
      .snapshot_data        (snapshot_data[s]),
      .link_clk             (link_clk[s]),
      .link_rst             (link_rst),
      .link_config_rst      (link_config_rst),
      .counter_rst          (counter_rst),
      .link_word            (link_word[4*s +: 4]),
      .link_events          (events),
      .link_config          (link_config),
      .link_lane_control    (link_lane_control),
      .link_delay_target    (link_delay_target),
      .link_delay_status    (link_delay_status),
      .link_config_update   (config_update),
      .link_config_fresh    (config_fresh),
      .link_error_event     (error_event),
      .link_tick_count      (link_tick_count),
      .link_tick_arrive     (link_tick_arrive)
    );

    // link side
    logic [10:0]          write_address;
    logic [3:0][8:0]      write_word;
    report_t [3:0]        link_report;
    logic [3:0]           report_send;
    logic [3:0]           report_busy;
    logic [3:0][3:0]      check_crc;
    logic [3:0][7:0]      check_sequence;
    logic [3:0]           check_send;
    logic [3:0]           check_busy;

    link_subcarrier u_link (
      .clk            (link_clk[s]),
      .rst            (address_rst),
      .lane_rst       (lane_rst),
      .delay_rst      (delay_rst),
      .word           (link_word[4*s +: 4]),
      .config_in      (link_config),
      .config_update  (config_update),
      .config_fresh   (config_fresh),
      .lane_control   (link_lane_control),
      .error_event    (error_event),
      .tick_count     (link_tick_count),
      .tick_event     (link_tick_arrive),
      .delay_target   (link_delay_target),
      .delay_loadn    (delay_loadn[4*s +: 4]),
      .delay_move     (delay_move[4*s +: 4]),
      .delay_direction(delay_direction[4*s +: 4]),
      .delay_cflag    (delay_cflag[4*s +: 4]),
      .delay_status   (link_delay_status),
      .write_address  (write_address),
      .write_word     (write_word),
      .report         (link_report),
      .report_send    (report_send),
      .report_busy    (report_busy),
      .check_crc      (check_crc),
      .check_sequence (check_sequence),
      .check_send     (check_send),
      .check_busy     (check_busy),
      .events         (events)
    );

    // skew buffers
    logic [3:0][10:0] read_address;
    logic [3:0][8:0]  read_word;
    logic [10:0]      write_pointer;
    logic             write_active;
    logic [1:0]       link_epoch;
    logic [1:0]       write_epoch;

    skew_buffer u_buffer (
      .write_clk     (link_clk[s]),
      .write_rst     (buffer_rst),
      .write_address (write_address),
      .write_word    (write_word),
      .link_epoch    (link_epoch),
      .read_clk      (core_clk),
      .read_rst      (buffer_core_rst),
      .read_address  (read_address),
      .read_word     (read_word),
      .write_pointer (write_pointer),
      .write_active  (write_active),
      .write_epoch   (write_epoch)
    );

    // carry reports, tagged with the buffer epoch, and input check words into core
    logic [3:0][1:0] report_epoch;

    for (genvar k = 0; k < LANES_PER_SC; k++) begin : g_lane
      logic [REPORT_WIDTH-1:0] report_data;

      cdc_handshake #(.WIDTH(REPORT_WIDTH + 2)) u_report_cross (
        .src_clk   (link_clk[s]),
        .src_rst   (lane_rst[k]),
        .src_send  (report_send[k]),
        .src_data  ({link_epoch, link_report[k]}),
        .src_busy  (report_busy[k]),
        .dst_clk   (core_clk),
        .dst_rst   (buffer_core_rst),
        .dst_valid (report_valid[4*s + k]),
        .dst_data  ({report_epoch[k], report_data})
      );

      assign core_report[4*s + k] = report_data;

      cdc_handshake #(.WIDTH(12)) u_check_cross (
        .src_clk   (link_clk[s]),
        .src_rst   (lane_rst[k]),
        .src_send  (check_send[k]),
        .src_data  ({check_sequence[k], check_crc[k]}),
        .src_busy  (check_busy[k]),
        .dst_clk   (core_clk),
        .dst_rst   (buffer_core_rst),
        .dst_valid (in_check_arrive[4*s + k]),
        .dst_data  (in_check_word[4*s + k])
      );
    end

    // core side
    logic [3:0] lane_disable;
    logic [3:0] lane_reset;

    for (genvar k = 0; k < LANES_PER_SC; k++) begin : g_disable
      assign lane_disable[k] = lane_control[4*s + k].disable_lane;
      assign lane_reset[k]   = lane_control[4*s + k].lane_reset;
    end

    core_subcarrier u_core (
      .clk                (core_clk),
      .rst                (sc_core_rst),
      .read_address       (read_address),
      .read_word          (read_word),
      .write_pointer      (write_pointer),
      .write_active       (write_active),
      .write_epoch        (write_epoch),
      .report             (core_report[4*s +: 4]),
      .report_epoch       (report_epoch),
      .report_valid       (report_valid[4*s +: 4]),
      .frame_length       (track_config[s].frame_length),
      .generation         (track_config[s].generation),
      .skew_limit         (skew_limit[s]),
      .lane_disable       (lane_disable),
      .lane_reset         (lane_reset),
      .arm                (arm[s]),
      .start_value_enable (start_value_enable[s]),
      .start_value        (start_value[s]),
      .lane_map           (lane_map[s]),
      .map_send           (map_send[s]),
      .map_busy           (map_busy[s]),
      .fifo_write         (fifo_write[s]),
      .fifo_word          (fifo_word[s]),
      .fifo_ready         (fifo_ready[s]),
      .committed          (committed[s]),
      .started            (started[s]),
      .commit_event       (commit_event[s]),
      .mismatch_event     (mismatch_event[s]),
      .overflow_event     (overflow_event[s]),
      .lock_state         (lock_state[s]),
      .latest_report      (latest_report[4*s +: 4])
    );

    assign beat_write[s] = fifo_write[s] && fifo_ready[s];
  end

endmodule
