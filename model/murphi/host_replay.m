-- SIZES
const
  SESSIONS:  3;     -- sessions 1 to 3, session 0 is the host's probe
  SEQUENCES: 4;     -- sequence numbers wrap at this count
  SLOTS:     2;     -- datagrams in flight each way
  INTENTS:   6;     -- host script length
  COUNTS:    4;     -- EXECUTED wraps at this count

type
  session_t: 0..SESSIONS;
  seq_t:     0..SEQUENCES-1;
  count_t:   0..COUNTS-1;
  intent_t:  0..INTENTS;   -- INTENTS once the script is done
  data_t:    0..2;
  epoch_t:   0..1;         -- reconfigurations so far
  slot_t:    scalarset(SLOTS);

  op_t:     enum { WRITE, ARM, CALIBRATE, STATUS, UNLOCK, RELOAD };
  result_t: enum { OK, SEQ, SESSION, BUSY, RESET, ADDR };
  state_t:  enum { IDLE, ARMED, CALIBRATING };
  engine_t: enum { READY, WAITING, RELOADING };
  mode_t:   enum { PROBE, SEND, RECOVER, FINISHED };

  request_t: record
    session: session_t;
    seq:     seq_t;
    op:      op_t;
    data:    data_t;     -- writes only
    intent:  intent_t;   -- checker only, the unit never reads it
    epoch:   epoch_t;    -- checker only
  end;

  -- The header echoes the request's session and sequence. A SESSION answer
  -- carries the unit's session and expected sequence in its data word.
  response_t: record
    session:      session_t;
    seq:          seq_t;
    op:           op_t;
    result:       result_t;
    unit_session: session_t;   -- SESSION only
    expected:     seq_t;       -- SESSION only
    executed:     count_t;     -- status answered OK only
    epoch:        epoch_t;     -- checker only
  end;

  command_t: record
    op:     op_t;
    data:   data_t;
    intent: intent_t;
  end;

  completion_t: record
    result:   result_t;
    executed: count_t;
  end;

var
  -- NETWORK
  to_unit: array [slot_t] of request_t;
  to_host: array [slot_t] of response_t;

  -- COMMAND ENGINE (clk_ctrl)
  unit_session:  session_t;
  unit_expected: seq_t;
  stored:        response_t;   -- undefined until a request of the session is done
  engine:        engine_t;
  in_progress:   request_t;
  unlocked:      boolean;

  -- BRIDGE
  command:    command_t;
  completion: completion_t;
  hold:       boolean;

  -- SAMPLE DOMAIN (clk_sample)
  state:    state_t;
  register: data_t;
  executed: count_t;

  -- HOST
  host_session: session_t;
  host_seq:     seq_t;
  host_mode:    mode_t;
  current:      intent_t;
  host_count:   count_t;   -- undefined until the first status
  host_value:   data_t;    -- last write the host saw done

  -- CHECKER
  done:        array [0..INTENTS-1] of boolean;
  epoch:       epoch_t;
  host_epoch:  epoch_t;   -- power-on that the host's session belongs to
  count_epoch: epoch_t;   -- power-on that host_count was read in
  fresh_epoch: epoch_t;   -- earliest power-on the next session may belong to

-- HOST SCRIPT
function intent_op(i: intent_t): op_t;
begin
  switch i
    case 0: return WRITE;
    case 1: return ARM;
    case 2: return CALIBRATE;
    case 3: return UNLOCK;
    case 4: return RELOAD;
  else
    return WRITE;
  endswitch;
end;

function intent_data(i: intent_t): data_t;
begin
  if i = 0 then return 1; endif;
  return 2;
end;

function crosses_bridge(op: op_t): boolean;
begin
  return op != UNLOCK & op != RELOAD;
end;

-- NETWORK HELPERS
function unit_slot_free(): boolean;
begin
  return exists s: slot_t do isundefined(to_unit[s].session) endexists;
end;

