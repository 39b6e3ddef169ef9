// Unit testbench of the host port, frames at the GMII side and a bus model behind it.
`timescale 1ps/10fs

module tb_awg_host;

  import awg_pkg::*;

  typedef byte unsigned bytes_t[$];
  typedef int unsigned  words_t[$];

  localparam logic [47:0] UNIT_MAC  = 48'h02_41_57_00_00_01;
  localparam logic [31:0] UNIT_IP   = 32'hC0_00_02_32;
  localparam logic [15:0] UNIT_PORT = 16'h4157;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_AA;
  localparam logic [31:0] HOST_IP   = 32'hC0_00_02_0A;
  localparam logic [15:0] HOST_PORT = 16'd50000;
  localparam int          PHY_RESET_CYCLES = 200;

  // CLOCKS
  // clk_rx runs 100 ppm fast and clk_tx 100 ppm slow against 125 MHz.
  logic clk_rx = 0, clk_tx = 0, clk_ctrl = 0;
  always #3_999.6 clk_rx = ~clk_rx;
  always #4_000.4 clk_tx = ~clk_tx;
  always #10_000  clk_ctrl = ~clk_ctrl;

  logic rst_rx = 1, rst_tx = 1, rst_ctrl = 1, por_ctrl = 1;

  // DUT
  logic [7:0]  gmii_rxd = 0, gmii_txd;
  logic        gmii_rx_dv = 0, gmii_rx_er = 0, gmii_tx_en, gmii_tx_er;
  logic        bm_valid, bm_ready, bm_write, bs_valid;
  logic [19:0] bm_addr;
  logic [31:0] bm_wdata, bs_rdata;
  logic [7:0]  bs_status, clk_status = 8'h23;
  logic        ref_return, link_activity, mdc, mdio_o, mdio_oe, phy_rst_n;
  logic        ref_return_done = 1'b0, ref_return_ok = 1'b0, mdio_line;
  logic        flash_clk, flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n, reload_drive, loaded;

  awg_host #(.PHY_RESET_CYCLES(PHY_RESET_CYCLES)) dut (
    .clk_rx, .rst_rx, .gmii_rxd, .gmii_rx_dv, .gmii_rx_er,
    .clk_tx, .rst_tx, .gmii_txd, .gmii_tx_en, .gmii_tx_er,
    .clk_ctrl, .rst_ctrl, .por_ctrl,
    .bm_valid, .bm_ready, .bm_write, .bm_addr, .bm_wdata, .bm_last(),
    .bs_valid, .bs_rdata, .bs_status,
    .clk_status, .ref_return, .ref_return_done, .ref_return_ok, .link_activity,
    .mdc, .mdio_o, .mdio_oe, .mdio_i(mdio_line), .phy_rst_n,
    .sequencer_busy(1'b0), .loaded,
    .flash_clk, .flash_cs_n, .flash_mosi, .flash_miso(1'b0), .flash_wp_n, .flash_hold_n, .reload_drive
  );

  // RESULTS
  int tests_passed = 0, tests_failed = 0, test_errors = 0;
  string test_name = "";

  task automatic begin_test(string name);
    test_name   = name;
    test_errors = 0;
  endtask

  task automatic end_test();
    if (test_errors == 0) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", test_name, test_errors);
    end
  endtask

  task automatic check(bit condition, string what);
    if (!condition) begin
      test_errors++;
      $display("  error in %s: %s (t=%0t)", test_name, what, $time);
    end
  endtask

  // BUS MODEL
  // Memory behind the bridge, with a settable answer and a per-address write count.
  int unsigned memory [int unsigned];
  int          write_count [int unsigned];
  int          bus_transactions = 0;
  logic [7:0]  bus_answer = HS_OK;      // answer from transaction bus_fail_at on
  int          bus_fail_at = 0;
  int          bus_max_latency = 4;
  int unsigned reg_state = 0, reg_shots = 7, reg_executed = 0;
  int unsigned cmd_log[$];
  int          bm_valid_in_reset = 0, bm_control_space = 0;

  typedef struct packed {
    logic        write;
    logic [19:0] addr;
    logic [31:0] wdata;
  } bus_request_t;

  bus_request_t pending[$];
  int           ready_wait = 0;

  assign bm_ready = ready_wait == 0;

  always @(posedge clk_ctrl) begin
    if (bm_valid && rst_ctrl) bm_valid_in_reset++;
    if (bm_valid && bm_addr[19:16] == 4'hF) bm_control_space++;
    if (bm_valid && bm_ready) begin
      pending.push_back('{bm_write, bm_addr, bm_wdata});
      ready_wait <= $urandom_range(2, 0);
    end else if (ready_wait != 0) begin
      ready_wait <= ready_wait - 1;
    end
  end

  initial begin
    bs_valid  = 0;
    bs_rdata  = 0;
    bs_status = 0;
    forever begin
      @(posedge clk_ctrl);
      bs_valid <= 0;
      if (pending.size() != 0) begin
        automatic bus_request_t request;
        automatic logic [7:0]   answer;
        automatic int unsigned  value;
        request = pending.pop_front();
        repeat ($urandom_range(bus_max_latency, 0)) @(posedge clk_ctrl);
        bus_transactions++;
        answer = (bus_fail_at != 0 && bus_transactions >= bus_fail_at) ? bus_answer : HS_OK;
        value  = 0;
        if (answer == HS_OK) begin
          if (request.write) begin
            memory[request.addr] = request.wdata;
            if (write_count.exists(request.addr)) write_count[request.addr]++;
            else write_count[request.addr] = 1;
            if (request.addr == 20'h00004) cmd_log.push_back(request.wdata);
          end else if (request.addr == 20'h00001) begin
            value = reg_state;
          end else if (request.addr == 20'h00002) begin
            value = reg_shots;
          end else if (request.addr == 20'h00003) begin
            value = reg_executed;
          end else if (memory.exists(request.addr)) begin
            value = memory[request.addr];
          end
        end
        bs_valid  <= 1;
        bs_rdata  <= value;
        bs_status <= answer;
      end
    end
  end

  task automatic bus_reset_model();
    bus_transactions = 0;
    bus_fail_at      = 0;
    bus_answer       = HS_OK;
  endtask

  // CLOCK CONTROLLER MODEL
  // Answers a return request one cycle later, whatever clk_status shows.
  logic return_allowed = 1'b0;

  always @(posedge clk_ctrl) begin
    ref_return_done <= ref_return;
    ref_return_ok   <= ref_return && return_allowed;
  end

  // PHY MANAGEMENT MODEL
  // Takes Clause 22 frames on the rising edge of MDC and drives read data
  // 250 ns after the edge, near the 300 ns limit. The line idles high.
  logic        phy_present = 1'b1, phy_drive = 1'b0, phy_bit = 1'b1;
  logic [15:0] phy_regs [32];
  int          mdio_frames = 0, mdio_contention = 0, mdio_ones = 0, mdio_index = -1;
  logic [11:0] mdio_header;
  logic [15:0] mdio_data;
  logic [4:0]  last_phy, last_reg;
  logic        last_read;
  realtime     mdc_rise = 0, mdc_fall = 0, mdio_change = 0;
  realtime     mdc_high_min = 1s, mdc_low_min = 1s, setup_min = 1s, hold_min = 1s;
  logic        mdio_setup_pending = 1'b0;

  assign mdio_line = mdio_oe ? mdio_o : phy_drive ? phy_bit : 1'b1;

  always @(mdio_o or mdio_oe) begin
    if (mdio_setup_pending && $realtime - mdc_rise < hold_min) hold_min = $realtime - mdc_rise;
    mdio_change        = $realtime;
    mdio_setup_pending = 1'b0;
  end

  always @(negedge mdc) begin
    if ($realtime - mdc_rise < mdc_high_min) mdc_high_min = $realtime - mdc_rise;
    mdc_fall = $realtime;
  end

  always @(posedge mdc) begin
    automatic logic bit_now = mdio_line;
    if (mdc_fall > 0 && $realtime - mdc_fall < mdc_low_min) mdc_low_min = $realtime - mdc_fall;
    if (mdio_oe && $realtime - mdio_change < setup_min) setup_min = $realtime - mdio_change;
    if (mdio_oe && phy_drive) mdio_contention++;
    mdc_rise           = $realtime;
    mdio_setup_pending = mdio_oe;

    if (mdio_index < 0) begin
      // preamble, then the start bits 01
      if (bit_now) begin
        mdio_ones++;
      end else begin
        if (mdio_ones >= 32) mdio_index = 0;
        mdio_ones = 0;
      end
    end else if (mdio_index == 0) begin
      mdio_index = bit_now ? 1 : -1;
    end else begin
      if (mdio_index <= 12) mdio_header = {mdio_header[10:0], bit_now};
      if (mdio_index >= 15) mdio_data = {mdio_data[14:0], bit_now};
      if (mdio_index == 12) begin
        last_read = mdio_header[11:10] == 2'b10;
        last_phy  = mdio_header[9:5];
        last_reg  = mdio_header[4:0];
      end
      if (last_read && phy_present && mdio_index >= 13 && mdio_index <= 30) begin
        automatic int k = mdio_index;
        fork
          begin
            #250ns;
            phy_drive = k < 30;
            phy_bit   = k == 13 ? 1'b0 : phy_regs[last_reg][29 - k];
          end
        join_none
      end
      if (mdio_index == 30) begin
        if (!last_read) phy_regs[last_reg] = mdio_data;
        mdio_frames++;
        mdio_index = -1;
      end else begin
        mdio_index++;
      end
    end
  end

  // CRC AND CHECKSUMS
  // Table-driven here, bitwise in the RTL.
  int unsigned crc_table [256];

  initial begin
    for (int n = 0; n < 256; n++) begin
      automatic int unsigned c = n;
      for (int k = 0; k < 8; k++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : c >> 1;
      crc_table[n] = c;
    end
  end

  function automatic int unsigned crc32(bytes_t data);
    int unsigned c = 32'hFFFFFFFF;
    foreach (data[i]) c = crc_table[(c ^ data[i]) & 8'hFF] ^ (c >> 8);
    return ~c;
  endfunction

  function automatic int unsigned ones_sum(bytes_t data, int first, int length);
    int unsigned total = 0;
    for (int i = 0; i < length; i += 2) begin
      total += {data[first+i], (i + 1 < length) ? data[first+i+1] : 8'h00};
    end
    while (total > 32'hFFFF) total = (total & 32'hFFFF) + (total >> 16);
    return total;
  endfunction

  function automatic void put16(ref bytes_t b, input int unsigned v);
    b.push_back(v[15:8]); b.push_back(v[7:0]);
  endfunction

  function automatic void put32(ref bytes_t b, input int unsigned v);
    put16(b, v[31:16]); put16(b, v[15:0]);
  endfunction

  function automatic void put_mac(ref bytes_t b, input logic [47:0] m);
    for (int i = 5; i >= 0; i--) b.push_back(m[8*i +: 8]);
  endfunction

  // FRAME BUILDING
  typedef struct {
    logic [47:0] dst_mac, src_mac;
    logic [31:0] dst_ip, src_ip;
    logic [15:0] dst_port, src_port;
    bit          bad_ip_sum, ip_options, fragment, udp_sum, bad_udp_sum;
    int          ip_len_adjust;
  } frame_opts_t;

  function automatic frame_opts_t host_opts();
    frame_opts_t o;
    o.dst_mac  = UNIT_MAC;  o.src_mac  = HOST_MAC;
    o.dst_ip   = UNIT_IP;   o.src_ip   = HOST_IP;
    o.dst_port = UNIT_PORT; o.src_port = HOST_PORT;
    o.bad_ip_sum = 0; o.ip_options = 0; o.fragment = 0; o.udp_sum = 0; o.bad_udp_sum = 0;
    o.ip_len_adjust = 0;
    return o;
  endfunction

  function automatic bytes_t request(int unsigned session, int unsigned seq, int unsigned op,
                                     int unsigned addr, int unsigned count, words_t data,
                                     int unsigned flags = 0, int unsigned reserved = 0,
                                     int unsigned magic = 16'h4157);
    bytes_t b;
    put16(b, magic); put16(b, session); put16(b, seq);
    b.push_back(op[7:0]); b.push_back(flags[7:0]);
    put32(b, addr); put16(b, count); put16(b, reserved);
    foreach (data[i]) put32(b, data[i]);
    return b;
  endfunction

  function automatic bytes_t udp_frame(bytes_t payload, frame_opts_t o);
    bytes_t f;
    int     udp_len = 8 + payload.size();
    int     ihl_words = o.ip_options ? 6 : 5;
    int     ip_len = 4 * ihl_words + udp_len + o.ip_len_adjust;
    int unsigned sum;
    put_mac(f, o.dst_mac); put_mac(f, o.src_mac); put16(f, 16'h0800);
    f.push_back(8'h40 | ihl_words[7:0]); f.push_back(0);
    put16(f, ip_len); put16(f, 16'h1234);
    put16(f, o.fragment ? 16'h2000 : 16'h4000);
    f.push_back(64); f.push_back(17); put16(f, 0);
    put32(f, o.src_ip); put32(f, o.dst_ip);
    if (o.ip_options) put32(f, 32'h01010101);
    sum = 16'hFFFF - ones_sum(f, 14, 4 * ihl_words);
    if (o.bad_ip_sum) sum ^= 16'h0100;
    f[24] = sum[15:8]; f[25] = sum[7:0];
    put16(f, o.src_port); put16(f, o.dst_port); put16(f, udp_len); put16(f, 0);
    foreach (payload[i]) f.push_back(payload[i]);
    if (o.udp_sum) begin
      bytes_t pseudo;
      int     udp_start = 14 + 4 * ihl_words;
      put32(pseudo, o.src_ip); put32(pseudo, o.dst_ip); put16(pseudo, 17); put16(pseudo, udp_len);
      for (int i = 0; i < udp_len; i++) pseudo.push_back(f[udp_start + i]);
      sum = 16'hFFFF - ones_sum(pseudo, 0, pseudo.size());
      if (sum == 0) sum = 16'hFFFF;
      if (o.bad_udp_sum) sum ^= 16'h0010;
      f[udp_start + 6] = sum[15:8]; f[udp_start + 7] = sum[7:0];
    end
    return f;
  endfunction

  function automatic bytes_t arp_request(logic [31:0] target, logic [47:0] dst = 48'hFFFF_FFFF_FFFF);
    bytes_t f;
    put_mac(f, dst); put_mac(f, HOST_MAC); put16(f, 16'h0806);
    put16(f, 1); put16(f, 16'h0800); f.push_back(6); f.push_back(4); put16(f, 1);
    put_mac(f, HOST_MAC); put32(f, HOST_IP); put_mac(f, 48'h0); put32(f, target);
    return f;
  endfunction

  // GMII DRIVER
  // Pads to 60 bytes, appends the FCS and keeps a 12-byte gap after the frame.
  task automatic send_frame(bytes_t frame, bit bad_fcs = 0, int error_at = -1, bit pad = 1,
                            int gap = 12, int reset_from = -1, int reset_until = -1);
    bytes_t      line_bytes;
    int unsigned fcs;
    if (pad) while (frame.size() < 60) frame.push_back(0);
    fcs = crc32(frame);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 7; i++) line_bytes.push_back(8'h55);
    line_bytes.push_back(8'hD5);
    foreach (frame[i]) line_bytes.push_back(frame[i]);
    for (int i = 0; i < 4; i++) line_bytes.push_back(fcs[8*i +: 8]);
    foreach (line_bytes[i]) begin
      @(posedge clk_rx);
      if (i == reset_from) rst_rx <= 1;
      if (i == reset_until) rst_rx <= 0;
      gmii_rx_dv <= 1;
      gmii_rxd   <= line_bytes[i];
      gmii_rx_er <= error_at >= 0 && i - 8 == error_at;
    end
    @(posedge clk_rx);
    gmii_rx_dv <= 0;
    gmii_rx_er <= 0;
    gmii_rxd   <= 0;
    repeat (gap - 1) @(posedge clk_rx);
  endtask

  // GMII MONITOR
  typedef struct {
    bytes_t data;        // after the SFD, FCS removed
    bit     fcs_ok, preamble_ok, aborted, long_enough;
    int     gap;
  } tx_frame_t;

  tx_frame_t tx_udp[$], tx_arp[$], tx_other[$];
  int        tx_frame_count = 0, tx_short_gaps = 0, tx_bad_frames = 0;

  initial begin
    bytes_t raw;
    static bit in_frame = 0, aborted = 0;
    static int idle = 100;
    forever begin
      @(posedge clk_tx);
      if (gmii_tx_en) begin
        if (!in_frame) begin
          raw.delete();
          aborted = 0;
        end
        in_frame = 1;
        raw.push_back(gmii_txd);
        if (gmii_tx_er) aborted = 1;
      end else if (in_frame) begin
        automatic tx_frame_t t;
        automatic int        sfd;
        in_frame = 0;
        t.gap = idle;
        t.aborted = aborted;
        if (idle < 12) tx_short_gaps++;
        idle = 0;
        sfd = 0;
        while (sfd < raw.size() && raw[sfd] == 8'h55) sfd++;
        t.preamble_ok = sfd == 7 && raw.size() > 8 && raw[7] == 8'hD5;
        t.data.delete();
        for (int i = sfd + 1; i < raw.size(); i++) t.data.push_back(raw[i]);
        t.long_enough = t.data.size() >= 64;
        if (t.data.size() >= 4) begin
          automatic bytes_t      body;
          automatic int unsigned fcs;
          body.delete();
          for (int i = 0; i < t.data.size() - 4; i++) body.push_back(t.data[i]);
          fcs = {t.data[t.data.size()-1], t.data[t.data.size()-2], t.data[t.data.size()-3], t.data[t.data.size()-4]};
          t.fcs_ok = crc32(body) == fcs;
          t.data = body;
        end else begin
          t.fcs_ok = 0;
        end
        tx_frame_count++;
        if (!t.fcs_ok || !t.preamble_ok || t.aborted || !t.long_enough) tx_bad_frames++;
        if (t.data.size() >= 14 && {t.data[12], t.data[13]} == 16'h0800) tx_udp.push_back(t);
        else if (t.data.size() >= 14 && {t.data[12], t.data[13]} == 16'h0806) tx_arp.push_back(t);
        else tx_other.push_back(t);
      end else begin
        idle++;
      end
    end
  end

  // RESPONSE PARSING
  typedef struct {
    bit          valid, header_ok;
    int unsigned session, seq, op, status, addr, count;
    words_t      data;
    logic [47:0] dst_mac;
    logic [31:0] dst_ip;
    logic [15:0] dst_port;
  } response_t;

  function automatic response_t parse(tx_frame_t t);
    response_t r;
    bytes_t    d = t.data;
    int        udp_len, ip_len;
    r.valid = 0;
    r.header_ok = 0;
    r.data.delete();
    if (d.size() < 58) return r;
    r.dst_mac  = {d[0], d[1], d[2], d[3], d[4], d[5]};
    ip_len     = {d[16], d[17]};
    udp_len    = {d[38], d[39]};
    r.dst_ip   = {d[30], d[31], d[32], d[33]};
    r.dst_port = {d[36], d[37]};
    r.header_ok = t.fcs_ok && t.preamble_ok && !t.aborted && t.long_enough
                  && {d[6], d[7], d[8], d[9], d[10], d[11]} == UNIT_MAC
                  && d[14] == 8'h45 && ones_sum(d, 14, 20) == 16'hFFFF
                  && {d[26], d[27], d[28], d[29]} == UNIT_IP && d[23] == 17
                  && {d[34], d[35]} == UNIT_PORT && {d[40], d[41]} == 0
                  && ip_len == udp_len + 20 && d.size() >= 14 + ip_len
                  && {d[42], d[43]} == 16'h4157 && {d[56], d[57]} == 0;
    r.session = {d[44], d[45]};
    r.seq     = {d[46], d[47]};
    r.op      = d[48];
    r.status  = d[49];
    r.addr    = {d[50], d[51], d[52], d[53]};
    r.count   = {d[54], d[55]};
    if (udp_len != 8 + 16 + 4 * r.count) r.header_ok = 0;
    for (int i = 0; i < r.count && 58 + 4 * i + 3 < d.size(); i++)
      r.data.push_back({d[58+4*i], d[59+4*i], d[60+4*i], d[61+4*i]});
    r.valid = 1;
    return r;
  endfunction

  task automatic wait_response(output response_t r, input int timeout_us = 200);
    r.valid = 0;
    for (int i = 0; i < timeout_us * 50 && tx_udp.size() == 0; i++) @(posedge clk_ctrl);
    if (tx_udp.size() != 0) r = parse(tx_udp.pop_front());
  endtask

  task automatic expect_silence(int us, string what);
    int frames_before = tx_frame_count;
    repeat (us * 50) @(posedge clk_ctrl);
    check(tx_frame_count == frames_before, {what, ": unexpected frame sent"});
  endtask

  // HOST
  int unsigned session_now = 0, expected = 0;

  task automatic transact(input bytes_t payload, output response_t r,
                          input frame_opts_t o = host_opts());
    send_frame(udp_frame(payload, o));
    wait_response(r);
    check(r.valid, "response received");
    if (r.valid) check(r.header_ok, "response framing and checksums");
  endtask

  task automatic expect_ok(response_t r, int unsigned op, int unsigned seq, string what);
    check(r.valid && r.status == HS_OK, $sformatf("%s: status %0d", what, r.status));
    check(r.valid && r.seq == seq && r.op == op && r.session == session_now,
          $sformatf("%s: session %0d seq %0d op %0h", what, r.session, r.seq, r.op));
  endtask

  task automatic do_write(int unsigned addr, int unsigned value, output response_t r);
    words_t data;
    data.push_back(value);
    transact(request(session_now, expected, 8'h01, addr, 1, data), r);
    if (r.valid && r.status != HS_SEQ && r.status != HS_SESSION && r.status != HS_FORMAT) expected++;
  endtask

  task automatic do_read(int unsigned addr, int unsigned count, output response_t r);
    words_t none;
    transact(request(session_now, expected, 8'h02, addr, count, none), r);
    if (r.valid && r.status != HS_SEQ && r.status != HS_SESSION && r.status != HS_FORMAT) expected++;
  endtask

  task automatic read_control(int unsigned addr, output int unsigned value);
    response_t r;
    do_read(addr, 1, r);
    check(r.valid && r.status == HS_OK && r.count == 1, $sformatf("control read %05h", addr));
    value = (r.valid && r.data.size() != 0) ? r.data[0] : 32'hDEAD;
  endtask

  // take S and E from the data word of a SESSION or SEQ answer
  task automatic adopt(response_t answer);
    if (answer.valid && answer.data.size() == 1) begin
      session_now = answer.data[0][31:16];
      expected    = answer.data[0][15:0];
    end
  endtask

  task automatic probe();
    response_t r;
    words_t    none;
    transact(request(0, 0, 8'h13, 0, 0, none), r);
    check(r.valid && r.status == HS_SESSION && r.count == 1, "probe answered SESSION");
    adopt(r);
  endtask

  // RESET INJECTION
  // Resets that land inside a response or a burst. send_frame drives rst_rx.
  int tx_reset_after_start = -1, tx_countdown = -4;
  int ctrl_reset_at_addr = -1, ctrl_release_in = -1;

  always @(posedge clk_tx) begin
    if (tx_countdown == 0) rst_tx <= 1;
    if (tx_countdown == -3) rst_tx <= 0;
    if (tx_countdown > -4) tx_countdown--;
    if (tx_reset_after_start >= 0 && gmii_tx_en) begin
      tx_countdown         = tx_reset_after_start;
      tx_reset_after_start = -1;
    end
  end

  always @(posedge clk_ctrl) begin
    if (ctrl_release_in == 0) rst_ctrl <= 0;
    if (ctrl_release_in >= 0) ctrl_release_in--;
    if (ctrl_reset_at_addr >= 0 && memory.exists(ctrl_reset_at_addr)) begin
      rst_ctrl          <= 1;
      ctrl_release_in    = 3;
      ctrl_reset_at_addr = -1;
    end
  end

  // REFERENCE FRAMES
  logic [15:0] ref_arp_request [0:127];
  logic [15:0] ref_arp_reply   [0:127];
  logic [15:0] ref_probe_sum   [0:127];

  function automatic bytes_t ref_frame(logic [15:0] mem [0:127], bit strip_fcs);
    bytes_t b;
    for (int i = 1; i <= mem[0] - (strip_fcs ? 4 : 0); i++) b.push_back(mem[i][7:0]);
    return b;
  endfunction

  // SEQUENCE
  int unsigned rx_frames_before, rx_errors_before, value;
  response_t   r, r2;
  words_t      burst, none;
  int          writes_before, ref_return_pulses = 0, phy_release_cycle = -1, rst_release_cycle = 0, cycle = 0;

  always @(posedge clk_ctrl) begin
    cycle++;
    if (ref_return) ref_return_pulses++;
    if (phy_rst_n && phy_release_cycle < 0) phy_release_cycle = cycle;
  end

  task automatic test_arp_reply();
    begin_test("arp reply");
    send_frame(ref_frame(ref_arp_request, 1));
    repeat (200) @(posedge clk_ctrl);
    check(tx_arp.size() == 1, "one ARP reply");
    if (tx_arp.size() != 0) begin
      tx_frame_t t = tx_arp.pop_front();
      bytes_t    expected_reply = ref_frame(ref_arp_reply, 1);
      check(t.fcs_ok && t.preamble_ok && !t.aborted, "reply FCS and preamble");
      check(t.data.size() == expected_reply.size(), "reply length");
      for (int i = 0; i < t.data.size() && i < expected_reply.size(); i++)
        if (t.data[i] != expected_reply[i]) begin
          check(0, $sformatf("reply byte %0d is %02h, expected %02h", i, t.data[i], expected_reply[i]));
          break;
        end
    end
    send_frame(arp_request(32'hC0_00_02_33));
    send_frame(arp_request(UNIT_IP, UNIT_MAC));
    repeat (200) @(posedge clk_ctrl);
    check(tx_arp.size() == 1, "unicast ARP answered, other address ignored");
    tx_arp.delete();
    end_test();
  endtask

  task automatic test_probe();
    begin_test("probe with session 0, UDP checksum set");
    send_frame(ref_frame(ref_probe_sum, 1));
    wait_response(r);
    check(r.valid && r.header_ok, "response framing");
    check(r.valid && r.status == HS_SESSION && r.session == 0 && r.seq == 0, "SESSION echoes the probe");
    check(r.valid && r.count == 1 && r.data.size() == 1 && r.data[0] == 32'h0001_0000, "data word S=1, E=0");
    check(r.valid && r.dst_mac == HOST_MAC && r.dst_ip == HOST_IP && r.dst_port == HOST_PORT, "sent to requester");
    session_now = 1;
    expected    = 0;
    end_test();
  endtask

  task automatic test_round_trip();
    begin_test("write and read round trip");
    do_write(32'h00100, 32'hCAFE_0001, r);
    expect_ok(r, 8'h01, 0, "write");
    check(memory[20'h00100] == 32'hCAFE_0001, "word in bus memory");
    check(r.count == 0 && r.addr == 32'h00100, "write response fields");
    do_read(32'h00100, 1, r);
    expect_ok(r, 8'h02, 1, "read");
    check(r.count == 1 && r.data.size() == 1 && r.data[0] == 32'hCAFE_0001, "read data");
    end_test();
  endtask

  task automatic test_burst();
    begin_test("burst write and read of 256 words");
    burst.delete();
    for (int i = 0; i < 256; i++) burst.push_back(32'hB000_0000 + i * 32'h0101);
    transact(request(session_now, expected, 8'h03, 32'h80000, 256, burst), r);
    expect_ok(r, 8'h03, expected, "burst");
    expected++;
    for (int i = 0; i < 256; i++)
      if (memory[20'h80000 + i] != burst[i]) begin
        check(0, $sformatf("burst word %0d", i));
        break;
      end
    do_read(32'h80000, 256, r);
    expect_ok(r, 8'h02, expected - 1, "read 256");
    check(r.count == 256 && r.data.size() == 256, "read count");
    for (int i = 0; i < r.data.size(); i++)
      if (r.data[i] != burst[i]) begin
        check(0, $sformatf("read word %0d", i));
        break;
      end
    end_test();
  endtask

  task automatic test_status();
    begin_test("status");
    reg_state    = 32'h101;
    reg_shots    = 42;
    reg_executed = 9;
    transact(request(session_now, expected, 8'h13, 0, 0, none), r);
    expect_ok(r, 8'h13, expected, "status");
    expected++;
    check(r.count == 5 && r.data.size() == 5, "five words");
    if (r.data.size() == 5)
      check(r.data[0] == 32'h101 && r.data[1] == 42 && r.data[2] == 32'h23 && r.data[3] == 1 && r.data[4] == 9,
            $sformatf("STATE %0h SHOTS %0d CLK %0h SESSION %0d EXECUTED %0d",
                      r.data[0], r.data[1], r.data[2], r.data[3], r.data[4]));
    end_test();
  endtask

  task automatic test_commands();
    begin_test("arm, abort and calibrate write CMD");
    cmd_log.delete();
    transact(request(session_now, expected, 8'h10, 0, 0, none), r);
    expect_ok(r, 8'h10, expected, "arm");
    expected++;
    transact(request(session_now, expected, 8'h11, 0, 0, none), r);
    expect_ok(r, 8'h11, expected, "abort");
    expected++;
    transact(request(session_now, expected, 8'h12, 0, 0, none), r);
    expect_ok(r, 8'h12, expected, "calibrate");
    expected++;
    check(cmd_log.size() == 3 && cmd_log[0] == 1 && cmd_log[1] == 2 && cmd_log[2] == 3, "CMD writes 1, 2, 3");
    end_test();
  endtask

  task automatic test_replay();
    begin_test("replay of the last sequence");
    burst.delete();
    for (int i = 0; i < 8; i++) burst.push_back(32'h5000 + i);
    transact(request(session_now, expected, 8'h03, 32'h00200, 8, burst), r);
    expect_ok(r, 8'h03, expected, "burst");
    writes_before = write_count[20'h00203];
    transact(request(session_now, expected, 8'h03, 32'h00200, 8, burst), r2);
    expect_ok(r2, 8'h03, expected, "replayed burst");
    check(write_count[20'h00203] == writes_before, "burst executed once");
    expected++;
    do_read(32'h00200, 8, r);
    memory[20'h00200] = 32'h0BAD;
    transact(request(session_now, expected - 1, 8'h02, 32'h00200, 8, none), r2);
    check(r2.valid && r2.status == HS_OK && r2.count == 8 && r2.data.size() == 8 && r2.data[0] == 32'h5000,
          "replayed read answered from the stored response");
    end_test();
  endtask

  task automatic test_wrong_sequence();
    begin_test("wrong sequence");
    transact(request(session_now, expected + 5, 8'h01, 32'h00300, 1, '{32'h1}), r);
    check(r.valid && r.status == HS_SEQ && r.seq == expected + 5 && r.session == session_now, "SEQ echoes the request");
    check(r.valid && r.count == 1 && r.data.size() == 1 && r.data[0] == {session_now[15:0], expected[15:0]},
          "data word holds S and E");
    transact(request(session_now, expected - 2, 8'h01, 32'h00300, 1, '{32'h1}), r);
    check(r.valid && r.status == HS_SEQ && r.seq == expected - 2 && r.data.size() == 1
          && r.data[0] == {session_now[15:0], expected[15:0]}, "older number refused");
    check(!memory.exists(20'h00300), "nothing written");
    end_test();
  endtask

  task automatic test_wrong_session();
    begin_test("wrong session");
    transact(request(session_now + 1, expected, 8'h01, 32'h00301, 1, '{32'h1}), r);
    check(r.valid && r.status == HS_SESSION && r.session == session_now + 1 && r.seq == expected, "SESSION echoes the request");
    check(r.valid && r.count == 1 && r.data.size() == 1 && r.data[0] == {session_now[15:0], expected[15:0]},
          "data word holds S and E");
    check(!memory.exists(20'h00301), "nothing written");
    end_test();
  endtask

  task automatic expect_format(bytes_t payload, string what);
    response_t answer;
    transact(payload, answer);
    check(answer.valid && answer.status == HS_FORMAT, $sformatf("%s: FORMAT, got %0d", what, answer.status));
    check(answer.valid && answer.seq == expected && answer.count == 0, $sformatf("%s: fields", what));
  endtask

  task automatic test_malformed();
    begin_test("malformed requests answered FORMAT");
    begin
      bytes_t p;
      expect_format(request(session_now, expected, 8'h01, 32'h00400, 1, '{32'h1}, 1), "flags");
      expect_format(request(session_now, expected, 8'h01, 32'h00400, 1, '{32'h1}, 0, 5), "reserved");
      expect_format(request(session_now, expected, 8'h01, 32'h00400, 2, '{32'h1, 32'h2}), "write count");
      expect_format(request(session_now, expected, 8'h03, 32'h00400, 0, none), "burst count 0");
      expect_format(request(session_now, expected, 8'h02, 32'h00400, 257, none), "read count");
      expect_format(request(session_now, expected, 8'h03, 32'h00400, 3, '{32'h1, 32'h2}), "short data");
      expect_format(request(session_now, expected, 8'h05, 32'h00400, 0, none), "opcode");
      expect_format(request(session_now, expected, 8'h01, 32'h100400, 1, '{32'h1}), "address bits");
      expect_format(request(session_now, expected, 8'h10, 32'h0, 1, none), "arm count");
      expect_format(request(session_now, expected, 8'h02, 32'hFFFF0, 32, none), "runs off the map");
      p = request(session_now, expected, 8'h13, 0, 0, none);
      p.push_back(0);
      expect_format(p, "odd length");
    end
    check(!memory.exists(20'h00400), "nothing written");
    do_write(32'h00401, 32'h77, r);
    expect_ok(r, 8'h01, expected - 1, "sequence did not advance");
    end_test();
  endtask

  task automatic test_bus_answers();
    begin_test("BUSY and RESET answers advance the sequence");
    bus_reset_model();
    bus_fail_at = 1;
    bus_answer  = HS_BUSY;
    do_write(32'h00500, 32'h1, r);
    check(r.valid && r.status == HS_BUSY && r.seq == expected - 1, "BUSY");
    bus_reset_model();
    bus_fail_at = 1;
    bus_answer  = HS_RESET;
    transact(request(session_now, expected, 8'h13, 0, 0, none), r);
    check(r.valid && r.status == HS_RESET && r.count == 5 && r.data.size() == 5 && r.data[3] == session_now,
          "status in sample reset still gives CLK_STATUS and SESSION");
    expected++;
    bus_reset_model();
    do_write(32'h00501, 32'h2, r);
    expect_ok(r, 8'h01, expected - 1, "next request");
    end_test();
  endtask

  task automatic test_partial();
    begin_test("partial burst and partial read");
    burst.delete();
    for (int i = 0; i < 16; i++) burst.push_back(32'h6000 + i);
    bus_reset_model();
    bus_fail_at = 6;
    bus_answer  = HS_BUSY;
    transact(request(session_now, expected, 8'h03, 32'h00600, 16, burst), r);
    check(r.valid && r.status == HS_BUSY && r.count == 0, "burst stopped BUSY");
    check(bus_transactions == 6, $sformatf("no word after the failure (%0d)", bus_transactions));
    check(memory.exists(20'h00604) && !memory.exists(20'h00605), "five words written");
    expected++;
    bus_reset_model();
    bus_fail_at = 4;
    bus_answer  = HS_RESET;
    do_read(32'h00600, 16, r);
    check(r.valid && r.status == HS_RESET && r.count == 3 && r.data.size() == 3 && r.data[2] == 32'h6002,
          $sformatf("read stopped after three words (%0d)", r.count));
    bus_reset_model();
    end_test();
  endtask

  task automatic test_control_registers();
    begin_test("control registers");
    read_control(32'hF0000, value);
    check(value == 32'h23, "CLK_STATUS");
    read_control(32'hF0002, value);
    check(value == session_now, "SESSION");
    // CLK_CMD takes its answer from the clock controller, not from CLK_STATUS.
    return_allowed = 1'b0;
    do_write(32'hF0001, 1, r);
    check(r.valid && r.status == HS_FALLBACK && ref_return_pulses == 1, "return declined by the controller");
    clk_status = 8'h2C;
    do_write(32'hF0001, 1, r);
    check(r.valid && r.status == HS_FALLBACK && ref_return_pulses == 2,
          "return declined by the controller although CLK_STATUS shows lock held");
    return_allowed = 1'b1;
    do_write(32'hF0001, 1, r);
    check(r.valid && r.status == HS_OK && ref_return_pulses == 3, "return started by the controller");
    clk_status = 8'h23;
    do_write(32'hF0001, 1, r);
    check(r.valid && r.status == HS_OK && ref_return_pulses == 4, "answer follows the controller over CLK_STATUS");
    return_allowed = 1'b0;
    do_write(32'hF0001, 0, r);
    repeat (2) @(posedge clk_ctrl);
    check(r.valid && r.status == HS_OK && ref_return_pulses == 4, "CLK_CMD of 0 does nothing");
    do_write(32'hF0000, 5, r);
    check(r.valid && r.status == HS_ADDR, "write to CLK_STATUS refused ADDR");
    do_read(32'hF0008, 1, r);
    check(r.valid && r.status == HS_ADDR && r.count == 0, "unmapped control read ADDR");
    check(bm_control_space == 0, "control space never reaches the bus");
    read_control(32'hF0003, rx_frames_before);
    read_control(32'hF0003, value);
    check(value == rx_frames_before + 1, "RX_FRAMES counts requests");
    end_test();
  endtask

  task automatic test_mdio();
    int frames;
    begin_test("MDIO write and read");
    for (int i = 0; i < 32; i++) phy_regs[i] = 16'h1000 + i;
    frames = mdio_frames;
    do_write(32'hF0005, {5'd0, 1'b0, 5'd1, 5'd4, 16'hA5C3}, r);
    check(r.valid && r.status == HS_OK, "MDIO write command accepted");
    read_control(32'hF0006, value);
    check(value[16], "MDIO busy during the frame");
    do_write(32'hF0005, {5'd0, 1'b0, 5'd1, 5'd9, 16'h0F0F}, r);
    check(r.valid && r.status == HS_OK, "second command waits for the first frame");
    do read_control(32'hF0006, value); while (value[16]);
    check(mdio_frames == frames + 2 && phy_regs[4] == 16'hA5C3 && phy_regs[9] == 16'h0F0F && last_phy == 5'd1,
          "both write frames reached the PHY");
    do_write(32'hF0005, {5'd0, 1'b1, 5'd1, 5'd2, 16'h0}, r);
    do read_control(32'hF0006, value); while (value[16]);
    check(value[17:0] == {2'b10, 16'h1002}, $sformatf("MDIO read returns %05h", value[17:0]));
    phy_present = 1'b0;
    do_write(32'hF0005, {5'd0, 1'b1, 5'd3, 5'd2, 16'h0}, r);
    do read_control(32'hF0006, value); while (value[16]);
    check(value[17:0] == {2'b00, 16'hFFFF}, $sformatf("read without a PHY %05h, no answer flagged", value[17:0]));
    phy_present = 1'b1;
    read_control(32'hF0005, value);
    check(value == 0, "MDIO_CMD reads 0");
    check(mdc_high_min >= 160ns && mdc_low_min >= 160ns && mdc_high_min + mdc_low_min >= 400ns,
          $sformatf("MDC high %0t, low %0t", mdc_high_min, mdc_low_min));
    check(setup_min >= 10ns && hold_min >= 10ns, $sformatf("MDIO setup %0t, hold %0t", setup_min, hold_min));
    $display("INFO MDC high %0.0f ns, low %0.0f ns, MDIO setup %0.0f ns, hold %0.0f ns", mdc_high_min / 1ns,
             mdc_low_min / 1ns, setup_min / 1ns, hold_min / 1ns);
    check(mdio_contention == 0, "PHY and station never drive together");
    check(!mdio_oe && !mdc, "MDIO released and MDC low after the frames");
    end_test();
  endtask

  task automatic test_dropped_frames();
    int unsigned other_before;
    begin_test("dropped frames counted, never answered");
    read_control(32'hF0004, rx_errors_before);
    read_control(32'hF0007, other_before);
    begin
      frame_opts_t o;
      bytes_t      good = request(session_now, expected, 8'h01, 32'h00700, 1, '{32'h1});
      send_frame(udp_frame(good, host_opts()), 1);                      // FCS
      o = host_opts(); o.bad_ip_sum = 1;  send_frame(udp_frame(good, o));
      o = host_opts(); o.dst_port = 16'h4158; send_frame(udp_frame(good, o));         // other
      o = host_opts(); o.dst_ip = 32'hC0_00_02_33; send_frame(udp_frame(good, o));    // other
      o = host_opts(); o.dst_mac = 48'h02_41_57_00_00_02; send_frame(udp_frame(good, o));  // other
      o = host_opts(); o.dst_mac = 48'hFF_FF_FF_FF_FF_FF; send_frame(udp_frame(good, o));  // other
      send_frame(arp_request(32'hC0_00_02_33));                                       // other
      o = host_opts(); o.dst_port = 16'h4158; send_frame(udp_frame(good, o), 1);      // FCS
      o = host_opts(); o.ip_options = 1; send_frame(udp_frame(good, o));
      o = host_opts(); o.fragment = 1; send_frame(udp_frame(good, o));
      o = host_opts(); o.udp_sum = 1; o.bad_udp_sum = 1; send_frame(udp_frame(good, o));
      o = host_opts(); o.ip_len_adjust = 4; send_frame(udp_frame(good, o));
      send_frame(udp_frame(good, host_opts()), 0, 30);                   // rx_er
      send_frame(udp_frame(request(session_now, expected, 8'h13, 0, 0, none), host_opts()), 0, -1, 0);  // 62 bytes
      begin
        bytes_t p = request(session_now, expected, 8'h13, 0, 0, none);
        bytes_t f;
        void'(p.pop_back());
        send_frame(udp_frame(p, host_opts()));                            // payload of 15 bytes
        f = udp_frame(good, host_opts());
        while (f.size() > 56) void'(f.pop_back());
        send_frame(f, 0, -1, 0);                                          // runt of 60 bytes
        f = udp_frame(good, host_opts());
        while (f.size() < 1516) f.push_back(8'hEE);
        send_frame(f);                                                    // 1520 bytes
      end
      expect_silence(40, "dropped frames");
      check(!memory.exists(20'h00700), "nothing written");
    end
    read_control(32'hF0004, value);
    check(value == rx_errors_before + 12, $sformatf("RX_ERRORS grew by %0d", value - rx_errors_before));
    read_control(32'hF0007, value);
    check(value == other_before + 5, $sformatf("RX_OTHER grew by %0d", value - other_before));
    do_write(32'h00701, 32'h9, r);
    expect_ok(r, 8'h01, expected - 1, "link still works");
    end_test();
  endtask

  task automatic test_udp_checksum();
    begin_test("udp checksum accepted when right");
    begin
      frame_opts_t o = host_opts();
      o.udp_sum = 1;
      transact(request(session_now, expected, 8'h01, 32'h00702, 1, '{32'h42}), r, o);
      expect_ok(r, 8'h01, expected, "checked datagram");
      expected++;
    end
    end_test();
  endtask

  task automatic test_back_to_back();
    begin_test("back-to-back requests");
    for (int i = 0; i < 4; i++)
      send_frame(udp_frame(request(session_now, expected + i, 8'h01, 32'h00800 + i, 1, '{32'h100 + i}), host_opts()));
    for (int i = 0; i < 4; i++) begin
      wait_response(r);
      expect_ok(r, 8'h01, expected + i, $sformatf("request %0d", i));
      check(r.valid && r.header_ok, "framing");
    end
    expected += 4;
    for (int i = 0; i < 4; i++) check(memory[20'h00800 + i] == 32'h100 + i && write_count[20'h00800 + i] == 1, "written once");
    end_test();
  endtask

  task automatic test_arp_during_response();
    begin_test("ARP between requests while a response is sent");
    send_frame(udp_frame(request(session_now, expected, 8'h02, 32'h80000, 256, none), host_opts()));
    send_frame(ref_frame(ref_arp_request, 1));
    wait_response(r);
    expect_ok(r, 8'h02, expected, "read 256");
    check(r.valid && r.header_ok && r.count == 256, "long response intact");
    expected++;
    repeat (200) @(posedge clk_ctrl);
    check(tx_arp.size() == 1, "ARP answered");
    tx_arp.delete();
    end_test();
  endtask

  task automatic test_ctrl_reset_in_burst();
    begin_test("rst_ctrl in the middle of a burst");
    burst.delete();
    for (int i = 0; i < 64; i++) burst.push_back(32'h7000 + i);
    bus_max_latency = 12;
    ctrl_reset_at_addr = 20'h01010;
    send_frame(udp_frame(request(session_now, expected, 8'h03, 32'h01000, 64, burst), host_opts()));
    while (ctrl_reset_at_addr >= 0) @(posedge clk_ctrl);
    repeat (100) @(posedge clk_ctrl);
    check(bm_valid_in_reset == 0, "no bus request during reset");
    check(tx_udp.size() == 0, "no response for the lost request");
    tx_udp.delete();
    writes_before = bus_transactions;
    transact(request(session_now, expected, 8'h03, 32'h01000, 64, burst), r);
    check(r.valid && r.status == HS_SESSION && r.session == session_now && r.data.size() == 1
          && r.data[0] == {session_now[15:0] + 16'd1, 16'd0},
          $sformatf("old session refused (session %0d seq %0d)", r.session, r.seq));
    check(bus_transactions == writes_before, "retransmission not executed");
    for (int i = 0; i < 64; i++)
      if (write_count.exists(20'h01000 + i) && write_count[20'h01000 + i] > 1) check(0, "word written twice");
    adopt(r);
    bus_max_latency = 4;
    transact(request(session_now, expected, 8'h03, 32'h01000, 64, burst), r);
    expect_ok(r, 8'h03, 0, "burst in the new session");
    expected++;
    transact(request(session_now, expected - 2, 8'h02, 32'h01000, 1, none), r);
    check(r.valid && r.status == HS_SEQ, "nothing stored from the old session");
    read_control(32'hF0002, value);
    check(value == session_now && session_now == 2, "SESSION register");
    end_test();
  endtask

  task automatic test_ctrl_reset_with_queued_request();
    begin_test("request waiting in the FIFO during rst_ctrl");
    @(posedge clk_ctrl);
    rst_ctrl <= 1;
    send_frame(udp_frame(request(session_now, expected, 8'h01, 32'h01100, 1, '{32'h5}), host_opts()));
    repeat (50) @(posedge clk_ctrl);
    check(tx_udp.size() == 0 && !memory.exists(20'h01100), "nothing taken while in reset");
    rst_ctrl <= 0;
    wait_response(r);
    check(r.valid && r.status == HS_SESSION && r.data.size() == 1 && r.data[0][31:16] == session_now + 1,
          "answered in the new session");
    check(!memory.exists(20'h01100), "stale request not executed");
    adopt(r);
    // a request ready in the first cycle after the reset ends
    @(posedge clk_ctrl);
    rst_ctrl <= 1;
    send_frame(udp_frame(request(session_now + 1, 0, 8'h01, 32'h01101, 1, '{32'h6}), host_opts()));
    repeat (20) @(posedge clk_ctrl);
    rst_ctrl <= 0;
    session_now++;
    expected = 0;
    wait_response(r);
    expect_ok(r, 8'h01, 0, "first request of the new session");
    check(memory[20'h01101] == 32'h6, "executed");
    expected++;
    end_test();
  endtask

  task automatic test_rx_reset();
    begin_test("rst_rx in mid-frame");
    send_frame(udp_frame(request(session_now, expected, 8'h01, 32'h01200, 1, '{32'h7}), host_opts()), 0, -1, 1, 12, 30, 34);
    expect_silence(20, "frame cut by rst_rx");
    check(!memory.exists(20'h01200), "cut frame not executed");
    // a frame starting in the first cycle after the reset
    rst_rx <= 1;
    @(posedge clk_rx);
    send_frame(udp_frame(request(session_now, expected, 8'h01, 32'h01201, 1, '{32'h8}), host_opts()), 0, -1, 1, 12, -1, 0);
    wait_response(r);
    expect_ok(r, 8'h01, expected, "frame right after rst_rx");
    expected++;
    // a frame that started during the reset is ignored
    rst_rx <= 1;
    @(posedge clk_rx);
    send_frame(udp_frame(request(session_now, expected, 8'h01, 32'h01202, 1, '{32'h9}), host_opts()), 0, -1, 1, 12, -1, 2);
    expect_silence(20, "frame begun in rst_rx");
    end_test();
  endtask

  task automatic test_tx_reset();
    begin_test("rst_tx in mid-response, then replay");
    tx_reset_after_start = 100;
    send_frame(udp_frame(request(session_now, expected, 8'h02, 32'h80000, 64, none), host_opts()));
    repeat (1500) @(posedge clk_ctrl);
    check(tx_udp.size() == 1, "one frame seen");
    if (tx_udp.size() != 0) begin
      tx_frame_t t = tx_udp.pop_front();
      check(!t.fcs_ok, "cut frame fails its FCS");
    end
    tx_udp.delete();
    writes_before = bus_transactions;
    transact(request(session_now, expected, 8'h02, 32'h80000, 64, none), r);
    expect_ok(r, 8'h02, expected, "retransmission answered");
    check(bus_transactions == writes_before && r.count == 64 && r.data.size() == 64 && r.data[63] == burst_value(63),
          "from the stored response");
    expected++;
    end_test();
  endtask

  task automatic test_tx_held_in_reset();
    begin_test("response waiting while rst_tx is held");
    @(posedge clk_tx);
    rst_tx <= 1;
    frames_mark = tx_frame_count;
    send_frame(udp_frame(request(session_now, expected, 8'h02, 32'h80000, 4, none), host_opts()));
    repeat (300) @(posedge clk_ctrl);
    check(tx_frame_count == frames_seen_before(), "nothing sent in reset");
    @(posedge clk_tx);
    rst_tx <= 0;
    wait_response(r);
    expect_ok(r, 8'h02, expected, "response after rst_tx");
    check(r.valid && r.header_ok && r.count == 4 && r.data.size() == 4 && r.data[3] == burst_value(3), "intact");
    expected++;
    end_test();
  endtask

  task automatic test_overflow();
    begin_test("full receive FIFO drops whole frames");
    @(posedge clk_ctrl);
    rst_ctrl <= 1;
    burst.delete();
    for (int i = 0; i < 200; i++) burst.push_back(32'hA000 + i);
    for (int i = 0; i < 4; i++)
      send_frame(udp_frame(request(session_now + 1, i, 8'h03, 32'h02000 + 256 * i, 200, burst), host_opts()));
    rst_ctrl <= 0;
    session_now++;
    expected = 0;
    begin
      int answered = 0;
      for (int i = 0; i < 4; i++) begin
        wait_response(r, 60);
        if (r.valid) begin
          answered++;
          expect_ok(r, 8'h03, i, $sformatf("frame %0d", i));
        end
      end
      check(answered == 2, $sformatf("two frames fit (%0d answered)", answered));
      for (int i = 0; i < 4; i++)
        check(memory.exists(20'h02000 + 256 * i + 199) == (i < 2) && memory.exists(20'h02000 + 256 * i) == (i < 2),
              $sformatf("frame %0d written whole or not at all", i));
      expected = answered;
    end
    do_write(32'h02400, 32'h1, r);
    expect_ok(r, 8'h01, expected - 1, "link after overflow");
    end_test();
  endtask

  task automatic test_tx_framing();
    begin_test("transmit framing");
    check(tx_short_gaps == 0, $sformatf("%0d gaps under 12 bytes", tx_short_gaps));
    check(tx_other.size() == 0, "no stray frames");
    end_test();
  endtask

  task automatic test_led_and_phy();
    begin_test("link activity and PHY reset");
    check(link_activity, "LED on after traffic");
    check(phy_release_cycle - rst_release_cycle >= PHY_RESET_CYCLES
          && phy_release_cycle - rst_release_cycle <= PHY_RESET_CYCLES + 3,
          $sformatf("PHY released %0d cycles after rst_ctrl", phy_release_cycle - rst_release_cycle));
    check(phy_rst_n, "PHY stays out of reset through later rst_ctrl");
    end_test();
  endtask

  // A crystal PLL unlock raises por_ctrl and rst_ctrl again. RXC must keep
  // running through it, so phy_rst_n is taken after every clk_ctrl edge.
  task automatic test_phy_through_unlock();
    int low_cycles = 0;
    begin_test("PHY stays out of reset through a crystal PLL unlock");
    check(phy_rst_n === 1'b1, "PHY out of reset before the unlock");
    por_ctrl <= 1;
    rst_ctrl <= 1;
    for (int i = 0; i < PHY_RESET_CYCLES + 60; i++) begin
      if (i == 20) por_ctrl <= 0;
      if (i == 23) rst_ctrl <= 0;
      @(posedge clk_ctrl);
      #1;
      if (phy_rst_n !== 1'b1) low_cycles++;
    end
    check(low_cycles == 0, $sformatf("phy_rst_n low or unknown in %0d clk_ctrl cycles", low_cycles));
    end_test();
  endtask

  initial begin
    string cases;
    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases";
    $readmemh({cases, "/host_arp_request.hex"}, ref_arp_request);
    $readmemh({cases, "/host_arp_reply.hex"}, ref_arp_reply);
    $readmemh({cases, "/host_probe_checksum.hex"}, ref_probe_sum);

    // POWER-ON
    repeat (10) @(posedge clk_ctrl);
    por_ctrl <= 0;
    repeat (5) @(posedge clk_ctrl);
    begin_test("phy reset held until rst_ctrl falls");
    check(!phy_rst_n && !mdc && !mdio_oe, "PHY in reset and MDIO idle");
    end_test();
    // A flash that reads all zeros is idle and holds no record, so the load
    // ends on the defaults. The port sides leave reset after it.
    rst_ctrl <= 0;
    rst_release_cycle = cycle;
    wait (loaded);
    rst_rx   <= 0;
    rst_tx   <= 0;
    repeat (20) @(posedge clk_ctrl);

    // ARP
    test_arp_reply();
    test_probe();
    test_round_trip();
    test_burst();
    test_status();
    test_commands();
    test_replay();
    test_wrong_sequence();
    test_wrong_session();
    test_malformed();
    test_bus_answers();
    test_partial();
    test_control_registers();
    test_mdio();
    test_dropped_frames();
    test_udp_checksum();
    test_back_to_back();
    test_arp_during_response();
    test_ctrl_reset_in_burst();
    test_ctrl_reset_with_queued_request();
    test_rx_reset();
    test_tx_reset();
    test_tx_held_in_reset();
    test_overflow();
    test_tx_framing();
    test_led_and_phy();
    test_phy_through_unlock();

    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) $fatal(1, "host testbench failed");
    $finish;
  end

  int frames_mark = 0;

  function automatic int frames_seen_before();
    return frames_mark;
  endfunction

  function automatic int unsigned burst_value(int i);
    return 32'hB000_0000 + i * 32'h0101;
  endfunction

  initial begin
    #(64'd40_000_000_000);
    $display("time-out in %s", test_name);
    $display("%0d passed, %0d failed", tests_passed, tests_failed + 1);
    $fatal(1);
  end

endmodule
