#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/unit/llr_writer"
mkdir -p "$work"

python3 "$root/tests/unit/gen_llr_writer_vectors.py" "$work/vectors"
python3 "$root/tests/unit/gen_llr_writer_vectors.py" "$work/corrupt" --corrupt

verilator --binary --timing -j 3 -Wno-fatal --timescale 1ns/1ps \
  --top-module llr_writer_tb --Mdir "$work/obj" -o llr_writer_tb \
  "$root/tests/unit/llr_writer_tb.sv" "$root/rtl/llr_writer.sv" "$root/rtl/sram_256x64.sv" \
  "$root/tb/macros/fakeram_256x64.sv" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# the checker must reject a spoiled expectation
if timeout 60 "$work/obj/llr_writer_tb" +vectors="$work/corrupt" > "$work/corrupt.log" 2>&1; then
  echo "FAIL: spoiled vectors passed"
  exit 1
fi
grep -q "occasion 1 word 1:" "$work/corrupt.log" || { echo "FAIL: spoiled word not reported"; exit 1; }

timeout 60 "$work/obj/llr_writer_tb" +vectors="$work/vectors" | tee "$work/run.log"
grep -q "^PASS" "$work/run.log"
