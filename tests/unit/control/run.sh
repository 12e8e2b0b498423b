#!/bin/sh
# Runs the control benches in the project simulator and in Verilator, from the repository root.
set -e
cd "$(dirname "$0")/../../.."
build="${BUILD_DIR:-build}/unit_control"
mkdir -p "$build"
seed="${SEED:-1}"

for bench in regs seq; do
  tools/sim.sh -f "tests/unit/control/files_$bench.f" --top "tb_$bench" --seed "$seed" | tee "$build/sim_$bench.log"
  grep -q " 0 failed" "$build/sim_$bench.log"

  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
    --top-module "tb_$bench" -Mdir "$build/verilator_$bench" \
    -f "tests/unit/control/files_$bench.f" > "$build/verilator_$bench.log"
  "$build/verilator_$bench/Vtb_$bench" "+verilator+seed+$seed" | tee "$build/run_$bench.log"
  grep -q " 0 failed" "$build/run_$bench.log"
done
