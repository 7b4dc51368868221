// Input delay trim of one lane

module delay_trim (
  input  logic       clk,            // link_clk of the subcarrier
  input  logic       rst,            // lane copy of the link reset
  input  logic [7:0] target,         // link configuration copy, signed taps
  input  logic       config_update,  // one cycle when target was loaded
  input  logic       config_fresh,   // with config_update, the set was sent after the release

  // DELAYF controls
  output logic       loadn,
  output logic       move,
  output logic       direction,      // 0 more delay, 1 less delay
  input  logic       cflag,

  output logic       ready,          // the walk after the reset is done
  output logic       stepped,        // one cycle, in the cycle after MOVE falls
  output logic [9:0] status          // {offset, busy, cflag}
);

  typedef enum logic [1:0] {IDLE, SETTLE, PULSE, WAIT} phase_t;

  // synchronize CFLAG
  logic cflag_seen;

  cdc_sync u_cflag_sync (.clk(clk), .d(cflag), .q(cflag_seen));

  // Compare the target with the applied offset a cycle ahead of each
  // decision, and take the direction from the sign of one 9-bit difference,
  // because a signed compare mapped to two carry chains in a row. The
  // compare is stale only in the cycle of config_update, since the offset
  // changes three cycles before a decision.
  logic [7:0] offset;
  logic       need;
  logic       down;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [8:0] difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign difference = {target[7], target} - {offset[7], offset};

  always_ff @(posedge clk) begin
    need <= offset != target;
    down <= difference[8];
  end

  // Start from the first set sent after the release, because an older set
  // can arrive first. Every set after it is taken.
  logic started;
  logic accept;

  assign accept = config_update && (started || config_fresh);

  // Start a walk from a new set, or decide after a move. A walk towards the
  // end of the range last reached makes no move, because the delay cannot
  // step there.
  phase_t     phase;
  logic [1:0] count;
  logic       pending;
  logic       busy;
  logic       at_end;
  logic       start;
  logic       decide;

  assign start  = phase == IDLE && pending && !config_update && need && !(at_end && down == direction);
  assign decide = phase == WAIT && count == '0 && !cflag_seen && !config_update;

  // sequence the moves

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      phase   <= IDLE;
      count   <= '0;
      started <= 1'b0;
      pending <= 1'b0;
      offset  <= '0;
      busy    <= 1'b1;
      at_end  <= 1'b0;
      ready   <= 1'b0;
    end else begin
      case (phase)
        IDLE:
          if (pending && !config_update) begin
            pending <= 1'b0;
            if (start) begin
              phase <= SETTLE;
              count <= 2'd1;
              busy  <= 1'b1;
            end else begin
              busy  <= 1'b0;
              ready <= 1'b1;
            end
          end

        SETTLE: begin
          count <= count - 2'd1;
          if (count == '0) phase <= PULSE;
        end

        // count the move when MOVE falls
        PULSE: begin
          offset <= offset + (direction ? 8'hFF : 8'h01);
          at_end <= 1'b0;
          phase  <= WAIT;
          count  <= 2'd2;
        end

        // Read CFLAG three cycles after MOVE falls, from the second stage.
        WAIT:
          if (count != '0) begin
            count <= count - 2'd1;
          end else if (cflag_seen) begin
            at_end <= 1'b1;
            busy   <= pending;
            ready  <= ready || !pending;
            phase  <= IDLE;
          end else if (decide) begin
            pending <= 1'b0;
            if (need && down == direction) begin
              phase <= PULSE;
            end else if (need) begin
              phase <= SETTLE;
              count <= 2'd1;
            end else begin
              busy  <= 1'b0;
              ready <= 1'b1;
              phase <= IDLE;
            end
          end
      endcase

      if (accept) begin
        started <= 1'b1;
        pending <= 1'b1;
      end
    end
  end

  // Drive the DELAYF pins from flip-flops of their own. DIRECTION changes
  // only as a settle starts, two cycles before MOVE rises, and MOVE is high
  // for one cycle.
  (* keep *)
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      loadn     <= 1'b0;
      move      <= 1'b0;
      direction <= 1'b0;
    end else begin
      loadn     <= 1'b1;
      move      <= phase == SETTLE && count == '0 || decide && need && down == direction;
      if (start || decide && need && down != direction) direction <= down;
    end
  end

  // Mark every move for the tracker from the phase, not from MOVE, so that
  // the flip-flop that drives the pin keeps one load. The delay changes as
  // MOVE falls, at the end of the PULSE phase.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) stepped <= 1'b0;
    else     stepped <= phase == PULSE;
  end

  // register the status before it leaves the lane
  always_ff @(posedge clk or posedge rst) begin
    if (rst) status <= {8'd0, 1'b1, 1'b0};
    else     status <= {offset, busy, at_end};
  end

endmodule
