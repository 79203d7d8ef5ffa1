#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/cmap_link}
seed=${SEED:-1}
mkdir -p "$build"

verilator --binary --timing --timescale 1ps/1ps -Wno-fatal --x-initial unique --x-assign unique \
  --top-module cmap_link_tb --Mdir "$build" -o cmap_link_tb \
  "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/rtl/cmap_link.sv" \
  "$root/tests/unit/cmap_link_tb.sv" > "$build/build.log" 2>&1

timeout 60 "$build/cmap_link_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" | tee "$build/run.log"
grep -q "cmap_link_tb PASSED" "$build/run.log"
