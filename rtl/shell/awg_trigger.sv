// Trigger capture, start delay and confirmation, feedback symbols, trigger out and DELAYF control.
module awg_trigger
  import awg_shell_pkg::*;
(
  input  logic        clk_sample,
  input  logic        rst_sample,

  input  logic [1:0]  trig_capture,   // {Q1 falling, Q0 rising}
  input  logic [11:0] start_delay,    // half samples
  input  logic [14:0] trig_ctrl,
  input  logic [31:0] trig_holdoff,

  // SEQUENCER
  input  logic        ready,          // armed
  input  logic        may_move,
  input  logic        in_guard,       // guard between the shots of one arm
  input  logic        arm_taken,
  input  logic        arm_next,       // arm_taken in the next cycle
  input  logic        abort_next,     // cmd_abort in the next cycle
  input  logic        shot_start,
  input  logic        shot_end,       // first cycle after the last sample of a shot
  input  logic        symbol_missed,  // a symbol decided nothing
  output logic        fire,
  output logic        fire_late,
  output logic        cancel,         // start not confirmed
  output logic        symbol_valid,
  output logic        symbol_bit,
  output logic        delay_settled,

  // COUNTERS
  output logic [15:0] missed,
  output logic [31:0] pulses,         // {malformed, rejected}

  output logic [1:0]  trig_out,       // {falling half, rising half} for the output DDR cell
  output logic        trig_del_loadn,
  output logic        trig_del_move,
  output logic        trig_del_dir
);

  // CAPTURE
  logic [1:0] capture_s;
  logic       early, late, previous;
  logic       edge_seen;

  awg_sync #(.WIDTH(2), .STAGES(2)) u_sync (
    .clk(clk_sample), .d(trig_capture), .q(capture_s)
  );

  assign early = capture_s[0] ^ trig_ctrl[1];
  assign late  = capture_s[1] ^ trig_ctrl[1];

  always_ff @(posedge clk_sample)
    previous <= late;

  // An edge between the previous falling-edge sample and this rising-edge
  // sample is early. One between this rising and falling sample is late.
  assign edge_seen = !previous && (early || late);

  // START DELAY
  // The half bit of the delay adds to the late flag, and its carry to the
  // whole samples, so the shot lands on the half-sample grid.
  // Both whole counts are registered, so the edge only selects one.
  logic        start_busy, start_taken, counting;
  logic [11:0] count;
  logic [11:0] whole, whole_early, whole_late, shot_whole;
  logic        late_sum;

  always_ff @(posedge clk_sample) begin
    whole_early <= {1'b0, start_delay[11:1]};
    whole_late  <= {1'b0, start_delay[11:1]} + 12'(start_delay[0]);
  end

  assign whole       = early ? whole_early : whole_late;
  assign late_sum    = !early ^ start_delay[0];
  assign start_taken = ready && !start_busy && edge_seen;

  // START CONFIRMATION
  // The count runs from the edge, so a short start delay fires before the
  // pulse is confirmed and the cancel then reaches the sequencer in shot
  // cycle 12 - W. From W = 13 on, the check comes first and stops the count.
  // Without feedback (TRIG_CTRL bit 2 clear) no start is confirmed, so every
  // first edge fires as in release 1.0.
  logic       feedback;
  logic       confirming, confirm_half, unconfirmed;
  logic [3:0] confirm_timer;

  assign feedback    = trig_ctrl[2];
  assign unconfirmed = confirming && confirm_timer == '0 && !(confirm_half ? late : early);

  // Arm and abort are taken from the cycle before, so the reset of the
  // start logic comes from one local flip-flop. A sample-domain reset
  // reaches it a cycle late, while the sequencer is already held.
  logic stop_start;

  always_ff @(posedge clk_sample)
    stop_start <= rst_sample || arm_next || abort_next;

  always_ff @(posedge clk_sample)
    if (stop_start) begin
      start_busy <= 1'b0;
      counting   <= 1'b0;
      confirming <= 1'b0;
      fire       <= 1'b0;
      fire_late  <= 1'b0;
      cancel     <= 1'b0;
      count      <= '0;
      shot_whole <= '0;
    end else begin
      fire   <= 1'b0;
      cancel <= 1'b0;
      if (!ready) start_busy <= 1'b0;

      if (start_taken) begin
        start_busy    <= 1'b1;
        counting      <= 1'b1;
        count         <= whole;
        shot_whole    <= whole;
        fire_late     <= late_sum;
        confirming    <= feedback;
        confirm_half  <= !early;
        confirm_timer <= 4'(START_CONFIRM - 1);
      end else begin
        if (counting) begin
          if (count == '0) begin
            counting <= 1'b0;
            fire     <= !unconfirmed;
          end else begin
            count <= count - 1'b1;
          end
        end
        if (confirming) begin
          confirm_timer <= confirm_timer - 1'b1;
          if (confirm_timer == '0) begin
            confirming <= 1'b0;
            if (unconfirmed) begin
              counting <= 1'b0;
              cancel   <= 1'b1;
            end
          end
        end
      end
    end

  // FEEDBACK LINE
  // The polarity-corrected pair is delayed by W + 3 cycles, so the start
  // edge reaches the decoder in shot cycle 0. The block RAM reads two edges
  // after its address, and the read address trails the write address by
  // W + 1. Before a start the line runs at the early-half delay, and a late
  // edge that adds a cycle moves it two cycles after the edge. That is in
  // time for the start edge itself in shot cycle 0, though with W = 1 the
  // sample before it repeats the edge's own. Nothing is judged before shot
  // cycle 1, so the edge is not selected through this path. While the last
  // shot's edges are still being judged or measured the line keeps its
  // delay, and a start taken in that time moves it when they are done.
  localparam int LINE_BITS = $clog2(FEEDBACK_LINE_DEPTH);

  logic       judging, measuring, pulse_half, level;
  logic       line_previous, line_edge;
  logic [3:0] pulse_age;
  logic       at_early, at_bit, at_late;
  logic       stop_judging;

  logic [LINE_BITS-1:0] line_write, line_read, read_early, read_late;
  logic [1:0]           line;           // {late, early} in shot time
  logic                 line_locked;    // holds the delay of a start in progress
  logic                 line_late;      // that start has the late whole count
  logic                 line_hold;
  logic [11:0]          tail_count;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0] line_port_a;
  logic [3:0] line_word;                // 3:2 unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign line_hold = shot_end || tail_count != '0 || measuring;
  assign line      = line_word[1:0];

  // read_early and read_late are the read addresses of the next cycle for
  // either whole count.
  always_ff @(posedge clk_sample)
    if (rst_sample)
      line_write <= '0;
    else
      line_write <= line_write + 1'b1;

  always_ff @(posedge clk_sample) begin
    read_early <= line_write + 1'b1 - LINE_BITS'(whole_early);
    read_late  <= line_write + 1'b1 - LINE_BITS'(whole_late);
    if (line_hold)
      line_read <= line_read + 1'b1;
    else if (line_locked && line_late)
      line_read <= read_late;
    else
      line_read <= read_early;
  end

  awg_bram #(.WIDTH(4)) u_line (
    .clk     (clk_sample),
    .write_a (1'b1),
    .addr_a  (line_write),
    .wdata_a ({2'b00, late, early}),
    .rdata_a (line_port_a),
    .addr_b  (line_read),
    .rdata_b (line_word)
  );

  // SYMBOL DECODER
  // Edges are judged from shot cycle 1, so the start pulse itself is never
  // a symbol, until W + 3 cycles after the last sample, and only with
  // feedback set. Arm, abort, cancel and reset end the judging at once and
  // drop the pulse being measured. The stop is registered from the cycle
  // before each of them, so the decoder's reset comes from one local
  // flip-flop.
  logic cancel_next;

  assign line_edge   = !line_previous && (line[0] || line[1]);
  assign level       = pulse_half ? line[1] : line[0];
  assign cancel_next = unconfirmed && !stop_start;

  always_ff @(posedge clk_sample)
    stop_judging <= rst_sample || arm_next || abort_next || cancel_next;

  always_ff @(posedge clk_sample)
    line_previous <= line[1];

  always_ff @(posedge clk_sample)
    if (stop_judging) begin
      line_locked <= 1'b0;
    end else if (start_taken) begin
      line_locked <= 1'b1;
      line_late   <= !early;
    end else if (shot_end) begin
      line_locked <= 1'b0;
    end

  logic rejected, malformed;

  always_ff @(posedge clk_sample)
    if (stop_judging) begin
      judging      <= 1'b0;
      tail_count   <= '0;
      measuring    <= 1'b0;
      symbol_valid <= 1'b0;
      symbol_bit   <= 1'b0;
      rejected     <= 1'b0;
      malformed    <= 1'b0;
    end else begin
      symbol_valid <= 1'b0;
      rejected     <= 1'b0;
      malformed    <= 1'b0;

      if (shot_start) begin
        judging    <= feedback;
        tail_count <= '0;
      end else if (shot_end) begin
        tail_count <= shot_whole + 12'd2;
      end else if (tail_count != '0) begin
        tail_count <= tail_count - 1'b1;
        if (tail_count == 12'd1) judging <= 1'b0;
      end

      if (!measuring) begin
        if (judging && line_edge) begin
          measuring  <= 1'b1;
          pulse_age  <= 4'd1;
          pulse_half <= !line[0];
        end
      end else begin
        pulse_age <= pulse_age + 1'b1;
        case (int'(pulse_age))
          SYMBOL_OPEN:
            if (!level) begin
              measuring <= 1'b0;
              rejected  <= 1'b1;
            end
          SYMBOL_EARLY: at_early <= level;
          SYMBOL_BIT: begin
            at_bit       <= level;
            symbol_valid <= 1'b1;
            symbol_bit   <= level;
          end
          SYMBOL_LATE: at_late <= level;
          SYMBOL_END: begin
            measuring <= 1'b0;
            malformed <= level || !(at_early == at_bit && at_bit == at_late);
          end
          default: ;
        endcase
      end
    end

  // COUNTERS
  // An edge in the guard between shots is counted at the input, an edge in
  // a start delay or a shot when the decoder or the sequencer has judged it.
  // Without feedback nothing is judged, so every edge of a start delay or a
  // shot is counted at the input too. playing follows the sequencer's
  // playing state from shot_start to shot_end.
  logic        playing, shot_running;
  logic        input_edge;
  logic [1:0]  missed_step;
  logic [16:0] missed_sum;

  assign playing    = (shot_start || shot_running) && !shot_end;
  assign missed_sum = {1'b0, missed} + 17'(missed_step);

  always_ff @(posedge clk_sample)
    if (stop_start || shot_end || cancel)
      shot_running <= 1'b0;
    else if (shot_start)
      shot_running <= 1'b1;

  always_ff @(posedge clk_sample)
    if (rst_sample || arm_taken) begin
      input_edge  <= 1'b0;
      missed_step <= '0;
      missed      <= '0;
      pulses      <= '0;
    end else begin
      input_edge  <= edge_seen && (in_guard || (!feedback && ((ready && start_busy) || playing)));
      missed_step <= 2'(input_edge) + 2'(cancel) + 2'(symbol_missed);
      missed      <= missed_sum[16] ? '1 : missed_sum[15:0];
      if (rejected && pulses[15:0] != '1) pulses[15:0] <= pulses[15:0] + 1'b1;
      if (malformed && pulses[31:16] != '1) pulses[31:16] <= pulses[31:16] + 1'b1;
    end

  // TRIGGER OUT
  // A master sends one pulse per ready period and fires from its return
  // through trig_in. The holdoff counts down from TRIG_HOLDOFF - 1 and ends
  // on its borrow bit, so no wide compare sits in front of the counter
  // enable.
  logic        ready_last;
  logic        holdoff_run;
  logic [32:0] holdoff_count;
  logic [$clog2(TRIG_PULSE_CYCLES+1)-1:0] pulse_count;

  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      ready_last    <= 1'b0;
      holdoff_run   <= 1'b0;
      holdoff_count <= '0;
      pulse_count   <= '0;
    end else begin
      ready_last <= ready;
      if (!ready || !trig_ctrl[0]) begin
        holdoff_run <= 1'b0;
      end else if (!ready_last) begin
        holdoff_run   <= 1'b1;
        holdoff_count <= {1'b0, trig_holdoff} - 33'd1;
      end else if (holdoff_run) begin
        if (holdoff_count[32]) begin
          holdoff_run <= 1'b0;
          pulse_count <= $bits(pulse_count)'(TRIG_PULSE_CYCLES);
        end else begin
          holdoff_count <= holdoff_count - 1'b1;
        end
      end
      if (pulse_count != '0) pulse_count <= pulse_count - 1'b1;
    end

  // The repeat has no reset, so a slave forwards a symbol unchanged through
  // a reset of its own sample domain.
  always_ff @(posedge clk_sample)
    trig_out <= trig_ctrl[0] ? {2{pulse_count != '0}} : capture_s;

  // DELAYF
  // After a reset the cell is reloaded to zero taps, then stepped one tap
  // per DELAYF_MOVE_PERIOD cycles towards TRIG_CTRL[14:8]. The comparisons
  // with the setting are registered. taps moves in the third cycle of a
  // step, so they are current again when the next step begins.
  logic [6:0] taps;
  logic [2:0] load_count;
  logic [$clog2(DELAYF_MOVE_PERIOD)-1:0] move_phase;
  logic       at_setting, below_setting;

  always_ff @(posedge clk_sample) begin
    at_setting    <= taps == trig_ctrl[14:8];
    below_setting <= taps < trig_ctrl[14:8];
  end

  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      taps           <= '0;
      load_count     <= '1;
      move_phase     <= '0;
      trig_del_loadn <= 1'b0;
      trig_del_move  <= 1'b0;
      trig_del_dir   <= DELAYF_DIR_UP;
      delay_settled  <= 1'b0;
    end else begin
      trig_del_move <= 1'b0;
      delay_settled <= 1'b0;
      if (load_count != '0) begin
        load_count     <= load_count - 1'b1;
        trig_del_loadn <= 1'b0;
      end else begin
        trig_del_loadn <= 1'b1;
        if (at_setting) begin
          move_phase    <= '0;
          delay_settled <= 1'b1;
        end else if (may_move) begin
          move_phase <= move_phase + 1'b1;
          case (move_phase)
            0: trig_del_dir <= below_setting ? DELAYF_DIR_UP : !DELAYF_DIR_UP;
            1: trig_del_move <= 1'b1;
            2: taps <= trig_del_dir == DELAYF_DIR_UP ? taps + 1'b1 : taps - 1'b1;
            default: ;
          endcase
        end
      end
    end

endmodule
