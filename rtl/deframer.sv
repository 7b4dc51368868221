// Crossbar and deframer

module deframer
  import tineola_pkg::*;
(
  input  logic            clk,
  input  logic            rst,

  // commit and control
  input  logic            load,
  input  logic [3:0]      commit_mfc,
  input  logic [3:0]      lane_enable,
  input  lane_map_t [3:0] lane_map,
  input  logic            running,
  input  logic            squelch,
  input  logic            fifo_ready,

  // start condition
  input  logic            arm,
  input  logic            start_value_enable,
  input  logic [3:0]      start_value,
  output logic            started,

  // entries from the barrier
  input  logic            step,
  input  logic            marker_release,
  input  logic            first_release,
  input  logic            hold,
  input  logic            payload,
  input  logic            beat_last,
  input  logic [3:0][3:0] symbol,
  input  logic [3:0]      marker_miss,
  input  logic [3:0]      marker_id_bad,
  input  logic [3:0]      marker_moved,
  input  logic [3:0]      tick,

  output logic            fifo_write,
  output beat_t           fifo_word,
  output logic [3:0]      frame_mfc
);

  logic [3:0][3:0] select;
  logic [15:0]     symbol_time;
  logic [47:0]     assembly;
  logic [3:0]      assembly_tick;
  logic [63:0]     held_data;
  logic [3:0]      held_tick;
  logic            held_sof;
  logic            held_valid;
  logic            sending;
  logic            sof_pending;
  logic            slipped;
  logic            opening_bad;
  logic            armed;
  logic [3:0]      next_mfc;
  logic            start_now;
  logic            start_match_same, start_match_next;
  logic            closing_error;

  // Copy the core reset into the deframer a cycle late, because the shared
  // reset reached the beat enables too late. The output FIFO refuses writes
  // through the whole core reset, and the arm pulse of the release and the
  // first commit come later than the copy's release. The copies of the four
  // subcarriers have the same input, so keep stops synthesis from merging
  // them into one register that feeds every deframer.
  logic            reset_copy;

  (* keep *)
  always_ff @(posedge clk) reset_copy <= rst;

  // route every lane to its slot
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      for (int slot = 0; slot < 4; slot++)
        select[lane][slot] <= lane_enable[lane] && lane_map[lane].slot == 2'(slot);
  end

  always_comb begin
    symbol_time = '0;
    for (int slot = 0; slot < 4; slot++)
      for (int lane = 0; lane < 4; lane++)
        if (select[lane][slot])
          symbol_time[4*slot +: 4] = symbol[lane] ^ {lane_map[lane].inverted, 3'b000};
  end

  // Compare the start value a cycle ahead. The count changes only at a
  // commit or a release, and the next release is always several cycles away.
  always_ff @(posedge clk) begin
    start_match_same <= frame_mfc == start_value;
    start_match_next <= frame_mfc + 4'd1 == start_value;
  end

  assign next_mfc  = first_release ? frame_mfc : frame_mfc + 4'd1;
  assign start_now = armed &&
                     (!start_value_enable || (first_release ? start_match_same : start_match_next));

  always_ff @(posedge clk) begin
    if (reset_copy) begin
      armed   <= 1'b0;
      started <= 1'b0;
    end else begin
      if (arm && !started) armed <= 1'b1;
      if (running && !squelch && step && marker_release && !started && start_now) begin
        started <= 1'b1;
        armed   <= 1'b0;
      end
    end
  end

  assign closing_error = slipped || |marker_miss || |marker_id_bad || |marker_moved || opening_bad;

  // frames, beats and the held beat
  always_ff @(posedge clk) begin
    fifo_write <= 1'b0;
    if (load) frame_mfc <= commit_mfc;

    if (reset_copy || !running) begin
      held_valid <= 1'b0;
      sending    <= 1'b0;
    end else if (squelch) begin
      fifo_write <= sending && held_valid && fifo_ready;
      fifo_word  <= '{tick: held_tick, err: 1'b1, eof: 1'b1, sof: held_sof, data: held_data};
      held_valid <= 1'b0;
      sending    <= 1'b0;
    end else if (step) begin
      if (marker_release) begin
        fifo_write     <= !first_release && sending && held_valid && fifo_ready;
        fifo_word      <= '{tick: held_tick, err: closing_error, eof: 1'b1, sof: held_sof, data: held_data};
        held_valid     <= 1'b0;
        frame_mfc      <= next_mfc;
        sending        <= (started || start_now) && fifo_ready;
        opening_bad    <= |marker_id_bad || |marker_miss;
        slipped        <= 1'b0;
        sof_pending    <= 1'b1;
        assembly_tick  <= '0;
      end else begin
        if (hold) slipped <= 1'b1;
        if (payload) begin
          assembly      <= {symbol_time, assembly[47:16]};
          assembly_tick <= beat_last ? 4'b0 : assembly_tick | tick;
          if (beat_last) begin
            fifo_write  <= sending && held_valid && fifo_ready;
            fifo_word   <= '{tick: held_tick, err: 1'b0, eof: 1'b0, sof: held_sof, data: held_data};
            held_data   <= {symbol_time, assembly};
            held_tick   <= assembly_tick | tick;
            held_sof    <= sof_pending;
            held_valid  <= 1'b1;
            sof_pending <= 1'b0;
          end
        end
      end
      if (!fifo_ready) sending <= 1'b0;
    end else if (!fifo_ready) begin
      sending <= 1'b0;
    end
  end

endmodule
