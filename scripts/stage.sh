#!/bin/bash
set -u -o pipefail

name=$1
output=$2
inputs=$3
settings=$4
shift 4

level_dir=$(dirname "$output")
mkdir -p "$level_dir/stamps" "$level_dir/logs" "$level_dir/reports"
stamp=$level_dir/stamps/$name.sha256
log=$level_dir/logs/$name.log

digest() {
  local file
  for file in $inputs; do
    if [ ! -f "$file" ]; then
      echo "stage $name: missing input $file" >&2
      return 1
    fi
    printf '%s %s\n' "$file" "$(sha256sum < "$file" | cut -d' ' -f1)"
  done
  printf 'settings %s\n' "$settings"
  printf 'command %s\n' "$*"
}

# A stage is redone when the content of its inputs, its settings or its
# command change, never for a file's date alone.
listing=$(digest "$@") || exit 1
hash=$(printf '%s\n' "$listing" | sha256sum | cut -d' ' -f1)

if [ -f "$output" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "stage $name: inputs unchanged, $output kept"
  exit 0
fi

rm -f "$stamp"
echo "stage $name: running, log in $log"
start=$(date +%s)
"$@" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
printf '%s %d s, exit %d\n' "$name" "$seconds" "$status" >> "$level_dir/reports/runtime.txt"
if [ $status -ne 0 ]; then
  tail -n 30 "$log"
  echo "stage $name: FAILED after $seconds s (exit $status)"
  exit $status
fi
if [ ! -f "$output" ]; then
  echo "stage $name: FAILED, $output not written"
  exit 1
fi
printf '%s\n' "$listing" > "$level_dir/stamps/$name.inputs"
echo "$hash" > "$stamp"
echo "stage $name: done in $seconds s"
