I/O timing budgets
==================

Every fast pin of the AWG has its register in the I/O cell (``doc/pins.rst``, I/O cells), so the FPGA's share of each external budget is set by the pad buffers, the I/O cell and the clock tree, and not by placement. This note gives one budget per external interface. The FPGA figures come from the routed results of a run, and the part and board figures are assumptions, each with its basis in the table at the end.

The tables below are from the release runs of commit 99addd1, ``A-1`` (variant A, seed 1) and ``B-1`` (variant B, seed 1), both locked. The release runs of e93c6b6 give the same figures for every interface but the flash port, whose table comes from them. The I/O cells, PLLs and clock routing belong to the locked shell, so the seed changes only the fabric-driven pins. The tables between the ``begin`` and ``end`` comments are generated and are rewritten in place by::

    python3 scripts/io_timing.py build/pnr/A-1 build/pnr/B-1 --update doc/io_budgets.rst

Figures
-------

``scripts/io_timing.py`` finds the I/O cell of every port bit of ``doc/pins.csv`` in ``routed.json``, checks its pin and I/O standard, and sums the delays along the pad, data and clock paths. The arcs come from two places.

- The routed SDF gives every route (pad to I/O cell, I/O cell to pad, fabric to pad), the PLL feedback route, the flip-flop and LUT delays of the fabric-driven pins, and the global buffers and DCSC, which nextpnr writes as zero.
- nextpnr writes no delay for the pad buffers, for the clock-to-pad arc of an output DDR cell or for the setup and hold of an input DDR cell. These come from the Trellis speed grade 7 cell database (``PIO:IOTYPE=...`` and ``IOLOGIC:MODE=...``).

A clock path is traced back from the I/O cell's clock pin through the global buffer and the DCSC to a pad or a PLL output. Both PLLs take feedback from CLKOP, so a PLL output leads its CLKI pin by the CLKOP to CLKFB route, and an output's phase (``CPHASE``, ``FPHASE``) is added in VCO periods. Clock paths of ``clk_sample`` follow CLK0 of the DCSC, the reference PLL. In fallback the crystal PLL drives it, which leaves the budgets between pins on ``clk_sample`` unchanged, and a trigger between units is then not coherent anyway. The script takes the minimum of every arc for the early edge and the maximum for the late one, so two pins of one buffer type are allowed the full spread of that type against each other. That is pessimistic by up to 0.53 ns for the LVCMOS33 outputs. Where two pins share a clock, the shared part of their clock paths is dropped before they are compared.

Two terms are missing from both sources and are covered by assumptions.

- The primary clock tree has no delay in nextpnr's model, so the skew between two I/O cells on one clock is zero in the SDF. Every budget between pins on one clock carries a clock uncertainty of 0.1 ns for this skew and the PLL jitter.
- The insertion of the tree itself only matters where the clock and the data enter through different pads, which is the RGMII receive clock. That budget states the largest insertion that its hold margin can absorb.

A budget with a negative margin is kept and marked. A margin marked as an alternative belongs to a configuration that the board does not use, and it is there to show why. The script exits with 1 when a margin of the chosen configuration is negative and with 2 when it cannot run (a missing file, a port without an I/O cell, an unparsed SDF line or a missing delay).

Results
-------

.. list-table::
   :header-rows: 1

   * - Interface
     - Worst margin, both runs
     - Condition
   * - RGMII receive
     - setup 0.914 ns, hold 0.652 ns
     - PHY RX clock delay on, clock-tree insertion under 0.652 ns
   * - RGMII transmit
     - setup 0.843 ns, hold 0.843 ns
     - PHY TX clock delay off
   * - MDIO
     - write setup 226.989 ns, read setup 130.355 ns, read hold 46.477 ns
     - PHY drive of MDIO within 300 ns
   * - DAC
     - setup 0.466 ns, hold 0.966 ns
     - 40/60 duty of ``clk_sample`` allowed
   * - ADC
     - setup 4.044 ns, hold 5.955 ns
     - ADC clock to data 2 to 6 ns
   * - Trigger between two units
     - setup 1.200 ns, hold 1.220 ns
     - 1 m cable with ``TRIG_CTRL`` 14:8 = 94, **setup -0.450 ns** at 0 taps
   * - Feedback symbol on the trigger pair
     - 9.578 ns with two repeats and the source on the reference, 4.810 ns with the source off it, at the opening sample and the sample at 10
     - ring on one reference with DELAYF set in every unit, 1 ns LVDS pulse-width distortion per repeat
   * - Markers and switches
     - markers within 0.596 ns of the DAC data
     - no external clock
   * - Reference and crystal
     - all PLL input limits met
     - assumed source figures
   * - Configuration flash
     - MOSI hold 8.805 ns, MISO setup 14.370 ns, MISO hold 6.935 ns
     - USRMCLK to MCLK within 1 to 8 ns (assumed), flash output valid 7 ns after the falling clock

The two variants give the same figures to the picosecond on every fast pin, because the I/O cells, the PLLs and the clock routing belong to the locked shell. Only the fabric-driven pins differ, MDC and MDIO by up to 0.53 ns and the loopback switches by 0.09 ns.

RGMII receive
-------------

The PHY sends RXC on the PCLK pin H3, and the data and RX_CTL are taken by input DDR cells on ``clk_rx``, the rising edge into Q0 and the falling edge into Q1. There is no delay on either path inside the FPGA, so we rely on the PHY's internal RX clock delay (RGMII-ID), which centres RXC in the data eye at its pins. The budget then has the PHY's guaranteed valid window of 1.2 ns either side of each RXC edge, less the trace mismatch, the difference between the clock and data paths to the I/O cell and the cell's own setup or hold.

The clock reaches the cell 0.12 to 0.28 ns after the data, plus the insertion of the primary clock tree, which the SDF gives as zero. The hold margin of 0.652 ns is therefore also the largest tree insertion that the budget can take. If the device data sheet's figure for the pin-to-I/O-register clock insertion exceeds this, the fix is a DELAYF on each RXD and RX_CTL input set to the shortfall in 25 ps steps. That moves the data later and trades setup margin for hold.

Without the PHY's clock delay the data change within 0.5 ns of the clock edge, and the setup margin is negative by 0.786 ns. A DELAYF on the data does not help there, so the PHY's RX delay must be enabled (by strap or register), or the board must delay RXC by about 2 ns.

.. begin rgmii_rx

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - A-1
     - B-1
     - Source
   * - data pad to IDDRX1F D, min
     - 0.907
     - 0.907
     - SDF and Trellis
   * - data pad to IDDRX1F D, max
     - 0.990
     - 0.990
     - SDF and Trellis
   * - RXC pad to IDDRX1F clock, min
     - 1.107
     - 1.107
     - SDF and Trellis
   * - RXC pad to IDDRX1F clock, max
     - 1.190
     - 1.190
     - SDF and Trellis
   * - IDDRX1F setup
     - 0.353
     - 0.353
     - Trellis speed 7
   * - IDDRX1F hold
     - 0.215
     - 0.215
     - Trellis speed 7
   * - data later than clock at the cell, max
     - -0.117
     - -0.117
     - SDF and Trellis
   * - clock later than data at the cell, max
     - 0.283
     - 0.283
     - SDF and Trellis
   * - clock-tree insertion that the hold margin absorbs
     - 0.652
     - 0.652
     - SDF and Trellis
   * - setup, PHY clock delay on
     - 1.200 - 0.050 + 0.117 - 0.353 = 0.914
     - 1.200 - 0.050 + 0.117 - 0.353 = 0.914
     - margin
   * - hold, PHY clock delay on
     - 1.200 - 0.050 - 0.283 - 0.215 = 0.652
     - 1.200 - 0.050 - 0.283 - 0.215 = 0.652
     - margin
   * - setup, PHY clock delay off (alternative)
     - -0.500 - 0.050 + 0.117 - 0.353 = -0.786 **negative**
     - -0.500 - 0.050 + 0.117 - 0.353 = -0.786 **negative**
     - margin
   * - hold, PHY clock delay off (alternative)
     - 3.600 - 0.500 - 0.050 - 0.283 - 0.215 = 2.552
     - 3.600 - 0.500 - 0.050 - 0.283 - 0.215 = 2.552
     - margin

