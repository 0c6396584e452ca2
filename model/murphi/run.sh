#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${MODEL_OUT:-$root/build/model}
threads=4
limit_seconds=300

for tool in rumur gcc timeout; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found (rumur comes from the Debian package rumur)"
    exit 1
  fi
done

if [ $# -eq 0 ]; then
  set -- "$root/model/murphi/messages.m" "$root/model/murphi/pipeline.m"
fi

mkdir -p "$out" || exit 1
status=0

for model in "$@"; do
  name=$(basename "$model" .m)
  log=$out/$name.log

  # stuck: a state with no enabled rule; liveness covers livelock
  if ! rumur --threads $threads --deadlock-detection stuck --counterexample-trace full \
       --output "$out/$name.c" "$model" > "$out/$name.rumur.log" 2>&1; then
    echo "FAIL: $name does not generate, see $out/$name.rumur.log"
    status=1
    continue
  fi
  if ! gcc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread > "$out/$name.gcc.log" 2>&1; then
    echo "FAIL: $name does not compile, see $out/$name.gcc.log"
    status=1
    continue
  fi

  start=$(date +%s)
  timeout $limit_seconds "$out/$name" > "$log" 2>&1
  code=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1)

  if [ $code -eq 124 ]; then
    echo "FAIL: $name ran past $limit_seconds s, see $log"
    status=1
  elif [ $code -ne 0 ] || ! grep -q 'No error found' "$log"; then
    echo "FAIL: $name, exit $code, see $log"
    grep -E 'failed|violated|deadlock' "$log" | head -3
    status=1
  else
    echo "PASS: $name, $states, $seconds s"
  fi
done

exit $status
