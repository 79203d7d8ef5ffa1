#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/desc_fifo}
seed=${SEED:-1}
mkdir -p "$build"

verilator --binary --timing --timescale 1ps/1ps -Wno-fatal --x-initial unique --x-assign unique \
  --top-module desc_fifo_tb --Mdir "$build" -o desc_fifo_tb \
  "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/rtl/desc_fifo.sv" \
  "$root/tests/unit/desc_fifo_tb.sv" > "$build/build.log" 2>&1

timeout 60 "$build/desc_fifo_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" | tee "$build/run.log"
grep -q "desc_fifo_tb PASSED" "$build/run.log"
