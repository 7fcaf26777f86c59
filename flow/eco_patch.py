#!/usr/bin/env python3

import argparse
import gzip
import glob
import os
import random
import re
import subprocess
import sys

SEQUENTIAL = re.compile(r'^(DFF|SDF|ICG|DLL|DHL|fake)')
OUTPUT_PINS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}


def source_name(name):
    return re.sub(r'\$_[A-Z0-9_]+_$', '', name)


def read_functions(folder):
    functions = {}
    for path in glob.glob(os.path.join(folder, 'asap7sc7p5t_*_RVT_TT_nldm_*.lib.gz')):
        cell = None
        pin = None
        with gzip.open(path, 'rt') as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+?)_ASAP7_75t_R"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]+)"', line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


COMPILED = {}


def compile_function(text):
    if text in COMPILED:
        return COMPILED[text]
    expression = text.replace('!', ' ~').replace('*', ' & ').replace('+', ' | ').strip()
    names = sorted(set(re.findall(r'[A-Za-z_]\w*', expression)))
    COMPILED[text] = (names, compile(expression, text, 'eval'))
    return COMPILED[text]


def parse_netlist(path):
    text = open(path).read()
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    cells = {}
    assigns = []
    ports = {}
    order = []
    for statement in re.split(r';', text):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ('input', 'output', 'inout'):
            body = statement[len(head):].strip()
            width = None
            match = re.match(r'\[(\d+):(\d+)\]\s*(.*)', body, re.S)
            if match:
                width = (int(match.group(1)), int(match.group(2)))
                body = match.group(3)
            for name in re.split(r'\s*,\s*', body.strip()):
                name = name.strip().lstrip('\\').strip()
                if not name:
                    continue
                if width:
                    high, low = width
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports['%s[%d]' % (name, bit)] = head
                else:
                    ports[name] = head
            continue
        if head in ('module', 'endmodule', 'wire', 'reg', 'supply0', 'supply1'):
            continue
        if head == 'assign':
            match = re.match(r'assign\s+(.*?)\s*=\s*(.*)', statement, re.S)
            assigns.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.match(r'(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', statement, re.S)
        if not match:
            continue
        master, name, body = match.group(1), match.group(2).lstrip('\\'), match.group(3)
        pins = {}
        for pin in re.finditer(r'\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)', body):
            value = pin.group(2).strip()
            if value.startswith('{'):
                bits = [net_name(part) for part in value[1:-1].split(',')]
                for index, bit in enumerate(reversed(bits)):
                    pins['%s[%d]' % (pin.group(1), index)] = bit
            elif value:
                pins[pin.group(1)] = net_name(value)
        cells[name] = (master, pins)
        order.append(name)
    return cells, assigns, ports, order


SPARE = re.compile(r'^spare_')


def without_spares(network):
    """the network as synthesis knows it: spare cells left out"""
    for name in [name for name in network.cells if SPARE.match(name)]:
        del network.cells[name]
    network.order = [name for name in network.order if not SPARE.match(name)]
    network.driver = {net: driver for net, driver in network.driver.items() if not SPARE.match(driver[0])}


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:].strip()
    return text


def short_master(master):
    return re.sub(r'_ASAP7_75t_\w+$', '', master)


def is_sequential(master):
    return bool(SEQUENTIAL.match(short_master(master)))


class Network:
    def __init__(self, path, functions, register_name):
        self.cells, self.assigns, self.ports, self.order = parse_netlist(path)
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.register_name = register_name
        self.alias = {}
        for left, right in self.assigns:
            self.alias[left] = right

    def is_output(self, master, pin):
        base = short_master(master)
        if base in self.functions and pin in self.functions[base]:
            return True
        if is_sequential(master):
            return pin.split('[')[0] in OUTPUT_PINS or pin.startswith(('rd_out', 'dout', 'Q'))
        return pin in OUTPUT_PINS

    def free_key(self, net):
        """the key of a net that the simulation gives random values, or None"""
        net = self.resolve(net)
        if net in ('1\'b0', '1\'b1') or re.match(r"^1'b[01]$", net):
            return None
        if net not in self.driver:
            return ('port', net)
        name, pin = self.driver[net]
        master = self.cells[name][0]
        if is_sequential(master):
            return ('state', self.register_name(name), pin)
        return None

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net


# Each 64-bit lane gives every group of registers (one name, any index) a
# bias of its own, so that conjunctions over many registers, such as every
# bit of a mask clear and every queue short, still occur.
LANE_BIAS = {}


