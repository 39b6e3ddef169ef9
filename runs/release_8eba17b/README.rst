Lock of the RTL of commit 8eba17b, replaced
===========================================

This lock and its eight locked runs all met, but they are not the release. After them the testbench showed that a crystal PLL unlock with the unit on the reference switched the DCSC 20 ns after the request of ``rst_sample``, which may rise up to 24 ns after it. That was mended in 173193f, and the lock and every full-size run were made again (``runs/release_173193f``). The figures below are kept because they decided the change of lock.

The RTL of 8eba17b mends two places where the design stopped a clock before the reset of its domain had risen on that clock's edges. Since release 3.1 every domain reset rises on the second or third edge of its own clock after the request, so a clock that stops at the request leaves its domain running out of reset when it comes back.

- A loss of reference edges raised ``sample_hold`` and ``ref_pll_rst`` on the same ``clk_ctrl`` edge. The PLL reset stopped ``CLKOP`` while the DCSC still selected it, so ``rst_sample`` stayed low through the hold, the DAC pins kept the shot's last code, and the DCSC switched to the crystal with the sample domain out of reset. The first crystal edges carried shot samples. ``ref_pll_rst`` now also needs ``clk_fallback`` (``rtl/shell/awg_clocks.sv``), so the PLL runs on without input through the hold, ``rst_sample`` rises on its edges and the switch is made in reset. The PLL is reset one ``clk_ctrl`` cycle after the DCSC has left it.
- ``phy_rst_n`` fell again one ``clk_ctrl`` cycle after every ``por_ctrl``, also at a crystal PLL unlock. A PHY in reset stops RXC, and ``clk_rx`` holds ``rst_rx`` and ``por_rx``, which clears the write pointers of the receive FIFOs. With RXC stopped first, the read sides were cleared and the write sides kept their pointers until RXC came back 10.5 ms later. ``phy_rst_n`` now powers up low, is released once and is never driven low again (``rtl/shell/host/awg_host.sv``).

The other places where a clock can stop or switch were checked against the same rule: the return to the reference (the hold runs on crystal edges), a loss during the return (the domain has been held since the hold began), the crystal PLL (no reset), and power-on (every reset stage powers up set). RXC stopped by the PHY or the link on its own is outside the design's control.

The lock and the eight locked runs were made in the work tree at 451d505, whose ``rtl/``, ``constraints/``, ``flow/`` and ``scripts/`` are those of 8eba17b, while testbench files were being edited in the same tree (the flow reads none of them): ``make lock``, then ``make -j8 release SEEDS="1 2 3 4"``, then ``make io-timing SEED=1``. The crossing report ran inside each release run.

Full-size runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_sample`` (125 MHz)
     - ``clk_tx`` (125)
     - ``rgmii_rxc`` (125)
     - ``clk_ctrl`` (50)
     - Worst hold slack
     - Run time
   * - A reference, seed 1
     - 149.25
     - 171.73
     - 162.10
     - 80.03
     - +0.363 ns
     - 9.3 min with synthesis
   * - A locked, seed 1
     - 147.25
     - 172.92
     - 161.11
     - 80.35
     - +0.363 ns
     - 8.2 min
   * - A locked, seed 2
     - 144.34
     - 171.79
     - 162.02
     - 79.97
     - +0.394 ns
     - 8.1 min
   * - A locked, seed 3
     - 145.75
     - 173.70
     - 162.10
     - 80.59
     - +0.363 ns
     - 7.9 min
   * - A locked, seed 4
     - 151.10
     - 172.92
     - 159.29
     - 79.23
     - +0.363 ns
     - 9.2 min
   * - B locked, seed 1
     - 141.16
     - 171.85
     - 161.08
     - 80.26
     - +0.363 ns
     - 8.3 min
   * - B locked, seed 2
     - 144.59
     - 171.73
     - 158.38
     - 80.17
     - +0.228 ns
     - 8.0 min
   * - B locked, seed 3
     - 150.85
     - 171.73
     - 160.44
     - 79.63
     - +0.394 ns
     - 8.6 min
   * - B locked, seed 4
     - 147.30
     - 171.73
     - 160.08
     - 79.13
     - +0.394 ns
     - 8.9 min

