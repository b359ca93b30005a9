#!/bin/sh
# ==============================================================================
# utilization_bad.sh: utilization check must fail on a tightened window
# ==============================================================================

set -eu

routed=build/kbr_part/layout/final.def
work=build/hier/tests
mkdir -p $work
if [ ! -f $routed ]; then
    echo "FAIL: no routed partition at $routed"
    exit 1
fi

# With no growth allowed, the buffers and taps of the routed level exceed the
# floorplan's utilization.
if python3 scripts/check_floorplan.py --utilization-only --growth 0 kbr_part $routed > $work/no_growth.log 2>&1; then
    echo "FAIL: the utilization check passed with no growth allowed"
    exit 1
fi
if ! grep -q "^FAIL: utilization .* outside 54% to 54%" $work/no_growth.log; then
    echo "FAIL: the utilization check failed for another reason"
    cat $work/no_growth.log
    exit 1
fi
grep "^FAIL" $work/no_growth.log
echo "PASS: the tightened window was caught"

# A level without its spare cells falls outside the spare share.
bare=$work/no_spares.def
awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0} !(inside && / spare_g[0-9]+_/)' $routed > $bare
if python3 scripts/check_floorplan.py --utilization-only kbr_part $bare > $work/no_spares.log 2>&1; then
    echo "FAIL: the utilization check passed a level without spare cells"
    exit 1
fi
if ! grep -q "^FAIL: spare cells 0.00% of logic cells, outside 1% to 2%" $work/no_spares.log; then
    echo "FAIL: the utilization check failed for another reason"
    cat $work/no_spares.log
    exit 1
fi
grep "^FAIL" $work/no_spares.log
echo "PASS: the level without spares was caught"
