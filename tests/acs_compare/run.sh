#!/bin/bash
# The acs_compare run of the bench at both clock periods, and the tile check at depth 5, in Verilator.
#   tests/acs_compare/run.sh OUT [PATCH]
# PATCH, if given, is applied to a copy of the RTL first, for a changed compare that every run must catch.
set -euo pipefail

out=$1
patch_file=${2:-}
source "$(dirname "$0")/../bench_build.sh"
prepare_rtl "$out" "$patch_file"

# build
build_bench "$out" mlsd_tb || { tail -30 "$out/build.log"; echo "ACS COMPARE FAIL: the bench did not build"; exit 1; }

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
