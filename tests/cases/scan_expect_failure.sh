#!/usr/bin/env bash
# Bad-input run of a project check

set -u

if [ $# -lt 4 ]; then
  echo "usage: $0 NAME LOG LINE... -- COMMAND..." >&2
  exit 2
fi
name=$1
log=$2
shift 2
expected=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  expected+=("$1")
  shift
done
if [ $# -lt 2 ] || [ ${#expected[@]} -eq 0 ]; then
  echo "usage: $0 NAME LOG LINE... -- COMMAND..." >&2
  exit 2
fi
shift

# run the check on the bad input
echo "$name: $*"
mkdir -p "$(dirname "$log")"
"$@" > "$log" 2>&1
status=$?
grep -E "^(PASS|FAIL)" "$log"

# the check must fail, and for the planted reason
if [ "$status" -eq 0 ]; then
  echo "MISS  $name: the check passed its bad input"
  exit 1
fi
missing=0
for line in "${expected[@]}"; do
  if ! awk -v prefix="$line" 'index($0, prefix) == 1 { found = 1 } END { exit !found }' "$log"; then
    echo "MISS  $name: no line starting '$line'"
    missing=1
  fi
done
if [ "$missing" -ne 0 ]; then
  exit 1
fi
echo "SEEN  $name: failed with exit $status for the planted reason"
