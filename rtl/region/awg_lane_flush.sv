// Zero hold of one lane or pair after a reset.
module awg_lane_flush #(
  parameter int QUIET_CYCLES = 32     // zero hold after a reset, from its last cycle
) (
  input  logic clk,
  input  logic rst_2,
  output logic quiet_next             // the flush flag of the next cycle, for local copies
);

  // The envelope, the delay line and the output are held at zero until every stage has
  // been flushed, because the delay line RAM cannot be cleared.
  logic [5:0] quiet_count;
  logic       quiet;

  always_ff @(posedge clk) begin
    if (rst_2)
      quiet_count <= 6'(QUIET_CYCLES);
    else if (quiet)
      quiet_count <= quiet_count - 6'd1;
  end

  assign quiet_next = rst_2 | (quiet & (quiet_count != 6'd1));

  always_ff @(posedge clk)
    quiet <= quiet_next;

endmodule
