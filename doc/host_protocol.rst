Host protocol model
===================

The command engine in ``clk_ctrl`` executes host requests one at a time, in sequence order, and answers a repeat of the last request from its stored response. A ``clk_ctrl`` reset starts a new session while the sample domain, which carries out writes, arm and calibrate, keeps running. A reload of the configuration flash is a power-on, so it starts the session numbers again from 1. We checked these rules with a Murphi model (``model/murphi/host_replay.m``) before writing the RTL, the reload included. ``model/murphi/run.sh`` builds it with rumur, checks it, and then checks twenty-five copies of it with a planted fault each. ``make model`` runs it outside CI, and ``MURPHI_THREADS`` sets the verifier's threads (all cores by default).

The model found two faults in the rules of the Interface note (Host link, Replay and session rules). A refusal does not say which request it refuses, so a host can take a stale answer for a fresh one. And nothing the host can read tells it whether the request it left in the old session took effect. The rules below fix both, and the model passes with them. With the reload added, the model found two more faults in the host's side of the reload rules, both caused by copies of the reload that arrive after the unit has configured again.

The model
---------

The model has five parts.

- The command engine holds the session ``S``, the expected sequence ``E``, the stored response and the unlock. It takes one request at a time. A request that needs the bridge waits there until the sample side answers. The unlock write and the reload are control-space requests and never cross the bridge.
- The bridge holds at most one command and one completion, and a ``hold`` flag that a ``clk_ctrl`` reset raises.
- The sample domain holds the sequencer state (idle, armed, calibrating), one setting register (``SHOTS``) and the ``EXECUTED`` counter. Shots and calibrations finish on their own at any time.
- The host runs a fixed script of six requests: a write of 1 to ``SHOTS``, an arm, a calibrate, the unlock write, a reload and a write of 2 to ``SHOTS``. It starts with a probe in session 0, keeps one request outstanding and retransmits at any time.
- The network holds a few datagrams each way. It can lose, duplicate and reorder them.

A ``clk_ctrl`` reset can fire in any state. It increments the session (skipping 0), clears ``E``, the stored response and the unlock, drops the request in progress and raises the hold. A command that the sample side has started still takes effect during the hold, and its completion is discarded. A command it has not started is discarded. The hold ends once the bridge is empty.

The unlock write sets the unlock. A reload with sequence ``E`` clears it and is accepted only if it was set and the sequencer is idle. Otherwise it is refused, ``ADDR`` without the unlock and ``BUSY`` while armed or calibrating. An accepted reload is answered ``OK`` at once, and the engine then takes no request. The reconfiguration can follow at any later time, a ``clk_ctrl`` reset in between included. It is a power-on of the unit: session 1, ``E`` = 0, no stored response, no unlock, an empty bridge, the sequencer idle, ``SHOTS`` at its power-on value and ``EXECUTED`` at 0. The network is empty afterwards, because the link is down while the device configures.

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
     - 6
     - unbounded
   * - ``COUNTS``
     - 4
     - 65,536

Four sequence numbers keep a stale ``E-2`` apart from ``E-1``, ``E`` and ``E+1``, and three sessions let the unit run two resets ahead of the host, which the first fault below needs. Fields that a message or register does not use are undefined, so empty slots and unused payloads do not multiply the states. The two network slots are a scalarset, so their order does not count either.

The checker counts the reconfigurations (0 or 1, as the script holds one reload) and tags every datagram with the one it was sent in. The host never reads the tag. It lets the wrap assumption below apply within one power-on only, and it gives the properties on the host's sessions.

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
   * - answer from another power-on taken in the session
     - assertion at the host
     - the host takes an answer that the unit gave in a power-on other than the one its session belongs to
   * - answer from before the reload starts the new session
     - assertion at the host
     - after the ``OK`` of a reload, the host adopts a session from a unit that has not configured again
   * - EXECUTED compared across a reload
     - assertion at the host
     - the host compares an ``EXECUTED`` read after a reload with a count it learned before
   * - unexpected answers
     - error at the host
     - the probe gets anything but SESSION, an answer carries another opcode, a SESSION answer names the host's own session, SEQ answers an outstanding request other than a reload or answers a reload from the same power-on, status is refused, or ``EXECUTED`` moves by more than one
   * - host finishes its script
     - liveness
     - some reachable state cannot reach the end of the script
   * - deadlock
     - rumur default (stuttering)
     - a state has no transition that changes it

