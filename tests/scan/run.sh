#!/bin/sh
# Scan chain trace and flush test of a dsc netlist. Usage: tests/scan/run.sh [NETLIST]
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/orfs/results/ihp-sg13g2/dsc/base/6_final.v}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
build=${SCAN_BUILD:-$root/build/scan}

fail() {
  echo "$1"
  echo "SCAN FAIL"
  exit 1
}

mkdir -p "$build" || fail "cannot make $build"
rm -f "$build"/chains.txt "$build"/order.txt "$build"/scan.log "$build"/group*
[ -f "$netlist" ] || fail "missing netlist $netlist"
for tool in python3 iverilog vvp timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
start=$(date +%s)

# Simulation groups
# Every group of chains is simulated on its own cone of the netlist, four at a time.
# In a cone every scan flop's D is tied to x, so a flop that does not select SCD
# sends x to scan_out, and the functional logic, which would take most of the run
# time, is left out. SCAN_WHOLE=1 simulates every cell in one run instead.
groups=0,1/2,3/4,5/6,7
whole=
limit=300
if [ "${SCAN_WHOLE:-0}" = 1 ]; then
  groups=0,1,2,3,4,5,6,7
  whole=--whole
  limit=900
fi

# Chain structure
python3 "$root/tests/scan/trace_chains.py" "$netlist" $whole --groups $groups \
  --simulate "$build/group" --chains "$build/chains.txt" --order "$build/order.txt"
trace=$?
traced=$(date +%s)
[ -s "$build/chains.txt" ] && [ -s "$build/group0.v" ] || fail "netlist could not be traced"
chains=$(awk '!/^\/\// { printf "+length%d=%d +polarity%d=%d +traced%d=%d ", $1, $2, $1, $3, $1, $4 }' "$build/chains.txt")

# Compile and shift
number=0
for group in $(echo $groups | tr / ' '); do
  checks=$(echo $group | tr , '\n' | awk '{ printf "+check%d=1 ", $1 }')
  (
    iverilog -g2012 -DFUNCTIONAL -o "$build/group$number.vvp" -s scan_tb \
      "$root/tests/scan/scan_tb.v" "$build/group$number.v" \
      "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
      "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
      > "$build/group$number.iverilog" 2>&1 \
      || { tail -20 "$build/group$number.iverilog"; echo "FLUSH FAIL: netlist does not compile"; exit 1; }
    timeout ${SCAN_TIMEOUT:-$limit} vvp -n "$build/group$number.vvp" $chains $checks
    status=$?
    [ $status -ne 124 ] || echo "FLUSH FAIL: time-out"
    exit $status
  ) > "$build/group$number.log" 2>&1 &
  eval "job$number=$!"
  number=$((number + 1))
done

flush=0
index=0
while [ $index -lt $number ]; do
  eval "wait \$job$index" || { flush=1; tail -5 "$build/group$index.log"; }
  grep -q '^FLUSH PASS$' "$build/group$index.log" || flush=1
  cat "$build/group$index.log" >> "$build/scan.log"
  index=$((index + 1))
done
finished=$(date +%s)

# Verdict
grep -E '^(chain|FLUSH FAIL)' "$build/scan.log"
echo "time: trace $((traced - start)) s, compile and shift $((finished - traced)) s"
[ $flush -eq 0 ] || fail "flush test did not pass"
[ "$(grep -c '^chain [0-7]: PASS' "$build/scan.log")" -eq 8 ] || fail "not every chain passed"
[ $trace -eq 0 ] || fail "chain trace failed"
echo "SCAN PASS"
