#!/bin/bash
# Protocol model runs
set -u

model_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODEL_WORK_DIR:-/var/cache/chitral-ptw/model}
threads=4
limit_seconds=300

# check the tools
for tool in rumur gcc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "model: $tool not found (install the Debian packages rumur and gcc)"
    exit 2
  fi
done
mkdir -p "$work_dir" || exit 2

failed=0
for name in ptw_messages ptw_pipeline ptw_walk_cache; do
  echo "model: $name: generating the verifier"
  if ! rumur --threads "$threads" --pack-state off --output "$work_dir/$name.c" "$model_dir/$name.m" \
      > "$work_dir/$name.rumur.log" 2>&1; then
    cat "$work_dir/$name.rumur.log"
    echo "model: $name: FAIL (rumur)"
    failed=1
    continue
  fi

  echo "model: $name: compiling"
  if ! gcc -O2 -mcx16 -o "$work_dir/$name" "$work_dir/$name.c" -lpthread \
      > "$work_dir/$name.gcc.log" 2>&1; then
    cat "$work_dir/$name.gcc.log"
    echo "model: $name: FAIL (compiler)"
    failed=1
    continue
  fi

  # run with the progress lines passed through every ten seconds
  echo "model: $name: checking (limit ${limit_seconds} s)"
  start=$(date +%s)
  timeout "$limit_seconds" "$work_dir/$name" > "$work_dir/$name.log" 2>&1 &
  pid=$!
  last=""
  while kill -0 "$pid" 2>/dev/null; do
    sleep 10
    progress=$(grep -E "states in the queue\.$|remaining$" "$work_dir/$name.log" | tail -1 | sed 's/^[[:space:]]*//')
    if [ -n "$progress" ] && [ "$progress" != "$last" ]; then
      echo "model: $name: $progress"
      last=$progress
    fi
  done
  wait "$pid"
  status=$?
  seconds=$(( $(date +%s) - start ))

  # judge the run from its exit status and its summary
  summary=$(grep -E "^[[:space:]]*[0-9]+ states, [0-9]+ rules fired" "$work_dir/$name.log" | tail -1 | sed 's/^[[:space:]]*//; s/\.$//')
  if [ "$status" -eq 124 ]; then
    echo "model: $name: FAIL (no result within ${limit_seconds} s)"
    failed=1
  elif [ "$status" -ne 0 ] || ! grep -q "No error found" "$work_dir/$name.log" || [ -z "$summary" ]; then
    grep -A2 "error trace for the error" "$work_dir/$name.log" | tail -1
    echo "model: $name: FAIL (exit $status, trace in $work_dir/$name.log)"
    failed=1
  else
    echo "model: $name: PASS, $summary, ${seconds} s wall"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "model: FAIL"
  exit 1
fi
echo "model: PASS"
