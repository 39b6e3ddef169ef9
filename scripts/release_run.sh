#!/usr/bin/env bash
# Every release check from one checkout, each with its log in build/release_run, then one line each.
# PHASES picks a subset: 1 lock and the checks beside it, 2 the locked runs, 3 the checks of their results.
set -u
cd "$(dirname "$0")/.."

out=build/release_run
phases=${PHASES:-1 2 3}
mkdir -p "$out"
git rev-parse HEAD > "$out/commit.txt"
git status --porcelain --untracked-files=no > "$out/changes.txt"

# Place and route sets the length of the run, so everything beside it is niced.
step() {
  local name=$1 priority=$2
  shift 2
  local start
  start=$(date +%s)
  nice -n "$priority" "$@" > "$out/$name.log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "$out/$name.status"
}

# LONG RUNS
# The full-slot update makes them the longest step, and they need no full-size run, so they
# start first and run beside all three phases.
long_runs=()
if [[ " $phases " == *" 2 "* ]]; then
  step long-A 10 bash tb/top/run.sh --variant A --long --no-compare --out "$out/long_A" &
  long_runs+=($!)
  step long-B 10 bash tb/top/run.sh --variant B --long --no-compare --out "$out/long_B" &
  long_runs+=($!)
fi

# Each phase waits for its own steps only.
wait_phase() {
  local pid
  for pid in $(jobs -p); do
    [[ " ${long_runs[*]} " == *" $pid "* ]] || wait "$pid"
  done
}

# LOCK, BESIDE THE CHECKS THAT NEED NO FULL-SIZE RUN
if [[ " $phases " == *" 1 "* ]]; then
  step lock 0 make lock &
  step boards-A 10 bash tb/top/run.sh --variant A --boards 20 --out "$out/boards_A" &
  step boards-B 10 bash tb/top/run.sh --variant B --boards 20 --out "$out/boards_B" &
  step mc 10 make mc &
  step spurs 10 make spurs &
  step model 10 make model &
  step fourstate 10 make fourstate &
  step ooc-shell 10 env OUT="$out/ooc_shell" SEEDS="1 2 3" bash flow/ooc_shell.sh &
  wait_phase
fi

# LOCKED RUNS, BESIDE THE REGIONS OUT OF CONTEXT
if [[ " $phases " == *" 2 "* ]]; then
  step release 0 make -j8 release SEEDS="1 2 3 4" &
  step ooc-regions 10 env OUT="$out/ooc_regions" SEEDS="1 2 3" bash flow/ooc_region.sh &
  wait_phase
fi

# CHECKS OF THE LOCKED RUNS AND OF THE NETLISTS
if [[ " $phases " == *" 3 "* ]]; then
  step coverage 5 make coverage &
  step netlist-smoke 5 make netlist-smoke &
  step crossings-A 5 make crossings RUN=build/pnr/A-1 &
  step crossings-B 5 make crossings RUN=build/pnr/B-1 &
  step io-timing 5 make io-timing SEED=1 &
  step rates 5 make rates &
  step flash 5 bash -c 'make flash VARIANT=A SEED=1 MAC=02:41:57:00:01:07 IP=192.0.2.61 TRIG_CTRL=4 SEQUENCE=1 &&
    make flash VARIANT=B SEED=1 MAC=02:41:57:00:01:08 IP=192.0.2.62 PORT=16728 START_DELAY=3 SEQUENCE=7' &
  wait_phase
fi
wait

# SUMMARY
for status in "$out"/*.status; do
  name=$(basename "$status" .status)
  read -r code seconds < "$status"
  if [ "$code" = 0 ]; then
    echo "PASS $name (${seconds} s)"
  else
    echo "FAIL $name (${seconds} s, exit $code)"
  fi
done | tee "$out/summary.txt"
! grep -q '^FAIL' "$out/summary.txt"