function host_slot_free(): boolean;
begin
  return exists s: slot_t do isundefined(to_host[s].session) endexists;
end;

-- A full network loses the datagram.
procedure send_request(r: request_t);
var placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & isundefined(to_unit[s].session) then
      to_unit[s] := r;
      placed := true;
    endif;
  endfor;
end;

-- A response that does not answer the host's outstanding request is lost at
-- once. The host would drop it, and its number pair never comes back within
-- the wrap assumption.
procedure send_response(r: response_t);
var placed: boolean;
begin
  placed := host_mode = FINISHED | r.session != host_session | r.seq != host_seq;
  for s: slot_t do
    if !placed & isundefined(to_host[s].session) then
      to_host[s] := r;
      placed := true;
    endif;
  endfor;
end;

-- No datagram outlives a wrap of the session or sequence numbers. Anything
-- of the same power-on still in flight with the number pair now being
-- reused is discarded. A reload starts the numbers again, so datagrams of
-- the previous power-on are kept.
procedure expire(session: session_t; seq: seq_t; whole_session: boolean;
                 sent_in: epoch_t);
begin
  for s: slot_t do
    if !isundefined(to_unit[s].session) & to_unit[s].session = session
       & to_unit[s].epoch = sent_in
       & (whole_session | to_unit[s].seq = seq) then
      undefine to_unit[s];
    endif;
    if !isundefined(to_host[s].session) & to_host[s].session = session
       & to_host[s].epoch = sent_in
       & (whole_session | to_host[s].seq = seq) then
      undefine to_host[s];
    endif;
  endfor;
end;

-- COMMAND ENGINE
function reply(r: request_t; result: result_t): response_t;
var answer: response_t;
begin
  undefine answer;
  answer.session := r.session;
  answer.seq := r.seq;
  answer.op := r.op;
  answer.result := result;
  answer.epoch := epoch;
  return answer;
end;

procedure refuse(r: request_t; result: result_t);
var answer: response_t;
begin
  answer := reply(r, result);
  if result = SESSION then
    answer.unit_session := unit_session;
    answer.expected := unit_expected;
  endif;
  send_response(answer);
end;

procedure finish(answer: response_t);
begin
  stored := answer;
  unit_expected := (unit_expected + 1) % SEQUENCES;
  expire(unit_session, unit_expected, false, epoch);
  send_response(answer);
end;

-- Reload never crosses the bridge. Once it is accepted the engine takes no
-- other request until the unit has configured again.
procedure reload(r: request_t);
var accepted: boolean;
begin
  accepted := unlocked & state = IDLE;
  if accepted then
    assert current = r.intent "request executed out of host order";
    assert !done[r.intent] "request executed twice";
    done[r.intent] := true;
    engine := RELOADING;
    finish(reply(r, OK));
  elsif unlocked then
    finish(reply(r, BUSY));
  else
    finish(reply(r, ADDR));
  endif;
  unlocked := false;
end;

ruleset s: slot_t do
  rule "unit takes request"
    engine = READY & !isundefined(to_unit[s].session)
  ==>
  var r: request_t;
  begin
    r := to_unit[s];
    undefine to_unit[s];

    if r.session != unit_session then
      refuse(r, SESSION);

    elsif r.seq = unit_expected then
      if r.op = UNLOCK then
        unlocked := true;
        finish(reply(r, OK));
      elsif r.op = RELOAD then
        reload(r);
      elsif hold then
        finish(reply(r, RESET));
      else
        engine := WAITING;
        in_progress := r;
        command.op := r.op;
        if r.op = WRITE then
          command.data := r.data;
        endif;
        if r.op != STATUS then
          command.intent := r.intent;
        endif;
      endif;

    elsif !isundefined(stored.session)
          & r.seq = (unit_expected + SEQUENCES - 1) % SEQUENCES then
      send_response(stored);

    else
      refuse(r, SEQ);
    endif;
  end;
end;

