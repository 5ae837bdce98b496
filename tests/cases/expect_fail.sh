#!/usr/bin/env bash
# ----------------------------------------------------------------
# expect_fail.sh
# Runs one layout check that must fail
# ----------------------------------------------------------------

# Usage: expect_fail.sh CHECK LEVEL DEF FIGURE
# Passes only when the check exits non-zero and its table marks
# FIGURE as FAIL (or, for FIGURE "unreadable", it cannot read input).

set -u
check=$1
level=$2
def=$3
figure=$4
root=$(cd "$(dirname "$0")/../.." && pwd)

output=$(openroad -python -exit "$root/scripts/$check" --level "$level" --def "$def" 2>&1)
status=$?

if [ "$figure" = unreadable ]; then
    seen=$(printf '%s\n' "$output" | grep -c '^FAIL: cannot read')
else
    seen=$(printf '%s\n' "$output" | grep -E "^$figure +" | grep -c ' FAIL *$')
fi

if [ "$status" -ne 0 ] && [ "$seen" -gt 0 ]; then
    echo "ok      $check $(basename "$def"): $figure fails (exit $status)"
    exit 0
fi
echo "WRONG   $check $(basename "$def"): exit $status, '$figure' not seen failing"
printf '%s\n' "$output" | tail -20
exit 1
