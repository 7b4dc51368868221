// Host interface unit testbench

`timescale 1ns / 1ps

module host_tb;
  import tineola_pkg::*;
  import tineola_regs_pkg::*;

  localparam real CORE_HALF = 3.846;
  localparam real SCLK_HALF = 50.0;
  localparam int  TICK_MIN  = TICK_PERIOD_VALUE_MIN;

  // register words built from the generated fields
  localparam logic [31:0] AUTO_START  = CONTROL_AUTO_START_MASK;
  localparam logic [31:0] CONTROL_RW  = CONTROL_AUTO_START_MASK | CONTROL_TICK_PIN_MASK | CONTROL_IRQ_ENABLE_MASK
                                        | CONTROL_OUT_RESET_MASK | CONTROL_LINK_RESET_MASK;
  localparam logic [31:0] STICKY_ALL  = LANE_STATUS_OVERFLOW_MASK | LANE_STATUS_MISMATCH_MASK
                                        | LANE_STATUS_LOCK_LOST_MASK | LANE_STATUS_SLIP_MASK;
  localparam logic [31:0] LINK_READY  = SC_STATUS_LINK_READY_MASK;

  function automatic logic [31:0] place(input logic [31:0] value, input int lsb, input logic [31:0] mask);
    return (value << lsb) & mask;
  endfunction

  // LANE_CONTROL from the bits {lane_reset, err_gate, dv_gate, disable}
  function automatic logic [31:0] lane_control_word(input logic [3:0] bits);
    return place(32'(bits[0]), LANE_CONTROL_DISABLE_LSB, LANE_CONTROL_DISABLE_MASK)
         | place(32'(bits[1]), LANE_CONTROL_DV_GATE_LSB, LANE_CONTROL_DV_GATE_MASK)
         | place(32'(bits[2]), LANE_CONTROL_ERR_GATE_LSB, LANE_CONTROL_ERR_GATE_MASK)
         | place(32'(bits[3]), LANE_CONTROL_LANE_RESET_LSB, LANE_CONTROL_LANE_RESET_MASK);
  endfunction

  function automatic logic [31:0] trim_word(input logic [7:0] target, input logic [7:0] offset, input logic busy);
    return place(32'(target), DELAY_TRIM_TARGET_LSB, DELAY_TRIM_TARGET_MASK)
         | place(32'(offset), DELAY_TRIM_OFFSET_LSB, DELAY_TRIM_OFFSET_MASK)
         | place(32'(busy), DELAY_TRIM_BUSY_LSB, DELAY_TRIM_BUSY_MASK);
  endfunction

  // clocks
  logic       core_clk = 1'b0;
  logic [3:0] link_clk = '0;

  always #(CORE_HALF) core_clk = ~core_clk;

  for (genvar s = 0; s < 4; s++) begin : g_clock
    initial begin
      #(1.3 * s);
      forever #(4.0 + 0.002 * s) link_clk[s] = ~link_clk[s];
    end
  end

  // resets as the clock and reset logic makes them
  logic       pin_reset = 1'b1;
  logic       core_hold = 1'b0;
  logic [3:0] link_hold = '0;
  logic       core_stretch = 1'b0;
  logic       core_rst;
  logic       core_config_rst;
  logic [3:0] link_rst;
  logic [3:0] link_config_rst;
  logic [3:0][3:0] counter_rst;
  logic [3:0] link_reset_control;
  logic       core_reset_pulse;

  reset_sync u_core_reset (.clk(core_clk), .rst_in(pin_reset || core_hold || core_stretch), .rst_out(core_rst));
  reset_sync u_core_config_reset (.clk(core_clk), .rst_in(pin_reset), .rst_out(core_config_rst));

  for (genvar s = 0; s < 4; s++) begin : g_reset
    reset_sync u_link_reset (.clk(link_clk[s]), .rst_in(pin_reset || link_hold[s] || link_reset_control[s]),
                             .rst_out(link_rst[s]));
    reset_sync #(.COPIES(5)) u_link_config_reset (.clk(link_clk[s]), .rst_in(pin_reset),
                                                  .rst_out({counter_rst[s], link_config_rst[s]}));
  end

  // stretch CONTROL.core_reset as 16 ref_clk cycles
  always @(posedge core_reset_pulse) begin
    core_stretch = 1'b1;
    #640;
    core_stretch = 1'b0;
  end

  // host pins and core domain stimulus
  logic                        spi_sclk = 1'b0;
  logic                        spi_cs_n = 1'b1;
  logic                        spi_mosi = 1'b0;
  logic                        spi_miso;
  logic                        tick_in = 1'b0;
  logic                        irq_n;
  logic [15:0]                 qualify_time;
  logic                        out_reset_control;
  track_config_t [3:0]         track_config;
  logic [3:0][10:0]            skew_limit;
  logic [3:0][3:0]             start_value;
  logic [3:0]                  start_value_enable;
  lane_control_t [15:0]        lane_control;
  logic [3:0]                  arm;
  logic [7:0]                  tick_count;
  logic [7:0]                  snapshot_count;
  logic [3:0]                  clock_good = '0;
  logic [3:0]                  link_ready;
  logic [3:0]                  committed = '0;
  logic [3:0]                  started = '0;
  logic [3:0]                  commit_event = '0;
  logic [3:0][3:0]             lock_state = '0;
  report_t [15:0]              latest_report = '0;
  logic [15:0]                 report_valid = '0;
  report_t [15:0]              report = '0;
  logic [15:0]                 overflow_event = '0;
  logic [15:0]                 mismatch_event = '0;
  logic [3:0]                  beat_write = '0;
  logic [15:0]                 lane_enabled = '0;
  logic [15:0]                 in_check_arrive = '0;
  logic [15:0][11:0]           in_check_word = '0;
  logic [15:0]                 out_check_arrive = '0;
  logic [15:0][11:0]           out_check_word = '0;
  logic [3:0]                  counters_arrive;
  logic [3:0][3:0]             counter_index;
  logic [3:0][3:0][31:0]       counter_select;
  logic [3:0]                  done_arrive;
  logic [3:0][7:0]             done_count;
  logic [11:0]                 snapshot_address;
  logic [3:0][15:0]            snapshot_data;
  logic [3:0][3:0]             error_event = '0;
  logic [15:0][7:0]            delay_target;
  logic [15:0]                 delay_write;
  logic [15:0][9:0]            delay_status;

  // link domain stimulus and results
  lane_events_t [3:0][3:0]     link_events = '0;
  track_config_t [3:0]         link_config;
  lane_control_t [3:0][3:0]    link_lane_control;
  logic [3:0]                  link_config_update;
  logic [3:0][3:0]             link_error_event;
  logic [3:0][7:0]             link_tick_count;
  logic [3:0]                  link_tick_arrive;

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
    .link_active          (~link_rst),
    .link_ready           (link_ready),
    .committed            (committed),
    .started              (started),
    .commit_event         (commit_event),
    .lock_state           (lock_state),
    .latest_report        (latest_report),
    .report_valid         (report_valid),
    .report               (report),
    .overflow_event       (overflow_event | {12'b0, race_overflow, 3'b0}),
    .mismatch_event       (mismatch_event),
    .beat_write           (beat_write),
    .lane_enabled         (lane_enabled),
    .in_check_arrive      (in_check_arrive),
    .in_check_word        (in_check_word),
    .out_check_arrive     (out_check_arrive),
    .out_check_word       (out_check_word),
    .link_counters_arrive (counters_arrive),
    .counter_index        (counter_index),
    .link_counter_select  (counter_select),
    .snapshot_done_arrive (done_arrive),
    .snapshot_done_count  (done_count),
    .snapshot_address     (snapshot_address),
    .snapshot_data        (snapshot_data)
  );

  for (genvar s = 0; s < 4; s++) begin : g_link
    logic [3:0][3:0] link_word = '0;
    logic [3:0][7:0] link_delay_target;
    logic [3:0][9:0] link_delay_status;
    logic            link_config_fresh;

    // new random raw words every link cycle
    always @(negedge link_clk[s]) link_word <= 16'($urandom());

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
      .error_event          (error_event[s]),
      .tick_count           (tick_count),
      .snapshot_count       (snapshot_count),
      .counters_arrive      (counters_arrive[s]),
      .counter_index        (counter_index[s]),
      .counter_select       (counter_select[s]),
      .snapshot_done_arrive (done_arrive[s]),
      .snapshot_done_count  (done_count[s]),
      .snapshot_address     (snapshot_address),
      .snapshot_data        (snapshot_data[s]),
      .link_clk             (link_clk[s]),
      .link_rst             (link_rst[s]),
      .link_config_rst      (link_config_rst[s]),
      .counter_rst          (counter_rst[s]),
      .link_word            (link_word),
      .link_events          (link_events[s]),
      .link_config          (link_config[s]),
      .link_lane_control    (link_lane_control[s]),
      .link_delay_target    (link_delay_target),
      .link_config_fresh    (link_config_fresh),
      .link_delay_status    (link_delay_status),
      .link_config_update   (link_config_update[s]),
      .link_error_event     (link_error_event[s]),
      .link_tick_count      (link_tick_count[s]),
      .link_tick_arrive     (link_tick_arrive[s])
    );

    // walk every lane's trim as the link side does, with CFLAG never set
    /* verilator lint_off PINCONNECTEMPTY */
    for (genvar k = 0; k < 4; k++) begin : g_trim
      delay_trim u_trim (
        .clk           (link_clk[s]),
        .rst           (link_rst[s]),
        .target        (link_delay_target[k]),
        .config_update (link_config_update[s]),
        .config_fresh  (link_config_fresh),
        .loadn         (),
        .move          (),
        .direction     (),
        .cflag         (1'b0),
        .ready         (),
        .stepped       (),
        .status        (link_delay_status[k])
      );
    end
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // result bookkeeping
  int    passed = 0;
  int    failed = 0;
  int    case_failures = 0;
  string case_name = "";

  function automatic void fail(string message);
    $display("FAIL %s: %s", case_name, message);
    case_failures++;
  endfunction

  task automatic start_case(string name);
    case_name = name;
    case_failures = 0;
    $display("case %s", name);
  endtask

  task automatic end_case();
    if (case_failures == 0) begin
      passed++;
      $display("pass %s", case_name);
    end else begin
      failed++;
    end
  endtask

  // monitors
  int          arm_pulses = 0;
  int          config_updates [4] = '{0, 0, 0, 0};
  int          error_arrivals [4][4];
  longint      core_cycle = 0;
  longint      copy_checks = 0;
  longint      copy_mismatches = 0;
  longint      tick_cycles [$];
  longint      link_cycle [4] = '{0, 0, 0, 0};
  logic [15:0] word_history [4][longint];
  longint      capture_start [4] = '{-1, -1, -1, -1};
  logic        race_seen = 1'b0;
  logic        race_armed = 1'b0;
  logic        race_overflow = 1'b0;

  // raise an overflow of lane 3 that meets the write strobe
  always @(negedge core_clk)
    race_overflow <= race_armed && u_host.u_spi.rise && u_host.u_spi.bits == 6'd47;

  always @(posedge core_clk) begin
    core_cycle++;
    if (arm[0] && !core_rst) arm_pulses++;
    // compare the subcarrier copies of the settings out of reset
    if (!u_host.host_rst && !u_host.u_registers.registers_rst) begin
      copy_checks++;
      if (arm != '0 && arm != '1) copy_mismatches++;
      for (int sc = 1; sc < 4; sc++)
        if (track_config[sc] != track_config[0] || skew_limit[sc] != skew_limit[0]
            || start_value[sc] != start_value[0] || start_value_enable[sc] != start_value_enable[0])
          copy_mismatches++;
    end
    if (u_host.tick_event && !core_config_rst) tick_cycles.push_back(core_cycle);
    if (u_host.u_registers.write_strobe && u_host.u_registers.overflow_event[3]
        && u_host.u_registers.address == REG_LANE_STATUS + 15'(3 * LANE_STATUS_LANE_STRIDE))
      race_seen = 1'b1;
  end

  // A DELAY_TRIM word that a read would take must never show busy clear with
  // an offset other than the target, from the cycle after the target write.
  longint trim_checks = 0;
  longint trim_stale = 0;
  logic   trim_stale_seen = 1'b0;

  always @(posedge core_clk) begin
    if (!u_host.u_registers.registers_rst)
      for (int lane = 0; lane < 16; lane++) begin
        logic [31:0] word;
        word = u_host.u_registers.delay_trim_word[lane];
        trim_checks++;
        if (!word[DELAY_TRIM_BUSY_LSB]
            && word[DELAY_TRIM_OFFSET_LSB +: DELAY_TRIM_OFFSET_WIDTH]
               != word[DELAY_TRIM_TARGET_LSB +: DELAY_TRIM_TARGET_WIDTH]) begin
          trim_stale++;
          if (!trim_stale_seen)
            $display("FAIL %s: DELAY_TRIM %0d reads 0x%08h, busy clear away from its target, at %0t",
                     case_name, lane, word, $time);
          trim_stale_seen = 1'b1;
        end
      end
  end

  for (genvar s = 0; s < 4; s++) begin : g_monitor
    always @(posedge link_clk[s]) begin
      link_cycle[s]++;
      word_history[s][link_cycle[s]] = g_link[s].link_word;
      if (g_link[s].u_link_host.u_snapshot.start_event && !link_rst[s]) capture_start[s] = link_cycle[s];
      if (link_config_update[s] && !link_config_rst[s]) config_updates[s]++;
      for (int k = 0; k < 4; k++)
        if (link_error_event[s][k] && !link_rst[s]) error_arrivals[s][k]++;
    end
  end

  // SPI master, mode 0
  task automatic spi_transfer(input int bits, input logic [63:0] send, output logic [63:0] received,
                              input int release_at = -1, input int pin_pulse_at = -1);
    received = '0;
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    for (int i = 0; i < bits; i++) begin
      if (i == release_at) core_hold = 1'b0;
      if (i == pin_pulse_at) begin
        pin_reset = 1'b1;
        #500;
        pin_reset = 1'b0;
      end
      spi_mosi = send[bits - 1 - i];
      #(SCLK_HALF);
      spi_sclk = 1'b1;
      received = {received[62:0], spi_miso};
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    #(SCLK_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(4 * SCLK_HALF);
  endtask

  task automatic spi_write(input logic [14:0] address, input logic [31:0] data);
    logic [63:0] received;
    spi_transfer(48, {16'b0, 1'b0, address, data}, received);
  endtask

  // read with four extra bits to check MISO after the data
  task automatic spi_read(input logic [14:0] address, output logic [31:0] data);
    logic [63:0] received;
    spi_transfer(60, {4'b0, 1'b1, address, 8'h00, 32'h0, 4'h0}, received);
    data = received[35:4];
    if (received[59:36] != '1)
      fail($sformatf("MISO not 1 before the data bits of a read of 0x%04h: %06h", address, received[59:36]));
    if (received[3:0] != '1)
      fail($sformatf("MISO not 1 after the data bits of a read of 0x%04h", address));
  endtask

  task automatic expect_read(input logic [14:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    spi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // one-cycle pulses in the core domain
  task automatic pulse_overflow(int lane);
    @(negedge core_clk);
    overflow_event[lane] = 1'b1;
    @(negedge core_clk);
    overflow_event[lane] = 1'b0;
  endtask

  task automatic wait_core_released();
    wait (!core_rst);
    core_cycles(4);
  endtask

  task automatic wait_tick();
    int count;
    count = tick_cycles.size();
    wait (tick_cycles.size() > count);
  endtask

  // reset values of every register
  task automatic case_reset_values();
    start_case("reset_values");
    expect_read(REG_DEVICE_ID, DEVICE_ID_RESET_VALUE, "DEVICE_ID");
    expect_read(REG_CONTROL, CONTROL_RESET_VALUE, "CONTROL");
    expect_read(REG_FRAME_LENGTH, FRAME_LENGTH_RESET_VALUE, "FRAME_LENGTH");
    expect_read(REG_THRESHOLDS, THRESHOLDS_RESET_VALUE, "THRESHOLDS");
    expect_read(REG_SKEW_LIMIT, SKEW_LIMIT_RESET_VALUE, "SKEW_LIMIT");
    expect_read(REG_START, START_RESET_VALUE, "START");
    expect_read(REG_TICK_PERIOD, TICK_PERIOD_RESET_VALUE, "TICK_PERIOD");
    expect_read(REG_QUALIFY_TIME, QUALIFY_TIME_RESET_VALUE, "QUALIFY_TIME");
    expect_read(REG_SNAPSHOT, SNAPSHOT_RESET_VALUE, "SNAPSHOT");
    expect_read(REG_TICK_COUNT, TICK_COUNT_RESET_VALUE, "TICK_COUNT");
    for (int lane = 0; lane < 16; lane++) begin
      expect_read(REG_LANE_CONTROL + 15'(lane * LANE_CONTROL_LANE_STRIDE), 32'h0, "LANE_CONTROL");
      expect_read(REG_LANE_STATUS + 15'(lane * LANE_STATUS_LANE_STRIDE), 32'h0, "LANE_STATUS");
      expect_read(REG_IN_CHECK + 15'(lane * IN_CHECK_LANE_STRIDE), 32'h0, "IN_CHECK");
      expect_read(REG_OUT_CHECK + 15'(lane * OUT_CHECK_LANE_STRIDE), 32'h0, "OUT_CHECK");
    end
    for (int s = 0; s < 4; s++)
      expect_read(REG_SC_STATUS + 15'(s * SC_STATUS_SUBCARRIER_STRIDE), LINK_READY, "SC_STATUS with the link ready");
    for (int lane = 0; lane < 16; lane++)
      for (int k = 0; k < 11; k++)
        expect_read(REG_COUNTER + 15'(lane * COUNTER_LANE_STRIDE + k * COUNTER_INDEX_STRIDE), 32'h0, "COUNTER");
    expect_read(REG_SNAPSHOT_DATA, 32'h0, "SNAPSHOT_DATA");
    expect_read(REG_SNAPSHOT_DATA + 15'(15 * SNAPSHOT_DATA_LANE_STRIDE + 511 * SNAPSHOT_DATA_WORD_STRIDE), 32'h0,
                "SNAPSHOT_DATA");

    // unmapped addresses
    expect_read(REG_CORE_STATUS, CORE_STATUS_RESET_VALUE, "CORE_STATUS");
    expect_read(REG_CORE_STATUS + 15'd1, 32'h0, "unmapped");
    expect_read(REG_SC_STATUS + 15'(SC_STATUS_SUBCARRIER_COUNT * SC_STATUS_SUBCARRIER_STRIDE), 32'h0, "unmapped");
    for (int lane = 0; lane < 16; lane++)
      expect_read(REG_DELAY_TRIM + 15'(lane * DELAY_TRIM_LANE_STRIDE), trim_word(0, 0, 0),
                  "DELAY_TRIM after the walk of the reset");
    expect_read(REG_COUNTER + 15'(COUNTER_INDEX_COUNT * COUNTER_INDEX_STRIDE), 32'h0, "unmapped counter index");
    expect_read(REG_COUNTER + 15'(15 * COUNTER_LANE_STRIDE + 15), 32'h0, "unmapped counter index");
    expect_read(15'h0200, 32'h0, "unmapped");
    expect_read(15'h3000, 32'h0, "unmapped");
    expect_read(15'h7FFF, 32'h0, "unmapped");

    // outputs at their reset values
    if (qualify_time != QUALIFY_TIME_VALUE_RESET) fail("qualify_time output");
    if (link_reset_control != '0 || out_reset_control) fail("reset controls not 0");
    if (!irq_n) fail("irq_n low after reset");
    if (link_config[0].frame_length != FRAME_LENGTH_VALUE_RESET
        || link_config[0].sync_errors != THRESHOLDS_SYNC_ERRORS_RESET
        || link_config[0].lock_hits != THRESHOLDS_LOCK_HITS_RESET
        || link_config[0].loss_frames != THRESHOLDS_LOSS_FRAMES_RESET)
      fail("link copy of the default settings");
    end_case();
  endtask

  // access types of every register
  task automatic case_access();
    int arms;
    start_case("access_types");

    // RW fields read back with their masks
    spi_write(REG_THRESHOLDS, 32'hFFFF_FFFF);
    expect_read(REG_THRESHOLDS, THRESHOLDS_SYNC_ERRORS_MASK | THRESHOLDS_LOCK_HITS_MASK | THRESHOLDS_LOSS_FRAMES_MASK,
                "THRESHOLDS mask");
    spi_write(REG_SKEW_LIMIT, 32'hFFFF_FFFF);
    expect_read(REG_SKEW_LIMIT, SKEW_LIMIT_VALUE_MASK, "SKEW_LIMIT mask");
    if (skew_limit[0] != 11'h7FF) fail("skew_limit output does not follow the register");
    spi_write(REG_START, ~START_ARM_MASK);
    expect_read(REG_START, START_VALUE_MASK | START_VALUE_ENABLE_MASK, "START mask");
    if (start_value[0] != 4'hF || !start_value_enable[0]) fail("start outputs do not follow the register");
    spi_write(REG_TICK_PERIOD, 32'hFFFF_FFFF);
    expect_read(REG_TICK_PERIOD, TICK_PERIOD_VALUE_MASK, "TICK_PERIOD mask");
    spi_write(REG_QUALIFY_TIME, 32'hFFFF_FFFF);
    expect_read(REG_QUALIFY_TIME, QUALIFY_TIME_VALUE_MASK, "QUALIFY_TIME mask");
    if (qualify_time != 16'hFFFF) fail("qualify_time output does not follow the register");
    for (int lane = 0; lane < 16; lane++) begin
      spi_write(REG_LANE_CONTROL + 15'(lane * LANE_CONTROL_LANE_STRIDE),
                ~lane_control_word(4'hF) | lane_control_word(4'(lane)));
      expect_read(REG_LANE_CONTROL + 15'(lane * LANE_CONTROL_LANE_STRIDE), lane_control_word(4'(lane)), "LANE_CONTROL");
    end

    // lane control fields reach the core and the link copies
    if (!lane_control[5].disable_lane || lane_control[5].dv_gate || !lane_control[5].err_gate
        || lane_control[5].lane_reset)
      fail("LANE_CONTROL bits map to the wrong fields");
    core_cycles(40);
    if (link_lane_control[1][1] != lane_control[5]) fail("link copy of LANE_CONTROL");
    if (link_lane_control[3][3] != lane_control[15]) fail("link copy of LANE_CONTROL");

    // CONTROL without core_reset
    spi_write(REG_CONTROL, ~CONTROL_CORE_RESET_MASK);
    expect_read(REG_CONTROL, CONTROL_RW, "CONTROL mask");
    if (link_reset_control != 4'hF || !out_reset_control) fail("CONTROL reset outputs");
    core_cycles(20);
    expect_read(REG_SC_STATUS, 32'h0, "SC_STATUS with the link in reset");
    spi_write(REG_CONTROL, AUTO_START);
    core_cycles(20);
    expect_read(REG_SC_STATUS + 15'(1 * SC_STATUS_SUBCARRIER_STRIDE), LINK_READY, "SC_STATUS after the link reset");

    // RO registers ignore writes
    spi_write(REG_DEVICE_ID, 32'h0);
    expect_read(REG_DEVICE_ID, DEVICE_ID_RESET_VALUE, "DEVICE_ID after a write");
    spi_write(REG_TICK_COUNT, 32'hFFFF_FFFF);
    expect_read(REG_TICK_COUNT, 32'h0, "TICK_COUNT after a write");
    spi_write(REG_SC_STATUS + 15'(2 * SC_STATUS_SUBCARRIER_STRIDE), 32'hFFFF_FFFF);
    expect_read(REG_SC_STATUS + 15'(2 * SC_STATUS_SUBCARRIER_STRIDE), LINK_READY, "SC_STATUS after a write");
    spi_write(REG_IN_CHECK + 15'(3 * IN_CHECK_LANE_STRIDE), 32'hFFFF_FFFF);
    expect_read(REG_IN_CHECK + 15'(3 * IN_CHECK_LANE_STRIDE), 32'h0, "IN_CHECK after a write");
    spi_write(REG_OUT_CHECK + 15'(7 * OUT_CHECK_LANE_STRIDE), 32'hFFFF_FFFF);
    expect_read(REG_OUT_CHECK + 15'(7 * OUT_CHECK_LANE_STRIDE), 32'h0, "OUT_CHECK after a write");
    spi_write(REG_COUNTER + 15'(2 * COUNTER_LANE_STRIDE + COUNTER_LOSSES), 32'hFFFF_FFFF);
    expect_read(REG_COUNTER + 15'(2 * COUNTER_LANE_STRIDE + COUNTER_LOSSES), 32'h0, "COUNTER after a write");
    spi_write(REG_SNAPSHOT_DATA + 15'(1 * SNAPSHOT_DATA_LANE_STRIDE + 52 * SNAPSHOT_DATA_WORD_STRIDE), 32'hFFFF_FFFF);
    expect_read(REG_SNAPSHOT_DATA + 15'(1 * SNAPSHOT_DATA_LANE_STRIDE + 52 * SNAPSHOT_DATA_WORD_STRIDE), 32'h0,
                "SNAPSHOT_DATA after a write");
    spi_write(REG_SC_STATUS + 15'(SC_STATUS_SUBCARRIER_COUNT * SC_STATUS_SUBCARRIER_STRIDE), 32'hFFFF_FFFF);
    expect_read(REG_SC_STATUS + 15'(SC_STATUS_SUBCARRIER_COUNT * SC_STATUS_SUBCARRIER_STRIDE), 32'h0,
                "unmapped after a write");

    // W1 arm
    arms = arm_pulses;
    spi_write(REG_START, START_ARM_MASK);
    core_cycles(4);
    if (arm_pulses != arms + 1) fail($sformatf("START.arm gave %0d arm pulses", arm_pulses - arms));
    expect_read(REG_START, 32'h0, "START.arm reads 0");

    // zero thresholds are taken as one
    spi_write(REG_THRESHOLDS, 32'h0);
    expect_read(REG_THRESHOLDS, 32'h0, "THRESHOLDS zero");
    if (track_config[0].lock_hits != 3'd1 || track_config[0].loss_frames != 4'd1 || track_config[0].sync_errors != 4'd0)
      fail("zero thresholds not taken as one");
    core_cycles(40);
    if (link_config[2] != track_config[2]) fail("link copy of the thresholds");

    // W1 core reset keeps the configuration and arms on release
    spi_write(REG_SKEW_LIMIT, 32'd321);
    arms = arm_pulses;
    spi_write(REG_CONTROL, CONTROL_CORE_RESET_MASK | AUTO_START);
    wait (core_rst);
    wait_core_released();
    if (arm_pulses != arms + 1) fail("no arm pulse when the core left reset with auto_start");
    expect_read(REG_CONTROL, AUTO_START, "CONTROL.core_reset reads 0");
    expect_read(REG_SKEW_LIMIT, 32'd321, "SKEW_LIMIT kept through a core reset");

    // no arm at release without auto_start
    spi_write(REG_CONTROL, CONTROL_CORE_RESET_MASK);
    wait (core_rst);
    arms = arm_pulses;
    wait_core_released();
    if (arm_pulses != arms) fail("arm pulse at release with auto_start clear");
    spi_write(REG_CONTROL, AUTO_START);

    // restore defaults
    spi_write(REG_THRESHOLDS, THRESHOLDS_RESET_VALUE);
    spi_write(REG_SKEW_LIMIT, 32'd608);
    spi_write(REG_START, 32'h0);
    spi_write(REG_TICK_PERIOD, 32'd13_000_000);
    spi_write(REG_QUALIFY_TIME, 32'd750);
    for (int lane = 0; lane < 16; lane++) spi_write(REG_LANE_CONTROL + 15'(lane * LANE_CONTROL_LANE_STRIDE), 32'h0);
    end_case();
  endtask

  // FRAME_LENGTH accepts multiples of 4 from 512 to 6144 only
  task automatic case_frame_length();
    int updates;
    start_case("frame_length");
    spi_write(REG_FRAME_LENGTH, 32'd512);
    expect_read(REG_FRAME_LENGTH, 32'd512, "512 accepted");
    spi_write(REG_FRAME_LENGTH, 32'd508);
    expect_read(REG_FRAME_LENGTH, 32'd512, "508 ignored");
    spi_write(REG_FRAME_LENGTH, 32'd514);
    expect_read(REG_FRAME_LENGTH, 32'd512, "514 ignored");
    spi_write(REG_FRAME_LENGTH, 32'd513);
    expect_read(REG_FRAME_LENGTH, 32'd512, "513 ignored");
    spi_write(REG_FRAME_LENGTH, 32'd6148);
    expect_read(REG_FRAME_LENGTH, 32'd512, "6148 ignored");
    spi_write(REG_FRAME_LENGTH, 32'd7168);
    expect_read(REG_FRAME_LENGTH, 32'd512, "7168 ignored");
    spi_write(REG_FRAME_LENGTH, 32'd8704);
    expect_read(REG_FRAME_LENGTH, 32'd512, "8704 ignored");
    spi_write(REG_FRAME_LENGTH, 32'd6140);
    expect_read(REG_FRAME_LENGTH, 32'd6140, "6140 accepted");
    spi_write(REG_FRAME_LENGTH, 32'd512);
    expect_read(REG_FRAME_LENGTH, 32'd512, "512 accepted again");
    spi_write(REG_FRAME_LENGTH, 32'h0001_0400);
    expect_read(REG_FRAME_LENGTH, 32'd512, "upper bits set ignored");
    spi_write(REG_FRAME_LENGTH, 32'd0);
    expect_read(REG_FRAME_LENGTH, 32'd512, "0 ignored");
    updates = config_updates[1];
    spi_write(REG_FRAME_LENGTH, 32'd4096);
    expect_read(REG_FRAME_LENGTH, 32'd4096, "4096 accepted");
    if (track_config[0].frame_length != 13'd4096) fail("frame_length output");
    if (link_config[1].frame_length != 13'd4096) fail("link copy of the frame length");
    if (config_updates[1] != updates + 1) fail($sformatf("%0d config updates for one write", config_updates[1] - updates));
    spi_write(REG_FRAME_LENGTH, 32'd6144);
    expect_read(REG_FRAME_LENGTH, 32'd6144, "6144 accepted");
    end_case();
  endtask

  // CORE_STATUS.length_writes counts every FRAME_LENGTH write
  task automatic expect_length_writes(input logic [7:0] expected, input string what);
    logic [31:0] data;
    spi_read(REG_CORE_STATUS, data);
    if (data[CORE_STATUS_LENGTH_WRITES_LSB +: CORE_STATUS_LENGTH_WRITES_WIDTH] !== expected)
      fail($sformatf("%s: length_writes reads %0d, expected %0d", what,
                     data[CORE_STATUS_LENGTH_WRITES_LSB +: CORE_STATUS_LENGTH_WRITES_WIDTH], expected));
  endtask

  task automatic case_length_writes();
    logic [31:0] data;
    logic [7:0]  count;
    start_case("length_writes");
    spi_read(REG_CORE_STATUS, data);
    count = data[CORE_STATUS_LENGTH_WRITES_LSB +: CORE_STATUS_LENGTH_WRITES_WIDTH];

    // same value, a refused value, a change and its restore
    spi_write(REG_FRAME_LENGTH, 32'd6144);
    expect_length_writes(count + 8'd1, "write of the same value");
    spi_write(REG_FRAME_LENGTH, 32'd513);
    expect_length_writes(count + 8'd2, "refused write");
    spi_write(REG_FRAME_LENGTH, 32'd4096);
    spi_write(REG_FRAME_LENGTH, 32'd6144);
    expect_read(REG_FRAME_LENGTH, 32'd6144, "FRAME_LENGTH restored");
    expect_length_writes(count + 8'd4, "change and restore");

    // other writes, a write of CORE_STATUS and a core reset leave the count
    spi_write(REG_SKEW_LIMIT, 32'd608);
    spi_write(REG_CORE_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_CORE_STATUS, place(32'(count + 8'd4), CORE_STATUS_LENGTH_WRITES_LSB, CORE_STATUS_LENGTH_WRITES_MASK),
                "CORE_STATUS after a write of ones");
    core_hold = 1'b1;
    wait (core_rst);
    spi_write(REG_FRAME_LENGTH, 32'd6144);
    core_hold = 1'b0;
    wait_core_released();
    expect_length_writes(count + 8'd4, "core reset with a write in it");
    spi_write(REG_CORE_STATUS, CORE_STATUS_RESET_SEEN_MASK);

    // wrap after 256 writes
    for (int i = 0; i < 256; i++) spi_write(REG_FRAME_LENGTH, 32'd6144);
    expect_length_writes(count + 8'd4, "256 writes");
    spi_write(REG_FRAME_LENGTH, 32'd6144);
    expect_length_writes(count + 8'd5, "one more write");
    end_case();
  endtask

  // SPI transfers cut short, longer, and across a core reset
  task automatic case_spi();
    logic [63:0] received;
    int          updates;
    start_case("spi_transfers");

    spi_write(REG_SKEW_LIMIT, 32'd100);
    expect_read(REG_SKEW_LIMIT, 32'd100, "plain write");

    // a write cut after 47 bits has no effect
    spi_transfer(47, {17'b0, REG_SKEW_LIMIT, 32'd200} >> 1, received);
    expect_read(REG_SKEW_LIMIT, 32'd100, "write cut at 47 bits");
    spi_transfer(20, {44'b0, 1'b0, REG_SKEW_LIMIT, 4'h0}, received);
    expect_read(REG_SKEW_LIMIT, 32'd100, "write cut at 20 bits");

    // a longer write takes effect once
    spi_transfer(52, {12'b0, 1'b0, REG_SKEW_LIMIT, 32'd300, 4'hF}, received);
    expect_read(REG_SKEW_LIMIT, 32'd300, "write with 4 extra bits");

    // a read cut in its data, then a full read
    spi_transfer(30, {34'b0, 1'b1, REG_DEVICE_ID, 8'h00, 6'h0}, received);
    if (received[29:6] != '1) fail("MISO not 1 before the data of a cut read");
    if (received[5:0] != DEVICE_ID_RESET_VALUE[31:26]) fail("first data bits of a cut read");
    expect_read(REG_DEVICE_ID, DEVICE_ID_RESET_VALUE, "read after a cut read");

    // reads in core reset return ones, writes are ignored
    core_hold = 1'b1;
    wait (core_rst);
    spi_transfer(60, {8'b0, 1'b1, REG_DEVICE_ID, 40'h0}, received);
    if (received[59:0] != '1) fail($sformatf("read in core reset gave %015h", received[59:0]));
    spi_write(REG_SKEW_LIMIT, 32'd400);

    // a transfer running at reset release is ignored
    spi_transfer(48, {17'b0, REG_SKEW_LIMIT, 32'd500}, received, 10);
    wait_core_released();
    expect_read(REG_SKEW_LIMIT, 32'd300, "write in core reset or across its release ignored");

    // a transfer that starts in the first core cycle after release
    core_hold = 1'b1;
    wait (core_rst);
    core_cycles(8);
    core_hold = 1'b0;
    @(negedge core_rst);
    spi_write(REG_SKEW_LIMIT, 32'd608);
    expect_read(REG_SKEW_LIMIT, 32'd608, "write started at core reset release");

    // a write of an unchanged value sends no new configuration
    updates = config_updates[0];
    spi_write(REG_SKEW_LIMIT, 32'd608);
    spi_write(REG_FRAME_LENGTH, 32'd6144);
    core_cycles(40);
    if (config_updates[0] != updates) fail("configuration resent without a change");
    end_case();
  endtask

  // sticky errors, W1C, a new error on the clearing cycle and the interrupt
  task automatic case_sticky();
    start_case("w1c_race");

    // every event sets its own bit
    pulse_overflow(3);
    @(negedge core_clk);
    mismatch_event[3] = 1'b1;
    report_valid[3] = 1'b1;
    report[3].slip = 2'd2;
    lock_state[0][3] = 1'b1;
    @(negedge core_clk);
    mismatch_event[3] = 1'b0;
    report_valid[3] = 1'b0;
    report[3].slip = 2'd0;
    @(negedge core_clk);
    lock_state[0][3] = 1'b0;
    core_cycles(4);
    expect_read(REG_LANE_STATUS + 15'(3 * LANE_STATUS_LANE_STRIDE), STICKY_ALL, "all four sticky bits");
    expect_read(REG_LANE_STATUS + 15'(2 * LANE_STATUS_LANE_STRIDE), 32'h0, "neighbour lane untouched");
    if (!irq_n) fail("irq_n low with irq_enable clear");
    spi_write(REG_CONTROL, AUTO_START | CONTROL_IRQ_ENABLE_MASK);
    core_cycles(4);
    if (irq_n) fail("irq_n high with an enabled sticky error");

    // clearing with zeros changes nothing, one bit clears one bit
    spi_write(REG_LANE_STATUS + 15'(3 * LANE_STATUS_LANE_STRIDE), 32'h0);
    expect_read(REG_LANE_STATUS + 15'(3 * LANE_STATUS_LANE_STRIDE), STICKY_ALL, "W1C with zeros");
    spi_write(REG_LANE_STATUS + 15'(3 * LANE_STATUS_LANE_STRIDE), LANE_STATUS_MISMATCH_MASK);
    expect_read(REG_LANE_STATUS + 15'(3 * LANE_STATUS_LANE_STRIDE), STICKY_ALL & ~LANE_STATUS_MISMATCH_MASK, "W1C of mismatch");

    // a new overflow on the clearing cycle wins
    race_seen = 1'b0;
    race_armed = 1'b1;
    spi_write(REG_LANE_STATUS + 15'(3 * LANE_STATUS_LANE_STRIDE), STICKY_ALL);
    race_armed = 1'b0;
    if (!race_seen) fail("the new error did not meet the clearing write");
    expect_read(REG_LANE_STATUS + 15'(3 * LANE_STATUS_LANE_STRIDE), LANE_STATUS_OVERFLOW_MASK, "new error wins over the clear");
    if (irq_n) fail("irq_n high with the overflow still set");
    spi_write(REG_LANE_STATUS + 15'(3 * LANE_STATUS_LANE_STRIDE), LANE_STATUS_OVERFLOW_MASK);
    expect_read(REG_LANE_STATUS + 15'(3 * LANE_STATUS_LANE_STRIDE), 32'h0, "cleared");
    core_cycles(4);
    if (!irq_n) fail("irq_n low with nothing set");
    spi_write(REG_CONTROL, AUTO_START);
    end_case();
  endtask

  // status from the subcarriers and check words
  task automatic case_status();
    report_t r;
    start_case("status_and_check_words");
    @(negedge core_clk);
    clock_good = 4'b0100;
    committed = 4'b0100;
    started = 4'b0100;
    lock_state[2] = 4'b1010;
    r = '0;
    r.locked = 1'b1;
    r.id = 2'd3;
    r.inverted = 1'b1;
    r.rotation = 2'd2;
    r.mfc = 4'h5;
    latest_report[9] = r;
    in_check_word[6] = {8'h3C, 4'h9};
    in_check_arrive[6] = 1'b1;
    out_check_word[6] = {8'h3B, 4'h5};
    out_check_arrive[6] = 1'b1;
    @(negedge core_clk);
    in_check_arrive[6] = 1'b0;
    out_check_arrive[6] = 1'b0;
    in_check_word[6] = '0;
    out_check_word[6] = '0;
    core_cycles(4);
    expect_read(REG_SC_STATUS + 15'(2 * SC_STATUS_SUBCARRIER_STRIDE),
                SC_STATUS_CLOCK_GOOD_MASK | LINK_READY | SC_STATUS_COMMITTED_MASK | SC_STATUS_STARTED_MASK
                | place(32'b1010, SC_STATUS_LOCKED_LSB, SC_STATUS_LOCKED_MASK), "SC_STATUS");
    expect_read(REG_SC_STATUS + 15'(9 * SC_STATUS_SUBCARRIER_STRIDE), 32'h0, "SC_STATUS beyond the subcarriers");
    expect_read(REG_LANE_STATUS + 15'(9 * LANE_STATUS_LANE_STRIDE), LANE_STATUS_LOCKED_MASK
                | place(3, LANE_STATUS_ID_LSB, LANE_STATUS_ID_MASK) | LANE_STATUS_INVERTED_MASK
                | place(2, LANE_STATUS_ROTATION_LSB, LANE_STATUS_ROTATION_MASK)
                | place(5, LANE_STATUS_MFC_LSB, LANE_STATUS_MFC_MASK), "LANE_STATUS fields");
    expect_read(REG_IN_CHECK + 15'(6 * IN_CHECK_LANE_STRIDE), IN_CHECK_VALID_MASK
                | place(32'h3C, IN_CHECK_SEQUENCE_LSB, IN_CHECK_SEQUENCE_MASK)
                | place(9, IN_CHECK_CRC_LSB, IN_CHECK_CRC_MASK),
                "IN_CHECK");
    expect_read(REG_OUT_CHECK + 15'(6 * OUT_CHECK_LANE_STRIDE), OUT_CHECK_VALID_MASK
                | place(32'h3B, OUT_CHECK_SEQUENCE_LSB, OUT_CHECK_SEQUENCE_MASK)
                | place(5, OUT_CHECK_CRC_LSB, OUT_CHECK_CRC_MASK), "OUT_CHECK");
    expect_read(REG_IN_CHECK + 15'(7 * IN_CHECK_LANE_STRIDE), 32'h0, "IN_CHECK of another lane");
    @(negedge core_clk);
    clock_good = '0;
    committed = '0;
    started = '0;
    lock_state[2] = '0;
    latest_report[9] = '0;
    core_cycles(4);
    expect_read(REG_LANE_STATUS + 15'(9 * LANE_STATUS_LANE_STRIDE), LANE_STATUS_LOCK_LOST_MASK, "lock lost on lane 9");
    spi_write(REG_LANE_STATUS + 15'(9 * LANE_STATUS_LANE_STRIDE), STICKY_ALL);
    spi_write(REG_LANE_STATUS + 15'(11 * LANE_STATUS_LANE_STRIDE), STICKY_ALL);
    expect_read(REG_LANE_STATUS + 15'(11 * LANE_STATUS_LANE_STRIDE), 32'h0, "lane 11 cleared");
    end_case();
  endtask

  // counters latched on the tick
  task automatic lane_event(int s, int k, lane_events_t value);
    @(negedge link_clk[s]);
    link_events[s][k] = value;
    @(negedge link_clk[s]);
    link_events[s][k] = '0;
  endtask

  // The link domains latch a few cycles after the core tick, so the events
  // start once the tick count has crossed.
  task automatic drive_counter_events();
    lane_events_t e;
    core_cycles(20);
    for (int i = 0; i < 7; i++) begin
      e = '0;
      e.frame = 1'b1;
      e.sync_errors = 6'd3;
      lane_event(1, 1, e);
    end
    e = '0;
    e.miss = 1'b1;
    repeat (2) lane_event(1, 1, e);
    e = '0;
    e.slip_early = 1'b1;
    lane_event(1, 1, e);
    e = '0;
    e.slip_late = 1'b1;
    repeat (4) lane_event(1, 1, e);
    e = '0;
    e.loss = 1'b1;
    e.frame = 1'b1;
    e.sync_errors = 6'd40;
    lane_event(1, 1, e);
    e = '0;
    e.frame = 1'b1;
    repeat (2) lane_event(3, 0, e);

    repeat (3) begin
      @(negedge core_clk);
      commit_event[1] = 1'b1;
      @(negedge core_clk);
      commit_event[1] = 1'b0;
    end
    repeat (2) pulse_overflow(5);
    @(negedge core_clk);
    mismatch_event[5] = 1'b1;
    @(negedge core_clk);
    mismatch_event[5] = 1'b0;
    repeat (2) begin
      @(negedge core_clk);
      clock_good[1] = 1'b1;
      core_cycles(4);
      @(negedge core_clk);
      clock_good[1] = 1'b0;
      core_cycles(4);
    end
    lane_enabled = 16'h0020;
    repeat (10) begin
      @(negedge core_clk);
      beat_write[1] = 1'b1;
      @(negedge core_clk);
      beat_write[1] = 1'b0;
    end
  endtask

  task automatic check_counters(int scale, string what);
    // lane 5 link counters
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_FRAMES), 32'(8 * scale), {what, " frames"});
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_SYNC_ERRORS), 32'(61 * scale), {what, " sync errors"});
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_MISSES), 32'(2 * scale), {what, " misses"});
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_EARLY_SLIPS), 32'(scale), {what, " early slips"});
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_LATE_SLIPS), 32'(4 * scale), {what, " late slips"});
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_LOSSES), 32'(scale), {what, " losses"});
    // lane 5 core counters
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_COMMITS), 32'(3 * scale), {what, " commits"});
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_OVERFLOWS), 32'(2 * scale), {what, " overflows"});
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_MISMATCHES), 32'(scale), {what, " mismatches"});
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_CLOCK_LOSSES), 32'(2 * scale), {what, " clock losses"});
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_PAYLOAD_SYMBOLS), 32'(40 * scale), {what, " payload symbols"});
    // shared subcarrier counters on lane 4, lane counters on lane 12
    expect_read(REG_COUNTER + 15'(4 * COUNTER_LANE_STRIDE + COUNTER_COMMITS), 32'(3 * scale), {what, " commits of lane 4"});
    expect_read(REG_COUNTER + 15'(4 * COUNTER_LANE_STRIDE + COUNTER_CLOCK_LOSSES), 32'(2 * scale), {what, " clock losses of lane 4"});
    expect_read(REG_COUNTER + 15'(4 * COUNTER_LANE_STRIDE + COUNTER_FRAMES), 32'h0, {what, " frames of lane 4"});
    expect_read(REG_COUNTER + 15'(4 * COUNTER_LANE_STRIDE + COUNTER_OVERFLOWS), 32'h0, {what, " overflows of lane 4"});
    expect_read(REG_COUNTER + 15'(12 * COUNTER_LANE_STRIDE + COUNTER_FRAMES), 32'(2 * scale), {what, " frames of lane 12"});
    expect_read(REG_COUNTER + 15'(12 * COUNTER_LANE_STRIDE + COUNTER_COMMITS), 32'h0, {what, " commits of lane 12"});
  endtask

  task automatic case_counters();
    longint spacing;
    int     ticks;
    start_case("counter_latch");

    // a short period is raised to the minimum
    spi_write(REG_TICK_PERIOD, 32'd100);
    wait_tick();
    wait_tick();
    spacing = tick_cycles[tick_cycles.size() - 1] - tick_cycles[tick_cycles.size() - 2];
    if (spacing != longint'(TICK_MIN)) fail($sformatf("tick spacing %0d core cycles for TICK_PERIOD 100", spacing));

    // events of one interval
    drive_counter_events();
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_FRAMES), 32'h0, "frames before the tick");
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_COMMITS), 32'h0, "commits before the tick");
    wait_tick();
    core_cycles(40);
    check_counters(1, "first interval");

    // more events stay hidden until the next tick
    wait_tick();
    drive_counter_events();
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_FRAMES), 32'd8, "frames held between ticks");
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_PAYLOAD_SYMBOLS), 32'd40, "payload held between ticks");
    wait_tick();
    core_cycles(40);
    check_counters(2, "second interval");

    // the tick count steps with every tick
    expect_read(REG_TICK_COUNT, 32'(tick_cycles.size()), "TICK_COUNT");
    if (link_tick_count[2] != 8'(tick_cycles.size())) fail("link copy of the tick count");

    // ticks from the pin, one too early and one in time
    wait_tick();
    spi_write(REG_CONTROL, AUTO_START | CONTROL_TICK_PIN_MASK);
    ticks = tick_cycles.size();
    tick_in = 1'b1;
    #1000;
    tick_in = 1'b0;
    core_cycles(100);
    if (tick_cycles.size() != ticks) fail("tick_in edge before the minimum period taken");
    core_cycles(TICK_MIN);
    if (tick_cycles.size() != ticks) fail("tick without a tick_in edge");
    tick_in = 1'b1;
    #1000;
    tick_in = 1'b0;
    core_cycles(10);
    if (tick_cycles.size() != ticks + 1) fail("tick_in edge after the minimum period not taken");
    spi_write(REG_CONTROL, AUTO_START);
    spi_write(REG_TICK_PERIOD, 32'd13_000_000);
    lane_enabled = '0;
    end_case();
  endtask

  // snapshot capture and readout
  task automatic check_snapshot_word(int lane, int word, string what);
    int          s;
    logic [31:0] expected;
    logic [31:0] data;
    s = lane / 4;
    for (int i = 0; i < 8; i++)
      expected[4*i +: 4] = word_history[s][capture_start[s] + 64'(8 * word + i)][4 * (lane % 4) +: 4];
    spi_read(REG_SNAPSHOT_DATA + 15'(lane * SNAPSHOT_DATA_LANE_STRIDE + word * SNAPSHOT_DATA_WORD_STRIDE), data);
    if (data !== expected)
      fail($sformatf("%s: lane %0d word %0d read 0x%08h, expected 0x%08h", what, lane, word, data, expected));
  endtask

  task automatic wait_done(logic [3:0] expected);
    logic [31:0] data;
    for (int i = 0; i < 20; i++) begin
      spi_read(REG_SNAPSHOT, data);
      if (data[7:4] == expected) break;
      #10000;
    end
    if (data[7:4] != expected) fail($sformatf("done bits %b, expected %b", data[7:4], expected));
  endtask

  task automatic case_snapshot();
    longint      first_start;
    start_case("snapshot");

    spi_write(REG_SNAPSHOT, SNAPSHOT_START_MASK);
    wait_done(4'hF);
    for (int lane = 0; lane < 16; lane += 5) begin
      check_snapshot_word(lane, 0, "first capture");
      check_snapshot_word(lane, 1, "first capture");
      check_snapshot_word(lane, 300, "first capture");
      check_snapshot_word(lane, 511, "first capture");
    end
    if (capture_start[0] < 0) fail("no capture start seen");

    // a start during a capture restarts it and clears done
    spi_write(REG_SNAPSHOT, SNAPSHOT_START_MASK);
    #10000;
    first_start = capture_start[3];
    spi_write(REG_SNAPSHOT, SNAPSHOT_START_MASK);
    expect_read(REG_SNAPSHOT, 32'h0, "done cleared by a new start");
    #1000;
    if (capture_start[3] == first_start) fail("second start did not restart the capture");
    wait_done(4'hF);
    check_snapshot_word(15, 0, "restarted capture");
    check_snapshot_word(12, 511, "restarted capture");

    // a subcarrier in reset does not capture
    link_hold[2] = 1'b1;
    #100;
    first_start = capture_start[2];
    spi_write(REG_SNAPSHOT, SNAPSHOT_START_MASK);
    wait_done(4'hB);
    link_hold[2] = 1'b0;
    #50000;
    expect_read(REG_SNAPSHOT, place(32'hB, SNAPSHOT_DONE_LSB, SNAPSHOT_DONE_MASK), "done of the subcarrier in reset");
    if (capture_start[2] != first_start) fail("subcarrier in reset captured");
    check_snapshot_word(9, 40, "subcarrier in reset keeps its last capture");
    check_snapshot_word(5, 17, "capture beside a reset subcarrier");
    end_case();
  endtask

  // error events into the link domains and configuration after a link reset
  task automatic case_crossings();
    int updates;
    start_case("link_crossings");

    @(negedge core_clk);
    error_event[1] = 4'b0100;
    @(negedge core_clk);
    error_event[1] = 4'b0001;
    @(negedge core_clk);
    error_event[1] = 4'b0000;
    core_cycles(60);
    if (error_arrivals[1][2] != 1 || error_arrivals[1][0] != 1 || error_arrivals[1][1] != 0)
      fail($sformatf("error events arrived %0d %0d %0d times", error_arrivals[1][0], error_arrivals[1][1],
                     error_arrivals[1][2]));

    // a write while the link is in reset lands after release
    updates = config_updates[3];
    link_hold[3] = 1'b1;
    #100;
    spi_write(REG_LANE_CONTROL + 15'(15 * LANE_CONTROL_LANE_STRIDE), LANE_CONTROL_ERR_GATE_MASK);
    if (link_lane_control[3][3].err_gate) fail("link copy changed while in reset");
    link_hold[3] = 1'b0;
    core_cycles(60);
    if (!link_lane_control[3][3].err_gate) fail("link copy not updated after release");
    if (config_updates[3] == updates) fail("no configuration update after the link reset");
    spi_write(REG_LANE_CONTROL + 15'(15 * LANE_CONTROL_LANE_STRIDE), 32'h0);

    // a link reset alone brings a fresh update after release
    core_cycles(60);
    updates = config_updates[0];
    link_hold[0] = 1'b1;
    #200;
    link_hold[0] = 1'b0;
    core_cycles(60);
    if (config_updates[0] != updates + 1)
      fail($sformatf("%0d configuration updates after a link reset", config_updates[0] - updates));
    end_case();
  endtask

  // link reset during a capture, then the pin reset in mid-traffic
  task automatic case_resets();
    logic [31:0] data;
    logic [63:0] received;
    logic [7:0]  ticks;
    longint      start_before;
    start_case("resets");

    // a capture cut by a link reset sets no done bit
    spi_write(REG_SNAPSHOT, SNAPSHOT_START_MASK);
    #5000;
    start_before = capture_start[1];
    link_hold[1] = 1'b1;
    #200;
    link_hold[1] = 1'b0;
    wait_done(4'hD);
    #50000;
    expect_read(REG_SNAPSHOT, place(32'hD, SNAPSHOT_DONE_LSB, SNAPSHOT_DONE_MASK), "done after a link reset in the capture");
    if (capture_start[1] != start_before) fail("capture restarted after the link reset");

    // the pin reset in the middle of a write clears configuration, status and counters
    spi_write(REG_SKEW_LIMIT, 32'd99);
    spi_write(REG_CONTROL, AUTO_START | CONTROL_IRQ_ENABLE_MASK);
    pulse_overflow(7);
    spi_read(REG_TICK_COUNT, data);
    ticks = data[7:0];
    spi_transfer(48, {17'b0, REG_SKEW_LIMIT, 32'd77}, received, -1, 30);
    wait_core_released();
    expect_read(REG_SKEW_LIMIT, 32'd608, "SKEW_LIMIT after the pin reset");
    expect_read(REG_CONTROL, AUTO_START, "CONTROL after the pin reset");
    expect_read(REG_LANE_STATUS + 15'(7 * LANE_STATUS_LANE_STRIDE), 32'h0, "LANE_STATUS after the pin reset");
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_FRAMES), 32'h0, "link counter after the pin reset");
    expect_read(REG_COUNTER + 15'(5 * COUNTER_LANE_STRIDE + COUNTER_COMMITS), 32'h0, "core counter after the pin reset");
    expect_read(REG_SNAPSHOT, 32'h0, "SNAPSHOT after the pin reset");
    expect_read(REG_SNAPSHOT_DATA + 15'(5 * SNAPSHOT_DATA_LANE_STRIDE + 3 * SNAPSHOT_DATA_WORD_STRIDE), 32'h0,
                "SNAPSHOT_DATA after the pin reset");
    expect_read(REG_TICK_COUNT, 32'(ticks), "TICK_COUNT keeps its power-on count");
    expect_read(REG_CORE_STATUS, CORE_STATUS_RESET_VALUE, "CORE_STATUS after the pin reset");
    if (!irq_n) fail("irq_n low after the pin reset");

    // a write that starts as the core leaves the pin reset
    pin_reset = 1'b1;
    #100;
    pin_reset = 1'b0;
    @(negedge core_rst);
    spi_write(REG_SKEW_LIMIT, 32'd55);
    expect_read(REG_SKEW_LIMIT, 32'd55, "write started at pin reset release");
    spi_write(REG_SKEW_LIMIT, 32'd608);
    end_case();
  endtask

  // CORE_STATUS.reset_seen through a clear and a core reset
  task automatic case_core_status();
    start_case("core_status");
    expect_read(REG_CORE_STATUS, CORE_STATUS_RESET_SEEN_MASK, "reset_seen after the pin reset");
    spi_write(REG_CORE_STATUS, ~CORE_STATUS_RESET_SEEN_MASK);
    expect_read(REG_CORE_STATUS, CORE_STATUS_RESET_SEEN_MASK, "reset_seen after a write of zero");
    spi_write(REG_CORE_STATUS, CORE_STATUS_RESET_SEEN_MASK);
    expect_read(REG_CORE_STATUS, 32'h0, "reset_seen after a write of one");
    spi_write(REG_CONTROL, CONTROL_CORE_RESET_MASK | AUTO_START);
    wait (core_rst);
    wait_core_released();
    expect_read(REG_CORE_STATUS, CORE_STATUS_RESET_SEEN_MASK, "reset_seen after a core reset");
    spi_write(REG_CORE_STATUS, CORE_STATUS_RESET_SEEN_MASK);
    expect_read(REG_CORE_STATUS, 32'h0, "reset_seen cleared again");
    spi_write(REG_CONTROL, AUTO_START);
    expect_read(REG_CORE_STATUS, 32'h0, "reset_seen kept clear by other writes");
    end_case();
  endtask

  // wait until a lane's trim reads its target and not busy
  task automatic wait_trim(input int lane, input logic [7:0] target, input string what);
    logic [31:0] data;
    for (int attempt = 0; attempt < 20; attempt++) begin
      spi_read(REG_DELAY_TRIM + 15'(lane * DELAY_TRIM_LANE_STRIDE), data);
      if (data == trim_word(target, target, 0)) return;
    end
    fail($sformatf("%s: DELAY_TRIM %0d reads 0x%08h, not at target %0d", what, lane, data, target));
  endtask

  // DELAY_TRIM busy from the write of a target, through core and link resets
  task automatic case_delay_trim();
    logic [31:0] data;
    start_case("delay_trim");

    // a read right after a long walk's write finds it busy
    spi_write(REG_DELAY_TRIM + 15'(5 * DELAY_TRIM_LANE_STRIDE), 32'd100);
    spi_read(REG_DELAY_TRIM + 15'(5 * DELAY_TRIM_LANE_STRIDE), data);
    if (!data[DELAY_TRIM_BUSY_LSB] || data[DELAY_TRIM_TARGET_LSB +: DELAY_TRIM_TARGET_WIDTH] != 8'd100)
      fail($sformatf("DELAY_TRIM 5 reads 0x%08h right after its write", data));
    wait_trim(5, 8'd100, "walk up");

    // short walks, a rewrite of the same target and a walk down
    spi_write(REG_DELAY_TRIM + 15'(6 * DELAY_TRIM_LANE_STRIDE), 32'd3);
    spi_write(REG_DELAY_TRIM + 15'(5 * DELAY_TRIM_LANE_STRIDE), 32'd100);
    spi_write(REG_DELAY_TRIM + 15'(6 * DELAY_TRIM_LANE_STRIDE), 32'hF5);
    wait_trim(6, 8'hF5, "walk down");
    wait_trim(5, 8'd100, "same target again");

    // a core reset in the middle of a walk
    spi_write(REG_DELAY_TRIM + 15'(9 * DELAY_TRIM_LANE_STRIDE), 32'd120);
    core_hold = 1'b1;
    #300;
    core_hold = 1'b0;
    wait_core_released();
    wait_trim(9, 8'd120, "walk through a core reset");

    // a link reset in the middle of a walk, which walks again from the load value
    spi_write(REG_DELAY_TRIM + 15'(13 * DELAY_TRIM_LANE_STRIDE), 32'd90);
    #500;
    link_hold[3] = 1'b1;
    #200;
    link_hold[3] = 1'b0;
    wait_trim(13, 8'd90, "walk through a link reset");

    // back to the load value
    for (int lane = 0; lane < 16; lane++) begin
      spi_write(REG_DELAY_TRIM + 15'(lane * DELAY_TRIM_LANE_STRIDE), 32'h0);
      wait_trim(lane, 8'h0, "return to the load value");
    end
    end_case();
  endtask

  initial begin
    for (int s = 0; s < 4; s++)
      for (int k = 0; k < 4; k++) error_arrivals[s][k] = 0;
    #200;
    pin_reset = 1'b0;
    wait_core_released();
    #2000;

    case_reset_values();
    case_core_status();
    case_delay_trim();
    case_access();
    case_frame_length();
    case_length_writes();
    case_spi();
    case_sticky();
    case_status();
    case_crossings();
    case_counters();
    case_snapshot();
    case_resets();

    // no trim word showed busy clear away from its target
    start_case("trim_status");
    if (trim_checks == 0) fail("no trim word was checked");
    if (trim_stale != 0) fail($sformatf("%0d of %0d trim words were stale", trim_stale, trim_checks));
    end_case();

    // every subcarrier copy of a setting and of the arm pulse agrees
    start_case("setting_copies");
    if (copy_checks == 0) fail("no cycle out of reset was compared");
    if (copy_mismatches != 0) fail($sformatf("copies differed on %0d of %0d cycles", copy_mismatches, copy_checks));
    end_case();

    $display("host: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // give up on a hung case
  initial begin
    #20ms;
    $display("FAIL %s: time-out", case_name);
    $display("host: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
