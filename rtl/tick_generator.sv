// Tick generator

module tick_generator
  import tineola_regs_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [31:0] period,
  input  logic        short,     // period below the minimum, decoded at the write
  input  logic        use_pin,
  input  logic        tick_in,
  output logic        tick_event,
  output logic [7:0]  tick_count
);

  localparam logic [31:0] PERIOD_MIN = TICK_PERIOD_VALUE_MIN;

  logic        tick_in_sync;
  logic        tick_in_last;
  logic [31:0] elapsed;
  logic [31:0] clamped;
  logic [31:0] limit_early;
  logic        reached;
  logic        pin_open;
  logic        pin_edge;
  logic        due;

  // synchronize the pin
  cdc_sync u_tick_in_sync (.clk(clk), .d(tick_in), .q(tick_in_sync));

  assign pin_edge = tick_in_sync && !tick_in_last;

  // Pin edges closer than the minimum period to the last tick are ignored,
  // because two ticks that close could merge check word intervals.
  assign due = use_pin ? pin_edge && pin_open : reached;

  // Compare the elapsed time a cycle ahead, against the period less two,
  // because the 32-bit compare into the timer's own enable missed the core
  // clock. A new period applies two cycles after the write.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tick_in_last <= 1'b1;
      clamped      <= TICK_PERIOD_VALUE_RESET;
      limit_early  <= TICK_PERIOD_VALUE_RESET - 32'd2;
      reached      <= 1'b0;
      pin_open     <= 1'b0;
      elapsed      <= '0;
      tick_event   <= 1'b0;
    end else begin
      tick_in_last <= tick_in_sync;
      clamped      <= short ? PERIOD_MIN : period;
      limit_early  <= clamped - 2;
      reached      <= !due && elapsed >= limit_early;
      pin_open     <= !due && elapsed >= PERIOD_MIN - 32'd2;
      tick_event   <= due;
      if (due)
        elapsed <= '0;
      else if (elapsed != '1)
        elapsed <= elapsed + 1;
    end
  end

  // The count feeds Gray crossings, so it keeps a power-on value only.
  logic [7:0] count = '0;

  always_ff @(posedge clk) begin
    if (due && !rst) count <= count + 1;
  end

  assign tick_count = count;

endmodule
