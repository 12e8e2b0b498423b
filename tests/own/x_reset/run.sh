#!/bin/bash
# Four-state reset check in the simulator, on the RTL and on the routed netlist.
# Usage: tests/own/x_reset/run.sh [rtl|netlist|all]
set -euo pipefail
cd "$(dirname "$0")/../../.."

mode=${1:-all}
netlist=${NETLIST:-build/flow/6_final.v}
build=${BUILD_DIR:-build}/own/x_reset
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

case $mode in
  rtl) designs=(rtl) ;;
  netlist) designs=(netlist) ;;
  all) designs=(rtl netlist) ;;
  *) echo "X RESET FAIL: unknown mode $mode"; exit 1 ;;
esac

failed=0
for design in "${designs[@]}"; do
  # SOURCES
  list=$build/$design.f
  {
    echo +define+FUNCTIONAL
    echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    echo "$cells/sg13g2_udp.v"
    echo "$cells/sg13g2_stdcell.v"
    if [ "$design" = rtl ]; then
      echo rtl/mei_pkg.sv
      for file in rtl/*.sv; do
        [ "$file" = rtl/mei_pkg.sv ] || echo "$file"
      done
    else
      echo "$netlist"
    fi
    echo tests/own/x_reset/tb_x_reset.sv
  } > "$list"
  if [ "$design" = netlist ] && [ ! -f "$netlist" ]; then
    echo "X RESET FAIL ($design): no netlist $netlist"
    failed=1
    continue
  fi

  # RUN
  log=$build/$design.log
  status=0
  tools/sim.sh -f "$list" --top tb_x_reset --seed 1 > "$log" 2>&1 || status=$?
  grep -v "^- " "$log" | grep -v "warning:" | tail -n 25
  if [ $status -eq 0 ] && grep -q "^X RESET PASS" "$log"; then
    echo "X RESET PASS ($design)"
  else
    echo "X RESET FAIL ($design): simulator exit $status, see $log"
    failed=1
  fi
done
exit $failed