.. end rgmii_rx

RGMII transmit
--------------

TXD and TX_CTL leave output DDR cells on ``clk_tx`` (crystal PLL CLKOP), and TXC leaves an output DDR cell on ``clk_txc`` (CLKOS). CLKOS is one 2 ns VCO period behind CLKOP, so TXC reaches the pins 2 ns after the data it clocks and 2 ns before the next change. Both paths use the same cells and buffer type, so the skew at the pins is the 90 degree phase within the spread of the LVCMOS25 buffers. The PHY must have its TX clock delay turned off, and then needs 1.0 ns of setup and hold at its pins.

With the PHY's TX delay on, the PHY expects TXC within 0.5 ns of the data and adds its own 2 ns, and the margin is -1.557 ns. If the PHY must run that way, ``clk_txc`` moves to ``CLKOS_CPHASE`` = 1 (0 degrees), which gives an edge-aligned TXC.

.. begin rgmii_tx

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - A-1
     - B-1
     - Source
   * - PLL output to TXD and TX_CTL pads, min
     - 2.952
     - 2.952
     - SDF and Trellis
   * - PLL output to TXD and TX_CTL pads, max
     - 2.959
     - 2.959
     - SDF and Trellis
   * - PLL output to TXC pad, min (90 degree clock)
     - 4.952
     - 4.952
     - SDF and Trellis
   * - PLL output to TXC pad, max (90 degree clock)
     - 4.959
     - 4.959
     - SDF and Trellis
   * - TXC phase from the PLL (CLKOS against CLKOP)
     - 2.000
     - 2.000
     - RTL and clocks
   * - TXC after data at the pins, min
     - 1.993
     - 1.993
     - SDF and Trellis
   * - TXC before the next data change, min
     - 1.993
     - 1.993
     - SDF and Trellis
   * - setup at the PHY, its TX delay off
     - 1.993 - 0.050 - 0.100 - 1.000 = 0.843
     - 1.993 - 0.050 - 0.100 - 1.000 = 0.843
     - margin
   * - hold at the PHY, its TX delay off
     - 1.993 - 0.050 - 0.100 - 1.000 = 0.843
     - 1.993 - 0.050 - 0.100 - 1.000 = 0.843
     - margin
   * - skew at the PHY, its TX delay on (within 0.5 ns) (alternative)
     - 0.500 - 2.007 - 0.050 = -1.557 **negative**
     - 0.500 - 2.007 - 0.050 = -1.557 **negative**
     - margin

.. end rgmii_tx

MDIO
----

MDC and MDIO are driven from fabric flip-flops in ``clk_ctrl`` (``awg_mdio.sv``), so their delays depend on placement and differ between the variants. MDC has a period of 24 cycles (480 ns), is high for 11 cycles and low for 13. MDIO changes one cycle after MDC falls, 12 cycles before the next rising edge. In a read the pin is taken by the synchronizer two cycles before the rising edge of MDC that ends the bit, 22 cycles after the rising edge from which the PHY drives it, and the PHY may take up to 300 ns. Every timing margin is over 40 ns.

At fcfdcc3 the tristate control of the MDIO pad was a constant, so the pad drove MDIO at all times and a PHY could never answer a read. The top-level synthesis had elaborated ``BB`` from the Yosys ECP5 simulation model of ``TRELLIS_IO``, whose test of ``T`` against high impedance folds to a constant. The flow now keeps ``BB`` a black box in the top-level read, so synthesis maps it to a ``TRELLIS_IO`` (``u_mdio``) with its ``T`` input driven, and the top-level stage fails if it finds a ``$_TBUF_`` or no ``TRELLIS_IO``. The script checks that the enable is not a constant.

.. begin mdio

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - A-1
     - B-1
     - Source
   * - clk_ctrl flip-flop to MDC pad, min
     - 4.994
     - 4.994
     - SDF and Trellis
   * - clk_ctrl flip-flop to MDC pad, max
     - 5.616
     - 5.616
     - SDF and Trellis
   * - clk_ctrl flip-flop to MDIO pad (data and enable), min
     - 5.062
     - 5.382
     - SDF and Trellis
   * - clk_ctrl flip-flop to MDIO pad (data and enable), max
     - 6.610
     - 7.032
     - SDF and Trellis
   * - MDIO pad to synchronizer, min
     - 3.228
     - 3.180
     - SDF and Trellis
   * - MDIO pad to synchronizer, max
     - 3.746
     - 3.708
     - SDF and Trellis
   * - synchronizer flip-flop setup
     - 0.000
     - 0.000
     - routed SDF
   * - synchronizer flip-flop hold
     - 0.268
     - 0.268
     - routed SDF
   * - clk_ctrl period
     - 20.000
     - 20.000
     - RTL and clocks
   * - MDC period, 24 cycles
     - 480.000 - 400.000 = 80.000
     - 480.000 - 400.000 = 80.000
     - margin
   * - MDC high, 11 cycles
     - 220.000 - 0.622 - 160.000 = 59.378
     - 220.000 - 0.622 - 160.000 = 59.378
     - margin
   * - write setup at the PHY, 12 cycles
     - 240.000 + 4.994 - 6.610 - 1.000 - 10.000 = 227.384
     - 240.000 + 4.994 - 7.032 - 1.000 - 10.000 = 226.962
     - margin
   * - write hold at the PHY, 12 cycles
     - 240.000 + 5.062 - 5.616 - 1.000 - 10.000 = 228.446
     - 240.000 + 5.382 - 5.616 - 1.000 - 10.000 = 228.766
     - margin
   * - read setup, sampled 22 cycles after MDC rose
     - 440.000 - 5.616 - 2.000 - 300.000 - 3.746 - 0.000 = 128.638
     - 440.000 - 5.616 - 2.000 - 300.000 - 3.708 - 0.000 = 128.676
     - margin
   * - read hold, next MDC rise 2 cycles later
     - 40.000 + 4.994 + 3.228 - 0.268 = 47.954
     - 40.000 + 4.994 + 3.180 - 0.268 = 47.906
     - margin

.. end mdio

DAC
---

Each lane's 14 data bits and its clock leave output DDR cells on ``clk_sample`` in the same bank. The data change at the rising edge of ``clk_sample``, and ``dac_clk`` (D0 = 0, D1 = 1) rises at its falling edge, half a period later. The DAC takes its data at the rising edge of its clock, so the setup time is the first half period and the hold time is the second, each less the clock-to-data spread at the pins and the trace mismatch.

The reference PLL divides its VCO by 5 for CLKOP, an odd divider, and we allow a duty cycle of 40/60 for it, which leaves 3.2 ns for the shorter half. The setup margin of 0.466 ns is the smallest positive figure in this note. The script allows the full spread of the LVCMOS33 buffer (0.534 ns) between the clock and data pins of one lane, which will not occur on one die, so the real margin is larger. If a DAC with a longer setup time is fitted, the DAC clock can be taken from a later phase of the reference PLL, which needs its own clock select for the fallback.

