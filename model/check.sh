#!/bin/bash
# =============================================================================
# check.sh : build and run one model configuration
# =============================================================================
#
# check.sh MODEL NAME EXPECT [CONSTANT=VALUE ...]
#
# EXPECT is "pass", or the text of the error that the configuration must
# report. A time-out, a build failure or any other outcome fails.

set -u

model=$1
name=$2
expect=$3
shift 3

build=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_LIMIT:-300}
mkdir -p "$build"

# constants
source_file=$build/$name.m
cp "$model" "$source_file"
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant *:" "$source_file"; then
    echo "FAIL  $name  no constant $constant"
    exit 1
  fi
  sed -i "s/^\(  $constant *\): [^;]*;/\1: $value;/" "$source_file"
done

# verifier
rumur --threads "$threads" --deadlock-detection off --pack-state off \
  --output "$build/$name.c" "$source_file" > "$build/$name.rumur.log" 2>&1 \
  || { echo "FAIL  $name  rumur"; exit 1; }
gcc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
  || { echo "FAIL  $name  compile"; exit 1; }

# run
start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -A2 '^State Space Explored' "$build/$name.log" | grep -o '^[[:space:]]*[0-9]*' | tr -d '[:space:]')

if [ "$status" -eq 124 ]; then
  echo "FAIL  $name  time-out after ${limit} s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$build/$name.log"; then
    echo "PASS  $name  ${states} states  ${seconds} s"
    exit 0
  fi
  echo "FAIL  $name  $(grep -m1 -E 'failed|violated|Assertion' "$build/$name.log" | sed 's/^[[:space:]]*//')"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q -F "$expect" "$build/$name.log"; then
  echo "PASS  $name  counterexample \"$expect\"  ${states} states  ${seconds} s"
  exit 0
fi
echo "FAIL  $name  expected \"$expect\""
exit 1
