Release 3.0, commit e93c6b6
===========================

Release 3.0 (``ID`` image version ``0x30``) adds the configuration flash controller with the settings load, the host's flash commands and the reload, the unit's identity from its stored record, the ``TRIG_CTRL`` feedback enable bit, the successor's step number registered ahead in the sequencer and a loopback reset chain of its own. Every release check ran from one clean checkout of e93c6b6 with an empty ``build/`` (``make release-run``, ``scripts/release_run.sh``). The lock came from the reference run of variant A on seed 1, and the eight locked runs used ``--placer static`` with no allow-fail or allow-unconstrained option. Two trial locks before the release, which found a marker path, are recorded in ``runs/pnr_AB_453e918``.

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
     - 148.85
     - 175.78
     - 162.68
     - 83.74
     - +0.228 ns
     - 12.3 min with synthesis
   * - A locked, seed 1
     - 140.13
     - 181.55
     - 163.56
     - 82.66
     - +0.363 ns
     - 8.0 min
   * - A locked, seed 2
     - 147.60
     - 175.59
     - 167.11
     - 84.07
     - +0.228 ns
     - 8.7 min
   * - A locked, seed 3
     - 149.08
     - 180.25
     - 163.48
     - 83.39
     - +0.228 ns
     - 7.9 min
   * - A locked, seed 4
     - 146.50
     - 171.00
     - 158.98
     - 83.36
     - +0.228 ns
     - 8.2 min
   * - B locked, seed 1
     - 149.10
     - 174.83
     - 167.14
     - 82.73
     - +0.363 ns
     - 7.9 min
   * - B locked, seed 2
     - 141.62
     - 174.83
     - 167.11
     - 82.90
     - +0.363 ns
     - 8.8 min
   * - B locked, seed 3
     - 148.26
     - 175.10
     - 163.59
     - 84.03
     - +0.228 ns
     - 8.9 min
   * - B locked, seed 4
     - 148.17
     - 173.46
     - 162.65
     - 82.46
     - +0.363 ns
     - 8.3 min

All 26,509 shell cells were on their locked BELs in all eight runs (``scripts/compare_bels.py``), and every bitstream packed. In variant B, ``flow/apply_lock.py`` moved four locked FFs from DI to M.

Against release 2.0 (99addd1):

.. list-table::
   :header-rows: 1

   * - Figure
     - 99addd1
     - e93c6b6
   * - reference run, ``clk_sample``
     - 144.15 MHz
     - 148.85 MHz
   * - locked A, ``clk_sample``, seeds 1 to 4
     - 144.13, 143.76, 144.22, 144.49
     - 140.13, 147.60, 149.08, 146.50
   * - locked B, ``clk_sample``, seeds 1 to 4
     - 147.15, 143.53, 144.22, 139.82
     - 149.10, 141.62, 148.26, 148.17
   * - ``clk_tx``, ``rgmii_rxc``, ``clk_ctrl``, lowest of the locked runs
     - 177.87, 185.36, 83.28
     - 171.00, 158.98, 82.46
   * - worst ``clk_sample`` path
     - sequencer state into the next step number, 7 logic cells
     - leading-zero count of the calibration engine's arithmetic unit, 7 or 8 logic cells
   * - worst hold slack
     - +0.228 ns
     - +0.228 ns
   * - shell cells locked
     - 23,992
     - 26,509
   * - shell LUT4, FF, EBR, MULT18 (placed)
     - 12,843, 11,007, 14, 7
     - 14,431, 11,935, 15, 7

Registering the successor's step number took the sequencer's state off the worst path, and ``clk_sample`` gained in six of the eight runs. The remaining worst path is the same in all nine runs, from ``byte_any`` through the leading-zero count into ``leading`` of the engine's arithmetic unit, 4.6 to 5.0 ns of routing. The receive clock lost about 25 MHz, because its compares now take the loaded addresses from registers in place of constants, and its worst path is the reset of the receiver's byte counters. Every link clock still has more than 27% of margin.

Worst path of each clock
~~~~~~~~~~~~~~~~~~~~~~~~

