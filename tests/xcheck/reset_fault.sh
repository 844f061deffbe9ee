#!/bin/bash
set -u -o pipefail

COPY=${COPY:-build/gate/xcheck_fault}

rm -rf "$COPY"
mkdir -p "$COPY"
cp -r rtl "$COPY/"

# REG_ACK WITHOUT RESET
sed -i '/if (rst) begin/,/end else begin/{/reg_ack/d}' "$COPY/rtl/dge_reg_port.sv"
removed=$(diff rtl/dge_reg_port.sv "$COPY/rtl/dge_reg_port.sv" | grep -c '^<')
if [ "$removed" -ne 1 ]; then
    echo "FAULT NOT APPLIED: $removed lines changed in dge_reg_port.sv"
    exit 1
fi

# CHECK ON THE COPY
RTL_ROOT=$COPY OUT=$COPY/run scripts/xcheck.sh | tee "$COPY/result.txt"
if [ "$(tail -n 1 "$COPY/result.txt")" = "XCHECK FAIL" ] && grep -q '^XCHECK: reg_ack is' "$COPY/result.txt"; then
    echo "FAULT CAUGHT: reg_ack without reset"
else
    echo "FAULT MISSED: reg_ack without reset"
    exit 1
fi
