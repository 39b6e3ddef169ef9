// Loopback correlator: B conj(A), |A|^2 and |B|^2 summed over the counted DDC outputs.
module awg_correlator (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,           // at the port, holds off a done from the measurement it ends
  input  logic               arm,             // a cycle after start
  input  logic               flush,           // a cycle after start or reset
  input  logic [7:0]         settle,
  input  logic [15:0]        count,

  // DDC OUTPUTS
  input  logic               in_valid,
  input  logic signed [18:0] a_i,
  input  logic signed [18:0] a_q,
  input  logic signed [18:0] b_i,
  input  logic signed [18:0] b_q,

  // RESULTS
  output logic               done,
  output logic signed [53:0] cross_re,
  output logic signed [53:0] cross_im,
  output logic [52:0]        power_a,
  output logic [52:0]        power_b
);

  // COUNTING
  // A count of 0 is outside the port range and runs 65,536 outputs.
  logic        active, running, final_output;
  logic [7:0]  skip;
  logic [15:0] remaining;
  logic [2:0]  step;
  logic        skip_zero, remaining_one;   // skip == 0 and remaining == 1, kept with the counters

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      active  <= arm && !rst;
      running <= 1'b0;
      step    <= '0;
    end else begin
      if (in_valid && active && skip_zero) begin
        running      <= 1'b1;
        final_output <= remaining_one;
        if (remaining_one)
          active <= 1'b0;
      end else if (step == 3'd7) begin
        running <= 1'b0;
      end
      if (running)
        step <= step + 3'd1;
    end

    if (arm) begin
      skip          <= settle;
      remaining     <= count;
      skip_zero     <= settle == '0;
      remaining_one <= count == 16'd1;
    end else if (in_valid && active) begin
      if (!skip_zero) begin
        skip      <= skip - 8'd1;
        skip_zero <= skip == 8'd1;
      end else begin
        remaining     <= remaining - 16'd1;
        remaining_one <= remaining == 16'd2;
      end
    end
  end

  // PRODUCT SEQUENCE
  // Stage suffixes count cycles from the one in which a product is issued (stage 0).
  // Steps 0 and 1 go to Re, 2 and 3 to Im (3 subtracted), 4 and 5 to |A|^2, 6 and 7 to |B|^2.
  // The operands are read in place, because the FIR holds them far longer than the eight steps.
  logic signed [18:0] x_0, y_0, x_1, y_1;

  always_comb begin
    case (step)
      3'd0, 3'd3, 3'd6: x_0 = b_i;
      3'd1, 3'd2, 3'd7: x_0 = b_q;
      3'd4:             x_0 = a_i;
      default:          x_0 = a_q;
    endcase
    case (step)
      3'd0, 3'd2, 3'd4: y_0 = a_i;
      3'd1, 3'd3, 3'd5: y_0 = a_q;
      3'd6:             y_0 = b_i;
      default:          y_0 = b_q;
    endcase
  end

  logic [5:1] issue_d, finish_d;
  logic [1:0] target_d [1:5];
  logic [5:1] negate_d;

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      issue_d  <= '0;
      finish_d <= '0;
    end else begin
      issue_d  <= {issue_d[4:1], running};
      finish_d <= {finish_d[4:1], running && final_output && step == 3'd7};
    end
    negate_d    <= {negate_d[4:1], step == 3'd3};
    target_d[1] <= step[2:1];
    for (int s = 2; s <= 5; s++)
      target_d[s] <= target_d[s - 1];
    x_1 <= x_0;
    y_1 <= y_0;
  end

  // 19 BY 19 PRODUCT
  // With x = 2 xh + xl and y = 2 yh + yl, x y = 4 xh yh + 2 yl xh + xl y. The block multiplies
  // xh yh and the two one-bit terms are added beside it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] high_4;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] low_2, low_3, low_4;
  logic signed [37:0] product_5;

  awg_mult18 u_mult (
    .clk     (clk),
    .a       (x_1[18:1]),
    .b       (y_1[18:1]),
    .product (high_4)
  );

  always_ff @(posedge clk) begin
    low_2     <= (y_1[0] ? 20'(signed'({x_1[18:1], 1'b0})) : 20'sd0) + (x_1[0] ? 20'(y_1) : 20'sd0);
    low_3     <= low_2;
    low_4     <= low_3;
    product_5 <= {high_4, 2'b00} + 38'(low_4);
  end

  // ACCUMULATORS
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      cross_re <= '0;
      cross_im <= '0;
      power_a  <= '0;
      power_b  <= '0;
    end else if (issue_d[5]) begin
      case (target_d[5])
        2'd0: cross_re <= cross_re + 54'(product_5);
        2'd1: cross_im <= negate_d[5] ? cross_im - 54'(product_5) : cross_im + 54'(product_5);
        2'd2: power_a  <= power_a + 53'(product_5[36:0]);
        2'd3: power_b  <= power_b + 53'(product_5[36:0]);
      endcase
    end
  end

  always_ff @(posedge clk)
    done <= !rst && !start && !flush && finish_d[5];

endmodule
