Host protocol model
===================

The command engine in ``clk_ctrl`` executes host requests one at a time, in sequence order, and answers a repeat of the last request from its stored response. A ``clk_ctrl`` reset starts a new session while the sample domain, which carries out writes, arm and calibrate, keeps running. We checked these rules with a Murphi model (``model/murphi/host_replay.m``) before writing the RTL. ``model/murphi/run.sh`` builds it with rumur, checks it, and then checks nineteen copies of it with a planted fault each. ``make model`` runs it outside CI.

The model found two faults in the rules of the Interface note (Host link, Replay and session rules). A refusal does not say which request it refuses, so a host can take a stale answer for a fresh one. And nothing the host can read tells it whether the request it left in the old session took effect. The rules below fix both, and the model passes with them.

The model
---------

The model has five parts.

- The command engine holds the session ``S``, the expected sequence ``E`` and the stored response. It takes one request at a time. A request that needs the bridge waits there until the sample side answers.
- The bridge holds at most one command and one completion, and a ``hold`` flag that a ``clk_ctrl`` reset raises.
- The sample domain holds the sequencer state (idle, armed, calibrating), one setting register (``SHOTS``) and the ``EXECUTED`` counter. Shots and calibrations finish on their own at any time.
- The host runs a fixed script of four requests, a write of 1 to ``SHOTS``, an arm, a calibrate and a write of 2 to ``SHOTS``. It starts with a probe in session 0, keeps one request outstanding and retransmits at any time.
- The network holds a few datagrams each way. It can lose, duplicate and reorder them.

A ``clk_ctrl`` reset can fire in any state. It increments the session (skipping 0), clears ``E`` and the stored response, drops the request in progress and raises the hold. A command that the sample side has started still takes effect during the hold, and its completion is discarded. A command it has not started is discarded. The hold ends once the bridge is empty.

.. list-table:: Model sizes
   :header-rows: 1

   * - Constant
     - Value
     - Real unit
   * - ``SESSIONS``
     - 3 (sessions 1 to 3)
     - 65,535
   * - ``SEQUENCES``
     - 4
     - 65,536
   * - ``SLOTS``
     - 2 each way
     - unbounded
   * - ``INTENTS``
     - 4
     - unbounded
   * - ``COUNTS``
     - 4
     - 65,536

Four sequence numbers keep a stale ``E-2`` apart from ``E-1``, ``E`` and ``E+1``, and three sessions let the unit run two resets ahead of the host, which the first fault below needs. Fields that a message or register does not use are undefined, so empty slots and unused payloads do not multiply the states. The two network slots are a scalarset, so their order does not count either.

Properties
----------

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Fails when
   * - request executed twice
     - assertion at the sample side
     - one host request takes effect a second time
   * - request executed out of host order
     - assertion at the sample side
     - a request takes effect while the host is on another one
   * - host believes a request done that never took effect
     - assertion at the host
     - the host counts a request done that has not taken effect
   * - host believes a request refused that took effect
     - assertion at the host
     - BUSY or RESET answers a request that has taken effect
   * - host re-issues a request that took effect
     - assertion at the host
     - the status read says no while the request has taken effect
   * - register holds the last write the host saw done
     - invariant
     - ``SHOTS`` differs from the last write the host counted done
   * - bridge completion without a request
     - invariant
     - a completion reaches an engine that is not waiting for one
   * - unexpected answers
     - error at the host
     - the probe gets anything but SESSION, an answer carries another opcode, a SESSION answer names the host's own session, SEQ answers the outstanding request, status is refused, or ``EXECUTED`` moves by more than one
   * - host finishes its script
     - liveness
     - some reachable state cannot reach the end of the script
   * - deadlock
     - rumur default (stuttering)
     - a state has no transition that changes it

rumur checks liveness as "from every reachable state some path reaches the property". On a finite graph this means the host finishes under any schedule that takes every transition enabled infinitely often, which includes fair delivery. It does not cover a network that loses every datagram or a reset that fires forever.

