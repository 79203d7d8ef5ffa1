#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/unit/transform"
cell_models="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$work"

python3 "$root/tests/unit/gen_transform_vectors.py" "$work/vectors"
python3 "$root/tests/unit/gen_transform_vectors.py" "$work/corrupt" --corrupt

verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module transform_tb --Mdir "$work/obj" -o transform_tb \
  "$root/tests/unit/transform_tb.sv" "$root/rtl/transform.sv" "$root/rtl/twiddle_table.sv" \
  "$root/rtl/complex_multiplier.sv" "$root/rtl/clock_gate.sv" \
  -v "$cell_models" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# the checker must reject a spoiled expectation
if timeout 60 "$work/obj/transform_tb" +vectors="$work/corrupt" > "$work/corrupt.log" 2>&1; then
  echo "FAIL: spoiled vectors passed"
  exit 1
fi
grep -q "output 50:" "$work/corrupt.log" || { echo "FAIL: spoiled output not reported"; exit 1; }

timeout 60 "$work/obj/transform_tb" +vectors="$work/vectors" | tee "$work/run.log"
grep -q "^PASS" "$work/run.log"
