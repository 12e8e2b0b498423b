#!/bin/sh
# Usage: tests/unit/nmb/run.sh [BUILD_DIR]
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$ROOT/build/unit/nmb}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$BUILD"

cat > "$BUILD/files.f" <<LIST
$ROOT/rtl/mei_pkg.sv
$ROOT/rtl/mei_clock_gate.sv
$ROOT/rtl/mei_nmb.sv
$ROOT/tests/unit/nmb/tb_nmb.sv
$CELLS/sg13g2_udp.v
$CELLS/sg13g2_stdcell.v
LIST

for lanes in 1 2 3; do
  cases=$BUILD/lanes$lanes
  python3 "$ROOT/tests/unit/nmb/gen.py" --lanes $lanes --out "$cases"
  passes=$(cat "$cases/count.txt")

  "$ROOT/tools/sim.sh" -f "$BUILD/files.f" --top tb_nmb -G LANES=$lanes --seed 1 \
    +cases="$cases" +passes="$passes"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_nmb -GLANES=$lanes \
    -f "$BUILD/files.f" --Mdir "$BUILD/verilated$lanes" -o tb_nmb >"$BUILD/verilate$lanes.log" 2>&1
  "$BUILD/verilated$lanes/tb_nmb" +cases="$cases" +passes="$passes"
done
