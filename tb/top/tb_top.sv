// Pin-level testbench of awg_top, driven line by line by the Python host over two named pipes.
`timescale 1ns/1fs
module tb_top;

  // RUN SETTINGS
  real   xtal_ppm;
  real   ref_ppm;
  string cmd_path;
  string evt_path;
  string log_path;

  initial begin
    if (!$value$plusargs("xtal_ppm=%f", xtal_ppm)) xtal_ppm = 0.0;
    if (!$value$plusargs("ref_ppm=%f", ref_ppm))   ref_ppm  = 0.0;
    if (!$value$plusargs("cmd=%s", cmd_path)) $fatal(1, "tb_top: +cmd=<pipe> is required");
    if (!$value$plusargs("evt=%s", evt_path)) $fatal(1, "tb_top: +evt=<pipe> is required");
    if (!$value$plusargs("log=%s", log_path)) $fatal(1, "tb_top: +log=<file> is required");
  end

  // PINS
  logic         clk_25m = 1'b0;
  logic         ref_10m = 1'b0;
  wire  [111:0] dac_data;
  wire  [7:0]   dac_clk;
  wire  [13:0]  adc_a_data;
  wire  [13:0]  adc_b_data;
  wire  [1:0]   adc_or;
  wire  [1:0]   adc_enc;
  wire          rgmii_rxc;
  wire          rgmii_rx_ctl;
  wire  [3:0]   rgmii_rxd;
  wire          rgmii_txc;
  wire          rgmii_tx_ctl;
  wire  [3:0]   rgmii_txd;
  wire          mdc;
  tri1          mdio;
  wire          phy_rst_n;
  logic         trig_in;
  wire          trig_out;
  wire  [7:0]   marker;
  wire          loop_en;
  wire  [2:0]   loop_sel;
  wire  [2:0]   status_led;
  wire          flash_cs_n;
  wire          flash_mosi;
  tri1          flash_miso;     // released by the flash while it is deselected
  wire          flash_wp_n;
  wire          flash_hold_n;
  tri1          reload_n;       // open drain, pulled up on the board

`ifdef VARIANT_B
  localparam string VARIANT_NAME = "B";
  awg_top #(.VARIANT("B")) dut (.*);
