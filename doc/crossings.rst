Clock crossings
===============

Every crossing of the design passes one of four synchronizer kinds, and the DCSC select is handled on its own.

- Two-flop synchronizer (``awg_sync``). The first flop takes the signal straight from the other domain with no logic in front, and the second flop takes only the first. The trigger is the one case where the first stage is an I/O register (the input DDR cell of ``trig_in``).
- Gray pointer. A bus of two-flop synchronizers whose source bits come from one Gray-coded register. These are the pointer crossings ``u_wr_to_rd`` and ``u_rd_to_wr`` of every ``awg_async_fifo`` and the three frame counters of ``awg_host`` (``answered_gray``, ``dropped_gray``, ``other_gray``).
- Held data. The memory of an ``awg_async_fifo`` is read in the destination domain only after the write pointer has crossed, so each word is held stable in the source domain while its qualifier passes the pointer synchronizer. The memory is distributed RAM in four FIFOs and block RAM in the request FIFO.
- Reset synchronizer (``awg_reset_sync``). The request sets a catch flop at once, and two plain flops follow it in the clock of the domain, the last one in one or more copies. Only the first plain flop takes the catch, so the reset reaches its users on clock edges, both when it asserts and when it releases.
- Held register. The unit's MAC address, IPv4 address and UDP port are ``clk_ctrl`` registers of the flash controller (``host_mac``, ``host_ip``, ``host_port`` in ``u_host.u_flash``). The receive and transmit sides copy them into registers of their own (``mac_rx``, ``ip_rx``, ``port_rx`` and ``mac_tx``, ``ip_tx``, ``port_tx``) on every cycle of ``rst_rx`` or ``rst_tx`` and keep the copy once the reset ends. The addresses change only during the load, and ``loaded``, which releases ``rst_rx`` and ``rst_tx``, rises in the cycle of their last change at the earliest, so the copies are stable before either side runs.

The DCSC select lines are driven straight from ``clk_fallback``, a ``clk_ctrl`` register in ``awg_clocks``. The DCSC runs in multiplexer mode and can glitch, so the clock controller raises ``sample_hold`` 17 ``clk_ctrl`` cycles before it changes ``clk_fallback`` and drops it 17 cycles after, and ``por_ctrl`` likewise changes ``clk_fallback`` 17 cycles after it rises. ``sample_hold`` requests the ``clk_sample`` reset, which rises on the second or third edge of the clock being left, so every ``clk_sample`` register is held in reset across the switch. The reference PLL is reset only while the DCSC selects the crystal PLL, so the clock being left keeps its edges until then. The script checks that the select is driven from one register with no logic. The hold sequence is checked by the top-level testbench in every run.

Method
------

``scripts/crossings.py`` reads nextpnr's routed netlist, the SDF, the log and ``report.json`` of one run, together with ``doc/clocks.csv`` and ``doc/pins.csv``. The steps are listed below.

- Every register is found with its clock pin: ``TRELLIS_FF``, the I/O registers of ``IOLOGIC`` and ``SIOLOGIC``, both ports of ``DP16KD``, ``MULT18X18D`` and the write port of distributed RAM. In the 36-bit mode of a ``DP16KD`` both data buses belong to the write port A.
- Each clock net is traced back through ``DCCA`` buffers to a source of ``doc/clocks.csv`` (PLL output, DCSC output or clock pin). A register whose clock reaches no such source, or a table clock that is not in the netlist, stops the script.
- Every net gets the set of domains that launch onto it, through combinational cells only. Register outputs launch in their clock. Input pins are asynchronous except the ADC pins (``clk_sample``), the RGMII receive pins (``clk_rx``) and ``flash_miso`` (``clk_ctrl``, because the flash answers on MCLK, a ``clk_ctrl`` register, and the I/O budget times it). PLL lock outputs are asynchronous. Distributed RAM launches its stored data in its write clock.
- A crossing is a register input that sees any domain other than its own clock. Each one is classified by the rules of the kinds above. Anything else is reported as ``unsynchronized`` and fails.
- Every flop that is set or cleared asynchronously (``SRMODE`` ``ASYNC`` with a driven ``LSR``) changes between edges. In its own clock its output may reach, directly or through logic, only the first flop of a two-flop synchronizer (driven straight from it, with no enable or reset of its own, and feeding only plain flops), flops set or cleared by the same net, and the asynchronous set or clear of further flops, which are held to the same rule. Any other input in its clock is a ``reset assertion`` failure. This rule finds a reset synchronizer whose users take an assertion that falls between edges, which the timing report cannot see, because nextpnr times such a net only from the clock edge of its flop.
- Held registers are taken only from the list ``HELD_REGISTERS`` in the script, one row per source register, capture register, destination clock and releasing reset. A capture must take the source flip-flop's output on its data input with nothing between, load only on the enable from the last stage of the named reset chain, and cover every bit of both registers. A listed source that reaches a capture not in the list fails, a register crossing of a source not in the list is unsynchronized and fails, and a listed row that the netlist lacks fails.

