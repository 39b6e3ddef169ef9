// Loopback unit: receiver and calibration engine.
module awg_loop (
  input  logic         clk_sample,
  input  logic         rst_sample,

  // ADC AND LO
  input  logic [13:0]  adc_a,
  input  logic [13:0]  adc_b,
  input  logic         adc_valid,
  input  logic [1:0]   adc_or,          // overrange A, B
  input  logic [31:0]  lo_a,
  input  logic [31:0]  lo_b,

  // SEQUENCER
  input  logic         start,
  input  logic         abort,
  output logic         busy,
  output logic         done,
  output logic         ok,
  output logic [1:0]   fail_cause,
  input  logic [3:0]   variant,

  // SETTINGS
  input  logic [31:0]  tone_1,
  input  logic [31:0]  tone_2,
  input  logic [31:0]  tone_3,
  input  logic [31:0]  freq,
  input  logic [15:0]  level,
  input  logic [15:0]  count,
  input  logic [7:0]   settle,

  // CALIBRATION SHOTS
  output logic [2:0]   loop_sel,
  output logic         shot_start,
  output logic         late_half,
  output logic         play,

  // REGION BUS
  output logic         bm_valid,
  input  logic         bm_ready,
  output logic         bm_write,
  output logic [19:0]  bm_addr,
  output logic [31:0]  bm_wdata,
  input  logic         bm_rvalid,
  input  logic [31:0]  bm_rdata
);

  logic               rx_start, rx_done;
  logic [7:0]         rx_settle;
  logic [15:0]        rx_count;
  logic signed [53:0] cross_re, cross_im;
  logic [52:0]        power_a, power_b;

  awg_loop_rx u_rx (
    .clk (clk_sample), .rst (rst_sample),
    .adc_a, .adc_b, .adc_valid, .lo_a, .lo_b,
    .start (rx_start), .settle (rx_settle), .count (rx_count),
    .done (rx_done), .cross_re, .cross_im, .power_a, .power_b
  );

  awg_cal_engine u_engine (
    .clk (clk_sample), .rst (rst_sample),
    .start, .abort, .busy, .done, .ok, .fail_cause, .variant,
    .tone_1, .tone_2, .tone_3, .freq, .level, .count, .settle,
    .loop_sel, .shot_start, .late_half, .play,
    .rx_start, .rx_settle, .rx_count, .rx_done, .cross_re, .cross_im, .power_a, .power_b,
    .adc_valid, .adc_or,
    .bm_valid, .bm_ready, .bm_write, .bm_addr, .bm_wdata, .bm_rvalid, .bm_rdata
  );

endmodule
