#!/usr/bin/env python3
# ==============================================================================
# drop_regions.py: worst regions of a static drop map
# ==============================================================================

import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", type=float, default=40.0)
    parser.add_argument("--count", type=int, default=5)
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--ground", action="store_true")
    parser.add_argument("voltage_csv")
    args = parser.parse_args()

    # Worst terminal of each tile
    tiles = {}
    with open(args.voltage_csv) as lines:
        reader = csv.reader(lines)
        header = next(reader, None)
        if header is None or header[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            sys.exit(f"{args.voltage_csv}: not a voltage map")
        for row in reader:
            try:
                x, y, volts = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                sys.exit(f"{args.voltage_csv}: unreadable line {row}")
            drop = volts if args.ground else args.volts - volts
            key = (int(x // args.tile), int(y // args.tile))
            if key not in tiles or drop > tiles[key][0]:
                tiles[key] = (drop, row[0].replace("\\", ""), x, y)
    if not tiles:
        sys.exit(f"{args.voltage_csv}: no terminal")

    print(f"{'region (um)':<24} {'drop':>9} {'share':>7}  worst terminal")
    for (column, row), (drop, instance, x, y) in sorted(tiles.items(), key=lambda item: -item[1][0])[:args.count]:
        region = f"{column * args.tile:.0f}-{(column + 1) * args.tile:.0f} x {row * args.tile:.0f}-{(row + 1) * args.tile:.0f}"
        print(f"{region:<24} {drop * 1000:7.1f} mV {100 * drop / args.volts:6.2f}%  {instance} ({x:.1f}, {y:.1f})")


if __name__ == "__main__":
    main()