.. begin dac

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - A-1
     - B-1
     - Source
   * - clk_sample clock pin to pad (ODDRX1F, LVCMOS33), min
     - 2.864
     - 2.864
     - SDF and Trellis
   * - clk_sample clock pin to pad (ODDRX1F, LVCMOS33), max
     - 3.398
     - 3.398
     - SDF and Trellis
   * - dac_clk pad minus data pad, same edge, min over 112 bits
     - -0.534
     - -0.534
     - SDF and Trellis
   * - dac_clk pad minus data pad, same edge, max over 112 bits
     - 0.534
     - 0.534
     - SDF and Trellis
   * - setup at the DAC
     - 3.200 - 0.534 - 0.100 - 0.100 - 2.000 = 0.466
     - 3.200 - 0.534 - 0.100 - 0.100 - 2.000 = 0.466
     - margin
   * - hold at the DAC
     - 3.200 - 0.534 - 0.100 - 0.100 - 1.500 = 0.966
     - 3.200 - 0.534 - 0.100 - 0.100 - 1.500 = 0.966
     - margin

.. end dac

ADC
---

The encode clocks are made by output DDR cells on ``clk_sample`` from a toggle, so they run at 62.5 MHz and rise at every second rising edge of ``clk_sample``. The data and overrange bits are taken by input DDR cells on the same clock. With the cell models of ``tb/prims`` the cycle that ``adc_phase`` marks holds the pin sampled at the ``clk_sample`` edge that raises the encode clock. The word on the pins at that edge was started by the encode edge 16 ns before it and changes 6.3 to 11.5 ns after it at the cell, so the capture is far from both changes.

The budget follows one conversion from the encode edge, through the FPGA's output path and the trace, the ADC's clock to data of 2 to 6 ns, the trace back and the input path, to the next capture edge. The 3 ns that ``doc/pins.rst`` assumes for the ADC lies inside that range.

.. begin adc

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - A-1
     - B-1
     - Source
   * - clk_sample tree to adc_enc pad, min
     - 2.864
     - 2.864
     - SDF and Trellis
   * - clk_sample tree to adc_enc pad, max
     - 3.398
     - 3.398
     - SDF and Trellis
   * - data pad to IDDRX1F D, min
     - 1.006
     - 1.006
     - SDF and Trellis
   * - data pad to IDDRX1F D, max
     - 1.105
     - 1.105
     - SDF and Trellis
   * - clk_sample tree to IDDRX1F clock, min
     - 0.000
     - 0.000
     - SDF and Trellis
   * - clk_sample tree to IDDRX1F clock, max
     - 0.000
     - 0.000
     - SDF and Trellis
   * - IDDRX1F setup
     - 0.353
     - 0.353
     - Trellis speed 7
   * - IDDRX1F hold
     - 0.215
     - 0.215
     - Trellis speed 7
   * - data change at the cell after the capture edge, min
     - 6.270
     - 6.270
     - SDF and Trellis
   * - data change at the cell after the capture edge, max
     - 11.503
     - 11.503
     - SDF and Trellis
   * - setup, capture 16 ns after the launching encode edge
     - 16.000 - 11.503 - 0.100 - 0.353 = 4.044
     - 16.000 - 11.503 - 0.100 - 0.353 = 4.044
     - margin
   * - hold, at the edge that raises the encode clock
     - 6.270 - 0.100 - 0.215 = 5.955
     - 6.270 - 0.100 - 0.215 = 5.955
     - margin

.. end adc

Trigger between two units
-------------------------

Two units share the 10 MHz reference and one trigger pair. The master's ``trig_out`` (output DDR cell on ``clk_sample``, LVDS) reaches the slave's ``trig_in``, which passes a DELAYF and an input DDR cell on ``clk_sample``. The slave repeats the synchronized trigger on its own ``trig_out``, and in a ring of two units that brings it back to the master in the same way. The pair runs from the FPGA's own LVDS buffers to the cable with no external driver or receiver, so the Trellis LVDS buffer figures cover both ends. Both units run the same image on the same reference, so their clock insertions cancel to within the spread of the PLL feedback route, and only the reference cables, the trigger cable and the pad paths are left.

The trigger is taken on both edges, so only its arrival modulo the 4 ns half period matters. That also makes the budget the same in both lock phases of the reference PLL. For a reference-coherent trigger the arrival must keep the setup and hold window of the input DDR cell away from every edge, otherwise the edge that first sees it, and with it the half-sample shot start, changes from shot to shot. The cell's window and the clock uncertainty leave 3.232 ns of each half period.

With a 1 m cable at 5 ns/m the arrival lies 3.19 to 4.00 ns after a capture edge, and the setup margin to the next edge is -0.450 ns. A DELAYF of 94 taps (2.35 ns) moves the arrival to the middle of the half period and gives 1.2 ns either side. The setting depends on the cable, so it is made per installation in ``TRIG_CTRL`` 14:8, and the same budget holds for the return path from the slave. A cable that is longer or shorter by 0.4 m shifts the arrival by 2 ns, so every installation needs its own setting.

Feedback symbols
~~~~~~~~~~~~~~~~

From release 2.0 the pair also carries the feedback symbols of ``doc/spec.rst`` (Feedback branches), pulses of 4 cycles for 0 and 12 cycles for 1, and a slave repeats both samples of its input pair on ``trig_out`` (D0 the rising-edge sample, D1 the falling-edge sample). The decoder takes the line 2, 6, 8, 10 and 14 cycles after the clock edge that saw the rising edge, in the same half. The sample at 2 opens a symbol, the one at 8 is its bit, and the one at 14 confirms a start against the master's 16-cycle pulse.

A ring runs on one reference, and every unit has its DELAYF set as above, so an edge reaches each input cell between the hold side of one clock edge and the setup side of the next. It is captured from the setup time plus the clock uncertainty to a half period less the hold time and the uncertainty after its arrival. A sample reads high when the falling edge reaches the cell after the hold window of the sample's clock edge, and low when it arrives before the setup window. The cell's setup and hold then cancel, and a high sample keeps the pulse width less the sample point, a half period and the width change. Both edges of a pulse sit on a grid that stands still against every clock, so the cable and every capture move them by the same amount. A repeat changes a width by the assumed LVDS pulse-width distortion (1 ns) and the launch and arrival spreads of ``trig_out`` and ``trig_in`` between rising and falling edges, 1.210 ns in all. The decoding unit adds its own arrival spread, and the start pulse also carries the master's launch spread.

A feedback source that is not on the reference is captured at any phase by the first unit after it. That capture lies from the hold time plus the uncertainty before the arrival to a half period plus the setup time plus the uncertainty after it, and it changes the width once by that span (4.768 ns). The units after it are on the grid again. The start pulse comes from the master and does not carry this span.

These margins are judged, and a negative one fails ``make io-timing``. The figures are the same in all eight release runs of e0db3c9.

.. list-table::
   :header-rows: 1

   * - Margin (ns)
     - 1 repeat
     - 2 repeats
     - 3 repeats
   * - On the reference, opening sample and sample at 10
     - 10.788
     - 9.578
     - 8.368
   * - On the reference, start confirmation
     - 10.580
     - 9.370
     - 8.160
   * - On the reference, symbol 0 low at 6 and symbol 1 low at 14
     - 14.788
     - 13.578
     - 12.368
   * - On the reference, edge within the sender's 2 cycles
     - 10.788
     - 9.578
     - 8.368
   * - Source off the reference, opening sample and sample at 10
     - 6.020
     - 4.810
     - 3.600
   * - Source off the reference, symbol 0 low at 6 and symbol 1 low at 14
     - 10.020
     - 8.810
     - 7.600
   * - Source off the reference, edge within the sender's 2 cycles
     - 6.020
     - 4.810
     - 3.600

The bit at 8 keeps at least 19.600 ns in every case. A repeat moves a symbol's edge against the start pulse's edge by no more than the width change, and the deciding unit can see a shifted edge one capture edge later, so the sender's margin of 2 cycles (16 ns) must hold the width change, the span of an off-reference source and a half period.