def biased_random(width, group):
    lanes = (width + 63) // 64
    if group not in LANE_BIAS:
        LANE_BIAS[group] = [random.choice([0, 0, 1, -1, 2, -2, 4, -4, 7, -7]) for _ in range(lanes)]
    value = 0
    for lane in range(lanes):
        bias = LANE_BIAS[group][lane]
        bits = random.getrandbits(64)
        for _ in range(abs(bias)):
            if bias > 0:
                bits &= random.getrandbits(64)
            else:
                bits |= random.getrandbits(64)
        value |= bits << (64 * lane)
    return value & ((1 << width) - 1)


def simulate(network, free_values, width):
    mask = (1 << width) - 1
    values = {}

    def value(net):
        net = network.resolve(net)
        if net in values:
            return values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if re.match(r"^1'b0$", current):
                values[current] = 0
                stack.pop()
                continue
            if re.match(r"^1'b1$", current):
                values[current] = mask
                stack.pop()
                continue
            key = network.free_key(current)
            if key is not None or current not in network.driver:
                if key is None:
                    key = ('port', current)
                if key not in free_values:
                    free_values[key] = biased_random(width, re.sub(r'\[\d+\]', '[]', str(key[:2])))
                values[current] = free_values[key]
                stack.pop()
                continue
            name, pin = network.driver[current]
            master, pins = network.cells[name]
            base = short_master(master)
            function = network.functions.get(base, {}).get(pin)
            if function is None:
                if base.startswith('TIELO'):
                    values[current] = 0
                elif base.startswith('TIEHI'):
                    values[current] = mask
                else:
                    raise SystemExit('no function for %s pin %s' % (master, pin))
                stack.pop()
                continue
            inputs, code = compile_function(function)
            missing = [network.resolve(pins[i]) for i in inputs if network.resolve(pins.get(i, "1'b0")) not in values]
            if missing:
                stack.extend(missing)
                continue
            env = {i: values[network.resolve(pins.get(i, "1'b0"))] for i in inputs}
            values[current] = eval(code, {}, env) & mask
            stack.pop()
        return values[net]

    return value, values


def observed_inputs(network):
    """register data, gate enable, macro and output-port pins, with their nets"""
    points = {}
    for name, (master, pins) in network.cells.items():
        if not is_sequential(master):
            continue
        base = short_master(master)
        for pin, net in pins.items():
            if network.is_output(master, pin) or pin in ('CLK', 'SI', 'SE', 'clk'):
                continue
            if base.startswith('ICG') and pin != 'ENA':
                continue
            points[('pin', network.register_name(name), pin)] = net
    # the chain ends are the stitch's, not the synthesized netlist's
    for port, direction in network.ports.items():
        if direction == 'output' and not port.startswith('scan_out'):
            points[('port', port)] = port
    return points


ROWS = {}


def truth_rows(function, inputs):
    if (function, tuple(inputs)) in ROWS:
        return ROWS[(function, tuple(inputs))]
    names, code = compile_function(function)
    rows = []
    for row in range(1 << len(inputs)):
        env = {name: (row >> inputs.index(name)) & 1 for name in names}
        if eval(code, {}, env) & 1:
            rows.append(''.join(str((row >> index) & 1) for index in range(len(inputs))))
    ROWS[(function, tuple(inputs))] = rows
    return rows


