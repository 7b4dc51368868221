// Skew buffer unit testbench

`timescale 1ns / 1ps

module skew_buffer_tb;

  logic             write_clk = 1'b0;
  logic             read_clk = 1'b0;
  logic             write_rst = 1'b1;
  logic             read_rst = 1'b1;
  logic [10:0]      write_address;
  logic [3:0][8:0]  write_word;
  logic [3:0][10:0] read_address = '0;
  logic [3:0][8:0]  read_word;
  logic [10:0]      write_pointer;
  logic             write_active;

  // 125 MHz write side, 130 MHz read side
  always #4.0   write_clk = ~write_clk;
  always #3.846 read_clk = ~read_clk;

  skew_buffer dut (
    .write_clk    (write_clk),
    .write_rst    (write_rst),
    .write_address(write_address),
    .write_word   (write_word),
    .read_clk     (read_clk),
    .read_rst     (read_rst),
    .read_address (read_address),
    .read_word    (read_word),
    .write_pointer(write_pointer),
    .write_active (write_active)
  );

  logic [8:0]  expected [4][2048];
  logic [11:0] generation = '0;
  int          written_count;
  int          failures = 0;
  int          reads_checked = 0;
  logic [31:0] seed = 32'hC0FF_EE11;

  function automatic logic [31:0] random32();
    seed ^= seed << 13;
    seed ^= seed >> 17;
    seed ^= seed << 5;
    return seed;
  endfunction

  function automatic logic [8:0] pattern(int lane, logic [10:0] address, logic [11:0] pass);
    return 9'(address * 7 + lane * 97 + pass * 13);
  endfunction

  // write side, as in the link subcarrier
  always_ff @(posedge write_clk) begin
    if (write_rst) write_address <= '0;
    else           write_address <= write_address + 11'd1;
  end

  always_comb
    for (int k = 0; k < 4; k++) write_word[k] = pattern(k, write_address, generation);

  always @(posedge write_clk) begin
    if (!write_rst) begin
      for (int k = 0; k < 4; k++) expected[k][write_address] = write_word[k];
      written_count++;
      if (write_address == 11'h7FF) generation <= generation + 12'd1;
    end
  end

  // Read behind the pointer and compare with the words written there.
  logic [3:0][10:0] address_q, address_qq;
  logic             compare_q = 1'b0;
  logic             compare_qq = 1'b0;
  logic [10:0]      last_pointer;
  logic             last_active = 1'b0;

  always @(posedge read_clk) begin
    // the address was registered here two edges ago and sampled by the RAM one edge ago
    if (compare_qq)
      for (int k = 0; k < 4; k++) begin
        reads_checked++;
        if (read_word[k] !== expected[k][address_qq[k]]) begin
          $display("FAIL lane %0d address %0d read %h, expected %h", k, address_qq[k], read_word[k],
                   expected[k][address_qq[k]]);
          failures++;
        end
      end

    if (write_active && last_active) begin
      logic [10:0] step;
      step = write_pointer - last_pointer;
      if (step > 11'd2) begin
        $display("FAIL write pointer stepped from %0d to %0d", last_pointer, write_pointer);
        failures++;
      end
    end
    last_pointer <= write_pointer;
    last_active  <= write_active;

    compare_q  <= write_active && written_count > 2048;
    compare_qq <= compare_q;
    address_qq <= address_q;
    for (int k = 0; k < 4; k++) begin
      logic [10:0] behind;
      behind = 11'd1 + 11'(random32() % 1000);
      read_address[k] <= write_pointer - behind;
      address_q[k]    <= write_pointer - behind;
    end
  end

  // write_active must drop as soon as the write reset is asserted
  always @(posedge write_rst) begin
    #0.1;
    if (write_active) begin
      $display("FAIL write_active still high after the write reset");
      failures++;
    end
  end

  initial begin
    int pointer_after_release;

    $display("case continuous write and read");
    repeat (5) @(posedge read_clk);
    read_rst = 1'b0;
    repeat (3) @(posedge write_clk);
    write_rst = 1'b0;
    repeat (6000) @(posedge read_clk);

    $display("case write reset in mid-traffic");
    @(posedge write_clk) #1 write_rst = 1'b1;
    repeat (10) @(posedge write_clk);
    if (write_active) begin
      $display("FAIL write_active high during the write reset");
      failures++;
    end
    if (write_pointer != 11'd0) begin
      $display("FAIL write pointer %0d during the write reset", write_pointer);
      failures++;
    end
    written_count = 0;
    #1 write_rst = 1'b0;
    wait (write_active);
    pointer_after_release = write_pointer;
    if (pointer_after_release > 8) begin
      $display("FAIL write pointer %0d when write_active rose", pointer_after_release);
      failures++;
    end
    repeat (6000) @(posedge read_clk);

    $display("case read reset in mid-traffic");
    @(posedge read_clk) #1 read_rst = 1'b1;
    repeat (10) @(posedge read_clk);
    read_rst = 1'b0;
    repeat (3000) @(posedge read_clk);

    $display("%0d reads checked", reads_checked);
    if (reads_checked < 40000) begin
      $display("FAIL too few reads checked");
      failures++;
    end
    if (failures != 0) $fatal(1, "FAILED with %0d errors", failures);
    $display("PASSED");
    $finish;
  end

endmodule
