// Response of a lane's delay filter at one tuning word, from the eight coefficients and the lanes' sine table.
module awg_cal_late (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic [10:0]        d64,           // 192 to 1215
  input  logic [31:0]        ftw,
  output logic               busy,
  output logic signed [39:0] response_re,   // sum of h[j] cos((Dint + j) ftw)
  output logic signed [39:0] response_im    // minus sum of h[j] sin((Dint + j) ftw)
);

  localparam logic signed [17:0] SINE_FULL = 18'sd131071;
  localparam int                 LAST_TICK = 18;

  // COEFFICIENT TABLE
  // Entry {f, j} is h[f][j], in one block RAM like the sine table.
  function automatic logic [20479:0] coefficient_image();
    logic [20479:0] image;
    image = 20480'h0;
    for (int i = 0; i < awg_fracdelay_pkg::FD_PHASES * awg_fracdelay_pkg::FD_TAPS; i++)
      image[20 * i +: 18] = awg_fracdelay_pkg::fd_coef(6'(i >> 3), 3'(i));
    return image;
  endfunction

  typedef enum logic [1:0] {
    LT_IDLE,
    LT_WHOLE,
    LT_TAP
  } late_state_t;

  late_state_t        state;
  logic [3:0]         whole;         // Dint - 3, taps j = 0..7 sit at Dint - 3 + j
  logic [5:0]         fraction;
  logic [2:0]         tap;
  logic [LAST_TICK:0] tick;          // cycle within one tap, one-hot
  logic [31:0]        theta;

  // TABLE READS, TWO EDGES
  logic [1:0]         quadrant;
  logic [9:0]         index;
  logic [17:0]        quarter_sin, quarter_cos, coefficient_word;

  assign quadrant = theta[31:30];
  assign index    = theta[29:20];

  awg_sine_rom u_sine (
    .clk    (clk),
    .addr_a (quadrant[0] ? ~index : index),
    .addr_b (quadrant[0] ? index : ~index),
    .data_a (quarter_sin),
    .data_b (quarter_cos)
  );

  // Port B is not needed.
  /* verilator lint_off PINCONNECTEMPTY */
  awg_bram #(
    .WIDTH (18),
    .INIT  (coefficient_image())
  ) u_coefficients (
    .clk     (clk),
    .write_a (1'b0),
    .addr_a  ({1'b0, fraction, tap}),
    .wdata_a (18'd0),
    .rdata_a (coefficient_word),
    .addr_b  (10'd0),
    .rdata_b ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // w = 201 (2u - 255) with u the 8 phase bits below the table index
  logic signed [9:0] offset;

  assign offset = signed'({1'b0, theta[19:12], 1'b0}) - 10'sd255;

  // FIRST-ORDER CORRECTION AND TAP PRODUCTS
  // One multiplier used five times per tap: w, c0 w, s0 w, h c, h s.
  logic signed [17:0] coefficient, sin_0, cos_0, sin_1, cos_1, weight;
  logic signed [17:0] mult_a, mult_b;
  logic signed [35:0] product;
  logic signed [9:0]  correction;
  logic signed [18:0] corrected;

  awg_mult18 u_mult (
    .clk     (clk),
    .a       (mult_a),
    .b       (mult_b),
    .product (product)
  );

  // The operands are chosen a cycle ahead into registers, so a product is
  // seen four cycles after its tick.
  always_ff @(posedge clk) begin
    mult_a <= coefficient;
    mult_b <= sin_1;
    if (tick[0]) begin
      mult_a <= 18'(offset);
      mult_b <= 18'sd201;
    end else if (tick[5]) begin
      mult_a <= cos_0;
      mult_b <= weight;
    end else if (tick[6]) begin
      mult_a <= sin_0;
      mult_b <= weight;
    end else if (tick[13]) begin
      mult_b <= cos_1;
    end
  end

  // (p + 2^25) >> 26 of the model is (p[35:25] + 1) >> 1
  logic signed [9:0] rounded;

  assign rounded = 10'((product[35:25] + 11'sd1) >>> 1);

  // The sums stay within 2^17 + 2^7, so two bits tell the clamp.
  function automatic logic signed [17:0] clamp(input logic signed [18:0] value);
    if (value[18:17] == 2'b01)
      return SINE_FULL;
    else if (value[18:17] == 2'b10 || (value[18:17] == 2'b11 && value[16:0] == '0))
      return -SINE_FULL;
    else
      return 18'(value);
  endfunction

  // SEQUENCE
  always_ff @(posedge clk)
    if (rst) begin
      state <= LT_IDLE;
    end else begin
      case (state)
        LT_IDLE:  if (start) state <= LT_WHOLE;
        LT_WHOLE: if (whole == '0) state <= LT_TAP;
        LT_TAP:   if (tick[LAST_TICK] && tap == 3'd7) state <= LT_IDLE;
        default:  state <= LT_IDLE;
      endcase
    end

  // DATAPATH
  always_ff @(posedge clk)
    case (state)
      LT_IDLE:
        if (start) begin
          whole       <= 4'(d64[10:6] - 5'd3);
          fraction    <= d64[5:0];
          tap         <= '0;
          theta       <= '0;
          response_re <= '0;
          response_im <= '0;
        end

      LT_WHOLE:
        if (whole == '0) begin
          tick <= (LAST_TICK + 1)'(1);
        end else begin
          theta <= theta + ftw;
          whole <= whole - 1'b1;
        end

      LT_TAP: begin
        tick <= {tick[LAST_TICK-1:0], tick[LAST_TICK]};
        if (tick[2]) begin
          sin_0       <= quadrant[1] ? -signed'(quarter_sin) : signed'(quarter_sin);
          cos_0       <= quadrant[1] ^ quadrant[0] ? -signed'(quarter_cos) : signed'(quarter_cos);
          coefficient <= signed'(coefficient_word);
        end
        if (tick[4])
          weight <= product[17:0];
        if (tick[9] || tick[10])
          correction <= rounded;
        if (tick[10])
          corrected <= 19'(sin_0) + 19'(correction);
        if (tick[11]) begin
          sin_1     <= clamp(corrected);
          corrected <= 19'(cos_0) - 19'(correction);
        end
        if (tick[12])
          cos_1 <= clamp(corrected);
        if (tick[17])
          response_re <= response_re + 40'(product);
        if (tick[LAST_TICK]) begin
          response_im <= response_im - 40'(product);
          theta       <= theta + ftw;
          tap         <= tap + 1'b1;
        end
      end

      default: ;
    endcase

  assign busy = state != LT_IDLE;

endmodule
