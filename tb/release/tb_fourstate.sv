// Four-state power-on run of awg_top that fails on any unknown control output after reset.
`timescale 1ns/1ps
module tb_fourstate;

  // RUN SETTINGS
  real window_ns;        // checked span after the power-on reset
  real reset_window_ns;  // checked span after each single-domain reset
  real limit_ns;         // every reset must have ended by then
  bit  plant_x;

  initial begin
    if (!$value$plusargs("window_ns=%f", window_ns))             window_ns       = 20000.0;
    if (!$value$plusargs("reset_window_ns=%f", reset_window_ns)) reset_window_ns = 5000.0;
    if (!$value$plusargs("limit_ns=%f", limit_ns))               limit_ns        = 60000.0;
    plant_x = $test$plusargs("plant_x");
  end

  // PINS
  reg          clk_25m = 1'b0;
  reg          ref_10m = 1'b0;
  wire [111:0] dac_data;
  wire [7:0]   dac_clk;
  reg  [13:0]  adc_a_data = 14'd0;
  reg  [13:0]  adc_b_data = 14'd0;
  reg  [1:0]   adc_or = 2'd0;
  wire [1:0]   adc_enc;
  reg          rgmii_rxc = 1'b0;
  reg          rgmii_rx_ctl = 1'b0;
  reg  [3:0]   rgmii_rxd = 4'd0;
  wire         rgmii_txc;
  wire         rgmii_tx_ctl;
  wire [3:0]   rgmii_txd;
  wire         mdc;
  wire         mdio;     // no pull-up, so a released line reads Z
  wire         phy_rst_n;
  reg          trig_in = 1'b0;
  wire         trig_out;
  wire [7:0]   marker;
  wire         loop_en;
  wire [2:0]   loop_sel;
  wire [2:0]   status_led;
  wire         flash_cs_n;
  wire         flash_mosi;
  wire         flash_miso;
  wire         flash_wp_n;
  wire         flash_hold_n;
  tri1         reload_n;

`ifdef VARIANT_B
  awg_top #(.VARIANT("B")) dut (
