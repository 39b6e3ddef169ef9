Release 3.2, RTL of commit 173193f
===================================

Release 3.2 (``ID`` image version ``0x32``) mends the places where the design stopped or switched a clock before the reset of its domain had risen on that clock's edges. Since release 3.1 every domain reset rises on the second or third edge of its own clock after the request, so a clock that stops at the request leaves its domain running out of reset when it comes back, and a switch at the request can reach a domain that is not yet in reset.

- A loss of reference edges raised ``sample_hold`` and ``ref_pll_rst`` on the same ``clk_ctrl`` edge. The PLL reset stopped ``CLKOP`` while the DCSC still selected it, so ``rst_sample`` stayed low through the hold, the DAC pins kept the shot's last code, and the DCSC switched to the crystal with the sample domain out of reset. ``ref_pll_rst`` now also needs ``clk_fallback`` (8eba17b), so the PLL runs on without input through the hold and the switch is made in reset.
- ``phy_rst_n`` fell one ``clk_ctrl`` cycle after every ``por_ctrl``, also at a crystal PLL unlock. A PHY in reset stops RXC, so the read sides of the receive FIFOs were cleared while their write sides, cleared by ``por_rx`` in ``clk_rx``, kept their pointers until RXC came back 10.5 ms later. ``phy_rst_n`` now powers up low, is released once and never falls again (8eba17b).
- A crystal PLL unlock while the unit ran from the reference set ``clk_fallback`` and ``ref_pll_rst`` on the first edge of ``por_ctrl``, 20 ns after the request of ``rst_sample``, which may rise up to 24 ns after it. The DCSC now leaves the reference 16 cycles into ``por_ctrl``, the PLL is reset after the switch, and both registers power up on the crystal (173193f). This case was found after the lock of 8eba17b had been run (``runs/release_8eba17b``), and the lock was made again.

The remaining places were checked against the same rule: the return to the reference (the hold runs on crystal edges), a loss during a return (the domain has been held since the hold began), the crystal PLL (never reset) and configuration (every reset stage, the select and the PLL reset power up set). RXC stopped by the PHY or the link on its own is outside the design's control.

The lock and the eight locked runs were made in the work tree at 173193f with no change to ``rtl/``, ``constraints/``, ``flow/`` or ``scripts/``, while testbench files were being edited (the flow reads none of them): ``make lock``, then ``make -j8 release SEEDS="1 2 3 4"``, then ``make io-timing SEED=1``. The crossing report ran inside each release run.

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
     - 153.00
     - 166.06
     - 169.66
     - 76.24
     - +0.228 ns
     - 9.4 min with synthesis
   * - A locked, seed 1
     - 152.86
     - 171.47
     - 165.81
     - 76.14
     - +0.363 ns
     - 8.5 min
   * - A locked, seed 2
     - 153.00
     - 163.99
     - 167.73
     - 76.09
     - +0.228 ns
     - 8.1 min
   * - A locked, seed 3
     - 152.86
     - 171.38
     - 167.73
     - 75.09
     - +0.228 ns
     - 8.1 min
   * - A locked, seed 4
     - 152.86
     - 166.20
     - 167.73
     - 76.09
     - +0.363 ns
     - 7.5 min
   * - B locked, seed 1
     - 148.50
     - 170.85
     - 168.69
     - 76.44
     - +0.363 ns
     - 9.3 min
   * - B locked, seed 2
     - 148.85
     - 165.62
     - 168.75
     - 75.96
     - +0.363 ns
     - 9.0 min
   * - B locked, seed 3
     - 142.19
     - 171.94
     - 167.73
     - 76.40
     - +0.228 ns
     - 8.3 min
   * - B locked, seed 4
     - 153.00
     - 165.98
     - 167.90
     - 75.96
     - +0.363 ns
     - 7.9 min

Every clock met with hold in all nine runs, and every bitstream packed. All 26,427 shell cells were on their locked BELs in the eight locked runs (``scripts/compare_bels.py``).

Against release 3.1 (48e50f5):

.. list-table::
   :header-rows: 1

   * - Figure
     - 48e50f5
     - 173193f
   * - reference run, ``clk_sample``
     - 127.02 MHz
     - 153.00 MHz
   * - locked A, ``clk_sample``, seeds 1 to 4
     - 132.80, 129.00, 130.94, 132.61
     - 152.86, 153.00, 152.86, 152.86
   * - locked B, ``clk_sample``, seeds 1 to 4
     - 131.91, 132.42, 132.64, 129.18
     - 148.50, 148.85, 142.19, 153.00
   * - ``clk_tx``, ``rgmii_rxc``, ``clk_ctrl``, lowest of the locked runs
     - 167.81, 167.79, 78.55
     - 163.99, 165.81, 75.09
   * - worst ``clk_sample`` path
     - sequencer state into the register block's command decode, 8 logic cells
     - the sequencer's marker abort (``abort_at_markers`` or ``cancel_copy`` to ``marker_rise``, 2 logic cells, 5.3 ns of routing); in B-3 a loopback DDC stage
   * - worst hold slack
     - +0.228 ns
     - +0.228 ns
   * - shell cells locked
     - 26,444
     - 26,427
   * - shell LUT4, FF, EBR, MULT18 (placed)
     - 14,368, 11,933, 15, 7
     - 14,345, 11,939, 15, 7

