#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/unit/report_select"
mkdir -p "$work"

python3 "$root/tests/unit/report_select_vectors.py" "$work/vectors.txt"
python3 "$root/tests/unit/report_select_vectors.py" --drop-result "$work/missing.txt"

verilator --binary --timing --assert -j 3 -Wno-fatal --timescale 1ns/1ps \
  --top-module report_select_tb --Mdir "$work/obj" -o report_select_tb \
  "$root/tests/unit/report_select_tb.sv" "$root/rtl/report_select.sv" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; exit 1; }

# a missing result must trip the assertion
if timeout 60 "$work/obj/report_select_tb" +vectors="$work/missing.txt" > "$work/missing.log" 2>&1; then
  echo "FAIL: missing result passed"
  exit 1
fi
grep -q "report released without a result" "$work/missing.log" || { echo "FAIL: missing result not reported"; exit 1; }

timeout 60 "$work/obj/report_select_tb" +vectors="$work/vectors.txt" | tee "$work/run.log"
grep -q "^PASS" "$work/run.log"
