#!/bin/sh
# Bank lane saturation test: run.sh [RTL folder, default rtl] [model folder, default tb/models] [work folder] [seed]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
models=${2:-$root/tb/models}
work=${3:-$root/build/tests_lane}
seed=${4:-1}
mkdir -p "$work"

# cells a word, from the width of the lane's sense input
top=$(sed -n 's/^ *input *logic *\[\([0-9]*\):0\] *beat_sense.*/\1/p' "$rtl/bank_lane.sv")
[ -n "$top" ] || { echo "FAIL bank-lane: no beat_sense input in $rtl/bank_lane.sv"; exit 1; }
cells=$((top + 1))

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module bank_lane_tb -GCELLS=$cells -Mdir "$work" -o bank_lane_tb \
  "$root/tests/lane/bank_lane_tb.sv" "$rtl/bank_lane.sv" "$rtl/clock_gate.sv" "$rtl"/sram_256x*.sv \
  "$root/tb/kit_cells.sv" "$models"/*.v > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  exit 1
}
"$work/bank_lane_tb" +seed=$seed | tee "$work/run.log"
grep -q "^PASS bank-lane:" "$work/run.log"
