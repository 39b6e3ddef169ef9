Shell out of context, RTL of 173193f
====================================

``flow/ooc_shell.sh`` synthesizes the shell alone, keeps every cell in the shell rectangle and places and routes it on seeds 1 to 3 with ``clk_sample``, ``clk_tx`` and ``clk_rx`` at 167 MHz and ``clk_ctrl`` at 67 MHz, a third above their clocks. It ran as committed on the RTL of 173193f (release 3.2), of 8eba17b (the replaced first lock of 3.2) and, for comparison, on an export of 1be44c5 (release 3.1), all on the same machine.

.. list-table::
   :header-rows: 1

   * - Clock (target MHz)
     - 1be44c5, seeds 1, 2, 3
     - 8eba17b, seeds 1, 2, 3
     - 173193f, seeds 1, 2, 3
   * - ``clk_sample`` (167)
     - 134.88, 132.78, 135.89
     - 161.45, 150.90, 161.76
     - 128.30, 148.59, 150.49
   * - ``clk_tx`` (167)
     - 181.23, 166.94, 166.03
     - 159.01, 176.27, 175.10
     - 164.45, 170.94, 180.83
   * - ``clk_rx`` (167)
     - 179.99, 149.70, 173.52
     - 181.85, 178.32, 172.53
     - 178.92, 170.39, 163.08
   * - ``clk_ctrl`` (67)
     - 82.74, 81.04, 74.52
     - 80.23, 69.60, 84.45
     - 79.44, 76.80, 77.19

At 173193f the shell misses 167 MHz on ``clk_sample`` on every seed, on ``clk_tx`` on seed 1 and on ``clk_rx`` on seed 3. ``clk_ctrl`` meets on every seed. The full device at 125 MHz meets every clock in all nine runs of the release (``runs/release_173193f``), so these misses cost margin in the rectangle, not closure.

The worst paths are routing, not logic depth:

::

   seed 1  clk_sample  u_sequencer.cal_start -> u_loop.u_engine.rx_count (LSR), 2 logic cells, 1.23 ns logic, 6.56 ns routing
   seed 3  clk_sample  u_loop.u_engine.u_math.byte_any -> u_loop.u_engine.u_math.leading (DI), 6 logic cells, 1.71 ns logic, 4.94 ns routing
   seed 1  clk_tx      u_resets.u_tx.g_copy[0].last -> u_host.u_tx.meta_phase (LSR), 3 logic cells, 1.44 ns logic, 4.64 ns routing
   seed 3  clk_rx      u_resets.u_rx.g_copy[0].last -> u_host.u_rx.udp_word_at (LSR), 2 logic cells, 1.23 ns logic, 4.90 ns routing

The ``clk_tx`` and ``clk_rx`` misses are the fan-out of ``rst_tx`` and ``rst_rx`` from the one flip-flop of their synchronizers' last stage across the rectangle. On the other seeds the worst ``clk_tx`` path is the IP checksum adder (19 to 20 logic cells, about 3 ns of routing), as in the full-size runs. A second copy of each last stage (``COPIES`` of ``awg_reset_sync``) would halve those fan-outs, but it was not tried, because the design is laid out once per release and the full device meets.

The shell units alone (``tb/unit/shell/ooc.sh``, seeds 1 to 3) at 8eba17b, whose units differ from 173193f only in ``awg_clocks``: ``awg_sequencer``, ``awg_regs``, ``awg_trigger``, ``awg_bridge``, ``awg_clocks``, ``awg_resets`` and ``awg_host`` meet every clock on every seed (lowest ``awg_regs`` 194.78 MHz, ``awg_host`` ``clk_tx`` 186.60, ``clk_rx`` 179.60 and ``clk_ctrl`` 78.93 MHz). ``awg_loop`` misses on seed 1 at 166.31 MHz, as at 99addd1, and meets on seeds 2 and 3 (178.38 and 167.62 MHz).
``awg_clocks`` of 173193f, run again alone, meets at 270.20, 253.81 and 247.77 MHz.
