#!/usr/bin/env bash
# ----------------------------------------------------------------
# sim_log_skew.sh
# Event log resets with each crossing held late
# ----------------------------------------------------------------
#
# Usage: tools/sim_log_skew.sh [CASE_DIR]
# Without CASE_DIR the design is taken from design.json. With CASE_DIR
# (for example tests/cases/log_skew_reset_pointer) the files listed in
# CASE_DIR/files.f stand in for the design, and the run is expected to fail.
# FLB_SOURCES names another copy of the design and bench (the stepping B
# copy), FLB_LOG_SKEW_PLUSARGS adds plusargs (+stepping=b).
#
# The bench is built with tb/flb_log_skew.sv, which the sign-off bench does
# not list, in Verilator's two-state mode. The run fails unless the bench
# reports the skew model bound.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
sources=$(cd "${FLB_SOURCES:-$root}" && pwd)
case_dir=
if [ $# -ge 1 ]; then
  case_dir=$(cd "$1" && pwd)
fi
work=${FLB_BUILD:-$root/build/tb/log_skew}
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$sources"

list=$work/files.f
ls "$sources"/tb/models/*.sv > "$list"
if [ -n "$case_dir" ]; then
  sed "s|^|$case_dir/|" "$case_dir/files.f" >> "$list"
else
  python3 -c "import json; print('\n'.join(json.load(open('design.json'))['files']))" | sed "s|^|$sources/|" >> "$list"
fi
printf '%s\n' "$sources/tb/flb_ref_pkg.sv" "$sources/tb/flb_tb.sv" "$sources/tb/flb_log_skew.sv" >> "$list"

# Build
rm -rf "$work/obj"
poppy verilate --binary --timing -j 3 --x-initial unique --x-assign unique \
  --top-module flb_tb -f "$list" --Mdir "$work/obj" -o Vflb_tb > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "log_skew: FAIL (bench did not build, log $work/build.log)"; exit 1; }

# Run
log=$work/run.log
status=0
start=$(date +%s)
"$work/obj/Vflb_tb" +test=ring_log +verilator+rand+reset+1 ${FLB_LOG_SKEW_PLUSARGS:-} +period_ns=1.12 \
  > "$log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))

grep -E '^(ERROR|NOTE ring_log: event log skew|FIGURE cycles)' "$log" || true
last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
echo "${last:-no verdict} (exit $status, ${seconds} s)"
if ! grep -q '^NOTE ring_log: event log skew model bound' "$log"; then
  echo "log_skew: FAIL (the skew model was not bound, log $log)"
  exit 1
fi
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ]; then
  echo "log_skew: FAIL (log $log)"
  exit 1
fi
echo "log_skew: PASS"
