#!/bin/bash
# Register writes swept across the block's own starts, LANES 2 and 1: run.sh [--unmended | --hold-release | --tile-ready] [RTL_DIR]
set -uo pipefail
cd "$(dirname "$0")/../../.."

mode=mended
case "${1:-}" in
  --unmended)
    mode=unmended
    shift
    ;;
  --hold-release)
    mode=hold_release
    shift
    ;;
  --tile-ready)
    mode=tile_ready
    shift
    ;;
esac
rtl=${1:-rtl}
build=${BUILD_DIR:-build}/own/races
cells=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
sram=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$build"

verdict=RACES
fail() {
  echo "$verdict FAIL: $*"
  exit 1
}

# PATCHED COPY
# Without the hold release the accumulator takes a word in the cycle of
# wave_taken, and a tile whose first pix_sof word is taken in the cycle of
# tile_done does not set ACC_BUSY. The check needs race 4 alone.
# With tile_done ahead of the start's clear, an AUTO_RUN start leaves
# TILE_READY set, and the next tile is never demodulated. Race 5 alone.
races=
case $mode in
  unmended)
    verdict="UNMENDED CHECK"
    patch_file=tests/cases/races_unmended.patch
    ;;
  hold_release)
    verdict="HOLD RELEASE CHECK"
    patch_file=tests/cases/races_hold_release.patch
    races=+races=4
    ;;
  tile_ready)
    verdict="TILE READY CHECK"
    patch_file=tests/cases/races_tile_ready.patch
    races=+races=5
    ;;
esac
if [ $mode != mended ]; then
  copy=$build/rtl_$mode
  rm -rf "$copy"
  cp -r "$rtl" "$copy" || fail "cannot copy $rtl"
  patch -s -p1 -d "$copy" < "$patch_file" || fail "$patch_file does not apply to $rtl"
  rtl=$copy
  build=$build/$mode
  mkdir -p "$build"
fi
[ -f "$rtl/rainier_mei.sv" ] || fail "no RTL in $rtl"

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
  echo tests/own/races/tb_races.sv
} > "$build/files.f"

# BUILD
# Two models at two jobs each keep the build on four cores.
start=$(date +%s)
pids=()
for lanes in 2 1; do
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 -GLANES=$lanes \
    --top-module tb_races -Mdir "$build/verilator_l$lanes" -o tb_races \
    -f "$build/files.f" > "$build/verilator_l$lanes.log" 2>&1 &
  pids+=($!)
done
built=1
for index in 0 1; do
  wait "${pids[$index]}" || built=0
done
if [ $built -eq 0 ]; then
  grep -h "%Error" "$build"/verilator_l*.log | head -n 20
  fail "build"
fi
echo "build: $(( $(date +%s) - start )) s"

# RUN
start=$(date +%s)
pids=()
logs=()
for lanes in 2 1; do
  log=$build/run_l$lanes.log
  logs+=("$log")
  timeout 600 "$build/verilator_l$lanes/tb_races" $races > "$log" 2>&1 &
  pids+=($!)
done
status=0
for index in "${!pids[@]}"; do
  wait "${pids[$index]}" || status=1
done
echo "run: $(( $(date +%s) - start )) s"

# REPORT
for log in "${logs[@]}"; do
  grep -v "^- " "$log" | grep -v "^LANES"
done
verdicts=()
for log in "${logs[@]}"; do
  line=$(grep "^LANES .* RACES " "$log" | tail -n 1)
  [ -n "$line" ] || line="$(basename "$log"): no verdict, the bench stopped"
  verdicts+=("$line")
  echo "$line"
done

if [ $mode = mended ]; then
  if [ $status -eq 0 ] && ! printf '%s\n' "${verdicts[@]}" | grep -qv "RACES PASS$"; then
    echo "RACES PASS"
    exit 0
  fi
  fail "$(printf '%s\n' "${verdicts[@]}" | grep -v "RACES PASS$" | tr '\n' ' ')"
fi

# On the patched copy every listed sweep must fail at the ports, at both lane counts.
# Race 5 passes without the mend and is not listed: the demodulator is still
# busy in the cycle of tile_done, and B's first wavelength is not yet complete.
if [ $mode = unmended ]; then
  names=(race1a race1b "race2 4to8" "race2 8to4" race3 race4)
elif [ $mode = hold_release ]; then
  names=(race4)
else
  names=(race5)
fi
missing=()
for lanes in 2 1; do
  for name in "${names[@]}"; do
    line=$(grep -h "^SUMMARY $name lanes=$lanes " "${logs[@]}" | tail -n 1)
    port=$(echo "$line" | sed -n 's/.* port=\([0-9]*\) .*/\1/p')
    bench=$(echo "$line" | sed -n 's/.* bench=\([0-9]*\) .*/\1/p')
    if [ -z "$line" ] || [ "${port:-0}" -eq 0 ] || [ "${bench:-1}" -ne 0 ]; then
      missing+=("$name at LANES $lanes")
    else
      echo "${mode/_/ }: $name at LANES $lanes fails at the ports in $port tries"
    fi
  done
done
if [ ${#missing[@]} -gt 0 ]; then
  fail "the patched RTL passes or cannot run: $(printf '%s, ' "${missing[@]}")"
fi
if [ $mode = unmended ]; then
  echo "UNMENDED CHECK PASS: races 1 to 4 fail at the ports without the mend"
elif [ $mode = hold_release ]; then
  echo "HOLD RELEASE CHECK PASS: race4 fails at the ports without the hold release"
else
  echo "TILE READY CHECK PASS: race5 fails at the ports when tile_done outranks the start in TILE_READY"
fi
