// EHXPLLL simulation model
`timescale 1ps/1ps

module EHXPLLL #(
  parameter CLKI_DIV = 1,
  parameter CLKFB_DIV = 1,
  parameter CLKOP_DIV = 8,
  parameter CLKOS_DIV = 8,
  parameter CLKOS2_DIV = 8,
  parameter CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter CLKOP_CPHASE = 0,
  parameter CLKOS_CPHASE = 0,
  parameter CLKOS2_CPHASE = 0,
  parameter CLKOS3_CPHASE = 0,
  parameter CLKOP_FPHASE = 0,
  parameter CLKOS_FPHASE = 0,
  parameter CLKOS2_FPHASE = 0,
  parameter CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter CLKOP_TRIM_POL = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter PLL_LOCK_MODE = 0,
  parameter PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  parameter LOCK_TIME_PS = 10_000_000
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output CLKOP,
  output CLKOS,
  output CLKOS2,
  output CLKOS3,
  output LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);

  // feedback divider
  localparam integer FEEDBACK_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;

  reg        locked = 1'b0;
  reg [31:0] lock_epoch = 0;
  reg [63:0] lock_time = 0;
  reg [63:0] input_period = 0;
  reg [63:0] last_rise = 0;
  reg [63:0] stable_since = 0;
  reg        seen_rise = 1'b0;

  reg op = 1'b0;
  reg os = 1'b0;
  reg os2 = 1'b0;
  reg os3 = 1'b0;

  assign CLKOP    = op;
  assign CLKOS    = os;
  assign CLKOS2   = os2;
  assign CLKOS3   = os3;
  assign LOCK     = locked;
  assign INTLOCK  = locked;
  assign REFCLK   = CLKI;
  assign CLKINTFB = op;

  // Lock once the reference period has been steady for the lock time
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      locked    <= 1'b0;
      seen_rise <= 1'b0;
    end else begin
      if (seen_rise && $time - last_rise != input_period) begin
        input_period <= $time - last_rise;
        stable_since <= $time;
        locked       <= 1'b0;
      end else if (seen_rise && !locked && $time - stable_since >= LOCK_TIME_PS) begin
        locked     <= 1'b1;
        lock_time  <= $time;
        lock_epoch <= lock_epoch + 1;
      end
      last_rise <= $time;
      seen_rise <= 1'b1;
    end
  end

  // Edge k of an output lies at lock_time + k * input_period * CLKI_DIV * FEEDBACK_DIV
  // / (2 * CLKFB_DIV * divider), computed from the lock edge so that no rounding
  // error accumulates.
  task automatic run_output(input integer divider, input integer which);
    reg [31:0] epoch;
    reg [63:0] edge_count;
    reg [63:0] edge_time;
    begin
      epoch = lock_epoch;
      edge_count = 0;
      while (locked && lock_epoch == epoch) begin
        edge_time = lock_time + (edge_count * input_period * CLKI_DIV * FEEDBACK_DIV) /
                                (2 * CLKFB_DIV * divider);
        if (edge_time > $time) #(edge_time - $time);
        if (locked && lock_epoch == epoch) begin
          case (which)
            0: op  = ~op;
            1: os  = ~os;
            2: os2 = ~os2;
            default: os3 = ~os3;
          endcase
        end
        edge_count = edge_count + 1;
      end
      case (which)
        0: op  = 1'b0;
        1: os  = 1'b0;
        2: os2 = 1'b0;
        default: os3 = 1'b0;
      endcase
    end
  endtask

  // output dividers
  initial if (CLKOP_ENABLE == "ENABLED")  forever begin wait (locked); run_output(CLKOP_DIV, 0);  end
  initial if (CLKOS_ENABLE == "ENABLED")  forever begin wait (locked); run_output(CLKOS_DIV, 1);  end
  initial if (CLKOS2_ENABLE == "ENABLED") forever begin wait (locked); run_output(CLKOS2_DIV, 2); end
  initial if (CLKOS3_ENABLE == "ENABLED") forever begin wait (locked); run_output(CLKOS3_DIV, 3); end

endmodule
