#!/usr/bin/env bash
# usage: tests/survivors/run.sh
# SURVIVORS_DESIGN, SURVIVORS_RTL and SURVIVORS_TB name another source tree (design file, rtl and bench
# folders), such as the ECO's patched copy, and SURVIVORS_BUILD its build folder.
set -u -o pipefail
cd "$(dirname "$0")/../.."

here=tests/survivors
design=${SURVIVORS_DESIGN:-design.json}
rtl_dir=${SURVIVORS_RTL:-rtl}
tb_dir=${SURVIVORS_TB:-tb}
build=${SURVIVORS_BUILD:-build/survivors}
mkdir -p $build

if [ -z "${SIM_RUN:-}" ]; then
  SIM_RUN=$(printf 'include tools/tools.mk\nshow:\n\t@echo $(SIM_RUN)\n' \
            | make -s --no-print-directory -f - show)
fi
if [ -z "$SIM_RUN" ]; then
  echo "FAIL  no simulator command in tools/tools.mk"
  exit 1
fi

for item in "$design" "$rtl_dir/" "$tb_dir/geranium_pucch_tb.sv" "$tb_dir/macros/"; do
  if [ ! -e "$item" ]; then
    echo "FAIL  source tree: $item is missing"
    exit 1
  fi
done
rtl=$(python3 flow/design_files.py "$design") || exit 1
for file in $rtl; do
  if [ "${file#$rtl_dir/}" = "$file" ]; then
    echo "FAIL  source tree: $file of $design is not in $rtl_dir"
    exit 1
  fi
