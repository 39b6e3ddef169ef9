// Reset synchronizer: asserts at once, releases on the clock.
module awg_reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic request,
  output logic rst
);

  logic [STAGES-1:0] chain;

  // keep stops synthesis from merging two chains with the same request.
  (* keep *)
  always_ff @(posedge clk or posedge request)
    if (request)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst = chain[STAGES-1];

endmodule
