#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py: placed level against floorplan and scan targets
# ==============================================================================

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

ORIENT_NAMES = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
                "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")
LAYER_NUMBER = re.compile(r"^M(\d+)$")


# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

def read_settings(level, flow):
    """Sources the flow's settings in tclsh and returns its arrays as dicts."""
    script = """
        set ::env(LAYOUT_BLOCK_LEF) {}
        set ::env(LAYOUT_BLOCK_LIB) {}
        source FLOW/asap7.cfg.tcl
        source FLOW/LEVEL.cfg.tcl
        source FLOW/LEVEL.spares.tcl
        foreach array {kit level_cfg floorplan pins pdn scan place checks finish spares} {
            if {![array exists $array]} continue
            foreach key [lsort [array names $array]] {
                puts "$array\t$key\t[string map {"\\n" " "} [set ${array}($key)]]"
            }
        }
    """.replace("FLOW", str(flow)).replace("LEVEL", level)
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as handle:
        handle.write(script)
        handle.flush()
        result = subprocess.run(["tclsh", handle.name], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"cannot read the flow settings: {result.stderr.strip()}")
    settings = defaultdict(dict)
    for line in result.stdout.splitlines():
        array, key, value = line.split("\t", 2)
        settings[array][key] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(section):
    return [s.strip() for s in section.split(";") if s.strip().startswith("-")]


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set()}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(int(v) / design["units"] for v in die.groups())

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for statement in statements(section("COMPONENTS")):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
        entry = {"master": words[2], "status": None}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / design["units"],
                         y=int(place.group(3)) / design["units"], orient=place.group(4))
        design["components"][words[1]] = entry

    for statement in statements(section("PINS")):
        words = statement.split()
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        use = re.search(r"\+ USE (\S+)", statement)
        design["pins"][words[1]] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(2)) / design["units"] if place else None,
            "y": int(place.group(3)) / design["units"] if place else None,
            "use": use.group(1) if use else "SIGNAL"}

    for statement in statements(section("NETS")):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)

    for match in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section("BLOCKAGES")):
        design["blockages"].append(tuple(int(v) / design["units"] for v in match.groups()))

    for layer in re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section("SPECIALNETS")):
        design["special_layers"].add(layer)
    return design


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if ORIENT_NAMES.get(component["orient"], "R0") in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(first, second):
    return first[0] < second[2] - 1e-6 and second[0] < first[2] - 1e-6 and \
        first[1] < second[3] - 1e-6 and second[1] < first[3] - 1e-6


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check_utilization(design, sizes, settings, failures, figures):
    x0, y0, x1, y1 = design["die"]
    margin = float(settings["floorplan"].get("core_margin", 0))
    core_area = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    excluded = sum((b[2] - b[0]) * (b[3] - b[1]) for b in design["blockages"])
    partition = settings["floorplan"].get("partition")
    fillers = settings["finish"].get("fillers", "").split()
    used = 0.0
    spare_area = 0.0
    logic = 0
    spares = 0
    for name, component in design["components"].items():
        master = component["master"]
        if master == partition or any(fnmatch.fnmatchcase(master, f) for f in fillers):
            continue
        width, height = sizes[master]
        if name.startswith("spare_g"):
            spare_area += width * height
            spares += 1
            continue
        used += width * height
        if master not in settings["macro_masters"] and not master.startswith("TAPCELL"):
            logic += 1
    utilization = used / (core_area - excluded)
    figures["spare_utilization_pct"] = 100 * spare_area / (core_area - excluded)
    figures["spares"] = spares
    figures["spare_share_pct"] = 100.0 * spares / max(logic, 1)
    target = float(settings["floorplan"]["utilization"])
    growth = float(settings["checks"]["utilization_growth"])
    figures["utilization_pct"] = 100 * utilization
    figures["utilization_window"] = (100 * (target - 0.02), 100 * (target + growth))
    if not target - 0.02 <= utilization <= target + growth:
        failures.append(f"utilization {100 * utilization:.1f}% outside {100 * target:.0f}% "
                        f"to {100 * (target + growth):.0f}%")


def check_keep_outs(design, sizes, settings, failures):
    halo_x, halo_y = (float(v) for v in settings["floorplan"]["macro_halo"].split())
    zones = []
    for name, component in design["components"].items():
        width, height = sizes[component["master"]]
        if component["master"] in settings["macro_masters"]:
            x0, y0, x1, y1 = box_of(component, sizes)
            zones.append((name, (x0 - halo_x, y0 - halo_y, x1 + halo_x, y1 + halo_y)))
    zones += [("channel", blockage) for blockage in design["blockages"]]
    for name, component in design["components"].items():
        if component["master"] in settings["macro_masters"] or component["status"] is None:
            continue
        cell = box_of(component, sizes)
        for zone_name, zone in zones:
            if overlaps(cell, zone):
                failures.append(f"cell {name} lies in the keep-out of {zone_name}")
                break


