// Shot sequencer and hop scheduler.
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

  // PROGRAM MEMORY
  output logic [9:0]  step_addr,
  output logic        step_read,
  input  logic [31:0] step_word0,
  input  logic [31:0] step_word1,

  // TRIGGER
  input  logic        delay_settled,
  output logic        ready,
  output logic        may_move,       // the trigger delay may be stepped
  input  logic        fire,
  input  logic        fire_late,

  // STATUS
  output logic [31:0] state_word,
  output logic [31:0] shots_done,
  output logic        busy,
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
  localparam int GUARD_CYCLES  = LAT_REGION + 31;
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

  // STEP FETCH
  // The program memory takes fetch_num as it is set, and its word passes the
  // block RAM input and output registers and one fabric register, so it is
  // in next_* four edges after fetch_go is set.
  logic        fetch_go;
  logic [9:0]  fetch_num;
  logic [2:0]  fetch_pipe;
  logic [9:0]  next_num;
  logic [8:0]  next_index;
  logic [7:0]  next_markers;
  logic        next_last;
  logic        next_short;
  logic [31:0] next_length;

  // MIN_STEP is a power of two, so the compare is a zero test of the bits above it.
  logic short_word;

  assign short_word = step_word1[31:$clog2(MIN_STEP)] == '0;
  assign step_read  = fetch_go;
  assign step_addr = fetch_num;

  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      fetch_pipe <= '0;
    end else begin
      fetch_pipe <= {fetch_pipe[1:0], fetch_go};
      if (fetch_pipe[2]) begin
        next_num     <= fetch_num;
        next_index   <= step_word0[8:0];
        next_markers <= step_word0[23:16];
        next_last    <= step_word0[31] || fetch_num == 10'(PROGRAM_STEPS - 1);
        next_short   <= short_word;
        next_length  <= short_word ? 32'(MIN_STEP) : step_word1;
      end
    end

  // SHOT CONTROL
  logic        fetched;
  logic [4:0]  load_timer;
  logic [31:0] remaining;
  logic        last_sample;    // remaining is 1
  logic        load_slot;      // remaining is HOP_LOAD_LEAD + 1
  logic        current_last;
  logic [7:0]  current_markers;
  logic        more_shots;
  logic [$clog2(DRAIN_CYCLES+1)-1:0] drain_timer;
  logic [$clog2(GUARD_CYCLES)-1:0]   guard_timer;
  logic        late_last, stretched, cal_failed, cal_valid;
  logic        cal_launch;     // start in flight, the engine's busy may still be low
  logic        aborting;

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
      fetch_num       <= '0;
      fetched         <= 1'b0;
      load_timer      <= '0;
      remaining       <= '0;
      last_sample     <= 1'b0;
      load_slot       <= 1'b0;
      current_last    <= 1'b0;
      current_markers <= '0;
      drain_timer     <= '0;
      guard_timer     <= '0;
      arm_taken       <= 1'b0;
      shots_done      <= '0;
      late_last       <= 1'b0;
      stretched       <= 1'b0;
      cal_failed      <= 1'b0;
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
      late_half       <= 1'b0;
    end else begin
      fetch_go   <= 1'b0;
      hop_load   <= 1'b0;
      hop_apply  <= 1'b0;
      shot_start <= 1'b0;
      cal_start  <= 1'b0;
      cal_abort  <= 1'b0;
      cal_launch <= cal_start;
      arm_taken  <= 1'b0;
      if (drain_timer != '0) drain_timer <= drain_timer - 1'b1;
      if (guard_timer != '0) guard_timer <= guard_timer - 1'b1;
      if (load_timer != '0) load_timer <= load_timer - 1'b1;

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
            fetch_num  <= '0;
            fetched    <= 1'b0;
            shots_done <= '0;
            stretched  <= 1'b0;
          end else if (cmd_calibrate) begin
            state      <= SQ_CALIBRATING;
            cal_start  <= 1'b1;
            aborting   <= 1'b0;
            cal_failed <= 1'b0;
          end

        // Step 0 goes to the shadow registers now. The trigger is enabled
        // 16 cycles later, once the region has it and the delay is set.
        SQ_ARMING:
          if (cmd_abort) begin
            state <= SQ_IDLE;
          end else if (!fetched) begin
            if (fetch_pipe[2]) begin
              fetched    <= 1'b1;
              hop_load   <= 1'b1;
              hop_index  <= step_word0[8:0];
              load_timer <= 5'(HOP_LOAD_LEAD - 1);
            end
          end else if (load_timer == '0 && delay_settled && guard_timer == '0) begin
            state <= SQ_ARMED;
          end

        SQ_ARMED:
          if (cmd_abort) begin
            state <= SQ_IDLE;
          end else if (fire) begin
            state           <= SQ_PLAYING;
            hop_apply       <= 1'b1;
            shot_start      <= 1'b1;
            play            <= 1'b1;
            late_half       <= fire_late;
            late_last       <= fire_late;
            remaining       <= next_length;
            last_sample     <= 1'b0;
            load_slot       <= 1'b0;
            current_last    <= next_last;
            current_markers <= next_markers;
            stretched       <= stretched || next_short;
            fetch_go        <= 1'b1;
            fetch_num       <= next_last ? 10'd0 : next_num + 1'b1;
          end

        SQ_PLAYING:
          if (cmd_abort) begin
            state       <= SQ_IDLE;
            play        <= 1'b0;
            drain_timer <= $bits(drain_timer)'(DRAIN_CYCLES);
            guard_timer <= $bits(guard_timer)'(GUARD_CYCLES - 1);
          end else if (last_sample) begin
            last_sample <= 1'b0;
            if (!current_last) begin
              hop_apply       <= 1'b1;
              remaining       <= next_length;
              current_last    <= next_last;
              current_markers <= next_markers;
              stretched       <= stretched || next_short;
              fetch_go        <= 1'b1;
              fetch_num       <= next_last ? 10'd0 : next_num + 1'b1;
            end else begin
              play        <= 1'b0;
              shots_done  <= shots_done + 1'b1;
              guard_timer <= $bits(guard_timer)'(GUARD_CYCLES - 1);
              state       <= more_shots ? SQ_TAIL : SQ_IDLE;
            end
          end else begin
            remaining   <= remaining - 1'b1;
            last_sample <= remaining == 32'd2;
            load_slot   <= remaining == 32'(HOP_LOAD_LEAD + 2);
            // The next step, or step 0 of the next shot, is loaded
            // exactly HOP_LOAD_LEAD cycles ahead of its apply.
            if (load_slot && (!current_last || more_shots)) begin
              hop_load  <= 1'b1;
              hop_index <= next_index;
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
            if (cal_done && cal_ok)
              cal_valid <= 1'b1;
            else if (!aborting && !cmd_abort)
              cal_failed <= 1'b1;
          end
        end

        default:
          if (!fallback) state <= SQ_IDLE;
      endcase
    end

  // SWITCHES
  // The engine chooses the lane on ADC B while calibrating. Any exit from
  // calibrating hands the switches back to the LOOP setting.
  always_ff @(posedge clk_sample)
    if (rst_sample) begin
      loop_en  <= 1'b0;
      loop_sel <= '0;
    end else if (state == SQ_CALIBRATING) begin
      loop_en  <= 1'b1;
      loop_sel <= cal_loop_sel;
    end else begin
      loop_en  <= loop_setting[0];
      loop_sel <= loop_setting[3:1];
    end

  // STATUS
  logic [2:0] state_code;

  always_comb begin
    case (state)
      SQ_ARMED:       state_code = ST_ARMED;
      SQ_PLAYING,
      SQ_TAIL:        state_code = ST_PLAYING;
      SQ_CALIBRATING: state_code = ST_CALIBRATING;
      SQ_FALLBACK:    state_code = ST_FALLBACK;
      default:        state_code = ST_IDLE;
    endcase
  end

  assign state_word  = {20'd0, cal_failed, stretched, late_last, cal_valid, 5'd0, state_code};
  assign busy        = state == SQ_ARMING || state == SQ_ARMED || state == SQ_PLAYING ||
                       state == SQ_TAIL || state == SQ_CALIBRATING;
  assign in_fallback = state == SQ_FALLBACK;
  assign active      = state == SQ_ARMED || state == SQ_PLAYING || state == SQ_TAIL;
  assign ready       = state == SQ_ARMED;
  assign may_move    = state == SQ_IDLE || state == SQ_ARMING || state == SQ_FALLBACK;
  assign abort_mute  = drain_timer != '0;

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

  // The markers take abort from a copy of cmd_abort of their own, placed
  // beside them, because the register block lies far from the marker pins.
  logic abort_copy;

  always_ff @(posedge clk_sample)
    abort_copy <= abort_next;

  assign marker_abort = (state == SQ_PLAYING || state == SQ_TAIL) && abort_copy;

`ifndef SYNTHESIS
  always_ff @(posedge clk_sample)
    if (!rst_sample && abort_copy != cmd_abort)
      $error("awg_sequencer: abort_copy differs from cmd_abort");
`endif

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
