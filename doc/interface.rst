Interface
=========

This note fixes what is seen at the pins, on the host link, on the register bus and across the shell-to-region boundary. Every number here is normative for the RTL, the model and the testbenches. Figures derived from it (latencies, rates, resources) are in the specification.

Conventions
-----------

- Multi-byte fields on the wire are big-endian.
- Bus addresses are word addresses of 32-bit words. A bus address has 20 bits.
- Signed values are two's complement. ``Qm.n`` has ``n`` fraction bits.
- ``>>`` on a signed value is an arithmetic shift (floor).
- Variant A has eight lanes, one per slot. Variant B has four pairs; pair ``p`` drives lane ``2p`` (I) and lane ``2p+1`` (Q).

Pins
----

Pin locations and banks are in ``constraints/awg.lpf``, which ``scripts/check_constraints.py`` checks against the pin table in ``doc/pins.csv``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Bank
     - Standard
     - Use
   * - ``clk_25m``
     - in
     - 1
     - 7
     - LVCMOS25
     - crystal, ULC PLL input
   * - ``ref_10m``
     - in
     - 1
     - 6
     - LVCMOS25
     - lab reference, LLC PLL input
   * - ``dac_data``
     - out
     - 112
     - 1 to 4
     - LVCMOS33
     - lane ``L`` bit ``b`` is ``dac_data[14*L+b]``, two's complement
   * - ``dac_clk``
     - out
     - 8
     - 1 to 4
     - LVCMOS33
     - one write clock per lane
   * - ``adc_a_data``, ``adc_b_data``
     - in
     - 14, 14
     - 0
     - LVCMOS33
     - ADC A (lane 0) and ADC B (selected lane)
   * - ``adc_or``
     - in
     - 2
     - 0
     - LVCMOS33
     - overrange A, B
   * - ``adc_enc``
     - out
     - 2
     - 0
     - LVCMOS33
     - 62.5 MHz encode clocks A, B
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 1, 4
     - 6
     - LVCMOS25
     - RGMII receive, RXC on a PCLK pin
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 1, 1, 4
     - 6
     - LVCMOS25
     - RGMII transmit
   * - ``mdc``, ``mdio``, ``phy_rst_n``
     - out, inout, out
     - 1, 1, 1
     - 6
     - LVCMOS25
     - PHY management
   * - ``trig_in``
     - in
     - 1 pair
     - 6
     - LVDS
     - trigger input
   * - ``trig_out``
     - out
     - 1 pair
     - 6
     - LVDS
     - trigger output
   * - ``marker``
     - out
     - 8
     - 6
     - LVCMOS25
     - step markers
   * - ``loop_en``, ``loop_sel``
     - out
     - 1, 3
     - 6
     - LVCMOS25
     - loopback switches
   * - ``status_led``
     - out
     - 3
     - 6
     - LVCMOS25
     - 0 link, 1 reference, 2 armed (also while playing)
   * - ``flash_cs_n``, ``flash_mosi``, ``flash_miso``
     - out, out, in
     - 1, 1, 1
     - 8
     - LVCMOS33
     - configuration flash, on the master SPI pins ``CSSPIN``, ``D0/MOSI`` and ``D1/MISO``
   * - ``flash_wp_n``, ``flash_hold_n``
     - out
     - 1, 1
     - 8
     - LVCMOS33
     - driven high, on ``D2`` and ``D3``
   * - ``reload_n``
     - out, open drain
     - 1
     - 8
     - LVCMOS33
     - low starts a configuration, wired to ``PROGRAMN`` on the board

The flash clock has no pin of its own in ``constraints/awg.lpf``. After configuration it reaches the dedicated ``MCLK`` pin only through the ``USRMCLK`` primitive, which ``awg_top`` instantiates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
   * - ``clk_sample``
     - reference PLL CLKOP, or crystal PLL CLKOS3 in fallback, through a DCSC
     - 125 MHz
   * - ``clk_ctrl``
     - crystal PLL CLKOS2
     - 50 MHz
   * - ``clk_tx``
     - crystal PLL CLKOP (TXC from CLKOS at 90 degrees)
     - 125 MHz
   * - ``clk_rx``
     - ``rgmii_rxc``
     - 125 MHz
   * - ``clk_xtal``
     - ``clk_25m`` pin, before the PLL
     - 25 MHz

Reference PLL: CLKI_DIV 2, CLKFB_DIV 25, CLKOP_DIV 5 (VCO 625 MHz, PFD 5 MHz). Crystal PLL: CLKI_DIV 1, CLKFB_DIV 5, CLKOP_DIV 4, CLKOS_DIV 4 at 90 degrees, CLKOS2_DIV 10, CLKOS3_DIV 4 (VCO 500 MHz).

Host link
---------

The unit answers ARP requests for its IPv4 address, ICMP echo requests to it and UDP datagrams to its port. Every other frame is dropped and counted, in ``RX_ERRORS`` when it is damaged or malformed and in ``RX_OTHER`` when it is meant for another host or service (see Control registers). A request answered ``FORMAT`` is also counted in ``RX_ERRORS``. MAC address, IPv4 address and UDP port come from the settings record in the configuration flash (Configuration flash). The parameters of ``awg_top`` below are the defaults, used when the flash holds no valid record. A frame is taken from its SFD whatever the length of its preamble.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Default
   * - ``MAC_ADDR``
     - ``02:41:57:00:00:01``
   * - ``IP_ADDR``
     - ``192.0.2.50``
   * - ``UDP_PORT``
     - 16727 (``0x4157``)

A response goes to the source MAC, IPv4 address and UDP port of its request. Frames with a bad FCS, a bad IPv4 header checksum, IPv4 options, fragments, or a UDP payload shorter than 16 bytes are dropped and counted. A nonzero UDP checksum is checked and a mismatch drops the frame. Responses carry a UDP checksum of zero.

An ICMP echo request (type 8, code 0) to the unit's IPv4 address is answered with an echo reply (type 0) carrying the same identifier, sequence number and data, to the source MAC and IPv4 address of the request, when its ICMP message is at most ``ICMP_MAX_BYTES`` (1,048) bytes, the size of the largest request datagram. A longer echo request is dropped and counted in ``RX_OTHER``, and one whose ICMP checksum fails is dropped and counted in ``RX_ERRORS``. Other ICMP types, and type 8 with a nonzero code, are counted in ``RX_OTHER``. An echo request is answered only when it is sent to the unit's MAC address, and it passes the same frame and IPv4 header checks as a request, so one with a bad FCS, a bad IPv4 header checksum, IPv4 options, a fragment, or an IPv4 total length under 28 or past the end of its frame is dropped and counted in ``RX_ERRORS``. A longer echo request is counted in ``RX_OTHER`` only when its IPv4 header is otherwise sound. The reply has the IPv4 header of a response with protocol 1, and its ICMP checksum is computed over the reply itself, so an all-zero message gets ``0xFFFF``. An answered echo request counts in ``RX_FRAMES`` and touches neither the session, the sequence, the stored response nor ``EXECUTED``.

Request
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic ``0x4157``
   * - 2
     - 2
     - session
   * - 4
     - 2
     - sequence
   * - 6
     - 1
     - opcode
   * - 7
     - 1
     - flags, must be 0
   * - 8
     - 4
     - address (bits 31 to 20 must be 0)
   * - 12
     - 2
     - count of data words
   * - 14
     - 2
     - reserved, must be 0
   * - 16
     - 4 x count
     - data words (writes only)

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Count
     - Action
   * - ``0x01``
     - write
     - 1
     - write one word
   * - ``0x02``
     - read
     - 1 to 256
     - read ``count`` words from ``address`` upward
   * - ``0x03``
     - burst write
     - 1 to 256
     - write ``count`` words from ``address`` upward
   * - ``0x10``
     - arm
     - 0
     - write 1 to ``CMD``
   * - ``0x11``
     - abort
     - 0
     - write 2 to ``CMD``
   * - ``0x12``
     - calibrate
     - 0
     - write 3 to ``CMD``
   * - ``0x13``
     - status
     - 0
     - read ``STATE``, ``SHOTS_DONE``, ``CLK_STATUS``, ``SESSION`` and ``EXECUTED`` as five data words

A datagram whose length is not 16 + 4 x count for a write or burst write, or 16 for any other opcode, or whose count, opcode, flags or reserved field is out of range, or whose words would run past address ``0xFFFFF``, or a burst write whose words cover ``CMD`` (``0x00004``), is answered with status ``FORMAT``. It is not executed and the sequence does not advance. A datagram whose magic is not ``0x4157`` is dropped without an answer and counted in ``RX_ERRORS``.

