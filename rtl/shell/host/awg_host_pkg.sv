// Word tags, CRC and field helpers shared by the host port blocks.
package awg_host_pkg;

  // FIFO WORD TAGS
  localparam logic [1:0] TAG_DATA  = 2'd0;
  localparam logic [1:0] TAG_FIRST = 2'd1;
  localparam logic [1:0] TAG_BAD   = 2'd2;
  localparam logic [1:0] TAG_GOOD  = 2'd3;
  localparam logic [1:0] TAG_ECHO  = 2'd2;    // response FIFO only, second word of an echo reply

  // REQUEST
  localparam logic [15:0] MAGIC         = 16'h4157;
  localparam int          MIN_PAYLOAD   = 16;
  localparam int          MAX_WORDS     = 256;

  // ICMP ECHO
  // The engine holds four data words in registers and 256 in its buffer,
  // and the echo header travels in the frame words, so the largest message
  // is 8 + 4 x 260 bytes, the size of the largest request datagram.
  localparam int          ICMP_MAX_BYTES = 1048;

  localparam logic [7:0] OP_WRITE     = 8'h01;
  localparam logic [7:0] OP_READ      = 8'h02;
  localparam logic [7:0] OP_BURST     = 8'h03;
  localparam logic [7:0] OP_ARM       = 8'h10;
  localparam logic [7:0] OP_ABORT     = 8'h11;
  localparam logic [7:0] OP_CALIBRATE = 8'h12;
  localparam logic [7:0] OP_STATUS    = 8'h13;

  // PHY MANAGEMENT
  // Each half of an MDC period is this many clk_ctrl cycles, which gives
  // 2.08 MHz and keeps MDC under 2.5 MHz with the crystal at its upper limit.
  localparam int MDC_HALF_CYCLES = 12;

  // ETHERNET
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam int          MIN_FRAME   = 64;     // bytes after SFD, FCS included
  localparam int          MAX_FRAME   = 1518;
  localparam int          IFG_BYTES   = 12;

  // Reflected CRC-32 (0xEDB88320), one byte, LSB first.
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] c;
    c = crc;
    for (int i = 0; i < 8; i++)
      c = (c[0] ^ data[i]) ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    return c;
  endfunction

  // Ones' complement fold of a wide sum.
  function automatic logic [15:0] fold16(input logic [25:0] sum);
    logic [16:0] s;
    s = {1'b0, sum[15:0]} + {7'b0, sum[25:16]};
    return s[15:0] + {15'b0, s[16]};
  endfunction

endpackage
