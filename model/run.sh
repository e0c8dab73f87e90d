#!/bin/sh
# Build and check the Murphi models with rumur; any error or missing tool fails.
set -eu

model_dir=$(cd "$(dirname "$0")" && pwd)
out_dir=${MODEL_BUILD_DIR:-$(dirname "$model_dir")/build/model}
threads=${MODEL_THREADS:-4}
models=${*:-"hold_queue ep_state"}

for tool in rumur cc; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "MODEL FAIL: $tool not found" >&2
    exit 1
  fi
done

mkdir -p "$out_dir"
status=0

for name in $models; do
  rumur --threads "$threads" --output "$out_dir/$name.c" "$model_dir/$name.m"
  cc -O2 -mcx16 -o "$out_dir/$name" "$out_dir/$name.c" -lpthread

  # The verifier returns 0 only when the whole state space was explored
  # without an error, so both the exit code and its summary line are checked.
  start=$(date +%s)
  if "$out_dir/$name" >"$out_dir/$name.log" 2>&1 && grep -q "No error found" "$out_dir/$name.log"; then
    result=PASS
  else
    result=FAIL
    status=1
  fi
  seconds=$(( $(date +%s) - start ))

  states=$(grep -E "^[[:space:]]*[0-9]+ states," "$out_dir/$name.log" | tail -n 1 | sed 's/^[[:space:]]*//')
  echo "MODEL $result $name: ${states:-no state count} (${seconds} s wall, log $out_dir/$name.log)"
done

exit $status
