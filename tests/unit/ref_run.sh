#!/bin/sh
# Reference model self-tests

set -u

# Run from the repository root, with scratch output under build/
root=$(pwd)
work=$root/build/tb_model/unit
mkdir -p "$work"
status=0

pass() { echo "ref_run: $1 passed"; }
fail() { echo "ref_run: $1 FAILED"; status=1; }

# Check that both simulators are installed
[ -n "${SIM_FOUR_STATE:-}" ] || { echo "ref_run: SIM_FOUR_STATE is not set; run make unit"; exit 1; }
for tool in verilator "${SIM_FOUR_STATE%% *}"; do
  if ! command -v $tool > /dev/null; then
    echo "ref_run: $tool not found"
    exit 1
  fi
done

# Write the file lists
printf '%s\n' rtl/d2d_pkg.sv model/d2d_ref_pkg.sv tests/unit/ref_pkg_test.sv > "$work/pkg.f"
printf '%s\n' rtl/d2d_pkg.sv model/d2d_ref_pkg.sv tb/d2d_far_die.sv tests/unit/ref_far_die_loop.sv > "$work/loop.f"

# Run one simulation and judge its last lines
run() {
  name=$1
  expect=$2
  shift 2
  echo "ref_run: $name"
  "$@" > "$work/$name.log" 2>&1
  code=$?
  if [ $code -eq 0 ] && grep -q ": PASS" "$work/$name.log"; then
    result=pass
  else
    result=fail
  fi
  if [ "$result" = "$expect" ]; then
    pass "$name"
  else
    fail "$name (see $work/$name.log)"
  fi
}

# Build both tests in Verilator
echo "ref_run: building with Verilator"
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module ref_pkg_test \
     -Mdir "$work/pkg" -f "$work/pkg.f" > "$work/build_pkg.log" 2>&1; then
  fail "build of ref_pkg_test"
  exit 1
fi
if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module ref_far_die_loop \
     -Mdir "$work/loop" -f "$work/loop.f" > "$work/build_loop.log" 2>&1; then
  fail "build of ref_far_die_loop"
  exit 1
fi

# Run the package test, then see it fail on each injected fault
run pkg_verilator pass "$work/pkg/Vref_pkg_test"
run pkg_four_state pass $SIM_FOUR_STATE -f "$work/pkg.f" --top ref_pkg_test
for fault in 1 2 3 4 5 6 7; do
  run pkg_fault_$fault fail "$work/pkg/Vref_pkg_test" +fault=$fault
done

# Run the far die against itself
for test in traffic errors lost_nak lost_naks repair repair_mirrored commit_deadline mailbox withhold retrain marker dead_at_training map_ack; do
  run loop_$test pass "$work/loop/Vref_far_die_loop" +test=$test
done
run loop_four_state_errors pass $SIM_FOUR_STATE -f "$work/loop.f" --top ref_far_die_loop +test=errors
run loop_fault_1 fail "$work/loop/Vref_far_die_loop" +test=traffic +fault=1

if [ $status -eq 0 ]; then
  echo "ref_run: PASS"
else
  echo "ref_run: FAIL"
fi
exit $status