The routed delays give the bounds below. All delays are the maximum of the SDF triples. :math:`T_D` and :math:`T_S` are the destination and source periods, :math:`t_{CQ}` a clock-to-output delay, :math:`t_r` a route delay and :math:`t_{su}` a setup time.

.. list-table::
   :header-rows: 1
   :widths: 16 46 38

   * - Kind
     - Bound
     - Reported
   * - two-flop
     - :math:`T_D - (t_{CQ,1} + t_{r,12} + t_{su,2}) > 0`
     - route delay into the first flop, resolution time between the stages
   * - Gray pointer
     - :math:`\max_i a_i - \min_i a_i < \min(T_S, T_D)` with :math:`a_i = t_{CQ,i} + t_{r,i}` into the first flop
     - bit skew
   * - held data
     - :math:`d_{data} + t_{su} - d_q < T_D`
     - data path, qualifier path, :math:`K`, exact slack
   * - reset
     - at least two stages from the request, the catch's output only into the first plain stage
     - stages
   * - held register
     - :math:`t_{CQ} + t_r + t_{su} < T_D`
     - data path, :math:`K`, exact slack

The Gray bound takes the shorter of the two periods because the pointer can step once per source cycle, and the skew must settle before the next step reaches the synchronizer.

For held data, :math:`d_q` is the earliest arrival of a pointer bit at its first flop and :math:`d_{data}` the latest arrival of stored data at a capture register, both measured from the write clock edge that stores the word and steps the pointer. The first flop of the qualifier can sample the new pointer at the first destination edge after :math:`d_q`, and the capture register loads the word :math:`K` destination edges later, where :math:`K` is the number of register stages from the first flop of the qualifier to the capture register. The word is safe when

.. math::

   d_{data} + t_{su} - d_q < K \cdot T_D

:math:`K` is at least 2 (the two synchronizer stages) and is 3 or 4 in this design, because the registered empty flag and the read register follow. We require the stricter :math:`d_{data} + t_{su} - d_q < T_D` and report the exact slack as well. Distributed RAM has no write-clock-to-output arc in the nextpnr timing model, so :math:`d_{data}` starts from an assumed 1.0 ns from the write clock edge to the RAM output. The block RAM crossing lies inside the RAM and has no routed delay to bound. It is checked for :math:`K \ge 2` from the pointer synchronizer to the read port.

For a held register the copy loads on every destination edge while the reset is asserted, and the reset falls :math:`K` destination edges after its request, where :math:`K` is the number of stages of the synchronizer (3). The request is launched no earlier than the last change of the source, so the copy is safe when :math:`t_{CQ} + t_r + t_{su} < K \cdot T_D`. We require :math:`t_{CQ} + t_r + t_{su} < T_D`, as for the FIFO memories, and report the exact slack.

Crossings and clock reports
---------------------------

No false path or multicycle constraint is used, and none is needed. nextpnr 0.11 keys a timing domain by the clock net at the register and applies a period only to a path whose launch and capture are on the same net. A path between two different nets is listed in the cross-domain section of the log with its maximum delay and is never checked against a period. Two nets that trace back to one common driver are treated as related, but that only adds their clock-to-clock delay to the cross-domain figure. It never gives the path a period. From run A-1:

.. code-block:: text

   Info: Max delay posedge $glbnet$clk_ctrl                -> posedge $glbnet$clk_tx                 : 2.23 ns
   Info: Max delay posedge $glbnet$rgmii_rxc$TRELLIS_IO_IN -> posedge $glbnet$clk_ctrl               : 1.28 ns
   Info: Max delay posedge clk_sample                      -> posedge $glbnet$clk_ctrl               : 1.37 ns

