#!/usr/bin/env python3
# ==============================================================================
# taint.py: difference tracking on one copy of a block, for the mutant proofs
# ==============================================================================
#
# The two versions of a block differ in one signal, the taint point. Rather
# than building both versions side by side, this script adds to each signal
# of one version (the original) a second bit, its taint, which is high where
# the mutant's value of the signal may differ from the original's. A signal
# whose taint is low has the same value in both versions.
#
# Rules, on an and-inverter graph (gate-level information flow tracking):
#   inputs of the block                 taint 0 (both versions see the same)
#   a & b                               (ta & tb) | (ta & b) | (tb & a)
#   ~a                                  ta
#   register                            a taint register, loaded with the taint
#                                       of the register's next value
#   taint point (ports taint_orig,      taint_out = orig, with taint
#   taint_mutant, taint_difference      t(orig) | t(mutant) | (orig ^ mutant)
#   = orig ^ mutant, taint_out)
#
# The first rule keeps an and gate untainted when an untainted input is 0, so
# an operation's valid bit that both versions share masks whatever the data
# carry. The rules over-approximate: a low taint is a proof of equality, a
# high one is not a proof of difference.
#
# The wrapper around the block (lane_taint.sv) reads taints and sets them
# through ports of these names:
#   observe_<name>[i]        output  a signal whose taint is read
#   observed_<name>[i]       input   the taint of observe_<name>[i]
#   override_<name>[i]       output  the value of a signal whose taint is set
#   override_<name>_taint[i] output  the taint that it is given
#   overridden_<name>[i]     input   that value, with that taint
#   bad                     output  the property: must stay 0
#
# Options: --datapath makes the data free (see transform), --keep exempts
# bookkeeping registers from that, and --observe adds every output whose
# name matches to the property. --legend writes the literals of the named
# signals, for reading a trace.
#
# Input: a binary AIGER file from Yosys (write_aiger -zinit -map) and its map.
# Output: a binary AIGER file with one output, bad, and all registers
# starting at 0.

import argparse
import collections
import re
import sys


# ------------------------------------------------------------------------------
# AIGER reading
# ------------------------------------------------------------------------------
def read_aiger(path):
    data = open(path, "rb").read()
    end = data.index(b"\n")
    header = data[:end].split()
    if header[0] != b"aig":
        raise SystemExit(f"taint: {path} is not a binary AIGER file")
    counts = [int(field) for field in header[1:]]
    maxvar, inputs, latches, outputs, ands = counts[:5]
    if any(counts[5:]):
        raise SystemExit("taint: bad, constraint, justice or fairness sections are not read")
    position = end + 1
    latch_next = []
    latch_init = []
    for _ in range(latches):
        end = data.index(b"\n", position)
        fields = data[position:end].split()
        position = end + 1
        latch_next.append(int(fields[0]))
        init = int(fields[1]) if len(fields) > 1 else 0
        if init != 0:
            raise SystemExit("taint: a register does not start at 0")
        latch_init.append(init)
    output_literals = []
    for _ in range(outputs):
        end = data.index(b"\n", position)
        output_literals.append(int(data[position:end]))
        position = end + 1

    def number():
        nonlocal position
        value = 0
        shift = 0
        while True:
            byte = data[position]
            position += 1
            value |= (byte & 0x7F) << shift
            if byte & 0x80 == 0:
                return value
            shift += 7

    gates = []
    for index in range(ands):
        lhs = 2 * (inputs + latches + index + 1)
        rhs0 = lhs - number()
        rhs1 = rhs0 - number()
        gates.append((rhs0, rhs1))
    return {"maxvar": maxvar, "inputs": inputs, "latches": latches, "next": latch_next,
            "outputs": output_literals, "ands": gates}


def read_map(path):
    names = {"input": {}, "output": {}, "latch": {}}
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        kind = fields[0]
        if kind not in names:
            continue
        index, bit, name = int(fields[1]), int(fields[2]), " ".join(fields[3:])
        names[kind][index] = (name, bit)
    return names


