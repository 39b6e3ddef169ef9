# Coherent AWG on the LFE5U-85F-7

A coherent arbitrary waveform generator for qubit control lines, in SystemVerilog, for one Lattice LFE5U-85F-7 in CABGA554 with the open flow (yosys, nextpnr-ecp5, ecppack). Variant A drives eight real outputs at 125 MSPS, variant B four IQ pairs. A host on gigabit Ethernet uploads envelope segments and per-channel tables and arms shots, which an LVDS trigger pair fires. Both variants share one shell, which is synthesized once, placed once and locked.

This is release 1.0. Its image reads `0x4157_10_0A` (variant A) or `0x4157_10_0B` (variant B) from `ID`, with the image version `0x10` in bits 15:8.

The design is described in `doc/`:

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | units, clocks and resets, hop path and its timing, datapaths, trigger, reference loss, derived sizes, rates and latencies, domain reset table |
| `doc/interface.rst` | pins, host packets and replay rules, register map, program and table formats, boundary signals, sample arithmetic of both variants, where requests meet |
| `doc/host_protocol.rst` | Murphi model of the replay and session rules, its findings and what it leaves out |
| `doc/loopback.rst` | loopback DDC, correlator, calibration sequence and time, receiver and engine ports, board model, Monte Carlo |
| `doc/pins.rst`, `doc/pins.csv`, `doc/clocks.csv` | pin and bank plan, clock plan and PLL settings, floorplan with the lane rectangles |
| `doc/crossings.rst` | every clock crossing, its synchronizer and its routed-delay bound |
| `doc/io_budgets.rst` | timing budget of every external interface, FPGA figures from the routed SDF |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/test_plan.rst` | every test and run, with its status |

## Layout

| Folder | Contents |
| --- | --- |
| `rtl/` | `common/` packages, crossing cells and the multiplier, block RAM and sine table cells, `shell/` (host port and MDIO in `shell/host/`, loopback receiver and calibration engine in `shell/loop/`, bridge, registers, sequencer, trigger, clocks, resets), `region/` (lane components, variant A lane and region, variant B pair and region), `top/` |
| `constraints/` | `awg.lpf` |
| `model/` | bit-exact NumPy model (`awg_model`), fractional delay generator, Murphi model (`murphi/`), pytest tests |
| `tb/` | behavioural primitive models (`prims/`), top-level testbench with the board loopback model (`top/`, `host/`), unit testbenches (`unit/`), full-length rate runs (`rates/`), release checks (`release/`) |
| `flow/`, `scripts/` | build flow, constraint check, reports, planted faults, CI driver |
| `tests/cases/` | scenarios and frames written for the tests |
| `runs/` | records of the runs that decided something |

## Build and test

The test command is `make ci`, which `.ci/run` calls after installing the Debian packages it needs (`python3-numpy`, `python3-pytest`). It expects yosys (with `read_slang`), nextpnr-ecp5, ecppack, Verilator 5 and Icarus on the path and fails if one is missing. `scripts/ci.sh` starts all these targets at once, each with its log in `build/ci/`, and ends with `ci: N passed, M failed in T min`. Place and route sets the length of the run, so every other target runs at a lower priority (`nice`). CI places and routes without the shell lock on seed 1 and judges every clock with hold there, but the locked release runs below are the timing sign-off.

| Target | What it runs |
| --- | --- |
| `ci-pack` | synthesis of the shell, both regions and both tops (three stages at a time), assembly, place and route of variants A and B at full size side by side, timing reports, the crossing report, `ecppack` |
| `sim` | top-level testbench at the pins for variants A and B side by side, each variant's runs on four simulator processes (calibration at the pins, the two-unit start-delay case and the four forced replay cases included), the checker's self-test beside them, and the comparison of both variants' latency figures |
| `faults` | every row of `scripts/faults/faults.csv` planted in its own copy; each must make its check fail |
| `unit-lane`, `unit-pair`, `unit-loop`, `unit-cal`, `unit-host`, `unit-shell` | unit testbenches of the variant A region, the variant B region, the loopback receiver, the calibration engine, the host port and the shell's sample side |
| `fourstate` | four-state run (Icarus) of both variants |
| `model-test` | pytest of the model, with a 20-board Monte Carlo |
| `lint` | Verilator `-Wall` on the whole design, waivers in `scripts/lint.vlt` |
| `check-constraints` | the LPF against the pin and clock tables and the PLL settings |
| `flow-selftest` | the flow's own checks on planted faults, and the crossing report's on planted netlists |

Outside CI:

| Target | What it runs |
| --- | --- |
| `make release-run` | everything below in one run, from a clean checkout with an empty `build/` (`scripts/release_run.sh`), each with its log in `build/release_run/` |
| `make lock` | reference place and route of variant A on seed 1, then the shell lock in `build/pnr/shell_lock.json` |
| `make release SEEDS="1 2 3 4"` | locked runs of every variant and seed, with reports, worst path of each clock, BEL comparison, crossing report and placement pictures |
| `make crossings RUN=build/pnr/A-1`, `make io-timing` | crossing report of one run, I/O budgets of both variants |
| `make mc`, `make spurs`, `make model` | calibration Monte Carlo (1,000 boards per variant), carrier spur grid, Murphi models and their planted faults |
| `make rates` | the rates of the specification at full length in Verilator, and the spur grid through the lane RTL |
| `make coverage`, `make netlist-smoke` | line coverage of the top-level testbench over both variants, the synthesized netlist of each variant at the pins |
| `bash tb/top/run.sh --boards 20 --variant A` | calibration at the pins on 20 drawn boards (also `--variant B`) |
| `bash tb/top/run.sh --long` | soak, two units on one trigger line and session wrap |
| `bash flow/ooc_shell.sh`, `bash flow/ooc_region.sh` | the shell in its rectangle and the lanes, pairs and regions out of context at 167 MHz |

Every flow stage reruns when the content of its inputs, its command or the tool binaries it calls change, not their dates (`scripts/stage.py`). `build/` holds every result and can be rebuilt from the committed files by these targets.

## Status

Release 1.0 is commit e0db3c9. Its lock and eight locked runs were made from a clean checkout of that commit with an empty `build/`, and its CI run from a clean clone. The other release checks ran from a clean checkout of 81a7035, whose RTL, testbench and model are those of e0db3c9 (e0db3c9 only moves three lane rectangles back). Everything is recorded in `runs/release_e0db3c9/`. The later commits add records and documents, and move the pad lookup that the crossing and I/O scripts shared into one function (their outputs on the release runs are unchanged). The ten-tap attempt that preceded the release is in `runs/pnr_AB_41c484a/`.

### Met

| Item | Figure | Source |
| --- | --- | --- |
| Every clock met on the full device, both variants, all four seeds under one shell lock, hold included | `clk_sample` 157.43 MHz in the reference run; locked A 155.57, 158.35, 155.79, 154.49 MHz and locked B 158.35, 154.01, 152.53, 155.42 MHz on seeds 1 to 4 against 125; `clk_tx` 157.88 to 171.67, `rgmii_rxc` 180.31 to 186.71 against 125; `clk_ctrl` 80.55 to 82.40 against 50; worst hold slack +0.228 ns; worst path of every clock in each run's report | `make lock`, `make release`, `runs/release_e0db3c9/` |
| One shell lock for both variants | all 22,174 shell cells on their locked BELs in the eight locked runs | `scripts/compare_bels.py` |
| Bitstreams | both variants pack on every seed (`ecppack --compress`) | `make release` |
| Utilization, full device | A 32,427 LUT4, 31,673 FF, 100 EBR, 95 MULT18; B 31,748 LUT4, 28,191 FF, 88 EBR, 115 MULT18; shell 11,769 LUT4, 10,265 FF, 12 EBR, 7 MULT18 | `runs/release_e0db3c9/` |
| Clock crossings listed, synchronized and bounded in routed delays | 37 crossings in every locked run (two-flop, Gray pointer, held data, reset synchronizer, clock select), all synchronized; worst Gray-pointer skew 0.631 ns and worst held-data difference 2.331 ns against bounds of 8 ns or more; planted bypass (F8) caught | `make crossings`, `doc/crossings.rst` |
| I/O timing budget of every external interface | every chosen setup has a positive margin (RGMII receive setup 0.914 ns, hold 0.652 ns; transmit 0.843 ns; DAC setup 0.466 ns; ADC setup 4.044 ns; trigger between two units 1.200 ns with 94 DELAYF taps); MDIO released by the pad; assumed part figures marked | `make io-timing`, `doc/io_budgets.rst` |
| Model bit-exact to the RTL, variant A | every sample of every lane at the region ports (7,619 checks) and at the DAC pins | `make unit-lane`, `make sim` |
| Model bit-exact to the RTL, variant B | every sample of every lane at the region ports (11 cases, every clamp point reached) and at the DAC pins | `make unit-pair`, `make sim` |
| Loopback receiver and calibration engine bit-exact to the model | 15 receiver cases, 20 engine cases in both variants | `make unit-loop`, `make unit-cal` |
| Top-level testbench at the pins, both variants | 2,617 checks passed, 0 failed (1,308 per variant and the latency comparison): upload, program, arm, LVDS trigger, start delay in half samples, master mode, falling edge, DELAYF taps, several shots per arm, trigger spacing at the guard and a cycle before it, hops every 32 samples on every lane, latency, both lock phases, link faults, CRC and FORMAT errors first after each domain reset, power-on with traffic, arm after the return from fallback, calibration and its refusals, resets in mid-calibration, drifting clocks, two units on one trigger line, forced replays | `make sim` at 81a7035 and in CI |
| Equal trigger-to-first-sample latency on every lane, in both lock phases and in both variants | 512 ns (64 cycles, 16 + `LAT_REGION`) from the capture instant, every figure within 10 ps | `variants.latency_equal` in `make sim` |
| Calibration at the pins on 20 drawn boards per variant | 20 of 20 boards pass every check in each variant (600 checks each); worst residual skew 0.0126 sample in both, worst phase 0.0057 degree (A) and 0.0071 degree (B) | `bash tb/top/run.sh --boards 20` |
| Residual skew and phase after calibration, 1,000 boards per variant | 100% of boards within 1/32 sample and 0.2 degree on every lane; worst lane skew p95 0.0111 sample in both, phase p95 0.0049 (A) and 0.0059 (B) degree | `make mc` |
| Carrier spurs over the grid | 364 points (13 carriers, 0 to -20 dBFS, both halves, both variants), worst 84.64 dBc against 80 | `make spurs` |
| Rates at full length in Verilator | 256-word burst in 60.91 us (16.8 MB/s against about 15), full upload 12.19 ms (A) and 10.24 ms (B) against 13.7 and 11.5, bridge 199.8 ns a written word against about 230, a 1,024-step shot with a hop every 32 samples exact on every lane, the spur grid through the lane RTL identical to the model (85.03 and 84.64 dBc), calibration 3.36 ms against 3.29 ms of measurements plus engine work | `make rates`, `runs/rates/` |
| Replay and session rules model-checked | 1,519,236 states in 48 s, no error, 19 planted faults caught | `make model` |
| No unknown control output after reset, both variants (Icarus) | every control output known after power-on and after each domain's own reset | `make fourstate` |
| Line coverage of the top-level testbench | 94.5% of the lines of `rtl/` with both variants merged (2,825 of 2,989), A 94.6%, B 94.2%, over the default runs of each variant including calibration at the pins; uncovered lines listed by file with reasons | `make coverage`, `tb/release/README.rst` |
| Netlist smoke test | 15 of 15 checks in each variant on its synthesized netlist, with the MDIO pad check | `make netlist-smoke` |
| Planted faults | 7 active rows caught (six RTL, among them the receiver, the engine, region B and a synchronizer bypass caught by the crossing report, and one constraint); F2 is equivalent and listed | `make faults` |
| Constraint check against pin and clock tables | 186 port bits on 188 pins, 9 clocks | `make check-constraints` |
| CI from a clean clone with an empty HOME | 14 of 14 targets passed in 17 min at e0db3c9 (`ci-pack` 17.3 min with both variants placed, routed, checked for crossings and packed unlocked on seed 1, A 157.43 MHz and B 129.89 MHz on `clk_sample`; `sim` 6.4 min; `faults` 7.0 min). The later commits add records and documents only | `.ci/run` |

### Known issues

- The shell out of context in its rectangle misses 167 MHz on `clk_sample` on all three seeds (143.45, 159.16 and 144.49 MHz at 81a7035), and on seeds 2 and 3 also `clk_tx` (162.79, 160.54 MHz) and `rgmii_rxc` (140.00 MHz on seed 2). Three rounds of changes were made, each from the reports: the FIFO flags, receiver enables, transmitter tags, DDC clamp and correlator flags; then the loopback unit's own reset chain, the short-step zero test and a one-hot leading-one search; then the leading-byte test from registered flags, one write-accepted flag and a marker copy of abort. The best figures on one netlist were 156.57, 139.78 and 145.20 MHz (6ca6bb9), and the best single seed 160.93 MHz before the engine changes. The remaining worst paths are the engine's leading-one search (six or seven LUT levels) and the register block's abort through the trigger's `fire` to the sequencer's step registers (five levels, 5.4 ns of routing). The full device at 125 MHz meets with the margins in the status table.
- The eight-tap fractional delay filters meet the phase-delay bar (0.00282 sample to 0.35 fs), but their group delay spreads by 0.16 sample near 0.35 fs (0.026 sample to 0.30 fs), so envelope edges of carriers near the top of the band are not held to 1/32 sample (group-delay skew p95 0.16 sample in the Monte Carlo, reported only). Two attempts are recorded in `runs/fracdelay`: the group delay weighted into the eight-tap fit held it to 1/64 sample only with 1.57 dB of droop, and a ten-tap table (spread 0.0205 sample, droop no worse than today) needed 124 of the 132 region multipliers in variant B, which cost its closure (`runs/pnr_AB_41c484a`: B missed on three of four seeds, and every pair floorplan stalled the placer).
- In variant B the calibration corrects delay, phase and the I-to-Q phase of each pair. The pair's gain and offset stay the host's mixer terms, because the loopback taps each lane before its mixer and its own gain spreads by 15% from lane to lane.
- `LAT_REGION` is 48 cycles in both variants because a variant B pair needs 42. The latency at the pins is 512 ns, and the margin of 6 cycles is unused.
- Behaviour a lab user may not expect, documented in `doc/interface.rst` but not changed: calibrate is accepted during the 79-cycle guard after the last shot, so the loopback switches move while the shot's last samples are still on their way to the DAC pins; a burst write that contains `CMD` carries the command out and can then stop with `ADDR` or `BUSY`, and is not counted in `EXECUTED`; `STATE` reads idle while arming; the calibration-valid bit stays set after the host overwrites a correction.
- The long runs (soak, two units on one trigger line, session wrap) and the regions out of context were run on the ten-tap RTL only (6ca6bb9 and 0312738), not on the release RTL, whose lanes differ in the delay filter. On that RTL the soak and two-unit runs passed, and the session-wrap replay passed in both variants once it had a wall-clock limit of its own (3,600 s; 1,540 s and 1,414 s used). The lane, pair and region A out of context reached 201.29 to 210.97, 184.20 to 195.50 and 175.69 to 185.29 MHz on seeds 1 to 3 with ten taps.
- The loopback unit was meant to take its reset from a synchronizer chain of its own (`u_resets.u_sample_loop`), to take the engine's loads off `rst_sample`. The `keep` on the instance does not stop synthesis from merging the two identical chains, so both nets are one in the routed netlists, and the crossing report lists the chain under the loop's name. The full device meets with it.
- Tone settings with F2 or F3 not above F1 are outside the specification.
- The trigger feedback bit for later sequencer branches is not built. ICMP is not answered, and MAC address, IPv4 address and UDP port are synthesis parameters. The ADC overrange bits are not read.
- Lattice's ECP5 sysCLOCK guide could not be found in the material searched, so the DCSC select convention (both select lines driven together) is taken from the primitive's port list only. The DAC image at 125 MHz plus the carrier is not in the board model.
- The I/O budgets take the pad and DDR-cell figures from the Trellis speed-grade database and assume the clock tree's delay and skew (0.1 ns between pins of one clock), which neither nextpnr nor Trellis gives. The RGMII receive hold margin of 0.652 ns is also the largest clock-tree delay it can absorb. The part and board figures are assumed and marked, and three settings need a value per installation (PHY receive delay on, PHY transmit delay off, DELAYF taps for the trigger cable).
- The crossing report recognises a Gray pointer by its source register name and all its bits crossing, bounds held data with an assumed 1.0 ns for the distributed RAM's read (nextpnr has no delay for it), computes no MTBF and does not check that the sample domain is held in reset around a clock switch.
- Coverage counts lines only. `awg_mdio.sv` is reached by the netlist smoke test but only to 28.6% by the top-level testbench, which sends no MDIO command. The netlist smoke test simulates a whole-top synthesis, not the assembled shell-and-region netlist of the flow.
- The Murphi model leaves out reads, bursts and abort, the FORMAT, ADDR and FALLBACK answers, the fallback state, a `clk_sample` reset, more than one host, time, the playing state (merged with armed) and the bridge's four cycles of taking answers after a reset. `doc/host_protocol.rst` gives the reasons.
- Testbench weaknesses: narrow trigger pulses (4 ns, then an edge 4 ns later in the same half) are not tested, and the absolute `TRIG_HOLDOFF` is bounded only to -80 to +40 ns at the pins.