``report.json`` gives ``fmax`` only for the four same-net clocks. A crossing would therefore be timed as a same-clock path only if both of its ends sat on one net. The script checks that every clock of the table reaches its registers on exactly one net and that the two ends of every crossing are on different nets. Paths from pins into I/O registers and from the PLL lock outputs are not timed by nextpnr at all. The script lists them as notes.

The clock nets that nextpnr sees are given below.

.. list-table::
   :header-rows: 1

   * - Clock
     - Net at the registers
   * - ``clk_ctrl``
     - ``$glbnet$clk_ctrl``
   * - ``clk_rx``
     - ``$glbnet$rgmii_rxc$TRELLIS_IO_IN``
   * - ``clk_sample``
     - ``clk_sample``
   * - ``clk_tx``
     - ``$glbnet$clk_tx``
   * - ``clk_txc``
     - ``$glbnet$clk_txc``

Results
-------

The figures are from runs A-1 and B-1 of commit e0db3c9 (shell locked, seed 1). Both variants have the same 37 crossings, because every crossing is in the shell, and all 37 are synchronized in each run. The release 2.0 runs of 99addd1 have the same 37 crossings, all synchronized in all eight runs, with the worst Gray-pointer skew 0.709 ns (B-3) and the worst held-data difference 2.424 ns (A-1). The feedback logic adds no crossing, because the trigger pair is synchronized where it was before and everything after it runs in ``clk_sample``.

.. list-table::
   :header-rows: 1

   * - Kind
     - Count
     - Worst figure, A-1
     - Worst figure, B-1
     - Bound
   * - two-flop
     - 13
     - resolution 5.434 ns (``trig_in`` input cell)
     - resolution 5.434 ns (``trig_in`` input cell)
     - > 0
   * - Gray pointer
     - 13
     - skew 0.631 ns (``u_host.u_request_fifo.u_rd_to_wr``)
     - skew 0.562 ns (``u_host.u_request_fifo.u_rd_to_wr``)
     - 8.000 ns
   * - held data
     - 5
     - 2.331 ns (response FIFO)
     - 2.212 ns (response FIFO)
     - 8.000 ns
   * - reset
     - 5
     - 3 stages
     - 3 stages
     - 2 stages
   * - clock select
     - 1
     - ``u_clocks.fallback`` register
     - ``u_clocks.fallback`` register
     - no logic
   * - unsynchronized
     - 0
     - none
     - none
     - none allowed

The locked runs of release 3.2 (173193f) have 45 crossings in all eight runs, all synchronized: 14 two-flop, 13 Gray pointer, 5 held data, 6 held register, 6 reset rows (the five synchronizers that cross, with one row for each copy of the last stage of ``u_resets.u_sample``) and the clock select. No flop fails the reset-assertion rule. The worst Gray-pointer skew is 0.704 ns (A-1), the worst held-data difference 2.645 ns (A-2) and the worst held-register difference 2.684 ns (A-4). The RTL of release 3.0 fails the reset-assertion rule at eight flops on the packed netlist of variant A, among them ``rst_sample`` with 1,047 synchronous inputs and ``rst_ctrl`` with 2,041.

The longest route into a first flop runs from the reference PLL lock output to ``u_clocks.u_sync`` in both runs, 4.101 ns in A-1 and 4.018 ns in B-1. The first stages of the Gray pointers leave at least 6.196 ns (A-1) and 6.462 ns (B-1) for resolution.

Commit fcfdcc3 had two unsynchronized crossings, the LED active flag (``u_active_sync``) and the bridge hold (``u_bridge.u_hold_to_sample``), each a combinational decode of a state register in front of the first flop, and both now cross from a register in their source domain (``active_q`` and ``c_hold_q``).

