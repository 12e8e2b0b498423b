#!/bin/bash
# Build the synthesizer unit and lane benches, write their cases from the model and run them in the simulator and in Verilator.
set -euo pipefail
cd "$(dirname "$0")/../../.."

build=${SYNTH_BUILD:-build/unit/synth}
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$build"

python3 tests/unit/synth/gen.py "$build/cases"

printf '%s\n' +define+FUNCTIONAL \
  rtl/mei_pkg.sv rtl/mei_synth_pkg.sv rtl/mei_clock_gate.sv \
  rtl/mei_synth_prog.sv rtl/mei_synth_lane.sv rtl/mei_synth.sv \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  tests/unit/synth/tb_synth.sv > "$build/files.f"

printf '%s\n' +define+FUNCTIONAL \
  rtl/mei_pkg.sv rtl/mei_synth_pkg.sv rtl/mei_clock_gate.sv rtl/mei_synth_lane.sv \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  tests/unit/synth/tb_lane.sv > "$build/lane_files.f"

status=0

echo "== simulator, lane"
tools/sim.sh -f "$build/lane_files.f" --top tb_lane --seed 1 +cases="$build/cases" | tee "$build/sim_lane.log" || status=1

echo "== simulator"
tools/sim.sh -f "$build/files.f" --top tb_synth --seed 1 +cases="$build/cases" | tee "$build/sim.log" || status=1

echo "== verilator, lane"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_lane \
  -Mdir "$build/verilator_lane" -f "$build/lane_files.f" > "$build/verilator_lane_build.log" 2>&1 \
  || { tail -20 "$build/verilator_lane_build.log"; exit 1; }
"$build/verilator_lane/Vtb_lane" +cases="$build/cases" | tee "$build/verilator_lane.log" || status=1

echo "== verilator"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tb_synth \
  -Mdir "$build/verilator" -f "$build/files.f" > "$build/verilator_build.log" 2>&1 || { tail -20 "$build/verilator_build.log"; exit 1; }
"$build/verilator/Vtb_synth" +cases="$build/cases" | tee "$build/verilator.log" || status=1

exit $status
