#!/bin/bash
# Landing checks
#
# The steps run side by side, and a step starts once every step it needs has
# passed and its share of CI_CORES is free. A step whose needed step failed does
# not run and is counted as failed. Each step writes build/ci/NAME.log, and each
# sign-off run its own folder build/ci/NAME, because a run empties its folder
# first. The last line counts the steps that passed and failed.
#
# Every step's thread count is pinned on its command line. The share that a step
# holds is the number of cores it keeps busy on average, from the CPU time that
# each step prints, and may be below its thread count: a sign-off run spends most
# of its time on one long simulator compile, so its -j is set high enough for its
# builds to go side by side, and the cores it leaves idle are counted for others.

set -u
cd "$(dirname "$0")/.."

CI_CORES=${CI_CORES:-12}
mkdir -p build/ci

names=()
declare -A cores needs command shown state started pid_name

# step NAME SHARE NEEDS COMMAND...: declare a step, NEEDS a space-separated list
step() {
  local name=$1
  names+=("$name")
  cores[$name]=$2
  needs[$name]=$3
  shift 3
  command[$name]=$(printf '%q ' "$@")
  shown[$name]="$*"
  state[$name]=waiting
}

# signoff_step NAME SHARE THREADS NEEDS ARGS...: a sign-off run with -j THREADS in build/ci/NAME
# It passes with PARTIAL, OPEN or PASS, the verdicts that exit 0.
signoff_step() {
  local name=$1 share=$2 threads=$3 need=$4
  shift 4
  step "$name" "$share" "$need" signoff run "$@" -j "$threads" --out "build/ci/$name"
}

# Steps, most urgent first. A step is started in this order whenever its share
# is free, so the mutants, the longest step, and the synthesis chain go first.

# Draw mutants over the whole RTL.
signoff_step top-mutants 3 6 "" signoff/mataram_d2d.toml --only mutants

# Synthesize both levels, four threads each, one after the other.
step synthesis 1 "" make syn

# Check the locked limits, the design description, the testbench and the line and
# branch coverage of its runs over the whole RTL.
signoff_step top-bench 2 8 "" signoff/mataram_d2d.toml --only lock,design,bench,coverage

# Place the partition, then the top on the partition's placed abstract. The top
# waits for its early check, which ran on the synthesized netlist alone before
# the abstract existed and still should.
step partition-place 2 "synthesis" make d2d_module-place FLOW_THREADS=4
signoff_step top-early 2 4 "synthesis" signoff/mataram_d2d.toml --early build/syn/mataram_d2d/synth.v
signoff_step partition-early 2 4 "partition-place" signoff/d2d_module.toml --early build/flow/d2d_module/3_place.def
step top-place 2 "partition-place top-early" make mataram_d2d-place FLOW_THREADS=4
step floorplan-check 1 "top-place" make check-floorplan

# Prove the synthesized netlists equal to the RTL, and the placed partition
# equal to its synthesized netlist, so that the placed netlist is proved
# against the RTL. The checker and the router run on four threads.
step partition-equivalence-rtl 2 "synthesis" make eq-d2d_module
step top-equivalence-rtl 2 "synthesis" make eq-mataram_d2d
step partition-equivalence-placed 2 "partition-place" make eq-placed-d2d_module

signoff_step partition-bench 1 6 "" signoff/d2d_module.toml --only lock,design,bench

# Run the unit tests of the model, the top's units and the partition. The
# simulators build with three jobs and run with three threads.
step unit 2 "" make unit SIM_THREADS=3

# Run the testbench's 12 runs in the four-state simulator on three threads.
step bench-four-state 3 "" make bench-four-state SIM_THREADS=3

passed=0
failed=0
failures=""
not_run=""
free=$CI_CORES
running=0
begin=$SECONDS

# clock SECONDS: minutes and seconds since the checks began
clock() {
  printf '%d:%02d' $(($1 / 60)) $(($1 % 60))
}

# cpu_seconds FILE: user and system time of a step's processes, from the output of times
cpu_seconds() {
  sed -n 2p "$1" 2>/dev/null | tr 'ms' '  ' \
    | awk 'NF == 4 { printf "%d", $1 * 60 + $2 + $3 * 60 + $4; found = 1 } END { if (!found) printf "?" }'
}

# start NAME: run one step in the background, log it, and keep its processes' times
start() {
  local name=$1
  echo "ci: $name: start at $(clock $((SECONDS - begin))) with a share of ${cores[$name]}: ${shown[$name]}"
  (
    eval "${command[$name]}" >"build/ci/$name.log" 2>&1
    status=$?
    times >"build/ci/$name.times"
    exit $status
  ) &
  pid_name[$!]=$name
  started[$name]=$SECONDS
  state[$name]=running
  free=$((free - cores[$name]))
  running=$((running + 1))
}

# finish NAME STATUS: count one ended step
finish() {
  local name=$1 status=$2
  local seconds=$((SECONDS - started[$name]))
  local span="$seconds s, $(clock $((started[$name] - begin))) to $(clock $((SECONDS - begin))), $(cpu_seconds "build/ci/$name.times") s CPU"
  free=$((free + cores[$name]))
  running=$((running - 1))
  if [ "$status" -eq 0 ]; then
    state[$name]=pass
    passed=$((passed + 1))
    echo "ci: $name: PASS ($span)"
    return
  fi
  state[$name]=fail
  failed=$((failed + 1))
  failures="$failures $name"
  echo "ci: $name: FAIL ($span), last lines of build/ci/$name.log:"
  tail -25 "build/ci/$name.log" | sed 's/^/    /'
}

# skip_blocked: mark each waiting step whose needed step failed or did not run
skip_blocked() {
  local name need changed=1
  while [ $changed -eq 1 ]; do
    changed=0
    for name in "${names[@]}"; do
      [ "${state[$name]}" = waiting ] || continue
      for need in ${needs[$name]}; do
        case ${state[$need]} in
          fail | skipped)
            state[$name]=skipped
            failed=$((failed + 1))
            not_run="$not_run $name"
            echo "ci: $name: NOT RUN, $need did not pass"
            changed=1
            break
            ;;
        esac
      done
    done
  done
}

# ready NAME: whether every step that NAME needs has passed
ready() {
  local need
  for need in ${needs[$1]}; do
    [ "${state[$need]}" = pass ] || return 1
  done
}

# Start every ready step whose share is free, most urgent first, then wait for
# any step to end. A step whose share is over CI_CORES starts alone.
while :; do
  skip_blocked
  for name in "${names[@]}"; do
    [ "${state[$name]}" = waiting ] && ready "$name" || continue
    if [ "${cores[$name]}" -le $free ] || [ $running -eq 0 ]; then
      start "$name"
    fi
  done
  [ $running -gt 0 ] || break
  wait -n -p ended
  status=$?
  finish "${pid_name[$ended]}" $status
done

# Count a step left waiting, which only a need that is not a step can cause.
for name in "${names[@]}"; do
  if [ "${state[$name]}" = waiting ]; then
    failed=$((failed + 1))
    not_run="$not_run $name"
    echo "ci: $name: NOT RUN, its needs were never met"
  fi
done

echo "ci: all steps took $((SECONDS - begin)) s"
echo "ci: failed steps:${failures:- none}"
echo "ci: steps not run:${not_run:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
