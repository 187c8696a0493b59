#!/bin/bash
# Tile clock check: the bench's runs with the twelve tile clock pins probed, in Verilator.
#   tests/tile_clock/run.sh OUT [PATCH]
# PATCH, if given, is applied to a copy of the RTL first, for a bad case.
set -euo pipefail

out=$1
patch_file=${2:-}
rtl=rtl

rm -rf "$out"
mkdir -p "$out"
if [ -n "$patch_file" ]; then
  cp -r rtl "$out/rtl"
  patch -s -p1 -d "$out" < "$patch_file"
  rtl=$out/rtl
fi

# the bench's runs, as the design file lists them
runs=$(python3 -c 'import json; print("\n".join(json.load(open("designs/mlsd_top.json"))["bench"]["plusargs"]))')
if [ -z "$runs" ]; then
  echo "TILE CLOCK FAIL: no bench runs in designs/mlsd_top.json"
  exit 1
fi

# build
# Verilator's default optimization takes half an hour on this bench, so the C++ is split and built at -O1.
verilator --cc --main --exe --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --output-groups 4 --output-split-cfuncs 1000 --prefix Vbench \
  --top-module mlsd_tile_clock_tb -Mdir "$out/obj" -o bench \
  $rtl/cells/ICGx1_ASAP7_75t_L.sv $rtl/cells/INVx1_ASAP7_75t_L.sv $rtl/cells/AO22x1_ASAP7_75t_L.sv \
  $rtl/mlsd_config_pkg.sv $rtl/mlsd_bmu.sv $rtl/mlsd_acs.sv $rtl/mlsd_merge.sv $rtl/mlsd_tile.sv \
  $rtl/mlsd_sync.sv $rtl/mlsd_reset_mux.sv $rtl/mlsd_clock_gate.sv $rtl/mlsd_distributor.sv $rtl/mlsd_assembler.sv \
  $rtl/mlsd_regbank.sv $rtl/mlsd_top.sv \
  tests/cases/acs_compare/acs_compare_cases_pkg.sv \
  tb/mlsd_ref_pkg.sv tb/mlsd_bench_pkg.sv tb/mlsd_pins.sv tb/mlsd_tb.sv tb/mlsd_tile_clock_tb.sv \
  > "$out/build.log" 2>&1 &&
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1 \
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
