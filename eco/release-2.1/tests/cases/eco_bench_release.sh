#!/usr/bin/env bash
# usage: tests/cases/eco_bench_release.sh OUT
# Copies rtl/, tb/ and model/ to OUT, applies eco/high_water_bench.patch to
# the copy's tb/ and model/ only and runs the patched tb/run.sh there, on
# release 2.0's RTL. Exits 0 only when exactly the runs in must_fail end in
# BENCH FAIL on checks of STORE and every other run ends in BENCH PASS.
set -u
cd "$(dirname "$0")/../.."
[ $# -eq 1 ] || { echo "usage: tests/cases/eco_bench_release.sh OUT"; exit 1; }
out=$1
patch_file=eco/high_water_bench.patch

# Release 2.0 reads STORE.high_water as 0, so every run that holds 192 or
# more reports fails. The long drain of workload holds 200.
must_fail="high_water store counters workload"

listed() {
  local item
  for item in $2; do
    [ "$item" = "$1" ] && return 0
  done
  return 1
}

for tool in verilator patch bc; do
  command -v $tool > /dev/null || { echo "eco_bench_release: $tool not found"; exit 1; }
done
[ -n "${PDK_ROOT:-}" ] || { echo "eco_bench_release: PDK_ROOT not set"; exit 1; }
[ -f "$patch_file" ] || { echo "eco_bench_release: $patch_file not found"; exit 1; }
for dir in rtl tb model; do
  [ -d "$dir" ] || { echo "eco_bench_release: $dir/ not found"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb model "$out/"
if ! patch -s -p1 -d "$out" < "$patch_file"; then
  echo "eco_bench_release: the bench patch does not apply"
  exit 1
fi

runs=$(sed -n 's/^runs="\(.*\)"$/\1/p' "$out/tb/run.sh")
[ -n "$runs" ] || { echo "eco_bench_release: no run list in the patched tb/run.sh"; exit 1; }
status=0
for name in $must_fail; do
  if ! listed "$name" "$runs"; then
    echo "eco_bench_release: $name is not in the run list of the patched tb/run.sh"
    status=1
  fi
done
[ $status -eq 0 ] || exit 1

bash "$out/tb/run.sh" > "$out/run.log" 2>&1
logs=$out/build/tb/verilator
if grep -qE "^(build failed|model self-check failed|verilator not found|PDK_ROOT not set)$" "$out/run.log"; then
  tail -20 "$out/run.log"
  echo "eco_bench_release: the patched bench does not build on release 2.0, see $out/run.log"
  exit 1
fi

results=$(grep -E "^[a-z_0-9]+ +(pass|FAIL) " "$out/run.log")
for name in $runs; do
  if ! grep -qE "^$name +(pass|FAIL) " <<< "$results"; then
    echo "$name: no result in $out/run.log"
    status=1
  fi
done

while read -r name verdict seconds unit; do
  [ -n "$name" ] || continue
  log=$logs/$name.log
  if listed "$name" "$must_fail"; then
    if [ "$verdict" = pass ]; then
      printf "%-16s BENCH PASS %6s s, unexpected: release 2.0 must fail it\n" "$name" "$seconds"
      status=1
    elif ! grep -q "^BENCH FAIL" "$log"; then
      printf "%-16s FAIL       %6s s, without a BENCH FAIL line, see %s\n" "$name" "$seconds" "$log"
      status=1
    elif grep "^BENCH FAIL" "$log" | grep -v "mismatches in run" | grep -qv "STORE"; then
      printf "%-16s BENCH FAIL %6s s, unexpected: a check other than STORE fails\n" "$name" "$seconds"
      grep "^BENCH FAIL" "$log" | grep -v "mismatches in run" | grep -v "STORE" | head -3
      status=1
    else
      printf "%-16s BENCH FAIL %6s s, as expected\n" "$name" "$seconds"
    fi
  else
    if [ "$verdict" = pass ]; then
      printf "%-16s BENCH PASS %6s s\n" "$name" "$seconds"
    else
      printf "%-16s BENCH FAIL %6s s, unexpected: it must pass on release 2.0\n" "$name" "$seconds"
      grep -m 3 "^BENCH FAIL" "$log"
      status=1
    fi
  fi
done <<< "$results"

if [ $status -ne 0 ]; then
  echo "eco_bench_release: release 2.0 does not give the expected outcome, logs in $logs"
  exit 1
fi
echo "eco_bench_release: exactly $must_fail fail on release 2.0"
