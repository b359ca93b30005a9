#!/usr/bin/env python3
# ==============================================================================
# strip_macro_power.py: SRAM Liberty without internal power
# ==============================================================================
"""Write a copy of a macro's Liberty view without its internal_power groups.

The kit's SRAM views carry placeholder switching energies on the clock pins,
and sign-off adds the specification's SRAM power to them. With the groups
removed, each SRAM draws exactly the power that the specification states.
Every other line of the view is copied unchanged.
"""

import argparse
import gzip
import re
import sys

GROUP_START = re.compile(r"\binternal_power\s*\(\s*\)\s*\{")


def read_view(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        sys.exit(f"ERROR: cannot read {path}: {error}")

    if not re.search(r"^\s*library\s*\(", text, re.MULTILINE):
        sys.exit(f"ERROR: {path}: no library group")
    if not re.search(r"\bcell\s*\(", text):
        sys.exit(f"ERROR: {path}: no cell group")
    if text.count("{") != text.count("}"):
        sys.exit(f"ERROR: {path}: unbalanced braces")
    return text


def group_end(text, start):
    """Index just past the closing brace of the group opened before start."""
    depth = 1
    position = start
    while depth:
        open_at = text.find("{", position)
        close_at = text.find("}", position)
        if close_at < 0:
            sys.exit("ERROR: internal_power group is not closed")
        if 0 <= open_at < close_at:
            depth += 1
            position = open_at + 1
        else:
            depth -= 1
            position = close_at + 1
    return position


def strip(text, path):
    """Drop every internal_power group, each with its own whole lines."""
    kept = []
    removed_groups = 0
    removed_lines = 0
    position = 0

    for match in GROUP_START.finditer(text):
        if match.start() < position:
            sys.exit(f"ERROR: {path}: nested internal_power group")
        line_start = text.rfind("\n", 0, match.start()) + 1
        if text[line_start:match.start()].strip():
            sys.exit(f"ERROR: {path}: internal_power group shares a line")
        end = group_end(text, match.end())
        line_end = text.find("\n", end)
        line_end = len(text) if line_end < 0 else line_end + 1
        if text[end:line_end].strip():
            sys.exit(f"ERROR: {path}: text after an internal_power group")

        kept.append(text[position:line_start])
        removed_lines += text[line_start:line_end].count("\n")
        removed_groups += 1
        position = line_end

    kept.append(text[position:])
    if removed_groups == 0:
        sys.exit(f"ERROR: {path}: no internal_power group to remove")

    result = "".join(kept)
    if "internal_power" in result:
        sys.exit(f"ERROR: {path}: internal_power left after stripping")
    return result, removed_groups, removed_lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="the kit's Liberty view")
    parser.add_argument("copy", help="the run-time copy")
    args = parser.parse_args()

    text = read_view(args.source)
    stripped, groups, lines = strip(text, args.source)

    # Keep an equal copy untouched, so that its date stays.
    try:
        with open(args.copy) as handle:
            if handle.read() == stripped:
                print(f"{args.copy}: up to date")
                return
    except OSError:
        pass

    with open(args.copy, "w") as handle:
        handle.write(stripped)
    print(f"{args.copy}: {groups} internal_power groups ({lines} lines) "
          f"removed from {args.source}")


if __name__ == "__main__":
    main()
