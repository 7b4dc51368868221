// Host register file

module register_file
  import tineola_pkg::*, tineola_regs_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        config_rst,

  // host access
  input  logic                        write_strobe,
  input  logic                        read_strobe,
  input  logic [14:0]                 address,
  input  logic [31:0]                 write_data,
  output logic                        read_ready,
  output logic [31:0]                 read_data,

  // configuration
  output logic                        auto_start,
  output logic                        tick_pin,
  output logic                        out_reset,
  output logic [3:0]                  link_reset,
  output logic                        core_reset_pulse = 1'b0,
  output track_config_t [3:0]         track_config,
  output logic [3:0][10:0]            skew_limit,
  output logic [3:0][3:0]             start_value,
  output logic [3:0]                  start_value_enable,
  output logic                        arm_write,
  output logic [31:0]                 tick_period,
  output logic                        tick_period_short,
  output logic [15:0]                 qualify_time = QUALIFY_TIME_VALUE_RESET,
  output logic                        snapshot_start,
  output lane_control_t [15:0]        lane_control,
  output logic [15:0][7:0]            delay_target,
  output logic [15:0]                 delay_write,

  // status
  input  logic [3:0]                  clock_good,
  input  logic [3:0]                  link_ready,
  input  logic [3:0]                  committed,
  input  logic [3:0]                  started,
  input  logic [3:0][3:0]             lock_state,
  input  report_t [15:0]              latest_report,
  input  logic [15:0]                 overflow_event,
  input  logic [15:0]                 mismatch_event,
  input  logic [15:0]                 lock_lost_event,
  input  logic [15:0]                 slip_event,
  input  logic [3:0]                  snapshot_done_event,
  input  logic [7:0]                  tick_count,
  input  logic [15:0][9:0]            delay_status,    // {offset, busy, cflag}

  // check words, {sequence, crc}
  input  logic [15:0]                 in_check_arrive,
  input  logic [15:0][11:0]           in_check_word,
  input  logic [15:0]                 out_check_arrive,
  input  logic [15:0][11:0]           out_check_word,

  // Counters 0 to 5 are selected in each link host by the index, a cycle
  // after it and registered, and counters 6 to 10 here. The link counters
  // are valid per subcarrier once first latched.
  output logic [3:0][3:0]             counter_index,
  input  logic [15:0][31:0]           link_counter_select,
  input  logic [15:0][4:0][31:0]      core_counter_value,
  input  logic [3:0]                  link_counters_valid,

  // snapshot memories, four cycles read latency
  output logic [11:0]                 snapshot_address,
  input  logic [3:0][15:0]            snapshot_data,

  output logic                        irq_n
);

  localparam logic [14:0] COUNTER_BASE  = REG_COUNTER;
  localparam logic [14:0] SNAPSHOT_BASE = REG_SNAPSHOT_DATA;
  localparam logic [14:0] SNAPSHOT_END  = 15'(REG_SNAPSHOT_DATA + SNAPSHOT_DATA_LANE_COUNT * SNAPSHOT_DATA_LANE_STRIDE);
  localparam int          TICK_PERIOD_BITS = $clog2(TICK_PERIOD_VALUE_MIN);

  // check the layouts that the counter and snapshot decodes take apart
  if (COUNTER_BASE[7:0] != '0 || COUNTER_LANE_STRIDE != 16 || COUNTER_INDEX_STRIDE != 1) begin : g_counter_layout
    $error("COUNTER at 0x%04h does not fit the counter decode", COUNTER_BASE);
  end
  if (SNAPSHOT_BASE[11:0] != '0 || SNAPSHOT_DATA_LANE_STRIDE != 512 || SNAPSHOT_DATA_WORD_STRIDE != 1)
  begin : g_snapshot_layout
    $error("SNAPSHOT_DATA at 0x%04h does not fit the snapshot decode", SNAPSHOT_BASE);
  end
  if (1 << TICK_PERIOD_BITS != TICK_PERIOD_VALUE_MIN) begin : g_period_minimum
    $error("the TICK_PERIOD minimum %0d is not a power of two", TICK_PERIOD_VALUE_MIN);
  end

  // configuration registers
  logic                    irq_enable;
  logic [3:0][12:0]        frame_length;
  logic [3:0][1:0]         frame_generation;
  logic [3:0][3:0]         sync_errors;
  logic [3:0][2:0]         lock_hits;
  logic [3:0][3:0]         loss_frames;
  logic [3:0]              snapshot_done;
  logic [3:0]              snapshot_filled;
  logic [15:0][3:0]        sticky;
  logic [15:0]             sticky_any;
  logic [15:0]             in_check_valid;
  logic [15:0][11:0]       in_check_hold;
  logic [15:0]             out_check_valid;
  logic [15:0][11:0]       out_check_hold;
  lane_control_t           lane_control_write;
  logic [15:0]             status_clear;
  logic                    reset_seen;
  logic [7:0]              length_writes;

  // Copy the configuration reset for the registers, asserted with it and
  // released a cycle later, so that each unit has a reset register of its own
  logic registers_rst = 1'b1;

  (* keep *)
  always_ff @(posedge clk or posedge config_rst) begin
    if (config_rst) registers_rst <= 1'b1;
    else            registers_rst <= 1'b0;
  end

  // Decode every write into one flag per register, with the frame length
  // check and the tick period range, because the address compares sat in
  // front of the register enables. The settings that go to the four
  // subcarriers are held once per subcarrier, each copy with a flag of its
  // own. A write lands a cycle after the slave has taken its last bit.
  logic                    write_control;
  logic [3:0]              write_frame_length;
  logic [3:0]              frame_length_ok;
  logic [3:0]              frame_length_differs;
  logic [3:0]              write_thresholds;
  logic [3:0]              write_skew_limit;
  logic [3:0]              write_start;
  logic                    write_arm;
  logic                    write_tick_period;
  logic                    write_qualify_time;
  logic                    write_snapshot;
  logic                    write_core_status;
  logic [15:0]             write_lane_control;
  logic [15:0]             write_delay_trim;
  logic [31:0]             write_value;
  logic                    write_period_short;

  // Decode the write address in the cycles before the strobe, because the
  // slave holds it from the 16th bit of the transfer, 32 SCLK periods ahead.
  logic                    address_control;
  logic                    address_frame_length;
  logic                    address_thresholds;
  logic                    address_skew_limit;
  logic                    address_start;
  logic                    address_tick_period;
  logic                    address_qualify_time;
  logic                    address_snapshot;
  logic                    address_core_status;
  logic [15:0]             address_lane_control;
  logic [15:0]             address_status;
  logic [15:0]             address_delay_trim;

  always_ff @(posedge clk) begin
    address_control      <= address == REG_CONTROL;
    address_frame_length <= address == REG_FRAME_LENGTH;
    address_thresholds   <= address == REG_THRESHOLDS;
    address_skew_limit   <= address == REG_SKEW_LIMIT;
    address_start        <= address == REG_START;
    address_tick_period  <= address == REG_TICK_PERIOD;
    address_qualify_time <= address == REG_QUALIFY_TIME;
    address_snapshot     <= address == REG_SNAPSHOT;
    address_core_status  <= address == REG_CORE_STATUS;
    for (int lane = 0; lane < LANES; lane++) begin
      address_lane_control[lane] <= address == REG_LANE_CONTROL + 15'(lane * LANE_CONTROL_LANE_STRIDE);
      address_status[lane]       <= address == REG_LANE_STATUS + 15'(lane * LANE_STATUS_LANE_STRIDE);
      address_delay_trim[lane]   <= address == REG_DELAY_TRIM + 15'(lane * DELAY_TRIM_LANE_STRIDE);
    end
  end

  // Check a frame length of 512 to 6,144 in steps of four bit by bit, into
  // a flag of its own, because the 32-bit compares were mapped to carry
  // chains in front of the write flags.
  // The bit pattern below encodes exactly these limits.
  if (FRAME_LENGTH_VALUE_MIN != 512 || FRAME_LENGTH_VALUE_MAX != 6144 || FRAME_LENGTH_VALUE_STEP != 4
      || FRAME_LENGTH_VALUE_WIDTH != 13) begin : g_frame_length_limits
    $error("the FRAME_LENGTH check is written for 512 to 6144 in steps of 4 in 13 bits");
  end

  function automatic logic frame_length_valid(input logic [31:0] word);
    logic [12:0] value;
    value = word[FRAME_LENGTH_VALUE_LSB +: FRAME_LENGTH_VALUE_WIDTH];
    return (word & ~FRAME_LENGTH_VALUE_MASK) == '0 && value[12:9] != '0
           && !(value[12] && value[11] && value[10:2] != '0) && value[1:0] == 2'b00;
  endfunction

  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_control      <= 1'b0;
      write_arm          <= 1'b0;
      write_tick_period  <= 1'b0;
      write_qualify_time <= 1'b0;
      write_snapshot     <= 1'b0;
      write_core_status  <= 1'b0;
      write_lane_control <= '0;
      write_delay_trim   <= '0;
      write_value        <= '0;
      write_period_short <= 1'b0;
    end else begin
      write_control      <= write_strobe && address_control;
      write_arm          <= write_strobe && address_start && write_data[START_ARM_LSB];
      write_tick_period  <= write_strobe && address_tick_period;
      write_qualify_time <= write_strobe && address_qualify_time;
      write_snapshot     <= write_strobe && address_snapshot && write_data[SNAPSHOT_START_LSB];
      write_core_status  <= write_strobe && address_core_status && write_data[CORE_STATUS_RESET_SEEN_LSB];
      for (int lane = 0; lane < LANES; lane++) begin
        write_lane_control[lane] <= write_strobe && address_lane_control[lane];
        write_delay_trim[lane]   <= write_strobe && address_delay_trim[lane];
      end
      write_value        <= write_data;
      write_period_short <= write_data[TICK_PERIOD_VALUE_LSB +: TICK_PERIOD_VALUE_WIDTH] >> TICK_PERIOD_BITS == '0;
    end
  end

  // Decode the subcarrier writes once per subcarrier. Each copy has a block
  // of its own, because yosys merges equal bits of one register.
  for (genvar sc = 0; sc < SUBCARRIERS; sc++) begin : g_write
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        write_frame_length[sc] <= 1'b0;
        frame_length_ok[sc]    <= 1'b0;
        frame_length_differs[sc] <= 1'b0;
        write_thresholds[sc]   <= 1'b0;
        write_skew_limit[sc]   <= 1'b0;
        write_start[sc]        <= 1'b0;
      end else begin
        write_frame_length[sc] <= write_strobe && address_frame_length;
        frame_length_ok[sc]    <= frame_length_valid(write_data);
        frame_length_differs[sc] <= write_data[FRAME_LENGTH_VALUE_LSB +: FRAME_LENGTH_VALUE_WIDTH] != frame_length[sc];
        write_thresholds[sc]   <= write_strobe && address_thresholds;
        write_skew_limit[sc]   <= write_strobe && address_skew_limit;
        write_start[sc]        <= write_strobe && address_start;
      end
    end
  end

  assign lane_control_write.disable_lane = write_value[LANE_CONTROL_DISABLE_LSB];
  assign lane_control_write.dv_gate      = write_value[LANE_CONTROL_DV_GATE_LSB];
  assign lane_control_write.err_gate     = write_value[LANE_CONTROL_ERR_GATE_LSB];
  assign lane_control_write.lane_reset   = write_value[LANE_CONTROL_LANE_RESET_LSB];

  // take host writes
  always_ff @(posedge clk or posedge registers_rst) begin
    if (registers_rst) begin
      auto_start        <= CONTROL_AUTO_START_RESET;
      tick_pin          <= CONTROL_TICK_PIN_RESET;
      irq_enable        <= CONTROL_IRQ_ENABLE_RESET;
      out_reset         <= CONTROL_OUT_RESET_RESET;
      link_reset        <= CONTROL_LINK_RESET_RESET;
      tick_period       <= TICK_PERIOD_VALUE_RESET;
      tick_period_short <= TICK_PERIOD_VALUE_RESET[31:TICK_PERIOD_BITS] == '0;
      qualify_time      <= QUALIFY_TIME_VALUE_RESET;
      arm_write         <= 1'b0;
      snapshot_start    <= 1'b0;
    end else begin
      arm_write      <= write_arm;
      snapshot_start <= write_snapshot;

      if (write_control) begin
        auto_start <= write_value[CONTROL_AUTO_START_LSB];
        tick_pin   <= write_value[CONTROL_TICK_PIN_LSB];
        irq_enable <= write_value[CONTROL_IRQ_ENABLE_LSB];
        out_reset  <= write_value[CONTROL_OUT_RESET_LSB];
        link_reset <= write_value[CONTROL_LINK_RESET_LSB +: CONTROL_LINK_RESET_WIDTH];
      end
      if (write_tick_period) begin
        tick_period       <= write_value;
        tick_period_short <= write_period_short;
      end
      if (write_qualify_time) qualify_time <= write_value[QUALIFY_TIME_VALUE_LSB +: QUALIFY_TIME_VALUE_WIDTH];
    end
  end

  // keep one copy of the subcarrier settings per subcarrier
  for (genvar sc = 0; sc < SUBCARRIERS; sc++) begin : g_settings
    (* keep *)
    always_ff @(posedge clk or posedge registers_rst) begin
      if (registers_rst) begin
        frame_length[sc]       <= FRAME_LENGTH_VALUE_RESET;
        frame_generation[sc]   <= '0;
        sync_errors[sc]        <= THRESHOLDS_SYNC_ERRORS_RESET;
        lock_hits[sc]          <= THRESHOLDS_LOCK_HITS_RESET;
        loss_frames[sc]        <= THRESHOLDS_LOSS_FRAMES_RESET;
        skew_limit[sc]         <= SKEW_LIMIT_VALUE_RESET;
        start_value[sc]        <= START_VALUE_RESET;
        start_value_enable[sc] <= START_VALUE_ENABLE_RESET;
      end else begin
        // Step the generation on a change of length, so that the arbiter
        // can tell reports found at the old length from those of the new.
        if (write_frame_length[sc] && frame_length_ok[sc]) begin
          frame_length[sc] <= write_value[FRAME_LENGTH_VALUE_LSB +: FRAME_LENGTH_VALUE_WIDTH];
          if (frame_length_differs[sc]) frame_generation[sc] <= frame_generation[sc] + 2'd1;
        end
        if (write_thresholds[sc]) begin
          sync_errors[sc] <= write_value[THRESHOLDS_SYNC_ERRORS_LSB +: THRESHOLDS_SYNC_ERRORS_WIDTH];
          lock_hits[sc]   <= write_value[THRESHOLDS_LOCK_HITS_LSB +: THRESHOLDS_LOCK_HITS_WIDTH];
          loss_frames[sc] <= write_value[THRESHOLDS_LOSS_FRAMES_LSB +: THRESHOLDS_LOSS_FRAMES_WIDTH];
        end
        if (write_skew_limit[sc]) skew_limit[sc] <= write_value[SKEW_LIMIT_VALUE_LSB +: SKEW_LIMIT_VALUE_WIDTH];
        if (write_start[sc]) begin
          start_value[sc]        <= write_value[START_VALUE_LSB +: START_VALUE_WIDTH];
          start_value_enable[sc] <= write_value[START_VALUE_ENABLE_LSB];
        end
      end
    end
  end

  always_ff @(posedge clk or posedge registers_rst) begin
    if (registers_rst) begin
      lane_control <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        if (write_lane_control[lane]) lane_control[lane] <= lane_control_write;
    end
  end

  // take delay trim targets
  always_ff @(posedge clk or posedge registers_rst) begin
    if (registers_rst) begin
      delay_target <= {LANES{DELAY_TRIM_TARGET_RESET}};
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        if (write_delay_trim[lane]) delay_target[lane] <= write_value[DELAY_TRIM_TARGET_LSB +: DELAY_TRIM_TARGET_WIDTH];
    end
  end

  // Hold the core reset request until the core reset arrives, because the
  // reset logic samples it in the slower ref_clk domain. It and QUALIFY_TIME
  // carry power-on values equal to their reset values, as the device does,
  // because clock_control samples them into toggles from the first core_clk
  // edge.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      core_reset_pulse <= 1'b0;
    else if (write_control && write_value[CONTROL_CORE_RESET_LSB])
      core_reset_pulse <= 1'b1;
  end

  assign delay_write = write_delay_trim;

  // Set reset_seen with every core reset, clear it on a write of one
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                    reset_seen <= CORE_STATUS_RESET_SEEN_RESET;
    else if (write_core_status) reset_seen <= 1'b0;
  end

  // Count every FRAME_LENGTH write, refused and unchanged values too, so
  // that the host sees a write that a later write restored.
  always_ff @(posedge clk or posedge registers_rst) begin
    if (registers_rst)              length_writes <= CORE_STATUS_LENGTH_WRITES_RESET;
    else if (write_frame_length[0]) length_writes <= length_writes + 8'd1;
  end

  // take a zero threshold as one
  for (genvar sc = 0; sc < SUBCARRIERS; sc++) begin : g_track_config
    assign track_config[sc].frame_length = frame_length[sc];
    assign track_config[sc].sync_errors  = sync_errors[sc];
    assign track_config[sc].lock_hits    = lock_hits[sc] == '0 ? 3'd1 : lock_hits[sc];
    assign track_config[sc].loss_frames  = loss_frames[sc] == '0 ? 4'd1 : loss_frames[sc];
    assign track_config[sc].generation   = frame_generation[sc];
  end

  // Set sticky lane errors, a new error wins over a clear. The clear is
  // decoded from the slave's strobe, a cycle ahead of the other writes, and
  // the events are registered with it, so that the race of a clear with a
  // new error is decided on the strobe's cycle. The decode and the update
  // take separate cycles, because together they took five LUT levels.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      status_clear <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        status_clear[lane] <= write_strobe && address_status[lane];
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sticky
    logic [3:0] events;
    logic [3:0] clear;

    assign clear = status_clear[lane] ? {write_value[LANE_STATUS_SLIP_LSB], write_value[LANE_STATUS_LOCK_LOST_LSB],
                                         write_value[LANE_STATUS_MISMATCH_LSB], write_value[LANE_STATUS_OVERFLOW_LSB]}
                                      : 4'b0000;

    // Keep a flag of any sticky bit of the lane beside them, because the
    // interrupt's OR over all 64 bits took four LUT levels.
    always_ff @(posedge clk or posedge registers_rst) begin
      if (registers_rst) begin
        events           <= '0;
        sticky[lane]     <= '0;
        sticky_any[lane] <= 1'b0;
      end else begin
        events           <= {slip_event[lane], lock_lost_event[lane], mismatch_event[lane], overflow_event[lane]};
        sticky[lane]     <= sticky[lane] & ~clear | events;
        sticky_any[lane] <= |(sticky[lane] & ~clear | events);
      end
    end
  end

  // collect snapshot done, cleared by a new start
  always_ff @(posedge clk or posedge registers_rst) begin
    if (registers_rst)
      snapshot_done <= '0;
    else if (snapshot_start)
      snapshot_done <= '0;
    else
      snapshot_done <= snapshot_done | snapshot_done_event;
  end

  // Read a snapshot memory as zero until its first capture after the pin
  // reset is done, because its contents are unknown before that.
  always_ff @(posedge clk or posedge registers_rst) begin
    if (registers_rst)
      snapshot_filled <= '0;
    else
      snapshot_filled <= snapshot_filled | snapshot_done_event;
  end

  // latch check words
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    always_ff @(posedge clk or posedge registers_rst) begin
      if (registers_rst) begin
        in_check_valid[lane]  <= 1'b0;
        in_check_hold[lane]   <= '0;
        out_check_valid[lane] <= 1'b0;
        out_check_hold[lane]  <= '0;
      end else begin
        if (in_check_arrive[lane]) begin
          in_check_valid[lane] <= 1'b1;
          in_check_hold[lane]  <= in_check_word[lane];
        end
        if (out_check_arrive[lane]) begin
          out_check_valid[lane] <= 1'b1;
          out_check_hold[lane]  <= out_check_word[lane];
        end
      end
    end
  end

  // drive the interrupt
  always_ff @(posedge clk or posedge registers_rst) begin
    if (registers_rst)
      irq_n <= 1'b1;
    else
      irq_n <= !(irq_enable && |sticky_any);
  end

  // Register and counter reads take seven cycles and snapshot reads eighteen.
  // The SPI slave allows eight SCLK periods, at least 64 core cycles.
  logic        lookup_valid;
  logic        select_valid;
  logic [31:0] select_word;
  logic        settle_valid;
  logic [31:0] settle_word;
  logic        finish_valid;
  logic [31:0] finish_word;
  logic [31:0] register_word;
  logic        in_snapshot;
  logic [12:0] snapshot_offset;

  // Copy the address next to the read mux and split the mux over two cycles,
  // because the SPI slave and the register fields sit far apart.
  logic [14:0] read_address;
  logic        read_request;
  logic [14:0] gather_address;
  logic        gather_request;
  logic        gather_upper_zero;
  logic        gather_field_zero;
  logic [31:0] gather_config_word;
  logic [3:0][31:0] gather_lane_part;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_address   <= '0;
      read_request   <= 1'b0;
      gather_address <= '0;
      gather_request <= 1'b0;
    end else begin
      read_address   <= address;
      read_request   <= read_strobe;
      gather_address <= read_address;
      gather_request <= read_request;
    end
  end

  // copy the counter index for every link host
  for (genvar sc = 0; sc < SUBCARRIERS; sc++) begin : g_counter_index
    (* keep *)
    always_ff @(posedge clk) counter_index[sc] <= address[3:0];
  end

  assign in_snapshot     = gather_address >= SNAPSHOT_BASE && gather_address < SNAPSHOT_END;
  assign snapshot_offset = 13'(gather_address - SNAPSHOT_BASE);

  // gather per-lane words for the read mux
  logic [31:0] lane_control_word [LANES];
  logic [31:0] lane_status_word [LANES];
  logic [9:0]  delay_trim_status [LANES];
  logic [31:0] delay_trim_word [LANES];
  logic [31:0] in_check_read [LANES];
  logic [31:0] out_check_read [LANES];
  logic [31:0] sc_status_word [SUBCARRIERS];
  logic [3:0]  snapshot_nibbles [LANES];

  // place a check word, {sequence, crc}
  function automatic logic [31:0] in_check_place(input logic valid, input logic [11:0] word);
    logic [31:0] value;
    value = '0;
    value[IN_CHECK_CRC_LSB +: IN_CHECK_CRC_WIDTH]           = word[3:0];
    value[IN_CHECK_SEQUENCE_LSB +: IN_CHECK_SEQUENCE_WIDTH] = word[11:4];
    value[IN_CHECK_VALID_LSB]                               = valid;
    return value;
  endfunction

  function automatic logic [31:0] out_check_place(input logic valid, input logic [11:0] word);
    logic [31:0] value;
    value = '0;
    value[OUT_CHECK_CRC_LSB +: OUT_CHECK_CRC_WIDTH]           = word[3:0];
    value[OUT_CHECK_SEQUENCE_LSB +: OUT_CHECK_SEQUENCE_WIDTH] = word[11:4];
    value[OUT_CHECK_VALID_LSB]                                = valid;
    return value;
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read_words
    always_comb begin
      lane_control_word[lane] = '0;
      lane_control_word[lane][LANE_CONTROL_DISABLE_LSB]    = lane_control[lane].disable_lane;
      lane_control_word[lane][LANE_CONTROL_DV_GATE_LSB]    = lane_control[lane].dv_gate;
      lane_control_word[lane][LANE_CONTROL_ERR_GATE_LSB]   = lane_control[lane].err_gate;
      lane_control_word[lane][LANE_CONTROL_LANE_RESET_LSB] = lane_control[lane].lane_reset;
    end

    // Show the locked fields only in lock. The report is registered on
    // arrival and the word once more before the gather, because the reports
    // come from arbiters across the chip and the lock flag reached the
    // word's reset from there. A status read two cycles old is still
    // current for the host.
    logic       locked_local, inverted_local;
    logic [1:0] id_local, rotation_local;
    logic [3:0] mfc_local;

    always_ff @(posedge clk)
      {locked_local, id_local, inverted_local, rotation_local, mfc_local}
        <= {latest_report[lane].locked, latest_report[lane].id, latest_report[lane].inverted,
            latest_report[lane].rotation, latest_report[lane].mfc};

    always_ff @(posedge clk) begin
      logic [31:0] value;
      value = '0;
      if (locked_local) begin
        value[LANE_STATUS_LOCKED_LSB]                             = 1'b1;
        value[LANE_STATUS_ID_LSB +: LANE_STATUS_ID_WIDTH]             = id_local;
        value[LANE_STATUS_INVERTED_LSB]                           = inverted_local;
        value[LANE_STATUS_ROTATION_LSB +: LANE_STATUS_ROTATION_WIDTH] = rotation_local;
        value[LANE_STATUS_MFC_LSB +: LANE_STATUS_MFC_WIDTH]           = mfc_local;
      end
      value[LANE_STATUS_OVERFLOW_LSB]  = sticky[lane][0];
      value[LANE_STATUS_MISMATCH_LSB]  = sticky[lane][1];
      value[LANE_STATUS_LOCK_LOST_LSB] = sticky[lane][2];
      value[LANE_STATUS_SLIP_LSB]      = sticky[lane][3];
      lane_status_word[lane] <= value;
    end

    // Register the trim status like the lane status, because it comes from
    // the link hosts across the chip. The link host holds busy from the
    // cycle after a target write, and the write's own flag covers the cycle
    // in which the new target is shown beside the registered status.
    logic write_seen;

    always_ff @(posedge clk) begin
      delay_trim_status[lane] <= delay_status[lane];
      write_seen              <= write_delay_trim[lane];
    end

    always_comb begin
      delay_trim_word[lane] = '0;
      delay_trim_word[lane][DELAY_TRIM_TARGET_LSB +: DELAY_TRIM_TARGET_WIDTH] = delay_target[lane];
      delay_trim_word[lane][DELAY_TRIM_OFFSET_LSB +: DELAY_TRIM_OFFSET_WIDTH] = delay_trim_status[lane][9:2];
      delay_trim_word[lane][DELAY_TRIM_BUSY_LSB]                               = delay_trim_status[lane][1]
                                                                                 || write_seen;
      delay_trim_word[lane][DELAY_TRIM_CFLAG_LSB]                              = delay_trim_status[lane][0];
    end

    assign in_check_read[lane]     = in_check_place(in_check_valid[lane], in_check_hold[lane]);
    assign out_check_read[lane]    = out_check_place(out_check_valid[lane], out_check_hold[lane]);
    assign snapshot_nibbles[lane]  = snapshot_filled[lane / LANES_PER_SC]
                                     ? snapshot_data[lane / LANES_PER_SC][4 * (lane % LANES_PER_SC) +: 4] : 4'h0;
  end

  for (genvar sc = 0; sc < SUBCARRIERS; sc++) begin : g_sc_words
    always_ff @(posedge clk) begin
      logic [31:0] value;
      value = '0;
      value[SC_STATUS_CLOCK_GOOD_LSB]                          = clock_good[sc];
      value[SC_STATUS_LINK_READY_LSB]                          = link_ready[sc];
      value[SC_STATUS_COMMITTED_LSB]                           = committed[sc];
      value[SC_STATUS_STARTED_LSB]                             = started[sc];
      value[SC_STATUS_LOCKED_LSB +: SC_STATUS_LOCKED_WIDTH]   = lock_state[sc];
      sc_status_word[sc] <= value;
    end
  end

  // Decode the address into one select flag per lane and register group,
  // so that each flag gates one word in an AND-OR tree. The 16-way muxes
  // steered by the address bits missed the core clock out of context. Every
  // group base has its own 16 words in the lowest 128 addresses, and the
  // configuration registers share the lowest 16.
  localparam int GROUPS = 6;
  localparam int SC_GROUP = 1;
  localparam logic [GROUPS-1:0][14:0] GROUP_BASE = {REG_DELAY_TRIM, REG_OUT_CHECK, REG_IN_CHECK, REG_LANE_STATUS,
                                                    REG_SC_STATUS, REG_LANE_CONTROL};
  localparam int GROUP_STRIDE [GROUPS] = '{LANE_CONTROL_LANE_STRIDE, SC_STATUS_SUBCARRIER_STRIDE,
                                           LANE_STATUS_LANE_STRIDE, IN_CHECK_LANE_STRIDE, OUT_CHECK_LANE_STRIDE,
                                           DELAY_TRIM_LANE_STRIDE};

  for (genvar group = 0; group < GROUPS; group++) begin : g_group_check
    if (GROUP_BASE[group][14:7] != '0 || GROUP_BASE[group][6:4] == '0 || GROUP_BASE[group][3:0] != '0
        || GROUP_STRIDE[group] != 1) begin : g_misplaced
      $error("register group %0d at 0x%04h does not fit the read decode", group, GROUP_BASE[group]);
    end
    for (genvar other = 0; other < group; other++) begin : g_apart
      if (GROUP_BASE[group][6:4] == GROUP_BASE[other][6:4]) begin : g_shared
        $error("register groups %0d and %0d share a read decode block", other, group);
      end
    end
  end

  logic [LANES-1:0][GROUPS-1:0] decode_select;
  logic                         decode_upper_zero;
  logic                         decode_config;
  logic [31:0]                  decode_config_word;

  always_ff @(posedge clk) begin
    decode_upper_zero <= read_address[14:7] == '0;
    decode_config     <= read_address[6:4] == 3'h0;
    for (int lane = 0; lane < LANES; lane++)
      for (int group = 0; group < GROUPS; group++)
        decode_select[lane][group] <= read_address[3:0] == 4'(lane) && read_address[6:4] == GROUP_BASE[group][6:4]
                                      && (group != SC_GROUP || lane < SUBCARRIERS);
  end

  // Pick the configuration word through flags decoded with the read
  // address, because the case over its bits took four LUT levels with the
  // address spread across the register file.
  localparam int CONFIG_WORDS = 11;
  localparam logic [CONFIG_WORDS-1:0][14:0] CONFIG_ADDRESS = {
    REG_CORE_STATUS, REG_TICK_COUNT, REG_SNAPSHOT, REG_QUALIFY_TIME, REG_TICK_PERIOD, REG_START, REG_SKEW_LIMIT,
    REG_THRESHOLDS, REG_FRAME_LENGTH, REG_CONTROL, REG_DEVICE_ID};

  for (genvar index = 0; index < CONFIG_WORDS; index++) begin : g_config_check
    if (CONFIG_ADDRESS[index][14:4] != '0) begin : g_misplaced
      $error("configuration register at 0x%04h is outside the lowest 16 addresses", CONFIG_ADDRESS[index]);
    end
  end

  logic [CONFIG_WORDS-1:0]       config_pick;
  logic [CONFIG_WORDS-1:0][31:0] config_value;

  always_ff @(posedge clk) begin
    for (int index = 0; index < CONFIG_WORDS; index++)
      config_pick[index] <= address[3:0] == CONFIG_ADDRESS[index][3:0];
  end

  // place the configuration fields
  always_comb begin
    config_value = '0;
    config_value[0] = DEVICE_ID_RESET_VALUE;

    config_value[1][CONTROL_AUTO_START_LSB]                             = auto_start;
    config_value[1][CONTROL_TICK_PIN_LSB]                               = tick_pin;
    config_value[1][CONTROL_IRQ_ENABLE_LSB]                             = irq_enable;
    config_value[1][CONTROL_OUT_RESET_LSB]                              = out_reset;
    config_value[1][CONTROL_LINK_RESET_LSB +: CONTROL_LINK_RESET_WIDTH] = link_reset;

    config_value[2][FRAME_LENGTH_VALUE_LSB +: FRAME_LENGTH_VALUE_WIDTH] = frame_length[0];

    config_value[3][THRESHOLDS_SYNC_ERRORS_LSB +: THRESHOLDS_SYNC_ERRORS_WIDTH] = sync_errors[0];
    config_value[3][THRESHOLDS_LOCK_HITS_LSB +: THRESHOLDS_LOCK_HITS_WIDTH]     = lock_hits[0];
    config_value[3][THRESHOLDS_LOSS_FRAMES_LSB +: THRESHOLDS_LOSS_FRAMES_WIDTH] = loss_frames[0];

    config_value[4][SKEW_LIMIT_VALUE_LSB +: SKEW_LIMIT_VALUE_WIDTH] = skew_limit[0];

    config_value[5][START_VALUE_LSB +: START_VALUE_WIDTH] = start_value[0];
    config_value[5][START_VALUE_ENABLE_LSB]               = start_value_enable[0];

    config_value[6][TICK_PERIOD_VALUE_LSB +: TICK_PERIOD_VALUE_WIDTH]   = tick_period;
    config_value[7][QUALIFY_TIME_VALUE_LSB +: QUALIFY_TIME_VALUE_WIDTH] = qualify_time;
    config_value[8][SNAPSHOT_DONE_LSB +: SNAPSHOT_DONE_WIDTH]           = snapshot_done;
    config_value[9][TICK_COUNT_VALUE_LSB +: TICK_COUNT_VALUE_WIDTH]     = tick_count;
    config_value[10][CORE_STATUS_RESET_SEEN_LSB]                        = reset_seen;
    config_value[10][CORE_STATUS_LENGTH_WRITES_LSB +: CORE_STATUS_LENGTH_WRITES_WIDTH] = length_writes;
  end

  always_ff @(posedge clk) begin
    logic [31:0] value;
    value = '0;
    for (int index = 0; index < CONFIG_WORDS; index++)
      value = value | (config_value[index] & {32{config_pick[index]}});
    decode_config_word <= value;
  end

  // Gather the lane word in four parts of four lanes, and join the parts in
  // the next cycle, because the AND-OR tree over all lanes took five LUT
  // levels.
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      logic [31:0] value;
      value = '0;
      for (int lane = 4 * part; lane < 4 * part + 4; lane++) begin
        value = value | (lane_control_word[lane] & {32{decode_select[lane][0]}})
                      | (lane_status_word[lane]  & {32{decode_select[lane][2]}})
                      | (in_check_read[lane]     & {32{decode_select[lane][3]}})
                      | (out_check_read[lane]    & {32{decode_select[lane][4]}})
                      | (delay_trim_word[lane]   & {32{decode_select[lane][5]}});
        if (lane < SUBCARRIERS)
          value = value | (sc_status_word[lane % SUBCARRIERS] & {32{decode_select[lane][SC_GROUP]}});
      end
      gather_lane_part[part] <= value;
    end
    gather_upper_zero  <= decode_upper_zero;
    gather_field_zero  <= decode_config;
    gather_config_word <= decode_config_word;
  end

  // map register addresses, counters read as zero here
  always_comb begin
    register_word = '0;
    if (gather_upper_zero)
      register_word = gather_field_zero ? gather_config_word
                    : gather_lane_part[0] | gather_lane_part[1] | gather_lane_part[2] | gather_lane_part[3];
  end

  // delay the register word to meet the counter word
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      select_valid <= 1'b0;
      settle_valid <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      lookup_valid <= gather_request && !in_snapshot;
      select_valid <= lookup_valid;
      settle_valid <= select_valid;
      finish_valid <= settle_valid;
    end
  end

  always_ff @(posedge clk) begin
    select_word <= register_word;
    settle_word <= select_word;
    finish_word <= settle_word;
  end

  // The counters of a subcarrier are read through a mux tree of their own,
  // with the index decoded next to every lane and the lane next to every
  // subcarrier. Each select bit then drives one 32-bit AND-OR column, where
  // a single mux over all 176 counters spanned the chip and missed the core
  // clock. The link counters are selected in the subcarrier's link host,
  // which holds them, and the core counters here, with a register after
  // each part, because the two sit apart.
  localparam int LINK_COUNTERS = 6;

  logic [LANES-1:0][COUNTERS-1:LINK_COUNTERS] pick_counter;
  logic [SUBCARRIERS-1:0][LANES_PER_SC-1:0] pick_lane;
  logic [LANES-1:0][31:0]               core_part;
  logic [LANES-1:0][31:0]               lane_count;
  logic [SUBCARRIERS-1:0][LANES_PER_SC-1:0] lane_wait;
  logic [SUBCARRIERS-1:0][LANES_PER_SC-1:0] lane_choice;
  logic [SUBCARRIERS-1:0][31:0]         sc_count;
  logic [SUBCARRIERS-1:0][31:0]         sc_landed;
  logic [31:0]                          counter_word;

  // Decode the address once per lane and once per subcarrier. The counter
  // region is decoded with the read address, because the whole decode in
  // one cycle took five LUT levels.
  logic counter_region;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) counter_region <= 1'b0;
    else     counter_region <= read_strobe && address[14:8] == COUNTER_BASE[14:8];
  end

  for (genvar sc = 0; sc < SUBCARRIERS; sc++) begin : g_pick
    logic counter_read;

    assign counter_read = counter_region && read_address[7:6] == 2'(sc)
                          && (read_address[3:0] >= 4'd6 || link_counters_valid[sc]);

    always_ff @(posedge clk) begin
      for (int k = 0; k < LANES_PER_SC; k++) begin
        pick_lane[sc][k] <= counter_read && read_address[5:4] == 2'(k);
        for (int index = LINK_COUNTERS; index < COUNTERS; index++)
          pick_counter[LANES_PER_SC * sc + k][index] <= read_address[3:0] == 4'(index);
      end
    end
  end

  // select counter k in every lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_count
    always_ff @(posedge clk) begin
      logic [31:0] core_value;
      core_value = '0;
      for (int k = LINK_COUNTERS; k < COUNTERS; k++)
        core_value = core_value | (core_counter_value[lane][k - LINK_COUNTERS] & {32{pick_counter[lane][k]}});
      core_part[lane]  <= core_value;
      lane_count[lane] <= link_counter_select[lane] | core_part[lane];
    end
  end

  // select the lane in every subcarrier, zero when not addressed
  for (genvar sc = 0; sc < SUBCARRIERS; sc++) begin : g_sc_count
    always_ff @(posedge clk) begin
      logic [31:0] value;
      value = '0;
      for (int k = 0; k < LANES_PER_SC; k++)
        value = value | (lane_count[LANES_PER_SC * sc + k] & {32{lane_choice[sc][k]}});
      lane_wait[sc]   <= pick_lane[sc];
      lane_choice[sc] <= lane_wait[sc];
      sc_count[sc]    <= value;
      sc_landed[sc]   <= sc_count[sc];
    end
  end

  always_comb begin
    counter_word = '0;
    for (int sc = 0; sc < SUBCARRIERS; sc++) counter_word = counter_word | sc_landed[sc];
  end

  // gather eight raw words per snapshot read
  logic       snapshot_busy;
  logic [3:0] snapshot_step;
  logic [3:0] snapshot_lane;
  logic [8:0] snapshot_word;
  logic       snapshot_issued;
  logic       snapshot_addressed;
  logic       snapshot_registered;
  logic       snapshot_landed;
  logic       snapshot_taken;
  logic [3:0] snapshot_nibble;
  logic [31:0] snapshot_value;
  logic       snapshot_finish;

  assign snapshot_address = {snapshot_word, snapshot_step[2:0]};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      snapshot_busy   <= 1'b0;
      snapshot_step   <= '0;
      snapshot_lane   <= '0;
      snapshot_word   <= '0;
      snapshot_issued <= 1'b0;
      snapshot_addressed  <= 1'b0;
      snapshot_registered <= 1'b0;
      snapshot_landed <= 1'b0;
      snapshot_taken  <= 1'b0;
      snapshot_nibble <= '0;
      snapshot_value  <= '0;
      snapshot_finish <= 1'b0;
    end else begin
      snapshot_issued     <= snapshot_busy && !snapshot_step[3];
      snapshot_addressed  <= snapshot_issued;
      snapshot_registered <= snapshot_addressed;
      snapshot_landed     <= snapshot_registered;
      snapshot_taken  <= snapshot_landed;
      snapshot_nibble <= snapshot_nibbles[snapshot_lane];
      snapshot_finish <= 1'b0;

      if (snapshot_taken) snapshot_value <= {snapshot_nibble, snapshot_value[31:4]};

      if (gather_request && in_snapshot) begin
        snapshot_busy <= 1'b1;
        snapshot_step <= '0;
        snapshot_lane <= snapshot_offset[12:9];
        snapshot_word <= snapshot_offset[8:0];
      end else if (snapshot_busy) begin
        snapshot_step <= snapshot_step + 1;
        if (snapshot_step == 4'd13) begin
          snapshot_busy   <= 1'b0;
          snapshot_finish <= 1'b1;
        end
      end
    end
  end

  // return the read
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_ready <= 1'b0;
      read_data  <= '0;
    end else begin
      read_ready <= finish_valid || snapshot_finish;
      if (snapshot_finish)
        read_data <= snapshot_value;
      else
        read_data <= finish_word | counter_word;
    end
  end

endmodule
