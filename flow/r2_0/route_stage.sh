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
  rm -f "$RESULTS"/5_2_route_round*.odb "$RESULTS"/5_2_route_round*_balance_start.txt \
    "$RESULTS/5_2_route_balance_ended.txt" "$LOGS"/5_2_route_round*.log
  cp "$RESULTS/5_2_route_drt.odb" "$RESULTS/5_2_route_round0.odb"
  round=1
else
  [ -f "$RESULTS/5_2_route_round$((round - 1)).odb" ] || { echo "FAIL no database of round $((round - 1))"; exit 1; }
  rm -f "$RESULTS/5_2_route.odb"
  for later in "$RESULTS"/5_2_route_round*.odb "$RESULTS"/5_2_route_round*_balance_start.txt; do
    [ -e "$later" ] || continue
    n=${later##*round}; n=${n%%[._]*}
    [ "$n" -lt "$round" ] || rm -f "$later"
  done
  # The balance's end is taken back if a round from here on decided it
  ended="$RESULTS/5_2_route_balance_ended.txt"
  if [ -f "$ended" ]; then
    n=$(sed -n 's/^balance ended at round \([0-9]*\):.*/\1/p' "$ended")
    [ -n "$n" ] || { echo "FAIL unparsed $ended"; exit 1; }
    [ "$n" -lt "$round" ] || rm -f "$ended"
  fi
fi
last=$((round - 1))
while [ $round -le $((ROUNDS + 1)) ]; do
  ROUND=$round ROUNDS=$ROUNDS $ORFS run RUN_SCRIPT="$here/route_round.tcl" \
    RUN_LOG_NAME_STEM=5_2_route_round$round
  if grep -q '^round result: balance undone' "$LOGS/5_2_route_round$round.log"; then
    # The last round's balance left the latencies further from the targets:
    # its database gives way to the one it started from, and this round runs
    # again on that (flow/r2_0/route_round.tcl); it happens once a stage
    undone=$((round - 1))
    [ "$undone" -ge 1 ] && [ ! -f "$RESULTS/5_2_route_round${undone}_undone.odb" ] \
      || { echo "FAIL round $round: no balance round to undo"; exit 1; }
    mv "$RESULTS/5_2_route_round$undone.odb" "$RESULTS/5_2_route_round${undone}_undone.odb"
    cp "$RESULTS/5_2_route_round$((undone - 1)).odb" "$RESULTS/5_2_route_round$undone.odb"
    mv "$LOGS/5_2_route_round$round.log" "$LOGS/5_2_route_round${round}_undo.log"
    continue
  fi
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
