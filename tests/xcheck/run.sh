#!/bin/bash
# ============================================================================
# run.sh
# Icarus four-state check of control outputs under traffic
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

for tool in iverilog vvp python3; do
  command -v "$tool" > /dev/null || { echo "XCHECK FAIL: $tool not found"; exit 1; }
done

out=build/xcheck
mkdir -p "$out"
rm -f "$out/slc_xcheck.vvp" "$out/slc_xcheck.log"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$out/slc_xcheck.vvp" -s slc_xcheck_tb $files models/*.v \
  tb/slc_tb_pkg.sv tests/xcheck/slc_xcheck_tb.sv
vvp -n "$out/slc_xcheck.vvp" | tee "$out/slc_xcheck.log"

grep -qx "XCHECK PASS" "$out/slc_xcheck.log"
! grep -q "XCHECK FAIL" "$out/slc_xcheck.log"