rule "unit answers from bridge"
  engine = WAITING & !isundefined(completion.result)
==>
var answer: response_t;
begin
  answer := reply(in_progress, completion.result);
  if in_progress.op = STATUS then
    answer.executed := completion.executed;
  endif;
  undefine completion;
  undefine in_progress;
  engine := READY;
  finish(answer);
end;

-- The sample side may be part way through the command when the reset
-- arrives, so the command stays and the hold waits for it. The unit never
-- comes round to the host's own session before the host has heard of a
-- newer one, which is the wrap assumption for the host's state. A reload
-- starts the numbers again, so the assumption holds within one power-on.
-- An accepted reload goes ahead through the reset.
rule "clk_ctrl reset"
  host_mode = FINISHED | unit_session % SESSIONS + 1 != host_session
  | epoch != host_epoch
==>
begin
  unit_session := unit_session % SESSIONS + 1;
  unit_expected := 0;
  undefine stored;
  if engine = WAITING then
    engine := READY;
  endif;
  undefine in_progress;
  undefine completion;
  hold := true;
  unlocked := false;
  expire(unit_session, 0, true, epoch);
end;

-- RECONFIGURATION
-- The link is down while the device configures, and no datagram outlives
-- that, so the network comes back empty.
rule "unit reconfigures"
  engine = RELOADING
==>
begin
  epoch := 1;
  undefine to_unit;
  undefine to_host;

  unit_session := 1;
  unit_expected := 0;
  undefine stored;
  engine := READY;
  undefine in_progress;
  unlocked := false;

  undefine command;
  undefine completion;
  hold := false;

  state := IDLE;
  register := 0;
  executed := 0;
end;

-- BRIDGE AND SAMPLE DOMAIN
rule "sample executes command"
  !isundefined(command.op) & isundefined(completion.result)
==>
var result: result_t;
    effect: boolean;
begin
  result := OK;
  effect := command.op != STATUS;
  if effect & state != IDLE then
    result := BUSY;
    effect := false;
  endif;

  if effect then
    assert current = command.intent "request executed out of host order";
    assert !done[command.intent] "request executed twice";
    done[command.intent] := true;
    executed := (executed + 1) % COUNTS;
    switch command.op
      case WRITE:     register := command.data;
      case ARM:       state := ARMED;
      case CALIBRATE: state := CALIBRATING;
    endswitch;
  endif;

  -- The completion of a command from before the reset is dropped.
  if !hold then
    completion.result := result;
    if command.op = STATUS then
      completion.executed := executed;
    endif;
  endif;
  undefine command;
end;

rule "bridge flushes unstarted command"
  hold & !isundefined(command.op)
==>
begin
  undefine command;
end;

rule "bridge released"
  hold & isundefined(command.op)
==>
begin
  hold := false;
end;

rule "shots done"
  state = ARMED
==>
begin
  state := IDLE;
end;

rule "calibration done"
  state = CALIBRATING
==>
begin
  state := IDLE;
end;

-- NETWORK FAULTS
ruleset s: slot_t do
  rule "request lost"
    !isundefined(to_unit[s].session)
  ==>
  begin
    undefine to_unit[s];
  end;

  rule "response lost"
    !isundefined(to_host[s].session)
  ==>
  begin
    undefine to_host[s];
  end;

  rule "request duplicated"
    !isundefined(to_unit[s].session) & unit_slot_free()
  ==>
  begin
    send_request(to_unit[s]);
  end;

  rule "response duplicated"
    !isundefined(to_host[s].session) & host_slot_free()
  ==>
  begin
    send_response(to_host[s]);
  end;
end;

-- HOST
function outstanding(): request_t;
var r: request_t;
begin
  undefine r;
  r.session := host_session;
  r.seq := host_seq;
  r.epoch := host_epoch;
  if host_mode = SEND then
    r.op := intent_op(current);
    r.intent := current;
    if r.op = WRITE then
      r.data := intent_data(current);
    endif;
  else
    r.op := STATUS;
  endif;
  return r;
