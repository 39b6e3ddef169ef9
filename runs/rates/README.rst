Rates at full length
====================

We measured the rates of the specification (Rates) in Verilator at full length with ``make rates`` (``bash tb/rates/run.sh``), both variants, three simulators at a time. Every figure comes from requests and samples that were checked word by word and code by code.

The latest run is that of release 2.0, made on 99addd1 from a clean checkout with an empty ``build/`` beside the other release checks (``make release-run``). It adds the ``rates_branch`` run, a full-length shot that branches and loops. 184 checks passed and 0 failed, and all 18 planted faults of the self-test were caught, in 683 s of wall time. The release 1.0 figures were taken on 81a7035 from a clean checkout, with 134 checks and 11 planted faults.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Variant A
     - Variant B
   * - 256-word burst request on the wire, with the gap
     - 1,106 byte times, 8.85 us
     - 1,106, 8.849 us
     - 1,106, 8.849 us
   * - 256-word burst, first request byte to last response byte
     - about 68 us, 15 MB/s
     - 60.91 us, 16.8 MB/s
     - 60.91 us, 16.8 MB/s
   * - full upload, one request outstanding
     - 13.7 ms (A), 11.5 ms (B)
     - 12.19 ms, 51,200 words in 200 bursts
     - 10.24 ms, 43,008 words in 168 bursts
   * - full read-back in 256-word reads
     - none
     - 16.16 ms, 12.7 MB/s
     - 13.56 ms, 12.7 MB/s
   * - bridge, write word (shell and region)
     - about 230 ns, 17 MB/s
     - 199.8 ns, 20.0 MB/s
     - 199.8 ns, 20.0 MB/s
   * - bridge, shell read word
     - about 230 ns
     - 220.0 ns, 18.2 MB/s
     - 220.0 ns, 18.2 MB/s
   * - bridge, region read word
     - 230 ns plus 7 ``clk_sample`` cycles
     - 280.0 ns, 14.3 MB/s
     - 280.0 ns, 14.3 MB/s
   * - single-word write or read request, start to response end
     - none
     - 1.80 us (region read 1.88 us)
     - 1.80 us (region read 1.88 us)
   * - two shots of 1,024 steps, a hop every 32 samples on every lane
     - every sample exact, every hop within 0.02 rad
     - exact, 16,368 hops, worst 0.0043 rad
     - exact, 16,368 hops, worst 0.0046 rad
   * - two shots of 1,010 steps with loops and branches
     - every sample exact, every hop within 0.02 rad
     - exact, 16,144 hops, worst 0.0043 rad
     - exact, 16,144 hops, worst 0.0046 rad
   * - feedback registers of the branch shots, after each arm, at six points of each shot and after it
     - as the branch rules give them
     - all 16 reads as planned
     - all 16 reads as planned
   * - spur grid through the RTL (182 points)
     - every code as the model, at least 80 dBc
     - exact, worst 85.03 dBc
     - exact, worst 84.64 dBc
   * - calibration with the defaults, request to ``loop_en`` low
     - 3.29 ms of measurements plus engine work
     - 3.360 ms
     - 3.360 ms

Every bound held, and the run ended ``184 passed, 0 failed`` with all 18 planted faults caught. The rates, the hop phases and the spurs are those of release 1.0, whose regions are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - 81a7035 (A / B)
     - 99addd1 (A / B)
   * - worst hop phase error, ``rates_full``
     - 0.0043 / 0.0046 rad
     - 0.0043 / 0.0046 rad
   * - worst carrier spur
     - 85.03 / 84.64 dBc
     - 85.03 / 84.64 dBc
   * - checks, planted faults caught
     - 134, 11 of 11
     - 184, 18 of 18

Branch shot
-----------

The shot plays 1,010 of the program's 1,024 steps in 32,384 samples. It has 19 decisions by a symbol and 3 timeouts, among them a 16-step block that loops three times, a step that branches to itself four times and then three more branch steps in a row, symbols on the first and last cycle of their windows and one cycle outside them, a second symbol in a long window, malformed and rejected pulses, and a last step that loops twice before it ends the shot. ``tb/rates/README.rst`` lists the cases. Both variants played every sample as the model, after an even and an odd reference edge, so in both halves. The counters read back during the shot of variant A were as follows, and variant B and both second shots read the same.

