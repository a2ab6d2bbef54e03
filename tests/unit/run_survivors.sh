#!/bin/sh
# Unit benches on the RTL and on the mutants they must catch that the
# top-level bench lets pass
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD_DIR:-$root/build/unit/survivors}
seed=${SEED:-1}
mkdir -p "$work"

# The benches are small, so an unoptimized C++ build saves most of the time
build() {
  name=$1
  top=$2
  shift 2
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module "$top" -Mdir "$work/$name" -o "$top" "$@" \
      > "$work/$name.build.log" 2>&1; then
    cat "$work/$name.build.log"
    echo "FAIL: build $name"
    exit 1
  fi
}

# Copy an RTL file and apply one sed script. The marker must then appear
# exactly once in the copy and never in the original, because a mutant that
# did not apply would be caught for no reason.
mutate() {
  name=$1
  source=$2
  script=$3
  marker=$4
  mkdir -p "$work/$name"
  copy="$work/$name/$(basename "$source")"
  sed "$script" "$root/rtl/$source" > "$copy"
  if grep -qF -- "$marker" "$root/rtl/$source" || [ "$(grep -cF -- "$marker" "$copy")" -ne 1 ]; then
    echo "FAIL: mutant $name did not apply"
    exit 1
  fi
}

status=0

# Exit status 1 from $fatal with an ERROR line is a catch. A crash, a build
# error or a hang is not.
run() {
  name=$1
  top=$2
  expect=$3
  log="$work/$name.log"
  set +e
  timeout 120 "$work/$name/$top" +seed="$seed" > "$log" 2>&1
  code=$?
  set -e
  if [ "$expect" = pass ]; then
    if [ $code -eq 0 ] && grep -q '^PASS$' "$log"; then
      echo "PASS rtl ${name#rtl_}"
    else
      echo "FAIL rtl ${name#rtl_} (see $log)"
      status=1
    fi
  else
    if [ $code -eq 1 ] && grep -q '^ERROR' "$log" && ! grep -q '^ERROR watchdog' "$log" \
        && grep -q '^FAIL$' "$log"; then
      echo "PASS mutant $name caught"
    else
      echo "FAIL mutant $name survived (exit $code, see $log)"
      status=1
    fi
  fi
  grep -E '^(clears|checks|ERROR)' "$log" | head -3 || true
}

# The whole RTL with a given top-level file, for the scan port bench
sram=${PDK_ROOT:?PDK_ROOT must point at the PDK}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
build_dsc() {
  name=$1
  top_file=$2
  set -- "$root/rtl/dsc_pkg.sv" "$top_file"
  for file in "$root"/rtl/*.sv; do
    case $(basename "$file") in
      dsc_pkg.sv | dsc.sv) ;;
      *) set -- "$@" "$file" ;;
    esac
  done
  build "$name" scan_ports_tb +define+FUNCTIONAL "$@" "$root/tb/sg13g2_slgcp_1.v" \
    "$root/tests/unit/scan_ports_tb.sv" \
    "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
}

# RTL as it is
build_dsc rtl_scan_ports "$root/rtl/dsc.sv"
run rtl_scan_ports scan_ports_tb pass
build rtl_reset_sync reset_sync_tb "$root/rtl/dsc_reset_sync.sv" "$root/tests/unit/reset_sync_tb.sv"
run rtl_reset_sync reset_sync_tb pass
build rtl_ring_clear ring_clear_tb "$root/rtl/dsc_ring.sv" "$root/tests/unit/ring_clear_tb.sv"
run rtl_ring_clear ring_clear_tb pass

# Scan output 0 tied high in place of low
mutate scan_out_high dsc.sv "s/assign scan_out = 8'd0;/assign scan_out = 8'd1; \/\/ mutant/" \
  "assign scan_out = 8'd1; // mutant"
build_dsc scan_out_high "$work/scan_out_high/dsc.sv"
run scan_out_high scan_ports_tb fail

# Synchronizer first stage stuck at 1
mutate meta_stuck_1 dsc_reset_sync.sv "s/meta <= 1'b0;/meta <= 1'b1; \/\/ mutant/" \
  "meta <= 1'b1; // mutant"
build meta_stuck_1 reset_sync_tb "$work/meta_stuck_1/dsc_reset_sync.sv" \
  "$root/tests/unit/reset_sync_tb.sv"
run meta_stuck_1 reset_sync_tb fail

# Bound slot in the clear branch, which holds the only line that sets
# started with a single space before the arrow. Each insertion is checked to
# sit between the clear test and the next branch.
clear_line="^      started <= 1'b0;\$"

mutate slot_flip dsc_ring.sv "/$clear_line/a\\
      bound_slot[0] <= ~bound_slot[0]; // mutant" \
  "bound_slot[0] <= ~bound_slot[0]; // mutant"

mutate slot_stuck_1 dsc_ring.sv "/$clear_line/a\\
      bound_slot[0] <= 1'b1; // mutant" \
  "bound_slot[0] <= 1'b1; // mutant"

# Bound slot follows the case statement while state and started are cleared
mutate slot_not_held dsc_ring.sv "/$clear_line/a\\
      if (state == REMAINDER && count == 4'd9) bound_slot <= partial; // mutant\\
      if (state == STEP && can_step) bound_slot <= bound_next_slot; // mutant" \
  "if (state == STEP && can_step) bound_slot <= bound_next_slot; // mutant"

for name in slot_flip slot_stuck_1 slot_not_held; do
  if ! sed -n '/end else if (clear) begin/,/end else begin/p' "$work/$name/dsc_ring.sv" \
      | grep -q '// mutant'; then
    echo "FAIL: mutant $name is outside the clear branch"
    exit 1
  fi
  build "$name" ring_clear_tb "$work/$name/dsc_ring.sv" "$root/tests/unit/ring_clear_tb.sv"
  run "$name" ring_clear_tb fail
done

exit $status
