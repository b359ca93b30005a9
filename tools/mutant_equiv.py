#!/usr/bin/env python3
# ==============================================================================
# mutant_equiv.py: equivalence check of one mutant proof case
# ==============================================================================

import argparse
import copy
import os
import shutil
import subprocess
import sys

sys.dont_write_bytecode = True

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "tests", "mutants"))

import prove
from cases import CASES

LIBRARY = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
LIBRARIES = [f"{LIBRARY}/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz",
             f"{LIBRARY}/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
             f"{LIBRARY}/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz",
             f"{LIBRARY}/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib",
             f"{LIBRARY}/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"]
MEMORIES = ["u_accum", "u_slot0", "u_slot1", "u_slot2", "u_slot3"]
INPUTS = [("clk", ""), ("rst", ""), ("scan_en", ""), ("valid", ""), ("drain", ""), ("first", ""),
          ("address", "[5:0]"), ("exponent_origin", "[39:0]"), ("exponent_step", "[39:0]"),
          ("conic_a", "[15:0]"), ("opacity", "[7:0]"), ("color", "[23:0]"), ("depth", "[15:0]")]


# The partition samples a lane's pixel only with pixel_valid, and a memory
# reads its address and data pins only while enabled, so both are masked.
def wrapper(side):
    ports = [f"  input {width} {name}" for name, width in INPUTS]
    ports += ["  output pixel_valid", "  output [31:0] pixel"]
    lines = []
    connections = [f".{name}({name})" for name, _ in INPUTS] + [".pixel_valid(lane_valid)", ".pixel(lane_pixel)"]
    for index, memory in enumerate(MEMORIES):
        ports += [f"  input [63:0] read_data_{index}", f"  output read_enable_{index}",
                  f"  output [5:0] read_address_{index}", f"  output write_enable_{index}",
                  f"  output [5:0] write_address_{index}", f"  output [63:0] write_data_{index}"]
        lines.append(f"  wire re_{index}; wire [5:0] ra_{index}; wire we_{index}; "
                     f"wire [5:0] wa_{index}; wire [63:0] wd_{index};")
        connections += [f".\\{memory}.read_data (read_data_{index})", f".\\{memory}.read_enable (re_{index})",
                        f".\\{memory}.read_address (ra_{index})", f".\\{memory}.write_enable (we_{index})",
                        f".\\{memory}.write_address (wa_{index})", f".\\{memory}.write_data (wd_{index})",
                        f".\\{memory}.clk ()"]
    text = [f"module wrap_{side} (", ",\n".join(ports), ");", "  wire lane_valid;", "  wire [31:0] lane_pixel;"]
    text += lines
    text.append(f"  lane_{side} u_lane (\n    " + ",\n    ".join(connections) + "\n  );")
    text += ["  assign pixel_valid = lane_valid;", "  assign pixel = lane_valid ? lane_pixel : 32'd0;"]
    for index in range(len(MEMORIES)):
        text += [f"  assign read_enable_{index} = re_{index};",
                 f"  assign read_address_{index} = re_{index} ? ra_{index} : 6'd0;",
                 f"  assign write_enable_{index} = we_{index};",
                 f"  assign write_address_{index} = we_{index} ? wa_{index} : 6'd0;",
                 f"  assign write_data_{index} = we_{index} ? wd_{index} : 64'd0;"]
    text.append("endmodule")
    return "\n".join(text) + "\n"


def run(command, log, folder):
    with open(os.path.join(folder, log), "w") as stream:
        return subprocess.run(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--budget", type=int, default=600)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("case")
    arguments = parser.parse_args()

    case = copy.deepcopy(next(c for c in CASES if c["name"] == arguments.case))
    if case["block"]["top"] != "kbr_lane":
        raise SystemExit("only lane cases have a wrapper")
    case["block"] = dict(case["block"], probes=[])
    work = os.path.realpath(arguments.work)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "in"))

    # Elaboration
    sources = [os.path.join(ROOT, source) for source in case["block"]["sources"]]
    prove.elaborate(sources, case, "lane_gold", f"{work}/gold.v", f"{work}/gold.log")
    mutated = prove.mutate(case, work)
    prove.elaborate(mutated, case, "lane_mutant", f"{work}/mutant.v", f"{work}/mutant.log")
    for side in ("gold", "mutant"):
        with open(f"{work}/{side}_wrapped.v", "w") as stream:
            stream.write(open(f"{work}/{side}.v").read() + wrapper(side))

    # Reference and netlist
    if run(["gatesyn", "ref", "--top", "wrap_gold", "-o", "in/gold_ref.v", "gold_wrapped.v"], "ref.log", work):
        raise SystemExit("reference failed, see ref.log")
    synthesis = ["gatesyn", "--top", "wrap_mutant", "--threads", str(arguments.threads), "--same-polarity",
                 "--stages", "in/stages", "-o", "in/mutant_net.v", "mutant_wrapped.v"]
    for library in LIBRARIES:
        synthesis[1:1] = ["--lib", library]
    if run(synthesis, "synth.log", work):
        raise SystemExit("synthesis failed, see synth.log")

    # Sequential check from reset, registers free
    job = [
        "input_paths: [in/gold_ref.v, in/mutant_net.v]",
        "verilog_design1_top: wrap_gold",
        "verilog_design2_top: wrap_mutant",
        "liberty_files: [" + ", ".join(LIBRARIES) + "]",
        "mode: reset",
        "registers: free",
        "reset: {rst: 1}",
        "reset_cycles: 4",
        "clock: [clk]",
        "constants: {scan_en: 0}",
        "coarse_cells: true",
        "golden_x: free",
        "unset_registers: coupled",
        "hints: [in/stages]",
        f"budget_wall_s: {arguments.budget}",
        "report_json: check.json",
        "log_file: check.log",
    ]
    with open(f"{work}/job.yaml", "w") as stream:
        stream.write("\n".join(job) + "\n")
    status = run(["eqcheck", "--config", "job.yaml"], "eqcheck.out", work)
    verdict = {0: "EQUIVALENT", 1: "NOT EQUIVALENT", 2: "NO ANSWER"}.get(status, f"REFUSED ({status})")
    print(f"{arguments.case}: {verdict}, exit {status}")
    return 0 if status == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
