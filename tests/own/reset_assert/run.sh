#!/bin/bash
# Core reset assertion against the SRAM macro pins and the table, in Verilator on the RTL.
# Usage: tests/own/reset_assert/run.sh [RTL_DIR]
set -euo pipefail
cd "$(dirname "$0")/../../.."

rtl=${1:-rtl}
build=${BUILD_DIR:-build}/own/reset_assert
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

# SOURCES
{
  echo +define+FUNCTIONAL
  echo "$rtl/mei_pkg.sv"
  for file in "$rtl"/*.sv; do
    [ "$file" = "$rtl/mei_pkg.sv" ] || echo "$file"
  done
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  echo "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  echo "$cells/sg13g2_udp.v"
  echo "$cells/sg13g2_stdcell.v"
  echo tests/own/reset_assert/tb_reset_assert.sv
} > "$build/files.f"

# BUILD AND RUN
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module tb_reset_assert -Mdir "$build/verilator" -o tb_reset_assert \
  -f "$build/files.f" > "$build/verilator_build.log" 2>&1 \
  || { grep "%Error" "$build/verilator_build.log" | head -n 20; echo "RESET ASSERT FAIL: build"; exit 1; }
status=0
"$build/verilator/tb_reset_assert" "+pin_log=$build/pins.log" > "$build/run.log" 2>&1 || status=$?
gzip -f "$build/pins.log"
grep -v "^- " "$build/run.log" | tail -n 30
if [ $status -ne 0 ] || ! grep -q "^RESET ASSERT PASS" "$build/run.log"; then
  echo "RESET ASSERT FAIL: exit $status, see $build/run.log"
  exit 1
fi
