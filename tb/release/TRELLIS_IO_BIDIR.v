// Bidirectional I/O cell for the netlist simulation, driving B from I while T is low.
module TRELLIS_IO_BIDIR #(
  parameter DIR = "BIDIR"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
