Pins, clocks and floorplan
==========================

The AWG uses 194 of the 259 user pins of the LFE5U-85F-7 in CABGA554. The converters sit in the 3.3 V banks on the top and right edges, and the PHY, trigger, markers and board controls sit in bank 6, the 2.5 V bank on the lower left beside the shell. The configuration flash keeps the master SPI pins of bank 8, from which the device configures. Every port bit of ``awg_top`` has one row in ``doc/pins.csv`` (port, bit, pin, bank, standard, direction), and ``constraints/awg.lpf`` places it. The clocks and PLL settings are in ``doc/clocks.csv``. ``scripts/check_constraints.py`` holds the three files, the ports of ``awg_top`` and the PLL parameters in ``rtl/top/awg_top.sv`` against each other and against the Trellis device database (``make check-constraints``).

Banks
-----

.. list-table::
   :header-rows: 1

   * - Bank
     - VCCIO
     - Edge
     - Contents
     - Used
     - Pins
   * - 0
     - 3.3 V
     - top left
     - ADC data, overrange and encode clocks
     - 32
     - 32
   * - 1
     - 3.3 V
     - top right
     - DAC lanes 0 and 1
     - 30
     - 40
   * - 2
     - 3.3 V
     - right upper
     - DAC lanes 2 and 3
     - 30
     - 32
   * - 3
     - 3.3 V
     - right lower
     - DAC lanes 4, 5 and 6, lane 7 bits 0 to 2
     - 48
     - 48
   * - 4
     - 3.3 V
     - bottom right
     - DAC lane 7 bits 3 to 13 and its clock
     - 12
     - 14
   * - 6
     - 2.5 V
     - left lower
     - reference, RGMII and management, LVDS trigger in and out, markers, loopback switches, status LEDs
     - 35
     - 48
   * - 7
     - 2.5 V
     - left upper
     - 25 MHz crystal
     - 1
     - 32
   * - 8
     - 3.3 V
     - bottom left
     - configuration flash, reload line
     - 6
     - 13

Bank 5 carries no user signals. The counts match the board plan exactly, so bank 0 and bank 3 have no spare pin.

- Bank 1 keeps its six PCLK pins (E13 to C14), the URC PLL input pair (A24, A25) and the pair beside it (A23, B23) free. Bank 2 keeps its URC PLL input pair (C25, C26) and bank 4 the pair AA22, AA23.
- Lane 7 is split because the right edge has 48 pins in bank 3. Its three low bits sit at the bottom of bank 3 (W26, W25, W24) next to the bank 4 corner.
- The 35 pins of bank 6 are 31 single-ended port bits and two LVDS pairs (four pins).

DAC pins
--------

Each lane has 14 data bits and one clock. The clock pin sits in the middle of its lane so that the skew to the outer bits is balanced.

.. list-table::
   :header-rows: 1

   * - Lane
     - Bank
     - Clock
     - Data, bit 0 to bit 13
   * - 0
     - 1
     - C16
     - B13 B14 A14 A15 D16 E16 B16 A16 A17 B17 C17 D17 E17 C18
   * - 1
     - 1
     - A21
     - D18 E19 D19 C19 B19 A18 A19 A22 B21 C21 D21 E21 C22 D22
   * - 2
     - 2
     - E26
     - C23 C24 D23 D24 B26 B24 D25 E24 D26 F25 F26 E23 F24 F22
   * - 3
     - 2
     - K22
     - F23 H22 H21 J21 K21 H23 L22 J23 M21 M23 K23 L23 N21 N22
   * - 4
     - 3
     - L24
     - H24 J24 H25 H26 K25 J26 K24 L25 M26 K26 L26 N26 N25 N24
   * - 5
     - 3
     - R21
     - M24 P23 P22 P21 N23 R23 T22 T23 V23 U22 U21 U23 W23 V21
   * - 6
     - 3
     - P26
     - W22 W21 T24 U24 R24 P24 P25 T25 R26 V26 U25 U26 T26 V24
   * - 7
     - 3 and 4
     - AE26
     - W26 W25 W24 AB26 AA26 AD26 AC26 AF25 AE25 AD25 AB25 AA25 AB24 AA24

