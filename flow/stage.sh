#!/usr/bin/env bash
set -euo pipefail

# ARGUMENTS: OUTPUT INPUT... -- COMMAND...
output=$1
shift
inputs=()
while [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift

# The stamp beside the output holds the hash of the command and of the inputs'
# content, and that of the output, so a stage runs again only when one of them
# really changed.
stamp=$output.stamp
hash=$({ printf '%s\n' "$*"; sha256sum "${inputs[@]}"; } | sha256sum | cut -d' ' -f1)
if [ -e "$output" ] && [ -e "$stamp" ] && [ "$(cat "$stamp")" = "$hash $(sha256sum < "$output" | cut -d' ' -f1)" ]; then
  echo "$output is up to date"
  exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$output")/logs"
log=$(dirname "$output")/logs/$(basename "$output").log
echo "$output: $*"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "$output failed, see $log"
  exit 1
fi
if [ ! -e "$output" ]; then
  echo "$output was not written, see $log"
  exit 1
fi
seconds=$(( $(date +%s) - start ))
echo "elapsed $seconds s" >> "$log"
echo "$output built in $seconds s"
echo "$hash $(sha256sum < "$output" | cut -d' ' -f1)" > "$stamp"
