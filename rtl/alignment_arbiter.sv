// Alignment arbiter and commit check

module alignment_arbiter
  import tineola_pkg::*;
(
  input  logic             clk,
  input  logic             rst,

  input  report_t [3:0]    report,
  input  logic [3:0][1:0]  report_epoch,
  input  logic [3:0]       report_valid,
  input  logic             write_active,
  input  logic [10:0]      write_pointer,
  input  logic [1:0]       write_epoch,

  input  logic [3:0]       lane_enable,
  input  logic [3:0]       lane_reset,
  input  logic             lane_blocked,    // an enabled lane in its lane reset
  input  logic [1:0]       generation,      // of the frame length in use
  input  logic             length_change,   // one cycle, clears every report
  input  logic [10:0]      skew_limit,
  input  logic             idle,
  input  logic             squelch_known,
  input  logic [3:0]       squelch_mfc,

  output report_t [3:0]    latest_report,
  output logic             commit,
  output logic [3:0]       commit_enable,
  output logic [3:0][10:0] commit_address,
  output logic [3:0]       commit_mfc
);

  logic [3:0]  fresh;
  report_t [3:0] report_held;
  logic [3:0]  arrival;
  logic        ready;
  logic        check_start;
  logic [1:0]  arriving_lane;

  // check stages, one register set per stage
  logic        stage1_valid, stage2_valid, stage3_valid, stage4_valid, stage5_valid, stage6_valid;
  logic        waiting;
  logic [1:0]  reference_lane;
  logic [3:0]  mask;
  logic [10:0] reference_address;
  logic [3:0][3:0] id_clash;
  logic [3:0]  lane_ok;
  logic        id_ok;
  logic        count_ok;
  logic [3:0][10:0] difference;
  logic signed [11:0] high_pair [2];
  logic signed [11:0] low_pair [2];
  logic signed [11:0] highest, lowest;
  logic        stage4_ok, stage5_ok, stage6_ok;
  logic [11:0] spread;
  logic        spread_passed;
  logic [3:0][10:0] distance;
  logic [3:0]  pointer_ok;

  // Take only reports raised since the buffers last left reset and found at
  // the frame length in use. A report sent just before a link reset can
  // still be in its crossing, and one held there by a core reset can arrive
  // after the release. The report
  // is registered with its result, as if its crossing took a cycle more,
  // so that a check starts from flip-flops.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++)
      fresh[lane] <= !rst && report_valid[lane] && report_epoch[lane] == write_epoch && !lane_reset[lane]
                     && report[lane].generation == generation;
    report_held <= report;
  end

  // keep the latest report of every lane
  always_ff @(posedge clk) begin
    if (rst || !write_active || length_change) begin
      latest_report <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++)
        if (lane_reset[lane]) latest_report[lane] <= '0;
        else if (fresh[lane]) latest_report[lane] <= report_held[lane];
    end
  end

  // start a check on every fresh report of an enabled lane
  assign ready       = idle && write_active && !lane_blocked;
  assign arrival     = fresh & lane_enable;
  assign check_start = ready && |arrival;

  always_comb begin
    arriving_lane = 2'd0;
    for (int lane = 3; lane >= 0; lane--)
      if (arrival[lane]) arriving_lane = 2'(lane);
  end

  // Run the check over several cycles because a commit is rare. A new
  // arrival restarts it, so the last report of a frame always decides.
  always_ff @(posedge clk) begin
    if (rst || !ready || check_start || length_change) begin
      stage1_valid <= check_start && !rst && !length_change;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage6_valid <= 1'b0;
      waiting      <= 1'b0;
    end else begin
      stage1_valid <= 1'b0;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
      stage6_valid <= stage5_valid;
      if (stage6_valid) waiting <= stage6_ok;
      else if (commit) waiting <= 1'b0;
    end
    if (check_start) begin
      reference_lane <= arriving_lane;
      mask           <= lane_enable;
    end
  end

  // Take the arriving lane's report and the pairs of equal IDs. The latest
  // reports stay as they are until the check ends or restarts.
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      reference_address <= latest_report[reference_lane].address;
      commit_mfc        <= latest_report[reference_lane].mfc;
      commit_enable     <= mask;
      for (int lane = 0; lane < 4; lane++) commit_address[lane] <= latest_report[lane].address;
      for (int first = 0; first < 4; first++)
        for (int second = 0; second < 4; second++)
          id_clash[first][second] <= first < second && mask[first] && mask[second] &&
                                     latest_report[first].id == latest_report[second].id;
    end
  end

  // compare every lane with the arriving one
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_ok[lane]    <= !commit_enable[lane] ||
                          (latest_report[lane].locked && latest_report[lane].mfc == commit_mfc);
      difference[lane] <= commit_enable[lane] ? commit_address[lane] - reference_address : 11'd0;
    end
    id_ok <= !(|id_clash);
  end

  // reduce the spread in two steps
  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 2; pair++) begin
      logic signed [11:0] left, right;
      left  = 12'(signed'(difference[2*pair]));
      right = 12'(signed'(difference[2*pair+1]));
      high_pair[pair] <= left > right ? left : right;
      low_pair[pair]  <= left < right ? left : right;
    end
    count_ok  <= !squelch_known || commit_mfc != squelch_mfc;
    stage4_ok <= &lane_ok && id_ok;
  end

  always_ff @(posedge clk) begin
    highest   <= high_pair[0] > high_pair[1] ? high_pair[0] : high_pair[1];
    lowest    <= low_pair[0] < low_pair[1] ? low_pair[0] : low_pair[1];
    stage5_ok <= stage4_ok && count_ok;
  end

  // Copy the skew limit next to the arbiter. The copies of the four
  // subcarriers have the same input, so keep stops synthesis from merging
  // them.
  logic [10:0] skew_limit_local;

  (* keep *)
  always_ff @(posedge clk) skew_limit_local <= skew_limit;

  // Subtract and compare in separate cycles. The compare is made on every
  // cycle without an enable, because its inputs hold still until the check
  // restarts.
  always_ff @(posedge clk) begin
    spread        <= 12'(highest - lowest);
    stage6_ok     <= stage5_ok;
    spread_passed <= spread <= {1'b0, skew_limit_local};
  end

  // Hold a passed check until the write pointer covers every marker, which
  // takes a few cycles when the report outran the pointer. The distance and
  // its test take a cycle each.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      distance[lane]   <= write_pointer - commit_address[lane];
      pointer_ok[lane] <= !commit_enable[lane] || (distance[lane] != 11'd0 && !distance[lane][10]);
    end
  end

  // register the commit, it fans out to every reader
  always_ff @(posedge clk) begin
    commit <= !rst && !commit && waiting && spread_passed && &pointer_ok && ready && !check_start && !length_change;
  end

`ifndef SYNTHESIS
  // check that every committed marker is already written
  always_ff @(posedge clk) begin
    if (commit) begin
      for (int lane = 0; lane < 4; lane++) begin
        logic [10:0] written;
        written = write_pointer - commit_address[lane];
        if (commit_enable[lane] && (written == 11'd0 || written[10]))
          $error("commit on lane %0d at address %0d, write pointer %0d", lane, commit_address[lane],
                 write_pointer);
      end
    end
  end
`endif

endmodule
