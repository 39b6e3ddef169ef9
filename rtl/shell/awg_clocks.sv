// Reference monitor and clk_sample source selection, in clk_ctrl.
module awg_clocks
  import awg_shell_pkg::*;
(
  input  logic       clk_ctrl,
  input  logic       por_ctrl,       // the only reset of this block

  input  logic       ref_in,
  input  logic       ref_pll_lock,
  input  logic       xtal_pll_lock,
  input  logic       rst_sample,
  input  logic       ref_return,      // CLK_CMD pulse from the host port
  output logic       ref_return_done, // answer to ref_return, one cycle later
  output logic       ref_return_ok,   // ref_return started the return

  /* verilator lint_off PROCASSINIT */
  output logic       clk_fallback = 1'b1,
  output logic       ref_pll_rst = 1'b1,
  /* verilator lint_on PROCASSINIT */
  output logic       sample_hold,
  output logic       fallback,
  output logic       ref_ok,
  output logic [7:0] clk_status
);

  // INPUT SYNCHRONIZERS
  logic ref_s, lock_s, xtal_lock_s, sample_rst_s;

  awg_sync #(.WIDTH(4), .STAGES(2)) u_sync (
    .clk(clk_ctrl),
    .d({ref_in, ref_pll_lock, xtal_pll_lock, rst_sample}),
    .q({ref_s, lock_s, xtal_lock_s, sample_rst_s})
  );

  // REFERENCE EDGES
  logic ref_last;
  logic edges_seen;
  logic [$clog2(REF_TIMEOUT_CYCLES+1)-1:0] edge_timer;

  always_ff @(posedge clk_ctrl)
    if (por_ctrl) begin
      ref_last   <= 1'b0;
      edges_seen <= 1'b0;
      edge_timer <= '0;
    end else begin
      ref_last <= ref_s;
      if (ref_s && !ref_last) begin
        edges_seen <= 1'b1;
        edge_timer <= '0;
      end else if (edge_timer == REF_TIMEOUT_CYCLES[$bits(edge_timer)-1:0]) begin
        edges_seen <= 1'b0;
      end else begin
        edge_timer <= edge_timer + 1'b1;
      end
    end

  // LOCK HOLD
  logic lock_held;
  logic [$clog2(LOCK_HOLD_CYCLES+1)-1:0] hold_timer;

  always_ff @(posedge clk_ctrl)
    if (por_ctrl || !lock_s || !edges_seen) begin
      hold_timer <= '0;
      lock_held  <= 1'b0;
    end else if (hold_timer == LOCK_HOLD_CYCLES[$bits(hold_timer)-1:0]) begin
      lock_held <= 1'b1;
    end else begin
      hold_timer <= hold_timer + 1'b1;
    end

  // SOURCE SELECTION
  // Power-on starts on the crystal. The first return to the reference after
  // power-on needs no host command, so a unit with its reference connected
  // comes up locked. Every later return waits for ref_return. A loss during
  // either half of a return ends in fallback again.
  typedef enum logic [2:0] {
    SEL_REF,
    SEL_LEAVE_HOLD,
    SEL_LEAVE_SWITCHED,
    SEL_FALLBACK,
    SEL_RETURN_HOLD,
    SEL_RETURN_SWITCHED
  } select_state_t;

  select_state_t select_state;
  logic boot;
  logic por_switch;
  logic [$clog2(SWITCH_WAIT_CYCLES+1)-1:0] switch_timer;
  logic switch_done, ref_lost, return_start;

  assign switch_done  = switch_timer == SWITCH_WAIT_CYCLES[$bits(switch_timer)-1:0];
  assign ref_lost     = !edges_seen || !lock_s;
  assign return_start = select_state == SEL_FALLBACK && lock_held;

  // POWER-ON SWITCH
  // A crystal PLL unlock can come while clk_sample runs from the reference.
  // por_ctrl requests rst_sample at once, and the DCSC leaves the reference
  // only SWITCH_WAIT_CYCLES later, as after a reference loss. The select and
  // the PLL reset power up on the crystal, so configuration needs no wait.
  /* verilator lint_off PROCASSINIT */
  logic [$clog2(SWITCH_WAIT_CYCLES+1)-1:0] por_timer = '0;
  /* verilator lint_on PROCASSINIT */

  assign por_switch = por_timer == SWITCH_WAIT_CYCLES[$bits(por_timer)-1:0];

  always_ff @(posedge clk_ctrl)
    if (!por_ctrl)
      por_timer <= '0;
    else if (!por_switch)
      por_timer <= por_timer + 1'b1;

  always_ff @(posedge clk_ctrl)
    if (por_ctrl) begin
      select_state <= SEL_FALLBACK;
      boot         <= 1'b1;
      if (por_switch) clk_fallback <= 1'b1;
      fallback     <= 1'b1;
      sample_hold  <= 1'b0;
      switch_timer <= '0;
    end else begin
      switch_timer <= switch_done ? switch_timer : switch_timer + 1'b1;
      case (select_state)
        SEL_REF:
          if (ref_lost) begin
            select_state <= SEL_LEAVE_HOLD;
            sample_hold  <= 1'b1;
            switch_timer <= '0;
          end
        SEL_LEAVE_HOLD:
          if (switch_done) begin
            select_state <= SEL_LEAVE_SWITCHED;
            clk_fallback <= 1'b1;
            fallback     <= 1'b1;
            switch_timer <= '0;
          end
        SEL_LEAVE_SWITCHED:
          if (switch_done) begin
            select_state <= SEL_FALLBACK;
            sample_hold  <= 1'b0;
          end
        SEL_FALLBACK:
          if (return_start && (ref_return || boot)) begin
            select_state <= SEL_RETURN_HOLD;
            sample_hold  <= 1'b1;
            switch_timer <= '0;
          end
        // Still on the crystal, so a loss only lifts the hold.
        SEL_RETURN_HOLD:
          if (ref_lost) begin
            select_state <= SEL_FALLBACK;
            sample_hold  <= 1'b0;
          end else if (switch_done) begin
            select_state <= SEL_RETURN_SWITCHED;
            clk_fallback <= 1'b0;
            fallback     <= 1'b0;
            switch_timer <= '0;
          end
        // On the reference and held for more than SWITCH_WAIT_CYCLES, so a
        // loss switches back at once and leaves like a loss from SEL_REF.
        SEL_RETURN_SWITCHED:
          if (ref_lost) begin
            select_state <= SEL_LEAVE_SWITCHED;
            clk_fallback <= 1'b1;
            fallback     <= 1'b1;
            switch_timer <= '0;
          end else if (switch_done) begin
            select_state <= SEL_REF;
            sample_hold  <= 1'b0;
            boot         <= 1'b0;
          end
        default:
          select_state <= SEL_FALLBACK;
      endcase
    end

  // OUTPUTS
  // CLK_CMD is answered from the same condition that starts the return, in
  // the cycle the command is seen, so the answer and the action agree.
  // The reference PLL is reset only once the DCSC has left it. Through the
  // hold it keeps running without input edges, so rst_sample rises on its
  // edges before the switch.
  always_ff @(posedge clk_ctrl)
    if (por_ctrl) begin
      ref_pll_rst     <= clk_fallback;
      ref_ok          <= 1'b0;
      clk_status      <= '0;
      ref_return_done <= 1'b0;
      ref_return_ok   <= 1'b0;
    end else begin
      ref_pll_rst     <= !edges_seen && clk_fallback;
      ref_ok          <= select_state == SEL_REF && edges_seen && lock_s;
      clk_status      <= {2'b00, xtal_lock_s, sample_rst_s, lock_held, fallback, lock_s, edges_seen};
      ref_return_done <= ref_return;
      ref_return_ok   <= return_start;
    end

endmodule
