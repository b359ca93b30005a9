#!/bin/sh
# ==============================================================================
# fast_equiv.sh: lane equivalence of the grade against the metal-only RTL
# ==============================================================================

set -eu

if [ $# -lt 2 ]; then
    echo "usage: tests/fast_equiv.sh METAL_RTL_DIR FAST_RTL_DIR [WORK_DIR]"
    exit 2
fi
metal=$1/kbr_lane.sv
fast=$2/kbr_lane.sv
work=${3:-build/verif/fast_equiv}
for file in $metal $fast; do
    if [ ! -f $file ]; then
        echo "FAIL: no $file"
        exit 1
    fi
done
# The simulator's compile command comes from the make rule, as VERILATE.
if [ -z "${VERILATE:-}" ]; then
    echo "FAIL: VERILATE is not set (make fast-equiv sets it)"
    exit 1
fi
for tool in yosys yosys-abc python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL: $tool is not installed"
        exit 1
    fi
done
rm -rf $work
mkdir -p $work
export TMPDIR=/tmp

# ------------------------------------------------------------------------------
# Digit products against the plain products
# ------------------------------------------------------------------------------

awk '/^  \/\/ Types and constants/{on=1} /^  \/\/ Operation pipeline/{on=0} on' $fast | sed '$d' > $work/functions.svh

# Every alpha, loop select and selected operand, with the other operand zero
cat > $work/exhaust.sv <<'SV'
module exhaust;
  localparam int COLUMN = 0;
`include "functions.svh"

  initial begin
    int mismatches;
    shared_digits_t shared;
    logic [15:0] loop_operand;
    logic [15:0] other_operand;
    logic [24:0] metal_remaining;
    logic [23:0] metal_weight;
    mismatches = 0;
    for (int loop = 0; loop < 2; loop++) begin
      for (int alpha = 0; alpha < 256; alpha++) begin
        shared = shared_of(recoded_of(8'(alpha)), loop[0]);
        for (int value = 0; value < 65536; value++) begin
          loop_operand    = loop[0] ? 16'(value) : 16'd0;
          other_operand   = loop[0] ? 16'd0 : 16'(value);
          metal_remaining = {9'b0, 16'(value)} * {16'b0, 9'd256 - 9'(alpha)} + 25'd255;
          metal_weight    = {8'b0, 16'(value)} * {16'b0, 8'(alpha)};
          if (fast_remaining_of(loop_operand, other_operand, remaining_digits(shared), remaining_digits(shared)) != metal_remaining[23:8])
            mismatches++;
          if (fast_weight_of(loop_operand, other_operand, weight_digits(shared), weight_digits(shared)) != metal_weight[23:8])
            mismatches++;
        end
      end
    end
    $display("cases %0d mismatches %0d", 2 * 256 * 65536, mismatches);
    if (mismatches != 0)
      $fatal(1, "digit products differ");
    $finish;
  end
endmodule
SV

# The unselected operand never reaches either product
cat > $work/unselected.sv <<'SV'
module unselected (
  input  logic [15:0] selected,
  input  logic [15:0] first_other,
  input  logic [15:0] second_other,
  input  logic [7:0]  alpha,
  input  logic        loop,
  output logic        bad
);
  localparam int COLUMN = 0;
`include "functions.svh"

  shared_digits_t shared;
  logic [15:0] first_loop;
  logic [15:0] second_loop;
  logic [15:0] first_plain;
  logic [15:0] second_plain;

  assign shared       = shared_of(recoded_of(alpha), loop);
  assign first_loop   = loop ? selected : first_other;
  assign second_loop  = loop ? selected : second_other;
  assign first_plain  = loop ? first_other : selected;
  assign second_plain = loop ? second_other : selected;
  assign bad = (fast_remaining_of(first_loop, first_plain, remaining_digits(shared), remaining_digits(shared))
                != fast_remaining_of(second_loop, second_plain, remaining_digits(shared), remaining_digits(shared)))
             | (fast_weight_of(first_loop, first_plain, weight_digits(shared), weight_digits(shared))
                != fast_weight_of(second_loop, second_plain, weight_digits(shared), weight_digits(shared)));
endmodule
SV

# The digits give back their alpha and loop select
cat > $work/decode.sv <<'SV'
module decode (
  input  logic [7:0] alpha,
  input  logic       loop,
  output logic       bad
);
  localparam int COLUMN = 0;
`include "functions.svh"

  function automatic logic [7:0] alpha_of(input shared_digits_t digits);
    logic [3:0] one;
    logic [7:0] value;
    one = digits.loop_one | digits.other_one;
    for (int index = 0; index < 4; index++) begin
      value[2*index+1] = digits.odd[index];
      value[2*index]   = one[index] ^ ((index == 0) ? 1'b0 : digits.odd[(index == 0) ? 0 : index - 1]);
    end
    return value;
  endfunction

  shared_digits_t shared;

  assign shared = shared_of(recoded_of(alpha), loop);
  assign bad    = (alpha_of(shared) != alpha) | (shared.loop != loop);
endmodule
SV

if ! (cd $work && $VERILATE --binary -O3 -Wno-fatal --top-module exhaust exhaust.sv -Mdir exhaust_obj > exhaust_build.log 2>&1 \
      && ./exhaust_obj/Vexhaust > exhaust.log 2>&1); then
    echo "FAIL: digit products differ from the plain products, or the run failed (see $work/exhaust.log)"
    exit 1
fi
grep "^cases" $work/exhaust.log

for check in unselected decode; do
    (cd $work && yosys -q -p "read_slang $check.sv --top $check; proc; flatten; opt; techmap; opt -fast; aigmap; opt_clean; write_aiger $check.aig" > $check.log 2>&1) || true
    timeout 600 yosys-abc -c "read_aiger $work/$check.aig; strash; iprove" >> $work/$check.log 2>&1 || true
    if ! grep -q "^UNSATISFIABLE" $work/$check.log; then
        echo "FAIL: $check is not proved (see $work/$check.log)"
        exit 1
    fi
    echo "PASS: $check"
done

# ------------------------------------------------------------------------------
# Register relation, one lane per column
# ------------------------------------------------------------------------------

cat > $work/lane_relation.py <<'PY'
import re
import sys


def gates_as_enables(source, tag, out):
    text = open(source).read()

    text, count = re.subn(r'\bmodule kbr_lane\b', f'module kbr_lane_{tag}', text)
    assert count == 1

    # Each clock gate becomes an enable of clk, taken with the test enable as
    # the cell does. The cell's latch holds the enable while clk is low, so a
    # register behind it loads at exactly the edges at which the enable was high.
    gate = re.compile(r'kbr_clock_gate\s+(\w+)\s*\(\s*\.clk\s*\(clk\),\s*'
                      r'\.enable\s*\(([^;]*?)\),\s*\.test_enable\s*\((\w+)\),\s*'
                      r'\.gated_clk\s*\((\w+)\)\s*\);')
    gates = gate.findall(text)
    assert len(gates) == 6, gates
    text = gate.sub(lambda m: f'assign open_{m.group(4)} = ({m.group(2)}) | {m.group(3)};', text)
    for name, enable, test_enable, clock in gates:
        text, count = re.subn(rf'logic {clock};', f'logic {clock};\n  logic open_{clock};', text)
        assert count == 1, clock
        text, count = re.subn(rf'always_ff @\(posedge {clock}\) begin',
                              f'always_ff @(posedge clk) if (open_{clock}) begin', text)
        assert count >= 1, clock
        assert not re.search(rf'\b{clock}\b(?!;)', text.replace(f'open_{clock}', '')), clock

    open(out, 'w').write(text)


def plain_products(source, out):
    text = open(source).read()

    helpers = '''
      // Alpha of a digit set, and its products by the metal-only operators
      function automatic logic [7:0] alpha_of(input shared_digits_t digits);
        logic [3:0] one;
        logic [7:0] alpha;
        one = digits.loop_one | digits.other_one;
        for (int index = 0; index < 4; index++) begin
          alpha[2*index+1] = digits.odd[index];
          alpha[2*index]   = one[index] ^ ((index == 0) ? 1'b0 : digits.odd[(index == 0) ? 0 : index - 1]);
        end
        return alpha;
      endfunction

      function automatic logic [15:0] plain_remaining(input logic [15:0] loop_operand, input logic [15:0] other_operand,
                                                      input shared_digits_t digits);
        logic [15:0] now;
        logic [8:0]  complement;
        logic [24:0] product;
        now        = digits.loop ? loop_operand : other_operand;
        complement = 9'd256 - {1'b0, alpha_of(digits)};
        product    = {9'b0, now} * {16'b0, complement} + 25'd255;
        return product[23:8];
      endfunction

      function automatic logic [15:0] plain_weight(input logic [15:0] loop_operand, input logic [15:0] other_operand,
                                                   input shared_digits_t digits);
        logic [15:0] now;
        logic [23:0] product;
        now     = digits.loop ? loop_operand : other_operand;
        product = {8'b0, now} * {16'b0, alpha_of(digits)};
        return product[23:8];
      endfunction
    '''
    anchor = '  function automatic color_sum_t contribution_of'
    assert text.count(anchor) == 1
    text = text.replace(anchor, helpers + '\n' + anchor)

    old_remaining = re.compile(r'fast_remaining_of\(transmittance_loop_6, transmittance_other,\s*'
                               r'remaining_digits\(blend_digits_5\[0\]\), remaining_digits\(blend_digits_5\[1\]\)\)')
    old_weight = re.compile(r'fast_weight_of\(transmittance_loop_6, transmittance_other,\s*'
                            r'weight_digits\(blend_digits_5\[0\]\), weight_digits\(blend_digits_5\[1\]\)\)')
    text, count = old_remaining.subn('plain_remaining(transmittance_loop_6, transmittance_other, blend_digits_5[0])', text)
    assert count == 1
    text, count = old_weight.subn('plain_weight(transmittance_loop_6, transmittance_other, blend_digits_5[0])', text)
    assert count == 1
    open(out, 'w').write(text)


def step_check(steps, out):
    text = open(steps).read()


    def ports(module):
        body = text[text.index(f'module {module}('):]
        body = body[:body.index('endmodule')]
        found = {}
        for direction, width, name in re.findall(r'^\s*(input|output)\s*(?:\[(\d+):0\])?\s*\\?(\S+)\s*;', body, re.M):
            found[name] = (direction, int(width) + 1 if width else 1)
        return found


    metal = ports('metal_step')
    fast = ports('fast_step')


    def ident(name):
        return f'\\{name} ' if '.' in name else name


    def wire(prefix, name):
        return ident(f'{prefix}.{name}')


    lines = []
    lines.append('module step_check (')
    inputs = [name for name, (direction, _) in metal.items() if direction == 'input']
    lines.append('  ' + ',\n  '.join(f'input logic [{metal[name][1] - 1}:0] {ident(name)}' for name in inputs) + ',')
    lines.append('  output logic bad')
    lines.append(');')
    lines.append('''
      function automatic logic [20:0] coupled(input logic [7:0] alpha, input logic loop);
        logic [8:0] bits;
        logic [3:0] one;
        logic [3:0] two;
        logic [3:0] odd;
        bits = {alpha, 1'b0};
        for (int index = 0; index < 4; index++) begin
          one[index] = bits[2*index+1] ^ bits[2*index];
          two[index] = (bits[2*index+2] & ~bits[2*index+1] & ~bits[2*index])
                     | (~bits[2*index+2] & bits[2*index+1] & bits[2*index]);
          odd[index] = bits[2*index+2];
        end
        return {one & {4{loop}}, two & {4{loop}}, one & {4{~loop}}, two & {4{~loop}}, odd, loop};
      endfunction
    ''')

    # Metal side: present state, with the relation's own constraints
    metal_in = {}
    for name in inputs:
        metal_in[name] = ident(name)
    metal_in['blend_complement_5.q'] = "(9'd256 - {1'b0, " + ident('blend_alpha_5.q') + '})'
    for name in ('loop_select_4.q', 'bypass_select_4.q'):
        metal_in[name] = '{' + ', '.join(f'{ident(name)}[{2 * slot}], {ident(name)}[{2 * slot}]' for slot in reversed(range(4))) + '}'


    def related(name, source):
        """Fast signal for register NAME from metal signals given by SOURCE(suffix name)."""
        if '.' not in name:
            return source(name)
        base, suffix = name.rsplit('.', 1)
        if base == 'blend_digits_5':
            value = f"coupled({source('blend_alpha_5.' + suffix)}[7:0], {source('transmittance_loop_5.' + suffix)})"
            return '{' + value + ', ' + value + '}'
        if base == 'color_feedback_8':
            return source('color_sum_8.' + suffix)
        if base == 'transmittance_loop_6':
            return source('transmittance_6.' + suffix)
        if base == 'pair_weight':
            return '{3{' + source(name) + '}}'
        if base == 'transmittance_other_5':
            return '{2{' + source(name) + '}}'
        if base == 'color_loop_7':
            value = source(name)
            return '{' + ', '.join(f'{value}[{bit}], {value}[{bit}]' for bit in (2, 1, 0)) + '}'
        return source(name)


    special = ('blend_digits_5', 'color_feedback_8', 'transmittance_loop_6', 'pair_weight',
               'transmittance_other_5', 'color_loop_7')
    for name, (direction, width) in fast.items():
        if not name.startswith(special) and not name.endswith('.c'):
            assert name in metal and metal[name] == (direction, width), name

    fast_in = {}
    for name, (direction, width) in fast.items():
        if direction != 'input':
            continue
        fast_in[name] = related(name, lambda other: metal_in[other])

    for side, side_ports in (('metal', metal), ('fast', fast)):
        for name, (direction, width) in side_ports.items():
            if direction == 'output':
                lines.append(f'  logic [{width - 1}:0] {wire(side, name)};')

    lines.append('')
    for side, module, side_ports, given in (('metal', 'metal_step', metal, metal_in), ('fast', 'fast_step', fast, fast_in)):
        connections = []
        for name, (direction, width) in side_ports.items():
            value = given[name] if direction == 'input' else wire(side, name)
            connections.append(f'    .{ident(name)}({value})')
        lines.append(f'  {module} u_{side} (\n' + ',\n'.join(connections) + '\n  );\n')

    checks = []
    for name, (direction, width) in fast.items():
        if direction != 'output' or name.endswith('.c'):
            continue
        expected = related(name, lambda other: wire('metal', other))
        checks.append(f'({wire("fast", name)} != {expected})')
    checks.append(f"({wire('metal', 'blend_complement_5.d')} != (9'd256 - {{1'b0, {wire('metal', 'blend_alpha_5.d')}}}))")
    for name in ('loop_select_4.d', 'bypass_select_4.d'):
        for slot in range(4):
            checks.append(f"({wire('metal', name)}[{2 * slot + 1}] != {wire('metal', name)}[{2 * slot}])")
    lines.append('  assign bad = ' + '\n           | '.join(checks) + ';')
    lines.append('endmodule')
    open(out, 'w').write('\n'.join(lines) + '\n')

    missing = [name for name, (direction, _) in metal.items() if direction == 'output'
               and name not in fast and not name.startswith(('blend_alpha_5', 'blend_complement_5', 'transmittance_loop_5', 'coupled'))]
    assert not missing, missing
    print(len(checks), 'checks')


command = sys.argv[1]
if command == 'lanes':
    metal, fast, work = sys.argv[2:5]
    gates_as_enables(metal, 'metal', f'{work}/lane_metal.sv')
    gates_as_enables(fast, 'fast', f'{work}/lane_fast_gated.sv')
    plain_products(f'{work}/lane_fast_gated.sv', f'{work}/lane_fast.sv')
elif command == 'step':
    step_check(*sys.argv[2:4])
else:
    sys.exit(f'unknown command {command}')
PY

cat > $work/register_file.sv <<'SV'
(* blackbox *)
module kbr_rf_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data
);
endmodule
SV

python3 $work/lane_relation.py lanes $metal $fast $work

# The register files become ports: their outputs are inputs that both lanes
# share, and their pins are compared. Every register becomes an input for its
# present state and an output for its next state.
for column in 0 1 2 3; do
    dir=$work/column$column
    mkdir -p $dir
    if ! yosys -q -p "read_slang --no-implicit-memories -G COLUMN=$column --top kbr_lane_metal --top kbr_lane_fast \
                      $work/lane_metal.sv $work/lane_fast.sv $work/register_file.sv; \
                      proc; memory -nordff; opt_clean; select -assert-none t:\$mem*; \
                      expose -evert kbr_lane_metal/t:kbr_rf_64x64 kbr_lane_fast/t:kbr_rf_64x64; \
                      dffunmap; expose -evert-dff t:\$dff; opt_clean; select -assert-none t:\$*dff* t:\$*latch*; \
                      rename kbr_lane_metal metal_step; rename kbr_lane_fast fast_step; \
                      write_verilog -noattr $dir/steps.v" > $dir/build.log 2>&1; then
        echo "FAIL: column $column does not build (see $dir/build.log)"
        exit 1
    fi
    python3 $work/lane_relation.py step $dir/steps.v $dir/step_check.sv > $dir/step.log
    if ! yosys -q -p "read_verilog $dir/steps.v; read_slang $dir/step_check.sv --top step_check; hierarchy -top step_check; \
                      flatten; proc; opt; techmap; opt -fast; aigmap; opt_clean; write_aiger -zinit $dir/step.aig" >> $dir/build.log 2>&1; then
        echo "FAIL: column $column does not build (see $dir/build.log)"
        exit 1
    fi
    timeout 1200 yosys-abc -c "read_aiger $dir/step.aig; strash; iprove" > $dir/prove.log 2>&1 || true
    if ! grep -q "^UNSATISFIABLE" $dir/prove.log; then
        echo "FAIL: column $column: the relation is not kept (see $dir/prove.log)"
        exit 1
    fi
    echo "PASS: column $column"
done

echo "PASS: the grade's lane equals the metal-only lane from any state in the relation"
