#!/bin/sh
# ==============================================================================
# place_checks_bad.sh: placement stage must fail on each fault
# ==============================================================================

set -eu

: "${PNR:?PNR must name the place and route command}"
source_dir=${1:-build/kbr_part/layout}
sdc=${2:-sdc/kbr_part.func.sdc}
work=build/layout/tests/place_checks
mkdir -p $work
cat "$sdc" tests/cases/kbr_part_bad.sdc > $work/bad.sdc

export LAYOUT_LEVEL=kbr_part LAYOUT_DIR=$work LAYOUT_THREADS=4 LAYOUT_SDC=$work/bad.sdc
LAYOUT_SOURCE=$source_dir $PNR -exit tests/cases/break_placement.tcl > $work/break.log 2>&1 \
    || { tail -n 20 $work/break.log; echo "FAIL: the bad input could not be made"; exit 1; }

if $PNR -exit flow/detail_place.tcl > $work/detail_place.log 2>&1; then
    echo "FAIL: placement passed a broken design"
    exit 1
fi

status=0
for expected in "constraint matches nothing" "unconstrained endpoints" "overlaps" "supply pin"; do
    if grep -q "$expected" $work/place_checks.rpt; then
        echo "caught: $(grep -m 1 "$expected" $work/place_checks.rpt)"
    else
        echo "FAIL: no failure for '$expected'"
        status=1
    fi
done
[ $status -eq 0 ] && echo "PASS: every fault failed the placement stage"
exit $status
