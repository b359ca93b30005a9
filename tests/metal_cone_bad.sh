#!/bin/sh
# ==============================================================================
# metal_cone_bad.sh: the metal round's check fails on a wrong cut
# ==============================================================================

# A cut net of the first cone is replaced by a wrong one in a copy of the
# level's patch map, which is then applied. Each check must fail on it
# alone: the simulation against the revision's netlist and the equivalence
# check.
# Further words are passed to make (settings of the round).

set -u
level=${LEVEL:-kbr_part}
source_out=${METAL_OUT:-build}
work=${WORK:-$(mktemp -d /tmp/metal_cone_bad.XXXXXX)}
run_make=${METAL_MAKE:-make}

map=$source_out/$level/metal/patch.map
if [ ! -f "$map" ]; then
    echo "FAIL: $map is missing; run the round first"
    exit 1
fi

# Bad patch map
rm -rf "$work/$level"
mkdir -p "$work/$level/metal"
python3 - "$map" "$work/$level/metal/patch.map" <<'EOF'
import re
import sys

lines = open(sys.argv[1]).read().splitlines()
cones = [line.split()[1] for line in lines if line.startswith('cone ')]


def cut_nets(cone):
    nets = []
    for line in lines:
        if line.startswith(f'cell {cone} '):
            nets += [net for net in re.findall(r'\{(old:[^}]*)\}', line) if net not in nets]
    return nets


# With several cones, the first reads a cut net of the second; with one, a
# single pin moves to another cut net of its cone.
first = cut_nets(cones[0])
if len(cones) > 1:
    wrong, right = cut_nets(cones[1])[0], first[0]
    bad = [line.replace('{' + right + '}', '{' + wrong + '}') if line.startswith(f'cell {cones[0]} ') else line
           for line in lines]
else:
    bad = list(lines)
    for index, line in enumerate(lines):
        used = re.findall(r'\{(old:[^}]*)\}', line)
        others = [net for net in first if net not in used]
        if line.startswith('cell ') and used and others:
            right, wrong = used[0], others[0]
            bad[index] = line.replace('{' + right + '}', '{' + wrong + '}', 1)
            break
    else:
        sys.exit('no pin to move')
open(sys.argv[2], 'w').write('\n'.join(bad) + '\n')
print(f'{right} read as {wrong} in cone {cones[0]}')
EOF
[ $? -eq 0 ] || { echo "FAIL: no bad map written"; exit 1; }

# Each check alone, which must fail on a difference and not on a fault of
# its own
status=0
for check in simulation equivalence; do
    case $check in
        simulation)  verdict="FAIL: the netlists differ" ;;
        equivalence) verdict="Verdict: NOT-EQUIVALENT" ;;
    esac
    log=$work/$level/$check.log
    rm -f "$work/$level/metal/check.passed"
    $run_make --no-print-directory METAL_OUT="$work" METAL_CHECKS=$check \
        -o "$work/$level/metal/patch.map" "$@" "$work/$level/metal/check.passed" > "$log" 2>&1
    result=$?
    if [ $result -eq 0 ]; then
        echo "FAIL: the $check check passed a wrong cut"
        status=1
    elif ! grep -q "metal $level: $check against" "$log" || ! grep -q "$verdict" "$log"; then
        echo "FAIL: the $check check did not find the difference ($log)"
        status=1
    else
        echo "ok: the $check check fails on a wrong cut"
        grep -E "FAIL|differs|Verdict" "$log" | head -n 3
    fi
done
exit $status
