// Core subcarrier testbench
`timescale 1ns/1ps

module tb_core_subcarrier;
  import tineola_pkg::*, tineola_regs_pkg::*;

  localparam int FRAME       = 1024;
  localparam int BEATS       = (FRAME - OVERHEAD) / 4;
  localparam int REPORT_WAIT = 6;
  localparam int MAP_WAIT    = 6;
  localparam int RESTART_WAIT = 40;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = ~clk;

  // DUT ports
  logic [3:0][10:0] read_address;
  logic [3:0][8:0]  read_word;
  logic [10:0]      write_pointer;
  logic             write_active = 1'b1;
  logic [1:0]       write_epoch = 2'd1;
  report_t [3:0]    report;
  logic [3:0][1:0]  report_epoch;
  logic [3:0]       report_valid;
  logic [3:0]       lane_disable = 4'b0;
  logic [3:0]       lane_reset = 4'b0;
  logic             arm = 1'b0;
  logic             start_value_enable = 1'b0;
  logic [3:0]       start_value = 4'd0;
  lane_map_t [3:0]  lane_map;
  logic             map_send;
  logic             map_busy = 1'b0;
  logic             fifo_write;
  beat_t            fifo_word;
  logic             fifo_ready = 1'b1;
  logic             committed, started, commit_event;
  logic [3:0]       mismatch_event, overflow_event, lock_state;
  report_t [3:0]    latest_report;
  logic [1:0]       generation = 2'd0;

  core_subcarrier dut (
    .clk, .rst,
    .read_address, .read_word, .write_pointer, .write_active, .write_epoch,
    .report, .report_epoch, .report_valid,
    .frame_length (13'(FRAME)),
    .generation,
    .skew_limit   (SKEW_LIMIT_VALUE_RESET),
    .lane_disable, .lane_reset, .arm, .start_value_enable, .start_value,
    .lane_map, .map_send, .map_busy,
    .fifo_write, .fifo_word, .fifo_ready,
    .committed, .started, .commit_event, .mismatch_event, .overflow_event,
    .lock_state, .latest_report
  );

  // lane set-up, changed by the scenarios
  int          skew     [4] = '{0, 590, 200, 420};
  logic [1:0]  lane_id  [4] = '{2'd2, 2'd0, 2'd3, 2'd1};
  logic        inverted [4] = '{1'b0, 1'b1, 1'b1, 1'b0};
  longint      position [4];
  longint      slip_index  [4] = '{-1, -1, -1, -1};
  int          slip_amount [4] = '{0, 0, 0, 0};
  int          miss_frame  [4] = '{-1, -1, -1, -1};
  int          id_bad_frame[4] = '{-1, -1, -1, -1};
  int          tick_frame  [4] = '{-1, -1, -1, -1};
  int          tick_position = 48 + 4 * 20;
  int          unlock_from [4] = '{-1, -1, -1, -1};
  int          relock_from [4] = '{-1, -1, -1, -1};
  int          map_frame   [4] = '{-1, -1, -1, -1};   // first frame sent with new_id and new_inverted
  logic [1:0]  new_id      [4];
  logic        new_inverted[4];
  int          moved_frame [4] = '{-1, -1, -1, -1};   // marker of this frame carries the move flag
  int          false_report_until [4] = '{-1, -1, -1, -1};  // reports of earlier frames name the other polarity
  bit          hold_map_busy = 1'b0;
  bit          link_stopped = 1'b0;
  bit          silent_unlock = 1'b0;     // a lane reset unlocks without a report
  bit          inject_stale = 1'b0;
  report_t     stale_report [4];
  logic [1:0]  stale_epoch;
  logic [1:0]  tracker_generation = 2'd0;   // stamped on every report a lane raises

  // payload of tributary slot at frame position, never an erasure
  function automatic logic [3:0] payload(int frame, int symbol_index, int slot);
    int unsigned hash;
    hash = frame * 32'h9E37_79B1 + symbol_index * 32'h85EB_CA77 + slot * 32'hC2B2_AE3D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return 4'(1 + hash % 15);
  endfunction

  function automatic logic [63:0] expected_beat(int frame, int beat, logic [3:0] erased);
    logic [63:0] value = '0;
    for (int time_index = 0; time_index < 4; time_index++)
      for (int slot = 0; slot < 4; slot++)
        if (!erased[slot])
          value[16*time_index + 4*slot +: 4] = payload(frame, OVERHEAD + 4*beat + time_index, slot);
    return value;
  endfunction

  // ID and polarity of a lane in a frame, after any relock to another map
  function automatic logic [1:0] id_at(int lane, int frame);
    return map_frame[lane] >= 0 && frame >= map_frame[lane] ? new_id[lane] : lane_id[lane];
  endfunction

  function automatic logic inverted_at(int lane, int frame);
    return map_frame[lane] >= 0 && frame >= map_frame[lane] ? new_inverted[lane] : inverted[lane];
  endfunction

  function automatic bit lane_locked(int lane, int frame);
    if (unlock_from[lane] >= 0 && frame >= unlock_from[lane] &&
        (relock_from[lane] < 0 || frame < relock_from[lane])) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic [8:0] lane_word(int lane, longint index);
    int          frame, symbol_index;
    logic [3:0]  value;
    logic        locked, marker;
    frame        = int'(index / FRAME);
    symbol_index = int'(index % FRAME);
    locked       = lane_locked(lane, frame);
    value        = symbol_index >= OVERHEAD ? payload(frame, symbol_index, id_at(lane, frame)) :
                                              4'((symbol_index * 5 + 3) % 16);
    if (inverted_at(lane, frame)) value[3] = ~value[3];
    marker = locked && symbol_index == OVERHEAD - 1;
    // a marker word carries the move flag, polarity and ID in place of its symbol
    if (marker) value = {frame == moved_frame[lane], inverted_at(lane, frame), id_at(lane, frame)};
    return {locked,
            frame == tick_frame[lane] && symbol_index == tick_position,
            marker && frame == id_bad_frame[lane],
            marker && frame == miss_frame[lane],
            marker, value};
  endfunction

  function automatic report_t unlock_report();
    report_t entry;
    entry = '0;
    entry.generation = tracker_generation;
    return entry;
  endfunction

  // skew buffers and the link side
  logic [8:0]  buffer [4][2048];
  logic [10:0] write_address = '0;
  logic [10:0] pointer_delay [3];
  longint      cycle = 0;
  longint      report_due [4][$];
  report_t     report_queue [4][$];
  logic [1:0]  epoch_queue [4][$];

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    report_valid <= '0;

    // write one word per lane on 24 of 25 cycles, slower than the core
    if (!link_stopped && cycle % 25 != 24) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [8:0] word;
        word = lane_word(lane, position[lane]);
        buffer[lane][write_address] <= word;
        if (word[WORD_MARKER]) begin
          report_t entry;
          entry = '0;
          entry.locked   = 1'b1;
          entry.address  = write_address;
          entry.id       = id_at(lane, int'(position[lane] / FRAME));
          entry.inverted = inverted_at(lane, int'(position[lane] / FRAME)) ^
                           (position[lane] / FRAME < false_report_until[lane]);
          entry.mfc      = 4'(position[lane] / FRAME);
          entry.miss     = word[WORD_MISS];
          entry.id_bad   = word[WORD_ID_BAD];
          entry.generation = tracker_generation;
          report_due[lane].push_back(cycle + REPORT_WAIT);
          report_queue[lane].push_back(entry);
          epoch_queue[lane].push_back(write_epoch);
        end
        if (position[lane] % FRAME == OVERHEAD - 1 && !silent_unlock &&
            !lane_locked(lane, int'(position[lane] / FRAME)) &&
            lane_locked(lane, int'(position[lane] / FRAME) - 1)) begin
          report_due[lane].push_back(cycle + REPORT_WAIT);
          report_queue[lane].push_back(unlock_report());
          epoch_queue[lane].push_back(write_epoch);
        end
        if (position[lane] == slip_index[lane]) begin
          position[lane]   <= position[lane] + 1 + slip_amount[lane];
          slip_index[lane] <= -1;
        end else begin
          position[lane] <= position[lane] + 1;
        end
      end
      write_address <= write_address + 11'd1;
    end

    // deliver reports, or the reports of a frame from before a link reset
    for (int lane = 0; lane < 4; lane++) begin
      if (inject_stale) begin
        report[lane]       <= stale_report[lane];
        report_epoch[lane] <= stale_epoch;
        report_valid[lane] <= 1'b1;
      end else if (report_due[lane].size() != 0 && report_due[lane][0] <= cycle) begin
        report[lane]       <= report_queue[lane].pop_front();
        report_epoch[lane] <= epoch_queue[lane].pop_front();
        report_valid[lane] <= write_active;
        void'(report_due[lane].pop_front());
      end
    end

    pointer_delay[0] <= write_address;
    pointer_delay[1] <= pointer_delay[0];
    pointer_delay[2] <= pointer_delay[1];
    for (int lane = 0; lane < 4; lane++) read_word[lane] <= buffer[lane][read_address[lane]];
  end

  assign write_pointer = pointer_delay[2];

  // lane map handshake
  int map_count = 0;
  always_ff @(posedge clk) begin
    if (map_send) begin
      if (map_busy) $error("map sent while busy");
      map_busy  <= 1'b1;
      map_count <= MAP_WAIT;
    end else if (map_count > 0) begin
      map_count <= map_count - 1;
    end else if (!hold_map_busy) begin
      map_busy <= 1'b0;
    end
  end

  // collect frames from the FIFO writes
  typedef struct {
    int          frame;
    int          beats;
    bit          err;
    bit          eof;
    bit          data_ok;
    logic [3:0]  erased;
    logic [3:0]  tick_beat_flags;
    int          tick_beat;
  } frame_record_t;

  frame_record_t log_entries [$];
  logic [63:0]   open_beats [$];
  logic [3:0]    open_ticks [$];
  bit            frame_open = 1'b0;
  int            errors = 0;
  int            commits = 0;
  logic [3:0]    mismatch_seen = '0;
  logic [3:0]    overflow_seen = '0;
  int            mismatch_pulses = 0;
  int            overflow_pulses = 0;
  bit            release_before = 1'b0;
  bit            beat_before = 1'b0;

  task automatic fail(string message);
    $display("FAIL: %s (time %0t)", message, $time);
    errors++;
  endtask

  function automatic void close_frame(bit err, bit eof);
    frame_record_t entry;
    logic [3:0]    erased;
    entry.frame = -1;
    entry.beats = open_beats.size();
    entry.err   = err;
    entry.eof   = eof;
    entry.tick_beat = -1;
    entry.tick_beat_flags = '0;
    for (int beat = 0; beat < open_beats.size(); beat++)
      if (open_ticks[beat] != 0) begin
        entry.tick_beat = beat;
        entry.tick_beat_flags = open_ticks[beat];
      end
    erased = '0;
    for (int slot = 0; slot < 4; slot++) begin
      logic [15:0] slot_bits;
      for (int time_index = 0; time_index < 4; time_index++)
        slot_bits[4*time_index +: 4] = open_beats[0][16*time_index + 4*slot +: 4];
      erased[slot] = slot_bits == 16'd0;
    end
    entry.erased = erased;
    for (int frame = 0; frame < 64; frame++)
      if (open_beats[0] == expected_beat(frame, 0, erased)) entry.frame = frame;
    entry.data_ok = entry.frame >= 0;
    for (int beat = 0; beat < open_beats.size() && entry.data_ok; beat++)
      if (open_beats[beat] != expected_beat(entry.frame, beat, erased)) entry.data_ok = 1'b0;
    log_entries.push_back(entry);
    $display("  frame %0d: %0d beats, err %0d, eof %0d, data %s, erased %b",
             entry.frame, entry.beats, err, eof, entry.data_ok ? "ok" : "differs", erased);
    open_beats.delete();
    open_ticks.delete();
  endfunction

  // Cycles from the last marker release to each squelch, and the count of
  // every commit. A release is taken from the reader stream as the arbiter
  // sees it.
  longint last_release = -1;
  int     squelch_delay [$];
  int     commit_counts [$];
  bit     squelch_before = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (dut.running && dut.step && dut.marker_release) last_release <= cycle;
      squelch_before <= dut.squelch;
      if (dut.squelch && !squelch_before) squelch_delay.push_back(int'(cycle - last_release));
      if (commit_event) commit_counts.push_back(int'(dut.commit_mfc));
    end
  end

  function automatic string list_of(int values [$]);
    string text;
    text = "";
    foreach (values[index]) text = {text, index == 0 ? "" : " ", $sformatf("%0d", values[index])};
    return text;
  endfunction

  // cycles from the last report to each commit
  localparam int COMMIT_LATENCY = 9;
  longint last_report = -1;
  int     commit_latency [$];

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (report_valid != 0) last_report <= cycle;
      if (commit_event) commit_latency.push_back(int'(cycle - last_report));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      if (commit_event) begin
        commits++;
        for (int lane = 0; lane < 4; lane++)
          if (!lane_disable[lane] && latest_report[lane].generation != generation)
            fail($sformatf("commit on a report of lane %0d with generation %0d, generation %0d in use", lane,
                           latest_report[lane].generation, generation));
      end
      if (mismatch_event != 0) begin
        mismatch_seen |= mismatch_event;
        mismatch_pulses++;
      end
      if (overflow_event != 0) begin
        overflow_seen |= overflow_event;
        overflow_pulses++;
      end
      // the deframer sees the reader stream one register stage later
      release_before <= dut.squelch_stage ||
                        (dut.running_stage && dut.step_stage && dut.marker_release_stage);
      beat_before    <= dut.running_stage && dut.step_stage && dut.payload_stage && dut.beat_last_stage;

      if (fifo_write) begin
        if (!fifo_ready) fail("write while the FIFO is not ready");
        if (fifo_word.err && !fifo_word.eof) fail("error flag without end of frame");
        if (fifo_word.eof && !release_before) fail("end of frame not at a marker release or squelch");
        if (!fifo_word.eof && !beat_before) fail("beat written before the next one was complete");
        if (fifo_word.sof) begin
          if (frame_open) close_frame(1'b0, 1'b0);
          frame_open = 1'b1;
        end
        if (!frame_open) fail("beat outside a frame");
        else begin
          open_beats.push_back(fifo_word.data);
          open_ticks.push_back(fifo_word.tick);
          if (fifo_word.eof) begin
            close_frame(fifo_word.err, 1'b1);
            frame_open = 1'b0;
          end
        end
      end
    end
  end

  // scenario helpers
  task automatic wait_frames(int frames);
    repeat (frames * FRAME * 25 / 24) @(posedge clk);
  endtask

  // wait until the lane with the largest skew has written up to a frame
  task automatic wait_written(int frame, int symbol_index);
    while (position[1] < longint'(frame) * FRAME + symbol_index) @(posedge clk);
  endtask

  function automatic longint slip_point(int frame);
    return longint'(frame) * FRAME + 500;
  endfunction

  function automatic int find_frame(int frame);
    foreach (log_entries[index]) if (log_entries[index].frame == frame) return index;
    return -1;
  endfunction

  task automatic expect_clean(int first, int last, logic [3:0] erased);
    for (int frame = first; frame <= last; frame++) begin
      int index;
      index = find_frame(frame);
      if (index < 0) fail($sformatf("frame %0d missing", frame));
      else if (log_entries[index].beats != BEATS || log_entries[index].err ||
               !log_entries[index].eof || !log_entries[index].data_ok ||
               log_entries[index].erased != erased)
        fail($sformatf("frame %0d not clean", frame));
    end
  endtask

  task automatic expect_damaged(int frame);
    int index;
    index = find_frame(frame);
    if (index < 0) begin
      // a slipped lane can change the first beat, so look for the frame by order
      foreach (log_entries[entry])
        if (entry > 0 && log_entries[entry - 1].frame == frame - 1) index = entry;
    end
    if (index < 0) fail($sformatf("damaged frame %0d missing", frame));
    else if (!log_entries[index].err || !log_entries[index].eof)
      fail($sformatf("frame %0d should end with an error", frame));
  endtask

  // a damaged frame that still leaves whole, with every beat right
  task automatic expect_whole_damaged(int frame);
    int index;
    index = find_frame(frame);
    if (index < 0) fail($sformatf("damaged frame %0d missing", frame));
    else if (log_entries[index].beats != BEATS || !log_entries[index].data_ok || !log_entries[index].err ||
             !log_entries[index].eof)
      fail($sformatf("frame %0d should leave whole with an error", frame));
  endtask

  task automatic expect_no_frame(int frame);
    if (find_frame(frame) >= 0) fail($sformatf("frame %0d should not be sent", frame));
  endtask

  // Require that nothing left between two frames, also a frame whose data
  // cannot be matched because the crossbar used an old map.
  task automatic expect_next_frame(int frame, int next);
    int index;
    index = frame < 0 ? -1 : find_frame(frame);
    if (frame >= 0 && index < 0) fail($sformatf("frame %0d missing", frame));
    else if (index + 1 >= log_entries.size() || log_entries[index + 1].frame != next)
      fail($sformatf("frame %0d is not followed by frame %0d", frame, next));
  endtask

  task automatic expect_frames_in_order();
    for (int index = 1; index < log_entries.size(); index++)
      if (log_entries[index].frame >= 0 && log_entries[index - 1].frame >= 0 &&
          log_entries[index].frame <= log_entries[index - 1].frame)
        fail("frames out of order or repeated");
  endtask

  task automatic expect_events(int commit_count, logic [3:0] mismatch_lanes, logic [3:0] overflow_lanes);
    if (commits != commit_count) fail($sformatf("%0d commits, expected %0d", commits, commit_count));
    if (mismatch_seen != mismatch_lanes)
      fail($sformatf("mismatch charged to %b, expected %b", mismatch_seen, mismatch_lanes));
    if (overflow_seen != overflow_lanes)
      fail($sformatf("overflow charged to %b, expected %b", overflow_seen, overflow_lanes));
  endtask

  // scenarios
  string test_name;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "commit";
    for (int lane = 0; lane < 4; lane++)
      for (int address = 0; address < 2048; address++) buffer[lane][address] = '0;

    case (test_name)
      "slip_early":     begin slip_index[1] = slip_point(5); slip_amount[1] = 1;  end
      "slip_late":      begin slip_index[1] = slip_point(5); slip_amount[1] = -1; end
      "slip_two_early": begin slip_index[2] = slip_point(5); slip_amount[2] = 2;  end
      "slip_two_late":  begin slip_index[2] = slip_point(5); slip_amount[2] = -2; end
      "missing":        begin unlock_from[3] = 6; relock_from[3] = 9; end
      "all_late":       for (int lane = 0; lane < 4; lane++) begin
                          slip_index[lane] = slip_point(5);
                          slip_amount[lane] = -2;
                        end
      "miss_flag":      miss_frame[0] = 6;
      "id_bad":         id_bad_frame[3] = 6;
      "tick":           begin tick_frame[0] = 5; tick_frame[2] = 5; end
      "start_value":    begin
                          start_value_enable = 1'b1;
                          start_value = 4'd6;
                          slip_index[2] = slip_point(8);
                          slip_amount[2] = 2;
                        end
      "disable":        lane_disable = 4'b0100;
      "same_id":        lane_id[3] = 2'd2;
      "wide_skew":      skew[1] = 640;
      "stale_generation": skew = '{0, 12, 4, 8};
      "relock_polarity": begin
                          miss_frame[1]   = 6;
                          map_frame[1]    = 7;
                          new_id[1]       = lane_id[1];
                          new_inverted[1] = ~inverted[1];
                        end
      "relock_swap":    begin
                          map_frame[0]    = 7;
                          new_id[0]       = lane_id[3];
                          new_inverted[0] = inverted[0];
                          map_frame[3]    = 7;
                          new_id[3]       = lane_id[0];
                          new_inverted[3] = inverted[3];
                        end
      "first_release_map": false_report_until[2] = 4;
      "moved":          moved_frame[2] = 6;
      "moved_disabled": begin lane_disable = 4'b0100; moved_frame[2] = 6; end
      default:          ;
    endcase

    for (int lane = 0; lane < 4; lane++) position[lane] = 2 * FRAME - skew[lane] - 60;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);
    if (test_name != "no_arm") begin
      arm <= 1'b1;
      @(posedge clk);
      arm <= 1'b0;
    end
    $display("test %s: running", test_name);

    case (test_name)
      "commit": begin
        wait_frames(14);
        expect_clean(2, 12, 4'b0000);
        expect_events(1, 4'b0000, 4'b0000);
        if (commit_latency.size() != 1 || commit_latency[0] != COMMIT_LATENCY)
          fail($sformatf("commit %p cycles after the last report, expected %0d", commit_latency, COMMIT_LATENCY));
        else $display("  commit %0d cycles after the last report", commit_latency[0]);
        if (lock_state != 4'b1111 || !committed || !started) fail("status after commit");
      end
      "slip_early", "slip_late": begin
        wait_frames(12);
        expect_clean(2, 4, 4'b0000);
        expect_damaged(5);
        expect_clean(6, 10, 4'b0000);
        expect_events(1, 4'b0000, 4'b0000);
      end
      "slip_two_early", "slip_two_late": begin
        wait_frames(14);
        expect_clean(2, 4, 4'b0000);
        expect_damaged(5);
        // A mismatch at a marker belongs to the frame the marker begins, so
        // the recommit waits for the reports of frame 7 either way.
        expect_no_frame(6);
        expect_clean(7, 12, 4'b0000);
        expect_events(2, 4'b0100, 4'b0000);
        if (mismatch_pulses != 1) fail("one mismatch expected");
      end
      "all_late": begin
        // no lane shows a marker by one cycle after the boundary
        wait_frames(14);
        expect_clean(2, 4, 4'b0000);
        expect_damaged(5);
        expect_clean(7, 12, 4'b0000);
        expect_events(2, 4'b1111, 4'b0000);
      end
      "missing": begin
        wait_frames(15);
        expect_clean(2, 4, 4'b0000);
        expect_damaged(5);
        for (int frame = 6; frame <= 8; frame++) expect_no_frame(frame);
        expect_clean(9, 13, 4'b0000);
        expect_events(2, 4'b1000, 4'b0000);
      end
      "miss_flag": begin
        // the miss marker ends frame 5 and begins frame 6, so both are flagged
        wait_frames(11);
        expect_clean(2, 4, 4'b0000);
        expect_damaged(5);
        expect_damaged(6);
        expect_clean(7, 9, 4'b0000);
        expect_events(1, 4'b0000, 4'b0000);
      end
      "id_bad": begin
        wait_frames(11);
        expect_clean(2, 4, 4'b0000);
        expect_damaged(5);
        expect_damaged(6);
        expect_clean(7, 9, 4'b0000);
        expect_events(1, 4'b0000, 4'b0000);
      end
      "tick": begin
        int index;
        wait_frames(9);
        expect_clean(2, 7, 4'b0000);
        index = find_frame(5);
        if (index < 0 || log_entries[index].tick_beat != 20 ||
            log_entries[index].tick_beat_flags != 4'b0101)
          fail("tick flags not on beat 20 of frame 5 for lanes 0 and 2");
        foreach (log_entries[entry])
          if (entry != index && log_entries[entry].tick_beat >= 0) fail("tick flag on another frame");
      end
      "start_value": begin
        wait_frames(16);
        for (int frame = 2; frame <= 5; frame++) expect_no_frame(frame);
        expect_clean(6, 7, 4'b0000);
        expect_damaged(8);
        expect_no_frame(9);
        expect_clean(10, 14, 4'b0000);
        expect_events(2, 4'b0100, 4'b0000);
      end
      "no_arm": begin
        wait_frames(6);
        if (log_entries.size() != 0 || started) fail("output without arm");
        if (!committed) fail("no commit without arm");
        arm <= 1'b1;
        @(posedge clk);
        arm <= 1'b0;
        wait_frames(4);
        if (!started) fail("arm while committed did not start");
        if (log_entries.size() < 2) fail("too few frames after arm");
        expect_events(1, 4'b0000, 4'b0000);
      end
      "disable": begin
        wait_frames(7);
        lane_disable <= 4'b0110;
        wait_frames(5);
        lane_disable <= 4'b0000;
        wait_frames(5);
        expect_clean(2, 5, 4'b1000);
        expect_events(3, 4'b0000, 4'b0000);
        begin
          int last_two = 0, full = 0;
          foreach (log_entries[entry]) begin
            if (log_entries[entry].erased == 4'b1001 && log_entries[entry].beats == BEATS &&
                log_entries[entry].data_ok && !log_entries[entry].err) last_two++;
            if (log_entries[entry].erased == 4'b0000 && log_entries[entry].beats == BEATS &&
                log_entries[entry].data_ok && !log_entries[entry].err) full++;
          end
          if (last_two < 3) fail("too few frames with two lanes disabled");
          if (full < 2) fail("too few frames after enabling every lane");
        end
      end
      "cut": begin
        int cut_frames = 0;
        wait_frames(6);
        wait_written(7, 300);
        write_active <= 1'b0;
        write_epoch  <= {write_epoch[0], !write_epoch[1]};
        link_stopped = 1'b1;
        repeat (300) @(posedge clk);
        if (lock_state != 4'b0000) fail("reports not cleared while the link is down");
        if (committed) fail("still committed while the link is down");
        for (int lane = 0; lane < 4; lane++) begin
          unlock_from[lane] = int'(position[1] / FRAME);
          relock_from[lane] = int'(position[0] / FRAME) + 3;
        end
        write_active <= 1'b1;
        link_stopped = 1'b0;
        wait_frames(10);
        expect_clean(2, 4, 4'b0000);
        foreach (log_entries[entry])
          if (log_entries[entry].beats != BEATS) begin
            cut_frames++;
            if (!log_entries[entry].err || !log_entries[entry].eof) fail("cut frame without error");
          end
        if (cut_frames != 1) fail($sformatf("%0d cut frames, expected 1", cut_frames));
        expect_clean(relock_from[0], relock_from[0] + 4, 4'b0000);
        expect_events(2, 4'b0000, 4'b0000);
      end
      "fifo_ready": begin
        int short_frames = 0;
        wait_written(5, 800);
        fifo_ready <= 1'b0;
        repeat (100) @(posedge clk);
        fifo_ready <= 1'b1;
        wait_frames(6);
        foreach (log_entries[entry])
          if (log_entries[entry].beats != BEATS) begin
            short_frames++;
            if (log_entries[entry].eof) fail("frame cut by the FIFO shows an end of frame");
          end
        if (short_frames != 1) fail($sformatf("%0d short frames, expected 1", short_frames));
        expect_clean(2, 3, 4'b0000);
        expect_clean(6, 9, 4'b0000);
        expect_events(1, 4'b0000, 4'b0000);
      end
      "map_reset": begin
        // the output side enters reset in the cycle after the commit, before it takes the map
        wait (commit_event);
        fifo_ready    <= 1'b0;
        hold_map_busy = 1'b1;
        wait_frames(6);
        if (committed) fail("still committed while the output side is in reset");
        if (commits != 1) fail($sformatf("%0d commits while the output side is in reset", commits));
        if (log_entries.size() != 0) fail("output while the output side was in reset");
        fifo_ready    <= 1'b1;
        hold_map_busy = 1'b0;
        wait_frames(6);
        if (!committed || !started) fail("not running after the output side left reset");
        if (log_entries.size() < 3) fail("too few frames after the output side left reset");
        foreach (log_entries[entry])
          if (!log_entries[entry].data_ok || log_entries[entry].err) fail("frame after the reset not clean");
        expect_events(2, 4'b0000, 4'b0000);
      end
      "lane_reset": begin
        // lane 2 is held past the 16 frames after which its last count comes round again
        wait_frames(5);
        silent_unlock = 1'b1;
        unlock_from[2] = int'(position[2] / FRAME) + 1;
        relock_from[2] = unlock_from[2] + 100;
        lane_reset[2] <= 1'b1;
        wait_frames(19);
        if (commits != 1 || committed) fail("commit while a lane is in reset");
        if (lock_state != 4'b1011) fail("lock state of a lane in reset not clear");
        relock_from[2] = int'(position[2] / FRAME) + 2;
        lane_reset[2] <= 1'b0;
        wait_frames(6);
        if (commits != 2 || !committed) fail("no recommit after the lane reset");
        expect_events(2, 4'b0000, 4'b0000);
        foreach (log_entries[entry])
          if (log_entries[entry].beats == BEATS && (!log_entries[entry].data_ok || log_entries[entry].err))
            fail("full frame not clean");
      end
      "stale_report": begin
        // A link reset inside a core reset, and then every lane's report of the
        // frame before them, as if the reports had waited in their crossings.
        int newest;
        wait_frames(6);
        wait_written(7, 300);
        for (int lane = 0; lane < 4; lane++) stale_report[lane] = latest_report[lane];
        stale_epoch = write_epoch;
        rst          <= 1'b1;
        write_active <= 1'b0;
        write_epoch  <= {write_epoch[0], !write_epoch[1]};
        link_stopped = 1'b1;
        repeat (300) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        arm <= 1'b1;
        @(posedge clk);
        arm <= 1'b0;
        for (int lane = 0; lane < 4; lane++) begin
          unlock_from[lane] = int'(position[1] / FRAME);
          relock_from[lane] = int'(position[0] / FRAME) + 3;
        end
        write_active <= 1'b1;
        link_stopped = 1'b0;
        // deliver them once the write pointer covers their markers by 1 to 1,023 words
        newest = 0;
        for (int lane = 1; lane < 4; lane++)
          if (11'(stale_report[lane].address - stale_report[newest].address) < 11'd1024) newest = lane;
        while (11'(write_pointer - stale_report[newest].address) < 11'd100) @(posedge clk);
        inject_stale = 1'b1;
        @(posedge clk);
        inject_stale = 1'b0;
        repeat (20) @(posedge clk);
        if (commits != 1 || committed) fail("commit on reports from before the link reset");
        wait_frames(8);
        if (commits != 2) fail("no recommit after the link reset");
        expect_events(2, 4'b0000, 4'b0000);
      end
      "stale_generation": begin
        // Step the generation just before the markers of frame 6 and restart
        // the trackers RESTART_WAIT cycles later, so that every lane raises
        // its report of frame 6 with the old generation after the step.
        longint step_cycle;
        int     stale;
        wait_frames(4);
        expect_events(1, 4'b0000, 4'b0000);
        while (position[0] < 6 * FRAME + OVERHEAD - 4) @(posedge clk);
        generation <= 2'd1;
        step_cycle = cycle;
        stale      = 0;
        fork
          begin
            repeat (RESTART_WAIT) @(posedge clk);
            // restart every tracker, each sends its unlock report and relocks at frame 10
            tracker_generation = 2'd1;
            silent_unlock      = 1'b1;
            for (int lane = 0; lane < 4; lane++) begin
              unlock_from[lane] = 7;
              relock_from[lane] = 10;
              report_due[lane].push_back(cycle + REPORT_WAIT);
              report_queue[lane].push_back(unlock_report());
              epoch_queue[lane].push_back(write_epoch);
            end
          end
          // count the reports of the old generation that arrive after the step
          while (cycle < step_cycle + RESTART_WAIT + 2 * REPORT_WAIT) begin
            @(posedge clk);
            for (int lane = 0; lane < 4; lane++)
              if (report_valid[lane] && report[lane].locked && report[lane].generation == 2'd0 &&
                  report[lane].mfc == 4'd6) stale++;
          end
        join
        if (stale != 4) fail($sformatf("%0d reports of frame 6 with the old generation after the step, expected 4",
                                       stale));
        if (commits != 1) fail("commit on reports of the old generation");
        if (committed) fail("still committed after the generation step");
        wait_written(9, 900);
        if (commits != 1) fail("commit before the lanes relocked");
        wait_frames(6);
        expect_clean(2, 4, 4'b0000);
        expect_damaged(5);
        for (int frame = 6; frame <= 9; frame++) expect_no_frame(frame);
        expect_clean(10, 13, 4'b0000);
        foreach (log_entries[entry])
          if (log_entries[entry].beats != BEATS && (!log_entries[entry].err || !log_entries[entry].eof))
            fail("frame cut at the generation step without an error");
        expect_events(2, 4'b0000, 4'b0000);
      end
      "disable_in_check": begin
        // change the mask between the last report of frame 2 and the commit
        wait (report_valid[1] && !committed);
        repeat (2) @(posedge clk);
        lane_disable <= 4'b0001;
        wait_frames(8);
        expect_events(2, 4'b0000, 4'b0000);
        foreach (log_entries[entry])
          if (log_entries[entry].err || !log_entries[entry].data_ok ||
              log_entries[entry].erased != 4'b0100)
            fail("frame not clean with lane 0 disabled");
        if (log_entries.size() < 4) fail("too few frames after the mask change");
      end
      "arm_running": begin
        wait_frames(5);
        arm <= 1'b1;
        @(posedge clk);
        arm <= 1'b0;
        wait_frames(4);
        expect_clean(2, 7, 4'b0000);
        expect_events(1, 4'b0000, 4'b0000);
      end
      "same_id": begin
        wait_frames(5);
        if (commits != 0 || log_entries.size() != 0) fail("commit with two lanes on one ID");
        lane_id[3] = 2'd1;
        wait_frames(6);
        if (commits != 1) fail("no commit once the IDs are distinct");
        if (log_entries.size() < 3) fail("too few frames after the IDs were fixed");
      end
      "wide_skew": begin
        // 640 words of spread is above the limit of 608
        wait_frames(8);
        if (commits != 0 || log_entries.size() != 0) fail("commit with the spread above the limit");
      end
      "relock_polarity", "relock_swap": begin
        // The marker of frame 7 names another polarity or ID than the map.
        // Frame 6 leaves as it would have, with an error only after the miss
        // marker of frame 6 (which ends frame 5 too), frame 7 leaves nothing
        // and the recommit waits for frame 8.
        wait_frames(14);
        expect_clean(2, 4, 4'b0000);
        if (test_name == "relock_polarity") begin
          expect_whole_damaged(5);
          expect_whole_damaged(6);
        end else begin
          expect_clean(5, 6, 4'b0000);
        end
        expect_no_frame(7);
        expect_next_frame(6, 8);
        expect_clean(8, 12, 4'b0000);
        expect_events(2, 4'b0000, 4'b0000);
        if (mismatch_pulses != 0) fail("mismatch event at a marker that differs from the map");
        if (list_of(squelch_delay) != "1")
          fail($sformatf("squelch %s cycles after the release, expected 1", list_of(squelch_delay)));
        if (list_of(commit_counts) != "2 8")
          fail($sformatf("commits at counts %s, expected 2 and 8", list_of(commit_counts)));
      end
      "first_release_map": begin
        // the reports of frames 2 and 3 name the other polarity than the markers of lane 2
        wait_frames(12);
        expect_no_frame(2);
        expect_no_frame(3);
        expect_next_frame(-1, 4);
        expect_clean(4, 10, 4'b0000);
        expect_events(3, 4'b0000, 4'b0000);
        if (mismatch_pulses != 0) fail("mismatch event at a marker that differs from the map");
        if (list_of(squelch_delay) != "1 1")
          fail($sformatf("squelch %s cycles after the releases, expected 1 and 1", list_of(squelch_delay)));
        if (list_of(commit_counts) != "2 3 4")
          fail($sformatf("commits at counts %s, expected 2, 3 and 4", list_of(commit_counts)));
      end
      "moved": begin
        // the moved marker ends frame 5 and begins frame 6, and only frame 5 is flagged
        wait_frames(11);
        expect_clean(2, 4, 4'b0000);
        expect_whole_damaged(5);
        expect_clean(6, 9, 4'b0000);
        expect_events(1, 4'b0000, 4'b0000);
        if (squelch_delay.size() != 0) fail("squelch at a moved marker");
      end
      "moved_disabled": begin
        wait_frames(11);
        expect_clean(2, 9, 4'b1000);
        expect_events(1, 4'b0000, 4'b0000);
      end
      default: fail({"unknown test ", test_name});
    endcase

    expect_frames_in_order();
    if (errors == 0) $display("PASS: %s", test_name);
    else $display("FAIL: %s, %0d errors", test_name, errors);
    $finish;
  end

  // time-out, a run that never ends fails
  initial begin
    #(40_000_000);
    $display("FAIL: %s timed out", test_name);
    $finish;
  end

endmodule
