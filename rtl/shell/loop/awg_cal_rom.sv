// Program ROM of the calibration arithmetic in two block RAMs, with output registers and clock enables in use.
module awg_cal_rom
  import awg_cal_code_pkg::*;
(
  input  logic        clk,
  input  logic        enable,    // both register stages advance
  input  logic [7:0]  address,
  output rom_word_t   word,      // two enabled edges after its address
  output logic [17:0] select     // its condition one-hot, beside it
);

  // A block RAM without its output register needs nearly 5 ns from clock to
  // data, so both stages are used and both take the enable. Slices 0 and 1
  // of the word share one block through its two ports, slice 2 and the
  // condition select share the other.
  function automatic logic [17:0] slice_of(input int slice, input logic [7:0] entry);
    logic [53:0] bits;
    bits = rom_entry(entry);
    return slice == 3 ? rom_condition(entry) : bits[18 * slice +: 18];
  endfunction

  // Entry e of the lower slice is word e of a block, of the upper slice word 512 + e.
  function automatic logic [20479:0] image(input int lower, input int upper);
    logic [20479:0] bits;
    bits = 20480'h0;
    for (int e = 0; e < 256; e++) begin
      bits[20 * e +: 18]         = slice_of(lower, 8'(e));
      bits[20 * (512 + e) +: 18] = slice_of(upper, 8'(e));
    end
    return bits;
  endfunction

  localparam logic [20479:0] IMAGE_0 = image(0, 1);
  localparam logic [20479:0] IMAGE_1 = image(2, 3);

  logic [17:0] data [4];

  assign word   = rom_word_t'({data[2], data[1], data[0]});
  assign select = data[3];

  for (genvar b = 0; b < 2; b++) begin : g_block
    awg_bram #(
      .WIDTH (18),
      .INIT  (b == 0 ? IMAGE_0 : IMAGE_1)
    ) u_bram (
      .clk      (clk),
      .enable_a (enable),
      .enable_b (enable),
      .write_a  (1'b0),
      .addr_a   ({2'b00, address}),
      .wdata_a  (18'd0),
      .rdata_a  (data[2 * b]),
      .addr_b   ({2'b10, address}),
      .rdata_b  (data[2 * b + 1])
    );
  end

endmodule
