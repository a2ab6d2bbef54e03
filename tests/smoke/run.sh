#!/bin/sh
# Builds and runs the smoke bench. Usage: tests/smoke/run.sh [plusargs...]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${SMOKE_BUILD:-$root/build/smoke}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
if [ ! -x "$build/obj/Vsmoke_tb" ] || [ -n "$(find "$root/rtl" "$root/tests/smoke" -newer "$build/obj/Vsmoke_tb" -name '*.sv')" ]; then
  verilator --binary --timing -j 4 -O2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    +define+FUNCTIONAL --top-module smoke_tb -Mdir "$build/obj" \
    "$root/rtl/dsc_pkg.sv" $(ls "$root"/rtl/*.sv | grep -v dsc_pkg) \
    "$root/tests/smoke/sg13g2_slgcp_1.sv" "$root/tests/smoke/smoke_tb.sv" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$build/verilator.log" 2>&1 \
    || { tail -30 "$build/verilator.log"; exit 1; }
fi
cd "$root"
"$build/obj/Vsmoke_tb" "$@"
