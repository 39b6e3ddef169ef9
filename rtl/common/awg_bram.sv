// One 18 Kbit block RAM with its output registers in use: port A reads and writes, port B reads.
module awg_bram #(
  parameter int              WIDTH     = 18,   // 4, 18, or 36 with port A writing only
  parameter int              ADDR_BITS = WIDTH == 36 ? 9 : WIDTH == 18 ? 10 : 12,
  parameter logic [20479:0]  INIT      = 20480'h0   // width 18 only, word i in bits [20 i +: 18]
) (
  input  logic                 clk,
  input  logic                 enable_a = 1'b1,  // both register stages of a port
  input  logic                 enable_b = 1'b1,

  input  logic                 write_a,
  input  logic [ADDR_BITS-1:0] addr_a,
  input  logic [WIDTH-1:0]     wdata_a,
  output logic [WIDTH-1:0]     rdata_a,        // two edges after addr_a

  input  logic [ADDR_BITS-1:0] addr_b,
  output logic [WIDTH-1:0]     rdata_b         // two edges after addr_b
);

  localparam bit         WIDE         = WIDTH == 36;
  localparam logic [3:0] BYTE_ENABLES = WIDTH == 36 ? 4'b1111 : WIDTH == 18 ? 4'b0011 : 4'b0000;

  // ADDRESS AND DATA PINS
  // The word address sits at the top of the 14 address pins. At widths 18 and 36 the low pins of
  // port A are byte enables, and in the 36-bit mode the B data pins carry the upper half.
  logic [13:0] address_a, address_b;
  logic [35:0] write_word;
  logic [17:0] di_a, di_b, do_a, do_b;

  assign address_a   = {addr_a, {(14 - ADDR_BITS){1'b0}}} | 14'(BYTE_ENABLES);
  assign address_b   = {addr_b, {(14 - ADDR_BITS){1'b0}}};
  assign write_word  = 36'(wdata_a);
  assign di_a        = write_word[17:0];
  assign di_b        = WIDE ? write_word[35:18] : 18'd0;
  assign rdata_a     = WIDE ? '0 : WIDTH'(do_a);
  assign rdata_b     = WIDE ? WIDTH'({do_b, do_a}) : WIDTH'(do_b);

  DP16KD #(
    .DATA_WIDTH_A (WIDTH),
    .DATA_WIDTH_B (WIDTH),
    .REGMODE_A    ("OUTREG"),
    .REGMODE_B    ("OUTREG"),
    .WRITEMODE_A  ("NORMAL"),
    .WRITEMODE_B  ("NORMAL"),
    .RESETMODE    ("SYNC"),
    .GSR          ("DISABLED"),
    .INITVAL_00 (INIT[0 +: 320]),
    .INITVAL_01 (INIT[320 +: 320]),
    .INITVAL_02 (INIT[640 +: 320]),
    .INITVAL_03 (INIT[960 +: 320]),
    .INITVAL_04 (INIT[1280 +: 320]),
    .INITVAL_05 (INIT[1600 +: 320]),
    .INITVAL_06 (INIT[1920 +: 320]),
    .INITVAL_07 (INIT[2240 +: 320]),
    .INITVAL_08 (INIT[2560 +: 320]),
    .INITVAL_09 (INIT[2880 +: 320]),
    .INITVAL_0A (INIT[3200 +: 320]),
    .INITVAL_0B (INIT[3520 +: 320]),
    .INITVAL_0C (INIT[3840 +: 320]),
    .INITVAL_0D (INIT[4160 +: 320]),
    .INITVAL_0E (INIT[4480 +: 320]),
    .INITVAL_0F (INIT[4800 +: 320]),
    .INITVAL_10 (INIT[5120 +: 320]),
    .INITVAL_11 (INIT[5440 +: 320]),
    .INITVAL_12 (INIT[5760 +: 320]),
    .INITVAL_13 (INIT[6080 +: 320]),
    .INITVAL_14 (INIT[6400 +: 320]),
    .INITVAL_15 (INIT[6720 +: 320]),
    .INITVAL_16 (INIT[7040 +: 320]),
    .INITVAL_17 (INIT[7360 +: 320]),
    .INITVAL_18 (INIT[7680 +: 320]),
    .INITVAL_19 (INIT[8000 +: 320]),
    .INITVAL_1A (INIT[8320 +: 320]),
    .INITVAL_1B (INIT[8640 +: 320]),
    .INITVAL_1C (INIT[8960 +: 320]),
    .INITVAL_1D (INIT[9280 +: 320]),
    .INITVAL_1E (INIT[9600 +: 320]),
    .INITVAL_1F (INIT[9920 +: 320]),
    .INITVAL_20 (INIT[10240 +: 320]),
    .INITVAL_21 (INIT[10560 +: 320]),
    .INITVAL_22 (INIT[10880 +: 320]),
    .INITVAL_23 (INIT[11200 +: 320]),
    .INITVAL_24 (INIT[11520 +: 320]),
    .INITVAL_25 (INIT[11840 +: 320]),
    .INITVAL_26 (INIT[12160 +: 320]),
    .INITVAL_27 (INIT[12480 +: 320]),
    .INITVAL_28 (INIT[12800 +: 320]),
    .INITVAL_29 (INIT[13120 +: 320]),
    .INITVAL_2A (INIT[13440 +: 320]),
    .INITVAL_2B (INIT[13760 +: 320]),
    .INITVAL_2C (INIT[14080 +: 320]),
    .INITVAL_2D (INIT[14400 +: 320]),
    .INITVAL_2E (INIT[14720 +: 320]),
    .INITVAL_2F (INIT[15040 +: 320]),
    .INITVAL_30 (INIT[15360 +: 320]),
    .INITVAL_31 (INIT[15680 +: 320]),
    .INITVAL_32 (INIT[16000 +: 320]),
    .INITVAL_33 (INIT[16320 +: 320]),
    .INITVAL_34 (INIT[16640 +: 320]),
    .INITVAL_35 (INIT[16960 +: 320]),
    .INITVAL_36 (INIT[17280 +: 320]),
    .INITVAL_37 (INIT[17600 +: 320]),
    .INITVAL_38 (INIT[17920 +: 320]),
    .INITVAL_39 (INIT[18240 +: 320]),
    .INITVAL_3A (INIT[18560 +: 320]),
    .INITVAL_3B (INIT[18880 +: 320]),
    .INITVAL_3C (INIT[19200 +: 320]),
    .INITVAL_3D (INIT[19520 +: 320]),
    .INITVAL_3E (INIT[19840 +: 320]),
    .INITVAL_3F (INIT[20160 +: 320])
  ) u_ebr (
    .DIA0(di_a[0]), .DIA1(di_a[1]), .DIA2(di_a[2]), .DIA3(di_a[3]), .DIA4(di_a[4]), .DIA5(di_a[5]),
    .DIA6(di_a[6]), .DIA7(di_a[7]), .DIA8(di_a[8]), .DIA9(di_a[9]), .DIA10(di_a[10]), .DIA11(di_a[11]),
    .DIA12(di_a[12]), .DIA13(di_a[13]), .DIA14(di_a[14]), .DIA15(di_a[15]), .DIA16(di_a[16]), .DIA17(di_a[17]),
    .ADA0(address_a[0]), .ADA1(address_a[1]), .ADA2(address_a[2]), .ADA3(address_a[3]), .ADA4(address_a[4]), .ADA5(address_a[5]), .ADA6(address_a[6]),
    .ADA7(address_a[7]), .ADA8(address_a[8]), .ADA9(address_a[9]), .ADA10(address_a[10]), .ADA11(address_a[11]), .ADA12(address_a[12]), .ADA13(address_a[13]),
    .CEA  (enable_a),
    .OCEA (enable_a),
    .CLKA (clk),
    .WEA  (write_a),
    .RSTA (1'b0),
    .CSA0 (1'b0),
    .CSA1 (1'b0),
    .CSA2 (1'b0),
    .DOA0(do_a[0]), .DOA1(do_a[1]), .DOA2(do_a[2]), .DOA3(do_a[3]), .DOA4(do_a[4]), .DOA5(do_a[5]),
    .DOA6(do_a[6]), .DOA7(do_a[7]), .DOA8(do_a[8]), .DOA9(do_a[9]), .DOA10(do_a[10]), .DOA11(do_a[11]),
    .DOA12(do_a[12]), .DOA13(do_a[13]), .DOA14(do_a[14]), .DOA15(do_a[15]), .DOA16(do_a[16]), .DOA17(do_a[17]),
    .DIB0(di_b[0]), .DIB1(di_b[1]), .DIB2(di_b[2]), .DIB3(di_b[3]), .DIB4(di_b[4]), .DIB5(di_b[5]),
    .DIB6(di_b[6]), .DIB7(di_b[7]), .DIB8(di_b[8]), .DIB9(di_b[9]), .DIB10(di_b[10]), .DIB11(di_b[11]),
    .DIB12(di_b[12]), .DIB13(di_b[13]), .DIB14(di_b[14]), .DIB15(di_b[15]), .DIB16(di_b[16]), .DIB17(di_b[17]),
    .ADB0(address_b[0]), .ADB1(address_b[1]), .ADB2(address_b[2]), .ADB3(address_b[3]), .ADB4(address_b[4]), .ADB5(address_b[5]), .ADB6(address_b[6]),
    .ADB7(address_b[7]), .ADB8(address_b[8]), .ADB9(address_b[9]), .ADB10(address_b[10]), .ADB11(address_b[11]), .ADB12(address_b[12]), .ADB13(address_b[13]),
    .CEB  (enable_b),
    .OCEB (enable_b),
    .CLKB (clk),
    .WEB  (1'b0),
    .RSTB (1'b0),
    .CSB0 (1'b0),
    .CSB1 (1'b0),
    .CSB2 (1'b0),
    .DOB0(do_b[0]), .DOB1(do_b[1]), .DOB2(do_b[2]), .DOB3(do_b[3]), .DOB4(do_b[4]), .DOB5(do_b[5]),
    .DOB6(do_b[6]), .DOB7(do_b[7]), .DOB8(do_b[8]), .DOB9(do_b[9]), .DOB10(do_b[10]), .DOB11(do_b[11]),
    .DOB12(do_b[12]), .DOB13(do_b[13]), .DOB14(do_b[14]), .DOB15(do_b[15]), .DOB16(do_b[16]), .DOB17(do_b[17])
  );

endmodule
