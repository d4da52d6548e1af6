#!/usr/bin/env bash
# ==============================================================================
# run_steps.sh
# Runs named make targets and counts the results
# ==============================================================================

# Each argument is a make target. Every target runs even after a failure, so
# one report shows all that is broken, and the last line gives the count.

set -u
passed=0
failed=0
failures=()

for target in "$@"; do
    start=$(date +%s)
    echo "=== $target"
    if make --no-print-directory "$target"; then
        passed=$((passed + 1))
        echo "=== $target passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$target")
        echo "=== $target FAILED in $(( $(date +%s) - start )) s"
    fi
done

if [ "$failed" -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
