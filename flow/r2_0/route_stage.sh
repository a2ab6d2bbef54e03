#!/bin/sh
# Release 2.0's route stage: global routing and one detailed routing in the
# flow's steps, then repair rounds, each in a process of its own, until one
# finds the block clean or ROUNDS have run. RESULTS and LOGS are the variant's
# folders, and ORFS is the flow's make command for the variant.
set -eu
: "${ORFS:?}" "${RESULTS:?}" "${LOGS:?}" "${ROUNDS:?}"
here=$(cd "$(dirname "$0")" && pwd)
# FIRST_ROUND=N (N > 1) takes the stage up again at round N from the round
# databases already in RESULTS, after a stop between rounds: each round is a
# process of its own that reads only the last round's database.
round=${FIRST_ROUND:-1}
if [ "$round" -le 1 ]; then
  $ORFS do-5_1_grt do-5_2_route
  mv "$RESULTS/5_2_route.odb" "$RESULTS/5_2_route_drt.odb"
  rm -f "$RESULTS"/5_2_route_round*.odb
  cp "$RESULTS/5_2_route_drt.odb" "$RESULTS/5_2_route_round0.odb"
  round=1
else
  [ -f "$RESULTS/5_2_route_round$((round - 1)).odb" ] || { echo "FAIL no database of round $((round - 1))"; exit 1; }
  rm -f "$RESULTS/5_2_route.odb"
  for later in "$RESULTS"/5_2_route_round*.odb; do
    n=${later##*round}; n=${n%.odb}
    [ "$n" -lt "$round" ] || rm -f "$later"
  done
fi
last=$((round - 1))
while [ $round -le $((ROUNDS + 1)) ]; do
  ROUND=$round ROUNDS=$ROUNDS $ORFS run RUN_SCRIPT="$here/route_round.tcl" \
    RUN_LOG_NAME_STEM=5_2_route_round$round
  [ -f "$RESULTS/5_2_route_round$round.odb" ] || { echo "FAIL route round $round wrote no database"; exit 1; }
  last=$round
  if grep -q '^round result: clean' "$LOGS/5_2_route_round$round.log"; then
    break
  fi
  if grep -q '^round result: misses left' "$LOGS/5_2_route_round$round.log"; then
    break
  fi
  round=$((round + 1))
done
cp "$RESULTS/5_2_route_round$last.odb" "$RESULTS/5_2_route.odb"
grep '^round [0-9]* start:\|^round result:' "$LOGS"/5_2_route_round*.log
