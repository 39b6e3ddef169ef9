// Region of variant A: eight real channels.
module awg_region_a #(
  parameter int LATENCY = awg_pkg::LAT_REGION   // shot_start at the ports to t = 0 at the DAC pin
) (
  input  logic         clk_sample,
  input  logic         rst_sample,      // synchronous, registered in the shell

  // BUS
  input  logic [19:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  input  logic         bus_write,
  input  logic         bus_read,
  output logic [31:0]  bus_rdata,
  output logic         bus_rvalid,

  // HOP PATH
  input  logic [8:0]   hop_index,
  input  logic         hop_load,
  input  logic         hop_apply,
  input  logic         play,
  input  logic         shot_start,
  input  logic         late_half,
  input  logic         mute,

  // LOOPBACK LO
  input  logic [2:0]   lo_select,
  output logic [31:0]  lo_phase_a,
  output logic [31:0]  lo_phase_b,

  // DAC
  output logic [111:0] dac_lane         // lane L in [14*L +: 14]
);

  import awg_pkg::*;

  localparam int LANE_COUNT = 8;

  // BOUNDARY
  logic        rst_2    [LANE_COUNT];
  logic [5:0]  access_2 [LANE_COUNT];
  logic [11:0] offset_2 [LANE_COUNT];
  logic [31:0] wdata_2  [LANE_COUNT];
  logic [8:0]  index_2  [LANE_COUNT];
  logic        load_2 [LANE_COUNT], apply_2 [LANE_COUNT], play_2 [LANE_COUNT], start_2 [LANE_COUNT];
  logic        late_2 [LANE_COUNT], mute_2 [LANE_COUNT], cal_2 [LANE_COUNT];
  logic [31:0] unit_rdata [LANE_COUNT];
  logic [31:0] unit_theta [LANE_COUNT];

  awg_region_boundary #(
    .REGION_ID   (4'hA),
    .UNITS       (LANE_COUNT),
    .ENV_MASK    (15'h7000),
    .ENV_MATCH   (15'h4000),
    .REG_MASK    (15'h7FFC),
    .REG_MATCH   (15'h1000),
    .OFFSET_BITS (12)
  ) u_boundary (.*);

  // LANES
  for (genvar lane = 0; lane < LANE_COUNT; lane++) begin : g_lane
    awg_lane_real #(
      .LANE    (lane),
      .LATENCY (LATENCY)
    ) u_lane (
      .clk       (clk_sample),
      .rst_2     (rst_2[lane]),
      .access_2  (access_2[lane]),
      .offset_2  (offset_2[lane]),
      .wdata_2   (wdata_2[lane]),
      .index_2   (index_2[lane]),
      .load_2    (load_2[lane]),
      .apply_2   (apply_2[lane]),
      .play_2    (play_2[lane]),
      .start_2   (start_2[lane]),
      .late_2    (late_2[lane]),
      .mute_2    (mute_2[lane]),
      .cal_2     (cal_2[lane]),
      .bus_rdata (unit_rdata[lane]),
      .theta     (unit_theta[lane]),
      .dac       (dac_lane[DAC_BITS * lane +: DAC_BITS])
    );
  end

endmodule
