#!/bin/sh
# The route stage again from one clock-tree database, under one variation of
# the process's surroundings, for the repeatability record (runs/ R21).
#
#   scripts/route_repeat.sh CTS_DIR OUT_DIR PAD ASLR [r1_0|r2_0]
#
# CTS_DIR holds 4_cts.odb and 4_cts.sdc (a built variant's results folder).
# OUT_DIR becomes the flow's work folder; keep its path the same length from
# run to run, since the path is part of what each process holds.
# PAD is a number of characters put into the environment variable
# ROUTE_REPEAT_PAD, which the flow does not read: the process's environment is
# copied into the interpreter's memory, so only its size changes.
# ASLR is "on" (the kernel's address randomization, as in a normal build) or
# "off" (setarch -R). Global routing and the route stage of release 1.0 (flow
# variant base) or of release 2.0 (r2_0) then run as make runs them, at
# NUM_CORES threads (default 8).
# The routed DEF's checksum, without its header, is printed at the end.
set -eu
[ $# -ge 4 ] || { echo "usage: $0 CTS_DIR OUT_DIR PAD ASLR [r1_0|r2_0]" >&2; exit 2; }
cts=$1 out=$2 pad=$3 aslr=$4 release=${5:-r1_0}
case $release in
  r1_0) variant=base config=flow/config.mk ;;
  r2_0) variant=r2_0 config=flow/config_r2_0.mk ;;
  *) echo "release must be r1_0 or r2_0" >&2; exit 2 ;;
esac
project=$(cd "$(dirname "$0")/.." && pwd)
flow=${FLOW_HOME:-/opt/orfs/flow}
cores=${NUM_CORES:-8}
results=$out/results/ihp-sg13g2/dsc/$variant
rm -rf "$out" && mkdir -p "$results"
cp "$cts/4_cts.odb" "$cts/4_cts.sdc" "$results/"
padding=$(head -c "$pad" /dev/zero | tr '\0' x)
case $aslr in
  on) launch= ;;
  off) launch="setarch -R" ;;
  *) echo "ASLR must be on or off" >&2; exit 2 ;;
esac
orfs="make --no-print-directory -C $flow DESIGN_CONFIG=$project/$config WORK_HOME=$out FLOW_VARIANT=$variant NUM_CORES=$cores"
export ROUTE_REPEAT_PAD="$padding"
if [ "$release" = r1_0 ]; then
  $launch $orfs do-5_1_grt do-5_2_route POST_DETAIL_ROUTE_TCL="$project/flow/drt_repair.tcl"
else
  ORFS="$orfs" RESULTS=$results LOGS=$out/logs/ihp-sg13g2/dsc/$variant ROUNDS=${ROUNDS:-12} \
    $launch "$project/flow/r2_0/route_stage.sh"
fi
odb=$results/5_2_route.odb
[ -f "$odb" ] || { echo "FAIL no routed database" >&2; exit 1; }
def=$results/5_2_route.def
DB=$odb DEF=$def openroad -no_splash -exit -threads 1 "$project/scripts/write_def.tcl" > "$out/write_def.log" 2>&1
[ -s "$def" ] || { echo "FAIL no DEF written" >&2; exit 1; }
echo "routed DEF checksum (header aside): $(sed '1,/^DIEAREA/{/^DIEAREA/!d}' "$def" | sha256sum | cut -d' ' -f1)"
