// Clock monitors, gearing start-up and resets

module clock_control
  import tineola_pkg::*, tineola_regs_pkg::*;
(
  input  logic            ref_clk,
  input  logic            rst_n,
  input  logic [3:0]      link_clk,
  input  logic            core_clk,
  input  logic            core_pll_lock,
  input  logic            out_pll_lock,

  // register controls, core_clk
  input  logic [15:0]     qualify_time,
  input  logic [3:0]      link_reset_control,
  input  logic            out_reset_control,
  input  logic            core_reset_pulse,

  // gearing of each subcarrier
  output logic [3:0]      edge_stop,
  output logic [3:0]      gearing_reset,

  // status and reset requests, ref_clk registers
  output logic            pin_reset,
  output logic [3:0]      clock_good,
  output logic [3:0]      link_reset_request,
  output logic            core_reset_request,
  output logic            out_reset_request
);

  // monitor window in ref_clk cycles and accepted toggle counts
  localparam int WINDOW     = 64;
  localparam int COUNT_LOW  = 37;
  localparam int COUNT_HIGH = 43;

  // start-up step and core reset lengths in ref_clk cycles
  localparam int STEP         = 4;
  localparam int CORE_STRETCH = 16;

  typedef enum logic [2:0] {
    HOLD,
    QUALIFY,
    GEAR_RESET,
    GEAR_STOP,
    GEAR_RELEASE,
    GEAR_START,
    RUN
  } state_t;

  // pin reset
  reset_sync u_pin_reset (.clk(ref_clk), .rst_in(!rst_n), .rst_out(pin_reset));

  // register controls into ref_clk
  logic [3:0] link_control_ref;
  logic       out_control_ref;

  cdc_sync #(.WIDTH(5)) u_control_sync (
    .clk(ref_clk),
    .d({out_reset_control, link_reset_control}),
    .q({out_control_ref, link_control_ref})
  );

  // Send QUALIFY_TIME as a whole word so that a host write during a
  // qualification never compares against a mix of old and new bits.
  logic [15:0] qualify_sent = QUALIFY_TIME_VALUE_RESET;
  logic        qualify_busy;
  logic        qualify_valid;
  logic [15:0] qualify_data;
  logic [15:0] qualify_limit;

  always_ff @(posedge core_clk) begin
    if (qualify_time != qualify_sent && !qualify_busy) qualify_sent <= qualify_time;
  end

  cdc_handshake #(.WIDTH(16)) u_qualify_cross (
    .src_clk(core_clk),
    .src_rst(1'b0),
    .src_send(qualify_time != qualify_sent),
    .src_data(qualify_time),
    .src_busy(qualify_busy),
    .dst_clk(ref_clk),
    .dst_rst(pin_reset),
    .dst_valid(qualify_valid),
    .dst_data(qualify_data)
  );

  always_ff @(posedge ref_clk or posedge pin_reset) begin
    if (pin_reset)          qualify_limit <= QUALIFY_TIME_VALUE_RESET;
    else if (qualify_valid) qualify_limit <= qualify_data;
  end

  // Turn each rising edge of the core's pulse into a toggle, because a
  // single core_clk cycle is shorter than a ref_clk period.
  logic pulse_last = 1'b0;
  logic pulse_toggle = 1'b0;
  logic pulse_toggle_ref;
  logic pulse_toggle_seen = 1'b0;
  logic [4:0] stretch;

  always_ff @(posedge core_clk) begin
    pulse_last <= core_reset_pulse;
    if (core_reset_pulse && !pulse_last) pulse_toggle <= !pulse_toggle;
  end

  cdc_sync u_pulse_sync (.clk(ref_clk), .d(pulse_toggle), .q(pulse_toggle_ref));

  always_ff @(posedge ref_clk) pulse_toggle_seen <= pulse_toggle_ref;

  always_ff @(posedge ref_clk or posedge pin_reset) begin
    if (pin_reset)                                 stretch <= '0;
    else if (pulse_toggle_ref != pulse_toggle_seen) stretch <= 5'(CORE_STRETCH);
    else if (stretch != 0)                         stretch <= stretch - 1'b1;
  end

  // PLL lock into ref_clk
  logic core_locked;
  logic out_locked;

  cdc_sync #(.WIDTH(2)) u_lock_sync (
    .clk(ref_clk),
    .d({out_pll_lock, core_pll_lock}),
    .q({out_locked, core_locked})
  );

  // core and out reset requests
  always_ff @(posedge ref_clk or posedge pin_reset) begin
    if (pin_reset) begin
      core_reset_request <= 1'b1;
      out_reset_request  <= 1'b1;
    end else begin
      core_reset_request <= !core_locked || stretch != 0;
      out_reset_request  <= !out_locked || out_control_ref;
    end
  end

  // shared monitor window
  logic [5:0] window_count;
  logic       window_end;

  always_ff @(posedge ref_clk or posedge pin_reset) begin
    if (pin_reset) window_count <= '0;
    else           window_count <= window_count + 1'b1;
  end

  assign window_end = window_count == 6'(WINDOW - 1);

  // divided link clocks into ref_clk
  logic [3:0] divided;
  logic [3:0] divided_ref;
  logic [3:0] divided_last = '0;

  for (genvar s = 0; s < SUBCARRIERS; s++) begin : g_divider
    // The divider has a power-on value only, so it runs whenever its
    // clock runs, including while the link domain is held in reset.
    logic [3:0] divider = '0;

    always_ff @(posedge link_clk[s]) divider <= divider + 1'b1;

    assign divided[s] = divider[3];
  end

  cdc_sync #(.WIDTH(4)) u_divided_sync (.clk(ref_clk), .d(divided), .q(divided_ref));

  always_ff @(posedge ref_clk) divided_last <= divided_ref;

  // monitor, qualification and start-up of each subcarrier
  for (genvar s = 0; s < SUBCARRIERS; s++) begin : g_monitor
    state_t      state;
    logic [5:0]  toggles;
    logic [5:0]  toggles_total;
    logic        window_good;
    logic        discard;
    logic        good;
    logic [16:0] qualify_count;
    logic [1:0]  step_count;
    logic        stop;
    logic        gear_reset;
    logic        link_request;
    logic        starting;

    assign toggles_total = toggles + 6'(divided_ref[s] != divided_last[s]);
    assign window_good   = toggles_total >= 6'(COUNT_LOW) && toggles_total <= 6'(COUNT_HIGH);
    assign starting      = state == GEAR_RESET || state == GEAR_STOP || state == GEAR_RELEASE || state == GEAR_START;

    // count toggles, saturating
    always_ff @(posedge ref_clk or posedge pin_reset) begin
      if (pin_reset)          toggles <= '0;
      else if (window_end)    toggles <= '0;
      else if (toggles != '1) toggles <= toggles_total;
    end

    // Drop every window that overlaps the start-up, because the stopped
    // edge clock also stops the divider.
    always_ff @(posedge ref_clk or posedge pin_reset) begin
      if (pin_reset) begin
        discard <= 1'b0;
        good    <= 1'b0;
      end else begin
        if (starting)        discard <= 1'b1;
        else if (window_end) discard <= 1'b0;
        if (window_end && !discard) good <= window_good;
      end
    end

    // qualification and start-up sequence
    always_ff @(posedge ref_clk or posedge pin_reset) begin
      if (pin_reset) begin
        state         <= HOLD;
        qualify_count <= '0;
        step_count    <= '0;
        stop          <= 1'b0;
        gear_reset    <= 1'b0;
      end else begin
        step_count <= step_count + 1'b1;

        case (state)
          HOLD: begin
            if (window_end && !discard && window_good) begin
              state         <= QUALIFY;
              qualify_count <= 17'(WINDOW);
            end
          end

          QUALIFY: begin
            qualify_count <= qualify_count + 1'b1;
            if (window_end && !window_good) begin
              state <= HOLD;
            end else if (qualify_count >= {1'b0, qualify_limit}) begin
              state      <= GEAR_RESET;
              step_count <= '0;
              gear_reset <= 1'b1;
            end
          end

          GEAR_RESET: begin
            if (step_count == 2'(STEP - 1)) begin
              state <= GEAR_STOP;
              stop  <= 1'b1;
            end
          end

          GEAR_STOP: begin
            if (step_count == 2'(STEP - 1)) begin
              state      <= GEAR_RELEASE;
              gear_reset <= 1'b0;
            end
          end

          GEAR_RELEASE: begin
            if (step_count == 2'(STEP - 1)) begin
              state <= GEAR_START;
              stop  <= 1'b0;
            end
          end

          GEAR_START: begin
            if (step_count == 2'(STEP - 1)) state <= RUN;
          end

          RUN: begin
            if (window_end && !discard && !window_good) state <= HOLD;
          end

          default: state <= HOLD;
        endcase
      end
    end

    // link domain reset request
    always_ff @(posedge ref_clk or posedge pin_reset) begin
      if (pin_reset) link_request <= 1'b1;
      else           link_request <= link_control_ref[s] || state != RUN;
    end

    assign clock_good[s]         = good;
    assign edge_stop[s]          = stop;
    assign gearing_reset[s]      = gear_reset;
    assign link_reset_request[s] = link_request;
  end

endmodule