ADC A takes the left half of bank 0 (data A2 to A9, overrange B8, encode C8) and ADC B the right half (encode E8, overrange D8, data D9 to A13).

Bank 6 and bank 7
-----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Pins
     - Note
   * - ``ref_10m``
     - W2
     - LLC_GPLL0T_IN, feeds the reference PLL directly
   * - ``clk_25m``
     - C2 (bank 7)
     - ULC_GPLL0T_IN, feeds the crystal PLL directly
   * - ``rgmii_rxc``
     - H3
     - PCLKT6_1, primary clock input
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - J3, H2 H1 K2 J1
     -
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - L2, M1, K1 L1 N1 N2
     -
   * - ``mdc``, ``mdio``, ``phy_rst_n``
     - K3, L3, N3
     - ``mdio`` has the weak pull-up on
   * - ``trig_in``
     - P4 (P), P5 (N)
     - LVDS with the 100 ohm on-chip termination
   * - ``trig_out``
     - R4 (P), T5 (N)
     - true LVDS driver
   * - ``marker[7:0]``
     - U4 U6 U5 V4 T4 R6 N4 P6
     -
   * - ``loop_en``, ``loop_sel[2:0]``
     - W4, W6 W5 V6
     -
   * - ``status_led[2:0]``
     - R3 U3 T3
     - 0 link, 1 reference, 2 armed (also while playing)

An LVDS port is one bit in ``awg_top``. Its LPF entry names only the P pin with ``IO_TYPE=LVDS``, and nextpnr takes the B pin of the same pair for the N side. The check script reserves that B pin.

Bank 8
------

The flash stays on the pins that the device configures from, and ``scripts/check_constraints.py`` ties each flash port to its configuration function in the Trellis database and all six to bank 8.

.. list-table::
   :header-rows: 1

   * - Signal
     - Pin
     - Configuration function
     - Note
   * - ``flash_cs_n``
     - AA2
     - CSSPIN
     -
   * - ``flash_mosi``
     - AE2
     - D0/MOSI
     -
   * - ``flash_miso``
     - AD2
     - D1/MISO
     - weak pull-up on
   * - ``flash_wp_n``
     - AF2
     - D2
     - driven high
   * - ``flash_hold_n``
     - AE1
     - D3
     - driven high
   * - ``reload_n``
     - AA1
     - D7
     - ``OPENDRAIN=ON``, wired to ``PROGRAMN`` on the board

The flash clock leaves on the dedicated ``MCLK`` pin, which is not a user pin and has no LPF entry. After configuration only the ``USRMCLK`` primitive reaches it, and ``awg_top`` instantiates one with ``USRMCLKTS`` tied low so that MCLK is always driven. The check script fails when the instance is missing or its tristate input is not tied low.

nextpnr places user I/O on these pins without a special setting. A small design with the six ports, a ``USRMCLK`` and these constraints was placed, routed and packed with no warning, and ``ecppack`` needs no option for them. The LPF has no ``SYSCONFIG`` line, because ``MASTER_SPI_PORT`` must stay at its default (``DISABLE``). With ``ENABLE`` the pins stay with the configuration port after wake-up and nextpnr warns that ``USRMCLK`` will not function. Bank 8 also carries the configuration reads at power-on, so its VCCIO matches the 3.3 V flash and every user pin of the bank is LVCMOS33.

I/O cells
---------

Every fast pin has its register in the I/O cell, so its timing does not depend on placement.

