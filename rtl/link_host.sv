// Host crossings, counters and snapshot of one subcarrier

module link_host
  import tineola_pkg::*, tineola_regs_pkg::*;
(
  // core domain
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   core_config_rst,
  input  track_config_t          track_config,
  input  lane_control_t [3:0]    lane_control,
  input  logic [3:0][7:0]        delay_target,
  input  logic [3:0]             delay_write,     // the register file takes a target
  output logic [3:0][9:0]        delay_status,    // {offset, busy, cflag}
  input  logic                   link_ready,
  input  logic [3:0]             error_event,
  input  logic [7:0]             tick_count,
  input  logic [7:0]             snapshot_count,
  output logic                   counters_arrive,
  input  logic [3:0]             counter_index,
  output logic [3:0][31:0]       counter_select,
  output logic                   snapshot_done_arrive,
  output logic [7:0]             snapshot_done_count,
  input  logic [11:0]            snapshot_address,
  output logic [15:0]            snapshot_data,

  // link domain
  input  logic                   link_clk,
  input  logic                   link_rst,
  input  logic                   link_config_rst,
  input  logic [3:0]             counter_rst,     // copies of link_config_rst, one per lane's counters
  input  logic [3:0][3:0]        link_word,
  input  lane_events_t [3:0]     link_events,
  output track_config_t          link_config,
  output lane_control_t [3:0]    link_lane_control,
  output logic [3:0][7:0]        link_delay_target,
  input  logic [3:0][9:0]        link_delay_status,
  output logic                   link_config_update,
  output logic                   link_config_fresh,  // the set was sent after the link left reset
  output logic [3:0]             link_error_event,
  output logic [7:0]             link_tick_count,
  output logic                   link_tick_arrive
);

  localparam int CONFIG_WIDTH   = $bits(track_config_t) + LANES_PER_SC * $bits(lane_control_t) + LANES_PER_SC * 8;
  localparam int COUNTERS_WIDTH = LANES_PER_SC * 6 * 32;
  localparam int LINK_COUNTERS  = 6;
  localparam int TAG_BITS       = 3;

  // Copy the core reset here, asserted with it and released a cycle later,
  // so that the shared reset register drives one flip-flop per unit.
  logic host_rst = 1'b1;

  (* keep *)
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) host_rst <= 1'b1;
    else          host_rst <= 1'b0;
  end

  // Send the configuration on every change and after the link leaves reset.
  // The word is copied next to the crossing, compared in chunks of eight
  // bits a cycle later and sent from the registered comparison, because the
  // direct comparison of the register fields took seven LUT levels and a
  // route across the chip to the held word's enable.
  localparam int CHUNKS = (CONFIG_WIDTH + 7) / 8;

  logic [CONFIG_WIDTH-1:0] config_word;
  logic [CONFIG_WIDTH-1:0] config_stage;
  logic [CONFIG_WIDTH-1:0] config_sent;
  logic [CHUNKS-1:0]       config_differs;
  logic                    config_resend;
  logic                    config_send;
  logic                    config_take;
  logic                    config_busy;
  logic                    config_arrive;
  logic [CONFIG_WIDTH+TAG_BITS:0] config_data;
  logic                    config_fresh;
  logic                    link_ready_last;
  logic                    config_rst = 1'b1;
  logic [8*CHUNKS-1:0]     stage_chunks;
  logic [8*CHUNKS-1:0]     sent_chunks;
  logic                    trim_owed;
  logic [TAG_BITS-1:0]     config_tag = '0;

  assign config_word = {track_config, lane_control, delay_target};

  // Copy the configuration reset here, asserted with it and released a cycle
  // later, because the shared reset reached the held word's enable of the far
  // subcarriers too late. The copy powers up asserted, so that the crossing's
  // toggle never samples it unknown.
  (* keep *)
  always_ff @(posedge core_clk or posedge core_config_rst) begin
    if (core_config_rst) config_rst <= 1'b1;
    else                 config_rst <= 1'b0;
  end

  // Send nothing while the reset holds, because the registers behind the
  // crossing are not yet valid in the first cycles after power-up.
  assign config_send = !config_rst && (config_resend || |config_differs || trim_owed);
  assign config_take = config_send && !config_busy;

  always_ff @(posedge core_clk) config_stage <= config_word;

  assign stage_chunks = (8 * CHUNKS)'(config_stage);
  assign sent_chunks  = (8 * CHUNKS)'(config_sent);

  // Clear the differences in the cycle of a send, when config_sent takes the
  // staged word, so that a stale difference does not send it twice.
  always_ff @(posedge core_clk or posedge config_rst) begin
    if (config_rst) begin
      config_differs <= '0;
    end else begin
      for (int chunk = 0; chunk < CHUNKS; chunk++)
        config_differs[chunk] <= !config_take && (stage_chunks[8 * chunk +: 8] != sent_chunks[8 * chunk +: 8]);
    end
  end

  always_ff @(posedge core_clk or posedge config_rst) begin
    if (config_rst) begin
      config_sent     <= '0;
      config_resend   <= 1'b1;
      link_ready_last <= 1'b0;
    end else begin
      link_ready_last <= link_ready;
      if (config_take) begin
        config_sent   <= config_stage;
        config_resend <= 1'b0;
      end
      if (link_ready && !link_ready_last) config_resend <= 1'b1;
    end
  end

  // Mark the set sent on the link's release. A set sent earlier can wait
  // in the crossing through a whole link reset and arrive first after it,
  // so the delay trims walk only from a marked set.
  assign config_fresh = config_resend && link_ready;

  // Number every set, so that the link side can return the number of the
  // set that its trim status reflects. The count keeps its power-on value
  // through every reset, as the crossing's toggles do, so that a number
  // returned from before a reset is never taken for a new one.
  always_ff @(posedge core_clk) begin
    if (config_take) config_tag <= config_tag + 1'b1;
  end

  cdc_handshake #(.WIDTH(CONFIG_WIDTH + TAG_BITS + 1)) u_config_cross (
    .src_clk   (core_clk),
    .src_rst   (config_rst),
    .src_send  (config_send),
    .src_data  ({config_stage, config_tag + 1'b1, config_fresh}),
    .src_busy  (config_busy),
    .dst_clk   (link_clk),
    .dst_rst   (link_rst),
    .dst_valid (config_arrive),
    .dst_data  (config_data)
  );

  // Return the number of a set with the trim status three cycles after its
  // arrival, when the status of every lane first reflects it.
  logic [TAG_BITS-1:0]      link_tag = '0;
  logic [2:0][TAG_BITS-1:0] link_tag_delay = '0;

  always_ff @(posedge link_clk) begin
    if (config_arrive) link_tag <= config_data[TAG_BITS:1];
    link_tag_delay <= {link_tag_delay[1:0], link_tag};
  end

  // hold the link copy
  always_ff @(posedge link_clk or posedge link_config_rst) begin
    if (link_config_rst) begin
      link_config        <= '{FRAME_LENGTH_VALUE_RESET, THRESHOLDS_SYNC_ERRORS_RESET, THRESHOLDS_LOCK_HITS_RESET,
                               THRESHOLDS_LOSS_FRAMES_RESET, 2'd0};
      link_lane_control  <= '0;
      link_delay_target  <= '0;
      link_config_fresh  <= 1'b0;
      link_config_update <= 1'b0;
    end else begin
      link_config_update <= config_arrive;
      if (config_arrive)
        {link_config, link_lane_control, link_delay_target, link_config_fresh}
          <= {config_data[CONFIG_WIDTH+TAG_BITS:TAG_BITS+1], config_data[0]};
    end
  end

  // Offer the trim status continuously and load every arrival. A link domain
  // in reset shows every lane busy, because its crossing sends nothing then.
  localparam int STATUS_WIDTH = LANES_PER_SC * 10;
  localparam logic [9:0] STATUS_RESET = {DELAY_TRIM_OFFSET_RESET, DELAY_TRIM_BUSY_RESET, DELAY_TRIM_CFLAG_RESET};

  logic                                 status_rst = 1'b1;
  logic                                 status_arrive;
  logic [STATUS_WIDTH+TAG_BITS-1:0]     status_data;
  logic                                 status_valid;

  (* keep *)
  always_ff @(posedge core_clk or posedge core_rst) begin
    if (core_rst) status_rst <= 1'b1;
    else          status_rst <= 1'b0;
  end

  /* verilator lint_off PINCONNECTEMPTY */
  cdc_handshake #(.WIDTH(STATUS_WIDTH + TAG_BITS)) u_status_cross (
    .src_clk   (link_clk),
    .src_rst   (link_rst),
    .src_send  (1'b1),
    .src_data  ({link_delay_status, link_tag_delay[2]}),
    .src_busy  (),
    .dst_clk   (core_clk),
    .dst_rst   (status_rst),
    .dst_valid (status_arrive),
    .dst_data  (status_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge core_clk or posedge status_rst) begin
    if (status_rst)         status_valid <= 1'b0;
    else if (!link_ready)   status_valid <= 1'b0;
    else if (status_arrive) status_valid <= 1'b1;
  end

  // Hold a lane busy from the write of its target until the status returns
  // the number of a set sent after the write. The write reaches a sent set
  // three cycles later, through the target register, the staged word and
  // the comparison, so a take before then does not count. A core reset holds
  // every lane busy and owes a set, because a status loaded before the reset
  // may predate a walk.
  logic [2:0]          write_delay;
  logic [3:0]          trim_wait;
  logic [TAG_BITS-1:0] tag_wanted;
  logic                owed_now;
  logic                tag_returned;

  assign owed_now     = trim_owed || write_delay[2];
  assign tag_returned = status_valid && status_data[TAG_BITS-1:0] == tag_wanted && !owed_now && write_delay[1:0] == '0;

  always_ff @(posedge core_clk or posedge host_rst) begin
    if (host_rst) begin
      write_delay <= '0;
      trim_wait   <= '1;
      trim_owed   <= 1'b1;
      tag_wanted  <= '0;
    end else begin
      write_delay <= {write_delay[1:0], |delay_write};

      if (config_take && owed_now) tag_wanted <= config_tag + 1'b1;
      trim_owed <= owed_now && !config_take;

      trim_wait <= (tag_returned ? 4'b0000 : trim_wait) | delay_write;
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES_PER_SC; lane++) begin
      delay_status[lane] = status_valid ? status_data[TAG_BITS + 10 * lane +: 10] : STATUS_RESET;
      if (trim_wait[lane]) delay_status[lane][1] = 1'b1;
    end
  end

  // Gather error events while the crossing is busy. Events for a link domain
  // in reset are dropped, because its trackers restart anyway.
  logic [3:0] error_pending;
  logic       error_busy;
  logic       error_arrive;
  logic [3:0] error_data;

  always_ff @(posedge core_clk or posedge host_rst) begin
    if (host_rst)
      error_pending <= '0;
    else if (!link_ready)
      error_pending <= '0;
    else if (error_pending != '0 && !error_busy)
      error_pending <= error_event;
    else
      error_pending <= error_pending | error_event;
  end

  cdc_handshake #(.WIDTH(4)) u_error_cross (
    .src_clk   (core_clk),
    .src_rst   (host_rst),
    .src_send  (!host_rst && error_pending != '0),
    .src_data  (error_pending),
    .src_busy  (error_busy),
    .dst_clk   (link_clk),
    .dst_rst   (link_rst),
    .dst_valid (error_arrive),
    .dst_data  (error_data)
  );

  assign link_error_event = error_arrive ? error_data : 4'b0000;

  // Track the tick count through link resets so that the counters still
  // latch. Each lane masks the tick with its own reset copy, so that no
  // reset term is shared by the four trackers.
  logic tick_arrive;

  cdc_count #(.WIDTH(8)) u_tick_cross (
    .src_clk   (core_clk),
    .src_count (tick_count),
    .dst_clk   (link_clk),
    .dst_rst   (link_config_rst),
    .dst_count (link_tick_count),
    .dst_event (tick_arrive)
  );

  assign link_tick_arrive = tick_arrive;

  // latch counters 0 to 5 and cross them
  logic [3:0][5:0][31:0]  counters;
  logic                   counters_send;
  logic [3:0][5:0][31:0]  counters_latched;
  logic                   counters_busy;

  link_counters u_counters (
    .clk        (link_clk),
    .rst        (counter_rst),
    .active     (!link_rst),
    .events     (link_events),
    .tick_event (tick_arrive),
    .send       (counters_send),
    .latched    (counters_latched),
    .busy       (counters_busy)
  );

  // Load the wide word from per-word enable registers, because one enable
  // term reached all 768 flip-flops across the subcarrier's area.
  cdc_handshake #(.WIDTH(COUNTERS_WIDTH), .LOAD_STAGE(1'b1)) u_counters_cross (
    .src_clk   (link_clk),
    .src_rst   (link_config_rst),
    .src_send  (counters_send),
    .src_data  (counters_latched),
    .src_busy  (counters_busy),
    .dst_clk   (core_clk),
    .dst_rst   (host_rst),
    .dst_valid (counters_arrive),
    .dst_data  (counters)
  );

  // Select the counter of the register read in every lane, because the 96
  // held counter words are far from the register file. The index is
  // decoded here a cycle after the read address and the word registered a
  // cycle later, as in the register file's own counter tree.
  logic [LINK_COUNTERS-1:0]         pick_counter;

  always_ff @(posedge core_clk) begin
    for (int index = 0; index < LINK_COUNTERS; index++)
      pick_counter[index] <= counter_index == 4'(index);
    for (int lane = 0; lane < LANES_PER_SC; lane++) begin
      logic [31:0] value;
      value = '0;
      for (int index = 0; index < LINK_COUNTERS; index++)
        value = value | (counters[lane][index] & {32{pick_counter[index]}});
      counter_select[lane] <= value;
    end
  end

  // capture snapshots, never while the link domain is in reset
  logic [7:0] snapshot_link_count;
  logic       snapshot_link_start;
  logic       done_send;
  logic [7:0] done_count;
  logic       done_busy;

  cdc_count #(.WIDTH(8)) u_snapshot_cross (
    .src_clk   (core_clk),
    .src_count (snapshot_count),
    .dst_clk   (link_clk),
    .dst_rst   (link_rst),
    .dst_count (snapshot_link_count),
    .dst_event (snapshot_link_start)
  );

  logic [15:0] snapshot_memory_data;
  logic [11:0] snapshot_read_address;

  // Copy the read address next to the memories, because the register file
  // is across the chip. Keep the copy in every subcarrier.
  (* keep *)
  always_ff @(posedge core_clk) snapshot_read_address <= snapshot_address;

  snapshot u_snapshot (
    .write_clk    (link_clk),
    .write_rst    (link_rst),
    .word         (link_word),
    .start_event  (snapshot_link_start),
    .start_count  (snapshot_link_count),
    .done_send    (done_send),
    .done_count   (done_count),
    .done_busy    (done_busy),
    .read_clk     (core_clk),
    .read_address (snapshot_read_address),
    .read_data    (snapshot_memory_data)
  );

  // Register the EBR output register once more next to the memory, because
  // the register file is across the chip.
  always_ff @(posedge core_clk) snapshot_data <= snapshot_memory_data;

  cdc_handshake #(.WIDTH(8)) u_done_cross (
    .src_clk   (link_clk),
    .src_rst   (link_rst),
    .src_send  (done_send),
    .src_data  (done_count),
    .src_busy  (done_busy),
    .dst_clk   (core_clk),
    .dst_rst   (host_rst),
    .dst_valid (snapshot_done_arrive),
    .dst_data  (snapshot_done_count)
  );

endmodule
