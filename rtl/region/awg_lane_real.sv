// One real output lane of variant A: table, envelope, NCO, modulator, delay and DAC coding.
module awg_lane_real #(
  parameter int LANE    = 0,
  parameter int LATENCY = awg_pkg::LAT_REGION   // shot_start at the region ports to t = 0 at the pin
) (
  input  logic        clk,

  // BUS, DECODED BY THE REGION
  input  logic        rst_2,
  input  logic [5:0]  access_2,         // table, envelope, register; write in 0, 2, 4, read in 1, 3, 5
  input  logic [11:0] offset_2,
  input  logic [31:0] wdata_2,
  output logic [31:0] bus_rdata,        // zero unless this unit was read

  // HOP PATH
  input  logic [8:0]  index_2,
  input  logic        load_2,
  input  logic        apply_2,
  input  logic        play_2,
  input  logic        start_2,
  input  logic        late_2,
  input  logic        mute_2,
  input  logic        cal_2,

  // OUTPUTS
  output logic [31:0] theta,
  output logic [13:0] dac
);

  // Stage suffixes give the cycle in which a register holds a sample's value,
  // counted from the cycle in which its hop_apply and play are at the region ports.

  // x leaves the modulator in stage 17 and the output register follows 11 stages after the
  // delay line input. A longer LATENCY pads x, so every lane of both variants has the same depth.
  localparam int X_STAGE = 17;
  localparam int PAD     = LATENCY - 12 - X_STAGE;

  // The flush flag has to outlast the samples in flight at a reset, which leave the play gate
  // in stage 11 and reach the delay line in stage LATENCY - 12.
  localparam int QUIET_CYCLES = LATENCY - 12 > 35 ? LATENCY - 12 - 3 : 32;

  if (PAD < 0) begin : g_latency_check
    $fatal(1, "awg_lane_real needs a LATENCY of at least %0d", X_STAGE + 12);
  end

  // BUS STROBES
  logic table_write_2, table_read_2, env_write_2, env_read_2, reg_write_2, reg_read_2;

  assign {reg_read_2, reg_write_2, env_read_2, env_write_2, table_read_2, table_write_2} = access_2;

  // FLUSH AFTER RESET
  logic quiet_next;

  awg_lane_flush #(
    .QUIET_CYCLES (QUIET_CYCLES)
  ) u_flush (
    .clk        (clk),
    .rst_2      (rst_2),
    .quiet_next (quiet_next)
  );

  // LANE REGISTERS
  logic [10:0] delay_reg;
  logic [31:0] nco_reg;
  logic [31:0] cal_ftw_reg;
  logic [15:0] cal_amp_reg;
  logic [31:0] reg_rdata_3, reg_rdata_4;
  logic        reg_read_3;

  always_ff @(posedge clk) begin
    if (rst_2) begin
      delay_reg   <= '0;
      nco_reg     <= '0;
      cal_ftw_reg <= '0;
      cal_amp_reg <= '0;
    end else if (reg_write_2) begin
      case (offset_2[1:0])
        2'd0: delay_reg   <= wdata_2[10:0];
        2'd1: nco_reg     <= wdata_2;
        2'd2: cal_ftw_reg <= wdata_2;
        2'd3: cal_amp_reg <= wdata_2[15:0];
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (offset_2[1:0])
      2'd0: reg_rdata_3 <= {21'd0, delay_reg};
      2'd1: reg_rdata_3 <= nco_reg;
      2'd2: reg_rdata_3 <= cal_ftw_reg;
      2'd3: reg_rdata_3 <= {16'd0, cal_amp_reg};
    endcase
    reg_rdata_4 <= reg_read_3 ? reg_rdata_3 : 32'd0;
  end

  // TABLE
  logic [31:0] table_word_4;
  logic [31:0] shadow_ftw;
  logic [15:0] shadow_phase, shadow_amp;
  logic [7:0]  shadow_seg;

  awg_hop_table u_table (
    .clk           (clk),
    .rst_2         (rst_2),
    .table_write_2 (table_write_2),
    .table_read_2  (table_read_2),
    .offset_2      (offset_2[10:0]),
    .wdata_2       (wdata_2),
    .table_word_4  (table_word_4),
    .load_2        (load_2),
    .index_2       (index_2),
    .shadow_ftw    (shadow_ftw),
    .shadow_phase  (shadow_phase),
    .shadow_amp    (shadow_amp),
    .shadow_seg    (shadow_seg)
  );

  // HOP FIELD ALIGNMENT
  localparam int RESEED_STAGE = 24 + PAD;

  logic [10:3]           apply_d, play_d, cal_d;
  logic [RESEED_STAGE:3] start_d;

  always_ff @(posedge clk) begin
    apply_d <= {apply_d[9:3], apply_2};
    play_d  <= {play_d[9:3], play_2};
    cal_d   <= {cal_d[9:3], cal_2};
    start_d <= {start_d[RESEED_STAGE-1:3], start_2};
  end

  // ACCUMULATOR AND PHASE
  logic        late_3;
  logic [31:0] theta_5;

  awg_nco u_nco (
    .clk          (clk),
    .rst_2        (rst_2),
    .start_2      (start_2),
    .apply_2      (apply_2),
    .cal_2        (cal_2),
    .late_2       (late_2),
    .shadow_ftw   (shadow_ftw),
    .shadow_phase (shadow_phase),
    .cal_ftw      (cal_ftw_reg),
    .nco          (nco_reg),
    .late_3       (late_3),
    .theta_5      (theta_5)
  );

  assign theta = theta_5;

  // SINE
  logic signed [17:0] carrier_14;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [17:0] cosine_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  awg_carrier #(
    .COSINE (1'b0)
  ) u_carrier (
    .clk       (clk),
    .theta_5   (theta_5),
    .sine_14   (carrier_14),
    .cosine_14 (cosine_unused)
  );

  // ENVELOPE
  logic [31:0]        env_bus_4;
  logic signed [15:0] env_10;
  logic               env_read_3, env_read_4;

  awg_envelope #(
    .SAMPLE_BITS (16)
  ) u_envelope (
    .clk         (clk),
    .env_write_2 (env_write_2),
    .offset_2    ({1'b0, offset_2}),
    .wdata_2     (wdata_2),
    .env_bus_4   (env_bus_4),
    .restart_6   (apply_d[6]),
    .shadow_seg  (shadow_seg),
    .env_10      (env_10)
  );

  // BUS READBACK
  // At most one of the three sources is selected, so they are merged with an OR.
  always_ff @(posedge clk) begin
    env_read_3 <= env_read_2;
    reg_read_3 <= reg_read_2;
    env_read_4 <= env_read_3;

    bus_rdata <= table_word_4 | ({32{env_read_4}} & env_bus_4) | reg_rdata_4;
  end

  // MODULATOR
  logic signed [17:0] gain_14, x_17;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product_x_17;
  /* verilator lint_on UNUSEDSIGNAL */

  awg_scale #(
    .CAL_LEVEL (16'sd32767)
  ) u_scale (
    .clk        (clk),
    .rst_2      (rst_2),
    .play_10    (play_d[10]),
    .cal_10     (cal_d[10]),
    .apply_10   (apply_d[10]),
    .env_10     (env_10),
    .shadow_amp (shadow_amp),
    .cal_amp    (cal_amp_reg),
    .gain_14    (gain_14)
  );

  awg_mult18 u_mult_x (
    .clk     (clk),
    .a       (gain_14),
    .b       (carrier_14),
    .product (product_x_17)
  );

  assign x_17 = product_x_17[33:16];

  // DELAY AND OUTPUT
  awg_lane_output #(
    .LANE        (LANE),
    .PAD         (PAD < 0 ? 0 : PAD),
    .WITH_OFFSET (1'b0)
  ) u_output (
    .clk        (clk),
    .rst_2      (rst_2),
    .quiet_next (quiet_next),
    .mute_2     (mute_2),
    .late_3     (late_3),
    .reseed     (start_d[RESEED_STAGE]),
    .delay      (delay_reg),
    .offset     (16'sd0),
    .x          (x_17),
    .dac        (dac)
  );

endmodule
