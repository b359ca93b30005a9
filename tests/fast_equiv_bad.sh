#!/bin/sh
# ==============================================================================
# fast_equiv_bad.sh: lane equivalence must fail on a broken loop copy
# ==============================================================================

set -eu

metal=${1:-build/metal/src/rtl}
fast=${2:-build/fast/src/rtl}
work=${3:-build/verif/fast_equiv_bad}
if [ ! -f $fast/kbr_lane.sv ]; then
    echo "FAIL: no $fast/kbr_lane.sv"
    exit 1
fi
rm -rf $work
mkdir -p $work/rtl

# The loop copy of the green sum is one greater than the sum it copies.
sed 's/color_feedback_8.green <= green_now + contribution_7.green;/color_feedback_8.green <= green_now + contribution_7.green + 16'"'"'d1;/' \
    $fast/kbr_lane.sv > $work/rtl/kbr_lane.sv
if cmp -s $fast/kbr_lane.sv $work/rtl/kbr_lane.sv; then
    echo "FAIL: the broken copy is the same as $fast/kbr_lane.sv"
    exit 1
fi

if sh tests/fast_equiv.sh $metal $work/rtl $work/check > $work/check.log 2>&1; then
    echo "FAIL: lane equivalence passed a broken loop copy"
    exit 1
fi
if ! grep -q "^FAIL: column 0: the relation is not kept" $work/check.log; then
    echo "FAIL: lane equivalence failed for another reason"
    cat $work/check.log
    exit 1
fi
grep "^FAIL" $work/check.log
echo "PASS: the broken loop copy was caught"
