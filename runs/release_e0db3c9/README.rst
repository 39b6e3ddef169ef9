Release 1.0, commit e0db3c9
===========================

Release 1.0 (``ID`` image version ``0x10``) was placed, routed and checked from clean checkouts with an empty ``build/``. The lock and the eight locked runs ran on e0db3c9 (``make -j8 release SEEDS="1 2 3 4"``, ``--placer static``, no allow-fail or allow-unconstrained option). The other release checks ran on 81a7035, whose RTL, testbench and model are those of e0db3c9; e0db3c9 only moves lanes 3 to 5 of variant A back to their rectangles from before the ten-tap recut (``flow/constrain_regions.py``). The ten-tap run that led to this release is recorded in ``runs/pnr_AB_41c484a``.

Full-size runs
--------------

Before this lock, a lock of 81a7035 was started with lanes 3 to 5 still in the rectangles recut for ten-tap lanes (X 74-88, 89-105, 106-126). Its reference run of variant A routed slowly from iteration 177,000 on: the overused wires fell from 514 to 18, but the last thousand iterations took 801 s, and the run, started 39 minutes earlier, had not finished when it was stopped. An eight-tap lane needs only 11 multipliers, so the lanes went back to their earlier rectangles in e0db3c9, whose reference run routed in the usual time. No picture exists of the stopped run, which never wrote a routed netlist.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_sample`` (125 MHz)
     - ``clk_tx`` (125)
     - ``rgmii_rxc`` (125)
     - ``clk_ctrl`` (50)
     - Worst hold slack
     - nextpnr time
   * - A reference, seed 1
     - 157.43
     - 166.94
     - 180.31
     - 81.37
     - +0.363 ns
     - about 17 min
   * - A locked, seed 1
     - 155.57
     - 162.10
     - 181.00
     - 82.40
     - +0.363 ns
     - 24.2 min
   * - A locked, seed 2
     - 158.35
     - 162.10
     - 186.71
     - 80.55
     - +0.363 ns
     - 15.4 min
   * - A locked, seed 3
     - 155.79
     - 162.42
     - 186.29
     - 81.31
     - +0.228 ns
     - 15.2 min
   * - A locked, seed 4
     - 154.49
     - 162.00
     - 180.64
     - 81.57
     - +0.363 ns
     - 15.1 min
   * - B locked, seed 1
     - 158.35
     - 157.88
     - 184.43
     - 80.55
     - +0.363 ns
     - 20.6 min
   * - B locked, seed 2
     - 154.01
     - 166.39
     - 186.36
     - 81.51
     - +0.394 ns
     - 15.1 min
   * - B locked, seed 3
     - 152.53
     - 162.10
     - 180.64
     - 80.78
     - +0.394 ns
     - 15.3 min
   * - B locked, seed 4
     - 155.42
     - 171.67
     - 181.42
     - 81.37
     - +0.363 ns
     - 13.5 min

All 22,174 shell cells were on their locked BELs in all eight runs (``scripts/compare_bels.py``). Every bitstream packed. Before and after, against the last lock (fcfdcc3, eight taps, engine not retimed, region ports behind bus decode, no lane or pair rectangles in the full flow):

.. list-table::
   :header-rows: 1

   * - Figure
     - fcfdcc3
     - e0db3c9
   * - reference run, ``clk_sample``
     - 128.82 MHz
     - 157.43 MHz
   * - locked A, ``clk_sample``, seeds 1 to 4
     - 126.73, 126.57, 126.66, **116.24**
     - 155.57, 158.35, 155.79, 154.49
   * - locked B, ``clk_sample``, seeds 1 to 4
     - **124.75**, 128.17, not finished, 127.83
     - 158.35, 154.01, 152.53, 155.42
   * - worst ``clk_sample`` path
     - engine stall decision, 9 LUT levels
     - shell and lane paths of 5 to 7 logic cells (below)
   * - worst hold slack
     - +0.363 ns
     - +0.228 ns
   * - shell cells locked
     - 22,004
     - 22,174

Worst path of each clock
~~~~~~~~~~~~~~~~~~~~~~~~

The worst path of every clock in every run is printed by ``scripts/pnr_report.py`` into the run's ``summary.txt``. The worst ``clk_sample`` path of each run, and all four clocks of B seed 1:

