// Frame tracker unit testbench

`timescale 1ns / 1ps

module frame_tracker_tb;
  import tineola_pkg::*;

  localparam int LATENCY = 13;        // sent symbol n is written on cycle n + LATENCY

  // A delay_stepped pulse sampled on cycle P sets the move flag of the
  // marker written on cycle W when P lies from MOVE_FIRST cycles after the
  // previous marker's write cycle to MOVE_LAST cycles after W. The pulse is
  // marked on cycle P + 1 and the marker word is formed on cycle W - 1, so
  // the window runs from the 31st cycle before the previous marker word is
  // formed to the cycle before this one is formed.
  localparam int MOVE_FIRST = -33;
  localparam int MOVE_LAST  = -3;

  typedef struct {
    logic [3:0] value;                // as sent, after inversion
    int         frame;
    int         position;             // position in its frame, -1 for filler symbols
  } symbol_t;

  typedef struct {
    int         cycle;
    logic [10:0] address;
    logic [8:0] word;
    int         sent_index;
  } written_t;

  typedef struct {
    int      cycle;
    report_t data;
  } report_record_t;

  typedef struct {
    int         cycle;
    logic [3:0] crc;
    logic [7:0] sequence_number;
  } check_record_t;

  // clock and DUT
  logic          clk = 1'b0;
  logic          rst = 1'b1;
  logic          stepped = 1'b0;
  logic [3:0]    word = '0;
  track_config_t config_in;
  logic          config_update = 1'b0;
  lane_control_t lane_control = '0;
  logic          error_event = 1'b0;
  logic [7:0]    tick_count = '0;
  logic          tick_event = 1'b0;
  logic [10:0]   write_address = '0;
  logic [8:0]    buffer_word;
  report_t       report;
  logic          report_send;
  logic          report_busy;
  logic [3:0]    check_crc;
  logic [7:0]    check_sequence;
  logic          check_send;
  lane_events_t  events;

  always #4 clk = ~clk;

  frame_tracker dut (
    .clk           (clk),
    .rst           (rst),
    .delay_ready   (1'b1),
    .delay_stepped (stepped),
    .word          (word),
    .config_in     (config_in),
    .config_update (config_update),
    .lane_control  (lane_control),
    .error_event   (error_event),
    .tick_count    (tick_count),
    .tick_event    (tick_event),
    .write_address (write_address),
    .buffer_word   (buffer_word),
    .report        (report),
    .report_send   (report_send),
    .report_busy   (report_busy),
    .check_crc     (check_crc),
    .check_sequence(check_sequence),
    .check_send    (check_send),
    .check_busy    (1'b0),
    .events        (events)
  );

  // stimulus and records
  symbol_t        sent[$];
  logic           bits[$];
  written_t       written[$];
  report_record_t reports[$];
  check_record_t  checks[$];
  lane_events_t   event_log[$];
  int             cycle;
  int             busy_left;
  int             busy_cycles;
  int             failures = 0;
  int             case_failures;
  int             config_cycle;
  int             step_cycles[$];       // cycles on which delay_stepped was sampled high
  int             restart_cycle;        // pulses and markers before it belong to an older epoch
  int             map_change_cycle;     // markers written before it carry old_map
  logic [2:0]     old_map;
  logic [31:0]    seed;
  string          case_name;

  assign report_busy = busy_left > 0;

  function automatic logic [31:0] random32();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic void fail(string message);
    $display("FAIL %s: %s", case_name, message);
    failures++;
    case_failures++;
  endfunction

  // frame builder
  function automatic logic [7:0] id_code(int id);
    case (id)
      0:       return ID_CODE_XI;
      1:       return ID_CODE_XQ;
      2:       return ID_CODE_YI;
      default: return ID_CODE_YQ;
    endcase
  endfunction

  // extended Hamming codeword of a 4-bit count
  function automatic logic [7:0] count_code(int frame);
    logic [3:0] m;
    logic [6:0] word7;
    m = 4'(frame);
    word7 = {m, m[3] ^ m[2] ^ m[1], m[3] ^ m[2] ^ m[0], m[3] ^ m[1] ^ m[0]};
    return {word7, ^word7};
  endfunction

  logic [7:0] count_flip = '0;          // bits flipped in the count field of count_flip_frame
  int         count_flip_frame = -1;

  // A count of -1 sends the frame's own count, and count_error flips bits of its codeword.
  function automatic void add_frame(int length, int frame, logic [7:0] id_field, int sync_errors,
                                    logic inverted, int count = -1, logic [7:0] count_error = 8'd0);
    logic [7:0] count_field;
    count_field = count_code(count < 0 ? frame : count) ^ count_error
                ^ (frame == count_flip_frame ? count_flip : 8'd0);
    for (int n = 0; n < length; n++) begin
      symbol_t s;
      logic    hard;
      if (n < 32)      hard = SYNC_WORD[31-n] ^ (n < sync_errors);
      else if (n < 40) hard = id_field[39-n];
      else if (n < 48) hard = count_field[47-n];
      else             hard = random32() >= 32'h8000_0000;
      s.value    = {hard ^ inverted, 3'(random32())};
      s.frame    = frame;
      s.position = n;
      sent.push_back(s);
    end
  endfunction

  function automatic void add_noise(int count);
    for (int n = 0; n < count; n++) begin
      symbol_t s;
      s.value    = 4'(random32());
      s.frame    = -1;
      s.position = -1;
      sent.push_back(s);
    end
  endfunction

  // Serialize with rotation leading bits, sign first, Q0 earliest.
  function automatic void serialize(int rotation);
    bits.delete();
    for (int i = 0; i < rotation; i++) bits.push_back(1'b0);
    foreach (sent[n]) for (int b = 3; b >= 0; b--) bits.push_back(sent[n].value[b]);
    while (bits.size() % 4 != 0) bits.push_back(1'b0);
  endfunction

  // monitor
  always @(posedge clk) begin
    if (report_send) begin
      report_record_t r;
      r.cycle = cycle;
      r.data  = report;
      reports.push_back(r);
      if (report_busy) fail($sformatf("report sent while busy at cycle %0d", cycle));
      busy_left <= busy_cycles;
    end else if (busy_left > 0) begin
      busy_left <= busy_left - 1;
    end
    if (stepped) step_cycles.push_back(cycle);
    if (check_send) begin
      check_record_t c;
      c.cycle           = cycle;
      c.crc             = check_crc;
      c.sequence_number = check_sequence;
      checks.push_back(c);
    end
    if (!rst) begin
      written_t w;
      w.cycle      = cycle;
      w.address    = write_address;
      w.word       = buffer_word;
      w.sent_index = cycle - LATENCY;
      written.push_back(w);
      event_log.push_back(events);
      write_address <= write_address + 11'd1;
    end else begin
      write_address <= '0;
    end
  end

  // run the serialized stream, cycle 0 carries the first word
  task automatic run_stream(int extra_cycles);
    int total;
    total = bits.size() / 4;
    for (int t = 0; t < total + extra_cycles; t++) begin
      @(negedge clk);
      cycle = t;
      if (t < total) word = {bits[4*t+3], bits[4*t+2], bits[4*t+1], bits[4*t]};
      else           word = 4'(random32());
      // The configuration set arrives as the reset ends, as it does from the
      // core, unless a case moves it later.
      if (t == 2) rst = 1'b0;
      if (t == config_cycle) config_update = 1'b1;
      else if (t == config_cycle + 1) config_update = 1'b0;
    end
  endtask

  task automatic start_case(string name, int length);
    case_name     = name;
    case_failures = 0;
    rst           = 1'b1;
    lane_control  = '0;
    config_in     = '{frame_length: 13'(length), sync_errors: 4'd5, lock_hits: 3'd3, loss_frames: 4'd5, generation: 2'd0};
    sent.delete();
    written.delete();
    reports.delete();
    checks.delete();
    event_log.delete();
    busy_left    = 0;
    busy_cycles  = 3;
    config_cycle = 2;
    step_cycles.delete();
    restart_cycle    = -1;
    map_change_cycle = -1;
    old_map          = '0;
    stepped          = 1'b0;
    seed        = 32'h1234_5678 ^ length;
    repeat (4) @(negedge clk);
    $display("case %s", name);
  endtask

  task automatic end_case();
    $display("  %0d words, %0d markers, %0d reports, %0d check words", written.size(),
             count_markers(1'b0, 1'b0), reports.size(), checks.size());
    if (case_failures == 0) $display("pass %s", case_name);
  endtask

  // queries on the written words
  function automatic int find_marker_of_frame(int frame);
    foreach (written[i]) begin
      int n;
      n = written[i].sent_index;
      if (n >= 0 && n < sent.size() && sent[n].frame == frame && sent[n].position == 47
          && written[i].word[WORD_MARKER]) return i;
    end
    return -1;
  endfunction

  function automatic int first_marker();
    foreach (written[i]) if (written[i].word[WORD_MARKER]) return i;
    return -1;
  endfunction

  function automatic int count_markers(logic need_miss, logic need_id_bad);
    int count;
    count = 0;
    foreach (written[i])
      if (written[i].word[WORD_MARKER] && (!need_miss || written[i].word[WORD_MISS])
          && (!need_id_bad || written[i].word[WORD_ID_BAD])) count++;
    return count;
  endfunction

  function automatic int report_at(int address_cycle);
    foreach (reports[i]) if (reports[i].cycle == address_cycle + 1) return i;
    return -1;
  endfunction

  // Expected move flag of a marker word, from the pulses in its window. The
  // first marker of an epoch takes every pulse of the epoch before it.
  function automatic logic expected_move(int marker_index);
    int epoch;
    int previous;
    int first;
    int last;
    epoch    = written[marker_index].cycle >= restart_cycle ? restart_cycle : -1;
    previous = -1;
    for (int i = 0; i < marker_index; i++)
      if (written[i].word[WORD_MARKER] && written[i].cycle >= epoch) previous = i;
    first = previous < 0 ? epoch : written[previous].cycle + MOVE_FIRST;
    last  = written[marker_index].cycle + MOVE_LAST;
    foreach (step_cycles[k])
      if (step_cycles[k] >= first && step_cycles[k] <= last && step_cycles[k] >= epoch) return 1'b1;
    return 1'b0;
  endfunction

  // Check every word and report against the sent stream.
  function automatic void check_common(logic [1:0] rotation, logic inverted, logic [1:0] id);
    int markers;
    int frames;
    markers = 0;
    foreach (written[i]) begin
      written_t   w;
      int         n;
      logic [2:0] map;
      w = written[i];
      n = w.sent_index;
      map = w.cycle < map_change_cycle ? old_map : {inverted, id};
      if (w.word[WORD_LOCK] && !w.word[WORD_MARKER] && n >= 0 && n < sent.size() && w.word[3:0] != sent[n].value)
        fail($sformatf("cycle %0d symbol %h, sent %h", w.cycle, w.word[3:0], sent[n].value));
      if (w.word[WORD_MARKER]) begin
        int r;
        markers++;
        // a marker carries the polarity and ID of its lock and the move flag
        if (w.word[WORD_INVERTED:WORD_ID] != map)
          fail($sformatf("marker at cycle %0d carries polarity %0d ID %0d, expected %0d and %0d", w.cycle,
                         w.word[WORD_INVERTED], w.word[WORD_INVERTED-1:WORD_ID], map[2], map[1:0]));
        if (w.word[WORD_MOVED] != expected_move(i))
          fail($sformatf("marker at cycle %0d move flag %0d, expected %0d", w.cycle, w.word[WORD_MOVED],
                         expected_move(i)));
        if (!w.word[WORD_LOCK]) fail($sformatf("marker without lock bit at cycle %0d", w.cycle));
        if (!w.word[WORD_MISS] && (n < 0 || n >= sent.size() || sent[n].position != 47))
          fail($sformatf("marker at cycle %0d not on the last overhead symbol", w.cycle));
        r = report_at(w.cycle);
        if (r >= 0) begin
          report_t p;
          p = reports[r].data;
          if (p.address != w.address || !p.locked || p.miss != w.word[WORD_MISS]
              || p.id_bad != w.word[WORD_ID_BAD] || p.rotation != rotation || p.inverted != map[2]
              || p.id != map[1:0])
            fail($sformatf("report at cycle %0d does not match its marker", reports[r].cycle));
        end
      end else if (w.word[WORD_MISS] || w.word[WORD_ID_BAD]) begin
        fail($sformatf("flag without marker at cycle %0d", w.cycle));
      end
    end
    frames = 0;
    foreach (event_log[i]) frames += event_log[i].frame;
    if (frames < markers) fail($sformatf("%0d frame events for %0d markers", frames, markers));
  endfunction

  // cold lock in every rotation and polarity
  task automatic case_cold_lock(int rotation, logic inverted);
    int first;
    int id;
    id = (rotation + int'(inverted)) % 4;
    start_case($sformatf("cold_lock_r%0d_%0s", rotation, inverted ? "inv" : "norm"), 512);
    add_noise(300);
    for (int f = 0; f < 8; f++) add_frame(512, f, id_code(id), 0, inverted);
    serialize(rotation);
    run_stream(40);

    first = first_marker();
    if (first < 0) fail("no lock");
    else if (sent[written[first].sent_index].frame != 2 || sent[written[first].sent_index].position != 47)
      fail($sformatf("locked at frame %0d position %0d, expected frame 2 position 47",
                     sent[written[first].sent_index].frame, sent[written[first].sent_index].position));
    for (int f = 2; f < 8; f++) if (find_marker_of_frame(f) < 0) fail($sformatf("no marker for frame %0d", f));
    if (reports.size() < 6) fail($sformatf("%0d reports", reports.size()));
    else if (reports[0].data.mfc != 8'd2) fail($sformatf("lock report mfc %0d", reports[0].data.mfc));
    check_common(2'(rotation), inverted, 2'(id));
    end_case();
  endtask

  // one sync word beyond T in lock gives a flywheel marker
  task automatic case_miss();
    int m;
    start_case("miss_flywheel", 512);
    add_noise(100);
    for (int f = 0; f < 8; f++) add_frame(512, f, id_code(1), f == 5 ? 8 : (f == 6 ? 5 : 0), 1'b0);
    serialize(0);
    run_stream(40);

    m = find_marker_of_frame(5);
    if (m < 0) fail("no marker for the corrupted frame");
    else if (!written[m].word[WORD_MISS]) fail("corrupted frame marker not flagged as a miss");
    m = find_marker_of_frame(6);
    if (m < 0 || written[m].word[WORD_MISS]) fail("frame with T errors not a hit");
    if (count_markers(1'b1, 1'b0) != 1) fail($sformatf("%0d miss markers", count_markers(1'b1, 1'b0)));
    begin
      int misses;
      misses = 0;
      foreach (event_log[i]) misses += event_log[i].miss;
      if (misses != 1) fail($sformatf("%0d miss events", misses));
      foreach (event_log[i])
        if (event_log[i].frame && event_log[i].miss && event_log[i].sync_errors != 6'd8)
          fail($sformatf("miss event with %0d errors", event_log[i].sync_errors));
    end
    check_common(2'd0, 1'b0, 2'd1);
    end_case();
  endtask

  // M misses in a row lose lock, and N good frames lock again
  task automatic case_loss();
    int losses;
    int unlock_reports;
    start_case("loss_after_m", 512);
    add_noise(100);
    for (int f = 0; f < 16; f++) add_frame(512, f, id_code(2), (f >= 4 && f < 9) ? 9 : 0, 1'b0);
    serialize(0);
    run_stream(40);

    if (count_markers(1'b1, 1'b0) != 4) fail($sformatf("%0d miss markers, expected 4", count_markers(1'b1, 1'b0)));
    if (find_marker_of_frame(8) >= 0) fail("marker written at the loss");
    losses = 0;
    foreach (event_log[i]) losses += event_log[i].loss;
    if (losses != 1) fail($sformatf("%0d loss events", losses));
    unlock_reports = 0;
    foreach (reports[i]) if (!reports[i].data.locked) unlock_reports++;
    if (unlock_reports != 1) fail($sformatf("%0d unlock reports", unlock_reports));
    // metrics are zero after five misses, so lock returns at the third good frame
    if (find_marker_of_frame(10) >= 0) fail("relocked too early");
    if (find_marker_of_frame(11) < 0) fail("no relock at frame 11");
    check_common(2'd0, 1'b0, 2'd2);
    end_case();
  endtask

  // a dropped or repeated symbol gives an early or late slip
  task automatic case_slip(logic late);
    int m;
    int slips;
    int position;
    start_case(late ? "slip_late" : "slip_early", 512);
    add_noise(100);
    for (int f = 0; f < 10; f++) add_frame(512, f, id_code(3), 0, 1'b0);
    position = 100 + 5 * 512 + 200;
    if (late) begin
      symbol_t s;
      s.value = 4'h3;
      s.frame = 5;
      s.position = -1;
      sent.insert(position, s);
    end else begin
      sent.delete(position);
    end
    serialize(2);
    run_stream(40);

    m = find_marker_of_frame(6);
    if (m < 0) fail("no marker after the slip");
    else if (report_at(written[m].cycle) < 0) fail("no report for the slip marker");
    else if (reports[report_at(written[m].cycle)].data.slip != (late ? 2'd2 : 2'd1))
      fail($sformatf("slip field %0d", reports[report_at(written[m].cycle)].data.slip));
    slips = 0;
    foreach (event_log[i]) slips += late ? event_log[i].slip_late : event_log[i].slip_early;
    if (slips != 1) fail($sformatf("%0d slip events", slips));
    for (int f = 7; f < 10; f++) if (find_marker_of_frame(f) < 0) fail($sformatf("no marker for frame %0d", f));
    if (count_markers(1'b1, 1'b0) != 0) fail("miss marker around a slip");
    check_common(2'd2, 1'b0, 2'd3);
    end_case();
  endtask

  // a jump of five symbols relocks in N frames without waiting for M misses
  task automatic case_relock();
    int lock_reports;
    int losses;
    int m;
    start_case("relock_from_lock", 512);
    add_noise(100);
    for (int f = 0; f < 12; f++) add_frame(512, f, id_code(0), 0, 1'b0);
    for (int i = 0; i < 5; i++) begin
      symbol_t s;
      s.value = 4'(random32());
      s.frame = 4;
      s.position = -1;
      sent.insert(100 + 4 * 512 + 300, s);
    end
    serialize(1);
    run_stream(40);

    if (count_markers(1'b1, 1'b0) != 3) fail($sformatf("%0d miss markers, expected 3", count_markers(1'b1, 1'b0)));
    m = find_marker_of_frame(7);
    if (m < 0) fail("no relock at frame 7");
    if (find_marker_of_frame(6) >= 0) fail("relocked before frame 7");
    lock_reports = 0;
    foreach (reports[i]) if (reports[i].data.locked && reports[i].data.mfc == 8'd7 && reports[i].data.slip == 2'd0
                             && !reports[i].data.miss) lock_reports++;
    if (lock_reports != 1) fail($sformatf("%0d relock reports", lock_reports));
    losses = 0;
    foreach (event_log[i]) losses += event_log[i].loss;
    if (losses != 1) fail($sformatf("%0d loss events at relock", losses));
    check_common(2'd1, 1'b0, 2'd0);
    end_case();
  endtask

  // a wrong ID is flagged, and M of them lose lock
  task automatic case_id();
    int losses;
    start_case("id_disagreement", 512);
    add_noise(100);
    // frame 5 is three bits from its codeword and frame 6 two bits
    for (int f = 0; f < 14; f++)
      add_frame(512, f, (f == 4 || (f >= 7 && f < 12)) ? id_code(3)
                        : f == 5 ? id_code(2) ^ 8'h07 : f == 6 ? id_code(2) ^ 8'h81 : id_code(2), 0, 1'b0);
    serialize(0);
    run_stream(40);

    if (find_marker_of_frame(4) < 0 || !written[find_marker_of_frame(4)].word[WORD_ID_BAD])
      fail("frame 4 marker without id_bad");
    if (find_marker_of_frame(6) < 0 || written[find_marker_of_frame(6)].word[WORD_ID_BAD])
      fail("frame 6 marker with id_bad at distance 2");
    if (count_markers(1'b0, 1'b1) != 6) fail($sformatf("%0d id_bad markers, expected 6", count_markers(1'b0, 1'b1)));
    if (find_marker_of_frame(11) >= 0) fail("marker written at the ID loss");
    losses = 0;
    foreach (event_log[i]) losses += event_log[i].loss;
    if (losses != 1) fail($sformatf("%0d loss events", losses));
    check_common(2'd0, 1'b0, 2'd2);
    end_case();
  endtask

  // a lane reset starts a new epoch, so old counts are not reused
  task automatic case_epoch();
    int first_after;
    start_case("epoch_restart", 512);
    add_noise(100);
    for (int f = 0; f < 16; f++) add_frame(512, f, id_code(1), 0, 1'b0);
    serialize(3);
    fork
      run_stream(40);
      begin
        // Release a whole number of frames after the link reset, so that the
        // positions line up with the counts stored before the lane reset.
        wait (cycle == 100 + 9 * 512 + 100);
        lane_control.lane_reset = 1'b1;
        wait (cycle == 2 + 10 * 512);
        lane_control.lane_reset = 1'b0;
      end
    join

    first_after = -1;
    for (int f = 10; f < 16; f++) if (first_after < 0 && find_marker_of_frame(f) >= 0) first_after = f;
    if (first_after != 12) fail($sformatf("first lock after the lane reset at frame %0d, expected 12", first_after));
    foreach (reports[i]) if (!reports[i].data.locked) fail("report sent for a lane reset");
    check_common(2'd3, 1'b0, 2'd1);
    end_case();
  endtask

  // Four restarts within one frame bring the epoch tag back to that of the
  // counts stored before them, and those counts must not be used.
  task automatic case_epoch_alias();
    int first_after;
    start_case("epoch_alias", 512);
    add_noise(100);
    for (int f = 0; f < 16; f++) add_frame(512, f, id_code(1), 0, 1'b0);
    serialize(3);
    fork
      run_stream(40);
      begin
        // The last release lines the positions up with the stored counts, and
        // the short runs between the resets revisit positions 0 to 20 only.
        for (int k = 3; k >= 0; k--) begin
          wait (cycle == 2 + 10 * 512 - 40 * k - 20);
          lane_control.lane_reset = 1'b1;
          wait (cycle == 2 + 10 * 512 - 40 * k);
          lane_control.lane_reset = 1'b0;
        end
      end
    join

    first_after = -1;
    for (int f = 10; f < 16; f++) if (first_after < 0 && find_marker_of_frame(f) >= 0) first_after = f;
    if (first_after != 12) fail($sformatf("first lock after the lane resets at frame %0d, expected 12", first_after));
    check_common(2'd3, 1'b0, 2'd1);
    end_case();
  endtask

  // a new frame length restarts at the next boundary
  task automatic case_length_change();
    int unlocks;
    int first_long;
    start_case("frame_length_change", 512);
    add_noise(100);
    for (int f = 0; f < 6; f++) add_frame(512, f, id_code(0), 0, 1'b0);
    for (int f = 6; f < 12; f++) add_frame(1024, f, id_code(0), 0, 1'b0);
    serialize(0);
    fork
      run_stream(40);
      begin
        wait (cycle == 100 + 5 * 512 + 400);
        @(negedge clk);
        config_in.frame_length = 13'd1024;
        config_update = 1'b1;
        @(negedge clk) config_update = 1'b0;
      end
    join

    unlocks = 0;
    foreach (reports[i]) if (!reports[i].data.locked) unlocks++;
    if (unlocks != 1) fail($sformatf("%0d unlock reports at the length change", unlocks));
    first_long = -1;
    for (int f = 6; f < 12; f++) if (first_long < 0 && find_marker_of_frame(f) >= 0) first_long = f;
    if (first_long != 8 && first_long != 9)
      fail($sformatf("first lock at the new length in frame %0d", first_long));
    check_common(2'd0, 1'b0, 2'd0);
    end_case();
  endtask

  // ticks close intervals on payload beats with the CRC of the symbols between
  task automatic case_ticks();
    int tick_words[$];
    start_case("ticks_crc", 512);
    add_noise(100);
    for (int f = 0; f < 10; f++) add_frame(512, f, id_code(2), 0, 1'b1);
    serialize(1);
    fork
      run_stream(40);
      begin
        wait (cycle == 100 + 3 * 512 + 30);
        @(negedge clk) begin tick_count = 8'd7; tick_event = 1'b1; end
        @(negedge clk) tick_event = 1'b0;
        wait (cycle == 100 + 5 * 512 + 201);
        @(negedge clk) begin tick_count = 8'd8; tick_event = 1'b1; end
        @(negedge clk) tick_event = 1'b0;
        wait (cycle == 100 + 7 * 512 + 3);
        @(negedge clk) begin tick_count = 8'd9; tick_event = 1'b1; end
        @(negedge clk) tick_event = 1'b0;
      end
    join

    foreach (written[i]) if (written[i].word[WORD_TICK]) tick_words.push_back(i);
    if (tick_words.size() != 3 || checks.size() != 3)
      fail($sformatf("%0d tick words and %0d check words, expected 3", tick_words.size(), checks.size()));
    else begin
      for (int k = 0; k < 3; k++) begin
        int         n;
        int         payload_index;
        logic [3:0] expected;
        n = written[tick_words[k]].sent_index;
        payload_index = sent[n].position - 48;
        if (payload_index < 0 || payload_index % 4 != 0)
          fail($sformatf("tick on payload index %0d", payload_index));
        if (checks[k].sequence_number != 8'(7 + k)) fail($sformatf("sequence %0d", checks[k].sequence_number));
        // reference CRC over the payload words since the previous close or the lock
        expected = 4'd0;
        for (int i = (k == 0 ? first_marker() : tick_words[k-1]); i < tick_words[k]; i++) begin
          int m;
          m = written[i].sent_index;
          if (sent[m].position >= 48) expected = crc4_symbol(expected, sent[m].value);
        end
        if (checks[k].crc != expected) fail($sformatf("check word %h, expected %h", checks[k].crc, expected));
      end
      if (written[tick_words[0]].cycle <= 100 + 3 * 512 + 31) fail("first tick closed too early");
    end
    check_common(2'd1, 1'b1, 2'd2);
    end_case();
  endtask

  // an error gates the lane with filler words until the next accepted sync word
  task automatic case_error_gate();
    int gate_start;
    int filler;
    int hit_marker;
    start_case("error_gate", 512);
    add_noise(100);
    for (int f = 0; f < 10; f++) add_frame(512, f, id_code(3), f == 5 ? 10 : 0, 1'b0);
    serialize(0);
    lane_control.err_gate = 1'b1;
    gate_start = 100 + 4 * 512 + 300 + LATENCY;
    fork
      run_stream(40);
      begin
        wait (cycle == gate_start - 1);
        @(negedge clk) error_event = 1'b1;
        @(negedge clk) error_event = 1'b0;
      end
    join

    hit_marker = find_marker_of_frame(6);
    if (hit_marker < 0) fail("no marker for the first good frame after the error");
    else begin
      filler = 0;
      foreach (written[i]) begin
        if (written[i].cycle > gate_start && written[i].cycle < written[hit_marker].cycle) begin
          if (written[i].word != '0) fail($sformatf("word %h written while gated at cycle %0d",
                                                    written[i].word, written[i].cycle));
          filler++;
        end
      end
      if (filler < 500) fail($sformatf("only %0d filler words", filler));
      if (written[hit_marker + 1].word == '0) fail("gate still closed after the accepted sync word");
    end
    if (count_markers(1'b1, 1'b0) != 0) fail("gated miss marker was written");
    foreach (reports[i]) if (reports[i].data.miss) fail("gated miss marker was reported");
    check_common(2'd0, 1'b0, 2'd3);
    end_case();
  endtask

  // lane reset writes filler with dv_gate and the raw rotation 0 symbol without it
  task automatic case_lane_reset_words(logic dv_gate);
    start_case(dv_gate ? "lane_reset_dv_gate" : "lane_reset_raw", 512);
    add_noise(2000);
    serialize(2);
    lane_control.lane_reset = 1'b1;
    lane_control.dv_gate    = dv_gate;
    run_stream(0);
    foreach (written[i]) begin
      if (written[i].cycle > 20 && written[i].cycle < 1900) begin
        logic [8:0] expected;
        int         t;
        // rotation 0 of cycle t is the whole word of cycle t-1
        t = written[i].cycle - LATENCY + 1;
        expected = dv_gate ? 9'd0 : {5'd0, bits[4*(t-1)], bits[4*(t-1)+1], bits[4*(t-1)+2], bits[4*(t-1)+3]};
        if (written[i].word != expected)
          fail($sformatf("cycle %0d word %h, expected %h", written[i].cycle, written[i].word, expected));
      end
    end
    if (reports.size() != 0) fail("report from a lane in reset");
    end_case();
  endtask

  // A new threshold applies from the next position counter wrap, which falls
  // on frame position 412 in these cases.
  task automatic case_threshold_change();
    int m;
    start_case("threshold_change", 512);
    add_noise(100);
    for (int f = 0; f < 10; f++) add_frame(512, f, id_code(1), 4, 1'b0);
    serialize(0);
    fork
      run_stream(40);
      begin
        wait (cycle == 100 + 5 * 512 + 430);
        config_in.sync_errors = 4'd3;
        config_update = 1'b1;
        @(negedge clk) config_update = 1'b0;
      end
    join

    m = find_marker_of_frame(6);
    if (m < 0 || written[m].word[WORD_MISS]) fail("frame 6 used the new threshold before the boundary");
    m = find_marker_of_frame(7);
    if (m < 0 || !written[m].word[WORD_MISS]) fail("frame 7 did not use the new threshold");
    check_common(2'd0, 1'b0, 2'd1);
    end_case();
  endtask

  // a report that falls due while the previous one is unacknowledged is dropped
  task automatic case_report_drop();
    int markers;
    start_case("report_drop", 512);
    busy_cycles = 600;
    add_noise(100);
    for (int f = 0; f < 12; f++) add_frame(512, f, id_code(0), 0, 1'b0);
    serialize(0);
    run_stream(40);

    markers = count_markers(1'b0, 1'b0);
    if (markers != 10) fail($sformatf("%0d markers, expected 10", markers));
    if (reports.size() != 5) fail($sformatf("%0d reports, expected 5", reports.size()));
    foreach (reports[i]) if (reports[i].data.mfc != 8'(2 + 2 * i)) fail($sformatf("report mfc %0d", reports[i].data.mfc));
    check_common(2'd0, 1'b0, 2'd0);
    end_case();
  endtask

  // A count one bit off still decodes, and an undecodable one keeps the
  // candidate with its stored count stepped.
  task automatic case_count_code(logic [7:0] flip, int lock_frame);
    int first;
    start_case($sformatf("count_code_%02h", flip), 512);
    count_flip_frame = 2;
    count_flip       = flip;
    add_noise(300);
    for (int f = 0; f < 8; f++) add_frame(512, f, id_code(1), 0, 1'b0);
    count_flip_frame = -1;
    serialize(0);
    run_stream(40);

    first = first_marker();
    if (first < 0) fail("no lock");
    else if (sent[written[first].sent_index].frame != lock_frame)
      fail($sformatf("locked at frame %0d, expected %0d", sent[written[first].sent_index].frame, lock_frame));
    check_common(2'd0, 1'b0, 2'd1);
    end_case();
  endtask

  // a loss report waits for the handshake instead of being dropped
  task automatic case_loss_report_held();
    int unlocks;
    start_case("loss_report_held", 512);
    busy_cycles = 600;
    add_noise(100);
    for (int f = 0; f < 12; f++) add_frame(512, f, id_code(0), (f >= 5 && f < 10) ? 9 : 0, 1'b0);
    serialize(0);
    run_stream(400);

    unlocks = 0;
    foreach (reports[i]) if (!reports[i].data.locked) unlocks++;
    if (unlocks != 1) fail($sformatf("%0d unlock reports, expected 1", unlocks));
    check_common(2'd0, 1'b0, 2'd0);
    end_case();
  endtask

  // A frame no longer than the six cycles from metric read to write back
  // revisits a pending address, and the next length does not.
  task automatic case_short_frame(int length);
    start_case($sformatf("short_frame_%0d", length), length);
    add_noise(200);
    serialize(0);
    run_stream(0);
    end_case();
  endtask

  // queries on the reports
  function automatic int count_unlock_reports();
    int count;
    count = 0;
    foreach (reports[i]) if (!reports[i].data.locked) count++;
    return count;
  endfunction

  function automatic int count_events_loss();
    int count;
    count = 0;
    foreach (event_log[i]) count += event_log[i].loss;
    return count;
  endfunction

  function automatic int first_marker_after(int after_cycle);
    foreach (written[i]) if (written[i].cycle > after_cycle && written[i].word[WORD_MARKER]) return i;
    return -1;
  endfunction

  function automatic int frame_of(int index);
    if (index < 0 || written[index].sent_index < 0 || written[index].sent_index >= sent.size()) return -1;
    return sent[written[index].sent_index].frame;
  endfunction

  // A clean count other than the successor is a miss in lock, and one that
  // does not decode keeps the hit. Frames 5 and 10 carry wrong counts, 10
  // with one bit error, frame 9 its own count with one bit error and frame 7
  // a count two bits from every codeword.
  task automatic case_successor_count();
    int misses;
    start_case("successor_count", 512);
    add_noise(100);
    for (int f = 0; f < 12; f++)
      add_frame(512, f, id_code(1), 0, 1'b0, f == 5 ? 9 : (f == 10 ? 2 : -1),
                f == 7 ? 8'h30 : (f == 9 || f == 10 ? 8'h04 : 8'h00));
    serialize(1);
    run_stream(40);

    for (int f = 2; f < 12; f++) begin
      int m;
      int r;
      logic expect_miss;
      expect_miss = f == 5 || f == 10;
      m = find_marker_of_frame(f);
      if (m < 0) begin
        fail($sformatf("no marker for frame %0d", f));
        continue;
      end
      if (written[m].word[WORD_MISS] != expect_miss)
        fail($sformatf("frame %0d marker miss flag %0d, expected %0d", f, written[m].word[WORD_MISS], expect_miss));
      r = report_at(written[m].cycle);
      if (r < 0) fail($sformatf("no report for frame %0d", f));
      else if (!reports[r].data.locked || reports[r].data.mfc != 4'(f) || reports[r].data.miss != expect_miss
               || reports[r].data.slip != 2'd0)
        fail($sformatf("frame %0d report locked %0d mfc %0d miss %0d slip %0d", f, reports[r].data.locked,
                       reports[r].data.mfc, reports[r].data.miss, reports[r].data.slip));
    end
    misses = 0;
    foreach (event_log[i]) misses += event_log[i].miss + event_log[i].slip_early + event_log[i].slip_late;
    if (misses != 2) fail($sformatf("%0d miss and slip events, expected 2 misses", misses));
    if (count_events_loss() != 0) fail("lock lost on two separate wrong counts");
    if (count_unlock_reports() != 0) fail("unlock report on two separate wrong counts");
    check_common(2'd1, 1'b0, 2'd1);
    end_case();
  endtask

  // M wrong counts in a row lose lock although every sync word matches, and
  // the lane locks again from its metrics once the counts are right.
  task automatic case_successor_loss();
    int m;
    start_case("successor_loss", 512);
    add_noise(100);
    for (int f = 0; f < 14; f++) add_frame(512, f, id_code(2), 0, 1'b1, (f >= 4 && f < 9) ? f + 8 : -1);
    serialize(3);
    run_stream(40);

    for (int f = 4; f < 8; f++) begin
      m = find_marker_of_frame(f);
      if (m < 0 || !written[m].word[WORD_MISS]) fail($sformatf("frame %0d with a wrong count not a miss", f));
    end
    if (count_markers(1'b1, 1'b0) != 4) fail($sformatf("%0d miss markers, expected 4", count_markers(1'b1, 1'b0)));
    if (find_marker_of_frame(8) >= 0) fail("marker written at the loss");
    if (count_events_loss() != 1) fail($sformatf("%0d loss events", count_events_loss()));
    if (count_unlock_reports() != 1) fail($sformatf("%0d unlock reports", count_unlock_reports()));
    // the metrics stay full, so the candidate of frame 9 locks at frame 10
    if (find_marker_of_frame(9) >= 0) fail("marker at frame 9, before the lock test");
    if (find_marker_of_frame(10) < 0) fail("no relock at frame 10");
    check_common(2'd3, 1'b1, 2'd2);
    end_case();
  endtask

  // The rule holds for the neighbours too. A late slip whose sync word
  // carries a wrong count is a miss, and the expected position stays, so the
  // next frame with the successor is the late slip.
  task automatic case_successor_slip();
    int m;
    int slips;
    int misses;
    start_case("successor_slip", 512);
    add_noise(100);
    for (int f = 0; f < 10; f++) add_frame(512, f, id_code(0), 0, 1'b0, f == 6 ? 12 : -1);
    begin
      symbol_t s;
      s.value    = 4'h5;
      s.frame    = 5;
      s.position = -1;
      sent.insert(100 + 5 * 512 + 200, s);
    end
    serialize(0);
    run_stream(40);

    slips  = 0;
    misses = 0;
    foreach (event_log[i]) begin
      slips  += event_log[i].slip_early + event_log[i].slip_late;
      misses += event_log[i].miss;
    end
    if (misses != 1 || slips != 1) fail($sformatf("%0d misses and %0d slips, expected one each", misses, slips));
    if (count_markers(1'b1, 1'b0) != 1) fail($sformatf("%0d miss markers, expected 1", count_markers(1'b1, 1'b0)));
    m = find_marker_of_frame(7);
    if (m < 0) fail("no marker for frame 7");
    else if (report_at(written[m].cycle) < 0) fail("no report for frame 7");
    else if (reports[report_at(written[m].cycle)].data.slip != 2'd2)
      fail($sformatf("frame 7 slip field %0d, expected a late slip", reports[report_at(written[m].cycle)].data.slip));
    for (int f = 8; f < 10; f++) if (find_marker_of_frame(f) < 0) fail($sformatf("no marker for frame %0d", f));
    if (count_events_loss() != 0) fail("lock lost");
    check_common(2'd0, 1'b0, 2'd0);
    end_case();
  endtask

  // A lane locked at one length on a line that changes to the other loses
  // lock at the M-th expected position after the first frame of the new
  // length, because no later sync word carries the successor, and it does
  // not lock again at the wrong length.
  task automatic case_other_length(int length, int line_length, logic inverted);
    int first_new;
    int line_frames;
    int m;
    int unlock_cycle;
    start_case($sformatf("other_length_%0d_on_%0d", length, line_length), length);
    first_new   = 5;
    line_frames = 16 * length / line_length + 1;
    add_noise(100);
    for (int f = 0; f < first_new; f++) add_frame(length, f, id_code(3), 0, inverted);
    for (int f = first_new; f < first_new + line_frames; f++) add_frame(line_length, f, id_code(3), 0, inverted);
    serialize(2);
    run_stream(40);

    m = find_marker_of_frame(first_new);
    if (m < 0 || written[m].word[WORD_MISS]) fail("first frame of the new length not a hit");
    else begin
      int late_markers;
      int late_misses;
      unlock_cycle = -1;
      foreach (reports[i]) if (!reports[i].data.locked && unlock_cycle < 0) unlock_cycle = reports[i].cycle;
      if (count_unlock_reports() != 1) fail($sformatf("%0d unlock reports, expected 1", count_unlock_reports()));
      else if (unlock_cycle != written[m].cycle + 5 * length + 1)
        fail($sformatf("unlock report %0d cycles after the last hit, expected %0d", unlock_cycle - written[m].cycle,
                       5 * length + 1));
      late_markers = 0;
      late_misses  = 0;
      foreach (written[i])
        if (written[i].cycle > written[m].cycle && written[i].word[WORD_MARKER]) begin
          late_markers++;
          late_misses += written[i].word[WORD_MISS];
        end
      if (late_markers != 4 || late_misses != 4)
        fail($sformatf("%0d markers after the switch, %0d of them misses, expected 4 misses", late_markers,
                       late_misses));
    end
    if (count_events_loss() != 1) fail($sformatf("%0d loss events", count_events_loss()));
    check_common(2'd2, inverted, 2'd3);
    end_case();
  endtask

  // Reports carry the generation of the configuration their marker was
  // found under, and a new generation alone restarts the tracker at once.
  // The set arrives six cycles before the marker of frame 5 is written, after
  // its decision, so that marker is reported after the restart began.
  task automatic case_generation_change();
    int update_cycle;
    int m;
    int unlock_cycle;
    start_case("generation_change", 512);
    config_in.generation = 2'd3;
    add_noise(100);
    for (int f = 0; f < 12; f++) add_frame(512, f, id_code(0), 0, 1'b0);
    serialize(2);
    update_cycle = 100 + 5 * 512 + 47 + LATENCY - 6;
    fork
      run_stream(40);
      begin
        wait (cycle == update_cycle);
        config_in.generation = 2'd0;
        config_update        = 1'b1;
        @(negedge clk) config_update = 1'b0;
      end
    join

    // the marker found before the restart
    m = find_marker_of_frame(5);
    if (m < 0) fail("no marker for frame 5");
    else if (report_at(written[m].cycle) < 0) fail("no report for frame 5");
    else if (reports[report_at(written[m].cycle)].data.generation != 2'd3)
      fail($sformatf("frame 5 report sent after the update with generation %0d, expected 3",
                     reports[report_at(written[m].cycle)].data.generation));

    // reports either side of the restart
    unlock_cycle = -1;
    foreach (reports[i]) begin
      report_t p;
      p = reports[i].data;
      if (!p.locked) begin
        if (unlock_cycle < 0) unlock_cycle = reports[i].cycle;
      end else if (reports[i].cycle <= written[m].cycle + 1 && p.generation != 2'd3) begin
        fail($sformatf("report at cycle %0d before the restart with generation %0d", reports[i].cycle, p.generation));
      end else if (reports[i].cycle > written[m].cycle + 1 && p.generation != 2'd0) begin
        fail($sformatf("report at cycle %0d after the restart with generation %0d", reports[i].cycle, p.generation));
      end
    end
    // The generation of the unlock report is printed only, because no rule fixes it.
    foreach (reports[i])
      if (!reports[i].data.locked)
        $display("  unlock report %0d cycles after the update, generation %0d", reports[i].cycle - update_cycle,
                 reports[i].data.generation);
    if (count_unlock_reports() != 1) fail($sformatf("%0d unlock reports, expected 1", count_unlock_reports()));
    else if (unlock_cycle > update_cycle + 24)
      fail($sformatf("unlock report %0d cycles after the update, the restart waited", unlock_cycle - update_cycle));

    // a restart in frame 5 counts hits from frame 6 and locks at frame 8
    m = first_marker_after(update_cycle + 24);
    if (frame_of(m) != 8) fail($sformatf("first lock after the restart in frame %0d, expected 8", frame_of(m)));
    for (int f = 8; f < 12; f++) if (find_marker_of_frame(f) < 0) fail($sformatf("no marker for frame %0d", f));
    check_common(2'd2, 1'b0, 2'd0);
    end_case();
  endtask

  // Require plain words, no events and no report between two cycles.
  function automatic void check_held(string name, int first_cycle, int last_cycle);
    int active;
    int first_active;
    int held_reports;
    active       = 0;
    first_active = -1;
    foreach (written[i])
      if (written[i].cycle >= first_cycle && written[i].cycle <= last_cycle
          && (written[i].word[8:4] != '0 || event_log[i] != '0)) begin
        if (first_active < 0) first_active = written[i].cycle;
        active++;
      end
    held_reports = 0;
    foreach (reports[i]) if (reports[i].cycle >= first_cycle && reports[i].cycle <= last_cycle) held_reports++;
    if (active != 0 || held_reports != 0)
      fail($sformatf("tracker active while held %0s, %0d words with flags or events from cycle %0d, %0d reports",
                     name, active, first_active, held_reports));
  endfunction

  // The tracker waits for the first configuration set after a link reset,
  // both at the start and after a reset in lock, and then searches as from
  // a cold start.
  task automatic case_config_hold();
    int reset_cycle;
    int set_cycle;
    int m;
    start_case("config_hold", 512);
    config_cycle = 100 + 3 * 512 + 200;
    reset_cycle  = 100 + 9 * 512 + 300;
    set_cycle    = 100 + 11 * 512 + 200;
    add_noise(100);
    for (int f = 0; f < 18; f++) add_frame(512, f, id_code(2), 0, 1'b0);
    serialize(1);
    fork
      run_stream(40);
      begin
        wait (cycle == reset_cycle) rst = 1'b1;
        wait (cycle == reset_cycle + 40) rst = 1'b0;
        wait (cycle == set_cycle) config_update = 1'b1;
        @(negedge clk) config_update = 1'b0;
      end
    join

    // nothing from a held tracker
    check_held("after the start", 0, config_cycle);
    check_held("after the link reset", reset_cycle, set_cycle);

    // search from each set, the first whole sync word is a frame later
    m = first_marker_after(config_cycle);
    if (frame_of(m) != 6) fail($sformatf("first lock after the start at frame %0d, expected 6", frame_of(m)));
    m = first_marker_after(set_cycle);
    if (frame_of(m) != 14) fail($sformatf("first lock after the link reset at frame %0d, expected 14", frame_of(m)));
    for (int f = 6; f < 18; f++)
      if ((f < 10 || f >= 14) && find_marker_of_frame(f) < 0) fail($sformatf("no marker for frame %0d", f));
    check_common(2'd1, 1'b0, 2'd2);
    end_case();
  endtask

  // write cycle of the marker of a frame in the cases below, 100 noise symbols first
  function automatic int marker_cycle(int frame);
    return 100 + 512 * frame + 47 + LATENCY;
  endfunction

  // pulse delay_stepped for one cycle at a cycle of the stream
  task automatic pulse_stepped(int at_cycle);
    wait (cycle == at_cycle);
    stepped = 1'b1;
    @(negedge clk) stepped = 1'b0;
  endtask

  // Sweep one delay_stepped pulse across the marker of every second frame,
  // and find the first pulse that sets the flag of the next marker and the
  // last one that sets the flag of this marker.
  task automatic case_move_window();
    int offsets[$];
    int frames;
    int first_next;
    int last_this;
    int last_clear;
    start_case("move_window", 512);
    for (int d = -40; d <= 4; d++) offsets.push_back(d);
    offsets.push_back(-300);
    offsets.push_back(250);
    offsets.push_back(508);
    frames = 6 + 2 * offsets.size();
    add_noise(100);
    for (int f = 0; f < frames; f++) add_frame(512, f, id_code(2), 0, 1'b0);
    serialize(1);
    fork
      run_stream(40);
      foreach (offsets[k]) pulse_stepped(marker_cycle(3 + 2 * k) + offsets[k]);
    join

    first_next = 1000;
    last_this  = -1000;
    last_clear = -1000;
    foreach (offsets[k]) begin
      int this_marker;
      int next_marker;
      this_marker = find_marker_of_frame(3 + 2 * k);
      next_marker = find_marker_of_frame(4 + 2 * k);
      if (this_marker < 0 || next_marker < 0 || written[this_marker].cycle != marker_cycle(3 + 2 * k)) begin
        fail($sformatf("marker of frame %0d missing or not at cycle %0d", 3 + 2 * k, marker_cycle(3 + 2 * k)));
        continue;
      end
      if (written[next_marker].word[WORD_MOVED] && offsets[k] < first_next) first_next = offsets[k];
      if (!written[next_marker].word[WORD_MOVED] && offsets[k] > last_clear) last_clear = offsets[k];
      if (written[this_marker].word[WORD_MOVED] && offsets[k] > last_this) last_this = offsets[k];
    end
    $display("  move flag set by pulses from %0d cycles after the previous marker to %0d cycles after the marker",
             first_next, last_this);
    if (first_next != MOVE_FIRST || last_this != MOVE_LAST || last_clear != MOVE_FIRST - 1)
      fail($sformatf("move flag window %0d to %0d, expected %0d to %0d", first_next, last_this, MOVE_FIRST,
                     MOVE_LAST));
    check_common(2'd1, 1'b0, 2'd2);
    end_case();
  endtask

  // A restart clears the move flag and its memory, so the first marker of
  // the next lock is clear after pulses just before the restart.
  task automatic case_move_restart(logic length_restart);
    int m;
    start_case(length_restart ? "move_restart_length" : "move_restart_lane_reset", 512);
    add_noise(100);
    if (length_restart) begin
      for (int f = 0; f < 6; f++) add_frame(512, f, id_code(1), 0, 1'b0);
      for (int f = 6; f < 12; f++) add_frame(1024, f, id_code(1), 0, 1'b0);
      restart_cycle = 100 + 5 * 512 + 400;
    end else begin
      for (int f = 0; f < 16; f++) add_frame(512, f, id_code(1), 0, 1'b0);
      restart_cycle = 2 + 10 * 512;
    end
    serialize(3);
    fork
      run_stream(40);
      if (length_restart) begin
        pulse_stepped(marker_cycle(5) - 10);
        pulse_stepped(restart_cycle - 20);
        wait (cycle == restart_cycle);
        @(negedge clk);
        config_in.frame_length = 13'd1024;
        config_update = 1'b1;
        @(negedge clk) config_update = 1'b0;
      end else begin
        pulse_stepped(marker_cycle(9) - 10);
        pulse_stepped(marker_cycle(9) + 30);
        wait (cycle == 100 + 9 * 512 + 100);
        lane_control.lane_reset = 1'b1;
        pulse_stepped(100 + 9 * 512 + 200);
        wait (cycle == restart_cycle);
        lane_control.lane_reset = 1'b0;
      end
    join

    m = first_marker_after(restart_cycle);
    if (m < 0) fail("no lock after the restart");
    else begin
      $display("  first marker after the restart in frame %0d, move flag %0d", frame_of(m), written[m].word[WORD_MOVED]);
      if (written[m].word[WORD_MOVED]) fail("move flag of the last epoch carried over the restart");
    end
    check_common(2'd3, 1'b0, 2'd1);
    end_case();
  endtask

  // A jump of five symbols in frame 4, or none, with another polarity or ID
  // from frame 5 on. The lock moves to the new hypothesis, and every marker
  // carries the polarity and ID of the lock it was written in.
  task automatic case_relock_map(logic [1:0] new_id, logic new_inverted, int jump);
    int first_miss;
    int relock;
    start_case($sformatf("relock_map_id%0d_%0s_jump%0d", new_id, new_inverted ? "inv" : "norm", jump), 512);
    add_noise(100);
    for (int f = 0; f < 14; f++) add_frame(512, f, id_code(f < 5 ? 0 : new_id), 0, f < 5 ? 1'b0 : new_inverted);
    for (int i = 0; i < jump; i++) begin
      symbol_t s;
      s.value = 4'(random32());
      s.frame = 4;
      s.position = -1;
      sent.insert(100 + 4 * 512 + 300, s);
    end
    serialize(1);
    run_stream(40);

    first_miss = -1;
    relock     = -1;
    foreach (written[i])
      if (written[i].word[WORD_MARKER]) begin
        if (first_miss < 0 && written[i].word[WORD_MISS]) first_miss = i;
        else if (first_miss >= 0 && relock < 0 && !written[i].word[WORD_MISS]) relock = i;
      end
    if (first_miss < 0 || relock < 0) fail("no miss followed by a new lock");
    else begin
      $display("  first miss marker in frame %0d, new lock in frame %0d, %0d loss events, %0d unlock reports",
               frame_of(first_miss), frame_of(relock), count_events_loss(), count_unlock_reports());
      if (frame_of(relock) < 5) fail("new lock on the old stream");
      map_change_cycle = written[relock].cycle;
      old_map          = {1'b0, 2'd0};
    end
    if (jump != 0 && count_unlock_reports() != 0) fail("lock lost before the relock in lock");
    check_common(2'd1, new_inverted, new_id);
    end_case();
  endtask

  // the marker map and move flag cases, also run alone with +case=marker_map
  task automatic run_marker_cases();
    case_move_window();
    case_move_restart(1'b0);
    case_move_restart(1'b1);
    case_relock_map(2'd0, 1'b1, 5);
    case_relock_map(2'd3, 1'b1, 5);
    case_relock_map(2'd2, 1'b0, 5);
    case_relock_map(2'd0, 1'b1, 0);
  endtask

  initial begin
    string only;
    cycle = 0;
    if (!$value$plusargs("case=%s", only)) only = "all";

    if (only == "short_frame") begin
      int length;
      if (!$value$plusargs("length=%d", length)) length = 6;
      case_short_frame(length);
    end else if (only == "marker_map") begin
      run_marker_cases();
    end else begin
      for (int r = 0; r < 4; r++) begin
        case_cold_lock(r, 1'b0);
        case_cold_lock(r, 1'b1);
      end
      case_miss();
      case_loss();
      case_slip(1'b0);
      case_slip(1'b1);
      case_relock();
      case_id();
      case_epoch();
      case_epoch_alias();
      case_length_change();
      case_ticks();
      case_error_gate();
      case_threshold_change();
      case_report_drop();
      case_count_code(8'h10, 2);
      case_count_code(8'h80, 2);
      case_count_code(8'h01, 2);
      case_count_code(8'h30, 3);
      case_loss_report_held();
      case_lane_reset_words(1'b1);
      case_lane_reset_words(1'b0);
      case_successor_count();
      case_successor_loss();
      case_successor_slip();
      case_other_length(512, 768, 1'b0);
      case_other_length(768, 512, 1'b1);
      case_generation_change();
      case_config_hold();
      run_marker_cases();
    end

    if (failures != 0) $fatal(1, "FAILED with %0d errors", failures);
    $display("PASSED");
    $finish;
  end

endmodule
