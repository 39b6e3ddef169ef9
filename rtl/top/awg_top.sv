// Top level of the coherent AWG: pins, clocks, I/O cells, shell and channel region.
module awg_top #(
  parameter              VARIANT  = "A",                    // "A" eight real lanes, "B" four IQ pairs
  parameter logic [47:0] MAC_ADDR = 48'h02_41_57_00_00_01,
  parameter logic [31:0] IP_ADDR  = 32'hC0_00_02_32,
  parameter logic [15:0] UDP_PORT = 16'h4157
) (
  // CLOCKS
  input  logic           clk_25m,
  input  logic           ref_10m,

  // DAC
  output logic [111:0]   dac_data,       // lane L bit b at 14*L+b
  output logic [7:0]     dac_clk,

  // ADC
  input  logic [13:0]    adc_a_data,
  input  logic [13:0]    adc_b_data,
  input  logic [1:0]     adc_or,
  output logic [1:0]     adc_enc,

  // RGMII AND MANAGEMENT
  input  logic           rgmii_rxc,
  input  logic           rgmii_rx_ctl,
  input  logic [3:0]     rgmii_rxd,
  output logic           rgmii_txc,
  output logic           rgmii_tx_ctl,
  output logic [3:0]     rgmii_txd,
  output logic           mdc,
  inout  wire            mdio,
  output logic           phy_rst_n,

  // TRIGGER
  input  logic           trig_in,        // LVDS, P side of the pair
  output logic           trig_out,       // LVDS, P side of the pair

  // BOARD
  output logic [7:0]     marker,
  output logic           loop_en,
  output logic [2:0]     loop_sel,
  output logic [2:0]     status_led,

  // CONFIGURATION FLASH
  output logic           flash_cs_n,
  output logic           flash_mosi,
  input  logic           flash_miso,
  output logic           flash_wp_n,
  output logic           flash_hold_n,
  inout  wire            reload_n        // open drain to PROGRAMN
);

  // CLOCKS
  logic clk_ref_pll;      // reference PLL CLKOP
  logic clk_xtal_125;     // crystal PLL CLKOS3, fallback sample clock
  logic clk_sample;
  logic clk_ctrl;
  logic clk_tx;
  logic clk_txc;          // clk_tx delayed by 90 degrees
  logic clk_rx;
  logic ref_pll_lock;
  logic xtal_pll_lock;
  logic ref_pll_rst;
  logic clk_fallback;

  // SHELL SIDE OF THE I/O CELLS
  logic [7:0]   gmii_rxd;
  logic         gmii_rx_dv;
  logic         gmii_rx_er;
  logic [7:0]   gmii_txd;
  logic         gmii_tx_en;
  logic         gmii_tx_er;
  logic         mdio_o;
  logic         mdio_oe;
  logic         mdio_i;
  logic [1:0]   trig_capture;
  logic         trig_delayed;
  logic         trig_del_loadn;
  logic         trig_del_move;
  logic         trig_del_dir;
  logic [1:0]   trig_out_reg;   // {falling half, rising half}
  logic [13:0]  adc_a;
  logic [13:0]  adc_b;
  logic [1:0]   adc_or_reg;
  logic         adc_enc_toggle;
  logic [7:0]   marker_rise;
  logic [7:0]   marker_fall;

  // BOUNDARY
  logic         rst_sample;
  logic [19:0]  bus_addr;
  logic [31:0]  bus_wdata;
  logic         bus_write;
  logic         bus_read;
  logic [31:0]  bus_rdata;
  logic         bus_rvalid;
  logic [8:0]   hop_index;
  logic         hop_load;
  logic         hop_apply;
  logic         play;
  logic         shot_start;
  logic         late_half;
  logic         mute;
  logic [2:0]   lo_select;
  logic [31:0]  lo_phase_a;
  logic [31:0]  lo_phase_b;
  logic [111:0] dac_lane;

  // REFERENCE PLL
  // 10 MHz / 2 = 5 MHz PFD, VCO 625 MHz, CLKOP 125 MHz.
  (* BEL = "X2/Y94/EHXPLL_LL" *)
  EHXPLLL #(
    .PLLRST_ENA       ("ENABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (2),
    .CLKFB_DIV        (25),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0)
  ) u_pll_ref (
    .CLKI         (ref_10m),
    .CLKFB        (clk_ref_pll),
    .RST          (ref_pll_rst),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_ref_pll),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .CLKINTFB     (),
    .LOCK         (ref_pll_lock),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // CRYSTAL PLL
  // 25 MHz PFD, VCO 500 MHz. CLKOS is one VCO cycle (2 ns, 90 degrees) behind CLKOP.
  (* BEL = "X1/Y4/EHXPLL_UL" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (5),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (4),
    .CLKOP_CPHASE     (1),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (2),
    .CLKOS_FPHASE     (0),
    .CLKOS2_ENABLE    ("ENABLED"),
    .CLKOS2_DIV       (10),
    .CLKOS2_CPHASE    (1),
    .CLKOS2_FPHASE    (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (4),
    .CLKOS3_CPHASE    (1),
    .CLKOS3_FPHASE    (0)
  ) u_pll_xtal (
    .CLKI         (clk_25m),
    .CLKFB        (clk_tx),
    .RST          (1'b0),
    .STDBY        (1'b0),
    .PHASESEL0    (1'b0),
    .PHASESEL1    (1'b0),
    .PHASEDIR     (1'b1),
    .PHASESTEP    (1'b1),
    .PHASELOADREG (1'b1),
    .PLLWAKESYNC  (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (clk_tx),
    .CLKOS        (clk_txc),
    .CLKOS2       (clk_ctrl),
    .CLKOS3       (clk_xtal_125),
    .CLKINTFB     (),
    .LOCK         (xtal_pll_lock),
    .INTLOCK      (),
    .REFCLK       ()
  );

  // SAMPLE CLOCK SELECT
  // Multiplexer mode, because the glitchless mode would wait for an edge of the lost
  // reference. Both select lines follow clk_fallback so that 1 takes CLK1 in either mode.
  DCSC #(
    .DCSMODE ("POS")
  ) u_clk_select (
    .CLK0    (clk_ref_pll),
    .CLK1    (clk_xtal_125),
    .SEL0    (clk_fallback),
    .SEL1    (clk_fallback),
    .MODESEL (1'b1),
    .DCSOUT  (clk_sample)
  );

  assign clk_rx = rgmii_rxc;

  // DAC OUTPUT CELLS
  // Data change on the rising edge of clk_sample. The DAC clock is low in the first half
  // cycle and high in the second (D0 = 0, D1 = 1), so it rises mid-eye.
  for (genvar bit_index = 0; bit_index < 112; bit_index++) begin : g_dac_data
    ODDRX1F u_oddr (
      .SCLK (clk_sample),
      .RST  (1'b0),
      .D0   (dac_lane[bit_index]),
      .D1   (dac_lane[bit_index]),
      .Q    (dac_data[bit_index])
    );
  end

  for (genvar lane = 0; lane < 8; lane++) begin : g_dac_clk
    ODDRX1F u_oddr (
      .SCLK (clk_sample),
      .RST  (1'b0),
      .D0   (1'b0),
      .D1   (1'b1),
      .Q    (dac_clk[lane])
    );
  end

  // ADC INPUT CELLS
  // Q0 of an input DDR cell is the register at the pad, so the capture point does not
  // depend on placement. Q1 (falling edge) is unused.
  for (genvar bit_index = 0; bit_index < 14; bit_index++) begin : g_adc
    IDDRX1F u_iddr_a (
      .D    (adc_a_data[bit_index]),
      .SCLK (clk_sample),
      .RST  (1'b0),
      .Q0   (adc_a[bit_index]),
      .Q1   ()
    );
    IDDRX1F u_iddr_b (
      .D    (adc_b_data[bit_index]),
      .SCLK (clk_sample),
      .RST  (1'b0),
      .Q0   (adc_b[bit_index]),
      .Q1   ()
    );
  end

  for (genvar adc = 0; adc < 2; adc++) begin : g_adc_side
    IDDRX1F u_iddr_or (
      .D    (adc_or[adc]),
      .SCLK (clk_sample),
      .RST  (1'b0),
      .Q0   (adc_or_reg[adc]),
      .Q1   ()
    );
    ODDRX1F u_oddr_enc (
      .SCLK (clk_sample),
      .RST  (1'b0),
      .D0   (adc_enc_toggle),
      .D1   (adc_enc_toggle),
      .Q    (adc_enc[adc])
    );
  end

  // TRIGGER
  DELAYF #(
    .DEL_MODE  ("USER_DEFINED"),
    .DEL_VALUE (0)
  ) u_trig_delay (
    .A         (trig_in),
    .LOADN     (trig_del_loadn),
    .MOVE      (trig_del_move),
    .DIRECTION (trig_del_dir),
    .Z         (trig_delayed),
    .CFLAG     ()
  );

  IDDRX1F u_trig_iddr (
    .D    (trig_delayed),
    .SCLK (clk_sample),
    .RST  (1'b0),
    .Q0   (trig_capture[0]),
    .Q1   (trig_capture[1])
  );

  ODDRX1F u_trig_oddr (
    .SCLK (clk_sample),
    .RST  (1'b0),
    .D0   (trig_out_reg[0]),
    .D1   (trig_out_reg[1]),
    .Q    (trig_out)
  );

  // MARKERS
  for (genvar index = 0; index < 8; index++) begin : g_marker
    ODDRX1F u_oddr (
      .SCLK (clk_sample),
      .RST  (1'b0),
      .D0   (marker_rise[index]),
      .D1   (marker_fall[index]),
      .Q    (marker[index])
    );
  end

  // RGMII RECEIVE
  // Rising edge carries bits 3:0 and RX_DV, falling edge bits 7:4 and RX_DV xor RX_ER.
  logic rx_ctl_rise;
  logic rx_ctl_fall;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rgmii_rx
    IDDRX1F u_iddr (
      .D    (rgmii_rxd[bit_index]),
      .SCLK (clk_rx),
      .RST  (1'b0),
      .Q0   (gmii_rxd[bit_index]),
      .Q1   (gmii_rxd[bit_index + 4])
    );
  end

  IDDRX1F u_rx_ctl_iddr (
    .D    (rgmii_rx_ctl),
    .SCLK (clk_rx),
    .RST  (1'b0),
    .Q0   (rx_ctl_rise),
    .Q1   (rx_ctl_fall)
  );

  assign gmii_rx_dv = rx_ctl_rise;
  assign gmii_rx_er = rx_ctl_rise ^ rx_ctl_fall;

  // RGMII TRANSMIT
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_rgmii_tx
    ODDRX1F u_oddr (
      .SCLK (clk_tx),
      .RST  (1'b0),
      .D0   (gmii_txd[bit_index]),
      .D1   (gmii_txd[bit_index + 4]),
      .Q    (rgmii_txd[bit_index])
    );
  end

  ODDRX1F u_tx_ctl_oddr (
    .SCLK (clk_tx),
    .RST  (1'b0),
    .D0   (gmii_tx_en),
    .D1   (gmii_tx_en ^ gmii_tx_er),
    .Q    (rgmii_tx_ctl)
  );

  // TXC is driven from the 90 degree clock so its edges sit in the middle of the data eye.
  ODDRX1F u_txc_oddr (
    .SCLK (clk_txc),
    .RST  (1'b0),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

  // MANAGEMENT
  BB u_mdio (
    .I (mdio_o),
    .T (~mdio_oe),
    .O (mdio_i),
    .B (mdio)
  );

  // CONFIGURATION FLASH
  // After configuration MCLK is reached only through USRMCLK.
  logic flash_clk;
  logic reload_drive;

  USRMCLK u_usrmclk (
    .USRMCLKI  (flash_clk),
    .USRMCLKTS (1'b0)
  );

  BB u_reload (
    .I (1'b0),
    .T (~reload_drive),
    .O (),
    .B (reload_n)
  );

  // SHELL
  awg_shell #(
    .MAC_ADDR (MAC_ADDR),
    .IP_ADDR  (IP_ADDR),
    .UDP_PORT (UDP_PORT)
  ) u_shell (
    .clk_sample     (clk_sample),
    .clk_ctrl       (clk_ctrl),
    .clk_tx         (clk_tx),
    .clk_rx         (clk_rx),
    .ref_pll_lock   (ref_pll_lock),
    .xtal_pll_lock  (xtal_pll_lock),
    .ref_in         (ref_10m),
    .clk_fallback   (clk_fallback),
    .ref_pll_rst    (ref_pll_rst),
    .gmii_rxd       (gmii_rxd),
    .gmii_rx_dv     (gmii_rx_dv),
    .gmii_rx_er     (gmii_rx_er),
    .gmii_txd       (gmii_txd),
    .gmii_tx_en     (gmii_tx_en),
    .gmii_tx_er     (gmii_tx_er),
    .mdc            (mdc),
    .mdio_o         (mdio_o),
    .mdio_oe        (mdio_oe),
    .mdio_i         (mdio_i),
    .phy_rst_n      (phy_rst_n),
    .flash_clk      (flash_clk),
    .flash_cs_n     (flash_cs_n),
    .flash_mosi     (flash_mosi),
    .flash_miso     (flash_miso),
    .flash_wp_n     (flash_wp_n),
    .flash_hold_n   (flash_hold_n),
    .reload_drive   (reload_drive),
    .trig_capture   (trig_capture),
    .trig_del_loadn (trig_del_loadn),
    .trig_del_move  (trig_del_move),
    .trig_del_dir   (trig_del_dir),
    .trig_out       (trig_out_reg),
    .adc_a          (adc_a),
    .adc_b          (adc_b),
    .adc_or         (adc_or_reg),
    .adc_enc        (adc_enc_toggle),
    .marker_rise    (marker_rise),
    .marker_fall    (marker_fall),
    .loop_en        (loop_en),
    .loop_sel       (loop_sel),
    .status_led     (status_led),
    .rst_sample     (rst_sample),
    .bus_addr       (bus_addr),
    .bus_wdata      (bus_wdata),
    .bus_write      (bus_write),
    .bus_read       (bus_read),
    .bus_rdata      (bus_rdata),
    .bus_rvalid     (bus_rvalid),
    .hop_index      (hop_index),
    .hop_load       (hop_load),
    .hop_apply      (hop_apply),
    .play           (play),
    .shot_start     (shot_start),
    .late_half      (late_half),
    .mute           (mute),
    .lo_select      (lo_select),
    .lo_phase_a     (lo_phase_a),
    .lo_phase_b     (lo_phase_b)
  );

  // CHANNEL REGION
  if (VARIANT == "B") begin : g_region_b
    awg_region_b u_region (
      .clk_sample (clk_sample),
      .rst_sample (rst_sample),
      .bus_addr   (bus_addr),
      .bus_wdata  (bus_wdata),
      .bus_write  (bus_write),
      .bus_read   (bus_read),
      .bus_rdata  (bus_rdata),
      .bus_rvalid (bus_rvalid),
      .hop_index  (hop_index),
      .hop_load   (hop_load),
      .hop_apply  (hop_apply),
      .play       (play),
      .shot_start (shot_start),
      .late_half  (late_half),
      .mute       (mute),
      .lo_select  (lo_select),
      .lo_phase_a (lo_phase_a),
      .lo_phase_b (lo_phase_b),
      .dac_lane   (dac_lane)
    );
  end else begin : g_region_a
    awg_region_a u_region (
      .clk_sample (clk_sample),
      .rst_sample (rst_sample),
      .bus_addr   (bus_addr),
      .bus_wdata  (bus_wdata),
      .bus_write  (bus_write),
      .bus_read   (bus_read),
      .bus_rdata  (bus_rdata),
      .bus_rvalid (bus_rvalid),
      .hop_index  (hop_index),
      .hop_load   (hop_load),
      .hop_apply  (hop_apply),
      .play       (play),
      .shot_start (shot_start),
      .late_half  (late_half),
      .mute       (mute),
      .lo_select  (lo_select),
      .lo_phase_a (lo_phase_a),
      .lo_phase_b (lo_phase_b),
      .dac_lane   (dac_lane)
    );
  end

endmodule
