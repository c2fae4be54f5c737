#!/usr/bin/env bash
# ARGUMENTS: GENERATED_DIR CASES_DIR
set -euo pipefail
generated=$1
cases=$2
shopt -s nullglob
files=("$generated"/*.txt)
[[ ${#files[@]} -gt 0 ]] || { echo "no generated cases in $generated"; exit 1; }
status=0
for file in "${files[@]}"; do
  if ! cmp -s "$file" "$cases/$(basename "$file")"; then
    echo "$cases/$(basename "$file") differs from the generated case"
    status=1
  fi
done
exit $status