Response
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 2
     - magic ``0x4157``
   * - 2
     - 2
     - session of the request
   * - 4
     - 2
     - sequence of the request
   * - 6
     - 1
     - opcode of the request
   * - 7
     - 1
     - status
   * - 8
     - 4
     - address of the request
   * - 12
     - 2
     - count of data words that follow
   * - 14
     - 2
     - 0
   * - 16
     - 4 x count
     - read data

Fields 2 and 4 name the request that is answered, whatever the status, so a host can match every answer to its outstanding request. A ``SEQ`` or ``SESSION`` answer has a count of 1 and one data word with the unit's session in bits 31:16 and its expected sequence in bits 15:0.

.. list-table::
   :header-rows: 1

   * - Status
     - Name
     - Meaning
     - Executed, sequence advances
   * - 0
     - ``OK``
     - done
     - yes
   * - 1
     - ``SEQ``
     - wrong sequence, the data word holds the unit's session and expected sequence
     - no
   * - 2
     - ``SESSION``
     - wrong session, the data word holds the unit's session and expected sequence
     - no
   * - 3
     - ``BUSY``
     - refused by the sequencer state
     - yes, without effect
   * - 4
     - ``ADDR``
     - unmapped, or a write to a read-only register
     - yes, without effect
   * - 5
     - ``FORMAT``
     - malformed request
     - no
   * - 6
     - ``RESET``
     - the sample domain or the bridge was in reset
     - yes, without effect
   * - 7
     - ``FALLBACK``
     - arm or calibrate refused in fallback, or return to reference refused
     - yes, without effect

Replay and session rules
~~~~~~~~~~~~~~~~~~~~~~~~

The command engine holds the session ``S``, the expected sequence ``E`` and the response to ``E-1``. Requests are executed strictly in order, one at a time. The engine checks a request's session, then its sequence, then the bridge.

- A request with a session other than ``S`` is answered ``SESSION``. Session 0 is never used, so a host starts with any request in session 0.
- A request with sequence ``E`` is executed, its response stored and sent, and ``E`` becomes ``E+1`` modulo 2^16. If it needs the bridge while the bridge holds, it is answered ``RESET`` in the same way.
- A request with sequence ``E-1``, once a request of session ``S`` has been answered, gets the stored response again and is not executed.
- Any other sequence is answered ``SEQ``.
- Power-on sets ``S`` to 1. Every ``clk_ctrl`` reset increments ``S`` (skipping 0), sets ``E`` to 0 with no stored response, and holds the bridge. A command the sample side has started is carried out as far as its words reached the bridge, and its completion is discarded. A command it has not started is discarded. The bridge is released when it is empty, and no request of the new session crosses it before then.
- Arm and calibrate are answered when accepted. Their completion is read from ``STATE``.
- ``EXECUTED`` counts the requests that crossed the bridge and were answered ``OK`` with a write (write, burst write, arm, abort, calibrate). Only power-on clears it, so after a ``SESSION`` answer the host reads status first and learns whether its request of the old session took effect. The host rules are in the host protocol note.

The rules hold while no datagram outlives 65,535 ``clk_ctrl`` resets or 65,536 requests of one session.

Register bus
------------

Every register and memory is reached through the bus address map. Addresses ``0xF0000`` to ``0xFFFFF`` are served in ``clk_ctrl`` and never cross the bridge, so clock status stays readable while the sample domain is in reset. Every other address crosses the bridge into ``clk_sample``.

.. list-table::
   :header-rows: 1

   * - Address
     - Space
   * - ``0x00000`` to ``0x000FF``
     - shell registers
   * - ``0x00800`` to ``0x00FFF``
     - program, 1,024 steps of two words
   * - ``0x80000`` to ``0xFFFFF`` less the control space
     - region, slot ``addr[18:15]``, offset ``addr[14:0]``
   * - ``0xF0000`` to ``0xF00FF``
     - control registers in ``clk_ctrl``

Region slots are 0 to 7 in variant A (one lane each), 0 to 3 in variant B (one pair each) and 13 for registers common to the region. Slots 14 and 15 are the control space. Every access to an address outside these spaces (``0x00100`` to ``0x007FF`` and ``0x01000`` to ``0x7FFFF``) is answered ``ADDR``.

Shell registers
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0x00000``
     - ``ID``
     - RO
     - ``0x4157`` in 31:16, image version in 15:8 (major in 15:12, minor in 11:8, ``0x32`` for release 3.2), variant in 3:0 (``0xA`` or ``0xB``) as read from ``REGION_ID`` after the last sample-domain reset
   * - ``0x00001``
     - ``STATE``
     - RO
     - 2:0 state (0 idle, 1 armed, 2 playing, 3 calibrating, 4 fallback, 5 arming), 8 calibration valid, 9 late half of the last shot, 10 a short step was stretched since the last arm, 11 calibration failed, 13:12 cause of the last failure (0 none, 1 a measurement failed its check or needed the clamp, 2 ADC overrange during a measurement) (see Sequencer states)
   * - ``0x00002``
     - ``SHOTS_DONE``
     - RO
     - shots played since the last arm
   * - ``0x00003``
     - ``EXECUTED``
     - RO
     - 15:0 count of executed write requests, modulo 2^16, cleared only by power-on
   * - ``0x00004``
     - ``CMD``
     - WO
     - 1 arm, 2 abort, 3 calibrate, 4 sample-domain reset. Any other value is answered ``ADDR``.
   * - ``0x00005``
     - ``TRIG_MISSED``
     - RO
     - 15:0 edges that started nothing and decided nothing since the last arm: cancelled starts, symbols outside a window or after the deciding one, and edges in the guard after a shot (specification, Feedback branches, Counting), saturating at 65,535
   * - ``0x00006``
     - ``FB_STATUS``
     - RO
     - 0 bit of the last decision (0 after a timeout), 1 a window has timed out since the last arm
   * - ``0x00007``
     - ``FB_BRANCHES``
     - RO
     - 15:0 branches decided by a symbol, 31:16 timeouts, each saturating at 65,535
   * - ``0x00008``
     - ``SHOTS``
     - RW
     - 31:0 shots per arm, 0 plays until abort
   * - ``0x00009``
     - ``START_DELAY``
     - RW
     - 11:0 delay from trigger to shot start in half samples
   * - ``0x0000A``
     - ``TRIG_CTRL``
     - RW
     - 0 master, 1 trigger on falling edge, 2 feedback symbols enabled (``FEEDBACK``), 14:8 DELAYF taps
   * - ``0x0000B``
     - ``TRIG_HOLDOFF``
     - RW
     - 31:0, master only, the ``trig_out`` register rises ``TRIG_HOLDOFF`` + 3 cycles after the unit becomes armed, and the pin one cycle later (specification, Trigger spacing)
   * - ``0x0000C``
     - ``FB_PULSES``
     - RO
     - 15:0 rejected pulses, 31:16 malformed pulses, each saturating at 65,535
   * - ``0x0000D``
     - ``ADC_OVERRANGE``
     - RW1C
     - 0 ADC A, 1 ADC B. A bit is set by every sample taken with the overrange pin of its ADC high, and a write of 1 clears it. Writes are accepted in every state.
   * - ``0x00010`` to ``0x0001F``
     - calibration settings
     - RW
     - given in the specification
   * - ``0x00020``
     - ``LOOP``
     - RW
     - 0 ``LOOP_EN``, 3:1 ``LOOP_SEL``. A read returns the switches as driven, which while calibrating is the engine's choice and in the guard after a shot the setting in force before the write. The switches take a new setting only when the guard has ended.

Writes to the program, the region (memories, corrections and ``CAL_MODE``), the calibration settings, ``SHOTS``, ``START_DELAY``, ``TRIG_CTRL``, ``TRIG_HOLDOFF`` and ``LOOP`` are refused ``BUSY`` while arming, armed, playing or calibrating. ``FB_STATUS``, ``FB_BRANCHES`` and ``FB_PULSES`` are cleared by arm and by every sample-domain reset, and ``ADC_OVERRANGE`` by every sample-domain reset. ``CMD`` rules are in the state table below. After power-on ``SHOTS`` is 1 and the other settings are 0, until the load writes the stored ones (Configuration flash, Load). With ``TRIG_CTRL`` bit 2 (``FEEDBACK``) clear, which is its power-on value, a start pulse is judged as in release 1.0, so the first edge while armed starts the shot whatever the pulse's width, the symbol decoder takes no symbol, every branch window times out and ``FB_PULSES`` stays 0. Every unit of a feedback ring sets the bit, normally from its stored settings. A write to a read-only shell register or to an unlisted shell address is answered ``ADDR``. Reads of unlisted shell addresses up to ``0x000FF``, and of ``CMD``, return 0 with status ``OK``. Bits outside the fields of ``START_DELAY``, ``TRIG_CTRL`` and ``LOOP`` read 0, and the calibration settings read back all 32 bits as written.

