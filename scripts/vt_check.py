#!/usr/bin/env python3
# ==============================================================================
# vt_check.py: SLVT share of each level's routed netlist
# ==============================================================================

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
DECLARATIONS = ("module", "input", "output", "inout", "wire", "assign", "supply0", "supply1")
SPARE = re.compile(r"spare_g\d+_")
FLAVOUR_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count_masters(path):
    """Counts the instances of each master in a flat structural netlist,
    design cells and spare cells apart."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    masters = Counter()
    spares = Counter()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword == "module":
            modules += 1
        if keyword in DECLARATIONS:
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"{path}: cannot read the statement '{statement[:80]}'")
        if SPARE.match(match.group(2).lstrip("\\")):
            spares[match.group(1)] += 1
        else:
            masters[match.group(1)] += 1
    if modules != 1:
        raise ValueError(f"{path}: {modules} modules, expected one flat module")
    return masters, spares


def main():
    parser = argparse.ArgumentParser(description="Check the SLVT share of each level's cells.")
    parser.add_argument("netlists", nargs="+", metavar="LEVEL=NETLIST")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share, percent")
    parser.add_argument("--report", help="file for the figures")
    args = parser.parse_args()

    lines = [f"{'level':<10} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT share':>11} {'limit':>7} "
             f"{'spares':>7}  {'other instances'}"]
    failures = []
    for entry in args.netlists:
        level, _, path = entry.partition("=")
        if not path or not Path(path).is_file():
            failures.append(f"{level}: no netlist at {path or '(none given)'}")
            continue
        try:
            masters, spares = count_masters(path)
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue

        flavours = Counter()
        others = Counter()
        for master, count in masters.items():
            match = FLAVOUR.search(master)
            if match:
                flavours[match.group(1)] += count
            else:
                others[master] += count
        cells = sum(flavours.values())
        if cells == 0:
            failures.append(f"{level}: no standard cells in {path}")
            continue
        share = 100.0 * flavours["SL"] / cells
        other_text = ", ".join(f"{count} {master}" for master, count in sorted(others.items()))
        lines.append(f"{level:<10} {cells:>8} {flavours['L']:>8} {flavours['R']:>8} {flavours['SL']:>8} "
                     f"{share:>10.1f}% {args.limit:>6.1f}% {sum(spares.values()):>7}  {other_text}")
        if share > args.limit:
            failures.append(f"{level}: SLVT share {share:.1f}% over {args.limit:.1f}%")

    lines += [f"FAIL: {failure}" for failure in failures]
    lines.append("FAIL" if failures else "PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
