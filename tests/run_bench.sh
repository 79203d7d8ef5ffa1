#!/usr/bin/env bash
# usage: tests/run_bench.sh [run ...]
# Runs named reset_race_MHZ go to the reset race bench, the others to the top-level bench.
set -u -o pipefail
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/tb}
threads=${THREADS:-4}
all_runs=(workload mix lowsnr short_behind buffers f3_f2 matrices cmap_busy resets saturation sweep lists)
added_runs=(pc_rule pc_frozen map_wrap)
race_runs=(reset_race_800 reset_race_500 reset_race_333)
if [ $# -gt 0 ]; then
  runs=()
  added=()
  races=()
  for run in "$@"; do
    case $run in
      reset_race_*) races+=("$run") ;;
      *) runs+=("$run") ;;
    esac
  done
else
  runs=("${all_runs[@]}")
  added=("${added_runs[@]}")
  races=("${race_runs[@]}")
fi
four_state_run=${FOUR_STATE_RUN:-f3_f2}
mkdir -p $build/logs

rtl=$(python3 flow/design_files.py design.json) || exit 1
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
sources="$rtl $(ls tb/macros/*.sv) tb/geranium_pucch_tb.sv -v $cells"

# a run passes on a last line of BENCH PASS with no failure anywhere in its log
judge() {
  local log=$1 status=$2
  if [ "$status" -ne 0 ]; then
    echo "exit status $status"
  elif grep -q -E "BENCH FAIL|%Error|Assertion failed|\\\$error|Segmentation fault" "$log"; then
    grep -m 8 -E "BENCH FAIL|%Error|Assertion failed|\\\$error|Segmentation fault" "$log"
  elif [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "last line is not BENCH PASS"
  fi
}

passed=0
failed=0

# verilator build

if ! timeout 1800 verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
     --top-module geranium_pucch_tb -Mdir $build/verilator -o geranium_pucch_tb $sources \
     > $build/logs/build.log 2>&1; then
  tail -n 20 $build/logs/build.log
  echo "bench build failed"
  echo "0 passed, 1 failed"
  exit 1
fi

total=0
for run in "${runs[@]}"; do
  log=$build/logs/$run.log
  start=$(date +%s%N)
  timeout 120 $build/verilator/geranium_pucch_tb "+test=$run" +period_ns=1.25 > "$log" 2>&1
  status=$?
  elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + elapsed ))
  problem=$(judge "$log" $status)
  figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | paste -sd' ')
  if [ -z "$problem" ]; then
    passed=$(( passed + 1 ))
    printf '%-14s pass  %6d ms  %s\n' "$run" "$elapsed" "$figures"
  else
    failed=$(( failed + 1 ))
    printf '%-14s FAIL  %6d ms  %s\n' "$run" "$elapsed" "$figures"
    echo "$problem" | sed 's/^/    /'
  fi
done
echo "run time of all runs: $total ms (budget 40000 ms)"
if [ "$total" -gt 40000 ] && [ $# -eq 0 ]; then
  echo "run time over budget"
  failed=$(( failed + 1 ))
fi

# added runs, outside the locked set and its budget

added_total=0
added_run() {
  local name=$1 log=$2 start status elapsed problem
  shift 2
  start=$(date +%s%N)
  timeout 120 "$@" > "$log" 2>&1
  status=$?
  elapsed=$(( ($(date +%s%N) - start) / 1000000 ))
  added_total=$(( added_total + elapsed ))
  problem=$(judge "$log" $status)
  if [ -z "$problem" ]; then
    passed=$(( passed + 1 ))
    printf '%-14s pass  %6d ms\n' "$name" "$elapsed"
  else
    failed=$(( failed + 1 ))
    printf '%-14s FAIL  %6d ms\n' "$name" "$elapsed"
    echo "$problem" | sed 's/^/    /'
  fi
}

for run in "${added[@]}"; do
  added_run "$run" $build/logs/$run.log $build/verilator/geranium_pucch_tb "+test=$run" +period_ns=1.25
done

if [ ${#races[@]} -gt 0 ]; then
  if timeout 1800 verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
       --top-module reset_race_tb -Mdir $build/reset_race -o reset_race_tb \
       $rtl tb/macros/*.sv tests/reset_race/reset_race_tb.sv -v $cells > $build/logs/reset_race_build.log 2>&1; then
    for run in "${races[@]}"; do
      case $run in
        reset_race_800) clk_ns=1.25 ;;
        reset_race_500) clk_ns=2.0 ;;
        reset_race_333) clk_ns=3.0 ;;
        *) clk_ns= ;;
      esac
      if [ -z "$clk_ns" ]; then
        echo "$run: no such run"
        failed=$(( failed + 1 ))
        continue
      fi
      added_run "$run" $build/logs/$run.log $build/reset_race/reset_race_tb "+clk_ns=$clk_ns" +period_ns=1.25
    done
  else
    tail -n 20 $build/logs/reset_race_build.log
    echo "reset race bench build failed"
    failed=$(( failed + 1 ))
  fi
fi
if [ $(( ${#added[@]} + ${#races[@]} )) -gt 0 ]; then
  echo "run time of the added runs: $added_total ms"
fi

# four-state run in the team's simulator, whose command comes from tools/tools.mk

if [ -z "${SIM_RUN:-}" ]; then
  SIM_RUN=$(printf 'include tools/tools.mk\nshow:\n\t@echo $(SIM_RUN)\n' | make -s --no-print-directory -f - show)
fi
if [ -z "$SIM_RUN" ]; then
  echo "no simulator command in tools/tools.mk"
  failed=$(( failed + 1 ))
else
  { printf '%s\n' $rtl tb/macros/*.sv tb/geranium_pucch_tb.sv; echo "-v $cells"; } > $build/four_state.f
  log=$build/logs/four_state_$four_state_run.log
  timeout 600 $SIM_RUN -f $build/four_state.f --top geranium_pucch_tb "+test=$four_state_run" +period_ns=1.25 \
    > "$log" 2>&1
  status=$?
  problem=$(judge "$log" $status)
  if [ -z "$problem" ]; then
    passed=$(( passed + 1 ))
    printf '%-14s pass  four-state\n' "$four_state_run"
  else
    failed=$(( failed + 1 ))
    printf '%-14s FAIL  four-state\n' "$four_state_run"
    echo "$problem" | sed 's/^/    /'
  fi
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
