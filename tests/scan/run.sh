#!/bin/bash
# ============================================================================
# run.sh
# Scan shift simulation of one level's netlist
# ============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

if [ $# -lt 1 ] || [ $# -gt 4 ]; then
  echo "usage: tests/scan/run.sh slc_bank|slc_tag|slc_top [NETLIST [TAG_NETLIST BANK_NETLIST]]"
  echo "SCAN FAIL"
  exit 2
fi

for tool in python3 iverilog vvp; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL missing tool: $tool"
    echo "SCAN FAIL"
    exit 1
  fi
done

args=("$1")
[ $# -ge 2 ] && args+=("$2")
[ $# -ge 3 ] && args+=(--tag-netlist "$3")
[ $# -ge 4 ] && args+=(--bank-netlist "$4")

# The verdict is the last line, so a killed run never passes
log=$(mktemp)
python3 tests/scan/scan_shift.py "${args[@]}" | tee "$log"
status=${PIPESTATUS[0]}
verdict=$(tail -n 1 "$log")
rm -f "$log"

if [ "$status" -ne 0 ] || [ "$verdict" != "SCAN PASS" ]; then
  [ "$verdict" = "SCAN FAIL" ] || echo "SCAN FAIL"
  exit 1
fi
