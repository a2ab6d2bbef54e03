#!/bin/sh
# Four-state simulation of a dsc netlist in Icarus. Usage: tests/xcheck/run.sh NETLIST
set -e
netlist=${1:?usage: tests/xcheck/run.sh NETLIST}
root=$(cd "$(dirname "$0")/../.." && pwd)
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
build=${XCHECK_BUILD:-$root/build/xcheck}
mkdir -p "$build"

iverilog -g2012 -o "$build/xcheck.vvp" -s xcheck_tb -DFUNCTIONAL \
  "$root/tests/xcheck/xcheck_tb.v" "$netlist" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" > "$build/iverilog.log" 2>&1 \
  || { tail -20 "$build/iverilog.log"; echo "XCHECK FAIL: netlist does not compile"; exit 1; }

vvp -n "$build/xcheck.vvp" > "$build/xcheck.log" 2>&1 || true
tail -5 "$build/xcheck.log"
grep -q '^XCHECK PASS' "$build/xcheck.log"