Eight cover properties make sure the collisions of interest are reached. Each is an error if no state hits it.

.. list-table:: Cover hits
   :header-rows: 1

   * - Cover
     - States
   * - write done by the sample domain during the hold
     - 27,096
   * - host recovers an arm that took effect
     - 97,296
   * - host recovers an arm that never arrived
     - 61,644
   * - calibrate retransmitted while calibrating
     - 2,412
   * - calibrate refused busy
     - 25,944
   * - request of an old session in flight after the host moved on
     - 555,552
   * - session number wrapped
     - 206,584
   * - sequence number wrapped
     - 115,518

Results
-------

We ran rumur 2025.02.02 with its C compiled by ``cc -O2 -mcx16`` on 15 threads. Each run is limited to 300 s by ``timeout``. The planted faults run on one thread, so their breadth-first search gives the same shortest counterexample on every run.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - first version, contract header
     - 121,472
     - 684,758
     - 0.2 s
     - answer carries another opcode
   * - echoed header, first reset guard
     - 7,324,409
     - 53,388,493
     - 13 s
     - deadlock, a fault of the model (the guard also stopped resets once the host had finished)
   * - echoed header, all responses kept
     - over 137,000,000
     - not reported
     - 300 s
     - timed out, cut down
   * - echoed header, stale responses dropped (final)
     - 1,519,236
     - 12,440,628
     - 35 to 39 s
     - no error, every cover hit, liveness proved

The state size is 161 bits. The search itself takes about 5 s of the final run and the liveness proof the rest. The whole of ``run.sh`` takes about four minutes.

To bring the model under five minutes we drop at once every response that does not answer the host's outstanding request. The host ignores such a response in any case. Its session and sequence can only come back after a wrap, which the lifetime assumption below excludes.

Findings
--------

Stale refusals
~~~~~~~~~~~~~~

With the header of the Interface note, a SESSION answer carries the unit's session and a SEQ answer the expected sequence, in place of the request's own numbers. In the first counterexample the host probes twice and the unit resets twice, so two SESSION answers for sessions 1 and 2 are in flight. The host adopts session 3 and writes at sequence 1. Then the stale answer of session 1 arrives and the host adopts session 1. A late SESSION answer for session 3 with expected sequence 1 follows, and the host adopts that too. The OK of its own write at (3, 1) now arrives while it waits for a status read at (3, 1). Here the opcode gave it away. With the same opcode the host would have taken the answer of one request for another.

A host cannot order sessions after a wrap, so it cannot tell a stale refusal from a fresh one by its numbers. We therefore echo the request's session and sequence in every header. The host drops any answer whose header does not name its outstanding request. With this rule a SEQ answer to the outstanding request never occurs, and the model treats one as an error.

Requests in doubt after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write, arm or calibrate that is in the bridge when ``clk_ctrl`` resets can still take effect in the sample domain. The new session does not know this. ``STATE`` and ``SHOTS_DONE`` cannot settle it, because the shot can play or the calibration can finish before the host reads them. An armed shot that has played looks the same as an arm that never arrived. A read-back of a write only helps when the old value differed.

We add the counter ``EXECUTED`` in ``clk_sample``. It counts the requests that took effect and is not cleared by either domain reset. The host keeps its own count. After a SESSION answer it reads status first. One more than its count means the request left in the old session took effect, and an equal count means it did not. The planted fault ``host_skips_status`` shows what happens without this step. A write is in the bridge at the reset and the sample side completes it during the hold. The host re-issues it in the new session and gets RESET, so it believes the write never took effect. Had the hold ended first, the write would have executed twice. With an arm in place of the write, the same steps would arm the unit twice for one arm request.

