// Frame tracker of one lane

module frame_tracker
  import tineola_pkg::*;
(
  input  logic          clk,
  input  logic          rst,              // link domain reset
  input  logic          delay_ready,      // the lane's delay walk after the reset is done
  input  logic          delay_stepped,    // one cycle after every move of the lane's delay
  input  logic [3:0]    word,             // raw IDDRX2F word, Q0 in bit 0
  input  track_config_t config_in,
  input  logic          config_update,
  /* verilator lint_off UNUSEDSIGNAL */
  input  lane_control_t lane_control,     // disable_lane is used on the core side only
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic          error_event,
  input  logic [7:0]    tick_count,
  input  logic          tick_event,
  input  logic [10:0]   write_address,    // address of buffer_word in this cycle

  output logic [8:0]    buffer_word,
  output report_t       report,
  output logic          report_send,
  input  logic          report_busy,
  output logic [3:0]    check_crc,
  output logic [7:0]    check_sequence,
  output logic          check_send,
  input  logic          check_busy,
  output lane_events_t  events
);

  typedef enum logic [1:0] {HIT, EARLY, LATE, MISS} decision_t;

  typedef struct packed {
    logic [12:0] position;
    logic        hit;
    logic [5:0]  errors;
    logic        agree;
  } sample_t;

  function automatic logic [7:0] id_code(input int id);
    case (id)
      0:       return ID_CODE_XI;
      1:       return ID_CODE_XQ;
      2:       return ID_CODE_YI;
      default: return ID_CODE_YQ;
    endcase
  endfunction

  function automatic logic [2:0] ones4(input logic [3:0] x);
    return {&x, (x[0] & x[1]) ^ (x[2] & x[3]) ^ ((x[0] ^ x[1]) & (x[2] ^ x[3])), ^x};
  endfunction

  // Decode the extended Hamming count within distance 1, valid in bit 4.
  // The syndrome and parity of a field are those of its complement too.
  function automatic logic [3:0] count_syndrome(input logic [7:0] field);
    return {^field,
            field[3] ^ field[7] ^ field[6] ^ field[5],
            field[2] ^ field[7] ^ field[6] ^ field[4],
            field[1] ^ field[7] ^ field[5] ^ field[4]};
  endfunction

  // parity in bit 3 and syndrome in bits 2:0, from count_syndrome
  function automatic logic [4:0] correct_count(input logic [3:0] check, input logic [3:0] count);
    logic [3:0] corrected;
    corrected = count;
    case (check[2:0])
      3'd7:    corrected[3] = count[3] ^ check[3];
      3'd6:    corrected[2] = count[2] ^ check[3];
      3'd5:    corrected[1] = count[1] ^ check[3];
      3'd3:    corrected[0] = count[0] ^ check[3];
      default: ;
    endcase
    return {check[3] || check[2:0] == 3'd0, corrected};
  endfunction

  function automatic logic [4:0] decode_count(input logic [7:0] field);
    return correct_count(count_syndrome(field), field[7:4]);
  endfunction

  // index of a one-hot match, bit 0 is implied
  function automatic logic [1:0] encode4(input logic [3:1] match);
    return {match[3] | match[2], match[3] | match[1]};
  endfunction

  // Hold the tracker after a link reset until the first configuration set
  // arrives, because the held copy may be older than a frame length written
  // while the link domain was in reset. A lane reset is released by a set,
  // so it needs no mark of its own.
  logic config_seen = 1'b0;
  always_ff @(posedge clk) config_seen <= !rst && (config_seen || config_update);

  // Copy the reset next to the tracker, because it clears most of its
  // registers and the link reset comes from the core's reset logic. Hold
  // also until the lane's delay has walked to its target after the reset.
  // The terms are gathered into one flag a cycle ahead, so that the hold
  // and the position clear each take one input for them, because with the
  // delay term added the lock and position paths missed link_clk out of
  // context. The hold therefore follows each term a cycle later.
  logic released = 1'b0;
  logic hold = 1'b1;

  always_ff @(posedge clk) begin
    released <= !rst && !lane_control.lane_reset && config_seen && delay_ready;
    hold     <= !released;
  end

  // An epoch runs from one restart of the tracker to the next.
  logic epoch_start;

  // raw words, newest first
  logic [11:0][3:0] raw = '0;

  always_ff @(posedge clk) raw <= {raw[10:0], word};

  // hard decisions per rotation, newest in bit 0
  logic [3:0][47:0] history = '0;

  // The history restarts at zero with every epoch. The clear is a register
  // set a cycle ahead, so that it drives the resets of the history directly
  // and not through gates from the hold and restart flags.
  logic history_clear = 1'b1;

  for (genvar r = 0; r < 4; r++) begin : g_history
    always_ff @(posedge clk) history[r] <= {history_clear ? 47'd0 : history[r][46:0], raw[1][r]};
  end

  // Take a zero threshold as one and the candidate level as max(N - 1, 1).
  // Both are written as gates, not as a choice of constants, so that
  // synthesis puts no set or reset on the registers that hold them.
  function automatic logic [2:0] lock_level(input logic [2:0] n);
    return {n[2:1], n[0] | (n[2:1] == 2'b00)};
  endfunction

  function automatic logic [2:0] candidate_level(input logic [2:0] n);
    return {n[2] & (n[1] | n[0]),
            (n[1] & n[0]) | (n[2] & !n[1] & !n[0]),
            (!n[2] & !(n[1] & n[0])) | (n[2] & !n[0])};
  endfunction

  function automatic logic [3:0] loss_level(input logic [3:0] n);
    return {n[3:1], n[0] | (n[3:1] == 3'b000)};
  endfunction

  // position counter, restarts and threshold snapshots
  logic        valid_b, boundary_b, restart_b, fresh_b, started, config_pending;
  logic [12:0] position_b, frame_length;
  logic [1:0]  generation_b;
  logic [3:0]  sync_errors_b, loss_frames_b;
  logic [2:0]  lock_hits_b, candidate_level_b;

  // Thresholds wait for the first wrap at least a cycle after their update,
  // so that the wrap and the length compare come from registers. A new frame
  // length restarts the tracker a cycle after it is seen, so that the
  // history clear can be a register.
  logic at_last, length_change, length_restart, length_restart_next;
  logic [12:0] penultimate;

  assign length_restart_next = !hold && started && config_pending && length_change && !length_restart;

  // The metric RAM is addressed with the next position, a cycle ahead of
  // position_b, so that its word arrives a stage before the update. The
  // clear and the incremented position are registers of their own, so that
  // one gate lies in front of the RAM address.
  logic        position_clear = 1'b1;
  logic [12:0] position_next, position_step;

  assign position_next = position_clear ? 13'd0 : position_step;

  // The wrap compare is made a cycle early on the incremented position, so
  // that only gates of registers lie in front of the clear and of at_last.
  logic almost_last;

  always_ff @(posedge clk) begin
    almost_last    <= !position_clear && position_step == penultimate;
    position_clear <= !released || hold
                   || (started && !length_restart && ((config_pending && length_change) || (!at_last && almost_last)));
  end

  always_ff @(posedge clk) position_step <= position_clear ? 13'd1 : position_step + 13'd1;

  always_ff @(posedge clk) begin
    boundary_b     <= 1'b0;
    restart_b      <= 1'b0;
    length_restart <= length_restart_next;
    history_clear  <= hold || length_restart_next;

    position_b <= position_next;

    if (hold) begin
      valid_b           <= 1'b0;
      started           <= 1'b0;
      config_pending    <= 1'b0;
      at_last           <= 1'b0;
      frame_length      <= config_in.frame_length;
      generation_b      <= config_in.generation;
      sync_errors_b     <= config_in.sync_errors;
      lock_hits_b       <= lock_level(config_in.lock_hits);
      candidate_level_b <= candidate_level(config_in.lock_hits);
      loss_frames_b     <= loss_level(config_in.loss_frames);
    end else begin
      valid_b <= 1'b1;

      if (!started) begin
        started    <= 1'b1;
        boundary_b <= 1'b1;
        restart_b  <= 1'b1;
      end else if (length_restart) begin
        // Restart at once on a new frame length, because a link leaving
        // reset gets its settings only after release.
        at_last           <= 1'b0;
        boundary_b        <= 1'b1;
        restart_b         <= 1'b1;
        config_pending    <= 1'b0;
        frame_length      <= config_in.frame_length;
        generation_b      <= config_in.generation;
        sync_errors_b     <= config_in.sync_errors;
        lock_hits_b       <= lock_level(config_in.lock_hits);
        candidate_level_b <= candidate_level(config_in.lock_hits);
        loss_frames_b     <= loss_level(config_in.loss_frames);
      end else if (at_last) begin
        at_last    <= 1'b0;
        boundary_b <= 1'b1;
        if (config_pending) begin
          config_pending    <= 1'b0;
          sync_errors_b     <= config_in.sync_errors;
          lock_hits_b       <= lock_level(config_in.lock_hits);
          candidate_level_b <= candidate_level(config_in.lock_hits);
          loss_frames_b     <= loss_level(config_in.loss_frames);
        end
      end else begin
        at_last    <= almost_last;
      end

      if (config_update) config_pending <= 1'b1;
    end
  end

  assign epoch_start = !hold && (!started || length_restart);

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!hold && position_step != position_b + 13'd1)
      $error("position step %0d is not one above position %0d", position_step, position_b);
    if (position_clear != (hold || !started || length_restart || at_last))
      $error("position clear %0d registered ahead disagrees", position_clear);
    if (!hold && started && almost_last != (position_b == penultimate))
      $error("wrap compare made ahead is %0d at position %0d", almost_last, position_b);
  end
`endif

  // The first pass begins at every restart and ends at the first wrap.
  always_ff @(posedge clk) fresh_b <= hold || !started || length_restart || (fresh_b && !at_last);

  always_ff @(posedge clk) begin
    penultimate   <= frame_length - 13'd2;
    length_change <= config_in.frame_length != frame_length || config_in.generation != generation_b;
  end

  // Every position is read once in a pass, before it is written, so a word
  // read in the first pass of an epoch is always left from an older epoch
  // and counts as zero. No tag is kept in the RAM, and any number of
  // restarts in a frame leaves no stale count behind.
  logic        valid_c, valid_d, valid_e, valid_f, valid_g;
  logic        boundary_c, boundary_d, boundary_e, boundary_f;
  logic        restart_c, restart_d, restart_e, restart_f, restart_g;
  logic        fresh_c, fresh_d, fresh_e;
  logic [12:0] position_c, position_d, position_e, position_f, position_g;
  logic [1:0]  generation_c, generation_d, generation_e, generation_f, generation_g;

  // carry the generation with the restarts
  always_ff @(posedge clk)
    {generation_c, generation_d, generation_e, generation_f, generation_g}
      <= {generation_b, generation_c, generation_d, generation_e, generation_f};

  always_ff @(posedge clk) begin
    {valid_c, boundary_c, restart_c, position_c, fresh_c} <= {valid_b, boundary_b, restart_b, position_b, fresh_b};
    {valid_d, boundary_d, restart_d, position_d, fresh_d} <= {valid_c, boundary_c, restart_c, position_c, fresh_c};
    {valid_e, boundary_e, restart_e, position_e, fresh_e} <= {valid_d, boundary_d, restart_d, position_d, fresh_d};
    {valid_f, boundary_f, restart_f, position_f}          <= {valid_e, boundary_e, restart_e, position_e};
    {valid_g, restart_g, position_g}                      <= {valid_f, restart_f, position_f};
    if (hold) {valid_c, valid_d, valid_e, valid_f, valid_g} <= '0;
  end

  // correlate every rotation
  logic [3:0][7:0][2:0]      sync_ones_c;
  logic [3:0][3:0][1:0][2:0] id_ones_c;
  logic [3:0][1:0][4:0]      sync_half_d;
  logic [3:0][3:0][3:0]      id_distance_d;
  logic [3:0][5:0]           errors_e, errors_f, errors_g, errors_inv_f, errors_inv_g;
  logic [3:0][3:0]           agree_norm_e, agree_inv_e, agree_norm_f, agree_inv_f;
  logic [3:0][3:0]           agree_norm_g, agree_inv_g;
  logic [3:0]                sync_errors_e;
  logic [5:0]                inverted_limit_e;
  logic [3:0]                hit_norm_f, hit_inv_f, hit_norm_g, hit_inv_g;

  for (genvar r = 0; r < 4; r++) begin : g_correlate
    logic [31:0] sync_diff;

    assign sync_diff = history[r][47:16] ^ SYNC_WORD;

    always_ff @(posedge clk) begin
      for (int n = 0; n < 8; n++) sync_ones_c[r][n] <= ones4(sync_diff[4*n +: 4]);
      for (int h = 0; h < 2; h++)
        sync_half_d[r][h] <= 5'(sync_ones_c[r][4*h]) + 5'(sync_ones_c[r][4*h+1])
                           + 5'(sync_ones_c[r][4*h+2]) + 5'(sync_ones_c[r][4*h+3]);
      errors_e[r]   <= 6'(sync_half_d[r][0]) + 6'(sync_half_d[r][1]);
      hit_norm_f[r] <= errors_e[r] <= 6'(sync_errors_e);
      hit_inv_f[r]  <= errors_e[r] >= inverted_limit_e;
      errors_inv_f[r] <= 6'd32 - errors_e[r];
    end

    for (genvar k = 0; k < 4; k++) begin : g_code
      logic [7:0] id_diff;

      assign id_diff = history[r][15:8] ^ id_code(k);

      always_ff @(posedge clk) begin
        id_ones_c[r][k][0]  <= ones4(id_diff[3:0]);
        id_ones_c[r][k][1]  <= ones4(id_diff[7:4]);
        id_distance_d[r][k] <= 4'(id_ones_c[r][k][0]) + 4'(id_ones_c[r][k][1]);
        agree_norm_e[r][k]  <= id_distance_d[r][k] <= 4'd2;
        agree_inv_e[r][k]   <= id_distance_d[r][k] >= 4'd6;
      end
    end
  end

  always_ff @(posedge clk) begin
    errors_f     <= errors_e;
    errors_inv_g <= errors_inv_f;
    agree_norm_f <= agree_norm_e;
    agree_inv_f  <= agree_inv_e;
    errors_g     <= errors_f;
    agree_norm_g <= agree_norm_f;
    agree_inv_g  <= agree_inv_f;
    hit_norm_g   <= hit_norm_f;
    hit_inv_g    <= hit_inv_f;
  end

  // hit thresholds, from the next frame boundary
  always_ff @(posedge clk) begin
    if (valid_d && boundary_d) begin
      sync_errors_e    <= sync_errors_b;
      inverted_limit_e <= 6'd32 - 6'(sync_errors_b);
    end
  end

  // metric read, update and write back
  logic [15:0] metric_read_e, stored_e, stored_f, metric_write_g;
  logic [2:0]  lock_hits_f, candidate_level_f, lock_hits_next, candidate_level_next;
  logic [3:0]  loss_frames_g;
  logic [3:0]  enough_g, qualify_g_full;

  metric_ram #(.WIDTH(16)) u_metric_ram (
    .clk          (clk),
    .read_address (position_next),
    .read_data    (metric_read_e),
    .write_enable (valid_g),
    .write_address(position_g),
    .write_data   (metric_write_g)
  );

  assign lock_hits_next       = valid_e && boundary_e ? lock_hits_b : lock_hits_f;
  assign candidate_level_next = valid_e && boundary_e ? candidate_level_b : candidate_level_f;

  always_ff @(posedge clk) begin
    lock_hits_f       <= lock_hits_next;
    candidate_level_f <= candidate_level_next;
    if (valid_f && boundary_f) begin
      loss_frames_g <= loss_frames_b;
    end
  end

  assign stored_e = metric_read_e & {16{!fresh_e}};

  always_ff @(posedge clk) stored_f <= stored_e;

  // Work out the stepped count and its threshold tests a stage ahead, so
  // that the update after the hits only chooses between prepared results.
  // A zero count never passes a threshold, because both are at least one.
  logic [3:0][2:0] stepped_f;
  logic [3:0]      zero_f, stepped_enough_f, stepped_qualify_f, agree_any_norm_f, agree_any_inv_f;
  logic            one_enough, one_qualify;

  for (genvar r = 0; r < 4; r++) begin : g_step
    logic [2:0] count, stepped;

    assign count   = stored_e[4*r +: 3];
    assign stepped = count == 3'd7 ? 3'd7 : count + 3'd1;

    always_ff @(posedge clk) begin
      stepped_f[r]         <= stepped;
      zero_f[r]            <= count == 3'd0;
      stepped_enough_f[r]  <= stepped >= lock_hits_next;
      stepped_qualify_f[r] <= stepped >= candidate_level_next;
      agree_any_norm_f[r]  <= |agree_norm_e[r];
      agree_any_inv_f[r]   <= |agree_inv_e[r];
    end
  end

  assign one_enough  = lock_hits_f <= 3'd1;
  assign one_qualify = candidate_level_f <= 3'd1;

  // count decoded in both polarities, from below
  logic [3:0][4:0] count_norm_f, count_inv_f;

  // locked polarity and rotation, one-hot
  logic [1:0][3:0] lock_select;

  // Leave the locked hypothesis out of the qualifying rotations here, a
  // stage early. A lock taken in that cycle leaves the next two positions
  // with the old hypothesis, and neither is the locked position, so the
  // choice without it is never used stale. An assertion checks it.
  logic [3:0] qualify_free_g;

  for (genvar r = 0; r < 4; r++) begin : g_update
    logic polarity, hit, renew, id_ok, count_ok;

    assign polarity = stored_f[4*r+3];
    assign hit      = hit_norm_f[r] || hit_inv_f[r];
    assign renew    = hit_inv_f[r] != polarity || zero_f[r];
    assign id_ok    = hit_inv_f[r] ? agree_any_inv_f[r] : agree_any_norm_f[r];
    assign count_ok = hit_inv_f[r] ? count_inv_f[r][4] : count_norm_f[r][4];

    always_ff @(posedge clk) begin
      metric_write_g[4*r +: 4] <= {hit ? hit_inv_f[r] : polarity,
                                   !hit ? 3'd0 : renew ? 3'd1 : stepped_f[r]};
      enough_g[r]              <= hit && (renew ? one_enough : stepped_enough_f[r]);
      qualify_g_full[r]        <= hit && (renew ? one_qualify : stepped_qualify_f[r]) && id_ok && count_ok;
      qualify_free_g[r]        <= hit && (renew ? one_qualify : stepped_qualify_f[r]) && id_ok && count_ok
                               && !(hit_inv_f[r] ? lock_select[1][r] : lock_select[0][r]);
    end
  end

  // decode the count in both polarities
  logic [3:0][4:0] count_norm_g, count_inv_g;

  // Decode over two stages ahead of the field, from the bits that will
  // shift into it, and take a cleared field when the history restarts.
  logic [3:0][3:0] count_check_e, count_field_e;

  // In lock, a hit whose count decodes to other than the successor of the
  // locked count is no hit, so that a line of the other frame length loses
  // lock. The successor is registered from lock_mfc, which changes a frame
  // before the samples that it is compared with.
  logic [3:0]      successor, successor_f;
  logic [3:0]      next_norm_f, next_inv_f;

  function automatic logic is_successor(input logic [4:0] count, input logic [3:0] expected);
    return !count[4] || count[3:0] == expected;
  endfunction

  for (genvar r = 0; r < 4; r++) begin : g_count
    always_ff @(posedge clk) begin
      count_check_e[r] <= count_syndrome(history_clear ? 8'h00 : history[r][9:2]);
      count_field_e[r] <= history_clear ? 4'h0 : history[r][9:6];
      count_norm_f[r]  <= history_clear ? decode_count(8'h00) : correct_count(count_check_e[r], count_field_e[r]);
      count_inv_f[r]   <= history_clear ? decode_count(8'hFF) : correct_count(count_check_e[r], ~count_field_e[r]);
      next_norm_f[r]   <= is_successor(history_clear ? decode_count(8'h00)
                                                     : correct_count(count_check_e[r], count_field_e[r]), successor);
      next_inv_f[r]    <= is_successor(history_clear ? decode_count(8'hFF)
                                                     : correct_count(count_check_e[r], ~count_field_e[r]), successor);
      count_norm_g[r]  <= count_norm_f[r];
      count_inv_g[r]   <= count_inv_f[r];
    end

`ifndef SYNTHESIS
    always @(posedge clk) begin
      if (!hold && (count_norm_f[r] != decode_count(history[r][11:4])
                    || count_inv_f[r] != decode_count(~history[r][11:4])))
        $error("count of rotation %0d decoded ahead disagrees", r);
      if (!hold && (next_norm_f[r] != is_successor(count_norm_f[r], successor_f)
                    || next_inv_f[r] != is_successor(count_inv_f[r], successor_f)))
        $error("successor test of rotation %0d made ahead disagrees", r);
    end
`endif
  end

  // one-hot hypothesis with its ID
  function automatic logic [31:0] agree_select(input logic [7:0] select, input logic [1:0] id);
    logic [31:0] result;
    for (int i = 0; i < 8; i++) result[4*i +: 4] = {4{select[i]}} & (4'd1 << id);
    return result;
  endfunction

  // lock and candidate state
  logic        locked, armed, last_miss, miss_limit, id_limit;
  logic [12:0] lock_position;
  logic [1:0][3:0][3:0] lock_agree_select;   // locked polarity, rotation and ID, one-hot
  logic [3:0]  lock_mfc;
  logic [3:0]  miss_run, id_run;

  always_ff @(posedge clk) begin
    successor   <= lock_mfc + 4'd1;
    successor_f <= successor;
  end
  logic        candidate_valid;
  logic [12:0] candidate_position;
  logic [1:0]  candidate_rotation, candidate_id;
  logic        candidate_inverted;
  logic [1:0][3:0] candidate_select;       // candidate polarity and rotation, one-hot
  logic [3:0]  candidate_mfc_next;

  // Select the locked rotation a cycle early. A lock change in that cycle is
  // harmless, because these samples are next checked a whole frame later.
  sample_t       sample_g;
  sample_t [1:0] window;

  // The hypothesis is held one-hot, so that the samples are picked with
  // AND-OR gates two or three LUTs deep, because the mux tree of the ID
  // agreement (32 inputs) was five LUTs deep.
  always_ff @(posedge clk) begin
    logic [5:0] errors;
    errors = '0;
    for (int r = 0; r < 4; r++)
      errors |= ({6{lock_select[0][r]}} & errors_f[r]) | ({6{lock_select[1][r]}} & errors_inv_f[r]);
    sample_g.position <= position_f;
    sample_g.hit      <= |(lock_select[0] & hit_norm_f & next_norm_f) || |(lock_select[1] & hit_inv_f & next_inv_f);
    sample_g.errors   <= errors;
    sample_g.agree    <= |(lock_agree_select[0] & agree_norm_f) || |(lock_agree_select[1] & agree_inv_f);
  end

  // The loss limits change only with the runs, which change once a frame.
  always_ff @(posedge clk) begin
    miss_limit <= 5'(miss_run) + 5'd1 >= 5'(loss_frames_g);
    id_limit   <= 5'(id_run) + 5'd1 >= 5'(loss_frames_g);
  end

  // Compare ID and count with the candidate a stage early, in both
  // polarities. The candidate changes only at a position two or more before
  // the next one that visits it, so a compare made a cycle early is never
  // stale where it is used.
  logic [3:0] match_norm_g, match_inv_g;

  for (genvar r = 0; r < 4; r++) begin : g_match
    always_ff @(posedge clk) begin
      match_norm_g[r] <= encode4(agree_norm_f[r][3:1]) == candidate_id && count_norm_f[r][3:0] == candidate_mfc_next;
      match_inv_g[r]  <= encode4(agree_inv_f[r][3:1]) == candidate_id && count_inv_f[r][3:0] == candidate_mfc_next;
    end
  end

  // candidate tests for the next stage
  logic            lock_here_h;
  logic [12:0]     position_h;
  logic            at_candidate_h, candidate_hit_h, candidate_full_h, candidate_match_h;
  logic [1:0]      candidate_decoded_h;
  logic [3:0]      candidate_mfc_h;
  logic [5:0]      candidate_errors_h;

  // full field of every hypothesis, a hit with an ID and a decoded count
  logic [3:0] full_norm_g, full_inv_g;

  for (genvar r = 0; r < 4; r++) begin : g_full
    always_ff @(posedge clk) begin
      full_norm_g[r] <= hit_norm_f[r] && agree_norm_f[r] != 4'd0 && count_norm_f[r][4];
      full_inv_g[r]  <= hit_inv_f[r] && agree_inv_f[r] != 4'd0 && count_inv_f[r][4];
    end
  end

  always_ff @(posedge clk) begin
    logic [3:0] agree;
    logic [4:0] count;
    logic [5:0] errors;

    position_h <= position_g;

    // Gather the rule terms here, so that the candidate rules of the next
    // stage see one flag per outcome. A full field implies a hit, and a
    // match implies a full field. The hypothesis is held one-hot, so that
    // each term is an AND-OR of eight, because the mux trees on the binary
    // rotation were five and six LUTs deep.
    agree  = '0;
    count  = '0;
    errors = '0;
    for (int r = 0; r < 4; r++) begin
      agree  |= ({4{candidate_select[0][r]}} & agree_norm_g[r]) | ({4{candidate_select[1][r]}} & agree_inv_g[r]);
      count  |= ({5{candidate_select[0][r]}} & count_norm_g[r]) | ({5{candidate_select[1][r]}} & count_inv_g[r]);
      errors |= ({6{candidate_select[0][r]}} & errors_g[r]) | ({6{candidate_select[1][r]}} & errors_inv_g[r]);
    end
    at_candidate_h      <= valid_g && !hold && position_g == candidate_position;
    candidate_hit_h     <= |(candidate_select[0] & hit_norm_g) || |(candidate_select[1] & hit_inv_g);
    candidate_full_h    <= |(candidate_select[0] & full_norm_g) || |(candidate_select[1] & full_inv_g);
    candidate_match_h   <= |(candidate_select[0] & full_norm_g & enough_g & match_norm_g)
                        || |(candidate_select[1] & full_inv_g & enough_g & match_inv_g);
    candidate_decoded_h <= encode4(agree[3:1]);
    candidate_mfc_h     <= count[3:0];
    candidate_errors_h  <= errors;
  end

`ifndef SYNTHESIS
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] candidate_agree_g;
  logic [4:0] candidate_count_g;
  /* verilator lint_on UNUSEDSIGNAL */

  assign candidate_agree_g = candidate_inverted ? agree_inv_g[candidate_rotation] : agree_norm_g[candidate_rotation];
  assign candidate_count_g = candidate_inverted ? count_inv_g[candidate_rotation] : count_norm_g[candidate_rotation];

  always @(posedge clk) begin
    if (valid_g && candidate_valid && position_g == candidate_position
        && (candidate_inverted ? match_inv_g[candidate_rotation] : match_norm_g[candidate_rotation])
           != (encode4(candidate_agree_g[3:1]) == candidate_id && candidate_count_g[3:0] == candidate_mfc_next))
      $error("candidate compared early disagrees at position %0d", position_g);
    if (candidate_valid && candidate_select != 8'd1 << {candidate_inverted, candidate_rotation})
      $error("one-hot candidate hypothesis %h disagrees with rotation %0d, inversion %0d", candidate_select,
             candidate_rotation, candidate_inverted);
  end

  // the terms gathered one-hot agree with the binary choice
  logic [1:0] reference_decoded_h;
  logic [3:0] reference_mfc_h;
  logic [5:0] reference_errors_h;
  logic       reference_hit_h, reference_candidate_h;

  always_ff @(posedge clk) begin
    reference_decoded_h   <= encode4(candidate_agree_g[3:1]);
    reference_mfc_h       <= candidate_count_g[3:0];
    reference_errors_h    <= candidate_inverted ? errors_inv_g[candidate_rotation] : errors_g[candidate_rotation];
    reference_hit_h       <= candidate_inverted ? hit_inv_g[candidate_rotation] : hit_norm_g[candidate_rotation];
    reference_candidate_h <= candidate_valid;
  end

  always @(posedge clk) begin
    if (reference_candidate_h
        && (candidate_hit_h != reference_hit_h || candidate_decoded_h != reference_decoded_h
            || candidate_mfc_h != reference_mfc_h || candidate_errors_h != reference_errors_h))
      $error("candidate terms gathered one-hot disagree at position %0d", position_h);
  end
`endif

  // Decode the ID and step the count of every rotation at stage f, so that
  // stage g only picks a rotation's data for the new candidate.
  logic [3:0][1:0] id_g;
  logic [3:0][3:0] mfc_next_g;

  for (genvar r = 0; r < 4; r++) begin : g_precompute
    logic [3:0] count;

    assign count = hit_inv_f[r] ? count_inv_f[r][3:0] : count_norm_f[r][3:0];

    always_ff @(posedge clk) begin
      id_g[r]       <= encode4(hit_inv_f[r] ? agree_inv_f[r][3:1] : agree_norm_f[r][3:1]);
      mfc_next_g[r] <= count + 4'd1;
    end
  end

  // index of the lowest set bit of four, where bits 2:0 clear give 3
  function automatic logic [1:0] lowest(input logic [2:0] bits);
    return {!bits[0] && !bits[1], !bits[0] && (bits[1] || !bits[2])};
  endfunction

  // Pick the lowest qualifying rotation and its data here, once with the
  // locked hypothesis left out and once with it, so that the lock flag of
  // the next stage only chooses between the two.
  logic       any_all_h, any_free_h, inverted_all_h, inverted_free_h;
  logic [1:0] rotation_all_h, rotation_free_h, id_all_h, id_free_h;
  logic [3:0] mfc_next_all_h, mfc_next_free_h;
  logic [1:0][3:0] select_all_h, select_free_h;
  logic [1:0] lowest_all, lowest_free;

  assign lowest_all  = lowest(qualify_g_full[2:0]);
  assign lowest_free = lowest(qualify_free_g[2:0]);

  always_ff @(posedge clk) begin
    any_all_h       <= valid_g && !hold && |qualify_g_full;
    any_free_h      <= valid_g && !hold && |qualify_free_g;
    rotation_all_h  <= lowest_all;
    rotation_free_h <= lowest_free;
    inverted_all_h  <= hit_inv_g[lowest_all];
    inverted_free_h <= hit_inv_g[lowest_free];
    id_all_h        <= id_g[lowest_all];
    id_free_h       <= id_g[lowest_free];
    mfc_next_all_h  <= mfc_next_g[lowest_all];
    mfc_next_free_h <= mfc_next_g[lowest_free];
    for (int r = 0; r < 4; r++) begin
      select_all_h[0][r]  <= lowest_all == 2'(r) && !hit_inv_g[r];
      select_all_h[1][r]  <= lowest_all == 2'(r) && hit_inv_g[r];
      select_free_h[0][r] <= lowest_free == 2'(r) && !hit_inv_g[r];
      select_free_h[1][r] <= lowest_free == 2'(r) && hit_inv_g[r];
    end
  end

  // candidate rules, one cycle behind the lock check of the same position
  logic       candidate_open;
  logic       at_candidate, on_lock, relock_now, candidate_drop;
  logic       new_candidate, lock_set;

  always_comb begin
    at_candidate   = candidate_open && at_candidate_h;
    on_lock        = locked && lock_here_h;
    candidate_drop = at_candidate && !candidate_hit_h;
    lock_set       = at_candidate && candidate_match_h && (!locked || last_miss);
    relock_now     = at_candidate && candidate_match_h && locked && last_miss;

    // lowest qualifying rotation, never the locked hypothesis
    new_candidate = !candidate_valid && (on_lock ? any_free_h : any_all_h);
  end

`ifndef SYNTHESIS
  // the gathered rule terms agree with the rules they replace
  logic       candidate_created;
  logic       reference_valid_h, reference_at_h, reference_fields_h, reference_test_h;
  logic       reference_any_all_h, reference_any_free_h;
  logic       reference_at, reference_step, reference_keep, reference_lock, reference_relock, reference_new;
  logic [3:0]      reference_inverted_h;
  logic [3:0][1:0] reference_id_h;
  logic [3:0][3:0] reference_mfc_next_h;
  logic [1:0]      reference_rotation, reference_rotation_free_h;
  logic [3:0]      lock_match_g;

  for (genvar r = 0; r < 4; r++) begin : g_lock_match
    assign lock_match_g[r] = hit_inv_g[r] ? lock_select[1][r] : lock_select[0][r];
  end

  always_ff @(posedge clk) begin
    logic [3:0] agree;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [4:0] count;
    /* verilator lint_on UNUSEDSIGNAL */

    agree = candidate_inverted ? agree_inv_g[candidate_rotation] : agree_norm_g[candidate_rotation];
    count = candidate_inverted ? count_inv_g[candidate_rotation] : count_norm_g[candidate_rotation];
    reference_valid_h  <= valid_g && !hold;
    reference_at_h     <= position_g == candidate_position;
    reference_fields_h <= agree != 4'd0 && count[4];
    reference_test_h   <= enough_g[candidate_rotation]
                       && (candidate_inverted ? match_inv_g[candidate_rotation] : match_norm_g[candidate_rotation]);
    reference_any_all_h  <= |qualify_g_full;
    reference_any_free_h <= |(qualify_g_full & ~lock_match_g);
    reference_rotation_free_h <= lowest(qualify_g_full[2:0] & ~lock_match_g[2:0]);
    candidate_created    <= new_candidate;
  end

  for (genvar r = 0; r < 4; r++) begin : g_reference
    logic [3:0] count;

    assign count = hit_inv_g[r] ? count_inv_g[r][3:0] : count_norm_g[r][3:0];

    always_ff @(posedge clk) begin
      reference_inverted_h[r] <= hit_inv_g[r];
      reference_id_h[r]       <= encode4(hit_inv_g[r] ? agree_inv_g[r][3:1] : agree_norm_g[r][3:1]);
      reference_mfc_next_h[r] <= count + 4'd1;
    end
  end

  always_comb begin
    reference_at     = reference_valid_h && candidate_valid && !candidate_created && reference_at_h;
    reference_step   = reference_at && candidate_hit_h && !reference_fields_h;
    reference_lock   = reference_at && candidate_hit_h && reference_fields_h && reference_test_h && !locked;
    reference_relock = reference_at && candidate_hit_h && reference_fields_h && reference_test_h && locked && last_miss;
    reference_keep   = reference_at && candidate_hit_h && reference_fields_h && !reference_lock && !reference_relock;
    reference_new    = (on_lock ? reference_any_free_h : reference_any_all_h) && reference_valid_h && !candidate_valid;
    reference_rotation = on_lock ? rotation_free_h : rotation_all_h;
  end

  always @(posedge clk) begin
    if (!hold && candidate_open != (candidate_valid && !candidate_created))
      $error("open candidate flag is %0d against valid %0d, created %0d", candidate_open, candidate_valid,
             candidate_created);
    if (!hold && (at_candidate != reference_at || lock_set != (reference_lock || reference_relock)
                  || relock_now != reference_relock || new_candidate != reference_new
                  || (reference_keep && !(at_candidate && candidate_full_h))
                  || (reference_step && !(at_candidate && candidate_hit_h && !candidate_full_h))))
      $error("gathered candidate rules disagree at position %0d", position_h);
    if (!hold && new_candidate && on_lock && rotation_free_h != reference_rotation_free_h)
      $error("rotation without the locked hypothesis %0d, %0d with the current lock", rotation_free_h,
             reference_rotation_free_h);
    if (!hold && new_candidate
        && ((on_lock ? inverted_free_h : inverted_all_h) != reference_inverted_h[reference_rotation]
            || (on_lock ? id_free_h : id_all_h) != reference_id_h[reference_rotation]
            || (on_lock ? mfc_next_free_h : mfc_next_all_h) != reference_mfc_next_h[reference_rotation]))
      $error("new candidate chosen ahead disagrees at position %0d", position_h);
  end
`endif

  // lock check at p-1, p, p+1
  logic       restart_now, check_now;
  decision_t  decision;
  /* verilator lint_off UNUSEDSIGNAL */
  sample_t    marker_sample;            // its hit flag is implied by the decision
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0] marker_slot;          // 0 this position, 1 one back, 2 two back
  logic       id_bad, loss;

  always_comb begin
    restart_now = valid_g && restart_g;
    check_now   = valid_g && locked && armed && !restart_g;

    if (window[0].hit) begin
      decision = HIT;    marker_sample = window[0]; marker_slot = 2'd1;
    end else if (window[1].hit && !sample_g.hit) begin
      decision = EARLY;  marker_sample = window[1]; marker_slot = 2'd2;
    end else if (!window[1].hit && sample_g.hit) begin
      decision = LATE;   marker_sample = sample_g;  marker_slot = 2'd0;
    end else begin
      decision = MISS;   marker_sample = window[0]; marker_slot = 2'd1;
    end
    id_bad = !marker_sample.agree;
  end

  // Work out the decision a cycle ahead for either hit of the newest sample,
  // so that only that hit and its ID agreement remain in front of the lock
  // flag. The two older samples are then window[0] and window[1].
  logic        late_if_hit, miss_if_hit, bad_if_hit, miss_if_none, bad_if_none;
  logic [12:0] position_if_hit, position_if_none;

  always_ff @(posedge clk) begin
    if (valid_g) begin
      position_if_hit  <= sample_g.hit || window[0].hit ? sample_g.position : position_f;
      position_if_none <= !sample_g.hit && window[0].hit ? window[0].position : sample_g.position;
      late_if_hit  <= !sample_g.hit && !window[0].hit;
      miss_if_hit  <= !sample_g.hit && window[0].hit;
      bad_if_hit   <= !sample_g.agree;
      miss_if_none <= !sample_g.hit && !window[0].hit;
      bad_if_none  <= !sample_g.hit && window[0].hit ? !window[0].agree : !sample_g.agree;
    end
  end

  // ID disagreement at the marker, from the same terms as the loss
  logic id_bad_ahead;

  assign id_bad_ahead = sample_g.hit ? (late_if_hit ? !sample_g.agree : bad_if_hit) : bad_if_none;

  always_comb begin
    if (sample_g.hit && late_if_hit)
      loss = !sample_g.agree && id_limit;
    else if (sample_g.hit)
      loss = (miss_if_hit && miss_limit) || (bad_if_hit && id_limit);
    else
      loss = (miss_if_none && miss_limit) || (bad_if_none && id_limit);
  end

  // Form the lock flag from gates, with no enable, because its enable
  // arrived late and the flag was placed far from the tracker.
  always_ff @(posedge clk)
    locked <= !(restart_now || hold) && (lock_set || (locked && !(check_now && loss)));

`ifndef SYNTHESIS
  // the loss and marker position worked out ahead agree with the decision
  always @(posedge clk) begin
    if (check_now && loss != ((decision == MISS && miss_limit) || (id_bad && id_limit)))
      $error("loss worked out ahead is %0d against the decision %0d", loss, decision);
    if (check_now && id_bad_ahead != id_bad)
      $error("ID disagreement worked out ahead is %0d against %0d", id_bad_ahead, id_bad);
    if (check_now && (sample_g.hit ? position_if_hit : position_if_none) != marker_sample.position)
      $error("marker position worked out ahead is %0d against %0d", sample_g.hit ? position_if_hit : position_if_none,
             marker_sample.position);
  end
`endif

  // decision records, consumed when their word leaves the delay line
  logic       check_loss, check_id_bad;
  decision_t  check_kind;
  logic [5:0] check_errors;
  logic [3:0] check_mfc;
  logic       lock_relock;
  logic [1:0] lock_record_rotation, lock_record_id;
  logic       lock_record_inverted;
  logic [5:0] lock_errors;
  logic [3:0] lock_record_mfc;
  logic [12:0] payload_last_g, lock_record_payload_last;
  logic [2:0] check_set;
  logic       restart_set;

  // The payload length follows the restarts at this stage, so that a lock
  // taken just before a restart keeps the length of its own frames.
  always_ff @(posedge clk)
    if (restart_now) payload_last_g <= frame_length - 13'(OVERHEAD + 1);

  // Compare the expected position a stage early. A check moves
  // lock_position by at most one from p while position_f is at p+2, so the
  // compare is stale only after a lock, which puts lock_position two
  // positions behind position_f and is taken as no match. The lock is
  // applied a cycle later from its own register, because lock_set reached
  // the compare across the tracker.
  logic at_lock_compare, lock_taken, at_lock_g;

  always_ff @(posedge clk) begin
    at_lock_compare <= position_f == lock_position;
    lock_taken      <= lock_set;
  end

  assign at_lock_g = at_lock_compare && !lock_taken;

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (valid_g && locked && !restart_g && at_lock_g != (position_g == lock_position))
      $error("expected position compared early is %0d, against %0d", at_lock_g, position_g == lock_position);
  end
`endif

  // A lock taken by the stage behind overrides every state update of this
  // check, so only its marker has to be suppressed.
  always_comb begin
    check_set              = '0;
    check_set[marker_slot] = check_now && !lock_set;
    restart_set            = restart_now && (locked || lock_set);
  end

  always_ff @(posedge clk) begin
    candidate_open <= candidate_valid && !candidate_drop && !lock_set && !(restart_now || hold);

    if (valid_g) window <= {window[0], sample_g};

    // lock check
    if (check_now) begin
      check_kind    <= decision;
      check_loss    <= loss;
      check_id_bad  <= id_bad_ahead;
      check_errors  <= marker_sample.errors;
      check_mfc     <= lock_mfc + 4'd1;
      lock_mfc      <= lock_mfc + 4'd1;
      lock_position <= sample_g.hit ? position_if_hit : position_if_none;
      miss_run      <= decision == MISS ? (miss_run == 4'hF ? miss_run : miss_run + 4'd1) : 4'd0;
      id_run        <= id_bad_ahead ? (id_run == 4'hF ? id_run : id_run + 4'd1) : 4'd0;
      last_miss     <= decision == MISS;
    end
    armed <= valid_g && locked && !check_now && at_lock_g;

    // Compare with p here rather than a cycle later, correcting for a late
    // slip decided now and for a lock taken by the stage behind.
    lock_here_h <= !lock_set && (at_lock_g || (check_now && decision == LATE));

    // candidate rules
    if (candidate_drop) candidate_valid <= 1'b0;
    // Load the count and ID at every visit, a drop and a lock included,
    // because neither is read again before the next candidate loads both.
    // This keeps the candidate outcome off their enables.
    if (at_candidate) candidate_mfc_next <= candidate_full_h ? candidate_mfc_h + 4'd1 : candidate_mfc_next + 4'd1;
    if (at_candidate && candidate_full_h) candidate_id <= candidate_decoded_h;
    if (new_candidate) begin
      candidate_valid    <= 1'b1;
      candidate_position <= position_h;
    end

    // Load the data of a new candidate in every cycle without a candidate,
    // because none of it is read before one is taken. This keeps
    // new_candidate off the data of the candidate.
    if (!candidate_valid) begin
      candidate_rotation <= on_lock ? rotation_free_h : rotation_all_h;
      candidate_inverted <= on_lock ? inverted_free_h : inverted_all_h;
      candidate_select   <= on_lock ? select_free_h : select_all_h;
      candidate_id       <= on_lock ? id_free_h : id_all_h;
      candidate_mfc_next <= on_lock ? mfc_next_free_h : mfc_next_all_h;
    end
    if (lock_set) begin
      candidate_valid      <= 1'b0;
      armed                <= 1'b0;
      lock_position        <= position_h;
      lock_select          <= candidate_select;
      lock_agree_select    <= agree_select(candidate_select, candidate_id);
      lock_mfc             <= candidate_mfc_h;
      miss_run             <= '0;
      id_run               <= '0;
      last_miss            <= 1'b0;
      lock_relock          <= relock_now;
      lock_record_rotation <= candidate_rotation;
      lock_record_inverted <= candidate_inverted;
      lock_record_id       <= candidate_id;
      lock_record_mfc      <= candidate_mfc_h;
      lock_record_payload_last <= payload_last_g;
      lock_errors          <= candidate_errors_h;
    end

    // a restart clears lock and candidate
    if (restart_now || hold) begin
      armed           <= 1'b0;
      last_miss       <= 1'b0;
      candidate_valid <= 1'b0;
    end
  end

`ifndef SYNTHESIS
  // the one-hot hypothesis is that of the lock record
  always @(posedge clk) begin
    if (locked && (lock_select != 8'd1 << {lock_record_inverted, lock_record_rotation}
                   || lock_agree_select != 32'd1 << {lock_record_inverted, lock_record_rotation, lock_record_id}))
      $error("one-hot lock hypothesis %h, %h disagrees with the lock record", lock_select, lock_agree_select);
  end

  // No metric address is read while its write is pending. A read in the
  // first pass of an epoch counts as zero, and the pending write of the
  // older epoch lands before the new epoch writes the address, so such a
  // read is left out. Two restarts a few cycles apart, as when a second
  // configuration set follows the first, give one.
  always @(posedge clk) begin
    if (!hold && !(!started || length_restart || (fresh_b && !at_last)) && ((valid_b && position_b == position_next) || (valid_c && position_c == position_next)
                 || (valid_d && position_d == position_next) || (valid_e && position_e == position_next)
                 || (valid_f && position_f == position_next) || (valid_g && position_g == position_next)))
      $error("metric RAM address %0d read while its write is pending", position_next);
  end

  // Number the epochs without wrapping and note the epoch of every metric
  // write, so that a count left from an older epoch is caught when it is used.
  int unsigned epoch_serial = 1;
  int unsigned serial_c, serial_d, serial_e, serial_f, serial_g;
  int unsigned written_serial [8192];

  initial for (int i = 0; i < 8192; i++) written_serial[i] = 0;

  always @(posedge clk) begin
    if (epoch_start) epoch_serial <= epoch_serial + 1;
    {serial_c, serial_d, serial_e, serial_f, serial_g} <= {epoch_serial, serial_c, serial_d, serial_e, serial_f};
    if (valid_g) written_serial[position_g] <= serial_g;
    if (valid_f && stored_f != '0 && written_serial[position_f] != serial_f)
      $error("stale metric word at position %0d counted, written in epoch %0d, read in epoch %0d",
             position_f, written_serial[position_f], serial_f);
  end
`endif

  // delay line flags, aligned with raw[7] to raw[10]
  logic [10:7] flag_check, flag_restart;
  logic [10:8] flag_lock;
  logic [10:7][1:0] flag_generation;

  // Delay the generation as the markers are, so that a report found before
  // a restart leaves with the generation of its own epoch.
  always_ff @(posedge clk) flag_generation <= {flag_generation[9:7], generation_g};

  always_ff @(posedge clk) begin
    flag_check   <= {flag_check[9], flag_check[8] | check_set[2], flag_check[7] | check_set[1], check_set[0]};
    flag_lock    <= {flag_lock[9:8], lock_set};
    flag_restart <= {flag_restart[9:7], restart_set};
    if (hold) begin
      flag_check   <= '0;
      flag_lock    <= '0;
      flag_restart <= '0;
    end
  end

  // buffer word side
  logic       out_locked, out_inverted;
  logic [1:0] out_rotation, out_id;
  logic [3:0] out_mfc;
  logic [12:0] payload_index, payload_last;
  logic        payload_open, payload_quarter;
  logic [3:0] crc;
  logic       tick_pending, gate_pending;

  logic [7:0] pair;
  logic [3:0][3:0] symbol;
  logic       entry_lock, entry_check, entry_restart, entry_loss;
  logic       word_locked, word_marker, word_miss, word_id_bad, word_payload, word_close, word_gated;
  logic [1:0] word_rotation, rotation_next;
  logic       accept, tick_now, close_ready;
  logic       accept_ahead;
  logic       word_flow;
  logic       word_drop = 1'b1;
  logic [3:0] crc_term;
  logic [3:0][3:0] symbol_ahead;

  // Register the rotation of the next word, because the lock entry reached
  // the symbol mux in front of the check word too late. The lock record is
  // written three cycles before its entry, so it is steady by then.
  assign rotation_next = !hold && (flag_lock[9] || entry_lock) ? lock_record_rotation : out_rotation;

  always_ff @(posedge clk) word_rotation <= rotation_next;

  // A marker word carries the lane's move flag, polarity and ID in place of
  // its symbol, so that the core can check every marker against the lane
  // map and flag every frame in which the delay moved. Take the polarity and
  // ID a cycle ahead in the same way as the rotation.
  logic [2:0] marker_map;

  always_ff @(posedge clk)
    marker_map <= !hold && (flag_lock[9] || entry_lock) ? {lock_record_inverted, lock_record_id}
                                                         : {out_inverted, out_id};

  // The move flag of a marker covers the moves from 32 cycles before the
  // previous marker word to this one. A move reaches the buffer words about
  // 11 cycles after it is marked here, so the frame in which a move shifts
  // the lane's bits always ends on a flagged marker. A new frame length
  // restarts the search without the hold, so it clears the flag too.
  logic       stepped_local;
  logic [4:0] step_recent;
  logic       step_pending;

  always_ff @(posedge clk) begin
    stepped_local <= delay_stepped;
    if (hold || length_restart) begin
      step_recent  <= '0;
      step_pending <= 1'b0;
    end else begin
      step_recent  <= stepped_local ? 5'd31 : step_recent - 5'(step_recent != '0);
      step_pending <= stepped_local || (word_marker ? step_recent != '0 : step_pending);
    end
  end

  // Prepare the payload and clear terms of the check word from the flags a
  // stage ahead, because the entry flags reached the CRC and the check send
  // through several LUT levels. Any entry stops the payload flow. A check
  // loss is taken from the flag one place up the delay line, because
  // check_loss is written with the check and the next check is a frame
  // later. The clear covers the hold too, from the release flag that the
  // hold follows.
  always_ff @(posedge clk) begin
    word_flow <= !hold && word_locked && !(flag_lock[9] || flag_check[9] || flag_restart[9]);
    word_drop <= !released || hold || !word_locked || flag_lock[9] || flag_restart[9]
              || (flag_check[9] && check_loss);
  end

  // Prepare the accept of the error gate from the flags in the same way,
  // because the entry flags reached the reset of the buffer word late.
  always_ff @(posedge clk)
    accept_ahead <= !hold && (flag_lock[9] || (flag_check[9] && !check_loss && check_kind != MISS));

  // Take the symbol term of the CRC a cycle ahead, and its value for every
  // rotation a cycle before that, from the words that shift into the pair.
  // The CRC is linear, so the update only adds the shifted remainder, and a
  // close takes the term alone.
  logic [3:0][3:0] rotation_term;

  always_comb begin
    logic [7:0] pair_ahead;
    pair_ahead = {raw[8], raw[9]};
    for (int r = 0; r < 4; r++)
      symbol_ahead[r] = {pair_ahead[r], pair_ahead[r+1], pair_ahead[r+2], pair_ahead[r+3]};
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) rotation_term[r] <= crc4_symbol(4'd0, symbol_ahead[r]);
    crc_term <= rotation_term[rotation_next];
  end

  always_comb begin
    pair = {raw[10], raw[11]};
    for (int r = 0; r < 4; r++) symbol[r] = {pair[r], pair[r+1], pair[r+2], pair[r+3]};

    entry_lock    = flag_lock[10];
    entry_check   = flag_check[10];
    entry_restart = flag_restart[10];
    entry_loss    = (entry_check && check_loss) || entry_restart;

    word_locked   = entry_lock || (out_locked && !entry_loss);
    word_marker   = entry_lock || (entry_check && !check_loss);
    word_miss     = !entry_lock && word_marker && check_kind == MISS;
    word_id_bad   = !entry_lock && word_marker && check_id_bad;
    word_payload  = word_flow && payload_open;

    tick_now    = tick_pending || (tick_event && out_locked);
    close_ready = payload_quarter && (tick_pending || tick_event);
    word_close  = word_payload && close_ready;

    accept     = accept_ahead;
    word_gated = lane_control.err_gate && (gate_pending || error_event) && !accept && !hold;
  end

`ifndef SYNTHESIS
  // the registered rotation is that of the word being written
  always @(posedge clk) begin
    if (!hold && word_rotation != (entry_lock ? lock_record_rotation : out_rotation))
      $error("word rotation %0d registered ahead, %0d in use", word_rotation,
             entry_lock ? lock_record_rotation : out_rotation);
    if (!hold && word_flow != (word_locked && !word_marker))
      $error("payload flow %0d prepared ahead, %0d in use", word_flow, word_locked && !word_marker);
    if (word_drop != (hold || !word_locked || entry_lock))
      $error("check word clear %0d prepared ahead, %0d in use", word_drop, hold || !word_locked || entry_lock);
    if (!hold && accept_ahead != (entry_lock || (entry_check && !check_loss && check_kind != MISS)))
      $error("gate accept %0d prepared ahead, %0d in use", accept_ahead,
             entry_lock || (entry_check && !check_loss && check_kind != MISS));
    if (!hold && payload_quarter != (payload_index[1:0] == 2'd0))
      $error("payload quarter flag %0d at index %0d", payload_quarter, payload_index);
    if (!hold && crc_term != crc4_symbol(4'd0, symbol[word_rotation]))
      $error("CRC term %h prepared ahead, %h in use", crc_term, crc4_symbol(4'd0, symbol[word_rotation]));
    if (!hold && word_close != (word_payload && payload_index[1:0] == 2'd0 && tick_now && !entry_lock))
      $error("check word close %0d, %0d in use", word_close,
             word_payload && payload_index[1:0] == 2'd0 && tick_now && !entry_lock);
  end
`endif

  // Mask rather than choose zero, so that these registers get no reset net.
  logic [5:0] entry_errors;

  assign entry_errors = (entry_lock ? lock_errors : check_errors) & {6{entry_lock || entry_check}};

  // word info for the report a cycle later
  logic        info_report, info_locked, info_inverted, info_miss, info_id_bad;
  logic [1:0]  info_id, info_rotation, info_slip, info_generation;
  logic [3:0]  info_mfc;
  logic [5:0]  info_errors;

  always_ff @(posedge clk) begin
    if (hold) begin
      out_locked    <= 1'b0;
      tick_pending  <= 1'b0;
      gate_pending  <= 1'b0;
      payload_index   <= '0;
      payload_open    <= 1'b0;
      payload_quarter <= 1'b1;
    end else begin
      if (entry_lock) payload_last <= lock_record_payload_last;
      out_locked <= word_locked;
      if (entry_lock) begin
        out_rotation <= lock_record_rotation;
        out_inverted <= lock_record_inverted;
        out_id       <= lock_record_id;
        out_mfc      <= lock_record_mfc;
      end else if (entry_check) begin
        out_mfc <= check_mfc;
      end

      // Keep the payload index and its multiple of 4 as a flag of its own,
      // because the index bits reached the CRC through the check word close.
      if (word_marker) begin
        payload_index   <= '0;
        payload_open    <= 1'b1;
        payload_quarter <= 1'b1;
      end else if (word_payload) begin
        payload_index   <= payload_index + 13'd1;
        payload_open    <= payload_index != payload_last;
        payload_quarter <= payload_index[1:0] == 2'd3;
      end

      tick_pending <= !word_drop && !word_close && tick_now;

      gate_pending <= lane_control.err_gate && (gate_pending || error_event) && !accept;
    end
  end

  // Update the input check word under an enable, and clear it with a mask
  // rather than a reset, so that the payload flags drive only the enable.
  always_ff @(posedge clk)
    if (word_drop || word_payload)
      crc <= {4{!word_drop}} & (close_ready ? crc_term : crc4_symbol(crc, 4'd0) ^ crc_term);

  // The data-valid gate acts in the cycle it is seen, so it bypasses the word register.
  logic [8:0] word_q;

  assign buffer_word = lane_control.lane_reset && lane_control.dv_gate ? 9'd0 : word_q;

  always_ff @(posedge clk) begin
    if (rst || word_gated)
      word_q <= '0;
    else
      word_q <= {word_locked, word_close, word_id_bad, word_miss, word_marker,
                 word_marker ? {step_pending, marker_map} : word_locked ? symbol[word_rotation] : symbol[0]};

    check_send     <= !hold && word_close && !check_busy;
    check_crc      <= crc;
    check_sequence <= tick_count;

    // gated miss markers are not written, so they are not reported
    info_report   <= !hold && ((word_marker && !word_gated) || entry_loss && (out_locked || entry_lock));
    info_locked   <= word_locked;
    info_id       <= entry_lock ? lock_record_id : out_id;
    info_inverted <= entry_lock ? lock_record_inverted : out_inverted;
    info_rotation <= word_rotation;
    info_mfc      <= entry_lock ? lock_record_mfc : entry_check ? check_mfc : out_mfc;
    info_slip     <= {2{!entry_lock && entry_check}} & {check_kind == LATE, check_kind == EARLY};
    info_miss     <= !entry_lock && entry_check && check_kind == MISS;
    info_id_bad   <= !entry_lock && entry_check && check_id_bad;
    info_errors   <= entry_errors;
    info_generation <= flag_generation[10];

    events             <= '0;
    if (!hold) begin
      events.frame       <= entry_lock || entry_check;
      events.sync_errors <= entry_errors;
      events.miss        <= entry_check && check_kind == MISS;
      events.slip_early  <= entry_check && check_kind == EARLY;
      events.slip_late   <= entry_check && check_kind == LATE;
      events.loss        <= (entry_lock && lock_relock) || (entry_check && check_loss)
                         || (entry_restart && out_locked);
    end
  end

  // A marker report is dropped while the previous one is unacknowledged. A
  // loss report is held until it can be sent, and drops the reports behind it.
  logic loss_waiting;

  always_ff @(posedge clk) begin
    report_send <= 1'b0;
    if (hold) begin
      loss_waiting <= 1'b0;
    end else if (loss_waiting) begin
      report_send  <= !report_busy;
      loss_waiting <= report_busy;
    end else if (info_report) begin
      report_send     <= !report_busy;
      loss_waiting    <= report_busy && !info_locked;
      report.locked   <= info_locked;
      report.address  <= write_address;
      report.id       <= info_id;
      report.inverted <= info_inverted;
      report.rotation <= info_rotation;
      report.mfc      <= info_mfc;
      report.slip     <= info_slip;
      report.miss     <= info_miss;
      report.id_bad   <= info_id_bad;
      report.errors   <= info_errors;
      report.generation <= info_generation;
    end
  end

endmodule
