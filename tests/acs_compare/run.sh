#!/bin/bash
# The acs_compare run of the bench at both clock periods, and the tile check at depth 5, in Verilator.
#   tests/acs_compare/run.sh OUT [PATCH]
# PATCH, if given, is applied to a copy of the RTL first, for a changed compare that every run must catch.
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

# build
# As for the tile clock check, the C++ is split and built at -O1, because the default optimization takes far longer.
verilator --cc --main --exe --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --output-groups 4 --output-split-cfuncs 1000 --prefix Vbench \
  --top-module mlsd_tb -Mdir "$out/obj" -o bench \
  $rtl/cells/ICGx1_ASAP7_75t_L.sv $rtl/cells/INVx1_ASAP7_75t_L.sv $rtl/cells/AO22x1_ASAP7_75t_L.sv \
  $rtl/mlsd_config_pkg.sv $rtl/mlsd_bmu.sv $rtl/mlsd_acs.sv $rtl/mlsd_merge.sv $rtl/mlsd_tile.sv \
  $rtl/mlsd_sync.sv $rtl/mlsd_reset_mux.sv $rtl/mlsd_clock_gate.sv $rtl/mlsd_distributor.sv $rtl/mlsd_assembler.sv \
  $rtl/mlsd_regbank.sv $rtl/mlsd_top.sv \
  tests/cases/acs_compare/acs_compare_cases_pkg.sv \
  tb/mlsd_ref_pkg.sv tb/mlsd_bench_pkg.sv tb/mlsd_pins.sv tb/mlsd_tb.sv \
  > "$out/build.log" 2>&1 &&
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1 \
  || { tail -30 "$out/build.log"; echo "ACS COMPARE FAIL: the bench did not build"; exit 1; }

# bench runs
failures=0
for period in 0.9035 0.8275; do
  log=$out/acs_compare_$period.log
  status=0
  timeout 120 "$out/obj/bench" +test=acs_compare +seed=12 +period_ns=$period > "$log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q '^BENCH PASS$' "$log" && ! grep -q -E '^ERROR|BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "PASS acs_compare at $period ns"
  else
    failures=$((failures + 1))
    echo "FAIL acs_compare at $period ns: exit $status, $(grep -c '^ERROR' "$log" || true) errors, first: $(grep -m 1 -E '^ERROR|%Error|BENCH FAIL' "$log" | cut -c 1-160)"
  fi
done

# tile check on the same RTL
status=0
BUILD_DIR="$PWD/$out/tile" RTL_DIR="$PWD/$rtl" sh tests/tile/run.sh 5 > "$out/tile.log" 2>&1 || status=$?
if [ $status -eq 0 ] && grep -q '^TILE CHECK PASS$' "$out/tile.log"; then
  echo "PASS tile check at depth 5"
else
  failures=$((failures + 1))
  echo "FAIL tile check at depth 5: exit $status, first: $(grep -m 1 -E 'MISMATCH|FAIL' "$out/tile.log" | cut -c 1-160)"
fi

if [ $failures -ne 0 ]; then
  echo "ACS COMPARE FAIL: $failures of 3 runs failed, logs in $out"
  exit 1
fi
echo "ACS COMPARE PASS: logs in $out"
