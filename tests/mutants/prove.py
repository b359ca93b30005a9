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
    script = "; ".join([
        f"read_slang --top {top} {settings} {folder}/gold.v {os.path.join(HERE, wrapper)}",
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
    if case.get("datapath", False):
        command += ["--datapath", case["block"]["datapath"]]
    with open(log, "a") as stream:
        result = subprocess.run(command, cwd=folder, stdout=stream, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        raise RuntimeError(f"taint model of {case['name']} failed, see {log}")


# The property is that no taint reaches an output that counts; ABC's property
# directed reachability proves it or finds a trace. Anything else within the
# budget counts as undecided.
def prove_taint(folder, budget):
    commands = f"read_aiger taint.aig; &get; &scorr; &put; pdr -T {budget}"
    try:
        result = subprocess.run(["yosys-abc", "-c", commands], cwd=folder, capture_output=True,
                                text=True, timeout=budget + 60)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        output += f"\nbudget of {budget} s used up\n"
    with open(os.path.join(folder, "prove.log"), "w") as stream:
        stream.write(output)
    if "Property proved" in output:
        return "PASS"
    if "was asserted in frame" in output:
        return "FAIL"
    return "UNDECIDED"


def run_taint_case(case, folder, timeout):
    sources = apply_changes(case, folder)
    elaborate(sources, case, case["block"]["top"].replace("kbr_", "") + "_gold",
              os.path.join(folder, "gold.v"), os.path.join(folder, "gold.log"))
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
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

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

    # A mutant is proved when one of its cases proves it. Cases that stay
    # undecided are still run and listed, with the case that proves the
    # mutant. A control passes only when its proof fails.
    proved = {}
    for case, (status, _) in zip(chosen, results):
        if case["expect"] == "equal" and status == "PASS":
            proved.setdefault(mutant_key(case), case["name"])

    failures = 0
    for case, (status, seconds) in zip(chosen, results):
        wanted = "PASS" if case["expect"] == "equal" else "FAIL"
        if status == wanted:
            verdict = "ok"
        elif case["expect"] == "equal" and mutant_key(case) in proved:
            verdict = "listed"
        else:
            verdict = "FAILED"
            failures += 1
        print(f"{verdict:7s} {case['name']:18s} {case['level']:9s} mutant {case['mutant']:28s} "
              f"proof {status:9s} wanted {wanted:5s} {seconds:6.0f} s")
    for case, (status, _) in zip(chosen, results):
        key = mutant_key(case)
        if case["expect"] == "equal" and status != "PASS" and key in proved:
            print(f"listed  {case['name']}: {status.lower()}, mutant proved by {proved[key]}")
    print("MUTANT PROOFS PASS" if failures == 0 else f"MUTANT PROOFS FAIL, {failures} cases")
    return 0 if failures == 0 else 1


def mutant_key(case):
    return case["level"], case["mutant"].split()[0]


if __name__ == "__main__":
    sys.exit(main())