class Prover:
    """exact equality of two nets, each in its own network, by a miter in ABC"""

    def __init__(self, folder):
        self.folder = folder
        self.count = 0

    def cone(self, network, root, prefix, lines, inputs):
        names = {}

        def name_of(net):
            net = network.resolve(net)
            if re.match(r"^1'b0$", net):
                return 'constant_zero'
            if re.match(r"^1'b1$", net):
                return 'constant_one'
            key = network.free_key(net)
            if key is None and net not in network.driver:
                key = ('port', net)
            if key is not None:
                name = 'input_' + re.sub(r'[^A-Za-z0-9_]', '_', '_'.join(str(part) for part in key))
                inputs.add(name)
                return name
            if net not in names:
                names[net] = '%s%d' % (prefix, len(names))
                pending.append(net)
            return names[net]

        pending = []
        top = name_of(root)
        while pending:
            net = pending.pop()
            cell, pin = network.driver[net]
            master, pins = network.cells[cell]
            function = network.functions.get(short_master(master), {}).get(pin)
            if function is None:
                base = short_master(master)
                if base.startswith('TIELO'):
                    lines.append('.names %s' % names[net])
                    continue
                if base.startswith('TIEHI'):
                    lines.append('.names %s\n1' % names[net])
                    continue
                raise SystemExit('no function for %s pin %s' % (master, pin))
            variables, _ = compile_function(function)
            fanin = [name_of(pins.get(variable, "1'b0")) for variable in variables]
            lines.append('.names %s %s' % (' '.join(fanin), names[net]))
            lines.extend('%s 1' % row for row in truth_rows(function, variables))
        return top

    def equal(self, first_network, first, second_network, second):
        lines = []
        inputs = set()
        left = self.cone(first_network, first, 'a', lines, inputs)
        right = self.cone(second_network, second, 'b', lines, inputs)
        self.count += 1
        path = os.path.join(self.folder, 'miter_%d.blif' % self.count)
        with open(path, 'w') as handle:
            handle.write('.model miter\n.inputs %s\n.outputs difference\n' % ' '.join(sorted(inputs) or ['unused']))
            handle.write('.names constant_zero\n.names constant_one\n1\n')
            handle.write('\n'.join(lines) + '\n')
            handle.write('.names %s %s difference\n10 1\n01 1\n.end\n' % (left, right))
        result = subprocess.run(['yosys-abc', '-c', 'read_blif %s; strash; iprove' % path],
                                capture_output=True, text=True)
        os.remove(path)
        if 'UNSATISFIABLE' in result.stdout:
            return True
        if 'SATISFIABLE' in result.stdout:
            return False
        raise SystemExit('eco patch: no answer from the equivalence run on %s and %s' % (first, second))


