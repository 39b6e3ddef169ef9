Shell out of context, RTL of 8eba17b
====================================

``flow/ooc_shell.sh`` synthesizes the shell alone, keeps every cell in the shell rectangle and places and routes it on seeds 1 to 3 with ``clk_sample``, ``clk_tx`` and ``clk_rx`` at 167 MHz and ``clk_ctrl`` at 67 MHz, a third above their clocks. It ran as committed on the RTL of 8eba17b (release 3.2) and, for comparison, on an export of 1be44c5 (release 3.1) on the same machine.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - 1be44c5, seeds 1, 2, 3
     - 8eba17b, seeds 1, 2, 3
   * - ``clk_sample`` (167)
     - 134.88, 132.78, 135.89
     - 161.45, 150.90, 161.76
   * - ``clk_tx`` (167)
     - 181.23, 166.94, 166.03
     - 159.01, 176.27, 175.10
   * - ``clk_rx`` (167)
     - 179.99, 149.70, 173.52
     - 181.85, 178.32, 172.53
   * - ``clk_ctrl`` (67)
     - 82.74, 81.04, 74.52
     - 80.23, 69.60, 84.45

At 8eba17b the shell misses 167 MHz on ``clk_sample`` on every seed and on ``clk_tx`` on seed 1. ``clk_rx`` and ``clk_ctrl`` meet on every seed. The full device at 125 MHz meets every clock on all nine runs of the release (``runs/release_8eba17b``), so these misses cost margin, not closure.

The worst paths are routing, not logic depth:

::

   seed 1  clk_tx      u_resets.u_tx.g_copy[0].last -> u_host.u_tx.peer_mac (CE), 3 logic cells, 1.08 ns logic, 5.21 ns routing
   seed 2  clk_sample  u_loop.u_engine.block_sample -> u_loop.u_engine.blocks_inside (CE), 8 logic cells, 1.75 ns logic, 4.87 ns routing
   seed 1  clk_sample  in_guard -> u_regs.cmd_calibrate (DI), 6 logic cells, 1.71 ns logic, 4.49 ns routing
   1be44c5, seed 2  clk_rx  u_host.u_rx.state -> u_host.u_rx.at (LSR), 3 logic cells, 1.44 ns logic, 5.24 ns routing

The ``clk_tx`` miss on seed 1 is the fan-out of ``rst_tx`` to the transmitter's enables across the rectangle. On seeds 2 and 3 the worst ``clk_tx`` path is the IP checksum adder (19 to 21 logic cells, about 3 ns of routing), as in the full-size runs. No change was made for these figures, because the design is laid out once per release and the full device meets.

The shell units alone (``tb/unit/shell/ooc.sh``, seeds 1 to 3) at 8eba17b: ``awg_sequencer``, ``awg_regs``, ``awg_trigger``, ``awg_bridge``, ``awg_clocks``, ``awg_resets`` and ``awg_host`` meet every clock on every seed (lowest ``awg_regs`` 194.78 MHz, ``awg_host`` ``clk_tx`` 186.60, ``clk_rx`` 179.60 and ``clk_ctrl`` 78.93 MHz). ``awg_loop`` misses on seed 1 at 166.31 MHz, as at 99addd1, and meets on seeds 2 and 3 (178.38 and 167.62 MHz).
