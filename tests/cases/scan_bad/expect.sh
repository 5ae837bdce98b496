#!/usr/bin/env bash
# ----------------------------------------------------------------
# expect.sh
# Scan shift run that must reject a bad netlist
# ----------------------------------------------------------------

# Chain 0 is intact and must pass, so that the failures below are
# known to come from the chains and not from the run itself.

set -u
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
export SCAN_WORK=${SCAN_WORK:-$root/build/scan/scan_bad}
wrong=0

output=$("$root/tools/sim_scan_shift.sh" scan_bad "$here/netlist.v" "$here/scan_chains.txt" 2>&1)
status=$?

expect() {
  if ! printf '%s\n' "$output" | grep -Eq "$1"; then
    echo "WRONG   scan_bad: no line matching '$1'"
    wrong=1
  fi
}

# Chain results
expect '^scan_bad +0 +clk +5 +5 +ok +ok +PASS'
expect '^scan_bad +1 +clk +5 +5 +[0-9]+/[0-9]+ .* FAIL'
expect '^scan_bad +2 +clk +5 +5 +ok +[0-9]+ +FAIL'
expect '^scan_bad: 1 passed, 2 failed'
if [ "$status" -eq 0 ]; then
  echo "WRONG   scan_bad: exit 0"
  wrong=1
fi

# Missing netlist
missing=$("$root/tools/sim_scan_shift.sh" scan_bad "$here/no_such_netlist.v" "$here/scan_chains.txt" 2>&1)
missing_status=$?
if [ "$missing_status" -eq 0 ] || ! printf '%s\n' "$missing" | grep -q '^FAIL: cannot read'; then
  echo "WRONG   scan_bad: missing netlist not refused (exit $missing_status)"
  wrong=1
fi

if [ "$wrong" -ne 0 ]; then
  printf '%s\n' "$output" | tail -20
  exit 1
fi
echo "ok      sim_scan_shift.sh scan_bad: cut chain 1 and swapped chain 2 fail (exit $status)"
