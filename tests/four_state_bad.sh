#!/bin/sh
# ==============================================================================
# four_state_bad.sh: four-state check must fail on a lost reset
# ==============================================================================

set -eu

work=build/verif/four_state_bad
mkdir -p $work

# The read response valid of the control port loses its reset, so it stays
# unknown until the first read.
sed '/if (ctrl_rst) begin/{n;/read_response_valid_q *<= 1.b0;/d;}' rtl/kbr_csr.sv > $work/kbr_csr.sv
removed=$(diff rtl/kbr_csr.sv $work/kbr_csr.sv | grep -c '^<' || true)
if [ "$removed" -ne 1 ]; then
    echo "FAIL: expected to remove one reset line from kbr_csr.sv, removed $removed"
    exit 1
fi

rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' | sed "s|rtl/kbr_csr.sv|$work/kbr_csr.sv|")
case "$rtl" in
    *$work/kbr_csr.sv*) ;;
    *) echo "FAIL: kbr_csr.sv is not in the design's file list"; exit 1 ;;
esac

if make --no-print-directory four-state FOUR_STATE_DIR=$work FOUR_STATE_RTL="$rtl" > $work/make.log 2>&1; then
    echo "FAIL: four-state check passed with a reset removed"
    exit 1
fi
if ! grep -q 'FOUR-STATE FAIL cycle .*rvalid x' $work/sim.log; then
    echo "FAIL: four-state check failed, but not on s_axil_rvalid"
    tail -n 20 $work/make.log
    exit 1
fi

grep -m 2 'FOUR-STATE FAIL' $work/sim.log
echo "PASS: four-state check fails on a lost reset"
