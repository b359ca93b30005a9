#!/bin/sh
# ==============================================================================
# scan_shift_bad.sh: scan shift check must fail on a broken chain
# ==============================================================================

set -eu

placed=build/kbr_top/layout/6_detail_place.v
report=build/kbr_top/layout/scan_chains.rpt
work=build/verif/scan_bad
bad=$work/kbr_top_broken.v
mkdir -p $work

if [ ! -f "$placed" ] || [ ! -f "$report" ]; then
    echo "FAIL: no placed top at $placed with its scan report"
    exit 1
fi

# The scan input of the first register of chain 17 is tied low, so the chain
# shifts only zeros from there.
first=$(awk '$1 == "chain" && $2 == 17 && $3 ~ /^[0-9]+$/ { print $4 }' $report | sed 's/\\//g')
if [ -z "$first" ]; then
    echo "FAIL: chain 17 is not in $report"
    exit 1
fi
awk -v name="\\$first" '
    $2 == name { inside = 1 }
    inside && /\.SI\(/ { sub(/\.SI\([^)]*\)/, ".SI(1'"'"'b0)"); inside = 0 }
    { print }
' $placed > $bad
changed=$(diff $placed $bad | grep -c '^>' || true)
if [ "$changed" -ne 1 ]; then
    echo "FAIL: expected to change one scan input of $first, changed $changed lines"
    exit 1
fi

if make --no-print-directory -o build/kbr_part/layout/6_detail_place.odb -o build/kbr_top/layout/6_detail_place.odb \
        scan-sim SCAN_DIR=$work SCAN_TOP_NETLIST=$bad > $work/make.log 2>&1; then
    echo "FAIL: scan shift check passed a broken chain"
    exit 1
fi
if ! grep -q '^SCAN FAIL chain 17:' $work/sim.log || [ "$(grep -c '^SCAN FAIL chain' $work/sim.log)" -ne 1 ]; then
    echo "FAIL: scan shift check failed, but not on chain 17 alone"
    tail -n 30 $work/make.log
    exit 1
fi

grep '^SCAN FAIL' $work/sim.log
echo "PASS: scan shift check fails on a broken chain"
