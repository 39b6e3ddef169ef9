// Behavioural user access to the MCLK pin, carrying the pin level on mclk_pin.
`timescale 1ns/1fs
module USRMCLK (
  input wire USRMCLKI,
  input wire USRMCLKTS
);

  wire mclk_pin = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
