#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/ingress}
mkdir -p "$work"

verilator --binary --timing --assert -j 3 -Wno-fatal --timescale 1ns/1ps \
  --top-module ingress_tb --Mdir "$work/obj" -o ingress_tb \
  "$root/tests/unit/ingress_tb.sv" "$root/rtl/ingress.sv" "$root/rtl/report_select.sv" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; exit 1; }

timeout 60 "$work/obj/ingress_tb" | tee "$work/run.log"
grep -q "^PASS" "$work/run.log"
