#!/usr/bin/env python3
# ==============================================================================
# metal_check.py: cells, spares and rerouted nets of a metal-only revision
# ==============================================================================

import argparse
import re
import sys

from def_splice import def_name, head, section, statements
from eco_check import read_components

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
SPARE = re.compile(r"spare_g(\d+)_\d+$")
TIE_NET = "spare_g{}_low"
LISTED = 20


def read_sections(path, text):
    """Returns {section: {name: statement}} for the sections compared."""
    sections = {}
    for name in ("PINS", "SPECIALNETS", "NETS"):
        start, end, count = section(text, name, path)
        spans = statements(text, start, end, count, name, path)
        sections[name] = {key: text[first:last] for key, (first, last) in spans.items()}
    return sections


def spare_pins(nets):
    """Returns {(spare, pin): net} for every pin of a spare instance."""
    pins = {}
    for name, statement in nets.items():
        if "spare_g" not in statement:
            continue
        for instance, pin in CONNECTION.findall(head(statement)):
            instance = def_name(instance)
            if SPARE.match(instance):
                pins[(instance, def_name(pin))] = name
    return pins


def listing(names):
    shown = sorted(names)[:LISTED]
    more = len(names) - len(shown)
    return " ".join(shown) + (f" and {more} more" if more > 0 else "")


def main():
    parser = argparse.ArgumentParser(description="Compares a metal-only revision's DEF with its base revision's.")
    parser.add_argument("name", help="level, for the report")
    parser.add_argument("base", help="final DEF of the 1,100 MHz revision")
    parser.add_argument("revision", help="final DEF of the metal-only revision")
    parser.add_argument("changed", help="nets that the revision may reroute, one name a line")
    args = parser.parse_args()

    try:
        with open(args.changed) as channel:
            changed = {line.strip() for line in channel if line.strip()}
        base_units, base_cells = read_components(args.base)
        units, cells = read_components(args.revision)
        with open(args.base) as channel:
            base = read_sections(args.base, channel.read())
        with open(args.revision) as channel:
            revision = read_sections(args.revision, channel.read())
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if units != base_units:
        print(f"FAIL: units differ ({base_units} and {units})")
        return 1

    # Cells, fill included
    added = set(cells) - set(base_cells)
    removed = set(base_cells) - set(cells)
    kept = set(cells) & set(base_cells)
    remastered = {name for name in kept if cells[name][0] != base_cells[name][0]}
    moved = {name for name in kept if cells[name][1:] != base_cells[name][1:]}

    # Spares whose tied inputs left their group's tie net
    base_spares = spare_pins(base["NETS"])
    spares = spare_pins(revision["NETS"])
    used = set()
    for (instance, pin), net in base_spares.items():
        tie = TIE_NET.format(SPARE.match(instance).group(1))
        if net == tie and spares.get((instance, pin)) != tie:
            used.add(instance)
    spare_count = len({instance for instance, _ in base_spares})

    # Nets, by the text of their connections and of their wiring
    base_nets = base["NETS"]
    nets = revision["NETS"]
    new_nets = set(nets) - set(base_nets)
    lost_nets = set(base_nets) - set(nets)
    differing = {name for name in set(nets) & set(base_nets) if nets[name] != base_nets[name]}
    reconnected = {name for name in differing if head(nets[name]) != head(base_nets[name])}
    rerouted = {name for name in differing
                if nets[name][len(head(nets[name])):] != base_nets[name][len(head(base_nets[name])):]}
    unlisted = (new_nets | lost_nets | reconnected | rerouted) - changed
    missing = changed - set(nets)

    special = {name for name in set(base["SPECIALNETS"]) | set(revision["SPECIALNETS"])
               if base["SPECIALNETS"].get(name) != revision["SPECIALNETS"].get(name)}
    ports = {name for name in set(base["PINS"]) | set(revision["PINS"])
             if base["PINS"].get(name) != revision["PINS"].get(name)}

    print(f"{args.name}: {len(base_cells)} cells, {len(base_nets)} nets in the base revision")
    print(f"{args.name}: {len(added)} cells added, {len(removed)} removed, {len(moved)} moved, "
          f"{len(remastered)} with another master")
    print(f"{args.name}: {len(used)} of {spare_count} spares used")
    print(f"{args.name}: {len(rerouted)} nets rerouted, {len(reconnected)} reconnected, "
          f"{len(new_nets)} added, {len(lost_nets)} removed, {len(changed)} listed as changed")
    print(f"{args.name}: {len(special)} special nets and {len(ports)} ports changed")
    for name in sorted(used):
        print(f"{args.name}: spare used {name} {cells[name][0]}")

    failures = []
    for kind, names in (("added", added), ("removed", removed), ("moved", moved), ("given another master", remastered)):
        if names:
            failures.append(f"{len(names)} cells {kind}: {listing(names)}")
    if unlisted:
        failures.append(f"{len(unlisted)} nets changed outside the list: {listing(unlisted)}")
    if missing:
        failures.append(f"{len(missing)} listed nets not in the revision: {listing(missing)}")
    if special:
        failures.append(f"{len(special)} special nets changed: {listing(special)}")
    if ports:
        failures.append(f"{len(ports)} ports changed: {listing(ports)}")
    for failure in failures:
        print(f"FAIL: {args.name}: {failure}")
    print(f"{args.name}: metal-only disturbance", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
