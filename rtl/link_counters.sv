// Link domain lane counters

module link_counters
  import tineola_pkg::*;
(
  input  logic                    clk,
  input  logic [3:0]              rst,            // one copy per lane
  input  logic                    active,
  input  lane_events_t [3:0]      events,
  input  logic                    tick_event,

  // latched counters 0 to 5 of the four lanes, to the crossing
  output logic                    send,
  output logic [3:0][5:0][31:0]   latched,
  input  logic                    busy
);

  logic                  pending;

  // Count tracker events, and latch on the tick. A tick that finds the
  // previous transfer still waiting overwrites the latch.
  for (genvar lane = 0; lane < LANES_PER_SC; lane++) begin : g_lane
    logic [5:0][31:0] live;

    always_ff @(posedge clk or posedge rst[lane]) begin
      if (rst[lane]) begin
        live <= '0;
      end else if (active) begin
        if (events[lane].frame) begin
          live[0] <= live[0] + 1;
          live[1] <= live[1] + 32'(events[lane].sync_errors);
        end
        if (events[lane].miss)       live[2] <= live[2] + 1;
        if (events[lane].slip_early) live[3] <= live[3] + 1;
        if (events[lane].slip_late)  live[4] <= live[4] + 1;
        if (events[lane].loss)       live[5] <= live[5] + 1;
      end
    end

    logic [5:0][31:0] held;

    always_ff @(posedge clk or posedge rst[lane]) begin
      if (rst[lane])       held <= '0;
      else if (tick_event) held <= live;
    end

    assign latched[lane] = held;
  end

  // send when the crossing is free
  always_ff @(posedge clk or posedge rst[0]) begin
    if (rst[0]) begin
      pending <= 1'b0;
    end else if (tick_event) begin
      pending <= 1'b1;
    end else if (pending && !busy) begin
      pending <= 1'b0;
    end
  end

  // The reset clears pending at once, so send needs no reset term of its own,
  // which kept the reset off the enables of the crossing's held data.
  assign send = pending;

endmodule