end;

procedure next_request();
begin
  host_seq := (host_seq + 1) % SEQUENCES;
end;

-- A reload is never sent with sequence 0, so a copy that arrives after the
-- reconfiguration is never taken as the first request of session 1. The
-- host reads status in its place.
procedure resume();
begin
  if intent_op(current) = RELOAD & host_seq = 0 then
    host_mode := RECOVER;
  else
    host_mode := SEND;
  endif;
end;

procedure next_intent();
begin
  current := current + 1;
  if current = INTENTS then
    host_mode := FINISHED;
  else
    resume();
  endif;
end;

-- Every new session starts with a status read, which learns EXECUTED and
-- settles whether the request left in the old session took effect.
procedure adopt(r: response_t);
begin
  host_session := r.unit_session;
  host_seq := r.expected;
  host_epoch := r.epoch;
  host_mode := RECOVER;
end;

-- The host leaves its session on the answer to a reload and starts again
-- from a probe, as after power-on. It waits until no copy of the reload can
-- still arrive before it sends the probe.
procedure end_session(next_epoch: epoch_t);
begin
  expire(host_session, host_seq, false, host_epoch);
  host_session := 0;
  host_seq := 0;
  undefine host_count;
  undefine count_epoch;
  undefine host_value;
  fresh_epoch := next_epoch;
  next_intent();
  if host_mode != FINISHED then
    host_mode := PROBE;
  endif;
end;

procedure host_intent_answered(r: response_t);
begin
  switch r.result
    case OK:
      if intent_op(current) = RELOAD then
        end_session(1);
      else
        if crosses_bridge(intent_op(current)) then
          assert done[current] "host believes a request done that never took effect";
          host_count := (host_count + 1) % COUNTS;
        endif;
        if intent_op(current) = WRITE then
          host_value := intent_data(current);
        endif;
        next_request();
        next_intent();
      endif;
    case BUSY, ADDR:
      assert !done[current] "host believes a request refused that took effect";
      next_request();
      next_intent();
    case RESET:
      assert !done[current] "host believes a request refused that took effect";
      next_request();
  endswitch;
end;

procedure host_status_answered(r: response_t);
var step: count_t;
begin
  switch r.result
    case OK:
      next_request();
      if isundefined(host_count) then
        host_count := r.executed;
        count_epoch := r.epoch;
        resume();
      else
        assert count_epoch = r.epoch "EXECUTED compared across a reload";
        step := (r.executed + COUNTS - host_count) % COUNTS;
        if step = 1 then
          assert done[current] "host believes a request done that never took effect";
          host_count := r.executed;
          if intent_op(current) = WRITE then
            host_value := intent_data(current);
          endif;
          next_intent();
        elsif step = 0 then
          assert !done[current] "host re-issues a request that took effect";
          resume();
        else
          error "EXECUTED moved by more than one request";
        endif;
      endif;
    case RESET:
      next_request();
  else
    error "unexpected answer to a status read";
  endswitch;
end;

rule "host sends"
  host_mode != FINISHED & unit_slot_free()
==>
var r: request_t;
begin
  if host_mode = PROBE then
    undefine r;
    r.session := 0;
    r.seq := 0;
    r.op := STATUS;
    r.epoch := host_epoch;
  else
    r := outstanding();
  endif;
  send_request(r);
end;

