#!/bin/sh
# ==============================================================================
# clock_tree_bad.sh: clock tree check must fail on a tightened skew limit
# ==============================================================================

set -eu

work=build/hier/tests
mkdir -p $work
for file in build/kbr_part/layout/final.spef build/kbr_top/layout/final.spef; do
    if [ ! -f $file ]; then
        echo "FAIL: no $file (make clock-check extracts the SPEF files)"
        exit 1
    fi
done

# A skew limit of 1 ps holds no real tree.
rm -f $work/tight_skew.rpt $work/tight_skew.rpt.new
if env FLAT_PART_NETLIST=build/kbr_part/layout/final.v FLAT_TOP_NETLIST=build/kbr_top/layout/final.v \
       FLAT_PART_SPEF=build/kbr_part/layout/final.spef FLAT_TOP_SPEF=build/kbr_top/layout/final.spef \
       CLOCK_REPORT=$work/tight_skew.rpt CLOCK_SKEW_LIMIT=1.0 \
       timeout 1800 sta -no_splash -exit scripts/clock_tree_check.tcl > $work/tight_skew.log 2>&1; then
    echo "FAIL: the clock tree check passed a skew limit of 1 ps"
    exit 1
fi
if ! grep -q "^FAIL: flip-flop skew .* over 1.0 ps" $work/tight_skew.rpt 2>/dev/null; then
    echo "FAIL: the clock tree check failed for another reason"
    grep '^Error' $work/tight_skew.log
    exit 1
fi
grep "^FAIL" $work/tight_skew.rpt
echo "PASS: the tightened skew limit was caught"
