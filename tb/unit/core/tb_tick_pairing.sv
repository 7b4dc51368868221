// Check word pairing across a lost tick flag
`timescale 1ps/1ps

module tb_tick_pairing;
  import tineola_pkg::*;

  // clocks
  logic core_clk = 1'b0;
  logic out_clk = 1'b0;
  always #3846 core_clk = ~core_clk;
  always #3571 out_clk = ~out_clk;

  // resets
  logic core_request = 1'b1;
  logic out_request = 1'b1;
  logic core_rst, out_rst;

  reset_sync u_core_reset (.clk(core_clk), .rst_in(core_request), .rst_out(core_rst));
  reset_sync u_out_reset  (.clk(out_clk),  .rst_in(out_request),  .rst_out(out_rst));

  // device under test
  logic [3:0]           fifo_write = '0;
  beat_t [3:0]          fifo_word = '0;
  logic [3:0]           fifo_ready;
  lane_map_t [3:0][3:0] lane_map = '0;
  logic [3:0]           map_send = '0;
  logic [3:0]           map_busy;
  logic [7:0]           tick_count = 8'd5;
  logic [15:0][3:0]     check_crc;
  logic [15:0][7:0]     check_sequence;
  logic [15:0]          check_valid;
  logic [63:0]          bus_data;
  logic                 bus_valid;
  logic [1:0]           bus_sc;
  logic                 bus_sof, bus_eof, bus_err;

  output_path dut (
    .core_clk, .core_rst, .out_clk, .out_rst,
    .fifo_write, .fifo_word, .fifo_ready,
    .lane_map, .map_send, .map_busy,
    .tick_count,
    .check_crc, .check_sequence, .check_valid,
    .bus_data, .bus_valid, .bus_sc, .bus_sof, .bus_eof, .bus_err
  );

  string test_name = "tick_pairing";
  int    errors = 0;

  task automatic fail(string message);
    $display("FAIL: %s (time %0t)", message, $time);
    errors++;
  endtask

  // lane 0 of subcarrier 0 is inverted and sits in slot 2
  localparam int         SLOT = 2;
  localparam logic       INVERTED = 1'b1;
  localparam int         FRAME_BEATS = 116;
  localparam int         FRAME_CYCLES = 4 * FRAME_BEATS + 48;
  localparam int         FLAG_DELAY = 24;

  // stream of lane 0 as the input side sees it, one beat every 4 core cycles
  longint     core_cycle = 0;
  int         frame_cycle = 0;
  int         stream_beat = 0;
  bit         streaming = 1'b0;
  bit         reading = 1'b0;
  bit         resume_pending = 1'b0;
  bit         stop_pending = 1'b0;
  bit         tick_pending = 1'b0;
  longint     tick_due = 0;
  int         tick_value = 0;
  int         beats_written = 0;
  logic [3:0] input_crc = '0;
  logic [3:0] input_word [int];
  bit         flag_read [int];
  logic [3:0] output_crc = '0;
  logic [3:0] output_word [int];

  always @(posedge core_clk) begin
    core_cycle++;
    fifo_write <= '0;
    if (streaming) begin
      if (frame_cycle == 0 && resume_pending) begin
        reading = 1'b1;
        resume_pending = 1'b0;
      end
      if (frame_cycle % 4 == 3 && frame_cycle < 4 * FRAME_BEATS) begin
        int         beat_in_frame;
        logic [15:0] symbols;
        logic [63:0] data;
        bit          flag;
        beat_t       word;
        beat_in_frame = frame_cycle / 4;
        symbols = 16'($urandom);
        data = {$urandom, $urandom};

        // input side: a flag closes the interval ahead of the beat's symbols
        flag = tick_pending && core_cycle >= tick_due;
        if (flag) begin
          input_word[tick_value] = input_crc;
          flag_read[tick_value] = reading;
          input_crc = '0;
          tick_pending = 1'b0;
          if (reading) $display("  flag %0d on stream beat %0d, read", tick_value, stream_beat);
          else $display("  flag %0d on stream beat %0d, never read, the readers are stopped",
                        tick_value, stream_beat);
        end
        for (int time_index = 0; time_index < 4; time_index++)
          input_crc = crc4_symbol(input_crc, symbols[4*time_index +: 4]);

        // crossbar: the lane's slot carries its symbols with the sign bit flipped
        for (int time_index = 0; time_index < 4; time_index++)
          data[16*time_index + 4*SLOT +: 4] = symbols[4*time_index +: 4] ^ {INVERTED, 3'b000};

        // core-side write, as the deframer makes it
        if (reading) begin
          word.data = data;
          word.sof  = beat_in_frame == 0;
          word.eof  = beat_in_frame == FRAME_BEATS - 1 || stop_pending;
          word.err  = stop_pending;
          word.tick = {3'b000, flag && reading};
          fifo_word[0]  <= word;
          fifo_write[0] <= 1'b1;
          if (!fifo_ready[0]) fail("FIFO 0 not ready for a write");
          beats_written++;

          // output side: the same CRC over the beats read, running on across the stop
          if (flag) begin
            output_word[tick_value] = output_crc;
            output_crc = '0;
          end
          for (int time_index = 0; time_index < 4; time_index++)
            output_crc = crc4_symbol(output_crc, symbols[4*time_index +: 4]);
          if (stop_pending) begin
            reading = 1'b0;
            stop_pending = 1'b0;
            $display("  readers stopped after stream beat %0d", stream_beat);
          end
        end
        stream_beat++;
      end
      frame_cycle = (frame_cycle + 1) % FRAME_CYCLES;
    end
  end

  // output check words of every lane
  logic [11:0] received [$];

  always @(posedge core_clk) begin
    for (int lane = 0; lane < 16; lane++)
      if (check_valid[lane]) begin
        $display("  output check word on lane %0d: sequence %0d, crc %h",
                 lane, check_sequence[lane], check_crc[lane]);
        if (lane != 0) fail($sformatf("check word on lane %0d, which carries no flags", lane));
        else received.push_back({check_sequence[lane], check_crc[lane]});
      end
  end

  // steps
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic step_tick(int value);
    @(posedge core_clk);
    tick_count <= 8'(value);
    tick_value = value;
    tick_due = core_cycle + FLAG_DELAY;
    tick_pending = 1'b1;
    $display("  tick count %0d", value);
  endtask

  task automatic commit(logic [3:0] subcarriers);
    @(posedge core_clk);
    map_send <= subcarriers;
    @(posedge core_clk);
    map_send <= '0;
    wait_core(2);
    wait (map_busy == 4'b0000);
    resume_pending = 1'b1;
    wait (reading);
    $display("  committed, reading from stream beat %0d", stream_beat);
  endtask

  task automatic stop_readers();
    stop_pending = 1'b1;
    wait (!reading);
  endtask

  initial begin
    $display("test %s: running", test_name);

    // lane maps: lanes 1 to 3 share the subcarrier, the others are unused
    for (int position = 0; position < 4; position++) begin
      lane_map[0][position].enabled  = 1'b1;
      lane_map[0][position].inverted = position == 0 ? INVERTED : 1'(position % 2);
      lane_map[0][position].slot     = position == 0 ? 2'(SLOT) : 2'(position == SLOT ? 0 : position);
    end

    // reset
    wait_core(4);
    core_request <= 1'b0;
    out_request  <= 1'b0;
    wait (fifo_ready == 4'b1111);
    $display("  FIFOs ready");

    // lane 0 in lock, first commit
    streaming = 1'b1;
    wait_core(200);
    commit(4'b1111);
    wait_core(300);
    step_tick(6);
    wait_core(400);

    // another lane dies: the readers stop before the word with flag 7
    stop_readers();
    wait_core(100);
    step_tick(7);
    wait_core(400);
    if (flag_read.exists(7) && flag_read[7]) fail("flag 7 was read");
    if (!flag_read.exists(7)) fail("input side never closed interval 7");

    // recommit, then ticks 8 and 9 arrive on beats
    commit(4'b0001);
    wait_core(400);
    step_tick(8);
    wait_core(600);
    step_tick(9);
    wait_core(400);
    streaming = 1'b0;
    wait_core(200);
    $display("  %0d beats written, input words: 7 %h, 8 %h, 9 %h", beats_written,
             input_word[7], input_word[8], input_word[9]);

    // expected: words 6, 8 and 9, none for 7
    if (received.size() != 3) fail($sformatf("%0d check words on lane 0, expected 3", received.size()));
    foreach (received[index])
      if (received[index][11:4] == 8'd7) fail("a check word is labelled 7, which had no flag");
    if (received.size() >= 2) begin
      if (received[1][11:4] != 8'd8)
        fail($sformatf("merged interval labelled %0d, expected 8", received[1][11:4]));
      else if (received[1][3:0] != output_word[8])
        fail($sformatf("merged interval crc %h, expected %h over the beats read from flag 6 to flag 8",
                       received[1][3:0], output_word[8]));
      else
        $display("  sequence 8 labelled 8, crc %h of intervals 7 and 8 merged (input word 8 is %h)",
                 received[1][3:0], input_word[8]);
    end
    if (received.size() >= 3) begin
      if (received[2][11:4] != 8'd9)
        fail($sformatf("interval 9 labelled %0d", received[2][11:4]));
      else if (received[2][3:0] != input_word[9])
        fail($sformatf("sequence 9 crc %h, input word %h", received[2][3:0], input_word[9]));
      else
        $display("  sequence 9 pairs: output crc %h equals input crc %h", received[2][3:0], input_word[9]);
    end

    if (errors == 0) $display("PASS: %s", test_name);
    else begin
      $display("FAIL: %s, %0d errors", test_name, errors);
      $fatal(1, "%s failed", test_name);
    end
    $finish;
  end

  initial begin
    #(200_000_000);
    $display("FAIL: %s timed out", test_name);
    $fatal(1, "%s timed out", test_name);
  end

endmodule
