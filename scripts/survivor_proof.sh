#!/usr/bin/env bash
# Prove a mutated unit equal to the original unit with Yosys and ABC
# Usage: scripts/survivor_proof.sh NAME UNIT SEDFILE RTLFILE... (the last file is mutated)
# SLICE_INDEX in the environment sets the slice's parameter
set -uo pipefail
cd "$(dirname "$0")/.."
name=$1
unit=$2
sed_file=$3
shift 3
files="$*"
mutated_file=$(basename "${@: -1}")
slice_index=${SLICE_INDEX:-}
seconds=${PROOF_SECONDS:-1200}
work=build/survivors/$name
rm -rf "$work" && mkdir -p "$work/gold" "$work/gate"

for tool in yosys yosys-abc; do
  command -v $tool > /dev/null || { echo "$name: FAIL (no $tool)"; exit 1; }
done

# Copy the RTL twice and mutate the second copy
for file in $files; do
  cp "$file" "$work/gold/"
  cp "$file" "$work/gate/"
done
sed -i -f "$sed_file" "$work/gate/$mutated_file"
if cmp -s "$work/gold/$mutated_file" "$work/gate/$mutated_file"; then
  echo "$name: FAIL (the mutation did not apply)"
  exit 1
fi
diff "$work/gold/$mutated_file" "$work/gate/$mutated_file" | sed "s/^/$name: /"

# Build the miter. Macros are cut into ports: their pins are compared as
# outputs, and both sides share their read data, which holds while the
# pins agree. Clock gates are latch models under the global clock.
chparam=""
[ -n "$slice_index" ] && chparam="chparam -set SLICE_INDEX $slice_index $unit"
{
  for side in gold gate; do
    echo "design -reset"
    echo "read_verilog tests/proofs/cells.v"
    echo "read_slang $(for file in $files; do printf '%s ' "$work/$side/$(basename $file)"; done) --top $unit"
    echo "$chparam"
    echo "hierarchy -top $unit"
    echo "proc; flatten; opt_clean; setundef -zero"
    echo "rename $unit $side"
    echo "design -stash $side"
  done
  echo "design -reset"
  echo "read_verilog tests/proofs/cells.v; proc"
  echo "design -copy-from gold -as gold gold"
  echo "design -copy-from gate -as gate gate"
  for side in gold gate; do
    echo "select -module $side t:fakeram* t:fakeregfile*"
    echo "expose -evert"
    echo "select -clear"
  done
  echo "miter -equiv -flatten gold gate miter"
  echo "hierarchy -top miter"
  echo "delete -port miter/in_scan_en"
  echo "cd miter; connect -set in_scan_en 1'b0; cd .."
  echo "memory_map; opt_clean"
  echo "clk2fflogic"
  echo "zinit -all"
  echo "techmap; opt -fast; aigmap; opt_clean"
  echo "stat"
  echo "write_aiger -zinit $work/miter.aig"
} > "$work/miter.ys"
echo "$name: building the miter of $unit"
if ! yosys -q -l "$work/miter.log" -s "$work/miter.ys" > /dev/null 2>&1; then
  tail -5 "$work/miter.log"
  echo "$name: FAIL (the miter was not built)"
  exit 1
fi

# Prove that the miter output never rises
echo "$name: proving with pdr, at most $seconds s"
start=$(date +%s)
timeout $((seconds + 60)) yosys-abc -c "read_aiger $work/miter.aig; print_stats; strash; &get; &scorr; &put; print_stats; pdr -T $seconds" \
  > "$work/proof.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
grep -E "i/o|Property|asserted|Counter|Reached|timeout" "$work/proof.log" | sed "s/^/$name: /" | tail -4
if grep -q "Property proved" "$work/proof.log" && [ $status -eq 0 ]; then
  echo "$name: PASS (proved in $elapsed s)"
  exit 0
fi
if grep -qE "was asserted|Counter-example" "$work/proof.log"; then
  echo "$name: FAIL (the designs differ, $elapsed s)"
  exit 1
fi
echo "$name: FAIL (undecided after $elapsed s, abc exit $status)"
exit 2
