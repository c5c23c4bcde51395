#!/bin/sh
# Usage: scripts/bench_lanes1.sh [RTL_DIR] [OUT_DIR] [TEST ...]
set -u

rtl_dir=${1:-rtl}
out_dir=${2:-build/bench_lanes1}
shift 2 2> /dev/null
tests=${*:-workload distance mbist}
rm -rf "$out_dir"
mkdir -p "$out_dir/rtl"

# ONE-LANE ENGINE
# LANES is never overridden at the instance, so the engine is built from a
# copy of its file whose default is 1. The copy must differ in that line alone.
for file in "$rtl_dir"/*.sv; do
  cp "$file" "$out_dir/rtl/"
done
sed 's/^\(  parameter int LANES = \)2$/\11/' "$rtl_dir/dve_engine.sv" > "$out_dir/rtl/dve_engine.sv"
changed=$(diff "$rtl_dir/dve_engine.sv" "$out_dir/rtl/dve_engine.sv" | grep -c '^>')
if [ "$changed" -ne 1 ] || ! grep -q '^  parameter int LANES = 1$' "$out_dir/rtl/dve_engine.sv"; then
  echo "BENCH LANES=1 FAIL: the LANES default of $rtl_dir/dve_engine.sv was not found as '  parameter int LANES = 2'"
  exit 1
fi

# BUILD
# The C++ is compiled without optimization on four threads, since the build
# takes minutes and each run about a second.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 \
    --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --Mdir "$out_dir/obj" --top-module dve_tb -o bench \
    tb/icg_model.v "$out_dir"/rtl/*.sv tb/fakeregfile_128x64.sv tb/dve_tb.sv \
    > "$out_dir/build.log" 2>&1; then
  grep -i "error" "$out_dir/build.log" | head -20
  echo "BENCH LANES=1 FAIL: build (log $out_dir/build.log)"
  exit 1
fi

# RUNS
# Each run must end with BENCH PASS and print no BENCH FAIL. Verilator adds
# its own lines, starting with "- ", after $finish, so they are skipped.
failed=0
for test in $tests; do
  log="$out_dir/run.$test.log"
  timeout 300 "$out_dir/obj/bench" +verilator+seed+1 "+test=$test" +lanes=1 +period_ns=1.122 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    grep "BENCH FAIL" "$log" | head -5
    echo "BENCH LANES=1 FAIL: test=$test (exit $status, log $log)"
    failed=1
  else
    echo "BENCH LANES=1 PASS: test=$test"
  fi
done
exit $failed
