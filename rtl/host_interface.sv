// Host interface, core domain

module host_interface
  import tineola_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        config_rst,

  // pins
  input  logic                        spi_sclk,
  input  logic                        spi_cs_n,
  input  logic                        spi_mosi,
  output logic                        spi_miso,
  input  logic                        tick_in,
  output logic                        irq_n,

  // controls to the clock and reset logic
  output logic [15:0]                 qualify_time,
  output logic [3:0]                  link_reset_control,
  output logic                        out_reset_control,
  output logic                        core_reset_pulse,

  // settings, one copy per subcarrier
  output track_config_t [3:0]         track_config,
  output logic [3:0][10:0]            skew_limit,
  output logic [3:0][3:0]             start_value,
  output logic [3:0]                  start_value_enable,
  output lane_control_t [15:0]        lane_control,
  output logic [15:0][7:0]            delay_target,
  output logic [15:0]                 delay_write,
  output logic [3:0]                  arm,
  output logic [7:0]                  tick_count,
  output logic [7:0]                  snapshot_count,

  // subcarrier state
  input  logic [3:0]                  clock_good,      // ref domain
  input  logic [3:0]                  link_active,     // link domains
  output logic [3:0]                  link_ready,
  input  logic [3:0]                  committed,
  input  logic [3:0]                  started,
  input  logic [3:0]                  commit_event,
  input  logic [3:0][3:0]             lock_state,
  input  report_t [15:0]              latest_report,
  input  logic [15:0]                 report_valid,
  input  report_t [15:0]              report,
  input  logic [15:0]                 overflow_event,
  input  logic [15:0]                 mismatch_event,
  input  logic [3:0]                  beat_write,
  input  logic [15:0]                 lane_enabled,
  input  logic [15:0][9:0]            delay_status,    // {offset, busy, cflag}

  // check words, {sequence, crc}
  input  logic [15:0]                 in_check_arrive,
  input  logic [15:0][11:0]           in_check_word,
  input  logic [15:0]                 out_check_arrive,
  input  logic [15:0][11:0]           out_check_word,

  // link counters, selected in the link hosts, and snapshots
  input  logic [3:0]                  link_counters_arrive,
  output logic [3:0][3:0]             counter_index,
  input  logic [3:0][3:0][31:0]       link_counter_select,
  input  logic [3:0]                  snapshot_done_arrive,
  input  logic [3:0][7:0]             snapshot_done_count,
  output logic [11:0]                 snapshot_address,
  input  logic [3:0][15:0]            snapshot_data
);

  // Copy both resets for this unit, asserted with them and released a cycle
  // later, so that each unit has reset registers of its own. The core
  // counters take copies of their own.
  logic host_rst = 1'b1;
  logic host_config_rst = 1'b1;
  logic tick_rst = 1'b1;

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) host_rst <= 1'b1;
    else     host_rst <= 1'b0;
  end

  (* keep *)
  always_ff @(posedge clk or posedge config_rst) begin
    if (config_rst) begin
      host_config_rst <= 1'b1;
      tick_rst        <= 1'b1;
    end else begin
      host_config_rst <= 1'b0;
      tick_rst        <= 1'b0;
    end
  end

  // decode SPI transfers
  logic        host_write;
  logic        host_read;
  logic [14:0] host_address;
  logic [31:0] host_write_data;
  logic        host_read_ready;
  logic [31:0] host_read_data;

  spi_slave u_spi (
    .clk          (clk),
    .rst          (host_rst),
    .sclk         (spi_sclk),
    .cs_n         (spi_cs_n),
    .mosi         (spi_mosi),
    .miso         (spi_miso),
    .write_strobe (host_write),
    .read_strobe  (host_read),
    .address      (host_address),
    .write_data   (host_write_data),
    .read_ready   (host_read_ready),
    .read_data    (host_read_data)
  );

  // synchronize subcarrier state
  logic [3:0] clock_good_core;
  logic [3:0] clock_good_last;
  logic [3:0] clock_loss_event;

  cdc_sync #(.WIDTH(4)) u_clock_good_sync (.clk(clk), .d(clock_good),  .q(clock_good_core));
  cdc_sync #(.WIDTH(4)) u_link_ready_sync (.clk(clk), .d(link_active), .q(link_ready));

  always_ff @(posedge clk or posedge host_config_rst) begin
    if (host_config_rst) begin
      clock_good_last  <= '0;
      clock_loss_event <= '0;
    end else begin
      clock_good_last  <= clock_good_core;
      clock_loss_event <= clock_good_last & ~clock_good_core;
    end
  end

  // Derive lane events from the reports. They are held off in core reset,
  // because the arbiters clear their reports then and no lock is lost.
  logic [15:0] lock_last;
  logic [15:0] lock_lost_event;
  logic [15:0] slip_event;
  logic [15:0] payload_event;
  logic [15:0] overflow_core;
  logic [15:0] mismatch_core;
  logic [3:0]  commit_core;

  always_ff @(posedge clk or posedge host_rst) begin
    if (host_rst) begin
      lock_last       <= '0;
      lock_lost_event <= '0;
      overflow_core   <= '0;
      mismatch_core   <= '0;
      commit_core     <= '0;
    end else begin
      lock_last       <= lock_state;
      lock_lost_event <= lock_last & ~lock_state;
      overflow_core   <= overflow_event;
      mismatch_core   <= mismatch_event;
      commit_core     <= commit_event;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_events
    always_ff @(posedge clk or posedge host_rst) begin
      if (host_rst) begin
        slip_event[lane]    <= 1'b0;
        payload_event[lane] <= 1'b0;
      end else begin
        slip_event[lane]    <= report_valid[lane] && report[lane].slip != 2'b00;
        payload_event[lane] <= beat_write[lane / LANES_PER_SC] && lane_enabled[lane];
      end
    end
  end

  // keep the registers
  logic                    auto_start;
  logic                    tick_pin;
  logic                    arm_write;
  logic [31:0]             tick_period;
  logic                    tick_period_short;
  logic                    snapshot_start;
  logic [3:0]              snapshot_done_event;
  logic [3:0]              link_counters_valid;
  logic [15:0][4:0][31:0]  core_counter_value;

  register_file u_registers (
    .clk                 (clk),
    .rst                 (host_rst),
    .config_rst          (config_rst),
    .write_strobe        (host_write),
    .read_strobe         (host_read),
    .address             (host_address),
    .write_data          (host_write_data),
    .read_ready          (host_read_ready),
    .read_data           (host_read_data),
    .auto_start          (auto_start),
    .tick_pin            (tick_pin),
    .out_reset           (out_reset_control),
    .link_reset          (link_reset_control),
    .core_reset_pulse    (core_reset_pulse),
    .track_config        (track_config),
    .skew_limit          (skew_limit),
    .start_value         (start_value),
    .start_value_enable  (start_value_enable),
    .arm_write           (arm_write),
    .tick_period         (tick_period),
    .tick_period_short   (tick_period_short),
    .qualify_time        (qualify_time),
    .snapshot_start      (snapshot_start),
    .lane_control        (lane_control),
    .delay_target        (delay_target),
    .delay_write         (delay_write),
    .delay_status        (delay_status),
    .clock_good          (clock_good_core),
    .link_ready          (link_ready),
    .committed           (committed),
    .started             (started),
    .lock_state          (lock_state),
    .latest_report       (latest_report),
    .overflow_event      (overflow_core),
    .mismatch_event      (mismatch_core),
    .lock_lost_event     (lock_lost_event),
    .slip_event          (slip_event),
    .snapshot_done_event (snapshot_done_event),
    .tick_count          (tick_count),
    .in_check_arrive     (in_check_arrive),
    .in_check_word       (in_check_word),
    .out_check_arrive    (out_check_arrive),
    .out_check_word      (out_check_word),
    .counter_index       (counter_index),
    .link_counter_select (link_counter_select),
    .core_counter_value  (core_counter_value),
    .link_counters_valid (link_counters_valid),
    .snapshot_address    (snapshot_address),
    .snapshot_data       (snapshot_data),
    .irq_n               (irq_n)
  );

  // make the tick
  logic tick_event;

  tick_generator u_tick (
    .clk        (clk),
    .rst        (tick_rst),
    .period     (tick_period),
    .short      (tick_period_short),
    .use_pin    (tick_pin),
    .tick_in    (tick_in),
    .tick_event (tick_event),
    .tick_count (tick_count)
  );

  // count core events
  core_counters u_core_counters (
    .clk              (clk),
    .rst              (config_rst),
    .tick_event       (tick_event),
    .commit_event     (commit_core),
    .clock_loss_event (clock_loss_event),
    .overflow_event   (overflow_core),
    .mismatch_event   (mismatch_core),
    .payload_event    (payload_event),
    .latched          (core_counter_value)
  );

  always_ff @(posedge clk or posedge host_config_rst) begin
    if (host_config_rst)
      link_counters_valid <= '0;
    else
      link_counters_valid <= link_counters_valid | link_counters_arrive;
  end

  // Count snapshot starts for the crossings. The count keeps a power-on value
  // only, and a done message is taken only when it carries the latest count.
  logic [7:0] snapshot_starts = '0;

  always_ff @(posedge clk) begin
    if (snapshot_start && !host_config_rst) snapshot_starts <= snapshot_starts + 1;
  end

  assign snapshot_count = snapshot_starts;

  for (genvar sc = 0; sc < SUBCARRIERS; sc++) begin : g_done
    assign snapshot_done_event[sc] = snapshot_done_arrive[sc] && snapshot_done_count[sc] == snapshot_starts;
  end

  // Arm at core reset release and on START.arm, with one pulse register per
  // subcarrier in a block of its own, because yosys merges equal bits of
  // one register.
  logic running;

  always_ff @(posedge clk or posedge host_rst) begin
    if (host_rst) running <= 1'b0;
    else          running <= 1'b1;
  end

  for (genvar sc = 0; sc < SUBCARRIERS; sc++) begin : g_arm
    (* keep *)
    always_ff @(posedge clk or posedge host_rst) begin
      if (host_rst) arm[sc] <= 1'b0;
      else          arm[sc] <= arm_write || !running && auto_start;
    end
  end

endmodule
