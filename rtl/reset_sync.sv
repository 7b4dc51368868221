// Reset synchronizer, asynchronous assert and synchronous release

module reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [COPIES-1:0] rst_out
);

  logic [STAGES-2:0] chain = '1;

  always_ff @(posedge clk or posedge rst_in) begin
    if (rst_in) chain <= '1;
    else        chain <= {chain[STAGES-3:0], 1'b0};
  end

  // Build the last stage once per copy, so that every unit gets its own
  // driver. The copies take their asynchronous reset from the chain, not
  // from rst_in, so the request reaches only the chain and the copy routes
  // are ordinary paths of clk that the placer times.
  logic held;

  assign held = chain[STAGES-2];

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic last = 1'b1;

    (* keep *)
    always_ff @(posedge clk or posedge held) begin
      if (held) last <= 1'b1;
      else       last <= 1'b0;
    end

    assign rst_out[copy] = last;
  end

endmodule
