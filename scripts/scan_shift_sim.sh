#!/bin/bash
# =============================================================================
# scan_shift_sim.sh  Shift simulation of every scan chain
# =============================================================================
#
# scripts/scan_shift_sim.sh [NETLIST [CHAIN_REPORT]]
#
# By default the netlist is written from the placed database, and the chain
# report is the one that the stitch wrote with it.

set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/verif/scan/3_place.v}
report=${2:-build/flow/reports/ihp-sg13g2/lublin_cfar/base/scan_chains.rpt}

if [ ! -f "$report" ]; then
    echo "$report: no chain report"
    echo "SCAN SIM FAIL"
    exit 1
fi

# Chain lengths, one row a chain: chain clock scan_in scan_out length wire
plusargs=$(awk '$1 ~ /^[0-8]$/ { printf " +chain_length_%s=%s", $1, $5 }' "$report")
chains=$(awk '$1 ~ /^[0-8]$/' "$report" | wc -l)
if [ "$chains" -ne 9 ]; then
    echo "$report: $chains chains listed, 9 expected"
    echo "SCAN SIM FAIL"
    exit 1
fi

log=build/verif/scan/shift.log
rm -f "$log" build/verif/scan/shift.status
make --no-print-directory -f tools/sim.mk scan-shift SCAN_NETLIST="$netlist" SCAN_ARGS="$plusargs" > /dev/null
status=$(cat build/verif/scan/shift.status 2>/dev/null || echo none)
grep -h '^NOTE' "$log" 2>/dev/null
grep -h '^ERROR' "$log" 2>/dev/null | head -10
if [ "$status" = 0 ] && grep -q '^SCAN PASS' "$log" && ! grep -q '^ERROR' "$log"; then
    echo "SCAN SIM PASS"
    exit 0
fi
echo "$netlist: exit status $status, log $log"
echo "SCAN SIM FAIL"
exit 1
