#!/usr/bin/env python3
# ==============================================================================
# footprint_check.py: outline, macros and pins against a reference layout
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

CELL_MASTER = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def statements(text, section):
    """Yields the statements of a DEF section, each without its final ';'."""
    match = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}", text, re.S | re.M)
    if not match:
        raise ValueError(f"no {section} section")
    for statement in match.group(1).split(";"):
        statement = " ".join(statement.split())
        if statement.startswith("- "):
            yield statement


def read_footprint(path):
    text = Path(path).read_text()
    die = re.search(r"^\s*DIEAREA\s+(.*?);", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    macros = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        name, master = words[1], words[2]
        if CELL_MASTER.search(master):
            continue
        placement = PLACEMENT.search(statement)
        if not placement:
            raise ValueError(f"{path}: macro {name} is not placed")
        macros[name] = (master, placement.group(2), placement.group(3), placement.group(4))
    pins = []
    for statement in statements(text, "PINS"):
        words = statement.split()
        placement = PLACEMENT.search(statement)
        layer = LAYER.search(statement)
        if "+ USE POWER" in statement or "+ USE GROUND" in statement or "+ SPECIAL" in statement:
            continue
        if not placement or not layer:
            raise ValueError(f"{path}: pin {words[1]} has no placed shape")
        pins.append((words[1], layer.groups(), placement.groups()[1:]))
    return " ".join(die.group(1).split()), macros, pins


def main():
    parser = argparse.ArgumentParser(description="Compare a layout's outline, macros and pins with a reference.")
    parser.add_argument("level")
    parser.add_argument("reference", help="DEF of the reference layout")
    parser.add_argument("layout", help="DEF of the layout under check")
    args = parser.parse_args()

    try:
        reference = read_footprint(args.reference)
        layout = read_footprint(args.layout)
    except (OSError, ValueError) as error:
        print(f"{args.level}: FAIL: {error}")
        return 1

    failures = []
    if reference[0] != layout[0]:
        failures.append(f"die area {layout[0]}, reference {reference[0]}")

    ref_macros, macros = reference[1], layout[1]
    for name in sorted(set(ref_macros) | set(macros)):
        if name not in macros:
            failures.append(f"macro {name} missing")
        elif name not in ref_macros:
            failures.append(f"macro {name} not in the reference")
        elif macros[name] != ref_macros[name]:
            failures.append(f"macro {name} at {macros[name]}, reference {ref_macros[name]}")

    ref_pins, pins = reference[2], layout[2]
    if [pin[0] for pin in pins] != [pin[0] for pin in ref_pins]:
        failures.append("pin names or order differ")
    ref_shapes = {pin[0]: pin[1:] for pin in ref_pins}
    for name, layer, place in pins:
        if name in ref_shapes and ref_shapes[name] != (layer, place):
            failures.append(f"pin {name} at {layer} {place}, reference {ref_shapes[name]}")

    print(f"{args.level}: {len(macros)} macros and {len(pins)} pins against {len(ref_macros)} and "
          f"{len(ref_pins)} of the reference, die area {layout[0]}")
    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: and {len(failures) - 20} more")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
