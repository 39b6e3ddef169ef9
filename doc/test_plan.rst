Test plan
=========

Every test and run of the project is listed here with its level, what it shows and the run that last passed it: CI from a clean clone, or the release run from a clean checkout with an empty ``build/``. A test that exists is named by its real name, a pytest function, a testbench task or run, or a make target. A planned test has no code yet, and until it has, the target it covers counts as unchecked. A check that cannot run counts as failed. The plan says what a test shows, not whether it passes today. Where a test is known to fail, its status says so with the reason.

The levels are model (NumPy, ``make model-test`` and the model runs), unit (one block in its own testbench, ``make unit``, which runs ``unit-lane``, ``unit-host``, ``unit-shell``, ``unit-loop``, ``unit-cal`` and ``unit-pair``), top-level (``awg_top`` at its pins in both variants, ``make sim``), formal (Murphi, ``make model``) and flow (lint, synthesis, place and route, constraint and lock checks). CI runs ``make ci``, which is lint, model tests, unit testbenches, the top-level testbench in both variants, synthesis and packing of both variants, the constraint check and the planted faults. The release runs are outside CI.

Model
-----

``model/tests``, run by ``make model-test``. Tests with a ``fault`` parameter also run once with each listed model fault planted and must then fail.

.. list-table::
   :header-rows: 1
   :widths: 34 46 10

   * - Name
     - Shows
     - Status
   * - ``test_quarter_table_exact``, ``test_quarter_table_symmetry``
     - the quarter sine table equals its formula and mirrors correctly
     - passed in CI at b4748d4
   * - ``test_sine_cosine_accuracy``
     - first-order correction error of sine and cosine
     - passed in CI at b4748d4
   * - ``test_fracdelay_table``, ``test_fracdelay_figures``
     - the filter bank sums to unity, ``h[0]`` is the impulse, the phase-delay error stays within its figure to 0.35 fs
     - passed in CI at b4748d4
   * - ``test_package_matches_generator``, ``test_package_entries``, ``test_package_check_catches_stale_file``
     - ``awg_fracdelay_pkg.sv`` is what ``model/fracdelay.py`` generates, and a stale package is caught
     - passed in CI at b4748d4
   * - ``test_planted_fault_is_caught``
     - each table check fails on a damaged table (off by one, wrong mirror, no correction, bad sum, wrong phase, overshoot)
     - passed in CI at b4748d4
   * - ``test_basic_case_bit_exact``, ``test_hops_case_bit_exact``
     - the lane model matches the independent reference arithmetic on ``basic_a`` and ``hops_a``, with faults ``accumulator``, ``late_fields``, ``lane_delay`` and ``lfsr_tap`` caught
     - passed in CI at b4748d4
   * - ``test_phase_continuous_across_hops``
     - the phase is continuous at every hop
     - passed in CI at b4748d4
   * - ``test_hop_fields_land_on_named_sample``
     - every hop field changes on the first sample of its step
     - passed in CI at b4748d4
   * - ``test_latency_independent_of_lane``
     - every lane has the same latency at the nominal delay
     - passed in CI at b4748d4
   * - ``test_full_scale_step_saturates``
     - a full-scale step through the delay filter saturates and never wraps
     - passed in CI at b4748d4
   * - ``test_dither_matches_bitwise_lfsr``, ``test_lfsr_blocks_match_bitwise``
     - the 16-bit-per-cycle LFSR equals the bitwise recurrence and the seeds differ per lane
     - passed in CI at b4748d4
   * - ``test_calibration_mode_matches_single_step``, ``test_scenario_calibration_mode``
     - calibration mode plays exactly a one-step table of ``CAL_FTW`` and ``CAL_AMP``
     - passed in CI at b4748d4
   * - ``test_mute_forces_zero``
     - mute gives zero code
     - passed in CI at b4748d4
   * - ``test_markers_follow_steps``
     - markers follow their steps
     - passed in CI at b4748d4
   * - ``test_branches.py`` (``test_window_ends``, ``test_loop_repeats_until_bit_zero``, ``test_step_1023_ends_the_shot_unless_bit_one``, ``test_symbol_table``, ``test_counters``, ``test_lanes_render_the_played_path`` and ten more)
     - the played path of a shot with branch steps (specification, Feedback branches): the first symbol in the window ``t_k`` to ``t_{k+1} - 27`` decides, bit 1 to the target and bit 0 or a timeout to the next step or the end, loops, the step 1,023 rule, the cap on played steps, the symbol table by width, the counters, and lanes of both variants rendering the resolved path bit exact against the same path written without branches. Each test fails on at least one of 20 faults planted in a copy of ``scenario.py``
     - passed in CI at b4748d4
   * - ``test_vectors_round_trip``
     - testbench vector files survive writing and reading, and a corrupted one is refused
     - passed in CI at b4748d4
   * - ``test_pair_bit_exact``
     - the pair model matches its reference, with faults ``skew`` and ``offset`` caught
     - passed in CI at b4748d4
   * - ``test_pair_saturates_at_full_scale``
     - no wrap in the pair at full scale after correction
     - passed in CI at b4748d4
   * - ``test_quadrature_term_moves_q``
     - a positive quadrature term makes Q lead by ``atan(k)``
     - passed in CI at b4748d4
   * - ``test_offsets_outside_play``
     - the pair offsets are added on every sample, in a shot or not
     - passed in CI at b4748d4
   * - ``test_pair_lanes_share_latency``, ``test_vectors_variant_b``
     - I and Q lanes of a pair have the variant A latency, vectors of variant B round-trip
     - passed in CI at b4748d4
   * - ``test_cic_matches_reference``, ``test_cic_reference_catches_short_registers``, ``test_cic_full_scale_dc_gain_is_one``
     - the CIC is exact with 43-bit registers and fails with shorter ones
     - passed in CI at b4748d4
   * - ``test_fir_matches_reference``, ``test_fir_coefficients``, ``test_fir_compensates_droop_and_rejects_aliases``
     - the compensating FIR, its coefficients and its response
     - passed in CI at b4748d4
   * - ``test_mixer_stays_in_18_bits``, ``test_ddc_follows_carrier``
     - mixer width and the DDC following the carrier
     - passed in CI at b4748d4
   * - ``test_analog_path_applies_delay_and_phase``
     - the board model applies the drawn delay and phase
     - passed in CI at b4748d4
   * - ``test_settling_outputs_cover_the_transient``
     - the dropped DDC outputs cover the switch and pipeline transient
     - passed in CI at b4748d4
   * - ``test_excluded_band_is_needed``, ``test_excluded_bands_listed``
     - the excluded carrier bands are needed and are the listed ones
     - passed in CI at b4748d4
   * - ``test_correlator_full_scale_does_not_overflow``, ``test_correlator_rejects_out_of_range``, ``test_correlator_sign_convention``
     - correlator widths, count limits and sign
     - passed in CI at b4748d4
   * - ``test_cordic_resolution``, ``test_cordic_quadrants``
     - CORDIC error within its figure and fails with too few stages
     - passed in CI at b4748d4
   * - ``test_delay_slope_unwraps_large_delays``, ``test_delay_registers_align_to_lane0``, ``test_lag_and_lead_recovered``
     - coarse and fine delay, signed corrections around the nominal (a lane that lags lane 0 and one that leads it)
     - passed in CI at b4748d4
   * - ``test_phase_recovered_per_half``, ``test_late_half_matches_early_half``
     - early and late NCO offsets each cancel their own phase error, and without the late setting a late-half shot jumps in phase
     - passed in CI at b4748d4
   * - ``test_adc_mismatch_removed``, ``test_health_check``, ``test_weak_or_dead_lane_marks_calibration_invalid``, ``test_out_of_reach_delay_marks_calibration_invalid``
     - ADC path mismatch removed, a weak, incoherent or dead lane or a delay beyond the reach of ``DELAY`` fails the checks and leaves calibration invalid
     - passed in CI at b4748d4
   * - ``test_calibration_time``
     - 39 measurements, each lasting until the ADC sample its last DDC output needs, 411,840 cycles with the defaults as in ``doc/loopback.rst``. The time at the pins is checked by ``cal.time``
     - passed in CI at b4748d4
   * - ``test_iq_phase_error_corrected``
     - variant B I-to-Q phase error goes to ``CAL_SKEW`` and is corrected
     - passed in CI at b4748d4
   * - ``test_small_monte_carlo``, ``test_monte_carlo_scores_a_broken_calibration``
     - the 20-board Monte Carlo passes in both variants and fails when calibration is broken
     - passed in CI at b4748d4
   * - ``test_measure_finds_planted_spur``, ``test_measure_ignores_carrier_lobe_only``
     - the spur measurement finds a -70 dBc spur and does not hide spurs next to the lobe
     - passed in CI at b4748d4
   * - ``test_quick_grid_meets_bar``, ``test_command_line_quick``
     - the reduced spur grid meets 80 dBc
     - passed in CI at b4748d4
   * - ``test_without_dither_misses_bar``, ``test_grid_catches_missing_dither``
     - without dither 1/8 fs at -10 dBFS misses the bar, so the grid can fail
     - passed in CI at b4748d4
   * - ``test_full_grid_meets_bar``
     - the full spur grid of both variants meets 80 dBc
     - passed in CI at b4748d4

