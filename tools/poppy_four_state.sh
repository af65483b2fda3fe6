#!/usr/bin/env bash
# usage: tools/poppy_four_state.sh OUT [FILE ...], where each FILE stands in
# for the RTL module of its name
set -u
cd "$(dirname "$0")/.."
out=$1
shift

if ! command -v poppy > /dev/null; then
  echo "check four_state: FAIL"
  echo "FAIL four_state: poppy not found"
  exit 1
fi
[ -n "${PDK_ROOT:-}" ] || { echo "FAIL four_state: PDK_ROOT not set"; exit 1; }
mkdir -p "$out"

poppy sim -f tests/four_state/files.f "$@" --top reset_tb --seed 1 --threads 4 --build-threads 4 --cache "$out/cache" > "$out/sim.log" 2>&1
status=$?
grep -m 3 -E "unknown .* control output|^FOUR_STATE" "$out/sim.log"
if [ $status -eq 0 ] && grep -q "^FOUR_STATE PASS" "$out/sim.log"; then
  echo "check four_state: PASS"
  exit 0
fi
echo "check four_state: FAIL"
echo "FAIL four_state: exit $status, see $out/sim.log"
exit 1
