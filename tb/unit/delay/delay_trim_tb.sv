// Delay trim sequencer testbench
`timescale 1ps/1ps

module delay_trim_tb;

  localparam int LOAD_VALUE = 11;
  localparam int LAST_TAP   = 127;
  localparam int LOW_END    = -LOAD_VALUE;
  localparam int HIGH_END   = LAST_TAP - LOAD_VALUE;

  // link_clk at 125 MHz
  logic clk = 1'b0;
  always #4000 clk = ~clk;

  logic       rst = 1'b1;
  logic [7:0] target = '0;
  logic       config_update = 1'b0;
  logic       config_fresh = 1'b0;
  logic       loadn;
  logic       move;
  logic       direction;
  logic       cflag;
  logic       ready;
  logic       stepped;
  logic [9:0] status;
  logic       delayed;

  delay_trim dut (
    .clk, .rst, .target, .config_update, .config_fresh,
    .loadn, .move, .direction, .cflag,
    .ready, .stepped, .status
  );

  DELAYF #(.DEL_MODE("ECLK_CENTERED")) u_delay (
    .A (1'b0), .LOADN (loadn), .MOVE (move), .DIRECTION (direction),
    .Z (delayed), .CFLAG (cflag)
  );

  // bookkeeping
  int    passed = 0;
  int    failed = 0;
  int    errors = 0;
  string case_name = "";
  longint cycle = 0;

  task automatic fail(string message);
    $display("FAIL %s: %s (cycle %0d)", case_name, message, cycle);
    errors++;
  endtask

  // Record every MOVE rise and check the pin rules on each rising edge:
  // DIRECTION unchanged for two cycles before MOVE rises and on the edge
  // that drops it, MOVE high for one cycle, no MOVE while LOADN is low.
  longint last_direction_change = -100;
  longint move_rises[$];
  logic   move_directions[$];
  logic   move_last = 1'b0;
  logic   direction_last = 1'b0;

  always @(posedge clk) begin
    #1;
    cycle++;
    if (direction !== direction_last) begin
      if (move_last) fail("DIRECTION changed on the edge that dropped MOVE");
      last_direction_change = cycle;
    end
    if (move && !move_last) begin
      if (cycle - last_direction_change < 2)
        fail($sformatf("MOVE rose %0d cycles after DIRECTION changed", cycle - last_direction_change));
      if (!loadn) fail("MOVE rose with LOADN low");
      move_rises.push_back(cycle);
      move_directions.push_back(direction);
    end
    if (move && move_last) fail("MOVE high for more than one cycle");
    move_last      = move;
    direction_last = direction;
  end

  // Require stepped in exactly the cycle after each fall of MOVE and in no
  // other cycle. A reset drops MOVE without a move, so it must not mark one.
  int   move_falls = 0;
  int   stepped_pulses = 0;
  logic move_seen = 1'b0;

  always @(posedge clk) begin
    #1;
    if (stepped === 1'b1) stepped_pulses++;
    if (move_seen && move !== 1'b1 && !rst) begin
      move_falls++;
      if (stepped !== 1'b1) fail("stepped not set in the cycle after MOVE fell");
    end else if (stepped !== 1'b0) begin
      fail($sformatf("stepped %b with no fall of MOVE", stepped));
    end
    move_seen = move === 1'b1;
  end

  function automatic int offset_now();
    return int'($signed(status[9:2]));
  endfunction

  // send a configuration set as link_host does, one cycle of config_update
  longint config_cycle;

  task automatic send_target(int value, logic fresh = 1'b1);
    @(negedge clk);
    target        = 8'(value);
    config_update = 1'b1;
    config_fresh  = fresh;
    @(negedge clk);
    config_update = 1'b0;
    config_fresh  = 1'b0;
    config_cycle  = cycle;
  endtask

  task automatic wait_idle(int limit = 2000);
    int count = 0;
    // let a fresh set reach the status first
    repeat (4) @(posedge clk);
    while ((status[1] || !ready) && count < limit) begin
      @(posedge clk);
      count++;
    end
    repeat (2) @(posedge clk);
    if (count >= limit) fail("busy never cleared");
  endtask

  // Check the applied offset against the delay's own counter
  task automatic check_offset(int expected, logic expected_cflag);
    #1;
    if (offset_now() != expected)
      fail($sformatf("offset %0d, expected %0d", offset_now(), expected));
    if (u_delay.count != expected + LOAD_VALUE)
      fail($sformatf("delay count %0d, expected %0d", u_delay.count, expected + LOAD_VALUE));
    if (status[0] !== expected_cflag)
      fail($sformatf("cflag %0b, expected %0b", status[0], expected_cflag));
    if (status[1] !== 1'b0) fail("busy still set");
  endtask

  task automatic clear_moves();
    move_rises.delete();
    move_directions.delete();
  endtask

  task automatic wait_moves(int count);
    while (move_rises.size() < count) @(posedge clk);
  endtask

  task automatic begin_case(string name);
    case_name = name;
    errors = 0;
    move_falls = 0;
    stepped_pulses = 0;
    clear_moves();
    $display("case %s", name);
  endtask

  task automatic end_case();
    $display("  %0d falls of MOVE, %0d stepped pulses", move_falls, stepped_pulses);
    if (stepped_pulses != move_falls)
      fail($sformatf("%0d stepped pulses for %0d moves", stepped_pulses, move_falls));
    if (errors == 0) begin
      passed++;
      $display("pass %s", case_name);
    end else begin
      failed++;
    end
  endtask

  task automatic reset_release();
    @(negedge clk);
    rst = 1'b1;
    repeat (3) @(negedge clk);
    rst = 1'b0;
  endtask

  function automatic int clamp(int value);
    return value < LOW_END ? LOW_END : value > HIGH_END ? HIGH_END : value;
  endfunction

  int seed = 1;
  int expected_target;
  int pick;
  int turn;

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    void'($urandom(seed));

    // reset state and the first walk
    begin_case("walk_up_after_reset");
    repeat (4) @(negedge clk);
    #1;
    if (loadn !== 1'b0) fail("LOADN not low in reset");
    if (status !== {8'd0, 1'b1, 1'b0}) fail($sformatf("status %b in reset", status));
    if (ready !== 1'b0) fail("ready set in reset");
    rst = 1'b0;
    repeat (20) @(posedge clk);
    if (move_rises.size() != 0) fail("MOVE before the first configuration set");
    if (ready !== 1'b0 || status[1] !== 1'b1) fail("ready or not busy before the first configuration set");
    send_target(5);
    wait_idle();
    check_offset(5, 1'b0);
    if (move_rises.size() != 5) fail($sformatf("%0d moves, expected 5", move_rises.size()));
    // config_update was sampled on edge config_cycle, so it rose one edge earlier
    if (move_rises.size() == 5) begin
      if (move_rises[0] - (config_cycle - 1) != 4)
        fail($sformatf("first MOVE %0d cycles after config_update rose, expected 4",
                       move_rises[0] - (config_cycle - 1)));
      for (int i = 1; i < 5; i++)
        if (move_rises[i] - move_rises[i-1] != 4)
          fail($sformatf("move %0d came %0d cycles after the previous, expected 4", i,
                         move_rises[i] - move_rises[i-1]));
    end
    end_case();

    // ready timing of a walk after reset
    begin_case("ready_after_walk");
    reset_release();
    fork
      send_target(3);
      begin : watch
        longint ready_cycle;
        wait (ready === 1'b1);
        ready_cycle = cycle + 1;
        if (move_rises.size() != 3) fail($sformatf("ready after %0d moves, expected 3", move_rises.size()));
        else if (ready_cycle - move_rises[2] != 4)
          fail($sformatf("ready %0d cycles after the last MOVE rose, expected 4", ready_cycle - move_rises[2]));
      end
    join
    wait_idle();
    check_offset(3, 1'b0);
    end_case();

    // a set sent before the release is not walked to
    begin_case("stale_set_after_reset");
    reset_release();
    send_target(9, 1'b0);
    repeat (30) @(posedge clk);
    #1;
    if (move_rises.size() != 0) fail("a set sent before the release moved the delay");
    if (ready !== 1'b0 || status[1] !== 1'b1) fail("ready or not busy after a set sent before the release");
    send_target(4, 1'b1);
    wait_idle();
    check_offset(4, 1'b0);
    send_target(-1, 1'b0);
    wait_idle();
    check_offset(-1, 1'b0);
    end_case();

    begin_case("zero_target_after_reset");
    reset_release();
    fork
      send_target(0);
      begin
        wait (ready === 1'b1);
        if (cycle + 1 - (config_cycle - 1) != 2)
          fail($sformatf("ready %0d cycles after config_update rose, expected 2", cycle + 1 - (config_cycle - 1)));
      end
    join
    wait_idle();
    check_offset(0, 1'b0);
    if (move_rises.size() != 0) fail("a zero target moved the delay");
    end_case();

    // walk down in traffic, with the direction change at the start
    begin_case("walk_down");
    send_target(5);
    wait_idle();
    clear_moves();
    send_target(-3);
    wait_idle();
    check_offset(-3, 1'b0);
    if (move_rises.size() != 8) fail($sformatf("%0d moves, expected 8", move_rises.size()));
    foreach (move_directions[i]) if (move_directions[i] !== 1'b1) fail("a move went up");
    end_case();

    // same target again, nothing moves and busy stays clear
    begin_case("same_target");
    send_target(-3);
    repeat (30) begin
      @(posedge clk);
      #1;
      if (status[1]) fail("busy set by an unchanged target");
    end
    if (move_rises.size() != 0) fail("an unchanged target moved the delay");
    check_offset(-3, 1'b0);
    end_case();

    // redirect mid-walk, with the settle of the direction change
    begin_case("redirect_mid_walk");
    send_target(20);
    wait_moves(5);
    send_target(-2);
    wait_idle();
    check_offset(-2, 1'b0);
    begin
      turn = -1;
      foreach (move_directions[i]) if (move_directions[i] && turn < 0) turn = i;
      if (turn <= 0) fail("the walk never turned");
      else if (move_rises[turn] - move_rises[turn-1] != 6)
        fail($sformatf("turning move %0d cycles after the previous, expected 6", move_rises[turn] - move_rises[turn-1]));
    end
    end_case();

    // stop at the top end, then further up, then back down
    begin_case("cflag_stop_up");
    send_target(127);
    wait_idle();
    check_offset(HIGH_END, 1'b1);
    clear_moves();
    send_target(125);
    wait_idle();
    if (move_rises.size() != 0) fail("a move towards the end already reached");
    check_offset(HIGH_END, 1'b1);
    send_target(100);
    wait_idle();
    check_offset(100, 1'b0);
    end_case();

    begin_case("cflag_stop_down");
    send_target(-128);
    wait_idle();
    check_offset(LOW_END, 1'b1);
    send_target(-50);
    wait_idle();
    check_offset(LOW_END, 1'b1);
    send_target(0);
    wait_idle();
    check_offset(0, 1'b0);
    end_case();

    // reset mid-walk loads the delay, then the walk restarts from the load
    begin_case("reset_mid_walk");
    send_target(40);
    wait_moves(7);
    @(negedge clk);
    rst = 1'b1;
    #1;
    if (loadn !== 1'b0) fail("LOADN not low at once in reset");
    if (u_delay.count != LOAD_VALUE) fail($sformatf("delay count %0d in reset", u_delay.count));
    repeat (2) @(negedge clk);
    #1;
    if (ready !== 1'b0 || status !== {8'd0, 1'b1, 1'b0}) fail("status or ready not cleared by the reset");
    rst = 1'b0;
    clear_moves();
    repeat (20) @(posedge clk);
    if (move_rises.size() != 0) fail("MOVE before the configuration set after the reset");
    send_target(40);
    wait_idle();
    check_offset(40, 1'b0);
    if (move_rises.size() != 40) fail($sformatf("%0d moves after the reset, expected 40", move_rises.size()));
    end_case();

    // random targets at random spacing, including on decision cycles
    begin_case("random_redirects");
    for (int i = 0; i < 300; i++) begin
      pick = $urandom_range(0, 9);
      expected_target = pick == 0 ? $urandom_range(100, 127) : pick == 1 ? -$urandom_range(0, 128)
                      : $urandom_range(0, 60) - 30;
      send_target(expected_target);
      repeat ($urandom_range(0, 40)) @(negedge clk);
      if (i % 50 == 49) begin
        wait_idle();
        check_offset(clamp(expected_target), expected_target >= HIGH_END || expected_target <= LOW_END);
      end
    end
    wait_idle();
    check_offset(clamp(expected_target), expected_target >= HIGH_END || expected_target <= LOW_END);
    end_case();

    $display("delay_trim: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(64'd200_000_000);
    $display("FAIL time-out");
    $display("delay_trim: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
