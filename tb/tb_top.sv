// Tineola top-level testbench
`timescale 1ps/1ps

module tb_top;

  import tineola_pkg::*;
  import tineola_regs_pkg::*;

  // case file limits
  localparam int MAX_LINES   = 131072;
  localparam int MAX_BITS    = 4 * MAX_LINES + 8;
  localparam int MAX_BEATS   = 262144;
  localparam int MAX_FRAMES  = 16384;
  localparam int MAX_ITEMS   = 4096;

  // case file records
  localparam int REC_SYMBOLS      = 1;
  localparam int REC_FRAME_LENGTH = 2;
  localparam int REC_PPM          = 3;
  localparam int REC_BIT_OFFSET   = 4;
  localparam int REC_DRAIN        = 5;
  localparam int REC_SETUP        = 6;
  localparam int REC_ACTION       = 7;
  localparam int REC_CLOCK_STOP   = 8;
  localparam int REC_PAIRS        = 9;
  localparam int REC_SNAPSHOT     = 10;
  localparam int REC_END_READ     = 11;
  localparam int REC_FRAMES       = 12;
  localparam int REC_BEATS        = 13;
  localparam int REC_SPI_HALF     = 14;
  localparam int REC_SNAPSHOT_WORDS = 15;
  localparam int REC_LANE_SKEW    = 16;
  localparam int REC_DUTY         = 17;
  localparam int REC_JITTER       = 18;
  localparam int REC_JITTER_SEED  = 19;
  localparam int REC_TRAIN        = 20;
  localparam int REC_WINDOW       = 21;
  localparam int REC_CHECK_AFTER  = 22;
  localparam int REC_REPEAT       = 23;
  localparam int REC_RULE         = 24;
  localparam int REC_VOIDED_MIN   = 25;
  localparam int REC_SCAN         = 26;
  localparam int REC_SCAN_ZONE    = 27;
  localparam int REC_DRIVER       = 28;
  localparam int REC_COUNTER      = 29;
  localparam int REC_DISTURB      = 30;
  localparam int REC_POWER_UP     = 31;
  localparam int REC_DRIVER_WRITE = 32;
  localparam int REC_COUNTER_CHECKS = 33;
  localparam int REC_END          = 99;

  localparam int ACT_WRITE    = 1;
  localparam int ACT_READ     = 2;
  localparam int ACT_RESET    = 3;
  localparam int ACT_ACCESS   = 4;
  localparam int ACT_SNAPSHOT = 5;
  localparam int ACT_TICK_PIN = 6;
  localparam int ACT_RELEASE  = 7;
  localparam int ACT_READ_IN_RESET  = 8;
  localparam int ACT_WRITE_IN_RESET = 9;
  localparam int ACT_CUT_WRITE = 10;
  localparam int ACT_CUT_READ  = 11;
  localparam int ACT_IRQ       = 12;

  localparam int RESET_PIN  = 0;
  localparam int RESET_CORE = 1;
  localparam int RESET_OUT  = 2;
  localparam int RESET_LINK = 3;
  localparam int RESET_LANE = 7;
  localparam int RESET_WRITE = 99;

  // register bits that the host actions drive
  localparam int LANE_CONTROL_HOST_BITS = LANE_CONTROL_DISABLE_MASK | LANE_CONTROL_DV_GATE_MASK
                                          | LANE_CONTROL_ERR_GATE_MASK;

  // timing in ps
  localparam longint REF_HALF        = 64'd20_000;
  localparam longint PIN_RESET_WIDTH = 64'd1_000_000;
  localparam longint IN_RESET_DELAY  = 64'd100_000;
  localparam longint DESELECT_SETTLE = 64'd100_000;
  localparam longint OUT_PERIOD      = 64'd7_143;
  localparam int     RESET_STAGES    = 3;
  localparam int     DESELECT_CYCLES = 4;
  localparam longint CORE_PERIOD     = 64'd7_692;
  localparam longint FIFO_SETTLE     = 64'd1_000_000;
  localparam longint CORE_RESET_TIME = 16 * 2 * REF_HALF;
  localparam longint TICK_WIDTH      = 64'd200_000;
  localparam longint BUS_MARGIN      = 64'd1_000;
  localparam longint PROGRESS_STEP   = 64'd25_000_000;
  localparam longint READY_TIMEOUT   = 64'd2_000_000_000;
  localparam longint END_ALLOWANCE   = 64'd5_000_000_000;

// Nets of the top level, used only to time an access after a reset
`ifndef TB_CORE_CLOCK
`define TB_CORE_CLOCK dut.core_clk
`define TB_CORE_RESET dut.core_reset_request
`define TB_OUT_RESET dut.out_reset_request
`define TB_LINK_RESET dut.link_reset_request
`endif

  // SPI timing, 10 MHz unless the case sets spi_half_ns
  longint SPI_HALF      = 64'd50_000;
  longint WRITE_LANDING = 95 * 64'd50_000;
  longint WRITE_BUSY    = 99 * 64'd50_000;
  longint READ_BUSY     = 115 * 64'd50_000;

  localparam int MAX_PRINTED_ERRORS = 25;
  localparam int MAX_ERRORS         = 200;

  // ------------------------------------------------------------------
  // pins
  logic        ref_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  wire         spi_miso;
  logic        tick_in = 1'b0;
  wire         irq_n;
  logic        link_clock [4];
  logic [3:0]  lane_data [4];
  wire  [3:0]  link_clk_p = {link_clock[3], link_clock[2], link_clock[1], link_clock[0]};
  logic [15:0] lane_pin = 16'd0;
  logic        geometry = 1'b0;
  wire  [15:0] link_data_p = geometry ? lane_pin
                                      : {lane_data[3], lane_data[2], lane_data[1], lane_data[0]};
  wire         out_clk_p;
  wire  [63:0] out_data;
  wire         out_valid;
  wire  [1:0]  out_sc;
  wire         out_sof;
  wire         out_eof;
  wire         out_err;

  tineola_top dut (
    .ref_clk     (ref_clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .tick_in     (tick_in),
    .irq_n       (irq_n),
    .link_clk_p  (link_clk_p),
    .link_data_p (link_data_p),
    .out_clk_p   (out_clk_p),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_sc      (out_sc),
    .out_sof     (out_sof),
    .out_eof     (out_eof),
    .out_err     (out_err)
  );

  initial begin
    for (int s = 0; s < 4; s++) begin
      link_clock[s] = 1'b0;
      lane_data[s]  = 4'd0;
    end
  end

  always #(REF_HALF) ref_clk = ~ref_clk;

  // ------------------------------------------------------------------
  // case data
  string       case_dir;
  int          symbols;
  int          frame_length;
  int          ppm [4];
  int          bit_offset [16];
  longint      drain_ps;
  int          setup_count;
  int          setup_address [MAX_ITEMS];
  longint      setup_value [MAX_ITEMS];
  int          action_count;
  longint      action_time [MAX_ITEMS];
  int          action_kind [MAX_ITEMS];
  longint      action_a [MAX_ITEMS];
  longint      action_b [MAX_ITEMS];
  longint      action_c [MAX_ITEMS];
  int          stop_count;
  int          stop_sc [MAX_ITEMS];
  int          stop_index [MAX_ITEMS];
  int          stop_length [MAX_ITEMS];
  int          pair_mask;
  int          snapshot_mask;
  int          end_read_count;
  int          end_read_address [MAX_ITEMS];
  longint      end_read_mask [MAX_ITEMS];
  longint      end_read_value [MAX_ITEMS];
  int          frame_base [4];
  int          frame_count [4];
  int          beat_total;
  logic [63:0] frame_table [MAX_FRAMES];
  logic [63:0] beat_table [MAX_BEATS];
  logic [15:0] stream [4 * MAX_LINES];

  // input delay geometry and training
  int          lane_skew [16];
  int          jitter [16];
  int          duty [4];
  longint      jitter_seed;
  int          repeat_line;
  longint      repeat_until;
  longint      total_lines [4];
  int          train_mask;
  int          window_low [16];
  int          window_high [16];
  logic        window_given [16];
  int          check_after;
  logic        training_done = 1'b0;
  longint      training_end = -1;
  logic        judging [4];
  longint      judge_from [4];

  localparam int PROC_POWER_UP        = 1;
  localparam int PROC_TRAIN           = 2;
  localparam int PROC_SCAN            = 3;
  localparam int PROC_SET_TARGETS     = 4;
  localparam int PROC_ARM             = 5;
  localparam int PROC_WAIT_COMMITTED  = 6;
  localparam int PROC_SERVICE         = 7;
  localparam int PROC_LANE_CONTROL    = 8;
  localparam int PROC_DISABLE_MASK    = 9;
  localparam int PROC_CHANGE_MODE     = 10;
  localparam int PROC_CHECK_WORDS     = 11;
  localparam int PROC_COUNTERS        = 12;
  localparam int PROC_SNAPSHOT_CAPTURE = 13;
  localparam int PROC_SNAPSHOT_READ   = 14;
  localparam int PROC_RECOVER         = 15;

  // driver procedures of the case, in time order
  localparam int MAX_PROCEDURES = 256;
  int     procedure_count = 0;
  int     procedure_kind [MAX_PROCEDURES];
  longint procedure_time [MAX_PROCEDURES];
  int     procedure_arg [MAX_PROCEDURES][6];
  int     counter_count = 0;
  int     counter_procedure [MAX_ITEMS];
  int     counter_lane [MAX_ITEMS];
  int     counter_index [MAX_ITEMS];
  longint counter_low [MAX_ITEMS];
  longint counter_high [MAX_ITEMS];
  int     disturb_count = 0;
  int     disturb_mask [MAX_ITEMS];
  longint disturb_time [MAX_ITEMS];
  // lane control writes of the driver that the model expects, with the window of their landing
  localparam int MAX_DRIVER_WRITES = 64;
  int     made_count = 0;
  int     made_address [MAX_DRIVER_WRITES];
  int     made_value [MAX_DRIVER_WRITES];
  longint made_earliest [MAX_DRIVER_WRITES];
  longint made_latest [MAX_DRIVER_WRITES];
  logic   made_seen [MAX_DRIVER_WRITES];
  // lanes whose tick label and check words a counter read judges, per procedure
  int     word_check_mask [MAX_PROCEDURES];
  int     rule_expected [16];
  int     voided_expected [16];
  int     zone_given [16];
  int     zone_limit [16][4];
  int     scan_mask = 0;
  int     scan_low;
  int     scan_high;
  logic   procedures_done = 1'b0;
  longint last_procedure_end = -1;
  logic   driver_busy = 1'b0;
  int     driver_procedure = 0;
  int     driver_transfers = 0;
  logic   power_up_given = 1'b0;
  int     power_up_timeout;
  int     config_masks [3] = '{0, 0, 0};

  // run state
  longint      time_zero = 0;
  longint      stream_end [4];
  logic        links_started = 1'b0;
  logic        xcheck_armed = 1'b0;
  logic        four_state = 1'b0;
  longint      four_state_stop;
  int          error_count = 0;
  logic [3:0]  sent_bits [4 * MAX_BITS];
  int          sent_count [4];
  int          control_value = 1;
  longint      last_release = -1;
  int          last_reset = RESET_CORE;
  int          snapshot_samples = 8;
  logic        snapshot_override = 1'b0;
  int          lane_control_value [16];
  int          held_control = 0;
  longint      held_from [4];
  longint      held_until [4];
  logic        short_gap = 1'b0;
  logic        next_is_access = 1'b0;
  logic        lane_held [16];

  initial begin
    for (int lane = 0; lane < 16; lane++) begin
      lane_control_value[lane] = 0;
      lane_held[lane] = 1'b0;
    end
  end
  longint      last_snapshot = -1;
  int          dump_file = 0;
  // a frame that starts before this time may end without out_eof
  longint      fifo_reset_time = -1;

  // Times print relative to the link clock start, as in case.txt
  function automatic real to_us(input longint t);
    return real'(t - time_zero) / 1.0e6;
  endfunction

  task automatic fail(input string message);
    error_count++;
    if (error_count <= MAX_PRINTED_ERRORS)
      $display("ERROR [%0.3f us] %s", to_us($time), message);
    else if (error_count == MAX_PRINTED_ERRORS + 1)
      $display("ERROR further errors are counted but not printed");
    if (error_count >= MAX_ERRORS) finish_run();
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("TB RESULT PASS at %0.3f us of simulation", real'($time) / 1.0e6);
      $finish;
    end else begin
      $display("TB RESULT FAIL %0d errors at %0.3f us of simulation", error_count,
               real'($time) / 1.0e6);
      $fatal(1, "testbench failed");
    end
  endtask

  // ------------------------------------------------------------------
  // case loading
  task automatic load_case();
    int     file;
    int     fields;
    int     record;
    longint value [8];
    logic   ended;
    string  path;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("ERROR no +case=<prepared case folder> given");
      $fatal(1, "no case");
    end
    snapshot_override = $value$plusargs("snapshot_samples=%d", snapshot_samples);
    if ($value$plusargs("dump=%s", path)) dump_file = $fopen(path, "w");
    if ($value$plusargs("stop_us=%d", four_state_stop)) four_state = 1'b1;

    symbols = 0;
    frame_length = 0;
    drain_ps = 0;
    setup_count = 0;
    action_count = 0;
    stop_count = 0;
    pair_mask = 0;
    snapshot_mask = 0;
    end_read_count = 0;
    beat_total = 0;
    for (int s = 0; s < 4; s++) begin
      ppm[s] = 0;
      frame_base[s] = 0;
      frame_count[s] = 0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      bit_offset[lane] = 0;
      lane_skew[lane] = 0;
      jitter[lane] = 0;
      window_given[lane] = 1'b0;
    end
    for (int s = 0; s < 4; s++) duty[s] = 0;
    jitter_seed = 1;
    repeat_line = -1;
    repeat_until = 0;
    train_mask = 0;
    check_after = 0;

    path = {case_dir, "/tb.txt"};
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("ERROR cannot open %s", path);
      $fatal(1, "missing case file");
    end

    // read fixed-width records up to the end record
    ended = 1'b0;
    while (!ended) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d %d %d", record, value[0], value[1], value[2],
                       value[3], value[4], value[5], value[6], value[7]);
      if (fields != 9) begin
        $display("ERROR %s ends without its end record", path);
        $fatal(1, "truncated case file");
      end
      case (record)
        REC_SYMBOLS:      symbols = int'(value[0]);
        REC_FRAME_LENGTH: frame_length = int'(value[0]);
        REC_PPM:          ppm[value[0]] = int'(value[1]);
        REC_BIT_OFFSET:   bit_offset[value[0]] = int'(value[1]);
        REC_DRAIN:        drain_ps = value[0] * 64'd1_000_000;
        REC_SETUP: begin
          setup_address[setup_count] = int'(value[0]);
          setup_value[setup_count] = value[1];
          setup_count++;
        end
        REC_ACTION: begin
          action_time[action_count] = value[0] * 64'd1000;
          action_kind[action_count] = int'(value[1]);
          action_a[action_count] = value[2];
          action_b[action_count] = value[3];
          action_c[action_count] = value[4];
          action_count++;
        end
        REC_CLOCK_STOP: begin
          stop_sc[stop_count] = int'(value[0]);
          stop_index[stop_count] = int'(value[1]);
          stop_length[stop_count] = int'(value[2]);
          stop_count++;
        end
        REC_PAIRS:    pair_mask = int'(value[0]);
        REC_SNAPSHOT: snapshot_mask = int'(value[0]);
        REC_END_READ: begin
          end_read_address[end_read_count] = int'(value[0]);
          end_read_mask[end_read_count] = value[1];
          end_read_value[end_read_count] = value[2];
          end_read_count++;
        end
        REC_FRAMES: begin
          frame_base[value[0]] = int'(value[1]);
          frame_count[value[0]] = int'(value[2]);
        end
        REC_BEATS: beat_total = int'(value[0]);
        REC_SPI_HALF: SPI_HALF = value[0] * 64'd1000;
        REC_SNAPSHOT_WORDS: if (!snapshot_override) snapshot_samples = int'(value[0]);
        REC_LANE_SKEW: begin
          lane_skew[value[0]] = int'(value[1]);
          geometry = 1'b1;
        end
        REC_DUTY: begin
          duty[value[0]] = int'(value[1]);
          geometry = 1'b1;
        end
        REC_JITTER: begin
          jitter[value[0]] = int'(value[1]);
          geometry = 1'b1;
        end
        REC_JITTER_SEED: jitter_seed = value[0];
        REC_TRAIN: begin
          train_mask = int'(value[0]);
          procedure_kind[procedure_count] = PROC_TRAIN;
          procedure_time[procedure_count] = value[1] * 64'd1000;
          for (int i = 0; i < 6; i++) procedure_arg[procedure_count][i] = 0;
          procedure_arg[procedure_count][0] = int'(value[0]);
          procedure_count++;
        end
        REC_SCAN: begin
          scan_mask = int'(value[0]);
          scan_low = int'(value[1]);
          scan_high = int'(value[2]);
          procedure_kind[procedure_count] = PROC_SCAN;
          procedure_time[procedure_count] = value[3] * 64'd1000;
          for (int i = 0; i < 6; i++) procedure_arg[procedure_count][i] = i < 3 ? int'(value[i]) : 0;
          procedure_count++;
        end
        REC_DRIVER: begin
          procedure_kind[procedure_count] = int'(value[0]);
          procedure_time[procedure_count] = value[1] * 64'd1000;
          for (int i = 0; i < 6; i++) procedure_arg[procedure_count][i] = int'(value[2 + i]);
          procedure_count++;
        end
        REC_POWER_UP: begin
          power_up_given = 1'b1;
          power_up_timeout = int'(value[0]);
        end
        REC_COUNTER: begin
          counter_procedure[counter_count] = procedure_count - 1;
          counter_lane[counter_count] = int'(value[0]);
          counter_index[counter_count] = int'(value[1]);
          counter_low[counter_count] = value[2];
          counter_high[counter_count] = value[3];
          counter_count++;
        end
        REC_COUNTER_CHECKS: word_check_mask[procedure_count - 1] = int'(value[0]);
        REC_DRIVER_WRITE: begin
          if (made_count >= MAX_DRIVER_WRITES) begin
            $display("ERROR %s has more than %0d driver writes", path, MAX_DRIVER_WRITES);
            $fatal(1, "bad case file");
          end
          made_address[made_count] = int'(value[0]);
          made_value[made_count] = int'(value[1]);
          made_earliest[made_count] = value[2] * 64'd1000;
          made_latest[made_count] = value[3] * 64'd1000;
          made_seen[made_count] = 1'b0;
          made_count++;
        end
        REC_DISTURB: begin
          disturb_mask[disturb_count] = int'(value[0]);
          disturb_time[disturb_count] = value[1] * 64'd1000;
          disturb_count++;
        end
        REC_RULE: rule_expected[value[0]] = int'(value[1]);
        REC_VOIDED_MIN: voided_expected[value[0]] = int'(value[1]);
        REC_SCAN_ZONE: begin
          zone_given[value[0]] = 1;
          for (int i = 0; i < 4; i++) zone_limit[value[0]][i] = int'(value[1 + i]);
        end
        REC_WINDOW: begin
          window_low[value[0]] = int'(value[1]);
          window_high[value[0]] = int'(value[2]);
          window_given[value[0]] = 1'b1;
        end
        REC_CHECK_AFTER: check_after = int'(value[0]);
        REC_REPEAT: begin
          repeat_line = int'(value[0]);
          repeat_until = value[1] * 64'd1_000_000;
          geometry = 1'b1;
        end
        REC_END:   ended = 1'b1;
        default: begin
          $display("ERROR %s has unknown record %0d", path, record);
          $fatal(1, "bad case file");
        end
      endcase
    end
    $fclose(file);
    WRITE_LANDING = 95 * SPI_HALF;
    WRITE_BUSY = 99 * SPI_HALF;
    READ_BUSY = 115 * SPI_HALF;

    // load streams and expected frames
    for (int s = 0; s < 4; s++)
      $readmemh($sformatf("%s/stream_sc%0d.mem", case_dir, s), stream, s * MAX_LINES,
                s * MAX_LINES + symbols - 1);
    if (beat_total > 0) $readmemh({case_dir, "/beats.mem"}, beat_table, 0, beat_total - 1);
    if (frame_count[0] + frame_count[1] + frame_count[2] + frame_count[3] > 0)
      $readmemh({case_dir, "/frames.mem"}, frame_table, 0,
                frame_count[0] + frame_count[1] + frame_count[2] + frame_count[3] - 1);

    $display("case %s: %0d symbols, frame length %0d, %0d setup writes, %0d actions, %0d clock stops",
             case_dir, symbols, frame_length, setup_count, action_count, stop_count);
    $display("case %s: expected frames %0d %0d %0d %0d, drain %0.1f us", case_dir,
             frame_count[0], frame_count[1], frame_count[2], frame_count[3], real'(drain_ps) / 1.0e6);
  endtask

  // ------------------------------------------------------------------
  // forwarded clocks and lanes
  function automatic longint edge_offset(input int s, input longint grid_edge);
    return (grid_edge * 64'd2_000_000_000) / (64'd1_000_000 + longint'(ppm[s]));
  endfunction

  function automatic logic line_skipped(input int s, input int line);
    for (int i = 0; i < stop_count; i++)
      if (stop_sc[i] == s && line >= stop_index[i] && line < stop_index[i] + stop_length[i])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic clock_stopped_at(input int s, input longint t);
    if (t >= stream_end[s]) return 1'b1;
    for (int i = 0; i < stop_count; i++)
      if (stop_sc[i] == s &&
          t >= time_zero + edge_offset(s, 4 * longint'(stop_index[i])) &&
          t < time_zero + edge_offset(s, 4 * longint'(stop_index[i] + stop_length[i])))
        return 1'b1;
    return 1'b0;
  endfunction

  // Every edge time is worked out from time zero, so the ppm offset never
  // accumulates rounding error. Data moves half a bit before its edge.
  task automatic send_stream(input int s);
    logic [15:0] previous;
    logic [15:0] current;
    logic [3:0]  bits;
    longint      edge_time;
    longint      data_time;
    longint      grid_edge;
    int          sent;
    int          position;

    previous = 16'd0;
    sent = 0;
    for (int line = 0; line < symbols; line++) begin
      if (line_skipped(s, line)) continue;
      current = stream[s * MAX_LINES + line];
      for (int b = 0; b < 4; b++) begin
        grid_edge = 4 * longint'(line) + b;
        edge_time = time_zero + edge_offset(s, grid_edge);
        if (grid_edge == 0) data_time = edge_time - 64'd1000;
        else data_time = time_zero + (edge_offset(s, grid_edge - 1) + edge_offset(s, grid_edge)) / 2;

        // pick each lane's bit, sign first, after its offset
        for (int k = 0; k < 4; k++) begin
          position = 4 + b - bit_offset[4 * s + k];
          if (position < 4) bits[k] = previous[4 * k + 3 - position];
          else bits[k] = current[4 * k + 3 - (position - 4)];
        end

        if (data_time > $time) #(data_time - $time);
        lane_data[s] = bits;
        #(edge_time - $time);
        link_clock[s] = (b % 2 == 0);
        sent_bits[s * MAX_BITS + sent] = bits;
        sent++;
      end
      previous = current;
    end
    sent_count[s] = sent;
    #(64'd1000);
    lane_data[s] = 4'd0;
  endtask

  // Lines sent by a subcarrier, counting the repeated ones
  function automatic longint line_total(input int s);
    longint lines;
    if (repeat_line < 0) return longint'(symbols);
    lines = repeat_until * (64'd1_000_000 + longint'(ppm[s])) / 64'd8_000_000_000;
    while (edge_offset(s, 4 * lines) < repeat_until) lines++;
    return lines < symbols ? longint'(symbols) : lines;
  endfunction

  function automatic int physical_line(input longint line);
    if (line < symbols) return int'(line);
    return repeat_line + int'((line - symbols) % longint'(symbols - repeat_line));
  endfunction

  function automatic longint transition_time(input int s, input longint grid_edge);
    if (grid_edge == 0) return edge_offset(s, 0) - 64'd1000;
    return (edge_offset(s, grid_edge - 1) + edge_offset(s, grid_edge)) / 2;
  endfunction

  // With the geometry lines each forwarded clock and each lane has its own
  // process. A falling edge moves by the subcarrier's duty offset, and a lane
  // moves its transitions by its skew.
  task automatic send_clock(input int s);
    longint edge_time;
    for (longint line = 0; line < total_lines[s]; line++) begin
      if (line_skipped(s, int'(line))) continue;
      for (int b = 0; b < 4; b++) begin
        edge_time = time_zero + edge_offset(s, 4 * line + b);
        if (b % 2 == 1) edge_time += longint'(duty[s]);
        if (edge_time > $time) #(edge_time - $time);
        link_clock[s] = (b % 2 == 0);
      end
    end
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  task automatic send_lane(input int lane);
    int          s;
    int          k;
    logic [15:0] previous;
    logic [15:0] current;
    logic        bit_value;
    logic [31:0] random;
    longint      change;
    longint      last_edge;
    int          sent;
    int          position;
    s = lane / 4;
    k = lane % 4;
    previous = 16'd0;
    sent = 0;
    random = 32'(jitter_seed) ^ (32'(lane + 1) * 32'h9E37_79B9);
    if (random == 0) random = 32'h1234_5678;
    last_edge = 0;

    for (longint line = 0; line < total_lines[s]; line++) begin
      if (line_skipped(s, int'(line))) continue;
      current = stream[s * MAX_LINES + physical_line(line)];
      for (int b = 0; b < 4; b++) begin
        position = 4 + b - bit_offset[lane];
        if (position < 4) bit_value = previous[4 * k + 3 - position];
        else bit_value = current[4 * k + 3 - (position - 4)];
        change = time_zero + transition_time(s, 4 * line + b) + longint'(lane_skew[lane]);

        // Take one random value across the jitter zone. A value equal to the
        // old bit or the new one moves the change to an end of the zone, so
        // the pin changes twice only for a pulse against an unchanged bit.
        if (jitter[lane] > 0) begin
          random = next_random(random);
          if (random[31] !== lane_pin[lane]) begin
            change -= longint'(jitter[lane] / 2);
            if (change > $time) #(change - $time);
            lane_pin[lane] = random[31];
            change += longint'(jitter[lane]);
          end else begin
            change += longint'(jitter[lane] - jitter[lane] / 2);
          end
        end
        if (bit_value !== lane_pin[lane]) begin
          if (change > $time) #(change - $time);
          lane_pin[lane] = bit_value;
        end

        if (sent < MAX_BITS) sent_bits[s * MAX_BITS + sent][k] = bit_value;
        sent++;
        last_edge = time_zero + edge_offset(s, 4 * line + b);
      end
      previous = current;
    end
    if (k == 0) sent_count[s] = sent < MAX_BITS ? sent : MAX_BITS;
    change = last_edge + 64'd1000 + longint'(lane_skew[lane]);
    if (change > $time) #(change - $time);
    lane_pin[lane] = 1'b0;
  endtask

  for (genvar s = 0; s < 4; s++) begin : sender
    initial begin
      wait (links_started);
      if (!geometry) send_stream(s);
      else send_clock(s);
    end
  end

  for (genvar lane = 0; lane < 16; lane++) begin : lane_sender
    initial begin
      wait (links_started);
      if (geometry) send_lane(lane);
    end
  end

  // ------------------------------------------------------------------
  // SPI master, mode 0
  longint deselect_time = 0;
  logic   miso_reported = 1'b0;

  // A transfer cut short gives fewer clocks than its bits. After a clearing
  // write that an access follows, spi_cs_n stays high for only four core cycles.
  // The training shares the master with the timed actions. It takes the bus
  // itself (held set) so that it can leave room for the next action.
  logic spi_owned = 1'b0;

  task automatic spi_transfer(input int bit_count, input logic [55:0] bits_out, input int clocks,
                              output logic [31:0] data_in, output logic unknown,
                              input logic held = 1'b0);
    if (!held) begin
      while (spi_owned) wait (!spi_owned);
      spi_owned = 1'b1;
    end
    data_in = 32'd0;
    unknown = 1'b0;
    spi_cs_n = 1'b0;
    for (int i = 0; i < clocks; i++) begin
      spi_mosi = bits_out[bit_count - 1 - i];
      #(SPI_HALF);
      spi_sclk = 1'b1;
      if ($isunknown(spi_miso)) unknown = 1'b1;
      if (bit_count == 56 && i >= 24) data_in = {data_in[30:0], spi_miso};
      else if (xcheck_armed && spi_miso !== 1'b1)
        fail($sformatf("spi_miso is %b outside the data bits (bit %0d)", spi_miso, i));
      #(SPI_HALF);
      spi_sclk = 1'b0;
    end
    #(SPI_HALF);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    deselect_time = $time;
    if (short_gap) begin
      repeat (DESELECT_CYCLES) @(posedge `TB_CORE_CLOCK);
      short_gap = 1'b0;
    end else begin
      #(2 * SPI_HALF);
    end
    if (!held) spi_owned = 1'b0;
  endtask

  task automatic spi_write(input int address, input longint value, input logic quiet = 1'b0,
                           input logic held = 1'b0);
    logic [31:0] ignored;
    logic        unknown;
    if (!quiet) $display("[%0.3f us] write 0x%04h = 0x%08h", to_us($time), address, value[31:0]);
    spi_transfer(48, {8'd0, 1'b0, address[14:0], value[31:0]}, 48, ignored, unknown, held);
    if (xcheck_armed && unknown) fail($sformatf("spi_miso unknown during write of 0x%04h", address));
  endtask

  task automatic spi_read(input int address, output logic [31:0] value, input logic quiet = 1'b0,
                          input logic held = 1'b0);
    logic unknown;
    logic is_trim;
    int   lane;
    is_trim = address >= REG_DELAY_TRIM && address < REG_DELAY_TRIM + 16;
    lane = address - REG_DELAY_TRIM;
    if (is_trim) mark_delay(lane);
    spi_transfer(56, {1'b1, address[14:0], 8'd0, 32'd0}, 56, value, unknown, held);
    if (!quiet) $display("[%0.3f us] read 0x%04h = 0x%08h", to_us($time), address, value);
    if (xcheck_armed && unknown) fail($sformatf("spi_miso unknown during read of 0x%04h", address));
    if (is_trim && rst_n === 1'b1 && value !== 32'hFFFF_FFFF) check_delay(lane, value);
  endtask

  // ------------------------------------------------------------------
  // DELAYF counters
  localparam int DELAY_LOAD = 11;

  logic [6:0]   delay_count [16];
  int           delay_violations [16];
  logic [127:0] delay_seen [16];
  int           delay_checks = 0;

`ifndef TB_NO_DELAY_PROBE
  localparam logic DELAY_PROBE = 1'b1;
  for (genvar s = 0; s < 4; s++) begin : delay_probe
    for (genvar k = 0; k < 4; k++) begin : lane
      assign delay_count[4 * s + k]      = dut.g_link[s].g_lane[k].u_delay.count;
      assign delay_violations[4 * s + k] = dut.g_link[s].g_lane[k].u_delay.violations;
      always @(delay_count[4 * s + k]) delay_seen[4 * s + k][delay_count[4 * s + k]] = 1'b1;
    end
  end
`else
  localparam logic DELAY_PROBE = 1'b0;
  initial for (int lane = 0; lane < 16; lane++) begin
    delay_count[lane] = 7'd0;
    delay_violations[lane] = 0;
  end
`endif

  // Note every count the lane holds while a DELAY_TRIM read is on the bus
  task automatic mark_delay(input int lane);
    delay_seen[lane] = '0;
    delay_seen[lane][delay_count[lane]] = 1'b1;
  endtask

  // A read with busy clear must find the counter at the load value plus the
  // offset that it reports, at some time during the transfer.
  task automatic check_delay(input int lane, input logic [31:0] value);
    int offset;
    int expected;
    if (!DELAY_PROBE || value[DELAY_TRIM_BUSY_LSB]) return;
    offset = int'($signed(value[DELAY_TRIM_OFFSET_LSB +: DELAY_TRIM_OFFSET_WIDTH]));
    expected = DELAY_LOAD + offset;
    delay_checks++;
    if (expected < 0 || expected > 127 || !delay_seen[lane][expected])
      fail($sformatf("lane %0d DELAY_TRIM 0x%08h reports offset %0d with busy clear, the DELAYF counter is %0d, not %0d",
                     lane, value, offset, delay_count[lane], expected));
  endtask

  task automatic check_read(input int address, input longint mask, input longint expected,
                            input string label);
    logic [31:0] value;
    spi_read(address, value);
    if ((value & mask[31:0]) !== expected[31:0])
      fail($sformatf("%s read 0x%04h = 0x%08h, masked 0x%08h, expected 0x%08h (mask 0x%08h)",
                     label, address, value, value & mask[31:0], expected[31:0], mask[31:0]));
  endtask

  // ------------------------------------------------------------------
  // start-up and setup
  task automatic wait_ready();
    logic [31:0] value;
    longint      deadline;
    deadline = $time + READY_TIMEOUT;
    forever begin
      spi_read(REG_DEVICE_ID, value, 1'b1);
      if (value === DEVICE_ID_RESET_VALUE) break;
      if ($time > deadline) begin
        fail($sformatf("DEVICE_ID never read back, last value 0x%08h", value));
        finish_run();
      end
      #(64'd2_000_000);
    end
    $display("[%0.3f us] core ready, DEVICE_ID 0x%08h", to_us($time), value);
    xcheck_armed = 1'b1;
  endtask

  task automatic run_setup();
    logic listed;
    listed = 1'b0;
    for (int i = 0; i < setup_count; i++) listed |= setup_address[i] == REG_FRAME_LENGTH;
    if (!listed) spi_write(REG_FRAME_LENGTH, frame_length);
    for (int i = 0; i < setup_count; i++) begin
      if (setup_address[i] == REG_CONTROL) control_value = int'(setup_value[i]) & ~CONTROL_CORE_RESET_MASK;
      if (setup_address[i] >= REG_LANE_CONTROL && setup_address[i] < REG_LANE_CONTROL + LANE_CONTROL_LANE_COUNT)
        lane_control_value[setup_address[i] - REG_LANE_CONTROL] = int'(setup_value[i]) & LANE_CONTROL_HOST_BITS;
      spi_write(setup_address[i], setup_value[i]);
    end
  endtask

  // ------------------------------------------------------------------
  // host actions
  function automatic longint action_start(input int i);
    case (action_kind[i])
      ACT_WRITE, ACT_SNAPSHOT, ACT_RELEASE: return time_zero + action_time[i] - WRITE_LANDING;
      ACT_RESET:
        if (action_a[i] == RESET_PIN) return time_zero + action_time[i];
        else return time_zero + action_time[i] - WRITE_LANDING;
      default: return time_zero + action_time[i];
    endcase
  endfunction

  function automatic logic attached(input int kind);
    return kind == ACT_ACCESS || kind == ACT_READ_IN_RESET || kind == ACT_WRITE_IN_RESET;
  endfunction

  // In a case with driver procedures an action may wait for one driver transfer
  task automatic wait_until(input longint t, input string label);
    if (procedure_count != 0 && t < $time && $time - t <= READ_BUSY + 64'd200_000) begin
      $display("[%0.3f us] %s starts %0.3f us late, after a driver transfer", to_us($time), label,
               real'($time - t) / 1.0e6);
    end else if (t < $time) begin
      fail($sformatf("%s should start at %0.3f us but the SPI bus is busy until %0.3f us",
                     label, to_us(t), to_us($time)));
    end else if (t > $time) begin
      #(t - $time);
    end
  endtask

  function automatic string reset_name(input int what);
    case (what)
      RESET_PIN:  return "pin";
      RESET_CORE: return "core";
      RESET_OUT:  return "out";
      RESET_WRITE: return "write";
      default:
        if (what >= RESET_LANE) return $sformatf("lane%0d", what - RESET_LANE);
        else return $sformatf("link%0d", what - RESET_LINK);
    endcase
  endfunction

  // count rising reset requests, so that an access never takes the low level
  // from before its own reset
  int core_request_rises = 0;
  int out_request_rises = 0;
  int link_request_rises [4] = '{0, 0, 0, 0};
  int rises_at_reset = 0;
  longint out_request_rise = 0;

  always @(posedge `TB_CORE_RESET) core_request_rises++;
  always @(posedge `TB_OUT_RESET) begin
    out_request_rises++;
    out_request_rise = $time;
  end
  for (genvar s = 0; s < 4; s++) begin : request_count
    always @(posedge `TB_LINK_RESET[s]) link_request_rises[s]++;
  end

  function automatic int request_rises(input int what);
    case (what)
      RESET_PIN, RESET_CORE: return core_request_rises;
      RESET_OUT:             return out_request_rises;
      default:               return what < RESET_LANE ? link_request_rises[what - RESET_LINK] : 0;
    endcase
  endfunction

  // held link resets, for the snapshot check
  int     hold_count = 0;
  int     hold_sc [64];
  longint hold_start [64];
  longint hold_end [64];

  function automatic logic link_held_at(input int s, input longint t);
    for (int i = 0; i < hold_count; i++)
      if (hold_sc[i] == s && t >= hold_start[i] && (hold_end[i] < 0 || t <= hold_end[i])) return 1'b1;
    return 1'b0;
  endfunction

  task automatic write_control(input int value);
    spi_write(REG_CONTROL, value | held_control);
  endtask

  // Set a CONTROL or LANE_CONTROL bit and clear it with the next write, or at
  // its release when the case holds it.
  task automatic do_reset(input int what, input logic held);
    int    bit_mask;
    int    lane;
    string note;
    note = held ? ", held" : "";
    $display("[%0.3f us] reset %s%s", to_us($time), reset_name(what), note);
    last_reset = what;
    rises_at_reset = request_rises(what);

    if (what == RESET_PIN) begin
      fifo_reset_time = $time + PIN_RESET_WIDTH + FIFO_SETTLE;
      xcheck_armed = 1'b0;
      rst_n = 1'b0;
      fork
        begin
          #(PIN_RESET_WIDTH);
          rst_n = 1'b1;
        end
      join_none
    end else if (what == RESET_CORE) begin
      write_control(control_value | CONTROL_CORE_RESET_MASK);
      last_release = $time - WRITE_BUSY + WRITE_LANDING + CORE_RESET_TIME;
      fifo_reset_time = last_release + FIFO_SETTLE;
    end else if (what >= RESET_LANE) begin
      lane = what - RESET_LANE;
      spi_write(REG_LANE_CONTROL + lane, lane_control_value[lane] | LANE_CONTROL_LANE_RESET_MASK);
      if (held) begin
        lane_held[lane] = 1'b1;
      end else begin
        short_gap = next_is_access;
        spi_write(REG_LANE_CONTROL + lane, lane_control_value[lane]);
      end
    end else begin
      bit_mask = (what == RESET_OUT) ? CONTROL_OUT_RESET_MASK : (32'd1 << (CONTROL_LINK_RESET_LSB + what - RESET_LINK));
      write_control(control_value | bit_mask);
      if (what == RESET_OUT) fifo_reset_time = $time + FIFO_SETTLE;
      if (what != RESET_OUT) begin
        hold_sc[hold_count] = what - RESET_LINK;
        hold_start[hold_count] = $time - WRITE_BUSY + WRITE_LANDING;
        hold_end[hold_count] = -1;
        hold_count++;
      end
      if (held) begin
        held_control |= bit_mask;
      end else begin
        // The clearing write follows at once. A 10 MHz write takes 4.95 us, so
        // the bit cannot be held for less.
        write_control(control_value);
        last_release = $time - WRITE_BUSY + WRITE_LANDING;
        if (what == RESET_OUT) fifo_reset_time = last_release + FIFO_SETTLE;
        else hold_end[hold_count - 1] = last_release;
      end
    end
  endtask

  // Time the first whole frame of a new length from the FRAME_LENGTH write,
  // or from the return of a subcarrier that was in link reset or had no clock.
  longint mode_write = -1;
  int     mode_length = 0;
  longint mode_reference [4];
  logic   mode_timed [4];

  task automatic do_release(input int what);
    int bit_mask;
    int lane;
    $display("[%0.3f us] release %s", to_us($time), reset_name(what));
    last_reset = what;
    if (what >= RESET_LANE) begin
      lane = what - RESET_LANE;
      lane_held[lane] = 1'b0;
      short_gap = next_is_access;
      spi_write(REG_LANE_CONTROL + lane, lane_control_value[lane]);
    end else begin
      bit_mask = (what == RESET_OUT) ? CONTROL_OUT_RESET_MASK : (32'd1 << (CONTROL_LINK_RESET_LSB + what - RESET_LINK));
      held_control &= ~bit_mask;
      write_control(control_value);
      last_release = $time - WRITE_BUSY + WRITE_LANDING;
      if (what >= RESET_LINK && mode_write >= 0 && last_release > mode_reference[what - RESET_LINK])
        mode_reference[what - RESET_LINK] = last_release;
      if (what == RESET_OUT) fifo_reset_time = last_release + FIFO_SETTLE;
      for (int i = 0; i < hold_count; i++)
        if (what != RESET_OUT && hold_sc[i] == what - RESET_LINK && hold_end[i] < 0)
          hold_end[i] = last_release;
    end
  endtask

  // Drop spi_cs_n in the first core_clk cycle after the latest reset ends. The
  // core leaves reset on the third core_clk edge after its request falls, and
  // the out and link domains on the third edge of their own clocks. Count one
  // pin edge more for those, because out_clk_p rises half a period after
  // out_clk and link_clk 100 ps after its pin edge. A lane reset ends with its
  // clearing write, so the access is the next transfer.
  task automatic do_access(input int address, input longint mask, input longint expected);
    logic [31:0] value;
    longint      low;
    longint      first_edge;
    int          what;
    what = last_reset;

    if (what < RESET_LANE) begin
      for (int step = 0; step < 20000 && request_rises(what) == rises_at_reset; step++)
        @(posedge `TB_CORE_CLOCK);
      if (request_rises(what) == rises_at_reset)
        fail($sformatf("access: the %s reset request never rose", reset_name(what)));

      // take the fall itself, not the next core_clk edge after it
      case (what)
        RESET_PIN, RESET_CORE: wait (`TB_CORE_RESET === 1'b0);
        RESET_OUT:             wait (`TB_OUT_RESET === 1'b0);
        RESET_LINK:            wait (`TB_LINK_RESET[0] === 1'b0);
        RESET_LINK + 1:        wait (`TB_LINK_RESET[1] === 1'b0);
        RESET_LINK + 2:        wait (`TB_LINK_RESET[2] === 1'b0);
        default:               wait (`TB_LINK_RESET[3] === 1'b0);
      endcase
      low = $time;
      if (what == RESET_PIN || what == RESET_CORE) repeat (RESET_STAGES) @(posedge `TB_CORE_CLOCK);
      else if (what == RESET_OUT) repeat (RESET_STAGES + 1) @(posedge out_clk_p);
      else repeat (2 * RESET_STAGES + 1) @(posedge link_clock[what - RESET_LINK]);
      if (what != RESET_PIN && what != RESET_CORE) @(posedge `TB_CORE_CLOCK);
    end else begin
      low = $time;
      @(posedge `TB_CORE_CLOCK);
    end
    while ($time - deselect_time < DESELECT_CYCLES * CORE_PERIOD) @(posedge `TB_CORE_CLOCK);
    #(100);

    first_edge = $time;
    spi_read(address, value, 1'b1);
    $display("[%0.3f us] access 0x%04h = 0x%08h after the %s reset, spi_cs_n fell %0d ps after the request or write ended",
             to_us($time), address, value, reset_name(what), first_edge - low);
    if ((value & mask[31:0]) !== expected[31:0])
      fail($sformatf("access after the %s reset read 0x%04h = 0x%08h, masked 0x%08h, expected 0x%08h (mask 0x%08h)",
                     reset_name(what), address, value, value & mask[31:0], expected[31:0], mask[31:0]));
  endtask

  // Drop spi_cs_n while the core is held in reset. The slave must ignore the
  // whole transfer, so a read returns all ones and a write changes nothing.
  task automatic do_in_reset(input logic write, input int address, input longint data);
    logic [31:0] value;
    for (int step = 0; step < 20000 && core_request_rises == rises_at_reset; step++)
      @(posedge `TB_CORE_CLOCK);
    #(IN_RESET_DELAY);
    if (`TB_CORE_RESET !== 1'b1) begin
      fail("transfer in reset: the core was not in reset when spi_cs_n fell");
      return;
    end
    if (write) begin
      $display("[%0.3f us] write in reset", to_us($time));
      spi_write(address, data);
    end else begin
      spi_read(address, value, 1'b1);
      $display("[%0.3f us] read in reset 0x%04h = 0x%08h", to_us($time), address, value);
      if (value !== 32'hFFFF_FFFF)
        fail($sformatf("read of 0x%04h started in reset returned 0x%08h, not all ones", address, value));
    end
  endtask

  task automatic do_attached(input int i);
    case (action_kind[i])
      ACT_ACCESS:         do_access(int'(action_a[i]), action_b[i], action_c[i]);
      ACT_READ_IN_RESET:  do_in_reset(1'b0, int'(action_a[i]), 0);
      ACT_WRITE_IN_RESET: do_in_reset(1'b1, int'(action_a[i]), action_b[i]);
      default: ;
    endcase
  endtask

  task automatic do_cut(input logic write, input int address, input longint data, input int clocks);
    logic [31:0] value;
    logic        unknown;
    if (write) begin
      $display("[%0.3f us] write 0x%04h = 0x%08h cut after %0d clocks", to_us($time), address,
               data[31:0], clocks);
      spi_transfer(48, {8'd0, 1'b0, address[14:0], data[31:0]}, clocks, value, unknown);
    end else begin
      spi_transfer(56, {1'b1, address[14:0], 8'd0, 32'd0}, clocks, value, unknown);
      $display("[%0.3f us] read 0x%04h cut after %0d clocks, %0d data bits 0x%08h", to_us($time),
               address, clocks, clocks > 24 ? clocks - 24 : 0, value);
    end
    if (xcheck_armed && unknown) fail($sformatf("spi_miso unknown during a cut transfer of 0x%04h", address));
  endtask

  task automatic tick_pulse(input longint at);
    #(at - $time);
    $display("[%0.3f us] tick_in", to_us($time));
    tick_in = 1'b1;
    #(TICK_WIDTH);
    tick_in = 1'b0;
  endtask

  initial begin
    wait (links_started);
    for (int i = 0; i < action_count; i++)
      if (action_kind[i] == ACT_TICK_PIN) tick_pulse(time_zero + action_time[i]);
  end

  // check irq_n at its listed times, beside any SPI transfer
  initial begin
    wait (links_started);
    for (int i = 0; i < action_count; i++)
      if (action_kind[i] == ACT_IRQ) begin
        if (time_zero + action_time[i] > $time) #(time_zero + action_time[i] - $time);
        if (irq_n !== action_a[i][0])
          fail($sformatf("irq_n is %b, expected %0d", irq_n, action_a[i][0]));
        else
          $display("[%0.3f us] irq_n %0d as expected", to_us($time), action_a[i][0]);
      end
  end

  // ------------------------------------------------------------------
  // check word pairs
  int   pair_lane = 0;
  int   pairs_compared [16];
  int   pairs_skipped [16];
  int   pairs_since_commit [16];
  logic commit_seen [4];
  int   skip_through [16];

  // The first interval after a commit is not paired, because its input word
  // covers payload from before the commit. Take the tick count just after the
  // first beat of a commit, so pairs up to the next count are skipped.
  task automatic note_commits();
    logic [31:0] count;
    logic        pending;
    pending = 1'b0;
    for (int s = 0; s < 4; s++) pending |= commit_seen[s];
    if (!pending) return;
    spi_read(REG_TICK_COUNT, count, 1'b1);
    for (int s = 0; s < 4; s++)
      if (commit_seen[s]) begin
        commit_seen[s] = 1'b0;
        for (int k = 0; k < 4; k++) begin
          skip_through[4 * s + k]       = (count[7:0] + 1) % 256;
          pairs_since_commit[4 * s + k] = 0;
        end
        $display("[%0.3f us] subcarrier %0d output started, TICK_COUNT %0d, pairs up to sequence %0d skipped",
                 to_us($time), s, count[7:0], (count[7:0] + 1) % 256);
      end
  endtask

  function automatic logic after_skip(input int lane, input logic [7:0] sequence_number);
    logic [7:0] distance;
    if (skip_through[lane] < 0) return 1'b0;
    distance = sequence_number - 8'(skip_through[lane]);
    return distance != 0 && distance < 8'd128;
  endfunction

  task automatic poll_pair();
    logic [31:0] in_word;
    logic [31:0] out_word;
    int          lane;
    int          best;

    // poll the lane with the fewest compared pairs, in turn among equals
    best = -1;
    for (int step = 1; step <= 16; step++) begin
      lane = (pair_lane + step) % 16;
      if (pair_mask[lane] && (best < 0 || pairs_compared[lane] < pairs_compared[best])) best = lane;
    end
    pair_lane = best;
    spi_read(REG_IN_CHECK + pair_lane, in_word, 1'b1);
    spi_read(REG_OUT_CHECK + pair_lane, out_word, 1'b1);
    if (in_word[IN_CHECK_VALID_LSB] && out_word[OUT_CHECK_VALID_LSB]
        && in_word[IN_CHECK_SEQUENCE_LSB +: IN_CHECK_SEQUENCE_WIDTH]
           == out_word[OUT_CHECK_SEQUENCE_LSB +: OUT_CHECK_SEQUENCE_WIDTH]) begin
      if (!after_skip(pair_lane, in_word[IN_CHECK_SEQUENCE_LSB +: IN_CHECK_SEQUENCE_WIDTH])) begin
        pairs_skipped[pair_lane]++;
        $display("[%0.3f us] lane %0d pair of sequence %0d skipped, first interval after a commit",
                 to_us($time), pair_lane, in_word[IN_CHECK_SEQUENCE_LSB +: IN_CHECK_SEQUENCE_WIDTH]);
      end else if (in_word[IN_CHECK_CRC_LSB +: IN_CHECK_CRC_WIDTH]
                   != out_word[OUT_CHECK_CRC_LSB +: OUT_CHECK_CRC_WIDTH]) begin
        pairs_compared[pair_lane]++;
        fail($sformatf("lane %0d check words differ for sequence %0d: IN_CHECK 0x%08h OUT_CHECK 0x%08h",
                       pair_lane, in_word[IN_CHECK_SEQUENCE_LSB +: IN_CHECK_SEQUENCE_WIDTH], in_word, out_word));
      end else begin
        pairs_compared[pair_lane]++;
        pairs_since_commit[pair_lane]++;
        $display("[%0.3f us] lane %0d check words equal, sequence %0d crc 0x%h",
                 to_us($time), pair_lane, in_word[IN_CHECK_SEQUENCE_LSB +: IN_CHECK_SEQUENCE_WIDTH],
                 in_word[IN_CHECK_CRC_LSB +: IN_CHECK_CRC_WIDTH]);
      end
    end
  endtask

  // ------------------------------------------------------------------
  // snapshot
  task automatic check_snapshot();
    logic [31:0] status;
    logic [31:0] sample [4][512];
    int          words [512];
    int          word_count;
    logic        found;
    logic        lane_found;
    logic        match;

    if (snapshot_samples >= 512) begin
      word_count = 512;
      for (int i = 0; i < 512; i++) words[i] = i;
    end else begin
      word_count = snapshot_samples < 2 ? 2 : snapshot_samples;
      for (int i = 0; i < word_count; i++) words[i] = (i * 511) / (word_count - 1);
    end

    spi_read(REG_SNAPSHOT, status);
    for (int s = 0; s < 4; s++) begin
      if (!snapshot_mask[s]) begin
        if (last_snapshot >= 0 && (clock_stopped_at(s, last_snapshot) || link_held_at(s, last_snapshot))) begin
          if (status[SNAPSHOT_DONE_LSB + s])
            fail($sformatf("snapshot done set for subcarrier %0d, which was stopped or in reset at the start", s));
          else
            $display("snapshot: subcarrier %0d stopped or in reset at the start, done clear as required", s);
        end
        continue;
      end
      if (!status[SNAPSHOT_DONE_LSB + s]) begin
        fail($sformatf("snapshot done not set for subcarrier %0d", s));
        continue;
      end

      // read sample words of the four lanes
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < word_count; i++)
          spi_read(REG_SNAPSHOT_DATA + SNAPSHOT_DATA_LANE_STRIDE * (4 * s + k) + words[i], sample[k][i], 1'b1);

      // look for one start bit that fits all four lanes
      found = 1'b0;
      for (int start = 0; start + 4 * SNAPSHOT_LEN <= sent_count[s] && !found; start++) begin
        match = 1'b1;
        for (int k = 0; k < 4 && match; k++)
          for (int i = 0; i < word_count && match; i++)
            for (int b = 0; b < 32 && match; b++)
              if (sent_bits[s * MAX_BITS + start + 32 * words[i] + b][k] !== sample[k][i][b])
                match = 1'b0;
        if (match) begin
          found = 1'b1;
          $display("snapshot: subcarrier %0d matches the received bits from bit %0d, %0d words read per lane",
                   s, start, word_count);
        end
      end
      if (!found) begin
        for (int k = 0; k < 4; k++) begin
          lane_found = 1'b0;
          for (int start = 0; start + 4 * SNAPSHOT_LEN <= sent_count[s] && !lane_found; start++) begin
            match = 1'b1;
            for (int i = 0; i < word_count && match; i++)
              for (int b = 0; b < 32 && match; b++)
                if (sent_bits[s * MAX_BITS + start + 32 * words[i] + b][k] !== sample[k][i][b])
                  match = 1'b0;
            lane_found = match;
          end
          if (lane_found)
            $display("snapshot: lane %0d alone matches, first word read 0x%08h", 4 * s + k,
                     sample[k][0]);
          else
            $display("snapshot: lane %0d alone does not match, first word read 0x%08h",
                     4 * s + k, sample[k][0]);
        end
        fail($sformatf("snapshot of subcarrier %0d is not one contiguous run of received words on the same cycle", s));
      end
    end
  endtask

  // ------------------------------------------------------------------
  // bus monitor
  localparam int OBSERVED_MAX = 2048;

  logic [63:0] observed [4 * OBSERVED_MAX];
  int          observed_length [4];
  logic        in_frame [4];
  int          next_frame [4];
  int          frames_checked [4];
  int          beats_seen [4];
  longint      last_bus_change = 0;
  longint      last_clock_rise = 0;
  longint      frame_start [4];
  logic        after_cut [4];

  function automatic string frame_name(input int s, input int f);
    logic [63:0] entry;
    string       kind;
    entry = frame_table[frame_base[s] + f];
    if (entry[57]) kind = "cut";
    else kind = "full";
    return $sformatf("frame %0d (mfc %0d, %0d beats, err %0d, %s)", f, entry[55:48], entry[47:32],
                     entry[56], kind);
  endfunction

  function automatic logic frame_fits(input int s, input int f, input logic err,
                                      input logic ended);
    logic [63:0] entry;
    int          length;
    entry = frame_table[frame_base[s] + f];
    length = observed_length[s];
    if (!ended) begin
      if (!entry[57] || length < 1 || length > int'(entry[47:32])) return 1'b0;
    end else if (entry[57]) begin
      if (length < 1 || length > int'(entry[47:32]) || err !== 1'b1) return 1'b0;
    end else begin
      if (length != int'(entry[47:32]) || err !== entry[56]) return 1'b0;
    end
    for (int i = 0; i < length; i++)
      if (observed[s * OBSERVED_MAX + i] !== beat_table[entry[31:0] + i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_mismatch(input int s, input int f, input logic err, input logic ended);
    logic [63:0] entry;
    int          length;
    int          expected_length;
    entry = frame_table[frame_base[s] + f];
    length = observed_length[s];
    expected_length = int'(entry[47:32]);
    for (int i = 0; i < length && i < expected_length; i++)
      if (observed[s * OBSERVED_MAX + i] !== beat_table[entry[31:0] + i]) begin
        fail($sformatf("subcarrier %0d %s beat %0d: expected %016h got %016h", s, frame_name(s, f),
                       i, beat_table[entry[31:0] + i], observed[s * OBSERVED_MAX + i]));
        return;
      end
    if (ended)
      fail($sformatf("subcarrier %0d %s: got %0d beats with out_err %0d on out_eof", s,
                     frame_name(s, f), length, err));
    else
      fail($sformatf("subcarrier %0d %s: got %0d beats ended by a FIFO reset, without out_eof",
                     s, frame_name(s, f), length));
  endtask

  // A cut frame may be missing, so try the listed frames in order up to the
  // first full one. Failing that, a later listed frame that fits shows which
  // frames went missing. A frame that a FIFO reset ended has no out_eof.
  // A squelch that leaves no beat of its frame lists no cut frame, and the
  // recommit shows only as a jump of the multiframe count between two full
  // frames. The jump is seen when the frame closes, a frame late, which
  // skips at most one pair more.
  function automatic logic count_jumps(input int s, input int f);
    logic [63:0] entry, previous;
    if (f == 0) return 1'b0;
    entry    = frame_table[frame_base[s] + f];
    previous = frame_table[frame_base[s] + f - 1];
    return !previous[57] && entry[51:48] != previous[51:48] + 4'd1;
  endfunction

  task automatic close_frame(input int s, input logic err, input logic ended);
    int f;
    f = next_frame[s];
    while (f < frame_count[s]) begin
      if (frame_fits(s, f, err, ended)) begin
        if (count_jumps(s, f)) commit_seen[s] = 1'b1;
        next_frame[s] = f + 1;
        frames_checked[s]++;
        if (frame_table[frame_base[s] + f][57]) after_cut[s] = 1'b1;
        return;
      end
      if (!frame_table[frame_base[s] + f][57]) break;
      f++;
    end
    if (next_frame[s] >= frame_count[s]) begin
      fail($sformatf("subcarrier %0d sent a frame that is not listed: %0d beats, first %016h, out_err %0d",
                     s, observed_length[s], observed[s * OBSERVED_MAX], err));
      return;
    end

    for (int later = f + 1; later < frame_count[s]; later++)
      if (frame_fits(s, later, err, ended)) begin
        if (later - 1 == next_frame[s])
          fail($sformatf("subcarrier %0d %s never seen, the bus went on with %s", s,
                         frame_name(s, next_frame[s]), frame_name(s, later)));
        else
          fail($sformatf("subcarrier %0d %s to frame %0d never seen, the bus went on with %s", s,
                         frame_name(s, next_frame[s]), later - 1, frame_name(s, later)));
        if (count_jumps(s, later)) commit_seen[s] = 1'b1;
        next_frame[s] = later + 1;
        frames_checked[s]++;
        if (frame_table[frame_base[s] + later][57]) after_cut[s] = 1'b1;
        return;
      end

    // A damaged cut frame ended by out_err stands for that cut frame alone
    report_mismatch(s, next_frame[s], err, ended);
    if (frame_table[frame_base[s] + next_frame[s]][57] && ended && err === 1'b1)
      next_frame[s] = next_frame[s] + 1;
    else
      next_frame[s] = f < frame_count[s] ? f + 1 : frame_count[s];
  endtask

  // time a mode change
  function automatic longint mode_start(input int s);
    longint reference, restart;
    reference = mode_reference[s];
    for (int i = 0; i < stop_count; i++)
      if (stop_sc[i] == s) begin
        restart = time_zero + edge_offset(s, 4 * longint'(stop_index[i] + stop_length[i]));
        if (restart > reference && restart < frame_start[s]) reference = restart;
      end
    return reference;
  endfunction

  task automatic time_mode(input int s, input logic err);
    real frames;
    if (mode_length == 0 || mode_timed[s] || err || observed_length[s] != (mode_length - 48) / 4) return;
    if (frame_start[s] < mode_start(s)) return;
    mode_timed[s] = 1'b1;
    frames = real'(frame_start[s] - mode_start(s)) / (real'(mode_length) * 8000.0);
    $display("[%0.3f us] subcarrier %0d first frame of %0d symbols %0.2f frames after the write or return",
             to_us($time), s, mode_length, frames);
    if (frames >= 8.0)
      fail($sformatf("subcarrier %0d took %0.2f frames to its first frame of %0d symbols", s, frames,
                     mode_length));
  endtask

  task automatic take_beat(input int s, input logic sof, input logic eof, input logic err,
                           input logic [63:0] data);
    if (check_after > 0) begin
      if (dump_file != 0) $fdisplay(dump_file, "%0d %b%b%b %016h", s, sof, eof, err, data);
      after_training_beat(s, sof, eof, err, data);
      return;
    end
    beats_seen[s]++;
    if (dump_file != 0) $fdisplay(dump_file, "%0d %b%b%b %016h", s, sof, eof, err, data);
    if (sof) begin
      if (in_frame[s] && fifo_reset_time > frame_start[s])
        close_frame(s, 1'b0, 1'b0);
      else if (in_frame[s])
        fail($sformatf("subcarrier %0d out_sof after %0d beats of a frame without out_eof",
                       s, observed_length[s]));
      in_frame[s] = 1'b1;
      frame_start[s] = $time;
      if (after_cut[s]) commit_seen[s] = 1'b1;
      after_cut[s] = 1'b0;
      observed_length[s] = 0;
    end else if (!in_frame[s]) begin
      fail($sformatf("subcarrier %0d beat without out_sof outside a frame: %016h", s, data));
      return;
    end
    if (err && !eof) fail($sformatf("subcarrier %0d out_err without out_eof at beat %0d", s,
                                    observed_length[s]));
    if (observed_length[s] >= OBSERVED_MAX) begin
      fail($sformatf("subcarrier %0d frame longer than %0d beats", s, OBSERVED_MAX));
      in_frame[s] = 1'b0;
      return;
    end
    observed[s * OBSERVED_MAX + observed_length[s]] = data;
    observed_length[s]++;
    if (eof) begin
      time_mode(s, err);
      close_frame(s, err, 1'b1);
      in_frame[s] = 1'b0;
    end
  endtask

  initial begin
    for (int s = 0; s < 4; s++) begin
      observed_length[s] = 0;
      in_frame[s] = 1'b0;
      next_frame[s] = 0;
      frames_checked[s] = 0;
      after_cut[s] = 1'b1;
      commit_seen[s] = 1'b0;
      beats_seen[s] = 0;
    end
    for (int lane = 0; lane < 16; lane++) begin
      pairs_compared[lane] = 0;
      pairs_skipped[lane] = 0;
      skip_through[lane] = -1;
      pairs_since_commit[lane] = 0;
    end
  end

  always @(posedge out_clk_p) begin
    last_clock_rise = $time;
    if ($time - last_bus_change < BUS_MARGIN)
      fail($sformatf("bus changed %0d ps before the out_clk_p rising edge", $time - last_bus_change));
    // Test each output alone, because Icarus reports a concatenation of
    // these known pins as unknown.
    if (xcheck_armed && ($isunknown(out_valid) || $isunknown(out_sc) || $isunknown(out_sof) ||
                         $isunknown(out_eof) || $isunknown(out_err)))
      fail($sformatf("unknown bus control: out_valid %b out_sc %b out_sof %b out_eof %b out_err %b",
                     out_valid, out_sc, out_sof, out_eof, out_err));
    else if (out_valid === 1'b1 && `TB_OUT_RESET === 1'b1 && $time - out_request_rise >= 2 * OUT_PERIOD)
      fail($sformatf("out_valid set %0d ps after the out reset request rose", $time - out_request_rise));
    else if (out_valid === 1'b1)
      take_beat(out_sc, out_sof, out_eof, out_err, out_data);
  end

  always @(out_data or out_valid or out_sc or out_sof or out_eof or out_err) begin
    last_bus_change = $time;
    if (last_clock_rise > 0 && $time - last_clock_rise < BUS_MARGIN)
      fail($sformatf("bus changed %0d ps after the out_clk_p rising edge", $time - last_clock_rise));
  end

  always @(posedge ref_clk) begin
    if (xcheck_armed && ($isunknown(spi_miso) || $isunknown(irq_n)))
      fail($sformatf("unknown host output: spi_miso %b irq_n %b", spi_miso, irq_n));
    else if (xcheck_armed && spi_cs_n === 1'b1 && $time - deselect_time >= DESELECT_SETTLE &&
             spi_miso !== 1'b1 && !miso_reported) begin
      fail($sformatf("spi_miso is %b while spi_cs_n is high", spi_miso));
      miso_reported = 1'b1;
    end
  end

  always @(negedge spi_cs_n) miso_reported = 1'b0;

  // ------------------------------------------------------------------
  // progress
  initial begin
    wait (links_started);
    forever begin
      #(PROGRESS_STEP);
      $display("[%0.3f us] frames checked %0d/%0d %0d/%0d %0d/%0d %0d/%0d, beats %0d %0d %0d %0d, errors %0d",
               to_us($time), frames_checked[0], frame_count[0], frames_checked[1],
               frame_count[1], frames_checked[2], frame_count[2], frames_checked[3], frame_count[3],
               beats_seen[0], beats_seen[1], beats_seen[2], beats_seen[3], error_count);
      if (driver_busy)
        $display("[%0.3f us] driver %s running, %0d transfers so far", to_us($time),
                 procedure_name(driver_procedure), driver_transfers);
    end
  end

  // ------------------------------------------------------------------
  // final checks

  // Every link domain is in reset after the streams end, so every lane must
  // read busy and hold the load value.
  task automatic delay_end_checks();
    logic [31:0] value;
    for (int lane = 0; lane < 16; lane++) begin
      spi_read(REG_DELAY_TRIM + lane, value, 1'b1);
      if (!value[DELAY_TRIM_BUSY_LSB])
        fail($sformatf("lane %0d DELAY_TRIM 0x%08h at the end, busy clear with its link domain in reset",
                       lane, value));
      if (DELAY_PROBE && delay_count[lane] != DELAY_LOAD)
        fail($sformatf("lane %0d DELAYF counter %0d at the end, not the load value %0d", lane,
                       delay_count[lane], DELAY_LOAD));
      if (delay_violations[lane] != 0)
        fail($sformatf("lane %0d DELAYF model reported %0d violations", lane, delay_violations[lane]));
    end
    if (DELAY_PROBE)
      $display("DELAYF: %0d reads with busy clear matched the counter, every counter at %0d at the end",
               delay_checks, DELAY_LOAD);
    else
      $display("DELAYF: counters not probed in this build, the counter checks did not run");
  endtask

  task automatic final_checks();
    delay_end_checks();
    for (int i = 0; i < made_count; i++)
      if (!made_seen[i])
        fail($sformatf("the driver never wrote 0x%08h to 0x%04h, which the model expects from %0.3f to %0.3f us",
                       made_value[i], made_address[i], real'(made_earliest[i]) / 1.0e6,
                       real'(made_latest[i]) / 1.0e6));
    if (check_after > 0) after_training_checks();
    else if (procedure_count != 0 && !procedures_done) fail("the driver procedures did not finish before the end of the run");
    for (int s = 0; s < 4 && check_after == 0; s++) begin
      if (in_frame[s] && fifo_reset_time > frame_start[s])
        close_frame(s, 1'b0, 1'b0);
      else if (in_frame[s])
        fail($sformatf("subcarrier %0d frame still open at the end after %0d beats", s,
                       observed_length[s]));
      for (int f = next_frame[s]; f < frame_count[s]; f++)
        if (!frame_table[frame_base[s] + f][57])
          fail($sformatf("subcarrier %0d %s never seen", s, frame_name(s, f)));
      $display("subcarrier %0d: %0d of %0d frames checked, %0d beats", s, frames_checked[s],
               frame_count[s], beats_seen[s]);
    end
    for (int s = 0; s < 4; s++)
      if (mode_length != 0 && !mode_timed[s] && check_after == 0)
        fail($sformatf("subcarrier %0d sent no whole frame of %0d symbols after the write", s, mode_length));
    for (int lane = 0; lane < 16; lane++)
      if (pair_mask[lane]) begin
        if (pairs_compared[lane] == 0)
          fail($sformatf("lane %0d: no check word pair with equal sequence numbers was read", lane));
        else if (pairs_since_commit[lane] == 0)
          fail($sformatf("lane %0d: no check word pair was compared after the last commit", lane));
        else
          $display("lane %0d: %0d check word pairs compared, %0d skipped", lane,
                   pairs_compared[lane], pairs_skipped[lane]);
      end
  endtask

  // ------------------------------------------------------------------
  // checker mode after the training
  int     judged [4];
  int     judged_frame [4];
  int     after_length [4];
  logic   after_in_frame [4];
  longint after_start [4];

  initial
    for (int s = 0; s < 4; s++) begin
      judge_from[s] = -1;
      judging[s] = 1'b0;
      judged[s] = 0;
      judged_frame[s] = -1;
      after_length[s] = 0;
      after_in_frame[s] = 1'b0;
    end


  // ------------------------------------------------------------------
  // host driver
  //
  // The driver runs as a coroutine of the bridge (tb/driver_bridge.cpp).
  // Each of its register accesses is one SPI transfer here and each wait a
  // delay of simulated time, so only one side runs at a time.
  localparam int REQUEST_DONE  = 0;
  localparam int REQUEST_READ  = 1;
  localparam int REQUEST_WRITE = 2;
  localparam int REQUEST_WAIT  = 3;

  localparam int RESULT_CODE          = 0;
  localparam int RESULT_TARGET        = 1;
  localparam int RESULT_RULE          = 2;
  localparam int RESULT_MARGIN        = 3;
  localparam int RESULT_READINGS      = 4;
  localparam int RESULT_VOIDED        = 5;
  localparam int RESULT_LOW_END       = 6;
  localparam int RESULT_HIGH_END      = 7;
  localparam int RESULT_BIT_TAPS      = 8;
  localparam int RESULT_BIT_MEASURED  = 9;
  localparam int RESULT_DUTY_MEASURED = 10;
  localparam int RESULT_DUTY_TAPS     = 11;
  localparam int RESULT_STEPS         = 12;
  localparam int RESULT_ELAPSED_US    = 13;
  localparam int RESULT_SCAN_LOW      = 14;
  localparam int RESULT_SCAN_HIGH     = 15;
  localparam int RESULT_SCAN_STATE    = 16;
  localparam int RESULT_EVENTS        = 17;
  localparam int RESULT_RECOVERY      = 18;
  localparam int RESULT_CHECK_COMPARED   = 19;
  localparam int RESULT_CHECK_MISMATCHED = 20;
  localparam int RESULT_CHECK_PAIRS      = 21;
  localparam int RESULT_CHECK_FAILURES   = 22;
  localparam int RESULT_COUNTER       = 23;
  localparam int RESULT_COUNTER_TICK  = 24;
  localparam int RESULT_DONE_MASK     = 25;
  localparam int RESULT_COUNTER_IN_CHECK  = 27;
  localparam int RESULT_COUNTER_OUT_CHECK = 28;
  localparam int RESULT_COUNTER_REPEATED  = 29;
  localparam int RESULT_UNTRAINED        = 30;
  localparam int RESULT_PLACED_END       = 31;

  localparam int CONFIG_FRAME_LENGTH  = 0;
  localparam int CONFIG_QUALIFY_TIME  = 1;
  localparam int CONFIG_THRESHOLDS    = 2;
  localparam int CONFIG_SKEW_LIMIT    = 3;
  localparam int CONFIG_TICK_PERIOD   = 4;
  localparam int CONFIG_TICK_PIN      = 5;
  localparam int CONFIG_START_VALUE_ENABLE = 6;
  localparam int CONFIG_START_VALUE   = 7;
  localparam int CONFIG_IRQ_ENABLE    = 8;
  localparam int CONFIG_DISABLE_MASK  = 9;
  localparam int CONFIG_DV_GATE_MASK  = 10;
  localparam int CONFIG_ERR_GATE_MASK = 11;
  localparam int CONFIG_TARGET        = 12;
  localparam int CONFIG_CLEAR         = 13;

  // driver results
  localparam int TINEOLA_OK       = 0;
  localparam int TINEOLA_TIMEOUT  = -1;
  localparam int TINEOLA_FAILED   = -4;
  localparam int TINEOLA_PARTIAL  = 1;
  localparam int RULE_NOT_TRAINED = 0;
  localparam int TAP_UNKNOWN      = 0;
  localparam int TAP_OPEN_EVEN    = 1;
  localparam int TAP_OPEN_ODD     = 2;
  localparam int TAP_CLOSED       = 3;

`ifdef TB_DRIVER
  localparam logic DRIVER_BUILT = 1'b1;
  import "DPI-C" function int tb_driver_begin(input int which, input int a0, input int a1, input int a2,
                                              input int a3, input int a4, input int a5);
  import "DPI-C" function int tb_driver_resume(input longint value);
  import "DPI-C" function int tb_driver_address();
  import "DPI-C" function longint tb_driver_value();
  import "DPI-C" function void tb_driver_configure(input int field, input int index, input int value);
  import "DPI-C" function int tb_driver_result(input int field, input int index, input int detail);
`else
  localparam logic DRIVER_BUILT = 1'b0;
  function automatic int tb_driver_result(input int field, input int index, input int detail);
    return -1;
  endfunction
`endif

  longint reserved_at = 64'h7FFF_FFFF_FFFF_FFFF;
  longint driver_started;

  // Take the bus for one driver transfer, leaving it free for a timed
  // action that starts before the transfer would end.
  task automatic driver_acquire();
    forever begin
      if (!spi_owned && $time + READ_BUSY + 64'd200_000 <= reserved_at) break;
      @(spi_owned or reserved_at);
    end
    spi_owned = 1'b1;
  endtask

  function automatic string procedure_name(input int which);
    case (which)
      PROC_POWER_UP:         return "power_up";
      PROC_TRAIN:            return "train";
      PROC_SCAN:             return "scan";
      PROC_SET_TARGETS:      return "set_targets";
      PROC_ARM:              return "arm";
      PROC_WAIT_COMMITTED:   return "wait_committed";
      PROC_SERVICE:          return "service_interrupt";
      PROC_LANE_CONTROL:     return "set_lane_control";
      PROC_DISABLE_MASK:     return "set_disable_mask";
      PROC_CHANGE_MODE:      return "change_mode";
      PROC_CHECK_WORDS:      return "compare_check_words";
      PROC_COUNTERS:         return "read_counters";
      PROC_SNAPSHOT_CAPTURE: return "snapshot_capture";
      PROC_SNAPSHOT_READ:    return "snapshot_read";
      PROC_RECOVER:          return "recover";
      default:               return $sformatf("procedure %0d", which);
    endcase
  endfunction

  // snooped reads and writes
  logic [31:0] snapshot_words [16][512];
  logic [511:0] snapshot_word_read [16];
  longint      retarget_time [4];
  longint      uncommitted_read [4];

  task automatic snoop_write(input int address, input logic [31:0] value);
    int lane;
    if (address == REG_CONTROL) begin
      control_value = int'(value) & ~CONTROL_CORE_RESET_MASK;
    end else if (address >= REG_LANE_CONTROL && address < REG_LANE_CONTROL + LANE_CONTROL_LANE_COUNT) begin
      lane = address - REG_LANE_CONTROL;
      lane_control_value[lane] = int'(value) & LANE_CONTROL_HOST_BITS;
      if (value & LANE_CONTROL_LANE_RESET_MASK) begin
        retarget_time[lane / 4] = $time;
        uncommitted_read[lane / 4] = -1;
      end
    end else if (address >= REG_DELAY_TRIM && address < REG_DELAY_TRIM + DELAY_TRIM_LANE_COUNT) begin
      lane = address - REG_DELAY_TRIM;
      retarget_time[lane / 4] = $time;
      uncommitted_read[lane / 4] = -1;
    end else if (address == REG_SNAPSHOT && value[SNAPSHOT_START_LSB]) begin
      last_snapshot = $time - WRITE_BUSY + WRITE_LANDING;
      for (int l = 0; l < 16; l++) snapshot_word_read[l] = '0;
    end
  endtask

  // The training ends by polling SC_STATUS of each subcarrier whose targets
  // changed until it reads uncommitted, then committed. The first such read
  // after the last target write or lane reset is where the checker's
  // judging starts.
  task automatic snoop_read(input int address, input logic [31:0] value);
    int s;
    int lane;
    int word;
    if (address >= REG_SC_STATUS && address < REG_SC_STATUS + SC_STATUS_SUBCARRIER_COUNT) begin
      s = address - REG_SC_STATUS;
      if (!value[SC_STATUS_COMMITTED_LSB] && retarget_time[s] >= 0 && uncommitted_read[s] < 0)
        uncommitted_read[s] = $time;
    end else if (address >= REG_SNAPSHOT_DATA && address < REG_SNAPSHOT_DATA + 16 * SNAPSHOT_DATA_LANE_STRIDE) begin
      lane = (address - REG_SNAPSHOT_DATA) / SNAPSHOT_DATA_LANE_STRIDE;
      word = (address - REG_SNAPSHOT_DATA) % SNAPSHOT_DATA_LANE_STRIDE;
      snapshot_words[lane][word] = value;
      snapshot_word_read[lane][word] = 1'b1;
    end
  endtask

  task automatic driver_read(input int address, output logic [31:0] value);
    driver_acquire();
    spi_read(address, value, 1'b1, 1'b1);
    spi_owned = 1'b0;
    driver_transfers++;
    snoop_read(address, value);
  endtask

  // Every lane control write of the driver outside power-up that changes
  // the register changes the bus, so in a case judged against the model's
  // frames it must be one that the model expects, landing in its window.
  task automatic check_made_write(input int address, input logic [31:0] value);
    longint landing;
    int     lane;
    int     found;
    if (address < REG_LANE_CONTROL || address >= REG_LANE_CONTROL + LANE_CONTROL_LANE_COUNT) return;
    lane = address - REG_LANE_CONTROL;
    if (check_after > 0 || driver_procedure == PROC_POWER_UP) return;
    if ((int'(value) & LANE_CONTROL_HOST_BITS) == lane_control_value[lane] && made_count == 0) return;
    landing = $time - WRITE_BUSY + WRITE_LANDING - time_zero;
    found = -1;
    for (int i = 0; i < made_count && found < 0; i++)
      if (!made_seen[i] && made_address[i] == address && made_value[i] == int'(value)) found = i;
    if (found < 0) begin
      if ((int'(value) & LANE_CONTROL_HOST_BITS) != lane_control_value[lane])
        fail($sformatf("driver %s writes LANE_CONTROL of lane %0d = 0x%08h, which the model does not expect",
                       procedure_name(driver_procedure), lane, value));
      return;
    end
    made_seen[found] = 1'b1;
    $display("[%0.3f us] driver %s: LANE_CONTROL of lane %0d = 0x%08h lands at %0.3f us, the model expects %0.3f to %0.3f us",
             to_us($time), procedure_name(driver_procedure), lane, value, real'(landing) / 1.0e6,
             real'(made_earliest[found]) / 1.0e6, real'(made_latest[found]) / 1.0e6);
    if (landing < made_earliest[found] || landing > made_latest[found])
      fail($sformatf("driver %s: LANE_CONTROL of lane %0d = 0x%08h lands at %0.3f us, outside %0.3f to %0.3f us",
                     procedure_name(driver_procedure), lane, value, real'(landing) / 1.0e6,
                     real'(made_earliest[found]) / 1.0e6, real'(made_latest[found]) / 1.0e6));
  endtask

  task automatic driver_write(input int address, input logic [31:0] value);
    driver_acquire();
    spi_write(address, value, 1'b1, 1'b1);
    spi_owned = 1'b0;
    driver_transfers++;
    check_made_write(address, value);
    snoop_write(address, value);
  endtask

  // Run one driver procedure to its end and return its result code
  task automatic run_driver(input int which, input int a0, input int a1, input int a2, input int a3,
                            input int a4, input int a5, output int code);
    int          kind;
    logic [31:0] value;
    longint      wait_ps;
    code = TINEOLA_FAILED;
    if (!DRIVER_BUILT) begin
      fail($sformatf("driver %s: this build has no driver, the case needs a Verilator build with TB_DRIVER",
                     procedure_name(which)));
      return;
    end
`ifdef TB_DRIVER
    driver_busy = 1'b1;
    driver_started = $time;
    driver_procedure = which;
    driver_transfers = 0;
    kind = tb_driver_begin(which, a0, a1, a2, a3, a4, a5);
    while (kind != REQUEST_DONE) begin
      case (kind)
        REQUEST_READ: begin
          driver_read(tb_driver_address(), value);
          kind = tb_driver_resume(longint'(value));
        end
        REQUEST_WRITE: begin
          driver_write(tb_driver_address(), tb_driver_value());
          kind = tb_driver_resume(0);
        end
        REQUEST_WAIT: begin
          wait_ps = tb_driver_value() * 64'd1_000_000;
          if (wait_ps > 0) #(wait_ps);
          kind = tb_driver_resume($time / 64'd1_000_000);
        end
        default: begin
          fail($sformatf("driver %s: the bridge returned request %0d", procedure_name(which), kind));
          driver_busy = 1'b0;
          return;
        end
      endcase
    end
    code = tb_driver_result(RESULT_CODE, 0, 0);
    driver_busy = 1'b0;
    $display("[%0.3f us] driver %s returned %0d after %0.1f us and %0d transfers", to_us($time),
             procedure_name(which), code, real'($time - driver_started) / 1.0e6, driver_transfers);
`endif
  endtask

  // ------------------------------------------------------------------
  // power-up through the driver, in place of the setup writes

  task automatic driver_power_up();
    int code;
    int lane;
    int address;
    int value;
`ifdef TB_DRIVER
    tb_driver_configure(CONFIG_CLEAR, 0, 0);
    tb_driver_configure(CONFIG_FRAME_LENGTH, 0, frame_length);
    for (int i = 0; i < setup_count; i++) begin
      address = setup_address[i];
      value = int'(setup_value[i]);
      if (address == REG_FRAME_LENGTH) tb_driver_configure(CONFIG_FRAME_LENGTH, 0, value);
      else if (address == REG_QUALIFY_TIME) tb_driver_configure(CONFIG_QUALIFY_TIME, 0, value);
      else if (address == REG_THRESHOLDS) tb_driver_configure(CONFIG_THRESHOLDS, 0, value);
      else if (address == REG_SKEW_LIMIT) tb_driver_configure(CONFIG_SKEW_LIMIT, 0, value);
      else if (address == REG_TICK_PERIOD) tb_driver_configure(CONFIG_TICK_PERIOD, 0, value);
      else if (address == REG_START) begin
        tb_driver_configure(CONFIG_START_VALUE, 0, value & START_VALUE_MASK);
        tb_driver_configure(CONFIG_START_VALUE_ENABLE, 0, (value & START_VALUE_ENABLE_MASK) != 0);
      end else if (address == REG_CONTROL) begin
        if ((value & CONTROL_AUTO_START_MASK) == 0 || (value & ~(CONTROL_AUTO_START_MASK | CONTROL_TICK_PIN_MASK
                                                                 | CONTROL_IRQ_ENABLE_MASK)) != 0)
          fail($sformatf("power_up: setup CONTROL 0x%08h is not a driver configuration", value));
        tb_driver_configure(CONFIG_TICK_PIN, 0, (value & CONTROL_TICK_PIN_MASK) != 0);
        tb_driver_configure(CONFIG_IRQ_ENABLE, 0, (value & CONTROL_IRQ_ENABLE_MASK) != 0);
      end else if (address >= REG_LANE_CONTROL && address < REG_LANE_CONTROL + LANE_CONTROL_LANE_COUNT) begin
        lane = address - REG_LANE_CONTROL;
        if ((value & ~LANE_CONTROL_HOST_BITS) != 0)
          fail($sformatf("power_up: setup LANE_CONTROL of lane %0d 0x%08h is not a driver configuration",
                         lane, value));
        if (value & LANE_CONTROL_DISABLE_MASK) config_masks[0] |= 1 << lane;
        if (value & LANE_CONTROL_DV_GATE_MASK) config_masks[1] |= 1 << lane;
        if (value & LANE_CONTROL_ERR_GATE_MASK) config_masks[2] |= 1 << lane;
      end else if (address >= REG_DELAY_TRIM && address < REG_DELAY_TRIM + DELAY_TRIM_LANE_COUNT) begin
        tb_driver_configure(CONFIG_TARGET, address - REG_DELAY_TRIM, int'($signed(value[7:0])));
      end else begin
        fail($sformatf("power_up: the driver's configuration holds no setup write of 0x%04h", address));
      end
    end
    tb_driver_configure(CONFIG_DISABLE_MASK, 0, config_masks[0]);
    tb_driver_configure(CONFIG_DV_GATE_MASK, 0, config_masks[1]);
    tb_driver_configure(CONFIG_ERR_GATE_MASK, 0, config_masks[2]);
`endif
    run_driver(PROC_POWER_UP, power_up_timeout, 0, 0, 0, 0, 0, code);
    if (code != TINEOLA_OK) fail($sformatf("driver power_up returned %0d", code));
  endtask


  initial
    for (int lane = 0; lane < 16; lane++) begin
      rule_expected[lane] = -1;
      voided_expected[lane] = -1;
      zone_given[lane] = 0;
    end

  // Subcarriers whose bus a procedure can disturb
  function automatic int disturbed(input int k);
    case (procedure_kind[k])
      PROC_TRAIN, PROC_SCAN, PROC_ARM, PROC_CHANGE_MODE, PROC_RECOVER: return 'hF;
      PROC_SET_TARGETS: begin
        int mask;
        mask = 0;
        for (int s = 0; s < 4; s++) if ((procedure_arg[k][0] >> (4 * s)) & 'hF) mask |= 1 << s;
        return mask;
      end
      PROC_LANE_CONTROL: return 1 << (procedure_arg[k][0] / 4);
      PROC_DISABLE_MASK: return 'hF;
      default: return 0;
    endcase
  endfunction

  // checker mode after a disruption
  longint suspended_at [4];
  logic   suspended [4];
  int     windows [4];

  task automatic suspend(input int mask, input string reason);
    for (int s = 0; s < 4; s++)
      if (mask[s] && !suspended[s]) begin
        suspended[s] = 1'b1;
        suspended_at[s] = $time;
        judging[s] = 1'b0;
        if (check_after > 0)
          $display("[%0.3f us] subcarrier %0d not judged from here, %s", to_us($time), s, reason);
      end
  endtask

  // Judge a subcarrier again from the end of the first procedure that
  // starts at or after its suspension, looking for any listed frame first.
  longint resume_from [4];

  task automatic resume(input longint started);
    for (int s = 0; s < 4; s++)
      if (suspended[s] && suspended_at[s] <= started) begin
        suspended[s] = 1'b0;
        judge_from[s] = resume_from[s];
        judged_frame[s] = -1;
        judging[s] = check_after > 0;
        windows[s]++;
        if (check_after > 0)
          $display("[%0.3f us] subcarrier %0d judged from its first out_sof after %0.3f us", to_us($time), s,
                   to_us(resume_from[s]));
      end
  endtask

  initial begin
    for (int s = 0; s < 4; s++) begin
      suspended[s] = 1'b1;
      suspended_at[s] = 0;
      windows[s] = 0;
      retarget_time[s] = -1;
      uncommitted_read[s] = -1;
    end
  end

  // listed disturbances of the streams
  initial begin
    wait (links_started);
    for (int i = 0; i < disturb_count; i++) begin
      if (time_zero + disturb_time[i] > $time) #(time_zero + disturb_time[i] - $time);
      suspend(disturb_mask[i], "its stream is disturbed");
    end
  end

  // Tick label and check words of each lane of a counter read. Each word
  // carries the label of the tick that closed its interval. The input word
  // arrives within a few symbols of the tick, well before the lane's reads
  // that follow it, so it carries the lane's tick. The output word may still
  // be on its way and carry the tick before. Two words of one label are
  // equal on a line without errors, and the labels go up from lane to lane
  // by no more ticks than the read can span.
  task automatic check_counter_words(input int mask);
    int     tick;
    int     previous;
    int     in_word;
    int     out_word;
    int     in_label;
    int     out_label;
    int     ticks_spanned;
    previous = -1;
    ticks_spanned = int'(($time - driver_started) / (longint'(TICK_PERIOD_VALUE_MIN) * 64'd1_000_000 / 64'd130)) + 1;
    $display("[%0.3f us] driver read_counters: %0d lane reads repeated after a tick, %0d ticks at most",
             to_us($time), tb_driver_result(RESULT_COUNTER_REPEATED, 0, 0), ticks_spanned);
    for (int lane = 0; lane < 16; lane++) begin
      if (!mask[lane]) continue;
      tick = tb_driver_result(RESULT_COUNTER_TICK, lane, 0);
      in_word = tb_driver_result(RESULT_COUNTER_IN_CHECK, lane, 0);
      out_word = tb_driver_result(RESULT_COUNTER_OUT_CHECK, lane, 0);
      in_label = (in_word & IN_CHECK_SEQUENCE_MASK) >> IN_CHECK_SEQUENCE_LSB;
      out_label = (out_word & OUT_CHECK_SEQUENCE_MASK) >> OUT_CHECK_SEQUENCE_LSB;
      $display("[%0.3f us] driver read_counters: lane %0d tick %0d IN_CHECK 0x%08h OUT_CHECK 0x%08h", to_us($time),
               lane, tick, in_word, out_word);
      if (!(in_word & IN_CHECK_VALID_MASK) || !(out_word & OUT_CHECK_VALID_MASK))
        fail($sformatf("driver read_counters: lane %0d check words 0x%08h and 0x%08h, not both valid", lane,
                       in_word, out_word));
      else if (in_label != tick || ((tick - out_label) & 'hFF) > 1)
        fail($sformatf("driver read_counters: lane %0d check words labelled %0d and %0d with tick %0d", lane,
                       in_label, out_label, tick));
      else if (in_label == out_label && (in_word & IN_CHECK_CRC_MASK) != (out_word & OUT_CHECK_CRC_MASK))
        fail($sformatf("driver read_counters: lane %0d check words 0x%08h and 0x%08h of one interval differ", lane,
                       in_word, out_word));
      if (previous >= 0 && ((tick - previous) & 'hFF) > ticks_spanned)
        fail($sformatf("driver read_counters: lane %0d tick %0d after %0d, more than the %0d ticks of the read",
                       lane, tick, previous, ticks_spanned));
      previous = tick;
    end
  endtask

  // Expected result of one procedure, from the arguments of its record
  task automatic check_procedure(input int k, input int code);
    int    args [6];
    int    value;
    int    expected_code;
    string name;
    for (int i = 0; i < 6; i++) args[i] = procedure_arg[k][i];
    name = procedure_name(procedure_kind[k]);
    expected_code = TINEOLA_OK;
    if (procedure_kind[k] == PROC_WAIT_COMMITTED || procedure_kind[k] == PROC_CHANGE_MODE) expected_code = args[2];
    if (procedure_kind[k] != PROC_TRAIN && code != expected_code)
      fail($sformatf("driver %s returned %0d, expected %0d", name, code, expected_code));

    case (procedure_kind[k])
      PROC_SERVICE: begin
        for (int field = 0; field < 5; field++) begin
          value = tb_driver_result(RESULT_EVENTS, 0, field);
          if (field == 4) value |= tb_driver_result(RESULT_EVENTS, 0, 5) << 4;
          if (value != args[field])
            fail($sformatf("driver service_interrupt: %0s 0x%04h, expected 0x%04h",
                           field == 0 ? "lock_lost" : field == 1 ? "slip" : field == 2 ? "mismatch"
                           : field == 3 ? "overflow" : "clock_lost | link_down << 4", value, args[field]));
        end
        $display("[%0.3f us] driver service_interrupt: lock_lost 0x%04h slip 0x%04h mismatch 0x%04h overflow 0x%04h clock_lost 0x%01h link_down 0x%01h",
                 to_us($time), tb_driver_result(RESULT_EVENTS, 0, 0), tb_driver_result(RESULT_EVENTS, 0, 1),
                 tb_driver_result(RESULT_EVENTS, 0, 2), tb_driver_result(RESULT_EVENTS, 0, 3),
                 tb_driver_result(RESULT_EVENTS, 0, 4), tb_driver_result(RESULT_EVENTS, 0, 5));
        if (args[5] >= 0 && irq_n !== args[5][0])
          fail($sformatf("driver service_interrupt: irq_n %b after the service, expected %0d", irq_n, args[5]));
      end
      PROC_RECOVER: begin
        $display("[%0.3f us] driver recover: relocked %0d clock_missing 0x%01h disabled 0x%04h enabled 0x%04h slipped 0x%04h",
                 to_us($time), tb_driver_result(RESULT_RECOVERY, 0, 0), tb_driver_result(RESULT_RECOVERY, 0, 1),
                 tb_driver_result(RESULT_RECOVERY, 0, 2), tb_driver_result(RESULT_RECOVERY, 0, 3),
                 tb_driver_result(RESULT_RECOVERY, 0, 4));
        for (int field = 0; field < 5; field++) begin
          value = tb_driver_result(RESULT_RECOVERY, 0, field);
          if (value != args[field + 1])
            fail($sformatf("driver recover: %0s 0x%04h, expected 0x%04h",
                           field == 0 ? "relocked" : field == 1 ? "clock_missing" : field == 2 ? "disabled"
                           : field == 3 ? "enabled" : "slipped", value, args[field + 1]));
        end
      end
      PROC_CHECK_WORDS: begin
        if (tb_driver_result(RESULT_CHECK_COMPARED, 0, 0) != args[0])
          fail($sformatf("driver compare_check_words: lanes 0x%04h compared, expected 0x%04h",
                         tb_driver_result(RESULT_CHECK_COMPARED, 0, 0), args[0]));
        if (tb_driver_result(RESULT_CHECK_MISMATCHED, 0, 0) != 0)
          fail($sformatf("driver compare_check_words: lanes 0x%04h mismatched",
                         tb_driver_result(RESULT_CHECK_MISMATCHED, 0, 0)));
        for (int lane = 0; lane < 16; lane++)
          if (args[0][lane]) begin
            $display("[%0.3f us] driver compare_check_words: lane %0d, %0d pairs, %0d failures", to_us($time),
                     lane, tb_driver_result(RESULT_CHECK_PAIRS, lane, 0), tb_driver_result(RESULT_CHECK_FAILURES, lane, 0));
            if (tb_driver_result(RESULT_CHECK_PAIRS, lane, 0) < args[1] || tb_driver_result(RESULT_CHECK_FAILURES, lane, 0) != 0)
              fail($sformatf("driver compare_check_words: lane %0d has %0d pairs and %0d failures, expected at least %0d and none",
                             lane, tb_driver_result(RESULT_CHECK_PAIRS, lane, 0),
                             tb_driver_result(RESULT_CHECK_FAILURES, lane, 0), args[1]));
          end
      end
      PROC_COUNTERS: begin
        for (int i = 0; i < counter_count; i++) begin
          if (counter_procedure[i] != k) continue;
          value = tb_driver_result(RESULT_COUNTER, counter_lane[i], counter_index[i]);
          $display("[%0.3f us] driver read_counters: lane %0d counter %0d = %0d (TICK_COUNT %0d), expected %0d to %0d",
                   to_us($time), counter_lane[i], counter_index[i], longint'($unsigned(value)),
                   tb_driver_result(RESULT_COUNTER_TICK, counter_lane[i], 0), counter_low[i], counter_high[i]);
          if (longint'($unsigned(value)) < counter_low[i] || longint'($unsigned(value)) > counter_high[i])
            fail($sformatf("driver read_counters: lane %0d counter %0d is %0d, expected %0d to %0d",
                           counter_lane[i], counter_index[i], longint'($unsigned(value)), counter_low[i],
                           counter_high[i]));
        end
        if (word_check_mask[k] != 0) check_counter_words(word_check_mask[k]);
      end
      PROC_SNAPSHOT_CAPTURE: begin
        value = tb_driver_result(RESULT_DONE_MASK, 0, 0);
        $display("[%0.3f us] driver snapshot_capture: done 0x%01h", to_us($time), value);
        if (value != args[1])
          fail($sformatf("driver snapshot_capture: done 0x%01h, expected 0x%01h", value, args[1]));
      end
      default: ;
    endcase
  endtask

  // Read a subcarrier's snapshot through the driver, one lane at a time,
  // and look for one start bit that fits every lane read, as check_snapshot
  // does with its own reads.
  task automatic driver_snapshot(input int k);
    int   code;
    int   mask;
    logic found;
    logic match;
    mask = procedure_arg[k][0];
    for (int lane = 0; lane < 16; lane++)
      if (mask[lane]) begin
        snapshot_word_read[lane] = '0;
        run_driver(PROC_SNAPSHOT_READ, lane, 0, 0, 0, 0, 0, code);
        if (code != TINEOLA_OK) fail($sformatf("driver snapshot_read of lane %0d returned %0d", lane, code));
        if (snapshot_word_read[lane] !== '1)
          fail($sformatf("driver snapshot_read of lane %0d did not read every word of the lane", lane));
      end
    for (int s = 0; s < 4; s++) begin
      if (((mask >> (4 * s)) & 'hF) == 0) continue;
      found = 1'b0;
      for (int start = 0; start + 4 * SNAPSHOT_LEN <= sent_count[s] && !found; start++) begin
        match = 1'b1;
        for (int k2 = 0; k2 < 4 && match; k2++)
          if (mask[4 * s + k2])
            for (int i = 0; i < 512 && match; i++)
              for (int b = 0; b < 32 && match; b++)
                if (sent_bits[s * MAX_BITS + start + 32 * i + b][k2] !== snapshot_words[4 * s + k2][i][b])
                  match = 1'b0;
        found = match;
        if (match)
          $display("snapshot: lanes 0x%01h of subcarrier %0d read by the driver match the received bits from bit %0d",
                   (mask >> (4 * s)) & 'hF, s, start);
      end
      if (!found)
        fail($sformatf("snapshot of subcarrier %0d read by the driver is not one run of received words on the same cycle", s));
    end
  endtask

  // ------------------------------------------------------------------
  // training and partial scan through the driver
  task automatic report_training(input int mask, input int code);
    int   target;
    int   rule;
    logic untrained_expected;
    untrained_expected = 1'b0;
    $display("[%0.3f us] training: bit %0d taps (%s), duty measured on subcarriers 0x%01h, %0d steps, %0d us",
             to_us($time), tb_driver_result(RESULT_BIT_TAPS, 0, 0),
             tb_driver_result(RESULT_BIT_MEASURED, 0, 0) ? "measured" : "nominal",
             tb_driver_result(RESULT_DUTY_MEASURED, 0, 0), tb_driver_result(RESULT_STEPS, 0, 0),
             tb_driver_result(RESULT_ELAPSED_US, 0, 0));
    for (int s = 0; s < 4; s++)
      if (tb_driver_result(RESULT_DUTY_MEASURED, 0, 0) >> s & 1)
        $display("training: subcarrier %0d duty-cycle offset %0d taps", s, tb_driver_result(RESULT_DUTY_TAPS, s, 0));
    for (int lane = 0; lane < 16; lane++) begin
      if (!mask[lane]) continue;
      target = tb_driver_result(RESULT_TARGET, lane, 0);
      rule = tb_driver_result(RESULT_RULE, lane, 0);
      $display("training lane %0d: target %0d rule %0d%s margin %0d readings %0d voided %0d", lane, target, rule,
               tb_driver_result(RESULT_PLACED_END, lane, 0) ? " (placed end)" : "",
               tb_driver_result(RESULT_MARGIN, lane, 0), tb_driver_result(RESULT_READINGS, lane, 0),
               tb_driver_result(RESULT_VOIDED, lane, 0));
      $display("training lane %0d: run %0d to %0d", lane, tb_driver_result(RESULT_LOW_END, lane, 0),
               tb_driver_result(RESULT_HIGH_END, lane, 0));
      if (window_given[lane] && (target < window_low[lane] || target > window_high[lane]))
        fail($sformatf("training lane %0d: target %0d outside the window %0d to %0d", lane, target,
                       window_low[lane], window_high[lane]));
      else if (window_given[lane])
        $display("training lane %0d: target %0d inside the window %0d to %0d", lane, target, window_low[lane],
                 window_high[lane]);
      if (rule_expected[lane] >= 0 && rule != rule_expected[lane])
        fail($sformatf("training lane %0d: rule %0d, expected %0d", lane, rule, rule_expected[lane]));
      if (rule == RULE_NOT_TRAINED && target != 0)
        fail($sformatf("training lane %0d: reported not trained with target %0d", lane, target));
      if (voided_expected[lane] >= 0 && tb_driver_result(RESULT_VOIDED, lane, 0) < voided_expected[lane])
        fail($sformatf("training lane %0d: %0d readings voided, expected at least %0d", lane,
                       tb_driver_result(RESULT_VOIDED, lane, 0), voided_expected[lane]));
      if (rule == RULE_NOT_TRAINED && rule_expected[lane] != RULE_NOT_TRAINED)
        fail($sformatf("training lane %0d: not trained", lane));
      if ((rule == RULE_NOT_TRAINED) != ((tb_driver_result(RESULT_UNTRAINED, 0, 0) >> lane) & 1))
        fail($sformatf("training lane %0d: rule %0d but untrained mask 0x%04h", lane, rule,
                       tb_driver_result(RESULT_UNTRAINED, 0, 0)));
      if (rule == RULE_NOT_TRAINED)
        untrained_expected = 1'b1;
    end

    // A dead lane that a case expects leaves the training partial
    if (code != (untrained_expected ? TINEOLA_PARTIAL : TINEOLA_OK))
      fail($sformatf("driver train returned %0d with untrained lanes 0x%04h", code,
                     tb_driver_result(RESULT_UNTRAINED, 0, 0)));
  endtask

  function automatic string tap_letter(input int state);
    case (state)
      TAP_OPEN_EVEN: return "0";
      TAP_OPEN_ODD:  return "1";
      TAP_CLOSED:    return "x";
      default:       return "?";
    endcase
  endfunction

  // A zone is the first closed tap, or the first tap of the other parity,
  // up to the next open tap. Every other tap must read open.
  task automatic check_scan(input int mask);
    int    low;
    int    high;
    int    state;
    int    parity;
    int    enter;
    int    leave;
    int    after;
    string text;
    low = tb_driver_result(RESULT_SCAN_LOW, 0, 0);
    high = tb_driver_result(RESULT_SCAN_HIGH, 0, 0);
    if (low != scan_low || high != scan_high)
      fail($sformatf("scan: the driver reports taps %0d to %0d, the case asked for %0d to %0d", low, high,
                     scan_low, scan_high));
    for (int lane = 0; lane < 16; lane++) begin
      if (!mask[lane]) continue;
      text = "";
      for (int t = scan_low; t <= scan_high; t++)
        text = {text, tap_letter(tb_driver_result(RESULT_SCAN_STATE, lane, t - scan_low))};
      $display("scan lane %0d: taps from %0d, 0 and 1 open with that rotation parity, x closed: %s", lane,
               scan_low, text);
      if (!zone_given[lane]) continue;
      parity = -1;
      enter = -1000;
      leave = -1000;
      after = -1;
      for (int t = scan_low; t <= scan_high; t++) begin
        state = tb_driver_result(RESULT_SCAN_STATE, lane, t - scan_low);
        if (state == TAP_UNKNOWN) begin
          fail($sformatf("scan lane %0d: tap %0d was not read", lane, t));
          break;
        end
        if (enter == -1000) begin
          if (state == TAP_CLOSED || (parity >= 0 && state != parity)) enter = t;
          else parity = state;
          if (state != TAP_CLOSED && parity >= 0 && state != parity) begin
            leave = t;
            after = state;
          end
        end else if (leave == -1000) begin
          if (state != TAP_CLOSED) begin
            leave = t;
            after = state;
          end
        end else if (state != after) begin
          fail($sformatf("scan lane %0d: tap %0d reads %s after the zone, not %s", lane, t, tap_letter(state),
                         tap_letter(after)));
          break;
        end
      end
      if (parity < 0)
        fail($sformatf("scan lane %0d: no open tap before the zone", lane));
      else if (enter == -1000 || leave == -1000)
        fail($sformatf("scan lane %0d: no zone with an open tap after it", lane));
      else begin
        $display("scan lane %0d: zone entered at tap %0d, left at tap %0d, parity %s to %s", lane, enter, leave,
                 tap_letter(parity), tap_letter(after));
        if (enter < zone_limit[lane][0] || enter > zone_limit[lane][1])
          fail($sformatf("scan lane %0d: zone entered at tap %0d, outside %0d to %0d", lane, enter,
                         zone_limit[lane][0], zone_limit[lane][1]));
        if (leave < zone_limit[lane][2] || leave > zone_limit[lane][3])
          fail($sformatf("scan lane %0d: zone left at tap %0d, outside %0d to %0d", lane, leave,
                         zone_limit[lane][2], zone_limit[lane][3]));
        if (after == parity)
          fail($sformatf("scan lane %0d: the open parity is %s on both sides of the zone", lane, tap_letter(after)));
      end
    end
  endtask

  // Run the procedures of the case in order, each at its time or as soon as
  // the one before has ended.
  initial begin
    int     code;
    longint started;
    wait (links_started);
    for (int k = 0; k < procedure_count; k++) begin
      if (time_zero + procedure_time[k] > $time) #(time_zero + procedure_time[k] - $time);
      else if (time_zero + procedure_time[k] < $time)
        $display("[%0.3f us] driver %s starts %0.3f us late, after the procedure before it", to_us($time),
                 procedure_name(procedure_kind[k]), to_us($time) - real'(procedure_time[k]) / 1.0e6);
      started = $time;
      $display("[%0.3f us] driver %s starts", to_us($time), procedure_name(procedure_kind[k]));
      suspend(disturbed(k), $sformatf("driver %s", procedure_name(procedure_kind[k])));
      for (int s = 0; s < 4; s++) begin
        retarget_time[s] = -1;
        uncommitted_read[s] = -1;
      end
      case (procedure_kind[k])
        PROC_SNAPSHOT_READ: begin
          driver_snapshot(k);
          code = TINEOLA_OK;
        end
        PROC_TRAIN, PROC_SCAN:
          run_driver(procedure_kind[k], procedure_arg[k][0], procedure_arg[k][1], procedure_arg[k][2], 0, 0, 0,
                     code);
        PROC_COUNTERS: run_driver(PROC_COUNTERS, procedure_arg[k][0], 0, 0, 0, 0, 0, code);
        PROC_RECOVER: run_driver(PROC_RECOVER, procedure_arg[k][0], 0, 0, 0, 0, 0, code);
        default:
          run_driver(procedure_kind[k], procedure_arg[k][0], procedure_arg[k][1], procedure_arg[k][2],
                     procedure_arg[k][3], procedure_arg[k][4], procedure_arg[k][5], code);
      endcase
      if (procedure_kind[k] == PROC_TRAIN) report_training(procedure_arg[k][0], code);
      else if (procedure_kind[k] == PROC_SCAN) begin
        if (code != TINEOLA_OK) fail($sformatf("driver scan returned %0d", code));
        check_scan(procedure_arg[k][0]);
      end else check_procedure(k, code);

      // judge from the first uncommitted read after the last target write
      for (int s = 0; s < 4; s++) begin
        resume_from[s] = $time;
        if (uncommitted_read[s] >= 0) begin
          resume_from[s] = uncommitted_read[s];
          if (check_after > 0)
            $display("[%0.3f us] subcarrier %0d read uncommitted at %0.3f us after its targets were set",
                     to_us($time), s, to_us(uncommitted_read[s]));
        end
      end
      resume(started);
      last_procedure_end = $time;
    end
    training_end = $time;
    procedures_done = 1'b1;
    training_done = 1'b1;
  end

  // A lane that the host has disabled carries erasures (symbol 0) in the slot
  // of its own number, which the cases that disable lanes in this mode
  // keep equal to its tributary.
  function automatic logic [63:0] erased_mask(input int s);
    logic [63:0] mask;
    mask = '1;
    for (int k = 0; k < 4; k++)
      if (lane_control_value[4 * s + k] & LANE_CONTROL_DISABLE_MASK)
        for (int t = 0; t < 4; t++) mask[16 * t + 4 * k +: 4] = 4'd0;
    return mask;
  endfunction

  function automatic logic beat_equal(input int s, input logic [63:0] seen, input logic [63:0] listed);
    logic [63:0] mask;
    mask = erased_mask(s);
    return (seen & ~mask) === 64'd0 && (seen & mask) === (listed & mask);
  endfunction

  function automatic logic listed_frame_equal(input int s, input int f);
    logic [63:0] entry;
    entry = frame_table[frame_base[s] + f];
    if (entry[57] || entry[56] || int'(entry[47:32]) != after_length[s]) return 1'b0;
    for (int i = 0; i < after_length[s]; i++)
      if (!beat_equal(s, observed[s * OBSERVED_MAX + i], beat_table[entry[31:0] + i])) return 1'b0;
    return 1'b1;
  endfunction

  task automatic judge_after(input int s, input logic err);
    int expected;
    int f;
    if (err) begin
      fail($sformatf("subcarrier %0d frame of %0d beats after the training ends with out_err", s, after_length[s]));
      return;
    end
    if (judged_frame[s] < 0) begin
      f = -1;
      for (int i = 0; i < frame_count[s] && f < 0; i++) if (listed_frame_equal(s, i)) f = i;
      if (f < 0) begin
        fail($sformatf("subcarrier %0d first frame after the training (%0d beats, first %016h) is not listed",
                       s, after_length[s], observed[s * OBSERVED_MAX]));
        return;
      end
      $display("[%0.3f us] subcarrier %0d first judged frame after the training is listed frame %0d",
               to_us($time), s, f);
    end else begin
      expected = judged_frame[s] + 1;
      if (expected >= frame_count[s]) begin
        if (repeat_line < 0) begin
          fail($sformatf("subcarrier %0d sent a frame after the last listed frame", s));
          return;
        end
        expected = 0;
      end
      f = expected;
      if (!listed_frame_equal(s, f)) begin
        for (int i = 0; i < after_length[s]; i++)
          if (!beat_equal(s, observed[s * OBSERVED_MAX + i], beat_table[frame_table[frame_base[s] + f][31:0] + i])) begin
            fail($sformatf("subcarrier %0d frame after the training differs from listed frame %0d at beat %0d: expected %016h got %016h",
                           s, f, i, beat_table[frame_table[frame_base[s] + f][31:0] + i],
                           observed[s * OBSERVED_MAX + i]));
            break;
          end
        if (after_length[s] != int'(frame_table[frame_base[s] + f][47:32]))
          fail($sformatf("subcarrier %0d frame after the training has %0d beats, listed frame %0d has %0d",
                         s, after_length[s], f, frame_table[frame_base[s] + f][47:32]));
      end
    end
    judged_frame[s] = f;
    judged[s]++;
  endtask

  // Frames that end after the subcarrier's stream has stopped are not judged
  task automatic after_training_beat(input int s, input logic sof, input logic eof, input logic err,
                                     input logic [63:0] data);
    beats_seen[s]++;
    if (sof) begin
      after_in_frame[s] = 1'b1;
      after_start[s] = $time;
      after_length[s] = 0;
    end else if (!after_in_frame[s]) begin
      if (judging[s] && $time >= judge_from[s] && $time < stream_end[s])
        fail($sformatf("subcarrier %0d beat without out_sof outside a frame after the training: %016h", s, data));
      return;
    end
    if (after_length[s] < OBSERVED_MAX) observed[s * OBSERVED_MAX + after_length[s]] = data;
    after_length[s]++;
    if (eof) begin
      after_in_frame[s] = 1'b0;
      if (judging[s] && after_start[s] >= judge_from[s] && $time < stream_end[s]) judge_after(s, err);
    end
  endtask

  task automatic after_training_checks();
    if (!procedures_done) begin
      fail("the driver procedures did not finish before the end of the run");
      return;
    end
    for (int s = 0; s < 4; s++) begin
      $display("subcarrier %0d: %0d frames judged after the driver procedures, %0d windows, %0d beats", s, judged[s],
               windows[s], beats_seen[s]);
      if (judged[s] < check_after)
        fail($sformatf("subcarrier %0d: %0d frames judged after the training, %0d required", s, judged[s],
                       check_after));
    end
  endtask

  // ------------------------------------------------------------------
  // main sequence
  longint run_end;

  // The end of a repeated stream can move earlier, so wait in short steps
  task automatic wait_run_end();
    while ($time < run_end) #(run_end - $time < 64'd10_000_000 ? run_end - $time : 64'd10_000_000);
  endtask

  // Stop the repeated streams once every subcarrier has twice the frames
  // that the checker needs and no timed action is left, because the rest of
  // the run would only repeat them.
  initial begin
    logic   enough;
    longint latest;
    wait (links_started);
    if (check_after > 0 && repeat_line >= 0) begin
      wait (training_done);
      do begin
        #(64'd10_000_000);
        enough = 1'b1;
        for (int s = 0; s < 4; s++) enough &= judging[s] && judged[s] >= 2 * check_after;
        for (int i = 0; i < action_count; i++) enough &= action_start(i) < $time;
      end while (!enough && $time < run_end);
      if (enough) begin
        latest = 0;
        for (int s = 0; s < 4; s++) begin
          total_lines[s] = ($time - time_zero) * (64'd1_000_000 + longint'(ppm[s])) / 64'd8_000_000_000 + 2;
          stream_end[s] = time_zero + edge_offset(s, 4 * total_lines[s]);
          if (stream_end[s] > latest) latest = stream_end[s];
        end
        run_end = latest + drain_ps;
        $display("[%0.3f us] every subcarrier has %0d judged frames, the streams stop at %0.3f us",
                 to_us($time), 2 * check_after, to_us(latest));
      end
    end
  end

  initial begin
    longint start;
    longint poll_end;
    int     next;

    load_case();

    // pin reset and setup
    #(PIN_RESET_WIDTH);
    rst_n = 1'b1;
    wait_ready();
    if (power_up_given) driver_power_up();
    else run_setup();
    // Start the link clocks late enough for a write that lands near time 0
    time_zero = $time + 64'd1_000_000;
    for (int i = 0; i < action_count; i++)
      if (action_start(i) < $time) time_zero += $time - action_start(i);
    for (int s = 0; s < 4; s++) begin
      total_lines[s] = line_total(s);
      stream_end[s] = time_zero + edge_offset(s, 4 * total_lines[s]);
    end
    run_end = stream_end[0];
    for (int s = 1; s < 4; s++) if (stream_end[s] > run_end) run_end = stream_end[s];
    run_end += drain_ps;
    if (four_state && time_zero + four_state_stop * 64'd1_000_000 < run_end)
      run_end = time_zero + four_state_stop * 64'd1_000_000;
    links_started = 1'b1;
    $display("[%0.3f us] setup done, link clocks start at %0.3f us of simulation, run ends at %0.3f us",
             to_us($time), real'(time_zero) / 1.0e6, to_us(run_end));

    // timed actions, with check word polls in the gaps
    next = 0;
    while (next < action_count || $time < run_end) begin
      while (next < action_count && (action_kind[next] == ACT_TICK_PIN || action_kind[next] == ACT_IRQ))
        next++;
      start = next < action_count ? action_start(next) : run_end;
      if (start > run_end) start = run_end;
      reserved_at = start;
      poll_end = $time + 2 * READ_BUSY;
      if (pair_mask != 0 && poll_end + READ_BUSY <= start && $time < run_end) begin
        note_commits();
        poll_pair();
        continue;
      end
      if (next >= action_count) begin
        wait_run_end();
        break;
      end
      if (time_zero + action_time[next] > run_end) begin
        $display("[%0.3f us] actions from %0.3f us on fall after the run end and are not done",
                 to_us($time), real'(action_time[next]) / 1.0e6);
        if (!four_state) fail("case has actions after the end of the run");
        wait_run_end();
        break;
      end
      next_is_access = next + 1 < action_count && action_kind[next + 1] == ACT_ACCESS;

      case (action_kind[next])
        ACT_WRITE: begin
          wait_until(action_start(next), "write");
          // a write that sets CONTROL.out_reset ends the frames in progress, as a reset action does
          if (action_a[next] == REG_CONTROL && (action_b[next] & CONTROL_OUT_RESET_MASK) != 0
              && (control_value & CONTROL_OUT_RESET_MASK) == 0)
            fifo_reset_time = time_zero + action_time[next];
          if (action_a[next] == REG_CONTROL) begin
            control_value = int'(action_b[next]) & ~CONTROL_CORE_RESET_MASK;
            write_control(control_value);
          end else if (action_a[next] >= REG_LANE_CONTROL && action_a[next] < REG_LANE_CONTROL + LANE_CONTROL_LANE_COUNT) begin
            lane_control_value[action_a[next] - REG_LANE_CONTROL] = int'(action_b[next]) & LANE_CONTROL_HOST_BITS;
            spi_write(int'(action_a[next]),
                      action_b[next] | (lane_held[action_a[next] - REG_LANE_CONTROL] ? LANE_CONTROL_LANE_RESET_MASK : 0));
          end else begin
            short_gap = next_is_access;
            spi_write(int'(action_a[next]), action_b[next]);
            if (next_is_access) last_reset = RESET_WRITE;
          end
          if (action_a[next] == REG_FRAME_LENGTH) begin
            mode_write  = $time;
            mode_length = int'(action_b[next]);
            for (int s = 0; s < 4; s++) begin
              mode_reference[s] = $time;
              mode_timed[s]     = 1'b0;
            end
          end
        end
        ACT_READ: begin
          wait_until(action_start(next), "read");
          check_read(int'(action_a[next]), action_b[next], action_c[next], "timed");
        end
        ACT_RESET: begin
          wait_until(action_start(next), "reset");
          do_reset(int'(action_a[next]), action_b[next] != 0);
          if (action_a[next] == RESET_PIN) begin
            // The host repeats its setup after a board reset
            if (next + 1 < action_count && attached(action_kind[next + 1])) begin
              next++;
              do_attached(next);
            end
            wait (rst_n === 1'b1);
            wait_ready();
            run_setup();
          end
        end
        ACT_RELEASE: begin
          wait_until(action_start(next), "release");
          do_release(int'(action_a[next]));
        end
        ACT_ACCESS, ACT_READ_IN_RESET, ACT_WRITE_IN_RESET: do_attached(next);
        ACT_SNAPSHOT: begin
          wait_until(action_start(next), "snapshot");
          spi_write(REG_SNAPSHOT, SNAPSHOT_START_MASK);
          last_snapshot = $time - WRITE_BUSY + WRITE_LANDING;
        end
        ACT_CUT_WRITE: begin
          wait_until(action_start(next), "cut write");
          do_cut(1'b1, int'(action_a[next]), action_b[next], int'(action_c[next]));
        end
        ACT_CUT_READ: begin
          wait_until(action_start(next), "cut read");
          do_cut(1'b0, int'(action_a[next]), 0, int'(action_b[next]));
        end
        default: ;
      endcase
      next++;
    end

    // let the driver's last procedures finish
    reserved_at = 64'h7FFF_FFFF_FFFF_FFFF;
    if (procedure_count != 0 && !procedures_done && !four_state) begin
      $display("[%0.3f us] waiting for the driver procedures", to_us($time));
      wait (procedures_done);
    end

    // end reads and snapshot
    $display("[%0.3f us] drain complete", to_us($time));
    if (!four_state) begin
      for (int i = 0; i < end_read_count; i++)
        check_read(end_read_address[i], end_read_mask[i], end_read_value[i], "end");
      if (snapshot_mask != 0 || last_snapshot >= 0) check_snapshot();
      final_checks();
    end else begin
      for (int s = 0; s < 4; s++)
        $display("four-state run: subcarrier %0d, %0d frames checked, %0d beats", s,
                 frames_checked[s], beats_seen[s]);
    end
    finish_run();
  end

  // watchdog
  initial begin
    wait (links_started);
    #(run_end - $time + END_ALLOWANCE + (16 * snapshot_samples + end_read_count) * READ_BUSY);
    fail("watchdog: the run did not finish in time");
    finish_run();
  end

endmodule