# ------------------------------------------------------------------------------
# AIGER writing, with structural hashing and constant folding
# ------------------------------------------------------------------------------
class Builder:
    def __init__(self, inputs, latches):
        self.inputs = inputs
        self.latches = latches
        self.next_var = inputs + latches + 1
        self.gates = []
        self.table = {}

    def input(self, index):
        return 2 * (index + 1)

    def latch(self, index):
        return 2 * (self.inputs + index + 1)

    def land(self, a, b):
        if a == 0 or b == 0 or a == (b ^ 1):
            return 0
        if a == 1:
            return b
        if b == 1 or a == b:
            return a
        if a < b:
            a, b = b, a
        key = (a, b)
        found = self.table.get(key)
        if found is not None:
            return found
        literal = 2 * self.next_var
        self.next_var += 1
        self.gates.append((literal, a, b))
        self.table[key] = literal
        return literal

    def lor(self, a, b):
        return self.land(a ^ 1, b ^ 1) ^ 1

    def lxor(self, a, b):
        return self.lor(self.land(a, b ^ 1), self.land(a ^ 1, b))

    def any(self, literals):
        result = 0
        for literal in literals:
            result = self.lor(result, literal)
        return result

    def write(self, path, latch_next, outputs):
        maxvar = self.next_var - 1
        lines = [f"aig {maxvar} {self.inputs} {self.latches} {len(outputs)} {len(self.gates)}\n"]
        lines += [f"{literal}\n" for literal in latch_next]
        lines += [f"{literal}\n" for literal in outputs]
        body = bytearray("".join(lines).encode())

        def encode(value):
            while value & ~0x7F:
                body.append((value & 0x7F) | 0x80)
                value >>= 7
            body.append(value)

        for literal, a, b in self.gates:
            encode(literal - a)
            encode(a - b)
        body += b"o0 bad\nc\nwritten by tests/mutants/taint.py\n"
        open(path, "wb").write(bytes(body))


# ------------------------------------------------------------------------------
# Transformation
# ------------------------------------------------------------------------------
def base_name(name):
    return re.sub(r"\[\d+\]$", "", name)


