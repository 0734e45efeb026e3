#!/bin/sh
# Lint and unit tests of the register access, sideband and training units
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${SB_BUILD:-$root/build/sb_rtl}
rtl=$root/rtl
unit=$root/tests/unit
model=$root/tb/macros/fakeram7_256x32.sv
failed=0

mkdir -p "$out" || exit 1
command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

# lint every unit with the package
for top in d2d_sync d2d_sram_256x32 d2d_cdc_bridge d2d_ahb_slave d2d_csr d2d_sideband d2d_train; do
  echo "lint $top"
  verilator --lint-only -Wall -Wno-fatal --top-module $top "$rtl/d2d_pkg.sv" "$rtl/d2d_sync.sv" \
    "$rtl/d2d_sram_256x32.sv" "$model" "$rtl/d2d_cdc_bridge.sv" "$rtl/d2d_ahb_slave.sv" \
    "$rtl/d2d_csr.sv" "$rtl/d2d_sideband.sv" "$rtl/d2d_train.sv" > "$out/lint_$top.log" 2>&1
  grep "^%Warning" "$out/lint_$top.log" | grep -v "UNUSEDPARAM: .*d2d_pkg.sv"
  if grep "^%Error" "$out/lint_$top.log" | grep -qv "Exiting due to"; then
    echo "FAIL: lint $top"
    failed=1
  fi
done

# build and run one test
run() {
  name=$1
  shift
  echo "build $name"
  mkdir -p "$out/$name"
  if ! (cd "$out/$name" && verilator --binary --timing -Wno-fatal -j 3 --top-module "$name" "$@" -o sim > build.log 2>&1); then
    echo "FAIL: $name does not build, see $out/$name/build.log"
    failed=1
    return
  fi
  echo "run $name"
  "$out/$name/obj_dir/sim" | tee "$out/$name/run.log"
  if [ "$(grep -c '^PASS$' "$out/$name/run.log")" -ne 1 ] || grep -q '^FAIL' "$out/$name/run.log"; then
    failed=1
  fi
}

run sb_ahb_bridge_tb "$rtl/d2d_sync.sv" "$rtl/d2d_cdc_bridge.sv" "$rtl/d2d_ahb_slave.sv" "$unit/sb_ahb_bridge_tb.sv"
run sb_sideband_tb "$rtl/d2d_pkg.sv" "$rtl/d2d_sram_256x32.sv" "$model" "$rtl/d2d_sideband.sv" "$unit/sb_sideband_tb.sv"
run sb_train_tb "$rtl/d2d_pkg.sv" "$rtl/d2d_sram_256x32.sv" "$model" "$rtl/d2d_sideband.sv" "$rtl/d2d_csr.sv" \
  "$rtl/d2d_train.sv" "$unit/sb_die_model.sv" "$unit/sb_train_tb.sv"

if [ $failed -ne 0 ]; then
  echo "sb_run: FAIL"
  exit 1
fi
echo "sb_run: PASS"
