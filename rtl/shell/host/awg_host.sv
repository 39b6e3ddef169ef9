// Ethernet host port: MAC, ARP, IPv4, UDP and ICMP echo, command engine and control registers.
module awg_host #(
  parameter logic [47:0] MAC_ADDR         = 48'h02_41_57_00_00_01,
  parameter logic [31:0] IP_ADDR          = 32'hC0_00_02_32,
  parameter logic [15:0] UDP_PORT         = 16'h4157,
  parameter int          PHY_RESET_CYCLES = 524288    // 10.5 ms at 50 MHz
) (
  input  logic        clk_rx,
  input  logic        rst_rx,
  input  logic [7:0]  gmii_rxd,
  input  logic        gmii_rx_dv,
  input  logic        gmii_rx_er,

  input  logic        clk_tx,
  input  logic        rst_tx,
  output logic [7:0]  gmii_txd,
  output logic        gmii_tx_en,
  output logic        gmii_tx_er,

  input  logic        clk_ctrl,
  input  logic        rst_ctrl,
  input  logic        por_ctrl,

  // register bus master, control space excluded
  output logic        bm_valid,
  input  logic        bm_ready,
  output logic        bm_write,
  output logic [19:0] bm_addr,
  output logic [31:0] bm_wdata,
  output logic        bm_last,
  input  logic        bs_valid,
  input  logic [31:0] bs_rdata,
  input  logic [7:0]  bs_status,

  // control registers
  input  logic [7:0]  clk_status,
  output logic        ref_return,
  input  logic        ref_return_done,
  input  logic        ref_return_ok,
  output logic        link_activity,

  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i,
  output logic        phy_rst_n,

  // configuration flash
  input  logic        sequencer_busy,   // clk_ctrl, synchronized
  output logic        loaded,
  output logic        flash_clk,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  output logic        reload_drive
);

  // POWER-ON IN EACH DOMAIN
  // FIFO pointers are cleared by power-on only. A domain reset never touches
  // them, so the two sides of a FIFO always agree.
  logic por_rx, por_tx;

  awg_sync #(.WIDTH(1)) u_por_rx (.clk(clk_rx), .d(por_ctrl), .q(por_rx));
  awg_sync #(.WIDTH(1)) u_por_tx (.clk(clk_tx), .d(por_ctrl), .q(por_tx));

  // RECEIVE
  logic        req_wr_en, req_wr_full, req_rd_en, req_empty;
  logic [34:0] req_wr_data, req_rd_data;
  logic        arp_wr_en, arp_wr_full, arp_rd_en, arp_empty;
  logic [79:0] arp_wr_data, arp_rd_data;
  logic [7:0]  answered_gray, dropped_gray, other_gray;

  // UNIT IDENTITY
  // host_mac, host_ip and host_port are clk_ctrl registers of the flash
  // controller. They change only before the load ends, while rst_rx and
  // rst_tx are requested, so both sides take them as held data.
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [15:0] host_port;

  awg_host_rx u_rx (
    .clk_rx, .rst_rx, .por_rx,
    .host_mac, .host_ip, .host_port,
    .gmii_rxd, .gmii_rx_dv, .gmii_rx_er,
    .fifo_wr_en(req_wr_en), .fifo_wr_data(req_wr_data), .fifo_wr_full(req_wr_full),
    .arp_wr_en, .arp_wr_data, .arp_wr_full,
    .answered_gray, .dropped_gray, .other_gray
  );

  awg_async_fifo #(.WIDTH(35), .DEPTH_LOG2(9)) u_request_fifo (
    .wr_clk(clk_rx), .wr_rst(por_rx), .wr_en(req_wr_en), .wr_data(req_wr_data), .wr_full(req_wr_full),
    .rd_clk(clk_ctrl), .rd_rst(por_ctrl), .rd_en(req_rd_en), .rd_data(req_rd_data), .rd_empty(req_empty)
  );

  awg_async_fifo #(.WIDTH(80), .DEPTH_LOG2(2)) u_arp_fifo (
    .wr_clk(clk_rx), .wr_rst(por_rx), .wr_en(arp_wr_en), .wr_data(arp_wr_data), .wr_full(arp_wr_full),
    .rd_clk(clk_tx), .rd_rst(por_tx), .rd_en(arp_rd_en), .rd_data(arp_rd_data), .rd_empty(arp_empty)
  );

  logic [23:0] counts_at_ctrl;

  awg_sync #(.WIDTH(24)) u_counts_sync (
    .clk(clk_ctrl), .d({answered_gray, dropped_gray, other_gray}), .q(counts_at_ctrl)
  );

  // COMMAND ENGINE
  logic        rsp_wr_en, rsp_wr_full, rsp_rd_en, rsp_empty;
  logic [33:0] rsp_wr_data, rsp_rd_data;
  logic        rx_event;
  logic        mdio_start, mdio_busy, mdio_answered;
  logic [26:0] mdio_command;
  logic [15:0] mdio_rdata;
  logic        engine_valid, engine_write, engine_last;
  logic [19:0] engine_addr;
  logic [31:0] engine_wdata;
  logic        flash_valid, flash_write, flash_done, flash_reload, reload_sent, reload_hold;
  logic [8:0]  flash_addr;
  logic [31:0] flash_wdata, flash_rdata;
  logic [7:0]  flash_status;

  awg_host_engine u_engine (
    .clk_ctrl, .rst_ctrl, .por_ctrl, .hold(!loaded || reload_hold),
    .req_data(req_rd_data), .req_empty, .req_pop(req_rd_en),
    .rsp_push(rsp_wr_en), .rsp_data(rsp_wr_data), .rsp_full(rsp_wr_full),
    .answered_gray(counts_at_ctrl[23:16]), .dropped_gray(counts_at_ctrl[15:8]),
    .other_gray(counts_at_ctrl[7:0]),
    .bm_valid(engine_valid), .bm_ready, .bm_write(engine_write), .bm_addr(engine_addr),
    .bm_wdata(engine_wdata), .bm_last(engine_last),
    .bs_valid, .bs_rdata, .bs_status,
    .clk_status, .ref_return, .ref_return_done, .ref_return_ok,
    .mdio_start, .mdio_command, .mdio_busy, .mdio_rdata, .mdio_answered,
    .rx_event,
    .flash_valid, .flash_write, .flash_addr, .flash_wdata,
    .flash_done, .flash_status, .flash_rdata, .flash_reload, .reload_sent
  );

  // CONFIGURATION FLASH
  logic        load_valid;
  logic [19:0] load_addr;
  logic [31:0] load_wdata;

  awg_flash #(.MAC_ADDR(MAC_ADDR), .IP_ADDR(IP_ADDR), .UDP_PORT(UDP_PORT)) u_flash (
    .clk_ctrl, .rst_ctrl, .por_ctrl,
    .reg_valid(flash_valid), .reg_write(flash_write), .reg_addr(flash_addr), .reg_wdata(flash_wdata),
    .reg_done(flash_done), .reg_status(flash_status), .reg_rdata(flash_rdata),
    .reload_accepted(flash_reload), .reload_sent, .reload_hold,
    .sequencer_busy,
    .loaded, .host_mac, .host_ip, .host_port,
    .bm_valid(load_valid), .bm_ready, .bm_addr(load_addr), .bm_wdata(load_wdata),
    .bs_valid, .bs_status,
    .flash_clk, .flash_cs_n, .flash_mosi, .flash_miso, .flash_wp_n, .flash_hold_n, .reload_drive
  );

  // The loader owns the bus master until the load ends. Its writes have
  // bm_last low, so EXECUTED does not count them.
  assign bm_valid = loaded ? engine_valid : load_valid;
  assign bm_write = loaded ? engine_write : 1'b1;
  assign bm_addr  = loaded ? engine_addr  : load_addr;
  assign bm_wdata = loaded ? engine_wdata : load_wdata;
  assign bm_last  = loaded && engine_last;

  // The engine fills faster than the transmitter drains, so a small
  // distributed FIFO never runs dry inside a response.
  awg_async_fifo #(.WIDTH(34), .DEPTH_LOG2(5)) u_response_fifo (
    .wr_clk(clk_ctrl), .wr_rst(por_ctrl), .wr_en(rsp_wr_en), .wr_data(rsp_wr_data), .wr_full(rsp_wr_full),
    .rd_clk(clk_tx), .rd_rst(por_tx), .rd_en(rsp_rd_en), .rd_data(rsp_rd_data), .rd_empty(rsp_empty)
  );

  // TRANSMIT
  awg_host_tx u_tx (
    .clk_tx, .rst_tx,
    .host_mac, .host_ip, .host_port,
    .arp_data(arp_rd_data), .arp_empty, .arp_pop(arp_rd_en),
    .rsp_data(rsp_rd_data), .rsp_empty, .rsp_pop(rsp_rd_en),
    .gmii_txd, .gmii_tx_en, .gmii_tx_er
  );

  // PHY MANAGEMENT
  // The PHY is held in reset from configuration and leaves it a fixed time
  // after the first clk_ctrl reset ends. No later reset, power-on by a
  // crystal PLL unlock included, puts it back, because a PHY in reset stops
  // RXC and clk_rx could then lose its clock before rst_rx and por_rx have
  // asserted on its edges.
  awg_mdio u_mdio (
    .clk_ctrl, .rst_ctrl,
    .start(mdio_start), .command(mdio_command), .busy(mdio_busy),
    .rdata(mdio_rdata), .answered(mdio_answered),
    .mdc, .mdio_o, .mdio_oe, .mdio_i
  );

  /* verilator lint_off PROCASSINIT */
  logic [$clog2(PHY_RESET_CYCLES+1)-1:0] phy_count    = '0;
  logic                                  phy_counting = 1'b0;
  logic                                  phy_rst_n_q  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_ctrl) begin
    if (!rst_ctrl) phy_counting <= 1'b1;
    if (phy_counting && !phy_rst_n_q) begin
      phy_count <= phy_count + 1'b1;
      if (phy_count == ($bits(phy_count))'(PHY_RESET_CYCLES - 1)) phy_rst_n_q <= 1'b1;
    end
  end

  assign phy_rst_n = phy_rst_n_q;

  // ACTIVITY
  // Each frame holds the LED on for 2^21 cycles (42 ms).
  logic [20:0] activity_count;

  always_ff @(posedge clk_ctrl) begin
    if (rst_ctrl || por_ctrl)  activity_count <= '0;
    else if (rx_event)         activity_count <= '1;
    else if (activity_count != 0) activity_count <= activity_count - 21'd1;
  end

  assign link_activity = activity_count != 0;

endmodule
