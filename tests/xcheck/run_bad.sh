#!/bin/sh
# The four-state check must fail on a netlist whose flops lost their resets
set -e
netlist=${1:?usage: tests/xcheck/run_bad.sh NETLIST}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${XCHECK_BUILD:-$root/build/xcheck}_bad
mkdir -p "$build"
sed -E "s/\.RESET_B\([^)]*\)/.RESET_B(1'b1)/" "$netlist" > "$build/no_reset.v"
if XCHECK_BUILD="$build" "$root/tests/xcheck/run.sh" "$build/no_reset.v"; then
  echo "XCHECK BAD INPUT PASSED: the check cannot see unknown outputs"
  exit 1
fi
echo "XCHECK bad input failed as it must"
