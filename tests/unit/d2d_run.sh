#!/bin/sh
# Partition unit tests

set -u

# Run from the repository root, with scratch output under build/
work=build/tb_unit
mkdir -p "$work"
status=0
rtl="rtl/d2d_pkg.sv rtl/d2d_clock_gate.sv rtl/d2d_crc512.sv rtl/d2d_mod_ctrl.sv rtl/d2d_module.sv
     rtl/d2d_retry_buf.sv rtl/d2d_rx_lane.sv rtl/d2d_rx_out.sv rtl/d2d_rx_remap.sv rtl/d2d_sram_64x256.sv
     rtl/d2d_tx_in.sv rtl/d2d_tx_insert.sv rtl/d2d_tx_remap.sv tb/cells/ICG_models.sv tb/macros/fakeram7_64x256.sv"

# Name the tests on the command line, or run all three
tests=${*:-"d2d_crc512_tb d2d_rx_remap_tb d2d_module_loop_tb"}

for name in $tests; do
  echo "d2d_run: building $name"
  if ! verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
       -Mdir "$work/$name" $rtl "tests/unit/$name.sv" > "$work/$name.build.log" 2>&1; then
    tail -20 "$work/$name.build.log"
    echo "d2d_run: $name FAILED to build"
    status=1
    continue
  fi

  # Pass plusargs through TEST_ARGS, for example +fixed_gap
  echo "d2d_run: running $name"
  "$work/$name/V$name" ${TEST_ARGS:-} > "$work/$name.log" 2>&1
  code=$?
  last=$(grep -v '^- ' "$work/$name.log" | grep -v '^$' | tail -1)
  if [ $code -eq 0 ] && [ "$last" = "PASS" ]; then
    echo "d2d_run: $name passed"
  else
    grep -v '^- ' "$work/$name.log" | tail -15
    echo "d2d_run: $name FAILED (see $work/$name.log)"
    status=1
  fi
done

exit $status
