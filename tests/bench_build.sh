# Sourced by the scripts that build the top bench in Verilator from the repository root.

# rtl/, or a copy of it under OUT with PATCH applied for a bad case; sets rtl
prepare_rtl() {
  local out=$1 patch_file=$2
  rm -rf "$out"
  mkdir -p "$out"
  rtl=rtl
  if [ -n "$patch_file" ]; then
    cp -r rtl "$out/rtl"
    patch -s -p1 -d "$out" < "$patch_file"
    rtl=$out/rtl
  fi
}

# build_bench OUT TOP [FILE...]: the detector from $rtl and the bench, then the files given, into OUT/obj/bench
# Verilator's default optimization takes half an hour on this bench, so the C++ is split and built at -O1.
build_bench() {
  local out=$1 top=$2
  shift 2
  verilator --cc --main --exe --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --output-groups 4 --output-split-cfuncs 1000 --prefix Vbench \
    --top-module "$top" -Mdir "$out/obj" -o bench \
    $rtl/cells/ICGx1_ASAP7_75t_L.sv $rtl/cells/INVx1_ASAP7_75t_L.sv $rtl/cells/AO22x1_ASAP7_75t_L.sv \
    $rtl/mlsd_config_pkg.sv $rtl/mlsd_bmu.sv $rtl/mlsd_acs.sv $rtl/mlsd_merge.sv $rtl/mlsd_tile.sv \
    $rtl/mlsd_sync.sv $rtl/mlsd_reset_mux.sv $rtl/mlsd_clock_gate.sv $rtl/mlsd_distributor.sv $rtl/mlsd_assembler.sv \
    $rtl/mlsd_regbank.sv $rtl/mlsd_top.sv \
    tests/cases/acs_compare/acs_compare_cases_pkg.sv \
    tb/mlsd_ref_pkg.sv tb/mlsd_bench_pkg.sv tb/mlsd_pins.sv tb/mlsd_tb.sv "$@" \
    > "$out/build.log" 2>&1 &&
  make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= >> "$out/build.log" 2>&1
}