def check_macros(design, sizes, settings, failures):
    x0, y0, x1, y1 = design["die"]
    macros = [(n, c) for n, c in design["components"].items() if c["master"] in settings["macro_masters"]]
    for index, (name, component) in enumerate(macros):
        if component["status"] not in ("FIXED", "FIRM", "COVER"):
            failures.append(f"macro {name} is not fixed")
            continue
        box = box_of(component, sizes)
        if box[0] < x0 or box[1] < y0 or box[2] > x1 or box[3] > y1:
            failures.append(f"macro {name} lies outside the die")
        for other_name, other in macros[:index]:
            if other["status"] and overlaps(box, box_of(other, sizes)):
                failures.append(f"macro {name} overlaps {other_name}")

    if "file_master" not in settings["floorplan"]:
        return
    lanes = defaultdict(list)
    for name, component in macros:
        match = re.search(r"u_lane(\d+)[./]u_(slot\d+|accum)", name)
        if component["master"] == settings["floorplan"]["file_master"] and match:
            lanes[int(match.group(1))].append((name, component))
    expected_lanes = int(settings["floorplan"]["lanes"])
    if sorted(lanes) != list(range(expected_lanes)):
        failures.append(f"register files found for lanes {sorted(lanes)}, expected 0 to {expected_lanes - 1}")
    for lane, files in sorted(lanes.items()):
        want = "R0" if lane % 2 == 0 else "MY"
        for name, component in files:
            orient = ORIENT_NAMES.get(component["orient"], component["orient"])
            if orient != want:
                failures.append(f"register file {name} is {orient}, lane {lane} needs {want} "
                                f"so that its pins face the lane's logic")
        if len({round(c["x"], 3) for _, c in files}) != 1:
            failures.append(f"register files of lane {lane} are not one column")
    for lane in range(0, expected_lanes, 2):
        if lane in lanes and lane + 1 in lanes:
            west = lanes[lane][0][1]
            east = lanes[lane + 1][0][1]
            width = sizes[west["master"]][0]
            if abs(east["x"] - west["x"] - width) > 1e-3:
                failures.append(f"register files of lanes {lane} and {lane + 1} are not back to back")


def check_pins(design, settings, failures):
    x0, y0, x1, y1 = design["die"]
    signal_pins = {n: p for n, p in design["pins"].items() if p["use"] not in ("POWER", "GROUND")}
    if "order" in settings["pins"]:
        share = float(settings["pins"]["edge_share"])
        for name, pin in signal_pins.items():
            if pin["x"] is None or abs(pin["x"] - x1) > 0.1:
                failures.append(f"pin {name} is not on the east edge")
            elif pin["y"] < y1 - share * (y1 - y0):
                failures.append(f"pin {name} at y {pin['y']:.2f} is outside the north {100 * share:.0f}% of the east edge")
            if pin["layer"] != settings["pins"]["layer"]:
                failures.append(f"pin {name} is on {pin['layer']}, not {settings['pins']['layer']}")
        order = []
        for base in settings["pins"]["order"].split():
            bits = sorted((int(m.group(1)), n) for n in signal_pins
                          for m in [re.fullmatch(re.escape(base) + r"\[(\d+)\]", n)] if m)
            order += [base] if base in signal_pins else [n for _, n in bits]
        heights = [signal_pins[n]["y"] for n in order if signal_pins[n]["y"] is not None]
        if any(lower >= upper for upper, lower in zip(heights, heights[1:])):
            failures.append("east edge pins are not in the team's pin order")
        if set(order) != set(signal_pins):
            failures.append(f"pins outside the pin order: {sorted(set(signal_pins) - set(order))[:5]}")


def check_chains(design, settings, failures, figures):
    chains = int(settings["scan"]["chains"])
    in_port = settings["scan"]["in_port"]
    out_port = settings["scan"]["out_port"]
    excluded = settings["scan"]["exclude"].split()
    pins_of = defaultdict(dict)
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            if inst != "PIN":
                pins_of[inst][pin] = net

    def next_stop(net, seen):
        """Follows a net through buffers and inverters to a scan input or port."""
        for inst, pin in design["nets"].get(net, []):
            if inst == "PIN" and pin.startswith(out_port + "["):
                return ("port", pin)
            if inst != "PIN" and pin == "SI":
                return ("flop", inst)
            if inst != "PIN" and pin.startswith(in_port + "[") and \
                    design["components"].get(inst, {}).get("master") == partition:
                return ("partition", inst, pin)
        for inst, pin in design["nets"].get(net, []):
            master = design["components"].get(inst, {}).get("master", "")
            if inst != "PIN" and PASS_THROUGH.match(master) and pin == "A" and inst not in seen:
                seen.add(inst)
                found = next_stop(pins_of[inst].get("Y"), seen)
                if found:
                    return found
        return None

    scan_flops = {n for n, c in design["components"].items() if c["master"].startswith("SDFH")}
    stitched = set()
    lengths = []
    partition = settings["floorplan"].get("partition")
    for chain in range(chains):
        start = f"{in_port}[{chain}]"
        net = next((n for n, t in design["nets"].items() if ("PIN", start) in t), None)
        if net is None:
            failures.append(f"chain {chain}: {start} drives nothing")
            continue
        length = 0
        blocks = 0
        stop = next_stop(net, set())
        while stop and stop[0] in ("flop", "partition"):
            if stop[0] == "partition":
                blocks += 1
                bit = stop[2][len(in_port):]
                stop = next_stop(pins_of[stop[1]].get(out_port + bit), set())
                continue
            if stop[1] in stitched:
                failures.append(f"chain {chain}: {stop[1]} is stitched twice")
                break
            stitched.add(stop[1])
            length += 1
            stop = next_stop(pins_of[stop[1]].get("QN"), set())
        if not stop or stop != ("port", f"{out_port}[{chain}]"):
            failures.append(f"chain {chain} does not end at {out_port}[{chain}]")
        if blocks == 0:
            lengths.append(length)
        elif length:
            failures.append(f"chain {chain} passes a partition and {length} spine flip-flops")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains are unbalanced: {min(lengths)} to {max(lengths)} flip-flops")
    for name in sorted(scan_flops - stitched)[:10]:
        failures.append(f"scan flip-flop {name} is in no chain")
    for name in stitched:
        if any(re.fullmatch(p.replace("*", ".*"), name.replace("\\", "")) for p in excluded):
            failures.append(f"{name} is kept out of the chains by the settings but stitched")
    figures["chain_lengths"] = lengths


