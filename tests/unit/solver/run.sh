#!/bin/sh
# Usage: tests/unit/solver/run.sh [BUILD_DIR]
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${1:-$ROOT/build/unit/solver}
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$BUILD"

python3 "$ROOT/tests/unit/solver/test_fp32.py"

# FP32 units alone
python3 "$ROOT/tests/unit/solver/gen_fp32.py" --out "$BUILD/fp32"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_fp32 \
  "$ROOT/rtl/mei_fp32_fma.sv" "$ROOT/rtl/mei_fp32_recip.sv" "$ROOT/rtl/mei_fp32_from_int.sv" \
  "$ROOT/tests/unit/solver/tb_fp32.sv" --Mdir "$BUILD/verilated_fp32" -o tb_fp32 >"$BUILD/verilate_fp32.log" 2>&1
"$BUILD/verilated_fp32/tb_fp32" +cases="$BUILD/fp32"

# Solver at every lane count
cat > "$BUILD/files.f" <<LIST
-DFUNCTIONAL
$ROOT/rtl/mei_pkg.sv
$ROOT/rtl/mei_clock_gate.sv
$ROOT/rtl/mei_fp32_fma.sv
$ROOT/rtl/mei_fp32_recip.sv
$ROOT/rtl/mei_fp32_from_int.sv
$ROOT/rtl/mei_solver.sv
$ROOT/tests/unit/solver/tb_solver.sv
$KIT/sg13g2_stdcell/verilog/sg13g2_udp.v
$KIT/sg13g2_stdcell/verilog/sg13g2_stdcell.v
LIST

for lanes in 2 1 3; do
  python3 "$ROOT/tests/unit/solver/gen.py" --lanes $lanes --out "$BUILD/lanes$lanes"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_solver -GLANES=$lanes \
    -f "$BUILD/files.f" --Mdir "$BUILD/verilated$lanes" -o tb_solver >"$BUILD/verilate$lanes.log" 2>&1
  "$BUILD/verilated$lanes/tb_solver" +cases="$BUILD/lanes$lanes"
done
"$ROOT/tools/sim.sh" -f "$BUILD/files.f" --top tb_solver -GLANES=2 --seed 1 +cases="$BUILD/lanes2"
