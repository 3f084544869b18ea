#!/bin/bash
# ECO 1 mutants in Poppy, each on its own copy of the patched sources
# Usage: eco1_mutants.sh SOURCE_DIR WORK_DIR MUTANT.patch...
# POPPY, SIM_THREADS, ECO1_RTL_FILES (relative to SOURCE_DIR) and BENCH_MODELS come from sim.mk.
# BENCH_TOP and BENCH_EXTRA (files relative to SOURCE_DIR) select a wrapper of the bench.
set -u
BENCH_TOP=${BENCH_TOP:-cancan_sde_tb}
BENCH_EXTRA=${BENCH_EXTRA:-}
source_dir=$1
work_dir=$2
shift 2

# Prints passed, failed or broken. Only the bench's own lines count, so a
# compile error or a crash is broken, never failed.
run_test() {
  local dir=$1 test=$2 log=$3 status
  local rtl=()
  for file in $ECO1_RTL_FILES $BENCH_EXTRA; do
    rtl+=("$dir/$file")
  done
  "$POPPY" sim --top "$BENCH_TOP" --seed 1 --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" \
    --timescale 1ns/1ps "+test=$test" "$dir/tb/cancan_sde_model.sv" "$dir/tb/cancan_sde_tb.sv" \
    "${rtl[@]}" $BENCH_MODELS > "$log" 2>&1
  status=$?
  if grep -q "^BENCH FAIL" "$log" && ! grep -q "^BENCH PASS" "$log"; then
    echo failed
  elif [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    echo passed
  else
    echo broken
  fi
}

# Unmutated sources
tests=$(sed -n 's/^Tests: //p' "$@" | tr ' ' '\n' | sort -u)
if [ -z "$tests" ]; then
  echo "eco1-mutants: no mutant names a test"
  exit 1
fi
for test in $tests; do
  verdict=$(run_test "$source_dir" "$test" "$work_dir/unmutated_$test.log")
  if [ "$verdict" != passed ]; then
    echo "eco1-mutants: $test is $verdict on the unmutated sources, see $work_dir/unmutated_$test.log"
    exit 1
  fi
done

# Mutants
printf "%-28s %-20s %s\n" mutant tests verdict
killed=0
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  dir=$work_dir/$name
  cp -r "$source_dir" "$dir"
  mutant_tests=$(sed -n 's/^Tests: //p' "$patch")
  verdict="not applied"
  if patch -p1 --fuzz=0 -d "$dir" < "$patch" > "$dir/patch.log" 2>&1; then
    verdict="no test"
    for test in $mutant_tests; do
      result=$(run_test "$dir" "$test" "$dir/$test.log")
      if [ "$result" = failed ]; then
        verdict="killed by $test"
        break
      elif [ "$result" = broken ]; then
        verdict="broken in $test"
      elif [ "$verdict" = "no test" ]; then
        verdict=survived
      fi
    done
  fi
  printf "%-28s %-20s %s\n" "$name" "$(echo $mutant_tests | tr ' ' ',')" "$verdict"
  case $verdict in
    killed*) killed=$((killed + 1)) ;;
  esac
done

echo "eco1-mutants: $killed of $# killed"
[ "$killed" -eq $# ]
