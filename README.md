# Coherent AWG on the LFE5U-85F-7

A coherent arbitrary waveform generator for qubit control lines, in SystemVerilog, for one Lattice LFE5U-85F-7 in CABGA554 with the open flow (yosys, nextpnr-ecp5, ecppack). Variant A drives eight real outputs at 125 MSPS, variant B four IQ pairs. A host on gigabit Ethernet uploads envelope segments and per-channel tables and arms shots, which an LVDS trigger pair fires. A shot can branch on a feedback bit that a source in the trigger ring sends while it plays. Each unit reads its network identity and installation settings from its configuration flash, and the host can rewrite the flash over the link, the image included. Both variants share one shell, which is synthesized once, placed once and locked.

This is release 3.2. It never stops or switches a clock before the reset of that clock's domain has risen on its edges: after a loss of reference edges the outputs go to zero code during the hold and the sample clock is switched to the crystal in reset, a crystal PLL unlock on the reference switches it the same way, and the PHY is reset only from configuration. Otherwise it has the function of release 3.1, whose domain resets assert on clock edges, and of release 3.0, the first with per-unit identity and image update. Its image reads `0x4157_32_0A` (variant A) or `0x4157_32_0B` (variant B) from `ID`, with the image version `0x32` in bits 15:8.

The design is described in `doc/`:

