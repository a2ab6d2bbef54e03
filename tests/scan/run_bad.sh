#!/bin/sh
# The scan check must fail on netlists with broken chains. Usage: tests/scan/run_bad.sh [NETLIST]
root=$(cd "$(dirname "$0")/../.." && pwd)
netlist=${1:-$root/build/orfs/results/ihp-sg13g2/dsc/base/6_final.v}
build=${SCAN_BUILD:-$root/build/scan}/bad
mkdir -p "$build" || { echo "SCAN BAD FAIL: cannot make $build"; exit 1; }
[ -f "$netlist" ] || { echo "SCAN BAD FAIL: missing netlist $netlist"; exit 1; }
errors=0
cases=0

# One faulty copy: fault name, expected verdict, then patterns its output must hold
check() {
  fault=$1
  verdict=$2
  shift 2
  cases=$((cases + 1))
  rm -f "$build/$fault.v" "$build/$fault.log"
  if ! python3 "$root/tests/scan/break_chains.py" "$netlist" "$build/$fault.v" "$fault"; then
    echo "$fault: wrong, no faulty copy"
    errors=$((errors + 1))
    return
  fi
  SCAN_BUILD="$build/$fault" "$root/tests/scan/run.sh" "$build/$fault.v" > "$build/$fault.log" 2>&1
  status=$?
  grep -E '^(trace chain [0-7]: FAIL|trace: spare|TRACE|chain [0-7]: FAIL|SCAN)' "$build/$fault.log" | sed 's/^/  /'
  for pattern in "^SCAN $verdict\$" "$@"; do
    if ! grep -qE "$pattern" "$build/$fault.log"; then
      echo "$fault: wrong, no line matches $pattern"
      errors=$((errors + 1))
      return
    fi
  done
  passed=0
  [ $status -eq 0 ] && passed=1
  if { [ $verdict = PASS ] && [ $passed -eq 0 ]; } || { [ $verdict = FAIL ] && [ $passed -eq 1 ]; }; then
    echo "$fault: wrong, exit status $status"
    errors=$((errors + 1))
    return
  fi
  echo "$fault: SCAN $verdict as expected"
}

# A broken chain is found by the trace
check open FAIL '^trace chain 3: FAIL broken' '^chain 3: FAIL, not traced'

# A flop held in reset is found by the flush alone
check reset FAIL '^TRACE PASS' '^chain 3: FAIL, [1-9][0-9]* of'

# Two flops of one chain in each other's place still make a chain of the same length
# on the same clock. A flush cannot see the order, so this copy must pass.
check swap PASS '^TRACE PASS' '^chain 3: PASS'

# A flop stitched into the other clock's chain is found by the trace and by the flush
check cross FAIL '^trace chain 3: FAIL .* clocked by axi_clk' '^trace chain 7: FAIL .* clocked by core_clk' \
  '^chain 3: FAIL, [1-9][0-9]* of' '^chain 7: FAIL, [1-9][0-9]* of'

# A synchronizer first stage at the end of a chain is found by the trace
check end FAIL '^trace chain [0-7]: FAIL ends on synchronizer first stage'

# Spare flops, tied low and on no chain, are left out of the trace, so this copy must pass
check spares PASS '^trace: spare flops left out: [1-9][0-9]*$' '^TRACE PASS'

# With spare flops left out, a functional flop taken off its chain is still found
check loose FAIL '^trace: spare flops left out: [1-9][0-9]*$' '^TRACE FAIL: 1 of [0-9]+ scan flops are on no chain'

if [ $errors -ne 0 ]; then
  echo "SCAN BAD FAIL: $errors of $cases faulty copies gave the wrong answer"
  exit 1
fi
echo "SCAN BAD PASS: all $cases faulty copies gave the expected answer"
