#!/bin/bash
# Upset policy on the netlists: three voted and separately gated copies of every configuration bit, then the upset simulation.
set -euo pipefail
cd "$(dirname "$0")/../../.."

synth_netlist=${SYNTH_NETLIST:-build/flow/1_synth.v}
netlist=${NETLIST:-build/flow/6_final.v}
build=${BUILD_DIR:-build}/own/upset_netlist
python=${PYTHON_EXE:-python3}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/verilog
sram=$kit/sg13g2_sram/verilog
liberty=(
  --liberty "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  --liberty "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
  --liberty "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
)
mkdir -p "$build"
failed=0

# COPIES, VOTE AND GATES
# Both netlists are counted in the background while the simulation runs.
declare -A counting
for design in synth:"$synth_netlist" routed:"$netlist"; do
  name=${design%%:*}
  "$python" tests/own/upset_netlist/cfg_copies.py "${design#*:}" "${liberty[@]}" > "$build/copies_$name.log" 2>&1 &
  counting[$name]=$!
done

# The same count must fail on a netlist whose copies b and c of one group
# are clocked by copy a's gate.
rm -f "$build/shared_gate.v"
if ! "$python" tests/cases/shared_cfg_gate.py "$synth_netlist" --group range --out "$build/shared_gate.v" \
    > "$build/shared_gate.log" 2>&1; then
  cat "$build/shared_gate.log"
  echo "UPSET NETLIST FAIL (shared gate): the netlist with a shared gate was not generated"
  failed=1
fi
"$python" tests/own/upset_netlist/cfg_copies.py "$build/shared_gate.v" "${liberty[@]}" > "$build/copies_shared_gate.log" 2>&1 &
shared_check=$!

# FLOPS OF THE ROUTED NETLIST
status=0
"$python" tests/own/upset_netlist/upset_points.py "$netlist" "${liberty[@]}" \
  --out "$build/upset_points.svh" > "$build/points.log" 2>&1 || status=$?
cat "$build/points.log"
if [ $status -ne 0 ] || ! grep -q "^UPSET POINTS PASS" "$build/points.log"; then
  echo "UPSET NETLIST FAIL (routed): flops of the upset points, exit $status"
  wait
  exit 1
fi

# SOURCES
cat > "$build/files.f" <<LIST
+define+FUNCTIONAL
+incdir+$build
$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
$cells/sg13g2_udp.v
$cells/sg13g2_stdcell.v
$netlist
rtl/mei_pkg.sv
tests/own/upset_netlist/tb_upset_netlist.sv
LIST

# SIMULATION
status=0
timeout 300 tools/sim.sh -f "$build/files.f" --top tb_upset_netlist --seed 1 --threads 4 --build-threads 4 > "$build/sim.log" 2>&1 || status=$?
grep -v "^- " "$build/sim.log" | grep -v "warning:" | tail -n 25
if [ $status -ne 0 ] || ! grep -q "^UPSET NETLIST PASS" "$build/sim.log"; then
  echo "UPSET NETLIST FAIL (routed): simulator exit $status, see $build/sim.log"
  failed=1
fi

for name in synth routed; do
  status=0
  wait "${counting[$name]}" || status=$?
  cat "$build/copies_$name.log"
  if [ $status -ne 0 ] || ! grep -q "^CFG COPIES PASS" "$build/copies_$name.log"; then
    echo "UPSET NETLIST FAIL ($name): configuration copies, exit $status"
    failed=1
  fi
done

status=0
wait $shared_check || status=$?
cat "$build/shared_gate.log"
grep -E "clocks flops of copies|^CFG COPIES" "$build/copies_shared_gate.log" || true
if [ $status -ne 1 ] || ! grep -q "^  gate u_cfg.g_copy\[0\].u_range.u_gate.u_cell clocks flops of copies a, b, c$" "$build/copies_shared_gate.log"; then
  echo "UPSET NETLIST FAIL (shared gate): cfg_copies.py did not reject copies b and c on copy a's gate, exit $status"
  failed=1
else
  echo "Expected failure: copies b and c of the range group on copy a's gate were rejected"
fi

if [ $failed -eq 0 ]; then
  echo "UPSET NETLIST PASS"
fi
exit $failed
