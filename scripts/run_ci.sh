#!/bin/bash
# runs each make target given, keeps going after a failure, and closes with the count
passed=0
failed=0
failed_names=""

for target in "$@"; do
  echo "=== $target"
  if make --no-print-directory "$target"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failed_names="$failed_names $target"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "failed:$failed_names"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
