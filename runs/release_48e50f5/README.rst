Release 3.1, commit 48e50f5
===========================

Release 3.1 (``ID`` image version ``0x31``) changes how every domain reset asserts. Until 3.0 each ``awg_reset_sync`` was a chain of three flip-flops set at once by the request, and its last flip-flop drove users that take the reset synchronously, as a reset and inside write enables. Three of the four requests of ``rst_sample`` (``por_ctrl``, ``sample_hold``, the reference PLL's lock) are not on a ``clk_sample`` edge, so a request inside a cycle reached the register block and the lanes' boundary registers, which lie in different rectangles, on different edges. A write could then be answered ``OK`` while a lane had already dropped it, or a setting could take some bits of a write and not others. nextpnr times the net only from the clock edge of its flip-flop, so no timing report showed this, and zero-delay simulation takes the reset on one edge everywhere.

The fix is in ``rtl/shell/awg_reset_sync.sv`` and ``awg_resets.sv``. The request sets one catch flip-flop at once, and two flip-flops without a set follow it, so each reset rises on the second or third edge after its request and falls on the third edge after it ends, the same edge at every user. ``rst_loop`` is a second copy of the last stage of the ``rst_sample`` synchronizer. ``por_ctrl`` is a plain ``clk_ctrl`` register, and ``rst_ctrl`` takes it directly so that both rise on one edge. The bridge's ``s_req`` is now set synchronously. The crossing report gained a rule that fails any flip-flop set or cleared between edges whose output reaches a synchronous input of its own clock other than a synchronizer's first stage. On the packed netlist of variant A the RTL of 3.0 (cb0207c) fails it at eight flip-flops, and the RTL of 3.1 passes:

::

   FAIL reset assertion u_shell.rst_sample: set or cleared between edges, reaches 1047 synchronous inputs in clk_sample without a synchronizer, ...
   FAIL reset assertion u_shell.rst_ctrl: set or cleared between edges, reaches 2041 synchronous inputs in clk_ctrl without a synchronizer, ...
   FAIL reset assertion u_shell.u_resets.por_ctrl: set or cleared between edges, reaches 1455 synchronous inputs in clk_ctrl without a synchronizer, ...
   crossings: 53 found, 45 synchronized, 8 failing (structure only, no routed delays)        cb0207c
   crossings: 45 found, 45 synchronized, 0 failing (structure only, no routed delays)        48e50f5

A first version of the fix left ``rst_ctrl`` two or three edges behind ``por_ctrl``. The top-level flash case ``load.reset.status`` then failed. At a crystal PLL unlock the flash controller, reset by ``por_ctrl``, asked its SPI shifter, still running until ``rst_ctrl``, for a transfer, and the flash port showed a 20 ns chip select without a clock. ``rst_ctrl`` now ORs ``por_ctrl`` in (81f91c6), and ``flash_load`` checks that the load after an unlock has exactly four transfers. A lock made from that first version was thrown away before any locked run.

The runs below used a checkout of 48e50f5 with no tracked change (``make lock``, ``make -j8 release SEEDS="1 2 3 4"``, then the checks). The lock came from the reference run of variant A on seed 1, and the locked runs used ``--placer static``.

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
     - 127.02
     - 171.97
     - 168.01
     - 80.13
     - +0.363 ns
     - 13.2 min
   * - A locked, seed 1
     - 132.80
     - 167.81
     - 172.15
     - 80.48
     - +0.363 ns
     - 9.3 min
   * - A locked, seed 2
     - 129.00
     - 171.59
     - 173.46
     - 80.44
     - +0.394 ns
     - 14.0 min
   * - A locked, seed 3
     - 130.94
     - 167.84
     - 173.19
     - 79.05
     - +0.363 ns
     - 9.8 min
   * - A locked, seed 4
     - 132.61
     - 172.18
     - 178.64
     - 82.33
     - +0.228 ns
     - 10.9 min
   * - B locked, seed 1
     - 131.91
     - 168.86
     - 173.55
     - 82.44
     - +0.394 ns
     - 8.9 min
   * - B locked, seed 2
     - 132.42
     - 171.91
     - 167.79
     - 81.67
     - +0.228 ns
     - 9.2 min
   * - B locked, seed 3
     - 132.64
     - 172.18
     - 179.60
     - 78.55
     - +0.394 ns
     - 9.8 min
   * - B locked, seed 4
     - 129.18
     - 170.27
     - 173.46
     - 80.40
     - +0.394 ns
     - 14.3 min

Every clock met with hold in all nine runs. All 26,444 shell cells were on their locked BELs in the eight locked runs (``scripts/compare_bels.py``), and every bitstream packed. The run times overlap the other checks of this list on the same machine.

Against release 3.0 (e93c6b6):

.. list-table::
   :header-rows: 1

   * - Figure
     - e93c6b6
     - 48e50f5
   * - reference run, ``clk_sample``
     - 148.85 MHz
     - 127.02 MHz
   * - locked A, ``clk_sample``, seeds 1 to 4
     - 140.13, 147.60, 149.08, 146.50
     - 132.80, 129.00, 130.94, 132.61
   * - locked B, ``clk_sample``, seeds 1 to 4
     - 149.10, 141.62, 148.26, 148.17
     - 131.91, 132.42, 132.64, 129.18
   * - ``clk_tx``, ``rgmii_rxc``, ``clk_ctrl``, lowest of the locked runs
     - 171.00, 158.98, 82.46
     - 167.81, 167.79, 78.55
   * - worst ``clk_sample`` path
     - leading-zero count of the calibration engine's arithmetic unit, 7 or 8 logic cells
     - sequencer state into the register block's command decode (``cmd_calibrate``), 8 logic cells, 5.4 to 5.8 ns of routing
   * - worst hold slack
     - +0.228 ns
     - +0.228 ns
   * - shell cells locked
     - 26,509
     - 26,444
   * - shell LUT4, FF, EBR, MULT18 (placed)
     - 14,431, 11,935, 15, 7
     - 14,368, 11,933, 15, 7

The ``clk_sample`` margin fell from about 15% to 3 to 6%. The worst path is the same in eight of the nine runs and lies in the shell, whose placement the lock fixes, so it comes from where the seed-1 reference put the sequencer and the register block, not from the reset logic. A second reference run on seed 2, made only to see that spread, reached 139.43 MHz with the same logic path and 5.05 ns of routing (``clk_tx`` 176.87, ``rgmii_rxc`` 161.03, ``clk_ctrl`` 77.71 MHz, hold +0.394 ns, ``placement_reference_A_s2.png``). The lock was kept on the committed seed 1, where every run meets.

::

   clk_sample  u_shell.u_sequencer.state_TRELLIS_FF_Q_3.Q -> u_shell.u_regs.cmd_calibrate_TRELLIS_FF_Q.DI, 8 logic cells, 2.12 ns logic, 5.41 ns routing   (A-1)
   clk_sample  u_shell.in_guard_TRELLIS_FF_Q.Q -> u_shell.u_regs.cmd_calibrate_TRELLIS_FF_Q.DI, 8 logic cells, 2.12 ns logic, 5.43 ns routing           (B-2)

Utilization: variant A 35,027 LUT4, 33,341 FF, 103 EBR, 95 MULT18; variant B 34,348 LUT4, 29,859 FF, 91 EBR, 115 MULT18, of 83,640, 83,640, 208 and 156.

Crossings and I/O budgets
-------------------------

``scripts/crossings.py`` ran after every locked run and found 45 crossings, 45 synchronized and 0 failing, in all eight (14 two-flop, 13 Gray pointer, 5 held data, 6 held register, 6 reset, 1 clock select). The six reset rows are the five synchronizers that cross, with two rows for the two copies of ``u_sample``'s last stage, each 3 stages. No flip-flop fails the reset-assertion rule. The worst Gray-pointer skew is 0.622 ns (B-2), the worst held-data difference 2.689 ns (A-4) and the worst held-register difference 2.462 ns (B-2), against bounds of 8 ns. ``scripts/io_timing.py`` on A-1 and B-1 passed its self-test and every margin, 162 of them. The smallest are the DAC setup (0.466 ns) and the RGMII receive hold (0.652 ns), both from cell figures, as before. The flash port's MISO setup is 15.066 ns and MOSI setup 15.730 ns at the worse run.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - four-state run (``make fourstate``)
     - both variants pass, every control output known after power-on and after each domain's own reset
   * - netlist smoke (``make netlist-smoke``)
     - 16 of 16 checks in each variant on its synthesized netlist
   * - coverage (``make coverage``)
     - 95.6% of the lines of ``rtl/`` merged (3,527 of 3,689), A 95.7%, B 95.3%, against the 90% bar. ``awg_resets.sv`` 10 of 10, ``awg_reset_sync.sv`` 12 of 13 (the line that shifts further plain stages, which does not exist at ``RESET_STAGES`` = 3), ``awg_flash.sv`` 93.2%, ``awg_flash_spi.sv`` 100%. ``awg_bridge.sv`` has 66 of 68, because no top-level default run has a request still pending at the control side when the hold arrives (lines 124 and 125, which answer it ``RESET``)
   * - top-level testbench (``make sim``)
     - 5,225 checks passed, 0 failed over both variants, the checker self-tests included
   * - shell unit testbench (``make unit-shell``)
     - 2,094 passed, 0 failed, with writes against a sample-domain reset at 16 points of each cycle from cycle -5 to +4 of the execute cycle for a region write, ``START_DELAY`` and a program word (80 answered ``OK`` and written, 80 ``RESET`` and not written, each)
   * - planted faults (``make faults``)
     - 9 of 9 active rows caught, F11 (the catch handed straight to the users) by the reset-assertion rule of ``crossings-netlist``

Not run at this release, because neither the function nor the sample path they measure changed: the long runs, the calibration at the pins on drawn boards, the Monte Carlo, the spur grid, the Murphi models, ``make rates``, the flash files, ``tb/unit/shell/faults.sh`` and the shell and regions out of context. Their figures in the README are those of release 3.0 (e93c6b6). No simulation with routed delays was made: the race that the fix removes is found by the crossing report's rule, and the zero-delay simulation only shows that every endpoint decides by the same cycle.