ruleset s: slot_t do
  rule "host receives"
    !isundefined(to_host[s].session)
  ==>
  var r: response_t;
      waiting: request_t;
  begin
    r := to_host[s];
    undefine to_host[s];

    if host_mode = PROBE then
      if r.result = SESSION & r.session = 0 then
        assert r.epoch >= fresh_epoch "answer from before the reload starts the new session";
        adopt(r);
      else
        error "unexpected answer to the probe";
      endif;

    else
      waiting := outstanding();
      if r.op != waiting.op then
        error "answer carries another opcode";
      else
        switch r.result
          case SESSION:
            if r.unit_session = host_session then
              error "SESSION answer names the host's own session";
            endif;
            if waiting.op = RELOAD then
              end_session(r.epoch);
            else
              adopt(r);
            endif;
          case SEQ:
            if waiting.op != RELOAD then
              error "SEQ answer to the outstanding request";
            endif;
            assert r.epoch != host_epoch "SEQ answer to the outstanding request";
            end_session(r.epoch);
        else
          assert r.epoch = host_epoch "answer from another power-on taken in the session";
          if host_mode = SEND then
            host_intent_answered(r);
          else
            host_status_answered(r);
          endif;
        endswitch;
      endif;
    endif;

    -- Every other response in flight answers the same request, which the
    -- host has now left.
    undefine to_host;
  end;
end;

startstate "power-on"
begin
  undefine to_unit;
  undefine to_host;

  unit_session := 1;
  unit_expected := 0;
  undefine stored;
  engine := READY;
  undefine in_progress;
  unlocked := false;

  undefine command;
  undefine completion;
  hold := false;

  state := IDLE;
  register := 0;
  executed := 0;

  host_session := 0;
  host_seq := 0;
  host_mode := PROBE;
  current := 0;
  undefine host_count;
  host_value := 0;

  for i: 0..INTENTS-1 do
    done[i] := false;
  endfor;
  epoch := 0;
  host_epoch := 0;
  undefine count_epoch;
  fresh_epoch := 0;
end;

-- PROPERTIES
invariant "bridge completion without a request"
  !isundefined(completion.result) -> engine = WAITING;

invariant "register holds the last write the host saw done"
  host_mode = FINISHED & !isundefined(host_value) -> register = host_value;

liveness "host finishes its script"
  host_mode = FINISHED;

-- COLLISIONS THAT MUST BE REACHED
cover "write done by the sample domain during the hold"
  hold & current = 0 & done[0];

cover "host recovers an arm that took effect"
  host_mode = RECOVER & current = 1 & done[1] & !isundefined(host_count);

cover "host recovers an arm that never arrived"
  host_mode = RECOVER & current = 1 & !done[1] & host_session != 0
  & !isundefined(host_count);

cover "calibrate retransmitted while calibrating"
  state = CALIBRATING & !isundefined(stored.op) & stored.op = CALIBRATE
  & exists s: slot_t do
      !isundefined(to_unit[s].session) & to_unit[s].session = stored.session
      & to_unit[s].seq = stored.seq
    endexists;

cover "calibrate refused busy"
  exists s: slot_t do
    !isundefined(to_host[s].session) & to_host[s].op = CALIBRATE
    & to_host[s].result = BUSY
  endexists;

cover "request of an old session in flight after the host moved on"
  exists s: slot_t do
    !isundefined(to_unit[s].session) & to_unit[s].session != 0
    & to_unit[s].session != unit_session & host_session = unit_session
  endexists;

cover "session number wrapped"
  host_mode != PROBE & host_session = SESSIONS & unit_session = 1;

cover "sequence number wrapped"
  host_mode = SEND & host_seq = 0;

cover "clk_ctrl reset while a reload is pending"
  engine = RELOADING & hold;

cover "reload refused busy"
  exists s: slot_t do
    !isundefined(to_host[s].session) & to_host[s].op = RELOAD
    & to_host[s].result = BUSY
  endexists;

cover "reload retransmitted after the reconfiguration answered SEQ"
  exists s: slot_t do
    !isundefined(to_host[s].session) & to_host[s].op = RELOAD
    & to_host[s].result = SEQ
  endexists;

cover "reload retransmitted after the reconfiguration answered SESSION"
  exists s: slot_t do
    !isundefined(to_host[s].session) & to_host[s].op = RELOAD
    & to_host[s].result = SESSION & to_host[s].epoch = 1
  endexists;
