#!/bin/bash
# Tile clock check: the bench's runs with the twelve tile clock pins probed, in Verilator.
#   tests/tile_clock/run.sh OUT [PATCH]
# PATCH, if given, is applied to a copy of the RTL first, for a bad case.
set -euo pipefail

out=$1
patch_file=${2:-}
source "$(dirname "$0")/../bench_build.sh"
prepare_rtl "$out" "$patch_file"

# the bench's runs, as the design file lists them
runs=$(python3 -c 'import json; print("\n".join(json.load(open("designs/mlsd_top.json"))["bench"]["plusargs"]))')
if [ -z "$runs" ]; then
  echo "TILE CLOCK FAIL: no bench runs in designs/mlsd_top.json"
  exit 1
fi

# build
build_bench "$out" mlsd_tile_clock_tb tb/mlsd_tile_clock_tb.sv \
  || { tail -30 "$out/build.log"; echo "TILE CLOCK FAIL: the bench did not build"; exit 1; }

# runs
# A run passes when it prints BENCH PASS with no error, and it must have judged tile clock edges.
failures=0
while read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+test=//; s/ .*//')
  log=$out/$name.log
  status=0
  timeout 300 "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+1 $plusargs +period_ns=0.9035 > "$log" 2>&1 || status=$?
  checked=$(grep -o 'tile clocks checked at [0-9]* core edges with the tiles stopped and [0-9]* with them running' "$log" || true)
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log" \
      && [ -n "$checked" ]; then
    echo "PASS $name: $checked"
  else
    failures=$((failures + 1))
    first=$(grep -m 1 -E '%Error|BENCH FAIL|Assertion' "$log" || tail -n 1 "$log")
    echo "FAIL $name: exit $status, ${checked:-no tile clock edges judged}: $first"
  fi
done <<< "$runs"

if [ $failures -ne 0 ]; then
  echo "TILE CLOCK FAIL: $failures runs failed, logs in $out"
  exit 1
fi
echo "TILE CLOCK PASS: logs in $out"