We add the width changes of the repeats as the specification does. A slave whose arrival is clear of the window restores whole cycles, so the true change is smaller, but only while every edge keeps clear of the window. The DELAYF budget above covers the routed spreads and leaves 1.2 ns either side, and the 1 ns distortion is not part of it, so about 0.2 ns is left for the cable setting. The budget uses the nominal 4 ns half period. With the 40/60 duty that the DAC budget allows for the odd CLKOP divider, the longer half of 4.8 ns takes up to 0.8 ns off the margins on the reference and 1.6 ns off those of a source off the reference, which stay positive.

No common phase
^^^^^^^^^^^^^^^

This case is not an operating condition of a ring and its margins do not fail the run. It takes every capture to be unrelated to ``clk_sample``, as if no unit had its DELAYF set and no unit ran on the reference, and shows what the common reference buys. Each repeat then changes a width by the capture span, the two routed spreads and the distortion (5.978 ns), and moves an edge by 4.978 ns.

.. list-table::
   :header-rows: 1

   * - Margin (ns), no common phase
     - 1 repeat
     - 2 repeats
     - 3 repeats
   * - Opening sample and sample at 10
     - 5.252
     - **-0.726**
     - **-6.704**
   * - Start confirmation
     - 5.044
     - **-0.934**
     - **-6.912**
   * - Edge within the sender's 2 cycles
     - 10.252
     - 5.274
     - 0.296

Without a common phase a ring would hold one repeat.

``python3 scripts/io_timing.py --self-test`` runs the symbol arithmetic with a 4 ns half period, no routed spreads and 1 ns of distortion, once with an ideal cell and once with 0.5 ns of setup and hold, and compares 22 margins with their hand values. With no common phase it gives 2 ns at the opening sample for two repeats and -3 ns for three.

