#!/bin/bash
set -u -o pipefail

NETLIST=${1:-${NETLIST:-build/dge/final.v}}
CHAINS=${2:-${CHAINS:-build/dge/global/scan_chains.txt}}
OUT=${OUT:-build/gate/scan}
TIME_LIMIT=${TIME_LIMIT:-1200}

fail() {
    echo "SCAN: $*"
    echo "SCAN FAIL"
    exit 1
}

# TOOLS AND INPUTS
for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -f "$NETLIST" ] || fail "no netlist at $NETLIST"
[ -f "$CHAINS" ] || fail "no chain file at $CHAINS"

cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
models=("$cells"/asap7sc7p5t_*_RVT_*.v)
[ -f "${models[0]}" ] && [ -f "$cells/empty.v" ] || fail "no ASAP7 cell models under $cells"
mkdir -p "$OUT"

# CHAIN STRUCTURE
python3 scripts/scan_trace.py "$NETLIST" "$CHAINS" "$OUT/plusargs.txt"
traced=$?
[ -s "$OUT/plusargs.txt" ] || fail "the chain file gave no chain lengths"

# CELL NAMES
# The kit's models exist for RVT only, and every Vt has the same function, so the copy names
# the RVT cell. Scan flops take the delayed wrapper from dge_scan_cells.v.
sed -E -e 's/^( *)(SDFHx[0-9])_ASAP7_75t_(R|L|SL) /\1\2_shift /' \
    -e 's/^( *)([A-Za-z0-9]+)_ASAP7_75t_(L|SL) /\1\2_ASAP7_75t_R /' "$NETLIST" > "$OUT/netlist.v" \
    || fail "cannot copy $NETLIST"

# SHIFT SIMULATION
iverilog -g2012 -s dge_scan_tb -o "$OUT/scan.vvp" tests/scan/dge_scan_tb.sv tests/scan/dge_scan_cells.v \
    "$OUT/netlist.v" sim/fakeregfile_128x64.sv "${models[@]}" "$cells/empty.v" > "$OUT/compile.log" 2>&1 \
    || { grep -v sorry "$OUT/compile.log" | tail -n 20; fail "iverilog failed"; }

timeout "$TIME_LIMIT" vvp -n "$OUT/scan.vvp" $(cat "$OUT/plusargs.txt") > "$OUT/scan.log" 2>&1
status=$?
grep '^SCAN' "$OUT/scan.log" | grep -v -x -e 'SCAN PASS' -e 'SCAN FAIL'
[ $status -eq 124 ] && fail "simulation stopped after $TIME_LIMIT s"
[ $status -eq 0 ] || fail "vvp exited with $status"
verdict=$(grep -x -e 'SCAN PASS' -e 'SCAN FAIL' "$OUT/scan.log" | tail -n 1)
[ -n "$verdict" ] || fail "the simulation gave no verdict"
[ $traced -eq 0 ] || fail "the traced chains differ from the chain file"
echo "$verdict"
[ "$verdict" = "SCAN PASS" ]
