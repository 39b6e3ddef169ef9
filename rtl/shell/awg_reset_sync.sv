// Reset synchronizer for logic that takes its reset synchronously.
module awg_reset_sync #(
  parameter int STAGES = 3,
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              request,
  output logic [COPIES-1:0] rst
);

  // The catch is set at once, so a request of any length is seen even while the clock stops. It
  // changes between edges, so only the first plain stage takes it. The reset then rises on edge
  // STAGES - 1 or STAGES after the request begins and falls on edge STAGES after it ends, on the
  // same edge for every user. Every stage powers up set, so the reset holds from configuration.
  // keep on the processes holds each synchronizer apart from another with the same request, and
  // the copies of the last stage apart from each other.
  /* verilator lint_off PROCASSINIT */
  logic catch_q = 1'b1;
  logic [STAGES-3:0] line = '1;
  /* verilator lint_on PROCASSINIT */

  (* keep *)
  always_ff @(posedge clk or posedge request)
    if (request)
      catch_q <= 1'b1;
    else
      catch_q <= 1'b0;

  (* keep *)
  always_ff @(posedge clk) begin
    line[0] <= catch_q;
    for (int i = 1; i < STAGES - 2; i++)
      line[i] <= line[i-1];
  end

  for (genvar i = 0; i < COPIES; i++) begin : g_copy
    /* verilator lint_off PROCASSINIT */
    logic last = 1'b1;
    /* verilator lint_on PROCASSINIT */

    (* keep *)
    always_ff @(posedge clk)
      last <= line[STAGES-3];

    assign rst[i] = last;
  end

endmodule
