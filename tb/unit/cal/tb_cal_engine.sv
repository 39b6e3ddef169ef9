// Calibration engine against the model's measurement sequence, with a region and receiver model.
module tb_cal_engine;

  localparam int LANES            = 8;
  localparam int MAX_RUNS         = 8;
  localparam int MAX_MEASUREMENTS = 48;
  localparam int COMMON_SLOT      = 13;
  localparam int ABORT_LIMIT      = 500;      // cycles from abort to the fall of busy
  localparam int STALL_LIMIT      = 20000;    // cycles without a transfer, measurement or done
  localparam int CYCLE_LIMIT      = 2000000;
  localparam int PLAY_TAIL        = 2;        // cycles play may stay high after rx_done
  localparam int ABORT_PLAY_TAIL  = 4;
  localparam int POKE_CYCLES      = 60;
  localparam int TAIL_CYCLES      = 200;
  localparam int MAX_REPORTS      = 12;
  localparam int MAX_PLANTS       = 8;        // overrange samples placed per run

  // REGION OFFSETS
  localparam logic [14:0] O_DELAY    = 15'h1000;
  localparam logic [14:0] O_NCO      = 15'h1001;
  localparam logic [14:0] O_CAL_FTW  = 15'h1002;
  localparam logic [14:0] O_CAL_AMP  = 15'h1003;
  localparam logic [14:0] O_DELAY_Q  = 15'h1008;
  localparam logic [14:0] O_CAL_SKEW = 15'h100C;
  localparam logic [14:0] O_CAL_MODE = 15'h0001;

  // EVENTS
  localparam int EV_NONE = 0, EV_ABORT = 1, EV_RESET = 2;
  localparam int AT_SETUP = 0, AT_MEASURE = 1, AT_FINAL = 2;

  logic clk = 1'b0;
  always #4 clk = ~clk;

  // DUT
  logic               rst = 1'b1;
  logic               start = 1'b0, abort = 1'b0;
  logic               busy, done, ok;
  logic [3:0]         variant = 4'hA;
  logic [31:0]        tone_1 = '0, tone_2 = '0, tone_3 = '0, freq = '0;
  logic [15:0]        level = '0, count = '0;
  logic [7:0]         settle = '0;
  logic [2:0]         loop_sel;
  logic               shot_start, late_half, play;
  logic               rx_start;
  logic [7:0]         rx_settle;
  logic [15:0]        rx_count;
  logic               rx_done = 1'b0;
  logic signed [53:0] cross_re = '0, cross_im = '0;
  logic [52:0]        power_a = '0, power_b = '0;
  logic               bm_valid, bm_write;
  logic               bm_ready = 1'b0;
  logic [19:0]        bm_addr;
  logic [31:0]        bm_wdata;
  logic               bm_rvalid = 1'b0;
  logic [31:0]        bm_rdata = '0;
  logic               adc_valid = 1'b0;
  logic [1:0]         adc_or = '0;
  logic [1:0]         fail_cause;

  awg_cal_engine dut (
    .clk, .rst, .start, .abort, .busy, .done, .ok, .fail_cause, .variant,
    .tone_1, .tone_2, .tone_3, .freq, .level, .count, .settle,
    .loop_sel, .shot_start, .late_half, .play,
    .rx_start, .rx_settle, .rx_count, .rx_done, .cross_re, .cross_im, .power_a, .power_b,
    .adc_valid, .adc_or,
    .bm_valid, .bm_ready, .bm_write, .bm_addr, .bm_wdata, .bm_rvalid, .bm_rdata
  );

  // CASE
  string       case_name = "?";
  int          ready_percent, burst_permille, latency_min, latency_max, rx_min, rx_max;
  logic [31:0] random_state;
  int          pokes;
  int          run_count = 0;
  int          run_gap      [MAX_RUNS];
  int          event_kind   [MAX_RUNS];
  int          event_place  [MAX_RUNS];
  int          event_index  [MAX_RUNS];
  int          event_offset [MAX_RUNS];
  int          event_length [MAX_RUNS];
  logic [31:0] setting_raw  [MAX_RUNS][7];
  logic [31:0] setting_used [MAX_RUNS][7];
  int          measure_count [MAX_RUNS];
  logic [2:0]  m_sel   [MAX_RUNS][MAX_MEASUREMENTS];
  logic [31:0] m_ftw   [MAX_RUNS][MAX_MEASUREMENTS];
  logic        m_half  [MAX_RUNS][MAX_MEASUREMENTS];
  logic [53:0] m_re    [MAX_RUNS][MAX_MEASUREMENTS];
  logic [53:0] m_im    [MAX_RUNS][MAX_MEASUREMENTS];
  logic [52:0] m_pa    [MAX_RUNS][MAX_MEASUREMENTS];
  logic [52:0] m_pb    [MAX_RUNS][MAX_MEASUREMENTS];
  logic [31:0] m_corr  [MAX_RUNS][MAX_MEASUREMENTS][20];   // 8 delays, 8 NCO owners, 4 CAL_SKEW
  logic        out_valid [MAX_RUNS];
  logic [31:0] out_corr  [MAX_RUNS][20];

  // OVERRANGE PLAN
  bit          rx_follows = 1'b0;          // rx_done only after the last sample of the window
  bit          flood       [MAX_RUNS];     // every sample outside a window overranged
  int          out_cause   [MAX_RUNS];
  int          plant_count [MAX_RUNS];
  int          plant_measurement [MAX_RUNS][MAX_PLANTS];
  int          plant_sample      [MAX_RUNS][MAX_PLANTS];
  logic [1:0]  plant_bits        [MAX_RUNS][MAX_PLANTS];

  // REGION MODEL
  logic [31:0] regs     [logic [19:0]];
  logic [31:0] snapshot [logic [19:0]];

  function automatic logic [19:0] address(input int slot, input logic [14:0] offset);
    return 20'h80000 | 20'(slot << 15) | 20'(offset);
  endfunction

  function automatic int slots();
    return variant == 4'hB ? LANES / 2 : LANES;
  endfunction

  function automatic logic [31:0] read_reg(input logic [19:0] a);
    return regs.exists(a) ? regs[a] : 32'd0;
  endfunction

  function automatic logic [31:0] reg_mask(input logic [19:0] a);
    if (a == address(COMMON_SLOT, O_CAL_MODE))
      return 32'h1;
    if (a[14:0] == O_DELAY || a[14:0] == O_DELAY_Q)
      return 32'h7FF;
    if (a[14:0] == O_CAL_AMP)
      return 32'hFFFF;
    return 32'hFFFF_FFFF;
  endfunction

  function automatic bit writable(input logic [19:0] a);
    int slot = int'(a[18:15]);
    logic [14:0] offset = a[14:0];
    if (a[19] != 1'b1)
      return 0;
    if (slot == COMMON_SLOT)
      return offset == O_CAL_MODE;
    if (slot >= slots())
      return 0;
    if (offset inside {O_DELAY, O_NCO, O_CAL_FTW, O_CAL_AMP})
      return 1;
    return variant == 4'hB && (offset == O_DELAY_Q || offset == O_CAL_SKEW);
  endfunction

  // RANDOM NUMBERS
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int uniform(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // ERRORS
  int    errors = 0;
  int    now = 0;
  int    run = -1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR cycle %0d run %0d: %s", now, run, message);
  endfunction

  // CASE FILE
  string parse_error = "";

  function automatic logic [63:0] field(input int fd);
    logic [63:0] value;
    if ($fscanf(fd, "%h", value) != 1) begin
      if (parse_error == "")
        parse_error = "field missing";
      return '0;
    end
    return value;
  endfunction

  initial begin : parse
    string path, word;
    int fd, measurement, outcomes;
    logic [19:0] a;
    if (!$value$plusargs("case=%s", path))
      path = "";
    fd = 0;
    if (path != "")
      fd = $fopen(path, "r");
    if (fd == 0)
      parse_error = {"cannot open case file '", path, "'"};
    measurement = 0;
    outcomes = 0;
    while (parse_error == "" && $fscanf(fd, "%s", word) == 1) begin
      if (word == "case") begin
        void'($fscanf(fd, "%s", case_name));
      end else if (word == "variant") begin
        variant = 4'(field(fd));
      end else if (word == "bus") begin
        ready_percent  = int'(field(fd));
        burst_permille = int'(field(fd));
        latency_min    = int'(field(fd));
        latency_max    = int'(field(fd));
        rx_min         = int'(field(fd));
        rx_max         = int'(field(fd));
        random_state   = 32'(field(fd));
      end else if (word == "pokes") begin
        pokes = int'(field(fd));
      end else if (word == "receiver") begin
        rx_follows = 1'(field(fd));
      end else if (word == "register") begin
        a = 20'(field(fd));
        regs[a] = 32'(field(fd));
      end else if (word == "run") begin
        if (run_count == MAX_RUNS) begin
          parse_error = "too many runs";
          break;
        end
        run_gap[run_count]       = int'(field(fd));
        event_kind[run_count]    = int'(field(fd));
        event_place[run_count]   = int'(field(fd));
        event_index[run_count]   = int'(field(fd));
        event_offset[run_count]  = int'(field(fd));
        event_length[run_count]  = int'(field(fd));
        measure_count[run_count] = 0;
        flood[run_count]         = 1'b0;
        plant_count[run_count]   = 0;
        out_cause[run_count]     = -1;
        run_count++;
      end else if (word == "settings" && run_count > 0) begin
        for (int i = 0; i < 7; i++) setting_raw[run_count - 1][i] = 32'(field(fd));
      end else if (word == "expect" && run_count > 0) begin
        for (int i = 0; i < 7; i++) setting_used[run_count - 1][i] = 32'(field(fd));
      end else if (word == "measure" && run_count > 0) begin
        measurement = measure_count[run_count - 1];
        if (measurement == MAX_MEASUREMENTS) begin
          parse_error = "too many measurements";
          break;
        end
        m_sel[run_count - 1][measurement]  = 3'(field(fd));
        m_ftw[run_count - 1][measurement]  = 32'(field(fd));
        m_half[run_count - 1][measurement] = 1'(field(fd));
        m_re[run_count - 1][measurement]   = 54'(field(fd));
        m_im[run_count - 1][measurement]   = 54'(field(fd));
        m_pa[run_count - 1][measurement]   = 53'(field(fd));
        m_pb[run_count - 1][measurement]   = 53'(field(fd));
        for (int i = 0; i < 20; i++) m_corr[run_count - 1][measurement][i] = 32'(field(fd));
        measure_count[run_count - 1]++;
      end else if (word == "flood" && run_count > 0) begin
        flood[run_count - 1] = 1'(field(fd));
      end else if (word == "overrange" && run_count > 0) begin
        if (plant_count[run_count - 1] == MAX_PLANTS) begin
          parse_error = "too many overrange samples";
          break;
        end
        plant_measurement[run_count - 1][plant_count[run_count - 1]] = int'(field(fd));
        plant_sample[run_count - 1][plant_count[run_count - 1]]      = int'(field(fd));
        plant_bits[run_count - 1][plant_count[run_count - 1]]        = 2'(field(fd));
        plant_count[run_count - 1]++;
      end else if (word == "cause" && run_count > 0) begin
        out_cause[run_count - 1] = int'(field(fd));
      end else if (word == "outcome" && run_count > 0) begin
        out_valid[run_count - 1] = 1'(field(fd));
        for (int i = 0; i < 20; i++) out_corr[run_count - 1][i] = 32'(field(fd));
        outcomes++;
      end else if (word != "end") begin
        parse_error = {"unexpected keyword ", word};
      end
    end
    if (fd != 0)
      $fclose(fd);
    if (parse_error == "" && (run_count == 0 || outcomes != run_count))
      parse_error = "no runs or a run without outcome";
    for (int i = 0; i < run_count && parse_error == ""; i++)
      if (out_cause[i] < 0 || out_cause[i] > 2)
        parse_error = "a run without a valid cause";
    if (parse_error != "") begin
      $display("ERROR case file: %s", parse_error);
      $display("RESULT FAIL %s case file", case_name);
      $finish;
    end
  end

  // EXPECTED REGISTER CONTENTS
  function automatic logic [31:0] lane_delay(input logic [31:0] corr [20], input int lane);
    return corr[lane] & 32'h7FF;
  endfunction

  // Compares the kept registers (DELAY, NCO_OFFSET and in variant B DELAY_Q and CAL_SKEW) with a
  // set of corrections.
  function automatic void compare_corrections(input logic [31:0] corr [20], input string what);
    for (int slot = 0; slot < slots(); slot++) begin
      logic [31:0] want_delay, want_delay_q, want_nco, want_skew;
      if (variant == 4'hB) begin
        want_delay   = lane_delay(corr, 2 * slot);
        want_delay_q = lane_delay(corr, 2 * slot + 1);
        want_skew    = corr[16 + slot];
      end else begin
        want_delay   = lane_delay(corr, slot);
      end
      want_nco = corr[8 + slot];
      if (read_reg(address(slot, O_DELAY)) != want_delay) begin
        fail($sformatf("%s: slot %0d DELAY %03x, expected %03x", what, slot,
                       read_reg(address(slot, O_DELAY)), want_delay));
      end
      if (read_reg(address(slot, O_NCO)) != want_nco) begin
        fail($sformatf("%s: slot %0d NCO_OFFSET %08x, expected %08x", what, slot,
                       read_reg(address(slot, O_NCO)), want_nco));
      end
      if (variant == 4'hB) begin
        if (read_reg(address(slot, O_DELAY_Q)) != want_delay_q) begin
          fail($sformatf("%s: slot %0d DELAY_Q %03x, expected %03x", what, slot,
                         read_reg(address(slot, O_DELAY_Q)), want_delay_q));
          end
        if (read_reg(address(slot, O_CAL_SKEW)) != want_skew) begin
          fail($sformatf("%s: slot %0d CAL_SKEW %08x, expected %08x", what, slot,
                         read_reg(address(slot, O_CAL_SKEW)), want_skew));
          end
      end
    end
  endfunction

  function automatic void snapshot_corrections(output logic [31:0] corr [20]);
    for (int i = 0; i < 20; i++) corr[i] = '0;
    for (int slot = 0; slot < slots(); slot++) begin
      if (variant == 4'hB) begin
        corr[2 * slot]     = snapshot.exists(address(slot, O_DELAY)) ? snapshot[address(slot, O_DELAY)] : 0;
        corr[2 * slot + 1] = snapshot.exists(address(slot, O_DELAY_Q)) ? snapshot[address(slot, O_DELAY_Q)] : 0;
        corr[16 + slot]    = snapshot.exists(address(slot, O_CAL_SKEW)) ? snapshot[address(slot, O_CAL_SKEW)] : 0;
      end else begin
        corr[slot] = snapshot.exists(address(slot, O_DELAY)) ? snapshot[address(slot, O_DELAY)] : 0;
      end
      corr[8 + slot] = snapshot.exists(address(slot, O_NCO)) ? snapshot[address(slot, O_NCO)] : 0;
    end
  endfunction

  // RUN STATE
  typedef enum int {WAITING, ACTIVE, OVER} run_state_t;
  run_state_t  state = OVER;
  int          ready_cycle;          // first cycle a start may come
  int          measured;             // measurements seen in this run
  bit          measuring;            // between rx_start and rx_done of a measurement
  logic [2:0]  held_sel;
  logic [7:0]  held_settle;
  logic [15:0] held_count;
  int          play_until;
  int          transfers, final_writes;
  int          event_cycle;          // cycle of the pending abort or reset, -1 when none
  bit          aborted;
  int          abort_cycle;
  int          last_progress;
  int          total_measurements = 0, total_writes = 0, total_reads = 0;
  bit          finishing = 0;
  int          finish_cycle;

  // ADC MODEL
  int          sample_number;        // samples of the measurement so far
  int          window_first, window_last;
  bit          overrange_seen;       // an overrange sample inside a window of this run
  int          plants_driven;

  // RECEIVER MODEL
  int          rx_due = -1;
  int          rx_run, rx_measurement;

  // BUS MODEL
  int          read_due  [$];
  logic [31:0] read_data [$];
  int          last_read_due = 0;
  int          stall_left = 0;

  // PREVIOUS CYCLE
  logic        rst_last = 1'b1, start_last = 1'b0, busy_last = 1'b0, play_last = 1'b0;
  int          reset_until = 8;      // rst stays high up to this cycle

  task automatic begin_reset(input int first, input int length);
    event_cycle = -1;
    reset_until = first + length - 1;
    state       = OVER;
    measuring   = 1'b0;
  endtask

  // Region registers that a sample-domain reset clears.
  function automatic void clear_region();
    for (int slot = 0; slot < slots(); slot++) begin
      regs[address(slot, O_DELAY)]   = '0;
      regs[address(slot, O_NCO)]     = '0;
      regs[address(slot, O_CAL_FTW)] = '0;
      regs[address(slot, O_CAL_AMP)] = '0;
      if (variant == 4'hB)
        regs[address(slot, O_DELAY_Q)] = '0;
    end
    regs[address(COMMON_SLOT, O_CAL_MODE)] = '0;
  endfunction

  function automatic void check_measurement_registers(input int r, input int m);
    logic [31:0] corr [20];
    for (int i = 0; i < 20; i++) corr[i] = m_corr[r][m][i];
    compare_corrections(corr, $sformatf("measurement %0d", m));
    for (int slot = 0; slot < slots(); slot++) begin
      if (read_reg(address(slot, O_CAL_FTW)) != m_ftw[r][m])
        fail($sformatf("measurement %0d: slot %0d CAL_FTW %08x, expected %08x", m, slot,
                       read_reg(address(slot, O_CAL_FTW)), m_ftw[r][m]));
      if (read_reg(address(slot, O_CAL_AMP)) != (setting_used[r][4] & 32'hFFFF))
        fail($sformatf("measurement %0d: slot %0d CAL_AMP %04x, expected %04x", m, slot,
                       read_reg(address(slot, O_CAL_AMP)), setting_used[r][4]));
    end
    if (read_reg(address(COMMON_SLOT, O_CAL_MODE)) != 32'd1)
      fail($sformatf("measurement %0d: CAL_MODE not set", m));
  endfunction

  task automatic judge_done(input int r);
    logic [31:0] corr [20];
    logic [31:0] kept [20];
    snapshot_corrections(kept);
    for (int i = 0; i < 20; i++) corr[i] = out_corr[r][i];
    if (read_reg(address(COMMON_SLOT, O_CAL_MODE)) != 0)
      fail("CAL_MODE still set at done");
    if (measuring)
      fail("done during a measurement");
    if (aborted) begin
      if (ok)
        fail("ok after abort");
      if (fail_cause != 2'd0)
        fail($sformatf("fail_cause %0d after abort", fail_cause));
      compare_corrections(kept, "kept corrections at done after abort");
    end else begin
      if (measured != measure_count[r])
        fail($sformatf("done after %0d of %0d measurements", measured, measure_count[r]));
      if (plants_driven != plant_count[r])
        fail($sformatf("%0d of %0d overrange samples driven", plants_driven, plant_count[r]));
      if (overrange_seen != (out_cause[r] == 2))
        fail($sformatf("testbench drove overrange inside a window %0d, case cause %0d", overrange_seen,
                       out_cause[r]));
      if (out_cause[r] != 2 && (out_cause[r] == 0) != out_valid[r])
        fail($sformatf("case cause %0d against model valid %0d", out_cause[r], out_valid[r]));
      if (ok != (out_cause[r] == 0))
        fail($sformatf("ok %0d, model valid %0d, expected cause %0d", ok, out_valid[r], out_cause[r]));
      if (fail_cause != 2'(out_cause[r]))
        fail($sformatf("fail_cause %0d, expected %0d", fail_cause, out_cause[r]));
      if (out_cause[r] == 0)
        compare_corrections(corr, "new corrections at done");
      else
        compare_corrections(kept, "kept corrections at done");
    end
  endtask

  task automatic finish_case();
    if (errors == 0)
      $display("RESULT PASS %s runs %0d measurements %0d writes %0d reads %0d cycles %0d",
               case_name, run_count, total_measurements, total_writes, total_reads, now);
    else
      $display("RESULT FAIL %s errors %0d measurements %0d writes %0d cycles %0d",
               case_name, errors, total_measurements, total_writes, now);
    $finish;
  endtask

  // ONE CYCLE
  always @(posedge clk) if (parse_error == "") begin : bench
    int          due, m;
    logic        next_rst, next_start, next_abort, next_valid;
    logic [1:0]  next_or;
    int          r;

    // RUN OF THIS CYCLE
    r = run;
    if (now == 0)
      ready_cycle = reset_until + 1 + (pokes != 0 ? POKE_CYCLES : 0);

    // RESET
    if (rst_last && now > 0) begin
      if (busy)       fail("busy in the cycle after a reset cycle");
      if (done)       fail("done in the cycle after a reset cycle");
      if (bm_valid)   fail("bus request in the cycle after a reset cycle");
      if (shot_start) fail("shot_start in the cycle after a reset cycle");
      if (rx_start)   fail("rx_start in the cycle after a reset cycle");
      if (play)       fail("play in the cycle after a reset cycle");
    end

    // PROTOCOL
    if (!rst_last && now > 0) begin
      if (bm_valid && !busy)
        fail("bus request while not busy");
      if ((shot_start || rx_start || play) && !busy)
        fail("shot or play while not busy");
      if (rx_start != shot_start)
        fail("rx_start and shot_start differ");
      if (done && !(busy_last && !busy))
        fail("done without the fall of busy");
      if (busy_last && !busy && !done)
        fail("busy fell without done");
      if (start_last && !busy)
        fail("busy not raised in the cycle after start");
      if (busy && !busy_last && !start_last)
        fail("busy rose without start");
    end

    // START OF THIS CYCLE'S RUN
    if (start && !rst) begin
      if (state != WAITING) begin
        fail("testbench started a run that was not waiting");
      end
      state           = ACTIVE;
      measured        = 0;
      measuring       = 1'b0;
      transfers       = 0;
      final_writes    = 0;
      aborted         = 1'b0;
      event_cycle     = -1;
      last_progress   = now;
      play_until      = -100;
      snapshot        = regs;
      overrange_seen  = 1'b0;
      plants_driven   = 0;
    end

    // MEASUREMENTS
    if (rx_start && !rst_last) begin
      last_progress = now;
      if (state != ACTIVE) begin
        fail("measurement outside a calibration");
      end else if (aborted) begin
        fail("measurement after abort");
      end else if (measuring) begin
        fail("rx_start during a measurement");
      end else if (measured >= measure_count[r]) begin
        fail($sformatf("measurement %0d beyond the %0d of the sequence", measured + 1, measure_count[r]));
      end else begin
        m = measured;
        if (loop_sel != m_sel[r][m])
          fail($sformatf("measurement %0d: loop_sel %0d, expected %0d", m, loop_sel, m_sel[r][m]));
        if (late_half != m_half[r][m])
          fail($sformatf("measurement %0d: late_half %0d, expected %0d", m, late_half, m_half[r][m]));
        if (rx_settle != setting_used[r][6][7:0])
          fail($sformatf("measurement %0d: rx_settle %0d, expected %0d", m, rx_settle, setting_used[r][6]));
        if (rx_count != setting_used[r][5][15:0])
          fail($sformatf("measurement %0d: rx_count %0d, expected %0d", m, rx_count, setting_used[r][5]));
        if (!play)
          fail($sformatf("measurement %0d: play low with shot_start", m));
        if (play_last)
          fail($sformatf("measurement %0d: play already high before shot_start", m));
        check_measurement_registers(r, m);
        measured++;
        total_measurements++;
        measuring       = 1'b1;
        held_sel        = loop_sel;
        held_settle     = rx_settle;
        held_count      = rx_count;
        rx_run          = r;
        rx_measurement  = m;
        window_first    = 64 * int'(rx_settle);
        window_last     = 64 * (int'(rx_settle) + int'(rx_count) - 1) + 735;
        if (rx_follows)
          rx_due = now + 2 * window_last + 4 + uniform(rx_min, rx_max);
        else
          rx_due = now + uniform(rx_min, rx_max);
        if (event_kind[r] != EV_NONE && event_place[r] == AT_MEASURE && event_index[r] == m) begin
          event_cycle = now + event_offset[r];
          if (rx_due <= event_cycle + 8)
            rx_due = event_cycle + 8;
        end
      end
    end else if (measuring) begin
      if (!play)
        fail($sformatf("play low during measurement %0d", measured - 1));
      if (loop_sel != held_sel || rx_settle != held_settle || rx_count != held_count)
        fail($sformatf("loop_sel, rx_settle or rx_count changed during measurement %0d", measured - 1));
    end

    // BUS TRANSFER
    if (bm_valid && bm_ready && !rst) begin
      last_progress = now;
      if (state == ACTIVE)
        transfers++;
      if (bm_write) begin
        total_writes++;
        if (!writable(bm_addr))
          fail($sformatf("write to %05x", bm_addr));
        else
          regs[bm_addr] = bm_wdata & reg_mask(bm_addr);
        if (measuring)
          fail($sformatf("write to %05x during measurement %0d", bm_addr, measured - 1));
        if (state == ACTIVE && measured == measure_count[r] && !measuring)
          final_writes++;
      end else begin
        total_reads++;
        due = now + uniform(latency_min, latency_max);
        if (due <= last_read_due)
          due = last_read_due + 1;
        last_read_due = due;
        read_due.push_back(due);
        read_data.push_back(read_reg(bm_addr));
      end
      if (state == ACTIVE && event_kind[r] != EV_NONE && event_cycle < 0 && !aborted) begin
        if ((event_place[r] == AT_SETUP && transfers == event_index[r])
            || (event_place[r] == AT_FINAL && bm_write && final_writes == event_index[r]
                && measured == measure_count[r]))
          event_cycle = now + 1;
      end
    end

    // ADC SAMPLES
    // The sample in the rx_start cycle belongs to no measurement, as at the receiver.
    if (rx_start) begin
      sample_number = 0;
    end else if (adc_valid) begin
      if (measuring && !aborted && adc_or != 2'b00 && sample_number >= window_first
          && sample_number <= window_last)
        overrange_seen = 1'b1;
      sample_number++;
    end

    // END OF A MEASUREMENT
    if (rx_done && measuring && state == ACTIVE && !aborted) begin
      measuring    = 1'b0;
      play_until   = now + PLAY_TAIL;
    end
    if (!measuring && play && !rx_start && now > play_until && !rst_last && !rst)
      fail(aborted ? "play still high after abort" : "play high outside a measurement");

    // DONE
    if (done && !rst_last) begin
      last_progress = now;
      if (state != ACTIVE) begin
        fail("done outside a calibration");
      end else begin
        judge_done(r);
        $display("INFO cycle %0d run %0d: done, ok %0d, fail_cause %0d, %0d measurements, %0d transfers, aborted %0d, overrange %0d",
                 now, r, ok, fail_cause, measured, transfers, aborted, overrange_seen);
        state = OVER;
        ready_cycle = now + 1;
      end
    end

    // ABORT AND WATCHDOG
    if (state == ACTIVE && aborted && now > abort_cycle + ABORT_LIMIT) begin
      fail($sformatf("busy still high %0d cycles after abort", ABORT_LIMIT));
      finish_case();
    end
    if (state == ACTIVE && now - last_progress > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles after %0d measurements", STALL_LIMIT, measured));
      finish_case();
    end

    // NEXT CYCLE'S CONTROLS
    next_rst   = (now + 1 <= reset_until);
    next_start = 1'b0;
    next_abort = 1'b0;

    if (state == ACTIVE && event_cycle == now + 1) begin
      $display("INFO cycle %0d run %0d: %s after %0d measurements, %0d transfers, %0d final writes",
               now + 1, r, event_kind[r] == EV_ABORT ? "abort" : "reset", measured, transfers, final_writes);
      if (event_kind[r] == EV_ABORT) begin
        next_abort  = 1'b1;
        aborted     = 1'b1;
        abort_cycle = now + 1;
        measuring   = 1'b0;
        play_until  = now + 1 + ABORT_PLAY_TAIL;
        event_cycle = -1;
      end else begin
        begin_reset(now + 1, event_length[r]);
        ready_cycle = now + 1 + event_length[r];
        next_rst = 1'b1;
      end
    end

    // idle pokes: an abort and a stray rx_done before the first run
    if (pokes != 0 && run < 0 && now + 1 == reset_until + 6)
      next_abort = 1'b1;

    if (state == OVER && !next_rst && !finishing) begin
      if (run + 1 < run_count) begin
        if (now + 1 >= ready_cycle) begin
          run   = run + 1;
          state = WAITING;
          ready_cycle = now + 1 + run_gap[run];
        end
      end else if (now + 1 >= ready_cycle) begin
        finishing    = 1'b1;
        finish_cycle = now + TAIL_CYCLES;
      end
    end
    if (state == WAITING && !next_rst && now + 1 >= ready_cycle) begin
      next_start = 1'b1;
      tone_1 <= setting_raw[run][0];
      tone_2 <= setting_raw[run][1];
      tone_3 <= setting_raw[run][2];
      freq   <= setting_raw[run][3];
      level  <= 16'(setting_raw[run][4]);
      count  <= 16'(setting_raw[run][5]);
      settle <= 8'(setting_raw[run][6]);
    end

    if (next_rst) begin
      clear_region();
      read_due.delete();
      read_data.delete();
      rx_due = -1;
    end

    // RECEIVER
    if (rx_start && rx_due > now) begin
      cross_re <= 54'({next_random(), next_random()});
      cross_im <= 54'({next_random(), next_random()});
      power_a  <= 53'({next_random(), next_random()});
      power_b  <= 53'({next_random(), next_random()});
    end
    if (!next_rst && (rx_due == now + 1 || (pokes != 0 && run < 0 && now + 1 == reset_until + 12))) begin
      rx_done <= 1'b1;
      if (rx_due == now + 1) begin
        cross_re <= m_re[rx_run][rx_measurement];
        cross_im <= m_im[rx_run][rx_measurement];
        power_a  <= m_pa[rx_run][rx_measurement];
        power_b  <= m_pb[rx_run][rx_measurement];
        rx_due = -1;
      end
    end else begin
      rx_done <= 1'b0;
    end

    // ADC
    // A sample every second cycle. The overrange bits are random between samples, so only
    // the cycles with adc_valid may count.
    next_valid = !adc_valid;
    next_or    = 2'(next_random());
    if (next_valid) begin
      next_or = 2'b00;
      if (run >= 0 && flood[run] && !(measuring && sample_number >= window_first && sample_number <= window_last))
        next_or = 2'(uniform(1, 3));
      if (measuring && !aborted) begin
        for (int p = 0; p < plant_count[run]; p++) begin
          if (plant_measurement[run][p] == measured - 1 && plant_sample[run][p] == sample_number) begin
            next_or = plant_bits[run][p];
            plants_driven++;
          end
        end
      end
    end
    adc_valid <= next_valid;
    adc_or    <= next_or;

    // REGION BUS
    if (next_rst) begin
      bm_ready <= 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      bm_ready <= 1'b0;
    end else if (uniform(0, 999) < burst_permille) begin
      stall_left = uniform(8, 40);
      bm_ready <= 1'b0;
    end else begin
      bm_ready <= uniform(0, 99) < ready_percent;
    end
    if (!next_rst && read_due.size() > 0 && read_due[0] == now + 1) begin
      bm_rvalid <= 1'b1;
      bm_rdata  <= read_data[0];
      void'(read_due.pop_front());
      void'(read_data.pop_front());
    end else begin
      bm_rvalid <= 1'b0;
      bm_rdata  <= next_random();
    end

    rst   <= next_rst;
    start <= next_start;
    abort <= next_abort;

    // END OF THE CASE
    if (finishing && now >= finish_cycle) begin
      if (busy)
        fail("busy at the end of the case");
      finish_case();
    end
    if (now > CYCLE_LIMIT) begin
      fail("cycle limit");
      finish_case();
    end

    rst_last   = rst;
    start_last = start;
    busy_last  = busy;
    play_last  = play;
    now++;
  end

endmodule