rumur checks liveness as "from every reachable state some path reaches the property". On a finite graph this means the host finishes under any schedule that takes every transition enabled infinitely often, which includes fair delivery. It does not cover a network that loses every datagram or a reset that fires forever.

Twelve cover properties make sure the collisions of interest are reached. Each is an error if no state hits it.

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
     - 2,340
   * - calibrate refused busy
     - 25,944
   * - request of an old session in flight after the host moved on
     - 1,290,258
   * - session number wrapped
     - 444,620
   * - sequence number wrapped
     - 226,218
   * - ``clk_ctrl`` reset while a reload is pending
     - 6,726
   * - reload refused busy
     - 44,124
   * - reload retransmitted after the reconfiguration answered SEQ
     - 1,188
   * - reload retransmitted after the reconfiguration answered SESSION
     - 1,332

Results
-------

We ran rumur 2025.02.02 with its C compiled by ``cc -O2 -mcx16``, on 15 threads before the reload was added and on 3 threads (``MURPHI_THREADS=3``) since. Each run is limited to 300 s by ``timeout``. The planted faults run on one thread, so their breadth-first search gives the same shortest counterexample on every run. The three reload runs before the final one were copies of the final model with host rules taken out, run on one thread.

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
   * - echoed header, stale responses dropped
     - 1,519,236
     - 12,440,628
     - 35 to 39 s
     - no error, every cover hit, liveness proved
   * - reload, sent at any sequence, no wait for its copies
     - 742,664
     - 5,307,929
     - 11 s
     - answer from another power-on taken in the session
   * - reload, never at sequence 0, no wait, wrap assumption across power-ons
     - 3,559,968
     - not kept
     - 111 s
     - no error, a fault of the model (a late copy of the reload was discarded as a reused number pair)
   * - reload, never at sequence 0, no wait, wrap assumption within one power-on
     - 937,848
     - 6,808,104
     - 16 s
     - answer carries another opcode
   * - reload, host waits out the copies of its reload (final)
     - 3,419,904
     - 27,892,290
     - 60 to 71 s
     - no error, every cover hit, liveness proved

The state size is 187 bits. The search itself takes about 23 s of the final run and the liveness proof the rest. The whole of ``run.sh`` takes 4 min 10 s to 4 min 50 s on 3 threads, against 2 min 9 s without the reload on the same threads. About a third of that is spent compiling the 26 verifiers.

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

Copies of a reload
~~~~~~~~~~~~~~~~~~

A reload starts the unit again in session 1 with ``E`` = 0, so copies of the reload that reach the unit after the reconfiguration meet a number space that the unit is reusing. With only the host rules of ending the session on ``OK``, ``SEQ`` or ``SESSION``, the model found a copy taken as a new request. The host is in session 2 and its sequence numbers have wrapped, so it writes the unlock at the last number and sends the reload at (2, 0). The unit accepts it, and the ``OK`` is lost as the link goes down. The unit configures again in session 1, and a ``clk_ctrl`` reset takes it to session 2 with ``E`` = 0. The next copy of the reload at (2, 0) is now the first request of that session. The unit executes it and refuses it ``ADDR``, because the reconfiguration cleared the unlock. The host takes the refusal as the answer to its reload and keeps its session and its ``EXECUTED`` count, which belong to the previous power-on. In session 1 the same happens without the reset. With no unlock, the copy would reload the unit a second time.

We therefore never send a reload with sequence 0. When the next number is 0, the host reads status first and sends the reload at 1. A copy that arrives after the reconfiguration then gets ``SEQ`` or ``SESSION`` (fault ``reload_at_sequence_zero``).

The second fault follows a ``SEQ``. In the counterexample the host sends the reload at (1, 1), after a wrap, and its ``OK`` is lost. After the reconfiguration one copy gets ``SEQ``, and the host starts a new session, which is session 1 again, with a probe and a status read at (1, 0). A second copy of the reload arrives next and is taken as request (1, 1). It is refused ``ADDR`` and stored, so the host's write at (1, 1) gets the reload's answer and never takes effect. After a ``SEQ`` or ``SESSION`` answer to its reload, the host must therefore wait until no copy can still arrive before it sends the probe (fault ``no_quiet_time``). After the ``OK`` no wait is needed, because every copy was sent before the link went down.

