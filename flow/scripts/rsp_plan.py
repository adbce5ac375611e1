#!/usr/bin/env python3
# =============================================================================
# rsp_plan.py : logic ECO that takes the response port's ready input off the
#               response queue's clock gate enables and data selects
# =============================================================================
#
# Reads a netlist dump of the partition's routed database (one line a record,
# written by rsp.tcl), the Liberty views of its cells, and writes the edits as
# Tcl for rsp.tcl to source. With --verify it compares a dump taken after the
# edits with the one before and fails unless every changed function holds.
#
# The queue's registers sit behind clock gates whose enables depend on the
# ready input, while the same input also selects their data. The gates are
# clocked early in the tree and the registers at its leaves, so the one input
# pin carries a setup check at the gates and a hold check at the registers
# some 170 ps of clock apart. The edits:
#
# 1. Each such gate's enable becomes en = ready ? X : Y, where X and Y are the
#    enable's two cofactors in the ready input, functions of registers only.
#    The ready input then passes one inverter and one AO22 to the gate.
# 2. Each select net inside the registers' data cones that depends on the
#    ready input and on registers only is driven by a function of the
#    registers alone that equals it wherever the register's gate is enabled.
#    A gated register loads its data input only then, so its next state is
#    unchanged, while the ready input no longer reaches its data pin.
#
# X, Y and the select functions are mapped by Yosys and ABC on the flow's cell
# views. The check (--verify) evaluates, for every register behind the gates,
# its next state (enable ? D : Q) before and after over every assignment of
# its support, every gate's enable likewise, and every other endpoint that a
# changed net reaches.

import argparse
import itertools
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

SEQUENTIAL = re.compile(r'^(SDF|DFF|ICG|DHL|DLL|ASYNC|fake)')
BUFFER = re.compile(r'^(BUF|HB)')
MAX_SUPPORT = 14


def fail(message):
    print(f'rsp_plan: {message}', file=sys.stderr)
    sys.exit(1)


# -----------------------------------------------------------------------------
# Liberty
# -----------------------------------------------------------------------------

