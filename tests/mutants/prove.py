#!/usr/bin/env python3
# ==============================================================================
# prove.py: proofs that surviving mutants change no output
# ==============================================================================

import argparse
import concurrent.futures
import os
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True

from cases import CASES

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))


def elaborate(sources, case, name, output, log):
    environment = dict(os.environ)
    environment.update({
        "PROOF_SOURCES": " ".join(sources),
        "PROOF_TOP": case["block"]["top"],
        "PROOF_PARAMETERS": " ".join(case["parameters"]),
        "PROOF_BOXES": os.path.join(HERE, "boxes.v"),
        "PROOF_MEMORIES": " ".join(case["block"]["memories"]),
        "PROOF_PROBES": " ".join(case["block"].get("probes", [])),
        "PROOF_NAME": name,
        "PROOF_OUTPUT": output,
        "PROOF_CUT": " ".join(f"{module}:{os.path.join(ROOT, path)}"
                              for module, path in case["block"].get("cut", [])),
    })
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-y", os.path.join(HERE, "elaborate.py")],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"elaboration of {name} failed, see {log}")


def mutate(case, folder):
    copy = os.path.join(folder, "rtl")
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    path = os.path.join(folder, case["file"])
    text = open(path).read()
    count = text.count(case["old"])
    if count != 1:
        raise RuntimeError(f"{case['name']}: the original text occurs {count} times in {case['file']}")
    open(path, "w").write(text.replace(case["old"], case["new"]))
    return [os.path.join(folder, source) for source in case["block"]["sources"]]


def build_miter(case, folder, log):
    miter = case["block"]["miter"]
    top = os.path.splitext(miter)[0]
    settings = " ".join(f"-G {key}={value}" for key, value in case.get("miter_parameters", {}).items())
    script = "; ".join([
        f"read_slang --top {top} {settings} {folder}/gold.v {folder}/mutant.v {os.path.join(HERE, miter)}",
        f"prep -top {top}",
        "flatten",
        "memory_map",
        "setundef -zero -init",
        "opt -fast",
        "techmap",
        "opt -fast",
        "setundef -zero",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "select -assert-none t:$dlatch t:$sr t:$adff",
        f"write_aiger -zinit {folder}/miter.aig",
    ])
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"miter of {case['name']} failed, see {log}")


# Register correspondence merges the two copies wherever they agree, and the
# sequential prover works on what is left. Anything but a proof or a
# counterexample within the budget counts as undecided.
def prove(folder, budget):
    commands = "read_aiger miter.aig; &get; &scorr; &put; dprove"
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], cwd=folder, capture_output=True,
                                text=True, timeout=budget)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nbudget of {budget} s used up\n"
    with open(os.path.join(folder, "prove.log"), "w") as stream:
        stream.write(output)
    if "Networks are equivalent" in output:
        return "PASS"
    if "Networks are NOT EQUIVALENT" in output or "Networks are not equivalent" in output:
        return "FAIL"
    return "UNDECIDED"


# ------------------------------------------------------------------------------
# Difference tracking (taint.py): one copy of the block with a taint point
# ------------------------------------------------------------------------------
def apply_changes(case, folder):
    copy = os.path.join(folder, "rtl")
    shutil.copytree(os.path.join(ROOT, "rtl"), copy)
    path = os.path.join(folder, case["file"])
    text = open(path).read()
    for old, new in case["taint"]:
        count = text.count(old)
        if count != 1:
            raise RuntimeError(f"{case['name']}: the original text occurs {count} times in {case['file']}")
        text = text.replace(old, new)
    open(path, "w").write(text)
    return [os.path.join(folder, source) for source in case["block"]["sources"]]


