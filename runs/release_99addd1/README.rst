Release 2.0, commit 99addd1
===========================

Release 2.0 (``ID`` image version ``0x20``) adds feedback branches, ICMP echo, the ADC overrange bits and the shell changes listed in the README. Every release check ran from one clean checkout of 99addd1 with an empty ``build/`` (``make release-run``, ``scripts/release_run.sh``). The lock came from the reference run of variant A on seed 1, and the eight locked runs used ``--placer static`` with no allow-fail or allow-unconstrained option. The same lock made from 5cb4cc4, whose RTL is the same but which comes before the fix in ``flow/apply_lock.py``, stops in the router of variant B. Its record is ``runs/pnr_B_5cb4cc4``.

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
     - 144.15
     - 178.86
     - 185.60
     - 86.65
     - +0.363 ns
     - 10.9 min with synthesis
   * - A locked, seed 1
     - 144.13
     - 180.93
     - 196.16
     - 86.19
     - +0.363 ns
     - 6.0 min
   * - A locked, seed 2
     - 143.76
     - 178.57
     - 191.31
     - 84.08
     - +0.394 ns
     - 6.8 min
   * - A locked, seed 3
     - 144.22
     - 178.44
     - 188.36
     - 87.14
     - +0.363 ns
     - 6.4 min
   * - A locked, seed 4
     - 144.49
     - 177.87
     - 197.04
     - 86.27
     - +0.228 ns
     - 6.3 min
   * - B locked, seed 1
     - 147.15
     - 178.57
     - 185.36
     - 86.51
     - +0.228 ns
     - 5.9 min
   * - B locked, seed 2
     - 143.53
     - 178.86
     - 189.32
     - 85.78
     - +0.394 ns
     - 6.6 min
   * - B locked, seed 3
     - 144.22
     - 178.57
     - 188.36
     - 83.28
     - +0.363 ns
     - 6.5 min
   * - B locked, seed 4
     - 139.82
     - 178.57
     - 195.81
     - 86.34
     - +0.363 ns
     - 8.0 min

All 23,992 shell cells were on their locked BELs in all eight runs (``scripts/compare_bels.py``), and every bitstream packed. In variant B, ``flow/apply_lock.py`` moved three locked FFs from DI to M, because the packer of that netlist pairs one multi-fanout LUT with another FF than in the reference.

Against release 1.0 (e0db3c9):

.. list-table::
   :header-rows: 1

   * - Figure
     - e0db3c9
     - 99addd1
   * - reference run, ``clk_sample``
     - 157.43 MHz
     - 144.15 MHz
   * - locked A, ``clk_sample``, seeds 1 to 4
     - 155.57, 158.35, 155.79, 154.49
     - 144.13, 143.76, 144.22, 144.49
   * - locked B, ``clk_sample``, seeds 1 to 4
     - 158.35, 154.01, 152.53, 155.42
     - 147.15, 143.53, 144.22, 139.82
   * - ``clk_tx``, ``rgmii_rxc``, ``clk_ctrl``, lowest of the locked runs
     - 157.88, 180.31, 80.55
     - 177.87, 185.36, 83.28
   * - worst ``clk_sample`` path
     - shell and lane paths of 5 to 7 logic cells
     - sequencer state into the next step number, 7 logic cells
   * - worst hold slack
     - +0.228 ns
     - +0.228 ns
   * - shell cells locked
     - 22,174
     - 23,992
   * - shell LUT4, FF, EBR, MULT18
     - 11,769, 10,265, 12, 7
     - 12,843, 11,007, 14, 7

``clk_sample`` lost 10 to 15 MHz of margin, all of it in the shell. The new worst path runs from the sequencer's state register through the choice between the next step and the branch target into ``fetch_num``, seven logic cells and 5.0 ns of routing. Registering the successor's step number one cycle ahead would take the state off that path. The link clocks gained, because the host port's FIFO flag and transmitter header select were restructured for the ICMP path.

Worst path of each clock
~~~~~~~~~~~~~~~~~~~~~~~~

The worst path of every clock in every run is in the run's ``summary.txt`` (``scripts/pnr_report.py``). The worst ``clk_sample`` path of each run, and all four clocks of B seed 1:

