// Shot sequencer, branch decisions and hop scheduler.
module awg_sequencer
  import awg_pkg::*;
  import awg_shell_pkg::*;
(
  input  logic        clk_sample,
  input  logic        rst_sample,

  // COMMANDS AND SETTINGS
  input  logic        cmd_arm,
  input  logic        cmd_abort,
  input  logic        abort_next,     // cmd_abort one cycle ahead
  input  logic        cmd_calibrate,
  input  logic        fallback,       // synchronized into clk_sample
  input  logic [31:0] shots,
  input  logic [3:0]  loop_setting,
  input  logic        correction_written,

  // PROGRAM MEMORY
  output logic [9:0]  step_addr,
  output logic        step_read,
  input  logic [31:0] step_word0,
  input  logic [31:0] step_word1,

  // TRIGGER
  input  logic        delay_settled,
  output logic        ready,
  output logic        may_move,       // the trigger delay may be stepped
  output logic        in_guard,
  input  logic        fire,
  input  logic        fire_late,
  input  logic        cancel,
  input  logic        symbol_valid,
  input  logic        symbol_bit,
  output logic        shot_end,
  output logic        symbol_missed,

  // STATUS
  output logic [31:0] state_word,
  output logic [31:0] shots_done,
  output logic [1:0]  fb_status,
  output logic [31:0] fb_branches,    // {timeouts, decided by a symbol}
  output logic        busy,
  output logic        guard_running,
  output logic        in_fallback,
  output logic        active,         // armed or playing
  output logic        arm_taken,      // one cycle, as an arm is accepted
  output logic        abort_mute,

  // CALIBRATION ENGINE
  output logic        cal_start,
  output logic        cal_abort,
  input  logic        cal_busy,
  input  logic        cal_done,
  input  logic        cal_ok,
  input  logic [1:0]  cal_fail_cause,
  input  logic [2:0]  cal_loop_sel,

  // HOP PATH, BEFORE THE SHELL STAGES
  output logic [8:0]  hop_index,
  output logic        hop_load,
  output logic        hop_apply,
  output logic        play,
  output logic        shot_start,
  output logic        late_half,

  // BOARD
  output logic [7:0]  marker_rise,
  output logic [7:0]  marker_fall,
  output logic        loop_en,
  output logic [2:0]  loop_sel
);

  // Covers the hop stages, the region and the longest lane delay.
  localparam int DRAIN_CYCLES  = HOP_STAGES + LAT_REGION + 24;
  localparam int MARKER_DELAY  = HOP_STAGES + LAT_REGION + LANE_NOMINAL - PIN_CELL_LAT;

  // A new shot_start moves the fraction and late half of every lane at once,
  // so it waits until the last shot's tail has left the longest lane delay.
  localparam int GUARD_CYCLES  = TRIG_GUARD;
  localparam int MARKER_STAGES = MARKER_DELAY - 1;

  typedef enum logic [2:0] {
    SQ_IDLE,
    SQ_ARMING,
    SQ_ARMED,
    SQ_PLAYING,
    SQ_TAIL,
    SQ_CALIBRATING,
    SQ_FALLBACK
  } sequencer_state_t;

  sequencer_state_t state;

  // STEP FIELDS
  typedef struct packed {
    logic [9:0]  follower;     // step after this one, 0 after the last
    logic [8:0]  index;
    logic [7:0]  markers;
    logic        last;
    logic        branch;
    logic [9:0]  target;
    logic        stretched;
    logic [31:0] length;
  } step_t;

  /* verilator lint_off UNUSEDSIGNAL */
  // MIN_STEP is a power of two, so the compare is a zero test of the bits above it.
  function automatic step_t step_fields(input logic [9:0] number, input logic [31:0] word0,
                                        input logic [31:0] word1);
    step_t step;
    step.index     = word0[8:0];
    step.markers   = word0[23:16];
    step.last      = word0[31] || number == 10'(PROGRAM_STEPS - 1);
    step.follower  = step.last ? 10'd0 : number + 1'b1;
    step.branch    = word0[30];
    step.target    = {word0[26:24], word0[15:9]};
    step.stretched = word1[31:$clog2(MIN_STEP)] == '0;
    step.length    = step.stretched ? 32'(MIN_STEP) : word1;
    return step;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // STEP FETCH
  // The program memory takes fetch_num as it is set, and its word passes the
  // block RAM input and output registers and one fabric register, so it is
  // in next_step or target_step four edges after fetch_go is set. A branch
  // step fetches its target in the cycle after its successor.
  // The memory reads fetch_num only with fetch_go, so fetch_num holds the
  // successor's number in every cycle that fetches nothing else. It is then
  // ready before the step begins and stays off the state logic, and so does
  // fetch_target, since only the target fetch follows target_pending.
  logic        fetch_go, fetch_target;
  logic [9:0]  fetch_num;
  logic [2:0]  fetch_pipe, target_pipe;
  logic [9:0]  number_pipe [3];
  logic        target_pending;
  logic [9:0]  pending_target;
  step_t       next_step, target_step;

  /* verilator lint_off UNUSEDSIGNAL */
  step_t       upcoming;       // its index was loaded at the slot
  /* verilator lint_on UNUSEDSIGNAL */

  assign step_read = fetch_go;
  assign step_addr = fetch_num;

  always_ff @(posedge clk_sample) begin
    number_pipe[0] <= fetch_num;
    number_pipe[1] <= number_pipe[0];
    number_pipe[2] <= number_pipe[1];
  end

  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      fetch_pipe  <= '0;
      target_pipe <= '0;
    end else begin
      fetch_pipe  <= {fetch_pipe[1:0], fetch_go};
      target_pipe <= {target_pipe[1:0], fetch_go && fetch_target};
      if (fetch_pipe[2]) begin
        if (target_pipe[2])
          target_step <= step_fields(number_pipe[2], step_word0, step_word1);
        else
          next_step <= step_fields(number_pipe[2], step_word0, step_word1);
      end
    end

  // SHOT CONTROL
  logic        fetched;
  logic [4:0]  load_timer;
  logic [31:0] remaining;
  logic        last_sample;    // remaining is 1
  logic        load_slot;      // remaining is HOP_LOAD_LEAD + 1
  logic        decision_slot;  // remaining is DECISION_LEAD
  logic        current_last, current_branch;
  logic [7:0]  current_markers;
  logic        more_shots;
  logic [$clog2(DRAIN_CYCLES+1)-1:0] drain_timer;
  logic [$clog2(GUARD_CYCLES)-1:0]   guard_timer;   // guard_running is high while it is not 0
  logic        late_last, late_before, stretched, cal_failed, cal_valid;
  logic [1:0]  cal_cause;
  logic        cal_launch;     // start in flight, the engine's busy may still be low
  logic        aborting;

  // BRANCH WINDOW
  // The window opens SYMBOL_LATENCY cycles after the step's apply, when a
  // symbol from an edge in shot cycle t_k arrives, and closes after the
  // decision cycle. choice selects the target for the load slot and the
  // apply that follow. It settles at the decision, 17 cycles before the
  // apply, so the step that follows is taken from a register, and only the
  // table index in the load slot sees choice itself.
  logic [3:0]  window_wait;
  logic        window_done, window_open, choice;
  logic        symbol_here, timeout;
  logic        decided_now, decided_bit, timed_out, missed_now;   // counted a cycle later
  logic        stopped_last;   // abort or cancel in the last cycle
  logic        continues;      // the shot goes on after this step
  logic        refetch;        // cancel of a shot that has begun, a cycle late
  logic        advance;

  assign window_open = state == SQ_PLAYING && current_branch && window_wait == '0 && !window_done;

  // An abort or cancel closes the window without a decision. Their own
  // cycle still decides here, but nothing of it is counted, which keeps the
  // far cmd_abort off the decision logic.
  assign symbol_here   = symbol_valid && !arm_taken;
  assign timeout       = state == SQ_PLAYING && decision_slot && current_branch && !window_done &&
                         !symbol_here;
  assign symbol_missed = missed_now && !stopped_last;

  // A step begins on a confirmed fire, or at the end of a step that has a
  // successor in this shot. A cancel never meets either, because the
  // trigger holds back an unconfirmed fire and a cancel arrives by shot
  // cycle 12.
  assign advance = !cmd_abort && (state == SQ_ARMED ? fire : state == SQ_PLAYING && last_sample && continues);

  always_ff @(posedge clk_sample) begin
    upcoming  <= state == SQ_PLAYING && choice ? target_step : next_step;
    continues <= choice || !current_last;
  end

  always_ff @(posedge clk_sample)
    if (rst_sample || refetch || state == SQ_IDLE)
      fetch_num <= '0;
    else if (target_pending)
      fetch_num <= pending_target;
    else
      fetch_num <= upcoming.follower;

  always_ff @(posedge clk_sample)
    fetch_target <= !rst_sample && target_pending;

  // Registered, because shots_done moves only at the end of a shot and the
  // next use is at least HOP_LOAD_LEAD cycles later.
  logic [31:0] shots_last;

  always_ff @(posedge clk_sample) begin
    shots_last <= shots - 1'b1;
    more_shots <= shots == '0 || shots_done < shots_last;
  end

  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      state           <= SQ_IDLE;
      fetch_go        <= 1'b0;
      target_pending  <= 1'b0;
      pending_target  <= '0;
      fetched         <= 1'b0;
      load_timer      <= '0;
      remaining       <= '0;
      last_sample     <= 1'b0;
      load_slot       <= 1'b0;
      decision_slot   <= 1'b0;
      current_last    <= 1'b0;
      current_branch  <= 1'b0;
      current_markers <= '0;
      window_wait     <= '0;
      window_done     <= 1'b0;
      choice          <= 1'b0;
      drain_timer     <= '0;
      guard_timer     <= '0;
      guard_running   <= 1'b0;
      arm_taken       <= 1'b0;
      shots_done      <= '0;
      late_last       <= 1'b0;
      late_before     <= 1'b0;
      stretched       <= 1'b0;
      cal_failed      <= 1'b0;
      cal_cause       <= '0;
      cal_valid       <= 1'b0;
      cal_start       <= 1'b0;
      cal_abort       <= 1'b0;
      cal_launch      <= 1'b0;
      aborting        <= 1'b0;
      hop_index       <= '0;
      hop_load        <= 1'b0;
      hop_apply       <= 1'b0;
      play            <= 1'b0;
      shot_start      <= 1'b0;
      shot_end        <= 1'b0;
      late_half       <= 1'b0;
      missed_now      <= 1'b0;
      stopped_last    <= 1'b0;
      refetch         <= 1'b0;
      fb_status       <= '0;
      fb_branches     <= '0;
      decided_now     <= 1'b0;
      decided_bit     <= 1'b0;
      timed_out       <= 1'b0;
    end else begin
      fetch_go      <= 1'b0;
      hop_load      <= 1'b0;
      hop_apply     <= 1'b0;
      shot_start    <= 1'b0;
      shot_end      <= 1'b0;
      cal_start     <= 1'b0;
      cal_abort     <= 1'b0;
      cal_launch    <= cal_start;
      arm_taken     <= 1'b0;
      if (drain_timer != '0) drain_timer <= drain_timer - 1'b1;
      if (guard_timer != '0) guard_timer <= guard_timer - 1'b1;
      if (guard_timer == 1) guard_running <= 1'b0;
      if (load_timer != '0) load_timer <= load_timer - 1'b1;
      if (window_wait != '0) window_wait <= window_wait - 1'b1;
      if (correction_written) cal_valid <= 1'b0;

      if (target_pending) begin
        target_pending <= 1'b0;
        fetch_go       <= 1'b1;
      end

      // After a cancel step 0 is fetched again, because its successor is
      // already in next_step. Its row is still in the shadow registers. The
      // fetch waits a cycle for the registered cancel and lands after every
      // fetch of the cancelled shot.
      refetch <= cancel && state == SQ_PLAYING;
      if (refetch) begin
        fetch_go     <= 1'b1;
      end

      // DECISION
      decided_now  <= 1'b0;
      timed_out    <= 1'b0;
      missed_now   <= 1'b0;
      stopped_last <= cmd_abort || cancel;
      if (symbol_here) begin
        if (window_open) begin
          window_done <= 1'b1;
          choice      <= symbol_bit;
          decided_now <= 1'b1;
          decided_bit <= symbol_bit;
        end else begin
          missed_now <= 1'b1;
        end
      end
      if (timeout) begin
        choice    <= 1'b0;
        timed_out <= 1'b1;
      end
      if (decision_slot) window_done <= 1'b1;

      if (arm_taken) begin
        fb_status   <= '0;
        fb_branches <= '0;
      end else if (!stopped_last) begin
        if (decided_now) begin
          fb_status[0] <= decided_bit;
          if (fb_branches[15:0] != '1) fb_branches[15:0] <= fb_branches[15:0] + 1'b1;
        end
        if (timed_out) begin
          fb_status <= 2'b10;
          if (fb_branches[31:16] != '1) fb_branches[31:16] <= fb_branches[31:16] + 1'b1;
        end
      end

      // The clock controller moves fallback only while it holds this domain
      // in reset, and the synchronized copy settles before the reset ends.
      // So only idle needs to look at it, which keeps it off the enables.
      case (state)
        SQ_IDLE:
          if (fallback) begin
            state <= SQ_FALLBACK;
          end else if (cmd_arm) begin
            state      <= SQ_ARMING;
            arm_taken  <= 1'b1;
            fetch_go   <= 1'b1;
            fetched    <= 1'b0;
            shots_done <= '0;
            stretched  <= 1'b0;
          end else if (cmd_calibrate) begin
            state      <= SQ_CALIBRATING;
            cal_start  <= 1'b1;
            aborting   <= 1'b0;
            cal_failed <= 1'b0;
            cal_cause  <= '0;
          end

        // Step 0 goes to the shadow registers now. The trigger is enabled
        // 16 cycles later, once the region has it and the delay is set.
        SQ_ARMING:
          if (cmd_abort) begin
            state <= SQ_IDLE;
          end else if (!fetched) begin
            if (fetch_pipe[2] && !target_pipe[2]) begin
              fetched    <= 1'b1;
              hop_load   <= 1'b1;
              hop_index  <= step_word0[8:0];
              load_timer <= 5'(HOP_LOAD_LEAD - 1);
            end
          end else if (load_timer == '0 && delay_settled && guard_timer == '0) begin
            state <= SQ_ARMED;
          end

        // With a start delay of 13 cycles or more an unconfirmed start never
        // fires, and the unit still waits out the guard before it is armed.
        SQ_ARMED:
          if (cmd_abort) begin
            state <= SQ_IDLE;
          end else if (cancel) begin
            state         <= SQ_TAIL;
            guard_timer   <= $bits(guard_timer)'(GUARD_CYCLES - 1);
            guard_running <= 1'b1;
          end else if (fire) begin
            state       <= SQ_PLAYING;
            shot_start  <= 1'b1;
            play        <= 1'b1;
            late_half   <= fire_late;
            late_before <= late_last;
            late_last   <= fire_late;
          end

        SQ_PLAYING:
          if (cmd_abort) begin
            state          <= SQ_IDLE;
            play           <= 1'b0;
            decision_slot  <= 1'b0;
            target_pending <= 1'b0;
            drain_timer    <= $bits(drain_timer)'(DRAIN_CYCLES);
            guard_timer    <= $bits(guard_timer)'(GUARD_CYCLES - 1);
            guard_running  <= 1'b1;
          end else if (cancel) begin
            state          <= SQ_TAIL;
            play           <= 1'b0;
            decision_slot  <= 1'b0;
            late_last      <= late_before;
            drain_timer    <= $bits(drain_timer)'(DRAIN_CYCLES);
            guard_timer    <= $bits(guard_timer)'(GUARD_CYCLES - 1);
            guard_running  <= 1'b1;
          end else if (last_sample) begin
            last_sample <= 1'b0;
            if (!continues) begin
              play          <= 1'b0;
              shot_end      <= 1'b1;
              shots_done    <= shots_done + 1'b1;
              guard_timer   <= $bits(guard_timer)'(GUARD_CYCLES - 1);
              guard_running <= 1'b1;
              state         <= more_shots ? SQ_TAIL : SQ_IDLE;
            end
          end else begin
            remaining     <= remaining - 1'b1;
            last_sample   <= remaining == 32'd2;
            load_slot     <= remaining == 32'(HOP_LOAD_LEAD + 2);
            decision_slot <= remaining == 32'(DECISION_LEAD + 1);
            // The next step, the target, or step 0 of the next shot is
            // loaded exactly HOP_LOAD_LEAD cycles ahead of its apply.
            if (load_slot && (choice || !current_last || more_shots)) begin
              hop_load  <= 1'b1;
              hop_index <= choice ? target_step.index : next_step.index;
            end
          end

        // Armed again after GUARD_CYCLES cycles with play low.
        SQ_TAIL:
          if (cmd_abort) begin
            state       <= SQ_IDLE;
            drain_timer <= $bits(drain_timer)'(DRAIN_CYCLES);
          end else if (guard_timer == '0) begin
            state <= SQ_ARMED;
          end

        // The engine's busy rises the cycle after its start, so the state
        // is held through the start and the cycle after it. An abort is
        // passed on, and the state ends only when the engine lets go.
        SQ_CALIBRATING: begin
          if (cmd_abort && !aborting) begin
            cal_abort <= 1'b1;
            aborting  <= 1'b1;
          end
          if (cal_done || (!cal_busy && !cal_start && !cal_launch)) begin
            state <= SQ_IDLE;
            if (cal_done && cal_ok) begin
              cal_valid <= 1'b1;
            end else if (!aborting && !cmd_abort) begin
              cal_failed <= 1'b1;
              cal_cause  <= cal_done ? cal_fail_cause : 2'd1;
            end
          end
        end

        default:
          if (!fallback) state <= SQ_IDLE;
      endcase

      // NEW STEP
      // The successor is fetched at once, and the target of a branch step
      // one cycle later.
      if (advance) begin
        hop_apply       <= 1'b1;
        remaining       <= upcoming.length;
        last_sample     <= 1'b0;
        load_slot       <= 1'b0;
        decision_slot   <= 1'b0;
        current_last    <= upcoming.last;
        current_branch  <= upcoming.branch;
        current_markers <= upcoming.markers;
        stretched       <= stretched || upcoming.stretched;
        fetch_go        <= 1'b1;
        target_pending  <= upcoming.branch;
        pending_target  <= upcoming.target;
        window_wait     <= 4'(SYMBOL_LATENCY);
        window_done     <= 1'b0;
      end
      if (hop_apply) choice <= 1'b0;
    end

  // SWITCHES
  // The engine chooses the lane on ADC B while calibrating. Outside it the
  // switches follow the LOOP setting, but only once the guard has ended, so
  // the tail of a shot leaves on the setting it was played with.
  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      loop_en  <= 1'b0;
      loop_sel <= '0;
    end else if (state == SQ_CALIBRATING) begin
      loop_en  <= 1'b1;
      loop_sel <= cal_loop_sel;
    end else if (guard_timer == '0) begin
      loop_en  <= loop_setting[0];
      loop_sel <= loop_setting[3:1];
    end

  // STATUS
  logic [2:0] state_code;

  always_comb begin
    case (state)
      SQ_ARMING:      state_code = ST_ARMING;
      SQ_ARMED:       state_code = ST_ARMED;
      SQ_PLAYING,
      SQ_TAIL:        state_code = ST_PLAYING;
      SQ_CALIBRATING: state_code = ST_CALIBRATING;
      SQ_FALLBACK:    state_code = ST_FALLBACK;
      default:        state_code = ST_IDLE;
    endcase
  end

  assign state_word    = {18'd0, cal_cause, cal_failed, stretched, late_last, cal_valid, 5'd0, state_code};
  assign busy          = state == SQ_ARMING || state == SQ_ARMED || state == SQ_PLAYING ||
                         state == SQ_TAIL || state == SQ_CALIBRATING;
  assign in_fallback   = state == SQ_FALLBACK;
  assign in_guard      = state == SQ_TAIL;
  assign active        = state == SQ_ARMED || state == SQ_PLAYING || state == SQ_TAIL;
  assign ready         = state == SQ_ARMED;
  assign may_move      = state == SQ_IDLE || state == SQ_ARMING || state == SQ_FALLBACK;
  assign abort_mute    = drain_timer != '0;

  // MARKERS
  // Each stage carries the late-half flag with the markers. In a late-half
  // shot the rising-edge half repeats the previous sample, which moves every
  // marker edge by half a sample.
  logic [8:0] marker_pipe [MARKER_STAGES + 1];
  logic [8:0] marker_now, marker_before;
  logic       marker_late;

  assign marker_now    = marker_pipe[MARKER_STAGES - 1];
  assign marker_before = marker_pipe[MARKER_STAGES];
  assign marker_late   = marker_now[8] || marker_before[8];

  // An abort or a reset empties the pipe in effect: the outputs are held at
  // zero until every older stage has drained. Clearing the pipe itself
  // would put its 500 flip-flops on one reset net.
  logic                                  marker_abort;
  logic [$clog2(MARKER_STAGES + 2)-1:0] marker_kill;

  // The markers take abort from a register of their own, set from
  // abort_next and without the state decode, because the register block and
  // the state lie far from the marker pins. An abort outside a shot and its
  // guard only blanks markers that are already zero. A cancel reaches the
  // markers a cycle late, which the drain count covers, since the first
  // marker of a shot needs MARKER_DELAY cycles to the pins.
  logic abort_at_markers, cancel_copy;

  always_ff @(posedge clk_sample) begin
    abort_at_markers <= abort_next;
    cancel_copy      <= cancel && state == SQ_PLAYING;
  end

  assign marker_abort = abort_at_markers || cancel_copy;

  always_ff @(posedge clk_sample) begin
    marker_pipe[0] <= play ? {late_last, current_markers} : 9'd0;
    for (int i = 1; i <= MARKER_STAGES; i++) marker_pipe[i] <= marker_pipe[i-1];
  end

  always_ff @(posedge clk_sample)
    if (rst_sample || marker_abort) begin
      marker_kill <= $bits(marker_kill)'(MARKER_STAGES + 1);
      marker_rise <= '0;
      marker_fall <= '0;
    end else if (marker_kill != '0) begin
      marker_kill <= marker_kill - 1'b1;
      marker_rise <= '0;
      marker_fall <= '0;
    end else begin
      marker_fall <= marker_now[7:0];
      marker_rise <= marker_late ? marker_before[7:0] : marker_now[7:0];
    end

endmodule
