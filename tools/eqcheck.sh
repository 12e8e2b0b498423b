#!/bin/bash
# Equivalence of the synthesized and the placed netlist with the RTL:
# eqcheck.sh FLOW_BUILD RTL..
set -euo pipefail
flow=$(realpath "$1")
shift
work=$flow/eq
libs=(
  "$PLATFORM_DIR/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$SRAM_DIR/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$SRAM_DIR/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
)
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
rm -rf "$work"
mkdir -p "$work/in"
cp "$flow/1_synth.v" "$work/in/synth.v"
cp -r "$flow/synth_stages" "$work/in/stages"
gatesyn ref --top rainier_mei "${lib_args[@]}" -o "$work/in/ref.v" --findings "$work/in/ref.findings" "$@" 2>&1 | tee "$work/ref.log"

# The placed netlist is compared with the synthesized one, register by
# register, with scan held off and without the scan outputs, which the RTL
# only ties low. With the first proof this carries the placed netlist back
# to the RTL; against the RTL directly the search took over 30 minutes.
strip_scan_out='s/,\s*scan_out\s*\)\s*;/);/; s/\(\s*scan_out\s*,/(/; s/,\s*scan_out\s*,/,/; s/\boutput \[7:0\] scan_out;/wire [7:0] scan_out;/'
perl -0pe "$strip_scan_out" "$flow/1_synth.v" > "$work/in/synth_noscan.v"
perl -0pe "$strip_scan_out" "$flow/3_place.v" > "$work/in/placed.v"

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real build folder with the inputs one level below.
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/synth.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'rainier_mei'"
  echo "verilog_design2_top: 'rainier_mei'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_core', 'clk_reg']"
  echo "reset: {rst_core_n: 0, rst_reg_n: 0}"
  echo "reset_cycles: 4"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "report_json: 'synth_report.json'"
  echo "threads: 8"
  echo "budget_wall_s: 1800"
} > "$work/synth.yaml"
{
  echo "input_paths:"
  echo "  - ['in/synth_noscan.v']"
  echo "  - ['in/placed.v']"
  echo "verilog_design1_top: 'rainier_mei'"
  echo "verilog_design2_top: 'rainier_mei'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "registers: paired"
  echo "clock: ['clk_core', 'clk_reg']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "report_json: 'placed_report.json'"
  echo "threads: 8"
  echo "budget_wall_s: 1800"
} > "$work/placed.yaml"

cd "$work"
eqcheck --config synth.yaml 2>&1 | tee synth.log
eqcheck --config placed.yaml 2>&1 | tee placed.log