The change adds six flip-flops and a few LUTs to ``awg_clocks``, but it gave a new seed-1 reference placement of the shell, and the ``clk_sample`` margin is 14 to 22%. The paths that now set ``clk_tx`` and ``rgmii_rxc`` are the fan-out of ``rst_tx`` and ``rst_rx`` from their one last-stage flip-flop, with 4.2 to 5.2 ns of routing.

::

   clk_sample  u_shell.u_sequencer.abort_at_markers_TRELLIS_FF_Q.Q -> u_shell.u_sequencer.marker_rise_TRELLIS_FF_Q_4.LSR, 2 logic cells, 1.23 ns logic, 5.30 ns routing   (reference, A-2)
   clk_sample  u_shell.u_loop.u_rx.u_ddc_b.corrected_9_TRELLIS_FF_Q_11.Q -> u_shell.u_loop.u_rx.u_ddc_b.carrier_10_TRELLIS_FF_Q.LSR, 5 logic cells, 1.86 ns logic, 5.18 ns routing   (B-3)
   clk_tx      u_shell.u_resets.u_tx.g_copy[0].last_TRELLIS_FF_Q.Q -> u_shell.u_host.u_tx.gap_count_TRELLIS_FF_Q_2.LSR, 4 logic cells, 1.65 ns logic, 4.45 ns routing   (A-2)
   rgmii_rxc   u_shell.u_resets.u_rx.g_copy[0].last_TRELLIS_FF_Q.Q -> u_shell.u_host.u_rx.at_TRELLIS_FF_Q_45.CE, 2 logic cells, 0.88 ns logic, 5.16 ns routing   (A-1)

Utilization: variant A 35,004 LUT4, 33,347 FF, 103 EBR, 95 MULT18; variant B 34,325 LUT4, 29,865 FF, 91 EBR, 115 MULT18, of 83,640, 83,640, 208 and 156.

Crossings and I/O budgets
-------------------------

``scripts/crossings.py`` found 45 crossings, 45 synchronized and 0 failing, in each of the eight locked runs, with no flip-flop failing the reset-assertion rule. The worst Gray-pointer skew is 0.704 ns (A-1), the worst held-data difference 2.645 ns (A-2) and the worst held-register difference 2.684 ns (A-4), against bounds of 8 ns. ``scripts/io_timing.py`` on A-1 and B-1 passed its self-test and all 162 margins. The smallest are the DAC setup (0.466 ns) and the RGMII receive hold (0.652 ns), from cell figures as before. At the worse run the flash port's MOSI setup is 15.396 ns, MOSI hold 9.320 ns, MISO setup 14.502 ns and MISO hold 8.712 ns.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - top-level testbench (``make sim``, f351007)
     - 5,623 checks passed, 0 failed over both variants, the checker self-tests included. ``clocks.stop_rule`` passed in every run, the shortest hold at a DCSC switch 324 ns against 280. ``refhold`` reached zero code 544 ns (A) and 540 ns (B) after the last reference edge against 700, and ``xtalloss`` 158.5 ns (A) and 195.6 ns (B) after the crystal stopped, with the switch 325.6 ns into the held reset
   * - the same cases on earlier RTL
     - 1be44c5 fails ``clocks.stop_rule`` in ``refloss`` and ``refhold`` (``ref_pll_rst set ... while the DCSC selects the reference PLL``, the switch with ``rst_sample`` clear) and both zero-code checks of ``refhold`` (zero code only 881.6 ns after the last edge). 8eba17b fails ``clocks.stop_rule`` in ``xtalloss`` (``clk_fallback to 1 ... with rst_sample set for 5.6 ns``)
   * - shell unit testbench (``make unit-shell``, 7e8cfdb)
     - 2,094 passed, 0 failed
   * - host unit testbench (``make unit-host``)
     - 28 of 28, among them ``phy_rst_n`` held high through a ``por_ctrl`` pulse, which 1be44c5 fails
   * - four-state run (``make fourstate``, 7939917)
     - both variants pass, every control output known after power-on and after each domain's own reset
   * - netlist smoke (``make netlist-smoke``, 7939917)
     - 16 of 16 checks in each variant on its synthesized netlist. The clock stop monitor is not in the netlist copy of the testbench, and the report says so
   * - coverage (``make coverage``, 7939917)
     - 95.6% of the lines of ``rtl/`` merged (3,533 of 3,695), A 95.7%, B 95.3%, against the 90% bar. ``awg_clocks.sv`` 85 of 95: a loss during a return and a case default are not reached

   * - shell fault script (``tb/unit/shell/faults.sh``, ceb67a4)
     - all 34 rows caught, row 4 by the RTL's own ``host_claim`` assertion
   * - long runs (``bash tb/top/run.sh --long``, ceb67a4)
     - 1,437 of 1,438 run checks passed in each variant. ``flash_slot`` failed ``clocks.stop_rule``, because the case stopped ``clk_sample`` to save wall time before the unit's automatic return, so the DCSC switched into a clock the testbench held stopped. The case now waits for the return (89af60c), and ``flash_slot`` then passed 11 of 11 in each variant (3,700 and 3,860 s), with 105.10 us of unit time per page as before

Not run at this release: the calibration at the pins on drawn boards, the Monte Carlo, the spur grid, the Murphi models, ``make rates``, the flash files and the regions out of context, none of which measures the clock switching. No simulation with routed delays was made, so the synchronizer's third-edge case and the race between ``por_ctrl`` and the switch that 173193f removes were shown only by the counted edges in zero-delay simulation.