Our first model with the reload missed this fault. Its wrap assumption discarded every datagram whose number pair the unit was about to reuse, and so also the copy from the previous power-on. The assumption now holds within one power-on only, which the checker's tag on each datagram makes possible.

An accepted reload must go ahead through a ``clk_ctrl`` reset, and the engine must take no request until the reconfiguration. If the reset cancels the reload, the host, which has the ``OK``, starts its new session with a unit that will not configure again (fault ``reset_cancels_reload``). If the engine answers a request after the reload, the host's probe is answered before the reconfiguration, and the host learns its new count from the old power-on (fault ``engine_answers_after_reload``).

Smaller decisions
~~~~~~~~~~~~~~~~~

- A request that arrives while another is executing waits in the receive buffer. When the buffer is full it is lost like any other datagram.
- The engine checks the session first, then the sequence, then whether the bridge holds.
- A request that needs the bridge while it holds is answered RESET. The answer is stored and ``E`` advances, as the status table says.
- Status crosses the bridge, so it is answered RESET during the hold.
- BUSY and RESET do not count in ``EXECUTED``. The host re-issues after RESET and moves on after BUSY.
- Arm and calibrate are answered when accepted. A retransmitted calibrate while calibrating gets the stored OK, and only a new calibrate gets BUSY, which closes the case of a calibration that outlasts the host's timeout.
- Every reload with sequence ``E`` clears the unlock, whether it is accepted or refused, and so does a ``clk_ctrl`` reset. The host writes the unlock again before another reload.
- With both host rules for the reload in place, the model also passes without the unlock. The unlock matters only to a host that breaks the sequence 0 rule, where it turns a second reload into a refusal.
- A reload accepted while armed breaks no property of the model. The idle condition protects the shot, not the replay rules.
- Keeping the stored response through the reconfiguration breaks no property either, because only copies of the reload can ask for it. The unit clears it as any power-on does.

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
   - The unlock write and the reload never cross the bridge, so neither is answered ``RESET`` during the hold.
   - A reload with sequence ``E`` is accepted only if the unlock is set, the sequencer is idle or in fallback and no flash command runs. It clears the unlock in every case, and a refused reload is answered and stored like any other request. A ``clk_ctrl`` reset also clears the unlock.
   - An accepted reload is answered ``OK`` and the response is sent before the reload line is driven. The engine takes no request after it, so a copy before the reconfiguration gets no answer. A ``clk_ctrl`` reset does not stop an accepted reload.
   - The reconfiguration is a power-on: ``S`` = 1, ``E`` = 0, no stored response and ``EXECUTED`` = 0.

Host rules.
   - A host keeps at most one request outstanding and ignores every answer whose header does not name that request.
   - A host starts with any request in session 0. It takes ``S`` and ``E`` from the ``SESSION`` answer and reads status first to learn ``EXECUTED``.
   - After a ``SESSION`` answer to its outstanding request the host takes ``S`` and ``E`` from the data word and sends status as its first request. If ``EXECUTED`` is one more than the count it holds, the request left in the old session took effect. If the two are equal, the host re-issues that request with a new sequence number. Any other difference is an error.
   - The host never sends a request of an older session again.
   - After ``RESET`` the host re-issues the request with the next sequence number. After ``BUSY`` the request had no effect.
   - The host never sends a reload with sequence 0. It reads status at 0 and sends the reload at 1.
   - On the ``OK`` of its reload, or on a ``SEQ`` or ``SESSION`` answer to an outstanding reload, the host ends its session and sends no more copies of the reload. After ``SEQ`` or ``SESSION`` it waits until no copy can still arrive. It then starts a new session with a request in session 0, as after power-on, and takes its ``EXECUTED`` count afresh from the first status read. It never compares that count with one from the old session.
   - ``SEQ`` to a reload means that the reload took place. After ``SESSION`` it may or may not have taken place, and the image version in ``ID`` tells which image runs.
   - After ``BUSY`` or ``ADDR`` the reload had no effect and the session goes on.
   - A ``SEQ`` answer to any other outstanding request is a host error.

Lifetime.
   The rules hold while no datagram outlives 65,535 ``clk_ctrl`` resets or 65,536 requests of one power-on's session, while a host does not keep a session across 65,535 resets without an answer, and while no datagram outlives the reconfiguration that follows a reload, during which the link is down.

No pipeline model
-----------------

