#!/bin/sh
# Build one configuration of a Murphi model with rumur, run it and judge the result.
# usage: check_run.sh pass|fail NAME MODEL DEADLOCK OVERRIDES [MESSAGE]
set -eu

expect=$1
name=$2
model=$3
deadlock=$4
overrides=$5
message=${6:-}

build=${BUILD:?}
threads=${THREADS:-4}
limit=${LIMIT:-300}
mkdir -p "$build"

# configuration: each override must hit exactly one constant line
cp "$model.m" "$build/$name.m"
for pair in $(echo "$overrides" | tr ',' ' '); do
  key=${pair%%=*}
  value=${pair#*=}
  count=$(grep -c "^  $key : " "$build/$name.m" || true)
  if [ "$count" != 1 ]; then
    echo "FAIL $name: constant $key not found once in $model.m"
    exit 1
  fi
  sed -i "s/^  $key : .*;/  $key : $value;/" "$build/$name.m"
done

rumur --threads "$threads" --deadlock-detection "$deadlock" \
  --counterexample-trace diff --output "$build/$name.c" "$build/$name.m"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -E '^[[:space:]]*[0-9]+ states, ' "$build/$name.log" | awk '{print $1}' || true)

if [ "$status" = 124 ]; then
  echo "FAIL $name: no result within $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" = 0 ] && grep -q "No error found" "$build/$name.log" && [ -n "$states" ]; then
    echo "PASS $name: $states states in $seconds s"
    exit 0
  fi
  echo "FAIL $name: see $build/$name.log"
  grep -A1 "error trace for" "$build/$name.log" || true
  exit 1
fi

if [ "$status" != 0 ] && grep -q "$message" "$build/$name.log"; then
  echo "PASS $name: caught ($message) after $states states"
  exit 0
fi
echo "FAIL $name: expected \"$message\", see $build/$name.log"
exit 1
