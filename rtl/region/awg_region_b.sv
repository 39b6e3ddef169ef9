// Region of variant B: four IQ pairs on the eight DAC lanes.
module awg_region_b #(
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
  output logic [111:0] dac_lane         // lane L in [14*L +: 14], pair p on lanes 2p (I) and 2p+1 (Q)
);

  import awg_pkg::*;

  localparam int PAIR_COUNT = 4;

  // BOUNDARY
  logic        rst_2    [PAIR_COUNT];
  logic [5:0]  access_2 [PAIR_COUNT];
  logic [12:0] offset_2 [PAIR_COUNT];
  logic [31:0] wdata_2  [PAIR_COUNT];
  logic [8:0]  index_2  [PAIR_COUNT];
  logic        load_2 [PAIR_COUNT], apply_2 [PAIR_COUNT], play_2 [PAIR_COUNT], start_2 [PAIR_COUNT];
  logic        late_2 [PAIR_COUNT], mute_2 [PAIR_COUNT], cal_2 [PAIR_COUNT];
  logic [31:0] unit_rdata [PAIR_COUNT];
  logic [31:0] unit_theta [PAIR_COUNT];

  awg_region_boundary #(
    .REGION_ID   (4'hB),
    .UNITS       (PAIR_COUNT),
    .ENV_MASK    (15'h6000),
    .ENV_MATCH   (15'h4000),
    .REG_MASK    (15'h7FF0),
    .REG_MATCH   (15'h1000),
    .OFFSET_BITS (13)
  ) u_boundary (.*);

  // PAIRS
  for (genvar pair = 0; pair < PAIR_COUNT; pair++) begin : g_pair
    awg_pair_iq #(
      .PAIR    (pair),
      .LATENCY (LATENCY)
    ) u_pair (
      .clk       (clk_sample),
      .rst_2     (rst_2[pair]),
      .access_2  (access_2[pair]),
      .offset_2  (offset_2[pair]),
      .wdata_2   (wdata_2[pair]),
      .index_2   (index_2[pair]),
      .load_2    (load_2[pair]),
      .apply_2   (apply_2[pair]),
      .play_2    (play_2[pair]),
      .start_2   (start_2[pair]),
      .late_2    (late_2[pair]),
      .mute_2    (mute_2[pair]),
      .cal_2     (cal_2[pair]),
      .bus_rdata (unit_rdata[pair]),
      .theta     (unit_theta[pair]),
      .dac_i     (dac_lane[DAC_BITS * (2 * pair) +: DAC_BITS]),
      .dac_q     (dac_lane[DAC_BITS * (2 * pair + 1) +: DAC_BITS])
    );
  end

endmodule
