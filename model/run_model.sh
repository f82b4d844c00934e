#!/bin/sh
# Murphi model run
set -eu

# Read the model, its build folder and an optional rule to turn off
model=$1
build=$2
flag=${3:-}
expected=${4:-}
limit=${MODEL_TIME_LIMIT:-300}
name=$(basename "$model" .m)
mkdir -p "$build"

# Write the variant with one rule turned off
if [ -n "$flag" ]; then
    name=$name-$flag
    sed "s/^  $flag : true;/  $flag : false;/" "$model" > "$build/$name.m"
    if ! grep -q "^  $flag : false;" "$build/$name.m"; then
        echo "model $name: no constant $flag in $model"
        exit 1
    fi
    source=$build/$name.m
    threads=1
else
    source=$model
    threads=${MODEL_THREADS:-4}
fi

# Generate and compile the verifier
echo "model $name: generating verifier with $threads threads"
rumur --threads "$threads" --pack-state off --deadlock-detection stuck \
    --output "$build/$name.c" "$source"
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# Run it against the time limit
echo "model $name: checking, limit $limit s"
start=$(date +%s)
status=0
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$build/$name.log" || true)

if [ "$status" -eq 124 ]; then
    echo "model $name: FAIL, not finished within $limit s"
    exit 1
fi

# Judge a model run
if [ -z "$flag" ]; then
    if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
        echo "model $name: PASS, $states in $seconds s"
        exit 0
    fi
    grep -m 1 -E 'Assertion failed|invariant|liveness|deadlock' "$build/$name.log" || true
    echo "model $name: FAIL, see $build/$name.log"
    exit 1
fi

# Judge a wrong variant
if [ "$status" -ne 0 ] && grep -qF "$expected" "$build/$name.log"; then
    echo "model $name: PASS, stops on \"$expected\" after $states"
    exit 0
fi
grep -m 1 -E 'Assertion failed|invariant|liveness|deadlock|No error' "$build/$name.log" || true
echo "model $name: FAIL, expected \"$expected\""
exit 1
