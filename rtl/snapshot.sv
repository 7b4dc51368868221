// Raw input snapshot of one subcarrier

module snapshot
  import tineola_pkg::*;
(
  input  logic             write_clk,
  input  logic             write_rst,
  input  logic [3:0][3:0]  word,
  input  logic             start_event,
  input  logic [7:0]       start_count,

  // capture complete, to the crossing
  output logic             done_send,
  output logic [7:0]       done_count,
  input  logic             done_busy,

  input  logic             read_clk,
  input  logic [11:0]      read_address,
  output logic [15:0]      read_data
);

  logic [15:0] memory [SNAPSHOT_LEN];
  logic [3:0][3:0] word_hold;
  logic [11:0] write_address;
  logic        capturing;
  logic        pending;

  // step the capture, a new start restarts it
  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst) begin
      write_address <= '0;
      capturing     <= 1'b0;
      pending       <= 1'b0;
      done_count    <= '0;
    end else if (start_event) begin
      write_address <= '0;
      capturing     <= 1'b1;
      pending       <= 1'b0;
      done_count    <= start_count;
    end else begin
      if (capturing) begin
        write_address <= write_address + 1;
        if (write_address == 12'(SNAPSHOT_LEN - 1)) begin
          capturing <= 1'b0;
          pending   <= 1'b1;
        end
      end
      if (pending && !done_busy) pending <= 1'b0;
    end
  end

  assign done_send = pending && !write_rst;

  // write the four lanes of one link cycle
  always_ff @(posedge write_clk) begin
    word_hold <= word;
    if (capturing) memory[write_address] <= word_hold;
  end

  // read for the host
  always_ff @(posedge read_clk) begin
    read_data <= memory[read_address];
  end

endmodule