| Document | Contents |
| --- | --- |
| `doc/spec.rst` | units, clocks and resets, hop path and its timing, datapaths, trigger, feedback branches, reference loss, derived sizes, rates and latencies, domain reset table |
| `doc/interface.rst` | pins, host packets and replay rules, register map, program and table formats, boundary signals, sample arithmetic of both variants, where requests meet |
| `doc/host_protocol.rst` | Murphi model of the replay and session rules, its findings and what it leaves out |
| `doc/loopback.rst` | loopback DDC, correlator, calibration sequence and time, receiver and engine ports, board model, Monte Carlo |
| `doc/pins.rst`, `doc/pins.csv`, `doc/clocks.csv` | pin and bank plan, clock plan and PLL settings, floorplan with the lane rectangles |
| `doc/crossings.rst` | every clock crossing, its synchronizer and its routed-delay bound |
| `doc/io_budgets.rst` | timing budget of every external interface, FPGA figures from the routed SDF |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/test_plan.rst` | every test and run, with its status |

## Using feedback branches

A lab ring of two or three units runs from one 10 MHz reference. One unit is the master (`TRIG_CTRL` bit 0 set) and the others are slaves. Every unit of the ring needs feedback enabled (`TRIG_CTRL` bit 2 set). Power-on clears the bit until the unit's stored settings are loaded (Commissioning a unit), and a unit without it starts on any pulse and lets every branch window time out, as a unit of release 1.0 would.

### Wiring

- Connect the master's `trig_out` to the feedback source's input, the source's output to the first slave's `trig_in`, that slave's `trig_out` to the next slave's `trig_in`, and the last slave's `trig_out` back to the master's `trig_in`. With one slave, its `trig_out` goes to the master.
- The source must forward the ring's traffic unchanged and add its own symbols. A symbol is a pulse of 4 cycles (32 ns) for 0 and 12 cycles (96 ns) for 1. Rising edges, the start pulse's included, must be at least 32 cycles (256 ns) apart, and a pulse must end within 16 cycles.
- The whole ring, the source included, must run from the one reference, and each unit's DELAYF must keep its trigger arrival clear of the capture window (below). Then a repeat keeps every pulse's width, and a ring of a master and up to two slaves has the margins of `doc/io_budgets.rst` (Feedback symbols).
- With feedback enabled, any other trigger source must drive start pulses of at least 15 cycles (120 ns), because a shorter pulse while armed is taken for a symbol and its start is cancelled. With feedback disabled a pulse of one sample starts a shot.

### Start delays and trigger taps

- Set `TRIG_CTRL` 14:8 (DELAYF taps) on each unit so that its trigger cable meets the capture window (`doc/io_budgets.rst`, Trigger).
- Measure, or work out from the cable lengths, when the start pulse reaches each unit. The unit that sees it last gets `START_DELAY` 0, and every other unit gets the difference to it in half samples (4 ns). This aligns the shots, and because each unit also delays the symbols by its own start delay, it aligns the branch decisions as well.
- Read `STATE` bit 9 after a shot to see which half the start pulse arrived in.

### Writing a branch program

- Word 0 of a step holds the table index in 8:0, the markers in 23:16, the last-step bit 31, the branch bit 30 and the 10-bit target step in 26:24 (bits 9:7) and 15:9 (bits 6:0).
- A branch step of `L` samples starting at shot cycle `t` accepts symbols whose rising edge follows the start pulse's edge by `t` to `t + L - 27` cycles, measured anywhere on the ring. Keep the edge at least 2 cycles inside both ends. A 32-sample branch step leaves a window of 6 cycles, of which the middle 2 are safe.
- Bit 1 goes to the target, bit 0 to the next step. When the branch step is also the last step, bit 0 ends the shot. Without a symbol the step times out and takes the bit-0 path.
- A target at or before the branch step makes a loop, which repeats while the source sends 1 and ends on 0 or a timeout.
- Step 0 cannot decide before shot cycle 32, because the start pulse holds the line for 16 cycles and the first symbol follows it by 32. A branch step 0 therefore needs at least 59 samples, or 61 with the margin.
- The first sample of the chosen step is at the DAC pins `91 + W` cycles after a symbol edge at the window's close (W the unit's whole-sample start delay), plus the distance of the edge from the close.

### Reading the feedback status

| Register | What it shows |
| --- | --- |
| `FB_STATUS` (`0x00006`) | bit 0 the last decided bit, bit 1 a window timed out |
| `FB_BRANCHES` (`0x00007`) | decisions by a symbol in 15:0, timeouts in 31:16 |
| `FB_PULSES` (`0x0000C`) | rejected pulses (glitches) in 15:0, malformed pulses in 31:16 |
| `TRIG_MISSED` (`0x00005`) | symbols outside a window or after the deciding one, cancelled starts and edges in the guard |

Arm clears all four. After a shot, equal `FB_BRANCHES` on every unit of the ring show that they took the same path, and growing `FB_PULSES` counts point at the cabling or the source.

## Commissioning a unit

Each unit reads its MAC address, IPv4 address, UDP port and installation settings (`TRIG_CTRL`, `START_DELAY`, `TRIG_HOLDOFF`, `LOOP`) from a settings record in its configuration flash at power-on. The flash map, the record and the flash registers are in `doc/interface.rst` (Configuration flash).

### Building a unit's flash file

- Give the unit's values on the make command line, with a sequence number of 1 for a new unit:

  ```
  make flash VARIANT=A SEED=1 MAC=02:41:57:00:01:07 IP=192.0.2.61 PORT=16727 TRIG_CTRL=4 START_DELAY=3 SEQUENCE=1
  ```

  The file `build/flash/awg_A_024157000107.bin` holds the primary image at address 0, the same image as the golden image at `0x280000`, the jump page in the top sector and the record in copy 0. The target checks the file against the map and prints the decoded record.
- Program the whole 16 MiB file into the flash with a programmer before the unit is first powered.
- `TRIG_CTRL` bit 2 enables the feedback symbols. Set it on every unit of a feedback ring, and leave it clear where a lab trigger source drives short start pulses.

### First power-on

- A unit whose flash holds no valid record comes up on the defaults of the build (`02:41:57:00:00:01`, `192.0.2.50`, port 16727) with `FLASH_STATUS` bit 5 set. Every unit on defaults answers at the same addresses, so connect such a unit to the host alone until it has its own record.
- Read `HOST_MAC_HIGH`, `HOST_MAC_LOW`, `HOST_IP`, `HOST_PORT` and `FLASH_SEQUENCE` (`0xF0018` to `0xF001B`, `0xF0016`) to see the identity in use, and `FLASH_STATUS` bits 8 to 10 to see which copies were valid and which one was taken.

### Writing a new record

1. Read `FLASH_STATUS`. Bit 10 names the copy in use. Write the other copy, copy 0 at `0xFD0000` or copy 1 at `0xFE0000`.
2. Make the 44 bytes with `python3 scripts/flash_record.py encode ... --sequence N -o record.bin`, with `N` one more than `FLASH_SEQUENCE`.
3. Write `FLASH_UNLOCK` (`0x554E4C4B`) and erase the sector (`FLASH_ADDR`, then `FLASH_CMD` 3). Wait for `FLASH_STATUS` bit 1 with error cause 0.
4. Burst-write the record, padded with `0xFF` to 256 bytes, into `FLASH_BUFFER` (`0xF0100`), write the unlock again and program the page (`FLASH_CMD` 2). Wait for bit 1 again.
5. Check it with a CRC command over the 44 bytes (`FLASH_LENGTH` 44, `FLASH_CMD` 4) against `zlib.crc32` of the file, or read the page back (`FLASH_CMD` 1).

The record takes effect at the next power-on or reload. A power loss during the write leaves the old copy in use, because the unit takes the valid copy with the higher sequence number.

### Updating the image

1. Build the new image's flash file as above and take its first 40 sectors (`0x000000` to `0x27FFFF`), the primary slot.
2. Erase every sector of the slot that the image uses (`FLASH_CMD` 3, no unlock needed) and program it page by page from the page buffer. The buffer is free again once a program has shifted its page out, so the next page can be written while the flash programs.
3. Check the slot with one CRC command over the image's length against the host's CRC-32.
4. Reload (below). About 10 s pass from the first erase to the reload with the part's typical times.

### Reloading and telling which image runs

- With the unit idle or in fallback, write `FLASH_UNLOCK` and then `FLASH_CMD` 5. The answer comes first, the unit then takes no request, and about 82 us later it drives `reload_n` low and configures again.
- Never send the reload at sequence 0: read status at 0 and send the reload at 1. End the session on the reload's answer, or on `SEQ` or `SESSION` to it, wait until no copy of the reload can still arrive, and start a new session (`doc/host_protocol.rst`).
- `ID` bits 15:8 give the image version of the running image, `0x32` for release 3.2, `0x31` for release 3.1 and `0x30` for release 3.0.

### Bringing back a unit that runs its golden image

A primary image that fails the device's check makes the device follow the jump page to the golden image, the release that the unit shipped with. The unit then answers with the golden image's `ID` version, at the identity in its record. Write the primary slot again as in Updating the image, check it by CRC and reload. The golden slot and the top sector are refused `ADDR`, so an update over the link can never remove the way back.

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
| `sim` | top-level testbench at the pins for variants A and B side by side, each variant's runs on four simulator processes (calibration at the pins, the two-unit start-delay and ring cases, the flash runs on the SPI NOR model, the reload replay cases and the four forced replay cases included), the checker's self-test beside them, and the comparison of both variants' latency figures |
| `faults` | every row of `scripts/faults/faults.csv` planted in its own copy; each must make its check fail |
| `unit-lane`, `unit-pair`, `unit-loop`, `unit-cal`, `unit-host`, `unit-shell` | unit testbenches of the variant A region, the variant B region, the loopback receiver, the calibration engine, the host port and the shell's sample side |
| `unit-flash` | self-test of the behavioural SPI NOR flash model in Verilator and Icarus |
| `fourstate` | four-state run (Icarus) of both variants |
| `model-test` | pytest of the model, with a 20-board Monte Carlo |
| `lint` | Verilator `-Wall` on the whole design, waivers in `scripts/lint.vlt` |
| `check-constraints` | the LPF against the pin and clock tables and the PLL settings |
| `flow-selftest` | the flow's own checks on planted faults, and the crossing report's on planted netlists |
| `host-selfcheck` | the testbench's scenario files against their generators (`fb_cases.py`, `misc_cases.py`, `scenarios.py`, `unit_scenarios.py` with `--check`) and the echo judge on planted replies (`misc_cases.py --judge`) |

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
| `bash tb/top/run.sh --long` | soak, two units on one trigger line, session wrap, a reload at sequence 0 after a wrap, and the full primary slot written, checked and reloaded (`flash_slot`) |
| `bash flow/ooc_shell.sh`, `bash flow/ooc_region.sh` | the shell in its rectangle and the lanes, pairs and regions out of context at 167 MHz |
| `make flash VARIANT=A SEED=1 MAC=... IP=...` | one unit's 16 MiB flash file (primary and golden images, jump page, settings record from the command line) and its layout check (`flow/README.rst`, Flash file) |

Every flow stage reruns when the content of its inputs, its command or the tool binaries it calls change, not their dates (`scripts/stage.py`). `build/` holds every result and can be rebuilt from the committed files by these targets.

## Status

Release 3.2 has the RTL of 173193f. Its lock, the eight locked runs, the BEL comparison, the crossing and I/O reports were made in the work tree at 173193f and are recorded in `runs/release_173193f/`, and the shell and its units out of context in `runs/ooc_shell_173193f/`. Coverage, the netlist smoke test and the four-state run were made at 7939917, whose RTL is that of 173193f. A first lock of this release, from 8eba17b, was replaced after the crystal PLL unlock case was found, and its record is kept in `runs/release_8eba17b/`. The long runs and the shell fault script were run again at ceb67a4. Apart from when clocks are switched and stopped, the function is that of release 3.0 (e93c6b6), so the checks that measure it and were not run again keep their figures from the release run of e93c6b6 (`runs/release_e93c6b6/`): the calibration on drawn boards, the Monte Carlo, the spur grid, the Murphi models, the rates, the flash files and the regions out of context. Rows whose source is a CI target passed in the CI run named in the last row, from a clean clone of b4748d4, and the others name their run. After b4748d4 only documents, run records, a checker comment and the wait of the long run `flash_slot` (6bff9a1, outside CI) changed, and CI passed again at 243a0de.

### Met

| Item | Figure | Source |
| --- | --- | --- |
| Every clock met on the full device, both variants, all four seeds under one shell lock, hold included | at 173193f: `clk_sample` 153.00 MHz in the reference run; locked A 152.86, 153.00, 152.86, 152.86 MHz and locked B 148.50, 148.85, 142.19, 153.00 MHz on seeds 1 to 4 against 125; `clk_tx` 163.99 to 171.94, `rgmii_rxc` 165.81 to 168.75 against 125; `clk_ctrl` 75.09 to 76.44 against 50; worst hold slack +0.228 ns; worst path of every clock in each run's report | `make lock`, `make release`, `runs/release_173193f/` |
| One shell lock for both variants | all 26,427 shell cells on their locked BELs in the eight locked runs at 173193f | `scripts/compare_bels.py` |
| Bitstreams and flash files | both variants pack on every seed at 173193f (`ecppack --compress`); at e93c6b6, one unit's flash file per variant from seed 1 with two identities, primary and golden images with boot address 0, jump page to `0x280000`, record in copy 0, every frame CRC good, layout check passed and both records decoded | `make release`, `make flash`, `scripts/check_flash.py` |
| Utilization, full device | A 35,004 LUT4, 33,347 FF, 103 EBR, 95 MULT18; B 34,325 LUT4, 29,865 FF, 91 EBR, 115 MULT18; shell 14,345 LUT4, 11,939 FF, 15 EBR, 7 MULT18 | `runs/release_173193f/` |
| Clock crossings listed, synchronized and bounded in routed delays | 45 crossings in every locked run at 173193f (two-flop, Gray pointer, held data, the six held identity registers in `clk_rx` and `clk_tx`, reset synchronizers with two rows for the copies of `rst_sample` and `rst_loop`, clock select), all synchronized; no flip-flop set or cleared between edges reaches a synchronous input of its clock except through a synchronizer (the RTL of 3.0 fails this at eight flip-flops); worst Gray-pointer skew 0.704 ns, worst held-data difference 2.645 ns and worst held-register difference 2.684 ns against 8 ns; planted bypass (F8) and reset assertion (F11) caught | `make crossings`, `doc/crossings.rst` |
| I/O timing budget of every external interface | all 162 margins positive on A-1 and B-1 at 173193f, the smallest the DAC setup (0.466 ns) and the RGMII receive hold (0.652 ns); the flash port MOSI setup 15.396 ns and hold 9.320 ns, MISO setup 14.502 ns and hold 8.712 ns at the worse run, with MISO taken a full flash clock after the launching edge; assumed part figures marked | `make io-timing`, `doc/io_budgets.rst` |
| Configuration flash at the pins, both variants | eight flash runs on a behavioural SPI NOR model (every protocol error counted, zero in every run): power-on from valid, erased, corrupt, tied and newer-corrupt records with every stored setting read back, frames and ARP during the load, a crystal PLL unlock and `clk_ctrl` resets at eight points of the load, a new record taken at the next power-on, a record write cut in mid-program, refusals of the golden slot, the top sector and the settings sectors without the unlock, the page buffer at the first cycle of and after each lock, the program timeout at 5.25 ms with its cause, reload refused while armed, playing and calibrating and without the unlock, reload with its answer delivered, lost and through a `clk_ctrl` reset, then a new session | `make sim` |
| Full primary slot update at full length | 40 sectors erased, 10,240 pages of data written from the page buffer, a CRC-32 of 2.5 MiB against the host's, a reload and the flash compared with the image, in variant A (3,438 s of wall time) with the model's part at 20 us a page and 1 ms a sector: 105.10 us of the unit's own time per page (85 us of transfers), erase 40.9 ms, program 1,284 ms, CRC 839 ms. With the part's typical times that is 11.8 s for the slot, as the specification derives | `bash tb/top/run.sh --long`, e93c6b6 |
| Reload against the replay rules at the pins | seven cases from the model's counterexamples, in both variants (answered, answer lost, session after a reset, late copy, refused, through a `clk_ctrl` reset, at sequence 0 after 65,535 requests) | `make sim`, `run.sh --long` at e93c6b6 |
| Trigger compatibility | with `TRIG_CTRL` bit 2 clear, an 8 ns start pulse in either half fires at the latency of a 128 ns one and a branch window times out with a symbol 1 sent (`fb_off`, both variants, and `tb_shell`); with it set the release 2.0 feedback cases pass | `make sim`, `make unit-shell` |
| Feedback branches at the pins, both variants | `fb_branches`, `fb_cuts`, `fb_ring` and `fb_margin`: both bits landing on the next step at the latency of release 1.0, window ends, timeouts, loops, back-to-back branch steps with phase continuity, glitches, a two-unit ring deciding alike at both window ends with its cables moving the symbols by up to 3.9 ns, a symbol cut by a reference loss in the slave | `make sim` |
| Master pulse timing | the master's pulses of one arm lie exactly `L + W + TRIG_HOLDOFF + 89` cycles apart at `trig_out`, within 10 ps, for two holdoffs | `units_trigger` in `make sim` |
| Model bit-exact to the RTL, both variants | every sample of every lane at the region ports and at the DAC pins, branch shots included | `make unit-lane`, `make unit-pair`, `make sim` |
| Loopback receiver and calibration engine bit-exact to the model | 15 receiver cases, 22 engine cases in both variants | `make unit-loop`, `make unit-cal` |
| Shell unit testbench | 2,094 checks at 7e8cfdb, among them writes against a sample-domain reset requested at 16 points of every cycle from five cycles before to four after the execute cycle (a region write, `START_DELAY` and a program word, each answered `OK` and written or `RESET` and not written), and the feedback logic with the enable bit clear and set and an overrange sample of each ADC from 2 cycles before to 2 cycles after its clearing write | `make unit-shell` |
| No clock stopped or switched before its domain's reset | in every top-level run of both variants, the DCSC switched only with `rst_sample` and `rst_loop` held without a break for 280 ns or more (shortest 324 ns), the reference PLL never reset while selected and `phy_rst_n` never falling after its release (`clocks.stop_rule`); after a loss of reference edges with the PLL still reporting lock (`refhold`), every lane and the markers at zero code 544 ns (A) and 540 ns (B) after the last reference edge against 700, and from the fourth `clk_sample` edge after the switch; after a crystal PLL unlock on the reference (`xtalloss`), zero code 158.5 ns (A) and 195.6 ns (B) after the crystal stopped, the switch with the sample domain held 325.6 ns, the flash load, fallback and the automatic return after 1 ms of lock. The RTL of 1be44c5 fails the rule in `refloss` and `refhold` and the zero code in `refhold`, and that of 8eba17b fails the rule in `xtalloss` | `make sim` at f351007 |
| Top-level testbench at the pins, both variants | the default runs at f351007: 5,623 checks passed, 0 failed over both variants, the checker self-tests included; with the long ones (soak, the two-unit runs, session wrap, the reload at sequence 0, the full primary slot) at ceb67a4: 1,437 of 1,438 run checks passed in each variant, the one failure `flash_slot`'s `clocks.stop_rule`, because the case stopped `clk_sample` before the unit's return to the reference; with the case stopping it after the return (89af60c) `flash_slot` passed 11 of 11 in each variant, with the page and slot times of e93c6b6; its wait was then rewritten with the host's poll helper (6bff9a1), which only the checker self-test has run | `make sim`; `bash tb/top/run.sh --long` |
| Equal trigger-to-first-sample latency on every lane, in both lock phases and in both variants | 512 ns (64 cycles, 16 + `LAT_REGION`) from the capture instant | `variants.latency_equal` in `make sim` |
| Calibration at the pins on 20 drawn boards per variant | 20 of 20 boards pass every check in each variant (620 checks each); worst residual skew 0.0126 sample in both, worst phase 0.0053 degree (A) and 0.0068 degree (B) | `bash tb/top/run.sh --boards 20`, e93c6b6 |
| Residual skew and phase after calibration, 1,000 boards per variant | 100% of boards within 1/32 sample and 0.2 degree on every lane | `make mc`, e93c6b6 |
| Carrier spurs over the grid | 364 points, worst 84.64 dBc against 80 | `make spurs`, e93c6b6 |
| Rates at full length in Verilator | 256-word burst in 60.91 us (16.8 MB/s against about 15), full upload 12.19 ms (A) and 10.24 ms (B) against 13.7 and 11.5, bridge 199.8 ns a written word against about 230, calibration 3.36 ms, the spur grid through the lane RTL identical to the model; 192 checks, 18 planted faults caught | `make rates`, e93c6b6 |
| Replay and session rules model-checked, reload included | 3,419,904 states, no error, 25 planted faults caught (six on the reload) | `make model`, e93c6b6 |
| No unknown control output after reset, both variants (Icarus) | every control output, the flash pins and `reload_n` included, known after power-on and after each domain's own reset, at 7939917 | `make fourstate` |
| Line coverage of the top-level testbench | at 7939917, 95.6% of the lines of `rtl/` with both variants merged (3,533 of 3,695), A 95.7%, B 95.3%, the reset synchronizers 22 of 23 lines, the clock controller 85 of 95 (a loss during a return and a case default unreached), over the default runs of each variant including calibration and the flash runs at the pins; the flash controller 93.2%, its SPI shifter 100%, `awg_mdio` 100%, the host engine 97.7%; uncovered lines listed by file with reasons | `make coverage`, `tb/release/README.rst` |
| Netlist smoke test | 16 of 16 checks in each variant on its synthesized netlist at 7939917, with the MDIO and `reload_n` pad checks; the clock stop monitor is not in the netlist copy of the testbench | `make netlist-smoke` |
| Regions out of context | every unit meets 167 MHz on seeds 1 to 3: lane 215.19, 216.97, 212.49 MHz; pair 183.69, 188.11, 185.56; region A 185.19, 174.49, 183.76; region B 172.21, 169.03, 172.68 | `flow/ooc_region.sh`, e93c6b6 |
| Planted faults | 9 active rows caught (eight RTL and one constraint), F11 the reset synchronizer's catch handed to its users; F2 and F9 are equivalent and listed | `make faults` |
| Shell fault script | all 34 rows caught at ceb67a4 (the eighteen older rows, the eleven of release 2.0 and five for the feedback enable and the target fetch), one of them only by the RTL's own `host_claim` assertion | `tb/unit/shell/faults.sh` |
| Constraint check against pin and clock tables | 192 port bits on 194 pins, the flash pins on the master SPI pins of bank 8, 9 clocks | `make check-constraints` |
| CI from a clean clone with an empty HOME | 16 of 16 targets passed in 16 min at b4748d4 (`ci-pack` 16.0 min with variant B under the lock from variant A, `clk_sample` 153.00 and 148.50 MHz with hold, 45 crossings each, all synchronized; `sim` 5,623 checks passed, 0 failed, in 7.2 min; `unit-shell` 2,094 passed; `faults` 9 of 9 caught in 5.3 min), in 18 min at ceb67a4, and in 17 min at 243a0de, the last commit that changes a test (the same figures) | `.ci/run` |

### Known issues

- No simulation with routed delays was made of a reset request between two edges. The fault that release 3.1 removes is found by the crossing report's reset-assertion rule on the netlist, and the shell testbench shows that every endpoint decides a write by the same cycle. In zero-delay simulation the request never meets an edge, so the synchronizer's later case (a reset on the third edge after a first stage that resolved late) is never simulated. The races that release 3.2 removes, a clock switched or stopped before its domain's reset rose, are shown by the edge counts of the clock stop rule in zero-delay simulation, not with routed delays.
- A reset request reaches its domain's users on the second or third edge after it, so a write answered before then takes effect and keeps it, as the interface states. The flash cases at the pins check the chip-select rise two to three `clk_ctrl` cycles after a `clk_ctrl` reset request.
- The upper bound of the zero code after a sample-domain reset (42 cycles after it ends, `doc/spec.rst`, Latency) is the largest figure of the region ports. The pair testbench checks zero code for 32 cycles after the reset and the top-level cases check it from 200 ns after the request, but no test checks the upper bound.
- The shell out of context in its rectangle (`flow/ooc_shell.sh`, a third above its clocks) misses 167 MHz on `clk_sample` on all three seeds (128.30, 148.59, 150.49 MHz on seeds 1 to 3 at 173193f), on `clk_tx` on seed 1 (164.45 MHz) and on `clk_rx` on seed 3 (163.08 MHz). `clk_tx` meets on seeds 2 and 3 (170.94, 180.83), `clk_rx` on seeds 1 and 2 (178.92, 170.39) and `clk_ctrl` on all three (79.44, 76.80, 77.19 against 67). The `clk_tx` and `clk_rx` misses are the fan-out of `rst_tx` and `rst_rx` from the single last-stage flip-flop of their synchronizers (4.6 to 4.9 ns of routing), and the `clk_sample` misses are routing into the calibration engine (up to 6.56 ns). At release 3.1 (1be44c5) the same script gave `clk_sample` 134.88, 132.78, 135.89, `clk_tx` 181.23, 166.94, 166.03 and `clk_rx` 179.99, 149.70, 173.52 MHz, so 3.1 missed `clk_tx` and `clk_rx` too. The full device at 125 MHz meets every clock in all nine runs of the release. Each release is laid out once, and no change was made for these figures (`runs/ooc_shell_173193f/`).
- Out of context alone (`tb/unit/shell/ooc.sh`, seeds 1 to 3), `awg_loop` misses 167 MHz on seed 1 (166.31 MHz, as at 99addd1) and meets on seeds 2 and 3. Every other shell unit meets on every seed: `awg_sequencer`, `awg_regs`, `awg_trigger`, `awg_bridge`, `awg_resets` and `awg_host` at 8eba17b, whose units differ from 173193f only in `awg_clocks`, and `awg_clocks` at 173193f (`runs/ooc_shell_173193f/`).
- The envelope group delay misses its bar. The eight-tap fractional delay filters meet the phase-delay bar (0.00282 sample to 0.35 fs), but their group delay spreads by 0.16 sample near 0.35 fs (0.026 sample to 0.30 fs), against 1/32 sample (group-delay skew p95 0.16 sample in the Monte Carlo, reported only). Three different attempts are recorded in `runs/fracdelay`. The group delay weighted into the eight-tap fit held it to 1/64 sample only with 1.57 dB of droop. A ten-tap table (spread 0.0205 sample, best figure) needed 124 of the 132 region multipliers in variant B, which cost its closure (`runs/pnr_AB_41c484a`). Ten taps with the amplitude folded into the pair gain as a serial product needed 116, met every filter bar in the model and bit-exact in the lane and pair testbenches, but region B stalled the placer out of context on every seed. The eight-tap table stays.
- In variant B the calibration corrects delay, phase and the I-to-Q phase of each pair. The pair's gain and offset stay the host's mixer terms, because the loopback taps each lane before its mixer and its own gain spreads by 15% from lane to lane.
- `LAT_REGION` is 48 cycles in both variants because a variant B pair needs 42. The latency at the pins is 512 ns, and the margin of 6 cycles is unused.
- Feedback behaviour a lab may not expect, documented in `doc/spec.rst` (Feedback branches): with `TRIG_CTRL` bit 2 set a start pulse must be at least 15 cycles (120 ns) wide; a cancelled start with a start delay of 13 cycles or more shows `STATE` playing through the guard although no shot began; edges in the guard after the last shot of an arm are not counted; a malformed symbol still decides with its level at 8. With the bit clear, edges during the start delay are counted in `TRIG_MISSED` but not tested at the pins.
- The symbol margins are judged for a ring on one reference with each DELAYF setting keeping the arrival clear of the capture window. The DELAYF budget leaves 1.2 ns either side for a 1 m cable and does not include the assumed 1 ns LVDS pulse-width distortion. Without a common phase at every capture two repeats would miss by 0.726 ns (reported for information). The simulated ring has two units, whose cables move the symbols against the start pulse by up to 3.9 ns each (`fb_margin`), so the margin after two repeats is exercised only for one repeat.
- A master's pulse leaves `trig_out` `TRIG_HOLDOFF` + 3 cycles after the unit becomes armed, which the specification now states, and `units_trigger` checks the spacing of a master's pulses exactly with `SHOTS` of 2 and 3. A master with `SHOTS` 1 is no longer in that case.
- A `LOOP` read in the guard after a `LOOP` write cannot be made from the host. Queued behind an MDIO frame so that both leave the receive FIFO back to back, the read behind the write still returned the new setting (`misc_mdio`), because the command engine executes the request behind a write more than 620 ns after it and the guard lasts 632 ns.
- `make rates` does not measure the update rate. The full primary slot is written, checked and reloaded at full length (40 sectors, 10,240 pages, CRC of 2.5 MiB) by the long run `flash_slot` in both variants, with the part times of the flash model shortened to 20 us a page and 1 ms a sector and `clk_sample` stopped, which cuts its wall time to about an hour. A second copy of that run in `make rates` would double the longest step of the release run.
- Flash cases not simulated: the erase timeout and the idle-wait timeout of the load (2.68 s each, only the 5.24 ms program timeout runs), a power loss inside a program (a partly written page), a `clk_ctrl` reset that cuts the reload's own answer, and the device's own dual boot (configuration from the flash, the check of the primary image and the jump to the golden image), which belongs to the device and is cited from the Lattice ECP5 sysCONFIG usage guide. The testbench models a reconfiguration as a restart of the simulator with the flash contents kept.
- The flash port's I/O budget assumes the path from the clock register through `USRMCLK` to the `MCLK` pin (1 to 8 ns), which neither nextpnr nor the Trellis database gives, and the part's figures (output valid 7 ns, hold 0 ns, setup and hold of the inputs), all marked.
- CI places variant A without the lock and variant B under a lock taken from that run, as the release does. An unlocked variant B of this shell missed `clk_sample` on seed 1 (119.69 MHz, a calibration-engine path with 6.65 ns of routing), see the release record.
- Lattice's ECP5 sysCLOCK guide could not be found in the material searched, so the DCSC select convention (both select lines driven together) is taken from the primitive's port list only. The DAC image at 125 MHz plus the carrier is not in the board model.
- The I/O budgets take the pad and DDR-cell figures from the Trellis speed-grade database and assume the clock tree's delay and skew (0.1 ns between pins of one clock), which neither nextpnr nor Trellis gives. The RGMII receive hold margin is also the largest clock-tree delay it can absorb. The part and board figures are assumed and marked, and three settings need a value per installation (PHY receive delay on, PHY transmit delay off, DELAYF taps for the trigger cable).
- The sample clock's switch after a loss of reference edges rests on the reference PLL running on without input for the 17 `clk_ctrl` cycles of the hold, as the project's PLL model does. No Lattice statement on it was found in the material searched, and other vendors differ: Intel's Agilex PLL guide says the output drifts in frequency once the reference stops, and Microchip's PolarFire guide says the output goes low. Were the output to stop at once, the switch would come with the sample domain out of reset and `rst_sample` would rise on the second or third crystal edge after it.
- RXC stopped by the PHY or the link on its own, not by `phy_rst_n`, leaves `clk_rx` without edges, and a reset requested meanwhile reaches it only on the second or third edge after RXC returns. The design does not stop RXC, and no test covers a PHY that stops it.
- The clock stop rule (the DCSC switched only with the sample domain held, the reference PLL reset only on the crystal, `phy_rst_n` never falling again) is checked by the monitor of the top-level testbench in zero-delay simulation of the RTL. It is not checked on the netlist, whose copy of the testbench leaves the monitor out, nor by the crossing report.
- No scripts or patches for ECO or metal changes exist in the tree, so none is kept for an earlier layout.
- The crossing report recognises a Gray pointer by its source register name and all its bits crossing, bounds held data with an assumed 1.0 ns for the distributed RAM's read (nextpnr has no delay for it), computes no MTBF and does not check that the sample domain is held in reset around a clock switch. It checks that the held identity registers are loaded only while their domain is in reset, but not that the load ends before that reset does, which rests on the flash runs at the pins.
- Coverage counts lines only. The netlist smoke test simulates a whole-top synthesis, not the assembled shell-and-region netlist of the flow.
- The Murphi model leaves out reads, bursts and abort, the FORMAT, ADDR and FALLBACK answers, the fallback state, a `clk_sample` reset, more than one host, time, the playing state (merged with armed), the bridge's four cycles of taking answers after a reset, the flash commands, the settings load and a second reload. `doc/host_protocol.rst` gives the reasons. ICMP echo requests, which touch no session state, are not in it. `make model` takes 4 to 5 min on three threads and 9.0 min in the release run beside the other steps, most of it in compiling and checking the 25 planted faults. The model itself runs in about 65 s.
- `tb/unit/shell/faults.sh` stays outside CI, because its rows run one after the other at 1.5 to 2 min each. It was run by hand at ceb67a4, where all 34 rows were caught, one of them only by the RTL's own `host_claim` assertion.
- Testbench weaknesses: the echo checks are recorded as a count of problems per case, and the model refuses overlapping symbols instead of merging them.
- Unmended duplication behind the shell lock: the port lists of `awg_region_a` and `awg_region_b`, and of `awg_lane_real` and `awg_pair_iq`, repeat each other, and the new flash controller's bus and register ports have the shape of the other units' port lists. `tb/release/TRELLIS_IO_BIDIR.v` has the shape of `tb/prims/BB.v`.
- Repeated testbench and model lines: `fb_cases.py` repeats the shape of a few lines of `unit_cases.py` and `unit_scenarios.py` and of itself, `misc_cases.py` repeats one run of eight lines, the MDIO PHY model in `tb_top.sv` repeats the shape of its own shift lines, the flash model and its self-test repeat the shape of their own shifters and checks, the shell bench's `awg_host_stub.sv` repeats the new ports of `awg_host`, and the Murphi model spells out one rule body twice for the host's two paths after a reload.
