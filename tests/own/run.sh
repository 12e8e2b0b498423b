#!/bin/sh
# Upset check of the configuration write path, in the project simulator and in Verilator.
set -e
cd "$(dirname "$0")/../.."
build="${BUILD_DIR:-build}/own"
mkdir -p "$build"

tools/sim.sh -f tests/own/files_upset.f --top tb_upset --seed 1 | tee "$build/sim_upset.log"
grep -q " 0 failed" "$build/sim_upset.log"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module tb_upset -Mdir "$build/verilator_upset" \
  -f tests/own/files_upset.f > "$build/verilator_upset.log"
"$build/verilator_upset/Vtb_upset" | tee "$build/run_upset.log"
grep -q " 0 failed" "$build/run_upset.log"