def transform(aig, names, datapath_inputs=None, keep=None, observe=None):
    inputs, latches = aig["inputs"], aig["latches"]
    first_and = inputs + latches + 1

    # Ports by role. Yosys names a bit "name" with its bit index in the map.
    def grouped(kind):
        groups = collections.defaultdict(dict)
        for index, (name, bit) in names[kind].items():
            groups[base_name(name)][bit] = index
        return groups

    input_groups = grouped("input")
    output_groups = grouped("output")
    output_literal = lambda index: aig["outputs"][index]

    special_inputs = {}
    for name, bits in input_groups.items():
        if name.startswith("observed_") or name.startswith("overridden_") or name == "taint_out":
            for bit, index in bits.items():
                special_inputs[index] = (name, bit)
    # bad is missing from the map only when synthesis found it constant;
    # that is taken as 0 only when every unnamed output is 0.
    bad_constant = "bad" not in output_groups
    if bad_constant:
        unnamed = [index for index in range(len(aig["outputs"])) if index not in names["output"]]
        if not unnamed or any(aig["outputs"][index] != 0 for index in unnamed):
            raise SystemExit("taint: the model has no output bad, and not every unnamed output is 0")
        print("taint: bad is a constant 0 in the model")
    points = "taint_out" in input_groups
    if points and not ("taint_difference" in output_groups
                       and ("taint_orig" in output_groups or "taint_mutant" in output_groups)):
        raise SystemExit("taint: taint_out without taint_difference and taint_orig or taint_mutant")

    # Yosys leaves outputs that are constant out of the map. A port bit that
    # the map lacks is taken as constant, and so untainted, only when every
    # unnamed output is a constant.
    unnamed = [index for index in range(len(aig["outputs"])) if index not in names["output"]]
    if any(aig["outputs"][index] > 1 for index in unnamed):
        raise SystemExit("taint: an output that is not constant has no name in the map")

    for name in input_groups:
        if name.startswith("overridden_"):
            stem = name[len("overridden_"):]
            if f"override_{stem}" not in output_groups or f"override_{stem}_taint" not in output_groups:
                raise SystemExit(f"taint: {name} has no override_ ports")

    # Data abstraction (--datapath): inputs whose names match, the read data
    # of the register files and every register whose next value depends on
    # them are data. A data register keeps its taint register, but its value
    # becomes a free input in every cycle, and the taint rules read no data
    # value (they take it as 1, which only adds taint). What is proved then
    # holds for any data, and so for the real ones.
    datapath = set()
    cut = set()
    # Registers of the property's own bookkeeping (--keep) are never cut.
    kept = set()
    if keep is not None:
        keep_pattern = re.compile(keep)
        for index, (name, bit) in names["latch"].items():
            if keep_pattern.fullmatch(name):
                kept.add(inputs + index + 1)
    if datapath_inputs is not None:
        pattern = re.compile(datapath_inputs)
        for index, (name, bit) in names["input"].items():
            if index in special_inputs and not name.startswith("overridden_"):
                continue
            if pattern.fullmatch(base_name(name)) or name.startswith("overridden_"):
                datapath.add(index + 1)
        sources = dict(datapath_sources(aig, output_groups, special_inputs))
        while True:
            marked = set(datapath)
            while True:
                size = len(marked)
                for variable, (a, b) in enumerate(aig["ands"], first_and):
                    if (a >> 1) in marked or (b >> 1) in marked:
                        marked.add(variable)
                for variable, literals in sources.items():
                    if any(literal >> 1 in marked for literal in literals):
                        marked.add(variable)
                if len(marked) == size:
                    break
            grown = {inputs + index + 1 for index, literal in enumerate(aig["next"])
                     if literal >> 1 in marked} - cut - kept
            if not grown:
                datapath = marked - kept
                for variable, (a, b) in enumerate(aig["ands"], first_and):
                    if variable in datapath and not ((a >> 1) in datapath or (b >> 1) in datapath):
                        datapath.discard(variable)
                break
            cut |= grown
            datapath |= grown
    # Plain inputs keep their order, then one free input for each data
    # register; the taint registers follow the value registers.
    plain = [index for index in range(inputs) if index not in special_inputs]
    cut_list = sorted(cut)
    builder = Builder(len(plain) + len(cut_list), 2 * latches)
    plain_position = {index: position for position, index in enumerate(plain)}

    value = {0: 0}
    taint = {0: 0}
    for index in plain:
        variable = index + 1
        value[variable] = builder.input(plain_position[index])
        taint[variable] = 0
    for index in range(latches):
        variable = inputs + index + 1
        value[variable] = builder.latch(index)
        taint[variable] = None  # decided below
    for position, variable in enumerate(cut_list):
        value[variable] = builder.input(len(plain) + position)

    # Structural reach of the taint sources: registers outside it keep taint 0.
    fanout = collections.defaultdict(list)
    for position, (a, b) in enumerate(aig["ands"]):
        variable = first_and + position
        fanout[a >> 1].append(variable)
        fanout[b >> 1].append(variable)
    latch_of_next = collections.defaultdict(list)
    for index, literal in enumerate(aig["next"]):
        latch_of_next[literal >> 1].append(inputs + index + 1)
    reached = set()
    stack = [index + 1 for index in special_inputs]
    while stack:
        variable = stack.pop()
        if variable in reached:
            continue
        reached.add(variable)
        stack.extend(fanout[variable])
        stack.extend(latch_of_next[variable])
    tainted_latches = [index for index in range(latches) if inputs + index + 1 in reached]
    for index in range(latches):
        variable = inputs + index + 1
        taint[variable] = builder.latch(latches + index) if variable in reached else 0

    sys.setrecursionlimit(1_000_000)

    def value_of(literal):
        return resolve(literal >> 1)[0] ^ (literal & 1)

    def taint_of(literal):
        return resolve(literal >> 1)[1]

    def resolve(variable):
        if variable in value and value[variable] is not None and variable in taint \
                and taint[variable] is not None:
            return value[variable], taint[variable]
        # Work list in place of recursion for the and gates.
        order = []
        stack = [variable]
        while stack:
            current = stack[-1]
            if current in value and current in taint and taint[current] is not None:
                stack.pop()
                continue
            if current >= first_and:
                a, b = aig["ands"][current - first_and]
                waiting = [x >> 1 for x in (a, b) if (x >> 1) not in taint or taint[x >> 1] is None]
                if waiting:
                    stack.extend(waiting)
                    continue
                stack.pop()
                va, vb = value[a >> 1] ^ (a & 1), value[b >> 1] ^ (b & 1)
                ta, tb = taint[a >> 1], taint[b >> 1]
                value[current] = builder.land(va, vb)
                ua = 1 if (a >> 1) in datapath else va
                ub = 1 if (b >> 1) in datapath else vb
                taint[current] = builder.any([builder.land(ta, tb), builder.land(ta, ub),
                                              builder.land(tb, ua)])
            else:
                stack.pop()
                special(current)
        return value[variable], taint[variable]

    def special(variable):
        name, bit = special_inputs[variable - 1]
        if name == "taint_out":
            # taint_orig or taint_mutant is missing from the map where its
            # value is a constant; taint_difference = taint_orig ^ taint_mutant
            # is not, and gives the missing value.
            difference = value_of(output_literal(output_groups["taint_difference"][bit]))
            orig_bits = output_groups.get("taint_orig", {})
            mutant_bits = output_groups.get("taint_mutant", {})
            if bit in orig_bits:
                orig = output_literal(orig_bits[bit])
                value[variable] = value_of(orig)
                orig_taint = taint_of(orig)
            else:
                mutant = output_literal(mutant_bits[bit])
                value[variable] = builder.lxor(value_of(mutant), difference)
                orig_taint = 0
            mutant_taint = taint_of(output_literal(mutant_bits[bit])) if bit in mutant_bits else 0
            taint[variable] = builder.any([orig_taint, mutant_taint, difference])
        elif name.startswith("observed_"):
            stem = name[len("observed_"):]
            source = output_groups.get(f"observe_{stem}", {})
            value[variable] = taint_of(output_literal(source[bit])) if bit in source else 0
            taint[variable] = 0
        else:
            stem = name[len("overridden_"):]
            source = output_groups[f"override_{stem}"]
            if bit not in source:
                raise SystemExit(f"taint: override_{stem} has no bit {bit}")
            value[variable] = value_of(output_literal(source[bit]))
            marks = output_groups[f"override_{stem}_taint"]
            if bit not in marks:
                raise SystemExit(f"taint: override_{stem}_taint has no bit {bit}")
            taint[variable] = value_of(output_literal(marks[bit]))

    latch_next = [0 if inputs + index + 1 in cut else value_of(literal)
                  for index, literal in enumerate(aig["next"])]
    latch_next += [taint_of(literal) if inputs + index + 1 in reached else 0
                   for index, literal in enumerate(aig["next"])]
    bad = 0 if bad_constant else \
        builder.any([value_of(output_literal(index)) for index in output_groups["bad"].values()])
    # --observe: every output whose name matches must stay untainted as well.
    if observe is not None:
        observe_pattern = re.compile(observe)
        watched = [index for index, (name, bit) in names["output"].items() if observe_pattern.fullmatch(name)]
        if not watched:
            raise SystemExit("taint: --observe matches no output")
        bad = builder.lor(bad, builder.any([taint_of(output_literal(index)) for index in watched]))
    # For reading a trace: the value and taint literals of every named
    # register and output of the model.
    legend = {}
    for index, (name, bit) in names["latch"].items():
        variable = inputs + index + 1
        legend[f"{name}[{bit}]"] = (value[variable], taint[variable])
    for index, (name, bit) in names["output"].items():
        literal = output_literal(index)
        legend[f"out:{name}[{bit}]"] = (value_of(literal), taint_of(literal))
    transform.legend = legend
    return builder, latch_next, [bad], len(tainted_latches), len(cut_list)


