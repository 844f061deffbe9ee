#!/bin/bash
set -u -o pipefail

NETLIST=${1:-${NETLIST:-build/dge/final.v}}
CHAINS=${2:-${CHAINS:-build/dge/global/scan_chains.txt}}
COPY=${COPY:-build/gate/scan_fault}

# DAMAGED COPY
mkdir -p "$COPY"
python3 tests/scan/damage_netlist.py "$NETLIST" "$CHAINS" "$COPY/damaged.v" || exit 1

# CHECK ON THE COPY
# Both the trace and the shift simulation must name both chains.
OUT=$COPY/run scripts/scan_shift.sh "$COPY/damaged.v" "$CHAINS" | tee "$COPY/result.txt"
caught=1
[ "$(tail -n 1 "$COPY/result.txt")" = "SCAN FAIL" ] || caught=0
grep -q '^SCAN: chain 2: .* bits wrong' "$COPY/result.txt" || caught=0
grep -q '^SCAN: chain 9: .* bits wrong' "$COPY/result.txt" || caught=0
grep -q '^SCAN: chain 2 position 100 ' "$COPY/result.txt" || caught=0
grep -q '^SCAN: chain 9 reaches nothing' "$COPY/result.txt" || caught=0
if [ $caught -eq 1 ]; then
    echo "FAULT CAUGHT: swapped and broken scan links"
else
    echo "FAULT MISSED: swapped and broken scan links"
    exit 1
fi
