#!/usr/bin/env bash
# Build the dsc testbench with Verilator and run it as sign-off does.
# Usage: tb/run_bench.sh [plusargs of one run]   (no arguments: every run)
set -u
cd "$(dirname "$0")/.."

: "${PDK_ROOT:?PDK_ROOT must point at the PDK}"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build=build/bench
period="+period_ns=7.8125"
budget=40

# Runs. +verilator+quiet keeps the simulator's own report from following the
# bench's last line.
runs=(
  "+test=workload +verilator+quiet"
  "+test=workload +core_ns=7.5 +verilator+quiet"
  "+test=envelope +verilator+quiet"
  "+test=random1 +seed=1 +verilator+rand+reset+2 +verilator+seed+1 +verilator+quiet"
  "+test=random2 +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +verilator+quiet"
  "+test=reset_core +verilator+quiet"
  "+test=back_to_back +verilator+quiet"
  "+test=back_to_back +axi_ns=5 +verilator+quiet"
  "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3 +verilator+quiet"
  "+test=ring_edges +verilator+quiet"
  "+test=corners +verilator+quiet"
)
if [ $# -gt 0 ]; then
  runs=("$*")
fi

if [ ! -f rtl/dsc.sv ]; then
  echo "FAIL: rtl/dsc.sv not found"
  exit 1
fi

# Build
mkdir -p "$build"
sources=(rtl/dsc_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/dsc_pkg.sv ] || sources+=("$file")
done
sources+=(
  tb/sg13g2_slgcp_1.v
  tb/axi_slave.sv
  tb/dsc_tb.sv
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
if ! verilator --binary --timing -j 4 -Wno-fatal +define+FUNCTIONAL \
    --top-module dsc_tb -Mdir "$build" -o dsc_tb "${sources[@]}" \
    > "$build/verilator.log" 2>&1; then
  grep -E "^%Error" "$build/verilator.log" | head -20
  echo "FAIL: build, see $build/verilator.log"
  exit 1
fi
grep -E "^%Warning" "$build/verilator.log" | grep -E "tb/" | head -20

# Runs
failed=0
total=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | tr ' ' '\n' | grep -v '^+verilator' | tr -d '+' | tr '=.' '_p' | paste -sd_ -)
  log=$build/$name.log
  start=$(date +%s%N)
  timeout 300 "$build/dsc_tb" $args $period > "$log" 2>&1
  status=$?
  stop=$(date +%s%N)
  millis=$(( (stop - start) / 1000000 ))
  total=$(( total + millis ))
  last=$(tail -n 1 "$log")
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
      && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" "$log"; then
    result=PASS
  else
    result=FAIL
    failed=1
  fi
  printf "%-4s %6d.%01d s  %s\n" "$result" $((millis / 1000)) $((millis % 1000 / 100)) "$args"
  grep "^FIGURE" "$log" | sed 's/^/            /'
  if [ $result = FAIL ]; then
    grep -m 5 -E "BENCH FAIL|%Error" "$log" | sed 's/^/            /'
  fi
done

printf "total %d.%01d s\n" $((total / 1000)) $((total % 1000 / 100))
if [ $# -eq 0 ] && [ $total -gt $((budget * 1000)) ]; then
  echo "FAIL: runs take more than $budget s together"
  failed=1
fi
exit $failed
