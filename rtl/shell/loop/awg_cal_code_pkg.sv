// Instruction set and program of the calibration arithmetic.
package awg_cal_code_pkg;

  // OPERATIONS
  // ALU operations write the 64-bit accumulator, others act on the units, the
  // register file and the sequence. Shifts, TOP, NORM and the unit operations
  // always run, whatever their condition, and all but the loads hold the pipeline.
  typedef enum logic [5:0] {
    OP_NOP,
    OP_LD,          // acc = bus
    OP_LDQ,         // acc = quotient + rounding bit
    OP_ADD,         // acc += bus
    OP_ADDR,        // acc += bus + (acc >= 0), with bus = 2^(k-1) - 1 before a shift by k
    OP_SUB,         // acc -= bus
    OP_NEG,         // acc = -acc
    OP_NEGN,        // acc = -acc when n
    OP_WRAP,        // acc modulo 2^24, signed
    OP_ABSN,        // n = acc < 0, acc = |acc|
    OP_DECN,        // acc -= n
    OP_SETN,        // n = acc < 0
    OP_CMPLT,       // c = acc < bus
    OP_CMPP,        // c = p >= acc, p the whole product
    OP_SHR,         // acc >>>= 1, count times
    OP_SHL,         // acc <<= 1, count times
    OP_SHRC,        // acc >>>= cnt, or <<= -cnt
    OP_SHRNE,       // acc >>>= -e while e is below zero
    OP_TOP,         // cnt = max(0, bit length of acc - count), e += imm cnt
    OP_NORM,        // cnt = bit length of acc - count
    OP_LDE,         // e = imm
    OP_MULA,        // multiplicand = acc
    OP_MULB,        // multiplier = acc, high half of p = 0
    OP_MULX,        // high half of p = acc
    OP_MULGO,       // p = x + a b
    OP_MULSHR,      // p >>>= 1, count times
    OP_MULSHRE,     // p >>>= e while e is above zero
    OP_DIVGO,       // quotient of acc 2^20 by F2 - F1 (imm 0) or F3 - F1 (imm 1)
    OP_CORX,
    OP_CORY,
    OP_CORGO,       // angle of cx + j cy, half a turn added when n
    OP_LATEGO,      // filter response at D64 = acc
    OP_ST,          // register = acc
    OP_WDELAY,      // DELAY of lane index = acc
    OP_WWORD,       // correction half = acc, index and half chosen by count
    OP_SETV,
    OP_CLRV,
    OP_CLRIDX,
    OP_INC,         // index += 1
    OP_SETHALF,
    OP_JMP,
    OP_CALL,
    OP_RET,
    OP_END
  } op_t;

  // BUS SOURCES
  typedef enum logic [3:0] {
    SRC_RF,
    SRC_IMM,
    SRC_P,          // low 64 bits of the product
    SRC_CR,         // receiver results as taken
    SRC_CI,
    SRC_PA,
    SRC_PB,
    SRC_QUOTIENT,
    SRC_ANGLE,
    SRC_RESPONSE_RE,
    SRC_RESPONSE_IM,
    SRC_FREQ,
    SRC_SPAN        // F3 - F1
  } src_t;

  // CONDITIONS
  // The job conditions come first, in the order of their select bits.
  typedef enum logic [4:0] {
    C_PHASE_JOB,
    C_DELAY_JOB,
    C_TONE3,        // third tone of a delay lane
    C_SAME0,        // this measurement's tone equals tone j, j = 0..3
    C_SAME1,
    C_SAME2,
    C_SAME3,
    C_QLANE,        // Q lane of variant B
    C_QLANE_PAIRED, // Q lane of pairs 1 to 3
    C_LANE1_LATE,   // lane 1 in the late half
    C_HALF,
    C_DEFER,        // result check left to the late job
    C_N,
    C_C,
    C_ZERO,         // acc == 0
    C_BELOW30,      // acc < 2^30
    C_E_NEG,
    C_INDEX0,
    C_ALWAYS
  } cond_t;

  // The program ROM holds each condition one-hot in a word of its own: a set
  // bit names the job condition or flag that must hold.
  localparam int JOB_CONDITIONS  = 12;
  localparam int FLAG_CONDITIONS = 6;

  function automatic logic [17:0] condition_select(cond_t cond);
    return cond == C_ALWAYS ? 18'd0 : 18'd1 << cond;
  endfunction

  // REGISTER FILE
  // Blocks read by tone, lane or index start on a multiple of their size.
  typedef enum logic [1:0] {
    AT_BASE,
    AT_TONE,
    AT_LANE,
    AT_INDEX
  } mode_t;

  localparam logic [4:0] R_MISMATCH = 5'd0;    // 0..3 by tone, kept per tuning word
  localparam logic [4:0] R_PHASE_T  = 5'd4;    // 4..6 by tone, current lane
  localparam logic [4:0] R_MEASURED = 5'd7;
  localparam logic [4:0] R_DELAY    = 5'd8;    // 8..15 by lane, 1/4096 sample
  localparam logic [4:0] R_TOTAL    = 5'd16;
  localparam logic [4:0] R_LATE     = 5'd17;
  localparam logic [4:0] R_PAIR_I   = 5'd18;
  localparam logic [4:0] R_TARGET   = 5'd19;   // also the early angle of the late job
  localparam logic [4:0] R_CR       = 5'd20;
  localparam logic [4:0] R_CI       = 5'd21;
  localparam logic [4:0] R_PA       = 5'd22;
  localparam logic [4:0] R_PB       = 5'd23;
  localparam logic [4:0] R_T0       = 5'd24;
  localparam logic [4:0] R_T1       = 5'd25;
  localparam logic [4:0] R_PHASE    = 5'd26;
  localparam logic [4:0] R_DELAY0   = 5'd27;   // lane 0's DELAY

  // WWORD count field: index in 1:0, half in 3:2
  localparam logic [6:0] W_OWN       = 7'b000_0001;   // lane in A, pair in B, this job's half
  localparam logic [6:0] W_SKEW      = 7'b000_0010;   // CAL_SKEW of the pair, this job's half
  localparam logic [6:0] W_ZERO_EARLY = 7'b000_0100;
  localparam logic [6:0] W_ZERO_LATE  = 7'b000_1000;

  typedef struct packed {
    op_t                op;
    src_t               src;
    cond_t              cond;
    logic               invert;   // condition negated
    mode_t              mode;
    logic [4:0]         location;
    logic [6:0]         count;
    logic signed [23:0] imm;
  } instr_t;

  // The word as the ROM holds it. The condition has a word of its own, and
  // its place marks a read of the register that the word before stores,
  // which the hazard needs as the two move up. Valid neighbours in the
  // pipeline are always neighbours in the ROM, since a taken jump flushes.
  typedef struct packed {
    op_t                op;
    src_t               src;
    logic [3:0]         spare;
    logic               after_store;
    logic               invert;
    mode_t              mode;
    logic [4:0]         location;
    logic [6:0]         count;
    logic signed [23:0] imm;
  } rom_word_t;

  // ENCODING
  function automatic instr_t make(op_t op);
    instr_t i;
    i        = '0;
    i.op     = op;
    i.src    = SRC_IMM;
    i.cond   = C_ALWAYS;
    i.mode   = AT_BASE;
    return i;
  endfunction

  function automatic instr_t from(op_t op, src_t src);
    instr_t i;
    i     = make(op);
    i.src = src;
    return i;
  endfunction

  function automatic instr_t reg_op(op_t op, logic [4:0] location, mode_t mode = AT_BASE);
    instr_t i;
    i          = make(op);
    i.src      = SRC_RF;
    i.location = location;
    i.mode     = mode;
    return i;
  endfunction

  // Immediates are given as int and must fit 24 bits.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic instr_t value(op_t op, int number);
    instr_t i;
    i     = make(op);
    i.imm = 24'(number);
    return i;
  endfunction

  function automatic instr_t times(op_t op, logic [6:0] number);
    instr_t i;
    i       = make(op);
    i.count = number;
    return i;
  endfunction

  function automatic instr_t counted(op_t op, logic [6:0] number, int step);
    instr_t i;
    i       = times(op, number);
    i.imm   = 24'(step);
    return i;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic instr_t go(op_t op, logic [7:0] label);
    instr_t i;
    i     = make(op);
    i.imm = 24'(label);
    return i;
  endfunction

  function automatic instr_t when(instr_t i, cond_t cond);
    instr_t j;
    j      = i;
    j.cond = cond;
    return j;
  endfunction

  function automatic instr_t unless(instr_t i, cond_t cond);
    instr_t j;
    j        = when(i, cond);
    j.invert = 1'b1;
    return j;
  endfunction

  // ENTRY POINTS AND LABELS
  localparam logic [7:0] A_INIT      = 8'd0;
  localparam logic [7:0] A_MEASURE   = 8'd8;
  localparam logic [7:0] A_HEALTH    = 8'd25;
  localparam logic [7:0] A_DELAY     = 8'd72;
  localparam logic [7:0] A_PHASE     = 8'd112;
  localparam logic [7:0] A_SKEW      = 8'd125;
  localparam logic [7:0] A_REGISTERS = 8'd144;
  localparam logic [7:0] A_REG_LOOP  = A_REGISTERS + 8'd6;
  localparam logic [7:0] A_LATE      = 8'd168;
  localparam logic [7:0] A_LATE_LOOP = A_LATE + 8'd1;
  localparam logic [7:0] A_LATE_2    = A_LATE + 8'd14;
  localparam logic [7:0] A_ANGLE     = 8'd200;
  localparam logic [7:0] A_ANGLE_0   = A_ANGLE + 8'd22;

  // PROGRAM
  // Each block follows the function of the model with the same name.
  // Immediates are 24-bit signed. Rules:
  // - conditions are decided as the instruction enters execute, so a
  //   conditional instruction never follows the one that sets its flag, and
  //   C_ZERO and C_BELOW30 leave three cycles after the write of acc;
  // - p is read two instructions after MULSHR or MULSHRE;
  // - a register read right after its write costs a bubble;
  // - an index-relative read sits three instructions after CLRIDX or INC.
  function automatic instr_t program_word(logic [7:0] address);
    case (address)
      // INIT: delay sum and lane 0's delay cleared, every check passed so far
      A_INIT + 8'd0: return value(OP_LD, 0);
      A_INIT + 8'd1: return reg_op(OP_ST, R_TOTAL);
      A_INIT + 8'd2: return reg_op(OP_ST, R_DELAY);
      A_INIT + 8'd3: return make(OP_SETV);
      A_INIT + 8'd4: return make(OP_END);

      // MEASURE: results into the register file, healthy(), cordic_angle()
      A_MEASURE + 8'd0:  return from(OP_LD, SRC_CR);
      A_MEASURE + 8'd1:  return reg_op(OP_ST, R_CR);
      A_MEASURE + 8'd2:  return from(OP_LD, SRC_CI);
      A_MEASURE + 8'd3:  return reg_op(OP_ST, R_CI);
      A_MEASURE + 8'd4:  return from(OP_LD, SRC_PA);
      A_MEASURE + 8'd5:  return reg_op(OP_ST, R_PA);
      A_MEASURE + 8'd6:  return from(OP_LD, SRC_PB);
      A_MEASURE + 8'd7:  return reg_op(OP_ST, R_PB);
      A_MEASURE + 8'd8:  return unless(go(OP_CALL, A_HEALTH), C_DEFER);
      A_MEASURE + 8'd9:  return go(OP_CALL, A_ANGLE);
      A_MEASURE + 8'd10: return when(go(OP_JMP, A_PHASE), C_PHASE_JOB);
      A_MEASURE + 8'd11: return when(go(OP_JMP, A_DELAY), C_DELAY_JOB);
      A_MEASURE + 8'd12: return when(reg_op(OP_ST, R_MISMATCH + 5'd0), C_SAME0);
      A_MEASURE + 8'd13: return when(reg_op(OP_ST, R_MISMATCH + 5'd1), C_SAME1);
      A_MEASURE + 8'd14: return when(reg_op(OP_ST, R_MISMATCH + 5'd2), C_SAME2);
      A_MEASURE + 8'd15: return when(reg_op(OP_ST, R_MISMATCH + 5'd3), C_SAME3);
      A_MEASURE + 8'd16: return make(OP_END);

      // HEALTH: healthy() of R_CR, R_CI, R_PA, R_PB. |B|^2 and |A|^2 to
      // their 18-bit tops, e = sb + sa - 6 - 2 sc
      A_HEALTH + 8'd0:  return reg_op(OP_LD, R_PB);
      A_HEALTH + 8'd1:  return value(OP_LDE, -6);
      A_HEALTH + 8'd2:  return counted(OP_TOP, 7'd18, 1);
      A_HEALTH + 8'd3:  return when(make(OP_CLRV), C_BELOW30);
      A_HEALTH + 8'd4:  return make(OP_SHRC);
      A_HEALTH + 8'd5:  return make(OP_MULB);
      A_HEALTH + 8'd6:  return reg_op(OP_LD, R_PA);
      A_HEALTH + 8'd7:  return counted(OP_TOP, 7'd18, 1);
      A_HEALTH + 8'd8:  return when(make(OP_CLRV), C_BELOW30);
      A_HEALTH + 8'd9:  return make(OP_SHRC);
      A_HEALTH + 8'd10: return make(OP_MULA);
      A_HEALTH + 8'd11: return make(OP_MULGO);
      A_HEALTH + 8'd12: return from(OP_LD, SRC_P);
      A_HEALTH + 8'd13: return reg_op(OP_ST, R_T1);
      A_HEALTH + 8'd14: return times(OP_SHL, 7'd6);
      A_HEALTH + 8'd15: return reg_op(OP_SUB, R_T1);
      A_HEALTH + 8'd16: return reg_op(OP_ST, R_T1);                 // 63 pa pb

      // re and im share the shift of re
      A_HEALTH + 8'd17: return reg_op(OP_LD, R_CR);
      A_HEALTH + 8'd18: return make(OP_ABSN);
      A_HEALTH + 8'd19: return counted(OP_TOP, 7'd18, -2);
      A_HEALTH + 8'd20: return make(OP_SHRC);
      A_HEALTH + 8'd21: return make(OP_MULA);
      A_HEALTH + 8'd22: return make(OP_MULB);
      A_HEALTH + 8'd23: return make(OP_MULGO);
      A_HEALTH + 8'd24: return from(OP_LD, SRC_P);
      A_HEALTH + 8'd25: return reg_op(OP_ST, R_T0);                 // re^2
      A_HEALTH + 8'd26: return reg_op(OP_LD, R_CI);
      A_HEALTH + 8'd27: return make(OP_ABSN);
      A_HEALTH + 8'd28: return make(OP_SHRC);
      A_HEALTH + 8'd29: return make(OP_MULA);
      A_HEALTH + 8'd30: return make(OP_MULB);
      A_HEALTH + 8'd31: return reg_op(OP_LD, R_T0);
      A_HEALTH + 8'd32: return make(OP_MULX);
      A_HEALTH + 8'd33: return make(OP_MULGO);                     // re^2 + im^2

      // re^2 + im^2 >= 63 pa pb 2^e: shift the product right by e, or
      // compare with floor((63 pa pb - 1) 2^e) + 1 when e is below zero
      A_HEALTH + 8'd34: return reg_op(OP_LD, R_T1);
      A_HEALTH + 8'd35: return make(OP_MULSHRE);
      A_HEALTH + 8'd36: return when(value(OP_SUB, 1), C_E_NEG);
      A_HEALTH + 8'd37: return make(OP_SHRNE);
      A_HEALTH + 8'd38: return when(value(OP_ADD, 1), C_E_NEG);
      A_HEALTH + 8'd39: return from(OP_CMPP, SRC_P);
      A_HEALTH + 8'd40: return make(OP_NOP);
      A_HEALTH + 8'd41: return unless(make(OP_CLRV), C_C);
      A_HEALTH + 8'd42: return make(OP_RET);

      // DELAY: relative(), then coarse_delay() and fine_delay() after F3
      A_DELAY + 8'd0:  return reg_op(OP_SUB, R_MISMATCH, AT_TONE);
      A_DELAY + 8'd1:  return make(OP_WRAP);
      A_DELAY + 8'd2:  return reg_op(OP_ST, R_PHASE_T, AT_TONE);
      A_DELAY + 8'd3:  return unless(make(OP_END), C_TONE3);
      A_DELAY + 8'd4:  return reg_op(OP_LD, R_PHASE_T + 5'd1);
      A_DELAY + 8'd5:  return reg_op(OP_SUB, R_PHASE_T);
      A_DELAY + 8'd6:  return make(OP_WRAP);                       // slope
      A_DELAY + 8'd7:  return make(OP_NEG);
      A_DELAY + 8'd8:  return make(OP_ABSN);
      A_DELAY + 8'd9:  return value(OP_DIVGO, 0);
      A_DELAY + 8'd10: return from(OP_LDQ, SRC_QUOTIENT);
      A_DELAY + 8'd11: return make(OP_NEGN);                // coarse
      A_DELAY + 8'd12: return make(OP_MULA);
      A_DELAY + 8'd13: return make(OP_SETN);
      A_DELAY + 8'd14: return from(OP_LD, SRC_SPAN);
      A_DELAY + 8'd15: return make(OP_MULB);

      // x = measured 2^20 + 2^19 - (coarse < 0) folds the rounding of
      // coarse (F3 - F1) / 2^20 and the sum with measured into one product
      A_DELAY + 8'd16: return reg_op(OP_LD, R_PHASE_T + 5'd2);
      A_DELAY + 8'd17: return reg_op(OP_SUB, R_PHASE_T);
      A_DELAY + 8'd18: return make(OP_WRAP);                       // measured
      A_DELAY + 8'd19: return reg_op(OP_ST, R_MEASURED);
      A_DELAY + 8'd20: return times(OP_SHL, 7'd20);
      A_DELAY + 8'd21: return value(OP_ADD, 1 << 19);
      A_DELAY + 8'd22: return make(OP_DECN);
      A_DELAY + 8'd23: return make(OP_MULX);
      A_DELAY + 8'd24: return make(OP_MULGO);
      A_DELAY + 8'd25: return times(OP_MULSHR, 7'd20);
      A_DELAY + 8'd26: return make(OP_NOP);
      A_DELAY + 8'd27: return from(OP_LD, SRC_P);                     // measured - predicted
      A_DELAY + 8'd28: return value(OP_ADDR, (1 << 23) - 1);
      A_DELAY + 8'd29: return times(OP_SHR, 7'd24);
      A_DELAY + 8'd30: return times(OP_SHL, 7'd24);
      A_DELAY + 8'd31: return reg_op(OP_SUB, R_MEASURED);             // unwrapped, sign changed
      A_DELAY + 8'd32: return make(OP_ABSN);
      A_DELAY + 8'd33: return value(OP_DIVGO, 1);
      A_DELAY + 8'd34: return from(OP_LDQ, SRC_QUOTIENT);
      A_DELAY + 8'd35: return make(OP_NEGN);                // fine
      A_DELAY + 8'd36: return reg_op(OP_ST, R_DELAY, AT_LANE);
      A_DELAY + 8'd37: return reg_op(OP_ADD, R_TOTAL);
      A_DELAY + 8'd38: return reg_op(OP_ST, R_TOTAL);
      A_DELAY + 8'd39: return make(OP_END);

      // PHASE: phase against lane 0, then nco_value() or skew_value()
      A_PHASE + 8'd0:  return reg_op(OP_SUB, R_MISMATCH + 5'd3);
      A_PHASE + 8'd1:  return when(value(OP_ADD, 1 << 22), C_QLANE);
      A_PHASE + 8'd2:  return when(reg_op(OP_ADD, R_LATE), C_HALF);
      A_PHASE + 8'd3:  return make(OP_WRAP);
      A_PHASE + 8'd4:  return reg_op(OP_ST, R_PHASE);
      A_PHASE + 8'd5:  return when(go(OP_JMP, A_SKEW), C_QLANE);
      A_PHASE + 8'd6:  return make(OP_NEG);
      A_PHASE + 8'd7:  return value(OP_ADDR, 127);
      A_PHASE + 8'd8:  return times(OP_SHR, 7'd8);
      A_PHASE + 8'd9:  return times(OP_WWORD, W_OWN);
      A_PHASE + 8'd10: return reg_op(OP_LD, R_PHASE);
      A_PHASE + 8'd11: return reg_op(OP_ST, R_PAIR_I);
      A_PHASE + 8'd12: return make(OP_END);

      // x = 2^23 - (-e < 0) folds the rounding of -e 205887 / 2^24
      A_SKEW + 8'd0:  return when(reg_op(OP_SUB, R_PAIR_I), C_QLANE_PAIRED);
      A_SKEW + 8'd1:  return when(reg_op(OP_SUB, R_LATE), C_LANE1_LATE);
      A_SKEW + 8'd2:  return make(OP_WRAP);
      A_SKEW + 8'd3:  return make(OP_NEG);
      A_SKEW + 8'd4:  return make(OP_MULA);
      A_SKEW + 8'd5:  return make(OP_SETN);
      A_SKEW + 8'd6:  return value(OP_LD, 205887);
      A_SKEW + 8'd7:  return make(OP_MULB);
      A_SKEW + 8'd8:  return value(OP_LD, 1 << 22);
      A_SKEW + 8'd9:  return value(OP_ADD, 1 << 22);
      A_SKEW + 8'd10: return make(OP_DECN);
      A_SKEW + 8'd11: return make(OP_MULX);
      A_SKEW + 8'd12: return make(OP_MULGO);
      A_SKEW + 8'd13: return times(OP_MULSHR, 7'd24);
      A_SKEW + 8'd14: return make(OP_NOP);
      A_SKEW + 8'd15: return from(OP_LD, SRC_P);
      A_SKEW + 8'd16: return times(OP_WWORD, W_SKEW);
      A_SKEW + 8'd17: return make(OP_END);

      // REGISTERS: delay_registers() and the clamp
      A_REGISTERS + 8'd0:  return make(OP_CLRIDX);
      A_REGISTERS + 8'd1:  return reg_op(OP_LD, R_TOTAL);
      A_REGISTERS + 8'd2:  return value(OP_ADDR, 255);
      A_REGISTERS + 8'd3:  return times(OP_SHR, 7'd9);
      A_REGISTERS + 8'd4:  return times(OP_SHL, 7'd6);
      A_REGISTERS + 8'd5:  return reg_op(OP_ST, R_TARGET);
      A_REG_LOOP + 8'd0:  return reg_op(OP_LD, R_TARGET);
      A_REG_LOOP + 8'd1:  return reg_op(OP_SUB, R_DELAY, AT_INDEX);
      A_REG_LOOP + 8'd2:  return value(OP_ADDR, 31);
      A_REG_LOOP + 8'd3:  return times(OP_SHR, 7'd6);
      A_REG_LOOP + 8'd4:  return value(OP_CMPLT, -320);
      A_REG_LOOP + 8'd5:  return make(OP_NOP);
      A_REG_LOOP + 8'd6:  return when(make(OP_CLRV), C_C);
      A_REG_LOOP + 8'd7:  return when(value(OP_LD, -320), C_C);
      A_REG_LOOP + 8'd8:  return value(OP_CMPLT, 640);
      A_REG_LOOP + 8'd9:  return make(OP_NOP);
      A_REG_LOOP + 8'd10: return unless(make(OP_CLRV), C_C);
      A_REG_LOOP + 8'd11: return unless(value(OP_LD, 639), C_C);
      A_REG_LOOP + 8'd12: return make(OP_WDELAY);
      A_REG_LOOP + 8'd13: return when(reg_op(OP_ST, R_DELAY0), C_INDEX0);
      A_REG_LOOP + 8'd14: return make(OP_INC);
      A_REG_LOOP + 8'd15: return make(OP_NOP);
      A_REG_LOOP + 8'd16: return unless(go(OP_JMP, A_REG_LOOP), C_INDEX0);
      A_REG_LOOP + 8'd17: return make(OP_END);

      // LATE: the result check left by the delay step, then late_error(),
      // filter_phase() of the early half and then the late half
      A_LATE + 8'd0:       return go(OP_CALL, A_HEALTH);
      A_LATE_LOOP + 8'd0:  return reg_op(OP_LD, R_DELAY0);
      A_LATE_LOOP + 8'd1:  return value(OP_ADD, 512);
      A_LATE_LOOP + 8'd2:  return when(value(OP_ADD, 32), C_HALF);
      A_LATE_LOOP + 8'd3:  return make(OP_LATEGO);
      A_LATE_LOOP + 8'd4:  return from(OP_LD, SRC_RESPONSE_RE);
      A_LATE_LOOP + 8'd5:  return reg_op(OP_ST, R_CR);
      A_LATE_LOOP + 8'd6:  return from(OP_LD, SRC_RESPONSE_IM);
      A_LATE_LOOP + 8'd7:  return reg_op(OP_ST, R_CI);
      A_LATE_LOOP + 8'd8:  return go(OP_CALL, A_ANGLE);
      A_LATE_LOOP + 8'd9:  return when(go(OP_JMP, A_LATE_2), C_HALF);
      A_LATE_LOOP + 8'd10: return reg_op(OP_ST, R_TARGET);
      A_LATE_LOOP + 8'd11: return make(OP_SETHALF);
      A_LATE_LOOP + 8'd12: return go(OP_JMP, A_LATE_LOOP);
      A_LATE_2 + 8'd0:  return reg_op(OP_SUB, R_TARGET);
      A_LATE_2 + 8'd1:  return reg_op(OP_ST, R_T0);
      A_LATE_2 + 8'd2:  return from(OP_LD, SRC_FREQ);
      A_LATE_2 + 8'd3:  return value(OP_ADDR, 255);
      A_LATE_2 + 8'd4:  return times(OP_SHR, 7'd9);
      A_LATE_2 + 8'd5:  return reg_op(OP_ADD, R_T0);
      A_LATE_2 + 8'd6:  return make(OP_WRAP);
      A_LATE_2 + 8'd7:  return reg_op(OP_ST, R_LATE);
      A_LATE_2 + 8'd8:  return make(OP_NEG);
      A_LATE_2 + 8'd9:  return value(OP_ADDR, 127);
      A_LATE_2 + 8'd10: return times(OP_SHR, 7'd8);
      A_LATE_2 + 8'd11: return times(OP_WWORD, W_ZERO_LATE);
      A_LATE_2 + 8'd12: return value(OP_LD, 0);
      A_LATE_2 + 8'd13: return times(OP_WWORD, W_ZERO_EARLY);
      A_LATE_2 + 8'd14: return make(OP_END);

      // ANGLE: cordic_angle() of R_CR + j R_CI into acc. The magnitude
      // decides the shift, then both parts are shifted alike and a left
      // half-plane vector is turned by half a turn.
      A_ANGLE + 8'd0:  return reg_op(OP_LD, R_CR);
      A_ANGLE + 8'd1:  return make(OP_ABSN);
      A_ANGLE + 8'd2:  return reg_op(OP_ST, R_T0);
      A_ANGLE + 8'd3:  return reg_op(OP_LD, R_CI);
      A_ANGLE + 8'd4:  return make(OP_ABSN);
      A_ANGLE + 8'd5:  return reg_op(OP_CMPLT, R_T0);
      A_ANGLE + 8'd6:  return make(OP_NOP);
      A_ANGLE + 8'd7:  return when(reg_op(OP_LD, R_T0), C_C);
      A_ANGLE + 8'd8:  return times(OP_NORM, 7'd29);
      A_ANGLE + 8'd9:  return when(go(OP_JMP, A_ANGLE_0), C_ZERO);
      A_ANGLE + 8'd10: return reg_op(OP_LD, R_CR);
      A_ANGLE + 8'd11: return make(OP_SHRC);
      A_ANGLE + 8'd12: return make(OP_SETN);
      A_ANGLE + 8'd13: return make(OP_NEGN);
      A_ANGLE + 8'd14: return make(OP_CORX);
      A_ANGLE + 8'd15: return reg_op(OP_LD, R_CI);
      A_ANGLE + 8'd16: return make(OP_SHRC);
      A_ANGLE + 8'd17: return make(OP_NEGN);
      A_ANGLE + 8'd18: return make(OP_CORY);
      A_ANGLE + 8'd19: return make(OP_CORGO);
      A_ANGLE + 8'd20: return from(OP_LD, SRC_ANGLE);
      A_ANGLE + 8'd21: return make(OP_RET);
      A_ANGLE_0 + 8'd0: return value(OP_LD, 0);
      A_ANGLE_0 + 8'd1: return make(OP_RET);

      default: return make(OP_END);
    endcase
  endfunction

  // Field positions of an instruction, shared by both words. The ROM image is
  // built by constant functions, and Icarus refuses a member select of a local
  // struct there, so these two functions select fields by position.
  localparam int AT_IMM      = 0;
  localparam int AT_COUNT    = AT_IMM + 24;
  localparam int AT_LOCATION = AT_COUNT + 7;
  localparam int AT_MODE     = AT_LOCATION + 5;
  localparam int AT_COND     = AT_MODE + $bits(mode_t) + 1;
  localparam int AT_SRC      = AT_COND + $bits(cond_t);
  localparam int AT_OP       = AT_SRC + $bits(src_t);

  // An indexed address on either side counts as the same register.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic rom_word_t rom_entry(logic [7:0] address);
    logic [$bits(instr_t)-1:0] here, ahead;
    logic                      after_store;
    here        = program_word(address);
    ahead       = program_word(address - 8'd1);
    after_store = address != 8'd0 && ahead[AT_OP +: $bits(op_t)] == OP_ST &&
                  here[AT_SRC +: $bits(src_t)] == SRC_RF &&
                  (here[AT_LOCATION +: 5] == ahead[AT_LOCATION +: 5] ||
                   here[AT_MODE +: $bits(mode_t)] != AT_BASE || ahead[AT_MODE +: $bits(mode_t)] != AT_BASE);
    here[AT_COND +: $bits(cond_t)] = $bits(cond_t)'(after_store);
    return rom_word_t'(here);
  endfunction

  function automatic logic [17:0] rom_condition(logic [7:0] address);
    logic [$bits(instr_t)-1:0] here;
    here = program_word(address);
    return condition_select(cond_t'(here[AT_COND +: $bits(cond_t)]));
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