Program step
~~~~~~~~~~~~

Step ``k`` is at ``0x00800 + 2k``.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 8:0
     - table index
   * - 0
     - 15:9
     - target step, bits 6:0
   * - 0
     - 23:16
     - markers
   * - 0
     - 26:24
     - target step, bits 9:7
   * - 0
     - 30
     - branch step
   * - 0
     - 31
     - last step of the shot
   * - 1
     - 31:0
     - duration in samples, a value under 32 plays as 32 and sets ``STATE`` bit 10

Bits of word 0 outside these fields read 0. Without branches a shot plays steps 0, 1, ... up to the first step with the last bit set, or up to step 1,023. A branch step continues at the target step on a symbol of bit 1, and on bit 0 or a timeout as if it had no branch bit (specification, Feedback branches). The target of a step without the branch bit is stored and read back but not used.

Control registers (``clk_ctrl``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Bits
   * - ``0xF0000``
     - ``CLK_STATUS``
     - RO
     - 0 reference edges seen, 1 reference PLL locked, 2 fallback, 3 lock held 1 ms, 4 sample domain in reset, 5 crystal PLL locked
   * - ``0xF0001``
     - ``CLK_CMD``
     - WO
     - write 1 to return to the reference. The clock controller answers, ``FALLBACK`` unless it is in fallback with lock held 1 ms and starts the return. Other values do nothing and are answered ``OK``.
   * - ``0xF0002``
     - ``SESSION``
     - RO
     - 15:0 session
   * - ``0xF0003``
     - ``RX_FRAMES``
     - RO
     - frames accepted: requests answered with any status but ``FORMAT``, answered echo requests and answered ARP requests
   * - ``0xF0004``
     - ``RX_ERRORS``
     - RO
     - frames dropped for a bad FCS, a GMII error or a bad length, datagrams to the unit's address and port and echo requests to it that fail a header, checksum, length or format check (an IPv4 version other than 4, an IHL under 5, an IPv4 total length or UDP length too short for its headers among them), and frames that met a full FIFO
   * - ``0xF0005``
     - ``MDIO_CMD``
     - WO
     - 15:0 data to write, 20:16 PHY register, 25:21 PHY address, 26 read (1) or write (0). A write starts one management frame once the frame in progress has ended.
   * - ``0xF0006``
     - ``MDIO_STATUS``
     - RO
     - 15:0 data of the last read frame, 16 frame in progress, 17 the PHY drove the turnaround bit of the last read frame low
   * - ``0xF0007``
     - ``RX_OTHER``
     - RO
     - intact frames for other hosts or services (another MAC or IPv4 address, UDP port or protocol, a broadcast other than an ARP request for the unit, another EtherType, an ICMP message other than an echo request, an echo request longer than ``ICMP_MAX_BYTES``), ARP with another hardware type, address length or operation, and frames with an 802.3 length field

   * - ``0xF0010``
     - ``FLASH_ADDR``
     - RW
     - 23:0 flash byte address of the next command
   * - ``0xF0011``
     - ``FLASH_LENGTH``
     - RW
     - 24:0 bytes covered by a CRC command, 1 to 2^24
   * - ``0xF0012``
     - ``FLASH_CMD``
     - WO
     - 3:0 command (Configuration flash, Commands)
   * - ``0xF0013``
     - ``FLASH_UNLOCK``
     - WO
     - ``0x554E4C4B`` unlocks the next command
   * - ``0xF0014``
     - ``FLASH_STATUS``
     - RO
     - 0 busy, 1 done, 3:2 error cause of the last command, 4 page buffer locked, 5 defaults in use, 6 unlocked, 8 copy 0 valid at the load, 9 copy 1 valid at the load, 10 the record in use is copy 1, 15:12 last accepted command
   * - ``0xF0015``
     - ``FLASH_ID``
     - RO
     - 23:0 JEDEC ID read at the load (manufacturer in 23:16)
   * - ``0xF0016``
     - ``FLASH_SEQUENCE``
     - RO
     - sequence number of the record in use, 0 on defaults
   * - ``0xF0017``
     - ``FLASH_CRC``
     - RO
     - CRC-32 of the last CRC command
   * - ``0xF0018``
     - ``HOST_MAC_HIGH``
     - RO
     - bits 47:16 of the MAC address in use
   * - ``0xF0019``
     - ``HOST_MAC_LOW``
     - RO
     - 15:0 bits 15:0 of the MAC address in use
   * - ``0xF001A``
     - ``HOST_IP``
     - RO
     - IPv4 address in use
   * - ``0xF001B``
     - ``HOST_PORT``
     - RO
     - 15:0 UDP port in use
   * - ``0xF0100`` to ``0xF013F``
     - ``FLASH_BUFFER``
     - RW
     - page buffer, word ``w`` holds bytes ``4w`` to ``4w+3`` of the page with byte ``4w`` in 31:24

``RX_FRAMES``, ``RX_ERRORS`` and ``RX_OTHER`` count modulo 2^32 and are cleared by a ``clk_ctrl`` reset. Reads of ``CLK_CMD``, ``MDIO_CMD``, ``FLASH_CMD`` and ``FLASH_UNLOCK`` return 0. A write to any other control register not marked RW or WO, and any access to an address of ``0xF0000`` to ``0xFFFFF`` not listed, is answered ``ADDR``. Writes of ``FLASH_ADDR`` and ``FLASH_LENGTH`` are refused ``BUSY`` while a flash command runs, and accesses to ``FLASH_BUFFER`` while the page buffer is locked. Bits outside the fields read 0.

Management frames follow IEEE 802.3 Clause 22 with the full 32-bit preamble, 64 MDC periods in all. MDC runs at 2.08 MHz (a period of 24 ``clk_ctrl`` cycles) during a frame and rests low between frames, where MDIO is released. MDIO changes one ``clk_ctrl`` cycle after the falling edge of MDC. A read bit is taken from the pin about 40 ns before the rising edge of MDC that ends it, so the PHY may drive it up to 300 ns after the rising edge before. A read without a PHY returns 0xFFFF through the pull-up, with bit 17 clear.

Region registers
~~~~~~~~~~~~~~~~

Offsets inside a slot. The table and envelope layouts are the same in both variants except where noted.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
   * - ``0x0000 + 4i``
     - table entry ``i`` word 0
     - 31:0 tuning word
   * - ``0x0001 + 4i``
     - table entry ``i`` word 1
     - 31:16 phase (2^16 is one turn), 15:0 amplitude (Q1.15)
   * - ``0x0002 + 4i``
     - table entry ``i`` word 2
     - 7:0 segment block, 31:8 read 0
   * - ``0x0003 + 4i``
     - table entry ``i`` word 3
     - reads 0
   * - ``0x1000``
     - ``DELAY`` (A), ``DELAY_I`` (B)
     - 10:0 signed delay correction in 1/64 sample
   * - ``0x1001``
     - ``NCO_OFFSET``
     - 15:0 phase correction for an early-half shot, 31:16 for a late-half shot (2^16 is one turn)
   * - ``0x1002``
     - ``CAL_FTW``
     - 31:0 tuning word in calibration mode
   * - ``0x1003``
     - ``CAL_AMP``
     - 15:0 amplitude in calibration mode (Q1.15)
   * - ``0x1008``
     - ``DELAY_Q`` (B)
     - 10:0 as ``DELAY_I`` for the Q lane
   * - ``0x1009``
     - ``GAIN`` (B)
     - 15:0 I gain, 31:16 Q gain (Q2.14), 1.0 and 1.0 (``0x40004000``) at configuration, kept through every domain reset
   * - ``0x100A``
     - ``OFFSET`` (B)
     - 15:0 I offset, 31:16 Q offset (DAC LSB), 0 and 0 at configuration, kept through every domain reset
   * - ``0x100B``
     - ``SKEW`` (B)
     - 15:0 host quadrature term (Q1.15), 0 at configuration, kept through every domain reset
   * - ``0x100C``
     - ``CAL_SKEW`` (B)
     - 15:0 calibration quadrature term for an early-half shot, 31:16 for a late-half shot (Q1.15)
   * - ``0x4000`` to ``0x4FFF`` (A)
     - envelope
     - word ``w`` holds sample ``2w`` in 15:0 and ``2w+1`` in 31:16 (Q1.15)
   * - ``0x4000`` to ``0x5FFF`` (B)
     - envelope
     - word ``w`` holds I of sample ``w`` in 15:0 and Q in 31:16 (Q1.15)

Slot 13:

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Bits
   * - ``0x0000``
     - ``REGION_ID``
     - RO, variant in 3:0
   * - ``0x0001``
     - ``CAL_MODE``
     - 0 calibration mode: every lane plays ``CAL_FTW`` and ``CAL_AMP`` with a constant full-scale envelope in place of its table and envelope memory

Writes to a slot or offset not listed are answered ``OK`` and ignored, and reads return 0 with ``OK``. Unused table words and envelope words of a write are stored as written.

Configuration flash
-------------------

The device configures from an SPI NOR flash on the master SPI pins of bank 8. After configuration the flash controller (``awg_flash`` in ``clk_ctrl``) owns these pins. It loads the unit's identity and installation settings from the flash after every power-on reset of ``clk_ctrl``, and it carries out the flash commands of the host.

Flash port
~~~~~~~~~~

The flash clock ``MCLK`` runs at 25 MHz during a transfer and rests low between transfers, SPI mode 0. It is a ``clk_ctrl`` register toggled every cycle and reaches the pin through ``USRMCLK``. A transfer begins with ``flash_cs_n`` falling one ``clk_ctrl`` cycle before the first rising edge of ``MCLK``, shifts every byte most significant bit first, and ends with ``flash_cs_n`` rising one cycle after the last falling edge. ``flash_cs_n`` stays high for at least 4 cycles (80 ns) between transfers.

- ``flash_mosi`` changes on the ``clk_ctrl`` edge that drives ``MCLK`` low, and on the edge that lowers ``flash_cs_n`` for the first bit. The flash takes it on the rising edge.
- ``flash_miso`` is sampled on the ``clk_ctrl`` edge that drives ``MCLK`` low at the end of each bit, a full flash clock period after the falling edge on which the flash shifted the bit out. The I/O budget of this edge is in ``doc/io_budgets.rst`` (Configuration flash).
- ``flash_wp_n`` and ``flash_hold_n`` are driven high at all times.
- ``reload_n`` is released (high impedance) except after an accepted reload (Reload).

The part is assumed to be a 128 Mbit serial NOR with 3-byte addresses, 256-byte pages, 64 KB erase sectors and the JEDEC commands below. Its figures are assumed and marked, as for the other parts on the board.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Use
   * - read data
     - ``0x03``
     - the load, page read, CRC
   * - write enable
     - ``0x06``
     - before every program and erase
   * - page program
     - ``0x02``
     - program one page from the page buffer
   * - sector erase (64 KB)
     - ``0xD8``
     - erase one sector
   * - read status
     - ``0x05``
     - bit 0 busy (write in progress), bit 1 write enable latch
   * - read JEDEC ID
     - ``0x9F``
     - three bytes, at the load

.. list-table:: Assumed part figures
   :header-rows: 1

   * - Figure
     - Typical
     - Maximum
   * - page program time
     - 0.4 ms
     - 3 ms (assumed)
   * - 64 KB sector erase time
     - 150 ms
     - 2 s (assumed)
   * - clock low to output valid
     -
     - 7 ns at 30 pF (assumed)
   * - output hold after clock low
     - 
     - 0 ns minimum (assumed)
   * - read data clock
     -
     - 50 MHz (assumed)

A program waits for the busy bit for at most ``PROGRAM_TIMEOUT`` (2^18 ``clk_ctrl`` cycles, 5.24 ms) and an erase for at most ``ERASE_TIMEOUT`` (2^27 cycles, 2.68 s), each the part's maximum with margin, counted from the rise of ``flash_cs_n`` after the command. The busy bit is polled with read status transfers back to back.

Flash map
~~~~~~~~~

We use the device's dual boot as the Trellis tools build it (the Lattice ECP5 sysCONFIG usage guide, Dual Boot and Multi-Boot). At power-on the device configures from address 0, and a reload through ``PROGRAMN`` configures from the boot address of the image that runs, which is 0 for the primary image. When the primary image fails its check, the device follows the jump page in the top sector to the golden image. This boot and fallback behaviour belongs to the device and is not simulated.

An uncompressed LFE5U-85F image is 1,927,725 bytes (13,294 frames) and 2,318 bytes more for every EBR with initial contents, so an image with all 208 EBRs initialized is 2,409,869 bytes. ``ecpmulti`` places 256 bytes of padding ahead of each image, so the largest image needs 36.8 sectors. A slot is 40 sectors (2.5 MiB), which leaves 8% to spare. The images of release 3.0 initialize 103 EBRs and take 33.1 sectors.

.. list-table::
   :header-rows: 1

   * - Range
     - Sectors
     - Contents
     - Erase and program by the host
   * - ``0x000000`` to ``0x27FFFF``
     - 0 to 39
     - primary image, boot address 0
     - allowed
   * - ``0x280000`` to ``0x4FFFFF``
     - 40 to 79
     - golden image
     - refused ``ADDR``
   * - ``0x500000`` to ``0xFCFFFF``
     - 80 to 252
     - unused
     - allowed
   * - ``0xFD0000`` to ``0xFDFFFF``
     - 253
     - settings record, copy 0
     - only after the unlock
   * - ``0xFE0000`` to ``0xFEFFFF``
     - 254
     - settings record, copy 1
     - only after the unlock
   * - ``0xFF0000`` to ``0xFFFFFF``
     - 255
     - jump page to the golden image
     - refused ``ADDR``

Reads and CRC commands may cover any address.

Settings record
~~~~~~~~~~~~~~~

A copy of the record sits in the first 44 bytes of its sector. Fields are big-endian.

.. list-table::
   :header-rows: 1

   * - Offset
     - Bytes
     - Field
   * - 0
     - 4
     - magic ``0x41575352``
   * - 4
     - 2
     - format version, 1
   * - 6
     - 2
     - record length in bytes, 44
   * - 8
     - 4
     - sequence number
   * - 12
     - 6
     - MAC address
   * - 18
     - 2
     - UDP port
   * - 20
     - 4
     - IPv4 address
   * - 24
     - 4
     - ``TRIG_CTRL``
   * - 28
     - 4
     - ``START_DELAY``
   * - 32
     - 4
     - ``TRIG_HOLDOFF``
   * - 36
     - 4
     - ``LOOP``
   * - 40
     - 4
     - CRC-32 of bytes 0 to 39

The CRC is the CRC-32 of IEEE 802.3 (polynomial ``0x04C11DB7``, reflected, initial value and final XOR all ones), the value that ``zlib.crc32`` returns, stored as a big-endian word. A copy is valid when its magic, version, length and CRC match. When both copies are valid the one with the higher sequence number, compared as an unsigned 32-bit number, is used, and copy 0 on a tie. The host writes a new record into the sector that does not hold the record in use, with a sequence number one higher, so a power loss during the write always leaves one valid copy. A new record takes effect at the next power-on or reload.

Load
~~~~

The load runs after every power-on reset of ``clk_ctrl``, which is power-on and every loss of lock of the crystal PLL. While it runs, ``rst_rx``, ``rst_tx`` and the command engine are held in reset, so no frame is taken or answered and no ARP request is answered with an address that is still changing.

#. The controller reads the status until the flash is idle, for at most ``ERASE_TIMEOUT``, because a program or erase inside the flash runs on through a reset of the FPGA.
#. It reads the JEDEC ID, then the first 44 bytes of each settings sector.
#. With a valid copy, it takes the MAC address, IPv4 address and UDP port from the record and writes ``TRIG_CTRL``, ``START_DELAY``, ``TRIG_HOLDOFF`` and ``LOOP``, in this order, through the register bus as ordinary writes. A write answered ``RESET`` is sent again until it is answered otherwise. These writes are not counted in ``EXECUTED``.
#. Without a valid copy, or when the idle wait times out, the unit takes the defaults of ``awg_top`` and the settings keep their power-on values. ``FLASH_STATUS`` bit 5 is set, and the idle timeout also sets error cause 1.
#. The addresses change in one ``clk_ctrl`` cycle, and the receive and transmit sides and the command engine are released.

A ``clk_ctrl`` reset during the load starts it again from step 1. After the load a ``clk_ctrl`` reset keeps the addresses and the settings. The controller then waits for an idle flash as in step 1 and refuses commands ``BUSY`` meanwhile. A unit on defaults shares its identity with every other unit on defaults, so it must be connected alone.

Commands
~~~~~~~~

A write to ``FLASH_CMD`` is answered when the command is accepted or refused. Its completion and error cause are read from ``FLASH_STATUS``. Acceptance clears bits 1 to 3 and sets bit 0, and the end of the command clears bit 0 and sets bit 1.

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Action
   * - 1
     - read page
     - read 256 bytes from ``FLASH_ADDR`` (bits 7:0 zero) into the page buffer
   * - 2
     - program page
     - write enable, then program the page at ``FLASH_ADDR`` (bits 7:0 zero) from the page buffer, then wait for the busy bit for at most ``PROGRAM_TIMEOUT``
   * - 3
     - erase sector
     - write enable, then erase the sector at ``FLASH_ADDR`` (bits 15:0 zero), then wait for the busy bit for at most ``ERASE_TIMEOUT``
   * - 4
     - CRC
     - read ``FLASH_LENGTH`` bytes from ``FLASH_ADDR`` and leave their CRC-32 (as in the record) in ``FLASH_CRC``
   * - 5
     - reload
     - configure the device again from the flash (Reload)

A write is refused, and the command not started, in this order.

.. list-table::
   :header-rows: 1

   * - Condition
     - Status
   * - a command or the idle wait after a reset is running
     - ``BUSY``
   * - a code other than 1 to 5
     - ``ADDR``
   * - program or read with ``FLASH_ADDR`` bits 7:0 not zero, erase with bits 15:0 not zero, CRC with a length of 0 or past ``0xFFFFFF``
     - ``ADDR``
   * - program or erase in the golden slot or the top sector
     - ``ADDR``
   * - program or erase in a settings sector, or reload, without the unlock
     - ``ADDR``
   * - reload while the sequencer is arming, armed, playing or calibrating
     - ``BUSY``

The unlock is set by a write of ``0x554E4C4B`` to ``FLASH_UNLOCK``, and any other value is answered ``ADDR`` and clears it. The next write to ``FLASH_CMD`` clears it, whether accepted or refused, and so does a ``clk_ctrl`` reset. A program, erase or reload therefore needs its own unlock.

.. list-table:: Error causes in ``FLASH_STATUS`` 3:2
   :header-rows: 1

   * - Cause
     - Meaning
   * - 0
     - none
   * - 1
     - the busy bit was still set at ``PROGRAM_TIMEOUT`` or ``ERASE_TIMEOUT``
   * - 2
     - the write enable latch read clear after write enable, so the program or erase was not sent

The page buffer is locked from the acceptance of a read page until its 256 bytes are in the buffer, and from the acceptance of a program page until its 256 bytes have been shifted out, which is before the wait for the busy bit. Every access to ``FLASH_BUFFER`` while it is locked is answered ``BUSY``, and an access in the first cycle after it is free is carried out. ``FLASH_STATUS`` bit 4 shows the lock.

Reload
~~~~~~

A reload is accepted only after the unlock, with the sequencer idle or in fallback and no flash command running. The answer is pushed to the transmitter first, and the command engine takes no request after it. ``RELOAD_DELAY`` (4,096 ``clk_ctrl`` cycles, 81.9 us) after the answer's last word, ample for the longest frame to leave, ``reload_n`` is driven low and held low. The device then configures again from the flash, which is a power-on for the replay rules: session 1, ``E`` = 0 with no stored response, and ``EXECUTED`` 0. An accepted reload is carried out whatever follows. A ``clk_ctrl`` reset neither cancels it nor lets the engine take another request, and when the reset cuts the answer, ``RELOAD_DELAY`` counts from the reset instead. Only a power-on reset of ``clk_ctrl`` clears it, and that is a power-on for the replay rules as well. The host rules for a reload are in the host protocol note.

Sequencer states
----------------

.. list-table::
   :header-rows: 1

   * - State (``STATE`` 2:0)
     - Arm
     - Calibrate
     - Abort
     - Memory and setting writes
   * - idle (0)
     - to arming, ``OK``
     - to calibrating, ``OK``, or ``BUSY`` in the guard after a shot or an abort
     - ``OK``, no change
     - ``OK``
   * - arming (5)
     - ``BUSY``
     - ``BUSY``
     - to idle, ``OK``
     - ``BUSY``
   * - armed (1)
     - ``BUSY``
     - ``BUSY``
     - to idle, ``OK``, nothing muted, so the variant B offset stays
     - ``BUSY``
   * - playing (2)
     - ``BUSY``
     - ``BUSY``
     - shot stops, outputs at zero code, to idle, ``OK``
     - ``BUSY``
   * - calibrating (3)
     - ``BUSY``
     - ``BUSY``
     - passed to the engine, to idle once it lets go, switches restored, corrections unchanged, ``OK``
     - ``BUSY``
   * - fallback (4)
     - ``FALLBACK``
     - ``FALLBACK``
     - ``OK``, no change
     - ``OK``

Arming ends in armed once step 0 is in the shadow registers, the DELAYF has reached its setting and the guard of the last shot has ended. After the last shot of an arm, and after an abort of a shot, the unit is idle at once but the guard of ``TRIG_GUARD`` cycles still runs. Until it ends, calibrate is answered ``BUSY`` and the loopback switches keep the setting they had, so they never move while samples of the shot are still on their way to the DAC pins. A ``LOOP`` write in that time is accepted and takes effect when the guard ends. ``STATE`` shows playing through the guard of ``TRIG_GUARD`` cycles after each shot that has another one to follow (specification, Trigger spacing), and abort in the guard mutes the tail and goes to idle. ``CMD`` 4 is carried out in every state and answered ``RESET`` (see Where requests meet).

Reads are allowed in every state. Arm answers ``OK`` when it is accepted, and a trigger before ``STATE`` shows armed is ignored.

Calibrate starts the calibration engine (``doc/loopback.rst``, Receiver and engine in RTL). The unit stays calibrating until the engine has let go of the switches and the region bus, which after an abort takes a few hundred cycles. While it calibrates, ``LOOP_EN`` is set and the engine chooses ``LOOP_SEL`` and ``lo_select``. On leaving the state the switches follow ``LOOP`` again. The calibration bits of ``STATE`` move as follows.

- Bit 8 is set when the engine ends with its corrections written. A calibration that ends otherwise leaves it as it was. Every sample-domain reset clears it, and so does every host write answered ``OK`` to ``DELAY`` (``DELAY_I``), ``DELAY_Q``, ``NCO_OFFSET`` or ``CAL_SKEW`` of any slot, including a burst write that covers one of them.
- Bit 11 is cleared when a calibration starts and set when one ends without new corrections and without an abort. An aborted calibration leaves it clear. Bits 13:12 give the cause of the failure and follow bit 11. A sample with the overrange pin of either ADC high in the window of a measurement (``doc/loopback.rst``, ADC overrange) fails the calibration with cause 2, whatever the checks of that or any other measurement give. An abort leaves bits 13:12 at 0.

Shell to region boundary
------------------------

Every boundary signal is a register on each side, in ``clk_sample``.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Width
     - Use
   * - ``rst_sample``
     - shell to region
     - 1
     - synchronous reset of the region, the last stage of the shell's reset synchronizer, so the register block and every lane take it on the same edge
   * - ``bus_addr``, ``bus_wdata``, ``bus_write``, ``bus_read``
     - shell to region
     - 20, 32, 1, 1
     - region addresses only (bit 19 set)
   * - ``bus_rdata``, ``bus_rvalid``
     - region to shell
     - 32, 1
     - readback, 7 cycles after ``bus_read``
   * - ``hop_index``, ``hop_load``
     - shell to region
     - 9, 1
     - fetch table entry ``hop_index`` into the shadow registers
   * - ``hop_apply``
     - shell to region
     - 1
     - the shadow fields take effect on this sample
   * - ``play``
     - shell to region
     - 1
     - aligned with ``hop_apply``: the sample belongs to a shot
   * - ``shot_start``
     - shell to region
     - 1
     - with the first ``hop_apply`` of a shot: clears accumulators, reseeds dither, latches ``late_half``
   * - ``late_half``
     - shell to region
     - 1
     - valid with ``shot_start``: add half a sample to every lane and use the late-half NCO offset
   * - ``mute``
     - shell to region
     - 1
     - force zero code at the lane outputs at once
   * - ``lo_select``
     - shell to region
     - 3
     - lane whose phase is exported on ``lo_phase_b``
   * - ``lo_phase_a``, ``lo_phase_b``
     - region to shell
     - 32, 32
     - output phase of lane 0 and of the selected lane. In variant B both lanes of a pair export the pair's phase, without the Q lane's design phase of -1/4 turn.
   * - ``dac_lane``
     - region to top
     - 8 x 14
     - to the DAC output cells

Both regions show the same latencies at their ports, counted from the cycle in which the input is at the ports.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Cycles
   * - ``bus_read``
     - ``bus_rvalid`` with ``bus_rdata``
     - 7
   * - ``shot_start``
     - output ``t = 0`` on ``dac_lane``
     - ``LAT_REGION`` - 1 (47), the output DDR cell adds the last cycle
   * - ``hop_apply`` of sample ``n``
     - ``theta[n]`` on ``lo_phase_a`` and ``lo_phase_b``
     - 7
   * - ``mute``
     - zero code on ``dac_lane``
     - 3
   * - ``lo_select``
     - ``lo_phase_b`` following it
     - 3

During a shot ``hop_load`` is raised exactly 16 cycles before its ``hop_apply``. The load of step 0 is raised on arm, at least 16 cycles before the first ``hop_apply``, and the region holds the shadow registers until that apply. Steps last at least 32 samples, so a load never falls between another load and its apply.

Trigger capture
---------------

The trigger passes a DELAYF and an IDDRX1F clocked by ``clk_sample``. ``trig_capture[0]`` (Q0) is the sample taken at a rising edge and ``trig_capture[1]`` (Q1) the sample taken at the following falling edge, so Q0 is the earlier of the pair.

``trig_out`` leaves through an ODDRX1F clocked by ``clk_sample``. A slave drives D0 with the synchronized Q0 and D1 with the synchronized Q1, so the pair leaves in the order it was taken, and a master drives both with its pulse.

Sample arithmetic, variant A
----------------------------

Sample ``n`` counts from 0 at ``shot_start``. Step ``k`` covers samples ``t_k`` to ``t_{k+1}-1`` with fields ``ftw_k``, ``phase_k``, ``amp_k`` and ``seg_k``. Outside a shot, or in a sample with ``play`` low, the envelope is 0.

Phase::

    acc[0]   = 0
    acc[n+1] = (acc[n] + ftw(n)) mod 2^32
    theta[n] = (acc[n] + (phase(n) << 16) + (nco(late_half) << 16)) mod 2^32

Sine with first-order correction. The quarter table has 1,024 entries of 18 bits::

    Q[i] = round(131071 * sin(2*pi*(i + 0.5) / 4096))
    p = theta[31:20]   u = theta[19:12]   (theta[11:0] is dropped)
    quarter(p): q = p[11:10], i = p[9:0]
        q = 0: Q[i]   q = 1: Q[1023-i]   q = 2: -Q[i]   q = 3: -Q[1023-i]
    S = quarter(p)   C = quarter((p + 1024) mod 4096)
    d = 2u - 255                    (odd, -255 to 255)
    w = 201 * d                     (201/32 approximates 2 pi)
    s = clamp(S + ((C * w + 2^25) >> 26), -131071, 131071)

Envelope and amplitude::

    e = envelope[(32 * seg(n) + n - t_k) mod 8192]     (Q1.15, 0 when not playing)
    g = (e * amp(n)) >> 14                            (18 bits, 1.0 = 65536)
    x = (g * s) >> 16                                 (18 bits, 1.0 = 131072)

Delay. ``corr`` is the signed ``DELAY`` register::

    D64  = clamp(512 + corr + 32 * late_half, 192, 1215)
    Dint = (D64 >> 6) - 3          (0 to 15)
    f    = D64 & 63
    z[t] = sum over j = 0..7 of h[f][j] * x[t - Dint - j]

The filter ``h[f]`` has eight taps and approximates a delay of ``3 + f/64`` samples, so the lane delay is ``D64/64`` samples and the nominal is 8. ``h[0]`` is a unit impulse at tap 3 (65536). The lower bound of 192 keeps ``Dint`` at 0 or more, because a smaller ``D64`` would need a sample later than ``t``. Coefficients are 18-bit signed with 1.0 = 65536, generated by ``model/fracdelay.py`` into ``rtl/common/awg_fracdelay_pkg.sv``.

Output::

    v    = clamp(z >> 12, -8192*256, 8191*256)     (8 fraction bits)
    r1   = b[16t .. 16t+7]   r2 = b[16t+8 .. 16t+15]   (unsigned, LSB first)
    dith = (v == 0) ? 0 : r1 - r2
    out  = clamp((v + dith + 128) >> 8, -8192, 8191)
    pin  = mute ? 0 : out

``t`` counts cycles from the cycle in which sample 0 enters the delay line. The dither bits ``b`` come from a Fibonacci LFSR per lane, reseeded at ``shot_start``::

    b[j] = seed_L bit j                  for j = 0..40
    b[j] = b[j-41] xor b[j-38]           for j >= 41
    seed_L = (0xA5A5A5A5 + (L + 1) * 0x100000001) mod 2^41

Only the sample ``t`` reaching the DAC differs in time from lane to lane. The latency from ``shot_start`` at the region boundary to sample ``t = 0`` at the DAC pin is the named constant ``LAT_REGION`` in ``rtl/common/awg_pkg.sv``, the same in both variants.

Calibration mode
~~~~~~~~~~~~~~~~

With ``CAL_MODE`` set, every sample uses ``ftw = CAL_FTW``, ``phase = 0``, ``amp = CAL_AMP``, ``e = 32767``, regardless of the table and the envelope memory. ``play`` and ``shot_start`` work as in a shot. The host's tables and envelopes are never written by calibration.

Sample arithmetic, variant B
----------------------------

A pair has one accumulator and one table row per step, so phase, step timing, the envelope address and ``late_half`` are as in variant A. Word ``w`` of the pair's envelope memory holds ``eI`` in 15:0 and ``eQ`` in 31:16, both Q1.15, and both are 0 when not playing. ``nco`` is the pair's ``NCO_OFFSET``.

Sine and cosine share the coarse lookup of variant A (``S``, ``C``, ``w`` as defined there)::

    s = clamp(S + ((C * w + 2^25) >> 26), -131071, 131071)
    c = clamp(C - ((S * w + 2^25) >> 26), -131071, 131071)

Complex envelope, amplitude and carrier, ``1.0 = 131072`` after the product::

    gI = (eI * amp(n)) >> 14                              (18 bits, 1.0 = 65536)
    gQ = (eQ * amp(n)) >> 14
    yI = clamp((gI * c - gQ * s + 2^15) >> 16, -131071, 131071)
    yQ = clamp((gI * s + gQ * c + 2^15) >> 16, -131071, 131071)

IQ correction. ``GI`` and ``GQ`` are the two halves of ``GAIN`` (Q2.14), ``k`` is the quadrature term of the shot::

    k  = clamp(SKEW + CAL_SKEW(late_half), -32768, 32767)   (Q1.15, early half 15:0, late half 31:16)
    q  = clamp(yQ + ((k * yI + 2^14) >> 15), -131071, 131071)
    xI = clamp((GI * yI + 2^13) >> 14, -131071, 131071)
    xQ = clamp((GQ * q + 2^13) >> 14, -131071, 131071)

Delay and output, per lane, with ``x = xI``, ``corr = DELAY_I`` and the offset ``OI`` (15:0 of ``OFFSET``) for lane ``2p``, and ``x = xQ``, ``corr = DELAY_Q`` and ``OQ`` (31:16) for lane ``2p+1``::

    z    = as variant A, with the same filter h[f] and the same D64 rule
    v    = clamp((z >> 12) + (O << 8), -8192*256, 8191*256)
    out  = as variant A from v, dither seed of the lane number (2p or 2p+1)

The offset is added on every sample, in a shot or not, so carrier leakage of the external mixer stays cancelled between shots. Mute still forces zero code. With ``k`` positive the Q lane leads by ``atan(k / 32768)``, with a gain of ``sqrt(1 + (k/32768)^2)`` that ``GQ`` can take back. In calibration mode the envelope is ``eI = 32767``, ``eQ = 0``, so lane ``2p`` plays the cosine and lane ``2p+1`` the sine of the pair's phase.

Every product is an 18 by 18 bit multiplication at most, and every intermediate that can exceed 18 bits is saturated, so no input can wrap. A pair uses 27 multipliers:

.. list-table::
   :header-rows: 1

   * - Stage
     - Multipliers
   * - first-order correction of sine and cosine
     - 2
   * - envelope times amplitude
     - 2
   * - complex modulation
     - 4
   * - quadrature term and two gains
     - 3
   * - fractional delay filters, eight taps per lane
     - 16

Where requests meet
-------------------

The host port executes one request at a time, strictly in order, so two host requests never meet inside the unit. The table gives every place where a host request meets a request or event from another source (the sequencer, the trigger, the calibration engine, a reset, the reference monitor, the ARP responder) on one address or resource, and the outcome, or says that the order is free. The last row gives the one rule for a request whose words meet different outcomes.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Requests
     - Meet at
     - Outcome
   * - table, envelope or program write against a fetch
     - table and envelope of a lane, program memory
     - They never meet. Region memory and program writes are refused ``BUSY`` from the moment arm is accepted until the sequencer is idle again, and fetches happen only in that time. A write answered ``OK`` before the arm is in the memory before step 0 is fetched.
   * - host read against a hop fetch of the same table row
     - table read port of a lane
     - Both return the stored row, and the order is free. The bus access takes the port and the fetch follows one cycle later, which the ``hop_load`` slot allows for, so the hop still lands on its sample.
   * - host read of the program against a step fetch
     - program read port
     - The step fetches go first and the host read follows them. A branch step fetches two steps (step k+1 and its target) in consecutive cycles, so a host read waits at most two cycles. Every read returns the stored step.
   * - ``hop_load`` of step k+1 against ``hop_apply`` of step k
     - shadow registers
     - They never meet. With steps of at least 32 samples the new row reaches the shadow registers after the last read of step k.
   * - calibrate against arm
     - sequencer state
     - The one executed first is accepted and the other is answered ``BUSY``.
   * - arm against a trigger
     - trigger input
     - A trigger edge counts only once ``STATE`` shows armed, which is after step 0 is in the shadow registers and the DELAYF has reached its setting. An earlier edge is ignored, and a trigger level that is already high then does not fire. An edge in the first armed cycle fires.
   * - a second trigger during the start delay or a shot
     - trigger input, symbol decoder
     - Judged in shot time by the symbol decoder (specification, Feedback branches). Outside a branch window it decides nothing and is counted in ``TRIG_MISSED``, or in ``FB_PULSES`` when it is rejected. When ``SHOTS`` asks for more shots, the next one needs an edge after ``STATE`` shows armed again, which is ``TRIG_GUARD`` (79) cycles after the last sample of the shot (see Trigger spacing in the specification). An edge inside that guard is ignored and counted in ``TRIG_MISSED``. Triggers are ignored, and not counted, while idle, arming, calibrating and in fallback.
   * - symbol against abort
     - sequencer, symbol decoder
     - Abort closes an open window without a decision and without a timeout, and ends the judging, so symbols still in the delay line are not counted. An arm in the first cycle after the abort is accepted, and the unit is armed when the guard ends.
   * - symbol against a sample-domain reset or a reference loss
     - sequencer, symbol decoder, counters
     - As abort, and the reset clears ``FB_STATUS``, ``FB_BRANCHES``, ``FB_PULSES`` and ``TRIG_MISSED``. A request in the first cycle after the reset meets the bridge as in the reset rows below. The repeat on ``trig_out`` of a slave runs through the reset, and a reference loss can cut a pulse passing through it (specification, Feedback branches, Repeat).
   * - symbol against arm
     - counters, symbol decoder
     - Arm clears the feedback counters with ``TRIG_MISSED`` and ends the judging of the last shot's edges, so a read after the arm shows only events of the new arm.
   * - symbol against the decision cycle
     - sequencer
     - A symbol whose edge lands in shot cycle ``t_{k+1} - 27`` reaches the sequencer in the decision cycle and decides. One a cycle later is outside the window and counted in ``TRIG_MISSED``, and the step times out.
   * - start edge against a symbol while armed
     - trigger input
     - With ``FEEDBACK`` clear the first edge starts the shot and is never cancelled. With it set, the first edge starts the count. A pulse that is low ``START_CONFIRM`` cycles after its edge is a symbol or a glitch, its start is cancelled before any sample or marker leaves the unit, and the unit is armed again ``TRIG_GUARD`` cycles later.
   * - calibrate or ``LOOP`` write against the guard after a shot
     - sequencer state, loopback switches
     - Calibrate is answered ``BUSY`` until the guard has ended. A ``LOOP`` write while idle in the guard is answered ``OK`` and stored, and the switches take it when the guard ends, so the last sample of the shot leaves on the setting it was played with.
   * - abort against the end of a shot
     - sequencer state
     - The order is free, abort is answered ``OK`` and the unit ends idle. If the shot ends first, ``SHOTS_DONE`` counts it and abort takes the unit from armed or idle to idle. If abort comes first, the shot stops at once, the outputs go to zero code and the markers to 0, and ``SHOTS_DONE`` does not count it.
   * - abort against the trigger-out pulse of a master
     - ``trig_out``
     - An abort during the holdoff stops it, and no pulse is sent. A pulse that has begun runs its 16 cycles, so the other units of the chain can still fire from it, while the master ignores its return because it is idle.
   * - abort against the end of a calibration
     - sequencer state, corrections
     - The order is free and the switches end on the ``LOOP`` setting. If the engine ends first with its corrections written, ``STATE`` bit 8 is set and abort finds the unit idle. If abort comes first, the engine restores the corrections it kept, the unit leaves calibrating when the engine lets go, bit 11 stays clear and bit 8 keeps its value.
   * - host region read against an engine request
     - region bus
     - The host access takes the bus in its execute cycle and the engine's request waits one cycle. Reads come back in the fixed region latency, and each answer goes to its own reader in request order, so a host read is answered within a few cycles at any point of a calibration. Host region writes are refused ``BUSY`` while calibrating and never meet the engine's writes. A host read of a register the engine writes returns either value.
   * - host write of a correction against the engine's write of it
     - ``DELAY``, ``DELAY_Q``, ``NCO_OFFSET``, ``CAL_SKEW``, ``CAL_FTW``, ``CAL_AMP``, ``CAL_MODE``
     - They never meet, because the host's write is refused ``BUSY`` while calibrating and the engine writes only then. The engine writes back ``DELAY``, ``DELAY_Q``, ``NCO_OFFSET`` and ``CAL_SKEW`` after an abort or a failed check. ``CAL_FTW`` and ``CAL_AMP`` keep the engine's last values, and ``CAL_MODE`` ends 0. After a calibration that wrote its corrections, a host write of ``DELAY``, ``DELAY_Q``, ``NCO_OFFSET`` or ``CAL_SKEW`` replaces the engine's value and clears ``STATE`` bit 8.
   * - memory or setting write against a sample-domain reset
     - bridge and register block
     - A request that reaches the bridge while the sample domain is in reset, or before the bridge has reopened after it, is answered ``RESET`` and has no effect. A write takes effect and is answered in the cycle after its execute cycle, which is the cycle in which the region's boundary register takes a region write. ``rst_sample`` changes only on a ``clk_sample`` edge and the register block, the region and the settings take it on the same edge, so a reset before that edge stops the write and its answer together and the bridge answers ``RESET``. A request of the reset reaches ``rst_sample`` on the second or third edge after it, and a write answered before then takes effect. An answer sent before the reset reaches the host unchanged, because the bridge takes answers for ``BRIDGE_DRAIN_CYCLES`` (4) ``clk_ctrl`` cycles after it sees the reset before it answers the rest ``RESET``. A write answered ``OK`` keeps its effect, except that the reset clears ``DELAY`` (``DELAY_I``), ``DELAY_Q``, ``NCO_OFFSET``, ``CAL_SKEW``, ``CAL_FTW``, ``CAL_AMP`` and ``CAL_MODE``.
   * - request against the ``REGION_ID`` read after a sample-domain reset
     - register block
     - The register block reads ``REGION_ID`` first and takes no request from the bridge until it has the answer, so ``ID`` and the engine's ``variant`` always show the region in place.
   * - ``CMD`` 4 against any later request
     - bridge
     - ``CMD`` 4 is answered ``RESET``, resets the sample domain and is not counted in ``EXECUTED``. Requests that follow meet the sample-domain reset as above.
   * - ``CMD`` 4 against a calibration
     - corrections, region bus
     - ``CMD`` 4 is carried out while calibrating. The engine stops with the reset, without writing back the values it kept, and the reset clears the corrections and ``CAL_MODE``. The unit ends idle with both calibration bits of ``STATE`` clear and the switches on the ``LOOP`` setting.
   * - bridge request against a ``clk_ctrl`` reset
     - bridge
     - The request in progress gets no answer. A command the sample side has taken is carried out and its answer is discarded, and one it has not taken is discarded. Until the bridge is empty and released, requests of the new session are answered ``RESET``. The host learns from ``EXECUTED`` whether its old request took effect.
   * - burst write cut by a reset
     - the memory being written
     - A ``clk_ctrl`` reset leaves the words already executed written and the rest unwritten, with no answer. A sample-domain reset does the same, and the burst is answered ``RESET``. A ``clk_rx`` reset in the request frame drops the frame and nothing is written. A ``clk_tx`` reset in the answer leaves the burst written once, and a retransmission gets the stored answer. ``EXECUTED`` moves only for a burst that completed, so the host re-issues a cut burst whole, which writes the same words again.
   * - reference loss against arm
     - sequencer state
     - An arm accepted before the loss is undone by the sample-domain reset and the unit ends in fallback. An arm that meets the hold is answered ``RESET``, and one after it ``FALLBACK``.
   * - reference loss against a calibration
     - corrections, sequencer state
     - As ``CMD`` 4 against a calibration, except that the unit ends in fallback.
   * - reference loss against a shot
     - outputs
     - The shot is aborted by the sample-domain reset, the outputs go to zero code, ``SHOTS_DONE`` is cleared and the unit ends in fallback with calibration stale. A loss of lock of the reference PLL requests the reset at once. A loss of reference edges alone takes effect after the 400 ns timeout, and until then the shot plays on the PLL's own output. The PLL runs on without input through the hold, so the reset rises on its edges and the DAC pins and markers are at zero code within 700 ns of the last reference edge, before the DCSC switches.
   * - ``CLK_CMD`` against a new reference loss
     - clock controller
     - The clock controller answers ``CLK_CMD`` in the cycle after it sees the command, from the condition that starts the return (fallback with lock held 1 ms), so ``OK`` always means that the return has begun. A loss during the hold before the switch lifts the hold and leaves the unit in fallback on the crystal. A loss after the switch turns the DCSC back at once, which is safe because the sample domain has been held since the hold began, holds it for 17 more cycles and releases it in fallback. The reference PLL is reset one cycle after the DCSC has left it. Requests that need the bridge during the hold of a return are answered ``RESET``. The host confirms a return by ``CLK_STATUS`` bit 2.
   * - ``MDIO_CMD`` write against a frame in progress
     - MDIO
     - The write waits until the frame has ended and then starts its own, so no frame is cut and none is lost. It is answered ``OK`` in the cycle its frame starts, and every request behind it waits as well (30.7 us at most). ``MDIO_STATUS`` read during a frame shows bit 16 set and the data of the frame before.
   * - ARP reply against a response
     - RGMII transmitter
     - Frames are sent whole, one after the other. When both are waiting, the ARP reply goes first.
   * - ICMP echo request against a request or an ARP request
     - command engine, RGMII transmitter
     - The echo request takes its place in the request FIFO and is answered in order with the requests around it, so an echo reply leaves after the responses to earlier requests and before those to later ones. An ARP reply waiting at the same time goes first.
   * - burst write that covers ``CMD``
     - command engine
     - Answered ``FORMAT`` before any word is written. Nothing is executed, ``EXECUTED`` does not move and the sequence does not advance.
   * - ``ADC_OVERRANGE`` write against an overrange sample
     - sticky overrange bits
     - A sample in the cycle of the write sets the bit again, so the bit reads 1 after the write.
   * - status read against the bridge hold
     - bridge
     - Answered ``RESET`` with five data words, and the sequence advances. ``CLK_STATUS`` and ``SESSION`` carry their values, and ``STATE``, ``SHOTS_DONE`` and ``EXECUTED`` read 0. A read of ``CLK_STATUS`` alone never waits for the bridge and is answered ``OK``.
   * - ``TRIG_CTRL`` write against the DELAYF stepping
     - DELAYF
     - ``TRIG_CTRL`` is refused ``BUSY`` while arming, armed, playing or calibrating. The cell is stepped only while idle, arming or in fallback, and arm completes only once it has reached the setting.
   * - ``LOOP`` write against calibration
     - loopback switches
     - Refused ``BUSY`` while calibrating, as in every busy state. On leaving the calibrating state the switches follow the ``LOOP`` setting again. The calibrating state is never entered during the guard after a shot.
   * - read of ``TRIG_MISSED`` or ``SHOTS_DONE`` against arm and the trigger
     - the two counters
     - Arm clears both counters in the cycle after it is accepted, and the unit cannot be armed before that cycle, so a read after the arm shows only events of the new arm and a read before it the count of the old one. An edge or shot end in the execute cycle of a read shows in the next read.
   * - flash command against a ``clk_ctrl`` reset
     - flash controller, flash
     - The transfer in progress is cut, ``flash_cs_n`` rises in the first cycle of the reset, and the command gets no completion. A program or erase already inside the flash runs on. After the reset the controller waits for an idle flash and refuses commands ``BUSY`` meanwhile. ``FLASH_STATUS`` bits 1 to 3 read 0. The host finds the outcome by reading the page back or by a CRC, and repeats the command.
   * - flash command against a sample-domain reset, a reference loss or a shot
     - none
     - They never meet. The flash controller runs in ``clk_ctrl`` from the crystal PLL, so commands other than reload are carried out while the unit arms, plays, calibrates, resets its sample domain or falls back. Reload is refused ``BUSY`` while arming, armed, playing or calibrating, and accepted in fallback and during a sample-domain reset, which leaves the sequencer idle or in fallback.
   * - flash command against a second command
     - flash controller
     - The second is answered ``BUSY`` and clears the unlock. ``FLASH_ADDR`` and ``FLASH_LENGTH`` writes are answered ``BUSY`` while a command runs, so the running command keeps its operands.
   * - retransmitted flash command
     - command engine
     - Answered from the stored response and never carried out twice, as every request.
   * - page buffer access against a running buffer command
     - page buffer
     - Answered ``BUSY`` from the acceptance of a read page or program page until the buffer is filled or shifted out. A burst write stops at its first refused word (last row). An access in the first cycle after the lock ends is carried out, so a buffer refilled after a program was accepted never overwrites bytes still to be shifted, and a read after a page read returns the new page.
   * - the load against traffic
     - receiver, transmitter, command engine
     - Frames and ARP requests that arrive during the load are not taken, because ``rst_rx`` is held, and are not counted. The first frame that starts after the load is answered at the stored addresses. The host retransmits.
   * - the load against a ``clk_ctrl`` reset
     - flash controller, register bus
     - The load starts again from the idle wait, and the settings are written again in full, so no setting is lost. A settings write that meets the bridge hold is answered ``RESET`` and sent again.
   * - the load against a loss of lock of the crystal PLL
     - every domain
     - A power-on reset of ``clk_ctrl``, which clears the settings and runs the load again.
   * - reload against a flash command, a shot or calibration
     - flash controller, sequencer state
     - Answered ``BUSY``, and the unlock is cleared.
   * - reload against a retransmission or a later request
     - command engine
     - The engine takes no request after it answers a reload, so neither is answered. After the reconfiguration the unit answers in session 1.
   * - reload against a ``clk_ctrl`` reset
     - command engine, ``reload_n``
     - The reload is carried out. The engine takes no request after the reset, the answer is lost if the reset cut it, and ``reload_n`` falls ``RELOAD_DELAY`` after the answer or after the reset. A host that met the reset gets no answer, retransmits after the reconfiguration and is answered ``SEQ`` or ``SESSION`` in session 1. A loss of lock of the crystal PLL instead clears the reload with everything else, which leaves the unit in session 1 as a reconfiguration would.
   * - reload against a sample-domain reset or a reference loss
     - none
     - They never meet once the reload is accepted, because the device configures again whatever the sample domain does.
   * - word of a read or burst write that is refused
     - command engine
     - A read or burst write stops at the first word that is not answered ``OK``. The answer carries that word's status, a read returns the words before it, and a burst write leaves the words before it written and is not counted in ``EXECUTED``. A status request reads all five words whatever their status.
