#!/bin/sh
# ==============================================================================
# metal_check_bad.sh: metal check must fail on moved cells, stray nets
# ==============================================================================

set -eu

base=build/kbr_part/eco/final.def
work=${1:-build/hier/tests}
mkdir -p $work
if [ ! -f $base ]; then
    echo "FAIL: no $base"
    exit 1
fi

# $1 case, $2 its description, $3 revision, $4 changed nets, $5 expected FAIL line
expect_fail() {
    if python3 scripts/metal_check.py kbr_part $base $3 $4 > $work/metal_$1.log 2>&1; then
        echo "FAIL: the metal check passed $2"
        exit 1
    fi
    if ! grep -q "$5" $work/metal_$1.log; then
        echo "FAIL: the metal check failed for another reason on $2"
        cat $work/metal_$1.log
        exit 1
    fi
    grep "^FAIL" $work/metal_$1.log
    echo "PASS: $2 was caught"
}

# The wiring of the Nth routed net moved by one M2 track; its name goes to
# the file named last.
# $1 input, $2 output, $3 N, $4 file for the net's name
shift_net() {
    awk -v target=$3 -v names=$4 '
        /^NETS / { nets = 1 }
        nets && /^    - / { name = $2 }
        nets && /\+ ROUTED / && !(name in seen) {
            seen[name] = 1
            if (++count == target) {
                for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 36; break }
                print name > names
            }
        }
        { print }' $1 > $2
}

# ------------------------------------------------------------------------------
# Accepted revision
# ------------------------------------------------------------------------------

# One listed net rerouted
good=$work/metal_good.def
shift_net $base $good 1 $work/metal_good.escaped
sed 's/\\\(.\)/\1/g' $work/metal_good.escaped > $work/metal_good.txt
if ! python3 scripts/metal_check.py kbr_part $base $good $work/metal_good.txt > $work/metal_good.log 2>&1; then
    echo "FAIL: the metal check failed a revision with one listed net rerouted"
    cat $work/metal_good.log
    exit 1
fi
if ! grep -q "^kbr_part: 1 nets rerouted, 0 reconnected" $work/metal_good.log; then
    echo "FAIL: the metal check did not count the rerouted net"
    cat $work/metal_good.log
    exit 1
fi
echo "PASS: one listed net rerouted was accepted"

# A spare's input moved from its tie net to another net. A cell and the net
# on its input A are renamed as a spare and its group's tie net in both DEFs,
# under a group number that the layout does not use.
supplies='/^SPECIALNETS / { special = 1 } /^END SPECIALNETS/ { special = 0 } special && /^    - / { supply[$2] = 1 }'
spare=$(awk "$supplies"'
             /^NETS / { nets = 1 }
             nets && /^    - [A-Za-z0-9_]+ / && !($2 in supply) && / \( _[0-9]+_ A \)/ && !/\\/ {
                 for (i = 1; i < NF; i++) if ($i == "(" && $(i + 2) == "A") { print $(i + 1), $2; exit }
             }' $base)
set -- $spare
instance=$1
tie=$2
other=$(awk "$supplies"'
             /^NETS / { nets = 1 }
             nets && /^    - [A-Za-z0-9_]+ \(/ && !($2 in supply) && $2 != "'$tie'" { print $2; exit }' $base)
awk -v instance=$instance -v tie=$tie '
    /^COMPONENTS / { cells = 1 }
    /^END COMPONENTS/ { cells = 0 }
    /^NETS / { nets = 1 }
    cells { sub("^    - " instance " ", "    - spare_g999_0 ") }
    nets { sub("^    - " tie " ", "    - spare_g999_low "); gsub("\\( " instance " ", "( spare_g999_0 ") }
    { print }' $base > $work/metal_spare_base.def
awk '/^NETS / { nets = 1 }
     nets && /^    - / { net = $2 }
     nets && net == "spare_g999_low" { sub(/ \( spare_g999_0 A \)/, "") }
     nets && net == "'$other'" && /^    - / { sub(/^    - '$other' /, "&( spare_g999_0 A ) ") }
     { print }' $work/metal_spare_base.def > $work/metal_spare.def
printf 'spare_g999_low\n%s\n' $other > $work/metal_spare.txt
if ! python3 scripts/metal_check.py kbr_part $work/metal_spare_base.def $work/metal_spare.def \
        $work/metal_spare.txt > $work/metal_spare.log 2>&1; then
    echo "FAIL: the metal check failed a revision with one spare used"
    cat $work/metal_spare.log
    exit 1
fi
if ! grep -q "^kbr_part: 1 of [0-9]* spares used" $work/metal_spare.log \
        || ! grep -q "^kbr_part: spare used spare_g999_0 " $work/metal_spare.log; then
    echo "FAIL: the metal check did not count the spare"
    cat $work/metal_spare.log
    exit 1
fi
echo "PASS: the spare was counted"

# ------------------------------------------------------------------------------
# Refused revisions
# ------------------------------------------------------------------------------

# A logic cell one site to the east
awk '!done && /^    - / && / PLACED \( / && !/FILLER|TAPCELL/ {
         for (i = 1; i <= NF; i++) if ($i == "(") { $(i + 1) += 54; break }
         done = 1
     } { print }' $good > $work/metal_moved.def
expect_fail moved "a moved cell" $work/metal_moved.def $work/metal_good.txt "^FAIL: kbr_part: 1 cells moved"

# A filler gone
awk '/^COMPONENTS / { $2 -= 1 } !done && /^    - / && / FILLER/ { done = 1; next } { print }' $good \
    > $work/metal_fill.def
expect_fail fill "a removed filler" $work/metal_fill.def $work/metal_good.txt "^FAIL: kbr_part: 1 cells removed"

# A cell swapped to another threshold flavour
awk '!done && /^    - / && /_ASAP7_75t_R / && !/FILLER|TAPCELL/ { sub(/_ASAP7_75t_R /, "_ASAP7_75t_L "); done = 1 }
     { print }' $good > $work/metal_master.def
expect_fail master "a changed master" $work/metal_master.def $work/metal_good.txt "^FAIL: kbr_part: 1 cells given another master"

# A second net rerouted, not on the list
shift_net $good $work/metal_stray.def 2 $work/metal_stray.escaped
expect_fail stray "an unlisted rerouted net" $work/metal_stray.def $work/metal_good.txt \
    "^FAIL: kbr_part: 1 nets changed outside the list"

# A DEF cut off inside its nets
sed '/^END NETS/,$d' $good > $work/metal_cut.def
expect_fail cut "a cut DEF" $work/metal_cut.def $work/metal_good.txt "^FAIL: .*no NETS section"

# No list of changed nets
rm -f $work/metal_missing.txt
expect_fail missing "a missing list" $good $work/metal_missing.txt "^FAIL: .*metal_missing.txt"
