// Request and acknowledge crossing with held data

module cdc_handshake #(
  parameter int WIDTH      = 8,
  parameter bit LOAD_STAGE = 1'b0
) (
  input  logic             src_clk,
  input  logic             src_rst,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  input  logic             dst_clk,
  input  logic             dst_rst,
  output logic             dst_valid,
  output logic [WIDTH-1:0] dst_data
);

  // The toggles carry power-on values only. A request raised while the
  // receiver is in reset stays pending and is served after release. A send
  // is taken only while the source is out of reset, so the request never
  // samples source logic that has not yet taken its reset values.
  logic             request = 1'b0;
  logic [WIDTH-1:0] held = '0;
  logic             acknowledge = 1'b0;
  logic             request_dst;
  logic             acknowledge_src;

  // source side
  cdc_sync u_ack_sync (.clk(src_clk), .d(acknowledge), .q(acknowledge_src));

  assign src_busy = request != acknowledge_src;

  always_ff @(posedge src_clk) begin
    if (src_send && !src_busy) held <= src_data;
    if (src_send && !src_busy && !src_rst) request <= ~request;
  end

  // destination side
  cdc_sync u_req_sync (.clk(dst_clk), .d(request), .q(request_dst));

  if (!LOAD_STAGE) begin : g_direct

    always_ff @(posedge dst_clk) begin
      dst_valid <= 1'b0;
      if (!dst_rst && request_dst != acknowledge) begin
        dst_data    <= held;
        dst_valid   <= 1'b1;
        acknowledge <= request_dst;
      end
    end

  end else begin : g_staged

    // Decide the load a cycle ahead and hold the enable in one register per
    // 32-bit word, so that a wide word's clock enable comes straight from a
    // flip-flop. The acknowledge toggles only in the load cycle, and the
    // source keeps the held word until it sees that toggle, so the word is
    // still stable when it is taken a cycle later at any clock ratio.
    localparam int WORDS = (WIDTH + 31) / 32;

    logic             load_pending = 1'b0;
    logic [WORDS-1:0] load_word = '0;

    always_ff @(posedge dst_clk) begin
      dst_valid    <= load_pending;
      load_pending <= !dst_rst && request_dst != acknowledge && !load_pending;
      if (load_pending) acknowledge <= request_dst;
    end

    // Keep the enable copies apart, one per word. They take no reset,
    // because a reset route to every word's copy limited core_clk. In reset
    // a copy may load the held word early, which is stable while the request
    // is open and is loaded again after the release, so dst_data with
    // dst_valid is unchanged.
    for (genvar word = 0; word < WORDS; word++) begin : g_load
      (* keep *)
      always_ff @(posedge dst_clk)
        load_word[word] <= request_dst != acknowledge && !load_pending;
    end

    always_ff @(posedge dst_clk)
      for (int index = 0; index < WIDTH; index++)
        if (load_word[index / 32]) dst_data[index] <= held[index];

  end

endmodule
