#!/usr/bin/env python3
# ==============================================================================
# def_splice.py: routed wiring of changed nets into a full DEF
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

STATEMENT = re.compile(r"^[ \t]*- (\S+).*?;[ \t]*\n", re.M | re.S)
WIRING = re.compile(r"\n[ \t]*\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b")
TOKEN = re.compile(r"\S+")


def def_name(name):
    """Name as the netlist spells it, without the DEF's escapes."""
    if "\\" not in name:
        return name
    return re.sub(r"\\(.)", r"\1", name)


def section(text, name, path):
    """Returns the span of a section's body and its declared count."""
    opening = re.compile(rf"^{name}\s+(\d+)\s*;[^\n]*\n", re.M)
    match = opening.search(text)
    end = text.find(f"\nEND {name}\n", match.end() - 1) if match else -1
    if end < 0:
        raise ValueError(f"{path}: no {name} section")
    return match.end(), end + 1, int(match.group(1))


def statements(text, start, end, count, name, path):
    """Returns {unescaped name: (start, end)} of each statement of a section."""
    spans = {}
    position = start
    for match in STATEMENT.finditer(text, start, end):
        if text[position:match.start()].strip():
            raise ValueError(f"{path}: cannot read {name} text '{text[position:match.start()][:80]}'")
        spans[def_name(match.group(1))] = (match.start(), match.end())
        position = match.end()
    if text[position:end].strip():
        raise ValueError(f"{path}: cannot read {name} text '{text[position:end][:80]}'")
    if len(spans) != count:
        raise ValueError(f"{path}: {len(spans)} {name} read, {count} declared")
    return spans


def head(statement):
    """The net's name, connections and attributes, without its wiring."""
    wiring = WIRING.search(statement)
    if wiring:
        return statement[:wiring.start()]
    return statement.rstrip().rstrip(";").rstrip()


class Def:
    def __init__(self, path):
        self.path = path
        self.text = Path(path).read_text()
        start, end, count = section(self.text, "NETS", path)
        self.nets = statements(self.text, start, end, count, "NETS", path)
        start, end, count = section(self.text, "SPECIALNETS", path)
        self.special = statements(self.text, start, end, count, "SPECIALNETS", path)
        try:
            start, end, count = section(self.text, "VIAS", path)
            self.vias = statements(self.text, start, end, count, "VIAS", path)
        except ValueError:
            self.vias = {}

    def net(self, name):
        start, end = self.nets[name]
        return self.text[start:end]

    def via(self, name):
        start, end = self.vias[name]
        return self.text[start:end]


def main():
    parser = argparse.ArgumentParser(description="Splices the routed wiring of changed nets into a full DEF.")
    parser.add_argument("full", help="DEF of the whole revision, with the changed nets' old wiring")
    parser.add_argument("routes", nargs="+", help="DEFs of the routing passes, in order")
    parser.add_argument("--changed", required=True, help="changed nets, one name a line")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    try:
        changed = [line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()]
        full = Def(args.full)
        passes = [Def(path) for path in args.routes]
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if not changed:
        print(f"FAIL: {args.changed} lists no net")
        return 1

    # Each net takes its wiring from the last pass that routed it. A pass
    # holds every other net as special wiring, so those stand in its
    # SPECIALNETS section and their NETS entry has no wiring.
    replacements = {}
    sources = {}
    for name in changed:
        if name not in full.nets:
            print(f"FAIL: changed net {name} is not in {args.full}")
            return 1
        for number, routed in enumerate(passes, 1):
            if name in routed.nets and name not in routed.special:
                replacements[name] = routed.net(name)
                sources[name] = number
        if name not in replacements:
            print(f"FAIL: no pass routed the changed net {name}")
            return 1
        if head(replacements[name]) != head(full.net(name)):
            print(f"FAIL: the connections of {name} differ between {args.full} and pass {sources[name]}")
            return 1

    # Vias that the router made and the full DEF lacks
    new_vias = {}
    used = set()
    for statement in replacements.values():
        used.update(TOKEN.findall(statement))
    for routed in passes:
        for name in routed.vias:
            if name not in full.vias and name in used and name not in new_vias:
                new_vias[name] = routed.via(name)

    pieces = []
    position = 0
    for name, (start, end) in sorted(((name, full.nets[name]) for name in replacements), key=lambda item: item[1]):
        pieces.append(full.text[position:start])
        pieces.append(replacements[name])
        position = end
    pieces.append(full.text[position:])
    text = "".join(pieces)
    if new_vias:
        declared = re.search(r"^VIAS\s+(\d+)\s*;[^\n]*\n", text, re.M)
        body = "".join(new_vias.values())
        if declared:
            count = int(declared.group(1)) + len(new_vias)
            end = text.index("END VIAS\n", declared.end())
            text = text[:declared.start()] + f"VIAS {count} ;\n" + text[declared.end():end] + body + text[end:]
        else:
            anchor = re.search(r"^(COMPONENTS|NONDEFAULTRULES)\s", text, re.M)
            text = text[:anchor.start()] + f"VIAS {len(new_vias)} ;\n{body}END VIAS\n" + text[anchor.start():]
    Path(args.output).write_text(text)

    for number in range(1, len(passes) + 1):
        names = sorted(name for name, source in sources.items() if source == number)
        print(f"pass {number}: {len(names)} nets spliced")
    print(f"{len(new_vias)} vias added, {len(full.nets)} nets in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
