#!/usr/bin/env python3
# ==============================================================================
# power_sources.py: feed points on the top straps for the drop analysis
# ==============================================================================

import argparse
import re
import sys


def straps(def_path, layer):
    units = None
    by_net = {}
    net = None
    in_special = False
    stripe = re.compile(r"\b" + re.escape(layer) + r"\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")
    with open(def_path) as lines:
        for line in lines:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                in_special = False
            elif in_special:
                name = re.match(r"\s*-\s+(\S+)", line)
                if name:
                    net = name.group(1)
                found = stripe.search(line)
                if found and net:
                    x0, y0, x1, y1 = found.groups()
                    x1 = x0 if x1 == "*" else x1
                    y1 = y0 if y1 == "*" else y1
                    by_net.setdefault(net, []).append(
                        tuple(int(value) / units for value in (x0, y0, x1, y1)))
    if units is None:
        sys.exit(f"{def_path}: no UNITS line")
    return by_net


def feed_points(segments, spacing):
    # Straps of one direction only; points every spacing along each strap and
    # straps taken at least spacing apart across them.
    vertical = [segment for segment in segments if segment[0] == segment[2]]
    horizontal = [segment for segment in segments if segment[1] == segment[3]]
    if len(vertical) >= len(horizontal):
        lines = sorted((x0, min(y0, y1), max(y0, y1)) for x0, y0, x1, y1 in vertical)
        swap = False
    else:
        lines = sorted((y0, min(x0, x1), max(x0, x1)) for x0, y0, x1, y1 in horizontal)
        swap = True

    points = []
    last = None
    for across, start, end in lines:
        if last is not None and across - last < spacing:
            continue
        last = across
        along = start + spacing / 2
        while along <= end:
            points.append((along, across) if swap else (across, along))
            along += spacing
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--spacing", type=float, default=40.0)
    parser.add_argument("--net", action="append", default=[])
    parser.add_argument("def_file")
    parser.add_argument("toml_file")
    args = parser.parse_args()

    by_net = straps(args.def_file, args.layer)
    nets = args.net or sorted(by_net)
    lines = [
        "# Feed points for the drop analysis, written by scripts/power_sources.py",
        f"# from {args.def_file}. They stand for the vias of the upper grid: at most",
        f"# one per rail every {args.spacing:g} um in each direction, on the {args.layer} straps.",
        "",
        "[power]",
    ]
    for net in nets:
        if net not in by_net:
            sys.exit(f"no {args.layer} straps on net {net}")
        points = feed_points(by_net[net], args.spacing)
        if not points:
            sys.exit(f"no feed point fits on the {args.layer} straps of {net}")
        entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
        print(f"{net}: {len(points)} feed points")
    with open(args.toml_file, "w") as toml:
        toml.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
