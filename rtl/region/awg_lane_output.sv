// Integer and fractional delay, offset, saturation, dither and 14-bit coding of one DAC lane.
module awg_lane_output #(
  parameter int LANE        = 0,
  parameter int PAD         = 0,        // cycles between x and the delay line
  parameter bit WITH_OFFSET = 1'b0
) (
  input  logic               clk,
  input  logic               rst_2,
  input  logic               quiet_next,
  input  logic               mute_2,
  input  logic               late_3,
  input  logic               reseed,         // shot_start one stage ahead of z, for the dither
  input  logic [10:0]        delay,          // signed correction in 1/64 sample
  input  logic signed [15:0] offset,         // DAC LSB, used only WITH_OFFSET
  input  logic signed [17:0] x,
  output logic [13:0]        dac
);

  // Stage suffixes are those of a variant A lane, where x arrives in stage 17 without a pad.
  // In a deeper pipeline every stage from the delay line on moves by the same number of cycles.

  localparam logic [40:0] SEED = 41'(64'hA5A5A5A5 + 64'(LANE + 1) * 64'h1_0000_0001);

  // Each copy of the flush flag equals quiet_count != 0. The flag reaches about 170 loads spread over
  // the filter blocks, so every group of loads has a register of its own.
  logic       quiet_write, quiet_delay, quiet_dac;
  logic [7:0] quiet_tap;

  (* keep *)
  always_ff @(posedge clk) begin
    quiet_write <= quiet_next;
    quiet_delay <= quiet_next;
    quiet_dac   <= quiet_next;
    quiet_tap   <= {8{quiet_next}};
  end

  // DELAY SETTING
  // D64 is recomputed every cycle, so it moves only when the delay is written or late_half is latched.
  // The sum, the two bound checks and the clamp take a cycle each. The result is needed from cycle 19 only.
  logic signed [12:0] d64_sum_4;
  logic [10:0]        d64_sum_5;
  logic               below_5, above_5;
  logic [10:0]        d64_6;
  logic [3:0]         dint_7;
  logic [5:0]         frac_7;

  always_ff @(posedge clk) begin
    d64_sum_4 <= 13'sd512 + 13'(signed'(delay)) + (late_3 ? 13'sd32 : 13'sd0);

    d64_sum_5 <= 11'(d64_sum_4);
    below_5   <= d64_sum_4 < 13'sd192;
    above_5   <= d64_sum_4 > 13'sd1215;

    if (below_5)
      d64_6 <= 11'd192;
    else if (above_5)
      d64_6 <= 11'd1215;
    else
      d64_6 <= d64_sum_5;
    dint_7 <= 4'(d64_6[10:6] - 5'd3);
    frac_7 <= d64_6[5:0];
  end

  // PAD
  logic signed [17:0] x_17;

  if (PAD == 0) begin : g_no_pad
    assign x_17 = x;
  end else begin : g_pad
    logic signed [17:0] pad [PAD];

    always_ff @(posedge clk) begin
      pad[0] <= x;
      for (int k = 1; k < PAD; k++)
        pad[k] <= pad[k - 1];
    end

    assign x_17 = pad[PAD - 1];
  end

  // INTEGER DELAY
  // Sample x[t] enters in cycle 17 + t and tap[j] holds x[t - Dint - j] in cycle 19 + t.
  // The RAM cannot be cleared, so it is written with zeros while the flush flag is set. Samples
  // that passed the play gate before the reset are still in the pipeline then, and the lane holds
  // the flag until the last of them has arrived (QUIET_CYCLES).
  logic [17:0]        delay_ram [16];
  logic [3:0]         write_ptr;
  logic signed [17:0] tap [8];

  always_ff @(posedge clk) begin
    delay_ram[write_ptr] <= quiet_write ? 18'sd0 : x_17;
    if (rst_2)
      write_ptr <= '0;
    else
      write_ptr <= write_ptr + 4'd1;
  end

  always_ff @(posedge clk) begin
    tap[0] <= quiet_delay ? 18'sd0 : delay_ram[write_ptr - 4'd1 - dint_7];
    for (int j = 1; j < 8; j++)
      tap[j] <= tap[j - 1];
  end

  // FRACTIONAL DELAY FILTER
  logic signed [35:0] product_f_22 [8];
  logic signed [36:0] sum_23 [4];
  logic signed [37:0] sum_24 [2];
  logic signed [38:0] z_25;

  // The coefficient table is looked up in two steps, four candidates from the upper bits of f
  // and then a four-way select, so that no path through it is deeper than two levels.
  logic signed [17:0] coef_part [8][4];
  logic signed [17:0] coef_select [8];
  logic [1:0]         frac_low_8;

  always_ff @(posedge clk) begin
    frac_low_8 <= frac_7[1:0];
    for (int j = 0; j < 8; j++) begin
      for (int q = 0; q < 4; q++)
        coef_part[j][q] <= awg_fracdelay_pkg::fd_coef({frac_7[5:2], 2'(q)}, 3'(j));
      coef_select[j] <= coef_part[j][frac_low_8];
    end
  end

  // The input registers of each block take the flushed tap and the selected coefficient.
  for (genvar j = 0; j < 8; j++) begin : g_filter
    awg_mult18 u_mult_f (
      .clk     (clk),
      .a       (coef_select[j]),
      .b       (quiet_tap[j] ? 18'sd0 : tap[j]),
      .product (product_f_22[j])
    );
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      sum_23[k] <= 37'(product_f_22[2 * k]) + 37'(product_f_22[2 * k + 1]);
    for (int k = 0; k < 2; k++)
      sum_24[k] <= 38'(sum_23[2 * k]) + 38'(sum_23[2 * k + 1]);
  end

  // The offset enters the last sum as O << 20, which is (O << 8) after the shift by 12 and
  // saturates with the filter output.
  if (WITH_OFFSET) begin : g_offset
    logic signed [38:0] offset_24;

    always_ff @(posedge clk) begin
      offset_24 <= 39'(offset) <<< 20;
      z_25      <= 39'(sum_24[0]) + 39'(sum_24[1]) + offset_24;
    end
  end else begin : g_no_offset
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [15:0] offset_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    assign offset_unused = offset;

    always_ff @(posedge clk)
      z_25 <= 39'(sum_24[0]) + 39'(sum_24[1]);
  end

  // SATURATION AND DITHER
  logic signed [26:0] scaled_25;
  logic signed [21:0] v_26;
  logic [40:0]        lfsr_25;
  logic signed [9:0]  dither_26;
  logic               high_26, low_26, zero_26;

  assign scaled_25 = 27'(z_25 >>> 12);

  // The LFSR holds b[16t] to b[16t+40] while z[t] is in stage 25 and advances 16 bits a cycle.
  always_ff @(posedge clk) begin
    if (rst_2 || reseed)
      lfsr_25 <= SEED;
    else
      lfsr_25 <= {lfsr_25[15:0] ^ lfsr_25[18:3], lfsr_25[40:16]};
  end

  // The saturation of v is decided here and applied in the next stage, where it only selects the
  // operand of the rounding sum. The rounding constant 128 rides with the dither. A zero sample
  // takes no dither and so codes as zero, which the rounding stage forces from a flag.
  always_ff @(posedge clk) begin
    v_26      <= 22'(scaled_25);
    high_26   <= scaled_25 > 27'sd2096896;
    low_26    <= scaled_25 < -27'sd2097152;
    zero_26   <= scaled_25 == 27'sd0;
    dither_26 <= $signed({2'b0, lfsr_25[7:0]}) - $signed({2'b0, lfsr_25[15:8]}) + 10'sd128;
  end

  // ROUNDING AND MUTE
  logic signed [21:0] v_clamped_26;
  logic signed [14:0] code_27;

  assign v_clamped_26 = high_26 ? 22'sd2096896 : low_26 ? -22'sd2097152 : v_26;

  always_ff @(posedge clk) begin
    if (zero_26)
      code_27 <= '0;
    else
      code_27 <= 15'((23'(v_clamped_26) + 23'(dither_26)) >>> 8);

    if (rst_2 || mute_2 || quiet_dac)
      dac <= '0;
    else if (code_27 > 15'sd8191)
      dac <= 14'd8191;
    else if (code_27 < -15'sd8192)
      dac <= 14'h2000;
    else
      dac <= 14'(code_27);
  end

endmodule
