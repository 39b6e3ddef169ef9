Group delay of the fractional delay filters, weighted design
============================================================

The 8-tap filters meet the phase-delay bar (0.00282 sample up to 0.35 fs) but their group delay strays by up to 0.082 sample from the nominal at 0.35 fs, so two lanes on opposite fractions can hold envelope edges 0.16 sample apart near the top of the band. We tried to take the group delay into the fit itself. ``design`` in ``model/fracdelay.py`` now has an optional term that weighs the slope of the quadrature error over the fitted band, which to first order is the group-delay error. The gain cap (no gain above 1 to fs/2) and the unit DC gain stay as they are.

The runs below wrote their tables outside the source tree and left the committed package unchanged (``python3 model/fracdelay.py --check`` matches)::

    python3 model/fracdelay.py --figures --group-weight W --out build/frac/pkg_W.sv

.. list-table::
   :header-rows: 1

   * - Group weight
     - Phase-delay error (sample)
     - Group-delay error to 0.35 fs (sample)
     - Group-delay error to 0.30 fs (sample)
     - Lowest gain to 0.30 fs (dB)
     - Lowest gain to 0.35 fs (dB)
   * - 0 (committed)
     - 0.00282
     - 0.0818
     - 0.0131
     - -0.156
     - -0.435
   * - 10
     - 0.00835
     - 0.0315
     - 0.0142
     - -0.156
     - -0.664
   * - 30
     - 0.00551
     - 0.0218
     - 0.0098
     - -0.313
     - -1.093
   * - 100
     - 0.00305
     - 0.0120
     - 0.0056
     - -0.492
     - -1.567
   * - 300
     - 0.00171
     - 0.0068
     - 0.0033
     - -0.589
     - -1.813

Holding the group delay of every fraction within 1/64 sample of nominal, so that any two lanes agree to 1/32 sample, needs a weight near 100. The filters then droop by up to 1.57 dB at 0.35 fs and by 0.49 dB already at 0.20 fs, against 0.44 dB and 0.16 dB now. Because the fraction of each lane is set by calibration, that droop would change a lane's amplitude at a high carrier by up to 18% from one calibration to the next, which a lab would see directly as a rotation-angle error. We therefore kept the committed table.

The limit is the tap count under the gain cap, not the fit. Eight taps cannot hold flat gain and flat group delay together at 0.35 fs. Ten taps fit the multiplier budget of both variants (two more products per lane), but they move the filter centre, the nominal delay and ``LAT_REGION``, so the group-delay spread of 0.16 sample near 0.35 fs (under 0.026 sample up to 0.30 fs) stays a known issue.

Ten taps
========

We lengthened the filters to ten taps with the centre on tap 4, so ``h[0]`` is the unit impulse at tap 4 and ``h[f]`` approximates a delay of ``4 + f/64`` samples. The constraints are those of the eight-tap table (DC gain exactly 1, no gain above 1 up to fs/2, 18-bit coefficients, 64 fractions), and the fit is the weighted one above with the phase weight unchanged at 10. The candidate tables were written outside the source tree::

    python3 model/fracdelay.py --taps 10 --group-weight W --figures --out build/frac2/pkg_10_W.sv

The spread is the largest difference between the group-delay errors of two fractions at the same carrier, which is what two lanes on different fractions show. Fraction 0 is an exact impulse, so the spread is at least the worst error of a single fraction and at most twice it. Envelope skew is the group-delay difference against lane 0 that the Monte Carlo reports but does not score (p95 of the worst lane, variant A, 20 boards, seed 1), so it also holds the 1/64-sample step of ``DELAY``.

.. list-table::
   :header-rows: 1

   * - Taps, group weight
     - Phase-delay error (sample)
     - Group-delay error to 0.35 fs (sample)
     - Group-delay spread to 0.35 fs (sample)
     - Group-delay error to 0.30 fs (sample)
     - Lowest gain to 0.30 fs (dB)
     - Lowest gain to 0.35 fs (dB)
     - Envelope skew p95 (sample)
   * - 8, 0 (committed)
     - 0.00282
     - 0.0818
     - 0.1636
     - 0.0131
     - -0.156
     - -0.435
     - 0.1632
   * - 10, 0
     - 0.00220
     - 0.0398
     - 0.0796
     - 0.0077
     - -0.051
     - -0.118
     -
   * - 10, 3
     - 0.00442
     - 0.0147
     - 0.0295
     - 0.0062
     - -0.051
     - -0.170
     -
   * - 10, 10
     - 0.00378
     - 0.0122
     - 0.0244
     - 0.0053
     - -0.068
     - -0.281
     - 0.0316
   * - 10, 20
     - 0.00313
     - 0.0102
     - 0.0205
     - 0.0044
     - -0.113
     - -0.400
     - 0.0277
   * - 10, 30
     - 0.00264
     - 0.0088
     - 0.0176
     - 0.0038
     - -0.149
     - -0.484
     - 0.0250
   * - 10, 100
     - 0.00154
     - 0.0050
     - 0.0099
     - 0.0022
     - -0.258
     - -0.733
     -