::

   reference_A_s1  clk_sample g_region_a.u_region.g_lane[5].u_lane.table_write_2_TRELLIS_FF_Q.Q -> g_region_a.u_region.g_lane[5].u_lane.u_table.same_6_3_TRELLIS_FF_Q.DI, 5 logic cells, 1.50 ns logic, 4.85 ns routing
   A-1             clk_tx     u_shell.u_host.u_tx.state_TRELLIS_FF_Q_6.Q -> u_shell.u_host.u_tx.state_TRELLIS_FF_Q_6.DI, 6 logic cells, 1.71 ns logic, 4.46 ns routing
   A-1             clk_ctrl   u_shell.u_host.u_engine.req_addr_TRELLIS_FF_Q_3.Q -> u_shell.u_host.u_engine.buffer.0.0_DOA0_TRELLIS_FF_Q_1.DI, 23 logic cells, 4.00 ns logic, 8.13 ns routing
   A-1             clk_sample u_shell.u_loop.u_rx.u_ddc_b.corrected_9_TRELLIS_FF_Q_5.Q -> u_shell.u_loop.u_rx.u_ddc_b.carrier_10_TRELLIS_FF_Q.LSR, 5 logic cells, 1.86 ns logic, 4.57 ns routing
   A-1             rgmii_rxc  u_shell.u_host.u_rx.at_TRELLIS_FF_Q.Q -> u_shell.u_host.u_rx.wr_word_TRELLIS_FF_Q_26.DI, 5 logic cells, 1.50 ns logic, 4.03 ns routing
   A-2             clk_sample u_shell.u_sequencer.state_TRELLIS_FF_Q_4.Q -> u_shell.u_regs.rsp_status_TRELLIS_FF_Q_1.DI, 7 logic cells, 1.92 ns logic, 4.40 ns routing
   A-3             clk_sample u_shell.u_loop.u_engine.tone_1_q_TRELLIS_FF_Q_24.Q -> u_shell.u_loop.u_engine.tones_rise_TRELLIS_FF_Q.DI, 5 logic cells, 1.50 ns logic, 4.92 ns routing
   A-4             clk_sample u_shell.u_loop.u_rx.u_ddc_b.corrected_9_TRELLIS_FF_Q_5.Q -> u_shell.u_loop.u_rx.u_ddc_b.carrier_10_TRELLIS_FF_Q.LSR, 5 logic cells, 1.86 ns logic, 4.62 ns routing
   B-1             clk_tx     u_shell.u_host.u_tx.state_TRELLIS_FF_Q_6.Q -> u_shell.u_host.u_tx.state_TRELLIS_FF_Q_6.DI, 6 logic cells, 1.71 ns logic, 4.63 ns routing
   B-1             clk_ctrl   u_shell.u_host.u_engine.req_addr_TRELLIS_FF_Q_3.Q -> u_shell.u_host.u_engine.buffer.0.0_DOA0_TRELLIS_FF_Q_1.DI, 22 logic cells, 3.97 ns logic, 8.44 ns routing
   B-1             clk_sample u_shell.u_sequencer.state_TRELLIS_FF_Q_4.Q -> u_shell.u_regs.rsp_status_TRELLIS_FF_Q_1.DI, 7 logic cells, 1.92 ns logic, 4.40 ns routing
   B-1             rgmii_rxc  u_shell.u_host.u_rx.at_TRELLIS_FF_Q.Q -> u_shell.u_host.u_rx.wr_word_TRELLIS_FF_Q_14.DI, 5 logic cells, 1.50 ns logic, 3.92 ns routing
   B-2             clk_sample u_shell.u_loop.u_rx.u_ddc_b.corrected_9_TRELLIS_FF_Q_4.Q -> u_shell.u_loop.u_rx.u_ddc_b.carrier_10_TRELLIS_FF_Q.LSR, 5 logic cells, 1.86 ns logic, 4.64 ns routing
   B-3             clk_sample g_region_b.u_region.g_pair[3].u_pair.q_sum_24_TRELLIS_FF_Q.Q -> g_region_b.u_region.g_pair[3].u_pair.q_25_TRELLIS_FF_Q.LSR, 21 logic cells, 2.52 ns logic, 4.03 ns routing
   B-4             clk_sample u_shell.u_loop.u_rx.u_ddc_b.corrected_9_TRELLIS_FF_Q_2.Q -> u_shell.u_loop.u_rx.u_ddc_b.carrier_10_TRELLIS_FF_Q.LSR, 5 logic cells, 1.86 ns logic, 4.58 ns routing

