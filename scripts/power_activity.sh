#!/usr/bin/env bash
# usage: power_activity.sh TOP_NETLIST PORT_NETLIST OUT; writes OUT/workload.saif
# and OUT/idle.saif
set -u
cd "$(dirname "$0")/.."
top=$1
port=$2
out=$3

fail() {
  echo "check power_activity: FAIL"
  echo "FAIL power_activity: $1"
  exit 1
}

for tool in yosys verilator; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$top" "$port"; do
  [ -f "$file" ] || fail "no netlist $file"
done
mkdir -p "$out"
tclsh scripts/sim_netlist.tcl "$top" "$out/top.v" && tclsh scripts/sim_netlist.tcl "$port" "$out/port.v" \
  || fail "netlists not copied for simulation"

# cell models from Liberty with the clock gates by hand, and the kit's SRAM
# models, which the workload reads and writes
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
  || fail "cell models: see $out/models.log"

# the cells' own ports are traced, since the timer reads activity by pin
verilator --binary --timing -j 4 --top-module power_tb -Wno-fatal -Wno-lint -Wno-style \
  --trace-saif --trace-underscore -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  +incdir+tb rtl/common/drd_pkg.sv model/drd_model_pkg.sv tb/drd_stimulus_pkg.sv tb/drd_tb.sv tests/power/power_tb.sv \
  tests/scan_shift/clock_gate.v "$out/cells.v" \
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$out/port.v" "$out/top.v" --Mdir "$out/obj" -o power_tb > "$out/build.log" 2>&1 \
  || fail "build: see $out/build.log"

# each run, with the SAIF duration set to the dumped span
for run in workload idle; do
  flag=$([ $run = idle ] && echo +idle)
  "$out/obj/power_tb" +test=workload +period_ns=8.037 +saif="$out/$run.raw.saif" $flag > "$out/$run.log" 2>&1
  span=$(sed -n 's/^ACTIVITY SPAN \([0-9]*\)$/\1/p' "$out/$run.log")
  [ -n "$span" ] || fail "$run run ended without its span: see $out/$run.log"
  grep -q "^ *(DURATION [0-9]*)$" "$out/$run.raw.saif" || fail "no duration in $out/$run.raw.saif"
  sed "s/^\( *\)(DURATION [0-9]*)$/\1(DURATION $span)/" "$out/$run.raw.saif" > "$out/$run.saif"
  rm "$out/$run.raw.saif"
  echo "power_activity $run span $span ps"
done
echo "check power_activity: PASS"
