#!/usr/bin/env bash
# ----------------------------------------------------------------
# sim_scan_shift.sh
# Four-state shift through every scan chain of a level
# ----------------------------------------------------------------
#
# Usage: tools/sim_scan_shift.sh LEVEL NETLIST CHAINS [BLOCK_NETLIST BLOCK_CHAINS]...
# CHAINS is the scan_chains.txt that the stitch wrote beside the layout.
# At the top, each hardened block is given by its own netlist and chain
# list, so that the top's chains run through the blocks' flops.
# The work folder is build/scan/LEVEL unless SCAN_WORK names another.

set -euo pipefail

if [ $# -lt 3 ] || [ $(( ($# - 3) % 2 )) -ne 0 ]; then
  echo "usage: $0 LEVEL NETLIST CHAINS [BLOCK_NETLIST BLOCK_CHAINS]..." >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
level=$1
netlist=$2
chains=$3
shift 3
threads=${THREADS:-2}
work=${SCAN_WORK:-$root/build/scan/$level}
mkdir -p "$work"

# Cell and SRAM models
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
libraries=()
for file in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v "$root"/tb/models/fakeram*.sv "$root"/tb/models/fakeregfile*.sv; do
  libraries+=(--library "$file")
done

blocks=()
while [ $# -gt 0 ]; do
  blocks+=(--block "$1" "$2")
  shift 2
done

python3 "$root/scripts/scan_shift.py" bench --level "$level" --netlist "$netlist" --chains "$chains" \
  "${blocks[@]}" "${libraries[@]}" --work "$work"

# The cell models' specify blocks are left out, so the run is zero-delay.
log=$work/sim.log
status=0
poppy sim -f "$work/files.f" --top scan_shift_tb -nospecify \
  --threads "$threads" --build-threads "$threads" > "$log" 2>&1 || status=$?
grep -E '(^|: )(ERROR|error)[: ]' "$log" | head -n 20 || true

python3 "$root/scripts/scan_shift.py" report --level "$level" --work "$work" --log "$log" --status "$status"