.. begin trigger

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - A-1
     - B-1
     - Source
   * - reference pad to trig_out pad (ODDRX1F, LVDS), min
     - 2.436
     - 2.436
     - SDF and Trellis
   * - reference pad to trig_out pad (ODDRX1F, LVDS), max
     - 2.644
     - 2.644
     - SDF and Trellis
   * - trig_in pad to IDDRX1F D through DELAYF at 0 taps, min
     - 0.615
     - 0.615
     - SDF and Trellis
   * - trig_in pad to IDDRX1F D through DELAYF at 0 taps, max
     - 0.617
     - 0.617
     - SDF and Trellis
   * - reference pad to IDDRX1F clock, min
     - 0.464
     - 0.464
     - SDF and Trellis
   * - reference pad to IDDRX1F clock, max
     - 0.666
     - 0.666
     - SDF and Trellis
   * - IDDRX1F setup
     - 0.353
     - 0.353
     - Trellis speed 7
   * - IDDRX1F hold
     - 0.215
     - 0.215
     - Trellis speed 7
   * - unit to unit, edge to arrival at the cell, min
     - 7.185
     - 7.185
     - SDF and Trellis
   * - unit to unit, edge to arrival at the cell, max
     - 7.997
     - 7.997
     - SDF and Trellis
   * - arrival after the last capture edge, min
     - 3.185
     - 3.185
     - SDF and Trellis
   * - arrival after the last capture edge, max
     - 3.997
     - 3.997
     - SDF and Trellis
   * - DELAYF setting for this cable (taps)
     - 94.000
     - 94.000
     - SDF and Trellis
   * - window left for the arrival per half period
     - 3.232
     - 3.232
     - SDF and Trellis
   * - trig_out launch spread, rising against falling edge
     - 0.208
     - 0.208
     - SDF and Trellis
   * - trig_in arrival spread, rising against falling edge
     - 0.002
     - 0.002
     - SDF and Trellis
   * - width change per repeat on the reference
     - 1.210
     - 1.210
     - SDF and Trellis
   * - capture span of an edge off the reference
     - 4.768
     - 4.768
     - SDF and Trellis
   * - edge shift per repeat with no common phase
     - 4.978
     - 4.978
     - SDF and Trellis
   * - setup to the next capture edge, DELAYF 0 (alternative)
     - 4.000 - 3.997 - 0.353 - 0.100 = -0.450 **negative**
     - 4.000 - 3.997 - 0.353 - 0.100 = -0.450 **negative**
     - margin
   * - hold after the last capture edge, DELAYF 0 (alternative)
     - 3.185 - 0.215 - 0.100 = 2.870
     - 3.185 - 0.215 - 0.100 = 2.870
     - margin
   * - setup with that setting
     - 4.000 - 2.347 - 0.353 - 0.100 = 1.200
     - 4.000 - 2.347 - 0.353 - 0.100 = 1.200
     - margin
   * - hold with that setting
     - 1.535 - 0.215 - 0.100 = 1.220
     - 1.535 - 0.215 - 0.100 = 1.220
     - margin
   * - 1 repeat, source on the reference, symbol 0 high at 2 (opening sample)
     - 32.000 - 1.212 - 16.000 - 3.685 - 0.215 - 0.100 = 10.788
     - 32.000 - 1.212 - 16.000 - 3.685 - 0.215 - 0.100 = 10.788
     - margin
   * - 1 repeat, source on the reference, symbol 1 high at 10
     - 96.000 - 1.212 - 80.000 - 3.685 - 0.215 - 0.100 = 10.788
     - 96.000 - 1.212 - 80.000 - 3.685 - 0.215 - 0.100 = 10.788
     - margin
   * - 1 repeat, source on the reference, symbol 1 high at 8 (bit)
     - 96.000 - 1.212 - 64.000 - 3.685 - 0.215 - 0.100 = 26.788
     - 96.000 - 1.212 - 64.000 - 3.685 - 0.215 - 0.100 = 26.788
     - margin
   * - 1 repeat, source on the reference, symbol 0 low at 8 (bit)
     - 64.000 + 0.453 - 0.353 - 0.100 - 32.000 - 1.212 = 30.788
     - 64.000 + 0.453 - 0.353 - 0.100 - 32.000 - 1.212 = 30.788
     - margin
   * - 1 repeat, source on the reference, symbol 0 low at 6
     - 48.000 + 0.453 - 0.353 - 0.100 - 32.000 - 1.212 = 14.788
     - 48.000 + 0.453 - 0.353 - 0.100 - 32.000 - 1.212 = 14.788
     - margin
   * - 1 repeat, source on the reference, symbol 1 low at 14 (no start from a symbol)
     - 112.000 + 0.453 - 0.353 - 0.100 - 96.000 - 1.212 = 14.788
     - 112.000 + 0.453 - 0.353 - 0.100 - 96.000 - 1.212 = 14.788
     - margin
   * - 1 repeat, start pulse high at 14 (start confirmation)
     - 128.000 - 1.420 - 112.000 - 3.685 - 0.215 - 0.100 = 10.580
     - 128.000 - 1.420 - 112.000 - 3.685 - 0.215 - 0.100 = 10.580
     - margin
   * - 1 repeat, source on the reference, symbol edge within the 2-cycle sender's margin
     - 16.000 - 1.212 - 4.000 = 10.788
     - 16.000 - 1.212 - 4.000 = 10.788
     - margin
   * - 2 repeats, source on the reference, symbol 0 high at 2 (opening sample)
     - 32.000 - 2.422 - 16.000 - 3.685 - 0.215 - 0.100 = 9.578
     - 32.000 - 2.422 - 16.000 - 3.685 - 0.215 - 0.100 = 9.578
     - margin
   * - 2 repeats, source on the reference, symbol 1 high at 10
     - 96.000 - 2.422 - 80.000 - 3.685 - 0.215 - 0.100 = 9.578
     - 96.000 - 2.422 - 80.000 - 3.685 - 0.215 - 0.100 = 9.578
     - margin
   * - 2 repeats, source on the reference, symbol 1 high at 8 (bit)
     - 96.000 - 2.422 - 64.000 - 3.685 - 0.215 - 0.100 = 25.578
     - 96.000 - 2.422 - 64.000 - 3.685 - 0.215 - 0.100 = 25.578
     - margin
   * - 2 repeats, source on the reference, symbol 0 low at 8 (bit)
     - 64.000 + 0.453 - 0.353 - 0.100 - 32.000 - 2.422 = 29.578
     - 64.000 + 0.453 - 0.353 - 0.100 - 32.000 - 2.422 = 29.578
     - margin
   * - 2 repeats, source on the reference, symbol 0 low at 6
     - 48.000 + 0.453 - 0.353 - 0.100 - 32.000 - 2.422 = 13.578
     - 48.000 + 0.453 - 0.353 - 0.100 - 32.000 - 2.422 = 13.578
     - margin
   * - 2 repeats, source on the reference, symbol 1 low at 14 (no start from a symbol)
     - 112.000 + 0.453 - 0.353 - 0.100 - 96.000 - 2.422 = 13.578
     - 112.000 + 0.453 - 0.353 - 0.100 - 96.000 - 2.422 = 13.578
     - margin
   * - 2 repeats, start pulse high at 14 (start confirmation)
     - 128.000 - 2.630 - 112.000 - 3.685 - 0.215 - 0.100 = 9.370
     - 128.000 - 2.630 - 112.000 - 3.685 - 0.215 - 0.100 = 9.370
     - margin
   * - 2 repeats, source on the reference, symbol edge within the 2-cycle sender's margin
     - 16.000 - 2.422 - 4.000 = 9.578
     - 16.000 - 2.422 - 4.000 = 9.578
     - margin
   * - 3 repeats, source on the reference, symbol 0 high at 2 (opening sample)
     - 32.000 - 3.632 - 16.000 - 3.685 - 0.215 - 0.100 = 8.368
     - 32.000 - 3.632 - 16.000 - 3.685 - 0.215 - 0.100 = 8.368
     - margin
   * - 3 repeats, source on the reference, symbol 1 high at 10
     - 96.000 - 3.632 - 80.000 - 3.685 - 0.215 - 0.100 = 8.368
     - 96.000 - 3.632 - 80.000 - 3.685 - 0.215 - 0.100 = 8.368
     - margin
   * - 3 repeats, source on the reference, symbol 1 high at 8 (bit)
     - 96.000 - 3.632 - 64.000 - 3.685 - 0.215 - 0.100 = 24.368
     - 96.000 - 3.632 - 64.000 - 3.685 - 0.215 - 0.100 = 24.368
     - margin
   * - 3 repeats, source on the reference, symbol 0 low at 8 (bit)
     - 64.000 + 0.453 - 0.353 - 0.100 - 32.000 - 3.632 = 28.368
     - 64.000 + 0.453 - 0.353 - 0.100 - 32.000 - 3.632 = 28.368
     - margin
   * - 3 repeats, source on the reference, symbol 0 low at 6
     - 48.000 + 0.453 - 0.353 - 0.100 - 32.000 - 3.632 = 12.368
     - 48.000 + 0.453 - 0.353 - 0.100 - 32.000 - 3.632 = 12.368
     - margin
   * - 3 repeats, source on the reference, symbol 1 low at 14 (no start from a symbol)
     - 112.000 + 0.453 - 0.353 - 0.100 - 96.000 - 3.632 = 12.368
     - 112.000 + 0.453 - 0.353 - 0.100 - 96.000 - 3.632 = 12.368
     - margin
   * - 3 repeats, start pulse high at 14 (start confirmation)
     - 128.000 - 3.840 - 112.000 - 3.685 - 0.215 - 0.100 = 8.160
     - 128.000 - 3.840 - 112.000 - 3.685 - 0.215 - 0.100 = 8.160
     - margin
   * - 3 repeats, source on the reference, symbol edge within the 2-cycle sender's margin
     - 16.000 - 3.632 - 4.000 = 8.368
     - 16.000 - 3.632 - 4.000 = 8.368
     - margin
   * - 1 repeat, source off the reference, symbol 0 high at 2 (opening sample)
     - 32.000 - 5.980 - 16.000 - 3.685 - 0.215 - 0.100 = 6.020
     - 32.000 - 5.980 - 16.000 - 3.685 - 0.215 - 0.100 = 6.020
     - margin
   * - 1 repeat, source off the reference, symbol 1 high at 10
     - 96.000 - 5.980 - 80.000 - 3.685 - 0.215 - 0.100 = 6.020
     - 96.000 - 5.980 - 80.000 - 3.685 - 0.215 - 0.100 = 6.020
     - margin
   * - 1 repeat, source off the reference, symbol 1 high at 8 (bit)
     - 96.000 - 5.980 - 64.000 - 3.685 - 0.215 - 0.100 = 22.020
     - 96.000 - 5.980 - 64.000 - 3.685 - 0.215 - 0.100 = 22.020
     - margin
   * - 1 repeat, source off the reference, symbol 0 low at 8 (bit)
     - 64.000 + 0.453 - 0.353 - 0.100 - 32.000 - 5.980 = 26.020
     - 64.000 + 0.453 - 0.353 - 0.100 - 32.000 - 5.980 = 26.020
     - margin
   * - 1 repeat, source off the reference, symbol 0 low at 6
     - 48.000 + 0.453 - 0.353 - 0.100 - 32.000 - 5.980 = 10.020
     - 48.000 + 0.453 - 0.353 - 0.100 - 32.000 - 5.980 = 10.020
     - margin
   * - 1 repeat, source off the reference, symbol 1 low at 14 (no start from a symbol)
     - 112.000 + 0.453 - 0.353 - 0.100 - 96.000 - 5.980 = 10.020
     - 112.000 + 0.453 - 0.353 - 0.100 - 96.000 - 5.980 = 10.020
     - margin
   * - 1 repeat, source off the reference, symbol edge within the 2-cycle sender's margin
     - 16.000 - 5.980 - 4.000 = 6.020
     - 16.000 - 5.980 - 4.000 = 6.020
     - margin
   * - 2 repeats, source off the reference, symbol 0 high at 2 (opening sample)
     - 32.000 - 7.190 - 16.000 - 3.685 - 0.215 - 0.100 = 4.810
     - 32.000 - 7.190 - 16.000 - 3.685 - 0.215 - 0.100 = 4.810
     - margin
   * - 2 repeats, source off the reference, symbol 1 high at 10
     - 96.000 - 7.190 - 80.000 - 3.685 - 0.215 - 0.100 = 4.810
     - 96.000 - 7.190 - 80.000 - 3.685 - 0.215 - 0.100 = 4.810
     - margin
   * - 2 repeats, source off the reference, symbol 1 high at 8 (bit)
     - 96.000 - 7.190 - 64.000 - 3.685 - 0.215 - 0.100 = 20.810
     - 96.000 - 7.190 - 64.000 - 3.685 - 0.215 - 0.100 = 20.810
     - margin
   * - 2 repeats, source off the reference, symbol 0 low at 8 (bit)
     - 64.000 + 0.453 - 0.353 - 0.100 - 32.000 - 7.190 = 24.810
     - 64.000 + 0.453 - 0.353 - 0.100 - 32.000 - 7.190 = 24.810
     - margin
   * - 2 repeats, source off the reference, symbol 0 low at 6
     - 48.000 + 0.453 - 0.353 - 0.100 - 32.000 - 7.190 = 8.810
     - 48.000 + 0.453 - 0.353 - 0.100 - 32.000 - 7.190 = 8.810
     - margin
   * - 2 repeats, source off the reference, symbol 1 low at 14 (no start from a symbol)
     - 112.000 + 0.453 - 0.353 - 0.100 - 96.000 - 7.190 = 8.810
     - 112.000 + 0.453 - 0.353 - 0.100 - 96.000 - 7.190 = 8.810
     - margin
   * - 2 repeats, source off the reference, symbol edge within the 2-cycle sender's margin
     - 16.000 - 7.190 - 4.000 = 4.810
     - 16.000 - 7.190 - 4.000 = 4.810
     - margin
   * - 3 repeats, source off the reference, symbol 0 high at 2 (opening sample)
     - 32.000 - 8.400 - 16.000 - 3.685 - 0.215 - 0.100 = 3.600
     - 32.000 - 8.400 - 16.000 - 3.685 - 0.215 - 0.100 = 3.600
     - margin
   * - 3 repeats, source off the reference, symbol 1 high at 10
     - 96.000 - 8.400 - 80.000 - 3.685 - 0.215 - 0.100 = 3.600
     - 96.000 - 8.400 - 80.000 - 3.685 - 0.215 - 0.100 = 3.600
     - margin
   * - 3 repeats, source off the reference, symbol 1 high at 8 (bit)
     - 96.000 - 8.400 - 64.000 - 3.685 - 0.215 - 0.100 = 19.600
     - 96.000 - 8.400 - 64.000 - 3.685 - 0.215 - 0.100 = 19.600
     - margin
   * - 3 repeats, source off the reference, symbol 0 low at 8 (bit)
     - 64.000 + 0.453 - 0.353 - 0.100 - 32.000 - 8.400 = 23.600
     - 64.000 + 0.453 - 0.353 - 0.100 - 32.000 - 8.400 = 23.600
     - margin
   * - 3 repeats, source off the reference, symbol 0 low at 6
     - 48.000 + 0.453 - 0.353 - 0.100 - 32.000 - 8.400 = 7.600
     - 48.000 + 0.453 - 0.353 - 0.100 - 32.000 - 8.400 = 7.600
     - margin
   * - 3 repeats, source off the reference, symbol 1 low at 14 (no start from a symbol)
     - 112.000 + 0.453 - 0.353 - 0.100 - 96.000 - 8.400 = 7.600
     - 112.000 + 0.453 - 0.353 - 0.100 - 96.000 - 8.400 = 7.600
     - margin
   * - 3 repeats, source off the reference, symbol edge within the 2-cycle sender's margin
     - 16.000 - 8.400 - 4.000 = 3.600
     - 16.000 - 8.400 - 4.000 = 3.600
     - margin
   * - 1 repeat, no common phase (information), symbol 0 high at 2 (opening sample) (alternative)
     - 32.000 - 5.980 - 16.000 - 4.453 - 0.215 - 0.100 = 5.252
     - 32.000 - 5.980 - 16.000 - 4.453 - 0.215 - 0.100 = 5.252
     - margin
   * - 1 repeat, no common phase (information), start pulse high at 14 (start confirmation) (alternative)
     - 128.000 - 6.188 - 112.000 - 4.453 - 0.215 - 0.100 = 5.044
     - 128.000 - 6.188 - 112.000 - 4.453 - 0.215 - 0.100 = 5.044
     - margin
   * - 1 repeat, no common phase (information), symbol edge within the 2-cycle sender's margin (alternative)
     - 16.000 - 4.978 - 0.768 - 0.002 = 10.252
     - 16.000 - 4.978 - 0.768 - 0.002 = 10.252
     - margin
   * - 2 repeats, no common phase (information), symbol 0 high at 2 (opening sample) (alternative)
     - 32.000 - 11.958 - 16.000 - 4.453 - 0.215 - 0.100 = -0.726 **negative**
     - 32.000 - 11.958 - 16.000 - 4.453 - 0.215 - 0.100 = -0.726 **negative**
     - margin
   * - 2 repeats, no common phase (information), start pulse high at 14 (start confirmation) (alternative)
     - 128.000 - 12.166 - 112.000 - 4.453 - 0.215 - 0.100 = -0.934 **negative**
     - 128.000 - 12.166 - 112.000 - 4.453 - 0.215 - 0.100 = -0.934 **negative**
     - margin
   * - 2 repeats, no common phase (information), symbol edge within the 2-cycle sender's margin (alternative)
     - 16.000 - 9.956 - 0.768 - 0.002 = 5.274
     - 16.000 - 9.956 - 0.768 - 0.002 = 5.274
     - margin
   * - 3 repeats, no common phase (information), symbol 0 high at 2 (opening sample) (alternative)
     - 32.000 - 17.936 - 16.000 - 4.453 - 0.215 - 0.100 = -6.704 **negative**
     - 32.000 - 17.936 - 16.000 - 4.453 - 0.215 - 0.100 = -6.704 **negative**
     - margin
   * - 3 repeats, no common phase (information), start pulse high at 14 (start confirmation) (alternative)
     - 128.000 - 18.144 - 112.000 - 4.453 - 0.215 - 0.100 = -6.912 **negative**
     - 128.000 - 18.144 - 112.000 - 4.453 - 0.215 - 0.100 = -6.912 **negative**
     - margin
   * - 3 repeats, no common phase (information), symbol edge within the 2-cycle sender's margin (alternative)
     - 16.000 - 14.934 - 0.768 - 0.002 = 0.296
     - 16.000 - 14.934 - 0.768 - 0.002 = 0.296
     - margin

