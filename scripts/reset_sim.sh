#!/bin/bash
# =============================================================================
# reset_sim.sh  Known control outputs after reset, RTL and netlist
# =============================================================================
#
# scripts/reset_sim.sh [--rtl DIR] [+PLUSARG ...] [NETLIST]
#
# DIR stands in for rtl/ in the file list of design.json. NETLIST is the
# synthesized netlist unless another is given.

set -u
cd "$(dirname "$0")/.."

rtl_root=rtl
netlist=build/synth/lublin_cfar.v
plusargs=""
while [ $# -gt 0 ]; do
    case "$1" in
        --rtl) rtl_root=$2; shift 2 ;;
        +*)    plusargs="$plusargs $1"; shift ;;
        *)     netlist=$1; shift ;;
    esac
done

rtl_files=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + f[3:] for f in json.load(open("design.json"))["files"]))' "$rtl_root")

# Pass only with exit status 0, the pass line and no error
judge() {
    local name=$1 log=$2
    local status
    status=$(cat "${log%.log}.status" 2>/dev/null || echo none)
    grep -h '^NOTE' "$log" 2>/dev/null | awk -v prefix="$name: " '{ print prefix $0 }'
    grep -h '^ERROR' "$log" 2>/dev/null | head -5 | awk -v prefix="$name: " '{ print prefix $0 }'
    if [ "$status" = 0 ] && grep -q '^XCHECK PASS' "$log" && ! grep -q '^ERROR' "$log"; then
        echo "$name: pass"
        return 0
    fi
    echo "$name: FAIL (exit status $status, log $log)"
    return 1
}

failed=0

rm -f build/verif/xcheck/rtl.log build/verif/xcheck/rtl.status
make --no-print-directory -f tools/sim.mk xcheck-rtl XCHECK_RTL="$rtl_files" XCHECK_ARGS="$plusargs" > /dev/null
judge rtl build/verif/xcheck/rtl.log || failed=1

if [ -f "$netlist" ]; then
    rm -f build/verif/xcheck/netlist.log build/verif/xcheck/netlist.status
    make --no-print-directory -f tools/sim.mk xcheck-netlist XCHECK_NETLIST="$netlist" XCHECK_ARGS="$plusargs" > /dev/null
    judge "$netlist" build/verif/xcheck/netlist.log || failed=1
else
    echo "$netlist: FAIL (no such netlist, not run)"
    failed=1
fi

if [ $failed -ne 0 ]; then
    echo "RESET SIM FAIL"
    exit 1
fi
echo "RESET SIM PASS"
