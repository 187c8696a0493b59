#!/bin/bash
# ECO 3's bench on ECO 1's RTL, the design before the change: bench_case.sh OUT. Prints the apb_reset run's exit
# status and keeps its log in OUT/run.log.
set -euo pipefail

out=$1
rm -rf "$out"
mkdir -p "$out/tests/cases"
cp -r build/mlsd_top_eco1/src/rtl "$out/rtl"
cp -r build/mlsd_top_eco3/src/tb "$out/tb"
cp -r tests/cases/acs_compare "$out/tests/cases/"

source tests/bench_build.sh
cd "$out"
rtl=rtl
build_bench . mlsd_tb || { tail -n 20 build.log; exit 2; }

status=0
./obj/bench +verilator+rand+reset+2 +test=apb_reset +seed=3 +period_ns=0.9035 > run.log 2>&1 || status=$?
echo "apb_reset run on ECO 1's RTL: exit $status"
