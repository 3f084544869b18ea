#!/bin/bash
# Reset tests of release 3.1 in Poppy: each named run must end as expected
# Usage: reset_tests.sh SOURCE_DIR WORK_DIR passed|failed TOP:TEST[:DEFINE]...
# POPPY, SIM_THREADS, RTL_FILES (relative to SOURCE_DIR) and BENCH_MODELS come from the make include.
# PERIOD_NS, where set, is the clk period that the bench applies (its own default otherwise).
set -u
source_dir=$1
work_dir=$2
wanted=$3
shift 3
mkdir -p "$work_dir"

rtl=()
for file in $RTL_FILES; do
  rtl+=("$source_dir/$file")
done

# Only the bench's own lines count, so a compile error or a crash is broken
status=0
for run in "$@"; do
  IFS=: read -r top test define <<< "$run"
  extra=()
  [ "$top" = cancan_sde_probe_tb ] && extra=("$source_dir/tb/cancan_sde_probe_tb.sv")
  options=()
  [ -n "$define" ] && options=("-D$define")
  [ -n "${PERIOD_NS:-}" ] && options+=("+period_ns=$PERIOD_NS")
  log=$work_dir/${top}_${test}${define:+_$define}.log
  (cd "$work_dir" && "$POPPY" sim --top "$top" --seed 1 --threads "$SIM_THREADS" --build-threads "$SIM_THREADS" \
    --timescale 1ns/1ps "+test=$test" "${options[@]}" "$source_dir/tb/cancan_sde_model.sv" \
    "$source_dir/tb/cancan_sde_tb.sv" "${extra[@]}" "${rtl[@]}" $BENCH_MODELS) > "$log" 2>&1
  code=$?
  if grep -q "^BENCH FAIL" "$log" && ! grep -q "^BENCH PASS" "$log"; then
    verdict=failed
  elif [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL" "$log"; then
    verdict=passed
  else
    verdict=broken
  fi
  first=$(grep -m1 "^FAILED" "$log" | cut -c1-110)
  printf "%-22s %-12s %-14s %-7s %s\n" "$top" "$test" "${define:--}" "$verdict" "$first"
  [ "$verdict" = "$wanted" ] || status=1
done
exit $status
