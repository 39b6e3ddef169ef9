Trial lock of the release 3.0 shell, commit 453e918
===================================================

Before the release, we locked the shell with the flash controller and the sample-side changes twice from a worktree of the merged RTL, to see where the full device had its margin. Both trials used ``make lock`` and then locked runs of variant B on seed 1 and variant A on seed 2, as the release does.

The first trial ran on the merged RTL before 8cced38. Its reference run met every clock, but ``clk_sample`` reached only 129.45 MHz (slack 0.275 ns) against 144.15 MHz in release 2.0, and the locked A seed 2 only 127.21 MHz (0.139 ns).

::

  clk_sample: u_shell.in_guard_TRELLIS_FF_Q.Q -> u_shell.u_sequencer.marker_rise_TRELLIS_FF_Q_7.LSR,
              3 logic cells, 1.44 ns logic, 6.28 ns routing

The path ran from the sequencer's state register through the markers' abort decode into the reset of the marker registers beside bank 6. Removing the markers' own copy of the abort had put the register block and the state decode in front of that reset. From 8cced38 the markers take abort from a register of their own, set from ``abort_next`` one cycle ahead and without the state decode, since an abort outside a shot only blanks markers that are already zero.

The second trial, on 453e918, gave these figures.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_sample`` (125 MHz)
     - ``clk_tx`` (125)
     - ``rgmii_rxc`` (125)
     - ``clk_ctrl`` (50)
     - Worst hold slack
   * - A reference, seed 1
     - 145.94
     - 160.90
     - 143.60
     - 83.84
     - +0.363 ns
   * - B locked, seed 1
     - 142.19
     - 162.55
     - 140.61
     - 82.63
     - +0.228 ns
   * - A locked, seed 2
     - 144.40
     - 161.71
     - 140.51
     - 81.61
     - +0.363 ns

The marker path left the list of worst paths, and ``clk_sample`` was back at the level of release 2.0. The locked runs of the first trial had also stopped in the crossing report, which did not know the ``USRMCLK`` cell yet. In the second, all 45 crossings were synchronized. The release RTL differs from 453e918 only in the header byte select of ``awg_host_tx``. The pictures are the reference run and the two locked runs.
