#!/bin/sh
# The clock-tree stage of release 2.0 again, from a placed database, for a
# trial of the tree script's options (run record R24).
#
#   scripts/cts_trial.sh PLACE_DIR OUT_DIR DETOURS
#
# PLACE_DIR holds 3_place.odb and 3_place.sdc (a built r2_0 results folder).
# OUT_DIR becomes the flow's work folder. DETOURS is 0 (release 2.0's tree) or
# 1 (wires that an SRAM blocks estimated round it, CTREE_DETOURS). The stage
# runs at NUM_CORES threads (default 8); the clock-tree database's SHA-256 is
# printed at the end. scripts/route_repeat.sh then routes it.
set -eu
[ $# -eq 3 ] || { echo "usage: $0 PLACE_DIR OUT_DIR DETOURS" >&2; exit 2; }
place=$1 out=$2 detours=$3
case $detours in 0|1) ;; *) echo "DETOURS must be 0 or 1" >&2; exit 2 ;; esac
project=$(cd "$(dirname "$0")/.." && pwd)
flow=${FLOW_HOME:-/opt/orfs/flow}
results=$out/results/ihp-sg13g2/dsc/r2_0
rm -rf "$out" && mkdir -p "$results"
cp "$place/3_place.odb" "$place/3_place.sdc" "$results/"
CTREE_DETOURS=$detours make --no-print-directory -C "$flow" DESIGN_CONFIG="$project/flow/config_r2_0.mk" \
  WORK_HOME="$out" FLOW_VARIANT=r2_0 NUM_CORES="${NUM_CORES:-8}" \
  run RUN_SCRIPT="$project/flow/r2_0/cts.tcl" RUN_LOG_NAME_STEM=4_1_cts
[ -f "$results/4_1_cts.odb" ] || { echo "FAIL no clock-tree database" >&2; exit 1; }
cp "$results/4_1_cts.odb" "$results/4_cts.odb"
sha256sum "$results/4_cts.odb" "$results/4_cts.sdc"