.. end trigger

Markers and switch control
--------------------------

The markers leave output DDR cells on ``clk_sample`` in LVCMOS25, like the DAC data in LVCMOS33. They have no receiving clock, so their budget is their offset from the DAC data at the pins, which must stay within the shorter half sample so that a marker edge falls next to the sample it marks. The loopback switches (``loop_en``, ``loop_sel``) are driven from fabric flip-flops. They change only between shots, and the calibration discards the first 8.2 us after ``shot_start`` (``doc/loopback.rst``), which leaves about 6 us for the switches to settle.

.. begin markers

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - A-1
     - B-1
     - Source
   * - clk_sample tree to marker pads (ODDRX1F, LVCMOS25), min
     - 2.802
     - 2.802
     - SDF and Trellis
   * - clk_sample tree to marker pads (ODDRX1F, LVCMOS25), max
     - 2.809
     - 2.809
     - SDF and Trellis
   * - marker pad minus DAC data pad, min
     - -0.596
     - -0.596
     - SDF and Trellis
   * - marker pad minus DAC data pad, max
     - -0.055
     - -0.055
     - SDF and Trellis
   * - clk_sample flip-flop to loop_en and loop_sel pads, max
     - 6.404
     - 6.115
     - SDF and Trellis
   * - marker skew to the DAC data, within half a sample
     - 3.200 - 0.596 = 2.604
     - 3.200 - 0.596 = 2.604
     - margin
   * - switch settling before the first kept DDC output
     - 6000.000 - 6.404 - 1000.000 = 4993.596
     - 6000.000 - 6.115 - 1000.000 = 4993.885
     - margin

.. end markers

Reference and crystal
---------------------

The 10 MHz reference (W2) and the 25 MHz crystal (C2) enter on the dedicated PLL input pins and reach CLKI over a fixed 0.25 ns route. Each PLL lines up its CLKFB pin with CLKI, so its outputs lead the input by the CLKOP to CLKFB route, and the table gives the delay from the pad to the PLL output edge. The limits of the PLL input and the figures of the two sources are assumed, because neither nextpnr nor Trellis holds them. The reference PLL runs at a 5 MHz phase detector, below 20 MHz, where the tolerated input jitter is given as an absolute time rather than a fraction of the period.