.. list-table::
   :header-rows: 1

   * - Shot cycle
     - ``TRIG_MISSED``
     - ``FB_STATUS``
     - ``FB_BRANCHES``
     - ``FB_PULSES``
   * - after the arm
     - 0
     - 0
     - 0x00000000
     - 0x00000000
   * - 2,240
     - 0
     - 0
     - 0x00000000
     - 0x00000001
   * - 6,656
     - 0
     - 0
     - 0x00000004
     - 0x00000001
   * - 9,472
     - 0
     - 1
     - 0x0000000C
     - 0x00000001
   * - 13,312
     - 2
     - 2
     - 0x0003000C
     - 0x00000001
   * - 17,568
     - 3
     - 3
     - 0x0003000E
     - 0x00010001
   * - 27,520
     - 3
     - 3
     - 0x00030010
     - 0x00020001
   * - after the shot
     - 3
     - 2
     - 0x00030013
     - 0x00020001

The hop count includes the two block boundaries of the 96-sample step on each lane, which the phase fit takes as steps of their own. We also compared the rising edges on ``trig_in`` in the pin log with the plan by hand, and all 23 symbols of every shot were on their shot cycle and width, to 0.01 cycle. That comparison is not a committed check.

Notes
-----

- The bridge is faster than the specification's estimate of 11 to 12 ``clk_ctrl`` cycles a word. A write takes 10 cycles and a shell read 11, and a region read 14, which is the 3 cycles of the 7-cycle region round trip on top of a shell read. The burst, full upload and 17 MB/s figures of the specification rest on the estimate, so they are about 10% pessimistic. They still hold as bounds, and the measured figures are given here.
- Each request costs about 400 ns inside the unit besides its words. With one request outstanding, single words therefore move at 0.56 million a second (2.2 MB/s), bound by the wire and the engine rather than the bridge.
- The host of the testbench turns round within one 20 ns polling step. A real host adds its own turnaround to every request, which the specification also leaves out.
- The calibration ended 3,359.6 us after the first byte of the request, with ``loop_en`` high for 3,358.7 us and ``STATE`` read idle 3,364.5 us after the request. That is 1.7 us of engine work per measurement on top of the 3,294.7 us of measurements. The board is board 0 of seed 7, forced as in ``cal_p0``, and the ``DELAY`` corrections read back matched the model's calibration of the same board in both variants.
- The hop shots landed in the late half after the even reference edge and in the early half after the odd one, so both halves were played in both variants.
- The model's own spur run (``python3 -m awg_model.spurs``) on the same sources gives the same figure at every one of the 364 points.

Runs that failed
----------------

.. list-table::
   :header-rows: 1

   * - Sources
     - Result
     - Cause and fix
   * - cea4415 with changes
     - ``rates_cal`` crashed in both variants, and one planted fault was not caught
     - The scenario writer in ``tb/rates`` shadowed ``tb/host/scenarios.py`` on the module path. It was renamed ``rates_scenarios.py``. The planted dropped response removed a line that was not a response, and it now removes a response of a timed request.
   * - 7a75cc9 with changes
     - every late-half spur shot and both hop shots differed from the model in both variants, 120 passed and 14 failed
     - The work tree then held the ten-tap fractional delay in the model but not yet in the lanes' coefficient package. The next run, after 9f70f1b, was exact. The figures of the other runs did not move.

Not run
-------

- In the branch shot, an edge in the guard after the last shot of an arm, a symbol judged in the ``W + 3`` cycles after the last sample, a start delay other than 0, and a ring of units.
- Symbols shifted by part of a cycle against the start pulse. The feedback source places every edge a whole number of cycles after the start edge, so a symbol on the edge of its window is on it exactly.
- The undithered spur reference of the specification, because the RTL has no switch that turns the dither off.
- The spur grid of variant B in calibration mode. The RTL takes ``GAIN`` and ``SKEW`` as 1.0 and 0 in calibration mode, so the grid's mixer correction cannot be applied there. Variant B plays table row 0 over an envelope memory of 32767 + j0 instead, which gives the same fields as the model's calibration-mode render.
- Calibration with settings other than the defaults, and on boards other than one.
- Uploads with a slower host, or with more than one request outstanding, which the host protocol does not allow.
- The response end at the pins is taken as 8 ns a byte from the first byte. The transmit clock is 40 ppm fast, which moves it by less than 0.4 ns a frame.
