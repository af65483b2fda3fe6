#!/usr/bin/env bash
# usage: tests/formal/run.sh, from anywhere; exits 1 unless the survivor
# proves equal and the bad case fails at an output
set -u
cd "$(dirname "$0")/../.."
out=build/formal
source=rtl/port/drd_port_fine_timing.sv

for tool in sby yosys yosys-abc python3; do
  command -v "$tool" > /dev/null || { echo "formal: $tool not found"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/survivor" "$out/clear"

# mutated copies
python3 tests/formal/mutate.py "$source" "$out/survivor/drd_port_fine_timing_mutant.sv" \
  correlation_after 'running && (step >= STEP_SUM_FIRST)' "1'b1" || exit 1
python3 tests/formal/mutate.py "$source" "$out/clear/drd_port_fine_timing_mutant.sv" \
  power_center 'running && (step == STEP_CLEAR)' "1'b0" || exit 1

# survivor
passed=0
failed=0
start=$SECONDS
sby -f -d "$out/survivor/proof" tests/formal/fine_timing_sum.sby survivor > "$out/survivor.log" 2>&1
read -r result _ < "$out/survivor/proof/status" 2> /dev/null || result=none
grep "summary:" "$out/survivor.log"
if [ "$result" = PASS ]; then
  echo "survivor: proved equal in $((SECONDS - start)) s"
  passed=$((passed + 1))
else
  echo "survivor: $result after $((SECONDS - start)) s, see $out/survivor.log"
  failed=$((failed + 1))
fi

# The bad case must end in a counterexample at an output, not only at one of
# the invariants that relate the two copies.
start=$SECONDS
sby -f -d "$out/clear/proof" tests/formal/fine_timing_sum.sby clear > "$out/clear.log" 2>&1
read -r result _ < "$out/clear/proof/status" 2> /dev/null || result=none
grep "summary:" "$out/clear.log"
if [ "$result" = FAIL ] && grep -q "failed assertion fine_timing_sum_miter\.output_" "$out/clear.log"; then
  echo "clear: fails at an output as it must, in $((SECONDS - start)) s"
  passed=$((passed + 1))
else
  echo "clear: $result after $((SECONDS - start)) s, where a counterexample at an output is required; see $out/clear.log"
  failed=$((failed + 1))
fi

echo "formal: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
