#!/usr/bin/env bash
# usage: tests/eco/run.sh
# ECO_SRC names another source tree; the project's own sources by default.
set -u -o pipefail
cd "$(dirname "$0")/../.."

here=tests/eco
source=${ECO_SRC:-.}
build=build/eco_guard
modules="sync_2ff reset_sync ahb_regs desc_fifo"
limit=${GUARD_TIMEOUT:-1800}
mkdir -p $build

failed=0

report() {
  local verdict=$1
  shift
  printf '%-4s  %s\n' "$verdict" "$*"
  if [ "$verdict" != PASS ]; then
    failed=$(( failed + 1 ))
  fi
}

finish() {
  if [ "$failed" -eq 0 ]; then
    echo "all items passed"
  else
    echo "$failed items failed"
  fi
  [ "$failed" -eq 0 ]
  exit
}

# tools and files

for tool in sby yosys yosys-abc yosys-smtbmc yices-smt2 timeout patch; do
  command -v $tool > /dev/null || report FAIL "$tool is not installed"
done
if command -v yosys > /dev/null && ! yosys -q -p 'help read_slang' > /dev/null 2>&1; then
  report FAIL "yosys has no read_slang"
fi
for file in guard.sby guard_proof.sv guard.patch guard-broken.patch; do
  [ -f $here/$file ] || report FAIL "$here/$file is missing"
done
for module in $modules; do
  [ -f $source/rtl/$module.sv ] || report FAIL "$source/rtl/$module.sv is missing"
done
if [ -f $source/rtl/ahb_regs.sv ] && ! grep -q 'desc_next' $source/rtl/ahb_regs.sv; then
  report FAIL "$source/rtl/ahb_regs.sv has no range check, so it predates release 1.1"
fi
[ "$failed" -eq 0 ] || finish

# the patched modules with the given patches, and their register block again without the guard
prepare() {
  local dir=$build/$1 patch module
  shift
  rm -rf "$dir"
  mkdir -p "$dir/rtl" "$dir/mutant"
  for module in $modules; do
    cp $source/rtl/$module.sv "$dir/rtl/"
  done
  for patch in "$@"; do
    patch -s -F0 -p1 -d "$dir" < "$here/$patch" || return 1
  done
  cp -r "$dir/rtl" "$dir/mutant/rtl"
  patch -s -F0 -p1 -d "$dir/mutant" < $here/guard.patch || return 1
  sed 's/^module ahb_regs (/module ahb_regs_guard (/' "$dir/mutant/rtl/ahb_regs.sv" > "$dir/rtl/ahb_regs_guard.sv"
  grep -q '^module ahb_regs_guard (' "$dir/rtl/ahb_regs_guard.sv"
}

# One task of the proof prints how it ended, the line of the assertion that failed, the step of the
# counterexample and the run time in seconds. The time limit is given to the proof tool, so that a
# proof cut short ends with TIMEOUT rather than with no verdict.
proof() {
  local dir=$build/$1/$2 task=$2 start verdict line step
  rm -rf "$dir"
  mkdir -p "$dir"
  cp $build/$1/rtl/*.sv $here/guard_proof.sv "$dir/"
  sed "s/^mode prove$/mode prove\ntimeout $limit/" $here/guard.sby > "$dir/guard.sby"
  start=$(date +%s)
  (cd "$dir" && timeout $(( limit + 300 )) sby -f guard.sby $task > guard_$task.log 2>&1)
  verdict=$(grep -o -E 'DONE \([A-Z]+' "$dir/guard_$task.log" | tail -n 1 | cut -c7-)
  line=$(grep -o -m 1 "Assert failed in [a-z_]*: [a-z_]*\.sv:[0-9]*" "$dir/guard_$task.log" | cut -d: -f3)
  step=$(grep -o -m 1 'failed assertion .* step [0-9]*' "$dir/guard_$task.log" | grep -o '[0-9]*$')
  echo "${verdict:-none} ${line:-none} ${step:-none} $(( $(date +%s) - start ))"
}

line_of() {
  grep -n -F "$2" "$here/$1" | head -n 1 | cut -d: -f1
}

# the guard mutant

if prepare guard; then
  set -- $(proof guard ports)
  if [ "$1" = PASS ]; then
    report PASS "guard proof 'ports': outputs of the register block and queue equal without the guard," \
      "under the interface's reset and clock rules ($4 s)"
  else
    report FAIL "guard proof 'ports' ended with '$1' at guard_proof.sv line '$2', step '$3' ($4 s)"
  fi

  set -- $(proof guard free)
  if [ "$1" = PASS ]; then
    report PASS "guard proof 'free': outputs equal without the guard, with every input free ($4 s)"
  else
    report FAIL "guard proof 'free' ended with '$1' at guard_proof.sv line '$2', step '$3' ($4 s)," \
      "a listed miss: without the reset rules a reset can reach one side of the queue only"
  fi
else
  report FAIL "guard proof: guard.patch does not apply to $source/rtl/ahb_regs.sv"
fi

# bad input, on which the proof must fail

expected=$(line_of guard_proof.sv "assert ({m_hrdata")
if prepare broken guard-broken.patch; then
  set -- $(proof broken ports)
  if [ "$1" = FAIL ] && [ "$2" = "$expected" ]; then
    report PASS "bad input guard-broken.patch: proof 'ports' fails at guard_proof.sv line $2, step $3 ($4 s)"
  else
    report FAIL "bad input guard-broken.patch: proof 'ports' ended with '$1' at line '$2' ($4 s)"
  fi
else
  report FAIL "bad input guard-broken.patch: a patch does not apply"
fi

finish
