#!/usr/bin/env bash
# Runs each named step, keeps its log under build/ci and prints one verdict line a step.
set -u
mkdir -p build/ci
passed=0
failed=0
failed_names=""

for step in "$@"; do
  name="${step%%=*}"
  command="${step#*=}"
  log="build/ci/${name}.log"
  start=$(date +%s)
  if bash -c "$command" >"$log" 2>&1; then
    verdict=PASS
    passed=$((passed + 1))
  else
    verdict=FAIL
    failed=$((failed + 1))
    failed_names="$failed_names $name"
  fi
  seconds=$(( $(date +%s) - start ))
  printf '%-5s %-16s %5d s  %s\n' "$verdict" "$name" "$seconds" "$log"
  if [ "$verdict" = FAIL ]; then
    tail -n 25 "$log" | sed 's/^/    /'
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
