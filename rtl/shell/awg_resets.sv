// Power-on reset and the synchronous reset of each clock domain.
module awg_resets
  import awg_shell_pkg::*;
(
  input  logic clk_ctrl,
  input  logic clk_tx,
  input  logic clk_rx,
  input  logic clk_sample,

  input  logic xtal_pll_lock,
  input  logic ref_pll_lock,
  input  logic clk_fallback,      // DCSC select, clk_ctrl register
  input  logic sample_hold,       // clock controller, clk_ctrl register
  input  logic sample_command,    // CMD 4, clk_sample register
  input  logic loaded,            // the flash load has ended, clk_ctrl register

  output logic por_ctrl,
  output logic por_sample,
  output logic rst_ctrl,
  output logic rst_tx,
  output logic rst_rx,
  output logic rst_sample,
  output logic rst_loop           // copy of rst_sample for the loopback unit
);

  // TEST HOOKS
  // Tied low here. A testbench forces one of them to reset its domain alone.
  logic ext_rst_ctrl;
  logic ext_rst_tx;
  logic ext_rst_rx;
  logic ext_rst_sample;

  assign ext_rst_ctrl   = 1'b0;
  assign ext_rst_tx     = 1'b0;
  assign ext_rst_rx     = 1'b0;
  assign ext_rst_sample = 1'b0;

  // POWER-ON
  // por_ctrl is a plain register that powers up set, so it asserts and releases on clk_ctrl edges
  // like every other reset here.
  logic lock_rst;
  /* verilator lint_off PROCASSINIT */
  logic por_q = 1'b1;
  logic [$clog2(POR_CYCLES+1)-1:0] por_count = '0;
  /* verilator lint_on PROCASSINIT */

  awg_reset_sync #(.STAGES(RESET_STAGES)) u_lock (
    .clk(clk_ctrl), .request(!xtal_pll_lock), .rst(lock_rst)
  );

  always_ff @(posedge clk_ctrl)
    if (lock_rst) begin
      por_count <= '0;
      por_q     <= 1'b1;
    end else if (por_count != POR_CYCLES[$bits(por_count)-1:0]) begin
      por_count <= por_count + 1'b1;
    end else begin
      por_q <= 1'b0;
    end

  assign por_ctrl = por_q;

  // DOMAIN RESETS
  // The reference PLL losing lock requests the sample-domain reset while that domain runs from
  // it, before the monitor in clk_ctrl has reacted.
  logic ref_lost;
  assign ref_lost = !ref_pll_lock && !clk_fallback;

  // por_ctrl is a clk_ctrl register, so rst_ctrl takes it directly and rises on the same edge.
  // Blocks reset by por_ctrl and blocks reset by rst_ctrl then stop together, as the flash
  // controller and its SPI shifter must.
  logic rst_ctrl_held;

  awg_reset_sync #(.STAGES(RESET_STAGES)) u_ctrl (
    .clk(clk_ctrl), .request(por_ctrl || ext_rst_ctrl), .rst(rst_ctrl_held)
  );

  assign rst_ctrl = por_ctrl || rst_ctrl_held;

  // The host port sides wait for the load, which sets their addresses.
  awg_reset_sync #(.STAGES(RESET_STAGES)) u_tx (
    .clk(clk_tx), .request(por_ctrl || !loaded || ext_rst_tx), .rst(rst_tx)
  );

  awg_reset_sync #(.STAGES(RESET_STAGES)) u_rx (
    .clk(clk_rx), .request(por_ctrl || !loaded || ext_rst_rx), .rst(rst_rx)
  );

  logic sample_request;
  assign sample_request = por_ctrl || sample_hold || ref_lost || sample_command || ext_rst_sample;

  // The loopback unit lies apart from the rest of the sample domain, so it takes its reset from
  // a last stage of its own, which changes on the same edge as rst_sample.
  awg_reset_sync #(.STAGES(RESET_STAGES), .COPIES(2)) u_sample (
    .clk(clk_sample), .request(sample_request), .rst({rst_loop, rst_sample})
  );

  awg_reset_sync #(.STAGES(RESET_STAGES)) u_sample_por (
    .clk(clk_sample), .request(por_ctrl), .rst(por_sample)
  );

endmodule
