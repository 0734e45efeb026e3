#!/usr/bin/env bash
# Scan shift check of the placed levels

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_build=${FLOW_BUILD:-$root/build/flow}
work=${SCAN_CHECK_DIR:-$root/build/checks/scan}
kit_cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
levels=${SCAN_LEVELS:-"d2d_module mataram_d2d"}
python=${PYTHON:-python3}

# Set SCAN_BREAK=1 to tie one flop's scan input in a copy of each netlist. The check
# must then fail on that chain.
scan_break=${SCAN_BREAK:-0}

die() {
  echo "scan_shift: $*" >&2
  exit 1
}

# check the tools
[ -n "${ROUTER_EXE:-}" ] || die "ROUTER_EXE is not set; run through make, which takes it from the tool settings"
[ -n "${SIM_FOUR_STATE:-}" ] || die "SIM_FOUR_STATE is not set; run through make, which takes it from the tool settings"
command -v "${ROUTER_EXE%% *}" > /dev/null || die "router $ROUTER_EXE not found"
command -v "${SIM_FOUR_STATE%% *}" > /dev/null || die "simulator ${SIM_FOUR_STATE%% *} not found"
[ -d "$kit_cells" ] || die "no cell models in $kit_cells"

passed=0
failed=0
for level in $levels; do
  dir=$work/$level
  database=$flow_build/$level/3_place.odb
  chains=$flow_build/$level/scan_chains.txt
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "scan_shift: $level"

  if [ ! -f "$database" ] || [ ! -f "$chains" ]; then
    echo "scan_shift: $level FAIL, missing $database or $chains"
    failed=$((failed + 1))
    continue
  fi

  # The stitch writes the chain list during placement, after the floorplan, so an
  # older list belongs to an earlier run.
  if [ "$chains" -ot "$flow_build/$level/2_floorplan.odb" ]; then
    echo "scan_shift: $level FAIL, $chains is older than the floorplan"
    failed=$((failed + 1))
    continue
  fi

  # write the netlist from the placed database
  printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' \
    "$database" "$dir/netlist.v" > "$dir/write_netlist.tcl"
  if ! $ROUTER_EXE -threads 4 -no_init -exit "$dir/write_netlist.tcl" > "$dir/write_netlist.log" 2>&1; then
    tail -5 "$dir/write_netlist.log"
    echo "scan_shift: $level FAIL, the router could not write the netlist"
    failed=$((failed + 1))
    continue
  fi
  netlist=$dir/netlist.v

  # tie the scan input of the chain's middle flop in a copy
  if [ "$scan_break" = 1 ]; then
    flop=$(awk '$1 == "chain" { print $(5 + int($4 / 2)); exit }' "$chains" | sed -e 's/^{//' -e 's/}$//' -e 's/\\//g')
    FLOP="\\$flop" awk '
      $1 ~ /^SDFH/ && $2 == ENVIRON["FLOP"] { inside = 1 }
      inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0; tied++ }
      { print }
      END { if (tied != 1) exit 1 }' "$netlist" > "$dir/netlist_broken.v" \
      || die "could not tie the scan input of $flop"
    netlist=$dir/netlist_broken.v
    echo "scan_shift: $level scan input of $flop tied low in $netlist"
  fi

  # write the testbench
  # The top's stub of the partition takes its ports from the partition netlist of
  # this run, so the partition level must come first.
  stub=()
  if [ "$level" = mataram_d2d ]; then
    if [ ! -f "$work/d2d_module/netlist.v" ]; then
      echo "scan_shift: $level FAIL, the partition stub needs $work/d2d_module/netlist.v from this run"
      failed=$((failed + 1))
      continue
    fi
    stub=(--stub d2d_module "$work/d2d_module/netlist.v")
  fi
  if ! $python "$root/scripts/scan_shift_tb.py" --level "$level" --netlist "$netlist" --chains "$chains" \
       --kit-cells "$kit_cells" --extra-cells "$root/tb/cells/ICG_models.sv" \
       --macros "$root"/tb/macros/fakeram7_*.sv "${stub[@]}" --out "$dir/bench"; then
    echo "scan_shift: $level FAIL, no testbench"
    failed=$((failed + 1))
    continue
  fi

  # shift every chain at once
  (cd "$dir/bench" && $SIM_FOUR_STATE ${SIM_GATE_FLAGS:-} -f files.f --top scan_shift_tb) > "$dir/sim.log" 2>&1
  status=$?
  grep '^scan_shift:' "$dir/sim.log" | sed "s/^scan_shift: /scan_shift: $level /"
  chain_pass=$(grep -c '^scan_shift: chain .* PASS' "$dir/sim.log")
  chain_fail=$(grep -c '^scan_shift: chain .* FAIL' "$dir/sim.log")
  expected=$(grep -c '^chain ' "$chains")
  if [ "$status" -ne 0 ] || [ $((chain_pass + chain_fail)) -ne "$expected" ]; then
    [ "$chain_fail" -gt 0 ] || tail -20 "$dir/sim.log"
    echo "scan_shift: $level simulation exit $status, $chain_pass of $expected chains passed"
    failed=$((failed + expected - chain_pass))
    passed=$((passed + chain_pass))
  else
    passed=$((passed + chain_pass))
  fi
