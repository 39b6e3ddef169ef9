// Decoded bus strobes and hop signals of one lane or pair, registered on their way to it.
module awg_lane_input #(
  parameter logic [3:0]  UNIT        = 4'd0,       // slot of this lane or pair
  parameter logic [14:0] ENV_MASK    = 15'h7000,   // offset bits that select the envelope space
  parameter logic [14:0] ENV_MATCH   = 15'h4000,
  parameter logic [14:0] REG_MASK    = 15'h7FFC,   // offset bits that select the register space
  parameter logic [14:0] REG_MATCH   = 15'h1000,
  parameter int          OFFSET_BITS = 12
) (
  input  logic                   clk,

  // REGION PORTS
  input  logic                   rst_sample,
  input  logic [19:0]            bus_addr,
  input  logic                   bus_write,
  input  logic                   bus_read,

  // STAGE 1
  input  logic [31:0]            wdata_1,
  input  logic [8:0]             index_1,
  input  logic                   load_1,
  input  logic                   apply_1,
  input  logic                   play_1,
  input  logic                   start_1,
  input  logic                   late_1,
  input  logic                   mute_1,

  // STAGE 2
  output logic                   rst_2,
  output logic [5:0]             access_2,       // table, envelope, register; write in 0, 2, 4, read in 1, 3, 5
  output logic [OFFSET_BITS-1:0] offset_2,
  output logic [31:0]            wdata_2,
  output logic [8:0]             index_2,
  output logic                   load_2,
  output logic                   apply_2,
  output logic                   play_2,
  output logic                   start_2,
  output logic                   late_2,
  output logic                   mute_2,
  output logic                   cal_2           // own copy of CAL_MODE
);

  import awg_pkg::*;

  // OWN BOUNDARY REGISTERS
  // The lanes sit far apart. Each one registers the address and strobes from the ports itself,
  // so that its decode is local and the long routes from the ports carry no logic.
  logic        rst_1, write_1, read_1;
  logic [19:0] addr_1;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_1   <= rst_sample;
    addr_1  <= bus_addr;
    write_1 <= bus_write;
    read_1  <= bus_read;
  end

  // ADDRESS DECODE
  logic [14:0] offset;
  logic [2:0]  space;
  logic        selected, mode_write;

  assign offset     = addr_1[14:0];
  assign space      = {(offset & REG_MASK) == REG_MATCH, (offset & ENV_MASK) == ENV_MATCH, offset[14:11] == 4'd0};
  assign selected   = addr_1[19] && addr_1[18:15] == UNIT;
  assign mode_write = ~rst_1 & write_1 & addr_1[19] & addr_1[18:15] == COMMON_SLOT & offset == 15'd1;

  // LOCAL REGISTERS
  // Every lane gets the same values here and in its own boundary registers, and synthesis
  // would merge them into one driver for all lanes. Keep is required so each lane has a copy.
  logic mode_write_2;

  (* keep *)
  always_ff @(posedge clk) begin
    rst_2    <= rst_1;
    offset_2 <= addr_1[OFFSET_BITS-1:0];
    wdata_2  <= wdata_1;
    index_2  <= index_1;
    late_2   <= late_1;
    for (int k = 0; k < 3; k++) begin
      access_2[2 * k]     <= ~rst_1 & write_1 & selected & space[k];
      access_2[2 * k + 1] <= ~rst_1 & read_1 & selected & space[k];
    end
    mode_write_2 <= mode_write;
    if (rst_1) begin
      load_2  <= 1'b0;
      apply_2 <= 1'b0;
      play_2  <= 1'b0;
      start_2 <= 1'b0;
      mute_2  <= 1'b1;
    end else begin
      load_2  <= load_1;
      apply_2 <= apply_1;
      play_2  <= play_1;
      start_2 <= start_1;
      mute_2  <= mute_1;
    end

    if (rst_2)
      cal_2 <= 1'b0;
    else if (mode_write_2)
      cal_2 <= wdata_2[0];
  end

endmodule
