#!/usr/bin/env bash
# Project checks after sign-off
set -uo pipefail
cd "$(dirname "$0")/.."

# Equivalence of the main layout with the RTL is left to the sign-off command
# and to CI. Another configuration, such as the version ECO's, also gets the
# project's equivalence check against its own RTL.
config=${1:-signoff/isopod_rss.toml}
checks=build/checks

# Point the checks at another configuration's layout, netlist, RTL and
# sign-off run, such as the version ECO's. The main one keeps the newest
# flow database and the flow's own parasitics for the clock report.
if [ "$config" != signoff/isopod_rss.toml ]; then
  name=$(python3 scripts/signoff_config.py "$config" key name) || exit 1
  def=$(python3 scripts/signoff_config.py "$config" file def) || exit 1
  def=$PWD/$def
  design=$(python3 scripts/signoff_config.py "$config" key design) || exit 1
  checks=build/checks/$name
  rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[2] + "/" + f for f in json.load(open(sys.argv[1]))["files"]))' "$design" "$PWD")
  export CLOCK_DEF=$def CLOCK_SPEF_DIR=$PWD/build/signoff/$name/parasitics
  export CLOCK_REPORT_DIR=$PWD/$checks/clock CLOCK_REPORT=$PWD/$checks/clock_report.txt
  export PATH_DEF=$def PATH_SIGNOFF=$PWD/build/signoff/$name PATH_REPORT_DIR=$PWD/$checks/paths
  export SCAN_NETLIST=${def%.def}.v SCAN_BUILD=$PWD/$checks/scan
  export XPROP_NETLIST=${def%.def}.v XPROP_BUILD=$PWD/$checks/xprop XPROP_RTL=$rtl
  export EQ_NETLIST=${def%.def}.v EQ_DESIGN=$PWD/$design EQ_STAGES=$PWD/build/eco/synth_stages
  export EQ_BUILD=$PWD/$checks/equivalence
  export CLOCK_SLEW_DEF=$def CLOCK_SLEW_DIR=$PWD/$checks/clock
  echo "project checks on $config: $def"
fi

mkdir -p "$checks"
summary=$checks/signoff_extra.txt
: > "$summary"
failed=0

# Run one check and keep a line for it
check() {
  local name=$1
  shift
  local log=$checks/$name.log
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
if [ "$config" != signoff/isopod_rss.toml ]; then
  check equivalence make --no-print-directory -f tools/checks.mk equivalence
fi

echo
cat "$summary"
if [ "$failed" -ne 0 ]; then
  echo "project checks: $failed failed"
  exit 1
fi
echo "project checks: all passed"
