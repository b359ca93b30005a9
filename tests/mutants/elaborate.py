# ==============================================================================
# elaborate.py: one flat model of a block for the mutant proofs
# ==============================================================================

import os
import re

from pyosys import libyosys as ys

sources    = os.environ["PROOF_SOURCES"].split()
top        = os.environ["PROOF_TOP"]
parameters = os.environ.get("PROOF_PARAMETERS", "").split()
boxes      = os.environ["PROOF_BOXES"]
memories   = os.environ["PROOF_MEMORIES"].split()
name       = os.environ["PROOF_NAME"]
output     = os.environ["PROOF_OUTPUT"]
probes     = os.environ.get("PROOF_PROBES", "").split()


def identifier(text):
    return ys.IdString(text)


def net_key(signal):
    bits = []
    for bit in signal.to_sigbit_vector():
        if bit.wire is None:
            return None
        bits.append(f"{bit.wire.name.str()}[{bit.offset}]")
    return " ".join(bits)


# Flip-flops behind a clock gate become enable flip-flops on the gate's clock,
# which is what the latch-based gate does for rising-edge flip-flops.
def open_clock_gates(module):
    gates = {}
    for cell in list(module.selected_cells()):
        if cell.type.str() == "\\kbr_clock_gate":
            gates[net_key(cell.getPort(identifier("\\gated_clk")))] = cell
    converted = 0
    for cell in list(module.selected_cells()):
        kind = cell.type.str()
        if kind not in ("$dff", "$dffe"):
            continue
        clock = net_key(cell.getPort(identifier("\\CLK")))
        if clock not in gates:
            continue
        gate = gates[clock]
        enable = module.Or(ys.IdString("$gate_enable$" + str(converted)),
                           gate.getPort(identifier("\\enable")),
                           gate.getPort(identifier("\\test_enable")))
        if kind == "$dffe":
            own = cell.getPort(identifier("\\EN"))
            if not cell.getParam(identifier("\\EN_POLARITY")).as_bool():
                own = module.Not(ys.IdString("$gate_own$" + str(converted)), own)
            enable = module.And(ys.IdString("$gate_both$" + str(converted)), enable, own)
        module.addDffe(ys.IdString("$gated$" + str(converted)),
                       gate.getPort(identifier("\\clk")),
                       enable,
                       cell.getPort(identifier("\\D")),
                       cell.getPort(identifier("\\Q")))
        module.remove(cell)
        converted += 1
    for gate in gates.values():
        module.remove(gate)
    print(f"elaborate: {converted} flip-flops behind {len(gates)} clock gates")
    if gates and converted == 0:
        raise SystemExit("elaborate: clock gates found but no gated flip-flop")


# Modules cut out for a proof (PROOF_CUT, "module:file" pairs) are read as
# boxes made from their headers, and their outputs become free inputs.
def header_box(module, path):
    text = open(path).read()
    start = re.search(rf"\bmodule\s+{module}\b", text)
    if start is None:
        raise SystemExit(f"elaborate: no module {module} in {path}")
    end = text.index(");", start.start()) + 2
    return text[start.start():end] + "\nendmodule\n"


design = ys.Design()
ys.run_pass(f"read_verilog -sv -lib {boxes}", design)
cuts = [entry.split(":") for entry in os.environ.get("PROOF_CUT", "").split()]
if cuts:
    stubs = os.path.join(os.path.dirname(output), "cut_boxes.sv")
    with open(stubs, "w") as stream:
        stream.write("// written by tests/mutants/elaborate.py\n")
        for module, path in cuts:
            stream.write(header_box(module, path))
    sources = sources + [stubs]
options = " ".join(f"-G {parameter}" for parameter in parameters)
empty = " --empty-blackboxes" if cuts else ""
ys.run_pass(f"read_slang --top {top} {options} --ignore-assertions --single-unit{empty} {' '.join(sources)}", design)
ys.run_pass(f"hierarchy -top {top}", design)
# Probed wires that nothing reads would be removed, and their drivers with
# them: they are kept.
for probe in probes:
    ys.run_pass(f"setattr -set keep 1 w:{probe}", design)
ys.run_pass("proc", design)
ys.run_pass("flatten", design)
ys.run_pass("memory", design)
ys.run_pass("opt_clean", design)
for module in design.selected_whole_modules_warn():
    open_clock_gates(module)
ys.run_pass("opt_clean", design)
for memory in memories:
    ys.run_pass(f"expose -evert t:{memory}", design)
ys.run_pass("opt_clean", design)

# Probed registers become outputs named probe_<register>, so that a miter can
# state invariants between the two versions.
for module in design.selected_whole_modules_warn():
    for probe in probes:
        wire = module.wire(identifier("\\" + probe))
        if wire is None:
            raise SystemExit(f"elaborate: no register {probe} to probe")
        module.rename(wire, identifier("\\probe_" + probe.replace("[0]", "").replace("[", "_").replace("]", "")))
        wire.port_output = True
    module.fixup_ports()

ys.run_pass("select -assert-none t:$dlatch t:$adlatch t:$dlatchsr", design)
ys.run_pass("select -assert-none t:kbr_clock_gate", design)
ys.run_pass("bwmuxmap", design)
ys.run_pass(f"rename {top} {name}", design)
ys.run_pass(f"write_verilog -noattr {output}", design)
