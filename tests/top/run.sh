#!/bin/bash
# Builds and runs the top's directed test in Verilator: tests/top/run.sh [DEPTH] [SEED] [plusargs...]
# TILE_FILES replaces the tile's sources, for example by a stand-in while the tile is being written.
set -euo pipefail

depth=${1:-4}
seed=${2:-1}
shift $(( $# < 2 ? $# : 2 ))
tile_files=${TILE_FILES:-"rtl/mlsd_bmu.sv rtl/mlsd_acs.sv rtl/mlsd_merge.sv rtl/mlsd_tile.sv"}
out=build/rtl_top/test_d${depth}

mkdir -p "$out"

verilator --binary --timing -j 4 --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style \
  -GDEPTH="$depth" --top-module mlsd_top_test -Mdir "$out/obj" -o mlsd_top_test \
  rtl/cells/ICGx1_ASAP7_75t_L.sv rtl/cells/INVx1_ASAP7_75t_L.sv rtl/cells/AO22x1_ASAP7_75t_L.sv \
  rtl/mlsd_config_pkg.sv rtl/mlsd_sync.sv rtl/mlsd_reset_mux.sv rtl/mlsd_clock_gate.sv rtl/mlsd_distributor.sv rtl/mlsd_assembler.sv rtl/mlsd_regbank.sv \
  $tile_files rtl/mlsd_top.sv tests/top/mlsd_top_test.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj/mlsd_top_test" +verilator+rand+reset+2 +verilator+seed+"$seed" "$@" | tee "$out/run_seed${seed}.log"
grep -q "^TEST PASS$" "$out/run_seed${seed}.log" && ! grep -q "^TEST FAIL$" "$out/run_seed${seed}.log"