`else
  localparam string VARIANT_NAME = "A";
  awg_top #(.VARIANT("A")) dut (.*);
`endif

  // PHY AND BOARD
  int log_fd;

  tb_phy #(.PPM_ARG("rx_ppm"), .PPM_DEFAULT(0.0), .RXC_START(1.7), .TX_TAG("X")) u_phy (
    .log_fd, .rxc(rgmii_rxc), .rx_ctl(rgmii_rx_ctl), .rxd(rgmii_rxd),
    .txc(rgmii_txc), .tx_ctl(rgmii_tx_ctl), .txd(rgmii_txd)
  );

  tb_board u_board (
    .log_fd, .dac_data, .dac_clk, .adc_enc, .loop_en, .loop_sel, .adc_a_data, .adc_b_data, .adc_or
  );

  // CONFIGURATION FLASH
  // The flash clock has no pin of its own, so it is taken from the USRMCLK model.
  wire flash_sck = dut.u_usrmclk.mclk_pin;

  spi_nor_model u_flash (
    .cs_n(flash_cs_n), .sck(flash_sck), .mosi(flash_mosi), .miso(flash_miso),
    .wp_n(flash_wp_n), .hold_n(flash_hold_n)
  );

  longint  flash_selects = 0;   // falling edges of flash_cs_n
  realtime select_first = -1.0; // first fall since the last flashmark
  realtime select_fall = -1.0;
  realtime select_rise = -1.0;
  realtime reload_fell = -1.0;

  always @(negedge flash_cs_n) begin
    flash_selects++;
    if (select_first < 0.0) select_first = $realtime;
    select_fall = $realtime;
  end

  always @(posedge flash_cs_n) select_rise = $realtime;

  always @(reload_n) begin
    if (reload_n === 1'b0 && reload_fell < 0.0) reload_fell = $realtime;
    $fwrite(log_fd, "W %0d %0d\n", fs($realtime), reload_n === 1'b0 ? 0 : 1);
  end

  tb_mdio u_mdio (.log_fd, .mdc, .mdio);

  // CLOCKS
  // Edges are placed at start + n * half period, so rounding to the time
  // precision never accumulates into a frequency error.
  logic ref_running = 1'b1;
  logic xtal_running = 1'b1;
  logic ref2_running = 1'b1;

  initial begin : gen_xtal
    realtime half, start;
    longint  n;
    #0;  // after the plusargs are read
    half = 20.0 / (1.0 + xtal_ppm * 1.0e-6);
    start = 3.0;
    forever begin
      if (!xtal_running) begin
        clk_25m = 1'b0;
        wait (xtal_running);
        start = $realtime + 3.0;
      end
      n = 0;
      while (xtal_running) begin
        #(start + n * half - $realtime);
        if (xtal_running) clk_25m = ~clk_25m;
        n++;
      end
    end
  end

  initial begin : gen_ref
    realtime half, start;
    longint  n;
    #0;  // after the plusargs are read
    half = 50.0 / (1.0 + ref_ppm * 1.0e-6);
    forever begin
      if (!ref_running) begin
        ref_10m = 1'b0;
        wait (ref_running);
      end
      start = $realtime + 7.0;
      n = 0;
      while (ref_running) begin
        #(start + n * half - $realtime);
        if (ref_running) ref_10m = ~ref_10m;
        n++;
      end
    end
  end

  // FREQUENCY MONITORS
  // Each keeps its first and last rising edge and the count between them.
  realtime edge_first [5];
  realtime edge_last [5];
  longint  edge_count [5];

  initial for (int i = 0; i < 5; i++) edge_count[i] = 0;

  task automatic note_edge(input int which);
    if (edge_count[which] == 0) edge_first[which] = $realtime;
    edge_last[which] = $realtime;
    edge_count[which]++;
  endtask

  longint ref_edges = 0;      // never restarted, so its parity names a reference edge
  realtime ref_rise = 0.0;
  always @(posedge ref_10m) begin
    ref_edges++;
    ref_rise = $realtime;
  end

  always @(posedge clk_25m)    note_edge(0);
  always @(posedge ref_10m)    note_edge(1);
  always @(posedge rgmii_rxc)  note_edge(2);
  always @(posedge rgmii_txc)  note_edge(3);
  always @(posedge dac_clk[0]) note_edge(4);

  function automatic real measured_mhz(input int which);
    if (edge_count[which] < 2) return 0.0;
    return 1.0e3 * (edge_count[which] - 1) / (edge_last[which] - edge_first[which]);
  endfunction

  // PIN LOG
  // D lines carry one DAC sample per lane, each taken at the rising edge of
  // that lane's own dac_clk. Samples are written while logging is on, and
  // any nonzero sample is written at every time, so stray output is seen.
  bit      log_all = 1'b0;
  logic [13:0] lane_sample [8];
  realtime     lane_edge [8];

  initial begin
    #0;
    log_fd = $fopen(log_path, "w");
    if (log_fd == 0) $fatal(1, "tb_top: cannot open %s", log_path);
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    always @(posedge dac_clk[lane]) begin
      lane_sample[lane] = dac_data[14*lane +: 14];
      lane_edge[lane] = $realtime;
    end
  end

  always @(posedge dac_clk[0]) begin : write_samples
    realtime edge_at;
    realtime skew;
    bit      nonzero;
    edge_at = $realtime;
    #1.0;
    skew = 0.0;
    nonzero = 1'b0;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane_edge[lane] - edge_at > skew) skew = lane_edge[lane] - edge_at;
      if (edge_at - lane_edge[lane] > skew) skew = edge_at - lane_edge[lane];
      if (lane_sample[lane] != 14'd0) nonzero = 1'b1;
    end
    if (log_all || nonzero)
      $fwrite(log_fd, "D %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d\n",
              fs(edge_at), fs(skew),
              $signed(lane_sample[0]), $signed(lane_sample[1]),
              $signed(lane_sample[2]), $signed(lane_sample[3]),
              $signed(lane_sample[4]), $signed(lane_sample[5]),
              $signed(lane_sample[6]), $signed(lane_sample[7]));
  end

  always @(marker)     $fwrite(log_fd, "M %0d %0d\n", fs($realtime), marker);
  always @(status_led) $fwrite(log_fd, "L %0d %0d\n", fs($realtime), status_led);
  always @(trig_out)   $fwrite(log_fd, "O %0d %0d\n", fs($realtime), trig_out);
  always @(loop_en or loop_sel)
    $fwrite(log_fd, "P %0d %0d %0d\n", fs($realtime), $isunknown(loop_en) ? -1 : int'(loop_en),
            $isunknown(loop_sel) ? -1 : int'(loop_sel));

  function automatic longint fs(input realtime t);
    return longint'(t * 1.0e6);
  endfunction

  // RESET FORCE POINTS
  task automatic set_reset(input string domain, input bit value, input bit second = 1'b0);
`ifdef TWIN
    if (second) begin
      if (domain != "sample") $fatal(1, "tb_top: the second unit takes only a sample-domain reset");
      if (value) force dut2.u_shell.u_resets.ext_rst_sample = 1'b1;
      else       release dut2.u_shell.u_resets.ext_rst_sample;
      $fwrite(log_fd, "R %0d sample2 %0d\n", fs($realtime), value);
      return;
    end
`endif
    case (domain)
      "sample": if (value) force dut.u_shell.u_resets.ext_rst_sample = 1'b1;
                else       release dut.u_shell.u_resets.ext_rst_sample;
      "ctrl":   if (value) force dut.u_shell.u_resets.ext_rst_ctrl = 1'b1;
                else       release dut.u_shell.u_resets.ext_rst_ctrl;
      "rx":     if (value) force dut.u_shell.u_resets.ext_rst_rx = 1'b1;
                else       release dut.u_shell.u_resets.ext_rst_rx;
      "tx":     if (value) force dut.u_shell.u_resets.ext_rst_tx = 1'b1;
                else       release dut.u_shell.u_resets.ext_rst_tx;
      default:  $fatal(1, "tb_top: unknown reset domain %s", domain);
    endcase
    $fwrite(log_fd, "R %0d %s %0d\n", fs($realtime), domain, value);
  endtask

  // TRIGGER
  logic trig_drive = 1'b0;      // testbench pulses, or trig_out through the cable in chain mode

  task automatic pulse_trigger(input real width, output realtime at);
    trig_drive = 1'b1;
    at = $realtime;
    $fwrite(log_fd, "T %0d\n", fs(at));
    #(width);
    trig_drive = 1'b0;
  endtask

  // TRIGGER CHAIN
  // In chain mode the trigger line is trig_out of the first unit, back
  // through a cable, as the lab wires a master. trig_skew delays the line to
  // the second unit only.
  bit  chain_on = 1'b0;
  real chain_delay = 2.0;
  real trig_skew = 0.0;

  always @(trig_out)
    if (chain_on) trig_drive <= #(chain_delay) trig_out;

  // FEEDBACK SOURCE
  // It forwards its input and adds the queued pulses, timed from the first
  // rising edge at its input after fbarm. Offsets and widths in cycles are
  // scaled to the sample period of the reference, so a symbol keeps its
  // shot cycle over a long step.
  real     source_period = 8.0;
  real     pulse_at [$];
  real     pulse_width [$];
  bit      source_armed = 1'b0;
  int      pulses_high = 0;
  logic    pulse_line = 1'b0;
  logic    source_in;
  wire     source_out;

  // RING JITTER
  // Extra cable delays, one for the start pulse and one for the symbols,
  // move them against each other as a repeat through a unit can. Forward is
  // the source's output to the second unit, return the second unit's
  // trig_out back to the first.
  bit   jitter_on = 1'b0;
  real  forward_start = 0.0;
  real  forward_symbol = 0.0;
  real  return_start = 0.0;
  real  return_symbol = 0.0;
  logic forward_line = 1'b0;
  logic symbol_line = 1'b0;

  always @(source_in) forward_line <= #(forward_start) source_in;
  always @(pulse_line) symbol_line <= #(forward_symbol) pulse_line;
  assign source_out = jitter_on ? forward_line | symbol_line : source_in | pulse_line;

  // RING
  // In ring mode the first unit's trig_out reaches the source through a
  // cable, the source drives the second unit, and the second unit's trig_out
  // returns to the first through another cable.
  bit   ring_on = 1'b0;
  real  ring_cable = 2.0;
  logic ring_forward = 1'b0;
  logic ring_return = 1'b0;

  assign source_in = ring_on ? ring_forward : trig_drive;
  always_comb trig_in = ring_on ? ring_return : source_out;

  always @(trig_out)
    if (ring_on) ring_forward <= #(ring_cable) trig_out;

  initial begin
    #0;
    source_period = 8.0 / (1.0 + ref_ppm * 1.0e-6);
  end

  task automatic source_pulse(input real at, input real width);
    #(at);
    pulses_high++;
    pulse_line = 1'b1;
    #(width);
    pulses_high--;
    if (pulses_high == 0) pulse_line = 1'b0;
  endtask

  always @(posedge source_in) begin
    if (source_armed) begin
      source_armed = 1'b0;
      $fwrite(log_fd, "K %0d\n", fs($realtime));
      for (int i = 0; i < pulse_at.size(); i++) begin
        automatic real at = pulse_at[i];
        automatic real width = pulse_width[i];
        fork
          source_pulse(at, width);
        join_none
      end
    end
  end

  always @(trig_in) $fwrite(log_fd, "I %0d %0d\n", fs($realtime), trig_in);

  // TRIGGER OUT PULSES
  realtime out_rise [2][$];
  realtime out_fall [2][$];
  realtime armed_led_at [2];

  task automatic note_out(input int unit, input logic level);
    if (level === 1'b1) out_rise[unit].push_back($realtime);
    else if (level === 1'b0 && out_rise[unit].size() > out_fall[unit].size()) out_fall[unit].push_back($realtime);
  endtask

  always @(trig_out) note_out(0, trig_out);
  always @(posedge status_led[2]) armed_led_at[0] = $realtime;

  function automatic bit pulses_seen(input int units);
    for (int unit = 0; unit < units; unit++)
      if (out_fall[unit].size() == 0) return 1'b0;
    return 1'b1;
  endfunction

  // SAMPLE CLOCK STOP
  // clk_sample is forced low between two of its cycles and released while
  // the DCSC input it follows is low, so neither end makes a short pulse.
  wire sample_source = dut.clk_fallback ? dut.clk_xtal_125 : dut.clk_ref_pll;

  task automatic stop_sample_clock(input bit stop);
    if (stop) begin
      @(negedge dut.clk_sample);
      force dut.clk_sample = 1'b0;
    end else begin
      @(negedge sample_source);
      release dut.clk_sample;
    end
    $fwrite(log_fd, "R %0d clk_sample %0d\n", fs($realtime), stop);
  endtask

  // CLOCK STOP MONITOR
  // H lines follow clk_fallback, ref_pll_rst and phy_rst_n of the first unit,
  // with rst_sample and rst_loop at the same instant and -1 for an unknown
  // value. The first three are clk_ctrl registers, so they are sampled just
  // after each clk_ctrl edge and written when one of them has changed, X
  // included. A change of rst_sample or rst_loop is written at its own
  // instant, so the checker knows how long each has been set.
  logic [2:0] stop_watch = 3'bxxx;
  logic [1:0] reset_watch = 2'bxx;

  function automatic int level_of(input logic value);
    return $isunknown(value) ? -1 : int'(value);
  endfunction

  task automatic write_stop_line(input realtime at);
    $fwrite(log_fd, "H %0d %0d %0d %0d %0d %0d\n", fs(at), level_of(dut.clk_fallback),
            level_of(dut.ref_pll_rst), level_of(phy_rst_n), level_of(dut.u_shell.u_resets.rst_sample),
            level_of(dut.u_shell.u_resets.rst_loop));
  endtask

  // Both resets change on the same clk_sample edge, so one line is written
  // for the pair once the edge has settled.
  always @(dut.u_shell.u_resets.rst_sample or dut.u_shell.u_resets.rst_loop) begin : reset_monitor
    realtime change_at;
    change_at = $realtime;
    #0.01;
    if ({dut.u_shell.u_resets.rst_sample, dut.u_shell.u_resets.rst_loop} !== reset_watch) begin
      reset_watch = {dut.u_shell.u_resets.rst_sample, dut.u_shell.u_resets.rst_loop};
      write_stop_line(change_at);
    end
  end : reset_monitor

  always @(posedge dut.clk_ctrl) begin : stop_monitor
    realtime edge_at;
    edge_at = $realtime;
    #0.01;
    if ({dut.clk_fallback, dut.ref_pll_rst, phy_rst_n} !== stop_watch) begin
      stop_watch = {dut.clk_fallback, dut.ref_pll_rst, phy_rst_n};
      write_stop_line(edge_at);
    end
  end : stop_monitor

`ifdef TWIN
  // SECOND UNIT
  // It shares the reference and the trigger line with the first and has a
  // crystal and a PHY of its own. Commands prefixed "@2" address its link,
  // and its DAC samples go to E lines.
  real          xtal2_ppm;
  logic         clk_25m_b = 1'b0;
  wire  [111:0] dac_data_b;
  wire  [7:0]   dac_clk_b;
  wire  [1:0]   adc_enc_b;
  wire          rgmii_rxc_b;
  wire          rgmii_rx_ctl_b;
  wire  [3:0]   rgmii_rxd_b;
  wire          rgmii_txc_b;
  wire          rgmii_tx_ctl_b;
  wire  [3:0]   rgmii_txd_b;
  wire          mdc_b;
  tri1          mdio_b;
  wire          phy_rst_n_b;
  logic         trig_in_b = 1'b0;
  wire          trig_out_b;
  wire  [7:0]   marker_b;
  wire          loop_en_b;
  wire  [2:0]   loop_sel_b;
  wire  [2:0]   status_led_b;
  wire          flash_cs_n_b;
  wire          flash_mosi_b;
  tri1          flash_miso_b;
  wire          flash_wp_n_b;
  wire          flash_hold_n_b;
  tri1          reload_n_b;

  // The second unit's reference pin can be stopped on its own.
  wire ref_10m_b = ref_10m & ref2_running;

  awg_top #(.VARIANT(VARIANT_NAME)) dut2 (
    .clk_25m(clk_25m_b), .ref_10m(ref_10m_b), .dac_data(dac_data_b), .dac_clk(dac_clk_b),
    .adc_a_data, .adc_b_data, .adc_or, .adc_enc(adc_enc_b),
    .rgmii_rxc(rgmii_rxc_b), .rgmii_rx_ctl(rgmii_rx_ctl_b), .rgmii_rxd(rgmii_rxd_b),
    .rgmii_txc(rgmii_txc_b), .rgmii_tx_ctl(rgmii_tx_ctl_b), .rgmii_txd(rgmii_txd_b),
    .mdc(mdc_b), .mdio(mdio_b), .phy_rst_n(phy_rst_n_b), .trig_in(trig_in_b), .trig_out(trig_out_b),
    .marker(marker_b), .loop_en(loop_en_b), .loop_sel(loop_sel_b), .status_led(status_led_b),
    .flash_cs_n(flash_cs_n_b), .flash_mosi(flash_mosi_b), .flash_miso(flash_miso_b),
    .flash_wp_n(flash_wp_n_b), .flash_hold_n(flash_hold_n_b), .reload_n(reload_n_b)
  );

  wire flash_sck_b = dut2.u_usrmclk.mclk_pin;

  spi_nor_model #(.NAME("flash2")) u_flash2 (
    .cs_n(flash_cs_n_b), .sck(flash_sck_b), .mosi(flash_mosi_b), .miso(flash_miso_b),
    .wp_n(flash_wp_n_b), .hold_n(flash_hold_n_b)
  );

  tb_phy #(.PPM_ARG("rx2_ppm"), .PPM_DEFAULT(70.0), .RXC_START(0.9), .TX_TAG("Y")) u_phy2 (
    .log_fd, .rxc(rgmii_rxc_b), .rx_ctl(rgmii_rx_ctl_b), .rxd(rgmii_rxd_b),
    .txc(rgmii_txc_b), .tx_ctl(rgmii_tx_ctl_b), .txd(rgmii_txd_b)
  );

  initial begin
    if (!$value$plusargs("xtal2_ppm=%f", xtal2_ppm)) xtal2_ppm = -20.0;
  end

  initial begin : gen_xtal_b
    realtime half, start;
    longint  n;
    #0;
    half = 20.0 / (1.0 + xtal2_ppm * 1.0e-6);
    start = 11.0;
    n = 0;
    forever begin
      #(start + n * half - $realtime);
      clk_25m_b = ~clk_25m_b;
      n++;
    end
  end

  logic [13:0] lane_sample_b [8];
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_b
    always @(posedge dac_clk_b[lane]) lane_sample_b[lane] = dac_data_b[14*lane +: 14];
  end

  always @(posedge dac_clk_b[0]) begin : write_samples_b
    realtime edge_at;
    bit      nonzero;
    edge_at = $realtime;
    #1.0;
    nonzero = 1'b0;
    for (int lane = 0; lane < 8; lane++)
      if (lane_sample_b[lane] != 14'd0) nonzero = 1'b1;
    if (log_all || nonzero)
      $fwrite(log_fd, "E %0d 0 %0d %0d %0d %0d %0d %0d %0d %0d\n", fs(edge_at),
              $signed(lane_sample_b[0]), $signed(lane_sample_b[1]),
              $signed(lane_sample_b[2]), $signed(lane_sample_b[3]),
              $signed(lane_sample_b[4]), $signed(lane_sample_b[5]),
              $signed(lane_sample_b[6]), $signed(lane_sample_b[7]));
  end

  always @(marker_b) $fwrite(log_fd, "N %0d %0d\n", fs($realtime), marker_b);

  wire feed_b = ring_on ? source_out : trig_in;
  always @(feed_b) trig_in_b <= #(trig_skew) feed_b;
  // Every change within 200 ns of the first rising edge after fbarm belongs
  // to the start pulse. The repeat can change twice in one time step, so
  // each change is delayed in a process of its own with the delay chosen
  // for it.
  realtime return_first = -1.0;
  real     return_extra = 0.0;

  always @(trig_out_b)
    if (ring_on) begin
      automatic logic level = trig_out_b;
      if (level === 1'b1 && return_first < 0.0) return_first = $realtime;
      return_extra = !jitter_on ? 0.0 : $realtime - return_first < 200.0 ? return_start : return_symbol;
      fork
        automatic real delay = ring_cable + return_extra;
        begin
          #(delay);
          ring_return = level;
        end
      join_none
    end
  always @(trig_in_b) $fwrite(log_fd, "J %0d %0d\n", fs($realtime), trig_in_b);
  always @(trig_out_b) note_out(1, trig_out_b);
  always @(posedge status_led_b[2]) armed_led_at[1] = $realtime;

  // PULSES AND CLOCK STEP OF A CUT
  // Pulses at the first unit's trig_in and the second unit's trig_out, and
  // the first period of the second unit's dac_clk that is off 8 ns by more
  // than 0.1 ns after its reference stopped, which holds its clock switch.
  realtime in_edges [$];
  realtime out2_edges [$];
  realtime dac2_last = 0.0;
  realtime step_from = 0.0;
  realtime step_to = 0.0;

  // A change back within the same time step cancels the one before it.
  function automatic void note_pulse_edge(ref realtime edges [$], input logic level);
    if (level === 1'bx) return;
    if (edges.size() > 0 && (edges[$] == $realtime || edges[$] == -$realtime)) void'(edges.pop_back());
    else edges.push_back(level ? $realtime : -$realtime);
  endfunction

  always @(trig_in) note_pulse_edge(in_edges, trig_in);
  always @(trig_out_b) note_pulse_edge(out2_edges, trig_out_b);

  always @(posedge dac_clk_b[0]) begin
    if (!ref2_running && step_to == 0.0 && dac2_last > 0.0 &&
        ($realtime - dac2_last > 8.1 || ($realtime - dac2_last > 1.0 && $realtime - dac2_last < 7.9))) begin
      step_from = dac2_last;
      step_to = $realtime;
    end
    dac2_last = $realtime;
  end
  localparam int UNITS = 2;
`else
  localparam int UNITS = 1;
`endif

  // First rise at or after a time and the fall after it, from a list of
  // edges that holds falls as negative times.
  function automatic string pulse_after(ref realtime edges [$], input realtime after);
    realtime rise;
    rise = 0.0;
    foreach (edges[index]) begin
      if (rise == 0.0 && edges[index] >= after) rise = edges[index];
      else if (rise != 0.0 && edges[index] < 0.0 && -edges[index] > rise)
        return $sformatf("%0d %0d", fs(rise), fs(-edges[index]));
    end
    return "0 0";
  endfunction

  // LINK OF EITHER UNIT
  task automatic link_send(input bit second, input real gap, input byte unsigned bytes [$],
                           output realtime start);
`ifdef TWIN
    if (second) begin
      u_phy2.wait_gap(gap);
      u_phy2.send_frame(bytes, start);
      return;
    end
`endif
    u_phy.wait_gap(gap);
    u_phy.send_frame(bytes, start);
  endtask

  function automatic int link_waiting(input bit second);
`ifdef TWIN
    if (second) return u_phy2.tx_queue.size();
`endif
    return u_phy.tx_queue.size();
  endfunction

  function automatic string link_next(input bit second);
`ifdef TWIN
    if (second) return u_phy2.tx_queue.pop_front();
`endif
    return u_phy.tx_queue.pop_front();
  endfunction

  function automatic void link_clear(input bit second);
`ifdef TWIN
    if (second) begin
      u_phy2.tx_queue.delete();
      return;
    end
`endif
    u_phy.tx_queue.delete();
  endfunction

  // COMMAND LOOP
  int cmd_fd;
  int evt_fd;

  function automatic void parse_hex(input string hex, ref byte unsigned bytes [$]);
    bytes.delete();
    for (int i = 0; i + 1 < hex.len(); i += 2)
      bytes.push_back(byte'(hex.substr(i, i + 1).atohex()));
  endfunction

  task automatic reply(input string text);
    $fwrite(evt_fd, "%s\n", text);
    $fflush(evt_fd);
  endtask

  initial begin : command_loop
    string line;
    string op;
    string word;
    string hex;
    real   number;
    real   number2;
    real   number3;
    real   gap;
    bit    second;
    int    fields;
    byte unsigned bytes [$];
    realtime at;
    realtime deadline;
    realtime start;

    #0;
    cmd_fd = $fopen(cmd_path, "r");
    evt_fd = $fopen(evt_path, "w");
    if (cmd_fd == 0 || evt_fd == 0) $fatal(1, "tb_top: cannot open the command pipes");

    forever begin
      line = "";
      if ($fgets(line, cmd_fd) == 0) begin
        $display("tb_top: command pipe closed at %0t", $realtime);
        $fflush(log_fd);
        $finish;
      end
      op = "";
      word = "";
      hex = "";
      number = 0.0;
      number2 = 0.0;
      gap = 0.0;
      fields = $sscanf(line, "%s", op);
      second = 1'b0;
`ifdef TWIN
      if (op == "@2") begin
        second = 1'b1;
        line = line.substr(3, line.len() - 1);
        fields = $sscanf(line, "%s", op);
      end
`endif

      case (op)
        "wait": begin
          fields = $sscanf(line, "%s %f", op, number);
          #(number);
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "send": begin
          // send <gap ns> <hex>: idle for at least the gap, then the frame
          fields = $sscanf(line, "%s %f %s", op, number, hex);
          parse_hex(hex, bytes);
          link_send(second, number, bytes, start);
          $fwrite(log_fd, "%s %0d %s\n", second ? "U" : "S", fs(start), hex);
          reply($sformatf("ok %0d %0d", fs(start), fs($realtime)));
        end

        "sendrst": begin
          // sendrst <domain> <assert ns> <release ns> <gap ns> <hex>: reset
          // asserted and released at times from the frame start, negative for never
          fields = $sscanf(line, "%s %s %f %f %f %s", op, word, number, number2, gap, hex);
          parse_hex(hex, bytes);
          u_phy.wait_gap(gap);
          fork
            u_phy.send_frame(bytes, start);
            begin
              @(negedge rgmii_rxc);
              u_phy.nibble_delay();
              at = $realtime;
              if (number >= 0.0) begin
                #(number);
                set_reset(word, 1'b1);
              end
              if (number2 >= 0.0) begin
                #(number2 - ($realtime - at));
                set_reset(word, 1'b0);
              end
            end
          join
          $fwrite(log_fd, "S %0d %s\n", fs(start), hex);
          reply($sformatf("ok %0d %0d", fs(start), fs($realtime)));
        end

        "sendtrig": begin
          // sendtrig <ns after frame start> <width> <gap ns> <hex>
          fields = $sscanf(line, "%s %f %f %f %s", op, number, number2, gap, hex);
          parse_hex(hex, bytes);
          u_phy.wait_gap(gap);
          fork
            u_phy.send_frame(bytes, start);
            begin
              @(negedge rgmii_rxc);
              u_phy.nibble_delay();
              #(number);
              pulse_trigger(number2, at);
            end
          join
          $fwrite(log_fd, "S %0d %s\n", fs(start), hex);
          reply($sformatf("ok %0d %0d %0d", fs(start), fs($realtime), fs(at)));
        end

        "txrst": begin
          // txrst <ns after the next transmit frame starts> <hold ns> <timeout ns>
          fields = $sscanf(line, "%s %f %f %f", op, number, number2, gap);
          deadline = $realtime + gap;
          while (rgmii_tx_ctl !== 1'b1 && $realtime < deadline) #(1.0);
          if (rgmii_tx_ctl === 1'b1) begin
            #(number);
            set_reset("tx", 1'b1);
            #(number2);
            set_reset("tx", 1'b0);
            reply($sformatf("ok %0d", fs($realtime)));
          end else begin
            reply($sformatf("timeout %0d", fs($realtime)));
          end
        end

        "relsend": begin
          // relsend <domain> <ns before frame start> <hex>: release a reset, then the frame
          fields = $sscanf(line, "%s %s %f %s", op, word, number, hex);
          parse_hex(hex, bytes);
          set_reset(word, 1'b0);
          #(number);
          u_phy.send_frame(bytes, start);
          $fwrite(log_fd, "S %0d %s\n", fs(start), hex);
          reply($sformatf("ok %0d %0d", fs(start), fs($realtime)));
        end

        "recv": begin
          // recv <timeout ns>: next frame from the unit
          fields = $sscanf(line, "%s %f", op, number);
          deadline = $realtime + number;
          while (link_waiting(second) == 0 && $realtime < deadline) #(20.0);
          if (link_waiting(second) == 0) reply($sformatf("timeout %0d", fs($realtime)));
          else reply({"frame ", link_next(second)});
        end

        "drain": begin
          // drain: frames already received and not yet read
          reply($sformatf("ok %0d", link_waiting(second)));
          link_clear(second);
        end

        "trig": begin
          // trig coherent <ns after a reference rising edge> <width> <edge parity, -1 any>
          // trig now 0 <width>
          // trig armed <timeout ns> <width>: on the rising edge of the armed LED
          fields = $sscanf(line, "%s %s %f %f %f", op, word, number, number2, gap);
          case (word)
            "coherent": begin
              do begin
                @(posedge ref_10m);
                #0;
              end while (gap >= 0.0 && ref_edges % 2 != longint'(gap));
              #(number);
              pulse_trigger(number2, at);
              reply($sformatf("ok %0d", fs(at)));
            end
            "now": begin
              pulse_trigger(number2, at);
              reply($sformatf("ok %0d", fs(at)));
            end
            "armed": begin
              deadline = $realtime + number;
              while (status_led[2] !== 1'b0 && $realtime < deadline) #(1.0);
              fork : wait_armed
                wait (status_led[2] === 1'b1);
                #(deadline - $realtime);
              join_any
              disable wait_armed;
              if (status_led[2] === 1'b1) begin
                pulse_trigger(number2, at);
                reply($sformatf("ok %0d", fs(at)));
              end else begin
                reply($sformatf("timeout %0d", fs($realtime)));
              end
            end
            default: $fatal(1, "tb_top: unknown trigger mode %s", word);
          endcase
        end

        "chain": begin
          // chain <1 trig_out drives the line, 0 the testbench> <cable ns> <skew ns>
          fields = $sscanf(line, "%s %f %f %f", op, number, number2, gap);
          chain_on = (number != 0.0);
          chain_delay = number2;
          trig_skew = gap;
          if (!chain_on) trig_drive = 1'b0;
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "ring": begin
          // ring <1 on, 0 off> <cable ns>
          fields = $sscanf(line, "%s %f %f", op, number, number2);
          if (UNITS < 2 && number != 0.0) $fatal(1, "tb_top: ring mode needs the two-unit testbench");
          ring_on = (number != 0.0);
          ring_cable = number2;
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "jitter": begin
          // jitter <forward start ns> <forward symbol ns> <return start ns> <return symbol ns>, all 0 for off
          fields = $sscanf(line, "%s %f %f %f %f", op, number, number2, gap, number3);
          if (fields != 5) $fatal(1, "tb_top: jitter needs four numbers: '%s'", line);
          forward_start = number;
          forward_symbol = number2;
          return_start = gap;
          return_symbol = number3;
          jitter_on = number != 0.0 || number2 != 0.0 || gap != 0.0 || number3 != 0.0;
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "fbclear": begin
          pulse_at.delete();
          pulse_width.delete();
          source_armed = 1'b0;
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "fbadd": begin
          // fbadd <cycles> <ns> <width cycles> <width ns>: a pulse at cycles plus ns after the start edge
          fields = $sscanf(line, "%s %f %f %f %f", op, number, number2, gap, number3);
          if (fields != 5) $fatal(1, "tb_top: fbadd needs four numbers: '%s'", line);
          pulse_at.push_back(number * source_period + number2);
          pulse_width.push_back(gap * source_period + number3);
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "fbat": begin
          // fbat <fs> <width ns>: one more pulse of the source at an absolute time
          fields = $sscanf(line, "%s %f %f", op, number, number2);
          if (fields != 3 || number * 1.0e-6 < $realtime) $fatal(1, "tb_top: fbat needs a later time: '%s'", line);
          fork
            automatic real at = number * 1.0e-6 - $realtime;
            automatic real width = number2;
            source_pulse(at, width);
          join_none
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "refedge": begin
          // refedge: the last rising edge of the reference
          reply($sformatf("ok %0d %0d", fs($realtime), fs(ref_rise)));
        end

        "fbarm": begin
          source_armed = 1'b1;
`ifdef TWIN
          return_first = -1.0;
`endif
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "trigout": begin
          // trigout <timeout ns>: next trig_out pulse of every unit and the last
          // rise of its armed LED; trigout clear drops the pulses seen so far
          fields = $sscanf(line, "%s %s", op, word);
          if (word == "clear") begin
            for (int unit = 0; unit < 2; unit++) begin
              out_rise[unit].delete();
              out_fall[unit].delete();
            end
            reply($sformatf("ok %0d", fs($realtime)));
          end else begin
            fields = $sscanf(line, "%s %f", op, number);
            deadline = $realtime + number;
            while (!pulses_seen(UNITS) && $realtime < deadline) #(8.0);
            if (pulses_seen(UNITS)) begin
              hex = $sformatf("ok %0d", fs($realtime));
              for (int unit = 0; unit < UNITS; unit++)
                hex = {hex, $sformatf(" %0d %0d %0d", fs(out_rise[unit].pop_front()),
                                      fs(out_fall[unit].pop_front()), fs(armed_led_at[unit]))};
              reply(hex);
            end else begin
              reply($sformatf("timeout %0d", fs($realtime)));
            end
          end
        end

        "stopclk": begin
          // stopclk <1 stop clk_sample, 0 run it again>
          fields = $sscanf(line, "%s %f", op, number);
          stop_sample_clock(number != 0.0);
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "reset": begin
          // reset <domain> <1 assert, 0 release>
          fields = $sscanf(line, "%s %s %f", op, word, number);
          set_reset(word, number != 0.0, second);
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "pulse": begin
          // pulse <domain> <width ns> <gap ns> <count>: repeated resets of one domain
          fields = $sscanf(line, "%s %s %f %f %f", op, word, number, number2, gap);
          repeat (int'(gap)) begin
            set_reset(word, 1'b1);
            #(number);
            set_reset(word, 1'b0);
            #(number2);
          end
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "ref": begin
          // ref <1 run, 0 stop>, with @2 the second unit's pin alone
          fields = $sscanf(line, "%s %f", op, number);
          if (second) begin
            ref2_running = (number != 0.0);
            $fwrite(log_fd, "F %0d %0d 2\n", fs($realtime), ref2_running);
`ifdef TWIN
            if (!ref2_running) step_to = 0.0;
`endif
          end else begin
            ref_running = (number != 0.0);
            $fwrite(log_fd, "F %0d %0d\n", fs($realtime), ref_running);
          end
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "xtal": begin
          // xtal <1 run, 0 stop>
          fields = $sscanf(line, "%s %f", op, number);
          xtal_running = (number != 0.0);
          $fwrite(log_fd, "C %0d %0d\n", fs($realtime), xtal_running);
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "flash": begin
          // flash: protocol errors, cut transfers, programs, erases, busy, remaining busy ns
          // (-1 for a hang), selects, reload_n, the time it fell (-1 for never), the first
          // select since flashmark, the last select and the last deselect (-1 for none)
          reply($sformatf("ok %0d %0d %0d %0d %0d %0d %.3f %0d %0d %0d %0d %0d %0d", fs($realtime), u_flash.errors,
                          u_flash.cuts, u_flash.programs, u_flash.erases, u_flash.busy,
                          u_flash.busy ? (u_flash.hang ? -1.0 : u_flash.busy_end - $realtime) : 0.0,
                          flash_selects, reload_n === 1'b0 ? 0 : 1,
                          reload_fell < 0.0 ? -1 : fs(reload_fell), select_first < 0.0 ? -1 : fs(select_first),
                          select_fall < 0.0 ? -1 : fs(select_fall), select_rise < 0.0 ? -1 : fs(select_rise)));
        end

        "flashmark": begin
          select_first = -1.0;
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "flashset": begin
          // flashset <hang|cut|trace|deaf> <0|1>
          fields = $sscanf(line, "%s %s %f", op, word, number);
          case (word)
            "hang":  u_flash.hang = (number != 0.0);
            "cut":   u_flash.cut_allowed = (number != 0.0);
            "trace": u_flash.trace = (number != 0.0);
            "deaf":  u_flash.deaf = (number != 0.0);
            default: $fatal(1, "tb_top: unknown flash setting %s", word);
          endcase
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "flashdump": begin
          // flashdump <path>: every page that is not erased, a pending program or erase included
          fields = $sscanf(line, "%s %s", op, word);
          u_flash.dump(word);
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "flashwait": begin
          // flashwait <selects> <timeout ns> [1]: until flash_cs_n has fallen that many
          // times, and with 1 until it has risen again
          gap = 0.0;
          fields = $sscanf(line, "%s %f %f %f", op, number, number2, gap);
          deadline = $realtime + number2;
          while (flash_selects < longint'(number) && $realtime < deadline) #(1.0);
          if (gap != 0.0) while (flash_cs_n !== 1'b1 && $realtime < deadline) #(1.0);
          reply($sformatf("%s %0d %0d", flash_selects >= longint'(number) && (gap == 0.0 || flash_cs_n === 1'b1)
                          ? "ok" : "timeout", fs($realtime), flash_selects));
        end

        "reloadwait": begin
          // reloadwait <timeout ns>: until reload_n is low
          fields = $sscanf(line, "%s %f", op, number);
          deadline = $realtime + number;
          while (reload_n !== 1'b0 && $realtime < deadline) #(10.0);
          reply($sformatf("%s %0d %0d", reload_n === 1'b0 ? "ok" : "timeout", fs($realtime),
                          reload_fell < 0.0 ? -1 : fs(reload_fell)));
        end
`ifdef TWIN
        "cut": begin
          // cut <after fs>: pulse at the first unit's trig_in and at the second unit's
          // trig_out from that time on, and the second unit's clock step
          fields = $sscanf(line, "%s %f", op, number);
          reply($sformatf("ok %0d %s %s %0d %0d", fs($realtime), pulse_after(in_edges, number * 1.0e-6),
                          pulse_after(out2_edges, number * 1.0e-6), fs(step_from), fs(step_to)));
        end
`endif

        "log": begin
          // log <1 every sample, 0 nonzero samples only>
          fields = $sscanf(line, "%s %f", op, number);
          log_all = (number != 0.0);
          $fwrite(log_fd, "G %0d %0d\n", fs($realtime), log_all);
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "pins": begin
          reply($sformatf("ok %0d %0d %0d %0d %0d %0d %0d", fs($realtime), status_led,
                          loop_en, loop_sel, phy_rst_n, marker, trig_out));
        end

        "mdio": begin
          // mdio: frames seen, fields of the last one, the MDC and MDIO timing of all and the
          // first preamble bit of the frame in progress
          reply($sformatf("ok %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", fs($realtime),
                          u_mdio.frames, u_mdio.last_op, u_mdio.last_phy, u_mdio.last_register, u_mdio.last_data,
                          u_mdio.last_preamble, fs(u_mdio.period_min), fs(u_mdio.period_max),
                          fs(u_mdio.change_min), fs(u_mdio.change_max), fs(u_mdio.last_start),
                          fs(u_mdio.last_end), fs(u_mdio.first_one)));
        end

        "mdioclear": begin
          u_mdio.clear();
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "clockmark": begin
          // restart the frequency monitors
          for (int i = 0; i < 5; i++) edge_count[i] = 0;
          reply($sformatf("ok %0d", fs($realtime)));
        end

        "clocks": begin
          reply($sformatf("ok %0d %.9f %.9f %.9f %.9f %.9f", fs($realtime),
                          measured_mhz(0), measured_mhz(1), measured_mhz(2),
                          measured_mhz(3), measured_mhz(4)));
        end

        "quit": begin
          $fflush(log_fd);
          reply($sformatf("ok %0d", fs($realtime)));
          $finish;
        end

        default: $fatal(1, "tb_top: unknown command '%s'", line);
      endcase
      $fflush(log_fd);
    end
  end

endmodule


// PHY of one unit: RGMII receive driver and transmit monitor.
module tb_phy #(
  parameter string PPM_ARG     = "rx_ppm",
  parameter real   PPM_DEFAULT = 0.0,
  parameter real   RXC_START   = 1.7,
  parameter string TX_TAG      = "X"
) (
  input  int         log_fd,
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  wire        txc,
  input  wire        tx_ctl,
  input  wire  [3:0] txd
);

  real ppm;

  initial begin
    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = '0;
    if (!$value$plusargs({PPM_ARG, "=%f"}, ppm)) ppm = PPM_DEFAULT;
  end

  function automatic longint fs(input realtime t);
    return longint'(t * 1.0e6);
  endfunction

  // RECEIVE CLOCK
  initial begin : gen_rxc
    realtime half;
    longint  n;
    #0;  // after the plusargs are read
    half = 4.0 / (1.0 + ppm * 1.0e-6);
    n = 0;
    forever begin
      #(RXC_START + n * half - $realtime);
      rxc = ~rxc;
      n++;
    end
  end

  // RECEIVE DRIVER
  // Data change a quarter period after each RXC edge, as from a PHY with its
  // internal clock delay on: the low nibble is sampled on the rising edge.
  realtime idle_since = 0.0;

  task automatic nibble_delay();
    #(1.0 / (1.0 + ppm * 1.0e-6));
  endtask

  task automatic wait_gap(input real gap);
    if ($realtime - idle_since < gap) #(gap - ($realtime - idle_since));
  endtask

  task automatic send_frame(input byte unsigned bytes [$], output realtime start);
    @(negedge rxc);
    nibble_delay();
    start = $realtime;
    foreach (bytes[i]) begin
      rx_ctl = 1'b1;
      rxd = bytes[i][3:0];
      @(posedge rxc);
      nibble_delay();
      rxd = bytes[i][7:4];
      @(negedge rxc);
      nibble_delay();
    end
    rx_ctl = 1'b0;
    rxd = 4'h0;
    idle_since = $realtime;
  endtask

  // TRANSMIT MONITOR
  // Nibbles are taken on both TXC edges. TX_CTL on the falling edge must
  // equal the rising one, or the frame is marked as a transmit error.
  logic [3:0] tx_low;
  logic       tx_ctl_rise;
  bit         in_frame = 1'b0;
  bit         tx_error = 1'b0;
  realtime    tx_start;
  string      tx_hex;
  string      tx_queue [$];

  always @(posedge txc) begin
    tx_low = txd;
    tx_ctl_rise = tx_ctl;
  end

  always @(negedge txc) begin
    if (tx_ctl_rise === 1'b1) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        tx_error = 1'b0;
        tx_start = $realtime;
        tx_hex = "";
      end
      if (tx_ctl_rise ^ tx_ctl) tx_error = 1'b1;
      tx_hex = {tx_hex, $sformatf("%02x", {txd, tx_low})};
    end else if (in_frame) begin
      in_frame = 1'b0;
      tx_queue.push_back($sformatf("%0d %0d %s", fs(tx_start), tx_error, tx_hex));
      $fwrite(log_fd, "%s %0d %0d %s\n", TX_TAG, fs(tx_start), tx_error, tx_hex);
    end
  end

endmodule


// Loopback board: DAC pins through the switches and the drawn paths to the ADC pins.
module tb_board (
  input  int          log_fd,
  input  wire [111:0] dac_data,
  input  wire [7:0]   dac_clk,
  input  wire [1:0]   adc_enc,
  input  wire         loop_en,
  input  wire [2:0]   loop_sel,
  output logic [13:0] adc_a_data,
  output logic [13:0] adc_b_data,
  output logic [1:0]  adc_or
);

  localparam int  HISTORY    = 512;     // DAC codes kept per lane
  localparam int  MAX_TAPS   = 256;
  localparam int  LATENCY    = 7;       // encode periods from sample to data pins, assumed part figure
  localparam real DATA_DELAY = 3.0;     // ns from the encode rising edge to new data, assumed part figure
  localparam int  TAIL       = 64;      // samples logged after loop_en falls
  localparam real GRID_SLACK = 0.002;   // ns

  // BOARD FILE
  // One header line, then one row of taps per ADC and lane. Tap i weighs the
  // DAC code latched first + i latches before the one that precedes the
  // encode edge. Without +board the ADC pins stay at zero.
  bit      loaded = 1'b0;
  int      tap_count;
  int      tap_first;
  real     noise_rms;
  real     taps [2][8][MAX_TAPS];
  longint unsigned noise_state [2];

  function automatic longint unsigned mix(input longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58476D1CE4E5B9;
    value = (value ^ (value >> 27)) * 64'h94D049BB133111EB;
    return value ^ (value >> 31);
  endfunction

  initial begin : read_board
    string  path;
    string  magic;
    int     fd;
    int     got;
    int     adc;
    int     lane;
    longint seed;

    adc_a_data = '0;
    adc_b_data = '0;
    adc_or = '0;
    if ($value$plusargs("board=%s", path)) begin
      fd = $fopen(path, "r");
      if (fd == 0) $fatal(1, "tb_board: cannot open %s", path);
      got = $fscanf(fd, "%s %d %f %d %d", magic, seed, noise_rms, tap_count, tap_first);
      if (got != 5 || magic != "awg_board" || tap_count < 1 || tap_count > MAX_TAPS)
        $fatal(1, "tb_board: bad header in %s", path);
      if (tap_first < -2 * LATENCY + 2)
        $fatal(1, "tb_board: taps reach %0d samples ahead, more than the ADC latency covers", -tap_first);
      for (int row = 0; row < 16; row++) begin
        got = $fscanf(fd, "%d %d", adc, lane);
        if (got != 2 || adc < 0 || adc > 1 || lane < 0 || lane > 7)
          $fatal(1, "tb_board: bad row %0d in %s", row, path);
        for (int i = 0; i < tap_count; i++)
          if ($fscanf(fd, "%f", taps[adc][lane][i]) != 1)
            $fatal(1, "tb_board: row %0d of %s ends after %0d taps", row, path, i);
      end
      $fclose(fd);
      for (int i = 0; i < 2; i++) noise_state[i] = mix(64'(seed) * 2 + 64'(i) + 1);
      loaded = 1'b1;
    end
  end

  // GAUSSIAN NOISE
  // xorshift64* and Box-Muller, one state per ADC.
  function automatic real uniform(input int adc);
    longint unsigned x;
    x = noise_state[adc];
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    noise_state[adc] = x;
    x = x * 64'h2545F4914F6CDD1D;
    return (real'(x >> 11) + 1.0) / 9007199254740992.0;
  endfunction

  function automatic real gaussian(input int adc);
    real radius;
    radius = $sqrt(-2.0 * $ln(uniform(adc)));
    return radius * $cos(6.283185307179586 * uniform(adc));
  endfunction

  // DAC HISTORY
  int      codes [8][HISTORY];
  longint  latches [8];
  realtime latch_at = 0.0;
  realtime latch_before = 0.0;

  initial for (int lane = 0; lane < 8; lane++) latches[lane] = 0;

  for (genvar lane = 0; lane < 8; lane++) begin : g_dac
    always @(posedge dac_clk[lane]) begin
      codes[lane][latches[lane] % HISTORY] = int'($signed(dac_data[14*lane +: 14]));
      latches[lane]++;
      if (lane == 0) begin
        latch_before = latch_at;
        latch_at = $realtime;
      end
    end
  end

  // The taps assume the encode edge half a sample after a DAC latch edge, as
  // both come from clk_sample. An edge off that grid is flagged in the log.
  function automatic bit on_grid(input realtime at);
    if (latch_before == 0.0) return 1'b0;
    return ((at - latch_at) - (latch_at - latch_before) / 2.0) < GRID_SLACK &&
           ((latch_at - latch_before) / 2.0 - (at - latch_at)) < GRID_SLACK;
  endfunction

  function automatic real path(input int adc, input int lane, input longint index);
    real    sum;
    longint n;
    sum = 0.0;
    for (int i = 0; i < tap_count; i++) begin
      n = index - tap_first - i;
      if (n >= latches[lane])
        $fatal(1, "tb_board: DAC code %0d of lane %0d needed before it was latched", n, lane);
      if (n >= 0 && latches[lane] - n <= HISTORY)
        sum += taps[adc][lane][i] * codes[lane][n % HISTORY];
    end
    return sum;
  endfunction

  // ADCS
  // Each samples at the rising edge of its own encode pin and shows the
  // sample LATENCY encode periods later. ADC A always sees lane 0, ADC B the
  // lane loop_sel selects, and both see noise alone while loop_en is low. A
  // sample's level is formed as soon as the DAC codes it needs are latched,
  // so a stalled encode clock cannot lose them from the history.
  for (genvar adc = 0; adc < 2; adc++) begin : g_adc
    realtime queue_at [$];
    longint  queue_index [$];
    int      queue_lane [$];
    bit      queue_on [$];
    bit      queue_grid [$];
    real     queue_level [$];
    int      formed = 0;        // samples at the front of the queue whose level is formed
    int      tail = 0;

    function automatic bit latched(input int entry);
      return queue_index[entry] - tap_first < latches[queue_lane[entry]];
    endfunction

    task automatic form(input int entry);
      real level;
      level = noise_rms * gaussian(adc);
      if (queue_on[entry]) level += path(adc, queue_lane[entry], queue_index[entry]);
      queue_level[entry] = level;
    endtask

    always @(posedge dac_clk[0]) begin : form_levels
      if (loaded) begin
        #1.0;
        while (formed < queue_at.size() && latched(formed)) begin
          form(formed);
          formed++;
        end
      end
    end

    always @(posedge adc_enc[adc]) begin : convert
      real     level;
      int      code;
      bit      clipped;
      realtime at;
      bit      on;
      int      lane;
      bit      grid;
      if (loaded) begin
        queue_at.push_back($realtime);
        queue_index.push_back(latches[0] - 1);
        queue_lane.push_back(adc == 0 ? 0 : int'(loop_sel));
        queue_on.push_back(loop_en === 1'b1);
        queue_grid.push_back(on_grid($realtime));
        queue_level.push_back(0.0);
        if (queue_at.size() > LATENCY) begin
          if (formed == 0) begin
            form(0);
            formed = 1;
          end
          at = queue_at.pop_front();
          on = queue_on.pop_front();
          lane = queue_lane.pop_front();
          grid = queue_grid.pop_front();
          level = queue_level.pop_front();
          void'(queue_index.pop_front());
          formed--;
          code = int'($floor(level + 0.5));
          clipped = code > 8191 || code < -8192;
          if (code > 8191) code = 8191;
          if (code < -8192) code = -8192;
          if (on) tail = TAIL;
          if (on || tail > 0) begin
            $fwrite(log_fd, "%s %0d %0d %0d %0d %0d\n", adc == 0 ? "A" : "B", longint'(at * 1.0e6), code,
                    on, lane, grid);
            if (!on) tail--;
          end
          #(DATA_DELAY);
          if (adc == 0) adc_a_data = code[13:0];
          else          adc_b_data = code[13:0];
          adc_or[adc] = clipped;
        end
      end
    end
  end

endmodule


// MDIO PHY
// A Clause 22 PHY at address PHY_ADDRESS. It samples MDIO on the rising edge
// of MDC and drives the turnaround zero and the read data DRIVE_DELAY after
// the rising edge before each bit, close to the 300 ns the interface allows.
// Frames to other addresses are logged and left unanswered.
module tb_mdio #(
  parameter int  PHY_ADDRESS = 1,
  parameter real DRIVE_DELAY = 280.0
) (
  input  int  log_fd,
  input  wire mdc,
  inout  wire mdio
);

  logic        drive = 1'b0;
  logic        level = 1'b1;
  logic [15:0] registers [32];

  assign mdio = drive ? level : 1'bz;

  int          frames = 0;
  int          last_op = 0;
  int          last_phy = 0;
  int          last_register = 0;
  int          last_data = 0;
  int          last_preamble = 0;
  realtime     period_min = 0.0;
  realtime     period_max = 0.0;
  realtime     change_min = 0.0;
  realtime     change_max = 0.0;
  realtime     last_start = 0.0;
  realtime     last_end = 0.0;

  function automatic longint fs(input realtime t);
    return longint'(t * 1.0e6);
  endfunction

  task automatic clear();
    frames = 0;
    period_min = 0.0;
    period_max = 0.0;
    change_min = 0.0;
    change_max = 0.0;
  endtask

  initial for (int index = 0; index < 32; index++) registers[index] = 16'h7940 + 16'(index);

  // TIMING AT THE PINS
  realtime rise_at = 0.0;
  realtime fall_at = 0.0;
  bit      in_frame = 1'b0;

  always @(posedge mdc) begin
    if (in_frame && rise_at > 0.0) begin
      if (period_min == 0.0 || $realtime - rise_at < period_min) period_min = $realtime - rise_at;
      if ($realtime - rise_at > period_max) period_max = $realtime - rise_at;
    end
    rise_at = $realtime;
  end

  always @(negedge mdc) fall_at = $realtime;

  // Changes driven by the station, timed from the last falling edge of MDC.
  always @(mdio)
    if (in_frame && !drive && fall_at > 0.0 && mdio !== 1'bz) begin
      if (change_min == 0.0 || $realtime - fall_at < change_min) change_min = $realtime - fall_at;
      if ($realtime - fall_at > change_max) change_max = $realtime - fall_at;
    end

  // FRAMES
  int          ones = 0;
  realtime     first_one = 0.0;
  int          position = 0;       // bit after the start delimiter, -1 outside a frame
  logic [13:0] header;
  logic [15:0] data;

  task automatic drive_after(input logic value, input bit on);
    fork
      begin
        #(DRIVE_DELAY);
        level = value;
        drive = on;
      end
    join_none
  endtask

  initial position = -1;

  always @(posedge mdc) begin
    automatic logic bit_in = mdio === 1'b0 ? 1'b0 : 1'b1;
    if (position < 0) begin
      if (bit_in) begin
        if (ones == 0) first_one = $realtime;
        ones++;
      end else if (ones >= 2) begin
        last_preamble = ones;
        last_start = first_one;
        in_frame = 1'b1;
        position = 0;
        header = '0;
      end else begin
        ones = 0;
      end
    end else begin
      // position 0 is the second bit of ST, 1 and 2 OP, 3 to 7 PHYAD,
      // 8 to 12 REGAD, 13 and 14 the turnaround, 15 to 30 the data
      if (position <= 12) header = {header[12:0], bit_in};
      if (position >= 15) data = {data[14:0], bit_in};
      if (header[11:10] == 2'b10 && header[9:5] == 5'(PHY_ADDRESS) && position >= 12 && position < 30) begin
        if (position == 13) drive_after(1'b0, 1'b1);
        if (position >= 14) drive_after(registers[header[4:0]][29 - position], 1'b1);
      end
      if (position == 30) begin
        if (drive) drive_after(1'b1, 1'b0);
        frames++;
        last_op = int'(header[11:10]);
        last_phy = int'(header[9:5]);
        last_register = int'(header[4:0]);
        last_data = int'(data);
        last_end = $realtime;
        if (header[12] && header[11:10] == 2'b01 && header[9:5] == 5'(PHY_ADDRESS)) registers[header[4:0]] = data;
        $fwrite(log_fd, "Q %0d %0d %0d %0d %0d %0d\n", fs($realtime), last_op, last_phy, last_register,
                last_data, last_preamble);
        position = -1;
        ones = 0;
        in_frame = 1'b0;
      end else begin
        position++;
      end
    end
  end

endmodule
