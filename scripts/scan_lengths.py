#!/usr/bin/env python3
# ==============================================================================
# scan_lengths.py: chain lengths of the top from the scan reports
# ==============================================================================

import argparse
import re
import sys

CHAINS = 20
PARTITION_CHAINS = 4

LENGTH_LINE = re.compile(r"^chain (\d+) (\d+) ")
PARTITION_LINE = re.compile(r"^chain (\d+) partition \S*?(\d+)$")


def read_report(path):
    lengths = {}
    partitions = {}
    with open(path) as report:
        for line in report:
            line = line.strip()
            match = LENGTH_LINE.match(line)
            if match:
                lengths[int(match.group(1))] = int(match.group(2))
                continue
            match = PARTITION_LINE.match(line)
            if match:
                partitions[int(match.group(1))] = int(match.group(2))
    return lengths, partitions


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="scan report of kbr_part")
    parser.add_argument("--top", required=True, help="scan report of kbr_top")
    parser.add_argument("output", help="one hexadecimal length a line, chain 0 first")
    args = parser.parse_args()

    part_lengths, _ = read_report(args.partition)
    top_lengths, partitions = read_report(args.top)

    # Chain 4p+b of the top is chain b of partition p.
    lengths = []
    for chain in range(CHAINS):
        if chain in top_lengths:
            lengths.append(top_lengths[chain])
        elif chain in partitions:
            if partitions[chain] != chain // PARTITION_CHAINS:
                sys.exit(f"chain {chain} runs through partition {partitions[chain]}")
            bit = chain % PARTITION_CHAINS
            if bit not in part_lengths:
                sys.exit(f"partition report has no chain {bit}")
            lengths.append(part_lengths[bit])
        else:
            sys.exit(f"chain {chain} is in neither report")

    with open(args.output, "w") as output:
        for length in lengths:
            output.write(f"{length:x}\n")
    print("chain lengths:", " ".join(str(length) for length in lengths))


if __name__ == "__main__":
    main()
