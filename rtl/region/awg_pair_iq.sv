// One IQ pair of variant B: table, complex envelope, NCO, complex modulator, IQ correction and two DAC lanes.
module awg_pair_iq #(
  parameter int PAIR    = 0,
  parameter int LATENCY = awg_pkg::LAT_REGION   // shot_start at the region ports to t = 0 at the pin
) (
  input  logic        clk,

  // BUS, DECODED BY THE REGION
  input  logic        rst_2,
  input  logic [5:0]  access_2,         // table, envelope, register; write in 0, 2, 4, read in 1, 3, 5
  input  logic [12:0] offset_2,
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
  output logic [13:0] dac_i,            // lane 2 PAIR
  output logic [13:0] dac_q             // lane 2 PAIR + 1
);

  // Stage suffixes give the cycle in which a register holds a sample's value,
  // counted from the cycle in which its hop_apply and play are at the region ports.
  // Up to the carrier and the gains in stage 14 the pair runs the stages of a variant A lane.

  // The complex product and the IQ correction put three more multipliers in series, so x
  // reaches the delay lines in stage 30, thirteen stages after a variant A lane.
  localparam int X_STAGE = 30;
  localparam int X_OUT   = LATENCY - 12;
  localparam int PAD     = X_OUT - X_STAGE;

  // The flush flag has to outlast the samples in flight at a reset, which leave the play gate
  // in stage 11 and reach the delay lines in stage X_OUT.
  localparam int QUIET_CYCLES = X_OUT > 35 ? X_OUT - 3 : 32;

  if (PAD < 0) begin : g_latency_check
    $fatal(1, "awg_pair_iq needs a LATENCY of at least %0d", X_STAGE + 12);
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

  // PAIR REGISTERS
  // The host's mixer terms (GAIN, OFFSET, SKEW) keep their values through a sample-domain reset.
  logic [10:0] delay_i_reg, delay_q_reg;
  logic [31:0] nco_reg;
  logic [31:0] cal_ftw_reg;
  logic [15:0] cal_amp_reg;
  /* verilator lint_off PROCASSINIT */
  logic [31:0] gain_reg   = {16'd16384, 16'd16384};   // unity until written
  logic [31:0] offset_reg = '0;
  logic [15:0] skew_reg   = '0;
  /* verilator lint_on PROCASSINIT */
  logic [31:0] cal_skew_reg;
  logic [31:0] reg_rdata_3, reg_rdata_4;
  logic        reg_read_3;

  always_ff @(posedge clk) begin
    if (rst_2) begin
      delay_i_reg  <= '0;
      delay_q_reg  <= '0;
      nco_reg      <= '0;
      cal_ftw_reg  <= '0;
      cal_amp_reg  <= '0;
      cal_skew_reg <= '0;
    end else if (reg_write_2) begin
      case (offset_2[3:0])
        4'h0: delay_i_reg  <= wdata_2[10:0];
        4'h1: nco_reg      <= wdata_2;
        4'h2: cal_ftw_reg  <= wdata_2;
        4'h3: cal_amp_reg  <= wdata_2[15:0];
        4'h8: delay_q_reg  <= wdata_2[10:0];
        4'hC: cal_skew_reg <= wdata_2;
        default: ;
      endcase
    end

    if (reg_write_2 && !rst_2) begin
      case (offset_2[3:0])
        4'h9: gain_reg   <= wdata_2;
        4'hA: offset_reg <= wdata_2;
        4'hB: skew_reg   <= wdata_2[15:0];
        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (offset_2[3:0])
      4'h0:    reg_rdata_3 <= {21'd0, delay_i_reg};
      4'h1:    reg_rdata_3 <= nco_reg;
      4'h2:    reg_rdata_3 <= cal_ftw_reg;
      4'h3:    reg_rdata_3 <= {16'd0, cal_amp_reg};
      4'h8:    reg_rdata_3 <= {21'd0, delay_q_reg};
      4'h9:    reg_rdata_3 <= gain_reg;
      4'hA:    reg_rdata_3 <= offset_reg;
      4'hB:    reg_rdata_3 <= {16'd0, skew_reg};
      4'hC:    reg_rdata_3 <= cal_skew_reg;
      default: reg_rdata_3 <= 32'd0;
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
  localparam int RESEED_STAGE = X_OUT + 7;      // z of sample 0 is in the next stage
  localparam int OFFSET_STAGE = X_OUT + 6;      // the offset register ahead of z

  logic [10:3]           apply_d, play_d;
  logic [OFFSET_STAGE:3] cal_d;
  logic [RESEED_STAGE:3] start_d;

  always_ff @(posedge clk) begin
    apply_d <= {apply_d[9:3], apply_2};
    play_d  <= {play_d[9:3], play_2};
    cal_d   <= {cal_d[OFFSET_STAGE-1:3], cal_2};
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

  // SINE AND COSINE
  logic signed [17:0] sine_14, cosine_14;

  awg_carrier #(
    .COSINE (1'b1)
  ) u_carrier (
    .clk       (clk),
    .theta_5   (theta_5),
    .sine_14   (sine_14),
    .cosine_14 (cosine_14)
  );

  // COMPLEX ENVELOPE
  logic [31:0] env_bus_4;
  logic [31:0] env_10;
  logic        env_read_3, env_read_4;

  awg_envelope #(
    .SAMPLE_BITS (32)
  ) u_envelope (
    .clk         (clk),
    .env_write_2 (env_write_2),
    .offset_2    (offset_2),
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

  // ENVELOPE TIMES AMPLITUDE
  // Calibration plays the envelope 32767 + j0, so lane 2p carries the cosine and lane 2p+1 the sine.
  logic signed [17:0] gain_i_14, gain_q_14;

  awg_scale #(
    .CAL_LEVEL (16'sd32767)
  ) u_scale_i (
    .clk        (clk),
    .rst_2      (rst_2),
    .play_10    (play_d[10]),
    .cal_10     (cal_d[10]),
    .apply_10   (apply_d[10]),
    .env_10     (env_10[15:0]),
    .shadow_amp (shadow_amp),
    .cal_amp    (cal_amp_reg),
    .gain_14    (gain_i_14)
  );

  awg_scale #(
    .CAL_LEVEL (16'sd0)
  ) u_scale_q (
    .clk        (clk),
    .rst_2      (rst_2),
    .play_10    (play_d[10]),
    .cal_10     (cal_d[10]),
    .apply_10   (apply_d[10]),
    .env_10     (env_10[31:16]),
    .shadow_amp (shadow_amp),
    .cal_amp    (cal_amp_reg),
    .gain_14    (gain_q_14)
  );

  // COMPLEX MODULATOR
  // yI = (gI c - gQ s + 2^15) >> 16 and yQ = (gI s + gQ c + 2^15) >> 16, each saturated to 18 bits.
  // The sum, the rounding and the clamp take a stage each, so no stage holds more than one carry chain.
  logic signed [35:0] product_ic_17, product_qs_17, product_is_17, product_qc_17;
  logic signed [17:0] y_i_20, y_q_20;
  logic signed [21:0] sum_i_18, sum_q_18;    // bits 36:15 of the sums
  logic signed [20:0] round_i_19, round_q_19;
  logic               zero_i_19, zero_q_19;

  awg_mult18 u_mult_ic (.clk (clk), .a (gain_i_14), .b (cosine_14), .product (product_ic_17));
  awg_mult18 u_mult_qs (.clk (clk), .a (gain_q_14), .b (sine_14),   .product (product_qs_17));
  awg_mult18 u_mult_is (.clk (clk), .a (gain_i_14), .b (sine_14),   .product (product_is_17));
  awg_mult18 u_mult_qc (.clk (clk), .a (gain_q_14), .b (cosine_14), .product (product_qc_17));

  // Bits 16:0 of the rounded value are zero exactly when the rounding bit carries through all of them
  // or finds them all zero. That is found from the sum beside the increment and leaves the clamp in
  // stage 20 a few gates on the rounded value.
  always_ff @(posedge clk) begin
    sum_i_18 <= 22'((37'(product_ic_17) - 37'(product_qs_17)) >>> 15);
    sum_q_18 <= 22'((37'(product_is_17) + 37'(product_qc_17)) >>> 15);

    round_i_19 <= sum_i_18[21:1] + 21'(sum_i_18[0]);
    round_q_19 <= sum_q_18[21:1] + 21'(sum_q_18[0]);
    zero_i_19  <= sum_i_18[0] ? &sum_i_18[17:1] : ~|sum_i_18[17:1];
    zero_q_19  <= sum_q_18[0] ? &sum_q_18[17:1] : ~|sum_q_18[17:1];

    y_i_20 <= clamp_rounded(round_i_19, zero_i_19);
    y_q_20 <= clamp_rounded(round_q_19, zero_q_19);
  end

  // clamp to -131071 to 131071, with zero_low saying whether bits 16:0 are zero
  function automatic logic signed [17:0] clamp_rounded(input logic signed [20:0] value, input logic zero_low);
    if (!value[20] && value[19:17] != 3'b000)
      return 18'sd131071;
    else if (value[20] && (value[19:17] != 3'b111 || zero_low))
      return -18'sd131071;
    else
      return value[17:0];
  endfunction

  // IQ CORRECTION
  // k = clamp(SKEW + CAL_SKEW of the half), q = clamp(yQ + ((k yI + 2^14) >> 15)),
  // xI = clamp((GI yI + 2^13) >> 14) and xQ = clamp((GQ q + 2^13) >> 14).
  // Calibration mode takes GAIN as 1.0, OFFSET as 0 and SKEW as 0.
  // The half is latched at shot start, so the sum and its clamp have the stages up to 19 to settle.
  logic signed [15:0] skew_half_4;
  logic signed [16:0] skew_sum_5;
  logic signed [15:0] skew_20, gain_i_20, gain_q_25;

  always_ff @(posedge clk) begin
    skew_half_4 <= late_3 ? cal_skew_reg[31:16] : cal_skew_reg[15:0];
    skew_sum_5  <= 17'(signed'(skew_reg)) + 17'(skew_half_4);

    if (cal_d[19])
      skew_20 <= skew_half_4;
    else if (skew_sum_5[16] != skew_sum_5[15])
      skew_20 <= skew_sum_5[16] ? 16'sh8000 : 16'sh7FFF;
    else
      skew_20 <= skew_sum_5[15:0];

    gain_i_20 <= cal_d[19] ? 16'sd16384 : gain_reg[15:0];
    gain_q_25 <= cal_d[24] ? 16'sd16384 : gain_reg[31:16];
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] product_k_23, product_gi_23, product_gq_28;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] y_q_delay [21:23];
  logic signed [20:0] q_twice_23;
  logic signed [20:0] q_sum_24;
  logic signed [21:0] x_i_round_24;
  logic signed [17:0] q_25, x_i_25;
  logic signed [21:0] x_q_round_29;
  logic signed [17:0] x_i_delay [26:30];
  logic signed [17:0] x_q_30;

  awg_mult18 u_mult_k  (.clk (clk), .a (18'(skew_20)),   .b (y_i_20), .product (product_k_23));
  awg_mult18 u_mult_gi (.clk (clk), .a (18'(gain_i_20)), .b (y_i_20), .product (product_gi_23));

  // The rounding bit of k yI enters as the carry of a sum one bit wider, (2 yQ + 1 + 2 r + b) >> 1.
  assign q_twice_23 = $signed({20'(y_q_delay[23]), 1'b1}) + $signed({product_k_23[34:15], product_k_23[14]});

  always_ff @(posedge clk) begin
    y_q_delay[21] <= y_q_20;
    for (int s = 22; s <= 23; s++)
      y_q_delay[s] <= y_q_delay[s - 1];

    q_sum_24     <= q_twice_23 >>> 1;
    x_i_round_24 <= 22'(product_gi_23[35:14]) + 22'(product_gi_23[13]);

    q_25   <= saturate_21(q_sum_24);
    x_i_25 <= saturate_22(x_i_round_24);
  end

  awg_mult18 u_mult_gq (.clk (clk), .a (18'(gain_q_25)), .b (q_25), .product (product_gq_28));

  always_ff @(posedge clk) begin
    x_q_round_29 <= 22'(product_gq_28[35:14]) + 22'(product_gq_28[13]);
    x_q_30       <= saturate_22(x_q_round_29);

    x_i_delay[26] <= x_i_25;
    for (int s = 27; s <= 30; s++)
      x_i_delay[s] <= x_i_delay[s - 1];
  end

  function automatic logic signed [17:0] saturate_21(input logic signed [20:0] value);
    if (value > 21'sd131071)
      return 18'sd131071;
    else if (value < -21'sd131071)
      return -18'sd131071;
    else
      return 18'(value);
  endfunction

  function automatic logic signed [17:0] saturate_22(input logic signed [21:0] value);
    if (value > 22'sd131071)
      return 18'sd131071;
    else if (value < -22'sd131071)
      return -18'sd131071;
    else
      return 18'(value);
  endfunction

  // DELAY AND OUTPUT
  logic signed [15:0] offset_i, offset_q;

  assign offset_i = cal_d[OFFSET_STAGE] ? 16'sd0 : offset_reg[15:0];
  assign offset_q = cal_d[OFFSET_STAGE] ? 16'sd0 : offset_reg[31:16];

  awg_lane_output #(
    .LANE        (2 * PAIR),
    .PAD         (PAD < 0 ? 0 : PAD),
    .WITH_OFFSET (1'b1)
  ) u_output_i (
    .clk        (clk),
    .rst_2      (rst_2),
    .quiet_next (quiet_next),
    .mute_2     (mute_2),
    .late_3     (late_3),
    .reseed     (start_d[RESEED_STAGE]),
    .delay      (delay_i_reg),
    .offset     (offset_i),
    .x          (x_i_delay[30]),
    .dac        (dac_i)
  );

  awg_lane_output #(
    .LANE        (2 * PAIR + 1),
    .PAD         (PAD < 0 ? 0 : PAD),
    .WITH_OFFSET (1'b1)
  ) u_output_q (
    .clk        (clk),
    .rst_2      (rst_2),
    .quiet_next (quiet_next),
    .mute_2     (mute_2),
    .late_3     (late_3),
    .reseed     (start_d[RESEED_STAGE]),
    .delay      (delay_q_reg),
    .offset     (offset_q),
    .x          (x_q_30),
    .dac        (dac_q)
  );

endmodule