A second, cycle-level model is needed only where a pipeline reads the replay state and writes it later while another request can start. The engine reads ``S`` and ``E`` when it takes a request and writes ``E`` and the stored response when it answers, and no other request starts in between. A ``clk_ctrl`` reset is the only other writer. It resets the engine registers and the request in progress together, so no late write can follow it. ``EXECUTED`` and the sequencer state are read and written in one ``clk_sample`` cycle per command. We therefore wrote no pipeline model. One becomes necessary if the engine ever accepts a request while another is in the bridge, or keeps ``E`` or the stored response in a memory with a read and a write in different cycles.

Not modelled
------------

- Read, burst write and abort requests. A read repeats without harm, and abort behaves like arm. A burst cut short by a reset has written only some of its words and leaves ``EXECUTED`` unchanged, so the host re-issues all of it and writes the same words again.
- ``FORMAT`` and ``FALLBACK`` answers, ``ADDR`` other than to a reload, the fallback state, and control-space requests other than the unlock write and the reload. A write to ``CLK_CMD`` that is in doubt can be re-issued, because a second one is refused ``FALLBACK`` without effect. A burst write that covers ``CMD`` is one of the ``FORMAT`` answers. It is refused in the format check, before the session and sequence checks, so none of its words reaches the bridge.
- ICMP echo requests. They pass through the engine in order with the requests, but they never cross the bridge and neither read nor write ``S``, ``E``, the stored response or ``EXECUTED``.
- A ``clk_sample`` reset. It keeps ``EXECUTED``, so the host's count stays valid.
- More than one host. The replay rules assume a single host.
- Time. The retransmit timer may fire at any moment, which covers every timeout.
- The playing state, which the model merges with armed.
- Flash commands (page read, program, erase, CRC) and the page buffer window. They are answered on acceptance and never cross the bridge, so they replay like the unlock write. A running flash command is one more reason to refuse a reload, as armed is.
- A second reload. The checker counts one reconfiguration, which the script's single reload bounds.
- The time the reconfiguration takes and the settings load after it. The unit answers nothing until the load has finished, and the model's reconfiguration may come at any time after the ``OK``, which covers both.

Planted faults
--------------

``run.sh`` changes one line in a copy of the model for each fault (two adjacent lines for ``reload_keeps_count``). A fault counts as caught only if the verifier exits with an error and names the expected property. Every property and error check of the model, and the cover check, is the catch of at least one fault.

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
     - 343,729
   * - ``status_refused_busy``
     - status is refused BUSY while armed or calibrating
     - unexpected answer to a status read
     - 67,655
   * - ``write_data_lost``
     - a write stores 1 whatever its data
     - register holds the last write the host saw done
     - 307,805
   * - ``busy_counted``
     - a BUSY answer also counts in ``EXECUTED``
     - host believes a request done that never took effect
     - 169,479
   * - ``arm_not_counted``
     - only writes count in ``EXECUTED``
     - host re-issues a request that took effect
     - 67,648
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
     - 333,938
   * - ``shots_never_done``
     - a shot never ends
     - cover "calibrate retransmitted while calibrating" not hit
     - 897,912
   * - ``resets_stop_at_end``
     - resets stay blocked once the host has finished
     - deadlock
     - 528,853
   * - ``engine_answers_after_reload``
     - the engine takes requests after accepting a reload
     - answer from before the reload starts the new session
     - 218,684
   * - ``reset_cancels_reload``
     - a ``clk_ctrl`` reset cancels an accepted reload
     - answer from before the reload starts the new session
     - 254,743
   * - ``reload_keeps_count``
     - the host keeps its ``EXECUTED`` count through a reload
     - EXECUTED compared across a reload
     - 527,959
   * - ``seq_keeps_session``
     - the host takes ``SEQ`` to its reload as done and keeps its session
     - SEQ answer to the outstanding request
     - 354,418
   * - ``reload_at_sequence_zero``
     - the host sends a reload with sequence 0
     - answer from another power-on taken in the session
     - 737,711
   * - ``no_quiet_time``
     - the host starts its new session while copies of the reload are in flight
     - answer carries another opcode
     - 937,848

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
     - the next answer from the unit answers this datagram. Its header carries the datagram's session and sequence and its ``result``. ``unit_session`` and ``expected`` are the data word of a SESSION or SEQ answer, and ``words`` gives status words by register name. ``result`` ``none`` means that no answer comes within 20 us
   * - ``same_as``
     - with ``expect``, the answer is a byte-for-byte copy of the answer to the named datagram
   * - ``lost``
     - with ``expect``, the network drops the answer after it is checked
   * - ``check``
     - register values by name, read after the step. ``FLASH_STATUS`` is given as ``locked`` or ``unlocked`` and compares the unlock bit alone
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