A retransmitted arm or write therefore cannot execute twice across a ``clk_ctrl`` reset, given the rules below. The hold must wait for a started command and drop its completion (faults ``bridge_released_early`` and ``old_completion_kept``), and the host must read ``EXECUTED`` before it re-issues (fault ``host_skips_status``).

Session and sequence wrap
~~~~~~~~~~~~~~~~~~~~~~~~~

An old-session duplicate can be confused after the session counter wraps. In the trace of fault ``no_datagram_lifetime`` a write sent at (2, 0) is still in flight when the unit has gone round from session 2 through 3 and 1 back to 2. The host adopts the new session 2 and sends its status read at (2, 0). The old write arrives first and takes sequence 0 in its place. Nothing in the datagram tells the two apart, so the rules can only hold if no datagram outlives 65,535 ``clk_ctrl`` resets or 65,536 requests of one session. The host session must not outlive 65,535 resets either, or a retransmission of a request that took effect in the first use of that session would execute again. The model encodes these assumptions by discarding datagrams whose numbers are being reused and by holding the reset back while it would bring the unit round to the host's own session.

Smaller decisions
~~~~~~~~~~~~~~~~~

- A request that arrives while another is executing waits in the receive buffer. When the buffer is full it is lost like any other datagram.
- The engine checks the session first, then the sequence, then whether the bridge holds.
- A request that needs the bridge while it holds is answered RESET. The answer is stored and ``E`` advances, as the status table says.
- Status crosses the bridge, so it is answered RESET during the hold.
- BUSY and RESET do not count in ``EXECUTED``. The host re-issues after RESET and moves on after BUSY.
- Arm and calibrate are answered when accepted. A retransmitted calibrate while calibrating gets the stored OK, and only a new calibrate gets BUSY, which closes the case of a calibration that outlasts the host's timeout.

Rules checked
-------------

The model checks the rules below. The unit's side of them is part of the Interface note (Host link, Response, Replay and session rules, and Shell registers), and the host's side is given only here.

Response header.
   Fields 2 and 4 carry the session and sequence of the request that is answered, whatever the status code. A ``SEQ`` or ``SESSION`` answer has a count of 1 and one data word with the unit's session in bits 31:16 and its expected sequence in bits 15:0.

Status.
   Opcode ``0x13`` reads ``STATE``, ``SHOTS_DONE``, ``CLK_STATUS``, ``SESSION`` and ``EXECUTED`` as five data words. While the bridge holds, status is answered ``RESET``.

``EXECUTED``.
   Shell register ``0x00003``, read only. Bits 15:0 count, modulo 2^16, the requests that crossed the bridge and were answered ``OK`` with a write (write, burst write, arm, abort, calibrate). The count is incremented in the ``clk_sample`` cycle in which the last word of the request takes effect. Only power-on clears it. A burst cut short by a reset leaves it unchanged, so the host re-issues the whole burst.

Replay and session rules.
   - The engine checks a request's session, then its sequence, then the bridge.
   - A request with a session other than ``S`` is answered ``SESSION``.
   - A request with sequence ``E`` is executed, its response stored and sent, and ``E`` becomes ``E+1`` modulo 2^16. If it needs the bridge while the bridge holds, it is answered ``RESET`` in the same way.
   - A request with sequence ``E-1``, once a request of session ``S`` has been answered, gets the stored response again and is not executed.
   - Any other sequence is answered ``SEQ``.
   - Power-on sets ``S`` to 1. Every ``clk_ctrl`` reset increments ``S`` (skipping 0), sets ``E`` to 0 with no stored response, and holds the bridge. A command the sample side has started is carried out as far as its words reached the bridge, and its completion is discarded. A command it has not started is discarded. The bridge is released when it is empty, and no request of the new session crosses it before then.
   - Arm and calibrate are answered when accepted. Their completion is read from ``STATE``.

