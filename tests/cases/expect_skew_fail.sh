#!/usr/bin/env bash
# ----------------------------------------------------------------
# expect_skew_fail.sh
# Runs the port-skew check on a case that must fail
# ----------------------------------------------------------------

# Usage: expect_skew_fail.sh LAYOUT SDC PATTERN
# Passes only when the check exits non-zero and prints a line that
# matches PATTERN. A LAYOUT ending in .def is read with the kit's LEF,
# any other name as a database. LAYOUT_RUN can name another runner.

set -u
layout=$1
sdc=$2
pattern=$3
root=$(cd "$(dirname "$0")/../.." && pwd)
runner=${LAYOUT_RUN:-openroad -no_init -no_splash -threads 1 -exit}

case $layout in
    *.def) input=FLB_DEF ;;
    *)     input=FLB_DB ;;
esac

output=$(env FLB_CORNER=slow "$input=$layout" FLB_SDC="$sdc" $runner "$root/scripts/port_skew.tcl" 2>&1)
status=$?
seen=$(printf '%s\n' "$output" | grep -cE -- "$pattern")

if [ "$status" -ne 0 ] && [ "$seen" -gt 0 ]; then
    echo "ok      port_skew.tcl $(basename "$layout"): '$pattern' seen (exit $status)"
    exit 0
fi
echo "WRONG   port_skew.tcl $(basename "$layout"): exit $status, '$pattern' not seen"
printf '%s\n' "$output" | tail -20
exit 1
