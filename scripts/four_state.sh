#!/bin/sh
# Usage: scripts/four_state.sh [RTL_DIR] [OUT_DIR]
set -u

rtl_dir=${1:-rtl}
out_dir=${2:-build/four_state}
seed=${SEED:-1}
mkdir -p "$out_dir"

# COMPILE
# The bench comes first so that its timescale covers the RTL.
if ! iverilog -g2012 -s four_state_tb -o "$out_dir/four_state.vvp" \
    tb/four_state_tb.sv tb/icg_model.v tb/fakeregfile_128x64.sv "$rtl_dir"/*.sv \
    > "$out_dir/compile.log" 2>&1; then
  grep -v "sorry: constant selects" "$out_dir/compile.log" | head -20
  echo "FOUR STATE FAIL: compile of $rtl_dir"
  exit 1
fi

# RUN
tck_level=${TCK_LEVEL:+"+tck_level=$TCK_LEVEL"}
timeout 300 vvp -n "$out_dir/four_state.vvp" "+seed=$seed" $tck_level > "$out_dir/run.log" 2>&1
status=$?
grep "^FOUR STATE" "$out_dir/run.log" | head -30
if [ $status -ne 0 ] || ! grep -q "^FOUR STATE PASS$" "$out_dir/run.log" || grep -q "^FOUR STATE FAIL" "$out_dir/run.log"; then
  echo "FAIL four-state simulation of $rtl_dir (seed $seed, log $out_dir/run.log)"
  exit 1
fi
echo "PASS four-state simulation of $rtl_dir (seed $seed)"
