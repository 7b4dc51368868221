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
  input  logic [1:0]           write_epoch,     // steps at every reset of the write side

  // reports in the core domain, with the write epoch they were raised in
  input  report_t [3:0]        report,
  input  logic [3:0][1:0]      report_epoch,
  input  logic [3:0]           report_valid,

  // settings from the register file
  input  logic [12:0]          frame_length,
  input  logic [1:0]           generation,      // steps at every change of frame_length
  input  logic [10:0]          skew_limit,
  input  logic [3:0]           lane_disable,
  input  logic [3:0]           lane_reset,
  input  logic                 arm,             // one cycle, START.arm or auto start
  input  logic                 start_value_enable,
  input  logic [3:0]           start_value,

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

  typedef enum logic [1:0] {MAP_IDLE, MAP_FREE, MAP_SEND, MAP_WAIT} map_state_t;

  logic            commit;
  logic [3:0]      commit_enable;
  logic [3:0][10:0] commit_address;
  logic [3:0]      commit_mfc;
  logic [3:0]      active_mask;
  map_state_t      map_state;
  logic            running;
  logic            squelch;
  logic            squelch_known;
  logic [3:0]      squelch_mfc;
  logic [3:0]      stream_mfc;
  logic [3:0]      head_ready;
  logic [3:0]      head_marker;
  logic [3:0][8:0] head_word;
  logic [3:0]      pass;
  logic [3:0]      overflow;
  logic [3:0]      barrier_mismatch;
  logic [3:0]      mismatch_lanes;
  logic [3:0]      overflow_lanes;
  logic            other_cause;
  logic            mismatch_step;
  logic [3:0]      lane_disable_local;
  logic [3:0]      lane_reset_local;
  logic            lane_blocked;
  logic [1:0]      generation_local;
  logic [1:0]      generation_last;
  logic            length_change;
  logic            length_change_last;
  logic            length_squelch;

  logic            step, marker_release, first_release, hold, payload, beat_last;
  logic [3:0][3:0] symbol;
  logic [3:0]      marker_miss, marker_id_bad, marker_moved, tick;

  // Copy the core reset into the subcarrier, because the shared reset
  // reached the arbiter and barrier registers too late. The output FIFO
  // refuses writes through the whole core reset, and no report or commit
  // comes in the first cycle after the release. The copies of the four
  // subcarriers have the same input, so keep stops synthesis from merging
  // them.
  logic reset_local;

  (* keep *)
  always_ff @(posedge clk) reset_local <= rst;

  // Register the active level of the buffer's write side next to the
  // arbiter, because its synchronizer sits by the skew buffer and the level
  // clears every report. A report comes many frames after the level rises,
  // so the cycle it adds is never seen.
  logic write_active_local;

  (* keep *)
  always_ff @(posedge clk) write_active_local <= write_active;

  // Copy the lane controls next to the subcarrier, because they come from
  // the register file across the device.
  always_ff @(posedge clk) begin
    lane_disable_local <= lane_disable;
    lane_reset_local   <= lane_reset;
    lane_blocked       <= |(lane_reset & ~lane_disable);
  end

  // Squelch at once on a change of frame length, and once more a cycle
  // later, because a commit raised in the cycle of the change lands after it.
  always_ff @(posedge clk) begin
    generation_local   <= generation;
    generation_last    <= generation_local;
    length_change      <= generation_local != generation_last;
    length_change_last <= length_change;
  end

  assign length_squelch = length_change || length_change_last;

  // Check for a commit only while the output side is out of reset, because
  // the lane map could not be sent and the buffers would fill meanwhile.
  alignment_arbiter u_arbiter (
    .clk,
    .rst           (reset_local),
    .report, .report_epoch, .report_valid,
    .write_active  (write_active_local),
    .write_pointer, .write_epoch,
    .lane_enable   (~lane_disable_local),
    .lane_reset    (lane_reset_local),
    .lane_blocked,
    .generation    (generation_last),
    .length_change,
    .skew_limit,
    .idle          (!committed && fifo_ready),
    .squelch_known, .squelch_mfc,
    .latest_report,
    .commit, .commit_enable, .commit_address, .commit_mfc
  );

  always_comb begin
    for (int lane = 0; lane < 4; lane++) lock_state[lane] = latest_report[lane].locked;
  end

  // lane map at commit
  always_ff @(posedge clk) begin
    if (commit) begin
      active_mask <= commit_enable;
      for (int lane = 0; lane < 4; lane++)
        lane_map[lane] <= '{enabled:  commit_enable[lane],
                            inverted: latest_report[lane].inverted,
                            slot:     latest_report[lane].id};
    end
  end

  // Send the map and start reading once the output side has it. The
  // handshake shows busy only from the cycle after the send.
  always_ff @(posedge clk) begin
    if (reset_local || squelch) begin
      committed <= 1'b0;
      running   <= 1'b0;
      map_state <= MAP_IDLE;
    end else begin
      case (map_state)
        MAP_IDLE: if (commit) begin
                    committed <= 1'b1;
                    map_state <= MAP_FREE;
                  end
        MAP_FREE: if (!map_busy) map_state <= MAP_SEND;
        MAP_SEND: map_state <= MAP_WAIT;
        MAP_WAIT: if (!map_busy) begin
                    running   <= 1'b1;
                    map_state <= MAP_IDLE;
                  end
        default:  map_state <= MAP_IDLE;
      endcase
    end
  end

  // The arbiter commits only while not committed, so every commit is new.
  assign map_send     = map_state == MAP_SEND;
  assign commit_event = commit;

  // readers
  for (genvar lane = 0; lane < 4; lane++) begin : g_reader
    lane_reader u_reader (
      .clk,
      .rst           (reset_local),
      .load          (commit_event),
      .load_address  (commit_address[lane]),
      .load_enable   (commit_enable[lane]),
      .enable        (committed && active_mask[lane]),
      .write_pointer,
      .read_address  (read_address[lane]),
      .read_word     (read_word[lane]),
      .head_word     (head_word[lane]),
      .head_ready    (head_ready[lane]),
      .head_marker   (head_marker[lane]),
      .pass          (pass[lane]),
      .overflow      (overflow[lane])
    );
  end

  marker_barrier u_barrier (
    .clk,
    .rst           (reset_local),
    .load          (commit_event),
    .running,
    .lane_enable   (active_mask),
    .frame_length,
    .head_ready, .head_marker, .head_word, .pass,
    .step, .marker_release, .first_release, .hold, .payload, .beat_last,
    .symbol, .marker_miss, .marker_id_bad, .marker_moved, .tick,
    .mismatch      (barrier_mismatch),
    .mismatch_step
  );

  // Register the causes that are not tied to a reader step, already ORed.
  // They are asynchronous to the frame anyway, and the squelch fans out
  // widely. An output side that enters reset before it has taken the lane
  // map would leave the commit waiting with the buffers filling, so that
  // squelches too.
  // A marker whose ID or polarity differs from the lane map comes from a
  // relock in lock, so the crossbar would send its lane wrong. The marker
  // words carry both in place of the symbol, and the squelch follows the
  // release a cycle later, before the deframer has completed a beat of the
  // frame that the marker begins.
  logic [3:0] map_differs;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      map_differs[lane] = active_mask[lane] &&
                          symbol[lane][WORD_INVERTED:WORD_ID] != {lane_map[lane].inverted, lane_map[lane].slot};
  end

  always_ff @(posedge clk) begin
    overflow_lanes <= overflow & active_mask;
    other_cause    <= |(overflow & active_mask) || !write_active_local ||
                      (!commit_event && ~lane_disable_local != active_mask) ||
                      |(lane_reset_local & active_mask) || (!running && !fifo_ready) ||
                      (running && step && marker_release && |map_differs);
  end

  assign mismatch_lanes = (running && step) ? barrier_mismatch : 4'b0;
  assign squelch        = committed && ((running && mismatch_step) || other_cause || length_squelch);

  always_ff @(posedge clk) begin
    if (reset_local) begin
      squelch_known  <= 1'b0;
      mismatch_event <= '0;
      overflow_event <= '0;
    end else begin
      mismatch_event <= squelch && !length_squelch ? mismatch_lanes : 4'b0;
      overflow_event <= squelch && !length_squelch ? overflow_lanes : 4'b0;
      if (length_squelch) begin
        squelch_known <= 1'b0;
      end else if (squelch) begin
        squelch_known <= 1'b1;
        squelch_mfc   <= (running && mismatch_step) ? stream_mfc + 4'd1 : stream_mfc;
      end
    end
  end

  // count frames on the reader side, as the deframer does a cycle later
  always_ff @(posedge clk) begin
    if (commit_event)
      stream_mfc <= commit_mfc;
    else if (running && !squelch && step && marker_release && !first_release)
      stream_mfc <= stream_mfc + 4'd1;
  end

  // Pass the reader stream to the deframer through one register stage,
  // because the readers sit by the skew buffers and the deframer by the FIFO.
  logic            load_stage, running_stage, squelch_stage;
  logic            step_stage, marker_release_stage, first_release_stage;
  logic            hold_stage, payload_stage, beat_last_stage;
  logic [3:0][3:0] symbol_stage;
  logic [3:0]      marker_miss_stage, marker_id_bad_stage, marker_moved_stage, tick_stage;
  logic [3:0]      enable_stage;

  always_ff @(posedge clk) begin
    load_stage           <= commit_event;
    running_stage        <= running;
    squelch_stage        <= squelch;
    step_stage           <= step;
    marker_release_stage <= marker_release;
    first_release_stage  <= first_release;
    hold_stage           <= hold;
    payload_stage        <= payload;
    beat_last_stage      <= beat_last;
    symbol_stage         <= symbol;
    marker_miss_stage    <= marker_miss;
    marker_id_bad_stage  <= marker_id_bad;
    marker_moved_stage   <= marker_moved;
    tick_stage           <= tick;
    enable_stage         <= active_mask;
  end

  // Drop a registered write that meets a FIFO reset, which starts the
  // subcarrier again at its next frame.
  logic deframer_write;

  assign fifo_write = deframer_write && fifo_ready;

  // crossbar, deframer and FIFO write
  deframer u_deframer (
    .clk, .rst,
    .load           (load_stage),
    .commit_mfc,
    .lane_enable    (enable_stage),
    .lane_map,
    .running        (running_stage),
    .squelch        (squelch_stage),
    .fifo_ready,
    .arm, .start_value_enable, .start_value,
    .started,
    .step           (step_stage),
    .marker_release (marker_release_stage),
    .first_release  (first_release_stage),
    .hold           (hold_stage),
    .payload        (payload_stage),
    .beat_last      (beat_last_stage),
    .symbol         (symbol_stage),
    .marker_miss    (marker_miss_stage),
    .marker_id_bad  (marker_id_bad_stage),
    .marker_moved   (marker_moved_stage),
    .tick           (tick_stage),
    .fifo_write     (deframer_write),
    .fifo_word,
    /* verilator lint_off PINCONNECTEMPTY */
    .frame_mfc      ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

`ifndef SYNTHESIS
  // check that no overflow is found while the lane map is awaited
  always_ff @(posedge clk) begin
    if (!reset_local && committed && !running && |overflow_lanes)
      $error("overflow on lanes %b while the lane map is awaited", overflow_lanes);
  end
`endif

endmodule
