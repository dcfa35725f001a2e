#!/usr/bin/env bash
set -u
command=$2
log_dir=$3
filter=${1:-}
mkdir -p "$log_dir"

passed=0
failed=0
while read -r args; do
  if [ -n "$filter" ] && [[ "$args" != *"test=$filter"* ]]; then
    continue
  fi
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  # shellcheck disable=SC2086
  $command $args +period_ns=0.909 > "$log_dir/$name.log" 2>&1
  if grep -q '^BENCH PASS' "$log_dir/$name.log" && ! grep -q 'BENCH FAIL' "$log_dir/$name.log"; then
    passed=$((passed + 1))
    echo "pass $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name"
    grep -m2 'BENCH FAIL\|Error\|error' "$log_dir/$name.log"
  fi
  grep -h '^FIGURE' "$log_dir/$name.log"
done < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')

echo "bench: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
