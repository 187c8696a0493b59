#!/bin/sh
# Build and run the tile check at each warm-up depth given (default 2 4 6).
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_tile}
rtl=${RTL_DIR:-$root/rtl}
seed=${SEED:-1}
cycles=${CYCLES:-3000}
depths=${*:-2 4 6}

for depth in $depths; do
  out=$build/check_d$depth
  mkdir -p "$out"
  verilator --binary --timing -j 4 --top-module tile_check -GDEPTH="$depth" \
    --Mdir "$out" -o tile_check \
    "$rtl/mlsd_config_pkg.sv" "$rtl/mlsd_bmu.sv" "$rtl/mlsd_acs.sv" "$rtl/mlsd_merge.sv" "$rtl/mlsd_tile.sv" \
    "$root/tests/cases/acs_compare/acs_compare_cases_pkg.sv" "$root/tests/tile/tile_check.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "TILE CHECK FAIL: depth $depth does not build"; exit 1; }
  "$out/tile_check" +seed="$seed" +cycles="$cycles" > "$out/run.log" 2>&1 || true
  grep -E '^(depth|MISMATCH|MODEL|TILE CHECK)' "$out/run.log" | head -15
  if grep -q 'FAIL' "$out/run.log" || ! grep -q '^TILE CHECK PASS$' "$out/run.log"; then
    echo "TILE CHECK FAIL: depth $depth"
    exit 1
  fi
done
