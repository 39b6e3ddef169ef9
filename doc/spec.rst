Specification
=============

The unit is a coherent arbitrary waveform generator for qubit control lines on one LFE5U-85F-7 in CABGA554. Variant A drives eight real outputs, each an envelope times its own carrier. Variant B drives four IQ pairs into external mixers. Both run at 125 MSPS with one sample per ``clk_sample`` cycle, and both are built from one SystemVerilog source around one shell that is placed once and locked.

What is seen at the pins, on the host link, on the register bus and across the shell-to-region boundary is fixed in ``doc/interface.rst``. The pin, bank and clock plan and the floorplan rectangle are in ``doc/pins.rst``, ``doc/pins.csv`` and ``doc/clocks.csv``. The loopback receiver and the calibration arithmetic are in ``doc/loopback.rst``, and the replay rules of the host link and their model in ``doc/host_protocol.rst``. The flow is described in ``flow/README.rst`` and the testbenches in ``tb/README.rst``.

Units and build structure
-------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Partition
     - Count
     - RTL
   * - Variant A real channel
     - region A
     - 8
     - ``rtl/region/awg_lane_real.sv`` in ``awg_region_a.sv``
   * - Variant B IQ pair
     - region B
     - 4
     - ``rtl/region/awg_pair_iq.sv`` in ``awg_region_b.sv``
   * - Loopback correlator and calibration
     - shell
     - 1
     - ``rtl/shell/loop/*.sv`` in ``awg_loop.sv``
   * - Ethernet host port, register bus
     - shell
     - 1
     - ``rtl/shell/host/*.sv``, ``awg_bridge.sv``
   * - Shot sequencer, hop scheduler
     - shell
     - 1
     - ``awg_sequencer.sv``
   * - Table and segment upload
     - shell
     - 1
     - ``awg_regs.sv``
   * - Trigger and sync
     - shell
     - 1
     - ``awg_trigger.sv``
   * - Clocks, reference monitor, status
     - shell
     - 1
     - ``awg_clocks.sv``, ``awg_resets.sv``

``awg_top`` holds every pin, both PLLs, the DCSC and every I/O cell. It instantiates ``awg_shell`` and one region, chosen by the parameter ``VARIANT`` (``"A"`` or ``"B"``). The shell is synthesized on its own with its default parameters, and both variants read that one netlist, so every shell cell has the same name in both images. Each region is synthesized on its own. The top level is synthesized with the shell and region as black boxes and the three netlists are assembled into one hierarchical netlist for nextpnr.

The shell is placed once, from the committed seed, in variant A. Its placement becomes the lock file ``build/pnr/shell_lock.json``, and every later run of either variant binds the shell cells to those BELs before placement. ``scripts/compare_bels.py`` compares the BEL of every shell cell in every routed result with the lock. The shell is confined to the rectangle given in ``doc/pins.rst`` (Floorplan), and the region takes the rest of the die.

::

    awg_top
      u_pll_ref, u_pll_xtal, u_clk_select          PLLs and DCSC
      I/O cells                                    ODDRX1F, IDDRX1F, DELAYF, BB
      u_shell            awg_shell
        u_resets         awg_resets                power-on and domain resets
        u_clocks         awg_clocks                reference monitor, clock select
        u_host           awg_host                  RGMII receive, command engine, transmit
        u_bridge         awg_bridge                clk_ctrl to clk_sample
        u_regs           awg_regs                  shell registers, program memory, region bus
        u_sequencer      awg_sequencer             states, step fetch, hop scheduler, markers
        u_trigger        awg_trigger               capture, start delay, trigger out, DELAYF
        u_loop           awg_loop                  loopback receiver and calibration engine
      g_region_a.u_region  awg_region_a
        u_boundary           awg_region_boundary   boundary registers, bus decode, LO select
        g_lane[0..7].u_lane  awg_lane_real
          u_table            awg_hop_table         table and shadow registers
          u_nco              awg_nco               accumulator and phase
          u_carrier          awg_carrier           quarter sine and first-order correction
          u_envelope         awg_envelope          envelope banks
          u_scale            awg_scale             envelope times amplitude
          u_output           awg_lane_output       delay line, fractional delay, dither, DAC code
      g_region_b.u_region  awg_region_b
        u_boundary           awg_region_boundary
        g_pair[0..3].u_pair  awg_pair_iq           the same components, two scales and two outputs

Clocks and resets
-----------------

Every clock net, its source and its PLL setting is a row of ``doc/clocks.csv``, and ``doc/pins.rst`` gives the PLL settings with their derivation and the DCSC wiring. ``clk_sample`` carries the channels, the sequencer, the trigger, the register side of the bridge and the converter I/O. ``clk_ctrl`` (50 MHz from the crystal PLL) carries the command engine, the control registers and the reference monitor. ``clk_rx`` and ``clk_tx`` carry only the RGMII receive and transmit logic.

The ADC runs at 62.5 MSPS from an encode clock that an output DDR cell makes from ``clk_sample``, so it is coherent with the DAC clock by construction. ADC data are captured in ``clk_sample`` on every cycle, and the one-bit ``adc_phase`` marks the cycles that hold a new sample. Because the ADC clock is a divided clock, ``adc_phase`` travels with the ADC data across every port of the loopback path.

The DCSC runs in multiplexer mode, with both select lines driven by ``clk_fallback``. It switches at once and can glitch, so the shell holds the sample domain in reset around every switch. The glitchless mode is not used because it waits for an edge of the clock being left, which never comes after a reference loss.

A domain's reset rises only on edges of its own clock, so the design never stops or switches a clock before that reset has risen.

- The DCSC switches only 17 ``clk_ctrl`` cycles (340 ns) after ``rst_sample`` and ``rst_loop`` have been requested, after a reference loss, at a return and at a power-on by a crystal PLL unlock alike. ``clk_fallback`` powers up set, so configuration starts on the crystal PLL.
- The reference PLL is reset only while the DCSC selects the crystal PLL. While it drives ``clk_sample`` it is never reset, and after a loss of its input it runs on at its last frequency through the hold. ``ref_pll_rst`` powers up set.
- ``phy_rst_n`` is low from configuration until 10.5 ms after the first ``rst_ctrl`` ends and is never driven low again, because a PHY in reset stops RXC. A crystal PLL unlock resets ``clk_rx`` on the edges of an RXC that keeps running.

The crystal PLL runs without a reset, and RXC stops only when the PHY or the link stops it. We assume that the ECP5 PLL keeps its output running for at least the 17 cycles of a hold after its input stops, as the project's PLL model does. The switch after a crystal PLL unlock likewise needs the crystal PLL's outputs, ``clk_ctrl`` among them, to run on for those cycles. If it stopped at once, the sample domain would be switched out of reset and its reset would rise on the second or third crystal edge after the switch.

Lock phase
~~~~~~~~~~

The reference PLL divides 10 MHz by two for a 5 MHz phase detector and multiplies by 25 to 125 MHz. A 10 MHz period holds 12.5 sample periods, so successive reference edges fall alternately on a rising edge of the sample grid and 4 ns away from one. The input divider counts from either of two reference edges, chosen by the moment the PLL leaves reset, and the sample grid therefore locks in one of two phases 4 ns apart, at random at every lock.

No divider setting removes this. A PLL can only compare the two clocks at a common submultiple of 10 MHz and 125 MHz, and the largest is 5 MHz, so the input must be divided by at least two and every such divider has more than one starting edge. We therefore take the trigger on both clock edges and move the shot by half a sample when it arrives in the late half (see Trigger and sync), which makes the latency the same for either lock phase.

Clock crossings
~~~~~~~~~~~~~~~

Every path within a clock meets a full cycle, and no multicycle or false path is used. Every crossing passes one of the cells below.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Signal
     - Cell
   * - ``clk_rx``
     - ``clk_ctrl``
     - request words
     - ``awg_async_fifo`` (512 x 34), Gray pointers
   * - ``clk_rx``
     - ``clk_ctrl``
     - frame counts
     - Gray counters, ``awg_sync``
   * - ``clk_rx``
     - ``clk_tx``
     - ARP replies
     - ``awg_async_fifo`` (4 x 80)
   * - ``clk_ctrl``
     - ``clk_tx``
     - response words
     - ``awg_async_fifo`` (32 x 34)
   * - ``clk_ctrl``
     - ``clk_sample``
     - bridge commands
     - ``awg_async_fifo`` (16 x 53)
   * - ``clk_sample``
     - ``clk_ctrl``
     - bridge responses
     - ``awg_async_fifo`` (16 x 40)
   * - ``clk_ctrl``, ``clk_sample``
     - the other
     - bridge hold, request and acknowledge
     - ``awg_sync``, two stages
   * - ``clk_ctrl``
     - ``clk_sample``
     - ``fallback``
     - ``awg_sync``, two stages
   * - ``clk_sample``
     - ``clk_ctrl``
     - ``rst_sample`` (status), ``active`` (LED)
     - ``awg_sync``, two stages
   * - pins, PLL lock outputs
     - ``clk_ctrl``
     - ``ref_10m``, both lock signals, ``mdio``
     - ``awg_sync``, two stages
   * - ``trig_in`` pin
     - ``clk_sample``
     - trigger
     - DELAYF, IDDRX1F, ``awg_sync``
   * - ``clk_ctrl``, PLL lock
     - every domain
     - reset requests
     - ``awg_reset_sync``, a catch flip-flop set at once and two plain stages, so the reset rises on the second or third edge after the request and falls on the third edge after it ends
   * - ``clk_ctrl``
     - DCSC select
     - ``clk_fallback``
     - changed only while the sample domain is held in reset

``doc/crossings.rst`` lists every crossing found in a routed netlist with its bound from the routed delays (``scripts/crossings.py``, ``make crossings``).

Reset generation
~~~~~~~~~~~~~~~~

Every reset below comes from an ``awg_reset_sync`` of its own (``RESET_STAGES`` = 3). The request sets a catch flip-flop at once, so a request of any length is seen even while the clock stops, and two flip-flops without a set follow it. The reset therefore rises on the second or third edge of its clock after the request begins and falls on the third edge after the last request ends, and every user takes it on the same edge. ``rst_ctrl`` also takes ``por_ctrl``, a ``clk_ctrl`` register, directly, so it rises on the same edge as ``por_ctrl``. ``por_ctrl`` follows the synchronizer of the crystal PLL's lock by one register, so it rises on the third or fourth ``clk_ctrl`` edge after an unlock. Every user takes its reset synchronously. No flip-flop outside the catches is set or cleared asynchronously, and the crossing report fails a catch whose output reaches anything but the synchronizer's first plain stage (``doc/crossings.rst``). The domain resets also take a testbench hook each (``ext_rst_ctrl``, ``ext_rst_tx``, ``ext_rst_rx``, ``ext_rst_sample`` in ``awg_resets``), tied low in the design. What each reset does on its own is given under Domain resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Requested by
     - Released
   * - ``por_ctrl``
     - ``clk_ctrl``
     - crystal PLL unlocked
     - 1,024 ``clk_ctrl`` cycles after the lock, seen through its own synchronizer
   * - ``rst_ctrl``
     - ``clk_ctrl``
     - ``por_ctrl``
     - third ``clk_ctrl`` edge after ``por_ctrl`` ends
   * - ``rst_tx``
     - ``clk_tx``
     - ``por_ctrl``, the flash load
     - third ``clk_tx`` edge after the load has finished
   * - ``rst_rx``
     - ``clk_rx``
     - ``por_ctrl``, the flash load
     - third ``rgmii_rxc`` edge after the load has finished, so only once the PHY drives RXC
   * - ``por_sample``
     - ``clk_sample``
     - ``por_ctrl``
     - third ``clk_sample`` edge after ``por_ctrl`` ends
   * - ``rst_sample``
     - ``clk_sample``
     - ``por_ctrl``, the clock controller's hold, ``CMD`` 4, loss of lock of the reference PLL while ``clk_sample`` runs from it
     - third ``clk_sample`` edge after every request has ended
   * - ``rst_loop``
     - ``clk_sample``
     - the requests of ``rst_sample``
     - with ``rst_sample``, from a copy of the last stage of the same synchronizer that serves only the loopback unit

``por_sample`` clears the shell settings and ``EXECUTED``, and ``rst_sample`` and ``rst_loop`` everything else of the sample domain. The loopback unit lies apart from the rest of the domain, so its reset comes from a flip-flop of its own in the last stage of the ``rst_sample`` synchronizer, which rises and falls in the same cycle as ``rst_sample``. The reference PLL has its own reset, ``ref_pll_rst``, held by the clock controller while no reference edges are seen and the DCSC selects the crystal PLL.

The crystal PLL runs without a reset and drives ``clk_ctrl``, ``clk_tx`` and the fallback sample clock. At power-on the releases therefore come in this order.

#. The crystal PLL locks, and ``por_ctrl`` ends 1,024 ``clk_ctrl`` cycles later (20.5 us).
#. ``rst_ctrl``, ``por_sample`` and ``rst_sample`` end within three cycles of their own clocks, in no fixed order. ``clk_sample`` runs from the crystal PLL, because power-on selects fallback.
#. The flash controller loads the identity and settings from the configuration flash (``doc/interface.rst``, Configuration flash, Load). The load reads 3 and 2 x 44 bytes and writes four settings through the bridge, 33 to 35 us with an idle flash. The command engine is held in reset until it has finished.
#. ``rst_tx`` ends three ``clk_tx`` cycles after the load. ``phy_rst_n``, low since configuration, rises 10.5 ms after ``rst_ctrl`` first ends, and ``rst_rx`` ends on the third edge of RXC from the PHY, or three cycles after the load if that is later.
#. Once the reference PLL has held lock for 1 ms, the clock controller holds ``rst_sample`` for 17 ``clk_ctrl`` cycles, switches the DCSC to the reference, and releases it 17 cycles later (see Reference loss and fallback).

No logic depends on the order of steps 2 to 4, except that the receive and transmit sides and the command engine start after the load, so the host port never runs on an address that is still changing. The bridge stays held until both of its sides are out of reset, and ``awg_regs`` takes no request until it has read ``REGION_ID``.

Shell and region boundary
-------------------------

The boundary signals, their widths and their meaning are given in ``doc/interface.rst`` (Shell to region boundary). Every one is a register on each side in ``clk_sample``, so the region and the shell can be placed apart without a path crossing the rectangle edge unregistered. The hop signals take the same number of stages as each other, so their alignment at the sequencer is their alignment at every lane.

- The sequencer drives ``hop_load``, ``hop_apply``, ``play``, ``shot_start`` and ``late_half`` from registers. Two shell stages follow (``HOP_STAGES`` = 2), then the region boundary register, then the lane input register.
- In both regions ``bus_rvalid`` follows ``bus_read`` by exactly 7 cycles at the region ports (``READ_DELAY`` in ``awg_region_boundary.sv``). The shell must wait at least that long plus its own input register before it treats a read as unanswered.
- The region ignores bus cycles whose address lies outside the region space.

Hop path
--------

A shot is a list of program steps. Each step names a table index, a duration of at least 32 samples and eight marker bits (``doc/interface.rst``, Program step). A hop lands on the first sample of its step.

- At the ``hop_apply`` of step k the sequencer starts the fetch of step k+1 from the program memory. Its fields are in the sequencer three cycles later.
- Exactly 16 cycles (``HOP_LOAD_LEAD``) before the ``hop_apply`` of step k+1, the sequencer raises ``hop_load`` with its table index. Every lane reads that row of its own table into its shadow registers.
- On ``hop_apply`` every lane takes the four shadow fields at their own pipeline stages, so all four take effect on the same output sample.
- The accumulator is never cleared at a hop, so the phase stays continuous. Only ``shot_start`` clears it.

Step 0 of a shot is loaded on arm, and again in the load slot of the last step when another shot follows. The region holds the shadow until the first ``hop_apply`` of the next shot.

Hop timing
~~~~~~~~~~

Stages are counted from the cycle in which ``hop_apply`` of step k (the first sample ``t_k`` of the step) is at the region ports, as the stage suffixes in ``awg_lane_real.sv`` are. The table is derived from that file and its components. A variant A lane pads its modulator output by ``PAD`` = ``LAT_REGION`` - 29 = 19 stages before the delay line, and the suffixes inside ``awg_lane_output.sv`` from the delay line on name the stage without that pad.

.. list-table::
   :header-rows: 1

   * - Field or control
     - Read at stage
     - Register
     - Takes effect on
   * - tuning word
     - 2 (``apply_2``)
     - ``ftw_3``
     - the increment after sample ``t_k``, so ``acc[t_k + 1]`` is the first accumulator value that differs
   * - phase
     - 2 (``apply_2``)
     - ``phase_3``, then ``offset_4`` and ``theta_5``
     - sample ``t_k``
   * - segment start
     - 6 (``apply_d[6]``)
     - ``env_addr_7`` set to 32 x segment
     - sample ``t_k``
   * - amplitude
     - 10 (``apply_d[10]``)
     - ``amp_11``
     - sample ``t_k``
   * - ``play``
     - 10 (``play_d[10]``)
     - ``env_11`` forced to 0 outside a shot
     - sample ``t_k``
   * - ``shot_start``
     - 2 (``start_2``)
     - ``acc_3`` cleared, ``late_3`` latched
     - sample 0 of the shot
   * - NCO offset half
     - 3 (``late_3``)
     - ``offset_4``
     - sample 0 of the shot
   * - delay setting
     - 3 (``late_3`` and ``DELAY``)
     - ``d64_sum_4``, clamped in ``d64_6``, then ``dint_7`` and ``frac_7``
     - every sample of the shot
   * - dither reseed
     - 24 + ``PAD`` (``start_d[RESEED_STAGE]``)
     - ``lfsr_25``
     - output ``t = 0``

The four fields of step k meet in ``product_x_17`` in cycle ``17 + t_k``. The sample then passes the pad, the integer delay and the fractional delay filter (``z_25``), saturation and dither (``v_26``), rounding (``code_27``), the lane output register and the output DDR cell, each stage moved by the pad, so output ``t`` is at the DAC pin in cycle ``LAT_REGION + t`` (``48 + t``). With the nominal delay of 8 samples, sample ``t_k`` is at the pin 56 cycles after its ``hop_apply`` reaches the region ports, and 58 cycles after the sequencer raises it.

Load slot
~~~~~~~~~

``hop_load`` has exactly one slot, 16 cycles before its apply. The shadow of step k is read for the last time in stage 10 of sample ``t_k`` (the amplitude). The load of step k+1 reaches the lane input in cycle ``t_{k+1} - 14``, and the shadow holds the new row from cycle ``t_{k+1} - 11``, or one cycle later when a bus access holds the table port in the load cycle. With steps of at least 32 samples that is never earlier than cycle ``t_k + 21``, at least eleven cycles after the last read of step k, so a load cannot overtake the apply before it. The new row is first read in stage 2 of ``t_{k+1}``, at least 12 cycles after it arrives. A region with this slot would still be correct for steps down to 21 samples, and the sequencer needs at least 18 to hit the slot at all, so the 32-sample minimum carries the margin.

Channel datapaths
-----------------

Each lane's carrier comes from a 32-bit phase accumulator advanced by a tuning word, as in the pulse generator of A Low-Field Magnetic Resonance Signal Transmission and Reception Processing Platform (Background, "Radio Frequency Pulse Generator"). The arithmetic of both variants, with every width, table size, saturation and rounding point, is given in ``doc/interface.rst`` (Sample arithmetic, variant A, Calibration mode, and Sample arithmetic, variant B), and the bit-exact models are ``model/awg_model/lane_a.py`` and ``pair_b.py``. The fractional delay coefficients are generated by ``model/fracdelay.py`` into ``rtl/common/awg_fracdelay_pkg.sv``, and their delay and gain errors are in ``build/model/fracdelay_figures.txt`` (worst phase-delay error 0.00282 sample up to 0.35 fs). Their group delay spreads by 0.16 sample between fractions near 0.35 fs and by 0.026 sample up to 0.30 fs, which is a known limitation of eight taps (``doc/loopback.rst``, Results).

Variant A lane
~~~~~~~~~~~~~~

The counts below are derived from ``awg_lane_real.sv`` and ``awg_lane_output.sv`` (88 DP16KD and 88 MULT18X18D for eight lanes, see Resources).

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Cells
   * - table
     - 512 x 72
     - 2 EBR
   * - envelope, even and odd banks
     - 2 x 4,096 x 16
     - 8 EBR
   * - quarter sine, two read ports (sine and cosine)
     - 1,024 x 18
     - 1 EBR
   * - integer delay
     - 16 x 18
     - 5 distributed RAMs
   * - total
     -
     - 11 EBR

.. list-table::
   :header-rows: 1

   * - Product
     - Operands
     - MULT18
   * - first-order sine correction ``C * w``
     - 18 x 17
     - 1
   * - envelope times amplitude
     - 16 x 16
     - 1
   * - gain times carrier
     - 18 x 18
     - 1
   * - fractional delay filter
     - 8 x (18 x 18)
     - 8
   * - total
     -
     - 11

Variant B pair
~~~~~~~~~~~~~~

The counts follow from the contract. A pair needs 27 multipliers (``doc/interface.rst`` gives them by stage) against the estimate of 22, and 19 EBR (table 2, complex envelope of 8,192 x 32 in 16, quarter sine 1) against the estimate of 22. The two delay lines take distributed RAM. The region pads its pipeline so that ``LAT_REGION`` is the same as in variant A.

Loopback, correlator and calibration
------------------------------------

The DDC, its excluded carrier bands, the correlator, the CORDIC and divider arithmetic, the calibration sequence, the settings and their defaults, the board model and the Monte Carlo results are in ``doc/loopback.rst``. The local oscillator of the DDC is the transmit accumulator of the lane itself, exported on ``lo_phase_a`` and ``lo_phase_b``, so transmit carrier and receive LO stay coherent (A Low-Field Magnetic Resonance Signal Transmission and Reception Processing Platform, Background, "Radio Frequency Pulse Generator" and "Digital MRI Receiver"). The decimation is a CIC with a compensating FIR, as in the receiver of the same paper.

Phase is calibrated at two filter settings. A late-half shot adds 32/64 sample to every lane's delay, which moves each lane to another fraction of the eight-tap filter with a slightly different phase delay. Each lane therefore keeps an early and a late NCO offset (``NCO_OFFSET`` 15:0 and 31:16), and in variant B a pair keeps two calibration quadrature terms (``CAL_SKEW`` 15:0 and 31:16). ``late_half`` chooses one of each for the whole shot. The calibration measures both halves and the Monte Carlo scores both.

The calibration settings sit at shell addresses ``0x00010`` to ``0x0001F``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
   * - ``0x00010``
     - ``CAL_TONE_1``
     - 31:0 tuning word of tone ``F1``
   * - ``0x00011``
     - ``CAL_TONE_2``
     - 31:0 tuning word of tone ``F2``
   * - ``0x00012``
     - ``CAL_TONE_3``
     - 31:0 tuning word of tone ``F3``
   * - ``0x00013``
     - ``CAL_FREQ``
     - 31:0 tuning word of the calibration frequency
   * - ``0x00014``
     - ``CAL_LEVEL``
     - 15:0 amplitude of every lane (Q1.15)
   * - ``0x00015``
     - ``CAL_COUNT``
     - 15:0 DDC outputs per measurement
   * - ``0x00016``
     - ``CAL_SETTLE``
     - 7:0 DDC outputs dropped per measurement
   * - ``0x00017`` to ``0x0001F``
     - reserved
     - stored as written, unused

Every setting resets to 0 at configuration and keeps its value through every domain reset. A value of 0 selects the default of ``doc/loopback.rst`` (Sequence), so a unit calibrates with the defaults until the host writes a setting.

Trigger and sync
----------------

The trigger passes a DELAYF and an input DDR cell on ``clk_sample`` (``doc/interface.rst``, Trigger capture), then a two-stage synchronizer. The edge detector compares each pair with the falling-edge sample of the pair before. An edge that the rising-edge sample sees is early, and one that only the falling-edge sample sees is late. The capture instant is the clock edge, rising or falling, that first sees the trigger.

- The first edge after ``STATE`` shows armed starts the start delay and then the shot. Edges before are ignored. A trigger level that is already high when the unit becomes armed does not fire.
- With feedback enabled (``TRIG_CTRL`` bit 2), a start pulse must still be high 14 cycles after its edge, in the half that saw the edge (``START_CONFIRM`` = 14). The master's pulse is 16 cycles long and a feedback symbol at most 12, so a unit that becomes armed while other units play cannot start from a symbol (see Feedback branches, Start pulse and symbol). With feedback disabled, the start is never confirmed or cancelled, and a pulse of one sample fires as in release 1.0.
- With feedback enabled, edges after the start are judged in shot time by the symbol decoder. With it disabled, they are counted in ``TRIG_MISSED`` as in release 1.0. Edges in the guard after a shot are counted in ``TRIG_MISSED`` in both modes, and the next arm clears it (see Feedback branches, Counting).
- ``START_DELAY`` counts half samples. Its low bit adds to the late-half flag, and the carry goes into the whole-sample count, so shot starts land on a 4 ns grid.
- ``late_half`` goes with ``shot_start`` to every lane, which adds half a sample to the fractional delay and chooses the late NCO offset, and to the markers, whose output DDR cells then repeat the previous value in their first half.
- The latency from the capture instant to the first sample at the DAC pins is ``512 ns + START_DELAY x 4 ns`` in both halves, both lock phases and both variants (see Latency).
- For a reference-coherent trigger the capture instant has a fixed offset from the reference edge, so the latency holds after every relock. An asynchronous trigger keeps a jitter of up to half a sample (4 ns), the distance from its arrival to the capture instant.
- The falling-edge mode (``TRIG_CTRL`` bit 1) inverts the input before the edge detector.

``TRIG_CTRL`` 14:8 sets the DELAYF taps. After every sample-domain reset the cell is reloaded to zero and then stepped one tap every four cycles to the setting, and only while the sequencer is idle, arming or in fallback, so the delay never moves during a shot. Arm completes only once the taps equal the setting.

Trigger spacing
~~~~~~~~~~~~~~~

A new ``shot_start`` moves the fraction and the late half of every lane at once, and it would also move the samples of the previous shot that are still in the lane's delay line. The sequencer therefore stays in the playing state for ``TRIG_GUARD`` = ``LAT_REGION`` + 31 = 79 cycles after the last sample of a shot has left it, which is longer than the region latency plus the longest lane delay, and becomes armed for the next shot only then. After the last shot of an arm it goes to idle at once, and a new arm becomes armed no earlier than the end of the same 79 cycles. An abort during a shot also starts the guard. Until the guard ends, calibrate is refused ``BUSY`` and the loopback switches keep their setting, so they never move while samples of the shot are on their way to the DAC pins.

At the trigger input this gives a minimum spacing. Let ``L`` be the length of the previous shot in samples (the sum of its step durations, each at least 32) and ``W`` the whole cycles of its start delay (``START_DELAY`` / 2 rounded down, plus 1 when ``START_DELAY`` is odd and the edge was late). The edge is seen three cycles before ``shot_start`` leaves the sequencer when ``W`` is 0, so

- an edge seen ``L + W + 82`` cycles or more after the edge that fired the previous shot fires the next shot, in the first armed cycle at the limit itself,
- an edge seen one cycle earlier falls in the guard. It is ignored and counted in ``TRIG_MISSED``, and the shot it would have started is not played.

Both edges are counted in the cycle whose input pair first sees them, so for two edges of the same half (both early or both late) the spacing of their capture instants is exactly that number of cycles. The guard adds 79 cycles (632 ns) to the time between shots and nothing to the latency of a shot.

In master mode (``TRIG_CTRL`` bit 0) the unit drives a 16-cycle pulse on ``trig_out`` once per armed period, and fires from that pulse taken back through ``trig_in`` like every other unit on the chain. The holdoff counter is loaded in the first armed cycle and the pulse starts on its borrow, so the ``trig_out`` register rises ``TRIG_HOLDOFF`` + 3 cycles after the unit becomes armed. The output DDR cell adds one cycle, and the rising edge leaves the pin on the clock edge ``TRIG_HOLDOFF`` + 4 cycles after the one that arms the unit, for every ``TRIG_HOLDOFF`` from 0 up. The armed state itself is not seen at a pin, so between the shots of one arm we give the pulse against pin events:

- The rising edge at ``trig_out`` follows the last sample of the previous shot at the DAC pins by ``TRIG_HOLDOFF`` + 26 cycles, or ``TRIG_HOLDOFF`` + 25.5 cycles when that shot played in the late half. The unit becomes armed 80 cycles after the sequencer's last sample (the 79-cycle guard and the change of state), while that sample takes 58 cycles to the DAC pins (``HOP_STAGES``, ``LAT_REGION`` and the nominal lane delay).
- When the pulse reaches ``trig_in`` within half a cycle of leaving ``trig_out``, the falling-edge sample takes it, so its edge is late, and the next pulse follows it at ``trig_out`` by ``L + W + TRIG_HOLDOFF + 89`` cycles, with ``L`` and ``W`` as above. That is 3 cycles from the pin to the edge detector (the input pair and the two synchronizer stages), ``L + W + 82`` cycles to the first armed cycle of the next shot and ``TRIG_HOLDOFF`` + 4 cycles to the pin. A longer return moves the capture instant and can change the half, and with it ``W``.

A master repeats nothing, so no symbol can circulate in a ring. Otherwise ``trig_out`` repeats both samples of the synchronized input pair through its output DDR cell, the rising-edge sample in the first half of the cycle and the falling-edge sample in the second, so a slave forwards exactly what its decoder sees. The repeat is not reset by a sample-domain reset (see Feedback branches, Repeat). Within a unit the shot start is one registered signal, so every lane sees the same latency. Cable and chain differences between units are taken out with ``START_DELAY``.

Feedback branches
-----------------

A program step can branch on a feedback bit that arrives on the trigger pair while the shot plays. A feedback source sits in the ring between the master's ``trig_out`` and the first slave's ``trig_in``. It forwards the ring's traffic and adds its own symbols, so every unit, the master included, sees the start pulse and each symbol once, after the same path from the source.

Feedback is enabled by ``TRIG_CTRL`` bit 2 (``FEEDBACK``), which power-on clears. Every unit of a ring must have it set. The rules below on start confirmation, symbols and counting hold with the bit set. With the bit clear, the trigger behaves as in release 1.0:

- the first edge while armed starts the shot at the latency of release 1.0, which is also the latency with feedback, and is never cancelled, so a pulse of one sample (8 ns) fires,
- the decoder takes no symbol, so every branch window times out (``FB_BRANCHES`` 31:16 and ``FB_STATUS`` bit 1) and the shot takes the bit-0 path,
- ``FB_PULSES`` counts nothing, and every edge during the start delay and the shot is counted in ``TRIG_MISSED``.

Shot time
~~~~~~~~~

Shot cycle 0 is the cycle in which the sequencer raises ``shot_start`` and the ``hop_apply`` of step 0. Step ``k`` begins in shot cycle ``t_k``, the sum of the durations of the steps played before it. Let ``W`` be the whole cycles of the start delay (Trigger spacing). Each unit delays its synchronized input pair by ``W + 3`` cycles in one block RAM (``FEEDBACK_LINE_DEPTH`` = 4,096 entries of the pair) before the symbol decoder, so the delayed edge of the start pulse lands in shot cycle 0. A symbol whose edge follows the start pulse's edge by ``T`` cycles at the input pair lands in shot cycle ``T``. The start pulse and the symbols take the same path from the source to every unit, so ``T`` is the same in every unit of a ring, and every unit judges a symbol on the same shot cycle, whatever its start delay.

Symbol
~~~~~~

A sender drives a pulse of 4 cycles (32 ns) for 0 and 12 cycles (96 ns) for 1, returns the line low within 16 cycles and spaces the rising edges of its symbols, and of the start pulse before the first symbol, at least 32 cycles apart. The decoder looks at the delayed pair and takes every level in the half, rising or falling, that saw the edge.

.. list-table::
   :header-rows: 1

   * - Line high at (cycles after the edge)
     - Outcome
   * - not at 2
     - rejected, counted in ``FB_PULSES`` 15:0, decides nothing
   * - at 2, not at 6, 8, 10 or 14
     - symbol 0
   * - at 2, 6, 8 and 10, not at 14
     - symbol 1
   * - at 2, any other pattern
     - malformed, counted in ``FB_PULSES`` 31:16. It is still a symbol, whose bit is the level at 8.

An opened symbol (high at 2) carries the level at 8 as its bit and reaches the sequencer in the cycle 9 cycles after its edge (``SYMBOL_LATENCY`` = 9). The decoder takes no new edge until the pulse it measures is judged, which is 3 cycles after a rejected edge and 15 cycles after an opened one. A later edge within that time belongs to the same pulse and shows only in its pattern.

A glitch that no sample sees leaves no trace. One that a sample sees is at most one sample wide when it is shorter than 4 ns, and is rejected, because the line is low again 2 cycles later. Every pulse up to 16 ns wide is rejected in every phase.

Start pulse and symbol
~~~~~~~~~~~~~~~~~~~~~~

While armed, the first edge starts the start delay at once, so the latency of release 1.0 holds. The start is confirmed only when the line is still high ``START_CONFIRM`` (14) cycles after the edge, in its half. A start that is not confirmed is cancelled. With ``W`` of 13 or more the count stops before the shot begins. With a shorter start delay the shot has already begun at the sequencer, and the cancel reaches it in shot cycle ``12 - W``, long before its first sample can reach the DAC pins (56 cycles after ``shot_start`` at the nominal delay, 51 at the shortest lane delay). The outputs and the markers are held at zero code for ``DRAIN_CYCLES`` from the cancel, as after an abort. Either way no sample of the cancelled shot leaves the unit, ``SHOTS_DONE`` and ``STATE`` bit 9 keep their values, and the edge is counted in ``TRIG_MISSED``. ``STATE`` bit 10 is set when step 0 is a short step, because the sequencer has taken it. The unit then runs the guard as after a last sample, counted from the cycle in which the cancel reaches the sequencer, and is armed again ``TRIG_GUARD`` + 1 cycles after that cycle with step 0 in the shadow registers. ``STATE`` reads playing from ``shot_start``, or from the cancel when no shot had begun, until then.

A trigger source other than a master must therefore drive pulses of at least 15 cycles (120 ns) to a unit with feedback enabled. The master's pulse is 16 cycles. With feedback disabled any pulse that a sample sees starts the shot.

Branch step
~~~~~~~~~~~

Word 0 of a program step carries a branch bit and a 10-bit target step (``doc/interface.rst``, Program step). Step ``k`` with the branch bit set opens a window for the edges of shot cycles ``t_k`` to ``t_{k+1} - 27``, and the sequencer decides in its decision cycle, shot cycle ``t_{k+1} - 18``, which is the last cycle in which a symbol of the window reaches it.

- The first symbol whose edge lies in the window decides. Bit 1 continues at the target step, and bit 0 at step ``k + 1``, or ends the shot when step ``k`` also has its last bit set.
- A symbol later in the same window, and a symbol outside every window, decides nothing and is counted in ``TRIG_MISSED``.
- When no symbol has arrived by the decision cycle, the sequencer takes the bit-0 successor, sets the sticky timeout bit (``FB_STATUS`` bit 1) and counts a timeout.
- At the ``hop_apply`` of step ``k`` the sequencer fetches step ``k + 1`` and, for a branch step, the target as well, one cycle later. Both are held until the decision. ``hop_load`` with the chosen step's table index is raised in its unchanged slot, 16 cycles before ``t_{k+1}``, so both outcomes land on ``t_{k+1}`` with the latency of release 1.0, on every lane and in both variants.
- A target at or before ``k`` makes a loop. A shot with a loop plays until a bit ends it or the host aborts. The guard and the trigger spacing rule apply to the length actually played.
- The step after step 1,023 is step 0 of the next shot, as without branches. The target of a step is any step from 0 to 1,023.

Abort, a sample-domain reset and a reference loss close an open window without a decision and without a timeout.

Derived figures
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Derivation
   * - decision cycle
     - ``t_{k+1} - 18``
     - ``hop_load`` leaves the sequencer in ``t_{k+1} - 16``, its index is registered in ``t_{k+1} - 17``, and the choice must be registered a cycle earlier
   * - window
     - edges in ``t_k`` to ``t_{k+1} - 27``, that is ``L - 26`` cycles for a step of ``L`` samples
     - the decision cycle less ``SYMBOL_LATENCY``
   * - shortest branch step
     - 32 samples, with a window of 6 cycles
     - the shortest step of every kind. The target's fetch is ready 5 cycles after ``t_k``, long before the decision cycle
   * - earliest window close after the shot start
     - shot cycle 32 (step 0 of 59 samples), or 34 (61 samples) with the sender's margin
     - the start pulse holds the line high for 16 cycles after its edge, and a sender places its first symbol at least 32 cycles after the start pulse's edge, so a window of step 0 that closes before shot cycle 32 can only time out
   * - sender's margin
     - 2 cycles (16 ns) inside both ends of the window, measured from the start pulse's rising edge at the sender's output
     - each repeat moves a symbol's edge against the start pulse's edge by less than half a sample, and the input pair of the deciding unit counts ``T`` in whole cycles, which adds less than one cycle. With two repeats that is less than two cycles.
   * - feedback latency
     - ``91 + W`` cycles plus the window slack, from the symbol's edge at the unit's ``trig_in`` pins to the first sample of the chosen step at its DAC pins, at the nominal lane delay
     - a sample of shot cycle ``t`` is at the DAC pins ``64 + W + t`` cycles after the start pulse's edge at the pins (Latency), and an edge at the window's close is at ``t_{k+1} - 27``. The slack is the distance of the edge from the close. In a ring the edge reaches a unit with a smaller ``W`` later by the same amount, so the chosen sample is on the same absolute time in every unit.

Repeat
~~~~~~

A slave repeats its synchronized input pair, both halves, on ``trig_out``. The tightest margins of the symbol table are those of the opening sample, the sample at 10 and the start confirmation, 16 ns each: a 32 ns symbol must stay wider than 16 ns, a 96 ns symbol wider than 80 ns and a 128 ns start pulse wider than 112 ns, each plus the position of the deciding unit's capture.

A ring runs on one reference, with the feedback source on it too, and each unit's DELAYF keeps the arrival of ``trig_in`` clear of the capture window of its input DDR cell (``doc/io_budgets.rst``, Trigger between two units). Both edges of a pulse are then whole cycles apart on a grid that stands still against every unit's clock, so every capture and every repeat moves both edges by the same amount and keeps the width. What is left per repeat is the pulse-width distortion of the LVDS driver and receiver, for which we assume at most 1 ns (an assumed figure), and the routed spread of the ``trig_out`` and ``trig_in`` cells. A source that is not on the reference is captured at an arbitrary phase by the first unit after it, which can change a width once by a whole capture span (the half period, the cell's setup and hold window and the clock uncertainty). ``doc/io_budgets.rst`` (Feedback symbols) gives the margins of one, two and three repeats in both cases from the routed runs. We state a ring of a master and at most two slaves (two repeats), with the feedback source before the first slave. The same budget shows the case of no common phase at every capture, which holds only one repeat.

The repeat register and the output DDR cell of ``trig_out`` have no reset. A slave whose sample domain is reset in mid-symbol forwards the symbol unchanged, so the units downstream decide as if nothing had happened, and only the reset unit's own shot is aborted. A reference loss switches the slave's ``clk_sample`` to the crystal. While the DCSC switches, the repeat can cut or stretch a passing pulse, and the units downstream then see a pulse that the symbol table judges by its width: a cut within 2 cycles of the edge is rejected (a timeout unless another symbol follows in the window), a cut within 6 cycles reads as symbol 0, a cut between 6 and 10 cycles is malformed and reads its level at 8, and a bit 1 cut after 10 cycles still reads 1. After the switch the slave forwards on the crystal clock, whose edges drift against the ring's by up to 50 ppm, so the units downstream must be rearmed after the slave has returned to the reference.

Counting
~~~~~~~~

Every edge that reaches the unit while it is armed, in a shot or in the guard between two shots of one arm is counted once, in ``TRIG_MISSED``, ``FB_PULSES`` 15:0 or ``FB_BRANCHES``. A malformed symbol is also counted in ``FB_PULSES`` 31:16. Edges that reach an idle unit are not counted, also in the guard after the last shot of an arm. The list below holds with feedback enabled. With it disabled, every edge during the start delay, the shot and the guard between two shots is counted in ``TRIG_MISSED`` in the cycle in which it reaches the unit, and ``FB_BRANCHES`` counts only timeouts.

- While armed, the first edge starts the count. A cancelled start is counted in ``TRIG_MISSED``.
- An edge that reaches the unit during the start delay or the shot is judged in shot time by the decoder. Its delayed copy lands up to ``W + 3`` cycles after the shot's last sample, so after the last sample the decoder judges for ``W + 3`` more cycles. A rejected pulse is counted in ``FB_PULSES``, a symbol that decides is counted in ``FB_BRANCHES``, and every other symbol in ``TRIG_MISSED``.
- An edge that reaches the unit in the guard between two shots is counted in ``TRIG_MISSED``, as in release 1.0.
- An arm, an abort, a cancelled start and a sample-domain reset end the judging at once, so edges still in the delay line, and a symbol that reaches the sequencer in that same cycle, are not counted. A pulse whose edge was taken before the judging ends is measured to its end.

``FB_STATUS`` bit 0 holds the bit of the last decision (0 after a timeout) and bit 1 is set by every timeout. ``FB_BRANCHES`` counts decisions by a symbol and timeouts, and ``FB_PULSES`` rejected and malformed pulses, each saturating at 65,535. Arm and every sample-domain reset clear all of them.

Reference loss and fallback
---------------------------

The reference monitor runs in ``clk_ctrl`` from the crystal. It declares the reference lost when no rising edge of ``ref_10m`` has been seen for 20 cycles (400 ns) or the reference PLL reports no lock. The clock controller then runs this sequence.

#. Hold the sample domain in reset (the shot is aborted and the outputs go to zero code).
#. After 17 cycles (340 ns), switch the DCSC to the crystal PLL and enter fallback.
#. After 17 more cycles, release the reset.

A loss of lock of the reference PLL requests the sample-domain reset at once, ahead of step 1, and ``rst_sample`` rises on the second or third ``clk_sample`` edge after it.

A loss of reference edges alone, with the PLL still reporting lock, is seen 460 to 480 ns after the last rising edge of ``ref_10m`` (two synchronizer stages, the edge detector and the 20-cycle timeout). The hold starts one ``clk_ctrl`` cycle later. The PLL runs on without input through it, so ``rst_sample`` rises on its second or third edge and the DAC pins and markers are at zero code within 700 ns of the last reference edge. The PLL is reset once the DCSC has left it, one ``clk_ctrl`` cycle after the switch, and stays in reset while no reference edges are seen, so it relocks cleanly when the reference returns.

In the fallback state the outputs stay muted, arm and calibrate are answered ``FALLBACK``, and memory and setting writes are accepted. Calibration is marked stale. The host link runs on the crystal throughout and is not touched. ``CLK_STATUS`` shows the reference edges, the lock, fallback and whether lock has held for 1 ms (50,000 cycles).

The return to the reference is made only on a host write of 1 to ``CLK_CMD`` once lock has held for 1 ms, through the same hold, switch and release sequence. The controller answers the command itself, from the condition on which it acts. A loss during the return ends in fallback again (``doc/interface.rst``, Where requests meet). The one exception is the first return after power-on. Power-on starts on the crystal in fallback, and the controller returns by itself whenever lock has held for 1 ms until one return has completed, so a unit with its reference attached comes up on it. A loss during that first return leaves the automatic return armed.

The clock controller (``awg_clocks``) is cleared only by power-on. A ``clk_ctrl`` reset touches neither the clock select nor the fallback state nor a switch in progress. Otherwise a ``clk_ctrl`` reset in fallback would switch the DCSC to a dead reference without the hold, or leave fallback without the host command. A power-on by a crystal PLL unlock while the unit runs from the reference requests the sample-domain reset at once, switches the DCSC to the crystal PLL 17 cycles after ``por_ctrl`` rises and resets the reference PLL one cycle after that. The unit then returns by itself once lock has held for 1 ms, as after configuration.

Host protocol
-------------

The packets, status codes, replay and session rules, register map and sequencer states are in ``doc/interface.rst``. The model of the replay rules, what it found and what it leaves out are in ``doc/host_protocol.rst``. The implementation adds these facts.

- The command engine in ``clk_ctrl`` takes one request at a time. Later requests wait in the receive FIFO, which drops whole frames when it is full. A frame that meets a full FIFO is dropped. The words it wrote stay in the FIFO until the engine discards them, so a frame right behind it can be dropped as well.
- The engine keeps the data of the request being executed and the stored response in one 512-word buffer, 256 words each.
- Every word of a request crosses the bridge on its own and the engine waits for its answer before the next, so the bridge never holds more than one command.
- Addresses ``0xF0000`` to ``0xFFFFF`` are served in ``clk_ctrl`` and never wait for the bridge. A ``CLK_CMD`` write of 1 waits two cycles for the clock controller's answer, and an ``MDIO_CMD`` write waits for the management frame before it (30.7 us at most).

Configuration flash
-------------------

The flash port, map, record, commands and reload are in ``doc/interface.rst`` (Configuration flash). The controller (``awg_flash``) sits in ``clk_ctrl`` beside the command engine and owns one EBR as its page buffer. These figures follow from the interface and the assumed part figures.

- A flash clock period is two ``clk_ctrl`` cycles (40 ns), and a transfer costs two cycles of ``flash_cs_n`` set-up and hold and four high between transfers, so a transfer of ``n`` bytes takes ``16n + 5`` cycles.
- The load reads the status once with an idle flash (37 cycles), the JEDEC ID (69 cycles) and two records of 4 + 44 bytes (773 cycles each). With an erased flash it takes 1,652 cycles (33.0 us) after ``rst_ctrl`` ends, and a valid record adds four settings writes through the bridge, about 0.5 us each.
- A page program is a write enable, a status read for the latch and the program of 4 + 256 bytes, 4,250 cycles (85 us), and then the part's program time, 0.4 ms typical and 3 ms at most. The page buffer is free again after the 85 us, so a host can fill the next page while the flash programs.
- A CRC command reads at 25 Mbit/s, so a 2.5 MiB slot takes 0.839 s.
- ``PROGRAM_TIMEOUT`` (2^18 cycles, 5.24 ms) and ``ERASE_TIMEOUT`` (2^27 cycles, 2.68 s) exceed the part's maximum program and erase times (3 ms and 2 s) by at least 34%.

Time to write and check a full primary slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A slot is 40 sectors and 10,240 pages. A page's request carries 64 words (a frame of 338 bytes with preamble and gap, 2.7 us at 1 Gbit/s), and the engine writes them into the page buffer in about 5 us. The host then writes ``FLASH_ADDR`` and ``FLASH_CMD`` and reads ``FLASH_STATUS`` until the program has ended, a few short requests. With a host that answers within 0.1 ms, filling the buffer for the next page fits inside the program time of the last, so the link does not add to the time.

.. list-table::
   :header-rows: 1

   * - Step
     - Typical
     - Maximum
   * - erase, 40 sectors of 150 ms (2 s)
     - 6.0 s
     - 80 s
   * - program, 10,240 pages of 85 us + 0.4 ms (3 ms)
     - 4.97 s
     - 31.6 s
   * - CRC of 2.5 MiB
     - 0.84 s
     - 0.84 s
   * - whole slot
     - 11.8 s
     - 112 s

The variant A image of release 3.0 with its padding, 2,166,735 bytes, needs 34 sectors and 8,464 pages, about 9.9 s typical. The testbench measures the unit's own share, the SPI transfers and the engine's time per page, with the part's times set short in the flash model (``doc/test_plan.rst``).

Derived sizes and margins
-------------------------

Resources
~~~~~~~~~

The unit estimates (LUTs, EBR and MULT18 each) are 3,400, 11 and 11 per variant A channel, 6,800, 22 and 22 per variant B pair, and 17,300, 34 and 16 for the shell, of which 7,000, 20 and 16 are the loopback correlator and calibration. A variant A lane needs 11 MULT18 and 11 EBR, and a variant B pair 27 MULT18 and 19 EBR (see Channel datapaths). The placed figures below are nextpnr's counts per side from the locked runs of release 3.0 recorded in ``runs/release_e93c6b6`` (``scripts/pnr_report.py``).

.. list-table::
   :header-rows: 1

   * - Side
     - Available (LUT4, EBR, MULT18)
     - Estimate
     - Placed at e93c6b6
   * - shell rectangle
     - 23,328, 72, 24
     - 17,300, 34, 16
     - 14,431 LUT4, 11,935 FF, 15 EBR, 7 MULT18
   * - region A
     - 60,312, 136, 132
     - 27,200, 88, 88
     - 20,654 LUT4, 21,408 FF, 88 EBR, 88 MULT18
   * - region B
     - 60,312, 136, 132
     - 27,200, 88, 88
     - 19,975 LUT4, 17,926 FF, 76 EBR, 108 MULT18


The margins follow.

- Shell. 14,431 LUT4 of 23,328 (62%) at e93c6b6, 15 EBR of 72 and 7 MULT18 of 24. The feedback line and the wider program memory take the two EBR added in release 2.0, and the flash controller's page buffer the one added in release 3.0, with about 960 LUT4 for the controller and 300 more for the identity registers and their compares in the host port. The loopback unit takes about 6,500 LUT4, 7 EBR and 7 MULT18 against its estimate of 7,000, 20 and 16, because the receiver shares one multiplier between the taps of each filter and the correlator's products, and the engine's arithmetic is sequential.
- Region A. 88 MULT18 of 132 (67%) and 88 EBR of 136 (65%). At e93c6b6, as at 99addd1, the region took 20,654 LUT4 of 60,312 (34%), about 2,580 LUT4 a lane against the estimate of 3,400, and 2,736 of its flip-flops padded the lanes to ``LAT_REGION``.
- Region B. 108 MULT18 of 132 (82%) and 76 EBR of 136. At e93c6b6, as at 99addd1, the region took 19,975 LUT4 (33%), about 5,000 LUT4 a pair against the estimate of 6,800. The multiplier count is the tightest margin of the design, 24 spare in the region and 17 in the shell rectangle.
- Whole image. Variant A uses 95 of 156 MULT18 and variant B 115, each the region's count and the shell's 7. At e93c6b6 variant A placed 103 of 208 EBR and variant B 91.

Memory depths
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Size
     - Set by
   * - table, per lane or pair
     - 512 x 72
     - the 9-bit ``hop_index``
   * - envelope, variant A
     - 8,192 x 16 per lane
     - 256 segment blocks of 32 samples (8-bit segment field)
   * - envelope, variant B
     - 8,192 x 32 per pair
     - as variant A, I and Q in one word
   * - program
     - 1,024 steps, 29 + 32 bits (4 EBR)
     - the 10-bit step address. Word 0 holds index, target, markers, branch and last bits in two 1,024 x 18 memories and word 1 its 32 bits in two more, because a host write covers one word
   * - feedback line
     - 4,096 x 4 (1 EBR), the pair in two bits
     - the largest whole-sample start delay (2,048) plus 3
   * - integer delay
     - 16 x 18 per lane
     - ``Dint`` of 0 to 15
   * - receive FIFO
     - 512 x 35
     - one request of 256 data words, or an echo request of 1,048 bytes, is 265 FIFO words with its addressing words and trailer. Bit 34 marks the first word of an echo request
   * - engine buffer
     - 512 x 32
     - 256 request or echo data words and 256 stored response words
   * - response FIFO
     - 32 x 34
     - the engine fills it faster than the transmitter drains it
   * - bridge FIFOs
     - 16 x 53 and 16 x 40
     - one command in flight, depth kept for the Gray pointers
   * - calibration settings
     - 16 x 32
     - ``0x00010`` to ``0x0001F``

Rates
~~~~~

- Host link. The largest request, a burst write of 256 words, is a UDP payload of 1,040 bytes and takes 1,106 byte times on the wire with preamble, headers, FCS and the inter-frame gap, which is 8.85 us at 1 Gb/s. Back to back that would carry 1,024 / 8.85 us = 116 MB/s of data. The host keeps one request outstanding, so the link is never the limit.
- Bridge. One word takes about 11 to 12 ``clk_ctrl`` cycles from one push to the next. This is an estimate from the RTL. The command pointer needs two synchronizer edges, the registered empty flag and up to a cycle of phase (4 ``clk_sample`` cycles), the bridge's command register takes one more, and ``awg_regs`` takes, decodes, classifies, executes and answers in 5. Those 10 cycles are 80 ns, or 4 ``clk_ctrl`` cycles. The response pointer needs 4 ``clk_ctrl`` cycles the same way, and the pop, ``LOAD`` and ``ISSUE`` take 3. At 230 ns a word the bridge carries about 4.3 million words, 17 MB/s. A region read adds the 7-cycle round trip of the region bus. The full-length Verilator run in ``runs/rates`` measured 199.8 ns for a written word (10 ``clk_ctrl`` cycles), 220 ns for a shell read and 280 ns for a region read, so the estimate is a bound.
- Burst. A 256-word burst then takes 8.85 us on the wire, 256 x 0.23 us = 58.9 us in the bridge and 0.67 us for the response, about 68 us, or 15 MB/s, before the host's own turnaround.
- Full upload. Variant A has 8 x (2,048 table words + 4,096 envelope words) + 2,048 program words = 51,200 words, 200 bursts and about 13.7 ms. Variant B has 4 x (2,048 + 8,192) + 2,048 = 43,008 words, 168 bursts and about 11.5 ms. Both are estimates built on the bridge figure. The run in ``runs/rates`` took 60.9 us for a 256-word burst (16.8 MB/s) and 12.19 ms and 10.24 ms for the full uploads.
- Region bus. The region accepts one write per cycle, and the bridge delivers one about every 26 cycles.
- Step fetch. The next step's fields are ready 3 cycles after the apply that starts the fetch, and a branch step's target one cycle later, and are needed at the load slot, which at the 32-sample minimum is 16 cycles after that apply. The sequencer has the program read port first, so a host read of the program waits one cycle and never delays a fetch.
- Table read and shadow load. See Load slot. At the 32-sample minimum the new row arrives at least 11 cycles after the last read of the old one and at least 12 cycles before its own first read.
- Converters. Each DAC lane takes one 14-bit code per cycle. Each ADC is sampled every second cycle (62.5 MSPS). The DDC rates are in ``doc/loopback.rst``.

Latency
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
     - Source
   * - sequencer register to region ports
     - 2 cycles
     - ``HOP_STAGES`` in ``awg_shell_pkg.sv``
   * - ``shot_start`` at the region ports to output ``t = 0`` at the DAC pin
     - 48 cycles
     - ``LAT_REGION`` in ``awg_pkg.sv``, both variants
   * - nominal lane delay
     - 8 samples (``D64`` = 512)
     - ``doc/interface.rst``, Delay
   * - rising edge of the input pair to ``shot_start`` at the region ports
     - 8 cycles plus the whole samples of the start delay
     - ``awg_trigger.sv`` and ``awg_sequencer.sv``, reported by ``tb_shell`` (trigger latency in cycles)
   * - ``hop_load`` ahead of its ``hop_apply``
     - 16 cycles
     - ``HOP_LOAD_LEAD``
   * - sequencer markers to marker pins
     - 57 stages plus the output DDR cell, so a marker changes at its pin with the first sample of its step at the nominal delay
     - ``MARKER_DELAY`` in ``awg_sequencer.sv``
   * - mute after abort
     - 74 cycles
     - ``DRAIN_CYCLES`` in ``awg_sequencer.sv``
   * - zero code at a sample-domain reset
     - at the region ports from the start of the reset until between 32 and 42 cycles after it ends, and at the DAC pins four cycles later (two boundary stages, the lane output register and the output DDR cell)
     - ``QUIET_CYCLES`` in ``awg_lane_real.sv``
   * - edge of the input pair to the delayed edge at the symbol decoder
     - ``W + 3`` cycles, which puts the start pulse in shot cycle 0
     - feedback line in ``awg_trigger.sv``
   * - ``trig_in`` pins to ``trig_out`` pins, the repeat of a slave
     - 5 cycles, also through a sample-domain reset
     - ``awg_trigger.sv``
   * - symbol edge at the decoder to the sequencer
     - 9 cycles
     - ``SYMBOL_LATENCY`` in ``awg_shell_pkg.sv``
   * - start edge to the cancel of an unconfirmed start at the sequencer
     - 15 cycles, shot cycle ``12 - W`` when a shot has begun
     - ``START_CONFIRM`` in ``awg_shell_pkg.sv``

From the capture instant to the first sample of the shot at the DAC pins the latency is 8 + ``LAT_REGION`` + 8 = 64 cycles (512 ns) plus ``START_DELAY`` half samples. In the late half the shot starts in the same cycle as for the early half of that input pair but half a sample later at the pins, which is exactly the 4 ns by which the falling-edge capture follows the rising one. The figure is the same in both variants because both regions pad to ``LAT_REGION``. A variant B pair needs 42 cycles, because its complex product and IQ correction put three more multipliers in series, and the remaining 6 cycles leave room for pipelining either region without moving the shell. No FIFO or clock crossing lies between the trigger pin and the DAC pins, so the latency does not depend on reset timing. The pad-to-cell delays of the trigger and DAC pins and the DELAYF setting add a fixed amount per board.

Excluded carrier bands
~~~~~~~~~~~~~~~~~~~~~~

The DDC cannot measure a carrier whose mixing image folds to within one output rate of DC. The bands and their derivation are in ``doc/loopback.rst`` (Excluded carrier bands). The calibration tones and the calibration frequency must lie outside them.

Domain resets
-------------

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - power-on
     - every domain reset, session 1 with ``E`` = 0, ``EXECUTED`` and the shell settings cleared (the calibration settings are cleared only at configuration), clock controller on the crystal in fallback with the automatic first return armed, PHY held in reset for 10.5 ms after ``rst_ctrl`` first ends, identity and settings loaded from the flash before the host port starts
   * - ``clk_sample``
     - shot aborted and sequencer idle (then fallback if the controller is in fallback), hop path and shadow registers cleared, accumulators cleared, ``mute`` asserted and every lane at zero code for the time given in the Latency table, ``DELAY``, ``NCO_OFFSET``, ``CAL_FTW``, ``CAL_AMP``, ``CAL_MODE`` and in variant B ``DELAY_Q`` and ``CAL_SKEW`` cleared and calibration marked stale, ``STATE`` flags, ``SHOTS_DONE``, ``TRIG_MISSED``, the feedback counters and ``ADC_OVERRANGE`` cleared, an open branch window closed without a decision, calibration engine stopped, DELAYF reloaded and stepped back to its setting, loopback switches back on the ``LOOP`` setting, ADC encode phase and ``adc_valid`` restarted, the repeat on ``trig_out`` left running, ``REGION_ID`` read again into ``ID`` before the first request is taken. Table, envelope and program memories, the shell settings, ``EXECUTED`` and in variant B ``GAIN``, ``OFFSET`` and ``SKEW`` keep their values. The bridge holds and every request that needs it is answered ``RESET``.
   * - ``clk_ctrl``
     - command engine idle, the request in progress lost without an answer, session incremented (skipping 0), ``E`` = 0 with no stored response, ``RX_FRAMES``, ``RX_ERRORS`` and ``RX_OTHER`` cleared, an MDIO frame in progress cut off (MDC low, MDIO released), a flash transfer cut off and the flash awaited until idle, ``FLASH_STATUS`` bits 1 to 4 cleared, the unlock cleared, an accepted reload still carried out with no request taken before it, a load in progress started again, bridge held until it is empty. The identity, the loaded settings, the page buffer, ``FLASH_ADDR``, ``FLASH_LENGTH``, ``FLASH_CRC`` and the load's fields of ``FLASH_STATUS`` keep their values. A command the sample side has started is carried out and its answer is discarded. The sample domain, the clock controller, the clock select and the fallback state run on.
   * - ``clk_rx``
     - a frame in progress is dropped, including one whose first byte arrived during the reset. Frames already in the receive FIFO are kept. The host retransmits.
   * - ``clk_tx``
     - a response in progress is cut off (its frame fails the FCS) and the rest of it is skipped. Responses waiting in the response FIFO are sent once the reset ends. The host retransmits a lost answer and gets the stored response.

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Port
     - Mechanism
   * - RGMII receive
     - ``awg_host_rx`` takes a frame only if it was out of reset at its first byte
   * - receive FIFO to engine
     - ``req_pop`` is gated by ``rst_ctrl`` and by the load
   * - flash controller to the register bus
     - the loader drives the bus master only while the engine is held, and a settings write answered ``RESET`` is sent again
   * - host registers to the page buffer
     - every access is refused ``BUSY`` while a buffer command holds the buffer
   * - engine to response FIFO
     - ``rsp_push`` is gated by ``rst_ctrl``
   * - host FIFOs themselves
     - cleared only by power-on, so no domain reset clears one side of a FIFO
   * - engine to bridge
     - ``bm_valid`` and ``bm_ready`` are gated by ``rst_ctrl``
   * - bridge, either side
     - a reset of either domain raises the hold, both sides clear their pointers only after both acknowledge, and every request during the hold is answered ``RESET``
   * - bridge to ``awg_regs``
     - ``req_valid`` comes from a command register that ``rst_sample`` and the hold empty and that is loaded only outside a register of ``rst_sample``, the reset request to the control side and the hold. ``req_ready`` is low during ``rst_sample`` and until ``REGION_ID`` has been read.
   * - calibration engine to ``awg_regs``
     - ``bm_ready`` is low during ``rst_sample``
   * - ``awg_regs`` write answer
     - given in the cycle in which the region boundary takes the write, and stopped with it by ``rst_sample``
   * - shell to region bus and hop path
     - the region boundary registers and the lane input registers force every strobe low during ``rst_sample``
   * - trigger input
     - ``awg_trigger`` discards edges while in reset or not armed
   * - DAC pins
     - zero code for the time given in the Latency table
   * - clock controller
     - power-on only

Numbers for verification
------------------------

Spur test
~~~~~~~~~

The spur test renders a calibration-mode tone through the bit-exact lane, or in variant B through the pair with a gain of 0.95 on Q (``GAIN`` = 16384, 15565) and a quadrature term of 0.02 (``SKEW`` = 655), and takes the largest bin outside the carrier's main lobe. The grid is held in ``model/awg_model/spurs.py``.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - carriers (tuning word / 2^32)
     - 1/64, 1/16, 1/8, 1/6, 1/4, 1/4 + 2^-16 + 2^-32, 1/3, 0.0123456789, e/10, (sqrt(5) - 1)/4, 0.35, sqrt(2) - 1, 0.45
   * - levels
     - 0, -1, -3, -6, -10, -15 and -20 dBFS (amplitude 32,767 times the level)
   * - halves
     - early and late
   * - variants
     - A and B, lanes taken in turn
   * - FFT
     - 65,536 points after 64 settling samples, 4-term Blackman-Harris window
   * - carrier
     - 5 bins either side, DC and its 5 bins excluded from the spur search
   * - bar
     - every point at least 80 dBc
   * - reference without dither
     - 1/8 at -10 dBFS must miss the bar, which shows that the test can fail

The rational tuning words give periodic rounding errors and are the worst cases. The irrational ones guard against a grid that only tests periodic patterns.

Skew and phase
~~~~~~~~~~~~~~

Each lane is scored against lane 0 after calibration, in both halves, on 1,000 boards per variant. A lane passes on a board when its skew is under 1/32 sample at every scoring carrier up to 0.35 fs (43.75 MHz), its phase at the calibration frequency is under 0.2 degrees, and calibration reported valid. The bar is met when every lane passes on at least 95% of the boards, in each variant. The scoring carriers, the draw of the calibration frequency, the delay, phase, gain and noise ranges of the board model and the seed are in ``doc/loopback.rst`` (Board model and Scoring) and ``model/awg_model/analog.py``.

Other numbers
~~~~~~~~~~~~~

- Phase continuity. At every hop, ``theta`` of the first sample of the new step equals ``acc`` of the old step advanced by its own tuning word, plus the new phase and NCO offset, exactly as the phase equations of ``doc/interface.rst`` give.
- Equal latency. Every lane's first sample at the pins lies at the same cycle for a nominal ``DELAY`` of 0, and moves by exactly ``DELAY`` / 64 samples otherwise.
- Lock phase. For a reference-coherent trigger the first sample at the pins lies at the same time in both lock phases, and the two sample grids differ by 4 ns.

Settled rules
-------------

- The clock controller is cleared only by power-on. A ``clk_ctrl`` reset touches neither the clock select nor the fallback state.
- Phase is calibrated at both filter settings. Each lane keeps an early and a late NCO offset, and each variant B pair two calibration quadrature terms, chosen for the whole shot by the late-half flag.
- In the calibrating state, arm, calibrate and every memory, program, correction and setting write are refused ``BUSY``. Only status, reads, abort and ``CMD`` 4 are carried out. Abort restores the loopback switches to the ``LOOP`` setting and leaves the corrections unchanged.
- The same refusals hold while arming, armed and playing. ``TRIG_HOLDOFF``, ``LOOP`` and the calibration settings are settings, so they are refused with the rest.
- ``START_DELAY`` has half-sample resolution. The half bit adds to the late-half flag and the carry goes into the whole-sample count.
- Calibration uses the calibration mode of the regions, with its own tuning word (``CAL_FTW``), amplitude (``CAL_AMP``) and a constant full-scale envelope, so uploaded tables and envelopes survive calibration. The engine drives ``CAL_FTW``, ``CAL_AMP`` and ``CAL_MODE`` while it runs.
- Every lane, lane 0 included, sits at the nominal delay of 8 samples, and corrections move it either way within ``D64`` of 192 to 1,215.
- Arm completes only when step 0 is in the shadow registers and the DELAYF has reached its setting.
