#!/usr/bin/env python3
# ==============================================================================
# eco_check.py: instances touched and moved by an ECO
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

UNITS = re.compile(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", re.M)
SECTION = re.compile(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", re.M | re.S)
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$", re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_components(path):
    """Returns the DEF's units and {instance: (master, x, y, orient)}."""
    text = Path(path).read_text()
    units = UNITS.search(text)
    section = SECTION.search(text)
    if not units or not section:
        raise ValueError(f"{path}: no units or no COMPONENTS section")
    components = {}
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        placement = PLACEMENT.search(statement)
        if not match or not placement:
            raise ValueError(f"{path}: cannot read the component '{statement[:80]}'")
        name, master, _ = match.groups()
        _, x, y, orient = placement.groups()
        components[name] = (master, int(x), int(y), orient)
    if len(components) != int(section.group(1)):
        raise ValueError(f"{path}: {len(components)} components read, {section.group(1)} declared")
    return int(units.group(1)), components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("name", help="level, for the report")
    parser.add_argument("base", help="DEF of the base revision")
    parser.add_argument("revision", help="DEF after the ECO")
    parser.add_argument("--max-touched-pct", type=float, required=True)
    parser.add_argument("--max-move-um", type=float, required=True)
    parser.add_argument("--skip", default="FILLER*", help="masters left out of the count (glob)")
    args = parser.parse_args()

    try:
        units, base = read_components(args.base)
        revision_units, revision = read_components(args.revision)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if units != revision_units:
        print(f"FAIL: units differ ({units} and {revision_units})")
        return 1

    skipped = re.compile(args.skip.replace("*", ".*") + "$")
    counted = [name for name, entry in base.items() if not skipped.match(entry[0])]
    added = [name for name in revision if name not in base and not skipped.match(revision[name][0])]
    removed = [name for name in counted if name not in revision]
    resized = [name for name in counted if name in revision and revision[name][0] != base[name][0]]
    moves = {}
    for name in counted:
        if name in revision:
            _, x, y, orient = base[name]
            _, new_x, new_y, new_orient = revision[name]
            if (x, y, orient) != (new_x, new_y, new_orient):
                moves[name] = (abs(new_x - x) + abs(new_y - y)) / units
    touched = set(added) | set(removed) | set(resized) | set(moves)
    share = 100.0 * len(touched) / len(counted)
    longest = max(moves.values(), default=0.0)

    print(f"{args.name}: {len(counted)} instances of the base revision")
    print(f"{args.name}: {len(added)} added, {len(removed)} removed, {len(resized)} resized or swapped, {len(moves)} moved")
    print(f"{args.name}: {len(touched)} touched, {share:.2f}% (limit {args.max_touched_pct:.2f}%)")
    print(f"{args.name}: longest move {longest:.3f} um (limit {args.max_move_um:.3f} um)")

    failures = []
    if share > args.max_touched_pct:
        failures.append(f"{share:.2f}% of the instances touched, over {args.max_touched_pct:.2f}%")
    for name, distance in sorted(moves.items(), key=lambda item: -item[1]):
        if distance > args.max_move_um:
            failures.append(f"{name} moved {distance:.3f} um, over {args.max_move_um:.3f} um")
    for failure in failures[:20]:
        print(f"FAIL: {args.name}: {failure}")
    print(f"{args.name}: ECO disturbance", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