.. list-table::
   :header-rows: 1

   * - Pins
     - Cell
     - Clock
     - Inputs or outputs
   * - ``dac_data``
     - ODDRX1F
     - ``clk_sample``
     - D0 = D1 = lane bit
   * - ``dac_clk``
     - ODDRX1F
     - ``clk_sample``
     - D0 = 0, D1 = 1, so the DAC clock rises at the falling edge of ``clk_sample``, in the middle of the data eye
   * - ``adc_enc``
     - ODDRX1F
     - ``clk_sample``
     - D0 = D1 = ``adc_enc`` of the shell, a toggle, giving 1,1,0,0 at the pin (62.5 MHz)
   * - ``adc_a_data``, ``adc_b_data``, ``adc_or``
     - IDDRX1F
     - ``clk_sample``
     - Q0 only (rising edge sample), Q1 unused
   * - ``trig_in``
     - DELAYF, IDDRX1F
     - ``clk_sample``
     - ``trig_capture = {Q1, Q0}``, delay taps from the shell
   * - ``trig_out``
     - ODDRX1F
     - ``clk_sample``
     - D0 = synchronized Q0 and D1 = synchronized Q1 of ``trig_in`` in a slave, D0 = D1 = the pulse in a master
   * - ``marker``
     - ODDRX1F
     - ``clk_sample``
     - D0 = ``marker_rise``, D1 = ``marker_fall``
   * - ``rgmii_rxd``, ``rgmii_rx_ctl``
     - IDDRX1F
     - ``clk_rx``
     - data: Q0 = bits 3:0, Q1 = bits 7:4. Control: RX_DV = Q0, RX_ER = Q0 xor Q1
   * - ``rgmii_txd``, ``rgmii_tx_ctl``
     - ODDRX1F
     - ``clk_tx``
     - data: D0 = bits 3:0, D1 = bits 7:4. Control: D0 = TX_EN, D1 = TX_EN xor TX_ER
   * - ``rgmii_txc``
     - ODDRX1F
     - ``clk_txc``
     - D0 = 1, D1 = 0
   * - ``mdio``
     - BB
     - none
     - T = not ``mdio_oe``
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``, ``flash_wp_n``, ``flash_hold_n``
     - none
     - ``clk_ctrl``
     - fabric flip-flops of ``awg_flash``, timed from the routed SDF
   * - ``reload_n``
     - BB
     - none
     - I = 0, T = not ``reload_drive``

We capture ADC data on Q0 of an input DDR cell rather than in a fabric register. nextpnr does not move a fabric flip-flop into the I/O cell, so a fabric register could land anywhere, and the ADC bank is far from the shell. With the input DDR cell the pad-to-register delay is fixed, and the shell adds the second register at its edge. The ADC parts are assumed to sample at the rising edge of their encode pin and to show each sample on their data pins seven encode periods later, changing 3 ns after an encode rising edge (assumed part figures).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Net
     - Source
     - MHz
   * - crystal
     - ``clk_25m``
     - pin C2
     - 25
   * - reference
     - ``ref_10m``
     - pin W2
     - 10
   * - reference PLL output
     - ``clk_ref_pll``
     - ``u_pll_ref`` CLKOP
     - 125
   * - ``clk_sample``
     - ``clk_sample``
     - ``u_clk_select`` (DCSC), CLK0 = ``clk_ref_pll``, CLK1 = ``clk_xtal_125``
     - 125
   * - ``clk_tx``
     - ``clk_tx``
     - ``u_pll_xtal`` CLKOP
     - 125
   * - TXC source
     - ``clk_txc``
     - ``u_pll_xtal`` CLKOS, 90 degrees after ``clk_tx``
     - 125
   * - ``clk_ctrl``
     - ``clk_ctrl``
     - ``u_pll_xtal`` CLKOS2
     - 50
   * - fallback sample clock
     - ``clk_xtal_125``
     - ``u_pll_xtal`` CLKOS3
     - 125
   * - ``clk_rx``
     - ``rgmii_rxc``
     - pin H3
     - 125
   * - ADC encode
     - ``adc_enc``
     - output DDR cells in ``clk_sample``, pins C8 and E8
     - 62.5