done
runs=$(python3 -c 'import json, sys
print(" ".join(p.split("=", 1)[1] for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design") || exit 1

# The bench reads tests/cases from its working folder, so it runs in the folder that holds the design's
# case data, and its file list then names every file from the project's root.
cases=$(python3 -c 'import json, sys
print(json.load(open(sys.argv[1]))["bench"]["data"][0])' "$design") || exit 1
case_root=${cases%tests/cases}
if [ "$case_root" = "$cases" ] || [ ! -d "$cases" ]; then
  echo "FAIL  source tree: bench data $cases is not a tests/cases folder"
  exit 1
fi
root=
if [ -n "$case_root" ]; then
  root=$PWD/
fi
run_count=$(echo $runs | wc -w)
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
decoder_modules="polar_pe polar_crossbar polar_metric polar_psum polar_sequencer polar_copy polar_traceback
                 polar_decoder sram_64x256 sram_128x64 clock_gate"
random_cases=64

failed=0

report() {
  local verdict=$1
  shift
  printf '%-4s  %s\n' "$verdict" "$*"
  if [ "$verdict" != PASS ]; then
    failed=$(( failed + 1 ))
  fi
}

# a copy of rtl/ with the given patches, and a copy of its sequencer with mutant 11 as well
prepare() {
  local dir=$build/$1 patch file module
  shift
  rm -rf "$dir"
  mkdir -p "$dir/logs" "$dir/mutant"
  cp -r "$rtl_dir" "$dir/rtl"
  for patch in "$@"; do
    patch -s -F0 -p1 -d "$dir" < "$here/$patch" || return 1
  done
  cp -r "$dir/rtl" "$dir/mutant/rtl"
  patch -s -F0 -p1 -d "$dir/mutant" < "$here/11.patch" || return 1
  sed 's/^module polar_sequencer (/module polar_sequencer_m11 (/' "$dir/mutant/rtl/polar_sequencer.sv" \
    > "$dir/polar_sequencer_m11.sv"
  grep -q '^module polar_sequencer_m11 (' "$dir/polar_sequencer_m11.sv" || return 1

  {
    for file in $rtl; do echo "$root$dir/rtl/${file#$rtl_dir/}"; done
    ls $tb_dir/macros/*.sv | sed "s|^|$root|"
    echo $root$tb_dir/geranium_pucch_tb.sv
    echo "$root$dir/polar_sequencer_m11.sv"
    echo $root$here/checks.sv
    echo $root$here/decoder_binds.sv
    echo $root$here/top_binds.sv
    echo "-v $cells"
  } > "$dir/bench.f"
  {
    for module in $decoder_modules; do echo "$dir/rtl/$module.sv"; done
    echo $tb_dir/macros/fakeram7_64x256.sv
    echo $tb_dir/macros/fakeram7_128x64.sv
    echo tests/unit/polar_decoder_tb.sv
    echo "$dir/polar_sequencer_m11.sv"
    echo $here/checks.sv
    echo $here/decoder_binds.sv
    echo "-v $cells"
  } > "$dir/unit.f"
}

# the judgement of tests/run_bench.sh, which passes over the checkers' closing lines
bench_problem() {
  local log=$1 status=$2
  if [ "$status" -ne 0 ]; then
    echo "exit status $status"
  elif grep -q -E "BENCH FAIL|%Error|Assertion failed|\\\$error|Segmentation fault" "$log"; then
    grep -m 3 -E "BENCH FAIL|%Error|Assertion failed|\\\$error|Segmentation fault" "$log"
  elif [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
    echo "last line is not BENCH PASS"
  fi
}

# Every bench run of a variant must pass. Given a pattern, the runs go on only until a log shows it.
bench_runs() {
  local dir=$build/$1 pattern=${2:-} run log status problem
  local problems=0
  for run in $runs; do
    log=$dir/logs/$run.log
    (cd "${case_root:-.}" && timeout 300 $SIM_RUN -f "$root$dir/bench.f" --top geranium_pucch_tb "+test=$run" \
      +period_ns=1.25) > "$log" 2>&1
    status=$?
    if [ -n "$pattern" ]; then
      if grep -q -F "$pattern" "$log"; then
        return 0
      fi
      continue
    fi
    problem=$(bench_problem "$log" $status)
    if [ -n "$problem" ]; then
      problems=$(( problems + 1 ))
      echo "$problem" | head -n 3 | sed "s/^/      $1 $run: /"
    fi
  done
  if [ -n "$pattern" ]; then
    return 1
  fi
  [ "$problems" -eq 0 ]
}

unit_run() {
  local dir=$build/$1 name=$2 vectors=$3 cases=$4
  local log=$dir/logs/unit_$name.log
  timeout 300 $SIM_RUN -f "$dir/unit.f" --top polar_decoder_tb "+vectors=$vectors" "+cases=$cases" \
    > "$log" 2>&1
  local status=$?
  if [ "$status" -ne 0 ] || ! grep -q -E '^[0-9]+ passed, 0 failed$' "$log"; then
    echo "      $1 decoder cases $name: exit status $status," \
      "$(grep -m 1 -E '^FAIL|passed, [0-9]+ failed' "$log")"
    return 1
  fi
}

# The checker summaries of one mutant: every log has one, none failed, and every figure adds up to
# more than zero. A figure is named with its reduction ("reads:sum", "longest:max"), and one that may
# stay at zero with "tally".
summary() {
  python3 - "$@" <<'EOF'
import re
import sys

number, names, logs = sys.argv[1], sys.argv[2].split(","), sys.argv[3:]
values = [[] for _ in names]
problems = []
for log in logs:
    text = open(log, errors="replace").read()
    failure = re.search("SURVIVOR FAIL %s:.*" % number, text)
    if failure:
        problems.append("%s: %s" % (log, failure.group(0)))
    lines = re.findall(r"^- survivor %s: (.*)$" % number, text, re.M)
    if len(lines) != 1:
        problems.append("%s: %d closing lines" % (log, len(lines)))
        continue
    figures = [int(value) for value in re.findall(r"\d+", lines[0])]
    if len(figures) != len(names) + 1 or figures[-1] != 0:
        problems.append("%s: %s" % (log, lines[0]))
        continue
    for index, value in enumerate(figures[:-1]):
        values[index].append(value)
figures = []
for name, column in zip(names, values):
    label, reduction = name.split(":")
    value = max(column, default=0) if reduction == "max" else sum(column)
    figures.append("%s %d" % (label, value))
    if value <= 0 and reduction != "tally":
        problems.append("%s never above zero" % label)
print(", ".join(figures))
for problem in problems[:5]:
    print("      " + problem)
sys.exit(1 if problems else 0)
EOF
}

check() {
  local number=$1 names=$2 logs=$3 text=$4 out status
  out=$(summary "$number" "$names" $logs)
  status=$?
  if [ $status -eq 0 ]; then
    report PASS "$number check: $text ($(echo "$out" | head -n 1))"
  else
    report FAIL "$number check: $text ($(echo "$out" | head -n 1))"
    echo "$out" | tail -n +2
  fi
}

# one task of a proof, which prints how the proof ended and the line of the assertion that failed
proof() {
  local dir=$build/$1/proof name=$2 task=$3 verdict line
  shift 3
  mkdir -p "$dir"
  cp "$@" "$here/$name.sby" "$dir/"
  (cd "$dir" && timeout 600 sby -f "$name.sby" $task > "$name$task.log" 2>&1)
  verdict=$(grep -o -E 'DONE \([A-Z]+' "$dir/$name$task.log" | tail -n 1 | cut -c7-)
  line=$(grep -o -m 1 "Assert failed in [a-z_]*: [a-z_]*\.sv:[0-9]*" "$dir/$name$task.log" | cut -d: -f3)
  echo "${verdict:-none} ${line:-none}"
}

sequencer_proof() {
  proof "$1" sequencer "$2" "$build/$1/rtl/polar_sequencer.sv" "$build/$1/polar_sequencer_m11.sv" \
    $here/sequencer_proof.sv
}

pair_proof() {
  proof "$1" pair "" "$build/$1/rtl/polar_pe.sv" $here/pair_proof.sv
}

line_of() {
  grep -n -F "$2" "$here/$1" | head -n 1 | cut -d: -f1
}

# decoder cases

python3 $here/offset_vectors.py $build/offset.hex > $build/offset_vectors.log 2>&1 \
  || report FAIL "99 directed decoder cases could not be written"
python3 tests/unit/polar_vectors.py $build/cases.hex --cases $random_cases --seed 1 > $build/cases.log 2>&1 \
  || report FAIL "random decoder cases could not be written"
offset_cases=$(grep -c '^case ' $build/offset_vectors.log)
model_offset=$(grep -o 'reference model [0-9]*' $build/offset_vectors.log | grep -o '[0-9]*$')

# original RTL with every checker bound

if prepare original; then
  passing=yes
  bench_runs original || passing=no
  unit_run original random $build/cases.hex $random_cases || passing=no
  unit_run original offset $build/offset.hex "$offset_cases" || passing=no
  if [ $passing = yes ]; then
    report PASS "original RTL with the checkers: $run_count bench runs and" \
      "$(( random_cases + offset_cases )) decoder cases pass"
  else
    report FAIL "original RTL with the checkers: a bench run or decoder case failed"
  fi
else
  report FAIL "original RTL could not be prepared"
fi

bench_logs=$(for run in $runs; do echo $build/original/logs/$run.log; done)
decoder_logs="$bench_logs $build/original/logs/unit_random.log $build/original/logs/unit_offset.log"

check 11 "cycles:sum,another word:sum" "$decoder_logs" \
  "mutated sequencer beside the original, outputs equal where the decoder reads them"
check 24 "writes:sum,longest:max" "$bench_logs" "code-map word written at most 3 clk cycles after the take"
check 27 "operands:sum" "$decoder_logs" "second word taken from u_pllr1 only in the cycle after its read"
check 99 "largest offset:max" "$decoder_logs" "hypothesis offset below 32,768"
check 100 "reads:sum,other sums:sum" "$bench_logs" \
  "G weights read only after a G sum replaced every other sum"
check 102 "writes:sum,another target:tally" "$bench_logs" \
  "matrix target of the mutant differs only at writes that change no count"
check 109 "reads:sum,extra loads:sum" "$decoder_logs" \
  "upper half of node16 read only after a size-16 node replaced the mutant's loads"

rtl_offset=$(grep -o 'largest hypothesis offset [0-9]*' $build/original/logs/unit_offset.log \
             | grep -o '[0-9]*$')
if [ -n "$rtl_offset" ] && [ -n "$model_offset" ] && [ "$rtl_offset" -eq "$model_offset" ] \
   && [ "$rtl_offset" -lt 32768 ]; then
  report PASS "99 directed decoder cases: largest hypothesis offset $rtl_offset in the RTL and in the" \
    "reference model"
else
  report FAIL "99 directed decoder cases: largest hypothesis offset '$rtl_offset' in the RTL," \
    "'$model_offset' in the reference model"
fi

# proofs

for item in "11 word" "27 pllr1" "109 node16"; do
  set -- $item
  set -- $1 $2 $(sequencer_proof original "$2")
  if [ "$3" = PASS ]; then
    report PASS "$1 proof: sequencer property '$2' holds in every cycle from reset"
  else
    report FAIL "$1 proof: sequencer property '$2' ended with '$3'"
  fi
done

set -- $(pair_proof original)
if [ "$1" = PASS ]; then
  report PASS "99 proof: a size-2 node adds at most 127 to the metric of a path"
else
  report FAIL "99 proof: the bound of a size-2 node ended with '$1'"
fi

# mutant 24 itself

if ! prepare mutant_24 24.patch; then
  report FAIL "24 mutant: 24.patch does not apply"
elif bench_runs mutant_24; then
  out=$(summary 24 "writes:sum,longest:max" $(for run in $runs; do echo $build/mutant_24/logs/$run.log; done))
  if [ $? -eq 0 ]; then
    report PASS "24 mutant: $run_count bench runs pass, and no hclk edge samples STATUS[4] low before" \
      "the word is written ($(echo "$out" | head -n 1))"
  else
    report FAIL "24 mutant: an hclk edge samples STATUS[4] low before the word is written"
    echo "$out" | tail -n +2
  fi
else
  report FAIL "24 mutant: a bench run failed"
fi

# bad inputs, each of which must make its check fail

bad_input() {
  local number=$1 name=$2 units=$3 pattern=$4 seen=no
  shift 4
  if ! prepare "$name" "$@"; then
    report FAIL "$number bad input $*: a patch does not apply"
    return
  fi
  if [ "$units" = yes ]; then
    unit_run "$name" random $build/cases.hex $random_cases > /dev/null
    grep -q -F "$pattern" "$build/$name/logs/unit_random.log" && seen=yes
  fi
  if [ $seen = no ] && bench_runs "$name" "$pattern"; then
    seen=yes
  fi
  if [ $seen = yes ]; then
    report PASS "$number bad input $*: check fails" \
      "($(grep -h -m 1 -F "$pattern" $build/$name/logs/*.log | head -n 1 | cut -c1-100))"
  else
    report FAIL "$number bad input $*: check still passes"
  fi
}

bad_input 11 broken_11 yes "SURVIVOR FAIL 11:" 11-broken.patch
bad_input 24 broken_24 no "SURVIVOR FAIL 24: code-map word written" 24-broken.patch
bad_input 24 broken_mutant_24 no "SURVIVOR FAIL 24: STATUS[4]" 24.patch 24-broken.patch
bad_input 27 broken_27 yes "SURVIVOR FAIL 27:" 27-broken.patch
bad_input 99 broken_99 yes "SURVIVOR FAIL 99:" 99-broken.patch
bad_input 100 broken_100 no "SURVIVOR FAIL 100:" 100-broken.patch
bad_input 102 broken_102 no "SURVIVOR FAIL 102:" 102-broken.patch
bad_input 109 broken_109 yes "SURVIVOR FAIL 109:" 109-broken.patch

for item in "11 word broken_11 assert (((m_ahead_word" "27 pllr1 broken_27 assert (read_pending)" \
            "109 node16 broken_109 assert (upper_replaced)"; do
  set -- $item
  number=$1 task=$2 name=$3
  shift 3
  expected=$(line_of sequencer_proof.sv "$*")
  set -- $(sequencer_proof "$name" "$task")
  if [ "$1" = FAIL ] && [ "$2" = "$expected" ]; then
    report PASS "$number bad input $number-broken.patch: proof '$task' fails at sequencer_proof.sv line $2"
  else
    report FAIL "$number bad input $number-broken.patch: proof '$task' ended with '$1' at line '$2'"
  fi
done

if prepare broken_pair 99-pair-broken.patch; then
  expected=$(line_of pair_proof.sv "assert (total")
  set -- $(pair_proof broken_pair)
  if [ "$1" = FAIL ] && [ "$2" = "$expected" ]; then
    report PASS "99 bad input 99-pair-broken.patch: proof fails at pair_proof.sv line $2"
  else
    report FAIL "99 bad input 99-pair-broken.patch: proof ended with '$1' at line '$2'"
  fi
else
  report FAIL "99 bad input 99-pair-broken.patch: the patch does not apply"
fi

echo "mutant 22 is left to the sine table that holds only the addressed entries"
if [ "$failed" -eq 0 ]; then
  echo "all items passed"
else
  echo "$failed items failed"
fi
[ "$failed" -eq 0 ]
