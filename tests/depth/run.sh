#!/bin/bash
# Top built at other warm-up depths against the reference model: tests/depth/run.sh [--patch FILE] [--expect-mismatch] [DEPTH ...]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

patch_file=
expect_mismatch=0
depths=()
while [ $# -gt 0 ]; do
  case $1 in
    --patch) patch_file=$2; shift 2 ;;
    --expect-mismatch) expect_mismatch=1; shift ;;
    [2-6]) depths+=("$1"); shift ;;
    *) echo "DEPTH CHECK ERROR: unknown argument $1"; exit 2 ;;
  esac
done
[ ${#depths[@]} -gt 0 ] || depths=(2 5 6)

seed=${SEED:-1}
blocks=${BLOCKS:-300}
build=${DEPTH_BUILD:-build/depth}
design=designs/mlsd_top.json
cell_models=(rtl/cells/ICGx1_ASAP7_75t_L.sv rtl/cells/INVx1_ASAP7_75t_L.sv rtl/cells/AO22x1_ASAP7_75t_L.sv)

cannot_run() {
  echo "DEPTH CHECK ERROR: $*"
  exit 2
}

[ -f "$design" ] || cannot_run "$design is missing"
for model in "${cell_models[@]}"; do
  [ -f "$model" ] || cannot_run "$model is missing"
done
[ -z "$patch_file" ] || [ -f "$patch_file" ] || cannot_run "$patch_file is missing"
command -v verilator > /dev/null || cannot_run "verilator is not on PATH"

# design file list, in order
mapfile -t files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
  || cannot_run "cannot read the file list of $design"
[ ${#files[@]} -gt 0 ] || cannot_run "$design lists no files"
package=
for file in "${files[@]}"; do
  [ -f "$file" ] || cannot_run "$file is listed but missing"
  case $file in */mlsd_config_pkg.sv) package=$file ;; esac
done
[ -n "$package" ] || cannot_run "$design lists no mlsd_config_pkg.sv"

status=0
for depth in "${depths[@]}"; do
  out=$build/$depth
  rm -rf "$out"
  mkdir -p "$out/src"
  start=$(date +%s)

  # copy of the RTL, with only the package set to this depth
  for file in "${files[@]}"; do
    mkdir -p "$out/src/$(dirname "$file")"
    cp "$file" "$out/src/$file"
  done
  sed -i -E "s/^(\s*localparam\s+int\s+DEPTH\s*=\s*)[0-9]+\s*;/\1$depth;/" "$out/src/$package"
  [ "$(grep -cE "^\s*localparam\s+int\s+DEPTH\s*=\s*$depth\s*;" "$out/src/$package")" = 1 ] \
    || cannot_run "depth $depth: no single 'localparam int DEPTH' line in $package"
  if [ -n "$patch_file" ]; then
    patch -s -p1 -d "$out/src" < "$patch_file" > "$out/patch.log" 2>&1 \
      || { cat "$out/patch.log"; cannot_run "depth $depth: $patch_file does not apply"; }
    echo "depth $depth: applied $patch_file"
  fi

  # vectors from the model
  python3 tests/depth/make_vectors.py --seed "$seed" --depth "$depth" --blocks "$blocks" -o "$out/vectors.vec" \
    > "$out/vectors.log" 2>&1 || { cat "$out/vectors.log"; cannot_run "depth $depth: vector generation failed"; }
  sed "s/^/depth $depth: /" "$out/vectors.log"
  generated=$(date +%s)

  # The generated C++ is about 50 MB. It compiles in seconds without optimization and in minutes with it,
  # while the run is short either way.
  sources=()
  for file in "${files[@]}"; do
    sources+=("$out/src/$file")
  done
  verilator --binary --timing -j 4 --timescale 1ps/10fs -Wno-fatal \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module depth_check -Mdir "$out/obj" -o depth_check \
    "${cell_models[@]}" "${sources[@]}" tests/depth/depth_check.sv > "$out/build.log" 2>&1 \
    || { tail -n 20 "$out/build.log"; cannot_run "depth $depth: build failed"; }
  built=$(date +%s)

  # run
  timeout 300 "$out/obj/depth_check" +verilator+rand+reset+2 +verilator+seed+"$seed" +vectors="$out/vectors.vec" \
    > "$out/run.log" 2>&1
  run_status=$?
  finish=$(date +%s)
  grep -E '^(MISMATCH|VALID) ' "$out/run.log" | head -n 12 | sed "s/^/depth $depth: /"
  grep -E '^(COUNT|LEVEL|SLICER|CONFIG|APB) ' "$out/run.log" | sed "s/^/depth $depth: /"
  grep -E '^(depth|latency_cycles|low_margin|lane mismatches|compared) ' "$out/run.log" | sed "s/^/depth $depth: /"
  echo "depth $depth: vectors $((generated - start)) s, build $((built - generated)) s, run $((finish - built)) s"

  # verdict: exit 1 when the RTL and the model disagree, 2 when the check could not run
  if [ $run_status -eq 0 ] && grep -q "^DEPTH CHECK PASS depth $depth$" "$out/run.log"; then
    result=pass
  elif [ $run_status -eq 0 ] && grep -q "^DEPTH CHECK FAIL depth $depth," "$out/run.log"; then
    result=mismatch
  else
    grep -E '^DEPTH CHECK ERROR' "$out/run.log"
    tail -n 5 "$out/run.log"
    echo "DEPTH CHECK ERROR: depth $depth: the run ended with status $run_status and no verdict"
    exit 2
  fi

  if [ $expect_mismatch = 1 ]; then
    if [ $result = mismatch ]; then
      echo "depth $depth: mismatch found, as expected"
    else
      echo "DEPTH CHECK FAIL: depth $depth: the planted fault passed"
      status=1
    fi
  elif [ $result = pass ]; then
    echo "DEPTH CHECK PASS depth $depth"
  else
    echo "DEPTH CHECK FAIL depth $depth"
    status=1
  fi
done

exit $status
