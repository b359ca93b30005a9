#!/bin/sh
# ==============================================================================
# check_floorplan_bad.sh: floorplan check must fail on a rotated file
# ==============================================================================

set -eu

placed=${1:-build/kbr_part/layout/6_detail_place.def}
work=build/layout/tests
bad=$work/rotated_file.def
mkdir -p $work

if [ ! -f "$placed" ]; then
    echo "FAIL: no placed partition at $placed"
    exit 1
fi

# One register file of lane 0 is turned by 180 degrees, so its pins face away
# from the lane's logic.
sed -E '/u_lane0[.\/]u_slot2[.\/]u_macro .*fakeregfile_64x64/,/;/ s/\) N ;/) S ;/' "$placed" > $bad
if cmp -s "$placed" $bad; then
    echo "FAIL: the bad input could not be made"
    exit 1
fi

if python3 scripts/check_floorplan.py kbr_part $bad > $work/rotated_file.log 2>&1; then
    echo "FAIL: the check passed a rotated register file"
    exit 1
fi
if ! grep -q "u_lane0.u_slot2.u_macro is R180" $work/rotated_file.log; then
    echo "FAIL: the check failed for another reason"
    cat $work/rotated_file.log
    exit 1
fi
grep "^FAIL" $work/rotated_file.log
echo "PASS: the rotated register file was caught"
