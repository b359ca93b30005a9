#!/bin/sh
# ==============================================================================
# clock_tree_bad.sh: clock tree check must fail on tightened limits
# ==============================================================================

set -euf

work=build/hier/tests
mkdir -p $work
for file in build/kbr_part/layout/final.spef build/kbr_top/layout/final.spef; do
    if [ ! -f $file ]; then
        echo "FAIL: no $file (make clock-check extracts the SPEF files)"
        exit 1
    fi
done

# A skew limit of 1 ps holds no real tree, no partition reaches its
# flip-flops 100 ps after its clock pin, and the spine's latest flip-flop is
# not 100 ps ahead of the partitions' latest. No lane's register files are
# clocked 200 ps early, nor under 10 ps early.
for case in "skew CLOCK_SKEW_LIMIT=1.0 flip-flop skew .* over 1.0 ps" \
            "partition CLOCK_PARTITION_LIMIT=100.0 partition insertion .* over 100.0 ps" \
            "spine CLOCK_SPINE_LIMIT=-100.0 spine flip-flops .* after the partitions' latest, over -100.0 ps" \
            "offset_min CLOCK_OFFSET_MIN=200.0 register file offset .* under the bound of 200.0 ps" \
            "offset_max CLOCK_OFFSET_MAX=10.0 register file offset .* over the bound of 10.0 ps"; do
    set -- $case
    name=$1
    setting=$2
    shift 2
    message="$*"
    rm -f $work/tight_$name.rpt $work/tight_$name.rpt.new
    if env FLAT_PART_NETLIST=build/kbr_part/layout/final.v FLAT_TOP_NETLIST=build/kbr_top/layout/final.v \
           FLAT_PART_SPEF=build/kbr_part/layout/final.spef FLAT_TOP_SPEF=build/kbr_top/layout/final.spef \
           CLOCK_REPORT=$work/tight_$name.rpt $setting \
           timeout 1800 sta -no_splash -exit scripts/clock_tree_check.tcl > $work/tight_$name.log 2>&1; then
        echo "FAIL: the clock tree check passed $setting"
        exit 1
    fi
    if ! grep -q "^FAIL: $message" $work/tight_$name.rpt 2>/dev/null; then
        echo "FAIL: the clock tree check failed for another reason under $setting"
        grep '^Error' $work/tight_$name.log
        exit 1
    fi
    grep "^FAIL: $message" $work/tight_$name.rpt
    echo "PASS: $setting was caught"
done