def build_taint_model(case, folder, log):
    wrapper = case["block"]["wrapper"]
    top = os.path.splitext(wrapper)[0]
    settings = " ".join(f"-G {key}={value}" for key, value in case.get("wrapper_parameters", {}).items())
    generated = os.path.join(folder, wrapper)
    wrapper_path = generated if os.path.exists(generated) else os.path.join(HERE, wrapper)
    script = "; ".join([
        f"read_slang --top {top} {settings} {folder}/gold.v {wrapper_path}",
        f"prep -top {top}",
        "flatten",
        "memory_map",
        "setundef -zero -init",
        "opt -fast",
        "techmap",
        "opt -fast",
        "setundef -zero",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "select -assert-none t:$dlatch t:$sr t:$adff",
        f"write_aiger -zinit -map {folder}/model.map {folder}/model.aig",
    ])
    with open(log, "w") as stream:
        result = subprocess.run(["yosys", "-q", "-p", script], stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"model of {case['name']} failed, see {log}")
    command = [sys.executable, os.path.join(HERE, "taint.py"), "model.aig", "model.map", "taint.aig"]
    abstraction = case.get("abstraction")
    if abstraction == "datapath":
        command += ["--datapath", case["block"]["datapath"]]
    elif abstraction is not None:
        raise RuntimeError(f"{case['name']}: unknown abstraction {abstraction}")
    if "keep" in case:
        command += ["--keep", case["keep"]]
    if "observe" in case["block"]:
        command += ["--observe", case["block"]["observe"]]
    with open(log, "a") as stream:
        result = subprocess.run(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"taint model of {case['name']} failed, see {log}")


# The property is that no taint reaches an output that counts; ABC's property
# directed reachability proves it or finds a trace. Anything else within the
# budget counts as undecided.
def prove_taint(folder, budget):
    commands = f"read_aiger taint.aig; &get; &scorr; &put; bmc3 -F 30 -T {min(60, budget)}; pdr -T {budget}"
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], cwd=folder, capture_output=True,
                                text=True, timeout=budget + 60)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nbudget of {budget} s used up\n"
    with open(os.path.join(folder, "prove.log"), "w") as stream:
        stream.write(output)
    if "was asserted in frame" in output:
        return "FAIL"
    if "Property proved" in output:
        return "PASS"
    # Where register correspondence leaves no register, the property is a
    # combinational one, which a SAT call decides.
    if "Does not work for combinational networks" in output:
        try:
            result = subprocess.run(["yosys-abc", "-c", "read_aiger taint.aig; &get; &scorr; &put; sat"],
                                    cwd=folder, capture_output=True, text=True, timeout=budget)
            output += result.stdout + result.stderr
        except subprocess.TimeoutExpired:
            output += f"\nbudget of {budget} s used up\n"
        with open(os.path.join(folder, "prove.log"), "w") as stream:
            stream.write(output)
        if "UNSATISFIABLE" in output:
            return "PASS"
        if "SATISFIABLE" in output:
            return "FAIL"
    return "UNDECIDED"


# The word half of a write-enable mutant's proof holds on the original lane
# alone, and k-induction of depth INDUCTION_DEPTH proves it with SymbiYosys.
INDUCTION_DEPTH = 10


