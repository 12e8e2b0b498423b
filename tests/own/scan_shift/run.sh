#!/bin/bash
# Scan shift check of the routed netlist: trace the chains, then flush a pattern through them.
set -euo pipefail
cd "$(dirname "$0")/../../.."

netlist=${NETLIST:-build/flow/6_final.v}
build=${BUILD_DIR:-build}/own/scan_shift
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
seed=${SEED:-1}

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
mkdir -p "$build"

# CHAINS
python3 tests/own/scan_shift/chains.py "$netlist" --plusargs "$build/chains.args" \
  | tee "$build/chains.log" || fail "chain trace"

# SOURCES
cat > "$build/files.f" <<LIST
+define+FUNCTIONAL
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$netlist
tests/own/scan_shift/tb_scan_shift.sv
LIST

# SHIFT
status=0
tools/sim.sh -f "$build/files.f" --top tb_scan_shift --seed "$seed" \
  $(cat "$build/chains.args") > "$build/sim.log" 2>&1 || status=$?
grep -v "^- " "$build/sim.log" | tail -n 30
[ $status -eq 0 ] || fail "simulator exit $status"
grep -q "^SCAN SHIFT PASS" "$build/sim.log" || fail "no pass line in $build/sim.log"