Ten taps meet every bar for group weights from 3 to about 24. Below 3 the spread exceeds 1/32 sample, and above 24 the filters droop more than the committed table at 0.35 fs. We chose a weight of 20. At 10 the filters alone spread by 0.0244 sample, but with the ``DELAY`` step the envelope skew of lane 1 reaches 0.0316 sample, just over 1/32. At 20 every bar holds:

- group-delay spread 0.0205 sample to 0.35 fs (every fraction within 0.0102 sample of nominal, inside the 1/64 of the first attempt)
- phase-delay error 0.00313 sample against the 0.005 of ``model/tests/test_tables.py``
- lowest gain -0.113 dB to 0.30 fs and -0.400 dB to 0.35 fs, against -0.156 dB and -0.435 dB now
- peak gain 1.000034 to fs/2, as quantized

The phase-delay error rises from 0.00282 sample, so the figure quoted for it in the specification and in the loopback note would change. A phase weight of 500 with a group weight of 15 keeps it at 0.00261, but leaves only 0.02 dB of the gain margin at 0.35 fs.

Cost
----

The lane gets two more products and one more pair sum. The fifth pair sum enters the last stage of the adder tree, which becomes a three-input sum in both variants as it already was in variant B, where the offset moves into that fifth pair sum in the same cycle. No stage is added, so a variant A lane still needs 29 cycles, a pair 42, and ``LAT_REGION`` stays 48 in both variants.

.. list-table::
   :header-rows: 1

   * - MULT18
     - 8 taps
     - 10 taps
   * - variant A lane
     - 11
     - 13
   * - variant B pair
     - 27
     - 31
   * - region A (of 132 outside the shell)
     - 88
     - 104
   * - region B (of 132 outside the shell)
     - 108
     - 124
   * - shell
     - 7
     - 7

Synthesis of ``awg_lane_output`` alone (``synth_ecp5 -nowidelut``, ``PAD`` 6) grows from 964 to 1,247 LUT4, 186 to 203 CCU2C and 1,164 to 1,405 flip-flops without the offset, and from 1,040 to 1,247 LUT4, 185 to 212 CCU2C and 1,180 to 1,406 flip-flops with it.

Region B then holds 124 of its 132 multipliers (94%), with 8 to spare instead of 24. The lane and pair rectangles of the floorplan in ``doc/pins.rst``, used by the full-size and the out-of-context runs, hold too few sites: 12 for lane 5 of region A, which needs 13, and 28 for pairs 2 and 3 of region B, which need 31. Both floorplans must be recut before the change can be placed. In variant B the multipliers of pairs 2 and 3 must come from the rectangles of pairs 0 and 1, and pair 0 already has exactly its 19 block RAMs.

Delay range and shell
---------------------

A ten-tap filter centred on tap 4 cannot delay by less than 4 samples without reading a sample later than ``t``. The first version of the change kept the lowest ``D64`` at 192 and read that sample past the delay line, and the lane unit testbench failed on lane 6 (``DELAY`` -300 and -320), whose output before ``t = 0`` already carried ``h[f][0] x[0]``::

    basic_a: MISMATCH cycle 1192 group 1 lane 6: got -1 expected 0
    hops_a: MISMATCH cycle 2624 group 1 lane 6: got 22 expected 0

The lowest ``D64`` is therefore 256, the lowest ``DELAY`` that calibration writes is -256 instead of -320, and ``Dint = (D64 >> 6) - 4`` runs from 0 to 14. The nominal delay of 8 samples and the upper bound of 1,215 stay. The shell changes too. ``awg_cal_late.sv`` holds the coefficients in its own block RAM and now sums ten taps, with 16 entries per fraction in the same EBR, and the calibration program takes the new lower limit.

