#!/usr/bin/env bash
# Landing checks
set -uo pipefail
cd "$(dirname "$0")/.."

config=signoff/isopod_rss.toml
jobs=${JOBS:-8}
logs=build/ci
mkdir -p build/signoff "$logs"
rm -f "$logs"/*.log "$logs"/*.count

# Progress lines go to the console at once, and to the lane's log
exec 3>&1
lane=ci
passed=0
failed=0
note() {
  echo "$*"
  echo "[$lane] $*" >&3
}

# Run one step and count it
step() {
  local name=$1
  shift
  note "== $name ($(date +%T))"
  if "$@"; then
    note "-- $name passed ($(date +%T))"
    passed=$((passed + 1))
    return 0
  fi
  note "-- $name FAILED ($(date +%T))"
  failed=$((failed + 1))
  return 1
}

# Check one sign-off run for its verdict line
verdict() {
  local out=$1
  shift
  signoff run "$config" --out "$out" -j "$jobs" "$@" | tee "$out.log"
  local status=${PIPESTATUS[0]}
  tail -n 1 "$out.log" | grep -qE 'SIGNOFF (PASS|OPEN|PARTIAL)' && [ "$status" -eq 0 ]
}

# Specification side
bench_lane() {
  step "lock, design and bench" verdict build/signoff/ci_bench --only lock,design,bench
  step "reference model" python3 -m pytest -q model
}

mutants_lane() {
  step "mutants" verdict build/signoff/ci_mutants --only mutants
}

# Implementation side
layout_lane() {
  step "synthesis" make synth || return
  step "placement" make place early-def || return
  step "floorplan and scan targets" make check-floorplan

  # The early sign-off reads early.def while the router works on from the
  # placed database, so it starts only after check-floorplan has copied the
  # DEF for the last time.
  ( step "early sign-off" verdict build/signoff/ci_early --early build/flow/results/early.def ) \
    > "$logs/early.log" 2>&1 &
  local early=$!

  if step "clock tree, routing and finish" make final; then
    step "flow results against pending" scripts/check_flow.py
    step "equivalence" make equivalence
  fi

  if wait "$early"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "== early sign-off log"
  cat "$logs/early.log"
}

# Start each lane in the background with its own log and count
declare -A lanes
start_lane() {
  local name=$1
  echo "[$name] started ($(date +%T)), log in $logs/$name.log"
  (
    lane=$name
    "${name}_lane"
    echo "$passed $failed" > "$logs/$name.count"
  ) > "$logs/$name.log" 2>&1 &
  lanes[$!]=$name
}

start_lane bench
start_lane mutants
start_lane layout

# Print each lane's log as it ends and add up its count
while [ "${#lanes[@]}" -gt 0 ]; do
  wait -n -p ended
  name=${lanes[$ended]}
  unset "lanes[$ended]"
  echo
  echo "==== $name lane ended ($(date +%T))"
  cat "$logs/$name.log"
  if read -r lane_passed lane_failed 2>/dev/null < "$logs/$name.count"; then
    passed=$((passed + lane_passed))
    failed=$((failed + lane_failed))
  else
    echo "-- $name lane ended without a count"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
