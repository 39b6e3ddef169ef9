#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out="$root/build/murphi"
limit=${MURPHI_TIMEOUT:-300}
threads=${MURPHI_THREADS:-0}
failures=0

for tool in rumur cc timeout python3; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL missing tool: $tool"
    exit 1
  fi
done
mkdir -p "$out"

# BUILD AND RUN ONE MODEL
# Leaves the verifier's exit code in $status and its log in $out/$1.log.
check() {
  local name=$1 source=$2 threads=${3:-0}
  status=99
  elapsed=0
  states=
  if ! rumur --quiet --colour off --threads "$threads" --output "$out/$name.c" "$source" >"$out/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur did not accept the model (see $out/$name.rumur.log)"
    return
  fi
  if ! cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >"$out/$name.cc.log" 2>&1; then
    echo "FAIL $name: the verifier did not compile (see $out/$name.cc.log)"
    return
  fi
  local start=$SECONDS
  timeout "$limit" "$out/$name" >"$out/$name.log" 2>&1
  status=$?
  elapsed=$((SECONDS - start))
  states=$(grep -Eo '[0-9]+ states,' "$out/$name.log" | tail -1 | cut -d' ' -f1)
}

# MODELS THAT MUST PASS
for model in "$here"/*.m; do
  name=$(basename "$model" .m)
  check "$name" "$model" "$threads"
  if [ "$status" -eq 124 ]; then
    echo "FAIL $name: timed out after $limit s"
    failures=$((failures + 1))
  elif [ "$status" -ne 0 ] || ! grep -q 'No error found' "$out/$name.log"; then
    echo "FAIL $name: exit $status, see $out/$name.log"
    grep -A2 'error trace for\|violated\|not hit' "$out/$name.log" | head -6
    failures=$((failures + 1))
  else
    echo "PASS $name: ${states:-?} states in $elapsed s"
  fi
done

# PLANTED FAULTS
# Each copy of the model changes exactly one line (two adjacent lines for
# reload_keeps_count) and must fail with the named message. One thread keeps
# the search breadth-first, so the shortest counterexample and its message
# are the same on every run.
plant() {
  local name=$1 old=$2 new=$3 expect=$4
  local copy="$out/fault_$name.m"
  if ! python3 - "$here/host_replay.m" "$copy" "$old" "$new" <<'EOF'
import sys
source, copy, old, new = sys.argv[1:5]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(1)
open(copy, "w").write(text.replace(old, new))
EOF
  then
    echo "FAIL fault $name: the line to change is not in the model exactly once"
    failures=$((failures + 1))
    return
  fi

  check "fault_$name" "$copy" 1
  if [ "$status" -eq 124 ]; then
    echo "FAIL fault $name: timed out after $limit s"
    failures=$((failures + 1))
  elif [ "$status" -ne 1 ] || ! grep -qF "$expect" "$out/fault_$name.log"; then
    echo "FAIL fault $name: not caught as \"$expect\" (exit $status, see $out/fault_$name.log)"
    failures=$((failures + 1))
  else
    echo "PASS fault $name: caught as \"$expect\" after ${states:-?} states"
  fi
}

plant probe_executed \
  '    if r.session != unit_session then' \
  '    if false then' \
  'unexpected answer to the probe'

plant no_session_check \
  '    if r.session != unit_session then' \
  '    if r.session = 0 then' \
  'SEQ answer to the outstanding request'

plant reset_keeps_session \
  '  unit_session := unit_session % SESSIONS + 1;' \
  '' \
  'SEQ answer to the outstanding request'

plant repeat_executes \
  '    elsif r.seq = unit_expected then' \
  '    elsif r.seq = unit_expected | r.seq = (unit_expected + SEQUENCES - 1) % SEQUENCES then' \
  'SEQ answer to the outstanding request'

plant repeat_write_executes \
  '      send_response(stored);' \
  '      if r.op = WRITE then engine := WAITING; in_progress := r; command.op := r.op; command.data := r.data; command.intent := r.intent; else send_response(stored); endif;' \
  'request executed twice'

plant stale_number_taken \
  '    elsif r.seq = unit_expected then' \
  '    elsif r.seq = unit_expected | (r.op != STATUS & r.seq = (unit_expected + SEQUENCES - 2) % SEQUENCES) then' \
  'request executed out of host order'

plant session_answer_names_request \
  '    answer.unit_session := unit_session;' \
  '    answer.unit_session := r.session;' \
  'SESSION answer names the host'\''s own session'

plant bridge_released_early \
  '  hold & isundefined(command.op)' \
  '  hold' \
  'bridge completion without a request'

plant old_completion_kept \
  '  if !hold then' \
  '  if true then' \
  'bridge completion without a request'

plant hold_never_released \
  '  hold & isundefined(command.op)' \
  '  false' \
  'liveness property "host finishes its script" violated'

plant status_refused_busy \
  '  if effect & state != IDLE then' \
  '  if state != IDLE then' \
  'unexpected answer to a status read'

plant write_data_lost \
  '      case WRITE:     register := command.data;' \
  '      case WRITE:     register := 1;' \
  'invariant "register holds the last write the host saw done" failed'

plant busy_counted \
  '    result := BUSY;' \
  '    result := BUSY; executed := (executed + 1) % COUNTS;' \
  'host believes a request done that never took effect'

plant arm_not_counted \
  '    executed := (executed + 1) % COUNTS;' \
  '    if command.op = WRITE then executed := (executed + 1) % COUNTS; endif;' \
  'host re-issues a request that took effect'

plant executed_counts_two \
  '    executed := (executed + 1) % COUNTS;' \
  '    executed := (executed + 2) % COUNTS;' \
  'EXECUTED moved by more than one request'

plant host_skips_status \
  '  host_mode := RECOVER;
end;' \
  '  if isundefined(host_count) then host_mode := RECOVER; else host_mode := SEND; endif;
end;' \
  'host believes a request refused that took effect'

plant no_datagram_lifetime \
  '  expire(unit_session, 0, true, epoch);' \
  '' \
  'answer carries another opcode'

plant shots_never_done \
  '  state = ARMED' \
  '  false' \
  'cover "calibrate retransmitted while calibrating" not hit'

plant resets_stop_at_end \
  '  host_mode = FINISHED | unit_session % SESSIONS + 1 != host_session' \
  '  unit_session % SESSIONS + 1 != host_session' \
  'deadlock'

plant engine_answers_after_reload \
  '    engine = READY & !isundefined(to_unit[s].session)' \
  '    engine != WAITING & !isundefined(to_unit[s].session)' \
  'answer from before the reload starts the new session'

plant reset_cancels_reload \
  '  if engine = WAITING then' \
  '  if true then' \
  'answer from before the reload starts the new session'

plant reload_keeps_count \
  '  undefine host_count;
  undefine count_epoch;' \
  '' \
  'EXECUTED compared across a reload'

plant seq_keeps_session \
  '"SEQ answer to the outstanding request";
            end_session(r.epoch);' \
  '"SEQ answer to the outstanding request";
            next_request(); next_intent();' \
  'SEQ answer to the outstanding request'

plant reload_at_sequence_zero \
  '  if intent_op(current) = RELOAD & host_seq = 0 then' \
  '  if false then' \
  'answer from another power-on taken in the session'

plant no_quiet_time \
  '  expire(host_session, host_seq, false, host_epoch);' \
  '' \
  'answer carries another opcode'

if [ "$failures" -ne 0 ]; then
  echo "$failures check(s) failed"
  exit 1
fi
echo "all Murphi checks passed"
