// Rate and fill monitors of the full-length runs
`timescale 1ps/1ps

// Payload rate of each subcarrier over its whole frames, from its second
// out_sof to its last, and the out_clk_p rate. The first frame after a
// commit leaves later than the frames behind it by the commit latency, so
// it is left out.
module bus_rate_monitor (
  input logic       clock,
  input logic       valid,
  input logic [1:0] sc,
  input logic       sof
);

  int     sofs [4];
  longint first_sof [4];
  longint last_sof [4];
  longint beats [4];
  longint beats_at_last [4];
  int     frames [4];
  longint first_edge = -1;
  longint last_edge = 0;
  longint edges = 0;
  longint valid_cycles = 0;

  initial
    for (int s = 0; s < 4; s++) begin
      sofs[s] = 0;
      first_sof[s] = -1;
      last_sof[s] = -1;
      beats[s] = 0;
      beats_at_last[s] = 0;
      frames[s] = 0;
    end

  // count beats and frame starts on the receiver's edge
  always @(posedge clock) begin
    if (first_edge < 0) first_edge = $time;
    last_edge = $time;
    edges++;
    if (valid === 1'b1) begin
      valid_cycles++;
      if (sof === 1'b1) begin
        sofs[sc]++;
        if (sofs[sc] == 2) begin
          first_sof[sc] = $time;
          beats[sc] = 0;
        end else if (sofs[sc] > 2) begin
          frames[sc]++;
          last_sof[sc] = $time;
          beats_at_last[sc] = beats[sc];
        end
      end
      beats[sc]++;
    end
  end

  final begin
    real total;
    total = 0.0;
    for (int s = 0; s < 4; s++) begin
      if (frames[s] > 0) begin
        real rate;
        rate = 64.0 * real'(beats_at_last[s]) / real'(last_sof[s] - first_sof[s]) * 1.0e3;
        total += rate;
        $display("full-length: subcarrier %0d, %0d frames, %0d beats from %0.3f to %0.3f us, payload %0.6f Gb/s",
                 s, frames[s], beats_at_last[s], real'(first_sof[s]) / 1.0e6, real'(last_sof[s]) / 1.0e6,
                 rate);
      end else begin
        $display("full-length: subcarrier %0d, no whole frame between two out_sof", s);
      end
    end
    $display("full-length: bus payload %0.6f Gb/s", total);
    if (edges > 1)
      $display("full-length: out_clk_p %0.4f MHz over %0d edges, %0d valid beats",
               real'(edges - 1) / real'(last_edge - first_edge) * 1.0e6, edges, valid_cycles);
  end

endmodule

// Largest skew buffer fill behind a reader, in words
module reader_fill_monitor (
  input logic        clk,
  input logic        enable,
  input logic        load,
  input logic [10:0] fill,
  input logic        overflow
);

  int   high_water = 0;
  int   overflows = 0;
  logic loaded = 1'b0;

  // Skip the cycle after a load, because the registered fill of that cycle
  // still counts from the address before the load.
  always @(posedge clk) begin
    if (enable && !load && !loaded && int'(fill) > high_water) high_water = int'(fill);
    if (overflow) overflows++;
    loaded = load;
  end

  final
    $display("full-length: skew buffer fill high-water %0d words, %0d overflow cycles, %m",
             high_water, overflows);

endmodule

// Largest output FIFO level seen by the write side, and refused writes
module fifo_level_monitor (
  input logic       clk,
  input logic       blocked,
  input logic       write,
  input logic       ready,
  input logic       full,
  input logic [9:0] level
);

  int high_water = 0;
  int refused = 0;

  always @(posedge clk) begin
    if (!blocked && int'(level) > high_water) high_water = int'(level);
    if (write && ready && !blocked && full) refused++;
  end

  final
    $display("full-length: output FIFO level high-water %0d words, %0d writes refused, %m",
             high_water, refused);

endmodule

// Commits and squelches of one subcarrier
module commit_monitor (
  input logic clk,
  input logic commit,
  input logic squelch
);

  int   commits = 0;
  int   squelches = 0;
  int   late_squelches = 0;
  logic squelch_last = 1'b0;

  // Count a squelch only before the first link clock stops, because the
  // stop at the end of the stimulus squelches every subcarrier.
  function automatic logic clocks_running();
    longint earliest;
    earliest = tb_top.stream_end[0];
    for (int s = 1; s < 4; s++)
      if (tb_top.stream_end[s] < earliest) earliest = tb_top.stream_end[s];
    return tb_top.links_started && $time < earliest;
  endfunction

  always @(posedge clk) begin
    if (commit === 1'b1) commits++;
    if (squelch === 1'b1 && !squelch_last) begin
      if (clocks_running()) begin
        squelches++;
        $display("full-length: squelch at %0.3f us, %m", real'($time) / 1.0e6);
      end else begin
        late_squelches++;
      end
    end
    squelch_last = squelch === 1'b1;
  end

  final
    $display("full-length: %0d commits and %0d squelches while the link clocks ran, %0d squelches after, %m",
             commits, squelches, late_squelches);

endmodule

bind tb_top bus_rate_monitor u_bus_rate (
  .clock (out_clk_p),
  .valid (out_valid),
  .sc    (out_sc),
  .sof   (out_sof)
);

bind lane_reader reader_fill_monitor u_fill (
  .clk      (clk),
  .enable   (enable),
  .load     (load),
  .fill     (fill),
  .overflow (overflow)
);

bind output_fifo fifo_level_monitor u_level (
  .clk     (write_clk),
  .blocked (write_block),
  .write   (write_staged),
  .ready   (1'b1),
  .full    (full),
  .level   (level)
);

bind core_subcarrier commit_monitor u_commits (
  .clk     (clk),
  .commit  (commit),
  .squelch (squelch)
);