# The outputs whose values the special inputs take, for the data marking.
def datapath_sources(aig, output_groups, special_inputs):
    for index, (name, bit) in special_inputs.items():
        if name == "taint_out":
            literals = [aig["outputs"][group[bit]] for group in
                        (output_groups.get("taint_orig", {}), output_groups.get("taint_mutant", {}),
                         output_groups["taint_difference"]) if bit in group]
        elif name.startswith("overridden_"):
            continue
        else:
            literals = []
        yield index + 1, literals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("aig")
    parser.add_argument("map")
    parser.add_argument("output")
    parser.add_argument("--datapath", help="regular expression of the data inputs' names")
    parser.add_argument("--legend", help="JSON file of the named signals' literals, for traces")
    parser.add_argument("--keep", help="regular expression of registers never cut")
    parser.add_argument("--observe", help="regular expression of outputs that must stay untainted")
    arguments = parser.parse_args()
    aig = read_aiger(arguments.aig)
    names = read_map(arguments.map)
    builder, latch_next, outputs, tainted, cut = transform(aig, names, arguments.datapath, arguments.keep,
                                                          arguments.observe)
    builder.write(arguments.output, latch_next, outputs)
    if arguments.legend:
        import json
        json.dump(transform.legend, open(arguments.legend, "w"))
    print(f"taint: {aig['inputs']} inputs, {aig['latches']} registers ({tainted} may be tainted, "
          f"{cut} data), {len(aig['ands'])} and gates in; {len(builder.gates)} and gates out")
    if outputs[0] == 0:
        print("taint: bad is constant 0")


if __name__ == "__main__":
    main()
