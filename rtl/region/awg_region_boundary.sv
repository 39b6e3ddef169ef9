// Boundary registers, common slot, readback and loopback phase shared by both channel regions.
module awg_region_boundary #(
  parameter logic [3:0]  REGION_ID   = 4'hA,
  parameter int          UNITS       = 8,          // lanes or pairs, in slots 0 to UNITS - 1
  parameter logic [14:0] ENV_MASK    = 15'h7000,   // offset bits that select the envelope space
  parameter logic [14:0] ENV_MATCH   = 15'h4000,
  parameter logic [14:0] REG_MASK    = 15'h7FFC,   // offset bits that select the register space
  parameter logic [14:0] REG_MATCH   = 15'h1000,
  parameter int          OFFSET_BITS = 12,         // offset bits a lane or pair uses
  parameter int          READ_DELAY  = 7           // bus_read to bus_rvalid, in cycles at the ports
) (
  input  logic                   clk_sample,
  input  logic                   rst_sample,

  // SHELL SIDE
  input  logic [19:0]            bus_addr,
  input  logic [31:0]            bus_wdata,
  input  logic                   bus_write,
  input  logic                   bus_read,
  output logic [31:0]            bus_rdata,
  output logic                   bus_rvalid,
  input  logic [8:0]             hop_index,
  input  logic                   hop_load,
  input  logic                   hop_apply,
  input  logic                   play,
  input  logic                   shot_start,
  input  logic                   late_half,
  input  logic                   mute,
  input  logic [2:0]             lo_select,
  output logic [31:0]            lo_phase_a,
  output logic [31:0]            lo_phase_b,

  // UNIT SIDE
  output logic                   rst_2      [UNITS],
  output logic [5:0]             access_2   [UNITS],
  output logic [OFFSET_BITS-1:0] offset_2   [UNITS],
  output logic [31:0]            wdata_2    [UNITS],
  output logic [8:0]             index_2    [UNITS],
  output logic                   load_2     [UNITS],
  output logic                   apply_2    [UNITS],
  output logic                   play_2     [UNITS],
  output logic                   start_2    [UNITS],
  output logic                   late_2     [UNITS],
  output logic                   mute_2     [UNITS],
  output logic                   cal_2      [UNITS],
  input  logic [31:0]            unit_rdata [UNITS],
  input  logic [31:0]            unit_theta [UNITS]
);

  import awg_pkg::*;

  localparam int HALF = UNITS / 2;

  // BOUNDARY REGISTERS
  // Every port is registered as it arrives, so the route from the shell carries no logic. The
  // lanes or pairs keep their own copies of the address and strobes for their decode.
  logic        rst_1;
  logic [19:0] addr_1;
  logic [31:0] wdata_1;
  logic        write_1, read_1;
  logic [8:0]  index_1;
  logic        load_1, apply_1, play_1, start_1, late_1, mute_1;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]  lo_select_1;             // variant B reads no bit 0, both lanes of a pair carry its phase
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk_sample) begin
    rst_1       <= rst_sample;
    addr_1      <= bus_addr;
    wdata_1     <= bus_wdata;
    write_1     <= bus_write;
    read_1      <= bus_read;
    index_1     <= hop_index;
    load_1      <= hop_load;
    apply_1     <= hop_apply;
    play_1      <= play;
    start_1     <= shot_start;
    late_1      <= late_half;
    mute_1      <= mute;
    lo_select_1 <= lo_select;
  end

  // UNIT REGISTERS
  for (genvar unit = 0; unit < UNITS; unit++) begin : g_unit
    awg_lane_input #(
      .UNIT        (4'(unit)),
      .ENV_MASK    (ENV_MASK),
      .ENV_MATCH   (ENV_MATCH),
      .REG_MASK    (REG_MASK),
      .REG_MATCH   (REG_MATCH),
      .OFFSET_BITS (OFFSET_BITS)
    ) u_input (
      .clk        (clk_sample),
      .rst_sample (rst_sample),
      .bus_addr   (bus_addr),
      .bus_write  (bus_write),
      .bus_read   (bus_read),
      .wdata_1    (wdata_1),
      .index_1    (index_1),
      .load_1     (load_1),
      .apply_1    (apply_1),
      .play_1     (play_1),
      .start_1    (start_1),
      .late_1     (late_1),
      .mute_1     (mute_1),
      .rst_2      (rst_2[unit]),
      .access_2   (access_2[unit]),
      .offset_2   (offset_2[unit]),
      .wdata_2    (wdata_2[unit]),
      .index_2    (index_2[unit]),
      .load_2     (load_2[unit]),
      .apply_2    (apply_2[unit]),
      .play_2     (play_2[unit]),
      .start_2    (start_2[unit]),
      .late_2     (late_2[unit]),
      .mute_2     (mute_2[unit]),
      .cal_2      (cal_2[unit])
    );
  end

  // COMMON SLOT
  // CAL_MODE is kept here and in every unit, and all copies take the same writes and resets.
  logic        common, rst_2_common;
  logic        mode_write_2, mode_bit_2, read_id_2, read_mode_2;
  logic        cal_mode;
  logic [31:0] common_rdata [3:5];

  assign common = addr_1[19] && addr_1[18:15] == COMMON_SLOT;

  always_ff @(posedge clk_sample) begin
    rst_2_common <= rst_1;
    mode_write_2 <= ~rst_1 & write_1 & common & (addr_1[14:0] == 15'd1);
    mode_bit_2   <= wdata_1[0];
    read_id_2    <= ~rst_1 & read_1 & common & (addr_1[14:0] == 15'd0);
    read_mode_2  <= ~rst_1 & read_1 & common & (addr_1[14:0] == 15'd1);
  end

  always_ff @(posedge clk_sample) begin
    if (rst_2_common)
      cal_mode <= 1'b0;
    else if (mode_write_2)
      cal_mode <= mode_bit_2;

    if (read_id_2)
      common_rdata[3] <= {28'd0, REGION_ID};
    else if (read_mode_2)
      common_rdata[3] <= {31'd0, cal_mode};
    else
      common_rdata[3] <= 32'd0;
    for (int s = 4; s <= 5; s++)
      common_rdata[s] <= common_rdata[s - 1];
  end

  // READ VALID
  logic                  read_2;
  logic [READ_DELAY-1:3] read_d;

  always_ff @(posedge clk_sample) begin
    read_2 <= ~rst_1 & read_1;
    if (rst_1)
      read_d <= '0;
    else
      read_d <= {read_d[READ_DELAY-2:3], read_2};
    bus_rvalid <= read_d[READ_DELAY-1] & ~rst_1;
  end

  // READBACK
  // The units are spread over the die, so their read data and phases are merged in two steps.
  logic [31:0] rdata_low, rdata_high;
  logic [31:0] merge_low, merge_high;

  always_comb begin
    merge_low  = common_rdata[5];
    merge_high = 32'd0;
    for (int u = 0; u < HALF; u++) begin
      merge_low  = merge_low | unit_rdata[u];
      merge_high = merge_high | unit_rdata[u + HALF];
    end
  end

  always_ff @(posedge clk_sample) begin
    rdata_low  <= merge_low;
    rdata_high <= merge_high;
    bus_rdata  <= rdata_low | rdata_high;
  end

  // LOOPBACK LO
  // lo_select names a lane. Bit 2 picks the half of the region, and the bits below it the unit.
  logic [31:0]               theta_half [HALF];
  logic [31:0]               theta_first;
  logic [$clog2(HALF)-1:0]   lo_unit_2;

  always_ff @(posedge clk_sample) begin
    for (int k = 0; k < HALF; k++)
      theta_half[k] <= lo_select_1[2] ? unit_theta[k + HALF] : unit_theta[k];
    theta_first <= unit_theta[0];
    lo_unit_2   <= lo_select_1[1 -: $clog2(HALF)];

    lo_phase_a <= theta_first;
    lo_phase_b <= theta_half[lo_unit_2];
  end

endmodule