Every net in this table except ``adc_enc``, which leaves the device as data of ``clk_sample``, has a ``FREQUENCY`` line in the LPF. nextpnr also derives the PLL outputs and the DCSC output from the input constraints. It warns that our line on ``clk_sample`` overrides its derived value, and the two values are the same.

PLL settings
~~~~~~~~~~~~

Both PLLs take feedback from CLKOP. The VCO is the input divided by CLKI_DIV, times CLKFB_DIV, times CLKOP_DIV. A phase offset is counted in VCO cycles, CPHASE whole and FPHASE in eighths, relative to CLKOP. We follow ``ecppll`` and put CLKOP at CPHASE (CLKOP_DIV - 1) / 2, rounded down.

.. list-table::
   :header-rows: 1

   * - PLL
     - BEL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - PFD
     - VCO
   * - ``u_pll_ref``
     - ``X2/Y94/EHXPLL_LL``
     - 10 MHz
     - 2
     - 25
     - 5 MHz
     - 625 MHz
   * - ``u_pll_xtal``
     - ``X1/Y4/EHXPLL_UL``
     - 25 MHz
     - 1
     - 5
     - 25 MHz
     - 500 MHz

.. list-table::
   :header-rows: 1

   * - Output
     - DIV
     - CPHASE
     - FPHASE
     - Frequency
     - Phase
   * - ``u_pll_ref`` CLKOP
     - 5
     - 2
     - 0
     - 125 MHz
     - 0
   * - ``u_pll_xtal`` CLKOP
     - 4
     - 1
     - 0
     - 125 MHz
     - 0
   * - ``u_pll_xtal`` CLKOS
     - 4
     - 2
     - 0
     - 125 MHz
     - 90 degrees (one 2 ns VCO cycle)
   * - ``u_pll_xtal`` CLKOS2
     - 10
     - 1
     - 0
     - 50 MHz
     - 0
   * - ``u_pll_xtal`` CLKOS3
     - 4
     - 1
     - 0
     - 125 MHz
     - 0

``ecppll -i 10 -o 125`` gives the reference settings exactly. For the crystal PLL ``ecppll`` prefers a 625 MHz VCO, which cannot make 50 MHz, so these settings were worked out by hand and the check script recomputes them. The limits it applies are a PFD of 3.125 to 400 MHz, a VCO of 400 to 800 MHz and outputs of 3.125 to 400 MHz.

The reference PLL has its reset enabled and driven by ``ref_pll_rst`` from the shell, which is asserted only while the DCSC selects the crystal PLL. The crystal PLL runs without a reset.

Sample clock selection
~~~~~~~~~~~~~~~~~~~~~~

``u_clk_select`` runs in multiplexer mode (MODESEL = 1). Both SEL0 and SEL1 are driven by ``clk_fallback`` from the shell, 0 selecting CLK0 (reference) and 1 selecting CLK1 (crystal). The multiplexer switches at once and may glitch, so the shell switches it only 17 ``clk_ctrl`` cycles after it has requested ``rst_sample``, which rises on edges of the clock being left, and releases the reset 17 cycles after the switch. The glitchless mode would wait for an edge of the clock being left, which never comes once the reference is lost.

Floorplan
---------

The shell is confined to a rectangle of nextpnr tiles, X (column) 0 to 55 and Y (row) 36 to 94. nextpnr counts X from the left edge and Y from the top edge, and these are the same numbers as the rows and columns of the Trellis tile names (``R94C55``). The region takes every other tile. I/O cells, PLLs, the DCSC and global buffers belong to ``awg_top`` and are placed where their pins and clock network put them.

