#!/usr/bin/env bash
# usage: tests/cases/bench_case.sh OUT PATCH TEST EXPECTED
# Copies rtl/ to OUT/rtl, applies PATCH there, builds the testbench on the
# copy in Verilator and runs +test=TEST. Exits 0 only when that run ends in
# BENCH FAIL with a failure line that matches the extended regular
# expression EXPECTED; a run that passes, a build that fails or another
# failure exits 1.
set -u
cd "$(dirname "$0")/../.."
out=$1
patch_file=$2
test_name=$3
expected=$4
name=$(basename "$patch_file" .patch)
period=8.037

command -v verilator > /dev/null || { echo "$name: verilator not found"; exit 1; }
[ -n "${PDK_ROOT:-}" ] || { echo "$name: PDK_ROOT not set"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
cp -r rtl "$out/rtl"
if ! patch -s -p1 -d "$out" < "$patch_file"; then
  echo "$name: the patch does not apply"
  exit 1
fi
sed -e "s#^-y rtl/#-y $out/rtl/#" -e "s#^rtl/#$out/rtl/#" tb/files.f > "$out/files.f"
if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module drd_tb \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    -f "$out/files.f" --Mdir "$out/obj" -o drd_tb > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "$name: the bench does not build on the patched copy"
  exit 1
fi
"$out/obj/drd_tb" +test="$test_name" +period_ns=$period > "$out/$test_name.log" 2>&1
grep -m 3 "^BENCH FAIL" "$out/$test_name.log"
last=$(grep -v '^- ' "$out/$test_name.log" | tail -n 1)
if [ "$last" = "BENCH PASS" ] || ! grep -q "^BENCH FAIL" "$out/$test_name.log"; then
  echo "$name: +test=$test_name passes the patched copy"
  exit 1
fi
if ! grep "^BENCH FAIL" "$out/$test_name.log" | grep -qE "$expected"; then
  echo "$name: +test=$test_name fails, but not on the check it is for; see $out/$test_name.log"
  exit 1
fi
echo "$name: +test=$test_name fails as it must"
