  // RELEASE 2.0 REGISTERS AND FIGURES
  localparam logic [19:0] FB_STATUS_ADDR     = 20'h00006;
  localparam logic [19:0] FB_BRANCHES_ADDR   = 20'h00007;
  localparam logic [19:0] FB_PULSES_ADDR     = 20'h0000C;
  localparam logic [19:0] ADC_OVERRANGE_ADDR = 20'h0000D;
  localparam logic [2:0]  STATE_ARMING       = 3'd5;
  localparam int          TRIG_GUARD         = 79;
  localparam int          DRAIN_CYCLES       = 74;
  localparam logic [31:0] FEEDBACK_ON        = 32'h0004;   // TRIG_CTRL bit 2

  // A start pulse seen by the input pair of rising edge P puts shot_start on
  // the region ports 8 cycles after edge P, which the region model logs at P + 9.
  localparam int          START_LOGGED       = 9;

  // FEEDBACK SENDER
  // Pulses are kept in half samples: sample 2P is Q0 of the pair of rising
  // edge P (cycle numbering of the region model), 2P + 1 its Q1.
  longint sched_first [$];
  longint sched_last [$];
  longint pair_now = 0;

  function automatic logic scheduled(input longint sample);
    while (sched_last.size() != 0 && sched_last[0] < sample) begin
      void'(sched_first.pop_front());
      void'(sched_last.pop_front());
    end
    foreach (sched_first[i]) begin
      if (sched_first[i] > sample) break;
      if (sched_last[i] >= sample) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void pulse(input longint first, input longint halves);
    int i;
    i = sched_first.size();
    while (i > 0 && sched_first[i-1] > first) i--;
    sched_first.insert(i, first);
    sched_last.insert(i, first + halves - 1);
  endfunction

  // The level for Q1 of pair P is set 2 ns after edge P, the level for Q0
  // of pair P + 1 2 ns earlier edge P + 1.
  initial forever begin
    @(posedge clk_sample);
    #1ps;
    pair_now = cycle;
    #1999ps;
    trig_symbols = scheduled(2 * pair_now + 1);
    #4000ps;
    trig_symbols = scheduled(2 * pair_now + 2);
  end

  function automatic longint next_pair();
    return cycle + 4;
  endfunction

  function automatic void start_pulse(input longint pair, input logic late, input int width);
    pulse(2 * pair + longint'(late), 2 * width);
  endfunction

  function automatic void symbol_at(input longint pair, input int shot_cycle, input logic late, input int width);
    pulse(2 * (pair + shot_cycle) + longint'(late), 2 * width);
  endfunction

  // A pattern of levels, one bit per cycle after the edge, in one half.
  function automatic void pattern_at(input longint pair, input int shot_cycle, input logic late, input logic [19:0] levels);
    int run_start;
    run_start = -1;
    for (int i = 0; i <= 20; i++) begin
      if (i < 20 && levels[i]) begin
        if (run_start < 0) run_start = i;
      end else if (run_start >= 0) begin
        symbol_at(pair, shot_cycle + run_start, late, i - run_start);
        run_start = -1;
      end
    end
  endfunction

  // Symbol table: 0 rejected, 1 symbol 0, 2 symbol 1, 3 malformed.
  function automatic int symbol_class(input logic [19:0] levels);
    if (!levels[2]) return 0;
    if (!levels[6] && !levels[8] && !levels[10] && !levels[14]) return 1;
    if (levels[6] && levels[8] && levels[10] && !levels[14]) return 2;
    return 3;
  endfunction

  function automatic logic [19:0] width_levels(input int width);
    logic [19:0] levels;
    for (int i = 0; i < 20; i++) levels[i] = i < width;
    return levels;
  endfunction

  task automatic wait_until(input longint horizon);
    while (cycle < horizon) @(posedge clk_sample);
  endtask

  // Program writes need an idle unit past its guard.
  task automatic go_idle();
    logic [31:0] word;
    read_word(A_STATE, word);
    if (word[2:0] != ST_IDLE) begin
      write_expect(A_CMD, CMD_ABORT, HS_OK, "abort");
      wait_state(ST_IDLE, 5, "idle");
    end
    sample_cycles(TRIG_GUARD + 10);
  endtask

  // PROGRAM AND COUNTERS
  task automatic write_branch_step(input int step, input int index, input logic [7:0] markers, input logic last,
                                   input logic branch, input int target, input int duration);
    logic [9:0] to;
    to = 10'(target);
    write_expect(20'h00800 + 20'(2 * step), {last, branch, 3'd0, to[9:7], markers, to[6:0], 9'(index)}, HS_OK, "program word 0");
    write_expect(20'h00801 + 20'(2 * step), duration, HS_OK, "program word 1");
  endtask

  typedef struct {
    logic [31:0] missed, status, branches, pulses, done, state;
  } counts_t;

  task automatic read_counts(output counts_t counts);
    logic [19:0] addresses [$] = '{A_TRIG_MISSED, FB_STATUS_ADDR, FB_BRANCHES_ADDR, FB_PULSES_ADDR, A_SHOTS_DONE, A_STATE};
    logic [31:0] words [6];
    foreach (addresses[i]) read_word(addresses[i], words[i]);
    counts.missed   = words[0];
    counts.status   = words[1];
    counts.branches = words[2];
    counts.pulses   = words[3];
    counts.done     = words[4];
    counts.state    = words[5];
  endtask

  function automatic string counts_text(input counts_t c);
    return $sformatf("missed %0d status %0d decided %0d timeouts %0d rejected %0d malformed %0d done %0d",
                     c.missed, c.status, c.branches[15:0], c.branches[31:16], c.pulses[15:0], c.pulses[31:16], c.done);
  endfunction

  // Deltas: missed, decisions, timeouts, rejected, malformed, shots done.
  function automatic logic deltas_are(input counts_t earlier, input counts_t later, input int missed, input int decided,
                                      input int timeouts, input int rejected, input int malformed, input int done);
    return later.missed - earlier.missed == missed && later.branches[15:0] - earlier.branches[15:0] == decided &&
           later.branches[31:16] - earlier.branches[31:16] == timeouts && later.pulses[15:0] - earlier.pulses[15:0] == rejected &&
           later.pulses[31:16] - earlier.pulses[31:16] == malformed && later.done - earlier.done == done;
  endfunction

  task automatic arm_with(input int shots, input int start_delay, input string name);
    logic [31:0] word;
    read_word(A_STATE, word);
    if (word[2:0] != ST_IDLE) begin
      write_expect(A_CMD, CMD_ABORT, HS_OK, {name, ": abort"});
      wait_state(ST_IDLE, 5, {name, ": idle"});
    end
    sample_cycles(TRIG_GUARD + 10);
    write_expect(A_SHOTS, shots, HS_OK, {name, ": SHOTS"});
    write_expect(A_START_DELAY, start_delay, HS_OK, {name, ": START_DELAY"});
    write_expect(A_CMD, CMD_ARM, HS_OK, {name, ": arm"});
    wait_state(ST_ARMED, 20, {name, ": armed"});
  endtask

  // The starts logged in (from, horizon).
  function automatic int starts_between(input longint from, input longint horizon);
    longint found [$];
    found = start_cycle.find(x) with (x > from && x < horizon);
    return found.size();
  endfunction

  function automatic int loads_between(input longint from, input longint horizon);
    longint found [$];
    found = load_cycle.find(x) with (x > from && x < horizon);
    return found.size();
  endfunction

  function automatic int applies_between(input longint from, input longint horizon);
    longint found [$];
    found = apply_cycle.find(x) with (x >= from && x < horizon);
    return found.size();
  endfunction

  function automatic int play_between(input longint from, input longint horizon);
    int count;
    count = 0;
    for (longint c = from; c < horizon; c++) if (play_log.exists(c) && play_log[c]) count++;
    return count;
  endfunction

  // Hop path and markers of a played path starting at `first`. A reload of
  // step 0 is expected in the slot of the last step when `reload` >= 0.
  function automatic void check_path(input longint first, input logic late, input int index [$], input int length [$],
                                     input logic [7:0] marks [$], input int reload, input string name);
    longint applies [$];
    longint loads [$];
    longint step_at [$];
    int     total, bad, offset;
    total = 0;
    foreach (length[k]) begin
      step_at.push_back(first + total);
      total += length[k];
    end
    applies = apply_cycle.find(x) with (x >= first && x < first + total + 40);
    bad = applies.size() != index.size();
    foreach (applies[k]) if (k >= step_at.size() || applies[k] != step_at[k]) bad++;
    check(bad == 0, $sformatf("%s: %0d applies on the step starts", name, applies.size()));

    bad = 0;
    for (int k = 1; k < index.size(); k++) begin
      int hits [$];
      hits = load_cycle.find_index(x) with (x == step_at[k] - HOP_LOAD_LEAD);
      if (hits.size() != 1 || load_index[hits[0]] != index[k]) bad++;
    end
    if (reload >= 0) begin
      int hits [$];
      hits = load_cycle.find_index(x) with (x == first + total - HOP_LOAD_LEAD);
      if (hits.size() != 1 || load_index[hits[0]] != reload) bad++;
    end
    loads = load_cycle.find(x) with (x > first && x < first + total + 40);
    if (loads.size() != index.size() - 1 + (reload >= 0 ? 1 : 0)) bad++;
    check(bad == 0, $sformatf("%s: hop_load of the chosen steps in their slots, %0d of %0d loads wrong", name, bad, loads.size()));
    check(play_between(first - 2, first + total + 40) == total && play_log[first] && play_log[first + total - 1],
          $sformatf("%s: play covers the %0d samples played", name, total));

    offset = LAT_REGION + LANE_NOMINAL - PIN_CELL_LAT;
    bad    = 0;
    for (int n = -2; n < total + 2; n++) begin
      logic [7:0] now, earlier;
      now    = 0;
      earlier = 0;
      foreach (length[k]) begin
        if (n >= step_at[k] - first && n < step_at[k] - first + length[k]) now = marks[k];
        if (n - 1 >= step_at[k] - first && n - 1 < step_at[k] - first + length[k]) earlier = marks[k];
      end
      if (fall_log[first + offset + n] != now) bad++;
      if (rise_log[first + offset + n] != (late ? earlier : now)) bad++;
    end
    check(bad == 0, $sformatf("%s: markers follow the played path, %0d mismatches", name, bad));
  endfunction

  // REGISTERS OF RELEASE 2.0
  task automatic feedback_registers();
    logic [31:0] word;
    $display("INFO %0t ps: feedback registers", $time);
    read_expect(A_ID, 32'h4157_320A, "ID of image version 0x32");
    read_expect(A_TRIG_CTRL, 0, "TRIG_CTRL feedback off after power-on");
    write_expect(A_TRIG_CTRL, FEEDBACK_ON, HS_OK, "TRIG_CTRL feedback on");
    read_expect(A_TRIG_CTRL, FEEDBACK_ON, "TRIG_CTRL feedback on");
    read_expect(FB_STATUS_ADDR, 0, "FB_STATUS after power-on");
    read_expect(FB_BRANCHES_ADDR, 0, "FB_BRANCHES after power-on");
    read_expect(FB_PULSES_ADDR, 0, "FB_PULSES after power-on");
    read_expect(ADC_OVERRANGE_ADDR, 0, "ADC_OVERRANGE after power-on");
    write_expect(FB_STATUS_ADDR, 1, HS_ADDR, "FB_STATUS is read-only");
    write_expect(FB_BRANCHES_ADDR, 1, HS_ADDR, "FB_BRANCHES is read-only");
    write_expect(FB_PULSES_ADDR, 1, HS_ADDR, "FB_PULSES is read-only");
    write_expect(A_TRIG_MISSED, 1, HS_ADDR, "TRIG_MISSED is read-only");

    // Target bits 9:7 in 26:24 and 6:0 in 15:9, bits 29:27 read 0.
    write_expect(20'h00A00, 32'hFFFF_FFFF, HS_OK, "program word 0 all ones");
    read_expect(20'h00A00, 32'hC7FF_FFFF, "program word 0 keeps only its fields");
    write_expect(20'h00A00, 32'h3800_0000, HS_OK, "program word 0 unused bits");
    read_expect(20'h00A00, 32'h0000_0000, "program word 0 unused bits read 0");
    write_step(0, 10, 8'h00, 1'b1, 64);
    write_branch_step(1, 9'h1AB, 8'hC3, 1'b0, 1'b1, 10'h2A5, 77);
    read_expect(20'h00802, {1'b0, 1'b1, 3'd0, 3'b101, 8'hC3, 7'b0100101, 9'h1AB}, "branch step word 0 packs the target");
    write_branch_step(1, 9'h054, 8'h3C, 1'b1, 1'b1, 10'h15A, 77);
    read_expect(20'h00802, {1'b1, 1'b1, 3'd0, 3'b010, 8'h3C, 7'b1011010, 9'h054}, "branch step word 0 packs the other target");

    // Arming shows code 5 while the DELAYF steps to a new setting.
    write_expect(A_TRIG_CTRL, 32'h7F00 | FEEDBACK_ON, HS_OK, "TRIG_CTRL 127 taps");
    write_expect(A_SHOTS, 1, HS_OK, "SHOTS 1");
    write_expect(A_CMD, CMD_ARM, HS_OK, "arm while the DELAYF steps");
    read_word(A_STATE, word);
    check(word[2:0] == STATE_ARMING, $sformatf("STATE reads arming (5) while arming, read %0d", word[2:0]));
    wait_state(ST_ARMED, 20, "armed once the DELAYF has its setting");
    check(delay_taps == 127, $sformatf("armed with the DELAYF at 127 taps, at %0d", delay_taps));
    write_expect(A_CMD, CMD_ABORT, HS_OK, "abort");
    wait_state(ST_IDLE, 5, "idle");
    write_expect(A_TRIG_CTRL, FEEDBACK_ON, HS_OK, "TRIG_CTRL 0 taps");
    sample_cycles(600);
  endtask

  // SYMBOL TABLE
  // Step 0 (100 samples) branches to step 2 on bit 1, step 1 is its bit-0
  // successor. One symbol per shot, on shot cycle 40.
  task automatic symbol_table();
    counts_t earlier, later;
    int      shots;
    $display("INFO %0t ps: symbol table", $time);
    write_branch_step(0, 40, 8'h10, 1'b0, 1'b1, 2, 100);
    write_branch_step(1, 41, 8'h20, 1'b1, 1'b0, 0, 32);
    write_branch_step(2, 42, 8'h40, 1'b1, 1'b0, 0, 32);
    arm_with(0, 0, "symbol table");
    shots = 0;
    for (int start_late = 0; start_late < 2; start_late++)
      for (int symbol_late = 0; symbol_late < 2; symbol_late++)
        for (int variant = 1; variant <= 23; variant++) begin
          logic [19:0] levels;
          longint      pair, first;
          int          kind, chosen;
          logic        bit_value;
          string       name;

          // Widths 1 to 20, then three broken pulses whose after edges
          // fall inside the time the first one is measured.
          case (variant)
            21:      levels = 20'b0000_0001_1111_0000_0111;
            22:      levels = 20'b0000_0000_0011_0011_1111;
            23:      levels = 20'b0000_0111_0000_0000_0111;
            default: levels = width_levels(variant);
          endcase
          kind      = symbol_class(levels);
          bit_value = kind != 0 && levels[8];
          chosen    = kind != 0 && bit_value ? 42 : 41;
          name      = $sformatf("symbol table: start %s, symbol %s, levels %05h", start_late ? "late" : "early",
                                symbol_late ? "late" : "early", levels);

          read_counts(earlier);
          pair = next_pair();
          start_pulse(pair, start_late[0], 16);
          pattern_at(pair, 40, symbol_late[0], levels);
          wait_until(pair + 300);
          read_counts(later);
          first = pair + START_LOGGED;
          check(starts_between(pair, pair + 300) == 1 && start_cycle[$] == first,
                $sformatf("%s: shot_start %0d cycles after the start pair", name, start_cycle[$] - pair));
          check_path(first, start_late[0], '{40, chosen}, '{100, 32}, '{8'h10, chosen == 42 ? 8'h40 : 8'h20}, 40, name);
          check(deltas_are(earlier, later, 0, kind != 0, kind == 0, kind == 0, kind == 3, 1) &&
                later.status == {30'd0, later.status[1] | (kind == 0), bit_value} && (kind != 0 || later.status[1]),
                $sformatf("%s: class %0d bit %0d, before %s, after %s", name, kind, bit_value, counts_text(earlier), counts_text(later)));
          shots++;
        end
    $display("INFO symbol table: %0d shots", shots);
  endtask

  // START CONFIRMATION
  task automatic start_confirmation();
    int delays [4] = '{0, 12, 13, 100};
    $display("INFO %0t ps: start confirmation", $time);
    go_idle();
    write_step(0, 50, 8'hFF, 1'b1, 64);
    foreach (delays[d]) begin
      int w_cycles;
      w_cycles = delays[d];
      arm_with(0, 2 * w_cycles, $sformatf("start confirmation W %0d", w_cycles));
      for (int half = 1; half >= 0; half--)
        for (int width = 13; width <= 16; width++) begin
          counts_t earlier, later;
          longint  pair, first, follow, horizon;
          string   name;
          name  = $sformatf("start of %0d cycles, W %0d, %s half", width, w_cycles, half ? "late" : "early");
          read_counts(earlier);
          pair  = next_pair();
          first = pair + START_LOGGED + w_cycles;
          horizon = first + 260;
          start_pulse(pair, half[0], width);
          wait_until(horizon);
          read_counts(later);
          if (width >= 15) begin
            check(starts_between(pair, horizon) == 1 && start_cycle[$] == first,
                  $sformatf("%s: confirmed, shot_start on the release 1.0 latency", name));
            check_path(first, half[0], '{50}, '{64}, '{8'hFF}, 50, name);
            check(deltas_are(earlier, later, 0, 0, 0, 0, 0, 1), $sformatf("%s: counted as a shot, %s", name, counts_text(later)));
          end else begin
            int markers;
            markers = 0;
            for (longint c = pair; c < horizon; c++) if (rise_log[c] != 0 || fall_log[c] != 0) markers++;
            check(deltas_are(earlier, later, 1, 0, 0, 0, 0, 0) && later.state[9] == earlier.state[9],
                  $sformatf("%s: cancel counted in TRIG_MISSED only, STATE bit 9 kept, before %s, after %s",
                            name, counts_text(earlier), counts_text(later)));
            check(loads_between(pair, horizon) == 0 && markers == 0,
                  $sformatf("%s: no hop_load and no marker from the cancelled start, %0d marker cycles", name, markers));
            if (w_cycles >= 13) begin
              check(starts_between(pair, horizon) == 0 && applies_between(pair, horizon) == 0 && play_between(pair, horizon) == 0,
                    $sformatf("%s: count stopped, nothing reaches the region ports", name));
            end else begin
              int muted;
              muted = 0;
              for (longint c = first + 16 - w_cycles; c <= first + 12 - w_cycles + 70; c++) if (mute_log[c]) muted++;
              check(starts_between(pair, horizon) == 1 && start_cycle[$] == first && applies_between(pair, horizon) == 1,
                    $sformatf("%s: the begun shot has its shot_start", name));
              check(play_between(pair, horizon) == 13 - w_cycles && play_log[first] && play_log[first + 12 - w_cycles],
                    $sformatf("%s: stopped in shot cycle %0d, play for %0d cycles", name, 12 - w_cycles, play_between(pair, horizon)));
              check(muted == 67,
                    $sformatf("%s: outputs muted through the drain, %0d of 67 cycles", name, muted));
            end

            // The next start plays step 0 from the shadow without a new hop_load.
            follow = next_pair();
            start_pulse(follow, 1'b1, 16);
            wait_until(follow + START_LOGGED + w_cycles + 200);
            check(starts_between(horizon, follow + START_LOGGED + w_cycles + 200) == 1 &&
                  start_cycle[$] == follow + START_LOGGED + w_cycles &&
                  loads_between(pair, follow + START_LOGGED + w_cycles) == 0,
                  $sformatf("%s: armed again, the next start plays step 0 without a new hop_load", name));
            wait_until(follow + START_LOGGED + w_cycles + 260);
          end
        end

      // Armed again TRIG_GUARD cycles after the cancel in shot cycle 12 - W:
      // a start 95 pairs after the cancelled edge fires, one at 94 falls in the guard.
      for (int gap = 94; gap <= 95; gap++) begin
        counts_t earlier, later;
        longint  pair, horizon;
        string   name;
        name = $sformatf("start %0d pairs after a cancelled start, W %0d", gap, w_cycles);
        read_counts(earlier);
        pair = next_pair();
        start_pulse(pair, 1'b0, 13);
        start_pulse(pair + gap, 1'b0, 16);
        horizon = pair + gap + START_LOGGED + w_cycles + 260;
        wait_until(horizon);
        read_counts(later);
        if (gap == 95)
          check(starts_between(pair, horizon) == (w_cycles <= 12 ? 2 : 1) &&
                start_cycle[$] == pair + gap + START_LOGGED + w_cycles && deltas_are(earlier, later, 1, 0, 0, 0, 0, 1),
                $sformatf("%s: fires, %s", name, counts_text(later)));
        else
          check(starts_between(pair, horizon) == (w_cycles <= 12 ? 1 : 0) && deltas_are(earlier, later, 2, 0, 0, 0, 0, 0),
                $sformatf("%s: ignored in the guard and counted, %s", name, counts_text(later)));
      end
    end
  endtask

  // DELAY LINE AND WINDOW ENDS
  // Step 1 (64 samples from shot cycle 64) branches to step 3, so its window
  // takes edges of shot cycles 64 to 101. A symbol one cycle outside either
  // end decides nothing, and step 1 times out.
  task automatic window_program();
    go_idle();
    write_step(0, 10, 8'h01, 1'b0, 64);
    write_branch_step(1, 11, 8'h02, 1'b0, 1'b1, 3, 64);
    write_step(2, 12, 8'h04, 1'b1, 32);
    write_step(3, 13, 8'h08, 1'b1, 32);
  endtask

  task automatic window_shot(input int start_delay, input logic late, input int shot_cycle, input logic symbol_late,
                             input logic bit_value, input string name);
    counts_t earlier, later;
    longint  pair, first, horizon;
    int      w_cycles, chosen;
    logic    decides;
    w_cycles = start_delay / 2 + (start_delay % 2 == 1 && late ? 1 : 0);
    decides  = shot_cycle >= 64 && shot_cycle <= 101;
    chosen   = decides && bit_value ? 13 : 12;
    read_counts(earlier);
    pair  = next_pair();
    first = pair + START_LOGGED + w_cycles;
    horizon = first + 160 + 100;
    start_pulse(pair, late, 16);
    symbol_at(pair, shot_cycle, symbol_late, bit_value ? 12 : 4);
    wait_until(horizon);
    read_counts(later);
    check(starts_between(pair, horizon) == 1 && start_cycle[$] == first && start_late[$] == (late ^ start_delay[0]),
          $sformatf("%s: shot_start %0d cycles after the start pair, late half %0d", name, start_cycle[$] - pair, start_late[$]));
    check_path(first, start_late[$], '{10, 11, chosen}, '{64, 64, 32}, '{8'h01, 8'h02, chosen == 13 ? 8'h08 : 8'h04}, 10, name);
    if (decides)
      check(deltas_are(earlier, later, 0, 1, 0, 0, 0, 1) && later.status[0] == bit_value,
            $sformatf("%s: decides bit %0d, %s", name, bit_value, counts_text(later)));
    else
      check(deltas_are(earlier, later, 1, 0, 1, 0, 0, 1) && later.status[1:0] == 2'b10,
            $sformatf("%s: outside the window, counted and timed out, %s", name, counts_text(later)));
  endtask

  task automatic delay_line();
    int          delays [6] = '{0, 2, 200, 201, 4094, 4095};
    $display("INFO %0t ps: delay line and window ends", $time);
    window_program();
    foreach (delays[d]) begin
      arm_with(0, delays[d], $sformatf("START_DELAY %0d", delays[d]));
      for (int late = 0; late < 2; late++) begin
        string name;
        if (delays[d] == 200 && late == 1) continue;
        name = $sformatf("START_DELAY %0d, %s start", delays[d], late ? "late" : "early");
        window_shot(delays[d], late[0], 64, late[0], 1'b1, {name, ", symbol at t_k"});
        window_shot(delays[d], late[0], 63, !late[0], 1'b1, {name, ", symbol at t_k - 1"});
        window_shot(delays[d], late[0], 101, !late[0], 1'b1, {name, ", symbol at t_k+1 - 27"});
        window_shot(delays[d], late[0], 102, late[0], 1'b1, {name, ", symbol at t_k+1 - 26"});
        if (delays[d] == 0) window_shot(0, late[0], 101, late[0], 1'b0, {name, ", bit 0 at t_k+1 - 27"});
      end
    end
  endtask

  // TIMEOUT, AND WINDOWS CLOSED BY ABORT AND RESET
  task automatic window_closing();
    counts_t earlier, later;
    longint  pair, first, stop;
    $display("INFO %0t ps: timeout and windows closed without a decision", $time);
    window_program();
    arm_with(0, 0, "timeout");
    pair  = next_pair();
    first = pair + START_LOGGED;
    start_pulse(pair, 1'b0, 16);
    wait_until(first + 260);
    read_counts(later);
    check(later.status == 2 && later.branches == 32'h0001_0000 && later.pulses == 0 && later.missed == 0,
          $sformatf("no symbol: timeout, bit-0 successor, %s", counts_text(later)));
    check_path(first, 1'b0, '{10, 11, 12}, '{64, 64, 32}, '{8'h01, 8'h02, 8'h04}, 10, "timeout");

    // Abort while the window of step 1 is open.
    read_counts(earlier);
    pair  = next_pair();
    first = pair + START_LOGGED;
    start_pulse(pair, 1'b0, 16);
    wait_until(first + 60);
    write_expect(A_CMD, CMD_ABORT, HS_OK, "abort with a window open");
    wait_until(first + 300);
    stop = first;
    while (play_log.exists(stop) && play_log[stop]) stop++;
    read_counts(later);
    check(stop > first + 64 && stop <= first + 110, $sformatf("abort lands in the window, play ends in shot cycle %0d", stop - first));
    check(later.branches == earlier.branches && later.status == earlier.status && later.missed == earlier.missed,
          $sformatf("abort closes the window without a decision or timeout, %s", counts_text(later)));
    check(loads_between(first + 64, first + 300) == 0, "no hop_load after the abort");

    // CMD 4 while the window of step 1 is open.
    arm_with(0, 0, "reset with a window open");
    pair  = next_pair();
    first = pair + START_LOGGED;
    start_pulse(pair, 1'b0, 16);
    wait_until(first + 60);
    write_expect(A_CMD, CMD_RESET, HS_RESET, "CMD 4 with a window open");
    wait_until(first + 300);
    stop = first;
    while (play_log.exists(stop) && play_log[stop]) stop++;
    read_counts(later);
    check(stop > first + 64 && stop <= first + 110, $sformatf("reset lands in the window, play ends in shot cycle %0d", stop - first));
    check(later.branches == 0 && later.status == 0 && later.missed == 0 && later.pulses == 0,
          $sformatf("reset closes the window without a timeout and clears the counters, %s", counts_text(later)));
  endtask

  // JUDGING AFTER THE LAST SAMPLE
  // With W = 1000 a pulse reaching the unit in the shot's last cycle lands in
  // shot cycle L + W + 2, long after the shot, and is still judged. Arm,
  // abort and reset in the meantime end the judging.
  task automatic judging();
    counts_t earlier, later;
    longint  pair, first, land;
    int      length;
    length = 160;
    $display("INFO %0t ps: judging after the last sample", $time);
    window_program();
    for (int trial = 0; trial < 5; trial++) begin
      string name;
      int    cycle_at;
      name     = trial == 0 ? "rejected pulse in shot cycle L + W + 2" :
                 trial == 1 ? "rejected pulse in shot cycle L + W + 3" :
                 trial == 2 ? "abort before the delayed pulse lands" :
                 trial == 3 ? "arm before the delayed pulse lands" : "reset before the delayed pulse lands";
      cycle_at = length + 1000 + (trial == 1 ? 3 : 2);
      arm_with(trial == 3 ? 1 : 0, 2000, name);
      read_counts(earlier);
      pair  = next_pair();
      first = pair + START_LOGGED + 1000;
      land  = first + cycle_at;
      start_pulse(pair, 1'b0, 16);
      symbol_at(pair, cycle_at, 1'b0, 1);
      wait_until(first + length + 40);
      case (trial)
        2: write_expect(A_CMD, CMD_ABORT, HS_OK, {name, ": abort"});
        3: write_expect(A_CMD, CMD_ARM, HS_OK, {name, ": arm"});
        4: write_expect(A_CMD, CMD_RESET, HS_RESET, {name, ": reset"});
        default: ;
      endcase
      check(cycle < land - 100, $sformatf("%s: command %0d cycles before the landing", name, land - cycle));
      wait_until(land + 100);
      read_counts(later);
      case (trial)
        0: check(deltas_are(earlier, later, 0, 0, 1, 1, 0, 1), $sformatf("%s: counted as rejected, %s", name, counts_text(later)));
        1: check(deltas_are(earlier, later, 1, 0, 1, 0, 0, 1), $sformatf("%s: in the guard, counted in TRIG_MISSED, %s", name, counts_text(later)));
        2: check(later.pulses == earlier.pulses && later.missed == earlier.missed,
                 $sformatf("%s: not counted, %s", name, counts_text(later)));
        default: check(later.pulses == 0 && later.missed == 0 && later.branches == 0 && later.status == 0,
                       $sformatf("%s: cleared and not counted, %s", name, counts_text(later)));
      endcase
    end
  endtask

  // LOOPS, LAST AND BRANCH, TARGETS
  task automatic loops();
    counts_t earlier, later;
    longint  pair, first, horizon;
    int      index [$];
    int      length [$];
    logic [7:0] marks [$];
    $display("INFO %0t ps: loops and targets", $time);
    go_idle();

    // Step 1 is last and branches back to step 0: three bit-1 symbols, then bit 0.
    write_step(0, 60, 8'h11, 1'b0, 64);
    write_branch_step(1, 61, 8'h22, 1'b1, 1'b1, 0, 64);
    arm_with(0, 0, "loop");
    for (int trial = 0; trial < 4; trial++) begin
      string name;
      int    turns;
      turns = trial == 1 ? 1 : 3;
      name  = trial == 0 ? "loop ended by bit 0" : trial == 1 ? "loop ended by a timeout" :
              trial == 2 ? "start 81 pairs after the played length" : "start 82 pairs after the played length";
      read_counts(earlier);
      pair  = next_pair();
      first = pair + START_LOGGED;
      start_pulse(pair, trial[0], 16);
      for (int turn = 0; turn <= turns; turn++)
        if (trial != 1 || turn < turns) symbol_at(pair, 64 + 128 * turn + 10, 1'b0, turn < turns ? 12 : 4);
      index.delete();
      length.delete();
      marks.delete();
      for (int turn = 0; turn <= turns; turn++) begin
        index.push_back(60);
        index.push_back(61);
        length.push_back(64);
        length.push_back(64);
        marks.push_back(8'h11);
        marks.push_back(8'h22);
      end
      if (trial >= 2) start_pulse(pair + 128 * (turns + 1) + 79 + trial, 1'b0, 16);
      horizon = first + 128 * (turns + 1) + 300;
      wait_until(horizon);
      read_counts(later);
      check_path(first, trial[0], index, length, marks, 60, name);
      check(deltas_are(earlier, later, trial == 2, turns + (trial != 1), trial == 1 || trial == 3, 0, 0, trial == 3 ? 2 : 1) &&
            later.status[0] == 1'b0,
            $sformatf("%s: %0d decisions, %s", name, turns + (trial != 1), counts_text(later)));
      if (trial >= 2)
        check(starts_between(pair, horizon) == (trial == 3 ? 2 : 1) &&
              (trial == 2 || start_cycle[$] == pair + 128 * (turns + 1) + 82 + START_LOGGED),
              $sformatf("%s: spacing L + W + 82 applies to the length played", name));
    end

    // A step branching to itself.
    write_expect(A_CMD, CMD_ABORT, HS_OK, "abort");
    wait_state(ST_IDLE, 5, "idle");
    write_branch_step(1, 62, 8'h44, 1'b1, 1'b1, 1, 64);
    arm_with(0, 0, "step branching to itself");
    pair  = next_pair();
    first = pair + START_LOGGED;
    start_pulse(pair, 1'b0, 16);
    for (int turn = 0; turn < 3; turn++) symbol_at(pair, 64 + 64 * turn + 20, 1'b1, turn < 2 ? 12 : 4);
    wait_until(first + 256 + 200);
    check_path(first, 1'b0, '{60, 62, 62, 62}, '{64, 64, 64, 64}, '{8'h11, 8'h44, 8'h44, 8'h44}, 60, "step branching to itself");

    // Targets with every target bit at both values, and step 1023, after
    // which the shot ends without a last bit.
    for (int trial = 0; trial < 3; trial++) begin
      int target;
      target = trial == 0 ? 10'h2A5 : trial == 1 ? 10'h15A : 1023;
      write_expect(A_CMD, CMD_ABORT, HS_OK, "abort");
      wait_state(ST_IDLE, 5, "idle");
      write_branch_step(0, 70, 8'h01, 1'b0, 1'b1, target, 64);
      write_step(1, 71, 8'h02, 1'b1, 32);
      write_branch_step(target, 72 + trial, 8'h80, trial < 2, 1'b0, 0, 40);
      arm_with(0, 0, $sformatf("target %0d", target));
      pair  = next_pair();
      first = pair + START_LOGGED;
      start_pulse(pair, 1'b0, 16);
      symbol_at(pair, 34, 1'b0, 12);
      wait_until(first + 104 + 200);
      check_path(first, 1'b0, '{70, 72 + trial}, '{64, 40}, '{8'h01, 8'h80}, 70, $sformatf("branch to step %0d", target));
    end
  endtask

  // COUNTING
  task automatic counting();
    counts_t earlier, later;
    longint  pair, first;
    $display("INFO %0t ps: counting", $time);
    window_program();
    arm_with(0, 0, "counting");

    // A symbol outside every window, a second symbol in the same window, a
    // rejected pulse four cycles earlier a symbol, a malformed pulse outside a window.
    read_counts(earlier);
    pair  = next_pair();
    first = pair + START_LOGGED;
    start_pulse(pair, 1'b0, 16);
    symbol_at(pair, 34, 1'b0, 12);
    symbol_at(pair, 70, 1'b1, 1);
    symbol_at(pair, 74, 1'b1, 4);
    symbol_at(pair, 90, 1'b0, 12);
    pattern_at(pair, 130, 1'b0, width_levels(8));
    wait_until(first + 300);
    read_counts(later);
    check(deltas_are(earlier, later, 3, 1, 0, 1, 1, 1) && later.status[0] == 1'b0,
          $sformatf("outside, second in a window, rejected before a symbol, malformed outside: %s", counts_text(later)));
    check_path(first, 1'b0, '{10, 11, 12}, '{64, 64, 32}, '{8'h01, 8'h02, 8'h04}, 10, "first symbol of the window decides");

    // A symbol 16 cycles after an opened pulse is a pulse of its own.
    read_counts(earlier);
    pair  = next_pair();
    first = pair + START_LOGGED;
    start_pulse(pair, 1'b0, 16);
    symbol_at(pair, 66, 1'b0, 12);
    symbol_at(pair, 82, 1'b0, 4);
    wait_until(first + 300);
    read_counts(later);
    check(deltas_are(earlier, later, 1, 1, 0, 0, 0, 1) && later.status[0] == 1'b1,
          $sformatf("two symbols 16 cycles apart in one window: %s", counts_text(later)));

    // Arm clears every counter, and edges while idle are not counted.
    write_expect(A_CMD, CMD_ABORT, HS_OK, "abort");
    wait_state(ST_IDLE, 5, "idle");
    sample_cycles(TRIG_GUARD + 10);
    read_counts(earlier);
    start_pulse(next_pair(), 1'b0, 16);
    sample_cycles(100);
    read_counts(later);
    check(later.missed == earlier.missed && later.done == earlier.done && starts_between(cycle - 100, cycle) == 0,
          "an edge while idle starts nothing and is not counted");
    check(earlier.missed != 0 && earlier.branches != 0 && earlier.pulses != 0, "counters set before the arm");
    write_expect(A_CMD, CMD_ARM, HS_OK, "arm");
    read_counts(later);
    check(later.missed == 0 && later.branches == 0 && later.pulses == 0 && later.status == 0 && later.done == 0,
          $sformatf("arm clears TRIG_MISSED, SHOTS_DONE and the feedback counters, %s", counts_text(later)));
  endtask

  // GUARD AFTER A SHOT AND AFTER AN ABORT
  // Calibrate is refused and a LOOP write waits for the end of the guard.
  task automatic guard_rules();
    longint pair, first, change, guard_end;
    int     tags [3];
    logic [3:0] switches;
    $display("INFO %0t ps: calibrate and LOOP in the guard", $time);
    engine_clear();
    dut.u_loop.u_engine.shot_cycles = 0;
    dut.u_loop.u_engine.run_cycles  = 50;
    dut.u_loop.u_engine.finish_ok   = 1'b1;
    for (int trial = 0; trial < 2; trial++) begin
      string name;
      name = trial == 0 ? "guard after the last shot" : "guard after an abort";
      go_idle();
      write_step(0, 10, 8'h01, 1'b1, trial == 0 ? 64 : 2000);
      write_expect(A_LOOP, 32'h3, HS_OK, {name, ": LOOP 3"});
      arm_with(1, 0, name);
      pair  = next_pair();
      first = pair + START_LOGGED;
      start_pulse(pair, 1'b0, 16);
      if (trial == 0) begin
        wait_until(first + 64);
        guard_end = first + 64 + TRIG_GUARD;
      end else begin
        wait_until(first + 100);
        tags[0] = dut.u_host.send(1'b1, A_CMD, 32'(CMD_ABORT));
        while (!dut.u_host.done(tags[0])) @(posedge clk_sample);
        change = first;
        while (play_log.exists(change) && play_log[change]) change++;
        guard_end = change + TRIG_GUARD;
      end
      tags[0] = dut.u_host.send(1'b1, A_CMD, 32'(CMD_CALIBRATE));
      tags[1] = dut.u_host.send(1'b1, A_LOOP, 32'hB);
      tags[2] = dut.u_host.send(1'b0, A_LOOP, 32'h0);
      while (!dut.u_host.done(tags[2])) @(posedge clk_sample);
      check(cycle < guard_end - 4, $sformatf("%s: requests answered %0d cycles before the guard ends", name, guard_end - cycle));
      check(dut.u_host.result_status[tags[0]] == HS_BUSY, $sformatf("%s: calibrate answered %0d, expected BUSY",
            name, dut.u_host.result_status[tags[0]]));
      check(dut.u_host.result_status[tags[1]] == HS_OK, $sformatf("%s: LOOP write answered %0d", name, dut.u_host.result_status[tags[1]]));
      check(dut.u_host.result_status[tags[2]] == HS_OK && dut.u_host.result_data[tags[2]] == 32'h3,
            $sformatf("%s: LOOP reads the switches as driven, %h", name, dut.u_host.result_data[tags[2]]));
      wait_until(guard_end + 40);
      change = first;
      while (change < guard_end + 40 && loop_log[change] == 4'b0011) change++;
      check(change >= guard_end - 3 && change <= guard_end + 6 && loop_log[guard_end + 39] == 4'b1011,
            $sformatf("%s: switches change %0d cycles after the guard's end", name, change - guard_end));
      read_expect(A_LOOP, 32'hB, {name, ": LOOP reads the new setting"});
      wait_state(ST_IDLE, 5, {name, ": idle"});
      write_expect(A_CMD, CMD_CALIBRATE, HS_OK, {name, ": calibrate after the guard"});
      wait_state(ST_IDLE, 5, {name, ": idle after calibration"});
    end

    // An arm right behind an abort is accepted, and armed once the guard ends.
    arm_with(1, 0, "arm behind an abort");
    pair  = next_pair();
    first = pair + START_LOGGED;
    start_pulse(pair, 1'b0, 16);
    wait_until(first + 100);
    tags[0] = dut.u_host.send(1'b1, A_CMD, 32'(CMD_ABORT));
    tags[1] = dut.u_host.send(1'b1, A_CMD, 32'(CMD_ARM));
    tags[2] = dut.u_host.send(1'b0, A_STATE, 32'h0);
    while (!dut.u_host.done(tags[2])) @(posedge clk_sample);
    check(dut.u_host.result_status[tags[0]] == HS_OK && dut.u_host.result_status[tags[1]] == HS_OK &&
          dut.u_host.result_data[tags[2]][2:0] == STATE_ARMING,
          $sformatf("arm behind an abort accepted and arming in the guard, state %0d", dut.u_host.result_data[tags[2]][2:0]));
    wait_state(ST_ARMED, 5, "armed after the guard");
    write_expect(A_CMD, CMD_ABORT, HS_OK, "abort");
    write_expect(A_LOOP, 32'h4, HS_OK, "LOOP back to 4");
  endtask

  // CALIBRATION VALID AND HOST CORRECTION WRITES
  task automatic calibrate_valid(input string name);
    logic [31:0] word;
    engine_clear();
    dut.u_loop.u_engine.shot_cycles = 0;
    dut.u_loop.u_engine.run_cycles  = 100;
    dut.u_loop.u_engine.finish_ok   = 1'b1;
    wait_state(ST_IDLE, 5, {name, ": idle"});
    sample_cycles(TRIG_GUARD + 10);
    write_expect(A_CMD, CMD_CALIBRATE, HS_OK, {name, ": calibrate"});
    do read_word(A_STATE, word); while (word[2:0] == ST_CALIBRATING);
    check(word[8], {name, ": calibration valid"});
  endtask

  // DELAY_Q and CAL_SKEW are registers of variant B only, so they are
  // written with the region answering B to the REGION_ID read.
  task automatic correction_writes();
    logic [19:0] corrections [6] = '{20'h81000, 20'h99001, 20'h81000, 20'h99001, 20'h89008, 20'h9100C};
    string       names [6] = '{"A: DELAY of slot 0", "A: NCO_OFFSET of slot 3", "B: DELAY_I of slot 0",
                               "B: NCO_OFFSET of slot 3", "B: DELAY_Q of slot 1", "B: CAL_SKEW of slot 2"};
    logic [31:0] word;
    int          tags [3];
    $display("INFO %0t ps: calibration valid against host correction writes", $time);
    foreach (corrections[i]) begin
      if (i == 2) begin
        region_memory[int'(A_REGION_ID)] = 32'hB;
        write_expect(A_CMD, CMD_RESET, HS_RESET, "CMD 4 to read variant B");
        read_word(A_ID, word);
        check(word == 32'h4157_320B, $sformatf("ID %h of variant B", word));
      end
      calibrate_valid(names[i]);
      write_expect(corrections[i] + 20'h2, 32'h1234, HS_OK, {names[i], ": neighbour"});
      read_word(A_STATE, word);
      check(word[8], {names[i], ": a write to another region register keeps calibration valid"});
      write_expect(corrections[i], 32'h40, HS_OK, names[i]);
      read_word(A_STATE, word);
      check(!word[8], {names[i], ": a host write answered OK clears calibration valid"});
    end

    // Bursts, one beside NCO_OFFSET of slot 3 and one covering it.
    for (int trial = 0; trial < 2; trial++) begin
      string name;
      name = trial == 0 ? "burst beside a correction" : "burst covering a correction";
      calibrate_valid(name);
      for (int i = 0; i < 3; i++)
        tags[i] = dut.u_host.send_word(1'b1, 20'h99002 + 20'(i) - 20'(2 * trial), 32'h700 + i, i == 2);
      while (!dut.u_host.done(tags[2])) @(posedge clk_ctrl);
      check(dut.u_host.result_status[tags[0]] == HS_OK && dut.u_host.result_status[tags[1]] == HS_OK &&
            dut.u_host.result_status[tags[2]] == HS_OK, {name, ": answered OK"});
      read_word(A_STATE, word);
      check(word[8] == (trial == 0), $sformatf("%s: calibration valid %0d", name, word[8]));
    end
    region_memory[int'(A_REGION_ID)] = 32'hA;
    write_expect(A_CMD, CMD_RESET, HS_RESET, "CMD 4 to read variant A");
    read_word(A_ID, word);
    check(word == 32'h4157_320A, $sformatf("ID %h of variant A", word));
  endtask

  // ADC OVERRANGE
  task automatic adc_overrange();
    logic [31:0] word;
    $display("INFO %0t ps: ADC overrange", $time);
    read_expect(ADC_OVERRANGE_ADDR, 0, "ADC_OVERRANGE clear");
    adc_or_drive = 2'b01;
    sample_cycles(4);
    adc_or_drive = 2'b00;
    read_expect(ADC_OVERRANGE_ADDR, 1, "overrange of ADC A sets bit 0");
    adc_or_drive = 2'b10;
    sample_cycles(4);
    adc_or_drive = 2'b00;
    read_expect(ADC_OVERRANGE_ADDR, 3, "overrange of ADC B sets bit 1");
    write_expect(ADC_OVERRANGE_ADDR, 0, HS_OK, "ADC_OVERRANGE write of 0");
    read_expect(ADC_OVERRANGE_ADDR, 3, "a write of 0 clears nothing");
    write_expect(ADC_OVERRANGE_ADDR, 1, HS_OK, "ADC_OVERRANGE write of 1");
    read_expect(ADC_OVERRANGE_ADDR, 2, "a write of 1 clears bit 0 only");
    write_expect(ADC_OVERRANGE_ADDR, 32'hFFFF_FFFE, HS_OK, "ADC_OVERRANGE write of ones");
    read_expect(ADC_OVERRANGE_ADDR, 0, "bit 1 cleared");

    // A sample in the cycle of the write sets the bit again.
    adc_or_drive = 2'b01;
    sample_cycles(4);
    write_expect(ADC_OVERRANGE_ADDR, 3, HS_OK, "ADC_OVERRANGE write during overrange");
    read_expect(ADC_OVERRANGE_ADDR, 1, "the sample of the write cycle wins");
    adc_or_drive = 2'b00;
    sample_cycles(4);
    write_expect(ADC_OVERRANGE_ADDR, 1, HS_OK, "ADC_OVERRANGE write");
    read_expect(ADC_OVERRANGE_ADDR, 0, "cleared once the pin is low");

    for (int adc = 0; adc < 2; adc++)
      for (int offset = -2; offset <= 2; offset++)
        overrange_at_write(adc, offset);

    // Writes accepted while armed and while calibrating, cleared by a reset.
    go_idle();
    write_step(0, 10, 8'h01, 1'b1, 64);
    arm_with(1, 0, "overrange while armed");
    adc_or_drive = 2'b11;
    sample_cycles(4);
    adc_or_drive = 2'b00;
    write_expect(ADC_OVERRANGE_ADDR, 2, HS_OK, "ADC_OVERRANGE write while armed");
    read_expect(ADC_OVERRANGE_ADDR, 1, "write while armed clears bit 1");
    write_expect(A_CMD, CMD_ABORT, HS_OK, "abort");
    wait_state(ST_IDLE, 5, "idle");
    sample_cycles(TRIG_GUARD + 10);
    engine_clear();
    dut.u_loop.u_engine.run_cycles = 20000;
    write_expect(A_CMD, CMD_CALIBRATE, HS_OK, "calibrate");
    write_expect(ADC_OVERRANGE_ADDR, 1, HS_OK, "ADC_OVERRANGE write while calibrating");
    read_expect(ADC_OVERRANGE_ADDR, 0, "write while calibrating clears bit 0");
    write_expect(A_CMD, CMD_ABORT, HS_OK, "abort the calibration");
    wait_state(ST_IDLE, 10, "idle");
    adc_or_drive = 2'b10;
    sample_cycles(4);
    adc_or_drive = 2'b00;
    write_expect(A_CMD, CMD_RESET, HS_RESET, "CMD 4");
    read_word(ADC_OVERRANGE_ADDR, word);
    check(word == 0, $sformatf("a sample-domain reset clears ADC_OVERRANGE, %h", word));
  endtask

  // One overrange sample of one ADC, placed at an offset in cycles from the
  // cycle of the clearing write at the register. The write is timed from its
  // decode cycle, and the ADC samples every second cycle, so a write whose
  // parity does not allow the offset is sent again a cycle later.
  task automatic overrange_at_write(input int adc, input int offset);
    string      name;
    logic [1:0] bit_mask;
    logic [7:0] sample_at, write_at;
    bit         placed;
    int         tries;
    name     = $sformatf("ADC %s overrange sample %0d cycles from the clearing write", adc ? "B" : "A", offset);
    bit_mask = adc ? 2'b10 : 2'b01;
    placed   = 1'b0;
    tries    = 0;
    while (!placed && tries < 8) begin
      sample_cycles(tries);
      tries++;
      sample_at = '0;
      write_at  = '0;
      fork
        write_expect(ADC_OVERRANGE_ADDR, 32'(bit_mask), HS_OK, {name, ": write"});
        begin
          @(negedge clk_sample iff dut.u_regs.state == 4'd2);    // RG_DECODE
          // The write takes effect in decode + 3. The pin is driven one cycle
          // before the register cycle, and only when adc_valid is high there.
          placed = dut.adc_phase ^ 1'((offset + 2) & 1);
          fork
            if (placed) begin
              repeat (offset + 2) @(negedge clk_sample);
              adc_or_drive = bit_mask;
              @(negedge clk_sample);
              adc_or_drive = 2'b00;
            end
            for (int cycle = 0; cycle < 8; cycle++) begin
              if (dut.u_regs.adc_valid && (dut.u_regs.adc_or & bit_mask) != 0) sample_at[cycle] = 1'b1;
              if (dut.u_regs.setting_write && dut.u_regs.sel_overrange) write_at[cycle] = 1'b1;
              @(negedge clk_sample);
            end
          join
        end
      join
    end
    check(placed, {name, ": placed within 8 writes"});
    if (placed) begin
      check(write_at == 8'b1000, $sformatf("%s: clearing write in decode + 3, cycles %b", name, write_at));
      check(sample_at == 8'(1 << (offset + 3)), $sformatf("%s: one sample at the register, cycles %b", name, sample_at));
      // A sample before the write is cleared by it, one in the write cycle or later sets the bit.
      read_expect(ADC_OVERRANGE_ADDR, offset >= 0 ? 32'(bit_mask) : 0, name);
    end
    write_expect(ADC_OVERRANGE_ADDR, 3, HS_OK, {name, ": clear"});
  endtask

  // TRIGGER REPEAT
  // A slave forwards both samples of each synchronized pair, rising-edge
  // sample in bit 0, and keeps doing so through a sample-domain reset.
  task automatic trigger_repeat();
    logic   level [longint];
    longint from, bad_best;
    int     best, runs;
    $display("INFO %0t ps: trigger repeat", $time);
    write_expect(A_TRIG_CTRL, FEEDBACK_ON, HS_OK, "TRIG_CTRL slave");
    for (int trial = 0; trial < 2; trial++) begin
      string name;
      name = trial == 0 ? "repeat while idle" : "repeat through a sample-domain reset";
      from = next_pair() + 2;
      runs = 0;
      for (longint s = 2 * from; s < 2 * (from + 600); ) begin
        int gap, width;
        gap   = $urandom_range(1, 9);
        width = $urandom_range(1, 9);
        for (int i = 0; i < gap; i++) level[s + i] = 1'b0;
        for (int i = 0; i < width; i++) level[s + gap + i] = 1'b1;
        pulse(s + gap, width);
        s += gap + width;
        runs++;
      end
      if (trial == 1) begin
        wait_until(from + 250);
        force dut.u_resets.ext_rst_sample = 1'b1;
        sample_cycles(12);
        release dut.u_resets.ext_rst_sample;
      end
      wait_until(from + 640);
      best     = -1;
      bad_best = 1000;
      for (int d = 0; d < 12; d++) begin
        int bad;
        bad = 0;
        for (longint p = from; p < from + 590; p++)
          if (trig_out_log[p + d] !== {level[2 * p + 1], level[2 * p]}) bad++;
        if (bad < bad_best) begin
          bad_best = bad;
          best     = d;
        end
      end
      check(bad_best == 0, $sformatf("%s: %0d pulses forwarded in both halves, %0d pairs differ at the best latency %0d",
                                     name, runs, bad_best, best));
      $display("INFO %s: trig_out carries the pair of rising edge P in the cycle logged P + %0d", name, best);
    end
    wait_state(ST_IDLE, 5, "idle after the reset");
  endtask

  // FEEDBACK OFF
  // With TRIG_CTRL bit 2 clear a start pulse of one sample fires at the
  // latency of a long one, and a symbol 1 in the window of step 0 decides
  // nothing: the step times out and the symbol's edge counts in TRIG_MISSED.
  task automatic feedback_off();
    counts_t earlier, later;
    int      widths [3] = '{16, 1, 1};
    $display("INFO %0t ps: feedback off", $time);
    go_idle();
    write_expect(A_TRIG_CTRL, 0, HS_OK, "TRIG_CTRL feedback off");
    read_expect(A_TRIG_CTRL, 0, "TRIG_CTRL feedback off");
    write_branch_step(0, 40, 8'h10, 1'b0, 1'b1, 2, 100);
    write_branch_step(1, 41, 8'h20, 1'b1, 1'b0, 0, 32);
    write_branch_step(2, 42, 8'h40, 1'b1, 1'b0, 0, 32);
    arm_with(0, 0, "feedback off");
    foreach (widths[k]) begin
      longint pair, first;
      logic   late;
      string  name;
      late = k == 2;
      name = $sformatf("feedback off: start pulse of %0d cycles, %s", widths[k], late ? "late" : "early");
      read_counts(earlier);
      pair  = next_pair();
      first = pair + START_LOGGED;
      start_pulse(pair, late, widths[k]);
      symbol_at(pair, 40, 1'b0, 12);
      wait_until(pair + 300);
      read_counts(later);
      check(starts_between(pair, pair + 300) == 1 && start_cycle[$] == first,
            $sformatf("%s: shot_start %0d cycles after the start pair", name, start_cycle[$] - pair));
      check_path(first, late, '{40, 41}, '{100, 32}, '{8'h10, 8'h20}, 40, name);
      check(deltas_are(earlier, later, 1, 0, 1, 0, 0, 1) && later.status == 2,
            $sformatf("%s: symbol 1 not taken, step 0 timed out, %s", name, counts_text(later)));
    end
    go_idle();
    write_expect(A_TRIG_CTRL, FEEDBACK_ON, HS_OK, "TRIG_CTRL feedback on");
  endtask

  // SATURATION
  // Step 0 times out on every turn and step 1 loops back on a malformed
  // bit 1, with a rejected pulse and a stray symbol on each turn after the
  // first: one turn adds one to every counter.
  task automatic saturation();
    counts_t later;
    longint  pair;
    $display("INFO %0t ps: saturation", $time);
    write_expect(A_TRIG_CTRL, FEEDBACK_ON, HS_OK, "TRIG_CTRL feedback on");
    write_branch_step(0, 80, 8'h00, 1'b0, 1'b1, 5, 32);
    write_branch_step(1, 81, 8'h00, 1'b1, 1'b1, 0, 32);
    arm_with(0, 0, "saturation");
    for (int run = 0; run < 2; run++) begin
      int turns;
      turns = run == 0 ? 100 : 65600;
      pair  = next_pair();
      start_pulse(pair, 1'b0, 16);
      for (int turn = 0; turn < turns; turn++) begin
        if (turn > 0) begin
          symbol_at(pair, 64 * turn + 1, 1'b0, 1);
          symbol_at(pair, 64 * turn + 8, 1'b0, 4);
        end
        symbol_at(pair, 64 * turn + 33, 1'b0, turn < turns - 1 ? 9 : 7);
      end
      wait_until(pair + START_LOGGED + 64 * turns + 200);
      read_counts(later);
      if (run == 0)
        check(later.missed == 99 && later.branches == {16'd100, 16'd100} && later.pulses == {16'd100, 16'd99} &&
              later.status == 2 && later.done == 1, $sformatf("100 turns counted exactly, %s", counts_text(later)));
      else
        check(later.missed == 65535 && later.branches == 32'hFFFF_FFFF && later.pulses == 32'hFFFF_FFFF &&
              later.status == 2 && later.done == 2, $sformatf("every counter saturates at 65,535, %s", counts_text(later)));
    end
  endtask

  // Each group of tests is a process of its own, run one after the other,
  // so the simulator's code is spread over several functions that compile in parallel.
  int feedback_step = 0;

  task automatic run_step(input int step);
    while (feedback_step != step) @(feedback_step);
  endtask

  initial begin run_step(1); feedback_registers(); feedback_step++; end
  initial begin run_step(2); symbol_table(); feedback_step++; end
  initial begin run_step(3); start_confirmation(); feedback_step++; end
  initial begin run_step(4); delay_line(); feedback_step++; end
  initial begin run_step(5); window_closing(); feedback_step++; end
  initial begin run_step(6); judging(); feedback_step++; end
  initial begin run_step(7); loops(); feedback_step++; end
  initial begin run_step(8); counting(); feedback_step++; end
  initial begin run_step(9); guard_rules(); feedback_step++; end
  initial begin run_step(10); correction_writes(); feedback_step++; end
  initial begin run_step(11); adc_overrange(); feedback_step++; end
  initial begin run_step(12); trigger_repeat(); feedback_step++; end
  initial begin run_step(13); feedback_off(); feedback_step++; end
  initial begin run_step(15); saturation(); feedback_step++; end

  task automatic feedback_phase();
    feedback_step = 1;
    run_step(14);
  endtask

  task automatic saturation_phase();
    feedback_step = 15;
    run_step(16);
  endtask
