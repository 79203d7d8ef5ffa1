#!/bin/sh
set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/unit/frontend"
cell_models="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
mkdir -p "$work"

for scenario in design mixed modes extreme stall damaged; do
  python3 "$root/tests/unit/gen_frontend_vectors.py" "$scenario" "$work/$scenario"
done
python3 "$root/tests/unit/gen_frontend_vectors.py" mixed "$work/corrupt" --corrupt
python3 "$root/tests/unit/gen_frontend_vectors.py" mixed "$work/short_tail" --tail 12

verilator --binary --timing -j 3 -Wno-fatal -Wno-SPECIFYIGN --timescale 1ns/1ps \
  --top-module frontend_tb --Mdir "$work/obj" -o frontend_tb \
  "$root/tests/unit/frontend_tb.sv" \
  "$root/rtl/dmrs_estimator.sv" "$root/rtl/phase_generator.sv" "$root/rtl/sine_table.sv" \
  "$root/rtl/gold_sequence.sv" "$root/rtl/complex_multiplier.sv" "$root/rtl/combiner.sv" \
  "$root/rtl/transform.sv" "$root/rtl/twiddle_table.sv" "$root/rtl/llr_writer.sv" \
  "$root/rtl/clock_gate.sv" "$root/rtl/sram_256x128.sv" "$root/rtl/sram_256x64.sv" \
  "$root/tb/macros/fakeram_256x128.sv" "$root/tb/macros/fakeram_256x64.sv" \
  -v "$cell_models" > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }

# the checks must reject spoiled expectations, a tail that is too short and a stalled stream
if timeout 60 "$work/obj/frontend_tb" +vectors="$work/corrupt" > "$work/corrupt.log" 2>&1; then
  echo "FAIL: spoiled vectors passed"
  exit 1
fi
for message in "estimate 3:" "combined value 5:" "transform output 7:" "occasion 1 word 2:"; do
  grep -q "$message" "$work/corrupt.log" || { echo "FAIL: spoiled value not reported ($message)"; exit 1; }
done
if timeout 60 "$work/obj/frontend_tb" +vectors="$work/short_tail" > "$work/short_tail.log" 2>&1; then
  echo "FAIL: a 12-cycle tail passed"
  exit 1
fi
grep -q "LLRs not written within 12 cycles" "$work/short_tail.log" || { echo "FAIL: short tail not reported"; exit 1; }
if timeout 60 "$work/obj/frontend_tb" +vectors="$work/stall" +no_stall > "$work/no_stall.log" 2>&1; then
  echo "FAIL: a stalled stream passed"
  exit 1
fi
grep -q "the RE stream stalled" "$work/no_stall.log" || { echo "FAIL: stall not reported"; exit 1; }

# without admission, copies reach into tails; what matters here is that no first data RE overtakes the release
# of its buffer, and that the count sees it once the estimator is kept from seeing the buffer flags
timeout 60 "$work/obj/frontend_tb" +vectors="$work/mixed" +no_admission > "$work/no_admission.log" 2>&1 || true
grep -q "first data REs ahead of their buffer release: 0$" "$work/no_admission.log" \
  || { echo "FAIL: a first data RE overtook its buffer release"; exit 1; }
timeout 60 "$work/obj/frontend_tb" +vectors="$work/mixed" +no_admission +ignore_busy > "$work/ignore_busy.log" 2>&1 || true
if grep -q "first data REs ahead of their buffer release: 0$" "$work/ignore_busy.log" \
   || ! grep -q "first data REs ahead of their buffer release" "$work/ignore_busy.log"; then
  echo "FAIL: hidden buffer flags not reported"
  exit 1
fi

timeout 60 "$work/obj/frontend_tb" +vectors="$work/design" +no_stall | tee "$work/design.log"
grep -q "^PASS" "$work/design.log"
for scenario in mixed modes extreme stall; do
  timeout 60 "$work/obj/frontend_tb" +vectors="$work/$scenario" | tee "$work/$scenario.log"
  grep -q "^PASS" "$work/$scenario.log"
done

# descriptors out of range must not stop the front end, and the occasions after them must come out exact
timeout 60 "$work/obj/frontend_tb" +vectors="$work/damaged" +images_only | tee "$work/damaged.log"
grep -q "^PASS" "$work/damaged.log"
