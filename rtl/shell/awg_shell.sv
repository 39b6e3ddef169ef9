// Shell: host port, register bus, sequencer, trigger, clocks and loopback.
module awg_shell #(
  parameter logic [47:0] MAC_ADDR = 48'h02_41_57_00_00_01,
  parameter logic [31:0] IP_ADDR  = 32'hC0_00_02_32,
  parameter logic [15:0] UDP_PORT = 16'h4157
) (
  // CLOCKS
  input  logic         clk_sample,
  input  logic         clk_ctrl,
  input  logic         clk_tx,
  input  logic         clk_rx,
  input  logic         ref_pll_lock,
  input  logic         xtal_pll_lock,
  input  logic         ref_in,          // reference pin, sampled in clk_ctrl
  output logic         clk_fallback,    // DCSC select: 1 takes the crystal PLL
  output logic         ref_pll_rst,     // reset request to the reference PLL

  // GMII SIDE OF THE RGMII CELLS
  input  logic [7:0]   gmii_rxd,        // clk_rx
  input  logic         gmii_rx_dv,
  input  logic         gmii_rx_er,
  output logic [7:0]   gmii_txd,        // clk_tx
  output logic         gmii_tx_en,
  output logic         gmii_tx_er,
  output logic         mdc,
  output logic         mdio_o,
  output logic         mdio_oe,
  input  logic         mdio_i,
  output logic         phy_rst_n,

  // CONFIGURATION FLASH
  output logic         flash_clk,       // to USRMCLK
  output logic         flash_cs_n,
  output logic         flash_mosi,
  input  logic         flash_miso,
  output logic         flash_wp_n,
  output logic         flash_hold_n,
  output logic         reload_drive,    // pulls reload_n low

  // TRIGGER
  input  logic [1:0]   trig_capture,    // {falling, rising} edge samples from the input DDR cell
  output logic         trig_del_loadn,  // DELAYF control
  output logic         trig_del_move,
  output logic         trig_del_dir,
  output logic [1:0]   trig_out,        // {falling half, rising half} to the output DDR cell

  // ADC
  input  logic [13:0]  adc_a,           // clk_sample, from the input registers
  input  logic [13:0]  adc_b,
  input  logic [1:0]   adc_or,
  output logic         adc_enc,         // toggles each cycle, drives both encode DDR cells

  // BOARD
  output logic [7:0]   marker_rise,     // output DDR data for each marker
  output logic [7:0]   marker_fall,
  output logic         loop_en,
  output logic [2:0]   loop_sel,
  output logic [2:0]   status_led,

  // REGION
  output logic         rst_sample,
  output logic [19:0]  bus_addr,
  output logic [31:0]  bus_wdata,
  output logic         bus_write,
  output logic         bus_read,
  input  logic [31:0]  bus_rdata,
  input  logic         bus_rvalid,
  output logic [8:0]   hop_index,
  output logic         hop_load,
  output logic         hop_apply,
  output logic         play,
  output logic         shot_start,
  output logic         late_half,
  output logic         mute,
  output logic [2:0]   lo_select,
  input  logic [31:0]  lo_phase_a,
  input  logic [31:0]  lo_phase_b
);

  import awg_shell_pkg::*;

  // RESETS
  logic por_ctrl, por_sample;
  logic rst_ctrl, rst_tx, rst_rx, rst_loop;
  logic sample_hold, sample_command, loaded;

  awg_resets u_resets (
    .clk_ctrl, .clk_tx, .clk_rx, .clk_sample,
    .xtal_pll_lock, .ref_pll_lock, .clk_fallback,
    .sample_hold, .sample_command, .loaded,
    .por_ctrl, .por_sample, .rst_ctrl, .rst_tx, .rst_rx, .rst_sample, .rst_loop
  );

  // CLOCK CONTROLLER
  logic       ref_return, ref_return_done, ref_return_ok;
  logic       fallback, ref_ok;
  logic [7:0] clk_status;

  awg_clocks u_clocks (
    .clk_ctrl, .por_ctrl,
    .ref_in, .ref_pll_lock, .xtal_pll_lock, .rst_sample,
    .ref_return, .ref_return_done, .ref_return_ok,
    .clk_fallback, .ref_pll_rst, .sample_hold, .fallback, .ref_ok, .clk_status
  );

  // HOST PORT
  logic        bm_valid, bm_ready, bm_write;
  logic [19:0] bm_addr;
  logic [31:0] bm_wdata;
  logic        bm_last;
  logic        bs_valid;
  logic [31:0] bs_rdata;
  logic [7:0]  bs_status;
  logic        link_activity;
  logic        sequencer_busy;

  awg_host #(.MAC_ADDR(MAC_ADDR), .IP_ADDR(IP_ADDR), .UDP_PORT(UDP_PORT)) u_host (
    .clk_rx, .rst_rx, .gmii_rxd, .gmii_rx_dv, .gmii_rx_er,
    .clk_tx, .rst_tx, .gmii_txd, .gmii_tx_en, .gmii_tx_er,
    .clk_ctrl, .rst_ctrl, .por_ctrl,
    .bm_valid, .bm_ready, .bm_write, .bm_addr, .bm_wdata, .bm_last,
    .bs_valid, .bs_rdata, .bs_status,
    .clk_status, .ref_return, .ref_return_done, .ref_return_ok,
    .link_activity, .mdc, .mdio_o, .mdio_oe, .mdio_i, .phy_rst_n,
    .sequencer_busy, .loaded,
    .flash_clk, .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n, .reload_drive
  );

  // BRIDGE
  logic        req_valid, req_ready, req_write;
  logic [19:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_last;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic [7:0]  rsp_status;

  awg_bridge u_bridge (
    .clk_ctrl, .rst_ctrl,
    .bm_valid, .bm_ready, .bm_write, .bm_addr, .bm_wdata, .bm_last,
    .bs_valid, .bs_rdata, .bs_status,
    .clk_sample, .rst_sample,
    .req_valid, .req_ready, .req_write, .req_addr, .req_wdata, .req_last,
    .rsp_valid, .rsp_rdata, .rsp_status
  );

  // ADC INPUT REGISTERS
  // The ADC data carry adc_phase, which marks the cycles that hold a new
  // sample, through the input register. Both LO phases take one register
  // each, so the offset between LO and ADC data is the same for both ADCs.
  logic        adc_phase;
  logic [13:0] adc_a_q, adc_b_q;
  logic [1:0]  adc_or_q;
  logic        adc_valid_q;
  logic [31:0] lo_a_q, lo_b_q;

  always_ff @(posedge clk_sample)
    if (rst_sample)
      adc_phase <= 1'b0;
    else
      adc_phase <= !adc_phase;

  always_ff @(posedge clk_sample) begin
    adc_enc     <= !adc_phase;
    adc_a_q     <= adc_a;
    adc_b_q     <= adc_b;
    adc_or_q    <= adc_or;
    adc_valid_q <= adc_phase;
    lo_a_q      <= lo_phase_a;
    lo_b_q      <= lo_phase_b;
  end

  // REGISTERS
  logic [31:0] state_word, shots_done;
  logic        busy, guard_running, in_fallback, active, arm_taken;
  logic [15:0] trig_missed;
  logic [1:0]  fb_status;
  logic [31:0] fb_branches, fb_pulses;
  logic        correction_written;
  logic [3:0]  loop_setting;
  logic        cmd_arm, cmd_abort, abort_next, cmd_calibrate;
  logic [9:0]  step_addr;
  logic        step_read;
  logic [31:0] step_word0, step_word1;
  logic [3:0]  variant;
  logic [31:0] shots, trig_holdoff;
  logic [11:0] start_delay;
  logic [14:0] trig_ctrl;
  logic [31:0] cal_tone_1, cal_tone_2, cal_tone_3, cal_freq;
  logic [15:0] cal_level, cal_count;
  logic [7:0]  cal_settle;
  logic        engine_valid, engine_ready, engine_write, engine_rvalid;
  logic [19:0] engine_addr;
  logic [31:0] engine_wdata, engine_rdata;

  awg_regs u_regs (
    .clk_sample, .rst_sample, .por_sample,
    .req_valid, .req_ready, .req_write, .req_addr, .req_wdata, .req_last,
    .rsp_valid, .rsp_rdata, .rsp_status,
    .bus_addr, .bus_wdata, .bus_write, .bus_read, .bus_rdata, .bus_rvalid,
    .engine_valid, .engine_ready, .engine_write, .engine_addr, .engine_wdata,
    .engine_rvalid, .engine_rdata,
    .state_word, .shots_done, .trig_missed, .fb_status, .fb_branches, .fb_pulses,
    .busy, .guard_running, .in_fallback,
    .loop_live({loop_sel, loop_en}),
    .cmd_arm, .cmd_abort, .abort_next, .cmd_calibrate, .cmd_reset(sample_command),
    .step_addr, .step_read, .step_word0, .step_word1, .variant, .correction_written,
    .adc_or (adc_or_q), .adc_valid (adc_valid_q),
    .shots, .start_delay, .trig_ctrl, .trig_holdoff, .loop_setting,
    .cal_tone_1, .cal_tone_2, .cal_tone_3, .cal_freq, .cal_level, .cal_count, .cal_settle
  );

  // SEQUENCER
  logic       fallback_sample;
  logic       ready, may_move, in_guard, fire, fire_late, cancel, delay_settled;
  logic       symbol_valid, symbol_bit, shot_end, symbol_missed;
  logic       abort_mute;
  logic [8:0] seq_hop_index;
  logic       seq_hop_load, seq_hop_apply, seq_play, seq_shot_start, seq_late_half;
  logic       cal_start, cal_abort, cal_busy, cal_done, cal_ok;
  logic [1:0] cal_fail_cause;
  logic [2:0] cal_loop_sel;

  awg_sync #(.WIDTH(1), .STAGES(2)) u_fallback_sync (
    .clk(clk_sample), .d(fallback), .q(fallback_sample)
  );

  awg_sequencer u_sequencer (
    .clk_sample, .rst_sample,
    .cmd_arm, .cmd_abort, .abort_next, .cmd_calibrate,
    .fallback(fallback_sample), .shots, .loop_setting, .correction_written,
    .step_addr, .step_read, .step_word0, .step_word1,
    .delay_settled, .ready, .may_move, .in_guard, .fire, .fire_late, .cancel,
    .symbol_valid, .symbol_bit, .shot_end, .symbol_missed,
    .state_word, .shots_done, .fb_status, .fb_branches, .busy, .guard_running, .in_fallback,
    .active, .arm_taken, .abort_mute,
    .cal_start, .cal_abort, .cal_busy, .cal_done, .cal_ok, .cal_fail_cause, .cal_loop_sel,
    .hop_index(seq_hop_index), .hop_load(seq_hop_load), .hop_apply(seq_hop_apply),
    .play(seq_play), .shot_start(seq_shot_start), .late_half(seq_late_half),
    .marker_rise, .marker_fall, .loop_en, .loop_sel
  );

  // TRIGGER
  awg_trigger u_trigger (
    .clk_sample, .rst_sample,
    .trig_capture, .start_delay, .trig_ctrl, .trig_holdoff,
    .ready, .may_move, .in_guard, .arm_taken, .arm_next(cmd_arm),
    .abort_next,
    .shot_start(seq_shot_start), .shot_end, .symbol_missed,
    .fire, .fire_late, .cancel, .symbol_valid, .symbol_bit, .delay_settled,
    .missed(trig_missed), .pulses(fb_pulses),
    .trig_out, .trig_del_loadn, .trig_del_move, .trig_del_dir
  );

  // LOOPBACK UNIT
  logic cal_shot_start, cal_late_half, cal_play;

  awg_loop u_loop (
    .clk_sample, .rst_sample (rst_loop),
    .adc_a (adc_a_q), .adc_b (adc_b_q), .adc_valid (adc_valid_q), .adc_or (adc_or_q),
    .lo_a (lo_a_q), .lo_b (lo_b_q),
    .start (cal_start), .abort (cal_abort), .busy (cal_busy), .done (cal_done), .ok (cal_ok),
    .fail_cause (cal_fail_cause), .variant,
    .tone_1 (cal_tone_1), .tone_2 (cal_tone_2), .tone_3 (cal_tone_3), .freq (cal_freq),
    .level (cal_level), .count (cal_count), .settle (cal_settle),
    .loop_sel (cal_loop_sel), .shot_start (cal_shot_start), .late_half (cal_late_half), .play (cal_play),
    .bm_valid (engine_valid), .bm_ready (engine_ready), .bm_write (engine_write),
    .bm_addr (engine_addr), .bm_wdata (engine_wdata),
    .bm_rvalid (engine_rvalid), .bm_rdata (engine_rdata)
  );

  // HOP PATH BOUNDARY
  // Every hop signal takes the same two stages, so load, apply and markers
  // keep the alignment the sequencer gives them. A calibration shot enters
  // here as a shot of one step, so it clears the accumulators and latches
  // late_half exactly like a triggered one. The two sources never overlap.
  logic [8:0] stage_hop_index;
  logic       stage_hop_load, stage_hop_apply, stage_play, stage_shot_start, stage_late_half;

  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      stage_hop_index  <= '0;
      stage_hop_load   <= 1'b0;
      stage_hop_apply  <= 1'b0;
      stage_play       <= 1'b0;
      stage_shot_start <= 1'b0;
      stage_late_half  <= 1'b0;
      hop_index        <= '0;
      hop_load         <= 1'b0;
      hop_apply        <= 1'b0;
      play             <= 1'b0;
      shot_start       <= 1'b0;
      late_half        <= 1'b0;
    end else begin
      stage_hop_index  <= seq_hop_index;
      stage_hop_load   <= seq_hop_load;
      stage_hop_apply  <= seq_hop_apply || cal_shot_start;
      stage_play       <= seq_play || cal_play;
      stage_shot_start <= seq_shot_start || cal_shot_start;
      stage_late_half  <= cal_shot_start ? cal_late_half : seq_late_half;
      hop_index        <= stage_hop_index;
      hop_load         <= stage_hop_load;
      hop_apply        <= stage_hop_apply;
      play             <= stage_play;
      shot_start       <= stage_shot_start;
      late_half        <= stage_late_half;
    end

  // OTHER REGION OUTPUTS
  // lo_select follows the switch that puts a lane on ADC B.
  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      mute      <= 1'b1;
      lo_select <= '0;
    end else begin
      mute      <= fallback_sample || abort_mute;
      lo_select <= loop_sel;
    end

  // SEQUENCER BUSY FOR THE RELOAD
  logic busy_q;

  always_ff @(posedge clk_sample)
    busy_q <= busy;

  awg_sync #(.WIDTH(1), .STAGES(2)) u_busy_sync (
    .clk(clk_ctrl), .d(busy_q), .q(sequencer_busy)
  );

  // STATUS LEDS
  logic                        active_ctrl;
  logic [LED_STRETCH_LOG2-1:0] link_stretch;

  logic                        active_q;   // the state decode, registered before it crosses

  always_ff @(posedge clk_sample)
    active_q <= active;

  awg_sync #(.WIDTH(1), .STAGES(2)) u_active_sync (
    .clk(clk_ctrl), .d(active_q), .q(active_ctrl)
  );

  always_ff @(posedge clk_ctrl)
    if (rst_ctrl) begin
      link_stretch <= '0;
      status_led   <= '0;
    end else begin
      if (link_activity)
        link_stretch <= '1;
      else if (link_stretch != '0)
        link_stretch <= link_stretch - 1'b1;
      status_led <= {active_ctrl, ref_ok, link_stretch != '0};
    end

endmodule