def block_end(text, start):
    depth = 1
    index = start
    while depth and index < len(text):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
        index += 1
    return index


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as channel:
            text = channel.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            body = text[match.end():block_end(text, match.end())]
            pins = {}
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = body[pin.end():block_end(body, pin.end())]
                direction = re.search(r'direction\s*:\s*"?(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      function.group(1) if function else None)
            cells[match.group(1)] = pins
    return cells


def compile_function(text):
    if not re.fullmatch(r'[\w\s()!*+^]+', text):
        fail(f'Liberty function not understood: {text}')
    python = text.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('^', ' != ')
    return compile(python.strip(), text, 'eval')


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    """Instances, their masters and pins, from a dump of the database."""

    def __init__(self, path, liberty):
        self.liberty = liberty
        self.insts = {}       # name -> [master, {pin: net}]
        self.ports = {}       # name -> (direction, net)
        with open(path) as channel:
            current = None
            for number, line in enumerate(channel, 1):
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == 'I' and len(fields) == 3:
                    current = [fields[2], {}]
                    self.insts[fields[1]] = current
                elif fields[0] == 'P' and len(fields) == 3 and current is not None:
                    current[1][fields[1]] = fields[2]
                elif fields[0] == 'B' and len(fields) == 4:
                    self.ports[fields[1]] = (fields[2], fields[3])
                elif fields[0] == 'E' and len(fields) == 1:
                    break
                else:
                    fail(f'{path}:{number}: line not understood: {line.strip()}')
            else:
                fail(f'{path}: no end record, the dump is cut short')
        self.functions = {}
        self.output_ports = defaultdict(list)
        for port, (direction, net) in self.ports.items():
            if direction == 'OUTPUT':
                self.output_ports[net].append(port)
        self.cones = {}
        self.index()

    def direction(self, master, pin):
        if master not in self.liberty:
            return None
        return self.liberty[master].get(pin, (None, None))[0]

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                direction = self.direction(master, pin)
                if direction == 'output':
                    if net in self.driver:
                        fail(f'net {net} has two drivers')
                    self.driver[net] = (name, pin)
                elif direction == 'input':
                    self.loads[net].append((name, pin))
                elif master in self.liberty:
                    fail(f'pin {name}/{pin} of {master} has no direction in the views')
                elif not master.startswith('fake'):
                    fail(f'{name} is a {master}, which is neither in the views nor a macro')
                else:
                    # A macro: outputs are cut points, inputs endpoints.
                    self.loads[net].append((name, pin))

    def combinational(self, master):
        if SEQUENTIAL.match(master) or master not in self.liberty:
            return False
        outputs = [pin for pin, (direction, function) in self.liberty[master].items() if direction == 'output']
        return bool(outputs) and all(self.liberty[master][pin][1] for pin in outputs)

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            self.functions[key] = compile_function(self.liberty[master][pin][1])
        return self.functions[key]

    def is_cut(self, net):
        if net not in self.driver:
            return True
        return not self.combinational(self.insts[self.driver[net][0]][0])

    def support(self, net, memo, stop=None):
        """Cut nets that net depends on; stop(net) makes a net a cut too.
        A memo serves one stop function only."""
        if net in memo:
            return memo[net]
        if self.is_cut(net) or (stop is not None and stop(net)):
            result = frozenset([net])
        else:
            name, pin = self.driver[net]
            master, pins = self.insts[name]
            result = frozenset()
            for input_pin, input_net in pins.items():
                if self.direction(master, input_pin) == 'input':
                    result |= self.support(input_net, memo, stop)
        memo[net] = result
        return result

    def value(self, net, env, memo):
        if net in memo:
            return memo[net]
        if net in env:
            result = env[net]
        elif self.is_cut(net):
            fail(f'net {net} is outside the support given')
        else:
            name, pin = self.driver[net]
            master, pins = self.insts[name]
            inputs = {p: self.value(n, env, memo) for p, n in pins.items()
                      if self.direction(master, p) == 'input'}
            result = bool(eval(self.function(master, pin), {}, inputs))
        memo[net] = result
        return result

    def fanout_cone(self, net):
        """Combinational nets reached from net."""
        if net in self.cones:
            return self.cones[net]
        cone = set()
        queue = [net]
        while queue:
            current = queue.pop()
            if current in cone:
                continue
            cone.add(current)
            for name, pin in self.loads.get(current, []):
                master, pins = self.insts[name]
                if not self.combinational(master):
                    continue
                for output_pin, output_net in pins.items():
                    if self.direction(master, output_pin) == 'output':
                        queue.append(output_net)
        self.cones[net] = cone
        return cone

    def endpoints(self, net):
        """Sequential or macro pins, and ports, reached from net."""
        found = set()
        for current in self.fanout_cone(net):
            for name, pin in self.loads.get(current, []):
                if not self.combinational(self.insts[name][0]):
                    found.add((name, pin))
            for port in self.output_ports.get(current, []):
                found.add((port, 'port'))
        return found

    def gated_registers(self, gate):
        """Registers whose clock comes from a gate's output through buffers."""
        registers = []
        queue = [self.insts[gate][1]['GCLK']]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                master, pins = self.insts[name]
                if re.match(r'^(BUF|HB|INV|CKINV)', master) and 'Y' not in pins:
                    continue  # a clock tree's dummy load
                if BUFFER.match(master):
                    queue.append(pins['Y'])
                elif pin == 'CLK' and re.match(r'^(SDF|DFF)', master):
                    registers.append(name)
                else:
                    fail(f'clock gate {gate} reaches {name}/{pin} ({master}), neither buffer nor register')
        return registers


def table(netlist, net, variables):
    rows = {}
    for bits in itertools.product((False, True), repeat=len(variables)):
        rows[bits] = netlist.value(net, dict(zip(variables, bits)), {})
    return rows


# -----------------------------------------------------------------------------
# Plan
# -----------------------------------------------------------------------------

def find_port_net(netlist, port):
    if port not in netlist.ports:
        fail(f'no port {port}')
    return netlist.ports[port][1]


def plan(netlist, ready_port):
    ready = find_port_net(netlist, ready_port)
    cone = netlist.fanout_cone(ready)
    gates = sorted(name for name, (master, pins) in netlist.insts.items()
                   if master.startswith('ICG') and pins.get('ENA') in cone)
    if not gates:
        fail(f'no clock gate enable depends on {ready_port}')
    memo = {}
    control = set()
    for gate in gates:
        control |= netlist.support(netlist.insts[gate][1]['ENA'], memo)
    if ready not in control:
        fail('the ready input is not in the enables\' support')
    registers_of = {}
    for gate in gates:
        for register in netlist.gated_registers(gate):
            registers_of[register] = gate
    state = sorted(control - {ready})
    if len(state) > MAX_SUPPORT - 1:
        fail(f'enable support of {len(state)} nets is too wide to tabulate')

    # Enable cofactors
    enables = {}
    for gate in gates:
        net = netlist.insts[gate][1]['ENA']
        rows = table(netlist, net, [ready] + state)
        x = {bits[1:]: value for bits, value in rows.items() if bits[0]}
        y = {bits[1:]: value for bits, value in rows.items() if not bits[0]}
        enables[gate] = (x, y)

    def enabled_ready_values(gate, bits):
        x, y = enables[gate]
        return [value for value, row in ((True, x), (False, y)) if row[bits]]

    # Select nets: the first nets in each gated register's data cone that
    # depend on the ready input and on control nets only
    frontier = defaultdict(set)
    for register, gate in registers_of.items():
        queue = [netlist.insts[register][1]['D']]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen or net not in cone:
                continue
            seen.add(net)
            if netlist.support(net, memo) <= control:
                frontier[net].add(register)
                continue
            name, pin = netlist.driver[net]
            master, pins = netlist.insts[name]
            queue.extend(n for p, n in pins.items() if netlist.direction(master, p) == 'input')

    # Each select net is taken up its buffer tree while every endpoint of the
    # buffer's input is a gated register's data pin.
    def only_gated_data(net):
        return all(pin == 'D' and name in registers_of for name, pin in netlist.endpoints(net))

    points = set()
    for net in frontier:
        if not only_gated_data(net):
            fail(f'select net {net} reaches more than gated registers\' data pins')
        while net in netlist.driver:
            name, pin = netlist.driver[net]
            master, pins = netlist.insts[name]
            if not BUFFER.match(master) or pins['A'] not in cone or not only_gated_data(pins['A']):
                break
            net = pins['A']
        points.add(net)

    # The new select is the old one's value wherever a register it reaches
    # loads. Where two registers want different values (a meta register in
    # reset, say, loads whatever the select), each value is tried against
    # every such register's data input with its other inputs enumerated.
    # Nets that the ready input does not reach are cut and taken as free,
    # which can only add assignments to those that must agree.
    # Nets of the control registers alone are evaluated, not cut, so that a
    # reset or a valid bit keeps its tie to the state.
    local_memo = {}

    def local_cut(net):
        return net not in cone and not netlist.support(net, memo) <= control

    def loads_same(register, net, value, bits):
        gate = registers_of[register]
        data = netlist.insts[register][1]['D']
        others = sorted(netlist.support(data, local_memo, local_cut)
                        - set(state) - {ready})
        if len(others) > MAX_SUPPORT:
            fail(f'data input of {register} has {len(others)} support nets, too many to enumerate')
        base = dict(zip(state, bits))
        for ready_value in enabled_ready_values(gate, bits):
            for other_bits in itertools.product((False, True), repeat=len(others)):
                env = dict(base)
                env[ready] = ready_value
                env.update(zip(others, other_bits))
                old = netlist.value(data, env, {})
                env[net] = value
                if netlist.value(data, env, {}) != old:
                    return False
        return True

    selects = {}
    for net in sorted(points):
        rows = table(netlist, net, [ready] + state)
        reached = sorted({name for name, pin in netlist.endpoints(net)})
        reached_gates = sorted({registers_of[name] for name in reached})
        function = {}
        for bits in itertools.product((False, True), repeat=len(state)):
            wanted = set()
            for gate in reached_gates:
                for ready_value in enabled_ready_values(gate, bits):
                    wanted.add(rows[(ready_value,) + bits])
            if len(wanted) == 1:
                function[bits] = wanted.pop()
                continue
            if not wanted:
                function[bits] = rows[(False,) + bits]
                continue
            misses = {}
            for value in (False, True):
                misses[value] = [r for r in reached if not loads_same(r, net, value, bits)]
                if not misses[value]:
                    function[bits] = value
                    break
            else:
                fail(f'select net {net} has no single value where its registers load, for {bits}: '
                     f'{len(misses[False])} registers want 1 (first {misses[False][:2]}), '
                     f'{len(misses[True])} want 0 (first {misses[True][:2]})')
        selects[net] = function
    return ready, gates, state, enables, selects, registers_of


# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

def verilog_table(name, variables, function):
    ones = [bits for bits, value in function.items() if value]
    if not ones:
        return f"  assign {name} = 1'b0;\n"
    if len(ones) == len(function):
        return f"  assign {name} = 1'b1;\n"
    terms = []
    for bits in ones:
        terms.append('(' + ' & '.join(('' if bit else '~') + variables[i] for i, bit in enumerate(bits)) + ')')
    return f"  assign {name} = " + ' | '.join(terms) + ';\n'


def map_functions(functions, inputs, libs, dont_use, work):
    """functions: {output: truth table over inputs}. Returns mapped cells."""
    names = [f'i{index}' for index in range(len(inputs))]
    text = 'module rsp_logic (' + ', '.join(names + list(functions)) + ');\n'
    for name in names:
        text += f'  input {name};\n'
    for output in functions:
        text += f'  output {output};\n'
    for output, function in functions.items():
        text += verilog_table(output, names, function)
    text += 'endmodule\n'
    source = os.path.join(work, 'rsp_logic.v')
    mapped = os.path.join(work, 'rsp_logic_mapped.v')
    with open(source, 'w') as channel:
        channel.write(text)
    liberty_args = ' '.join(f'-liberty {lib}' for lib in libs)
    dont_use_args = ' '.join(f'-dont_use {pattern}' for pattern in dont_use)
    script = (f'read_verilog {source}; synth -top rsp_logic -flatten; '
              f'abc {liberty_args} {dont_use_args}; opt_clean -purge; '
              f'write_verilog -noattr -noexpr {mapped}')
    result = subprocess.run(['yosys', '-q', '-p', script], capture_output=True, text=True)
    if result.returncode:
        fail('yosys mapping failed:\n' + result.stdout[-2000:] + result.stderr[-2000:])
    with open(mapped) as channel:
        body = channel.read()
    cells = []
    for match in re.finditer(r'\n\s*(\w+)\s+(\S+)\s*\(([^;]*)\);', body):
        master = match.group(1)
        if master in ('module', 'input', 'output', 'wire'):
            continue
        pins = dict(re.findall(r'\.(\w+)\(([^)]*)\)', match.group(3)))
        cells.append((master, {pin: net.strip() for pin, net in pins.items()}))
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r'assign\s+(\S+)\s*=\s*([^;]+);', body))
    return names, cells, assigns


# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

def tcl_word(text):
    return '{' + text + '}'


def write_edits(netlist, result, libs, dont_use, out, work):
    ready, gates, state, enables, selects, registers_of = result
    functions = {}
    for index, gate in enumerate(gates):
        x, y = enables[gate]
        functions[f'x{index}'] = x
        functions[f'y{index}'] = y
    select_outputs = {}
    for index, (net, function) in enumerate(sorted(selects.items())):
        functions[f's{index}'] = function
        select_outputs[net] = f's{index}'
    names, cells, assigns = map_functions(functions, state, libs, dont_use, work)
    local = dict(zip(names, state))

    lines = ['# Generated by flow/scripts/rsp_plan.py from the routed database; do not edit.']
    lines.append('set rsp_new_cells {}')
    lines.append('set rsp_new_nets {}')
    lines.append('set rsp_anchor [dict create]')
    counter = [0]

    def new_net(base):
        counter[0] += 1
        name = f'rsp_eco_{base}_{counter[0]}'
        lines.append(f'lappend rsp_new_nets [rsp_net {tcl_word(name)}]')
        return name

    # Mapped logic: internal nets of the mapped module get new nets. Each
    # register net that the logic reads does so through a buffer of its own
    # beside the register, so that the register's net takes one new load
    # (run R17: reset_n_reg's QN with 13 new loads was 7.6 ps over the slew
    # limit at SS).
    net_of = {}
    constant_cells = {}

    def resolve(net, anchor):
        if net in net_of:
            return net_of[net]
        if net in local:
            register_net = local[net]
            buffered = new_net('state')
            driver = netlist.driver[register_net][0]
            lines.append(f'lappend rsp_new_cells [rsp_cell BUFx4f_ASAP7_75t_R {tcl_word(buffered + "_buf")} '
                         f'[list A {tcl_word(register_net)} Y {tcl_word(buffered)}] {tcl_word(driver)}]')
            net_of[net] = buffered
            return buffered
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            key = net[-1]
            if key not in constant_cells:
                name = new_net('tie' + key)
                master = 'TIEHIx1_ASAP7_75t_R' if key == '1' else 'TIELOx1_ASAP7_75t_R'
                pin = 'H' if key == '1' else 'L'
                lines.append(f'lappend rsp_new_cells [rsp_cell {master} {tcl_word(name + "_cell")} '
                             f'[list {pin} {tcl_word(name)}] {tcl_word(anchor)}]')
                constant_cells[key] = name
            return constant_cells[key]
        if net in assigns:
            net_of[net] = resolve(assigns[net], anchor)
            return net_of[net]
        net_of[net] = new_net('n')
        return net_of[net]

    anchor = netlist.insts[gates[0]][1]['ENA']
    anchor_inst = netlist.driver[anchor][0]
    for master, pins in cells:
        connections = []
        for pin, net in pins.items():
            connections.append(f'{pin} {tcl_word(resolve(net, anchor_inst))}')
        counter[0] += 1
        lines.append(f'lappend rsp_new_cells [rsp_cell {master} rsp_eco_cell_{counter[0]} '
                     f'[list {" ".join(connections)}] {tcl_word(anchor_inst)}]')

    # Enables: en = ready ? x : y, from the port buffer's output, which stays
    # the port's one load
    port_loads = netlist.loads[ready]
    if len(port_loads) != 1 or not BUFFER.match(netlist.insts[port_loads[0][0]][0]):
        fail(f'the ready port drives {len(port_loads)} loads, not one port buffer')
    port_buffer = port_loads[0][0]
    ready = netlist.insts[port_buffer][1]['Y']
    ready_inverted = new_net('ready_n')
    lines.append(f'lappend rsp_new_cells [rsp_cell INVx1_ASAP7_75t_R rsp_eco_ready_inv '
                 f'[list A {tcl_word(ready)} Y {tcl_word(ready_inverted)}] {tcl_word(port_buffer)}]')
    for index, gate in enumerate(gates):
        x = resolve(f'x{index}', gate)
        y = resolve(f'y{index}', gate)
        enable = new_net('enable')
        lines.append(f'lappend rsp_new_cells [rsp_cell AO22x1_ASAP7_75t_R rsp_eco_enable_{index} '
                     f'[list A1 {tcl_word(ready)} A2 {tcl_word(x)} B1 {tcl_word(ready_inverted)} '
                     f'B2 {tcl_word(y)} Y {tcl_word(enable)}] {tcl_word(gate)}]')
        lines.append(f'rsp_move {tcl_word(gate)} ENA {tcl_word(enable)}')

    # Selects: the buffer at the point takes the new function; a point that a
    # gate drives gets a buffer of the new function in the gate's place.
    for net, output in sorted(select_outputs.items()):
        source = resolve(output, netlist.driver[net][0])
        name, pin = netlist.driver[net]
        master = netlist.insts[name][0]
        if BUFFER.match(master):
            lines.append(f'rsp_move {tcl_word(name)} A {tcl_word(source)}')
        else:
            lines.append(f'rsp_free {tcl_word(name)} {pin}')
            counter[0] += 1
            lines.append(f'lappend rsp_new_cells [rsp_cell BUFx4f_ASAP7_75t_R rsp_eco_select_{counter[0]} '
                         f'[list A {tcl_word(source)} Y {tcl_word(net)}] {tcl_word(name)}]')
    lines.append(f'set rsp_figures [dict create gates {len(gates)} gated_registers {len(registers_of)} '
                 f'select_points {len(selects)} state_nets {len(state)} mapped_cells {len(cells)}]')
    with open(out, 'w') as channel:
        channel.write('\n'.join(lines) + '\n')
    print(f'rsp_plan: {len(gates)} clock gates ({len(registers_of)} registers), '
          f'{len(selects)} select points, {len(cells)} mapped cells over {len(state)} register nets')


