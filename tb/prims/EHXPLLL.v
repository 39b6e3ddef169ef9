// Behavioural PLL that locks its outputs to CLKI, with a chosen lock phase and holdover when CLKI stops.
`timescale 1ns/1fs
module EHXPLLL #(
  parameter CLKI_DIV         = 1,
  parameter CLKFB_DIV        = 1,
  parameter CLKOP_DIV        = 8,
  parameter CLKOS_DIV        = 8,
  parameter CLKOS2_DIV       = 8,
  parameter CLKOS3_DIV       = 8,
  parameter CLKOP_ENABLE     = "ENABLED",
  parameter CLKOS_ENABLE     = "DISABLED",
  parameter CLKOS2_ENABLE    = "DISABLED",
  parameter CLKOS3_ENABLE    = "DISABLED",
  parameter CLKOP_CPHASE     = 0,
  parameter CLKOS_CPHASE     = 0,
  parameter CLKOS2_CPHASE    = 0,
  parameter CLKOS3_CPHASE    = 0,
  parameter CLKOP_FPHASE     = 0,
  parameter CLKOS_FPHASE     = 0,
  parameter CLKOS2_FPHASE    = 0,
  parameter CLKOS3_FPHASE    = 0,
  parameter FEEDBK_PATH      = "CLKOP",
  parameter CLKOP_TRIM_POL   = "RISING",
  parameter CLKOP_TRIM_DELAY = 0,
  parameter CLKOS_TRIM_POL   = "RISING",
  parameter CLKOS_TRIM_DELAY = 0,
  parameter OUTDIVIDER_MUXA  = "DIVA",
  parameter OUTDIVIDER_MUXB  = "DIVB",
  parameter OUTDIVIDER_MUXC  = "DIVC",
  parameter OUTDIVIDER_MUXD  = "DIVD",
  parameter PLL_LOCK_MODE    = 0,
  parameter PLL_LOCK_DELAY   = 200,
  parameter STDBY_ENABLE     = "DISABLED",
  parameter REFIN_RESET      = "DISABLED",
  parameter SYNC_ENABLE      = "DISABLED",
  parameter INT_LOCK_STICKY  = "ENABLED",
  parameter DPHASE_SOURCE    = "DISABLED",
  parameter PLLRST_ENA       = "DISABLED",
  parameter INTFB_WAKE       = "DISABLED",
  parameter LOCK_PFD_CYCLES  = 40           // simulation only, far shorter than the silicon lock time
) (
  input  wire CLKI,
  input  wire CLKFB,
  input  wire PHASESEL1,
  input  wire PHASESEL0,
  input  wire PHASEDIR,
  input  wire PHASESTEP,
  input  wire PHASELOADREG,
  input  wire STDBY,
  input  wire PLLWAKESYNC,
  input  wire RST,
  input  wire ENCLKOP,
  input  wire ENCLKOS,
  input  wire ENCLKOS2,
  input  wire ENCLKOS3,
  output reg  CLKOP,
  output reg  CLKOS,
  output reg  CLKOS2,
  output reg  CLKOS3,
  output reg  LOCK,
  output reg  INTLOCK,
  output wire REFCLK,
  output wire CLKINTFB
);

  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;

  // FREQUENCY PLAN
  // VCO cycles per PFD cycle follow from the divider in the feedback path.
  localparam integer FB_OUT_DIV =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? CLKOS_DIV  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer VCO_PER_PFD = CLKFB_DIV * FB_OUT_DIV;

  // Output phase in VCO cycles, zero at CPHASE = DIV - 1. The loop aligns the
  // output in the feedback path with CLKI, so its own shift cancels and every
  // other output keeps its shift relative to that one.
  localparam real OP_RAW  = (CLKOP_CPHASE  - CLKOP_DIV  + 1) + CLKOP_FPHASE  / 8.0;
  localparam real OS_RAW  = (CLKOS_CPHASE  - CLKOS_DIV  + 1) + CLKOS_FPHASE  / 8.0;
  localparam real OS2_RAW = (CLKOS2_CPHASE - CLKOS2_DIV + 1) + CLKOS2_FPHASE / 8.0;
  localparam real OS3_RAW = (CLKOS3_CPHASE - CLKOS3_DIV + 1) + CLKOS3_FPHASE / 8.0;
  localparam real FB_RAW =
      (FEEDBK_PATH == "CLKOS"  || FEEDBK_PATH == "INT_OS")  ? OS_RAW  :
      (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? OS2_RAW :
      (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? OS3_RAW : OP_RAW;
  localparam real OP_SHIFT  = OP_RAW  - FB_RAW;
  localparam real OS_SHIFT  = OS_RAW  - FB_RAW;
  localparam real OS2_SHIFT = OS2_RAW - FB_RAW;
  localparam real OS3_SHIFT = OS3_RAW - FB_RAW;

  // LOCK PHASE CHOICE
  // With CLKI_DIV above 1 the input divider can start on any of CLKI_DIV input
  // edges, so the outputs lock in one of CLKI_DIV phases. The plusargs
  // +pll_lock_phase and +pll_relock_phase choose it for the first lock and for
  // every later one.
  integer first_phase;
  integer later_phase;
  integer locks_done;
  integer active_phase;
  real    lock_hold_ns;             // 0 keeps the default of 2.5 input periods

  // The +pll2_ plusargs apply instead to a PLL under dut2, the second unit of
  // the two-unit testbench.
  function automatic bit in_second_unit();
    string where;
    where = $sformatf("%m");
    for (int i = 0; i + 4 <= where.len(); i++)
      if (where.substr(i, i + 3) == "dut2") return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    if (in_second_unit()) begin
      if (!$value$plusargs("pll2_lock_phase=%d", first_phase)) first_phase = 0;
      if (!$value$plusargs("pll2_relock_phase=%d", later_phase)) later_phase = first_phase;
      lock_hold_ns = 0.0;
    end else begin
      if (!$value$plusargs("pll_lock_phase=%d", first_phase)) first_phase = 0;
      if (!$value$plusargs("pll_relock_phase=%d", later_phase)) later_phase = first_phase;
      if (!$value$plusargs("pll_lock_hold_ns=%f", lock_hold_ns)) lock_hold_ns = 0.0;
    end
    locks_done = 0;
    active_phase = first_phase % CLKI_DIV;
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    INTLOCK = 1'b0;
  end

  // INPUT TRACKING
  realtime last_input_edge;
  realtime pfd_edge;
  realtime pfd_period;
  integer  input_edges;
  integer  pfd_count;
  reg      tracking;                 // a PFD period has been measured
  reg      input_lost;
  event    retune;

  initial begin
    last_input_edge = 0.0;
    pfd_edge = 0.0;
    pfd_period = 0.0;
    input_edges = 0;
    pfd_count = 0;
    tracking = 1'b0;
    input_lost = 1'b1;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      input_edges = 0;
      pfd_count = 0;
      tracking = 1'b0;
      input_lost = 1'b1;
      LOCK = 1'b0;
      INTLOCK = 1'b0;
    end else begin
      if (input_lost) begin
        input_lost = 1'b0;
        input_edges = 0;
        pfd_count = 0;
        active_phase = (locks_done == 0 ? first_phase : later_phase) % CLKI_DIV;
      end
      last_input_edge = $realtime;
      if (input_edges % CLKI_DIV == active_phase) begin
        if (pfd_count > 0) begin
          pfd_period = $realtime - pfd_edge;
          tracking = 1'b1;
        end
        pfd_edge = $realtime;
        pfd_count = pfd_count + 1;
        if (pfd_count == LOCK_PFD_CYCLES) begin
          LOCK = 1'b1;
          INTLOCK = 1'b1;
          locks_done = locks_done + 1;
        end
        -> retune;
      end
      input_edges = input_edges + 1;
    end
  end

  // Lock drops when no input edge came for two and a half input periods, or
  // for +pll_lock_hold_ns in the first unit. The longer hold stands for a
  // PLL whose lock detector reacts after the reference monitor does.
  always begin
    #20.0;
    if (!input_lost && tracking &&
        $realtime - last_input_edge > (lock_hold_ns > 0.0 ? lock_hold_ns : 2.5 * pfd_period / CLKI_DIV)) begin
      input_lost = 1'b1;
      LOCK = 1'b0;
      INTLOCK = 1'b0;
    end
  end

  // OUTPUT GENERATION
  // Edges sit at pfd_edge + shift + n * half period, recomputed after every
  // edge, so the outputs stay exactly phase locked to the last PFD edge and
  // free-run at the last measured period once the input stops.
  function automatic realtime half_period(input integer div);
    half_period = pfd_period * div / (2.0 * VCO_PER_PFD);
  endfunction

  function automatic realtime next_edge(input integer div, input real shift, output integer level);
    realtime half;
    realtime anchor;
    real     n;
    half = half_period(div);
    anchor = pfd_edge + shift * pfd_period / VCO_PER_PFD;
    n = $floor(($realtime - anchor) / half + 1.0e-6) + 1.0;
    level = ($rtoi(n) % 2 == 0) ? 1 : 0;
    next_edge = anchor + n * half;
  endfunction

  // The ENCLK pins gate an output only with dynamic clock enable configured,
  // which the design does not use, so they are not modelled.
  `define PLL_OUTPUT(PORT, DIV, SHIFT, ENABLE)                                \
    always begin : gen_``PORT                                                 \
      integer  level;                                                         \
      realtime at;                                                            \
      if (ENABLE != "ENABLED" || RST || !tracking) begin                      \
        PORT = 1'b0;                                                          \
        @(retune);                                                            \
      end else begin                                                          \
        at = next_edge(DIV, SHIFT, level);                                    \
        #(at - $realtime);                                                    \
        PORT = level[0];                                                      \
      end                                                                     \
    end

  `PLL_OUTPUT(CLKOP,  CLKOP_DIV,  OP_SHIFT,  CLKOP_ENABLE)
  `PLL_OUTPUT(CLKOS,  CLKOS_DIV,  OS_SHIFT,  CLKOS_ENABLE)
  `PLL_OUTPUT(CLKOS2, CLKOS2_DIV, OS2_SHIFT, CLKOS2_ENABLE)
  `PLL_OUTPUT(CLKOS3, CLKOS3_DIV, OS3_SHIFT, CLKOS3_ENABLE)

  `undef PLL_OUTPUT

endmodule
