#!/bin/sh
# ==============================================================================
# path_classes_bad.sh: path classes must fail on a renamed loop register
# ==============================================================================

set -eu

placed=build/fast/kbr_part/layout/6_detail_place.def
work=build/fast/tests
mkdir -p $work
if [ ! -f $placed ]; then
    echo "FAIL: no placed partition of the grade at $placed"
    exit 1
fi

# The transmittance loop's registers under another name match no class.
sed 's/transmittance_6/transmittance_six/g' $placed > $work/6_detail_place.def
if LAYOUT_LEVEL=kbr_part LAYOUT_DIR=$work LAYOUT_FLOW=build/fast/flow LAYOUT_THREADS=2 \
   LAYOUT_SDC=sdc/fast/kbr_part.func.sdc CLASS_STAGE=$work/6_detail_place.def CLASS_REPORT=$work/renamed.rpt \
   ${PNR:?PNR is not set} -exit scripts/path_classes.tcl > $work/renamed.log 2>&1; then
    echo "FAIL: the path classes passed a layout without transmittance_6"
    exit 1
fi
if ! grep -q "^path classes: no objects for transmittance loop" $work/renamed.log; then
    echo "FAIL: the path classes failed for another reason"
    tail -n 5 $work/renamed.log
    exit 1
fi
grep "^path classes:" $work/renamed.log
echo "PASS: the renamed loop register was caught"
