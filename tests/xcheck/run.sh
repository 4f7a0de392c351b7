#!/bin/bash
# ============================================================================
# run.sh
# Icarus four-state check of control outputs after reset
# ============================================================================

set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/xcheck
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

iverilog -g2012 -o "$out/slc_xcheck.vvp" -s slc_xcheck_tb $files models/*.v tests/xcheck/slc_xcheck_tb.sv
vvp -n "$out/slc_xcheck.vvp" | tee "$out/slc_xcheck.log"

grep -qx "XCHECK PASS" "$out/slc_xcheck.log"
! grep -q "XCHECK FAIL" "$out/slc_xcheck.log"