# -----------------------------------------------------------------------------
# Check
# -----------------------------------------------------------------------------

def verify(before, after, ready_port):
    """Next state of every register behind the gates, each enable, and every
    other endpoint of a changed net, before and after."""
    ready = find_port_net(before, ready_port)
    cone = before.fanout_cone(ready)
    gates = sorted(name for name, (master, pins) in before.insts.items()
                   if master.startswith('ICG') and pins.get('ENA') in cone)
    if not gates:
        fail('check: no clock gate enable depends on the ready input before the edits')
    for gate in gates:
        if gate not in after.insts:
            fail(f'check: clock gate {gate} is gone')
    ready_after = find_port_net(after, ready_port)
    cone_after = after.fanout_cone(ready_after)

    # Every instance whose pins changed is new, in the ready input's cone
    # before, or a clock gate whose enable moved.
    for name, (master, pins) in after.insts.items():
        if name in before.insts and before.insts[name] == [master, pins]:
            continue
        if name not in before.insts:
            continue
        outputs = [n for p, n in before.insts[name][1].items() if before.direction(master, p) == 'output']
        if master.startswith('ICG') or any(n in cone for n in outputs):
            continue
        fail(f'check: {name} changed outside the ready input\'s cone')

    # Nets outside both cones, driven by the same instance in both netlists,
    # have the same cone in both and are cut there.
    control = set()
    full_memo = {}
    for gate in gates:
        control |= before.support(before.insts[gate][1]['ENA'], full_memo)

    def unchanged(net):
        if net in cone or net in cone_after:
            return False
        if net in before.driver and before.support(net, full_memo) <= control:
            return False
        if net not in before.driver or net not in after.driver:
            return net not in before.driver and net not in after.driver
        return before.driver[net] == after.driver[net]

    memo_before, memo_after = {}, {}
    checked = 0

    def same(before_net, after_net, guard, label):
        nonlocal checked
        variables = sorted(before.support(before_net, memo_before, unchanged)
                           | after.support(after_net, memo_after, unchanged)
                           | (guard[2] if guard else frozenset()))
        if len(variables) > MAX_SUPPORT + 4:
            fail(f'check: {label} has {len(variables)} support nets, too many to enumerate')
        for bits in itertools.product((False, True), repeat=len(variables)):
            env = dict(zip(variables, bits))
            if guard and not guard[0].value(guard[1], env, {}):
                continue
            if before.value(before_net, env, {}) != after.value(after_net, env, {}):
                fail(f'check: {label} differs for ' +
                     ', '.join(f'{v}={int(b)}' for v, b in zip(variables, bits)))
        checked += 1

    for gate in gates:
        enable_before = before.insts[gate][1]['ENA']
        enable_after = after.insts[gate][1]['ENA']
        same(enable_before, enable_after, None, f'enable of {gate}')
        registers = before.gated_registers(gate)
        if sorted(registers) != sorted(after.gated_registers(gate)):
            fail(f'check: registers behind {gate} differ')
        guard_support = before.support(enable_before, memo_before, unchanged)
        for register in registers:
            same(before.insts[register][1]['D'], after.insts[register][1]['D'],
                 (before, enable_before, guard_support), f'next state of {register}')

    # Every other endpoint whose cone holds a net that the edits changed
    changed = set()
    for name, (master, pins) in after.insts.items():
        if master.startswith('ICG'):
            continue
        if name not in before.insts or before.insts[name][0] != master or before.insts[name][1] != pins:
            for pin, net in pins.items():
                if after.direction(master, pin) == 'output':
                    changed.add(net)
    for name, (master, pins) in before.insts.items():
        if name not in after.insts:
            for pin, net in pins.items():
                if before.direction(master, pin) == 'output' and net in after.driver:
                    changed.add(net)
    gated = set()
    for gate in gates:
        gated |= set(before.gated_registers(gate))
    others = set()
    for net in changed:
        for name, pin in after.endpoints(net):
            if name in gates and pin == 'ENA':
                continue
            if name in gated and pin == 'D':
                continue
            others.add((name, pin))
    for name, pin in sorted(others):
        if pin == 'port':
            before_net, after_net = before.ports[name][1], after.ports[name][1]
        else:
            if name not in before.insts:
                fail(f'check: new endpoint {name}/{pin}')
            before_net, after_net = before.insts[name][1][pin], after.insts[name][1][pin]
        same(before_net, after_net, None, f'endpoint {name}/{pin}')
    reached = set()
    for name, pin in after.endpoints(ready_after):
        if name in gated and pin == 'D':
            reached.add(name)
    print(f'rsp_plan check: {checked} functions equal; {len(gates)} enables, '
          f'{len(gated)} gated registers, {len(others)} other endpoints; '
          f'the ready input reaches {len(reached)} gated data pins')
    return len(reached)


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True, help='dump of the database before the edits')
    parser.add_argument('--after', help='dump after the edits, for --verify')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--map-liberty', nargs='+', help='views that the mapping may use')
    parser.add_argument('--dont-use', nargs='*', default=[])
    parser.add_argument('--port', default='rsp_ready')
    parser.add_argument('--out', help='Tcl edits to write')
    parser.add_argument('--verify', action='store_true')
    parser.add_argument('--work', default=None)
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    before = Netlist(args.netlist, liberty)
    if args.verify:
        if not args.after:
            fail('--verify needs --after')
        after = Netlist(args.after, liberty)
        reached = verify(before, after, args.port)
        if reached:
            fail(f'check: the ready input still reaches {reached} gated data pins')
        print('rsp_plan check: PASS')
        return
    if not args.out or not args.map_liberty:
        fail('--out and --map-liberty are needed to plan')
    work = args.work or tempfile.mkdtemp(prefix='rsp_plan_')
    os.makedirs(work, exist_ok=True)
    result = plan(before, args.port)
    write_edits(before, result, args.map_liberty, args.dont_use, args.out, work)


if __name__ == '__main__':
    main()