.. begin clocks

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - A-1
     - B-1
     - Source
   * - ref_10m pad to PADDI (LVCMOS25), max
     - 0.940
     - 0.940
     - Trellis speed 7
   * - ref_10m PADDI to u_pll_ref CLKI, max
     - 0.250
     - 0.250
     - SDF and Trellis
   * - u_pll_ref CLKOP to CLKFB feedback, min
     - 0.674
     - 0.674
     - SDF and Trellis
   * - u_pll_ref CLKOP to CLKFB feedback, max
     - 0.793
     - 0.793
     - SDF and Trellis
   * - ref_10m pad to PLL output, min (output leads by the feedback)
     - 0.314
     - 0.314
     - SDF and Trellis
   * - ref_10m pad to PLL output, max
     - 0.516
     - 0.516
     - SDF and Trellis
   * - clk_25m pad to PADDI (LVCMOS25), max
     - 0.940
     - 0.940
     - Trellis speed 7
   * - clk_25m PADDI to u_pll_xtal CLKI, max
     - 0.250
     - 0.250
     - SDF and Trellis
   * - u_pll_xtal CLKOP to CLKFB feedback, min
     - 0.640
     - 0.640
     - SDF and Trellis
   * - u_pll_xtal CLKOP to CLKFB feedback, max
     - 0.786
     - 0.786
     - SDF and Trellis
   * - clk_25m pad to PLL output, min (output leads by the feedback)
     - 0.321
     - 0.321
     - SDF and Trellis
   * - clk_25m pad to PLL output, max
     - 0.550
     - 0.550
     - SDF and Trellis
   * - ref_10m frequency above the PLL minimum (MHz)
     - 10.000 - 8.000 = 2.000
     - 10.000 - 8.000 = 2.000
     - margin
   * - ref_10m frequency below the PLL maximum (MHz)
     - 400.000 - 10.000 = 390.000
     - 400.000 - 10.000 = 390.000
     - margin
   * - ref_10m PFD above the minimum (MHz)
     - 5.000 - 3.125 = 1.875
     - 5.000 - 3.125 = 1.875
     - margin
   * - ref_10m jitter within the PLL tolerance
     - 1.000 - 0.050 = 0.950
     - 1.000 - 0.050 = 0.950
     - margin
   * - ref_10m duty cycle within the PLL limit (%)
     - 45.000 - 40.000 = 5.000
     - 45.000 - 40.000 = 5.000
     - margin
   * - clk_25m frequency above the PLL minimum (MHz)
     - 25.000 - 8.000 = 17.000
     - 25.000 - 8.000 = 17.000
     - margin
   * - clk_25m frequency below the PLL maximum (MHz)
     - 400.000 - 25.000 = 375.000
     - 400.000 - 25.000 = 375.000
     - margin
   * - clk_25m PFD above the minimum (MHz)
     - 25.000 - 3.125 = 21.875
     - 25.000 - 3.125 = 21.875
     - margin
   * - clk_25m jitter within the PLL tolerance
     - 1.000 - 0.050 = 0.950
     - 1.000 - 0.050 = 0.950
     - margin
   * - clk_25m duty cycle within the PLL limit (%)
     - 45.000 - 40.000 = 5.000
     - 45.000 - 40.000 = 5.000
     - margin

.. end clocks

Configuration flash
-------------------

The flash port runs in ``clk_ctrl`` from fabric flip-flops of ``awg_flash_spi``, so its delays depend on placement like those of MDIO. MCLK is a register toggled every cycle, so the flash clock has a 40 ns period and rises one ``clk_ctrl`` cycle after the edge that lowers chip select or changes MOSI. MOSI changes on the edge that drives MCLK low, which gives the flash one cycle of setup and one of hold. The flash shifts MISO out after the falling edge of MCLK, and ``miso_q`` takes the pin on the edge that drives MCLK low at the end of the bit, two cycles (a full flash clock period) after the edge that drove it low. The next bit leaves the flash only after that edge's own falling MCLK, so the hold margin is the whole clock path out and the data path back.

