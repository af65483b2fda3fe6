#!/usr/bin/env bash
# usage: handoff_signed.sh LEVEL FILE...: from the project's root, each FILE
# (named as sign-off names it, build/...) must have the sha256 that the last
# sign-off run of LEVEL recorded in build/signoff/LEVEL/report.json, so that
# the hand-off delivers sign-off's parasitics only with the layout they are of
set -u
level=$1
shift
report=build/signoff/$level/report.json
[ -f "$report" ] || { echo "FAIL handoff $level: no $report"; exit 1; }
for file in "$@"; do
  recorded=$(grep -o "\"$file\": \"[0-9a-f]*\"" "$report" | head -n 1 | sed 's/.*: "\(.*\)"/\1/')
  actual=$(sha256sum "$file" | cut -d ' ' -f 1)
  if [ -z "$recorded" ]; then
    echo "FAIL handoff $level: $report does not name $file"
    exit 1
  fi
  if [ "$recorded" != "$actual" ]; then
    echo "FAIL handoff $level: $file is not the layout that sign-off judged ($report); run sign-off on it first"
    exit 1
  fi
done
verdict=$(grep -o '"verdict": "[A-Z]*"' "$report" | head -n 1 | sed 's/.*: "\(.*\)"/\1/')
echo "handoff $level: $* as signed off (verdict $verdict)"
