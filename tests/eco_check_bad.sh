#!/bin/sh
# ==============================================================================
# eco_check_bad.sh: ECO check must fail on a long move, a low limit, a bad DEF
# ==============================================================================

set -eu

base=build/kbr_part/layout/final.def
revision=build/kbr_part/eco/final.def
work=build/hier/tests
mkdir -p $work
for file in $base $revision; do
    if [ ! -f $file ]; then
        echo "FAIL: no $file"
        exit 1
    fi
done
limits="--max-touched-pct 3 --max-move-um 5"

# One register file 6 um to the east.
moved=$work/moved.def
awk '!done && / fakeregfile_64x64 .*(PLACED|FIXED) \( / {
         for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 6000; break }
         done = 1
     } { print }' $revision > $moved
if python3 scripts/eco_check.py kbr_part $base $moved $limits > $work/moved.log 2>&1; then
    echo "FAIL: the ECO check passed a cell moved by 6 um"
    exit 1
fi
if ! grep -q "^FAIL: kbr_part: .* moved 6.000 um, over 5.000 um" $work/moved.log; then
    echo "FAIL: the ECO check failed for another reason"
    cat $work/moved.log
    exit 1
fi
grep "^FAIL" $work/moved.log
echo "PASS: the long move was caught"

# A limit below the swaps that the round made.
if python3 scripts/eco_check.py kbr_part $base $revision --max-touched-pct 0.01 --max-move-um 5 \
        > $work/low_limit.log 2>&1; then
    echo "FAIL: the ECO check passed a 0.01% limit"
    exit 1
fi
if ! grep -q "^FAIL: kbr_part: .* instances touched, over 0.01%" $work/low_limit.log; then
    echo "FAIL: the ECO check failed for another reason"
    cat $work/low_limit.log
    exit 1
fi
grep "^FAIL" $work/low_limit.log
echo "PASS: the low limit was caught"

# A DEF cut off inside its components.
cut=$work/cut.def
sed '/^END COMPONENTS/,$d' $revision > $cut
if python3 scripts/eco_check.py kbr_part $base $cut $limits > $work/cut.log 2>&1; then
    echo "FAIL: the ECO check passed a DEF without the end of its components"
    exit 1
fi
if ! grep -q "no units or no COMPONENTS section" $work/cut.log; then
    echo "FAIL: the ECO check failed for another reason"
    cat $work/cut.log
    exit 1
fi
grep "^FAIL" $work/cut.log
echo "PASS: the cut DEF was caught"