MCLK has no pad cell. The flip-flop drives the ``PADDO`` input of ``USRMCLK`` (nextpnr's name for ``USRMCLKI``), and the SDF ends there. Neither nextpnr nor Trellis gives the delay from ``USRMCLK`` to the MCLK pin, so it is assumed at 1 to 8 ns. The tightest margins say how much it may be instead. The MOSI hold margin of 8.805 ns (B) allows up to 16.8 ns, and the MISO setup margin of 14.370 ns allows up to 22.4 ns. A slower part moves the same margins, and the self-test shows that an output valid time of 30 ns makes the MISO setup negative.

These figures come from the locked release runs ``A-1`` and ``B-1`` of commit e93c6b6, the first release with the flash controller. The flash budget is rewritten on its own with::

    python3 scripts/io_timing.py build/pnr/A-1 build/pnr/B-1 --update doc/io_budgets.rst --blocks flash,assumed

.. begin flash

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - A-1
     - B-1
     - Source
   * - clk_ctrl flip-flop to USRMCLK input, min
     - 4.498
     - 4.815
     - SDF and Trellis
   * - clk_ctrl flip-flop to USRMCLK input, max
     - 5.476
     - 5.893
     - SDF and Trellis
   * - clk_ctrl flip-flop to flash_mosi pad, min
     - 6.143
     - 5.606
     - SDF and Trellis
   * - clk_ctrl flip-flop to flash_mosi pad, max
     - 7.642
     - 6.935
     - SDF and Trellis
   * - clk_ctrl flip-flop to flash_cs_n pad, min
     - 5.928
     - 5.888
     - SDF and Trellis
   * - clk_ctrl flip-flop to flash_cs_n pad, max
     - 7.375
     - 7.326
     - SDF and Trellis
   * - flash_miso pad to capture flip-flop, min
     - 3.922
     - 3.922
     - SDF and Trellis
   * - flash_miso pad to capture flip-flop, max
     - 4.650
     - 4.650
     - SDF and Trellis
   * - capture flip-flop setup
     - 0.000
     - 0.000
     - routed SDF
   * - capture flip-flop hold
     - 0.268
     - 0.268
     - routed SDF
   * - clk_ctrl period
     - 20.000
     - 20.000
     - RTL and clocks
   * - MOSI setup at the flash, 1 cycle
     - 20.000 + 5.598 - 7.642 - 0.400 - 0.100 - 2.000 = 15.456
     - 20.000 + 5.915 - 6.935 - 0.400 - 0.100 - 2.000 = 16.480
     - margin
   * - MOSI hold at the flash, 1 cycle
     - 20.000 + 6.143 + 0.100 - 13.876 - 0.100 - 3.000 = 9.267
     - 20.000 + 5.606 + 0.100 - 14.293 - 0.100 - 3.000 = 8.313
     - margin
   * - chip select setup to the first MCLK rise, 1 cycle
     - 20.000 + 5.598 - 7.375 - 0.400 - 0.100 - 5.000 = 12.723
     - 20.000 + 5.915 - 7.326 - 0.400 - 0.100 - 5.000 = 13.089
     - margin
   * - chip select hold after the last MCLK rise, 2 cycles
     - 40.000 + 5.928 + 0.100 - 13.876 - 0.100 - 5.000 = 27.052
     - 40.000 + 5.888 + 0.100 - 14.293 - 0.100 - 5.000 = 26.595
     - margin
   * - chip select high between transfers, 4 cycles
     - 80.000 - 1.447 - 50.000 = 28.553
     - 80.000 - 1.438 - 50.000 = 28.562
     - margin
   * - MCLK below the read clock limit (MHz)
     - 50.000 - 25.000 = 25.000
     - 50.000 - 25.000 = 25.000
     - margin
   * - MISO setup, taken 2 cycles after MCLK fell
     - 40.000 - 13.876 - 7.000 - 0.400 - 4.650 - 0.000 - 0.100 = 13.974
     - 40.000 - 14.293 - 7.000 - 0.400 - 4.650 - 0.000 - 0.100 = 13.557
     - margin
   * - MISO hold, next MCLK fall on the capture edge
     - 5.598 + 0.000 + 0.100 + 3.922 - 0.268 - 0.100 = 9.252
     - 5.915 + 0.000 + 0.100 + 3.922 - 0.268 - 0.100 = 9.569
     - margin

.. end flash

Assumed figures
---------------

Every figure below is assumed, in ns unless its basis gives another unit, and none is a measurement. The RGMII figures are those of the RGMII v2.0 timing specification and the MDIO figures those of IEEE 802.3 clause 22. The PLL input range is that of the ECP5 family data sheet (sysCLOCK PLL timing), and its jitter and duty limits are recalled from the same section and must be confirmed against it. The DAC and ADC figures are typical of 14-bit converters of their rate, and the board figures are estimates for the board plan.

.. begin assumed

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Basis
   * - ``rgmii_id_setup``
     - 1.2
     - PHY with its RX clock delay on, data valid before RXC at its pins (RGMII v2.0 TsetupT)
   * - ``rgmii_id_hold``
     - 1.2
     - the same, data valid after RXC (RGMII v2.0 TholdT)
   * - ``rgmii_skew``
     - 0.5
     - PHY without clock delay, data within this of the clock edge (RGMII v2.0 TskewT)
   * - ``rgmii_receiver_setup``
     - 1
     - PHY transmit input without internal delay (RGMII v2.0 TsetupR)
   * - ``rgmii_receiver_hold``
     - 1
     - the same (RGMII v2.0 TholdR)
   * - ``rgmii_half_period``
     - 3.6
     - RXC high or low time at 45 % duty (RGMII v2.0 duty cycle limit)
   * - ``rgmii_board_skew``
     - 0.05
     - RXC to RXD and TXC to TXD trace mismatch, length-matched routing
   * - ``clock_uncertainty``
     - 0.1
     - PLL output jitter and I/O clock skew, which the SDF gives as zero
   * - ``sample_half_period``
     - 3.2
     - shortest half period of clk_sample, 40/60 duty allowed for the odd CLKOP divider of 5
   * - ``dac_setup``
     - 2
     - dual 14-bit 125 MSPS CMOS-input DAC, data setup to its clock rising edge
   * - ``dac_hold``
     - 1.5
     - the same DAC, data hold after its clock rising edge
   * - ``dac_board_skew``
     - 0.1
     - DAC clock to data trace mismatch within a lane
   * - ``adc_tpd_min``
     - 2
     - 62.5 MSPS 14-bit CMOS-output ADC, encode rising edge to data change, minimum
   * - ``adc_tpd_max``
     - 6
     - the same, maximum (the 3 ns nominal of the pin plan lies inside)
   * - ``board_trace_min``
     - 0.2
     - FPGA to converter trace, one way, 30 mm of FR-4
   * - ``board_trace_max``
     - 0.5
     - FPGA to converter trace, one way, 75 mm of FR-4
   * - ``mdc_min_period``
     - 400
     - IEEE 802.3 clause 22 management interface, MDC period
   * - ``mdc_min_high``
     - 160
     - the same, MDC high and low time
   * - ``mdio_setup``
     - 10
     - the same, MDIO setup to MDC rising at the PHY
   * - ``mdio_hold``
     - 10
     - the same, MDIO hold after MDC rising at the PHY
   * - ``mdio_phy_delay``
     - 300
     - the same, PHY drive of MDIO after MDC rising, maximum
   * - ``mdio_board``
     - 1
     - MDC and MDIO traces, each way
   * - ``cable_per_metre``
     - 5
     - trigger cable, twisted pair at a velocity factor of about 0.67
   * - ``cable_length``
     - 1
     - trigger cable length between the two units, metres
   * - ``reference_skew``
     - 0.2
     - difference between the reference arrival at the two units, equal cables
   * - ``delayf_step``
     - 0.025
     - DELAYF step, ECP5 input delay cell, 128 steps
   * - ``switch_settle``
     - 1000
     - loopback analog switch turn-on and settling time
   * - ``switch_window``
     - 6000
     - time left for the switches to settle after shot_start, doc/loopback.rst
   * - ``pll_fin_min``
     - 8
     - ECP5 PLL input frequency, minimum, MHz (family data sheet, sysCLOCK PLL timing)
   * - ``pll_fin_max``
     - 400
     - ECP5 PLL input frequency, maximum, MHz (family data sheet, sysCLOCK PLL timing)
   * - ``pll_pfd_min``
     - 3.125
     - ECP5 PLL phase detector frequency, minimum, MHz (the limit that doc/pins.rst applies)
   * - ``pll_jitter_tolerance``
     - 1
     - ECP5 PLL input period jitter tolerated below a 20 MHz PFD, ns p-p (recalled from the family data sheet)
   * - ``pll_duty_min``
     - 40
     - ECP5 PLL input duty cycle, minimum, % (recalled from the family data sheet)
   * - ``reference_jitter``
     - 0.05
     - squared 10 MHz lab reference, period jitter p-p
   * - ``reference_duty``
     - 45
     - squared 10 MHz lab reference, worst duty cycle, %
   * - ``crystal_jitter``
     - 0.05
     - 25 MHz CMOS crystal oscillator, period jitter p-p
   * - ``crystal_duty``
     - 45
     - 25 MHz CMOS crystal oscillator, worst duty cycle, %
   * - ``usrmclk_min``
     - 1
     - USRMCLK input to the MCLK pad, minimum, estimate without a data sheet figure
   * - ``usrmclk_max``
     - 8
     - USRMCLK input to the MCLK pad, maximum, estimate without a data sheet figure
   * - ``flash_tv``
     - 7
     - flash clock low to output valid at 30 pF, maximum (part figure of doc/interface.rst)
   * - ``flash_tho``
     - 0
     - flash output hold after clock low, minimum (part figure of doc/interface.rst)
   * - ``flash_tsu``
     - 2
     - flash data in setup to clock rising, 128 Mbit serial NOR
   * - ``flash_th``
     - 3
     - flash data in hold after clock rising, the same part
   * - ``flash_tcss``
     - 5
     - flash chip select active setup to the first clock rising, the same part
   * - ``flash_tcsh``
     - 5
     - flash chip select active hold after the last clock rising, the same part
   * - ``flash_tshsl``
     - 50
     - flash chip select high between commands, after a program or erase, the same part
   * - ``flash_read_mhz``
     - 50
     - flash clock for the read data command (0x03), maximum, MHz (doc/interface.rst)
   * - ``flash_trace_min``
     - 0.1
     - FPGA to flash trace, one way, 15 mm of FR-4
   * - ``flash_trace_max``
     - 0.4
     - FPGA to flash trace, one way, 60 mm of FR-4
   * - ``lvds_pulse_distortion``
     - 1
     - pulse-width distortion of the LVDS receiver and driver of one repeating slave, estimate without a data sheet figure

.. end assumed

Gaps
----

- The clock-tree insertion and skew are not in the SDF. The RGMII receive hold margin must be checked against the data sheet's insertion figure, and the 0.1 ns uncertainty is an allowance.
- Trellis holds one delay per I/O standard. It does not separate the drive strengths and slew rates of ``constraints/awg.lpf``, and the slow-slew MDIO and switch pins are timed with the same buffer delay as the fast ones.
- The DELAYF step of 25 ps is assumed, and the delay of the cell at 0 taps is the 0.1 ns route that nextpnr gives it.
- The capture cycles of the ADC and trigger follow the cell models in ``tb/prims``. A different latency in the silicon's input DDR cell would move the ADC capture by one ``clk_sample`` cycle, to 8 ns after the encode edge, where it falls inside the data change.
- Trellis gives one setup and hold for the input DDR cell, against the rising edge. We apply it to the falling-edge capture (Q1) as well.
- No budget covers ``phy_rst_n``, ``status_led``, ``flash_wp_n``, ``flash_hold_n`` and ``reload_n``, which are static or, for ``reload_n``, fall once before a configuration.
- The delay of ``USRMCLK`` to the MCLK pin is assumed, and the flash figures are those of a typical 128 Mbit serial NOR part, to be confirmed against the fitted part.
