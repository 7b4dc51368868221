// Marker barrier of the readers

module marker_barrier
  import tineola_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  input  logic            load,
  input  logic            running,
  input  logic [3:0]      lane_enable,
  input  logic [12:0]     frame_length,

  input  logic [3:0]      head_ready,      // valid, or lane not enabled
  input  logic [3:0]      head_marker,     // marker, or lane not enabled
  input  logic [3:0][8:0] head_word,
  output logic [3:0]      pass,            // lane takes its head, if it holds one

  // one entry per advancing cycle
  output logic            step,
  output logic            marker_release,
  output logic            first_release,
  output logic            hold,
  output logic            payload,
  output logic            beat_last,
  output logic [3:0][3:0] symbol,
  output logic [3:0]      marker_miss,
  output logic [3:0]      marker_id_bad,
  output logic [3:0]      marker_moved,    // the lane's delay moved in the frame that the marker ends
  output logic [3:0]      tick,
  output logic [3:0]      mismatch,
  output logic            mismatch_step    // step with a mismatch on any lane
);

  logic [3:0]         marker;

  // Keep the per-lane terms of the pass as nets of their own, so that
  // synthesis maps each in one LUT level instead of sharing a deeper tree.
  (* keep *) logic [3:0] others_ready;
  (* keep *) logic [3:0] others_marker;

  // Keep the terms of the mismatch apart for the same reason. The zone
  // flags come from registers only and meet the head flags one LUT before
  // the register.
  (* keep *) logic       early_armed;
  (* keep *) logic       late_armed;
  (* keep *) logic       any_marker;
  logic               all_valid, all_marker, advance;
  logic [3:0]         holding;
  logic signed [13:0] remaining;
  logic signed [13:0] restart_count;
  logic               first;
  logic               held_before;
  logic               early_zone, boundary_passed, payload_zone;
  logic [3:0]         early_lanes, late_lanes;

  // Advance together, markers wait for each other. The decision closes the
  // loop through every reader's head in one cycle, so each lane's pass is
  // formed from the other lanes' ready and marker flags and its own marker
  // flag only. A lane takes its head when it holds one and passes. A lane
  // that is not enabled holds no head, so its pass has no effect.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) marker[lane] = lane_enable[lane] && head_word[lane][WORD_MARKER];
    all_valid  = &head_ready;
    all_marker = &head_marker;
    advance    = running && all_valid;
    holding    = all_marker ? 4'b0 : marker;
    for (int lane = 0; lane < 4; lane++) begin
      others_ready[lane]  = running;
      others_marker[lane] = 1'b1;
      for (int other = 0; other < 4; other++)
        if (other != lane) begin
          others_ready[lane]  = others_ready[lane] && head_ready[other];
          others_marker[lane] = others_marker[lane] && head_marker[other];
        end
      pass[lane] = others_ready[lane] && (!head_marker[lane] || others_marker[lane]);
    end
  end

  // Count down to the expected boundary. A remaining count of 0 is the
  // expected marker, -1 the last cycle a late marker is accepted.
  assign early_zone      = !remaining[13] && remaining[12:1] != 12'd0;
  assign boundary_passed = remaining[13];
  assign payload_zone    = !remaining[13] && remaining[12:0] >= 13'(OVERHEAD);

  // Take the frame length at the commit, so that a new length written
  // while the subcarrier runs cannot change the frames of the old one.
  always_ff @(posedge clk) begin
    if (load) restart_count <= 14'(frame_length) - 14'sd1;
  end

  always_ff @(posedge clk) begin
    if (rst || load) begin
      remaining   <= -14'sd1;
      first       <= 1'b1;
      held_before <= 1'b0;
    end else if (advance) begin
      remaining   <= all_marker ? restart_count : remaining - 14'sd1;
      first       <= first && !all_marker;
      held_before <= |holding;
    end
  end

  // Charge early markers to their lanes, late ones to the lanes without.
  // Some enabled lane has no marker whenever not all are at a marker, so a
  // late mismatch needs only the armed flag and the marker test.
  always_comb begin
    early_armed = early_zone && !first;
    late_armed  = held_before || boundary_passed;
    any_marker  = |marker;
    early_lanes = early_armed ? marker : 4'b0;
    late_lanes  = (late_armed && !all_marker) ? lane_enable & ~marker : 4'b0;
  end

  // register the entry for the deframer
  always_ff @(posedge clk) begin
    if (rst) begin
      step          <= 1'b0;
      mismatch_step <= 1'b0;
    end else begin
      step          <= advance;
      mismatch_step <= advance && ((early_armed && any_marker) || (late_armed && !all_marker));
    end
    marker_release <= all_marker;
    first_release  <= first;
    hold           <= |holding;
    payload        <= payload_zone && !all_marker;
    beat_last      <= remaining[1:0] == 2'd0;
    mismatch       <= early_lanes | late_lanes;
    for (int lane = 0; lane < 4; lane++) begin
      symbol[lane]        <= head_word[lane][3:0];
      marker_miss[lane]   <= marker[lane] && head_word[lane][WORD_MISS];
      marker_id_bad[lane] <= marker[lane] && head_word[lane][WORD_ID_BAD];
      marker_moved[lane]  <= marker[lane] && head_word[lane][WORD_MOVED];
      tick[lane]          <= lane_enable[lane] && head_word[lane][WORD_TICK];
    end
  end

`ifndef SYNTHESIS
  // check that a commit starts every enabled lane on a marker
  always_ff @(posedge clk) begin
    if (!rst && !load && advance && first && !all_marker)
      $error("first words after a commit carry markers on lanes %b of %b", marker, lane_enable);
  end
`endif

endmodule
