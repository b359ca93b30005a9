#!/bin/sh
# ==============================================================================
# footprint_check_bad.sh: footprint check must fail on a moved macro or pin
# ==============================================================================

set -eu

reference=build/kbr_part/layout/final.def
work=build/hier/tests
mkdir -p $work
if [ ! -f $reference ]; then
    echo "FAIL: no routed partition at $reference"
    exit 1
fi

# expect_fail NAME PATTERN: the check of $work/NAME.def must fail with PATTERN
expect_fail() {
    if python3 scripts/footprint_check.py kbr_part $reference $work/$1.def > $work/$1.log 2>&1; then
        echo "FAIL: the footprint check passed $1"
        exit 1
    fi
    if ! grep -q "$2" $work/$1.log; then
        echo "FAIL: the footprint check failed $1 for another reason"
        cat $work/$1.log
        exit 1
    fi
    grep -m 1 "^FAIL:" $work/$1.log
    echo "PASS: $1 was caught"
}

# The same layout passes.
python3 scripts/footprint_check.py kbr_part $reference $reference > $work/footprint_same.log
grep -q "^PASS" $work/footprint_same.log

# One register file a site to the east
awk '/fakeregfile_64x64/ && !done { sub(/\( [0-9]+ /, "( 54 "); done = 1 } { print }' $reference > $work/macro_moved.def
expect_fail macro_moved "^FAIL: macro .* at"

# One register file mirrored
awk '/fakeregfile_64x64/ && !done { sub(/\) (N|FN|MY|R0) ;/, ") S ;"); done = 1 } { print }' $reference > $work/macro_mirrored.def
expect_fail macro_mirrored "^FAIL: macro .* at"

# Two signal pins swapped in order
python3 - $reference $work/pins_swapped.def <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index("\nPINS ")
end = text.index("END PINS", start)
body = text[start:end]
pins = [m.start() for m in re.finditer(r"\n\s*- ", body)]
first, second, third = pins[2], pins[3], pins[4]
body = body[:first] + body[second:third] + body[first:second] + body[third:]
open(sys.argv[2], "w").write(text[:start] + body + text[end:])
PY
expect_fail pins_swapped "^FAIL: pin names or order differ"

# A wider die
sed 's/^DIEAREA ( 0 0 ) ( \([0-9]*\) /DIEAREA ( 0 0 ) ( 999999 /' $reference > $work/die_wider.def
expect_fail die_wider "^FAIL: die area"
