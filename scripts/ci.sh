#!/usr/bin/env bash
# Continuous integration steps
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
rm -f build/ci/*.result

# Run the steps of one lane in order; a lane stops at its first failure
run_lane() {
  local lane=$1
  shift
  local step
  for step in "$@"; do
    local log=build/ci/$step.log
    local start=$SECONDS
    echo "[$lane] start $step"
    if make "$step" >"$log" 2>&1; then
      echo "[$lane] $step passed in $((SECONDS - start)) s"
      echo pass >"build/ci/$step.result"
    else
      echo "[$lane] $step FAILED in $((SECONDS - start)) s (log: $log)"
      echo fail >"build/ci/$step.result"
      return 1
    fi
  done
}

# Split the steps into the function lane and the flow lane
mapfile -t lanes < <(make -s ci-steps)
function_steps=${lanes[0]#function: }
flow_steps=${lanes[1]#flow: }

# Run both lanes side by side, each with about half the machine
export JOBS=6
run_lane function $function_steps &
function_pid=$!
run_lane flow $flow_steps &
flow_pid=$!
wait $function_pid
wait $flow_pid

# Count every step, a step never reached counts as failed
passed=0
failed=0
for step in $function_steps $flow_steps; do
  result=$(cat "build/ci/$step.result" 2>/dev/null || echo "not run")
  if [ "$result" = pass ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "--- $step: $result; last lines of build/ci/$step.log:"
    tail -n 25 "build/ci/$step.log" 2>/dev/null
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
