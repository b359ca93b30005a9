#!/bin/sh
# ==============================================================================
# bundle_check_bad.sh: bundle check must fail on a long net and a bad report
# ==============================================================================

set -eu

report=build/kbr_top/layout/bundles.rpt
work=build/hier/tests
mkdir -p $work
if [ ! -f $report ]; then
    echo "FAIL: no bundle report of the routed top at $report"
    exit 1
fi
limits="--bundles 4 --nets 153 --max-spread 2.0 --max-mean-gap 1.0"

# One net 10 um longer than the rest of its bundle.
long=$work/long_net.rpt
awk 'NR == 2 { $4 = $4 + 10 } { print }' $report > $long
if python3 scripts/bundle_check.py $limits $long > $work/long_net.log 2>&1; then
    echo "FAIL: the bundle check passed a net 10 um too long"
    exit 1
fi
if ! grep -q "^FAIL: .*: spread .* over 2.00 um" $work/long_net.log; then
    echo "FAIL: the bundle check failed for another reason"
    cat $work/long_net.log
    exit 1
fi
grep "^FAIL" $work/long_net.log
echo "PASS: the long net was caught"

# A row that is not a bundle must stop the check.
broken=$work/broken.rpt
sed '3s/^\(\S*\) *[0-9]*/\1 many/' $report > $broken
if python3 scripts/bundle_check.py $limits $broken > $work/broken.log 2>&1; then
    echo "FAIL: the bundle check passed an unreadable report"
    exit 1
fi
if ! grep -q "cannot read" $work/broken.log; then
    echo "FAIL: the bundle check failed for another reason"
    cat $work/broken.log
    exit 1
fi
grep "^FAIL" $work/broken.log
echo "PASS: the unreadable report was caught"