Model runs
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 46 10

   * - Name
     - Shows
     - Status
   * - ``make spurs``
     - the spur grid of the specification on both variants, written to ``build/model/spurs.json``
     - passed in the release run of e93c6b6
   * - ``make mc``
     - 1,000 boards per variant, seed 1, skew and phase per lane in both halves against the bars, written to ``build/loop/mc_A.json`` and ``mc_B.json``
     - passed in the release run of e93c6b6
   * - ``model/fracdelay.py``
     - the filter design and its figures in ``build/model/fracdelay_figures.txt``
     - passed in the release run of e93c6b6
   * - spurs bit-exact with the RTL (``tb/rates``, ``make rates``)
     - the spur grid replayed through the lane of variant A and the pair of variant B in Verilator, every code identical to the model, and the spur figure taken from those codes
     - passed in the release run of e93c6b6

Formal
------

.. list-table::
   :header-rows: 1
   :widths: 34 46 10

   * - Name
     - Shows
     - Status
   * - ``model/murphi/host_replay.m`` (``make model``)
     - replay and session rules with a ``clk_ctrl`` reset and a reload of the configuration flash: no request executes twice or out of order, the host's view is right and never spans a reload, liveness, no deadlock, twelve cover properties hit
     - passed with the reload (3,419,904 states) in the release run of e93c6b6
   * - ``model/murphi/run.sh`` planted faults
     - each of the twenty-five faults of ``doc/host_protocol.rst`` fails with its named property
     - passed with the reload (25 of 25) in the release run of e93c6b6
   * - ``tests/cases/replay_*.json`` at the top level
     - the nine counterexample and collision cases replayed against the RTL, in both variants: four from the pins alone (``tb/host/replay.py``), four with the engine's accept or execute moment made by stopping ``clk_sample`` (``tb/host/replay_forced.py``), and ``replay_session_wraps`` under ``run.sh --long``
     - passed in CI at b4748d4 (``replay_session_wraps`` and ``replay_reload_at_sequence_zero`` in the release run's long runs of e93c6b6)
   * - ``tests/cases/replay_reload_*.json`` at the top level
     - the seven reload cases of ``doc/host_protocol.rst`` from the pins in both variants, each reconfiguration a simulator restart with the flash carried over, and ``replay_reload_at_sequence_zero`` under ``run.sh --long``
     - passed in both variants, ``replay_reload_through_reset`` once the flash controller kept an accepted reload through a ``clk_ctrl`` reset. Not yet in a release run

Unit
----

Every unit testbench is built with Verilator warnings fatal, so a ``$fatal`` in the RTL, such as the latency check of ``awg_lane_real``, stops the build and fails its test. The few warnings waived by name are listed in each build script with their reason.

.. list-table::
   :header-rows: 1
   :widths: 34 46 10

   * - Name
     - Shows
     - Status
   * - ``tb/unit/lane/run_lane.py`` with ``tb_region_a.sv``
     - region A bit-exact at ``dac_lane`` against the model for every lane, ``lo_phase_a`` and ``lo_phase_b`` against ``theta``, table and register readback at ``READ_DELAY``, a table read in the cycle of a ``hop_load``, zero code outside shots
     - passed in CI at b4748d4
   * - ``tb_async_fifo`` at depth 2^4 and 2^9
     - random traffic through ``awg_async_fifo`` against a queue, full and empty flags
     - passed in CI at b4748d4
   * - ``tb_awg_host``, tests ``arp reply`` to ``phy reset held until rst_ctrl falls`` (27 tests, ``make unit-host``)
     - ARP, probe, round trip, 256-word bursts, status, commands, replay, SEQ, SESSION, FORMAT, BUSY and RESET answers, partial bursts, control registers, ``MDIO write and read`` (two frames to a PHY model, busy flag, setup and hold, no contention), dropped frames with ``RX_ERRORS`` counting damaged frames only and ``RX_OTHER`` the frames for other hosts, back-to-back requests, ``rst_ctrl`` in a burst and with a queued request, ``rst_rx`` in mid-frame, ``rst_tx`` in mid-response and held, full receive FIFO, framing, PHY reset
     - passed in CI at b4748d4
   * - ``tb_awg_host`` test ``PHY stays out of reset through a crystal PLL unlock`` (``make unit-host``)
     - ``phy_rst_n`` stays high after every ``clk_ctrl`` edge through a ``por_ctrl`` pulse of 20 cycles with ``rst_ctrl``, and for longer than the testbench's 200-cycle PHY reset time after it. The RTL of 1be44c5 fails it (low in 223 cycles)
     - passed in CI at b4748d4 (28 of 28)
   * - reference frames in ``tb/unit/host/run.sh``
     - ``tests/cases/host_*.hex`` equal what ``frames.py`` builds
     - passed in CI at b4748d4
   * - ``tb_shell`` (``make unit-shell``, 493 checks)
     - power-on return to the reference, registers, DELAYF stepping, hop path and the 16-cycle load, late half and start delay over 16 phases and 4 delays, trigger latency of 8 cycles in both halves, trigger in the first armed cycle, master and slave trigger out, falling-edge mode, refusals while armed, playing and calibrating, abort, reference loss in mid-shot, ``clk_ctrl`` reset during fallback, return, each domain reset in traffic with an access in the first cycle after it, ``SHOTS`` 0, sample reset in a shot, bridge reset with a request in flight, ``CMD`` 4
     - passed in CI at b4748d4
   * - ``tb_shell`` calibration, with scripted stand-ins for the receiver and the engine
     - the settings 0x10 to 0x16 reach the engine, the engine's reads and writes share the region bus with the host (host reads answered while the engine streams 1,500 accesses, answers in order), the calibration shot at the region ports with its late half, ``STATE`` bits 8 and 11 after a good and a failed run, abort passed to the engine with the switches held until it lets go, a sample reset stopping the engine, ``ID`` and the engine's variant taken from ``REGION_ID`` after every sample reset, ``adc_valid`` alternating and the receiver inputs aligned
     - passed in CI at b4748d4
   * - ``tb_shell`` writes against a sample reset, short reset with commands waiting, executed count
     - a sample reset requested at 16 points of every cycle from five cycles before to four after the execute cycle of a region write, a ``START_DELAY`` write changing all 12 bits and a program word write, each answered ``OK`` only when it took effect whole and ``RESET`` only when it had none, both outcomes seen, writes waiting in the bridge answered ``RESET`` and never carried out, ``EXECUTED`` moving exactly with the ``OK`` answers
     - passed in CI at b4748d4
   * - ``tb_shell`` ``CLK_CMD``
     - one ``CLK_CMD`` a cycle across the moment lock has held 1 ms, exactly one answered ``OK`` and one return started, and a new reference loss during the hold, one and three cycles after a loss, and after the switch back, each ending in fallback
     - passed in CI at b4748d4
   * - ``tb_shell`` feedback off (phase ``feedback``)
     - ``TRIG_CTRL`` bit 2 reads 0 after power-on and back as written. With it clear, start pulses of 16 cycles and of one sample, early and late, put ``shot_start`` on the same cycle after the start pair, and a symbol 1 in the window of step 0 leaves the step to time out (bit-0 path, hop loads and markers checked), with one timeout and one ``TRIG_MISSED`` counted. The other feedback tests run with the bit set
     - passed in CI at b4748d4
   * - ``tb_shell`` overrange against its clearing write
     - one overrange sample of each ADC placed from 2 cycles before to 2 cycles after the cycle in which an ``ADC_OVERRANGE`` write clears its bit, timed from the write's decode cycle, with the write cycle and the single sample checked at the register. A sample before the write is cleared by it, and a sample in the write cycle or after it leaves the bit set
     - passed in CI at b4748d4
   * - ``tb/unit/shell/faults.sh``
     - eighteen faults planted in the shell RTL, from ``hop_load`` one cycle early to ``EXECUTED`` counting refused writes, among them the calibration shot lost, abort not passed to the engine, the variant fixed and ``CLK_CMD`` answered from an old status, and eleven in the feedback logic, from a window end off by one and the symbol bit taken at 7 to the repeat carrying only the rising half, are each caught by ``tb_shell``
     - passed at ceb67a4, run by hand: all 34 rows caught, row 4 (the region write answered early) by the RTL's own ``host_claim`` assertion, which stops the main and feedback phases. Outside CI, because its rows run one after the other at 1.5 to 3 min each
   * - ``tb/unit/shell/ooc.sh``
     - each shell unit placed out of context at 167 MHz (``clk_sample``, ``clk_tx``, ``clk_rx``) and 67 MHz (``clk_ctrl``)
     - not part of CI or the release run. For release 2.0 the changed units (``awg_trigger``, ``awg_sequencer``, ``awg_regs``, ``awg_host``, ``awg_loop``) were run on seeds 1 to 3 at 99addd1 (``clk_sample`` of the trigger 205.25, 196.43, 200.64 MHz, the sequencer 208.16, 208.64, 220.17, the registers 210.53, 203.05, 201.73; the host port's ``clk_tx`` 179.89 at least, ``clk_rx`` 172.15 at least, ``clk_ctrl`` 78.29 at least). All met except ``awg_loop`` on seed 1 (166.31 MHz; 178.38 and 167.62 on seeds 2 and 3), whose worst path lies in the receiver, not in the new logic
   * - ``make ooc``
     - one module placed out of context at a given clock
     - a tool, run by hand
   * - ``make unit-loop`` (``tb/unit/loop/run.sh``, ``tb_loop_rx.sv``), 15 cases ``tone_f1`` to ``reset`` from ``tests/cases/loop_rx_*.json``
     - ``awg_loop_rx`` bit-exact against ``ddc.downconvert`` and ``correlator.correlate`` on tones, settle from 0 to 255 and count from 1 to 65,535, full-scale inputs that reach the mixer, FIR and accumulator limits, and irregular ``adc_valid`` gaps. Exactly one ``done`` per measurement within 4,096 cycles of its last sample, results held until the next ``start``, no ``done`` after a cut by a restart or a reset, a ``start`` in the first cycle after a reset. Fault row F4 is caught here
     - passed in CI at b4748d4
   * - ``make unit-cal`` (``tb/unit/cal/run.sh``, ``tb_cal_engine.sv``), 20 cases ``a_default`` to ``b_bench`` from ``tests/cases/cal_engine_*.json``
     - ``awg_cal_engine`` against ``calibration.calibrate`` in both variants: the 39 measurements in the model's order with the model's corrections in the region at each ``rx_start``, the final ``DELAY``, ``NCO_OFFSET`` and ``CAL_SKEW`` of both halves and ``ok`` equal to the model. Weak, level, coherence and clamp failures, rounding ties of the delay divisions, of ``DELAY`` and of ``NCO_OFFSET`` in both halves, aborts and resets in a measurement, between transfers and in the final writes with the registers restored, bus stalls and slow receiver answers, and two cases on results from the bit-exact DDC and correlator. Fault row F5 is caught here
     - passed in CI at b4748d4
   * - ``make unit-pair`` (``tb/unit/pair/run_pair.py``, ``tb_pair.sv``), ``region_a_reference`` and nine cases ``pair_basic_b`` to ``pair_saturate_b``
     - region A's offsets at its ports measured on the same harness (``shot_start`` to ``dac_lane`` equal to ``LAT_REGION - 1``, read answer at 7 cycles), then ``awg_region_b`` bit-exact against ``pair_b.py`` on every lane and cycle with those offsets, ``lo_phase_a`` and ``lo_phase_b`` against ``theta``, every read answer, the address map, ``GAIN``, ``OFFSET``, ``SKEW`` and ``CAL_SKEW``, ``DELAY_I`` and ``DELAY_Q`` clamps, every saturation point, mute, calibration mode and resets
     - passed in CI at b4748d4

Top-level
---------

``tb/top/tb_top.sv`` with the Python host in ``tb/host``, described in ``tb/README.rst``. Every run uses drifting clocks (crystal +40 ppm, reference +43 ppm, PHY receive -60 ppm) and ends with ``drift.clocks`` and ``host.executed``.

``make sim`` runs ``tb/top/both.sh``. It makes every run below that is not marked ``--long`` in variant A and in variant B side by side (``build/tb`` and ``build/tb_B``), then compares the latency of the two. Each variant spreads its runs over four simulator processes, longest first, and runs the checker self-test beside them, because the self-test needs no simulator. The calibration runs put a loopback board between the DAC and ADC pins. The board is drawn by ``tb/host/board.py`` with the Monte Carlo's own draw and played by ``tb_board`` in ``tb_top.sv``.

.. list-table::
   :header-rows: 1
   :widths: 34 46 10

   * - Name
     - Shows
     - Status
   * - ``play_p0``, ``play_p1``
     - bit-exact at the DAC pins on every lane and sample, markers, equal lane offset, phase continuity at every hop, both halves, 32-sample steps back to back, full-scale step through the delay filter, asynchronous trigger latency, with the reference PLL locked in phase 0 and in phase 1
     - passed in CI at b4748d4
   * - cross-run ``lockphase.first_sample_time``, ``lockphase.grids_differ``
     - the first sample of a reference-coherent shot lands at the same time in both lock phases, and the two runs really locked 4 ns apart
     - passed in CI at b4748d4
   * - ``link``
     - short frames, runts, FCS, header and checksum errors, malformed packets answered ``FORMAT``, wrong session and sequence, duplicates from the stored response, stalls (gaps from 96 ns to 50 us), addressing, 256-word bursts
     - passed in CI at b4748d4
   * - ``seq``
     - refusals while armed and playing, abort in mid-shot, an early trigger ignored, a trigger in the first armed cycle bit-exact
     - passed in CI at b4748d4
   * - ``reset``
     - each domain reset alone in mid-shot, in a burst and in a frame, with its release swept across the next access, against the domain reset table
     - passed in CI at b4748d4
   * - ``refloss``
     - reference stopped in a shot, zero code, fallback answers, link up, 1 ms lock hold, return by ``CLK_CMD``, shot bit-exact afterwards
     - passed in CI at b4748d4
   * - ``refhold``
     - the reference stopped in a shot of one 16,384-sample step (markers ``0x5A``, a constant envelope on every lane over the first 2,048 samples, 4 us into the shot) while the PLL model keeps its lock for 2 us (``+pll_lock_hold_ns=2000``), so the monitor's timeout sees the loss first. Every lane and the markers at zero code from 700 ns after the last reference edge (``refhold.zero_edge``) and from the fourth ``clk_sample`` edge after the DCSC switch (``refhold.zero_switch``), both until the restart, fallback reported, return by ``CLK_CMD`` and a shot bit exact afterwards. A note gives the time from the last reference edge to zero code (544 ns in variant A, 540 ns in B). The RTL of 1be44c5 fails both zero-code checks and ``clocks.stop_rule`` here
     - passed in CI at b4748d4, both variants
   * - ``xtalloss``
     - a crystal PLL unlock while the unit runs from the reference: the crystal stopped for 1 us, 4 us into the shot of ``refhold``, from a flash with a stored record. The DCSC leaves the reference 17 ``clk_ctrl`` cycles into the power-on reset with the sample domain held (``clocks.stop_rule``), every lane and the markers at zero code from 260 ns after the stop to the next shot with a sample logged every cycle (``xtalloss.zero``), the load after the unlock with four transfers, session 1 and the record's identity and settings in place of the host's (``xtalloss.load``), fallback with arm and calibrate answered ``FALLBACK``, the link up, the return without ``CLK_CMD`` read 1,000 us to 1,100 us after the crystal restarted (``xtalloss.auto_return``) and a shot bit exact afterwards. Notes give zero code 158 ns after the stop in variant A and 196 ns in B. The RTL of 8eba17b fails ``clocks.stop_rule`` here (both resets set for 5.6 ns at the switch) and passes every other check
     - passed in CI at b4748d4, both variants
   * - ``soak`` (``run.sh --long``)
     - 40 bursts of 256 words read back and six asynchronous shots
     - passed in the long runs at ceb67a4, both variants
   * - ``drift.clocks``, ``host.executed`` (every run)
     - the five clock offsets were really present at the pins, and ``EXECUTED`` equals the host's own count
     - passed in CI at b4748d4
   * - ``clocks.stop_rule`` (every run)
     - from the ``H`` lines of the pin log and of every restarted simulator, with a line at every change of ``rst_sample`` and ``rst_loop``: both resets set without a break for at least 280 ns at every change of ``clk_fallback`` (the first known value of a log is not a change), ``ref_pll_rst`` never set while ``clk_fallback`` is 0, ``phy_rst_n`` never falling after it has risen. A log without an ``H`` line fails. The shortest hold at a switch in the default runs is 324 ns. The RTL of 1be44c5 fails it in ``refloss`` and ``refhold``, and that of 8eba17b in ``xtalloss``
     - passed in CI at b4748d4, both variants
   * - ``check.py --selftest``
     - the checker passes a clean oracle record and catches every planted record fault, including a board with a lane late or turned, a short kernel, a wrong ADC path, a calibration of the wrong length and a variant comparison with a lane 100 ps late or a missing file, and four monitor records against ``clocks.stop_rule`` (a DCSC switch with ``rst_sample`` clear, ``ref_pll_rst`` set on the reference, ``phy_rst_n`` falling after its release, a switch 20 ns after ``rst_sample`` rose) and a marker held after a reference stop and after a crystal PLL unlock
     - passed in CI at b4748d4, both variants (1,470 of 1,470 each)
   * - ``make sim`` (``tb/top/both.sh``, which calls ``tb/top/run.sh`` once per variant)
     - builds both variants with the two-unit build beside each, runs the default runs and the checker self-test of each, then ``variants.latency_equal``, and gives one closing line
     - passed in CI at b4748d4 (5,623 passed, 0 failed)
   * - two units on one reference and trigger line
     - two units fire on the same coherent trigger with equal first-sample time (``twin``, ``run.sh --long``)
     - passed in the long runs at ceb67a4, both variants
   * - ``units_trigger``
     - ``START_DELAY`` of 1 to 4095 half samples in both halves at ``512 ns + START_DELAY x 4 ns``, DELAYF taps moving the capture instant across a clock edge and restored after ``CMD`` 4, falling-edge mode, ``SHOTS`` 3 with each shot needing a fresh edge, master mode firing itself through ``trig_out`` with its 16-cycle pulse, ``SHOTS`` 2 at ``TRIG_HOLDOFF`` 2000 and ``SHOTS`` 3 at 2500, each pulse after the first rising ``L + W + TRIG_HOLDOFF + 89`` cycles after the one before at the ``trig_out`` pin and the spacing following the change of ``TRIG_HOLDOFF`` exactly, both within 10 ps (``trigger.holdoff``), every shot bit exact
     - passed in CI at b4748d4
   * - ``units_pair`` (two units, ``-DTWIN``)
     - a master and a slave on the master's pulse through ``trig_out`` (``pair.master.same_start``), and two units whose triggers arrive three half samples apart in opposite lock phases, evened out by ``START_DELAY`` (``pair.delay_same_start``), each with first samples within 10 ps (design review S4)
     - passed in CI at b4748d4
   * - ``units_hops``
     - 32-sample steps and segments back to back on every lane, with phase continuity fitted at all 376 hops against the table phase within 0.02 rad, in both halves
     - passed in CI at b4748d4
   * - ``units_resets``
     - ``clk_ctrl``, ``clk_rx`` and ``clk_tx`` reset in steps of one cycle or less across the first access after each, while a 1.2 ms shot plays on bit exact, then ``clk_sample`` in the shot and its release swept in 4 ns steps across the reopening of the bridge
     - passed in CI at b4748d4
   * - ``run.sh --variant B`` (part of ``make sim``)
     - every run of this table on variant B (``-DVARIANT_B``), judged against ``pair_b.py``
     - passed in CI at b4748d4
   * - ``variants.latency_equal`` (``make sim``, ``check.py --compare``)
     - the latency files of both variants exist, come from the same shell and top-level sources and hold the same coherent shots, and every lane's first-sample time in every shot of both variants lies within 10 ps of every other
     - passed in CI at b4748d4
   * - ``cal_p0``
     - board 0 of seed 7 in lock phase 0, forced to have lanes that lag and lead lane 0 by more than a sample and by a fraction. A shot through the loopback with ``LOOP_EN`` set, then a calibration with the default settings: ``cal.valid``, ``cal.time`` against the time of ``doc/loopback.rst``, ``cal.switches``, and the residual skew and phase of every lane in both halves at the DAC pins through the board (``cal.skew_early``, ``cal.skew_late``, ``cal.phase_early``, ``cal.phase_late``). Six ``clk_ctrl`` resets in mid-calibration, each released so that the engine takes a probe in the first cycle after it (``cal.ctrl_first_access``). Tone and play shots bit exact with the corrections read back, every memory intact (``cal.intact``). Then an abort and a reference loss in mid-calibration (``cal.abort``, ``cal.abort_kept``, ``cal.refloss``, ``cal.refloss_link``, ``cal.refloss_mute``). In variant B each Q lane is drawn with its own phase error against its I lane
     - passed in CI at b4748d4
   * - ``cal_p1``
     - board 1 of seed 7 in lock phase 1 with a drawn calibration frequency in ``CAL_FREQ`` and ``CAL_COUNT`` 16, the calibration checks of ``cal_p0``, then a ``clk_sample`` reset in mid-calibration (``cal.sample_reset``, ``cal.sample_mute``, ``cal.sample_cleared``) and its release bisected to 8 ns across a table write, each time in mid-calibration (``cal.sample_first_access``)
     - passed in CI at b4748d4
   * - ``board.kernel``, ``board.adc_model`` (every calibration run)
     - the short path kernels of the run's board stay within their figures at the run's tones, and the ADC pins equal the board applied to the logged DAC codes, with a residual that looks like the board's noise
     - passed in CI at b4748d4
   * - ``cal.busy``, ``cal.abort``, ``cal.abort_kept`` (``cal_p0``, ``cal_p1``)
     - arm, calibrate and writes of the table, envelopes, ``DELAY``, ``NCO_OFFSET``, ``CAL_MODE``, program, ``SHOTS``, ``START_DELAY``, ``TRIG_CTRL``, ``LOOP`` and ``CAL_COUNT`` refused ``BUSY`` while calibrating, reads answered and nothing changed, abort returning the switches to ``LOOP`` and keeping the previous corrections and ``STATE`` bit 8
     - passed in CI at b4748d4
   * - ``bash tb/top/run.sh --boards 20 --variant A`` and ``--variant B`` (runs ``board_000`` to ``board_019``, outside CI)
     - 20 boards of seed 1 as drawn, lock phase alternating, each with a drawn calibration frequency, calibrated and scored at the pins as in ``cal_p0`` up to the tone shots. ``boards_A.json`` or ``boards_B.json`` in the build folder holds the share of boards that pass every check, the share within the skew and phase bars with calibration valid, and each board's worst residuals per half and calibration time
     - passed in the release run of e93c6b6
   * - ``units_first_frames``
     - a frame with a bad FCS and a malformed request each as the first frame the released logic meets after a reset of ``clk_rx``, ``clk_tx``, ``clk_ctrl`` and ``clk_sample``, each followed by a good request: no answer to a bad frame, ``FORMAT`` answers whole and never ``RESET``, ``RX_ERRORS`` up by exactly one for each bad frame taken and each ``FORMAT`` answer, and reading 1 after a ``clk_ctrl`` reset, frames kept exactly when ``clk_rx`` was released before their first byte
     - passed in CI at b4748d4
   * - ``units_power_on``
     - probes back to back from time zero and a 256-word burst cut by the end of power-on reset: nothing that began in reset is answered or counted, the first complete frame after it and every later one are answered, ``RX_ERRORS`` and ``RX_OTHER`` stay 0 and ``RX_FRAMES`` counts only the frames answered
     - passed in CI at b4748d4
   * - ``units_return_arm``
     - reference loss, restart and return by ``CLK_CMD``, then an arm as soon as ``STATE`` shows idle and an arm whose delay after ``CLK_CMD`` is halved to 20 ns across the hold: ``RESET`` without effect before the hold ends, ``OK`` after it with the shot bit exact, never ``FALLBACK``
     - passed in CI at b4748d4
   * - ``units_spacing``
     - ``SHOTS`` 3 with ``START_DELAY`` 0, 2 and 3: an edge exactly at the minimum spacing of the specification (Trigger spacing) fires with a change of half, an edge one cycle before the limit is ignored and counted in ``TRIG_MISSED``, and the edge at the limit after it fires, every shot bit exact at the DAC pins, ``TRIG_MISSED`` cleared by the next arm
     - passed in CI at b4748d4
   * - ``fb_branches``
     - branch shots at the pins with the feedback source of the testbench on ``trig_in``, each bit exact on every lane with markers, equal lane offsets and ``FB_STATUS``, ``FB_BRANCHES``, ``FB_PULSES`` and ``TRIG_MISSED`` against the model: bit 0 and bit 1, a symbol on the first and the last cycle of the window and one cycle outside each end, no symbol (timeout), two symbols in one window, a symbol outside every window, a malformed symbol, step 0 of 59 samples deciding at shot cycle 32 and of 58 samples timing out, 13 branch steps of 32 samples played back to back (14 hops, both bits), a loop left on bit 0, phase continuity fitted at every hop (``every_hop``, ``continuity``), the feedback latency against ``91 + W`` cycles plus the slack (``latency``, also with ``START_DELAY`` 6), counters cleared by arm, and a 12.5-cycle start pulse cancelled and counted
     - passed in CI at b4748d4
   * - ``fb_cuts``
     - 72 glitches of 1 to 9 ns at eight phases half a nanosecond off the sample grid in one branch window, each counted in ``FB_PULSES`` exactly when a sample sees it and none deciding. A window closed by abort, by ``CMD`` 4 and by a reference loss, each followed at once by an arm (sent back to back with the abort or ``CMD`` 4, refused ``FALLBACK`` in fallback and accepted after the return), no decision and no timeout counted, then a branch shot bit exact. ``STATE`` reads arming (5) while the DELAYF steps to 127 taps
     - passed in CI at b4748d4
   * - ``fb_ring`` (two units, ``-DTWIN``)
     - master, feedback source and slave in a ring with the slave's start delay set from the measured ring delay: both units take the branch of a symbol on the first and on the last cycle of a window with first samples within 10 ps, a slave armed during the master's shot does not start from a symbol (counted in ``TRIG_MISSED``) and starts from the master's next pulse with it, and a slave reset in the middle of a symbol 1 leaves the master downstream taking the target
     - passed in CI at b4748d4
   * - ``fb_off``
     - feedback disabled (``TRIG_CTRL`` bit 2 clear): the bit reads 0 after power-on and back as written (``fb_off.trig_ctrl``), and a branch shot with a symbol 1 sent into its window, started by a 16-cycle pulse and by a one-sample (8 ns) pulse in both halves, is bit exact at the pins on the bit-0 path at the latency of the long pulse, with one timeout in ``FB_BRANCHES`` and ``FB_STATUS`` 2, ``FB_PULSES`` 0 and the symbol's edge in ``TRIG_MISSED``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - ``misc_link``
     - ``ID`` reads image version ``0x30`` (``misc.id``). Bursts that cover ``CMD`` (one word on it, ``CMD`` to ``TRIG_HOLDOFF`` with a calibrate first, ``EXECUTED`` and ``CMD``, the whole shell page) answered ``FORMAT``, counted in ``RX_ERRORS``, with the sequence kept, ``STATE`` idle, ``EXECUTED`` unchanged and no setting written, while bursts ending just before ``CMD`` and starting just after it are answered ``ADDR`` at their first word and not counted (``misc.burst_cmd.format``, ``untouched``, ``neighbours``). A ``TRIG_CTRL`` write of 127 taps, an arm and a status read sent back to back read ``STATE`` 5 while the DELAYF steps, then armed (``misc.arming``). ICMP echoes of 64 and 41 bytes and of ``ICMP_MAX_BYTES`` answered byte for byte with valid IPv4 and ICMP checksums, one byte longer dropped into ``RX_OTHER``, a bad ICMP checksum dropped into ``RX_ERRORS``, a timestamp request into ``RX_OTHER``, and an echo between a 256-word read and a read of ``ID`` answered between their responses (``misc.echo.*``)
     - passed in CI at b4748d4
   * - ``misc_guard``
     - a foreign frame carries the trigger and a ``LOOP`` write or a calibrate follows it back to back, with the trigger offset bisected to 8 ns across the turn from ``BUSY`` to ``OK``. A ``LOOP`` write answered ``OK`` moves ``loop_en`` and ``loop_sel`` only after the last code of the shot has left the DAC pins (``guard.write.held``) and, when written in the guard, no later than the guard end plus 8 cycles (``guard.write.timing``). A refused one moves nothing (``guard.write.kept``). A calibrate is refused until the guard ends (``guard.calibrate.after_guard``, ``guard.calibrate.held``, ``guard.calibrate.kept``), and its turn lies 79 cycles (plus the 16 ns its shorter frame saves) after the turn of the ``LOOP`` write, within 40 ns (``guard.boundaries``). Every shot bit exact (``guard.shot.*``)
     - passed in CI at b4748d4
   * - ``misc_overrange``
     - a board with every loopback gain times 2.5. A shot through the loopback sets both ``ADC_OVERRANGE`` bits, which stay set with the switches open, are cleared bit by bit by a write of 1 (also while armed) and not by a write of 0, and are cleared by ``CMD`` 4 (``over.sticky``, ``over.any_state``, ``over.clear``, ``over.sample_reset``). A calibration with the host's corrections in place fails with ``STATE`` bit 11, cause 2 in 13:12 and bit 8 clear, keeps every correction, returns the switches to ``LOOP`` and leaves both bits set (``over.cal_failed``, ``over.cal_kept``, ``over.cal_switches``). The next calibration clears bit 11 and the cause, and its abort leaves them clear (``over.cal_restart``)
     - passed in CI at b4748d4
   * - ``misc_adc``
     - the board of ``misc_overrange`` with lane 0 at an eighth of its level, so only ADC B clips. A shot through the loopback on lane 5 sets ``ADC_OVERRANGE`` bit 1 alone, which a write of 1 to bit 0 leaves and a write of 1 to bit 1 clears (``adc.b_alone``). Tone settings with ``F2`` equal to and below ``F1``, ``F3`` equal to and below ``F1``, ``F2`` below the default ``F1`` and ``F1`` equal to the default ``F2``: each calibration fails with ``STATE`` idle, bit 11 and cause 1 within 4 us (``tones.failed``), no calibration tone reaches the DAC pins for 100 us (``tones.no_measurement``), the switches stay on ``LOOP`` (``tones.switches``) and the host's corrections stay (``tones.kept``). A calibration with the default tones then starts and clears bit 11 and the cause (``tones.restart``)
     - passed in variant A (32 checks with ``misc_mdio``)
   * - ``misc_mdio``
     - a Clause 22 PHY on ``mdc`` and ``mdio`` at address 1, driving each read bit 280 ns after the rising edge of MDC. ``MDIO_STATUS`` 0 after power-on, bit 16 during a write frame, the frame at the pins (op, address, register, data, 32 preamble bits, MDC period 480 ns and MDIO changing 20 ns after the falling edge of MDC, each within 1 ns) for a write, reads of a written and an unwritten register answered with bit 17, a read at address 7 returning ``0xFFFF`` with bit 17 clear, ``MDIO_CMD`` reading 0, and a second command sent back to back answered a frame (30.7 us) after the first (``mdio.*``). ``RX_FRAMES`` up by exactly three over three answered echoes and one dropped as too long, net of the reads (``echo.frames``). A ``LOOP`` write and read queued behind an MDIO frame, the trigger stepped in 80 ns and then 8 ns until the write is refused ``BUSY``: every read returns the setting the switch pins show (``guard.read.value``)
     - passed in variant A. The read behind a ``LOOP`` write that lands in the first 8 ns of the guard already returns the new setting, so a read in the guard after a write is not reached (README, known issues)
   * - ``fb_margin`` (two units)
     - the ring of ``fb_ring`` with each cable delaying the start pulse by 4 ns and every symbol by 0.1 ns or 7.9 ns, so the symbols move 3.9 ns against the start pulse per cable, the slave seeing one move and the master two. Symbols 2 cycles inside the first and the last cycle of a 70-cycle window and of a 6-cycle window (32-sample branch step): both units take the target with first samples within 10 ps (``margin.*``). Then the slave's reference pin alone is stopped just after a reference edge so that its clock pause, seen at its ``dac_clk`` pins, is aimed to end 20, 36, 52, 68 and 78 ns after the edge of a symbol 1 at its ``trig_in`` (within 16 ns): the master decides by the pulse it receives as the symbol table says, the slave's shot is cut, the slave goes to fallback and returns (``cut.*``)
     - passed in both variants (81 checks each). The cuts reached the master as 92, 56, 72, 36 and 36 ns pulses in variant A and 88, 52, 64, 52 and 20 ns in variant B (symbol 1, malformed with bit 1 and 0, symbol 0). An earlier aim at 92 ns ended the pause 0.45 ns after the symbol and was moved inside
   * - ``misc_valid``
     - ``CAL_COUNT`` 4 on a drawn board. ``STATE`` bit 8 set by a calibration and kept through writes of every other setting, ``CAL_FTW``, ``CAL_AMP``, ``CAL_MODE``, the memories, ``CLK_CMD`` 0, bursts beside the corrections (in variant B also ``GAIN``, ``OFFSET`` and ``SKEW``) and a ``DELAY`` write refused ``BUSY`` (``valid.kept``, ``valid.refused``), then cleared by a host write of ``DELAY``, ``NCO_OFFSET`` and a burst covering both (variant B: ``DELAY_I``, ``NCO_OFFSET``, ``CAL_SKEW`` and a burst of ``DELAY_Q`` and ``GAIN``), with a new calibration before each (``valid.cleared``)
     - passed in CI at b4748d4

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 34 46 10

   * - Name
     - Shows
     - Status
   * - ``make lint``
     - Verilator lint of the whole design, gated by ``scripts/lint_gate.py``
     - passed in CI at b4748d4
   * - ``make synth``
     - the shell, both regions and the assembled netlist of each variant synthesize
     - passed in CI at b4748d4
   * - ``make pack``, ``make ci-pack``
     - the design places, routes and packs for the device. In CI both variants are placed side by side after one synthesis
     - passed in CI at b4748d4
   * - ``make host-selfcheck``
     - the feedback, misc, tone and unit scenario files equal what their generators write, and the echo judge accepts a good reply and catches seven planted faults (``misc_cases.py --judge``)
     - passed, in CI
   * - ``make check-constraints``
     - the LPF, ``doc/pins.csv``, ``doc/clocks.csv``, the ports of ``awg_top`` and the PLL parameters agree with each other and with the device database
     - passed in CI at b4748d4
   * - ``make flow-selftest``
     - the flow hooks on a reduced design
     - passed in CI at b4748d4
   * - ``scripts/pnr_report.py``
     - timing of every clock with hold from the SDF, cells on the correct side of the rectangle, utilization of each side
     - passed in CI at b4748d4
   * - crossing report (``scripts/crossings.py``, ``make crossings``, ``make crossings-netlist``)
     - every clock crossing listed, its synchronizer found and its routed delay bounded (``doc/crossings.rst``), run on every release run and on CI's runs, and failing on a crossing without a synchronizer (fault F8, ``make crossings-selftest``) and on a flip-flop set or cleared between edges whose output reaches a synchronous input of its clock other than a synchronizer's first stage (fault F11 and the six ``reset_*`` cases of ``make crossings-selftest``). The RTL of cb0207c fails this rule at eight flip-flops, ``rst_sample`` among them with 1,047 synchronous inputs
     - passed in CI at b4748d4

Planted faults
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 46 10

   * - Name
     - Shows
     - Status
   * - ``make faults`` (``scripts/faults/plant.py``)
     - every active row of the fault table is planted in its own copy and its named check fails, with at least one row in the constraints or flow settings. Rows F1, F7 and F10 (start confirmation) are caught by ``unit-shell``, F3 by ``check-constraints``, F4 (receiver FIR) by ``unit-loop``, F5 (engine late filter error) by ``unit-cal``, F6 by ``unit-pair`` and F8 and F11 (reset synchronizer's catch handed to its users) by ``crossings-netlist``. F2 and F9 are equivalent (``scripts/faults/README.rst``)
     - passed in CI at b4748d4
   * - ``check.py`` record faults, model ``fault`` parameters
     - the local fault lists above
     - passed in CI at b4748d4
   * - Murphi faults (``make model``)
     - the twenty-five faults of ``doc/host_protocol.rst``
     - passed with the reload (25 of 25) in the release run of e93c6b6

Release runs
------------

.. list-table::
   :header-rows: 1
   :widths: 34 46 10

   * - Name
     - Shows
     - Status
   * - ``make release``
     - locked place and route of each variant on seeds 1 to 4, every clock met with hold on the committed seed and on at least one other, all four reported, no allow-fail or allow-unconstrained option. The full-size runs of release 1.0 are recorded in ``runs/release_e0db3c9``
     - passed at 173193f: every clock met with hold on seeds 1 to 4 of both variants under the lock of seed 1
   * - lock comparison (``scripts/compare_bels.py``)
     - every shell cell on the same BEL in every routed result as in the lock
     - passed at 173193f, 26,427 shell cells in all eight runs
   * - full-length Verilator runs (``tb/rates``, ``make rates``)
     - the host, bridge and upload rates, a 1,024-step shot with a hop every 32 samples on every lane, a shot of 1,010 played steps that branches and loops on feedback symbols (``rates_branch``), and the calibration time at full length, recorded in ``runs/rates``
     - passed in the release run of e93c6b6
   * - netlist smoke test
     - a short top-level case on the synthesized netlist (``make netlist-smoke``, ``tb/release/netlist_smoke.sh``), with the MDIO and ``reload_n`` pads checked for a live output enable. The clock stop monitor reads design registers and is left out of the netlist copy of ``tb_top``, so the report notes ``clocks.stop_rule`` as not evaluated
     - passed at 7939917 in both variants (16 of 16 each)
   * - four-state run (Icarus)
     - no unknown control output after reset (``make fourstate``, in CI)
     - passed at 7939917 in both variants
   * - coverage
     - the testbenches cover at least 90% of the RTL lines (``make coverage``, top-level testbench alone)
     - passed at 7939917, 95.6% merged (A 95.7%, B 95.3%), the reset synchronizers 22 of 23 lines, the clock controller 85 of 95, the flash controller 93.2% and its SPI shifter 100%
   * - ``make mc`` and ``make spurs`` from a clean checkout
     - the model bars at release
     - passed in the release run of e93c6b6

Reset tests
-----------

Each domain reset is tested alone, in mid-traffic, and with an access in the first cycle after it ends.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Domain
     - Alone
     - Mid-traffic
     - First access after
   * - ``clk_sample``
     - ``tb_shell`` sample reset during a shot, ``CMD`` 4
     - ``tb_shell`` ``reset_in_traffic(1)``, writes against a sample reset and short reset with commands waiting, top-level ``reset`` (in a shot and after an upload), ``units_resets`` ``resets.traffic``, ``cal.sample_reset`` (in mid-calibration)
     - ``tb_shell`` ``reset_in_traffic(1)``, top-level ``reset.sample_first_access``, ``resets.sample_first_access``, ``cal.sample_first_access``, ``first.sample_fcs`` and ``first.sample_format``
   * - ``clk_ctrl``
     - ``tb_shell`` ``clk_ctrl`` reset during fallback
     - ``tb_shell`` ``reset_in_traffic(0)``, ``tb_awg_host`` ``rst_ctrl`` in the middle of a burst and with a queued request, top-level ``reset.ctrl_burst``
     - ``tb_shell`` ``reset_in_traffic(0)``, top-level ``reset.ctrl_first_access``, ``resets.ctrl_first_access``, ``cal.ctrl_first_access`` (in mid-calibration), ``first.ctrl_fcs`` and ``first.ctrl_format``
   * - ``clk_rx``
     - ``tb_awg_host`` ``rst_rx`` in mid-frame
     - ``tb_shell`` ``reset_in_traffic(2)``, top-level ``reset.rx_frame``
     - ``tb_shell`` ``reset_in_traffic(2)``, top-level ``reset.rx_first_access``, ``resets.rx_first_access``, ``first.rx_fcs``, ``first.rx_format`` and ``first.rx_order``
   * - ``clk_tx``
     - ``tb_awg_host`` response waiting while ``rst_tx`` is held
     - ``tb_awg_host`` ``rst_tx`` in mid-response, top-level ``reset.tx_frame``
     - ``tb_shell`` ``reset_in_traffic(3)``, top-level ``reset.tx_first_access``, ``resets.tx_first_access``, ``first.tx_fcs`` and ``first.tx_format``
   * - power-on
     - ``tb_shell`` power-on, every top-level run
     - ``units_power_on`` (traffic on the link from time zero, a burst cut by the end of power-on reset), ``xtalloss`` (a crystal PLL unlock in a shot on the reference)
     - top-level ``session.power_on``, ``power.after_reset``
   * - reference loss
     - ``tb_shell`` reference loss in mid-shot, ``CLK_CMD`` against a new reference loss
     - top-level ``refloss``, ``refhold`` (lock still reported), ``cal.refloss`` (in mid-calibration)
     - ``units_return_arm`` (``return.first_arm``, ``return.order``, ``return.arm_shot``)

Design review coverage
----------------------

.. list-table::
   :header-rows: 1
   :widths: 8 62 20

   * - Id
     - Test or run
     - Status
   * - R1
     - top-level ``play_p0``, ``play_p1`` and ``lockphase.first_sample_time``, ``tb_shell`` late half and start delay, two units in ``twin``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R2
     - ``make mc``, ``test_lag_and_lead_recovered``, ``test_delay_registers_align_to_lane0``, ``make unit-cal`` (``a_default``, ``b_default``, ``a_clamp``, ``b_clamp``), at the pins ``cal_p0`` and ``cal_p1`` (``cal.skew_early``, ``cal.skew_late``) and ``run.sh --boards 20``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R3
     - ``make mc`` variant B scored per lane, ``test_iq_phase_error_corrected``, ``make unit-cal`` (``CAL_SKEW`` of both halves in the ``b_*`` cases), ``cal_p0`` and ``cal_p1`` in variant B (``cal.phase_early``, ``cal.phase_late`` per lane) and ``run.sh --boards 20 --variant B``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R4
     - ``make spurs``, ``test_full_grid_meets_bar``, ``test_without_dither_misses_bar``. Bit-exactness with the RTL comes from ``run_lane.py`` and ``play_p0``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R5
     - ``tb_shell`` ``reset_in_traffic``, ``tb_awg_host`` ``rst_ctrl`` tests, top-level ``reset`` and ``units_resets``, Murphi ``host_replay``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R6
     - ``tb_shell`` reference loss in mid-shot, return and ``CLK_CMD`` against a new loss, top-level ``refloss`` and ``cal.refloss``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R7
     - ``tb_shell`` refusals and trigger in the first cycle after arm, top-level ``seq``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R8
     - ``run_lane.py`` on ``hops_a``, ``test_hop_fields_land_on_named_sample``, top-level ``play_p0`` continuity and 32-sample steps, ``units_hops`` (``every_hop`` on every lane)
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R9
     - ``make release`` with ``scripts/pnr_report.py`` utilization per side of both variants, full-size runs in ``runs/release_e0db3c9``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R10
     - ``make check-constraints`` and a constraint row in the fault table
     - passed in CI at b4748d4 and in the release run of e93c6b6 (row F3)
   * - R11
     - ``make mc`` over carriers to 0.35 fs, ``test_fracdelay_figures``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R12
     - ``test_full_scale_step_saturates``, ``test_pair_saturates_at_full_scale``, the full-scale lane of ``top_play_a.json``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R13
     - Murphi cover "calibrate retransmitted while calibrating", ``replay_calibrate_retransmitted`` at the pins in both variants (``make sim``), where the retransmission arrives during a full calibration, and ``cal.busy``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R14
     - ``fb_ring`` (``ring.window_first``, ``ring.window_last``), ``tb_shell`` delay line and window ends, ``fb_branches`` ``fb.delay_6``
     - passed in CI at b4748d4
   * - R15
     - ``fb_cuts`` ``fb.glitches``, ``tb_shell`` symbol table and repeat, ``rates_branch``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R16
     - ``fb_ring`` ``ring.late_arm``, ``fb_branches`` ``fb.short_start``, ``tb_shell`` start confirmation
     - passed in CI at b4748d4
   * - R17
     - ``fb_branches`` ``fb.close_59`` and ``fb.close_58``
     - passed in CI at b4748d4
   * - R18
     - ``misc_guard`` (``guard.write.held``, ``guard.calibrate.after_guard``), ``tb_shell`` guard cases
     - passed in CI at b4748d4
   * - R19
     - the multiplier count of the third fractional-delay attempt in ``runs/fracdelay``, made before it was built; the attempt missed closure and the eight-tap table stays
     - not met (README, known issues)
   * - R20
     - ``fb_ring`` ``ring.slave_reset``, ``tb_shell`` repeat through a reset
     - passed in CI at b4748d4
   * - R21
     - ``flash_commands`` (``commands.protected``, ``commands.unlock``), ``flash_update`` (``update.locked``), ``flash_slot`` (``run.sh --long``: the primary slot erased, written, checked by CRC and reloaded)
     - passed in CI at b4748d4 and in the release run of e93c6b6, ``flash_slot`` in both variants at 89af60c, after it was changed to stop ``clk_sample`` only once the unit is on the reference (at ceb67a4 it failed ``clocks.stop_rule`` for that reason)
   * - R22
     - ``flash_reload`` (``reload.delivered``, ``reload.lost``, ``reload.reset``, ``reload.delay``), the ``replay_reload_*`` cases and Murphi ``host_replay``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R23
     - ``flash_load`` (``load.traffic``, ``load.unlock``, ``load.reset.*``)
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R24
     - ``flash_buffer`` (``buffer.accept``, ``buffer.program_edge``, ``buffer.read_edge``)
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - R25
     - ``flash_records_a`` and ``flash_records_b`` (erased, corrupt and valid records, both copies valid, a tie, a newer copy corrupt)
     - passed in CI at b4748d4 and in the release run of e93c6b6, and ``make flash`` with two identities in that run
   * - S1
     - ``tb_shell`` ``clk_ctrl`` reset during fallback
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - S2
     - ``test_phase_recovered_per_half``, ``make mc`` scoring both halves, ``make unit-cal`` (early and late ``NCO_OFFSET`` against the model, ties of both halves in ``a_ties`` and ``b_ties``), ``cal.phase_early`` and ``cal.phase_late`` in ``cal_p0`` and ``cal_p1``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - S3
     - ``tb_shell`` calibrating refusals and abort, ``cal.busy``, ``cal.abort`` and ``cal.abort_kept`` in ``cal_p0`` and ``cal_p1``
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - S4
     - ``tb_shell`` late half and start delay (four delays, sixteen phases), ``units_trigger`` (``START_DELAY`` 1 to 4095), ``units_pair`` (``pair.delay_same_start``, ``run.sh --long``)
     - passed in CI at b4748d4 and in the release run of e93c6b6
   * - S5
     - ``test_calibration_mode_matches_single_step``, ``lane_cal_a`` in ``run_lane.py``, ``pair_cal_b`` in ``make unit-pair``, ``cal.play`` and ``cal.intact`` in ``cal_p0`` and ``cal_p1`` (the uploaded shot bit exact and every memory read back after a calibration)
     - passed in CI at b4748d4 and in the release run of e93c6b6
