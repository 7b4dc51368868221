// Tineola shared definitions

package tineola_pkg;

  // sizes
  localparam int SUBCARRIERS  = 4;
  localparam int LANES_PER_SC = 4;
  localparam int LANES        = 16;
  localparam int FRAME_MAX    = 6144;
  localparam int FRAME_MIN    = 512;
  localparam int OVERHEAD     = 48;
  localparam int SYNC_LENGTH  = 32;
  localparam int BUFFER_AW    = 11;
  localparam int FIFO_AW      = 9;
  localparam int COUNTERS     = 11;
  localparam int SNAPSHOT_LEN = 4096;

  // frame format
  localparam logic [31:0] SYNC_WORD = 32'hBD47_7658;
  localparam logic [7:0]  ID_CODE_XI = 8'h00;
  localparam logic [7:0]  ID_CODE_XQ = 8'hF8;
  localparam logic [7:0]  ID_CODE_YI = 8'h1F;
  localparam logic [7:0]  ID_CODE_YQ = 8'hE7;

  // skew buffer word bits
  localparam int WORD_MARKER = 4;
  localparam int WORD_MISS   = 5;
  localparam int WORD_ID_BAD = 6;
  localparam int WORD_TICK   = 7;
  localparam int WORD_LOCK   = 8;
  // a marker word carries these in place of its symbol
  localparam int WORD_ID     = 0;    // 2 bits, the locked ID
  localparam int WORD_INVERTED = 2;
  localparam int WORD_MOVED  = 3;

  // skew buffer fill above which a lane reader charges an overflow
  localparam int          OVERFLOW_FILL      = 1536;

  // tracker report, one per marker and one at loss of lock
  typedef struct packed {
    logic        locked;
    logic [10:0] address;
    logic [1:0]  id;
    logic        inverted;
    logic [1:0]  rotation;
    logic [3:0]  mfc;
    logic [1:0]  slip;       // 1 early, 2 late
    logic        miss;
    logic        id_bad;
    logic [5:0]  errors;
    logic [1:0]  generation;
  } report_t;

  // tracker settings, link domain copy
  typedef struct packed {
    logic [12:0] frame_length;
    logic [3:0]  sync_errors;
    logic [2:0]  lock_hits;
    logic [3:0]  loss_frames;
    logic [1:0]  generation;  // steps at every change of frame_length
  } track_config_t;

  typedef struct packed {
    logic disable_lane;
    logic dv_gate;
    logic err_gate;
    logic lane_reset;
  } lane_control_t;

  // counter increments from a tracker, valid for one link cycle
  typedef struct packed {
    logic       frame;        // a lock decision was taken
    logic [5:0] sync_errors;  // errors at the expected position, with frame
    logic       miss;
    logic       slip_early;
    logic       slip_late;
    logic       loss;
  } lane_events_t;

  // output FIFO word, 71 of 72 bits
  typedef struct packed {
    logic [3:0]  tick;        // per lane of the subcarrier
    logic        err;
    logic        eof;
    logic        sof;
    logic [63:0] data;
  } beat_t;

  // where a lane goes on the bus
  typedef struct packed {
    logic       enabled;
    logic       inverted;
    logic [1:0] slot;
  } lane_map_t;

  function automatic logic [10:0] bin_to_gray11(input logic [10:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [10:0] gray_to_bin11(input logic [10:0] g);
    logic [10:0] b;
    b[10] = g[10];
    for (int i = 9; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // one symbol into CRC-4 x^4 + x + 1, bit 3 first
  function automatic logic [3:0] crc4_symbol(input logic [3:0] crc, input logic [3:0] symbol);
    logic [3:0] c;
    c = crc;
    for (int i = 3; i >= 0; i--) begin
      logic feedback;
      feedback = c[3] ^ symbol[i];
      c = {c[2:0], 1'b0};
      if (feedback) c = c ^ 4'b0011;
    end
    return c;
  endfunction

endpackage
