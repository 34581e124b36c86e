#!/usr/bin/env bash
# Project checks after sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

# Equivalence with the RTL is left to the sign-off command, which proves the
# final netlist against the synthesized one and against the RTL.
mkdir -p build/checks
summary=build/checks/signoff_extra.txt
: > "$summary"
failed=0

# Run one check and keep a line for it
check() {
  local name=$1
  shift
  local log=build/checks/$name.log
  local start=$SECONDS
  echo "== $name ($(date +%T))"
  if "$@" > "$log" 2>&1; then
    result=PASS
  else
    result=FAIL
    failed=$((failed + 1))
  fi
  tail -n 40 "$log"
  printf '%-14s %s  %4d s  %s\n' "$name" "$result" $((SECONDS - start)) "$log" | tee -a "$summary"
}

check clock-report make --no-print-directory -f tools/checks.mk clock-report
check path-report make --no-print-directory -f tools/checks.mk path-report
check clock-slew make --no-print-directory -f tools/checks.mk clock-slew
check scan-sim make --no-print-directory -f tools/checks.mk scan-sim
check xprop make --no-print-directory -f tools/checks.mk xprop

echo
cat "$summary"
if [ "$failed" -ne 0 ]; then
  echo "project checks: $failed failed"
  exit 1
fi
echo "project checks: all passed"
