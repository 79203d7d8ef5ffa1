#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/polar_decoder_unit}
cases=${CASES:-64}
seed=${SEED:-1}
icg_model=${FLOW_HOME:?FLOW_HOME must point at the flow scripts}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$work"
test -f "$icg_model"

python3 "$root/tests/unit/polar_vectors.py" "$work/cases.hex" --cases "$cases" --seed "$seed"
python3 "$root/tests/unit/polar_vectors.py" "$work/corrupt.hex" --cases 4 --seed "$seed" --corrupt

sources=(
  "$root"/rtl/polar_pe.sv
  "$root"/rtl/polar_crossbar.sv
  "$root"/rtl/polar_metric.sv
  "$root"/rtl/polar_psum.sv
  "$root"/rtl/polar_sequencer.sv
  "$root"/rtl/polar_copy.sv
  "$root"/rtl/polar_traceback.sv
  "$root"/rtl/polar_decoder.sv
  "$root"/rtl/sram_64x256.sv
  "$root"/rtl/sram_128x64.sv
  "$root"/rtl/clock_gate.sv
  "$root"/tb/macros/fakeram7_64x256.sv
  "$root"/tb/macros/fakeram7_128x64.sv
  "$icg_model"
  "$root"/tests/unit/polar_decoder_tb.sv
)

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  --top-module polar_decoder_tb --Mdir "$work/obj" -o polar_decoder_tb "${sources[@]}" > "$work/build.log" 2>&1

# the corrupted expectation must be caught
timeout 60 "$work/obj/polar_decoder_tb" +vectors="$work/corrupt.hex" +cases=4 > "$work/corrupt.log" || true
if ! grep -Eq '^[0-9]+ passed, [1-9][0-9]* failed$' "$work/corrupt.log"; then
  echo "testbench did not catch a corrupted expectation"
  exit 1
fi

timeout 120 "$work/obj/polar_decoder_tb" +vectors="$work/cases.hex" +cases="$cases" | tee "$work/run.log"
grep -Eq '^[0-9]+ passed, 0 failed$' "$work/run.log"