`else
  awg_top #(.VARIANT("A")) dut (
`endif
    .clk_25m, .ref_10m, .dac_data, .dac_clk, .adc_a_data, .adc_b_data, .adc_or, .adc_enc,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .mdc, .mdio, .phy_rst_n, .trig_in, .trig_out, .marker, .loop_en, .loop_sel, .status_led,
    .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n, .reload_n
  );

  // CONFIGURATION FLASH
  // An erased flash, so the load ends on the defaults.
  spi_nor_model u_flash (
    .cs_n(flash_cs_n), .sck(dut.u_usrmclk.mclk_pin), .mosi(flash_mosi), .miso(flash_miso),
    .wp_n(flash_wp_n), .hold_n(flash_hold_n)
  );

  // CLOCKS
  // Nominal frequencies, with first edges apart so that no two domains share an edge time.
  initial begin
    #3.0;
    forever #20.0 clk_25m = ~clk_25m;
  end

  initial begin
    #7.0;
    forever #50.0 ref_10m = ~ref_10m;
  end

  initial begin
    #1.7;
    forever #4.0 rgmii_rxc = ~rgmii_rxc;
  end

  // RESET RELEASE
  // A domain counts as released at its last fall of reset from 1 to 0. A later
  // assertion clears the time, so a domain reset twice is reported at its second release.
  wire [3:0] domain_rst = {dut.u_shell.u_resets.rst_sample, dut.u_shell.u_resets.rst_rx,
                           dut.u_shell.u_resets.rst_tx, dut.u_shell.u_resets.rst_ctrl};
  reg  [3:0] asserted = 4'b0000;
  real       released_at [0:3];
  reg  [3:0] released = 4'b0000;

  // The synchronizers power up set, as the device loads them at configuration, so a reset
  // can be high from time 0 without an edge to see.
  initial begin : powered_up
    integer index;
    #0.1;
    for (index = 0; index < 4; index = index + 1)
      if (domain_rst[index] === 1'b1 && !released[index]) asserted[index] = 1'b1;
  end

  genvar domain;
  generate
    for (domain = 0; domain < 4; domain = domain + 1) begin : g_domain
      always @(domain_rst[domain]) begin
        if (domain_rst[domain] === 1'b1) begin
          asserted[domain] = 1'b1;
          released[domain] = 1'b0;
        end else if (domain_rst[domain] === 1'b0 && asserted[domain]) begin
          released[domain] = 1'b1;
          released_at[domain] = $realtime;
        end
      end
    end
  endgenerate

  function [8*6-1:0] domain_name(input integer index);
    case (index)
      0: domain_name = "ctrl";
      1: domain_name = "tx";
      2: domain_name = "rx";
      default: domain_name = "sample";
    endcase
  endfunction

  // CONTROL OUTPUTS
  // mdio is judged on its enable side: the driver enable must be known, and
  // the pin must carry a known level while driven and Z while released.
  localparam integer OUTPUTS = 19;
  localparam integer PHASES  = 5;     // power-on, then one reset of each domain
  integer unknown_count [0:PHASES*OUTPUTS-1];
  real    unknown_first [0:PHASES*OUTPUTS-1];
  integer samples_taken [0:PHASES-1];
  real    window_start  [0:PHASES-1];
  real    window_stop   [0:PHASES-1];
  bit     reentered = 1'b0;

  function [8*12-1:0] output_name(input integer index);
    case (index)
      0:  output_name = "dac_data";
      1:  output_name = "dac_clk";
      2:  output_name = "adc_enc";
      3:  output_name = "rgmii_txc";
      4:  output_name = "rgmii_tx_ctl";
      5:  output_name = "rgmii_txd";
      6:  output_name = "mdc";
      7:  output_name = "mdio";
      8:  output_name = "phy_rst_n";
      9:  output_name = "trig_out";
      10: output_name = "marker";
      11: output_name = "loop_en";
      12: output_name = "loop_sel";
      13: output_name = "status_led";
      14: output_name = "flash_cs_n";
      15: output_name = "flash_mosi";
      16: output_name = "flash_wp_n";
      17: output_name = "flash_hold_n";
      default: output_name = "reload_n";
    endcase
  endfunction

  function [8*16-1:0] phase_name(input integer phase);
    case (phase)
      0: phase_name = "power-on";
      1: phase_name = "ctrl reset";
      2: phase_name = "tx reset";
      3: phase_name = "rx reset";
      default: phase_name = "sample reset";
    endcase
  endfunction

  function known(input [127:0] value);
    known = ((^value) !== 1'bx);
  endfunction

  function mdio_known(input dummy);
    if (dut.mdio_oe === 1'b1)      mdio_known = (mdio === 1'b0 || mdio === 1'b1);
    else if (dut.mdio_oe === 1'b0) mdio_known = (mdio === 1'bz);
    else                           mdio_known = 1'b0;
  endfunction

  task note_output(input integer phase, input integer index, input ok);
    if (!ok) begin
      if (unknown_count[phase*OUTPUTS+index] == 0) unknown_first[phase*OUTPUTS+index] = $realtime;
      unknown_count[phase*OUTPUTS+index] = unknown_count[phase*OUTPUTS+index] + 1;
    end
  endtask

  // SAMPLING
  // One sample every 1 ns, finer than the shortest clock period of 8 ns, so
  // every cycle of every domain is seen at least once.
  task sample_window(input integer phase, input real span_ns);
    real stop_ns;
    begin
      window_start[phase] = $realtime;
      stop_ns = $realtime + span_ns;
      while ($realtime < stop_ns) begin
        note_output(phase, 0,  known(dac_data));
        note_output(phase, 1,  known(dac_clk));
        note_output(phase, 2,  known(adc_enc));
        note_output(phase, 3,  known(rgmii_txc));
        note_output(phase, 4,  known(rgmii_tx_ctl));
        note_output(phase, 5,  known(rgmii_txd));
        note_output(phase, 6,  known(mdc));
        note_output(phase, 7,  mdio_known(1'b0));
        note_output(phase, 8,  known(phy_rst_n));
        note_output(phase, 9,  known(trig_out));
        note_output(phase, 10, known(marker));
        note_output(phase, 11, known(loop_en));
        note_output(phase, 12, known(loop_sel));
        note_output(phase, 13, known(status_led));
        note_output(phase, 14, known(flash_cs_n));
        note_output(phase, 15, known(flash_mosi));
        note_output(phase, 16, known(flash_wp_n));
        note_output(phase, 17, known(flash_hold_n));
        note_output(phase, 18, known(reload_n));
        samples_taken[phase] = samples_taken[phase] + 1;
        if (released !== 4'b1111 && !reentered) begin
          reentered = 1'b1;
          $display("note: a domain entered reset again at %0.3f ns", $realtime);
        end
        #1.0;
      end
      window_stop[phase] = $realtime;
    end
  endtask

  // SINGLE-DOMAIN RESET
  // Icarus refuses a force on the ext_rst_* hooks, which a continuous assignment
  // drives, so the request input of the domain's synchronizer is forced instead.
  task reset_domain(input integer domain_index);
    real deadline;
    begin
      case (domain_index)
        0: force dut.u_shell.u_resets.u_ctrl.request = 1'b1;
        1: force dut.u_shell.u_resets.u_tx.request = 1'b1;
        2: force dut.u_shell.u_resets.u_rx.request = 1'b1;
        default: force dut.u_shell.u_resets.u_sample.request = 1'b1;
      endcase
      #1000.0;
      case (domain_index)
        0: release dut.u_shell.u_resets.u_ctrl.request;
        1: release dut.u_shell.u_resets.u_tx.request;
        2: release dut.u_shell.u_resets.u_rx.request;
        default: release dut.u_shell.u_resets.u_sample.request;
      endcase
      deadline = $realtime + 2000.0;
      while (released !== 4'b1111 && $realtime < deadline) #1.0;
    end
  endtask

  integer index;
  integer phase;
  integer failures;
  bit     stuck;
  real    forced_at;

  initial begin
    for (index = 0; index < PHASES*OUTPUTS; index = index + 1) unknown_count[index] = 0;
    for (phase = 0; phase < PHASES; phase = phase + 1) samples_taken[phase] = 0;
    failures = 0;
    stuck = 1'b0;

    // every domain out of power-on reset
    while (released !== 4'b1111 && $realtime < limit_ns) #1.0;
    if (released !== 4'b1111) begin
      for (index = 0; index < 4; index = index + 1)
        if (!released[index])
          $display("FAIL reset of %0s not ended by %0.0f ns", domain_name(index), limit_ns);
      $display("RESULT fail");
      $finish;
    end
    for (index = 0; index < 4; index = index + 1)
      $display("reset %-6s ended at %10.3f ns", domain_name(index), released_at[index]);

    if (plant_x) begin
      $display("planted: trig_out register forced to X for 100 ns");
      fork
        begin
          #500.0;
          force dut.trig_out_reg = 1'bx;
          #100.0;
          release dut.trig_out_reg;
        end
      join_none
    end
    sample_window(0, window_ns);

    // each domain reset alone, then checked again
    for (phase = 1; phase < PHASES; phase = phase + 1) begin
      reentered = 1'b0;
      forced_at = $realtime;
      reset_domain(phase - 1);
      if (released_at[phase - 1] < forced_at) begin
        $display("FAIL %0s: the domain reset was never asserted", phase_name(phase));
        stuck = 1'b1;
      end else if (released !== 4'b1111) begin
        $display("FAIL %0s: the domain did not leave reset within 2 us of the release", phase_name(phase));
        stuck = 1'b1;
      end else begin
        $display("%-12s ended at %10.3f ns", phase_name(phase), released_at[phase - 1]);
        sample_window(phase, reset_window_ns);
      end
    end

    // REPORT
    for (phase = 0; phase < PHASES; phase = phase + 1)
      $display("after %-12s %0d samples from %0.3f ns to %0.3f ns", phase_name(phase), samples_taken[phase],
               window_start[phase], window_stop[phase]);
    for (index = 0; index < OUTPUTS; index = index + 1) begin : per_output
      integer total;
      total = 0;
      for (phase = 0; phase < PHASES; phase = phase + 1) begin
        if (unknown_count[phase*OUTPUTS+index] != 0)
          $display("FAIL %-12s unknown in %0d samples after the %0s, first at %0.3f ns", output_name(index),
                   unknown_count[phase*OUTPUTS+index], phase_name(phase), unknown_first[phase*OUTPUTS+index]);
        total = total + unknown_count[phase*OUTPUTS+index];
      end
      if (total == 0) $display("PASS %-12s known in every sample", output_name(index));
      else            failures = failures + 1;
    end
    $display("RESULT %0s", failures == 0 && !stuck ? "pass" : "fail");
    $finish;
  end

endmodule