The worst path of every clock in every run is in the run's ``summary.txt`` (``scripts/pnr_report.py``). For B seed 1:

::

   clk_sample  u_shell.u_loop.u_engine.u_math.byte_any_TRELLIS_FF_Q_6.Q -> u_shell.u_loop.u_engine.u_math.leading_TRELLIS_FF_Q_1.DI, 8 logic cells, 2.12 ns logic, 4.58 ns routing
   clk_tx      u_shell.u_host.u_tx.s1_first_TRELLIS_FF_Q.Q -> u_shell.u_host.u_tx.crc_TRELLIS_FF_Q_18.DI, 5 logic cells, 1.50 ns logic, 4.22 ns routing
   clk_ctrl    u_shell.u_host.u_engine.exec_index_TRELLIS_FF_Q_4.Q -> u_shell.u_host.u_engine.buffer.0.0_DOA0_TRELLIS_FF_Q_1.DI, 25 logic cells, 4.04 ns logic, 8.05 ns routing
   rgmii_rxc   u_shell.rst_rx_TRELLIS_FF_Q.Q -> u_shell.u_host.u_rx.at_TRELLIS_FF_Q_44.CE, 2 logic cells, 0.88 ns logic, 5.11 ns routing

Variant B without the lock
~~~~~~~~~~~~~~~~~~~~~~~~~~

A CI run of the same RTL placed variant B without the lock, as CI did until then, and missed ``clk_sample`` at 119.69 MHz (slack -0.355 ns), while variant A met at 139.96 MHz.

::

   clk_sample: u_shell.u_loop.u_engine.state_TRELLIS_FF_Q_4.Q -> u_shell.u_loop.u_engine.bursting_TRELLIS_FF_Q.DI,
               6 logic cells, 1.71 ns logic, 6.65 ns routing

Unlocked, B places the shell anew, and here it spread the calibration engine (``placement_B_unlocked_ci.png``). The release's sign-off is the locked runs, and a shell that is placed once is the design's own rule, so CI now places B under a lock taken from its own variant A run, as the release does. With it, CI met ``clk_sample`` at 148.85 (A) and 149.10 MHz (B) on the release RTL.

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
     - 14,431
     - 20,654
     - 19,975
     - 35,090 of 83,640
     - 34,411
   * - FF
     - 11,935
     - 21,408
     - 17,926
     - 33,343 of 83,640
     - 29,861
   * - EBR
     - 15
     - 88
     - 76
     - 103 of 208
     - 91
   * - MULT18
     - 7
     - 88
     - 108
     - 95 of 156
     - 115

Crossings and I/O budgets
-------------------------

``scripts/crossings.py`` ran after every locked run: 45 crossings found, 45 synchronized, 0 failing in all eight. The eight new ones are the six held copies of the MAC address, IPv4 address and UDP port in ``clk_rx`` and ``clk_tx`` (worst difference 2.253 ns against 8 ns), the sequencer's busy flag into ``clk_ctrl`` and the loopback unit's own reset synchronizer, which the routed netlists now keep apart from ``rst_sample``. The worst Gray-pointer skew is 0.696 ns and the worst held-data difference 2.972 ns, against bounds of 8 ns or more. ``scripts/io_timing.py`` on A-1 and B-1 gave the margins of release 2.0 for every earlier interface, and for the flash port MOSI setup 15.456 ns, MOSI hold 8.313 ns, MISO setup 13.557 ns and MISO hold 9.252 ns at the worst of the two runs, with the ``USRMCLK`` path and the part figures assumed (``doc/io_budgets.rst``, Configuration flash).

Flash files
-----------

``make flash`` built one unit's file for each variant from the locked seed 1 run, with two identities (A: ``02:41:57:00:01:07``, 192.0.2.61, port 16727, ``TRIG_CTRL`` 4, sequence 1; B: ``02:41:57:00:01:08``, 192.0.2.62, port 16728, ``START_DELAY`` 3, sequence 7). ``scripts/check_flash.py`` passed both and decoded both records.