Every clock met with hold in all nine runs, and every bitstream packed. All 26,413 shell cells were on their locked BELs in the eight locked runs (``scripts/compare_bels.py``).

Against release 3.1 (48e50f5):

.. list-table::
   :header-rows: 1

   * - Figure
     - 48e50f5
     - 8eba17b
   * - reference run, ``clk_sample``
     - 127.02 MHz
     - 149.25 MHz
   * - locked A, ``clk_sample``, seeds 1 to 4
     - 132.80, 129.00, 130.94, 132.61
     - 147.25, 144.34, 145.75, 151.10
   * - locked B, ``clk_sample``, seeds 1 to 4
     - 131.91, 132.42, 132.64, 129.18
     - 141.16, 144.59, 150.85, 147.30
   * - ``clk_tx``, ``rgmii_rxc``, ``clk_ctrl``, lowest of the locked runs
     - 167.81, 167.79, 78.55
     - 171.73, 158.38, 79.13
   * - worst ``clk_sample`` path
     - sequencer state into the register block's command decode, 8 logic cells
     - in the calibration engine (``math_init`` to ``length_done``, 4 logic cells, or the tone comparison, 6), 5.2 to 5.7 ns of routing; in B-1 a pair's rounding stage (21 logic cells, 4.56 ns of routing)
   * - worst hold slack
     - +0.228 ns
     - +0.228 ns
   * - shell cells locked
     - 26,444
     - 26,413
   * - shell LUT4, FF, EBR, MULT18 (placed)
     - 14,368, 11,933, 15, 7
     - 14,337, 11,933, 15, 7

The RTL change is a few flip-flops, but it moved the seed-1 reference placement of the shell, and the ``clk_sample`` margin is back at 13 to 21%. The path from the sequencer into the register block that set the margin at 3.1 is no longer the worst.

::

   clk_sample  u_shell.u_loop.u_engine.math_init_TRELLIS_FF_Q.Q -> u_shell.u_loop.u_engine.u_math.length_done_TRELLIS_FF_Q.DI, 4 logic cells, 1.29 ns logic, 5.50 ns routing   (A-1)
   clk_sample  g_region_b.u_region.g_pair[0].u_pair.x_i_round_24_TRELLIS_FF_Q_2.Q -> g_region_b.u_region.g_pair[0].u_pair.x_i_25_TRELLIS_FF_Q.LSR, 21 logic cells, 2.52 ns logic, 4.56 ns routing   (B-1)
   rgmii_rxc   u_shell.u_host.u_rx.state_TRELLIS_FF_Q_2.Q -> u_shell.u_host.u_rx.crc_TRELLIS_FF_Q_29.LSR, 3 logic cells, 1.44 ns logic, 4.73 ns routing   (reference)

Utilization: variant A 34,996 LUT4, 33,341 FF, 103 EBR, 95 MULT18; variant B 34,317 LUT4, 29,859 FF, 91 EBR, 115 MULT18, of 83,640, 83,640, 208 and 156.

Crossings and I/O budgets
-------------------------

``scripts/crossings.py`` found 45 crossings, 45 synchronized and 0 failing, in each of the eight locked runs, with no flip-flop failing the reset-assertion rule. The worst Gray-pointer skew is 0.699 ns (A-4), the worst held-data difference 2.631 ns (B-2) and the worst held-register difference 2.359 ns (A-1), against bounds of 8 ns. ``scripts/io_timing.py`` on A-1 and B-1 passed its self-test and all 162 margins. The smallest are the DAC setup (0.466 ns) and the RGMII receive hold (0.652 ns), from cell figures as before. The flash port's MOSI setup is 15.621 ns, MOSI hold 8.944 ns, MISO setup 13.011 ns and MISO hold 9.856 ns at the worse run.
