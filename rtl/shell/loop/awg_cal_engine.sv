// Calibration engine: measurement sequence and correction arithmetic.
module awg_cal_engine (
  input  logic               clk,
  input  logic               rst,

  // SEQUENCER
  input  logic               start,
  input  logic               abort,
  output logic               busy,
  output logic               done,
  output logic               ok,
  output logic [1:0]         fail_cause,     // 1 check or clamp, 2 ADC overrange
  input  logic [3:0]         variant,

  // SETTINGS
  input  logic [31:0]        tone_1,
  input  logic [31:0]        tone_2,
  input  logic [31:0]        tone_3,
  input  logic [31:0]        freq,
  input  logic [15:0]        level,
  input  logic [15:0]        count,
  input  logic [7:0]         settle,

  // CALIBRATION SHOTS
  output logic [2:0]         loop_sel,
  output logic               shot_start,
  output logic               late_half,
  output logic               play,

  // RECEIVER
  output logic               rx_start,
  output logic [7:0]         rx_settle,
  output logic [15:0]        rx_count,
  input  logic               rx_done,
  input  logic signed [53:0] cross_re,
  input  logic signed [53:0] cross_im,
  input  logic [52:0]        power_a,
  input  logic [52:0]        power_b,

  // ADC OVERRANGE
  input  logic               adc_valid,
  input  logic [1:0]         adc_or,

  // REGION BUS
  output logic               bm_valid,
  input  logic               bm_ready,
  output logic               bm_write,
  output logic [19:0]        bm_addr,
  output logic [31:0]        bm_wdata,
  input  logic               bm_rvalid,
  input  logic [31:0]        bm_rdata
);

  // DEFAULT SETTINGS
  localparam logic [31:0] TONE_1_DEFAULT = 32'h0800_0000;   // 3.90625 MHz
  localparam logic [31:0] TONE_2_DEFAULT = 32'h0C00_0000;   // 5.859375 MHz
  localparam logic [31:0] TONE_3_DEFAULT = 32'h5800_0000;   // 42.96875 MHz
  localparam logic [31:0] FREQ_DEFAULT   = 32'h3000_0000;   // 23.4375 MHz
  localparam logic [15:0] LEVEL_DEFAULT  = 16'd16384;       // half scale
  localparam logic [15:0] COUNT_DEFAULT  = 16'd64;
  localparam logic [7:0]  SETTLE_DEFAULT = 8'd8;

  // REGION ADDRESSES
  localparam logic [19:0] REGION        = 20'h80000;
  localparam logic [14:0] OFF_DELAY     = 15'h1000;          // DELAY, DELAY_I in B
  localparam logic [14:0] OFF_NCO       = 15'h1001;
  localparam logic [14:0] OFF_CAL_FTW   = 15'h1002;
  localparam logic [14:0] OFF_CAL_AMP   = 15'h1003;
  localparam logic [14:0] OFF_DELAY_Q   = 15'h1008;
  localparam logic [14:0] OFF_CAL_SKEW  = 15'h100C;
  localparam logic [19:0] ADDR_CAL_MODE = REGION | (20'(awg_pkg::COMMON_SLOT) << 15) | 20'h1;

  function automatic logic [19:0] slot_address(input logic [3:0] slot, input logic [14:0] offset);
    return REGION | {1'b0, slot, offset};
  endfunction

  typedef enum logic [4:0] {
    EN_IDLE,
    EN_SETTINGS,    // settings in force, their check registered
    EN_CHECK,
    EN_READ,        // keep the corrections in force
    EN_KEEP,
    EN_ZERO,
    EN_LEVEL,
    EN_MODE_ON,
    EN_TUNE,        // CAL_FTW of every slot
    EN_SHOT,
    EN_RUN,
    EN_HANDOFF,
    EN_SYNC,
    EN_REGISTERS,
    EN_DELAY,
    EN_FINAL,
    EN_CORRECT,
    EN_RESTORE,
    EN_MODE_OFF
  } engine_state_t;

  engine_state_t state;
  logic          stopping;     // abort taken, acted on at the next safe point
  logic          restoring;

  // SETTINGS IN FORCE
  logic        variant_b;
  logic [31:0] tone_1_q, tone_2_q, tone_3_q, freq_q;
  logic [15:0] level_q;
  logic        tones_rise;

  always_ff @(posedge clk)
    if (state == EN_IDLE && start) begin
      variant_b <= variant == 4'hB;
      tone_1_q  <= tone_1 == '0 ? TONE_1_DEFAULT : tone_1;
      tone_2_q  <= tone_2 == '0 ? TONE_2_DEFAULT : tone_2;
      tone_3_q  <= tone_3 == '0 ? TONE_3_DEFAULT : tone_3;
      freq_q    <= freq == '0 ? FREQ_DEFAULT : freq;
      level_q   <= level == '0 ? LEVEL_DEFAULT : level;
      rx_count  <= count == '0 ? COUNT_DEFAULT : count;
      rx_settle <= settle == '0 ? SETTLE_DEFAULT : settle;
    end

  // The delay steps divide by F2 - F1 and F3 - F1, which must be above zero.
  always_ff @(posedge clk)
    tones_rise <= tone_2_q > tone_1_q && tone_3_q > tone_1_q;

  // ARITHMETIC JOBS
  logic        math_abort, math_init, math_measure, math_registers, math_late, math_busy, math_valid;
  logic        math_holding, math_idle, issue;
  logic        job_delay, job_phase, job_half;    // the measurement handed to the arithmetic
  logic        job_defer;                         // its check runs with the late job
  logic [1:0]  job_tone;
  logic [2:0]  job_lane;

  // MEASUREMENT
  // Mismatch at F1, F2, F3 and the calibration frequency, then F1, F2, F3 for
  // lanes 1 to 7, then the calibration frequency for lanes 1 to 7 in each half.
  logic       delay_step, phase_step;
  logic [1:0] tone;            // 3 is the calibration frequency
  logic [2:0] lane;
  logic       half;
  logic       last_delay, last_phase;
  logic [31:0] tone_word, next_ftw, shot_ftw;    // CAL_FTW of the next and of this measurement

  // The successor of every counter waits in a register, since a measurement
  // lasts hundreds of cycles.
  logic       next_delay_step, next_phase_step, next_half;
  logic [1:0] next_tone;
  logic [2:0] next_lane;

  always_ff @(posedge clk) begin
    last_delay <= delay_step && lane == 3'd7 && tone == 2'd2;
    last_phase <= phase_step && lane == 3'd7 && half;
    if (delay_step) begin
      next_tone       <= tone == 2'd2 ? 2'd0 : tone + 1'b1;
      next_lane       <= tone == 2'd2 ? lane + 1'b1 : lane;
      next_half       <= 1'b0;
      next_delay_step <= 1'b1;
      next_phase_step <= 1'b0;
    end else if (phase_step) begin
      next_tone       <= 2'd3;
      next_lane       <= lane == 3'd7 ? 3'd1 : lane + 1'b1;
      next_half       <= half || lane == 3'd7;
      next_delay_step <= 1'b0;
      next_phase_step <= 1'b1;
    end else begin
      next_tone       <= tone + 1'b1;
      next_lane       <= tone == 2'd3 ? 3'd1 : 3'd0;
      next_half       <= 1'b0;
      next_delay_step <= tone == 2'd3;
      next_phase_step <= 1'b0;
    end
  end

  always_comb
    case (next_tone)
      2'd0:    tone_word = tone_1_q;
      2'd1:    tone_word = tone_2_q;
      2'd2:    tone_word = tone_3_q;
      default: tone_word = freq_q;
    endcase

  always_ff @(posedge clk)
    next_ftw <= tone_word;

  // The counters move at a handoff, to the phase step once the delay
  // registers are done, and back to the first measurement at a start.
  logic handoff, to_phases;

  assign handoff   = state == EN_HANDOFF && math_idle && !stopping;
  assign to_phases = state == EN_REGISTERS && math_idle && !stopping;

  always_ff @(posedge clk) begin
    if (state == EN_IDLE) begin
      delay_step <= 1'b0;
      phase_step <= 1'b0;
      tone       <= 2'd0;
      lane       <= 3'd0;
      half       <= 1'b0;
    end else if (handoff && !last_delay && !last_phase) begin
      delay_step <= next_delay_step;
      phase_step <= next_phase_step;
      tone       <= next_tone;
      lane       <= next_lane;
      half       <= next_half;
    end else if (to_phases) begin
      delay_step <= 1'b0;
      phase_step <= 1'b1;
      tone       <= 2'd3;
      lane       <= 3'd1;
    end

    if (state == EN_SETTINGS)
      shot_ftw <= tone_1_q;
    else if (handoff)
      shot_ftw <= next_ftw;
    else if (to_phases)
      shot_ftw <= freq_q;

    if (handoff) begin
      job_delay <= delay_step;
      job_phase <= phase_step;
      job_tone  <= tone;
      job_lane  <= lane;
      job_half  <= half;
      job_defer <= last_delay;
    end
  end

  // ARITHMETIC
  logic [2:0]  read_index;
  logic [10:0] delay_value;
  logic [31:0] word_value;

  awg_cal_math u_math (
    .clk         (clk),
    .rst         (rst),
    .abort       (math_abort),
    .variant_b   (variant_b),
    .tone_1      (tone_1_q),
    .tone_2      (tone_2_q),
    .tone_3      (tone_3_q),
    .freq        (freq_q),
    .init        (math_init),
    .measure     (math_measure),
    .delay_step  (job_delay),
    .phase_step  (job_phase),
    .tone        (job_tone),
    .lane        (job_lane),
    .half        (job_half),
    .defer       (job_defer),
    .registers   (math_registers),
    .late        (math_late),
    .busy        (math_busy),
    .holding     (math_holding),
    .cross_re    (cross_re),
    .cross_im    (cross_im),
    .power_a     (power_a),
    .power_b     (power_b),
    .valid       (math_valid),
    .delay_lane  (read_index),
    .delay_value (delay_value),
    .word_index  (read_index),
    .word_value  (word_value)
  );

  // BUS REQUESTS
  // A request stays on the bus until it is taken. Every burst walks item
  // from 0 to its last, one request per free slot, and is over once the last
  // is taken. The sequence moves on in the cycle after, and every state with
  // a burst is left only then. Each state with a burst is entered together
  // with a registered description of its requests, so the bus logic sees
  // nothing of the state itself.
  typedef struct packed {
    logic       kept_layout;    // the kept registers, by item
    logic       level, tune, delay, correct, mode;
    logic       read;
    logic       from_kept;      // the kept value is written back
    logic       mode_on;
    logic [3:0] last_item;
  } burst_t;

  burst_t      burst;
  logic        slot_free, bursting, burst_over, issued_all, leave;
  logic [3:0]  item;
  logic [3:0]  slot;
  logic [14:0] offset;
  logic [19:0] address;
  logic [31:0] data;
  logic [31:0] kept [16];
  logic [4:0]  kept_count;

  assign slot_free  = !bm_valid || bm_ready;
  assign read_index = item[2:0];
  assign leave      = stopping && !restoring;

  function automatic burst_t burst_of(input engine_state_t s, input logic b);
    burst_t d;
    d             = '0;
    d.kept_layout = s inside {EN_READ, EN_ZERO, EN_RESTORE};
    d.level       = s == EN_LEVEL;
    d.tune        = s == EN_TUNE;
    d.delay       = s == EN_DELAY;
    d.correct     = s == EN_CORRECT;
    d.mode        = s inside {EN_MODE_ON, EN_MODE_OFF};
    d.read        = s == EN_READ;
    d.from_kept   = s == EN_RESTORE;
    d.mode_on     = s == EN_MODE_ON;
    if (d.kept_layout)
      d.last_item = 4'd15;
    else if (d.level || d.tune)
      d.last_item = b ? 4'd3 : 4'd7;
    else if (d.delay || d.correct)
      d.last_item = 4'd7;
    return d;
  endfunction

  // Kept registers: A has DELAY and NCO_OFFSET of lanes 0 to 7, B has DELAY_I,
  // DELAY_Q, NCO_OFFSET and CAL_SKEW of pairs 0 to 3.
  always_comb begin
    slot   = {1'b0, item[2:0]};
    offset = OFF_CAL_FTW;
    if (burst.kept_layout) begin
      if (variant_b) begin
        slot = {2'b00, item[3:2]};
        case (item[1:0])
          2'd0:    offset = OFF_DELAY;
          2'd1:    offset = OFF_DELAY_Q;
          2'd2:    offset = OFF_NCO;
          default: offset = OFF_CAL_SKEW;
        endcase
      end else begin
        slot   = {1'b0, item[3:1]};
        offset = item[0] ? OFF_NCO : OFF_DELAY;
      end
    end else if (burst.level) begin
      offset = OFF_CAL_AMP;
    end else if (burst.delay) begin
      if (variant_b) begin
        slot   = {2'b00, item[2:1]};
        offset = item[0] ? OFF_DELAY_Q : OFF_DELAY;
      end else begin
        offset = OFF_DELAY;
      end
    end else if (burst.correct) begin
      if (variant_b) begin
        slot   = {2'b00, item[1:0]};
        offset = item[2] ? OFF_CAL_SKEW : OFF_NCO;
      end else begin
        offset = OFF_NCO;
      end
    end
    address = burst.mode ? ADDR_CAL_MODE : slot_address(slot, offset);
  end

  assign data = (burst.from_kept ? kept[item] : 32'd0) |
                (burst.level ? {16'd0, level_q} : 32'd0) |
                (burst.tune ? shot_ftw : 32'd0) |
                (burst.delay ? {21'd0, delay_value} : 32'd0) |
                (burst.correct ? word_value : 32'd0) |
                {31'd0, burst.mode_on};

  always_ff @(posedge clk)
    if (bm_rvalid)
      kept[kept_count[3:0]] <= bm_rdata;

  // The arithmetic is taken as idle a cycle after it says so, and never in
  // the two cycles after a job was handed to it.
  assign issue = (state == EN_CHECK && tones_rise) ||
                 ((state == EN_HANDOFF || state == EN_SYNC) && math_idle && !stopping) ||
                 (burst.delay && burst_over && !leave);

  always_ff @(posedge clk)
    math_idle <= !math_busy && !issue && !math_init && !math_measure && !math_registers && !math_late;

  // OVERRANGE WINDOW
  // The counted DDC outputs are formed from samples 64 settle to 64 (settle + count - 1) + 735
  // of the measurement, which are the blocks of 32 samples 2 settle to
  // 2 (settle + count) + 20. Overrange is watched on those samples only, so settling and
  // the switch moves between shots never fail a calibration.
  logic [4:0]  block_sample;
  logic [8:0]  blocks_before;
  logic [17:0] blocks_inside;
  logic        before_zero, inside_zero;
  logic        overranged;       // seen in this calibration

  always_ff @(posedge clk) begin
    if (rx_start) begin
      block_sample  <= '0;
      blocks_before <= {rx_settle, 1'b0};
      blocks_inside <= {1'b0, rx_count, 1'b0} + 18'd21;
      before_zero   <= rx_settle == '0;
      inside_zero   <= 1'b0;
    end else if (adc_valid) begin
      block_sample <= block_sample + 5'd1;
      if (block_sample == 5'd31) begin
        if (!before_zero) begin
          blocks_before <= blocks_before - 9'd1;
          before_zero   <= blocks_before == 9'd1;
        end else if (!inside_zero) begin
          blocks_inside <= blocks_inside - 18'd1;
          inside_zero   <= blocks_inside == 18'd1;
        end
      end
    end

    if (rst || (state == EN_IDLE && start))
      overranged <= 1'b0;
    else if (adc_valid && !rx_start && play && before_zero && !inside_zero && adc_or != 2'b00)
      overranged <= 1'b1;

    if (rst)
      inside_zero <= 1'b1;
  end

  // SEQUENCE
  // An abort is acted on at the next safe point: the end of a burst or of a
  // wait. The kept values are written back from there.
  task automatic enter(input engine_state_t next);
    state    <= next;
    burst    <= burst_of(next, variant_b);
    bursting <= burst_of(next, variant_b) != '0;
  endtask

  always_ff @(posedge clk)
    if (rst) begin
      state      <= EN_IDLE;
      burst      <= '0;
      bursting   <= 1'b0;
      busy       <= 1'b0;
      done       <= 1'b0;
      ok         <= 1'b0;
      fail_cause <= 2'd0;
      stopping   <= 1'b0;
      restoring  <= 1'b0;
      math_abort <= 1'b0;
      math_init      <= 1'b0;
      math_measure   <= 1'b0;
      math_registers <= 1'b0;
      math_late      <= 1'b0;
      bm_valid   <= 1'b0;
      bm_write   <= 1'b0;
      bm_addr    <= '0;
      bm_wdata   <= '0;
      shot_start <= 1'b0;
      rx_start   <= 1'b0;
      play       <= 1'b0;
      loop_sel   <= '0;
      late_half  <= 1'b0;
      item       <= '0;
      issued_all <= 1'b0;
      burst_over <= 1'b0;
      kept_count <= '0;
    end else begin
      done           <= 1'b0;
      shot_start     <= 1'b0;
      rx_start       <= 1'b0;
      math_abort     <= abort && busy && !stopping;
      math_init      <= 1'b0;
      math_measure   <= 1'b0;
      math_registers <= 1'b0;
      math_late      <= 1'b0;

      if (abort && busy)
        stopping <= 1'b1;

      if (bm_rvalid)
        kept_count <= kept_count + 1'b1;

      // Requests
      if (bursting && !burst_over && slot_free) begin
        bm_valid <= !issued_all;
        if (!issued_all) begin
          bm_write   <= !burst.read;
          bm_addr    <= address;
          bm_wdata   <= data;
          item       <= item + 1'b1;
          issued_all <= item == burst.last_item;
        end else begin
          burst_over <= 1'b1;
        end
      end

      // Every state with a burst is left with the burst over.
      if (burst_over && (!burst.tune || leave || !math_holding)) begin
        item       <= '0;
        issued_all <= 1'b0;
        burst_over <= 1'b0;
      end

      case (state)
        EN_IDLE:
          if (start) begin
            busy       <= 1'b1;
            ok         <= 1'b0;
            fail_cause <= 2'd0;
            stopping   <= 1'b0;
            restoring  <= 1'b0;
            kept_count <= '0;
            item       <= '0;
            issued_all <= 1'b0;
            burst_over <= 1'b0;
            enter(EN_SETTINGS);
          end

        EN_SETTINGS:
          enter(EN_CHECK);

        EN_CHECK:
          if (tones_rise) begin
            math_init <= 1'b1;
            enter(EN_READ);
          end else begin
            busy       <= 1'b0;
            done       <= 1'b1;
            fail_cause <= 2'd1;
            enter(EN_IDLE);
          end

        EN_READ:
          if (burst_over)
            enter(EN_KEEP);

        // Reads are finished first, so every kept value is known.
        EN_KEEP:
          if (kept_count[4])
            enter(stopping ? EN_RESTORE : EN_ZERO);

        EN_ZERO:
          if (burst_over)
            enter(leave ? EN_RESTORE : EN_LEVEL);

        EN_LEVEL:
          if (burst_over)
            enter(leave ? EN_RESTORE : EN_MODE_ON);

        EN_MODE_ON:
          if (burst_over)
            enter(leave ? EN_RESTORE : EN_TUNE);

        // The next shot restarts the receiver, so it waits until the
        // arithmetic has copied the results of the last one.
        EN_TUNE: begin
          loop_sel  <= lane;
          late_half <= half;
          if (burst_over) begin
            if (leave) begin
              enter(EN_RESTORE);
            end else if (!math_holding) begin
              shot_start <= 1'b1;
              rx_start   <= 1'b1;
              play       <= 1'b1;
              enter(EN_SHOT);
            end
          end
        end

        EN_SHOT:
          enter(stopping ? EN_RESTORE : EN_RUN);

        EN_RUN:
          if (stopping) begin
            enter(EN_RESTORE);
          end else if (rx_done) begin
            play  <= 1'b0;
            enter(EN_HANDOFF);
          end

        // The receiver holds its results until the next rx_start, and the
        // arithmetic takes them in its first cycle.
        EN_HANDOFF:
          if (stopping) begin
            enter(EN_RESTORE);
          end else if (math_idle) begin
            math_measure <= 1'b1;
            if (last_delay) begin
              enter(EN_SYNC);
            end else if (last_phase) begin
              enter(EN_FINAL);
            end else begin
              enter(EN_TUNE);
            end
          end

        EN_SYNC:
          if (stopping) begin
            enter(EN_RESTORE);
          end else if (math_idle) begin
            math_registers <= 1'b1;
            enter(EN_REGISTERS);
          end

        EN_REGISTERS:
          if (stopping || math_idle)
            enter(stopping ? EN_RESTORE : EN_DELAY);

        EN_DELAY:
          if (burst_over) begin
            math_late <= !leave;
            enter(leave ? EN_RESTORE : EN_TUNE);
          end

        // Overrange fails the calibration whatever the checks found.
        EN_FINAL:
          if (stopping || math_idle)
            enter(!stopping && math_valid && !overranged ? EN_CORRECT : EN_RESTORE);

        EN_CORRECT:
          if (burst_over)
            enter(leave ? EN_RESTORE : EN_MODE_OFF);

        EN_RESTORE: begin
          restoring <= 1'b1;
          if (burst_over)
            enter(EN_MODE_OFF);
        end

        EN_MODE_OFF:
          if (burst_over) begin
            if (leave) begin
              enter(EN_RESTORE);
            end else begin
              busy      <= 1'b0;
              done      <= 1'b1;
              ok        <= !restoring;
              if (restoring && !stopping)
                fail_cause <= overranged ? 2'd2 : 2'd1;
              loop_sel  <= '0;
              late_half <= 1'b0;
              enter(EN_IDLE);
            end
          end

        default:
          enter(EN_IDLE);
      endcase

      // An abort in the cycle that would launch a shot cancels it.
      if (abort && busy) begin
        shot_start <= 1'b0;
        rx_start   <= 1'b0;
        play       <= 1'b0;
      end
    end

endmodule
