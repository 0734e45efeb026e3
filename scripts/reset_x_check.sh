#!/usr/bin/env bash
# Reset X check of the top RTL

set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${RESET_X_DIR:-$root/build/checks/reset_x}
design=$root/designs/mataram_d2d.json
bench=$root/tests/reset_x/reset_x_tb.sv
python=${PYTHON:-python3}

# Set RESET_X_BREAK=1 to run a copy of the RTL in which the sideband transmitter's
# state register has no reset, so that phy_sb_tx_valid stays unknown. The check must
# then fail.
reset_x_break=${RESET_X_BREAK:-0}

verdict() {
  echo "reset_x: verdict $1"
  [ "$1" = PASS ]
  exit
}

die() {
  echo "reset_x: $*" >&2
  verdict FAIL
}

# check the simulator and the inputs
[ -n "${SIM_FOUR_STATE:-}" ] || die "SIM_FOUR_STATE is not set; run through make, which takes it from the tool settings"
command -v "${SIM_FOUR_STATE%% *}" > /dev/null || die "simulator ${SIM_FOUR_STATE%% *} not found"
[ -f "$design" ] || die "missing $design"
[ -f "$bench" ] || die "missing $bench"
rm -rf "$work"
mkdir -p "$work"

# list the RTL as the design description gives it
rtl=$($python -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || die "cannot read the file list of $design"
for file in $rtl; do
  [ -f "$root/$file" ] || die "missing $file"
done

# copy the RTL and take the reset off the sideband's transmit state
if [ "$reset_x_break" = 1 ]; then
  mkdir -p "$work/rtl"
  for file in $rtl; do cp "$root/$file" "$work/rtl/"; done
  target=$work/rtl/d2d_sideband.sv
  awk '
    /if \(!rst_n\) begin/ { armed = 1; print; next }
    armed && /^[ \t]*tx_state <= TX_IDLE;/ { removed++; armed = 0; next }
    { armed = 0; print }
    END { if (removed != 1) exit 1 }' "$root/rtl/d2d_sideband.sv" > "$target" \
    || die "could not remove the reset of tx_state in $target"
  echo "reset_x: reset of tx_state removed in $target"
  rtl_dir=$work/rtl
  rtl=$(for file in $rtl; do basename "$file"; done)
else
  rtl_dir=$root
fi

# write the file list
{
  for file in $rtl; do echo "$rtl_dir/$file"; done
  ls "$root"/tb/macros/*.sv
  echo "$root/tb/cells/ICG_models.sv"
  echo "$bench"
} > "$work/files.f"
echo "reset_x: $(wc -l < "$work/files.f") files in $work/files.f"

# simulate in four states
(cd "$work" && $SIM_FOUR_STATE -f files.f --top reset_x_tb) > "$work/sim.log" 2>&1
status=$?
grep '^reset_x:' "$work/sim.log"

if [ "$status" -ne 0 ]; then
  grep -q '^reset_x: FAIL' "$work/sim.log" || tail -20 "$work/sim.log"
  verdict FAIL
fi
grep -q '^reset_x: PASS' "$work/sim.log" || { tail -20 "$work/sim.log"; verdict FAIL; }
verdict PASS