Checks
------

The change was prepared on a copy of the tree and checked there, then applied in commit 9f70f1b with the floorplan recut for the extra multipliers. It has since been taken back out of the RTL, the model and the floorplan, because the extra multipliers cost the timing closure of variant B, so the committed table is the eight-tap one again. Region B needs 124 of its 132 multipliers with ten taps. Every pair floorplan that gave each pair its 31 multipliers stalled the annealing of nextpnr (four locked runs, one unlocked run and three out-of-context runs). Without pair rectangles the locked runs of B missed 125 MHz (117.70 MHz on seed 1, 124.18 MHz on seed 2), and their worst paths ran from a pair's multipliers, placed far from its adders, through 6.2 to 7.3 ns of routing.

- ``model/tests``: 110 passed, with a new check of the group-delay spread and the gain floor that fails on the ten-tap tables of weight 0 (spread) and 100 (gain)
- lane unit testbench: 7,005 passed, 0 failed
- pair unit testbench: 10 passed, 0 failed
- calibration unit testbench: 20 passed, 0 failed, and fault F5 moved onto the widened tap counter still fails 13 cases
- lint of the whole design (``verilator --lint-only -Wall``): clean, as without the change
- out-of-context place and route at 167 MHz, seed 1: lane 210.97 MHz (215.19 MHz with eight taps), pair 184.20 MHz (183.69 MHz with eight taps), with 13 and 31 registered multipliers, and the worst paths lie outside the filter

The Monte Carlo ran on 200 boards per variant (seed 1, ``--boards 200``). Every lane passes on every board in both variants.

.. list-table::
   :header-rows: 1

   * - Variant
     - Skew p95 (sample)
     - Skew max (sample)
     - Phase p95 (degree)
     - Phase max (degree)
     - Envelope skew p95 (sample)
   * - A
     - 0.0120
     - 0.0134
     - 0.0053
     - 0.0074
     - 0.0251
   * - B
     - 0.0120
     - 0.0133
     - 0.0056
     - 0.0110
     - 0.0251

Not run: the Monte Carlo on 1,000 boards, the top-level testbench and full-device place and route of either variant. The calibration unit testbench ran on the calibration sources as they stood before the rework of the calibration program now in the tree, because with the current sources its build stops on warnings with eight taps as with ten. The documents that give the tap count, the multiplier counts and the ``D64`` range are not updated.

Third attempt
=============

The first attempt weighted the group delay into the eight-tap fit and the second went to ten taps, which variant B could not place. The third attempt keeps ten taps and pays for them in variant B by folding the step amplitude into the pair's gains, so a pair loses its two envelope-times-amplitude multipliers.

Candidates and cost
-------------------

We counted three candidates before building anything. Counts are MULT18X18D of the region, against 132 sites outside the shell.

.. list-table::
   :header-rows: 1

   * - Unit
     - Eight taps
     - (a) ten taps, amplitude in B's gains
     - (b) envelope delay and carrier phase
     - (c) eight taps fitted to a common response
   * - variant A lane
     - 11
     - 13
     - 11
     - 11
   * - variant B pair
     - 27
     - 29
     - 44 or more
     - 27
   * - region A
     - 88
     - 104
     - 88
     - 88
   * - region B
     - 108
     - 116
     - 176
     - 108

- (b) delays the envelope through the filter and the carrier by an exact phase. A pair shares one complex envelope between two lanes with different delays, so it needs the complex envelope filtered at both delays (four ten- or eight-tap filters) and a carrier per lane, which does not fit.
- (c) drops the mirror symmetry and fits all 64 eight-tap filters to one common response, so that lanes agree with each other rather than with an ideal delay. From 60 starting shapes the group-delay spread to 0.35 fs never fell below 0.11 sample.
- (a) adds no stage. The fifth pair sum of the filter joins the last adder stage, which becomes a three-input sum in both variants, and in variant B the envelope waits three registers where the amplitude product was. x still leaves the modulator in stage 17 of a lane and the IQ correction in stage 30 of a pair, and ``LAT_REGION`` stays 48 in both variants.

We chose (a), the only candidate that fits both variants. With 116 multipliers variant B keeps 16 spare sites, against 8 in the second attempt.

Design
------

