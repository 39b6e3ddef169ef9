// Loopback receiver: two DDCs and the correlator.
module awg_loop_rx (
  input  logic               clk,
  input  logic               rst,
  input  logic [13:0]        adc_a,
  input  logic [13:0]        adc_b,
  input  logic               adc_valid,
  input  logic [31:0]        lo_a,
  input  logic [31:0]        lo_b,
  input  logic               start,
  input  logic [7:0]         settle,
  input  logic [15:0]        count,
  output logic               done,
  output logic signed [53:0] cross_re,
  output logic signed [53:0] cross_im,
  output logic [52:0]        power_a,
  output logic [52:0]        power_b
);

  // INPUT REGISTERS
  // A sample in the cycle of start belongs to no measurement. Start and reset flush every
  // sample in flight in the next cycle, together with the filter and correlator state.
  logic signed [13:0] adc_a_1, adc_b_1;
  logic [31:0]        lo_a_1, lo_b_1;
  logic               sample_1, block_end_1, arm_1;
  logic               flush_ddc_a_1, flush_ddc_b_1, flush_fir_1, flush_correlator_1;
  logic [4:0]         sample_index;

  always_ff @(posedge clk) begin
    adc_a_1     <= adc_a;
    adc_b_1     <= adc_b;
    lo_a_1      <= lo_a;
    lo_b_1      <= lo_b;
    block_end_1 <= sample_index == 5'd31;

    if (rst) begin
      sample_1     <= 1'b0;
      arm_1        <= 1'b0;
      sample_index <= '0;
    end else begin
      sample_1 <= adc_valid && !start;
      arm_1    <= start;
      if (start)
        sample_index <= '0;
      else if (adc_valid)
        sample_index <= sample_index + 5'd1;
    end
  end

  // FLUSH COPIES
  // The flush reaches several hundred registers, so each unit takes it from a register of its
  // own. keep stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk)
    flush_ddc_a_1 <= rst || start;

  (* keep *)
  always_ff @(posedge clk)
    flush_ddc_b_1 <= rst || start;

  (* keep *)
  always_ff @(posedge clk)
    flush_fir_1 <= rst || start;

  (* keep *)
  always_ff @(posedge clk)
    flush_correlator_1 <= rst || start;

  // DOWNCONVERTERS
  // Both run in step on the same samples, so the output strobes of B are left unused.
  logic               cic_i_valid, cic_q_valid;
  logic signed [17:0] cic_a_i, cic_a_q, cic_b_i, cic_b_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               cic_b_i_valid, cic_b_q_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  awg_ddc u_ddc_a (
    .clk         (clk),
    .flush       (flush_ddc_a_1),
    .sample      (sample_1),
    .block_end   (block_end_1),
    .adc         (adc_a_1),
    .theta       (lo_a_1),
    .out_i_valid (cic_i_valid),
    .out_q_valid (cic_q_valid),
    .out_i       (cic_a_i),
    .out_q       (cic_a_q)
  );

  awg_ddc u_ddc_b (
    .clk         (clk),
    .flush       (flush_ddc_b_1),
    .sample      (sample_1),
    .block_end   (block_end_1),
    .adc         (adc_b_1),
    .theta       (lo_b_1),
    .out_i_valid (cic_b_i_valid),
    .out_q_valid (cic_b_q_valid),
    .out_i       (cic_b_i),
    .out_q       (cic_b_q)
  );

  // COMPENSATING FIR
  logic               ddc_valid;
  logic signed [18:0] ddc_a_i, ddc_a_q, ddc_b_i, ddc_b_q;

  awg_fir u_fir (
    .clk        (clk),
    .flush      (flush_fir_1),
    .in_i_valid (cic_i_valid),
    .in_q_valid (cic_q_valid),
    .in_a_i     (cic_a_i),
    .in_a_q     (cic_a_q),
    .in_b_i     (cic_b_i),
    .in_b_q     (cic_b_q),
    .out_valid  (ddc_valid),
    .out_a_i    (ddc_a_i),
    .out_a_q    (ddc_a_q),
    .out_b_i    (ddc_b_i),
    .out_b_q    (ddc_b_q)
  );

  // CORRELATOR
  awg_correlator u_correlator (
    .clk      (clk),
    .rst      (rst),
    .start    (start),
    .arm      (arm_1),
    .flush    (flush_correlator_1),
    .settle   (settle),
    .count    (count),
    .in_valid (ddc_valid),
    .a_i      (ddc_a_i),
    .a_q      (ddc_a_q),
    .b_i      (ddc_b_i),
    .b_q      (ddc_b_q),
    .done     (done),
    .cross_re (cross_re),
    .cross_im (cross_im),
    .power_a  (power_a),
    .power_b  (power_b)
  );

endmodule