def prove_words(case, folder, budget):
    wrapper = case["block"]["wrapper"]
    top = os.path.splitext(wrapper)[0]
    settings = ", ".join(f".{key}({value})" for key, value in case.get("wrapper_parameters", {}).items())
    shutil.copy(os.path.join(HERE, wrapper), folder)
    with open(os.path.join(folder, "check.sv"), "w") as stream:
        stream.write(f"""// written by tests/mutants/prove.py
module check (
  input  logic clk, rst_in, valid_in, drain_in, first_in,
  input  logic [5:0] address_in,
  input  logic signed [39:0] origin_in, step_in,
  input  logic [15:0] conic_a_in,
  input  logic [7:0] opacity_in,
  input  logic [23:0] color_in,
  input  logic [15:0] depth_in,
  input  logic [319:0] shared_data, free_data,
  input  logic [5:0] tracked_address_in,
  input  logic [319:0] tracked_word_in
);
  logic bad;
  {top} #({settings}) u_words (.*);
  always_comb assert (!bad);
endmodule
""")
    with open(os.path.join(folder, "words.sby"), "w") as stream:
        stream.write(f"""[options]
mode prove
depth {INDUCTION_DEPTH}
[engines]
smtbmc yices
[script]
read_verilog -sv gold.v
read_slang {wrapper} check.sv --top check
prep -top check
flatten
memory_map
setundef -zero -init
[files]
gold.v
{wrapper}
check.sv
""")
    try:
        result = subprocess.run(["sby", "-f", "words.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=budget)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nbudget of {budget} s used up\n"
    with open(os.path.join(folder, "prove.log"), "w") as stream:
        stream.write(output)
    if "DONE (PASS" in output and "successful proof by k-induction" in output:
        return "PASS"
    if "DONE (FAIL" in output and "BMC failed" in output:
        return "FAIL"
    return "UNDECIDED"


# Lemmas on the spine (spine_check.sv, seq_check.sv): SymbiYosys on a check
# module around an elaborated block whose cut modules' outputs are free.
def prove_check(case, folder, budget):
    block = case["block"]
    check = block["check"]
    shutil.copy(os.path.join(HERE, check), folder)
    settings = " ".join(f"-G {key}={value}" for key, value in case.get("check_parameters", {}).items())
    # Data that the property does not read can be cut: the wires become free.
    cutpoints = "".join(f"cutpoint w:{wire}\n" for wire in block.get("cutpoints", []))
    with open(os.path.join(folder, "check.sby"), "w") as stream:
        stream.write(f"""[options]
mode {block["mode"]}
depth {block["depth"]}
[engines]
smtbmc yices
[script]
read_verilog -sv gold.v
read_slang {check} --top {os.path.splitext(check)[0]} {settings}
prep -top {os.path.splitext(check)[0]}
flatten
{cutpoints}setundef -undriven -anyseq
[files]
gold.v
{check}
""")
    try:
        result = subprocess.run(["sby", "-f", "check.sby"], cwd=folder, capture_output=True, text=True,
                                timeout=budget)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nbudget of {budget} s used up\n"
    with open(os.path.join(folder, "prove.log"), "w") as stream:
        stream.write(output)
    proved = "successful proof by k-induction" if block["mode"] == "prove" else "DONE (PASS"
    if "DONE (PASS" in output and proved in output:
        return "PASS"
    if "DONE (FAIL" in output and ("BMC failed" in output or "Assert failed" in output):
        return "FAIL"
    return "UNDECIDED"


# The drain path of top mutant 8: the broadcast and the flush with every other
# module cut out. The wrapper is generated from the elaborated model's ports:
# partition 1's drain is the taint point, which may rise where partition 0's
# does not, and its pixels are tainted except while partition 0 drains (all
# partitions drain in the same cycles in the original). Every output must
# stay untainted; the flush memories' pins count as a memory's do.
def drain_wrapper(folder):
    subprocess.run(["yosys", "-q", "-p", "read_verilog gold.v; proc; write_json ports.json"], cwd=folder,
                   check=True)
    import json
    ports = json.load(open(os.path.join(folder, "ports.json")))["modules"]["drain_path"]["ports"]

    def name(port):
        return port.replace(".", "_")

    special = {"clk": "clk", "scan_en": "1'b0", "scan_mode": "1'b0",
               "u_part0.dr_valid": "drain_0", "u_part1.dr_valid": "taint_out",
               "u_part2.dr_valid": "drain_0", "u_part3.dr_valid": "drain_0",
               "u_part1.dr_pixels": "overridden_pixels_1"}
    declarations = ["input  logic clk", "input  logic drain_0", "input  logic drain_extra",
                    "input  logic [127:0] pixels_1",
                    "output logic taint_orig", "output logic taint_mutant", "output logic taint_difference",
                    "input  logic taint_out",
                    "output logic [127:0] override_pixels_1", "output logic [127:0] override_pixels_1_taint",
                    "input  logic [127:0] overridden_pixels_1"]
    connections = []
    for port, info in ports.items():
        width = len(info["bits"])
        if info["direction"] == "input":
            if port in special:
                connections.append(f"    .\\{port} ({special[port]})")
                continue
            declarations.append(f"input  logic [{width - 1}:0] in_{name(port)}")
            connections.append(f"    .\\{port} (in_{name(port)})")
        else:
            declarations.append(f"output logic [{width - 1}:0] out_{name(port)}")
            connections.append(f"    .\\{port} (out_{name(port)})")
    body = ["  assign taint_orig       = drain_0;",
            "  assign taint_mutant     = drain_0 | drain_extra;",
            "  assign taint_difference = taint_orig ^ taint_mutant;",
            "  assign override_pixels_1       = pixels_1;",
            "  assign override_pixels_1_taint = {128{!drain_0}};",
            "  drain_path u_model (", ",\n".join(connections), "  );"]
    checks = []
    for b in (0, 1):
        for signal, width in (("enable", 1), ("write_enable", 1), ("address", 6), ("write_data", 256)):
            port = f"bank{b}_{signal}"
            declarations.append(f"output logic [{width - 1}:0] observe_{port}")
            declarations.append(f"input  logic [{width - 1}:0] observed_{port}")
            body.append(f"  assign observe_{port} = out_u_flush_u_bank{b}_{signal};")
        checks.append(f"observed_bank{b}_enable || observed_bank{b}_write_enable"
                      f" || out_u_flush_u_bank{b}_enable && |observed_bank{b}_address"
                      f" || out_u_flush_u_bank{b}_enable && out_u_flush_u_bank{b}_write_enable"
                      f" && |observed_bank{b}_write_data")
    declarations.append("output logic bad")
    body.append("  assign bad = " + "\n            || ".join(checks) + ";")
    text = ["// written by tests/mutants/prove.py", "module drain_taint ("]
    text.append(",\n".join("  " + declaration for declaration in declarations))
    text.append(");")
    text += body
    text.append("endmodule")
    open(os.path.join(folder, "drain_taint.sv"), "w").write("\n".join(text) + "\n")


# The partitions' drain timing, for top mutant 8: the broadcast and the four
# partitions with every other module cut out. In the original, all four
# partitions must raise dr_valid in the same cycles, whatever the cut
# modules give. No taint is involved; the wrapper compares the four.
def sync_wrapper(folder):
    subprocess.run(["yosys", "-q", "-p", "read_verilog gold.v; proc; write_json ports.json"], cwd=folder,
                   check=True)
    import json
    ports = json.load(open(os.path.join(folder, "ports.json")))["modules"]["part_sync"]["ports"]
    special = {"clk": "clk", "scan_en": "1'b0", "scan_mode": "1'b0"}
    declarations = ["input  logic clk"]
    connections = []
    for port, info in ports.items():
        width = len(info["bits"])
        wire = port.replace(".", "_")
        if port in special:
            connections.append(f"    .\\{port} ({special[port]})")
        elif info["direction"] == "input":
            declarations.append(f"input  logic [{width - 1}:0] in_{wire}")
            connections.append(f"    .\\{port} (in_{wire})")
        else:
            declarations.append(f"output logic [{width - 1}:0] out_{wire}")
            connections.append(f"    .\\{port} (out_{wire})")
    declarations.append("output logic bad")
    text = ["// written by tests/mutants/prove.py", "module sync_check ("]
    text.append(",\n".join("  " + declaration for declaration in declarations))
    text += [");", "  part_sync u_model (", ",\n".join(connections), "  );",
             "  assign bad = out_probe_u_part1_dr_valid != out_probe_u_part0_dr_valid",
             "            || out_probe_u_part2_dr_valid != out_probe_u_part0_dr_valid",
             "            || out_probe_u_part3_dr_valid != out_probe_u_part0_dr_valid",
             "            || out_probe_u_part1_g_lane1_u_lane1_pixel_valid != out_probe_u_part1_g_lane0_u_lane0_pixel_valid",
             "            || out_probe_u_part1_g_lane2_u_lane2_pixel_valid != out_probe_u_part1_g_lane0_u_lane0_pixel_valid",
             "            || out_probe_u_part1_g_lane3_u_lane3_pixel_valid != out_probe_u_part1_g_lane0_u_lane0_pixel_valid;",
             "endmodule"]
    open(os.path.join(folder, "sync_check.sv"), "w").write("\n".join(text) + "\n")


# The partition's output registers, for top mutant 8, with its lanes cut out:
# each lane's pixel_valid may rise where the original's does not (the taint
# point) and its pixel is tainted except where the original's pixel_valid is
# high, as the lane cases show, with all lanes' originals alike (top-8-sync).
# dr_valid may then differ only where the original's is low, and dr_pixels
# must be untainted where it is high: what top-8-drain takes of partition 1.
def part_wrapper(folder):
    subprocess.run(["yosys", "-q", "-p", "read_verilog gold.v; proc; write_json ports.json"], cwd=folder,
                   check=True)
    import json
    ports = json.load(open(os.path.join(folder, "ports.json")))["modules"]["part_outputs"]["ports"]
    special = {"clk": "clk", "scan_en": "1'b0"}
    for lane in range(4):
        special[f"g_lane{lane}.u_lane{lane}.pixel_valid"] = f"taint_out[{lane}]"
        special[f"g_lane{lane}.u_lane{lane}.pixel"] = f"overridden_pixels[{32 * lane + 31}:{32 * lane}]"
    declarations = ["input  logic clk", "input  logic drain", "input  logic [3:0] extra",
                    "input  logic [127:0] pixels",
                    "output logic [3:0] taint_orig", "output logic [3:0] taint_mutant",
                    "output logic [3:0] taint_difference", "input  logic [3:0] taint_out",
                    "output logic [127:0] override_pixels", "output logic [127:0] override_pixels_taint",
                    "input  logic [127:0] overridden_pixels",
                    "output logic observe_dr_valid", "input  logic observed_dr_valid",
                    "output logic [127:0] observe_dr_pixels", "input  logic [127:0] observed_dr_pixels"]
    connections = []
    for port, info in ports.items():
        width = len(info["bits"])
        wire = port.replace(".", "_")
        if port in special:
            connections.append(f"    .\\{port} ({special[port]})")
        elif info["direction"] == "input":
            declarations.append(f"input  logic [{width - 1}:0] in_{wire}")
            connections.append(f"    .\\{port} (in_{wire})")
        else:
            declarations.append(f"output logic [{width - 1}:0] out_{wire}")
            connections.append(f"    .\\{port} (out_{wire})")
    declarations.append("output logic bad")
    text = ["// written by tests/mutants/prove.py", "module part_check ("]
    text.append(",\n".join("  " + declaration for declaration in declarations))
    text += [");",
             "  assign taint_orig            = {4{drain}};",
             "  assign taint_mutant          = {4{drain}} | extra;",
             "  assign taint_difference      = taint_orig ^ taint_mutant;",
             "  assign override_pixels       = pixels;",
             "  assign override_pixels_taint = {128{!drain}};",
             "  part_outputs u_model (", ",\n".join(connections), "  );",
             "  assign observe_dr_valid  = out_dr_valid;",
             "  assign observe_dr_pixels = out_dr_pixels;",
             "  assign bad = out_dr_valid && (observed_dr_valid || |observed_dr_pixels);",
             "endmodule"]
    open(os.path.join(folder, "part_check.sv"), "w").write("\n".join(text) + "\n")


def run_taint_case(case, folder, timeout):
    sources = apply_changes(case, folder)
    elaborate(sources, case, case["block"].get("module", case["block"]["top"].replace("kbr_", "") + "_gold"),
              os.path.join(folder, "gold.v"), os.path.join(folder, "gold.log"))
    if "check" in case["block"]:
        return prove_check(case, folder, timeout)
    if case["block"]["wrapper"] == "drain_taint.sv":
        drain_wrapper(folder)
    elif case["block"]["wrapper"] == "sync_check.sv":
        sync_wrapper(folder)
    elif case["block"]["wrapper"] == "part_check.sv":
        part_wrapper(folder)
    if case["block"]["wrapper"] == "lane_words.sv":
        return prove_words(case, folder, timeout)
    build_taint_model(case, folder, os.path.join(folder, "model.log"))
    return prove_taint(folder, timeout)


def run_case(case, work, timeout):
    folder = os.path.join(work, case["name"])
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    started = time.time()
    if "taint" in case:
        status = run_taint_case(case, folder, timeout)
        return status, time.time() - started
    sources = [os.path.join(ROOT, source) for source in case["block"]["sources"]]
    elaborate(sources, case, case["block"]["top"].replace("kbr_", "") + "_gold",
              os.path.join(folder, "gold.v"), os.path.join(folder, "gold.log"))
    mutant_sources = mutate(case, folder)
    elaborate(mutant_sources, case, case["block"]["top"].replace("kbr_", "") + "_mutant",
              os.path.join(folder, "mutant.v"), os.path.join(folder, "mutant.log"))
    build_miter(case, folder, os.path.join(folder, "miter.log"))
    status = prove(folder, timeout)
    return status, time.time() - started


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--source-root", default=None,
                        help="folder whose rtl/ is mutated and proved, such as a revision's patched copy")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    if arguments.source_root:
        global ROOT
        ROOT = os.path.abspath(arguments.source_root)
        if not os.path.isdir(os.path.join(ROOT, "rtl")):
            print(f"{ROOT} has no rtl folder")
            return 1

    def attempt(case):
        try:
            return run_case(case, arguments.work, arguments.timeout)
        except RuntimeError as error:
            print(f"  {error}")
            return "ERROR", 0.0

    chosen = [case for case in CASES if not arguments.names or case["name"] in arguments.names]
    if arguments.names and len(chosen) != len(arguments.names):
        print("unknown case among " + " ".join(arguments.names))
        return 1
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(attempt, chosen))

    # A proof may take several cases ("proof" names the group). A proof
    # holds when every case of its group passes, and a mutant is proved when
    # one of its proofs holds; proofs of a proved mutant that stay undecided
    # are still run and listed. A control is shown when one case of its group
    # finds a difference.
    groups = {}
    for case, (status, seconds) in zip(chosen, results):
        name = case.get("proof", case["name"])
        groups.setdefault((mutant_key(case), name), []).append((case, status, seconds))
    proved = {}
    for (key, name), members in groups.items():
        if members[0][0]["expect"] == "equal" and all(status == "PASS" for _, status, _ in members):
            proved.setdefault(key, name)

    failures = 0
    for (key, name), members in groups.items():
        control = members[0][0]["expect"] != "equal"
        if control:
            shown = any(status == "FAIL" for _, status, _ in members)
            verdict = "ok" if shown else "FAILED"
        elif all(status == "PASS" for _, status, _ in members):
            verdict = "ok"
        elif key in proved:
            verdict = "listed"
        else:
            verdict = "FAILED"
        if verdict == "FAILED":
            failures += 1
        for case, status, seconds in members:
            print(f"{verdict:7s} {case['name']:18s} {case['level']:9s} mutant {case['mutant']:28s} "
                  f"proof {status:9s} {'control' if control else 'wanted PASS'} {seconds:6.0f} s")
        if verdict == "listed":
            print(f"        (undecided; mutant {key[1]} of {key[0]} proved by {proved[key]})")
    print("MUTANT PROOFS PASS" if failures == 0 else f"MUTANT PROOFS FAIL, {failures} proofs")
    return 0 if failures == 0 else 1


def mutant_key(case):
    return case["level"], case["mutant"].split()[0]


if __name__ == "__main__":
    sys.exit(main())
