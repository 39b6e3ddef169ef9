Ten-tap delay filters under one lock, commit 41c484a
====================================================

This run decided that release 1.0 keeps the eight-tap fractional delay filters. Commit 9f70f1b had brought in ten-tap filters (``runs/fracdelay``), which raise a lane from 11 to 13 multipliers and a pair from 27 to 31, so variant B uses 124 of the 132 multipliers on the region side. The lock and all eight locked runs were made from a clean checkout of 41c484a with ``make -j8 release SEEDS="1 2 3 4"``, ``--placer static`` and no allow-fail option.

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
     - 143.99
     - 179.31
     - 183.08
     - 80.67
     - +0.228 ns
     - about 18 min
   * - A locked, seed 1
     - 143.99
     - 179.31
     - 182.65
     - 79.87
     - +0.228 ns
     - 17.3 min
   * - A locked, seed 2
     - 142.19
     - 181.36
     - 177.75
     - 79.48
     - +0.228 ns
     - 16.8 min
   * - A locked, seed 3
     - 140.51
     - 179.31
     - 172.44
     - 79.48
     - +0.228 ns
     - 14.8 min
   * - A locked, seed 4
     - 141.92
     - 179.31
     - 180.47
     - 79.48
     - +0.228 ns
     - 14.9 min
   * - B locked, seed 1
     - **117.70 (fails)**
     - 179.31
     - 183.65
     - 80.67
     - +0.228 ns
     - 20.8 min
   * - B locked, seed 2
     - **124.18 (fails)**
     - 179.31
     - 182.45
     - 80.38
     - +0.228 ns
     - 21.2 min
   * - B locked, seed 3
     - **124.88 (fails)**
     - 181.36
     - 177.78
     - 80.47
     - +0.394 ns
     - 25.2 min
   * - B locked, seed 4
     - 127.88
     - 181.36
     - 177.75
     - 80.67
     - +0.228 ns
     - 30.6 min

All 22,149 shell cells were on their locked BELs in all eight runs (``scripts/compare_bels.py``). Variant A placed 34,980 LUT4, 100 EBR and 111 MULT18, variant B 34,015 LUT4, 88 EBR and 131 MULT18 of 156.

Cause
-----

Variant A met every clock with 12 to 15% margin, so the shell with the retimed engine, the registered region ports and the lane rectangles closes. Variant B failed on three seeds, and every worst path runs from a pair's multiplier to that pair's adders or from a tap register into a multiplier, with 5.8 to 7.3 ns of routing against 0.7 to 2.3 ns of logic::

   B-1  g_pair[3].u_pair.u_mult_qc.u_dsp.P9 -> g_pair[3].u_pair.sum_q_18 ...DI, 28 logic cells, 2.26 ns logic, 6.24 ns routing
   B-2  g_pair[3].u_pair.u_output_q.quiet_tap -> g_pair[3].u_pair.u_output_q.g_filter[2].u_mult_f.u_dsp.B1, 1 logic cell, 0.73 ns logic, 7.32 ns routing
   B-3  g_pair[2].u_pair.u_mult_qs.u_dsp.P8 -> g_pair[2].u_pair.sum_i_18 ...DI, 29 logic cells, 2.26 ns logic, 5.75 ns routing

These runs held variant B only to the region side, because every pair plan that gives each pair its 31 multipliers had failed before placement ended. The upper DSP row on the region side holds 28 multipliers, so one pair must reach from it down to DSP row 34. With such plans the annealing after static placement stopped making progress: the four locked runs of B on 6ca6bb9 stayed at refinement iterations 1 to 10 for 12 to 14 minutes, the unlocked run of B on fa9cb64 stayed at iteration 1 for 30 minutes, and three out-of-context runs of region B found no placement within 17 to 26 minutes, with none or two multipliers to spare per pair. Without pair rectangles a pair's multipliers scatter over the 94% used DSP rows, which gives the routes above. Out of context without rectangles, region B reached 119.53 MHz on seed 2 and did not finish routing within 40 minutes on seeds 1 and 3.

Decision
--------

The ten-tap filters cost the closure of variant B, so the eight-tap table and the previous pair plan came back in 81a7035, as the fractional delay work required in that case. The ten-tap design stays in ``model/fracdelay.py`` (``--taps 10 --group-weight 20``) and in ``runs/fracdelay``. The group-delay spread of the eight-tap filters (0.16 sample near 0.35 fs) stays a known issue.

Placement pictures of the eight locked runs: ``placement_A_s1.png`` to ``placement_B_s4.png`` (shell blue, region orange).
