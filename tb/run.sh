#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=build/tb/verilator
runs="workload peaks merge strobes queue store high_water registers resets bridge truncation counters"
period=8.037

command -v verilator > /dev/null || { echo "verilator not found"; exit 1; }
[ -n "${PDK_ROOT:-}" ] || { echo "PDK_ROOT not set"; exit 1; }
mkdir -p "$build"

if ! verilator --binary -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module drd_model_check \
    model/drd_model_pkg.sv model/drd_model_check.sv --Mdir "$build/model" -o drd_model_check > "$build/model.log" 2>&1 \
    || [ "$("$build/model/drd_model_check" | grep -v '^- ' | tail -n 1)" != "MODEL PASS" ]; then
  echo "model self-check failed"
  exit 1
fi

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module drd_tb \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -f tb/files.f --Mdir "$build/obj" -o drd_tb > "$build/build.log" 2>&1; then
  tail -20 "$build/build.log"
  echo "build failed"
  exit 1
fi

status=0
run() {
  local name=$1
  shift
  local log="$build/$name.log"
  local start=$(date +%s.%N)
  "$build/obj/drd_tb" "$@" +period_ns=$period > "$log" 2>&1
  local rc=$?
  local seconds=$(echo "$(date +%s.%N) - $start" | bc)
  # the simulator's own closing lines start with a dash
  local last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $rc -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "%-16s pass %6.2f s\n" "$name" "$seconds"
  else
    printf "%-16s FAIL %6.2f s\n" "$name" "$seconds"
    status=1
  fi
  grep "^FIGURE" "$log"
}

for name in $runs; do
  run "$name" +test="$name"
done
for seed in 1 2 3; do
  run "resets_random$seed" +verilator+rand+reset+2 +verilator+seed+$seed +test=resets
done
exit $status
