#!/bin/sh
# Builds and runs the read-path unit testbench at several clock ratios, with
# the plain synchronizer and with a model that takes late changes one edge late.
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/rdpath}
mkdir -p "$work"

sources="$root/rtl/dsc_reset_sync.sv $root/rtl/dsc_cdc_fifo.sv $root/rtl/dsc_xing_core.sv
  $root/rtl/dsc_xing_fabric.sv $root/rtl/dsc_axi_rd.sv $root/rtl/dsc_rdpath.sv
  $root/tests/unit/rdpath_tb.sv"

build() {
  name=$1
  shift
  # shellcheck disable=SC2086
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
      --top-module rdpath_tb -Mdir "$work/$name" -o rdpath_tb "$@" $sources \
      > "$work/$name.build.log" 2>&1; then
    cat "$work/$name.build.log"
    echo "FAIL: build $name"
    exit 1
  fi
}

build plain "$root/rtl/dsc_sync.sv"
build jitter +define+RDPATH_TB_JITTER=2000

status=0
run() {
  name=$1
  model=$2
  shift 2
  if "$work/$model/rdpath_tb" "$@" > "$work/$name.log" 2>&1 && grep -q '^PASS$' "$work/$name.log"; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $work/$name.log)"
    status=1
  fi
  grep -E '^(traffic|core resets|resets so far|sweep|handshake|total|ERROR|FAIL)' "$work/$name.log" || true
}

# 133.3 MHz and 128 MHz core against the 100 MHz fabric
run ratio_133 plain +core_ps=7500 +axi_ps=10000 +axi_phase=1300 +seed=1
run ratio_128 plain +core_ps=7812 +axi_ps=10000 +axi_phase=4100 +seed=2
run ratio_133_jitter jitter +core_ps=7500 +axi_ps=10000 +axi_phase=2900 +seed=5
run ratio_128_jitter jitter +core_ps=7812 +axi_ps=10000 +axi_phase=600 +seed=6
# Fabric faster than the core, so that the data crossing fills and RREADY falls
run fast_fabric jitter +core_ps=7500 +axi_ps=5000 +axi_phase=700 +seed=3
# Shift-mode frequency on both clocks
run shift jitter +core_ps=40000 +axi_ps=40000 +axi_phase=9000 +seed=4 +sweep_step=1000 +sweep_span=1200000 +random_rounds=300

exit $status
