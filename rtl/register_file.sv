// Host register file

module register_file
  import tineola_pkg::*;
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
  output logic [12:0]                 frame_length,
  output track_config_t               track_config,
  output logic [10:0]                 skew_limit,
  output logic [3:0]                  start_value,
  output logic                        start_value_enable,
  output logic                        arm_write,
  output logic [31:0]                 tick_period,
  output logic [15:0]                 qualify_time = QUALIFY_RESET,
  output logic                        snapshot_start,
  output lane_control_t [15:0]        lane_control,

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

  // check words, {sequence, crc}
  input  logic [15:0]                 in_check_arrive,
  input  logic [15:0][11:0]           in_check_word,
  input  logic [15:0]                 out_check_arrive,
  input  logic [15:0][11:0]           out_check_word,

  // counters, link counters valid per subcarrier once first latched
  input  logic [15:0][10:0][31:0]     counter_value,
  input  logic [3:0]                  link_counters_valid,

  // snapshot memories, one cycle read latency
  output logic [11:0]                 snapshot_address,
  input  logic [3:0][15:0]            snapshot_data,

  output logic                        irq_n
);

  localparam logic [14:0] COUNTER_BASE  = 15'h0100;
  localparam logic [14:0] SNAPSHOT_BASE = 15'h1000;
  localparam logic [14:0] SNAPSHOT_END  = 15'h3000;

  // configuration registers
  logic                    irq_enable;
  logic [3:0]              sync_errors;
  logic [2:0]              lock_hits;
  logic [3:0]              loss_frames;
  logic [3:0]              snapshot_done;
  logic [3:0]              snapshot_filled;
  logic [15:0][3:0]        sticky;
  logic [15:0]             in_check_valid;
  logic [15:0][11:0]       in_check_hold;
  logic [15:0]             out_check_valid;
  logic [15:0][11:0]       out_check_hold;
  logic                    frame_length_ok;
  lane_control_t           lane_control_write;
  logic [15:0]             status_clear;

  // Register every write with its frame length check, because the 32-bit
  // compares sat in front of the register enables. A write lands a cycle
  // after the slave has taken its last bit.
  logic                    write_valid;
  logic [14:0]             write_address;
  logic [31:0]             write_value;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_valid     <= 1'b0;
      write_address   <= '0;
      write_value     <= '0;
      frame_length_ok <= 1'b0;
    end else begin
      write_valid     <= write_strobe;
      write_address   <= address;
      write_value     <= write_data;
      frame_length_ok <= write_data >= 32'(FRAME_MIN) && write_data <= 32'(FRAME_MAX)
                         && write_data[1:0] == 2'b00;
    end
  end

  assign lane_control_write.disable_lane = write_value[0];
  assign lane_control_write.dv_gate      = write_value[1];
  assign lane_control_write.err_gate     = write_value[2];
  assign lane_control_write.lane_reset   = write_value[3];

  // decode host writes
  always_ff @(posedge clk or posedge config_rst) begin
    if (config_rst) begin
      auto_start         <= 1'b1;
      tick_pin           <= 1'b0;
      irq_enable         <= 1'b0;
      out_reset          <= 1'b0;
      link_reset         <= '0;
      frame_length       <= FRAME_LENGTH_RESET;
      sync_errors        <= SYNC_ERRORS_RESET;
      lock_hits          <= LOCK_HITS_RESET;
      loss_frames        <= LOSS_FRAMES_RESET;
      skew_limit         <= SKEW_LIMIT_RESET;
      start_value        <= '0;
      start_value_enable <= 1'b0;
      tick_period        <= TICK_PERIOD_RESET;
      qualify_time       <= QUALIFY_RESET;
      lane_control       <= '0;
      arm_write          <= 1'b0;
      snapshot_start     <= 1'b0;
    end else begin
      arm_write      <= 1'b0;
      snapshot_start <= 1'b0;

      if (write_valid) begin
        case (write_address)
          15'h0001: begin
            auto_start <= write_value[0];
            tick_pin   <= write_value[1];
            irq_enable <= write_value[2];
            out_reset  <= write_value[4];
            link_reset <= write_value[11:8];
          end
          15'h0002: if (frame_length_ok) frame_length <= write_value[12:0];
          15'h0003: begin
            sync_errors <= write_value[3:0];
            lock_hits   <= write_value[10:8];
            loss_frames <= write_value[19:16];
          end
          15'h0004: skew_limit <= write_value[10:0];
          15'h0005: begin
            start_value        <= write_value[3:0];
            start_value_enable <= write_value[8];
            arm_write          <= write_value[16];
          end
          15'h0006: tick_period    <= write_value;
          15'h0007: qualify_time   <= write_value[15:0];
          15'h0008: snapshot_start <= write_value[0];
          default: begin
            if (write_address[14:4] == 11'h001) lane_control[write_address[3:0]] <= lane_control_write;
          end
        endcase
      end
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
    else if (write_valid && write_address == 15'h0001 && write_value[16])
      core_reset_pulse <= 1'b1;
  end

  // take a zero threshold as one
  assign track_config.frame_length = frame_length;
  assign track_config.sync_errors  = sync_errors;
  assign track_config.lock_hits    = lock_hits == '0 ? 3'd1 : lock_hits;
  assign track_config.loss_frames  = loss_frames == '0 ? 4'd1 : loss_frames;

  // Set sticky lane errors, a new error wins over a clear. The clear is
  // taken from the slave's strobe, a cycle ahead of the other writes, so
  // that its race with a new error is decided on the strobe's cycle.
  always_comb begin
    status_clear = '0;
    if (write_strobe && address[14:4] == 11'h003) status_clear[address[3:0]] = 1'b1;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sticky
    logic [3:0] events;
    logic [3:0] clear;

    assign events = {slip_event[lane], lock_lost_event[lane], mismatch_event[lane], overflow_event[lane]};
    assign clear  = status_clear[lane] ? write_data[19:16] : 4'b0000;

    always_ff @(posedge clk or posedge config_rst) begin
      if (config_rst)
        sticky[lane] <= '0;
      else
        sticky[lane] <= sticky[lane] & ~clear | events;
    end
  end

  // collect snapshot done, cleared by a new start
  always_ff @(posedge clk or posedge config_rst) begin
    if (config_rst)
      snapshot_done <= '0;
    else if (snapshot_start)
      snapshot_done <= '0;
    else
      snapshot_done <= snapshot_done | snapshot_done_event;
  end

  // Read a snapshot memory as zero until its first capture after the pin
  // reset is done, because its contents are unknown before that.
  always_ff @(posedge clk or posedge config_rst) begin
    if (config_rst)
      snapshot_filled <= '0;
    else
      snapshot_filled <= snapshot_filled | snapshot_done_event;
  end

  // latch check words
  for (genvar lane = 0; lane < LANES; lane++) begin : g_check
    always_ff @(posedge clk or posedge config_rst) begin
      if (config_rst) begin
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
  always_ff @(posedge clk or posedge config_rst) begin
    if (config_rst)
      irq_n <= 1'b1;
    else
      irq_n <= !(irq_enable && |sticky);
  end

  // Register and counter reads take seven cycles and snapshot reads sixteen.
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
  logic [31:0] gather_lane_word;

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

  assign in_snapshot     = gather_address >= SNAPSHOT_BASE && gather_address < SNAPSHOT_END;
  assign snapshot_offset = 13'(gather_address - SNAPSHOT_BASE);

  // gather per-lane words for the read mux
  logic [31:0] lane_control_word [LANES];
  logic [31:0] lane_status_word [LANES];
  logic [31:0] in_check_read [LANES];
  logic [31:0] out_check_read [LANES];
  logic [31:0] sc_status_word [SUBCARRIERS];
  logic [3:0]  snapshot_nibbles [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_read_words
    assign lane_control_word[lane] = {28'b0, lane_control[lane].lane_reset, lane_control[lane].err_gate,
                                      lane_control[lane].dv_gate, lane_control[lane].disable_lane};
    // Show the locked fields only in lock. The word is registered before the
    // gather, because the reports come from arbiters across the chip, and
    // a status read a cycle old is still current for the host.
    always_ff @(posedge clk)
      lane_status_word[lane] <= latest_report[lane].locked
                              ? {12'b0, sticky[lane], 4'b0, latest_report[lane].mfc, 2'b0,
                                 latest_report[lane].rotation, latest_report[lane].inverted,
                                 latest_report[lane].id, 1'b1}
                              : {12'b0, sticky[lane], 16'b0};
    assign in_check_read[lane]     = {15'b0, in_check_valid[lane], in_check_hold[lane][11:4],
                                      4'b0, in_check_hold[lane][3:0]};
    assign out_check_read[lane]    = {15'b0, out_check_valid[lane], out_check_hold[lane][11:4],
                                      4'b0, out_check_hold[lane][3:0]};
    assign snapshot_nibbles[lane]  = snapshot_filled[lane / LANES_PER_SC]
                                     ? snapshot_data[lane / LANES_PER_SC][4 * (lane % LANES_PER_SC) +: 4] : 4'h0;
  end

  for (genvar sc = 0; sc < SUBCARRIERS; sc++) begin : g_sc_words
    always_ff @(posedge clk)
      sc_status_word[sc] <= {24'b0, lock_state[sc], started[sc], committed[sc], link_ready[sc], clock_good[sc]};
  end

  // Decode the address into one select flag per lane and register group,
  // so that each flag gates one word in an AND-OR tree. The 16-way muxes
  // steered by the address bits missed the core clock out of context.
  localparam int GROUPS = 5;  // lane control, subcarrier status, lane status, input and output check

  logic [LANES-1:0][GROUPS-1:0] decode_select;
  logic                         decode_upper_zero;
  logic                         decode_config;
  logic [31:0]                  decode_config_word;

  always_ff @(posedge clk) begin
    decode_upper_zero <= read_address[14:7] == '0;
    decode_config     <= read_address[6:4] == 3'h0;
    for (int lane = 0; lane < LANES; lane++)
      for (int group = 0; group < GROUPS; group++)
        decode_select[lane][group] <= read_address[3:0] == 4'(lane) && read_address[6:4] == 3'(group + 1)
                                      && (group != 1 || lane < SUBCARRIERS);
    decode_config_word <= '0;
    case (read_address[3:0])
      4'h0: decode_config_word <= DEVICE_ID;
      4'h1: decode_config_word <= {20'b0, link_reset, 3'b0, out_reset, 1'b0, irq_enable, tick_pin, auto_start};
      4'h2: decode_config_word <= {19'b0, frame_length};
      4'h3: decode_config_word <= {12'b0, loss_frames, 5'b0, lock_hits, 4'b0, sync_errors};
      4'h4: decode_config_word <= {21'b0, skew_limit};
      4'h5: decode_config_word <= {23'b0, start_value_enable, 4'b0, start_value};
      4'h6: decode_config_word <= tick_period;
      4'h7: decode_config_word <= {16'b0, qualify_time};
      4'h8: decode_config_word <= {24'b0, snapshot_done, 4'b0};
      4'h9: decode_config_word <= {24'b0, tick_count};
      default: decode_config_word <= '0;
    endcase
  end

  // gather the configuration word and the lane word
  always_ff @(posedge clk) begin
    logic [31:0] value;
    value = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      value = value | (lane_control_word[lane] & {32{decode_select[lane][0]}})
                    | (lane_status_word[lane]  & {32{decode_select[lane][2]}})
                    | (in_check_read[lane]     & {32{decode_select[lane][3]}})
                    | (out_check_read[lane]    & {32{decode_select[lane][4]}});
      if (lane < SUBCARRIERS)
        value = value | (sc_status_word[lane % SUBCARRIERS] & {32{decode_select[lane][1]}});
    end
    gather_lane_word   <= value;
    gather_upper_zero  <= decode_upper_zero;
    gather_field_zero  <= decode_config;
    gather_config_word <= decode_config_word;
  end

  // map register addresses, counters read as zero here
  always_comb begin
    register_word = '0;
    if (gather_upper_zero)
      register_word = gather_field_zero ? gather_config_word : gather_lane_word;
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
  // clock. The lane mux is split into the link counters, latched by the
  // subcarrier's link host, and the core counters, latched in the host, with
  // a register after each part, because the two sit apart.
  localparam int LINK_COUNTERS = 6;

  logic [LANES-1:0][COUNTERS-1:0]       pick_counter;
  logic [SUBCARRIERS-1:0][LANES_PER_SC-1:0] pick_lane;
  logic [LANES-1:0][31:0]               link_part;
  logic [LANES-1:0][31:0]               core_part;
  logic [LANES-1:0][31:0]               lane_count;
  logic [SUBCARRIERS-1:0][LANES_PER_SC-1:0] lane_wait;
  logic [SUBCARRIERS-1:0][LANES_PER_SC-1:0] lane_choice;
  logic [SUBCARRIERS-1:0][31:0]         sc_count;
  logic [SUBCARRIERS-1:0][31:0]         sc_landed;
  logic [31:0]                          counter_word;

  // decode the address once per lane and once per subcarrier
  for (genvar sc = 0; sc < SUBCARRIERS; sc++) begin : g_pick
    logic counter_read;

    assign counter_read = read_request && read_address[14:8] == COUNTER_BASE[14:8]
                          && read_address[7:6] == 2'(sc)
                          && (read_address[3:0] >= 4'd6 || link_counters_valid[sc]);

    always_ff @(posedge clk) begin
      for (int k = 0; k < LANES_PER_SC; k++) begin
        pick_lane[sc][k] <= counter_read && read_address[5:4] == 2'(k);
        for (int index = 0; index < COUNTERS; index++)
          pick_counter[LANES_PER_SC * sc + k][index] <= read_address[3:0] == 4'(index);
      end
    end
  end

  // select counter k in every lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_count
    always_ff @(posedge clk) begin
      logic [31:0] link_value, core_value;
      link_value = '0;
      core_value = '0;
      for (int k = 0; k < LINK_COUNTERS; k++)
        link_value = link_value | (counter_value[lane][k] & {32{pick_counter[lane][k]}});
      for (int k = LINK_COUNTERS; k < COUNTERS; k++)
        core_value = core_value | (counter_value[lane][k] & {32{pick_counter[lane][k]}});
      link_part[lane]  <= link_value;
      core_part[lane]  <= core_value;
      lane_count[lane] <= link_part[lane] | core_part[lane];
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
      snapshot_landed <= 1'b0;
      snapshot_taken  <= 1'b0;
      snapshot_nibble <= '0;
      snapshot_value  <= '0;
      snapshot_finish <= 1'b0;
    end else begin
      snapshot_issued <= snapshot_busy && !snapshot_step[3];
      snapshot_landed <= snapshot_issued;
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
        if (snapshot_step == 4'd11) begin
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
