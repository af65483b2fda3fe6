#!/usr/bin/env bash
# usage: handoff_readback.sh HANDOFF LOGS "LEVELS" "MODES" "CORNERS": from the
# project's root, reads every hand-off SDC back in a fresh session of plain
# OpenSTA (sta) on the hand-off's netlist, parasitics and Liberty, and prints
# one line a file. A file fails on any error, any warning while the SDC is
# read, any warning about an object that matches nothing, or any finding of
# check_setup; the worst slacks are printed beside sign-off's. Each
# session's log stays in LOGS.
set -u
handoff=$1
logs=$2
shift
failed=0
count=0
for level in $2; do
  report=build/signoff/$level/report.json
  [ -f "$report" ] || report=none
  for mode in $3; do
    for corner in $4; do
      sdc=$level.$mode.$corner.sdc
      log=$logs/readback_$level.$mode.$corner.log
      mkdir -p "$logs"
      start=$(date +%s.%N)
      LEVEL=$level MODE=$mode CORNER=$corner HANDOFF=$handoff SIGNOFF_REPORT=$report \
        sta -no_init -no_splash -exit scripts/handoff_readback.tcl > "$log" 2>&1
      status=$?
      seconds=$(echo "$(date +%s.%N) - $start" | bc)
      errors=$(grep -c -E "^Error|\[ERROR|^error" "$log")
      in_sdc=$(sed -n '/^readback: sdc begin/,/^readback: sdc end/p' "$log" | grep -c -E "^Warning|\[WARNING")
      unmatched=$(grep -E "^Warning|\[WARNING" "$log" | grep -c -E "not found|no valid objects|matched no|does nothing|unknown")
      warnings=$(grep -c -E "^Warning|\[WARNING" "$log")
      findings=$(sed -n '/^readback: check_setup begin/,/^readback: check_setup end/p' "$log" | grep -v "^readback:" | grep -c .)
      result=$(grep "^readback: clocks" "$log" | sed 's/^readback: //')
      verdict=PASS
      if [ $status -ne 0 ] || [ $errors -gt 0 ] || [ $in_sdc -gt 0 ] || [ $unmatched -gt 0 ] || [ $findings -gt 0 ] || [ -z "$result" ]; then
        verdict=FAIL
        failed=$((failed + 1))
      fi
      count=$((count + 1))
      printf "readback %-24s %s %5.1f s: %d errors, %d warnings (%d in the SDC, %d unmatched), %d check_setup findings; %s\n" \
        "$sdc" "$verdict" "$seconds" "$errors" "$warnings" "$in_sdc" "$unmatched" "$findings" "${result:-not timed, see $log}"
    done
  done
done
echo "readback: $((count - failed)) of $count hand-off SDC files read back clean in plain OpenSTA"
[ $failed -eq 0 ]
