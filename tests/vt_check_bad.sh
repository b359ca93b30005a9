#!/bin/sh
# ==============================================================================
# vt_check_bad.sh: Vt check must fail on a low limit and a broken netlist
# ==============================================================================

set -eu

netlist=build/kbr_part/layout/final.v
work=build/hier/tests
mkdir -p $work
if [ ! -f $netlist ]; then
    echo "FAIL: no routed partition at $netlist"
    exit 1
fi

# A 5% limit is under any share the flow gives.
if python3 scripts/vt_check.py --limit 5 kbr_part=$netlist > $work/low_limit.log 2>&1; then
    echo "FAIL: the Vt check passed a 5% limit"
    exit 1
fi
if ! grep -q "^FAIL: kbr_part: SLVT share .* over 5.0%" $work/low_limit.log; then
    echo "FAIL: the Vt check failed for another reason"
    cat $work/low_limit.log
    exit 1
fi
grep "^FAIL" $work/low_limit.log
echo "PASS: the low limit was caught"

# A statement that is no instance must stop the count.
bad=$work/unreadable.v
sed '0,/^ TAPCELL_ASAP7_75t_R /s//TAPCELL_ASAP7_75t_R = /' $netlist > $bad
if python3 scripts/vt_check.py kbr_part=$bad > $work/unreadable.log 2>&1; then
    echo "FAIL: the Vt check passed an unreadable netlist"
    exit 1
fi
if ! grep -q "cannot read the statement" $work/unreadable.log; then
    echo "FAIL: the Vt check failed for another reason"
    cat $work/unreadable.log
    exit 1
fi
grep "^FAIL" $work/unreadable.log
echo "PASS: the unreadable netlist was caught"

# Spare cells are counted apart: a limit between the design's own SLVT share
# and the share that the RVT spares would dilute it to must fail.
limit=$(python3 - $netlist <<'PYTHON'
import sys
sys.path.insert(0, "scripts")
from vt_check import count_masters
masters, spares = count_masters(sys.argv[1])
slvt = sum(n for m, n in masters.items() if m.endswith("_SL"))
cells = sum(n for m, n in masters.items() if m.endswith(("_L", "_R", "_SL")))
if not spares:
    sys.exit("no spare cells in the netlist")
print(f"{100.0 * (slvt / cells + slvt / (cells + sum(spares.values()))) / 2:.3f}")
PYTHON
)
if python3 scripts/vt_check.py --limit $limit kbr_part=$netlist > $work/spares_diluted.log 2>&1; then
    echo "FAIL: the Vt check counted the spare cells into the share"
    exit 1
fi
if ! grep -q "^FAIL: kbr_part: SLVT share .* over" $work/spares_diluted.log; then
    echo "FAIL: the Vt check failed for another reason"
    cat $work/spares_diluted.log
    exit 1
fi
grep "^FAIL" $work/spares_diluted.log
echo "PASS: a limit of $limit% was caught with the spares apart"