Two-flop synchronizers
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Signal
     - From
     - To
     - Route in, A-1 (ns)
     - Route in, B-1 (ns)
     - Resolution, A-1 (ns)
     - Resolution, B-1 (ns)
   * - ``trig_in`` input DDR cell, ``u_trigger.u_sync``
     - ``trig_in`` pin
     - async
     - ``clk_sample``
     - 0.100
     - 0.100
     - 5.434
     - 5.434
   * - ``u_active_sync``
     - ``active_q``
     - ``clk_sample``
     - ``clk_ctrl``
     - 0.664
     - 0.664
     - 18.712
     - 18.431
   * - ``u_bridge.u_handshake_to_ctrl``
     - ``s_req``
     - ``clk_sample``
     - ``clk_ctrl``
     - 0.437
     - 0.437
     - 18.853
     - 18.790
   * - ``u_bridge.u_handshake_to_ctrl``
     - ``s_ack``
     - ``clk_sample``
     - ``clk_ctrl``
     - 0.592
     - 0.592
     - 18.484
     - 18.948
   * - ``u_bridge.u_hold_to_sample``
     - ``c_hold_q``
     - ``clk_ctrl``
     - ``clk_sample``
     - 0.596
     - 0.596
     - 7.171
     - 7.171
   * - ``u_clocks.u_sync``
     - ``ref_10m`` pin
     - async
     - ``clk_ctrl``
     - 1.185
     - 1.185
     - 18.324
     - 18.324
   * - ``u_clocks.u_sync``
     - reference PLL lock
     - async
     - ``clk_ctrl``
     - 4.101
     - 4.018
     - 19.177
     - 19.177
   * - ``u_clocks.u_sync``
     - crystal PLL lock
     - async
     - ``clk_ctrl``
     - 3.703
     - 3.702
     - 18.840
     - 18.840
   * - ``u_clocks.u_sync``
     - ``rst_sample``
     - ``clk_sample``
     - ``clk_ctrl``
     - 0.908
     - 0.908
     - 18.242
     - 18.640
   * - ``u_fallback_sync``
     - ``fallback``
     - ``clk_ctrl``
     - ``clk_sample``
     - 1.544
     - 1.717
     - 7.171
     - 7.171
   * - ``u_host.u_mdio.u_sync``
     - ``mdio`` pin
     - async
     - ``clk_ctrl``
     - 2.094
     - 2.094
     - 18.938
     - 18.477
   * - ``u_host.u_por_rx``
     - ``por_ctrl``
     - ``clk_ctrl``
     - ``clk_rx``
     - 1.715
     - 1.663
     - 7.073
     - 7.172
   * - ``u_host.u_por_tx``
     - ``por_ctrl``
     - ``clk_ctrl``
     - ``clk_tx``
     - 1.168
     - 1.159
     - 6.723
     - 6.707

The ``mdio`` pad is the bidirectional buffer ``u_mdio`` of the top level. Synthesis makes it a ``TRELLIS_IO`` that keeps its instance name, so the script finds its port through the net on its B pin.

Gray pointers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - From
     - To
     - Bits
     - Skew, A-1 (ns)
     - Skew, B-1 (ns)
   * - ``u_bridge.u_commands.u_wr_to_rd``
     - ``clk_ctrl``
     - ``clk_sample``
     - 5
     - 0.428
     - 0.171
   * - ``u_bridge.u_commands.u_rd_to_wr``
     - ``clk_sample``
     - ``clk_ctrl``
     - 5
     - 0.443
     - 0.168
   * - ``u_bridge.u_responses.u_wr_to_rd``
     - ``clk_sample``
     - ``clk_ctrl``
     - 5
     - 0.224
     - 0.247
   * - ``u_bridge.u_responses.u_rd_to_wr``
     - ``clk_ctrl``
     - ``clk_sample``
     - 5
     - 0.065
     - 0.218
   * - ``u_host.u_request_fifo.u_wr_to_rd``
     - ``clk_rx``
     - ``clk_ctrl``
     - 10
     - 0.372
     - 0.374
   * - ``u_host.u_request_fifo.u_rd_to_wr``
     - ``clk_ctrl``
     - ``clk_rx``
     - 10
     - 0.631
     - 0.562
   * - ``u_host.u_arp_fifo.u_wr_to_rd``
     - ``clk_rx``
     - ``clk_tx``
     - 3
     - 0.005
     - 0.005
   * - ``u_host.u_arp_fifo.u_rd_to_wr``
     - ``clk_tx``
     - ``clk_rx``
     - 3
     - 0.225
     - 0.225
   * - ``u_host.u_response_fifo.u_wr_to_rd``
     - ``clk_ctrl``
     - ``clk_tx``
     - 6
     - 0.451
     - 0.280
   * - ``u_host.u_response_fifo.u_rd_to_wr``
     - ``clk_tx``
     - ``clk_ctrl``
     - 6
     - 0.513
     - 0.513
   * - ``u_host.u_counts_sync`` (``answered_gray``)
     - ``clk_rx``
     - ``clk_ctrl``
     - 8
     - 0.107
     - 0.107
   * - ``u_host.u_counts_sync`` (``dropped_gray``)
     - ``clk_rx``
     - ``clk_ctrl``
     - 8
     - 0.039
     - 0.039
   * - ``u_host.u_counts_sync`` (``other_gray``)
     - ``clk_rx``
     - ``clk_ctrl``
     - 8
     - 0.399
     - 0.242

