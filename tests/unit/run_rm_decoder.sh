#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/unit/rm_decoder"
cell_models="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$work"

python3 "$root/tests/unit/rm_decoder_vectors.py" "$work/vectors.hex"
python3 "$root/tests/unit/rm_decoder_vectors.py" --corrupt "$work/corrupt.hex"

verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module rm_decoder_tb --Mdir "$work/obj" -o rm_decoder_tb \
  "$root/tests/unit/rm_decoder_tb.sv" "$root/rtl/rm_decoder.sv" "$root/rtl/clock_gate.sv" \
  -v "$cell_models" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# the checker must reject a spoiled expectation
if timeout 60 "$work/obj/rm_decoder_tb" +vectors="$work/corrupt.hex" > "$work/corrupt.log" 2>&1; then
  echo "FAIL: spoiled vectors passed"
  exit 1
fi
grep -q "FAIL: case 0 A 3 hyp 0" "$work/corrupt.log" || { echo "FAIL: spoiled vectors not reported"; exit 1; }

timeout 60 "$work/obj/rm_decoder_tb" +vectors="$work/vectors.hex" | tee "$work/run.log"
grep -q "^PASS" "$work/run.log"
