#!/bin/sh
# ==============================================================================
# flat_timing_bad.sh: flat timing must fail on a broken hierarchy
# ==============================================================================

set -eu

part_netlist=build/kbr_part/layout/final.v
top_netlist=build/kbr_top/layout/final.v
part_spef=build/kbr_part/layout/final.spef
top_spef=build/kbr_top/layout/final.spef
work=build/hier/tests
mkdir -p $work

for file in $part_netlist $top_netlist $part_spef $top_spef; do
    if [ ! -f $file ]; then
        echo "FAIL: no $file (make flat-timing extracts the SPEF files)"
        exit 1
    fi
done

# Runs one session and passes only when it fails with the expected message.
# $1 case, $2 message, then the session's settings
expect_failure() {
    name=$1
    message=$2
    shift 2
    rm -f $work/$name.rpt $work/$name.log
    if env FLAT_PART_NETLIST=$part_netlist FLAT_TOP_NETLIST=$top_netlist \
           FLAT_PART_SPEF=$part_spef FLAT_TOP_SPEF=$top_spef \
           FLAT_MODE=func FLAT_CORNER=SS FLAT_REPORT=$work/$name.rpt "$@" \
           timeout 1800 sta -no_splash -exit scripts/flat_timing.tcl > $work/$name.log 2>&1; then
        echo "FAIL: flat timing passed with $name"
        exit 1
    fi
    if ! grep -q "$message" $work/$name.log; then
        echo "FAIL: flat timing failed for another reason than $name"
        grep '^Error' $work/$name.log
        exit 1
    fi
    grep '^Error' $work/$name.log
    echo "PASS: $name was caught"
}

# ------------------------------------------------------------------------------
# Partition instance removed
# ------------------------------------------------------------------------------

# The netlist keeps its date, so that its SPEF still counts as current.
bad=$work/top_without_part3.v
awk '/^ kbr_part u_part3 \(/ {skip = 1} !skip {print} skip && /\);$/ {skip = 0}' $top_netlist > $bad
touch -r $top_netlist $bad
if cmp -s $top_netlist $bad; then
    echo "FAIL: the bad input could not be made"
    exit 1
fi
expect_failure top_without_part3 "partition instances" FLAT_TOP_NETLIST=$bad

# ------------------------------------------------------------------------------
# Partition parasitics missing
# ------------------------------------------------------------------------------

expect_failure missing_spef "missing input" FLAT_PART_SPEF=$work/none.spef
