#!/usr/bin/env bash
# ----------------------------------------------------------------
# expect_fail.sh
# Runs flat timing on a bad input that must fail
# ----------------------------------------------------------------

# Usage: expect_fail.sh NAME PATTERN COMMAND...
# Passes only when COMMAND exits non-zero and one of its FAIL lines
# matches PATTERN.

set -u
name=$1
pattern=$2
shift 2

output=$("$@" 2>&1)
status=$?

seen=$(printf '%s\n' "$output" | grep '^FAIL: ' | grep -c -E -- "$pattern")

if [ "$status" -ne 0 ] && [ "$seen" -gt 0 ]; then
    echo "ok      flat_timing $name: fails (exit $status)"
    printf '%s\n' "$output" | grep '^FAIL: ' | grep -E -- "$pattern" | head -3 | sed 's/^/        /'
    exit 0
fi
echo "WRONG   flat_timing $name: exit $status, '$pattern' not seen failing"
printf '%s\n' "$output" | tail -20
exit 1
