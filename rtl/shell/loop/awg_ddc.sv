// Loopback downconverter front end: local oscillator, mixer and CIC decimator of one ADC.
module awg_ddc (
  input  logic               clk,
  input  logic               flush,           // drops every sample in flight and clears the filter

  // SAMPLES
  input  logic               sample,          // adc and theta hold a sample
  input  logic               block_end,       // the sample is the last of a block of 32
  input  logic signed [13:0] adc,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]        theta,           // bits 11:0 lie below the table and slope resolution
  /* verilator lint_on UNUSEDSIGNAL */

  // CIC OUTPUTS
  output logic               out_i_valid,
  output logic               out_q_valid,
  output logic signed [17:0] out_i,
  output logic signed [17:0] out_q
);

  // Stage suffixes count cycles from the one in which a sample is at the inputs (stage 1).
  // Each sample uses two cycles of the LO and mixer multipliers, the cosine term and the in-phase
  // product in the first and the sine term and the quadrature product in the second. The inputs
  // therefore need at least one idle cycle between samples.

  // SAMPLE TAGS
  logic [14:2] sample_d, end_d;

  always_ff @(posedge clk) begin
    if (flush) begin
      sample_d <= '0;
      end_d    <= '0;
    end else begin
      sample_d <= {sample_d[13:2], sample};
      end_d    <= {end_d[13:2], block_end};
    end
  end

  // QUARTER TABLE
  logic [11:0]        coarse_1;
  logic [9:0]         sine_addr_1, cosine_addr_1;
  logic [17:0]        sine_rom_3, cosine_rom_3;

  assign coarse_1      = theta[31:20];
  assign sine_addr_1   = coarse_1[10] ? ~coarse_1[9:0] : coarse_1[9:0];
  assign cosine_addr_1 = coarse_1[10] ? coarse_1[9:0] : ~coarse_1[9:0];

  awg_sine_rom u_sine_rom (
    .clk    (clk),
    .addr_a (sine_addr_1),
    .addr_b (cosine_addr_1),
    .data_a (sine_rom_3),
    .data_b (cosine_rom_3)
  );

  // SIGNS AND SLOPE
  logic               sine_neg_2, cosine_neg_2, sine_neg_3, cosine_neg_3;
  logic [7:0]         fine_2;
  logic signed [8:0]  slope_2;
  logic signed [16:0] weight_high_3, weight_low_3, weight_4, weight_5;
  logic signed [17:0] sine_4, cosine_4, cosine_5;

  // d = 2u - 255 is the fine phase with its top bit inverted and a one below it
  assign slope_2 = {~fine_2[7], fine_2[6:0], 1'b1};

  // w = 201 d = 128 d + 64 d + 8 d + d
  always_ff @(posedge clk) begin
    sine_neg_2    <= coarse_1[11];
    cosine_neg_2  <= coarse_1[11] ^ coarse_1[10];
    fine_2        <= theta[19:12];

    sine_neg_3    <= sine_neg_2;
    cosine_neg_3  <= cosine_neg_2;
    weight_high_3 <= (17'(slope_2) <<< 7) + (17'(slope_2) <<< 6);
    weight_low_3  <= (17'(slope_2) <<< 3) + 17'(slope_2);

    sine_4   <= sine_neg_3 ? -signed'(sine_rom_3) : signed'(sine_rom_3);
    cosine_4 <= cosine_neg_3 ? -signed'(cosine_rom_3) : signed'(cosine_rom_3);
    weight_4 <= weight_high_3 + weight_low_3;

    cosine_5 <= cosine_4;
    weight_5 <= weight_4;
  end

  // FIRST-ORDER CORRECTION
  // One multiplier forms S0 w in the first cycle of a sample and C0 w in the second.
  logic signed [17:0] lo_factor_4;
  logic signed [16:0] lo_weight_4;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] lo_product_7;
  /* verilator lint_on UNUSEDSIGNAL */

  assign lo_factor_4 = sample_d[4] ? sine_4 : cosine_5;
  assign lo_weight_4 = sample_d[4] ? weight_4 : weight_5;

  awg_mult18 u_mult_lo (
    .clk     (clk),
    .a       (lo_factor_4),
    .b       (18'(lo_weight_4)),
    .product (lo_product_7)
  );

  // The registers from correction_8 on hold the cosine in the first cycle and the sine in the second.
  logic signed [17:0] sine_d [5:9];
  logic signed [17:0] cosine_d [6:8];
  logic signed [9:0]  correction_8;
  logic signed [18:0] corrected_9;
  logic signed [17:0] carrier_10;
  logic               above_9, below_9;   // corrected_9 beyond +-131071

  always_ff @(posedge clk) begin
    sine_d[5]   <= sine_4;
    cosine_d[6] <= cosine_5;
    for (int s = 6; s <= 9; s++)
      sine_d[s] <= sine_d[s - 1];
    for (int s = 7; s <= 8; s++)
      cosine_d[s] <= cosine_d[s - 1];

    // (P + 2^25) >> 26
    correction_8 <= lo_product_7[35:26] + 10'(lo_product_7[25]);

    if (sample_d[8])
      corrected_9 <= 19'(cosine_d[8]) - 19'(correction_8);
    else
      corrected_9 <= 19'(sine_d[9]) + 19'(correction_8);

    if (above_9)
      carrier_10 <= 18'sd131071;
    else if (below_9)
      carrier_10 <= -18'sd131071;
    else
      carrier_10 <= 18'(corrected_9);
  end

  // The limits are read from the top two bits and a zero test, which is shallower than two
  // 19-bit comparisons behind the adder.
  assign above_9 = corrected_9[18:17] == 2'b01;
  assign below_9 = corrected_9[18] && (!corrected_9[17] || corrected_9[16:0] == '0);

  // MIXER
  // i = a C and q = -a S, so the second product takes the negated sample.
  logic signed [13:0] adc_d [2:10];
  logic signed [17:0] adc_neg_11, mix_factor_10;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] mix_product_13;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] mixed_14;

  always_ff @(posedge clk) begin
    adc_d[2] <= adc;
    for (int s = 3; s <= 10; s++)
      adc_d[s] <= adc_d[s - 1];
    adc_neg_11 <= -18'(adc_d[10]);
  end

  assign mix_factor_10 = sample_d[10] ? 18'(adc_d[10]) : adc_neg_11;

  awg_mult18 u_mult_mix (
    .clk     (clk),
    .a       (mix_factor_10),
    .b       (carrier_10),
    .product (mix_product_13)
  );

  // (P + 2^12) >> 13, which fits 18 bits because |a C| < 2^30
  always_ff @(posedge clk)
    mixed_14 <= mix_product_13[30:13] + 18'(mix_product_13[12]);

  // CIC DECIMATOR
  awg_cic u_cic (
    .clk         (clk),
    .flush       (flush),
    .sample      (sample_d[14]),
    .block_end   (end_d[14]),
    .x           (mixed_14),
    .out_i_valid (out_i_valid),
    .out_q_valid (out_q_valid),
    .out_i       (out_i),
    .out_q       (out_q)
  );

endmodule
