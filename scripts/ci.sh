#!/usr/bin/env bash
# Runs every CI target in parallel, each with its own log, and prints one closing line.
set -u
cd "$(dirname "$0")/.."

targets=(ci-pack sim faults unit-pair unit-host unit-shell fourstate unit-cal unit-lane unit-loop unit-flash model-test lint check-constraints flow-selftest)
jobs=${JOBS:-${#targets[@]}}
logs=build/ci
rm -rf "$logs"
mkdir -p "$logs"
started=$(date +%s)

# Targets are listed longest first. Place and route sets the length of the whole run,
# so every other target runs at a lower priority to leave its cores free.
printf '%s\n' "${targets[@]}" | xargs -P "$jobs" -I{} sh -c \
  'start=$(date +%s); priority=10; [ {} = ci-pack ] && priority=0;
   nice -n $priority make --no-print-directory {} > '"$logs"'/{}.log 2>&1; status=$?;
   echo "$status $(( $(date +%s) - start ))" > '"$logs"'/{}.status'

passed=0
failed=0
for target in "${targets[@]}"; do
  if [ ! -f "$logs/$target.status" ]; then
    echo "FAIL $target: no result"
    failed=$((failed + 1))
    continue
  fi
  read -r status seconds < "$logs/$target.status"
  if [ "$status" = 0 ]; then
    echo "PASS $target (${seconds} s)"
    grep -h "KNOWN MISS" "$logs/$target.log" || true
    passed=$((passed + 1))
  else
    echo "FAIL $target (${seconds} s, exit $status), end of its log:"
    tail -n 25 "$logs/$target.log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done

echo "ci: $passed passed, $failed failed in $(( ($(date +%s) - started + 30) / 60 )) min"
[ "$failed" = 0 ]
