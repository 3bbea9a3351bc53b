#!/bin/sh
# usage: run_model.sh NAME MODEL DEADLOCK EXPECT [CONSTANT_LINE NEW_LINE]...
# EXPECT is "pass", or the error text that the counterexample must report.
set -u
name=$1
model=$2
deadlock=$3
expect=$4
shift 4

build=${BUILD:?BUILD is not set}
time_limit=${TIME_LIMIT:-300}
threads=${THREADS:-2}
mkdir -p "$build"

# configuration by exact replacement of constant lines
source=$build/$name.m
cp "$model" "$source" || exit 1
while [ $# -ge 2 ]; do
  if ! grep -qxF -- "$1" "$source"; then
    echo "$name: FAIL, line '$1' not found in $model"
    exit 1
  fi
  awk -v old="$1" -v new="$2" '$0 == old { print new; next } { print }' "$source" > "$source.tmp" &&
    mv "$source.tmp" "$source" || exit 1
  shift 2
done

rumur -q --threads "$threads" --deadlock-detection "$deadlock" -o "$build/$name.c" "$source" || {
  echo "$name: FAIL, rumur could not generate the verifier"; exit 1; }
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || {
  echo "$name: FAIL, verifier does not compile"; exit 1; }

start=$(date +%s)
timeout "$time_limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
explored=$(grep -oE '[0-9]+ states, [0-9]+ rules fired' "$build/$name.log" | tail -n 1)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $time_limit s (log $build/$name.log)"
  exit 1
fi
if [ -z "$explored" ]; then
  echo "$name: FAIL, no state count in the log (exit status $status)"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "$name: PASS, $explored, $seconds s"
    exit 0
  fi
  echo "$name: FAIL, exit status $status (log $build/$name.log)"
  grep -E 'failed|violated|not hit|^	[a-z].*$' "$build/$name.log" | grep -v 'Undefined' | head -n 5
  exit 1
fi

if [ "$status" -ne 0 ] && grep -qF -- "$expect" "$build/$name.log"; then
  echo "$name: PASS, counterexample found as required ($expect), $explored, $seconds s"
  exit 0
fi
echo "$name: FAIL, the required counterexample ($expect) was not found, exit status $status"
exit 1
