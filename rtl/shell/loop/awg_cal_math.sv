// Calibration arithmetic: a small microcoded datapath with a multiplier, a divider, a CORDIC and the filter response.
module awg_cal_math
  import awg_cal_code_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               abort,          // drops the job in progress

  // SETTINGS, HELD WHILE CALIBRATING
  input  logic               variant_b,
  input  logic [31:0]        tone_1,
  input  logic [31:0]        tone_2,
  input  logic [31:0]        tone_3,
  input  logic [31:0]        freq,

  // JOBS, ONE-CYCLE PULSES GIVEN ONLY WHILE NOT BUSY
  input  logic               init,           // clears the checks and the delay sum
  input  logic               measure,        // one measurement, results on the receiver ports
  input  logic               delay_step,     // measure: a delay measurement
  input  logic               phase_step,     // measure: a phase measurement
  input  logic [1:0]         tone,           // measure: F1, F2, F3 or the calibration frequency
  input  logic [2:0]         lane,           // measure: lane on ADC B
  input  logic               half,           // measure: late half
  input  logic               defer,          // measure: leave the result check to the late job
  input  logic               registers,      // delay registers from the delays
  input  logic               late,           // lane 0's late filter error
  output logic               busy,           // from the cycle after the job pulse to the end of the job
  output logic               holding,        // the receiver results are being taken

  // RECEIVER RESULTS
  input  logic signed [53:0] cross_re,
  input  logic signed [53:0] cross_im,
  input  logic [52:0]        power_a,
  input  logic [52:0]        power_b,

  // RESULTS
  output logic               valid,          // every check so far has passed
  input  logic [2:0]         delay_lane,
  output logic [10:0]        delay_value,    // DELAY of that lane
  input  logic [2:0]         word_index,
  output logic [31:0]        word_value      // A: NCO_OFFSET of lane k; B: NCO_OFFSET of pair k, CAL_SKEW of pair k - 4
);

  // JOB
  logic       running;
  logic       job_defer;
  logic signed [53:0] snap_cr, snap_ci;   // receiver results, taken as the job starts
  logic [52:0]        snap_pa, snap_pb;
  logic       job_delay, job_phase, job_half;
  logic [1:0] job_tone;
  logic [2:0] job_lane;

  // SETTINGS
  // They hold still while calibrating, so the values drawn from them are
  // plain registers, the equalities in two steps.
  logic [31:0] span_2, span_3;      // F2 - F1, F3 - F1
  logic [3:0]  same_tone [4];       // same_tone[m][j]: tone m equals tone j
  logic [31:0] tone_word [4];
  logic [3:0]  byte_equal [4][4];
  logic        tone_equal [4][4];

  assign tone_word = '{tone_1, tone_2, tone_3, freq};

  always_ff @(posedge clk) begin
    span_2 <= tone_2 - tone_1;
    span_3 <= tone_3 - tone_1;
    for (int m = 0; m < 4; m++)
      for (int j = m + 1; j < 4; j++) begin
        for (int b = 0; b < 4; b++)
          byte_equal[m][j][b] <= tone_word[m][8 * b +: 8] == tone_word[j][8 * b +: 8];
        tone_equal[m][j] <= byte_equal[m][j] == 4'hF;
      end
  end

  always_comb
    for (int m = 0; m < 4; m++)
      for (int j = 0; j < 4; j++)
        same_tone[m][j] = m == j ? 1'b1 : m < j ? tone_equal[m][j] : tone_equal[j][m];

  // PIPELINE
  // Two fetch stages in the program ROM, instruction register with the bus
  // read, execute. Taken jumps cost four cycles.
  logic [7:0]         pc, return_pc;
  rom_word_t          rom_word, ir;
  logic [OP_END:1]    ir_hot;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [OP_END:1]    x_hot;            // one-hot operation, some only used through the classes
  /* verilator lint_on UNUSEDSIGNAL */
  /* verilator lint_off UNUSEDSIGNAL */
  rom_word_t          x;                // src, mode and location are used in decode only
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]         fetch_pc, rom_pc, ir_pc, x_pc;
  logic               fetch_valid, rom_valid, ir_valid, x_valid, x_first;
  logic signed [63:0] bus, x_bus;
  logic [4:0]         rom_address, ir_address, x_address;

  // DATAPATH
  logic signed [63:0] acc;
  logic               n_flag, c_flag;
  logic signed [7:0]  shift_count;      // cnt
  logic signed [7:0]  exponent;         // e
  logic [6:0]         repeat_count;
  logic [2:0]         index;
  logic               index_zero;       // kept with index, for the loop condition right after INC
  logic [63:0]        rf [32];

  // UNITS
  logic                mul_busy, div_busy, cordic_busy, filter_busy;
  logic signed [109:0] product;
  logic                product_high;    // p >= 2^63, registered
  logic [47:0]         quotient;
  logic                round_up;
  logic signed [23:0]  angle;
  logic signed [39:0]  response_re, response_im;

  // CONDITION
  // Decided in decode and carried into execute. The ROM gives the condition
  // one-hot. The job conditions are registered and looked up in pairs as the
  // word enters the instruction register, the flags as it moves on. The
  // program keeps every conditional instruction off the heels of the one
  // that sets its flag. A jump refetches, so even C_HALF after SETHALF is
  // seen right. Flags of acc are registered a cycle or two after acc.
  logic        acc_zero, acc_below30;
  logic [17:0] rom_select;
  logic [JOB_CONDITIONS - 1:0]  job_flags;
  logic [JOB_CONDITIONS / 2 - 1:0] ir_job_fail;     // a pair's job condition fails
  logic [FLAG_CONDITIONS - 1:0] ir_flag_select, flag_values;
  logic        condition, x_condition;
  logic        x_run;

  logic [3:0] acc_quarter_zero;

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++)
      acc_quarter_zero[q] <= acc[16 * q +: 16] == '0;
    acc_zero    <= acc_quarter_zero == 4'hF;
    acc_below30 <= acc[63:30] == '0;
  end

  // In the order of cond_t.
  always_ff @(posedge clk)
    job_flags <= {job_defer, job_half, job_lane == 3'd1 && job_half,
                  variant_b && job_lane[0] && job_lane != 3'd1, variant_b && job_lane[0],
                  same_tone[job_tone][3], same_tone[job_tone][2], same_tone[job_tone][1], same_tone[job_tone][0],
                  job_tone == 2'd2, job_delay, job_phase};

  assign flag_values = {index_zero, exponent[7], acc_below30, acc_zero, c_flag, n_flag};
  assign condition   = (ir_job_fail == '0 && (ir_flag_select & ~flag_values) == '0) ^ ir.invert;
  assign x_run       = x_valid && x_condition;

  // BIT LENGTH
  // Leading one of acc in free-running stages: the leading one of each byte,
  // then of the top byte, then the bit length less count and its sign, which
  // TOP and NORM read in their fifth cycle. A byte leads when it is not zero
  // and no byte above it is, which makes the second stage a one-hot select
  // rather than a priority chain.
  logic [7:0] byte_any;
  logic [2:0] byte_top [8];
  logic [5:0] leading;
  logic       acc_nonzero;

  always_ff @(posedge clk)
    for (int g = 0; g < 8; g++) begin
      byte_any[g] <= acc[8 * g +: 8] != '0;
      byte_top[g] <= '0;
      for (int b = 1; b < 8; b++)
        if (acc[8 * g + b]) byte_top[g] <= 3'(b);
    end

  always_ff @(posedge clk) begin
    logic [5:0] found;
    found = '0;
    for (int g = 0; g < 8; g++)
      found = found | ({6{byte_any[g] && (byte_any >> (g + 1)) == '0}} & {3'(g), byte_top[g]});
    leading     <= found;
    acc_nonzero <= byte_any != '0;
  end

  // EXECUTE TIMING
  // Repeated shifts spend two cycles loading the count and hold one cycle
  // past the last shift, because the next instruction takes the bus as it
  // enters execute and may read the product. TOP and NORM repeat twice to
  // wait for the bit length. Unit starts and the units' busy are registered,
  // so a unit operation holds three cycles and then while the unit is busy.
  // ALU operations take two cycles.
  logic x_hold, x_step, x_branch, hazard, advance;
  logic repeat_op, unit_op, length_op, alu_op, unit_busy;
  logic repeat_more;                    // repeat_count is not zero
  logic length_done;                    // fifth cycle of TOP or NORM, the bit length known
  logic x_second;                       // second cycle in execute
  logic hold;                           // the hold of the first three cycles
  logic mul_start, div_start, cordic_start, filter_start;
  logic [7:0] ir_class, x_class;        // repeated, unit start, ALU writing acc, wrap, right shift,
                                        // branch, holds its second cycle, shifts acc
  logic       rom_holds, ir_holds;      // holds its first cycle
  logic signed [7:0] excess, excess_next;
  logic              excess_positive;
  logic signed [7:0] exponent_topped;   // e after TOP, a cycle behind excess like its sign

  assign excess_next = acc_nonzero ? 8'(leading) + 8'sd1 - 8'(x.count) : -8'(x.count);

  always_ff @(posedge clk) begin
    excess          <= excess_next;
    excess_positive <= excess > 0;
    exponent_topped <= x.imm[1] ? exponent - 8'(excess <<< 1) : exponent + excess;
  end

  // Instruction classes are decoded ahead, like the one-hot operation. The
  // hold is an OR of four registers, so advance is a single LUT in front of
  // its large fanout: the hold of the first three cycles is set as the
  // instruction moves on, repeat_more is cleared by every move, the units are
  // only busy inside their own operation and the hazard is registered.
  assign repeat_op = x_class[0];
  assign unit_op   = x_class[1];
  assign length_op = x_hot[OP_TOP] || x_hot[OP_NORM];
  assign alu_op    = x_class[2];
  always_ff @(posedge clk)
    unit_busy <= mul_busy || div_busy || cordic_busy || filter_busy;

  logic [6:0] first_count, count_q;

  always_ff @(posedge clk)
    count_q <= first_count;

  always_comb
    if (x_hot[OP_SHRC])
      first_count = 7'(shift_count < 0 ? -shift_count : shift_count);
    else if (x_hot[OP_SHRNE])
      first_count = exponent < 0 ? 7'(-exponent) : 7'd0;
    else if (x_hot[OP_MULSHRE])
      first_count = exponent > 0 ? 7'(exponent) : 7'd0;
    else if (length_op)
      first_count = 7'd2;
    else
      first_count = x.count;

  // repeat_more is only set from the second cycle of a repeated operation
  // in execute, so it marks its steps.
  assign x_step    = repeat_more;
  assign x_hold    = hold || repeat_more || unit_busy;
  assign x_branch  = x_run && x_class[5];

  // A register read in decode must follow the write of the instruction ahead.
  // The ROM marks such a read, and the hazard is registered as both move up,
  // with the valid bits they will have. It clears x_valid, so it lasts one
  // cycle. One left over from a taken branch only costs that cycle.
  assign advance = !x_hold && !hazard;

  // DECODE
  // What the hold needs is decoded as the word enters the instruction
  // register, the rest in decode.
  always_comb begin
    rom_holds = rom_word.op inside {OP_SHR, OP_SHL, OP_SHRC, OP_SHRNE, OP_MULSHR, OP_MULSHRE, OP_TOP, OP_NORM,
                                    OP_MULGO, OP_DIVGO, OP_CORGO, OP_LATEGO, OP_LD, OP_LDQ, OP_ADD, OP_ADDR,
                                    OP_SUB, OP_NEG, OP_NEGN, OP_ABSN, OP_DECN, OP_WRAP, OP_CMPLT, OP_CMPP};
  end

  always_comb
    for (int k = 1; k <= OP_END; k++)
      ir_hot[k] = ir.op == op_t'(k);

  always_comb begin
    ir_class[0] = ir.op inside {OP_SHR, OP_SHL, OP_SHRC, OP_SHRNE, OP_MULSHR, OP_MULSHRE, OP_TOP, OP_NORM};
    ir_class[1] = ir.op inside {OP_MULGO, OP_DIVGO, OP_CORGO, OP_LATEGO};
    ir_class[2] = ir.op inside {OP_LD, OP_LDQ, OP_ADD, OP_ADDR, OP_SUB, OP_NEG, OP_NEGN, OP_ABSN, OP_DECN};
    ir_class[3] = ir.op == OP_WRAP;
    ir_class[4] = ir.op == OP_SHR || ir.op == OP_SHRNE;
    ir_class[5] = ir.op inside {OP_JMP, OP_CALL, OP_RET, OP_END};
    ir_class[6] = ir_class[0] || ir_class[1];
    ir_class[7] = ir.op inside {OP_SHL, OP_SHR, OP_SHRNE, OP_SHRC};
  end

  // The register address is formed as the word enters the instruction
  // register. Indexed blocks are aligned, so the index is ORed in.
  always_comb
    case (rom_word.mode)
      AT_TONE:  rom_address = rom_word.location | 5'(job_tone);
      AT_LANE:  rom_address = rom_word.location | 5'(job_lane);
      AT_INDEX: rom_address = rom_word.location | 5'(index);
      default:  rom_address = rom_word.location;
    endcase

  // Sources that hold still through a job (immediate, receiver results as
  // taken, settings) are chosen as the instruction enters execute and merged
  // in the first ALU cycle. The rest are picked in decode. Both selects are
  // one-hot from the word entering the instruction register.
  logic signed [63:0] steady, x_steady;
  logic [5:0]         ir_source, rom_source;    // register file, product, quotient, angle, responses
  logic [6:0]         ir_steady, rom_steady;    // CR, CI, PA, PB, FREQ, SPAN, IMM

  assign steady = (ir_steady[0] ? 64'(snap_cr) : 64'sd0) |
                  (ir_steady[1] ? 64'(snap_ci) : 64'sd0) |
                  (ir_steady[2] ? {11'd0, snap_pa} : 64'sd0) |
                  (ir_steady[3] ? {11'd0, snap_pb} : 64'sd0) |
                  (ir_steady[4] ? {32'd0, freq} : 64'sd0) |
                  (ir_steady[5] ? {32'd0, span_3} : 64'sd0) |
                  (ir_steady[6] ? 64'(ir.imm) : 64'sd0);

  always_comb begin
    rom_steady[0] = rom_word.src == SRC_CR;
    rom_steady[1] = rom_word.src == SRC_CI;
    rom_steady[2] = rom_word.src == SRC_PA;
    rom_steady[3] = rom_word.src == SRC_PB;
    rom_steady[4] = rom_word.src == SRC_FREQ;
    rom_steady[5] = rom_word.src == SRC_SPAN;
    rom_steady[6] = rom_word.src == SRC_IMM;
    rom_source[0] = rom_word.src == SRC_RF;
    rom_source[1] = rom_word.src == SRC_P;
    rom_source[2] = rom_word.src == SRC_QUOTIENT;
    rom_source[3] = rom_word.src == SRC_ANGLE;
    rom_source[4] = rom_word.src == SRC_RESPONSE_RE;
    rom_source[5] = rom_word.src == SRC_RESPONSE_IM;
  end

  assign bus = (ir_source[0] ? signed'(rf[ir_address]) : 64'sd0) |
               (ir_source[1] ? product[63:0] : 64'sd0) |
               (ir_source[2] ? {16'd0, quotient} : 64'sd0) |
               (ir_source[3] ? 64'(angle) : 64'sd0) |
               (ir_source[4] ? 64'(response_re) : 64'sd0) |
               (ir_source[5] ? 64'(response_im) : 64'sd0);

  // ALU
  // One 64-bit add over two cycles: the first conditions both operands and
  // picks the carry, the second adds. CMPP forms acc - p - 1, whose sign says
  // p >= acc for the product's sum of squares.
  logic               b_invert, b_clear;
  logic               a_keep, a_invert, carry, addend_carry;
  logic signed [63:0] operand_a, operand_b, addend_a, addend_b, sum;

  assign b_invert = x_hot[OP_SUB] || x_hot[OP_CMPLT] || x_hot[OP_CMPP] || x_hot[OP_DECN];
  assign b_clear  = x_hot[OP_NEG] || x_hot[OP_NEGN] || x_hot[OP_ABSN] || x_hot[OP_DECN];

  always_comb begin
    a_keep    = !(x_hot[OP_LD] || x_hot[OP_LDQ]);
    a_invert  = x_hot[OP_NEG] || (x_hot[OP_ABSN] && acc[63]) || (x_hot[OP_NEGN] && n_flag);
    carry     = (x_hot[OP_LDQ] && round_up) || (x_hot[OP_ADDR] && !acc[63]) || x_hot[OP_SUB] ||
                x_hot[OP_CMPLT] || a_invert || (x_hot[OP_DECN] && !n_flag);
    operand_a = (a_keep ? acc : 64'sd0) ^ {64{a_invert}};
    operand_b = (b_clear ? 64'sd0 : x_bus | x_steady) ^ {64{b_invert}};
  end

  always_ff @(posedge clk) begin
    addend_a     <= operand_a;
    addend_b     <= operand_b;
    addend_carry <= carry;
  end

  assign sum = addend_a + addend_b + 64'(addend_carry);

  // ACCUMULATOR
  // Only one multiplexer follows the adder. The shifts and the wrap are
  // picked from registered selects, and SHRC takes its direction from cnt a
  // cycle late, which its count load allows.
  logic               shift_right, acc_write, count_right;
  logic signed [63:0] acc_moved;

  always_ff @(posedge clk)
    count_right <= !shift_count[7];

  assign shift_right = x_class[4] || (x_hot[OP_SHRC] && count_right);
  logic alu_write;                      // second cycle of an ALU operation that runs

  always_ff @(posedge clk)
    alu_write <= x_run && x_first && (alu_op || x_class[3]);

  assign acc_write   = alu_write || (x_step && x_class[7]);

  always_comb
    for (int i = 0; i < 64; i++)
      if (x_class[3])
        acc_moved[i] = acc[i < 24 ? i : 23];
      else if (shift_right)
        acc_moved[i] = acc[i < 63 ? i + 1 : 63];
      else
        acc_moved[i] = i > 0 ? acc[i - 1] : 1'b0;

  // SEQUENCE
  logic [7:0] entry;

  always_comb
    if (measure)        entry = A_MEASURE;
    else if (registers) entry = A_REGISTERS;
    else if (late)      entry = A_LATE;
    else                entry = A_INIT;

  awg_cal_rom u_rom (
    .clk     (clk),
    .enable  (advance),
    .address (pc),
    .word    (rom_word),
    .select  (rom_select)
  );

  // A reset or an abort takes effect a cycle late, which no job can follow
  // that closely, so it stays out of the register enables.
  logic stop, start_job, move;

  always_ff @(posedge clk)
    stop <= rst || abort;

  // A branch or an empty pipeline never holds, so advance is high then and
  // the pipeline registers may take their don't-care values.
  assign start_job = init || measure || registers || late;
  assign move      = advance;

  // Control
  always_ff @(posedge clk)
    if (stop) begin
      running         <= 1'b0;
      valid           <= 1'b0;
      fetch_valid     <= 1'b0;
      rom_valid       <= 1'b0;
      ir_valid        <= 1'b0;
      x_valid         <= 1'b0;
    end else if (start_job) begin
      running         <= 1'b1;
      pc              <= entry;
      fetch_valid     <= 1'b0;
      rom_valid       <= 1'b0;
      ir_valid        <= 1'b0;
      x_valid         <= 1'b0;
    end else if (running) begin
      if (x_branch) begin
        pc          <= x_hot[OP_RET] ? return_pc : x.imm[7:0];
        fetch_valid <= 1'b0;
        rom_valid   <= 1'b0;
        ir_valid    <= 1'b0;
        x_valid     <= 1'b0;
        if (x_hot[OP_CALL])
          return_pc <= x_pc + 1'b1;
        if (x_hot[OP_END])
          running <= 1'b0;
      end else if (advance) begin
        pc          <= pc + 1'b1;
        fetch_valid <= 1'b1;
        rom_valid   <= fetch_valid;
        ir_valid    <= rom_valid;
        x_valid     <= ir_valid;
      end else if (hazard) begin
        x_valid <= 1'b0;
      end
      if (x_run && x_hot[OP_SETV]) valid <= 1'b1;
      if (x_run && x_hot[OP_CLRV]) valid <= 1'b0;
    end

  // Job and settings
  always_ff @(posedge clk) begin
    if (start_job)
      job_half <= measure && half;
    else if (x_run && x_hot[OP_SETHALF])
      job_half <= 1'b1;
    if (measure) begin
      snap_cr   <= cross_re;
      snap_ci   <= cross_im;
      snap_pa   <= power_a;
      snap_pb   <= power_b;
      job_defer <= defer;
      job_delay <= delay_step;
      job_phase <= phase_step;
      job_tone  <= tone;
      job_lane  <= lane;
    end
  end

  // Pipeline registers
  always_ff @(posedge clk)
    if (move) begin
      fetch_pc    <= pc;
      rom_pc      <= fetch_pc;
      ir          <= rom_word;
      ir_address  <= rom_address;
      ir_source   <= rom_source;
      ir_steady   <= rom_steady;
      ir_holds    <= rom_holds;
      for (int k = 0; k < JOB_CONDITIONS / 2; k++)
        ir_job_fail[k] <= (rom_select[2 * k] && !job_flags[2 * k]) ||
                          (rom_select[2 * k + 1] && !job_flags[2 * k + 1]);
      ir_flag_select   <= rom_select[JOB_CONDITIONS +: FLAG_CONDITIONS];
      ir_pc       <= rom_pc;
      x           <= ir;
      x_hot       <= ir_hot;
      x_class     <= ir_class;
      x_pc        <= ir_pc;
      x_bus       <= bus;
      x_steady    <= steady;
      x_condition <= condition;
      x_address   <= ir_address;
      x_first     <= 1'b1;
      x_second    <= 1'b0;
    end else begin
      x_first  <= 1'b0;
      x_second <= x_first;
    end

  always_ff @(posedge clk)
    if (stop || start_job) begin
      hold   <= 1'b0;
      hazard <= 1'b0;
    end else if (move) begin
      hold   <= ir_valid && ir_holds;
      hazard <= rom_word.after_store && rom_valid && ir_valid;
    end else begin
      hold   <= x_valid && ((x_first && x_class[6]) || (x_second && unit_op));
      hazard <= 1'b0;
    end

  always_ff @(posedge clk) begin
    mul_start    <= x_valid && x_first && x_hot[OP_MULGO];
    div_start    <= x_valid && x_first && x_hot[OP_DIVGO];
    cordic_start <= x_valid && x_first && x_hot[OP_CORGO];
    filter_start <= x_valid && x_first && x_hot[OP_LATEGO];
  end

  // Execute
  always_ff @(posedge clk) begin
    if (acc_write)
      acc <= alu_op ? sum : acc_moved;

    if (x_run) begin
      if ((x_hot[OP_ABSN] || x_hot[OP_SETN]) && x_first) n_flag <= acc[63];
      if (x_hot[OP_CMPLT] && !x_first)   c_flag <= sum[63];
      if (x_hot[OP_CMPP] && !x_first)    c_flag <= sum[63] || product_high;
      if (x_hot[OP_LDE])                 exponent <= x.imm[7:0];
      if (x_hot[OP_CLRIDX]) begin
        index      <= '0;
        index_zero <= 1'b1;
      end
      if (x_hot[OP_INC]) begin
        index      <= index + 1'b1;
        index_zero <= index == 3'd7;
      end
    end

    // Shift counts, bit length less count
    if (length_done) begin
      shift_count <= x_hot[OP_TOP] && !excess_positive ? 8'sd0 : excess;
      if (x_hot[OP_TOP] && excess_positive)
        exponent <= exponent_topped;
    end

    if (x_valid && repeat_op && x_second)
      repeat_count <= count_q;
    else if (x_step)
      repeat_count <= repeat_count - 1'b1;

    if (stop || start_job || move)
      repeat_more <= 1'b0;
    else if (x_valid && repeat_op && x_second)
      repeat_more <= count_q != '0;
    else if (x_step)
      repeat_more <= repeat_count != 7'd1;

    length_done <= !stop && !start_job && !move && x_step && repeat_count == 7'd1 && length_op;
  end

  assign busy    = running;
  assign holding = measure;

  // UNITS
  // The multiplier takes its loads, shifts and operand a cycle late. Its start
  // comes later still, and the program reads p two instructions after MULSHR.
  logic               mul_load_a, mul_load_b, mul_load_x, mul_shift;
  logic signed [55:0] mul_value;

  always_ff @(posedge clk) begin
    product_high <= product[109:63] != '0;
    mul_load_a <= x_valid && x_hot[OP_MULA];
    mul_load_b <= x_valid && x_hot[OP_MULB];
    mul_load_x <= x_valid && x_hot[OP_MULX];
    mul_shift  <= x_step && (x_hot[OP_MULSHR] || x_hot[OP_MULSHRE]);
    mul_value  <= acc[55:0];
  end

  awg_cal_multiply u_multiply (
    .clk    (clk),
    .rst    (stop),
    .value  (mul_value),
    .load_a (mul_load_a),
    .load_b (mul_load_b),
    .load_x (mul_load_x),
    .start  (mul_start),
    .shift  (mul_shift),
    .busy   (mul_busy),
    .p      (product)
  );

  awg_divider #(
    .NUM_BITS (76),
    .DEN_BITS (32),
    .QUO_BITS (48)
  ) u_divider (
    .clk       (clk),
    .rst       (stop),
    .start     (div_start),
    .numerator ({acc[55:0], 20'd0}),
    .divisor   (x.imm[0] ? span_3 : span_2),
    .busy      (div_busy),
    .quotient  (quotient),
    .round_up  (round_up)
  );

  awg_cordic u_cordic (
    .clk    (clk),
    .rst    (stop),
    .value  (acc[31:0]),
    .load_x (x_valid && x_hot[OP_CORX]),
    .load_y (x_valid && x_hot[OP_CORY]),
    .start  (cordic_start),
    .flip   (n_flag),
    .busy   (cordic_busy),
    .angle  (angle)
  );

  awg_cal_late u_filter (
    .clk         (clk),
    .rst         (stop),
    .start       (filter_start),
    .d64         (acc[10:0]),
    .ftw         (freq),
    .busy        (filter_busy),
    .response_re (response_re),
    .response_im (response_im)
  );

  // STORES
  // Register file, DELAY values and the two halves of every correction word,
  // each with one write port so that it maps to distributed RAM.
  logic [10:0] delay_register [8];
  logic [15:0] word_early [8];
  logic [15:0] word_late [8];
  logic [2:0]  word_slot;
  logic        word_late_half;

  always_comb begin
    case (x.count[1:0])
      2'd1:    word_slot = variant_b ? {1'b0, job_lane[2:1]} : job_lane;
      2'd2:    word_slot = {1'b1, job_lane[2:1]};
      default: word_slot = 3'd0;
    endcase
    case (x.count[3:2])
      2'd1:    word_late_half = 1'b0;
      2'd2:    word_late_half = 1'b1;
      default: word_late_half = job_half;
    endcase
  end

  always_ff @(posedge clk) begin
    if (x_run && x_hot[OP_ST])
      rf[x_address] <= acc;
    if (x_run && x_hot[OP_WDELAY])
      delay_register[index] <= acc[10:0];
    if (x_run && x_hot[OP_WWORD] && !word_late_half)
      word_early[word_slot] <= acc[15:0];
    if (x_run && x_hot[OP_WWORD] && word_late_half)
      word_late[word_slot] <= acc[15:0];
  end

  assign delay_value = delay_register[delay_lane];
  assign word_value  = {word_late[word_index], word_early[word_index]};

endmodule