class Patched:
    """the base with the new cells and moved inputs, as a network"""

    def __init__(self, base, cells):
        self.cells = cells
        self.functions = base.functions
        self.alias = base.alias
        self.register_name = base.register_name
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if base.is_output(master, pin):
                    self.driver[net] = (name, pin)
        self.base = base

    def is_output(self, master, pin):
        return self.base.is_output(master, pin)

    def free_key(self, net):
        return Network.free_key(self, net)

    def resolve(self, net):
        return Network.resolve(self, net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='netlist written from the routed database')
    parser.add_argument('--revised', required=True, help='synthesized netlist of the new RTL')
    parser.add_argument('--libs', required=True, help='folder of the kit Liberty files')
    parser.add_argument('--out', required=True, help='the target netlist')
    parser.add_argument('--report', required=True)
    parser.add_argument('--width', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--prefix', default='sweep_share')
    args = parser.parse_args()
    random.seed(args.seed)

    functions = read_functions(args.libs)
    # Spare cells take no part in the patch and pass to the target as they
    # stand, so that the change order keeps every one of them.
    routed = Network(args.base, functions, source_name)
    base = Network(args.base, functions, source_name)
    without_spares(base)
    spares = [name for name in routed.order if SPARE.match(name)]
    revised = Network(args.revised, functions, source_name)

    # Both netlists have the same registers, clock gates and macros. A net of
    # the new netlist whose simulated values a base net also takes is taken
    # from the base, so that only the cells behind an input that changed, back
    # to nets the base already has, are new.
    free_values = {}
    base_value, base_values = simulate(base, free_values, args.width)
    revised_value, revised_values = simulate(revised, free_values, args.width)

    # every net of the base, by its values
    for net in list(base.driver):
        base_value(net)
    by_value = {}
    same_value = {}
    for net, value in base_values.items():
        if net in base.driver or re.match(r"^1'b[01]$", net):
            by_value.setdefault(value, net)
            same_value.setdefault(value, []).append(net)

    base_points = observed_inputs(base)
    revised_points = observed_inputs(revised)
    missing = sorted(set(revised_points) ^ set(base_points))
    report = open(args.report, 'w')
    if missing:
        for point in missing[:20]:
            print('only in one netlist:', point, file=report)
        raise SystemExit('eco patch: the netlists differ in registers or ports, see ' + args.report)

    changed = [point for point, net in revised_points.items()
               if revised_value(net) != base_value(base_points[point])]

    # The patch is built from simulated values, then every changed input is
    # proved equal to the new netlist's. An input whose proof fails is built
    # again, with each of its nets taken from the base only where proved.
    prover = Prover(os.path.dirname(os.path.abspath(args.out)))
    proved = {}
    exact = set()
    by_register = {}
    for name, (master, pins) in base.cells.items():
        if is_sequential(master):
            by_register[source_name(name)] = name
    for attempt in range(6):
        # new cells behind the changed inputs, back to nets the base has
        new_cells = {}
        mapped = {}
        guessed = set()

        def base_net(net, exact_point=False):
            net = revised.resolve(net)
            if net in mapped and not (exact_point and net in guessed):
                return mapped[net]
            value = revised_value(net)
            if value in by_value and not exact_point:
                mapped[net] = by_value[value]
                guessed.add(net)
                return mapped[net]
            # every base net with these values is tried, since the first may
            # agree on the simulated values alone
            for candidate in same_value.get(value, [])[:12]:
                if (net, candidate) not in proved:
                    proved[(net, candidate)] = prover.equal(revised, net, base, candidate)
                    if not proved[(net, candidate)]:
                        print('eco patch: %s of the new netlist only simulates like %s' % (net, candidate))
                if proved[(net, candidate)]:
                    mapped[net] = candidate
                    guessed.discard(net)
                    return candidate
            key = revised.free_key(net)
            if key is not None:
                raise SystemExit('eco patch: no base net for %s' % (key,))
            name, pin = revised.driver[net]
            master, pins = revised.cells[name]
            new_name = '%s_%d' % (args.prefix, len(new_cells))
            new_net = '%s_net_%d' % (args.prefix, len(new_cells))
            new_cells[new_name] = None
            mapped[net] = new_net
            connections = {}
            for cell_pin, cell_net in pins.items():
                if revised.is_output(master, cell_pin):
                    connections[cell_pin] = new_net if cell_pin == pin else None
                else:
                    connections[cell_pin] = base_net(cell_net, exact_point)
            new_cells[new_name] = (master, {p: n for p, n in connections.items() if n is not None})
            return new_net

        # A changed input that takes another value only under a select of one or
        # two register or port nets is moved to a multiplexer in front of its old
        # net: new = select ? value : old, with the value a register or port net.
        mask = (1 << args.width) - 1
        free_nets = {}
        for net in base.driver:
            if base.free_key(net) is not None:
                free_nets[net] = base_value(net)
        for port, direction in base.ports.items():
            if direction == 'input':
                free_nets[port] = base_value(port)
        literals = []
        for net, value in free_nets.items():
            literals.append((net, False, value))
            literals.append((net, True, value ^ mask))
        by_masked = {}
        shared = {}

        def add_cell(master, pins, output):
            name = '%s_%d' % (args.prefix, len(new_cells))
            net = '%s_net_%d' % (args.prefix, len(new_cells))
            pins = dict(pins)
            pins[output] = net
            new_cells[name] = (master, pins)
            return net

        def literal_net(net, inverted):
            if not inverted:
                return net
            value = free_nets[net] ^ mask
            if value in by_value:
                return by_value[value]
            if ('not', net) not in shared:
                shared[('not', net)] = add_cell('INVx1_ASAP7_75t_R', {'A': net}, 'Y')
            return shared[('not', net)]

        def select_of(terms):
            """the select net and its complement, shared among the inputs that take it"""
            key = tuple(sorted(terms))
            if key not in shared:
                nets = [literal_net(net, inverted) for net, inverted, _ in terms]
                if len(nets) == 1:
                    # the select fans out to every input it serves, so it gets a
                    # cell of its own and leaves its register's loads as they were
                    positive = add_cell('BUFx2_ASAP7_75t_R', {'A': nets[0]}, 'Y')
                    negative = add_cell('INVx1_ASAP7_75t_R', {'A': nets[0]}, 'Y')
                else:
                    negative = add_cell('NAND2xp5_ASAP7_75t_R', {'A': nets[0], 'B': nets[1]}, 'Y')
                    positive = add_cell('INVx1_ASAP7_75t_R', {'A': negative}, 'Y')
                shared[key] = (positive, negative)
            return shared[key]

        def multiplexer(point):
            new_value = revised_value(revised_points[point])
            old_net = base.resolve(base_points[point])
            old_value = base_value(old_net)
            difference = new_value ^ old_value
            covers = [literal for literal in literals if not difference & ~literal[2] & mask and literal[2] != mask]
            if len(covers) > 48:
                return None
            selects = [[literal] for literal in covers]
            selects += [[first, second] for index, first in enumerate(covers) for second in covers[index + 1:]]
            for terms in selects:
                select = mask
                for _, _, value in terms:
                    select &= value
                key = tuple(sorted((net, inverted) for net, inverted, _ in terms))
                if key not in by_masked:
                    by_masked[key] = {}
                    for net, inverted, value in literals:
                        by_masked[key].setdefault(value & select, (net, inverted))
                target = new_value & select
                if target not in by_masked[key]:
                    continue
                value_net, value_inverted = by_masked[key][target]
                positive, negative = select_of([(net, inverted, 0) for net, inverted, _ in terms])
                value_net = literal_net(value_net, value_inverted)
                return add_cell('AO22x1_ASAP7_75t_R', {'A1': positive, 'A2': value_net, 'B1': negative, 'B2': old_net}, 'Y')
            return None

        sys.setrecursionlimit(100000)
        moves = {}
        for point in sorted(changed):
            if point in exact:
                moves[point] = base_net(revised_points[point], True)
            else:
                moves[point] = multiplexer(point) or base_net(revised_points[point])

        cells = dict(base.cells)
        for point, net in moves.items():
            if point[0] != 'pin':
                raise SystemExit('eco patch: output port %s changed, which this patch does not take' % point[1])
            name = by_register[point[1]]
            master, pins = cells[name]
            pins = dict(pins)
            pins[point[2]] = net
            cells[name] = (master, pins)
        for name, cell in new_cells.items():
            cells[name] = cell
        patched = Patched(base, cells)
        failed = set()
        for point in sorted(changed):
            if not prover.equal(revised, revised_points[point], patched, moves[point]):
                failed.add(point)
        print('eco patch: attempt %d, %d cells added, %d of %d changed inputs not proved' % (
            attempt + 1, len(new_cells), len(failed), len(changed)))
        if not failed:
            break
        exact |= failed

    else:
        raise SystemExit('eco patch: changed inputs still not proved after six attempts')

    # the base, with the changed inputs moved and the new cells added
    for name in spares:
        cells[name] = routed.cells[name]
    out_ports = {}
    for port, direction in base.ports.items():
        out_ports.setdefault(port.split('[')[0], []).append((port, direction))

    with open(args.out, 'w') as handle:
        module = re.search(r'module\s+(\S+)\s*\(', open(args.base).read()).group(1)
        names = sorted(out_ports)
        handle.write('module %s(%s);\n' % (module, ', '.join(names)))
        for port in names:
            bits = out_ports[port]
            direction = bits[0][1]
            indices = [int(re.search(r'\[(\d+)\]', bit).group(1)) for bit, _ in bits if '[' in bit]
            if indices:
                handle.write('  %s [%d:%d] %s;\n' % (direction, max(indices), min(indices), port))
            else:
                handle.write('  %s %s;\n' % (direction, port))
        nets = set()
        for master, pins in cells.values():
            nets.update(pins.values())
        for net in sorted(nets):
            if net in base.ports or re.match(r"^1'b[01]$", net) or re.match(r'^\w+\[\d+\]$', net) and net.split('[')[0] in out_ports:
                continue
            handle.write('  wire %s;\n' % verilog_net(net))
        for left, right in base.assigns:
            handle.write('  assign %s = %s;\n' % (verilog_net(left), verilog_net(right)))
        for name in base.order + spares + list(new_cells):
            master, pins = cells[name]
            buses = {}
            connections = []
            for pin, net in pins.items():
                match = re.match(r'^(\w+)\[(\d+)\]$', pin)
                if match:
                    buses.setdefault(match.group(1), {})[int(match.group(2))] = net
                else:
                    connections.append('.%s(%s)' % (pin, verilog_net(net)))
            for bus, bits in buses.items():
                connections.append('.%s({%s})' % (bus, ', '.join(verilog_net(bits[i]) for i in sorted(bits, reverse=True))))
            handle.write('  %s %s (%s);\n' % (master, verilog_net(name), ', '.join(connections)))
        handle.write('endmodule\n')

    print('eco patch: %d of %d inputs changed, %d cells added, %d spare cells kept' % (
        len(changed), len(revised_points), len(new_cells), len(spares)), file=report)
    for point in sorted(changed):
        print('  changed %s' % ' '.join(str(part) for part in point), file=report)
    for name, (master, pins) in new_cells.items():
        print('  added %s %s' % (name, short_master(master)), file=report)
    report.close()
    print('eco patch: %d of %d inputs changed, %d cells added' % (len(changed), len(revised_points), len(new_cells)))


def verilog_net(net):
    if re.match(r'^[A-Za-z_][A-Za-z0-9_]*(\[\d+\])?$', net) or re.match(r"^1'b[01]$", net):
        return net
    return '\\%s ' % net


if __name__ == '__main__':
    main()