def check_layers(design, settings, level, failures):
    limits = tomllib.loads((ROOT / "signoff" / f"{level}.limits.toml").read_text())
    top_layer = limits["routing"]["top_layer"]
    top_supply = limits["routing"]["top_supply_layer"]
    number = lambda layer: int(LAYER_NUMBER.match(layer).group(1))
    if settings["place"]["max_layer"] != top_layer:
        failures.append(f"flow routes up to {settings['place']['max_layer']}, the limit is {top_layer}")
    for name, pin in design["pins"].items():
        if pin["layer"] and pin["use"] not in ("POWER", "GROUND") and number(pin["layer"]) > number(top_layer):
            failures.append(f"pin {name} is on {pin['layer']}, above {top_layer}")
    for layer in design["special_layers"]:
        if number(layer) > number(top_supply):
            failures.append(f"supply wires on {layer}, above {top_supply}")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan targets.")
    parser.add_argument("level", choices=["kbr_part", "kbr_top"])
    parser.add_argument("def_file")
    parser.add_argument("--block-lef", default=str(ROOT / "build/kbr_part/layout/kbr_part.lef"))
    parser.add_argument("--flow", default=str(ROOT / "flow"), help="folder of the layout's settings")
    parser.add_argument("--utilization-only", action="store_true",
                        help="check only the utilization, on a placed or routed level")
    parser.add_argument("--target", type=float,
                        help="utilization at floorplan, as a fraction, where the outline is fixed apart from the netlist")
    parser.add_argument("--growth", type=float,
                        help="largest rise of utilization over the floorplan's, as a fraction")
    args = parser.parse_args()

    if not Path(args.def_file).is_file():
        sys.exit(f"FAIL: no placed design at {args.def_file}")
    settings = read_settings(args.level, Path(args.flow).resolve())
    lefs = settings["kit"]["cell_lefs"].split() + settings["level_cfg"]["macro_lefs"].split()
    if args.level == "kbr_top":
        lefs.append(args.block_lef)
    sizes = read_lef_sizes([lef for lef in lefs if lef and lef != "{}"])
    settings["macro_masters"] = {m for m in sizes if not m.endswith(("_R", "_L", "_SL"))}
    design = read_def(args.def_file)

    if args.target is not None:
        settings["floorplan"]["utilization"] = str(args.target)
    if args.growth is not None:
        settings["checks"]["utilization_growth"] = str(args.growth)

    failures = []
    figures = {}
    check_utilization(design, sizes, settings, failures, figures)
    if args.utilization_only:
        low, high = figures["utilization_window"]
        print(f"{args.level}: utilization {figures['utilization_pct']:.1f}% (window {low:.0f}% to {high:.0f}%), "
              f"spares apart")

        # Spare cells are inserted after routing and counted apart.
        share_low, share_high = (float(v) for v in settings["spares"]["share"].split())
        print(f"{args.level}: {figures['spares']} spare cells, {figures['spare_share_pct']:.2f}% of the design's "
              f"logic cells (window {share_low:g}% to {share_high:g}%), "
              f"{figures['spare_utilization_pct']:.2f}% of the core")
        if not share_low <= figures["spare_share_pct"] <= share_high:
            failures.append(f"spare cells {figures['spare_share_pct']:.2f}% of logic cells, outside "
                            f"{share_low:g}% to {share_high:g}%")
        for failure in failures:
            print(f"FAIL: {failure}")
        print("FAIL" if failures else "PASS")
        return 1 if failures else 0
    check_keep_outs(design, sizes, settings, failures)
    check_macros(design, sizes, settings, failures)
    check_pins(design, settings, failures)
    check_chains(design, settings, failures, figures)
    check_layers(design, settings, args.level, failures)

    print(f"{args.level}: utilization {figures['utilization_pct']:.1f}%, "
          f"chain lengths {figures.get('chain_lengths')}")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
