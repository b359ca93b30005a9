#!/usr/bin/env python3
# ==============================================================================
# def_to_gds.py: routed DEF merged with the cells' GDS
# ==============================================================================

import argparse
import glob
import os
import re
import shutil
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--platform", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[],
                        help="GDS of a hardened block whose top cell replaces its abstract")
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--work", required=True)
    parser.add_argument("def_file")
    parser.add_argument("gds_file")
    args = parser.parse_args()

    # Run-time copies of the kit's technology files
    os.makedirs(args.work, exist_ok=True)
    tech_dir = os.path.join(args.platform, "KLayout")
    for name in ("asap7.lyt", "asap7.lyp"):
        shutil.copy(os.path.join(tech_dir, name), args.work)

    # The technology names its LEF files relative to the DEF's folder, which
    # loses vias without an error when the DEF lies elsewhere. Every LEF is
    # therefore given by its absolute path.
    technology = db.Technology()
    technology.load(os.path.join(args.work, "asap7.lyt"))
    options = technology.load_layout_options
    lef_dir = os.path.join(args.platform, "lef")
    lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.abspath(path) for path in args.lef]
    options.lefdef_config.lef_files = lefs
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cell()

    # Cell views
    library = db.Layout()
    for path in sorted(glob.glob(os.path.join(args.platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        library.read(path)
    if abs(library.dbu - layout.dbu) > 1e-12:
        sys.exit(f"database units differ: cells {library.dbu}, layout {layout.dbu}")

    # Only the LEF macros are replaced. The reader's via cells stay as drawn.
    macros = set()
    for path in lefs:
        with open(path) as lef:
            macros.update(re.findall(r"^\s*MACRO\s+(\S+)", lef.read(), re.MULTILINE))

    # Blocks with a GDS of their own
    blocks = set()
    for path in args.gds:
        block = db.Layout()
        block.read(path)
        blocks.add(block.top_cell().name)

    allow_empty = re.compile(args.allow_empty) if args.allow_empty else None
    missing = []
    replaced = 0
    for cell in list(layout.each_cell()):
        if cell.cell_index() == top.cell_index() or cell.name not in macros or cell.name in blocks:
            continue
        source = library.cell(cell.name)
        if source is None:
            if allow_empty and allow_empty.fullmatch(cell.name):
                continue
            missing.append(cell.name)
            continue
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    if missing:
        sys.exit("cells without GDS: " + ", ".join(sorted(missing)))

    # A block's GDS is read over its abstract. Its own copies of the kit's
    # cells overwrite the equal ones already in place, so no cell is doubled.
    block_options = db.LoadLayoutOptions()
    block_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
    for name in sorted(blocks):
        layout.cell(name).clear()
    for path in args.gds:
        layout.read(path, block_options)
    for name in sorted(blocks):
        if layout.cell(name).is_empty():
            sys.exit(f"block {name} is empty after its GDS was read")
        replaced += 1
    if layout.top_cell().name != top.name:
        sys.exit(f"top cell changed from {top.name} to {layout.top_cell().name}")

    # No time stamps, so that the same layout always gives the same file and
    # a sign-off report on it stays valid for the level above.
    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(args.gds_file, options)
    print(f"{replaced} cells replaced from GDS, top cell {top.name}, written to {args.gds_file}")


if __name__ == "__main__":
    main()