Utilization
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Resource
     - Shell
     - Region A
     - Region B
     - Device, A
     - Device, B
   * - LUT4
     - 11,769
     - 20,654
     - 19,975
     - 32,427 of 83,640
     - 31,748
   * - FF
     - 10,265
     - 21,408
     - 17,926
     - 31,673 of 83,640
     - 28,191
   * - EBR
     - 12
     - 88
     - 76
     - 100 of 208
     - 88
   * - MULT18
     - 7
     - 88
     - 108
     - 95 of 156
     - 115

Crossings and I/O budgets
-------------------------

``scripts/crossings.py`` ran after every locked run: 37 crossings found, 37 synchronized, 0 failing in all eight, with the worst Gray-pointer skew 0.631 ns (A-1) and the worst held-data difference 2.331 ns against bounds of 8 ns or more. The figures and tables are in ``doc/crossings.rst``. ``scripts/io_timing.py`` on A-2 and B-1 gave a positive margin in every chosen setup, the MDIO pad now released (``doc/io_budgets.rst``). Seed 1 of A was still routing when the budgets were made, and A-2 shares its I/O and clock cells through the lock.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Commit
   * - calibration at the pins, 20 drawn boards, variant A
     - 20 of 20 pass every check (600 checks), worst residual skew 0.0126 sample, worst phase 0.0057 degree
     - 81a7035
   * - the same, variant B
     - 20 of 20 (600 checks), worst skew 0.0126 sample, worst phase 0.0071 degree
     - 81a7035
   * - Monte Carlo, 1,000 boards per variant (``make mc``)
     - 100% of boards on every lane in both variants, worst lane skew p95 0.0111 sample in both, phase p95 0.0049 (A) and 0.0059 (B) degree; group-delay skew p95 0.16 sample, reported only
     - 81a7035
   * - spur grid (``make spurs``)
     - 364 points, worst 84.64 dBc, none under 80 dBc
     - 81a7035
   * - rates at full length (``make rates``)
     - 134 checks passed, 11 planted faults caught (``runs/rates``)
     - 81a7035
   * - four-state run (``make fourstate``), both variants
     - every control output known after power-on and after each domain's reset
     - 81a7035
   * - line coverage (``make coverage``)
     - 94.5% of ``rtl/`` merged (2,825 of 2,989), A 94.6%, B 94.2%
     - 81a7035
   * - netlist smoke test (``make netlist-smoke``)
     - A 15 of 15 and B 15 of 15, each with the MDIO pad check
     - 81a7035 (A), e0db3c9 (B)
   * - shell out of context in its rectangle (``flow/ooc_shell.sh``)
     - ``clk_sample`` 143.45, 159.16, 144.49 MHz on seeds 1 to 3 against 167 (misses); ``clk_tx`` 179.28, 162.79, 160.54; ``rgmii_rxc`` 187.76, 140.00, 177.43; ``clk_ctrl`` 81.34, 82.64, 77.65 against 67
     - 81a7035
   * - top-level testbench (``make sim``), both variants
     - 2,617 passed, 0 failed
     - 81a7035
   * - CI from a clean clone (``.ci/run``)
     - 14 of 14 targets passed in 17 min from a clean clone with an empty HOME
     - e0db3c9
   * - Murphi (``make model``)
     - 1,519,236 states in 48 s, no error, 19 planted faults caught; the model does not depend on the RTL
     - 6ca6bb9
   * - long runs, regions out of context
     - not run on the release RTL; their ten-tap figures are in the README's known issues
     -

The shell misses 167 MHz out of context on ``clk_sample`` on every seed and on the link clocks on seeds 2 and 3. Its worst ``clk_sample`` paths are the engine's leading-one search and the register block's abort through the trigger to the sequencer's step registers. The full device holds them with the margins above.
