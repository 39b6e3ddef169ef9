// Testbench of the shell's sample side, clocks, resets and bridge.
`timescale 1ps/1fs
module tb_shell;
  import awg_pkg::*;
  import awg_shell_pkg::*;

  // CLOCKS
  logic clk_ctrl = 1'b0, clk_tx = 1'b0, clk_rx = 1'b0, clk_xtal = 1'b0, clk_ref = 1'b0;
  logic ref_in = 1'b0, ref_present = 1'b1, ref_pll_lock = 1'b0, xtal_pll_lock = 1'b0;
  logic ref_run = 1'b0;
  logic clk_fallback, ref_pll_rst, clk_sample;

  always #10000   clk_ctrl = !clk_ctrl;
  always #4000    clk_tx   = !clk_tx;
  always #4001    clk_rx   = !clk_rx;
  always #4000.2  clk_xtal = !clk_xtal;
  always #50000   if (ref_present) ref_in = !ref_in;

  initial forever begin
    if (ref_run) begin
      clk_ref = 1'b1; #4000;
      clk_ref = 1'b0; #4000;
    end else begin
      clk_ref = 1'b0; #500;
    end
  end

  // The reference PLL locks 20 us after its input returns, on either of
  // the two 125 MHz phases.
  initial forever begin
    wait (ref_present && !ref_pll_rst);
    #20us;
    if (ref_present && !ref_pll_rst) begin
      #($urandom_range(1) * 4000);
      ref_pll_lock = 1'b1;
      ref_run      = 1'b1;
      wait (!ref_present || ref_pll_rst);
      ref_pll_lock = 1'b0;
      ref_run      = 1'b0;
    end
  end

  assign clk_sample = clk_fallback ? clk_xtal : clk_ref;

  // TRIGGER PIN AND DDR CELLS
  // The pin is the OR of the level driven by the tests and the pulses of
  // the feedback sender.
  logic       trig_level = 1'b0;
  logic       trig_symbols = 1'b0;
  logic       trig_pin;
  logic       q0_cell = 1'b0, q1_cell = 1'b0;
  logic [1:0] trig_capture = '0;
  logic       trig_del_loadn, trig_del_move, trig_del_dir;
  logic [1:0] trig_out;
  logic [1:0] trig_out_cell = '0;
  logic       trig_out_pin;
  int         delay_taps = 0;

  assign trig_pin = trig_level || trig_symbols;

  always @(posedge clk_sample) begin
    trig_capture <= {q1_cell, q0_cell};
    q0_cell      <= trig_pin;
  end

  always @(negedge clk_sample)
    q1_cell <= trig_pin;

  // D0 leaves in the high half of the cycle after its edge, D1 in the low half.
  always @(posedge clk_sample)
    trig_out_cell <= trig_out;

  assign trig_out_pin = clk_sample ? trig_out_cell[0] : trig_out_cell[1];

  always @(posedge trig_del_move or negedge trig_del_loadn)
    if (!trig_del_loadn)
      delay_taps = 0;
    else
      delay_taps += trig_del_dir == DELAYF_DIR_UP ? 1 : -1;

  // DEVICE
  logic [7:0]   marker_rise, marker_fall;
  logic         loop_en;
  logic [2:0]   loop_sel, status_led, lo_select;
  logic         rst_sample;
  logic [19:0]  bus_addr;
  logic [31:0]  bus_wdata, bus_rdata;
  logic         bus_write, bus_read, bus_rvalid;
  logic [8:0]   hop_index;
  logic         hop_load, hop_apply, play, shot_start, late_half, mute;
  logic [7:0]   gmii_txd;
  logic         gmii_tx_en, gmii_tx_er, mdc, mdio_o, mdio_oe, phy_rst_n, adc_enc;
  logic         flash_clk, flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, reload_drive;

  // ADC and LO inputs carry one count, so their delays to the receiver can be compared.
  logic [31:0] drive_count = '0;
  logic [13:0] adc_a_drive, adc_b_drive;
  logic [31:0] lo_a_drive, lo_b_drive;
  logic [1:0]  adc_or_drive = 2'b00;
  logic [1:0]  adc_or_in;
  logic        or_follows_count = 1'b0;

  always @(posedge clk_sample) drive_count <= drive_count + 1;

  assign adc_a_drive = drive_count[13:0];
  assign adc_b_drive = drive_count[13:0] ^ 14'h3FFF;
  assign lo_a_drive  = drive_count;
  assign lo_b_drive  = drive_count + 32'h1000_0000;
  assign adc_or_in   = or_follows_count ? drive_count[5:4] : adc_or_drive;

  awg_shell dut (
    .clk_sample, .clk_ctrl, .clk_tx, .clk_rx,
    .ref_pll_lock, .xtal_pll_lock, .ref_in, .clk_fallback, .ref_pll_rst,
    .gmii_rxd(8'd0), .gmii_rx_dv(1'b0), .gmii_rx_er(1'b0),
    .gmii_txd, .gmii_tx_en, .gmii_tx_er, .mdc, .mdio_o, .mdio_oe, .mdio_i(1'b1), .phy_rst_n,
    .flash_clk, .flash_cs_n, .flash_mosi, .flash_miso(1'b1), .flash_wp_n, .flash_hold_n, .reload_drive,
    .trig_capture, .trig_del_loadn, .trig_del_move, .trig_del_dir, .trig_out,
    .adc_a(adc_a_drive), .adc_b(adc_b_drive), .adc_or(adc_or_in), .adc_enc,
    .marker_rise, .marker_fall, .loop_en, .loop_sel, .status_led,
    .rst_sample, .bus_addr, .bus_wdata, .bus_write, .bus_read, .bus_rdata, .bus_rvalid,
    .hop_index, .hop_load, .hop_apply, .play, .shot_start, .late_half, .mute,
    .lo_select, .lo_phase_a(lo_a_drive), .lo_phase_b(lo_b_drive)
  );

  // REGION MODEL
  longint      cycle = 0;
  logic [31:0] region_memory [int];
  logic [REGION_READ_LAT-1:0] read_pipe = '0;
  logic [19:0] read_addr_pipe [REGION_READ_LAT];
  int          region_writes = 0;

  longint load_cycle [$];
  int     load_index [$];
  longint apply_cycle [$];
  longint start_cycle [$];
  realtime start_time [$];
  logic   start_late [$];
  logic [7:0] rise_log [longint];
  logic [7:0] fall_log [longint];
  logic   play_log [longint];
  logic   mute_log [longint];
  logic [1:0] trig_out_log [longint];
  logic [3:0] loop_log [longint];

  function automatic logic [31:0] region_word(input logic [19:0] a);
    return region_memory.exists(int'(a)) ? region_memory[int'(a)] : {12'hA5A, a};
  endfunction

  // Like the region's boundary, the model registers rst_sample with the
  // write strobe, and the registered reset blocks the registered strobe.
  logic        boundary_rst = 1'b1, boundary_write = 1'b0;
  logic [19:0] boundary_addr;
  logic [31:0] boundary_wdata;

  initial region_memory[int'(A_REGION_ID)] = 32'hA;

  always @(posedge clk_sample) begin
    cycle++;
    if (boundary_write && !boundary_rst) begin
      region_memory[int'(boundary_addr)] = boundary_wdata;
      region_writes++;
    end
    boundary_rst   <= rst_sample;
    boundary_write <= bus_write;
    boundary_addr  <= bus_addr;
    boundary_wdata <= bus_wdata;
    if (rst_sample)
      read_pipe <= '0;
    else
      read_pipe <= {read_pipe[REGION_READ_LAT-2:0], bus_read};
    read_addr_pipe[0] <= bus_addr;
    for (int i = 1; i < REGION_READ_LAT; i++) read_addr_pipe[i] <= read_addr_pipe[i-1];
    if (hop_load) begin
      load_cycle.push_back(cycle);
      load_index.push_back(int'(hop_index));
    end
    if (hop_apply) apply_cycle.push_back(cycle);
    if (shot_start) begin
      start_cycle.push_back(cycle);
      start_time.push_back($realtime);
      start_late.push_back(late_half);
    end
    rise_log[cycle] = marker_rise;
    fall_log[cycle] = marker_fall;
    play_log[cycle] = play;
    mute_log[cycle] = mute;
    trig_out_log[cycle] = trig_out;
    loop_log[cycle] = {loop_sel, loop_en};
  end

  // The last pipe stage is the region's output register.
  assign bus_rvalid = read_pipe[REGION_READ_LAT-1];
  assign bus_rdata  = bus_rvalid ? region_word(read_addr_pipe[REGION_READ_LAT-1]) : 32'd0;

  // RESULTS
  int passed = 0, failed = 0;

  function automatic void check(input logic condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endfunction

  // HOST ACCESS
  // One process waits for the answers, so every inlined copy of access
  // stays short and the testbench builds in reasonable time.
  logic        host_busy = 1'b0;
  logic        host_write;
  logic [19:0] host_addr;
  logic [31:0] host_data, host_rdata;
  logic [7:0]  host_status;

  initial forever begin
    int tag, waited;
    wait (host_busy);
    tag    = dut.u_host.send(host_write, host_addr, host_data);
    waited = 0;
    while (!dut.u_host.done(tag) && waited < 20000) begin
      @(posedge clk_ctrl);
      waited++;
    end
    if (dut.u_host.done(tag)) begin
      host_status = dut.u_host.result_status[tag];
      host_rdata  = dut.u_host.result_data[tag];
    end else begin
      host_status = 8'hFF;
      host_rdata  = 'x;
    end
    host_busy = 1'b0;
  end

  task automatic access(input logic write, input logic [19:0] addr, input logic [31:0] data,
                        output logic [7:0] status, output logic [31:0] rdata);
    host_write = write;
    host_addr  = addr;
    host_data  = data;
    host_busy  = 1'b1;
    wait (!host_busy);
    status = host_status;
    rdata  = host_rdata;
  endtask

  task automatic write_expect(input logic [19:0] addr, input logic [31:0] data,
                              input logic [7:0] expected, input string name);
    logic [7:0] status;
    logic [31:0] rdata;
    access(1'b1, addr, data, status, rdata);
    check(status == expected, $sformatf("%s: write %05h status %0d, expected %0d", name, addr, status, expected));
  endtask

  task automatic read_expect(input logic [19:0] addr, input logic [31:0] expected, input string name);
    logic [7:0] status;
    logic [31:0] rdata;
    access(1'b0, addr, 32'd0, status, rdata);
    check(status == HS_OK && rdata == expected,
          $sformatf("%s: read %05h status %0d data %08h, expected %08h", name, addr, status, rdata, expected));
  endtask

  task automatic read_word(input logic [19:0] addr, output logic [31:0] rdata);
    logic [7:0] status;
    int tries;
    tries = 0;
    do begin
      access(1'b0, addr, 32'd0, status, rdata);
      tries++;
    end while (status != HS_OK && tries < 100);
  endtask

  task automatic wait_state(input logic [2:0] wanted, input int limit_us, input string name);
    logic [31:0] word;
    realtime limit;
    limit = $realtime + limit_us * 1us;
    do read_word(A_STATE, word); while (word[2:0] != wanted && $realtime < limit);
    check(word[2:0] == wanted, $sformatf("%s: state %0d, expected %0d", name, word[2:0], wanted));
  endtask

  task automatic sample_cycles(input int count);
    repeat (count) @(posedge clk_sample);
  endtask

  // PROGRAM
  task automatic write_step(input int step, input int index, input logic [7:0] markers,
                            input logic last, input int duration);
    write_expect(20'h00800 + 20'(2 * step), {last, 7'd0, markers, 7'd0, 9'(index)}, HS_OK, "program word 0");
    write_expect(20'h00801 + 20'(2 * step), duration, HS_OK, "program word 1");
  endtask

  // Trigger edge at a given time after a rising edge of clk_sample.
  task automatic trigger_at(input int offset_ps);
    @(posedge clk_sample);
    #(offset_ps * 1ps);
    trig_level = 1'b1;
    sample_cycles(20);
    trig_level = 1'b0;
  endtask

  int durations [5] = '{32, 32, 45, 5, 33};
  int indices [5]   = '{10, 11, 12, 13, 14};
  logic [7:0] marks [5] = '{8'h01, 8'h02, 8'h04, 8'h08, 8'h10};

  // Checks the hop path and the markers of the shot that started at `first`.
  task automatic check_shot(input longint first, input logic late, input string name);
    longint applies [$];
    longint expected;
    int length, offset, bad_load, bad_marker, sample, step;
    logic [7:0] marker_now, marker_before;
    applies  = apply_cycle.find(x) with (x >= first && x < first + 400);
    bad_load = 0;
    check(applies.size() == 5, $sformatf("%s: %0d applies", name, applies.size()));
    expected = first;
    for (int k = 0; k < 5 && k < applies.size(); k++) begin
      check(applies[k] == expected, $sformatf("%s: apply %0d at %0d, expected %0d", name, k, applies[k] - first, expected - first));
      if (k > 0) begin
        int hits [$];
        hits = load_cycle.find_index(x) with (x == applies[k] - HOP_LOAD_LEAD);
        if (hits.size() != 1 || load_index[hits[0]] != indices[k]) bad_load++;
        hits = load_cycle.find_index(x) with (x > applies[k-1] && x < applies[k] && x != applies[k] - HOP_LOAD_LEAD);
        if (hits.size() != 0) bad_load++;
      end
      expected += durations[k] < MIN_STEP ? MIN_STEP : durations[k];
    end
    check(bad_load == 0, $sformatf("%s: hop_load exactly %0d cycles before each apply", name, HOP_LOAD_LEAD));
    length = int'(expected - first);
    check(play_log[first] && play_log[first + length - 1] && !play_log[first + length] && !play_log[first - 1],
          $sformatf("%s: play covers %0d samples", name, length));

    // Markers. Sample n sits at the pin LAT_REGION + 8 cycles after
    // shot_start, and the output cell adds PIN_CELL_LAT.
    offset     = LAT_REGION + LANE_NOMINAL - PIN_CELL_LAT;
    bad_marker = 0;
    for (int n = -2; n < length + 2; n++) begin
      sample = n;
      marker_now = 0;
      marker_before = 0;
      step = 0;
      expected = 0;
      for (int k = 0; k < 5; k++) begin
        int d;
        d = durations[k] < MIN_STEP ? MIN_STEP : durations[k];
        if (n >= expected && n < expected + d) marker_now = marks[k];
        if (n - 1 >= expected && n - 1 < expected + d) marker_before = marks[k];
        expected += d;
      end
      if (fall_log[first + offset + n] != marker_now) bad_marker++;
      if (rise_log[first + offset + n] != (late ? marker_before : marker_now)) bad_marker++;
    end
    check(bad_marker == 0, $sformatf("%s: markers aligned with samples, %0d mismatches", name, bad_marker));
  endtask

  // MAIN
  // The release 1.0 tests run as phase "main", the feedback tests as
  // "feedback" and the counter saturation as "saturation", each from power-on.
  logic [7:0]  status;
  logic [31:0] word;
  longint      mark;
  string       phase = "main";

  initial begin
    void'($value$plusargs("phase=%s", phase));
    or_follows_count = phase == "main";
    #2us;
    xtal_pll_lock = 1'b1;

    // POWER-ON
    $display("INFO %0t ps: power-on", $time);
    wait (clk_fallback === 1'b0 && rst_sample === 1'b0);
    check(clk_fallback === 1'b0, "power-on returns to the reference by itself");
    sample_cycles(50);
    read_expect(A_ID, 32'h4157_320A, "ID");
    read_expect(A_STATE, 0, "STATE idle with every flag clear after power-on");
    check(mute === 1'b0, "mute low after power-on on the reference");

    if (phase == "feedback") begin
      feedback_phase();
    end else if (phase == "saturation") begin
      saturation_phase();
    end else if (phase != "main") begin
      check(1'b0, {"unknown phase ", phase});
    end else begin

    // REGISTERS
    $display("INFO %0t ps: registers", $time);
    write_expect(A_SHOTS, 3, HS_OK, "SHOTS");
    read_expect(A_SHOTS, 3, "SHOTS");
    write_expect(A_START_DELAY, 32'h1FFF, HS_OK, "START_DELAY");
    read_expect(A_START_DELAY, 32'hFFF, "START_DELAY width");
    write_expect(A_START_DELAY, 0, HS_OK, "START_DELAY");
    write_expect(A_TRIG_CTRL, 32'hFFFF_FFFC, HS_OK, "TRIG_CTRL");
    read_expect(A_TRIG_CTRL, 32'h7F04, "TRIG_CTRL fields");
    write_expect(A_TRIG_CTRL, 0, HS_OK, "TRIG_CTRL");
    write_expect(A_TRIG_HOLDOFF, 32'h1234, HS_OK, "TRIG_HOLDOFF");
    read_expect(A_TRIG_HOLDOFF, 32'h1234, "TRIG_HOLDOFF");
    write_expect(20'h00013, 32'hCAFE_0013, HS_OK, "calibration setting");
    read_expect(20'h00013, 32'hCAFE_0013, "calibration setting");
    read_expect(20'h00050, 0, "unlisted shell read");
    write_expect(20'h00050, 1, HS_ADDR, "unlisted shell write");
    write_expect(A_ID, 1, HS_ADDR, "ID is read-only");
    write_expect(A_STATE, 1, HS_ADDR, "STATE is read-only");
    write_expect(A_SHOTS_DONE, 1, HS_ADDR, "SHOTS_DONE is read-only");
    read_expect(A_CMD, 0, "CMD reads 0");
    write_expect(A_CMD, 7, HS_ADDR, "CMD value 7");
    access(1'b0, 20'h01000, 0, status, word);
    check(status == HS_ADDR, "read of an unmapped address above the program answers ADDR");
    write_expect(20'h40000, 1, HS_ADDR, "unmapped write");
    write_expect(20'h00805, 32'h1234_5678, HS_OK, "program write");
    read_expect(20'h00805, 32'h1234_5678, "program read");
    write_expect(20'h88010, 32'hBEEF_0001, HS_OK, "region write");
    check(region_memory.exists(32'h88010) && region_memory[32'h88010] == 32'hBEEF_0001, "region write reaches bus");
    read_expect(20'h88010, 32'hBEEF_0001, "region read");
    access(1'b0, 20'hF9234, 0, status, word);
    check(status == HS_ADDR, "slot 15 read through the bridge answers ADDR");
    write_expect(20'hF9234, 1, HS_ADDR, "slot 15 write through the bridge");
    write_expect(A_LOOP, 32'hB, HS_OK, "LOOP");
    sample_cycles(4);
    check(loop_en === 1'b1 && loop_sel === 3'd5 && lo_select === 3'd5, "LOOP drives the switches and lo_select");
    read_expect(A_LOOP, 32'hB, "LOOP reads the switches");
    write_expect(A_LOOP, 32'h4, HS_OK, "LOOP");

    // DELAYF
    $display("INFO %0t ps: delayf", $time);
    write_expect(A_TRIG_CTRL, 32'h0500, HS_OK, "TRIG_CTRL taps 5");
    sample_cycles(100);
    check(delay_taps == 5, $sformatf("DELAYF stepped to 5 taps, at %0d", delay_taps));
    write_expect(A_TRIG_CTRL, 32'h0200, HS_OK, "TRIG_CTRL taps 2");
    sample_cycles(100);
    check(delay_taps == 2, $sformatf("DELAYF stepped back to 2 taps, at %0d", delay_taps));

    // HOP PATH
    $display("INFO %0t ps: hop path", $time);
    for (int k = 0; k < 5; k++) write_step(k, indices[k], marks[k], k == 4, durations[k]);
    write_expect(A_SHOTS, 2, HS_OK, "SHOTS 2");
    write_expect(A_CMD, CMD_ARM, HS_OK, "arm");
    wait_state(ST_ARMED, 20, "armed");
    check(load_cycle.size() > 0 && load_index[$] == indices[0], "arm loads step 0");
    mark = load_cycle[$];
    trigger_at(1000);
    sample_cycles(300);
    check(start_cycle.size() == 1, "first shot started");
    check(start_cycle[0] - mark >= HOP_LOAD_LEAD, "step 0 loaded at least 16 cycles before its apply");
    check_shot(start_cycle[0], start_late[0], "shot 1");
    read_expect(A_SHOTS_DONE, 1, "SHOTS_DONE after shot 1");
    read_word(A_STATE, word);
    check(word[2:0] == ST_ARMED && word[10], "armed again after shot 1 with bit 10 set");
    mark = load_cycle[$];
    check(load_index[$] == indices[0] && mark < start_cycle[0] + 174, "step 0 reloaded during the last step");
    trigger_at(5000);
    sample_cycles(300);
    check(start_cycle.size() == 2, "second shot started");
    check(start_cycle[1] - mark >= HOP_LOAD_LEAD, "reload precedes the second shot");
    check_shot(start_cycle[1], start_late[1], "shot 2");
    read_expect(A_SHOTS_DONE, 2, "SHOTS_DONE after shot 2");
    wait_state(ST_IDLE, 5, "idle after the last shot");

    // EXECUTED COUNT
    begin
      logic [31:0] count_before, count_after;
      read_word(A_EXECUTED, count_before);
      write_expect(A_SHOTS, 1, HS_OK, "SHOTS 1");
      write_expect(A_CMD, CMD_ARM, HS_OK, "arm");
      write_expect(A_SHOTS, 3, HS_BUSY, "SHOTS refused while armed");
      write_expect(A_CMD, CMD_ABORT, HS_OK, "abort");
      write_expect(A_EXECUTED, 0, HS_ADDR, "EXECUTED is read-only");
      read_word(A_EXECUTED, count_after);
      check(count_after[15:0] == count_before[15:0] + 16'd3, $sformatf("EXECUTED counts OK writes only, %0d to %0d", count_before, count_after));
      wait_state(ST_IDLE, 5, "idle after abort");
    end

    // LATE HALF AND START DELAY
    $display("INFO %0t ps: late half and start delay", $time);
    begin
      realtime latency [2][4];
      int      seen [2][4];
      realtime low, high, value;
      logic    late_ok, first_value;
      late_ok     = 1'b1;
      first_value = 1'b1;
      write_expect(A_SHOTS, 1, HS_OK, "SHOTS 1");
      for (int delay = 0; delay < 4; delay++) begin
        write_expect(A_START_DELAY, delay, HS_OK, "START_DELAY");
        for (int phase = 250; phase < 8000; phase += 500) begin
          realtime edge_time;
          int earlier;
          write_expect(A_CMD, CMD_ARM, HS_OK, "arm");
          wait_state(ST_ARMED, 20, "armed");
          earlier = start_cycle.size();
          @(posedge clk_sample);
          #(phase * 1ps);
          trig_level = 1'b1;
          edge_time  = $realtime;
          sample_cycles(30);
          trig_level = 1'b0;
          if (start_cycle.size() == earlier + 1) begin
            logic expect_late;
            expect_late = (phase < 4000) ^ delay[0];
            if (start_late[$] !== expect_late) late_ok = 1'b0;
            value = start_time[$] + (start_late[$] ? 4ns : 0ns) - edge_time - delay * 4ns;
            if (first_value) begin
              low         = value;
              high        = value;
              first_value = 1'b0;
            end
            low  = value < low ? value : low;
            high = value > high ? value : high;
            latency[phase < 4000][delay] = start_time[$] - edge_time;
            seen[phase < 4000][delay]++;
          end else begin
            late_ok = 1'b0;
          end
          sample_cycles(200);
        end
      end
      check(late_ok, "late_half follows the arrival half and the half bit of START_DELAY");
      check(high - low < 4ns, $sformatf("trigger to shot start spread %0t ps over phases and delays", high - low));
      $display("INFO trigger-to-shot_start span %0t to %0t ps (shot_start time plus late half, less the start delay)", low, high);
      write_expect(A_START_DELAY, 0, HS_OK, "START_DELAY");
    end

    // TRIGGER LATENCY IN CYCLES
    // Both samples of one input DDR pair (Q0 at a rising edge, Q1 at the
    // falling edge after it) must give the same latency from that rising edge.
    begin
      realtime pair_edge;
      int      cycles [2];
      for (int half = 0; half < 2; half++) begin
        int earlier;
        write_expect(A_CMD, CMD_ARM, HS_OK, "arm");
        wait_state(ST_ARMED, 20, "armed");
        earlier = start_cycle.size();
        @(posedge clk_sample);
        pair_edge = $realtime + (half ? 0ns : 8ns);
        #((half ? 2000 : 6000) * 1ps);
        trig_level = 1'b1;
        sample_cycles(40);
        trig_level = 1'b0;
        // start_time is the edge that ends the first shot_start cycle.
        cycles[half] = int'((start_time[$] - 8ns - pair_edge) / 8ns);
        check(start_cycle.size() == earlier + 1 && start_late[$] == half, "latency shot");
        $display("INFO %s half: shot_start rises %0d cycles after the rising edge of its input pair",
                 half ? "late" : "early", cycles[half]);
        sample_cycles(200);
      end
      check(cycles[0] == cycles[1], "both halves of a pair have the same latency");
      check(cycles[0] == 8, $sformatf("shot_start 8 cycles after the rising edge of the input pair, %0d", cycles[0]));
    end

    // TRIGGER IN THE FIRST CYCLE AFTER ARM COMPLETES
    $display("INFO %0t ps: trigger in the first cycle after arm completes", $time);
    begin
      int first_hit, shots_seen;
      logic monotonic;
      first_hit = -1;
      monotonic = 1'b1;
      for (int k = 8; k < 22; k++) begin
        int earlier;
        longint load_at;
        void'(dut.u_host.send(1'b1, A_CMD, 32'(CMD_ARM)));
        @(posedge clk_sample iff dut.u_sequencer.hop_load);
        load_at = cycle;
        earlier  = start_cycle.size();
        sample_cycles(k);
        #1000;
        trig_level = 1'b1;
        sample_cycles(60);
        trig_level = 1'b0;
        if (start_cycle.size() == earlier + 1) begin
          longint loaded;
          int hits [$];
          if (first_hit < 0) first_hit = k;
          hits   = load_cycle.find_last_index(x) with (x < start_cycle[$]);
          loaded = hits.size() ? load_cycle[hits[0]] : 0;
          check(start_cycle[$] - loaded >= HOP_LOAD_LEAD && load_index[hits[0]] == indices[0],
                $sformatf("trigger %0d cycles after the arm load applies step 0 loaded %0d cycles earlier", k, start_cycle[$] - loaded));
        end else begin
          if (first_hit >= 0) monotonic = 1'b0;
          write_expect(A_CMD, CMD_ABORT, HS_OK, "abort");
        end
        wait_state(ST_IDLE, 5, "idle");
        sample_cycles(100);
      end
      check(first_hit >= 0 && monotonic, "earlier triggers are ignored, later ones fire");
      check(dut_first_ready_hits > 0, "a trigger edge in the first armed cycle fires the shot");
      check(dut_early_ignored > 0, "a trigger edge earlier arm completes is ignored");
    end

    // MASTER AND SLAVE TRIGGER OUT
    begin
      int earlier, pulses;
      longint ready_at, pulse_at;
      write_expect(A_SHOTS, 2, HS_OK, "SHOTS 2");
      write_expect(A_TRIG_HOLDOFF, 100, HS_OK, "TRIG_HOLDOFF");
      write_expect(A_TRIG_CTRL, 32'h0201, HS_OK, "TRIG_CTRL master");
      trig_loopback = 1'b1;
      earlier  = start_cycle.size();
      pulses   = trig_out_pulses;
      void'(dut.u_host.send(1'b1, A_CMD, 32'(CMD_ARM)));
      @(posedge clk_sample iff dut.u_sequencer.ready);
      ready_at = cycle;
      @(posedge clk_sample iff (trig_out != 2'b00));
      pulse_at = cycle;
      check(pulse_at - ready_at >= 100 && pulse_at - ready_at <= 104,
            $sformatf("master pulse %0d cycles after arm completes", pulse_at - ready_at));
      wait_state(ST_IDLE, 20, "master plays both shots");
      check(start_cycle.size() == earlier + 2 && trig_out_pulses == pulses + 2,
            "master fires each shot from its own pulse through trig_in");
      trig_loopback = 1'b0;
      write_expect(A_TRIG_CTRL, 32'h0200, HS_OK, "TRIG_CTRL slave");
      write_expect(A_SHOTS, 1, HS_OK, "SHOTS 1");
      sample_cycles(10);
      trig_level = 1'b1;
      sample_cycles(6);
      check(trig_out === 2'b11, "slave repeats trig_in on trig_out");
      trig_level = 1'b0;
      sample_cycles(6);
      check(trig_out === 2'b00, "slave repeats trig_in low");

      // Falling-edge trigger: the rise is ignored, the fall fires.
      write_expect(A_TRIG_CTRL, 32'h0202, HS_OK, "TRIG_CTRL falling edge");
      trig_level = 1'b0;
      write_expect(A_CMD, CMD_ARM, HS_OK, "arm");
      wait_state(ST_ARMED, 20, "armed");
      earlier = start_cycle.size();
      @(posedge clk_sample);
      #2000;
      trig_level = 1'b1;
      sample_cycles(300);
      check(start_cycle.size() == earlier, "falling-edge mode ignores a rising edge");
      #3000;
      trig_level = 1'b0;
      sample_cycles(300);
      check(start_cycle.size() == earlier + 1 && start_late[$] == 1'b1, "falling-edge mode fires on the fall, late half");
      write_expect(A_TRIG_CTRL, 32'h0200, HS_OK, "TRIG_CTRL rising edge");
    end

    // REFUSALS WHILE ARMED
    $display("INFO %0t ps: refusals while armed", $time);
    write_expect(A_CMD, CMD_ARM, HS_OK, "arm");
    wait_state(ST_ARMED, 20, "armed");
    refusals("armed");
    write_expect(A_CMD, CMD_ABORT, HS_OK, "abort while armed");
    wait_state(ST_IDLE, 5, "idle after abort");

    // REFUSALS WHILE PLAYING, THEN ABORT
    write_step(0, 20, 8'h80, 1'b1, 200000);
    write_expect(A_CMD, CMD_ARM, HS_OK, "arm");
    wait_state(ST_ARMED, 20, "armed");
    trigger_at(3000);
    wait_state(ST_PLAYING, 5, "playing");
    refusals("playing");
    write_expect(A_CMD, CMD_ABORT, HS_OK, "abort while playing");
    sample_cycles(2);
    check(play === 1'b0 && mute === 1'b1, "abort stops play and mutes at once");
    sample_cycles(80);
    check(mute === 1'b0 && marker_fall === 8'd0, "mute ends after the drain, markers cleared");
    wait_state(ST_IDLE, 5, "idle after abort");
    write_expect(A_CMD, CMD_ABORT, HS_OK, "abort in idle");

    // CALIBRATION
    $display("INFO %0t ps: calibration", $time);
    begin
      logic [31:0] written [7] = '{32'h0800_0001, 32'h0C00_0002, 32'h5800_0003, 32'h3000_0004,
                                   32'hFFFF_4001, 32'hFFFF_0041, 32'hFFFF_FF09};
      logic [31:0] used [7]    = '{32'h0800_0001, 32'h0C00_0002, 32'h5800_0003, 32'h3000_0004,
                                   32'h0000_4001, 32'h0000_0041, 32'h0000_0009};
      int starts, bad, mutes, lanes;
      longint first;
      for (int i = 0; i < 7; i++) write_expect(20'h00010 + 20'(i), written[i], HS_OK, "calibration setting");
      read_expect(20'h00014, 32'hFFFF_4001, "calibration setting read back as written");

      // A run that writes, reads and plays one late-half shot on lane 5.
      region_memory[int'(20'h90100)] = 32'h0000_1234;
      engine_clear();
      engine_op(1'b1, 20'hE8001, 32'h1);
      engine_op(1'b0, 20'h90100, 32'h0);
      engine_op(1'b0, A_REGION_ID, 32'h0);
      engine_op(1'b1, 20'h91002, 32'h3000_0004);
      engine_op(1'b0, 20'h91002, 32'h0);
      dut.u_loop.u_engine.shot_cycles = 300;
      dut.u_loop.u_engine.shot_late   = 1'b1;
      dut.u_loop.u_engine.shot_lane   = 3'd5;
      dut.u_loop.u_engine.run_cycles  = 12000;
      dut.u_loop.u_engine.finish_ok   = 1'b1;
      starts = dut.u_loop.u_engine.starts;
      write_expect(A_CMD, CMD_CALIBRATE, HS_OK, "calibrate");
      wait_state(ST_CALIBRATING, 5, "calibrating");
      check(dut.u_loop.u_engine.starts == starts + 1, "calibrate starts the engine once");
      check(dut.u_loop.u_engine.variant_seen == 4'hA, $sformatf("engine variant %h from REGION_ID", dut.u_loop.u_engine.variant_seen));
      bad = 0;
      foreach (used[i]) if (dut.u_loop.u_engine.settings_seen[i] != used[i]) bad++;
      check(bad == 0, "engine takes the calibration settings 0x10 to 0x16");
      wait (dut.u_loop.u_engine.shot_at >= 0 && !dut.u_loop.u_engine.play);
      sample_cycles(4);
      check(dut.u_loop.u_engine.read_data.size() == 3 && dut.u_loop.u_engine.read_data[0] == 32'h1234 && dut.u_loop.u_engine.read_data[1] == 32'hA
            && dut.u_loop.u_engine.read_data[2] == 32'h3000_0004, "engine reads answered in order");
      check(region_memory[int'(20'hE8001)] == 32'h1 && region_memory[int'(20'h91002)] == 32'h3000_0004,
            "engine writes reach the region");
      first = dut.u_loop.u_engine.shot_at + HOP_STAGES + 1;
      check(start_cycle.size() != 0 && start_cycle[$] == first && start_late[$] == 1'b1,
            "calibration shot at the region ports after the hop stages, with its late half");
      check(apply_cycle.size() != 0 && apply_cycle[$] == first, "calibration shot_start comes with hop_apply");
      mutes = 0;
      for (longint c = first; c < first + 300; c++) if (mute_log[c]) mutes++;
      check(play_log[first] && play_log[first + 299] && !play_log[first + 300] && !play_log[first - 1] && mutes == 0,
            "calibration shot plays 300 samples unmuted");
      check(loop_en === 1'b1 && loop_sel === 3'd5 && lo_select === 3'd5, "engine drives loop_sel and lo_select");
      read_word(A_STATE, word);
      check(word[2:0] == ST_CALIBRATING && !word[11] && !word[8], "calibrating while the engine is busy");
      refusals("calibrating");
      check(dut.u_loop.u_engine.busy, "the refusals were checked while the engine ran");
      do read_word(A_STATE, word); while (word[2:0] == ST_CALIBRATING);
      check(word[2:0] == ST_IDLE && word[8] && !word[11], "calibration ending with ok sets bit 8");
      check(loop_en === 1'b0 && loop_sel === 3'd2 && lo_select === 3'd2, "switches follow LOOP after calibration");

      // A failed run sets bit 11 and leaves bit 8. Bits 13:12 give its cause.
      engine_clear();
      dut.u_loop.u_engine.shot_cycles = 0;
      dut.u_loop.u_engine.run_cycles  = 2000;
      dut.u_loop.u_engine.finish_ok   = 1'b0;
      for (int cause = 2; cause >= 1; cause--) begin
        dut.u_loop.u_engine.finish_cause = 2'(cause);
        write_expect(A_CMD, CMD_CALIBRATE, HS_OK, "calibrate");
        do read_word(A_STATE, word); while (word[2:0] == ST_CALIBRATING);
        check(word[2:0] == ST_IDLE && word[11] && word[8] && word[13:12] == 2'(cause),
              $sformatf("failed calibration sets bit 11, cause %0d in 13:12, and leaves bit 8, STATE %h", cause, word));
      end

      // Abort is passed to the engine, which lets go of the switches later.
      dut.u_loop.u_engine.run_cycles   = 100000;
      dut.u_loop.u_engine.abort_cycles = 300;
      dut.u_loop.u_engine.shot_cycles  = 200000;
      dut.u_loop.u_engine.shot_lane    = 3'd6;
      write_expect(A_CMD, CMD_CALIBRATE, HS_OK, "calibrate");
      read_word(A_STATE, word);
      check(word[2:0] == ST_CALIBRATING && !word[11] && word[13:12] == 2'd0 && word[8],
            "a new calibration clears bit 11 and the cause only");
      starts = dut.u_loop.u_engine.aborts;
      write_expect(A_CMD, CMD_ABORT, HS_OK, "abort while calibrating");
      check(dut.u_loop.u_engine.aborts == starts + 1, "abort reaches the engine");
      check(loop_en === 1'b1 && loop_sel === 3'd6 && play === 1'b0, "engine stops its shot and holds the switches");
      wait (!dut.u_loop.u_engine.busy);
      sample_cycles(4);
      check(loop_en === 1'b0 && loop_sel === 3'd2, "switches follow LOOP once the engine lets go");
      read_word(A_STATE, word);
      check(word[2:0] == ST_IDLE && !word[11] && word[8], "abort sets neither flag and leaves bit 8");
      write_expect(A_CMD, CMD_ABORT, HS_OK, "abort in idle");
      check(dut.u_loop.u_engine.aborts == starts + 1, "abort in idle does not reach the engine");

      // Host reads of the region stay answered while the engine streams.
      engine_clear();
      for (int i = 0; i < 1500; i++) begin
        engine_op(1'b1, 20'h92000 + 20'(i), 32'h7700_0000 + i);
        engine_op(1'b0, 20'h92000 + 20'(i), 32'h0);
      end
      dut.u_loop.u_engine.shot_cycles = 0;
      dut.u_loop.u_engine.run_cycles  = 0;
      dut.u_loop.u_engine.finish_ok   = 1'b1;
      region_memory[int'(20'h88100)] = 32'h5151_0001;
      write_expect(A_CMD, CMD_CALIBRATE, HS_OK, "calibrate");
      lanes = 0;
      for (int i = 0; i < 4; i++) begin
        read_expect(20'h88100, 32'h5151_0001, "host region read while the engine streams");
        if (dut.u_loop.u_engine.busy) lanes++;
      end
      check(lanes == 4, "host reads answered during the engine's traffic");
      wait (!dut.u_loop.u_engine.busy);
      bad = 0;
      for (int i = 0; i < 1500; i++) if (i >= dut.u_loop.u_engine.read_data.size() || dut.u_loop.u_engine.read_data[i] != 32'h7700_0000 + i) bad++;
      check(dut.u_loop.u_engine.read_data.size() == 1500 && bad == 0, $sformatf("engine reads returned in order, %0d wrong", bad));
      wait_state(ST_IDLE, 5, "idle after the streaming run");

      // A sample reset clears bit 8 and stops the dut.u_loop.u_engine.
      engine_clear();
      dut.u_loop.u_engine.run_cycles = 100000;
      write_expect(A_CMD, CMD_CALIBRATE, HS_OK, "calibrate");
      write_expect(A_CMD, CMD_RESET, HS_RESET, "CMD 4 during calibration");
      check(!dut.u_loop.u_engine.busy, "sample reset stops the engine");
      read_word(A_STATE, word);
      check(word[2:0] == ST_IDLE && word[11:8] == 4'd0, "sample reset clears bit 8");
      check(loop_en === 1'b0 && loop_sel === 3'd2, "switches follow LOOP after the reset");

      // ID follows REGION_ID after every sample reset.
      region_memory[int'(A_REGION_ID)] = 32'hB;
      write_expect(A_CMD, CMD_RESET, HS_RESET, "CMD 4");
      read_word(A_ID, word);
      check(word == 32'h4157_320B, $sformatf("ID %h takes the variant from REGION_ID", word));
      dut.u_loop.u_engine.run_cycles = 100;
      write_expect(A_CMD, CMD_CALIBRATE, HS_OK, "calibrate");
      wait_state(ST_IDLE, 5, "idle");
      check(dut.u_loop.u_engine.variant_seen == 4'hB, "engine variant follows REGION_ID");
      region_memory[int'(A_REGION_ID)] = 32'hA;
      write_expect(A_CMD, CMD_RESET, HS_RESET, "CMD 4");
      read_word(A_ID, word);
      check(word == 32'h4157_320A, $sformatf("ID %h back to variant A", word));
    end

    // REFERENCE LOSS IN MID-SHOT
    $display("INFO %0t ps: reference loss in mid-shot", $time);
    write_expect(A_CMD, CMD_ARM, HS_OK, "arm");
    wait_state(ST_ARMED, 20, "armed");
    trigger_at(3000);
    wait_state(ST_PLAYING, 5, "playing");
    ref_present = 1'b0;
    #1us;
    check(mute === 1'b1 && play === 1'b0, "reference loss mutes and stops the shot");
    check(clk_fallback === 1'b1, "DCSC switched to the crystal");
    check(dut.clk_status[2] && !dut.clk_status[1], "CLK_STATUS shows fallback, no lock");
    wait_state(ST_FALLBACK, 10, "fallback");
    write_expect(A_CMD, CMD_ARM, HS_FALLBACK, "arm in fallback");
    write_expect(A_CMD, CMD_CALIBRATE, HS_FALLBACK, "calibrate in fallback");
    write_expect(A_SHOTS, 1, HS_OK, "settings write in fallback");
    write_expect(A_CMD, CMD_ABORT, HS_OK, "abort in fallback");
    read_word(A_STATE, word);
    check(word[2:0] == ST_FALLBACK && !word[8], "abort leaves fallback, calibration not valid");
    check(mute === 1'b1, "mute held in fallback");

    // CLK_CTRL RESET ALONE DURING FALLBACK
    $display("INFO %0t ps: clk_ctrl reset alone during fallback", $time);
    mark = sample_resets;
    force dut.u_resets.ext_rst_ctrl = 1'b1;
    repeat (5) @(posedge clk_ctrl);
    release dut.u_resets.ext_rst_ctrl;
    @(negedge dut.rst_ctrl);
    access(1'b0, A_STATE, 0, status, word);
    check(status == HS_RESET || (status == HS_OK && word[2:0] == ST_FALLBACK),
          $sformatf("access in the first cycle after the clk_ctrl reset answered %0d", status));
    check(clk_fallback === 1'b1 && dut.fallback === 1'b1, "clk_ctrl reset keeps the clock select and fallback");
    check(sample_resets == mark, "clk_ctrl reset leaves the sample domain alone");
    wait_state(ST_FALLBACK, 5, "still in fallback");

    // RETURN
    $display("INFO %0t ps: return", $time);
    ref_present = 1'b1;
    #100us;
    begin
      logic accepted;
      dut.u_host.clock_command(accepted);
      #2us;
      check(!accepted && clk_fallback === 1'b1, "CLK_CMD refused and ignored before lock has held 1 ms");
      wait (dut.clk_status[3]);
      dut.u_host.clock_command(accepted);
      check(accepted, "CLK_CMD accepted in fallback with lock held");
    end
    #2us;
    check(clk_fallback === 1'b0 && mute === 1'b0, "return to the reference unmutes");
    wait_state(ST_IDLE, 5, "idle after return");
    read_expect(20'h00801, 200000, "program kept through fallback");

    // DOMAIN RESETS IN MID-TRAFFIC
    reset_in_traffic(0);
    reset_in_traffic(1);
    reset_in_traffic(2);
    reset_in_traffic(3);

    // SHOTS 0 PLAYS UNTIL ABORT
    write_step(0, 30, 8'h40, 1'b1, 40);
    write_expect(A_SHOTS, 0, HS_OK, "SHOTS 0");
    write_expect(A_CMD, CMD_ARM, HS_OK, "arm");
    wait_state(ST_ARMED, 20, "armed");
    // Each shot of 40 samples is followed by an edge inside its guard.
    for (int shot = 0; shot < 3; shot++) begin
      trigger_at(2000 + 1000 * shot);
      sample_cycles(40);
      trigger_at(0);
      sample_cycles(100);
    end
    read_word(A_STATE, word);
    check(word[2:0] == ST_ARMED, "SHOTS 0 stays armed after three shots");
    read_expect(A_SHOTS_DONE, 3, "SHOTS_DONE counts every shot");
    read_expect(A_TRIG_MISSED, 3, "TRIG_MISSED counts an edge inside each guard");
    write_expect(A_CMD, CMD_ABORT, HS_OK, "abort ends SHOTS 0");
    wait_state(ST_IDLE, 5, "idle after abort");
    write_step(0, 20, 8'h80, 1'b1, 200000);

    // SAMPLE RESET DURING A SHOT
    $display("INFO %0t ps: sample reset during a shot", $time);
    write_expect(A_SHOTS, 0, HS_OK, "SHOTS 0");
    write_expect(A_CMD, CMD_ARM, HS_OK, "arm");
    wait_state(ST_ARMED, 20, "armed");
    trigger_at(3000);
    wait_state(ST_PLAYING, 5, "playing");
    force dut.u_resets.ext_rst_sample = 1'b1;
    // rst_sample rises on the second or third edge after the request, and the outputs one later
    sample_cycles(4);
    check(mute === 1'b1 && play === 1'b0 && hop_apply === 1'b0, "sample reset aborts and mutes");
    release dut.u_resets.ext_rst_sample;
    wait_state(ST_IDLE, 5, "idle after sample reset");
    read_expect(A_SHOTS, 0, "settings kept through a sample reset");
    read_expect(20'h00801, 200000, "program kept through a sample reset");
    check(mute === 1'b0, "mute released after the sample reset");

    // BRIDGE RESET WITH A REQUEST IN FLIGHT
    $display("INFO %0t ps: bridge reset with a request in flight", $time);
    begin
      int tag;
      tag = dut.u_host.send(1'b0, 20'h88020, 0);
      @(posedge clk_sample iff bus_read);
      force dut.u_resets.ext_rst_sample = 1'b1;
      sample_cycles(3);
      release dut.u_resets.ext_rst_sample;
      repeat (400) @(posedge clk_ctrl);
      check(dut.u_host.done(tag) && dut.u_host.result_status[tag] == HS_RESET,
            "region read cut by a sample reset ends with RESET");
      write_expect(20'h88030, 32'h0303_0303, HS_OK, "region write after the cut read");
      read_expect(20'h88030, 32'h0303_0303, "next read answers itself, not the stale one");
      read_expect(20'h88020, {12'hA5A, 20'h88020}, "cut read repeated");

      tag = dut.u_host.send(1'b0, 20'h88040, 0);
      @(posedge clk_sample iff bus_read);
      force dut.u_resets.ext_rst_ctrl = 1'b1;
      repeat (4) @(posedge clk_ctrl);
      release dut.u_resets.ext_rst_ctrl;
      repeat (400) @(posedge clk_ctrl);
      read_expect(20'h88030, 32'h0303_0303, "read after a clk_ctrl reset with a read in flight");
    end

    // CMD 4
    $display("INFO %0t ps: cmd 4", $time);
    mark = sample_resets;
    write_expect(A_CMD, CMD_RESET, HS_RESET, "CMD 4 answers RESET");
    check(sample_resets == mark + 1, "CMD 4 resets the sample domain once");
    read_word(A_SHOTS, word);
    check(word == 0, "settings kept through CMD 4");
    sample_cycles(100);
    check(delay_taps == 2, "DELAYF reloaded and stepped back after a sample reset");

    // WRITES AGAINST A SAMPLE RESET
    $display("INFO %0t ps: writes against a sample reset", $time);
    write_against_reset(0, "region write");
    write_against_reset(1, "START_DELAY write");
    write_against_reset(2, "program write");
    write_expect(A_START_DELAY, 0, HS_OK, "START_DELAY");

    // SHORT RESET WITH COMMANDS WAITING
    // Three writes back to back. A short reset starts while one waits in the
    // command register and another in the FIFO. Neither may run after the
    // reset, however soon the reset ends.
    begin
      int tags [3];
      int held;
      for (int i = 0; i < 3; i++) begin
        region_memory.delete(int'(20'h8A100 + 20'(i)));
        tags[i] = dut.u_host.send(1'b1, 20'h8A100 + 20'(i), 32'h5555_0000 + i);
      end
      @(negedge clk_sample iff (dut.u_bridge.cmd_held && !dut.u_bridge.cmd_empty));
      held = int'(dut.u_bridge.cmd_held_word[51:32] - 20'h8A100);
      $display("INFO short reset with write %0d held and the next in the FIFO", held);
      force dut.u_resets.ext_rst_sample = 1'b1;
      @(posedge clk_sample);
      release dut.u_resets.ext_rst_sample;
      repeat (400) @(posedge clk_ctrl);
      for (int i = 0; i < 3; i++) begin
        logic written;
        written = region_memory.exists(int'(20'h8A100 + 20'(i)));
        if (i < held)
          check(dut.u_host.done(tags[i]) && (dut.u_host.result_status[tags[i]] == HS_OK) == written,
                $sformatf("write %0d ahead of the waiting ones answered as carried out", i));
        else
          check(dut.u_host.done(tags[i]) && dut.u_host.result_status[tags[i]] == HS_RESET && !written,
                $sformatf("waiting write %0d answered RESET and not carried out", i));
      end
    end

    // ONE WRITE STATUS
    // EXECUTED moves exactly with the OK answers to writes.
    $display("INFO %0t ps: executed count against the answers", $time);
    begin
      logic [31:0] count_start, count_end;
      int oks;
      read_word(A_EXECUTED, count_start);
      oks = dut.u_host.ok_writes;
      write_expect(20'h8B000, 32'h1, HS_OK, "region write");
      write_expect(20'h00805, 32'h2, HS_OK, "program write");
      write_expect(20'h00010, 32'h3, HS_OK, "calibration setting");
      write_expect(A_CMD, 7, HS_ADDR, "CMD 7");
      write_expect(20'h40000, 1, HS_ADDR, "unmapped write");
      write_expect(A_SHOTS, 1, HS_OK, "SHOTS");
      write_expect(A_CMD, CMD_ARM, HS_OK, "arm");
      write_expect(A_CMD, CMD_ARM, HS_BUSY, "second arm");
      write_expect(20'h8B001, 32'h1, HS_BUSY, "region write while armed");
      write_expect(A_CMD, CMD_ABORT, HS_OK, "abort");
      read_word(A_EXECUTED, count_end);
      check(count_end[15:0] - count_start[15:0] == 16'(dut.u_host.ok_writes - oks) && dut.u_host.ok_writes - oks == 6,
            $sformatf("EXECUTED moved by %0d for %0d OK writes", count_end[15:0] - count_start[15:0], dut.u_host.ok_writes - oks));
      wait_state(ST_IDLE, 5, "idle");
    end

    // CLK_CMD AS LOCK COMES TO HAVE HELD 1 MS
    // One request every cycle across the moment lock has held 1 ms. Exactly
    // one is answered OK, the one that starts the return.
    $display("INFO %0t ps: CLK_CMD as lock comes to have held 1 ms", $time);
    begin
      int starts, oks;
      ref_present = 1'b0;
      wait (dut.fallback === 1'b1 && rst_sample === 1'b0);
      #2us;
      ref_present = 1'b1;
      wait (dut.u_clocks.hold_timer == $bits(dut.u_clocks.hold_timer)'(LOCK_HOLD_CYCLES - 20));
      starts = return_starts;
      oks    = dut.u_host.return_oks;
      dut.u_host.return_burst = 60;
      repeat (70) @(posedge clk_ctrl);
      check(return_starts == starts + 1 && dut.u_host.return_oks == oks + 1,
            $sformatf("back-to-back CLK_CMD: %0d answered OK, %0d returns started",
                      dut.u_host.return_oks - oks, return_starts - starts));
      #2us;
      check(clk_fallback === 1'b0, "the accepted CLK_CMD returned to the reference");
    end

    // CLK_CMD AGAINST A NEW REFERENCE LOSS
    // 0: loss during the hold of an accepted return, 1 and 2: CLK_CMD one
    // and three cycles after a loss, 3: loss after the switch back.
    $display("INFO %0t ps: CLK_CMD against a new reference loss", $time);
    for (int trial = 0; trial < 4; trial++) begin
      logic accepted, switched;
      int   starts, selections, releases;
      ref_present = 1'b0;
      wait (dut.fallback === 1'b1 && rst_sample === 1'b0);
      #2us;
      ref_present = 1'b1;
      wait (dut.clk_status[3]);
      #1us;
      starts     = return_starts;
      selections = ref_selections;
      switched   = 1'b0;
      case (trial)
        0: begin
          dut.u_host.clock_command(accepted);
          #100ns;
          ref_present = 1'b0;
        end
        1, 2: begin
          ref_present = 1'b0;
          repeat (trial == 1 ? 1 : 3) @(posedge clk_ctrl);
          dut.u_host.clock_command(accepted);
        end
        default: begin
          dut.u_host.clock_command(accepted);
          wait (clk_fallback === 1'b0);
          switched = 1'b1;
          releases = releases_on_ref;
          #40ns;
          ref_present = 1'b0;
        end
      endcase
      #3us;
      check(accepted == (return_starts == starts + 1),
            $sformatf("trial %0d: CLK_CMD answered %0s and %0d returns started", trial,
                      accepted ? "OK" : "FALLBACK", return_starts - starts));
      check(clk_fallback === 1'b1 && dut.fallback === 1'b1 && rst_sample === 1'b0 && !dut.sample_hold,
            $sformatf("trial %0d: a loss during the return ends in fallback", trial));
      $display("INFO CLK_CMD trial %0d: answered %0s, %0d returns started, %0d switches to the reference",
               trial, accepted ? "OK" : "FALLBACK", return_starts - starts, ref_selections - selections);
      if (trial == 0)
        check(ref_selections == selections, "a loss during the hold of a return keeps the crystal");
      if (trial == 3)
        check(switched && releases_on_ref == releases, "a loss after the switch keeps the hold until the crystal is back");
      wait_state(ST_FALLBACK, 10, "fallback after the trial");
    end
    end

    check(dut.u_host.unexpected == 0, "no response without a request");
    check(region_writes_busy == 0, "no host region write while busy");
    check(taken_in_reset == 0 && dut.u_loop.u_engine.ready_in_reset == 0, "no request taken during a sample reset");
    check((phase != "main" || id_first >= 8) && id_not_first == 0,
          $sformatf("REGION_ID read first after every sample reset, %0d times, %0d not", id_first, id_not_first));
    check(rx_misaligned == 0 && rx_valid_stuck == 0,
          $sformatf("receiver inputs aligned and adc_valid alternating, %0d and %0d faults", rx_misaligned, rx_valid_stuck));
    check(rx_restart_low > 0 && rx_restart_high == 0 || rx_restart_high > 0 && rx_restart_low == 0,
          $sformatf("adc_valid restarts on one phase, %0d low and %0d high", rx_restart_low, rx_restart_high));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "shell testbench failed");
    $finish;
  end

  // MONITORS
  logic trig_loopback = 1'b0;
  int   trig_out_pulses = 0;

  // The pin is looked at just after each clock edge, where it changes.
  logic trig_out_last = 1'b0;

  always @(posedge clk_sample or negedge clk_sample) begin
    #1ps;
    if (trig_loopback) trig_level <= #2999ps trig_out_pin;
    if (trig_out_pin && !trig_out_last) trig_out_pulses++;
    trig_out_last = trig_out_pin;
  end

  int     dut_first_ready_hits = 0, dut_early_ignored = 0;
  logic   ready_before = 1'b0;
  longint sample_resets = 0;
  int     region_writes_busy = 0;
  logic   rst_before = 1'b0;

  logic   engine_wrote = 1'b0;

  always @(posedge clk_sample) begin
    ready_before <= dut.u_sequencer.ready;
    engine_wrote <= dut.u_regs.engine_valid && dut.u_regs.engine_ready && dut.u_regs.engine_write;
    if (dut.u_trigger.edge_seen && dut.u_sequencer.ready && !ready_before) dut_first_ready_hits++;
    if (dut.u_trigger.edge_seen && !dut.u_sequencer.ready && dut.u_sequencer.state == 1) dut_early_ignored++;
    if (bus_write && !engine_wrote && dut.u_sequencer.busy) region_writes_busy++;
  end

  always @(posedge rst_sample) sample_resets++;

  // PORTS AROUND A SAMPLE RESET
  // Nothing is taken from the bridge or the engine during the reset, and the
  // first bus access after it reads REGION_ID before any request is taken.
  int   taken_in_reset = 0, id_first = 0, id_not_first = 0;
  logic reset_seen = 1'b0;

  always @(posedge clk_sample) begin
    if (rst_sample && dut.req_valid && dut.req_ready) taken_in_reset++;
    if (rst_sample) begin
      reset_seen <= 1'b1;
    end else if (reset_seen && (bus_read || bus_write || (dut.req_valid && dut.req_ready))) begin
      if (bus_read && bus_addr == A_REGION_ID) id_first++;
      else id_not_first++;
      reset_seen <= 1'b0;
    end
  end

  // RECEIVER INPUTS
  // Every ADC and LO input is delayed alike, adc_valid alternates, and after
  // each sample reset it starts on the same phase.
  int   rx_misaligned = 0, rx_valid_stuck = 0, rx_restart_low = 0, rx_restart_high = 0;
  logic rx_valid_last = 1'b0;
  int   rx_since_reset = 0;

  always @(posedge clk_sample) begin
    if (rst_sample) begin
      rx_since_reset = 0;
    end else begin
      rx_since_reset++;
      if (rx_since_reset > 3) begin
        if (dut.u_loop.u_rx.seen_lo_a[13:0] != dut.u_loop.u_rx.seen_a ||
            dut.u_loop.u_rx.seen_b != (dut.u_loop.u_rx.seen_a ^ 14'h3FFF) ||
            dut.u_loop.u_rx.seen_lo_b != dut.u_loop.u_rx.seen_lo_a + 32'h1000_0000)
          rx_misaligned++;
        if (dut.u_loop.u_rx.seen_valid == rx_valid_last) rx_valid_stuck++;
        if (or_follows_count && (dut.u_loop.u_engine.seen_or != dut.u_loop.u_rx.seen_a[5:4] ||
                                 dut.u_loop.u_engine.seen_valid != dut.u_loop.u_rx.seen_valid))
          rx_misaligned++;
      end
      if (rx_since_reset == 4) begin
        if (dut.u_loop.u_rx.seen_valid) rx_restart_high++;
        else rx_restart_low++;
      end
    end
    rx_valid_last <= dut.u_loop.u_rx.seen_valid;
  end


  // RETURNS STARTED
  // A hold that begins while in fallback is the start of a return.
  int return_starts = 0;

  always @(posedge dut.sample_hold) if (dut.fallback) return_starts++;

  // The DCSC choosing the reference, and a hold ending on it.
  int ref_selections = 0, releases_on_ref = 0;

  always @(negedge clk_fallback) ref_selections++;
  always @(negedge dut.sample_hold) if (!clk_fallback) releases_on_ref++;

  initial begin
    #1ps;
    if (phase == "saturation") #80ms;
    else #40ms;
    $display("FAIL watchdog at %0t", $time);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "shell testbench timed out");
  end

  // Every write that needs an idle sequencer, and both refused commands.
  task automatic refusals(input string where);
    int writes_before;
    logic [31:0] earlier;
    read_word(20'h00800, earlier);
    writes_before = region_writes;
    write_expect(A_CMD, CMD_ARM, HS_BUSY, {where, ": arm"});
    write_expect(A_CMD, CMD_CALIBRATE, HS_BUSY, {where, ": calibrate"});
    write_expect(A_SHOTS, 9, HS_BUSY, {where, ": SHOTS"});
    write_expect(A_START_DELAY, 9, HS_BUSY, {where, ": START_DELAY"});
    write_expect(A_TRIG_CTRL, 9, HS_BUSY, {where, ": TRIG_CTRL"});
    write_expect(A_TRIG_HOLDOFF, 9, HS_BUSY, {where, ": TRIG_HOLDOFF"});
    write_expect(A_LOOP, 1, HS_BUSY, {where, ": LOOP"});
    write_expect(20'h00011, 9, HS_BUSY, {where, ": calibration setting"});
    write_expect(20'h00800, 32'hDEAD_BEEF, HS_BUSY, {where, ": program"});
    write_expect(20'h80004, 9, HS_BUSY, {where, ": region"});
    read_expect(20'h00800, earlier, {where, ": program unchanged and readable"});
    check(region_writes == writes_before, {where, ": no region write reached the bus"});
  endtask

  // ENGINE SCRIPT
  task automatic engine_clear();
    dut.u_loop.u_engine.op_write.delete();
    dut.u_loop.u_engine.op_addr.delete();
    dut.u_loop.u_engine.op_wdata.delete();
  endtask

  task automatic engine_op(input logic write, input logic [19:0] addr, input logic [31:0] data);
    dut.u_loop.u_engine.op_write.push_back(write);
    dut.u_loop.u_engine.op_addr.push_back(addr);
    dut.u_loop.u_engine.op_wdata.push_back(data);
  endtask

  // Resets one domain while program writes stream through the bridge.
  // 0 clk_ctrl, 1 clk_sample, 2 clk_rx, 3 clk_tx.
  task automatic reset_in_traffic(input int domain);
    int tags [$];
    int stale, twice, outcome_ok, outcome_reset, missing;
    int executions [48] = '{default: 0};
    realtime reset_end;
    logic [31:0] value;
    string name;
    name = domain == 0 ? "clk_ctrl" : domain == 1 ? "clk_sample" : domain == 2 ? "clk_rx" : "clk_tx";
    for (int i = 0; i < 48; i++)
      tags.push_back(dut.u_host.send(1'b1, 20'h00900 + 20'(i), {8'hC0, 8'(domain), 16'(i)}));
    repeat (12) @(posedge clk_ctrl);
    case (domain)
      0: force dut.u_resets.ext_rst_ctrl = 1'b1;
      1: force dut.u_resets.ext_rst_sample = 1'b1;
      2: force dut.u_resets.ext_rst_rx = 1'b1;
      default: force dut.u_resets.ext_rst_tx = 1'b1;
    endcase
    repeat (3) @(posedge clk_ctrl);
    case (domain)
      0: begin release dut.u_resets.ext_rst_ctrl; @(negedge dut.rst_ctrl); end
      1: begin release dut.u_resets.ext_rst_sample; @(negedge rst_sample); end
      2: begin release dut.u_resets.ext_rst_rx; @(negedge dut.rst_rx); end
      default: begin release dut.u_resets.ext_rst_tx; @(negedge dut.rst_tx); end
    endcase
    reset_end = $realtime;

    // Access in the first cycle after the reset ends.
    access(1'b0, 20'h00800, 0, status, value);
    check(status == HS_OK || status == HS_RESET,
          $sformatf("%s: access right after the reset answered %0d", name, status));
    $display("INFO %s reset: first access answered %0d", name, status);
    read_word(20'h00801, value);
    check(value == 200000, $sformatf("%s: read after the reset returns its own data", name));

    repeat (200) @(posedge clk_ctrl);
    outcome_ok = 0;
    outcome_reset = 0;
    missing = 0;
    foreach (tags[i]) begin
      if (!dut.u_host.done(tags[i])) missing++;
      else if (dut.u_host.result_status[tags[i]] == HS_OK) outcome_ok++;
      else if (dut.u_host.result_status[tags[i]] == HS_RESET) outcome_reset++;
    end
    stale = 0;
    twice = 0;
    foreach (executed_data[i]) begin
      int j;
      if (executed_data[i][31:24] != 8'hC0 || executed_data[i][23:16] != 8'(domain)) continue;
      j = int'(executed_data[i][15:0]);
      executions[j]++;
      if (domain <= 1 && executed_time[i] > reset_end && dut.u_host.accept_time.exists(tags[j]) &&
          dut.u_host.accept_time[tags[j]] < reset_end) stale++;
    end
    foreach (tags[j]) begin
      if (executions[j] > 1) twice++;
      if (dut.u_host.done(tags[j]) && dut.u_host.result_status[tags[j]] == HS_OK && executions[j] != 1) twice++;
    end
    check(stale == 0, $sformatf("%s: no command of the old traffic executes after the reset, %0d did", name, stale));
    check(twice == 0, $sformatf("%s: every OK request executed once and none twice, %0d wrong", name, twice));
    if (domain == 1) begin
      read_word(A_STATE, value);
      check(value[11:8] == 4'd0, $sformatf("%s: STATE flags cleared by the reset, %h", name, value));
    end
    if (domain == 1)
      check(missing == 0 && outcome_reset > 0 && outcome_ok + outcome_reset == 48,
            $sformatf("%s: every request answered, %0d OK, %0d RESET", name, outcome_ok, outcome_reset));
    if (domain >= 2)
      check(missing == 0 && outcome_ok == 48, $sformatf("%s: traffic unaffected, %0d OK", name, outcome_ok));
    if (domain == 0)
      check(outcome_reset == 0 && outcome_ok + missing == 48, $sformatf("%s: old requests lost, none answered RESET", name));
    executed_data.delete();
    executed_time.delete();
  endtask

  logic [31:0] executed_data [$];
  realtime     executed_time [$];

  always @(posedge clk_sample)
    if (dut.u_regs.program_write) begin
      executed_data.push_back(dut.u_regs.wdata);
      executed_time.push_back($realtime);
    end

  // WRITE AGAINST A SAMPLE RESET
  // Cycles are counted from the write's execute cycle. The bridge takes the
  // command from its FIFO at the end of cycle -4 and the register block at
  // the end of cycle -3. Target 0 is a region word, 1 START_DELAY and 2 a
  // program word. The last two take the complement of what they hold, so a
  // partial write reads back as neither value.
  localparam int SWEEP_FIRST = -5;
  localparam int SWEEP_LAST  = 4;
  localparam int SWEEP_STEP  = 500;     // ps

  realtime command_taken = 0;

  always @(posedge clk_sample)
    if (dut.u_bridge.cmd_take) command_taken = $realtime;

  task automatic write_against_reset(input int target, input string name);
    int ok_by_cycle [SWEEP_FIRST:SWEEP_LAST];
    int reset_by_cycle [SWEEP_FIRST:SWEEP_LAST];
    int trial, disagree, unanswered, misplaced, oks, resets;
    logic [19:0] addr;
    logic [31:0] held, mask;
    realtime period, edge_time;
    string counts;

    mask = target == 1 ? 32'hFFF : 32'hFFFF_FFFF;
    held = target == 1 ? 32'h0 : 32'h0F0F_3C3C;
    addr = target == 1 ? A_START_DELAY : 20'h00A01;
    if (target != 0) write_expect(addr, held, HS_OK, {name, " before the sweep"});

    @(posedge clk_sample);
    edge_time = $realtime;
    @(posedge clk_sample);
    period = $realtime - edge_time;

    trial      = 0;
    disagree   = 0;
    unanswered = 0;
    misplaced  = 0;
    oks        = 0;
    resets     = 0;
    for (int c = SWEEP_FIRST; c <= SWEEP_LAST; c++) begin
      ok_by_cycle[c]    = 0;
      reset_by_cycle[c] = 0;
      for (int offset = 0; offset < 8000; offset += SWEEP_STEP) begin
        int tag, tries, waited, placed_cycle;
        logic [31:0] value, readback;
        logic [7:0] answer, status;
        realtime forced, since_execute, placed_offset;
        logic now_new, now_old;

        if (target == 0) begin
          addr  = 20'h90400 + 20'(trial);
          held  = {12'hA5A, addr};
          value = 32'h6000_0000 + trial;
          region_memory.delete(int'(addr));
        end else begin
          value = ~held & mask;
        end

        // REQUEST
        // The write pointer reaches the second stage of its synchronizer at
        // the start of cycle -5, which is where the count of cycles begins.
        command_taken = 0;
        tag = dut.u_host.send(1'b1, addr, value);
        @(posedge clk_sample iff (dut.u_bridge.u_commands.u_wr_to_rd.chain[0] !=
                                  dut.u_bridge.u_commands.u_wr_to_rd.chain[1]));
        repeat (c + 5) @(posedge clk_sample);
        #(offset * 1ps);
        force dut.u_resets.ext_rst_sample = 1'b1;
        forced = $realtime;
        sample_cycles(3);
        release dut.u_resets.ext_rst_sample;

        // ANSWER
        waited = 0;
        while (!dut.u_host.done(tag) && waited < 2000) begin
          @(posedge clk_ctrl);
          waited++;
        end
        answer = dut.u_host.done(tag) ? dut.u_host.result_status[tag] : 8'hFF;

        // The execute cycle starts three cycles after the bridge's take.
        since_execute = forced - command_taken - 3 * period;
        placed_cycle  = int'($floor((since_execute + 1ps) / period));
        placed_offset = since_execute - placed_cycle * period;
        if (placed_cycle != c || placed_offset < offset * 1ps - 1ps || placed_offset > offset * 1ps + 1ps) begin
          misplaced++;
          if (misplaced <= 4)
            $display("INFO %s: reset meant for %0d ps into cycle %0d requested %0d ps into cycle %0d",
                     name, offset, c, longint'(placed_offset), placed_cycle);
        end

        // READ BACK
        // Reads answered RESET are repeated until the bridge has reopened.
        tries = 0;
        do begin
          access(1'b0, addr, 32'd0, status, readback);
          tries++;
        end while (status != HS_OK && tries < 100);
        now_new = status == HS_OK && readback == value &&
                  (target != 0 || (region_memory.exists(int'(addr)) && region_memory[int'(addr)] == value));
        now_old = status == HS_OK && readback == held && (target != 0 || !region_memory.exists(int'(addr)));

        // OUTCOME
        if (answer == HS_OK) begin
          oks++;
          ok_by_cycle[c]++;
        end else if (answer == HS_RESET) begin
          resets++;
          reset_by_cycle[c]++;
        end else begin
          unanswered++;
        end
        if ((answer == HS_OK && !now_new) || (answer == HS_RESET && !now_old)) disagree++;
        if (!(answer == HS_OK && now_new) && !(answer == HS_RESET && now_old) && disagree + unanswered <= 8)
          $display("INFO %s: reset requested %0d ps into cycle %0d, answer %s, %s", name, offset, c,
                   answer == HS_OK ? "OK" : answer == HS_RESET ? "RESET" : answer == 8'hFF ? "none" : $sformatf("%0d", answer),
                   now_new ? "written" : now_old ? "not written" :
                   $sformatf("read back %08h with status %0d, held %08h, written %08h", readback, status, held, value));
        if (target != 0 && status == HS_OK) held = readback;
        trial++;
      end
    end

    counts = "";
    for (int c = SWEEP_FIRST; c <= SWEEP_LAST; c++)
      counts = {counts, $sformatf(" %0d/%0d", ok_by_cycle[c], reset_by_cycle[c])};
    $display("INFO %s against a sample reset, OK/RESET by cycle %0d to %0d from the execute cycle:%s, %0d OK, %0d RESET in %0d",
             name, SWEEP_FIRST, SWEEP_LAST, counts, oks, resets, trial);
    check(misplaced == 0, $sformatf("%s against a sample reset: every request at its planned cycle and offset, %0d not", name, misplaced));
    check(unanswered == 0, $sformatf("%s against a sample reset: every write answered OK or RESET, %0d not", name, unanswered));
    check(disagree == 0, $sformatf("%s against a sample reset: every answer agrees with the effect, %0d disagree", name, disagree));
    check(oks > 0 && resets > 0, $sformatf("%s against a sample reset: both outcomes seen, %0d OK and %0d RESET", name, oks, resets));
  endtask

`include "feedback_tests.svh"

endmodule
