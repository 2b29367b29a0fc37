#!/bin/bash
# usage: check.sh MODEL RUN pass|fail [CONST=VALUE ...]
set -u
model=$1
run=$2
expect=$3
shift 3
out=${MODEL_BUILD:-build/model}
threads=${MODEL_THREADS:-4}
mkdir -p "$out"

source="$out/$run.m"
cp "model/$model.m" "$source"
for setting in "$@"; do
  name=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $name: [0-9]*;" "$source" || { echo "$run: no constant $name in $model.m"; exit 1; }
  sed -i "s/^  $name: [0-9]*;/  $name: $value;/" "$source"
done

rumur --quiet --deadlock-detection off --pack-state off --threads "$threads" "$source" --output "$out/$run.c" || exit 1
cc -O2 -mcx16 -o "$out/$run" "$out/$run.c" -lpthread || exit 1

start=$(date +%s)
timeout 300 "$out/$run" > "$out/$run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(grep -E "^\s+[0-9]+ states, " "$out/$run.log" | head -1 | awk '{print $1}')
finding=$(grep -E "failed|violated" "$out/$run.log" | head -1 | sed 's/^\s*//')

if [ $status -eq 124 ]; then
  echo "$run: FAIL, time-out after 300 s"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ $status -eq 0 ] && grep -q "No error found" "$out/$run.log"; then
    echo "$run: pass, $states states in $seconds s"
    exit 0
  fi
  echo "$run: FAIL, $finding"
  exit 1
fi
if [ $status -ne 0 ] && [ -n "$finding" ]; then
  echo "$run: fails as expected, $finding ($states states, $seconds s)"
  exit 0
fi
echo "$run: FAIL, the broken rule was not caught"
exit 1