Host rules.
   - A host keeps at most one request outstanding and ignores every answer whose header does not name that request.
   - A host starts with any request in session 0. It takes ``S`` and ``E`` from the ``SESSION`` answer and reads status first to learn ``EXECUTED``.
   - After a ``SESSION`` answer to its outstanding request the host takes ``S`` and ``E`` from the data word and sends status as its first request. If ``EXECUTED`` is one more than the count it holds, the request left in the old session took effect. If the two are equal, the host re-issues that request with a new sequence number. Any other difference is an error.
   - The host never sends a request of an older session again.
   - After ``RESET`` the host re-issues the request with the next sequence number. After ``BUSY`` the request had no effect.
   - A ``SEQ`` answer to the outstanding request is a host error.

Lifetime.
   The rules hold while no datagram outlives 65,535 ``clk_ctrl`` resets or 65,536 requests of one session, and while a host does not keep a session across 65,535 resets without an answer.

No pipeline model
-----------------

A second, cycle-level model is needed only where a pipeline reads the replay state and writes it later while another request can start. The engine reads ``S`` and ``E`` when it takes a request and writes ``E`` and the stored response when it answers, and no other request starts in between. A ``clk_ctrl`` reset is the only other writer. It resets the engine registers and the request in progress together, so no late write can follow it. ``EXECUTED`` and the sequencer state are read and written in one ``clk_sample`` cycle per command. We therefore wrote no pipeline model. One becomes necessary if the engine ever accepts a request while another is in the bridge, or keeps ``E`` or the stored response in a memory with a read and a write in different cycles.

Not modelled
------------

- Read, burst write and abort requests. A read repeats without harm, and abort behaves like arm. A burst cut short by a reset has written only some of its words and leaves ``EXECUTED`` unchanged, so the host re-issues all of it and writes the same words again.
- ``FORMAT``, ``ADDR`` and ``FALLBACK`` answers, the fallback state, and control-space requests that never cross the bridge. A write to ``CLK_CMD`` that is in doubt can be re-issued, because a second one is refused ``FALLBACK`` without effect. A burst write that covers ``CMD`` is one of the ``FORMAT`` answers. It is refused in the format check, before the session and sequence checks, so none of its words reaches the bridge.
- ICMP echo requests. They pass through the engine in order with the requests, but they never cross the bridge and neither read nor write ``S``, ``E``, the stored response or ``EXECUTED``.
- A ``clk_sample`` reset. It keeps ``EXECUTED``, so the host's count stays valid.
- More than one host. The replay rules assume a single host.
- Time. The retransmit timer may fire at any moment, which covers every timeout.
- The playing state, which the model merges with armed.

Planted faults
--------------

``run.sh`` changes one line in a copy of the model for each fault. A fault counts as caught only if the verifier exits with an error and names the expected property. Every property and error check of the model, and the cover check, is the catch of at least one fault.