done

# shift the whole block: the routed netlists of the top and of the partition, with
# every partition chain entered and read at the top's ports
# The partition's chain c of copy m is the top's chain 8m+c.
if [ "${SCAN_BLOCK:-1}" = 1 ]; then
  dir=$work/block
  rm -rf "$dir"
  mkdir -p "$dir"
  echo "scan_shift: block"
  top_netlist=$flow_build/mataram_d2d/6_final.v
  module_netlist=$flow_build/d2d_module/6_final.v
  top_chains=$flow_build/mataram_d2d/scan_chains.txt
  module_chains=$flow_build/d2d_module/scan_chains.txt
  copies=4
  missing=""
  for file in "$top_netlist" "$module_netlist" "$top_chains" "$module_chains"; do
    [ -f "$file" ] || missing="$missing $file"
  done
  if [ -n "$missing" ]; then
    echo "scan_shift: block FAIL, missing$missing"
    failed=$((failed + 1))
  else
    # The routed netlists carry physical cells that have no model: drop them.
    for pair in "top:$top_netlist" "module:$module_netlist"; do
      awk '$1 ~ /^(TAPCELL|FILLER|DECAP)/ && $NF == "(" { skip = 1 }
           $1 ~ /^(TAPCELL|FILLER|DECAP)/ && /\);$/ { next }
           skip { if ($0 ~ /\);$/) skip = 0; next }
           { print }' "${pair#*:}" > "$dir/${pair%%:*}.v"
    done
    if [ "$scan_break" = 1 ]; then
      flop=$(awk '$1 == "chain" { print $(5 + int($4 / 2)); exit }' "$module_chains" | sed -e 's/^{//' -e 's/}$//' -e 's/\\//g')
      FLOP="\\$flop" awk '
        $1 ~ /^SDFH/ && $2 == ENVIRON["FLOP"] { inside = 1 }
        inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0; tied++ }
        { print }
        END { if (tied != 1) exit 1 }' "$dir/module.v" > "$dir/module_broken.v" && mv "$dir/module_broken.v" "$dir/module.v" \
        || die "could not tie the scan input of $flop in the block's partition netlist"
      echo "scan_shift: block scan input of $flop tied low in every partition copy"
    fi
    {
      grep '^chain ' "$top_chains"
      for ((copy = 0; copy < copies; copy++)); do
        awk -v base=$((8 * copy)) '$1 == "chain" { $2 = $2 + base; print }' "$module_chains"
      done
    } > "$dir/chains.txt"
    if ! $python "$root/scripts/scan_shift_tb.py" --level mataram_d2d --netlist "$dir/top.v" --chains "$dir/chains.txt" \
         --kit-cells "$kit_cells" --extra-cells "$root/tb/cells/ICG_models.sv" \
         --macros "$root"/tb/macros/fakeram7_*.sv --with-netlist "$dir/module.v" --out "$dir/bench"; then
      echo "scan_shift: block FAIL, no testbench"
      failed=$((failed + 1))
    else
      (cd "$dir/bench" && $SIM_FOUR_STATE ${SIM_GATE_FLAGS:-} -f files.f --top scan_shift_tb) > "$dir/sim.log" 2>&1
      status=$?
      grep '^scan_shift:' "$dir/sim.log" | sed "s/^scan_shift: /scan_shift: block /"
      chain_pass=$(grep -c '^scan_shift: chain .* PASS' "$dir/sim.log")
      chain_fail=$(grep -c '^scan_shift: chain .* FAIL' "$dir/sim.log")
      expected=$(grep -c '^chain ' "$dir/chains.txt")
      if [ "$status" -ne 0 ] || [ $((chain_pass + chain_fail)) -ne "$expected" ]; then
        [ "$chain_fail" -gt 0 ] || tail -20 "$dir/sim.log"
        echo "scan_shift: block simulation exit $status, $chain_pass of $expected chains passed"
      fi
      passed=$((passed + chain_pass))
      failed=$((failed + expected - chain_pass))
    fi
  fi
fi

echo "scan_shift: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