- The lanes use the ten-tap table of group weight 20 (``fd_lane_coef``, centre on tap 4). Tap 0 reads one sample ahead, so one pad register moves in front of the delay line and ``Dint = (D64 >> 6) - 3`` keeps its range and the ``D64`` clamp of 192. With ``Dint`` 0 the product of tap 0 at ``t = -1`` is masked, because nothing is played before ``t = 0``.
- The complex product of a pair takes the envelope without the amplitude, at 1.0 = 65536, so a full-scale complex envelope (1.414) is not clipped before the gains. ``FI = (amp * GI) >> 13`` and ``FQ = (amp * GQ) >> 13`` replace ``GI`` and ``GQ``, saturated at 131,071, and ``xI = (FI * yI + 2^14) >> 15``. Calibration mode takes ``CAL_AMP`` times 1.0, which is ``2 * CAL_AMP``.
- Each folded gain is a radix-4 Booth product in logic (``awg_folded_gain``), running continuously at nine cycles a pass from the shadow amplitude and ``GAIN``. A result is never more than 19 cycles old, and the shadow row of a step is valid from 10 cycles before its apply, so both gains are ready when the step's first sample reaches them in stages 20 and 25. A hop takes them with that sample, and a sample-domain reset clears them as it clears a lane's amplitude.
- The package keeps the eight-tap table (``fd_coef``) unchanged beside the lane table, because the calibration engine (``awg_cal_late.sv``) builds its coefficient RAM from it and sums eight taps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Taps, group weight
     - Phase-delay error (sample)
     - Group-delay error to 0.35 fs (sample)
     - Group-delay spread to 0.35 fs (sample)
     - Group-delay error to 0.30 fs (sample)
     - Lowest gain to 0.30 fs (dB)
     - Lowest gain to 0.35 fs (dB)
     - Envelope skew p95 (sample)
   * - 8, 0 (committed)
     - 0.00282
     - 0.0818
     - 0.1636
     - 0.0131
     - -0.156
     - -0.435
     - 0.1632
   * - 10, 20 (third attempt)
     - 0.00313
     - 0.0102
     - 0.0205
     - 0.0044
     - -0.113
     - -0.400
     - 0.0250

Envelope skew is the p95 of the worst lane over 1,000 boards (seed 1), 0.0250 sample in both variants.

Checks
------

- lane unit testbench 7,619 passed, 0 failed, pair unit testbench 12 passed, 0 failed, with the new case ``pair_cal_reset_b`` (a calibration-mode tone on every pair right after a sample-domain reset, ``CAL_AMP`` of 32767, -32768, 16384 and -12345) and ``pair_saturate_b`` reaching the saturation of ``FI`` and ``FQ`` (full-scale envelopes at amplitude and gain -32768)
- planted faults: calibration mode taking the hop's folded gain fails ``pair_cal_reset_b`` (946 samples), the Q gain taken one stage early fails ``pair_hops_b`` and ``pair_cal_reset_b``, and the tap-0 mask removed fails ``basic_a`` and ``lane_delay_a``
- lint (``verilator --lint-only -Wall``) of both variants: clean
- model tests: 143 passed, 1 failed. ``test_late_half_matches_early_half`` finds lane 0's late half 0.0104 degree off its early half at 41.3 MHz, against 0.01. The new lane-table check (spread under 1/32 sample, gain no lower than the eight-tap table) fails on the ten-tap tables of weight 0 and 100 and on the eight-tap table.
- Monte Carlo, 1,000 boards per variant: every lane passes on every board

.. list-table::
   :header-rows: 1

   * - Variant
     - Skew p95 / max (sample)
     - Phase p95 / max (degree)
     - Lane 0 late against early half p95 / max (degree)
   * - A, eight taps
     - 0.0111 / 0.0130
     - 0.0049 / 0.0071
     - under 0.0034
   * - A, third attempt
     - 0.0118 / 0.0135
     - 0.0050 / 0.0079
     - 0.284 / 0.619
   * - B, eight taps
     - 0.0111 / 0.0130
     - 0.0059 / 0.0123
     - under 0.0034
   * - B, third attempt
     - 0.0118 / 0.0135
     - 0.0058 / 0.0127
     - 0.284 / 0.619

- spur grid: 364 points, worst 86.48 dBc (variant A, 0.45 fs, -20 dBFS, late half), none under 80 dBc
- region out of context at 167 MHz (``flow/ooc_region.sh`` with the counts of this change, on a copy of the tree)

