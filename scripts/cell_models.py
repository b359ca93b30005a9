#!/usr/bin/env python3
# ==============================================================================
# cell_models.py: kit cell models for every Vt flavour
# ==============================================================================

import argparse
import pathlib
import re
import sys

# The kit ships RVT models only, and each of its files repeats the same
# primitives. The primitives are written once and every module once per
# flavour, renamed by its suffix, so one file serves the whole netlist.
FLAVOURS = ["R", "L", "SL"]
MODEL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
               "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
               "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]

BLOCK = re.compile(r"^(primitive|module)\s+(\w+).*?^end\1\b[^\n]*\n", re.S | re.M)

# Flip-flop and latch outputs change 10 ps after the clock. The clock buffers,
# gates and muxes have no delay, so without it a register behind them would
# take the new value of a register on the ungated clock in the same edge.
STORAGE_CELL = re.compile(r"^(DFF|SDF|DHL|DLL)")
STORAGE_OUTPUT = re.compile(r"^(\s*)buf \((QN?), ", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stdcell_dir", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    args = parser.parse_args()

    primitives = {}
    modules = {}
    for name in MODEL_FILES:
        path = args.stdcell_dir / name
        if not path.is_file():
            sys.exit(f"missing kit model {path}")
        for match in BLOCK.finditer(path.read_text()):
            kind, block_name = match.group(1), match.group(2)
            table = primitives if kind == "primitive" else modules
            text = match.group(0)
            if kind == "module" and STORAGE_CELL.match(block_name):
                text = STORAGE_OUTPUT.sub(r"\1buf #(0.01) (\2, ", text)
            table.setdefault(block_name, text)

    if not modules:
        sys.exit("no cell modules found")

    lines = ["`timescale 1ns/10ps", ""]
    lines += primitives.values()
    for flavour in FLAVOURS:
        for text in modules.values():
            lines.append("`celldefine")
            lines.append(text.replace("_ASAP7_75t_R", f"_ASAP7_75t_{flavour}").rstrip("\n"))
            lines.append("`endcelldefine")
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text("\n".join(lines) + "\n")
    print(f"{len(primitives)} primitives, {len(modules)} cells in {len(FLAVOURS)} flavours")


if __name__ == "__main__":
    main()
