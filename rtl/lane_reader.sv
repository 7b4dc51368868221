// Skew buffer reader with prefetch

module lane_reader
  import tineola_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        load,
  input  logic [10:0] load_address,
  input  logic        enable,
  input  logic [10:0] write_pointer,

  output logic [10:0] read_address,
  input  logic [8:0]  read_word,

  output logic        head_valid,
  output logic [8:0]  head_word,
  input  logic        pop,
  output logic        overflow
);

  localparam int DEPTH = 4;

  logic [10:0] fetch_address;
  logic [10:0] next_address;
  logic        fetched;
  logic        issue;
  logic        taken;
  logic        head_free;
  logic [8:0]  entry [DEPTH - 1];
  logic [1:0]  push_index, pull_index;
  logic [1:0]  stored;
  logic [10:0] fill;

  // Count the word in flight against the depth so that the EBR latency
  // never needs a stall of the readers.
  assign issue = enable && !load && fetch_address != write_pointer &&
                 {1'b0, stored} + {2'b0, head_valid} + {2'b0, fetched} < 3'(DEPTH);

  assign read_address = fetch_address;
  assign taken        = pop && head_valid;
  assign head_free    = !head_valid || taken;

  // fetch ahead of the barrier
  always_ff @(posedge clk) begin
    if (rst) begin
      fetched <= 1'b0;
    end else if (load) begin
      fetch_address <= load_address;
      fetched       <= 1'b0;
    end else begin
      fetched <= issue;
      if (issue) fetch_address <= fetch_address + 11'd1;
    end
  end

  // Keep the head in its own register, ahead of the stored words, so that
  // the barrier starts from a flip-flop rather than a LUT RAM read.
  always_ff @(posedge clk) begin
    if (rst || load) begin
      head_valid <= 1'b0;
      push_index <= '0;
      pull_index <= '0;
      stored     <= '0;
    end else begin
      if (head_free) begin
        if (stored != 2'd0) begin
          head_word  <= entry[pull_index];
          head_valid <= 1'b1;
          pull_index <= pull_index == 2'(DEPTH - 2) ? 2'd0 : pull_index + 2'd1;
        end else begin
          head_word  <= read_word;
          head_valid <= fetched;
        end
      end
      if (fetched && !(head_free && stored == 2'd0)) begin
        entry[push_index] <= read_word;
        push_index <= push_index == 2'(DEPTH - 2) ? 2'd0 : push_index + 2'd1;
      end
      stored <= stored + 2'(fetched && !(head_free && stored == 2'd0)) - 2'(head_free && stored != 2'd0);
    end
  end

  // fill behind the barrier
  always_ff @(posedge clk) begin
    if (load) next_address <= load_address;
    else if (taken) next_address <= next_address + 11'd1;
  end

  assign fill = write_pointer - next_address;

  always_ff @(posedge clk) begin
    overflow <= enable && !load && fill > 11'(OVERFLOW_FILL);
  end

endmodule