Reload cases
~~~~~~~~~~~~

The reload cases add the ops ``unlock`` (``0x554E4C4B`` to ``FLASH_UNLOCK``) and ``reload`` (5 to ``FLASH_CMD``) to ``send``, and the steps below. Each case starts with a valid settings record in the flash that holds the default identity, so frames need no other address after a reconfiguration. In each case the unlock is written at (1, 1) and the reload sent at (1, 2), after the status read at (1, 0), unless the case says otherwise.

.. list-table:: Steps of the reload cases
   :header-rows: 1

   * - Key
     - Meaning
   * - ``reconfigure``
     - the testbench waits up to 200 us for ``reload_n`` to fall and then starts the unit again as at power-on, with the flash carried over, and waits 1.5 ms for the reference lock to hold. ``reload_n`` must fall within 2 us before ``RELOAD_DELAY`` after the last bit of the reload's ``OK`` at the pins, or after the reset that cut it. If it never falls, the case fails and ends there
   * - ``reload_line``
     - ``released``: ``reload_n`` still high ``RELOAD_DELAY`` plus 20 us later
   * - ``status_reads``
     - with ``session`` and ``first_seq``, that many status reads at consecutive sequence numbers, each answered ``OK`` with its own header. Only their count and the first miss are recorded

.. list-table:: Reload cases
   :header-rows: 1

   * - Case
     - Steps and expected answers
     - Source
   * - ``replay_reload_answered``
     - a write of 2 to ``SHOTS`` at (1, 1), the unlock at (1, 2) and the reload at (1, 3) answered ``OK``, a probe sent before the reconfiguration gets no answer, then ``reconfigure``, a copy of the probe answered ``SESSION`` (1, 0), status at (1, 0) with ``EXECUTED`` 0 and ``SHOTS`` back at 1
     - faults ``engine_answers_after_reload`` and ``reload_keeps_count``
   * - ``replay_reload_answer_lost``
     - the ``OK`` lost, a copy of the reload before the reconfiguration not answered, ``reconfigure``, another copy answered ``SEQ`` with header (1, 2) and data word (1, 0), then a probe and status as above
     - cover "reload retransmitted after the reconfiguration answered SEQ", fault ``seq_keeps_session``
   * - ``replay_reload_session_after_reset``
     - as ``replay_reload_answer_lost``, with a ``clk_ctrl`` reset after the reconfiguration, so the copy is answered ``SESSION`` with data word (2, 0)
     - cover "reload retransmitted after the reconfiguration answered SESSION"
   * - ``replay_reload_through_reset``
     - the reload's ``OK`` delivered, a ``clk_ctrl`` reset while the reload waits, a probe after the reset not answered, the reload line still falls ``RELOAD_DELAY`` after the ``OK``, then a copy of the probe and status as above
     - fault ``reset_cancels_reload``, cover "clk_ctrl reset while a reload is pending"
   * - ``replay_reload_late_copy``
     - the ``OK`` lost, two copies of the reload, ``reconfigure``, the first copy answered ``SEQ``, probe, status at (1, 0) and a write at (1, 1), then the second copy delivered and answered ``ADDR`` with header (1, 2), and a write at (1, 2) answered with a copy of that answer and no effect
     - fault ``no_quiet_time`` as found, showing why the host waits
   * - ``replay_reload_at_sequence_zero``
     - 65,534 status reads after the first, the unlock at (1, 65535), the reload at (1, 0) with its ``OK`` lost, ``reconfigure``, and a copy answered ``ADDR`` with header (1, 0), run under ``run.sh --long``
     - fault ``reload_at_sequence_zero`` as found
   * - ``replay_reload_refused``
     - a reload at (1, 1) without the unlock answered ``ADDR``, the unlock, a write of 1 to ``SHOTS``, an arm and a reload while armed answered ``BUSY``, the shot played, a reload answered ``ADDR`` because the refusal cleared the unlock, and ``reload_n`` still released
     - cover "reload refused busy"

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
