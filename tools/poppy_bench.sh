#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# the runs of the Verilator script, so that both run the same list
runs=$(sed -n 's/^runs="\(.*\)"$/\1/p' tb/run.sh)
[ -n "$runs" ] || { echo "no run list in tb/run.sh"; exit 1; }
out=build/tb/poppy
period=8.037

command -v poppy > /dev/null || { echo "poppy not found"; exit 1; }
[ -n "${PDK_ROOT:-}" ] || { echo "PDK_ROOT not set"; exit 1; }
mkdir -p "$out"

status=0
check() {
  local name=$1
  shift
  local start=$(date +%s.%N)
  poppy sim -f tb/files.f --top drd_tb --cache "$out/cache" "$@" +period_ns=$period > "$out/$name.log" 2>&1
  local rc=$?
  local seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $rc -eq 0 ] && [ "$(tail -n 1 "$out/$name.log")" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$out/$name.log"; then
    printf "%-16s pass %6.2f s\n" "$name" "$seconds"
  else
    printf "%-16s FAIL %6.2f s\n" "$name" "$seconds"
    status=1
  fi
}

for run in $runs; do
  check "$run" --seed 1 +test="$run"
done
for seed in 1 2 3; do
  check "resets_random$seed" --seed $seed --two-state=random:$seed --two-state-module drd_top +test=resets
done
exit $status