.. list-table::
   :header-rows: 1

   * - Side
     - Tiles
     - LUT4
     - EBR
     - MULT18
     - Contains
   * - shell
     - X 0 to 55, Y 36 to 94
     - 23,328
     - 72
     - 24
     - bank 6 pins, the LLC PLL (``X2/Y94``), DSP row 58, EBR rows 46, 70 and 82
   * - region
     - the rest of the die
     - 60,312
     - 136
     - 132
     - DSP rows 10 and 34, EBR row 22, and the right-hand parts of the other rows

The counts are of nextpnr BELs inside and outside the rectangle.

``flow/constrain_regions.py`` gives nextpnr the rectangle after packing, so every shell cell must land inside it and every region cell outside it. ``scripts/pnr_report.py`` fails a run in which any cell is on the wrong side.

The locked runs bind every shell cell to the BEL it has in the reference run (``flow/apply_lock.py``). Where one LUT drives several FFs, the packer of another netlist may pair it with another FF than in the reference, so a locked FF whose DI would come from a LUT outside its own position in the slice takes its data through M, as it did in the reference.

Lanes and pairs
~~~~~~~~~~~~~~~

Inside the region side every lane (variant A) and every pair (variant B) has rectangles of its own, the same in the full-size runs (``UNIT_PLANS`` in ``flow/constrain_regions.py``) and in the out-of-context runs of ``flow/ooc_region.sh``, so the out-of-context figures carry over to the device. Each unit is given enough multipliers and block RAMs close to its logic. DSP rows lie at Y 10, 34 and 58 and EBR rows at Y 22, 46, 70 and 82. The region side is the band above the shell (Y 0 to 35), the strip to its right (X 56 to 126, Y 36 to 47) and the block to the right of the shell (X 56 to 126, Y 48 to 94). The boundary registers and the region's common slot are held only to the region side.

In variant A the two lanes over the shell take both DSP rows of the band, the four lanes to their right take narrower columns from Y 0 to 47, and the two upper lanes share the right-hand half of the shell's rows.

.. list-table:: Variant A, one lane each (a lane uses 11 EBR and 11 MULT18)
   :header-rows: 1

   * - Lane
     - Tiles (X, Y)
     - LUT4
     - EBR
     - MULT18
   * - 0
     - 0-27, 0-35
     - 6,448
     - 11
     - 24
   * - 1
     - 28-55, 0-35
     - 6,944
     - 13
     - 24
   * - 2
     - 56-73, 0-47
     - 6,048
     - 14
     - 14
   * - 3
     - 74-88, 0-47
     - 5,040
     - 12
     - 14
   * - 4
     - 89-105, 0-47
     - 5,712
     - 16
     - 14
   * - 5
     - 106-126, 0-47
     - 6,384
     - 14
     - 14
   * - 6
     - 56-90, 48-94
     - 12,040
     - 28
     - 14
   * - 7
     - 91-126, 48-94
     - 11,696
     - 28
     - 14

In variant B pairs 0 and 1 split the band, pair 1 with the part of the strip above it, pair 2 takes the columns to their right from Y 0 to 47, and pair 3 the upper block.

.. list-table:: Variant B, one pair each (a pair uses 19 EBR and 27 MULT18)
   :header-rows: 1

   * - Pair
     - Tiles (X, Y)
     - LUT4
     - EBR
     - MULT18
   * - 0
     - 0-44, 0-35
     - 10,664
     - 19
     - 38
   * - 1
     - 45-89, 0-35 and 56-89, 36-47
     - 14,152
     - 33
     - 38
   * - 2
     - 90-126, 0-47
     - 11,760
     - 28
     - 28
   * - 3
     - 56-126, 48-94
     - 23,736
     - 56
     - 28

The counts are of nextpnr BELs in each rectangle. Lane 0 and pair 0 have exactly the 11 and 19 block RAMs they need, so neither can grow by a block RAM without a new plan. Pairs 2 and 3 have one multiplier to spare and lanes 2 to 7 three, so a pair that grows by two multipliers or a lane that grows by four needs a new plan as well.