Held data
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - From
     - To
     - :math:`K`
     - :math:`d_{data} + t_{su} - d_q`, A-1 (ns)
     - :math:`d_{data} + t_{su} - d_q`, B-1 (ns)
     - Bound (ns)
   * - ``u_bridge.u_commands`` (distributed RAM)
     - ``clk_ctrl``
     - ``clk_sample``
     - 3
     - -0.001
     - -0.038
     - 8.000
   * - ``u_bridge.u_responses`` (distributed RAM)
     - ``clk_sample``
     - ``clk_ctrl``
     - 4
     - 0.952
     - 0.946
     - 20.000
   * - ``u_host.u_arp_fifo`` (distributed RAM)
     - ``clk_rx``
     - ``clk_tx``
     - 3
     - 1.572
     - 1.571
     - 8.000
   * - ``u_host.u_response_fifo`` (distributed RAM)
     - ``clk_ctrl``
     - ``clk_tx``
     - 3
     - 2.331
     - 2.212
     - 8.000
   * - ``u_host.u_request_fifo`` (block RAM)
     - ``clk_rx``
     - ``clk_ctrl``
     - 3
     - inside the RAM
     - inside the RAM
     - :math:`K \ge 2`

A negative figure means that the stored word reaches its capture register before the pointer reaches its first flop.

Held registers
~~~~~~~~~~~~~~

The flash load adds six held registers and one two-flop synchronizer, ``u_busy_sync``, which brings the sequencer's busy flag (``busy_q``, arming, armed, playing or calibrating) from ``clk_sample`` into ``clk_ctrl`` for the reload refusal. The figures below come from the CI runs ``ci_A`` and ``ci_B`` (seed 1, no shell lock) of the RTL of commit f176ab4, the first with the flash controller, which have 44 crossings, all synchronized. The locked release runs of e93c6b6 have 45 in all eight runs, all synchronized, because the loopback unit's reset synchronizer is now kept apart from ``rst_sample``. Their worst held-register difference is 2.253 ns (A-1) against 8 ns, the worst held-data difference 2.972 ns and the worst Gray-pointer skew 0.696 ns. ``u_busy_sync`` leaves 18.419 ns (A) and 18.635 ns (B) for resolution.

.. list-table::
   :header-rows: 1

   * - Capture
     - Source
     - To
     - Bits
     - Data path, ci_A (ns)
     - Data path, ci_B (ns)
     - Bound (ns)
     - K
   * - ``u_host.u_rx.mac_rx``
     - ``host_mac``
     - ``clk_rx``
     - 48
     - 1.999
     - 1.839
     - 8.000
     - 3
   * - ``u_host.u_rx.ip_rx``
     - ``host_ip``
     - ``clk_rx``
     - 32
     - 2.078
     - 1.592
     - 8.000
     - 3
   * - ``u_host.u_rx.port_rx``
     - ``host_port``
     - ``clk_rx``
     - 16
     - 2.068
     - 2.130
     - 8.000
     - 3
   * - ``u_host.u_tx.mac_tx``
     - ``host_mac``
     - ``clk_tx``
     - 48
     - 2.010
     - 2.047
     - 8.000
     - 3
   * - ``u_host.u_tx.ip_tx``
     - ``host_ip``
     - ``clk_tx``
     - 32
     - 2.075
     - 1.809
     - 8.000
     - 3
   * - ``u_host.u_tx.port_tx``
     - ``host_port``
     - ``clk_tx``
     - 16
     - 2.062
     - 1.870
     - 8.000
     - 3

The order of the load's last address change and the release of ``rst_rx`` and ``rst_tx`` is a property of ``awg_flash`` that the netlist check cannot see. It is covered by the flash runs at the pins, which send frames during the load.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Synchronizer
     - Request from
     - Domain
     - Stages
     - Last stage
   * - ``u_resets.u_lock``
     - crystal PLL lock
     - ``clk_ctrl``
     - 3
     - ``lock_rst``, which resets ``por_ctrl``
   * - ``u_resets.u_rx``
     - ``por_ctrl``, ``loaded``
     - ``clk_rx``
     - 3
     - ``rst_rx``
   * - ``u_resets.u_tx``
     - ``por_ctrl``, ``loaded``
     - ``clk_tx``
     - 3
     - ``rst_tx``
   * - ``u_resets.u_sample``
     - ``por_ctrl``, ``sample_hold``, ``clk_fallback``, reference PLL lock
     - ``clk_sample``
     - 3
     - ``rst_sample`` and ``rst_loop``, one row each
   * - ``u_resets.u_sample_por``
     - ``por_ctrl``
     - ``clk_sample``
     - 3
     - ``por_sample``