.. list-table::
   :header-rows: 1

   * - Fault
     - Change
     - Caught as
     - States
   * - ``probe_executed``
     - the session check is dropped
     - unexpected answer to the probe
     - 28
   * - ``no_session_check``
     - requests of any session but 0 are taken
     - SEQ answer to the outstanding request
     - 1,327
   * - ``reset_keeps_session``
     - a reset clears ``E`` but keeps ``S``
     - SEQ answer to the outstanding request
     - 209
   * - ``repeat_executes``
     - a repeat of ``E-1`` executes again
     - SEQ answer to the outstanding request
     - 2,000
   * - ``repeat_write_executes``
     - a repeated write executes again without moving ``E``
     - request executed twice
     - 4,929
   * - ``stale_number_taken``
     - a write or command numbered ``E-2`` is taken as new
     - request executed out of host order
     - 23,816
   * - ``session_answer_names_request``
     - a SESSION answer carries the request's session in place of the unit's
     - SESSION answer names the host's own session
     - 69
   * - ``bridge_released_early``
     - the hold ends with a command still in the bridge
     - bridge completion without a request
     - 384
   * - ``old_completion_kept``
     - the completion of a command from before the reset is kept
     - bridge completion without a request
     - 244
   * - ``hold_never_released``
     - the hold never ends
     - liveness, host finishes its script
     - 201,479
   * - ``status_refused_busy``
     - status is refused BUSY while armed or calibrating
     - unexpected answer to a status read
     - 67,656
   * - ``write_data_lost``
     - a write stores 1 whatever its data
     - register holds the last write the host saw done
     - 118,153
   * - ``busy_counted``
     - a BUSY answer also counts in ``EXECUTED``
     - host believes a request done that never took effect
     - 169,421
   * - ``arm_not_counted``
     - only writes count in ``EXECUTED``
     - host re-issues a request that took effect
     - 67,649
   * - ``executed_counts_two``
     - ``EXECUTED`` steps by two
     - EXECUTED moved by more than one request
     - 23,548
   * - ``host_skips_status``
     - the host re-issues after a SESSION answer without reading status
     - host believes a request refused that took effect
     - 11,291
   * - ``no_datagram_lifetime``
     - datagrams survive a session wrap
     - answer carries another opcode
     - 333,568
   * - ``shots_never_done``
     - a shot never ends
     - cover "calibrate retransmitted while calibrating" not hit
     - 540,744
   * - ``resets_stop_at_end``
     - resets stay blocked once the host has finished
     - deadlock
     - 227,515

Host-level test cases
---------------------

Each counterexample and each collision above is kept as a host-level case in ``tests/cases/replay_*.json``, for the top-level testbench to replay. A case is a JSON object with a ``title`` and a list of ``steps``, applied in order from power-on. The testbench plays the host and the network, so a datagram is sent only when a ``deliver`` step names it, and the order of those steps is the arrival order. A datagram that is never delivered is lost.

.. list-table:: Step keys
   :header-rows: 1

   * - Key
     - Meaning
   * - ``send``
     - builds a datagram with this id from ``session``, ``seq``, ``op`` (``write``, ``arm``, ``calibrate``, ``status``) and, for a write, ``address`` and ``data``
   * - ``copy``, ``as``
     - the network duplicates datagram ``copy`` under the id ``as``
   * - ``deliver``
     - the datagram reaches the unit
   * - ``reset``
     - the clock domain whose reset is pulsed (``clk_ctrl``)
   * - ``after``
     - with ``reset``, the event the pulse waits for, ``accepted:id`` (the engine has taken the request and nothing has reached the bridge) or ``executed:id`` (the sample side has taken effect)
   * - ``repeat``
     - with ``reset``, the number of pulses
   * - ``hold``
     - ``keep`` with ``reset`` stops ``clk_sample`` after the pulse so the bridge stays held, and a later step ``hold: release`` restarts it
   * - ``shots_done``
     - the testbench fires triggers until the armed shot has played and ``STATE`` is idle
   * - ``expect``
     - the next answer from the unit answers this datagram. Its header carries the datagram's session and sequence and its ``result``. ``unit_session`` and ``expected`` are the data word of a SESSION or SEQ answer, and ``words`` gives status words by register name
   * - ``same_as``
     - with ``expect``, the answer is a byte-for-byte copy of the answer to the named datagram
   * - ``lost``
     - with ``expect``, the network drops the answer after it is checked
   * - ``check``
     - register values by name, read after the step
   * - ``effects``
     - the number of times each datagram took effect in ``clk_sample``, counted by a monitor on the sample side of the bridge

Writes go to ``SHOTS`` (``0x00008``). Power-on starts the unit at session 1 with ``EXECUTED`` at 0.

