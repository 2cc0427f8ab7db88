#!/bin/sh
# Memory wrapper overwrite test: run.sh [model folder, default tb/models] [work folder]
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
models=${1:-$root/tb/models}
work=${2:-$root/build/tests_sram}
mkdir -p "$work"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module sram_wrapper_tb -Mdir "$work" -o sram_wrapper_tb \
  "$root/tests/sram/sram_wrapper_tb.sv" "$root/rtl/sram_256x128.sv" "$root/rtl/sram_256x64.sv" \
  "$models/fakeram_256x128.v" "$models/fakeram_256x64.v" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  exit 1
}
"$work/sram_wrapper_tb" | tee "$work/run.log"
grep -q "SRAM WRAPPER PASS" "$work/run.log"