Each synchronizer is a catch flop set by the request and two plain flops, and its catch reaches only the first plain flop, so the reset-assertion rule passes with no flop set or cleared between edges anywhere else. ``u_resets.u_ctrl`` takes ``por_ctrl`` in its own clock and is not a crossing, but its catch is held to the same rule. The last stage of ``u_resets.u_sample`` has two flops, ``rst_sample`` for the shell and the region and ``rst_loop`` for the loopback unit, which lies apart. Both take the same first plain flop, so they change on the same edge.

Running the check
-----------------

The script takes a run folder and writes ``crossings.txt`` and ``crossings.json`` to the folder given with ``--out``. It ends with the line ``crossings: N found, N synchronized, N failing`` and exits with 1 on a failing crossing or bound and with 2 on a missing file or clock, a register on an unknown clock or an unparsed SDF line.

.. code-block:: text

   python3 scripts/crossings.py build/pnr/A-1 --out build/cdc/A-1

With ``--netlist`` it reads a packed netlist instead (``nextpnr-ecp5 --pack-only``) and checks the structure without delays. Fault F8 is caught this way, since it takes only synthesis and packing.

The cases in ``tests/cases/crossings`` are small runs with their own clock and pin tables, hand-written or generated.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
   * - ``gray_good``
     - 1 crossing, 0 failing, exit 0
   * - ``single_flop``
     - Gray pointer with one stage, 2 unsynchronized, exit 1
   * - ``gray_skew``
     - bit skew 8.300 ns against 8.000 ns, exit 1
   * - ``sdf_unparsed``
     - unparsed SDF line, exit 2
   * - ``held_good`` with ``held.csv``
     - 1 held register and its reset chain, exit 0
   * - ``held_unlisted`` with ``held.csv``
     - listed source reaching a second, unlisted capture, exit 1
   * - ``held_enable`` with ``held.csv``
     - capture loading on a register other than the reset chain, exit 1
   * - ``held_good`` with ``held_extra.csv``
     - listed row missing from the netlist, exit 1
   * - ``held_good`` with ``held_none.csv``
     - the same crossing unlisted, 2 unsynchronized, exit 1
   * - ``reset_good`` (``--netlist``)
     - a request from ``clk_b`` through a catch and two plain stages with two copies into data, enable and synchronous reset inputs of ``clk_a``, two reset rows of 3 stages, exit 0
   * - ``reset_chain``
     - three flops set by the request with the last one's output into data inputs through a LUT, ``reset assertion``, exit 1
   * - ``reset_short``
     - a catch and one plain stage before the users, ``reset assertion`` at the plain stage, exit 1
   * - ``reset_enable``
     - a first plain stage with its enable driven, ``reset assertion`` and a release of one stage, exit 1
   * - ``reset_cascade``
     - a chain's output clearing another flop asynchronously, whose output reaches data inputs, ``reset assertion`` at that flop, exit 1
   * - ``reset_catch``
     - a catch alone used only as an asynchronous clear, a release of one stage, exit 1

The older cases run with ``held_none.csv``, because they hold none of the design's held registers. ``tests/cases/crossings/make_held.py`` writes the held cases and lists, and ``make_resets.py`` the reset cases, which are netlists alone with the report lines they must give.

What is not checked
-------------------

- No MTBF is computed, because we have no metastability constants for the ECP5 flip-flop. The resolution time is reported instead.
- nextpnr writes zero clock-network delays into the SDF, so clock skew between domains is not part of any bound.
- The write-to-output time of distributed RAM is the assumed 1.0 ns given above.
- The hold of the sample domain around a DCSC switch is not checked in the netlist. The top-level testbench checks in every run at the pins that ``rst_sample`` and ``rst_loop`` are high at every change of ``clk_fallback``, that ``ref_pll_rst`` is never high while the reference PLL is selected, and that ``phy_rst_n`` never falls after its release (``doc/test_plan.rst``).
- A Gray bus is recognized by its source register name (``*_gray``). That the register really holds a Gray code is covered by the FIFO and host testbenches.
