#!/bin/sh
# Top-level testbench runs

set -u

# --four-state runs the four-state simulator that make passes in SIM_FOUR_STATE
simulator=verilator
if [ "${1:-}" = "--four-state" ]; then
  simulator=four-state
  [ -n "${SIM_FOUR_STATE:-}" ] || { echo "SIM_FOUR_STATE is not set; run make bench-four-state"; echo "0 passed, 1 failed"; exit 1; }
  shift
fi

period_ns=0.941176
out=build/tb
mkdir -p "$out"

# Runs in the order of the design description
if [ $# -gt 0 ]; then
  tests="$*"
else
  tests="train_commit workload replay lane_dead remap reset_core_fab registers reset_alone gap_flit_edge commit_hold
         ack_garble fab_mismatch"
fi

# Build once
if [ "$simulator" = verilator ]; then
  echo "building the testbench in $out/obj"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
       --top-module mataram_d2d_tb -f tb/bench.f -Mdir "$out/obj" -j 3 >"$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    echo "build failed"
    echo "0 passed, 1 failed"
    exit 1
  fi
fi

passed=0
failed=0
for name in $tests; do
  log="$out/test_$name.log"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$out/obj/Vmataram_d2d_tb" +test="$name" +period_ns=$period_ns >"$log" 2>&1
  else
    $SIM_FOUR_STATE -f tb/bench.f --top mataram_d2d_tb +test="$name" +period_ns=$period_ns >"$log" 2>&1
  fi
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Skip the simulator's own lines: closing lines that start with a dash,
  # and warnings in the form "name: warning:" or "file:line: warning:"
  last=$(grep -v '^- ' "$log" | grep -Ev '^[A-Za-z0-9_./-]+(:[0-9]+)?: warning: ' | grep -v '^$' | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    grep '^ERROR' "$log" | head -5
  fi
  grep '^FIGURE' "$log"
  printf 'test=%-20s %s  %5.1f s  %s\n' "$name" "$verdict" "$seconds" "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
