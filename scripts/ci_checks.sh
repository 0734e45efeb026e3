#!/bin/bash
# Landing checks
#
# Each step runs even when an earlier one failed, unless it needs that step's
# output. The last line counts the steps that passed and failed.

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
mkdir -p build/ci

# run_step NAME COMMAND...: run one step, log it, and count it
run_step() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  echo "ci: $name: $*"
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "ci: $name: PASS ($((SECONDS - start)) s)"
    return 0
  fi
  failed=$((failed + 1))
  failures="$failures $name"
  echo "ci: $name: FAIL ($((SECONDS - start)) s), last lines of $log:"
  tail -25 "$log" | sed 's/^/    /'
  return 1
}

# signoff_step NAME CONFIG ARGS...: a sign-off run passes only with PARTIAL, OPEN or PASS
signoff_step() {
  local name=$1
  shift
  run_step "$name" bash -c 'signoff run "$@"; status=$?; exit $status' signoff "$@"
}

# Check the locked limits, the design description, the testbench and the line and
# branch coverage of its runs over the whole RTL.
signoff_step top-bench signoff/mataram_d2d.toml --only lock,design,bench,coverage
signoff_step partition-bench signoff/d2d_module.toml --only lock,design,bench

# Run the unit tests of the model, the top's units and the partition.
run_step unit make unit

# Run the testbench runs that the sign-off's bench leaves out. The sign-off takes
# at most 12 runs, so the fabric reset alone, the hold timeout, the exact end
# of the RX pattern check and the COMMIT_DONE with a wrong W run here.
run_step bench-extra tests/run_bench.sh reset_fab hold_timeout flit_edge commit_stale_w

# Draw mutants over the whole RTL.
signoff_step top-mutants signoff/mataram_d2d.toml --only mutants

# Synthesize both levels.
if run_step synthesis make syn; then
  signoff_step top-early signoff/mataram_d2d.toml --early build/syn/mataram_d2d/synth.v
  run_step top-equivalence-rtl make eq-mataram_d2d

  # Place the partition, then the top on the partition's placed abstract.
  if run_step partition-place make d2d_module-place; then
    signoff_step partition-early signoff/d2d_module.toml --early build/flow/d2d_module/3_place.def
    # Prove the synthesized partition equal to the RTL, and the placed partition
    # equal to its synthesized netlist, so that the placed netlist is proved
    # against the RTL.
    run_step partition-equivalence-rtl make eq-d2d_module
    run_step partition-equivalence-placed make eq-placed-d2d_module
    if run_step top-place make mataram_d2d-place; then
      run_step floorplan-check make check-floorplan
    fi
  fi
fi

echo "ci: failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