.. list-table:: Cases
   :header-rows: 1

   * - Case
     - Source
   * - ``replay_write_done_in_hold``
     - fault ``host_skips_status``, with the host reading status as it must
   * - ``replay_write_reissued_gets_reset``
     - fault ``host_skips_status`` as found, the re-issue answered RESET
   * - ``replay_arm_lost_at_reset``
     - cover "host recovers an arm that never arrived"
   * - ``replay_arm_done_shot_played``
     - cover "host recovers an arm that took effect", shot played before the status read
   * - ``replay_calibrate_retransmitted``
     - covers "calibrate retransmitted while calibrating" and "calibrate refused busy"
   * - ``replay_old_session_duplicate``
     - cover "request of an old session in flight after the host moved on"
   * - ``replay_stale_session_answer``
     - the first counterexample, with the echoed header
   * - ``replay_sequence_refused_and_repeated``
     - the ``E-1`` and ``SEQ`` rules, fault ``repeat_executes``
   * - ``replay_session_wraps``
     - fault ``no_datagram_lifetime``, the counter coming round to 1

Echo requests
-------------

ICMP echo requests are answered by the command engine, so the request FIFO is the only queue and an echo reply leaves in its place among the responses. The ARP responder keeps its own FIFO into ``clk_tx``, and the transmitter serves it first. An echo changes nothing that the model above holds, so the rules checked there are not affected.

The receive filter takes an echo request (type 8, code 0) to the unit's MAC and IPv4 address with the same IPv4 checks as a request, and with an IPv4 total length of 28 to 1,068 bytes. It writes the frame into the request FIFO in the layout of a request. Bit 34 of the FIFO word marks the first word of an echo request.

.. list-table:: Request FIFO words
   :header-rows: 1

   * - Word
     - UDP request
     - Echo request
   * - 0 (first)
     - source port, payload bytes
     - identifier, data bytes
   * - 1
     - source IPv4 address
     - source IPv4 address
   * - 2, 3
     - source MAC, then 16 bits of 0
     - source MAC, then the sequence number
   * - 4 and on
     - payload
     - data
   * - trailer
     - good or bad
     - good or bad, with the checksum field in bits 31:16 and the folded sum of identifier, sequence and data in bits 15:0

The engine keeps data words 0 to 3 in its request field registers and the next 256 in the lower half of its buffer, the half that holds request data. The upper half keeps the stored response through an echo. This gives 1,040 data bytes, so ``ICMP_MAX_BYTES`` is 8 + 1,040 = 1,048, the same as the largest request datagram. Data of one to three bytes ends while the header words are still being written, so the filter holds that word and writes it at byte 45.

The engine checks the ICMP sum from the trailer. The folded data sum, the checksum field and the type word ``0x0800`` must fold to ``0xFFFF``. A failed sum drops the request and counts it in ``RX_ERRORS``, and an answered echo counts in ``RX_FRAMES``. The reply checksum is the complement of the folded data sum, which is the checksum computed afresh over the reply. An all-zero message therefore gets ``0xFFFF``, and a nonzero one whose words sum to ``0xFFFF`` gets ``0x0000``.

The engine sends the reply as a response whose data words are the echo data, with one more word after the first, tagged as the echo word, that holds the reply checksum and the sequence number. The transmitter writes protocol 1 in the IPv4 header and the ICMP header where a response has its UDP header. The IPv4 header is otherwise that of a response (identification 0, DF set, TTL 64).

.. list-table:: ICMP frames to the unit's MAC
   :header-rows: 1

   * - Frame
     - Outcome
   * - echo request of 8 to 1,048 bytes with a sound header and ICMP sum
     - answered, ``RX_FRAMES``
   * - echo request with a bad ICMP sum, FCS or length, a bad IPv4 header checksum, a fragment, or an IPv4 length under 28 or over 1,500
     - dropped, ``RX_ERRORS``
   * - any ICMP frame with IPv4 options
     - dropped, ``RX_ERRORS``
   * - echo request over 1,048 bytes with a sound IPv4 header
     - dropped, ``RX_OTHER``
   * - other type or a nonzero code, or another IPv4 address
     - dropped, ``RX_OTHER``
   * - echo request that meets a full request FIFO
     - dropped, ``RX_ERRORS``
