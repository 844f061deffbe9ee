#!/bin/bash
set -u -o pipefail

RTL_ROOT=${RTL_ROOT:-.}  # where the files of design.json are read, for a damaged copy
OUT=${OUT:-build/gate/xcheck}
TIME_LIMIT=${TIME_LIMIT:-300}

fail() {
    echo "XCHECK: $*"
    echo "XCHECK FAIL"
    exit 1
}

# TOOLS AND SOURCES
for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"

# The kit's clock gate model needs the primitives in the INVBUF file.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sequential=$(ls "$cells"/asap7sc7p5t_SEQ_RVT_*.v 2> /dev/null | head -n 1)
primitives=$(ls "$cells"/asap7sc7p5t_INVBUF_RVT_*.v 2> /dev/null | head -n 1)
[ -f "$sequential" ] && [ -f "$primitives" ] || fail "no ASAP7 cell models under $cells"

design=${DESIGN_JSON:-design.json}
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design") \
    || fail "$design cannot be read"
defines=$(python3 -c 'import json, sys
for name, value in json.load(open(sys.argv[1])).get("defines", {}).items(): print(f"-D{name}={value}")' "$design") \
    || fail "$design cannot be read"
sources=()
for file in $rtl; do
    [ -f "$RTL_ROOT/$file" ] || fail "missing $RTL_ROOT/$file"
    sources+=("$RTL_ROOT/$file")
done

# BUILD
mkdir -p "$OUT"
iverilog -g2012 $defines -s dge_xcheck_tb -o "$OUT/xcheck.vvp" tests/xcheck/dge_xcheck_tb.sv "${sources[@]}" \
    sim/fakeregfile_128x64.sv "$sequential" "$primitives" > "$OUT/compile.log" 2>&1 \
    || { grep -v sorry "$OUT/compile.log" | tail -n 20; fail "iverilog failed"; }

# RUN
timeout "$TIME_LIMIT" vvp -n "$OUT/xcheck.vvp" > "$OUT/xcheck.log" 2>&1
status=$?
grep '^XCHECK' "$OUT/xcheck.log" | grep -v -x -e 'XCHECK PASS' -e 'XCHECK FAIL'
[ $status -eq 124 ] && fail "simulation stopped after $TIME_LIMIT s"
[ $status -eq 0 ] || fail "vvp exited with $status"
verdict=$(grep -x -e 'XCHECK PASS' -e 'XCHECK FAIL' "$OUT/xcheck.log" | tail -n 1)
[ -n "$verdict" ] || fail "the simulation gave no verdict"
echo "$verdict"
[ "$verdict" = "XCHECK PASS" ]