::

   check_flash: primary image at 0x000000: 2,166,735 bytes with its 256-byte pad, 454,705 left in its slot, boot address 0x000000, control 0x40100000, 103 block RAM inits, every frame CRC good
   check_flash: jump page at 0xFFFF00 to 0x280000 (read command 0x03), rest of the top sector erased
   check_flash: settings copy 0 at 0xFD0000: sequence 7, MAC 02:41:57:00:01:08, IPv4 192.0.2.62, UDP port 16728, TRIG_CTRL 0x0, START_DELAY 3, TRIG_HOLDOFF 0, LOOP 0x0

Checks
------

Every step of ``scripts/release_run.sh`` passed except the shell out of context, which is a listed miss, and the netlist smoke test, which stopped on its own pad count. The release run took 65 min, with the long runs started first and running beside all three phases.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - calibration at the pins, 20 drawn boards per variant
     - 20 of 20 pass every check in each variant (620 checks each), worst residual skew 0.0126 sample, worst phase 0.0053 degree (A) and 0.0068 degree (B)
   * - Monte Carlo, 1,000 boards per variant (``make mc``)
     - 100% of boards on every lane in both variants; group-delay skew p95 0.16 sample, reported only
   * - spur grid (``make spurs``)
     - 364 points, worst 84.64 dBc, none under 80 dBc
   * - Murphi (``make model``)
     - 3,419,904 states, no error, all 25 planted faults caught (six on the reload); 541 s for the whole script beside the other steps
   * - four-state run (``make fourstate``)
     - every control output known after power-on and after each domain's own reset in both variants, the flash pins and ``reload_n`` included
   * - long runs (``run.sh --long``)
     - 2,704 checks passed, 0 failed in each variant over 54 runs (the default runs, soak, the two-unit runs, session wrap, the reload at sequence 0 and the full primary slot), the checker self-test's 1,365 included; 3,772 s (A) and 3,830 s (B)
   * - full primary slot (``flash_slot``)
     - 40 sectors erased, 10,240 pages written, CRC of 2.5 MiB equal to the host's, reload, flash equal to the image, in both variants, with the model's part at 20 us a page and 1 ms a sector: 105.10 us of unit time per page, erase 40.853 ms, program 1,284.193 ms, CRC 838.989 ms, 3,438 s of wall time in variant A
   * - coverage (``make coverage``)
     - 95.6% of the lines of ``rtl/`` merged (3,516 of 3,677), A 95.7%, B 95.4%; ``awg_flash`` 93.2%, ``awg_flash_spi`` 100%, ``awg_mdio`` 100%
   * - netlist smoke (``make netlist-smoke``)
     - failed on its own check of the pads: it expected the MDIO pad alone, and the netlist now also has the open-drain ``reload_n`` pad. The check, the netlist models and the smoke case's MDIO read (the testbench now has a PHY at address 1) were fixed in 5abf9d4 and the test run again there on netlists of the same RTL: 16 of 16 checks in each variant
   * - rates at full length (``make rates``)
     - 192 checks passed, 18 of 18 planted faults caught, the figures of release 2.0 unchanged (256-word burst 60.91 us, full upload 12.19 ms and 10.24 ms, calibration 3.36 ms)
   * - regions out of context
     - every unit above 167 MHz on seeds 1 to 3, lowest region B seed 2 at 169.03 MHz
   * - shell out of context
     - ``clk_sample`` 132.05, 127.63, 150.01 MHz and ``clk_tx`` 161.19, 172.18, 179.24 MHz on seeds 1 to 3 against 167; ``clk_rx`` and ``clk_ctrl`` met. The worst ``clk_sample`` path on every seed is the leading-zero count of the calibration engine (7 or 8 logic cells, 4.8 to 5.7 ns of routing), and ``clk_tx`` on seed 1 misses on the transmit reset into the peer's address register (3 logic cells, 5.1 ns of routing)
   * - flash files (``make flash``)
     - both passed the layout check, see above
   * - ``tb/unit/shell/faults.sh``, by hand beside the run
     - all 34 rows caught at e93c6b6

Not run at this release: the shell units out of context one by one (``tb/unit/shell/ooc.sh``), which last ran at 99addd1, and a second copy of the full-slot update inside ``make rates``.
