#!/usr/bin/env bash
# Landing checks, in order
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
config=signoff/isopod_rss.toml
jobs=${JOBS:-8}
mkdir -p build/signoff

# Run one step and count it
step() {
  local name=$1
  shift
  echo "== $name ($(date +%T))"
  if "$@"; then
    echo "-- $name passed ($(date +%T))"
    passed=$((passed + 1))
    return 0
  fi
  echo "-- $name FAILED ($(date +%T))"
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
step "lock, design and bench" verdict build/signoff/ci_bench --only lock,design,bench
step "mutants" verdict build/signoff/ci_mutants --only mutants
step "reference model" python3 -m pytest -q model

# Implementation side
if step "synthesis" make synth; then
  if step "placement" make place early-def; then
    step "early sign-off" verdict build/signoff/ci_early --early build/flow/results/early.def
    step "floorplan and scan targets" make check-floorplan
    if step "clock tree and routing" make route; then
      step "flow results against pending" scripts/check_flow.py
      step "equivalence" make equivalence
    fi
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
