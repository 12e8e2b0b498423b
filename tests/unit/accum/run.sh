#!/bin/sh
# Usage: tests/unit/accum/run.sh [BUILD_DIR]
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$ROOT/build/unit/accum}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$BUILD"

cat > "$BUILD/files.f" <<LIST
-DFUNCTIONAL
$ROOT/rtl/mei_pkg.sv
$ROOT/rtl/mei_clock_gate.sv
$ROOT/rtl/mei_sram_2p256x32.sv
$ROOT/rtl/mei_sram_1p512x64.sv
$ROOT/rtl/mei_accum.sv
$ROOT/rtl/mei_demod.sv
$ROOT/tests/unit/accum/tb_accum.sv
$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$KIT/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$KIT/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LIST

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_accum \
  -f "$BUILD/files.f" --Mdir "$BUILD/verilated" -o tb_accum >"$BUILD/verilate.log" 2>&1

for case in main wait small pairs triples rate; do
  python3 "$ROOT/tests/unit/accum/gen.py" --case $case --out "$BUILD/$case"
  "$ROOT/tools/sim.sh" -f "$BUILD/files.f" --top tb_accum --seed 1 +cases="$BUILD/$case"
  "$BUILD/verilated/tb_accum" +cases="$BUILD/$case"
done
