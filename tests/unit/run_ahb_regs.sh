#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/ahb_regs}
seed=${SEED:-1}
mkdir -p "$build"

verilator --binary --timing --timescale 1ps/1ps -Wno-fatal --x-initial unique --x-assign unique \
  --top-module ahb_regs_tb --Mdir "$build" -o ahb_regs_tb \
  "$root/rtl/sync_2ff.sv" "$root/rtl/reset_sync.sv" "$root/rtl/ahb_regs.sv" "$root/rtl/desc_fifo.sv" "$root/rtl/cmap_link.sv" \
  "$root/tests/unit/ahb_regs_tb.sv" > "$build/build.log" 2>&1

timeout 60 "$build/ahb_regs_tb" +verilator+rand+reset+2 "+verilator+seed+$seed" | tee "$build/run.log"
grep -q "ahb_regs_tb PASSED" "$build/run.log"
