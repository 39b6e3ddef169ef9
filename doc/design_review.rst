Design review
=============

Each row is a fault that was shown on the plan with a concrete case before the design was written, the fix that the design carries, and the test or run that covers it. A test named here exists under that name. A row marked planned has no test yet and is also listed in the known issues of the README. A row whose test is known to fail says so, with the reason.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The reference PLL divides 10 MHz by two, so the 125 MHz grid locks in one of two phases 4 ns apart. A reference-coherent trigger then starts the shot half a sample early or late depending on the lock, and two units on one reference disagree half of the time.
     - high
     - The trigger is captured on both edges after a DELAYF. A late-half arrival adds half a sample to every lane's fractional delay and to the markers.
     - top-level ``play_p0``, ``play_p1``, ``lockphase.first_sample_time`` and the two-unit run ``twin`` (``run.sh --long``), ``tb_shell`` late half and start delay
   * - R2
     - With lane 0 fixed at zero delay, a lane whose path is 0.4 samples longer than lane 0 needs a negative correction, clamps at zero and misses the skew bar on almost every board.
     - high
     - Every lane, lane 0 included, sits at a nominal 8 samples, so corrections go either way. The nominal is part of the latency constant.
     - ``make mc`` (signed delays, both variants), ``test_lag_and_lead_recovered``, ``test_delay_registers_align_to_lane0``, ``make unit-cal`` (delays up to 3 samples either way in ``a_default`` and ``b_default``, out of reach in ``a_clamp`` and ``b_clamp``). At the pins ``cal_p0`` and ``cal_p1`` calibrate boards with lanes that lag and lead lane 0 (``cal.skew_early``, ``cal.skew_late``), and ``tb/top/run.sh --boards 20`` calibrates 20 drawn boards
   * - R3
     - In variant B a pair has one accumulator, so a Q lane at +0.5 degrees from its I lane cannot be corrected by the pair's NCO offset.
     - high
     - The common phase goes to the NCO offset and the I-to-Q difference to a calibration quadrature term that adds to the host's skew term.
     - ``make mc`` variant B scored per lane, ``test_iq_phase_error_corrected``, ``make unit-cal`` (``CAL_SKEW`` of both halves in the ``b_*`` cases), ``cal_p0`` and ``cal_p1`` in variant B with a drawn I-to-Q error per pair (``cal.phase_early``, ``cal.phase_late``), ``tb/top/run.sh --boards 20 --variant B``
   * - R4
     - Rounding to 14 bits without dither leaves spurs near 76 dBc at -10 dBFS (tuning word 2^29) and 78.5 dBc at -3 dBFS.
     - high
     - Saturation, then a triangular one-LSB dither from a 41-bit LFSR per lane, then rounding.
     - ``make spurs``, ``test_full_grid_meets_bar``, ``test_without_dither_misses_bar``, with the RTL bit-exact to the model in ``run_lane.py`` and ``play_p0``
   * - R5
     - A ``clk_ctrl`` reset clears one side of the bridge FIFOs while the sample side keeps its pointers, so a stale command executes mid-shot and a stale response answers the next read. A cleared replay state lets a retransmitted arm execute twice.
     - high
     - The bridge is reset as one unit with a hold and acknowledge on both sides, and the request in progress ends with ``RESET``. A ``clk_ctrl`` reset starts a new session and requests of an older session are refused.
     - ``tb_shell`` ``reset_in_traffic``, ``tb_awg_host`` ``rst_ctrl`` cases, top-level ``reset`` and ``units_resets``, ``make model`` (``host_replay.m``)
   * - R6
     - After a fallback to the crystal the mute lasted only for the reset pulse, so the unit could be armed and play on a clock about 50 ppm off. The return switch had no reset around it.
     - high
     - A fallback state keeps the outputs muted and refuses arm and calibrate. The return uses the same hold, switch and release sequence.
     - ``tb_shell`` reference loss in mid-shot, return and ``CLK_CMD`` against a new loss, top-level ``refloss`` and ``cal.refloss``
   * - R7
     - A table write during a shot can play a half-written 72-bit entry, a calibrate during a shot switches the outputs to loopback, and a trigger 4 cycles after arm plays the previous shot's last entry.
     - medium
     - Writes, calibrate and a second arm are refused ``BUSY`` while armed or playing. Arm completes only when step 0 is in the shadow registers.
     - ``tb_shell`` refusals and trigger in the first cycle after arm, top-level ``seq``
   * - R8
     - Loading every hop field on one cycle puts the amplitude 2 samples ahead of the envelope. A ``hop_load`` allowed anywhere 16 or more cycles ahead can overwrite the shadow just as the previous apply arrives.
     - medium
     - Each field is applied at its own pipeline stage so all take effect on the named sample. ``hop_load`` has one fixed slot 16 cycles before its apply.
     - ``run_lane.py`` on ``hops_a``, ``test_hop_fields_land_on_named_sample``, top-level ``play_p0`` continuity with 32-sample steps back to back, ``units_hops`` (every hop of every lane)
   * - R9
     - A full-height shell strands DSP rows, and no column split gives both the shell its LUTs and region B its 108 multipliers with margin.
     - medium
     - The shell is confined to rows 36 to 94 and columns 0 to 55, which crosses one DSP row. PHY, LVDS and markers are in bank 6.
     - ``make lock`` and the locked full-size runs of both variants with ``scripts/pnr_report.py`` utilization per side, recorded in ``runs/release_e0db3c9``
   * - R10
     - CI stopped at packing, so a swapped DAC pin or a clock constraint changed from 125 MHz to 100 MHz passes every check.
     - medium
     - A check of the constraint file against the pin and clock tables runs in CI.
     - ``make check-constraints`` in CI and fault row F3 of ``scripts/faults/faults.csv``
   * - R11
     - An 8-tap Lagrange fractional delay spreads 0.063 sample at 0.35 fs, so the skew bar fails near Nyquist.
     - medium
     - Least-squares filters. The skew bar applies to carriers up to 0.35 fs (43.75 MHz).
     - ``make mc`` over carriers up to 0.35 fs, ``test_fracdelay_figures``
   * - R12
     - Without saturation a rounded product of 8,191.75 wraps to -8,192, and a 9.8% filter overshoot wraps to about -7,390.
     - low
     - Saturation after the filter and before rounding, and again after the dither.
     - ``test_full_scale_step_saturates``, ``test_pair_saturates_at_full_scale``, ``lane_saturate_a`` in ``run_lane.py``, the full-scale lane of ``top_play_a.json``
   * - R13
     - A calibration that outlasts the host's timeout leaves the host's retransmissions refused.
     - low
     - Arm and calibrate are answered on acceptance and their completion is read from ``STATE``.
     - ``make model`` cover of a calibrate retransmitted while calibrating, ``replay_calibrate_retransmitted`` at the pins in both variants (``make sim``), where the retransmission arrives during a full calibration, and ``cal.busy`` in ``cal_p0`` and ``cal_p1``
   * - R14
     - Start delays align the units' shots, but a symbol reaches a slave about one repeat (5 cycles) before the master in shot time. In a 32-sample branch step the decidable span is about 7 cycles, so an edge that a slave sees before its window, while the master sees it inside, makes the two units take different branches. With three units no send time suits all of them.
     - high
     - Each unit delays its synchronized input pair by its own whole-sample start delay plus 3 cycles in one block RAM before the symbol decoder, so the start pulse lands in shot cycle 0 and a symbol on the same shot cycle in every unit. The window is defined on that delayed stream.
     - ``fb_ring`` at the pins in both variants (``ring.window_first``, ``ring.window_last``: a feedback source in the ring, unequal start delays, symbols on the first and last cycle of a 32-sample window, both units on the same branch and the same sample), ``tb_shell`` delay line and window ends, ``fb_branches`` ``fb.delay_6``
   * - R15
     - The repeat forwarded only the rising-edge sample while the decoder reads both halves. A 5 ns glitch on a slave's falling edge opens a symbol there (bit 0, the real 1 that follows ignored) but is never forwarded, so the master decodes the 1 and the two units branch apart.
     - high
     - A symbol opens only if the line is still high two cycles after its edge, and shorter pulses are rejected and counted. A slave forwards both samples of its input pair through an output DDR cell, so it forwards what it decodes. The repeat bound is two repeats (specification, Feedback branches, Repeat).
     - ``fb_cuts`` ``fb.glitches`` (1 to 9 ns at every nanosecond of phase in both halves, counted as rejected when a sample sees them, no decision), ``tb_shell`` symbol table and the repeat of both halves, ``rates_branch`` (rejected and malformed pulses in a full-length shot)
   * - R16
     - A slave that becomes armed after the start pulse has passed fires from the first feedback symbol and plays out of step with the ring.
     - medium
     - A start is confirmed only if the line is still high 14 cycles after its edge. The master's pulse is 16 cycles and a symbol at most 12. An unconfirmed start stops its count, or cancels its shot before any sample or marker leaves the unit, so the latency of release 1.0 is kept.
     - ``fb_ring`` ``ring.late_arm`` (a unit armed during the ring's shot does not start from a symbol and then starts from the next pulse at the latency of release 1.0), ``fb_branches`` ``fb.short_start``, ``tb_shell`` start confirmation for W of 0, 12, 13 and more
   * - R17
     - The returning start pulse holds the master's line high until about 16 cycles after the capture, so a window in a 32-sample step 0 always times out at the master while a slave with a longer start delay may decode it.
     - medium
     - The specification gives the earliest window close after the shot start (shot cycle 32, a step 0 of 59 samples) and the sender's margin from both ends of a window (2 cycles). In shot time the start pulse holds the line in every unit alike.
     - ``fb_branches`` ``fb.close_59`` (a branch at step 0 of 59 samples decides on a symbol in shot cycle 32) and ``fb.close_58`` (one cycle earlier it times out)
   * - R18
     - A ``LOOP`` write is accepted in the 79-cycle guard after the last shot, so the switches can move with about 70 cycles of the shot still on their way to the DAC pins.
     - medium
     - Calibrate is refused ``BUSY`` and the switch lines keep their setting until the guard has ended. A ``LOOP`` write in the guard is stored and taken when the guard ends.
     - ``misc_guard`` at the pins in both variants (``guard.write.held``, ``guard.calibrate.after_guard``: the last code of the shot leaves the DAC pins on the front-panel setting), ``tb_shell`` guard cases
   * - R19
     - Folding the amplitude into the variant B pair's gain gives 116 region multipliers only if the folded product uses none (124 otherwise, where B stalled the placer). The clamp at 1.0 between the amplitude and the gain makes a folded pair clip early, and a folded gain left at zero after a reset fails calibration.
     - medium
     - The multiplier count of each candidate is worked out before it is built (``runs/fracdelay``, Third attempt).
     - the count in ``runs/fracdelay`` (Third attempt), made before the attempt was built. The attempt chosen by it (ten taps, amplitude folded into the pair's gain as a serial product) met the filter bars in the model and bit-exact in ``make unit-lane`` and ``make unit-pair`` (with a full-scale envelope at full amplitude and a calibration tone right after a sample-domain reset), but region B stalled the placer out of context on every seed, so the eight-tap table stays (README, known issues)
   * - R20
     - A slave reset or fallback in a shot drove its ``trig_out`` low at once, so a symbol 1 cut after 5 cycles reached the units downstream as a 0 while the units upstream read 1.
     - low
     - The repeat register and the output DDR cell have no reset, so a slave's sample-domain reset no longer cuts a passing symbol. A reference loss can still cut one during the clock switch, and the specification states what the units downstream see (rejected, 0, malformed or 1 by where the cut falls).
     - ``fb_ring`` ``ring.slave_reset`` (a sample-domain reset of the slave in mid-symbol, the master decides the sent bit), ``tb_shell`` repeat through a reset, ``fb_margin`` ``cut.*`` (a reference loss of the slave whose clock pause ends 12 to 80 ns into a symbol 1, the master deciding by the pulse it receives)
   * - R21
     - The plan put the golden image at address 0 and the update in an upper slot. The device configures from address 0 at power-on, so an updated unit ran its golden image after every power cycle, and on a failed check the device follows a jump page in the top sector, which the plan's second settings sector overwrote.
     - high
     - The primary image, written over the link, is at 0 with boot address 0, the golden image in the fixed slot at ``0x280000`` reached through the jump page in the top sector. The unit refuses ``ADDR`` any erase or program of the golden slot or the top sector, and of the settings sectors below it without the unlock.
     - ``make flash`` and ``scripts/check_flash.py`` on both variants in the release run (addresses, sizes, boot address, jump page, record), its 17 bad layouts in ``make flow-selftest``, at the pins ``flash_commands`` (``commands.protected``, ``commands.unlock``) and the full-slot update ``flash_slot`` (``run.sh --long``)
   * - R22
     - A reload is a power-on, so the unit restarts in session 1 with ``EXECUTED`` 0, and a host whose reload answer was lost gets ``SEQ`` for its retransmission and cannot tell whether the reload took place.
     - medium
     - The engine takes no request after accepting a reload, and a ``clk_ctrl`` reset does not cancel it. The host ends its session on the reload's answer or on ``SEQ`` or ``SESSION`` to it, never sends a reload at sequence 0 and waits out the copies of its reload before the new session (``doc/host_protocol.rst``).
     - Murphi ``host_replay`` with the reload and six planted faults, at the pins ``flash_reload`` and the ``replay_reload_*`` cases (answer delivered, answer lost, through a ``clk_ctrl`` reset, refused, a late copy, at sequence 0 under ``run.sh --long``)
   * - R23
     - The load takes about 35 us after the ``clk_ctrl`` power-on reset while ``rst_tx`` and ``rst_rx`` ended within three cycles of it, so frames were taken and ARP answered with addresses still changing. A crystal PLL unlock cleared the settings with nothing to write them again, and a ``clk_ctrl`` reset in mid-load lost a settings write while the status reported the record loaded.
     - medium
     - The load runs after every power-on reset of ``clk_ctrl`` and holds ``rst_rx``, ``rst_tx`` and the command engine until it has finished. A ``clk_ctrl`` reset during the load starts it again, a settings write answered ``RESET`` is sent again, and the loader's writes are not counted in ``EXECUTED``.
     - ``flash_load`` at the pins in both variants (frames and ARP requests during the load, a crystal PLL unlock after it, ``clk_ctrl`` resets at several points of the load, each followed by a read of every stored setting)
   * - R24
     - Commands are answered on acceptance but burst writes to the page buffer are not commands, so a host that filled page k+1 as soon as program k was accepted overwrote page k before it had been shifted out, and a read of the window before a page read completed returned stale bytes.
     - medium
     - Every access to the page buffer window is refused ``BUSY`` from the acceptance of a buffer command until the buffer has been shifted out or filled.
     - ``flash_buffer`` at the pins in both variants (a buffer write and read in the first cycle after a program and a page read are accepted, and in the first cycle after each completes)
   * - R25
     - A unit whose flash holds no valid record comes up on the build's default addresses, so two new units on one switch answer as the same MAC and IPv4 address, and with its feedback bit clear it times out every branch that the others take.
     - medium
     - ``make flash`` writes a per-unit record from values on the make command line, and the documents state that a unit on defaults must be connected alone.
     - ``make flash`` with two sets of values in the release run, both records decoded by ``scripts/check_flash.py``, and at the pins ``flash_records_a`` and ``flash_records_b`` (erased, corrupt and valid records, two valid copies, the newer one corrupt)
   * - S1
     - The clock select, the fallback state and the switch sequence live in ``clk_ctrl``. A ``clk_ctrl`` reset in fallback either switches the DCSC to a dead reference without the hold sequence, or leaves fallback without the host command, or, with the other reset value, changes the clock under a running shot.
     - high
     - The clock controller is cleared only by power-on. A ``clk_ctrl`` reset touches neither the select nor the fallback state.
     - ``tb_shell`` ``clk_ctrl`` reset during fallback keeps the clock select
   * - S2
     - Calibration measures phase at the normal filter setting. A late-half shot moves lane k from fraction 0.25 to 0.75, whose delay error at 43.75 MHz differs by about 0.01 sample, which is 1.26 degrees, six times the phase bar.
     - high
     - Phase is calibrated at both settings. Each lane keeps an early and a late NCO offset (and in variant B two quadrature terms), chosen by the late-half flag. Both settings are scored.
     - ``test_phase_recovered_per_half``, ``make mc`` scoring both halves, ``make unit-cal`` (early and late ``NCO_OFFSET`` of every lane against the model, ties in both halves in ``a_ties`` and ``b_ties``), ``cal.phase_early`` and ``cal.phase_late`` in ``cal_p0`` and ``cal_p1`` (tone shots after even and odd reference edges)
   * - S3
     - Calibrate is answered on acceptance and no rule refuses an arm in the calibrating state, so an arm sent at once loads step 0 while the outputs are on the loopback network, and a trigger plays the shot into the correlator.
     - high
     - In the calibrating state arm, calibrate and every memory and setting write are refused ``BUSY``. Abort restores the switches.
     - ``tb_shell`` calibrating refusals and abort, at the pins ``cal.busy`` (arm, calibrate and every kind of write refused ``BUSY``), ``cal.abort`` and ``cal.abort_kept`` in ``cal_p0`` and ``cal_p1``
   * - S4
     - Starts fall on a 4 ns grid but the start delay moves in 8 ns steps. Two units whose triggers arrive in opposite halves stay 4 ns apart whatever whole-sample delay is chosen.
     - medium
     - ``START_DELAY`` is in half samples. Its half bit adds to the late-half flag and the carry goes into the whole-sample count.
     - ``tb_shell`` late half and start delay (four delays, sixteen phases), ``units_trigger`` (``START_DELAY`` 1 to 4095 in both halves), ``units_pair`` (``pair.delay_same_start``, two units whose triggers arrive three half samples apart, ``run.sh --long``)
   * - S5
     - Calibration has no tone source except host table rows and envelope memory, so it must overwrite uploaded data, and the next shot plays wrong samples.
     - medium
     - A calibration mode in both regions plays ``CAL_FTW`` and ``CAL_AMP`` with a constant envelope in place of the table and envelope memory.
     - ``test_calibration_mode_matches_single_step``, ``lane_cal_a`` in ``run_lane.py`` (a calibration-mode shot on lanes whose tables are loaded), ``pair_cal_b`` in ``make unit-pair``, and at the pins ``cal.play`` and ``cal.intact`` in ``cal_p0`` and ``cal_p1`` (the uploaded shot bit exact after a calibration and every memory read back)
