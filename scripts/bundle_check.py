#!/usr/bin/env python3
# ==============================================================================
# bundle_check.py: routed length spread of the broadcast bundles
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

HEADER = re.compile(r"^bundle\s+nets\s+min um\s+max um\s+mean um\s+spread um$")
ROW = re.compile(r"^(\S+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$")


def read_report(path):
    """Returns (name, nets, shortest, longest, mean) for each bundle."""
    lines = [line.strip() for line in Path(path).read_text().splitlines() if line.strip()]
    if not lines or not HEADER.match(lines[0]):
        raise ValueError(f"{path}: no bundle table")
    bundles = []
    for line in lines[1:]:
        match = ROW.match(line)
        if not match:
            raise ValueError(f"{path}: cannot read '{line}'")
        name, nets, shortest, longest, mean, _ = match.groups()
        bundles.append((name, int(nets), float(shortest), float(longest), float(mean)))
    return bundles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--bundles", type=int, required=True, help="bundles expected")
    parser.add_argument("--nets", type=int, required=True, help="nets expected in each bundle")
    parser.add_argument("--max-spread", type=float, required=True, help="um within one bundle")
    parser.add_argument("--max-mean-gap", type=float, required=True, help="um between bundle means")
    args = parser.parse_args()

    try:
        bundles = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1

    failures = []
    if len(bundles) != args.bundles:
        failures.append(f"{len(bundles)} bundles, expected {args.bundles}")
    for name, nets, shortest, longest, mean in bundles:
        spread = longest - shortest
        print(f"bundle {name}: {nets} nets, {shortest:.2f} to {longest:.2f} um, mean {mean:.2f} um, spread {spread:.2f} um")
        if nets != args.nets:
            failures.append(f"{name}: {nets} nets, expected {args.nets}")
        if spread > args.max_spread:
            failures.append(f"{name}: spread {spread:.2f} um over {args.max_spread:.2f} um")
    if bundles:
        means = [bundle[4] for bundle in bundles]
        gap = max(means) - min(means)
        print(f"bundle means: {min(means):.2f} to {max(means):.2f} um, gap {gap:.2f} um")
        if gap > args.max_mean_gap:
            failures.append(f"bundle means differ by {gap:.2f} um, over {args.max_mean_gap:.2f} um")

    for failure in failures:
        print(f"FAIL: {failure}")
    print("bundle check:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
