// Dual-clock output FIFO

module output_fifo
  import tineola_pkg::*;
(
  input  logic  write_clk,
  input  logic  write_rst,
  input  logic  write,
  input  beat_t write_word,
  output logic  ready,

  input  logic  read_clk,
  input  logic  read_rst,
  output logic  level_one,
  output logic  level_two,
  output logic  read_open,
  input  logic  read,
  output beat_t read_word
);

  localparam int DEPTH = 1 << FIFO_AW;

  // Both holds come up set, so the first release runs the same handshake
  // as any later reset.
  logic                write_hold = 1'b1;
  logic                read_hold = 1'b1;
  logic [FIFO_AW:0]    write_pointer, write_gray;
  logic [FIFO_AW:0]    read_pointer, read_gray;
  logic [FIFO_AW:0]    read_gray_write_side, write_gray_read_side;
  logic                read_hold_seen, write_hold_ack;
  logic                write_hold_seen, read_hold_ack;
  logic                write_block, read_block;
  logic                full;
  logic [FIFO_AW:0]    read_pointer_write_side;
  logic [FIFO_AW:0]    level;
  logic                write_accept;
  logic                read_allowed;
  logic [FIFO_AW:0]    write_next, read_next;
  logic [FIFO_AW:0]    write_binary, read_level;
  logic [2:0]          level_flags;
  // bit 71 pads the beat to the EBR width
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0]         read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // crossings
  cdc_sync #(.WIDTH(FIFO_AW + 1)) u_read_gray  (.clk(write_clk), .d(read_gray),  .q(read_gray_write_side));
  cdc_sync #(.WIDTH(FIFO_AW + 1)) u_write_gray (.clk(read_clk),  .d(write_gray), .q(write_gray_read_side));
  cdc_sync u_read_hold  (.clk(write_clk), .d(read_hold),       .q(read_hold_seen));
  cdc_sync u_write_ack  (.clk(write_clk), .d(write_hold_seen), .q(write_hold_ack));
  cdc_sync u_write_hold (.clk(read_clk),  .d(write_hold),      .q(write_hold_seen));
  cdc_sync u_read_ack   (.clk(read_clk),  .d(read_hold_seen),  .q(read_hold_ack));

  // A reset of one side holds both pointers at zero. Each hold ends only
  // when the other side has seen it and shows a zero pointer, and neither
  // side moves its pointer until the acknowledge has dropped again, so a
  // second reset inside the handshake finds the pointers still equal.

  // write side
  assign write_block = write_rst || write_hold || read_hold_seen;
  assign write_next  = write_pointer + 1'b1;

  // Keep the full flag two words early because it is registered twice.
  always_ff @(posedge write_clk) begin
    for (int bit_index = 0; bit_index <= FIFO_AW; bit_index++)
      read_pointer_write_side[bit_index] <= ^(read_gray_write_side >> bit_index);
    level <= write_pointer - read_pointer_write_side;
    full  <= level >= (FIFO_AW + 1)'(DEPTH - 2);
  end

  always_ff @(posedge write_clk) begin
    if (write_rst) write_hold <= 1'b1;
    else if (write_hold_ack && read_gray_write_side == '0) write_hold <= 1'b0;
  end

  assign write_accept = write && ready && !write_block && !full;

  fifo_memory u_memory (
    .write_clk,
    .write         (write_accept),
    .write_address (write_pointer[FIFO_AW-1:0]),
    .write_data    ({1'b0, write_word}),
    .read_clk,
    .read_address  (read_pointer[FIFO_AW-1:0]),
    .read_data     (read_data)
  );

  always_ff @(posedge write_clk) begin
    ready <= !write_block && !write_hold_ack;
    if (write_block) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (write_accept) begin
      write_pointer <= write_next;
      write_gray    <= write_next ^ (write_next >> 1);
    end
  end

  // read side
  assign read_block   = read_rst || read_hold || write_hold_seen;
  assign read_allowed = !read_block && !read_hold_ack;
  assign read_open    = !read_block;
  assign read_next    = read_pointer + 1'b1;
  assign read_level   = write_binary - read_pointer;
  assign level_flags  = {read_level[FIFO_AW:2] != '0 || read_level[1:0] == 2'd3,
                         read_level[FIFO_AW:1] != '0,
                         read_level != '0};

  always_ff @(posedge read_clk) begin
    if (read_rst) read_hold <= 1'b1;
    else if (read_hold_ack && write_gray_read_side == '0) read_hold <= 1'b0;
  end

  // Keep the write pointer in binary a cycle behind its synchronizer.
  always_ff @(posedge read_clk) begin
    for (int bit_index = 0; bit_index <= FIFO_AW; bit_index++)
      write_binary[bit_index] <= ^(write_gray_read_side >> bit_index);
  end

  // The scheduler's read is a register, so the level flags are computed
  // for the pointer after this cycle's read, which only selects between
  // finished compares, and the scheduler picks between two of them.
  always_ff @(posedge read_clk) begin
    if (read_block) begin
      read_pointer <= '0;
      read_gray    <= '0;
      level_one    <= 1'b0;
      level_two    <= 1'b0;
    end else begin
      if (read) begin
        read_pointer <= read_next;
        read_gray    <= read_next ^ (read_next >> 1);
      end
      level_one <= read_allowed && (read ? level_flags[1] : level_flags[0]);
      level_two <= read_allowed && (read ? level_flags[2] : level_flags[1]);
    end
  end

  // The EBR reads the head on every cycle, so a read returns its word two
  // cycles later through the output register.
  assign read_word = read_data[$bits(beat_t)-1:0];

endmodule
