#!/bin/sh
# Unit tests of the top's retry, word schedules and CRC combine
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${TOP_BUILD:-$root/build/top_rtl}
rtl=$root/rtl
unit=$root/tests/unit
failed=0

mkdir -p "$out" || exit 1
command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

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
  if [ "$(grep -c "^$name: PASS$" "$out/$name/run.log")" -ne 1 ] || grep -q 'FAIL' "$out/$name/run.log"; then
    failed=1
  fi
}

run top_retry_test "$rtl/d2d_pkg.sv" "$rtl/d2d_sync.sv" "$rtl/d2d_link_ctrl.sv" "$rtl/d2d_retry.sv" \
  "$unit/top_retry_test.sv"
run top_crc_combine_test "$rtl/d2d_pkg.sv" "$rtl/d2d_crc_combine.sv" "$unit/top_crc_combine_test.sv"

if [ $failed -ne 0 ]; then
  echo "top_run: FAIL"
  exit 1
fi
echo "top_run: PASS"