::

   reference_A_s1  clk_sample u_shell.u_sequencer.state_TRELLIS_FF_Q_3.Q -> u_shell.u_sequencer.fetch_num_TRELLIS_FF_Q_4.DI, 7 logic cells, 1.92 ns logic, 5.02 ns routing
   A-1             clk_sample u_shell.u_sequencer.state_TRELLIS_FF_Q_3.Q -> u_shell.u_sequencer.fetch_num_TRELLIS_FF_Q_1.DI, 7 logic cells, 1.92 ns logic, 5.02 ns routing
   A-2             clk_sample u_shell.u_sequencer.state_TRELLIS_FF_Q_3.Q -> u_shell.u_sequencer.fetch_num_TRELLIS_FF_Q_6.DI, 7 logic cells, 1.92 ns logic, 5.04 ns routing
   A-3             clk_sample u_shell.u_sequencer.state_TRELLIS_FF_Q_3.Q -> u_shell.u_sequencer.fetch_num_TRELLIS_FF_Q_1.DI, 7 logic cells, 1.92 ns logic, 5.02 ns routing
   A-4             clk_sample u_shell.u_sequencer.state_TRELLIS_FF_Q_3.Q -> u_shell.u_regs.cmd_calibrate_TRELLIS_FF_Q.DI, 7 logic cells, 1.92 ns logic, 5.01 ns routing
   B-1             clk_sample u_shell.in_guard_TRELLIS_FF_Q.Q -> u_shell.u_regs.rsp_status_TRELLIS_FF_Q_2.DI, 7 logic cells, 1.92 ns logic, 4.88 ns routing
   B-1             clk_tx     u_shell.rst_tx_TRELLIS_FF_Q.Q -> u_shell.u_host.u_tx.state_TRELLIS_FF_Q_6.DI, 5 logic cells, 1.50 ns logic, 4.10 ns routing
   B-1             clk_ctrl   u_shell.u_host.u_engine.echo_sum_TRELLIS_FF_Q_6.Q -> u_shell.u_host.u_engine.state_TRELLIS_FF_Q_6.DI, 33 logic cells, 4.14 ns logic, 7.41 ns routing
   B-1             rgmii_rxc  u_shell.u_host.u_rx.at_TRELLIS_FF_Q_3.Q -> u_shell.u_host.u_rx.wr_pending_TRELLIS_FF_Q.DI, 5 logic cells, 1.50 ns logic, 3.89 ns routing
   B-2             clk_sample u_shell.u_sequencer.state_TRELLIS_FF_Q_3.Q -> u_shell.u_sequencer.fetch_num_TRELLIS_FF_Q_1.DI, 7 logic cells, 1.92 ns logic, 5.05 ns routing
   B-3             clk_sample u_shell.u_sequencer.state_TRELLIS_FF_Q_3.Q -> u_shell.u_sequencer.fetch_num_TRELLIS_FF_Q_6.DI, 7 logic cells, 1.92 ns logic, 5.02 ns routing
   B-4             clk_sample u_shell.in_guard_TRELLIS_FF_Q.Q -> u_shell.u_regs.rsp_status_TRELLIS_FF_Q_2.DI, 7 logic cells, 1.92 ns logic, 5.24 ns routing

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
     - 12,843
     - 20,654
     - 19,975
     - 33,501 of 83,640
     - 32,822
   * - FF
     - 11,007
     - 21,408
     - 17,926
     - 32,415 of 83,640
     - 28,933
   * - EBR
     - 14
     - 88
     - 76
     - 102 of 208
     - 90
   * - MULT18
     - 7
     - 88
     - 108
     - 95 of 156
     - 115

Crossings and I/O budgets
-------------------------

``scripts/crossings.py`` ran after every locked run: 37 crossings found, 37 synchronized, 0 failing in all eight, with the worst Gray-pointer skew 0.709 ns (B-3) and the worst held-data difference 2.424 ns (A-1) against bounds of 8 ns or more. The feedback logic adds no crossing. ``scripts/io_timing.py`` on A-1 and B-1 gave the same margins as release 1.0 for every chosen setup, and the feedback symbols keep 9.578 ns after two repeats on the reference and 4.810 ns with the source off it (``doc/io_budgets.rst``, Feedback symbols). Without a common phase at every capture, which the specification does not allow, two repeats would miss by 0.726 ns.

Checks
------

Every step of ``scripts/release_run.sh`` passed except the shell out of context, which is a listed miss.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - calibration at the pins, 20 drawn boards per variant
     - 20 of 20 pass every check in each variant (600 checks each), worst residual skew 0.0126 sample, worst phase 0.0057 degree (A) and 0.0071 degree (B)
   * - Monte Carlo, 1,000 boards per variant (``make mc``)
     - 100% of boards on every lane in both variants, worst lane skew p95 0.0111 sample, phase p95 0.0049 (A) and 0.0059 (B) degree; group-delay skew p95 0.16 sample, reported only
   * - spur grid (``make spurs``)
     - 364 points, worst 84.64 dBc, none under 80 dBc
   * - Murphi (``make model``)
     - 1,519,236 states in 24 s, no error, 19 planted faults caught
   * - four-state run (``make fourstate``), both variants
     - every control output known after power-on and after each domain's reset
   * - shell out of context in its rectangle (``flow/ooc_shell.sh``)
     - ``clk_sample`` 133.82, 135.57, 138.39 MHz on seeds 1 to 3 against 167 (misses); ``clk_tx`` 178.89, 180.44, 185.19; ``rgmii_rxc`` 187.02, 202.27, 174.49; ``clk_ctrl`` 79.92, 84.73, 86.90 against 67
   * - regions out of context (``flow/ooc_region.sh``), seeds 1 to 3 at 167 MHz
     - lane 215.19, 216.97, 212.49; pair 183.69, 188.11, 185.56; region A 185.19, 174.49, 183.76; region B 172.21, 169.03, 172.68 MHz
   * - long runs (``run.sh --long``), both variants
     - 2,071 checks passed, 0 failed in each variant, with soak, two units on one trigger line and the session-wrap replay beside every default run (the feedback ring among them)
   * - rates at full length (``make rates``)
     - 184 checks passed, 18 planted faults caught; a 1,010-step shot with loops and branches exact on every lane in both variants (``runs/rates``)
   * - line coverage (``make coverage``)
     - 94.8% of the lines of ``rtl/`` with both variants merged (3,143 of 3,315), A 94.9%, B 94.5%; the trigger 100%, the sequencer 96.9%, the host engine 97.5% and receiver 97.8% (ICMP included); ``awg_mdio.sv`` 28.6%
   * - netlist smoke test (``make netlist-smoke``)
     - A 15 of 15 and B 15 of 15 on each variant's synthesized netlist, each with the MDIO pad check
   * - CI from a clean clone (``.ci/run``)
     - 14 of 14 targets at 99addd1 in 11 min, with the release run beside it

The shell misses 167 MHz out of context on ``clk_sample`` on every seed, by more than in release 1.0, and its worst paths are the sequencer paths named above. The full device holds them with 14.8 to 22.2 MHz of margin.
