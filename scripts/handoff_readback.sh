#!/usr/bin/env bash
# usage: handoff_readback.sh HANDOFF LOGS "LEVELS" "MODES" "CORNERS"
# ["CONFIGURATIONS"]: from the project's root, with the sign-off
# configuration of each level in the order of LEVELS (by default the levels'
# own names), reads every hand-off SDC back in a fresh session of plain
# OpenSTA (sta) on the hand-off's netlist, parasitics and Liberty, and prints
# one line a file. A file fails on any error, any warning while the SDC is
# read, any warning about an object that matches nothing, or any finding of
# check_setup; the worst slacks are printed beside sign-off's. Then each
# level's Liberty files of all CORNERS are read in one session, which fails
# if two libraries share a name. Each session's log stays in LOGS.
# With READBACK_CASE set, the run is a bad case: every line says so, and
# the summary names what failed.
set -u
label=${READBACK_CASE:+ (${READBACK_CASE})}
handoff=$1
logs=$2
shift
configurations=(${5:-$2})
failed=0
count=0
index=0
for level in $2; do
  report=build/signoff/${configurations[$index]}/report.json
  index=$((index + 1))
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
      printf "readback%s %-24s %s %5.1f s: %d errors, %d warnings (%d in the SDC, %d unmatched), %d check_setup findings; %s\n" \
        "$label" "$sdc" "$verdict" "$seconds" "$errors" "$warnings" "$in_sdc" "$unmatched" "$findings" "${result:-not timed, see $log}"
    done
  done
done

# every corner of a level in one session
levels=0
clashes=0
for level in $2; do
  log=$logs/readback_$level.libraries.log
  mkdir -p "$logs"
  LEVEL=$level CORNERS="$4" HANDOFF=$handoff \
    sta -no_init -no_splash -exit scripts/handoff_readback_libraries.tcl > "$log" 2>&1
  status=$?
  errors=$(grep -c -E "^Error|\[ERROR|^error" "$log")
  problems=$(grep -c "^FAIL" "$log")
  result=$(grep "^readback: libraries" "$log" | sed 's/^readback: libraries [a-z_]*: //')
  verdict=PASS
  if [ $status -ne 0 ] || [ $errors -gt 0 ] || [ $problems -gt 0 ] || [ -z "$result" ]; then
    verdict=FAIL
    clashes=$((clashes + 1))
  fi
  levels=$((levels + 1))
  printf "readback%s %-24s %s: %s, %d errors\n" "$label" "$level libraries" "$verdict" "${result:-not read, see $log}" "$errors"
  grep "^FAIL" "$log" | head -n 6
done

if [ $count -gt 0 ]; then
  echo "readback$label: $((count - failed)) of $count hand-off SDC files read back clean in plain OpenSTA"
fi
if [ -n "$label" ]; then
  echo "readback$label: $clashes of $levels levels' Liberty files failed to read in one session with distinct library names"
else
  echo "readback: $((levels - clashes)) of $levels levels' Liberty files read at every corner in one session with distinct library names"
fi
[ $failed -eq 0 ] && [ $clashes -eq 0 ]