.. list-table::
   :header-rows: 1

   * - Run
     - Seed 1
     - Seed 2
     - Seed 3
   * - region A, lanes 3 to 5 at X 74-88, 89-105, 106-126
     - 181.36 MHz
     - 186.92 MHz
     - 178.83 MHz
   * - region B, pair plan with 38, 30, 32 and 32 multiplier sites, first serial product
     - stalled
     - stalled
     - 160.10 MHz
   * - region B, same plan, 19-bit serial adder
     - stalled
     - stalled
     - stalled
   * - region B, region side only
     - not routed in 40 min
     - not run
     - not run

Region A placed and routed on all three seeds with 104 registered multipliers, and its worst paths are the table and readback decode of the bus, not the filter. Synthesis of region A grows from 14,782 to 17,002 LUT4, 2,352 to 2,504 CCU2C and 21,408 to 23,192 flip-flops, and region B from 13,237 to 16,163 LUT4, 2,745 to 3,058 CCU2C and 17,926 to 20,726 flip-flops.

The committed pair rectangles hold 28 multiplier sites for pairs 2 and 3, one short of 29, and the lane 5 rectangle holds 12 of 13. The region B runs therefore used a pair plan of our own, in which pair 3 takes four sites of DSP row 34 and pair 0 keeps its 19 block RAMs. Stalled means the annealing after static placement made no progress for 17 to 20 minutes, as with the plans of the second attempt, and the run was stopped. Without pair rectangles seed 1 placed but still had 79,813 overused wires after 26 minutes of routing when the 40-minute limit stopped it. Seed 3 of the first round routed, and its worst path was the 33-bit accumulator of the first serial product (6.25 ns). The product was then rebuilt to add each Booth digit at the top of a 19-bit partial product that shifts right, which is exact (checked against ``(amp * gain) >> 13`` on 200,042 operand pairs and by the pair testbench) and halves the carry chain.

The full-size run of variant B was not made, because region B did not meet out of context and neither committed floorplan holds the ten-tap lanes and pairs.

Cause
-----

The calibration engine computes lane 0's late-half filter error (``late_error`` in ``calibration.py``, ``awg_cal_late.sv``) from the eight-tap table in the package, and adds it to every lane's late-half NCO offset. With ten-tap lanes it corrects an error that the lanes no longer have. Over the calibration band of the Monte Carlo the late half of every lane then lands up to 0.62 degree away from the early half moved by half a sample, although the lanes still agree with each other to 0.013 degree. At the default ``CAL_FTW`` (0.1875 fs) the worst case over all ``DELAY`` settings is 0.094 degree.

We looked for a way to keep the shell as it is and found none:

- An eight-tap table fitted to the phase of the ten-tap filters, which is all the engine uses, still misses the late-half error by 0.02 to 0.1 degree across the band.
- A ten-tap filter that is an eight-tap filter followed by a fixed three-tap equalizer keeps the engine exact, because the equalizer cancels in the late-half difference. But its group delay is that of the eight-tap factor, and with the gain cap the spread fell only to 0.019 sample at a droop of 1.56 dB at 0.35 fs, which is the trade-off of the first attempt.

Ten taps with a flat group delay need a phase response that no eight-tap filter has, so the engine must sum the lane's own ten taps. That is the change to ``awg_cal_late.sv`` of the second attempt (ten taps, 16 entries per fraction in its block RAM). It was not made, because the shell is locked.

Outcome
-------

The third attempt is not committed. The eight-tap table stays, and the group-delay spread of 0.16 sample near 0.35 fs stays a known issue. Three attempts have now missed it:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Best spread to 0.35 fs (sample)
     - Cause of the miss
   * - group delay weighted into eight taps
     - 0.0239 at weight 100
     - droop of 1.57 dB at 0.35 fs
   * - ten taps
     - 0.0205
     - variant B at 124 of 132 multipliers did not place or missed 125 MHz
   * - ten taps with the amplitude folded into B's gains
     - 0.0205
     - late-half error of the calibration engine up to 0.62 degree, region B placement stalled on 5 of 6 seeds and the sixth reached 160.10 MHz against 167

The attempt would need, in this order, ``awg_cal_late.sv`` at ten taps, a recut of the lane and pair rectangles (lane 5 needs 13 sites, pairs 2 and 3 need 29), and a pair plan under which the annealing does not stall.

Not run: the top-level testbench, the calibration unit testbench, the four-state run and full-size place and route of either variant.
