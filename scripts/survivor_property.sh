#!/usr/bin/env bash
# Prove a property of a unit with SymbiYosys
# Usage: scripts/survivor_property.sh NAME SBYFILE EXPECT [SEDFILE FILE]
# EXPECT is pass, or fail for a run on a broken copy of FILE, which is a
# file of rtl/ or a checks file of tests/proofs/
set -uo pipefail
cd "$(dirname "$0")/.."
name=$1
sby_file=$2
expect=$3
sed_file=${4:-}
broken_file=${5:-}
seconds=${PROOF_SECONDS:-600}
work=$(realpath -m build/survivors/$name)
rm -rf "$work" && mkdir -p "$work"

for tool in sby yosys yosys-abc; do
  command -v $tool > /dev/null || { echo "$name: FAIL (no $tool)"; exit 1; }
done

# Copy the RTL and the checks, and break the copy when asked
cp -r rtl "$work/rtl"
cp -r tests/proofs "$work/proofs"
cp "$sby_file" "$work/"
if [ -n "$sed_file" ]; then
  case $broken_file in
    *_checks.sv) original=tests/proofs/$broken_file; copy=$work/proofs/$broken_file ;;
    *) original=rtl/$broken_file; copy=$work/rtl/$broken_file ;;
  esac
  sed -i -f "$sed_file" "$copy"
  if cmp -s "$original" "$copy"; then
    echo "$name: FAIL (the edit did not apply)"
    exit 1
  fi
  diff "$original" "$copy" | sed "s/^/$name: /"
fi

# Run the proof. Yosys's abc can hang with a long TMPDIR.
job=$(basename "$sby_file" .sby)
echo "$name: proving $job, at most $seconds s"
start=$(date +%s)
(cd "$work" && TMPDIR=/tmp timeout "$seconds" sby -f "$(basename "$sby_file")" > sby.log 2>&1)
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E "summary: (engine|  failed)|DONE" "$work/sby.log" | sed "s/^.*summary: /$name: /; s/^SBY.*\] /$name: /"

# Accept only a definite answer of the expected kind
if grep -q "DONE (PASS, rc=0)" "$work/sby.log" && [ $status -eq 0 ]; then
  verdict=pass
elif grep -q "DONE (FAIL, rc=2)" "$work/sby.log" && [ $status -eq 2 ]; then
  verdict=fail
else
  echo "$name: FAIL (no answer after $elapsed s, exit $status)"
  exit 1
fi
echo "$name: property $verdict in $elapsed s, expected $expect"
if [ "$verdict" != "$expect" ]; then
  echo "$name: FAIL"
  exit 1
fi
echo "$name: PASS"
