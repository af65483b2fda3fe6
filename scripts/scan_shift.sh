#!/usr/bin/env bash
# usage: scan_shift.sh TOP_NETLIST PORT_NETLIST OUT, with ROUTER set
set -u
cd "$(dirname "$0")/.."
top=$1
port=$2
out=$3

fail() {
  echo "check scan_shift: FAIL"
  echo "FAIL scan_shift: $1"
  exit 1
}

for tool in yosys verilator "${ROUTER:-}"; do
  command -v "$tool" > /dev/null || fail "${tool:-ROUTER} not found"
done
for file in "$top" "$port"; do
  [ -f "$file" ] || fail "no netlist $file"
done
mkdir -p "$out"
tclsh scripts/sim_netlist.tcl "$top" "$out/top.v" && tclsh scripts/sim_netlist.tcl "$port" "$out/port.v" \
  || fail "netlists not copied for simulation"

# cell models from Liberty, the clock gates by hand and the SRAMs as empty
# shells, whose read data the shift never captures
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
yosys -q -l "$out/models.log" -p "read_liberty -ignore_miss_func $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v" \
  || fail "cell models: see $out/models.log"
yosys -q -l "$out/srams.log" -p "read_liberty -lib $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib $sram/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib $sram/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $out/srams.v" \
  || fail "SRAM shells: see $out/srams.log"

# chain lengths from the netlist
CORNER=slow MODE=shift TOP_NETLIST=$top PORT_NETLIST=$port TOP_SPEF=none PORT_SPEF=none CHAINS=$out/chains.txt \
  "$ROUTER" -exit scripts/scan_chains.tcl > "$out/chains.log" 2>&1
status=$?
grep -E "^(chain|check|FAIL)" "$out/chains.log"
[ $status -eq 0 ] || fail "chains not traced: see $out/chains.log"
echo "scan_shift chain lengths $(cut -d ' ' -f 2 "$out/chains.txt" | tr '\n' ' ')"

verilator --binary --timing -j 4 --top-module scan_shift_tb -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  tests/scan_shift/scan_shift_tb.sv tests/scan_shift/clock_gate.v "$out/cells.v" "$out/srams.v" "$out/port.v" "$out/top.v" \
  --Mdir "$out/obj" -o scan_shift_tb > "$out/build.log" 2>&1 \
  || fail "build: see $out/build.log"

"$out/obj/scan_shift_tb" +chains="$out/chains.txt" +verilator+rand+reset+2 +verilator+seed+1 > "$out/shift.log" 2>&1
grep -E "^chain .*FAIL|^SCAN" "$out/shift.log"
if [ "$(grep -v '^- ' "$out/shift.log" | tail -n 1)" = "SCAN PASS" ]; then
  echo "check scan_shift: PASS"
  exit 0
fi
fail "see $out/shift.log"
