#!/usr/bin/env python3

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_patch import (Network, Patched, Prover, compile_function, is_sequential, observed_inputs,  # noqa: E402
                       read_functions, short_master, simulate, source_name, truth_rows, without_spares)

def loads_of(network):
    loads = {}
    for name, (master, pins) in network.cells.items():
        for pin, net in pins.items():
            if not network.is_output(master, pin):
                loads.setdefault(network.resolve(net), []).append((name, pin))
    return loads


def fanin_cells(network, net, limit=20000):
    """the gates behind a net, back to registers, macros and ports"""
    found = set()
    stack = [network.resolve(net)]
    while stack and len(found) < limit:
        current = stack.pop()
        if network.free_key(current) is not None or current not in network.driver:
            continue
        name, _ = network.driver[current]
        if name in found:
            continue
        found.add(name)
        master, pins = network.cells[name]
        for pin, input_net in pins.items():
            if not network.is_output(master, pin):
                stack.append(network.resolve(input_net))
    return found


def fanout_gates(network, loads, name):
    """the gates after a gate, in an order in which each follows its inputs"""
    cone = set()
    stack = [name]
    while stack:
        current = stack.pop()
        if current in cone:
            continue
        cone.add(current)
        master, pins = network.cells[current]
        for pin, net in pins.items():
            if network.is_output(master, pin):
                for load, _ in loads.get(network.resolve(net), []):
                    if not is_sequential(network.cells[load][0]):
                        stack.append(load)
    order = []
    placed = set()

    def visit(cell):
        if cell in placed:
            return
        placed.add(cell)
        master, pins = network.cells[cell]
        for pin, net in pins.items():
            if network.is_output(master, pin):
                continue
            driver = network.driver.get(network.resolve(net))
            if driver and driver[0] in cone:
                visit(driver[0])
        order.append(cell)

    sys.setrecursionlimit(100000)
    for cell in sorted(cone):
        visit(cell)
    return order


def forced(network, values, order, cell, pin, constant):
    """net values with one gate pin held at a constant, over that gate's fanout"""
    changed = {}
    for name in order:
        master, pins = network.cells[name]
        for output, net in pins.items():
            if not network.is_output(master, output):
                continue
            function = network.functions.get(short_master(master), {}).get(output)
            if function is None:
                continue
            inputs, code = compile_function(function)
            env = {}
            for variable in inputs:
                if name == cell and variable == pin:
                    env[variable] = constant
                else:
                    source = network.resolve(pins.get(variable, "1'b0"))
                    env[variable] = changed.get(source, values[source])
            changed[network.resolve(net)] = eval(code, {}, env) & MASK
    return changed


def main():
    global MASK
    parser = argparse.ArgumentParser()
    parser.add_argument('--base', required=True, help='netlist written from the routed database')
    parser.add_argument('--revised', required=True, help='synthesized netlist of the changed RTL')
    parser.add_argument('--reference', help='synthesized netlist of the RTL before the change, where the routed one '
                        'is a change order of its own and may differ from the changed netlist beyond the change')
    parser.add_argument('--libs', required=True, help='folder of the kit Liberty files')
    parser.add_argument('--out', required=True, help='the patch: rewired pins and spare gates')
    parser.add_argument('--report', required=True)
    parser.add_argument('--width', type=int, default=16384)
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    MASK = (1 << args.width) - 1
    work = os.path.dirname(os.path.abspath(args.out))

    functions = read_functions(args.libs)
    base = Network(args.base, functions, source_name)
    without_spares(base)
    revised = Network(args.revised, functions, source_name)
    reference = Network(args.reference, functions, source_name) if args.reference else None

    free_values = {}
    base_value, base_values = simulate(base, free_values, args.width)
    revised_value, revised_values = simulate(revised, free_values, args.width)
    for net in list(base.driver):
        base_value(net)
    for net in list(revised.driver):
        revised_value(net)
    if reference:
        reference_value, _ = simulate(reference, free_values, args.width)
        reference_points = observed_inputs(reference)

    base_points = observed_inputs(base)
    revised_points = observed_inputs(revised)
    missing = sorted(set(revised_points) ^ set(base_points))
    report = open(args.report, 'w')
    if missing:
        for point in missing[:20]:
            print('only in one netlist:', point, file=report)
        raise SystemExit('metal patch: the netlists differ in registers or ports, see ' + args.report)
    # The change is what differs between the two syntheses where a reference
    # is given: a change order's routed netlist can enable its clock gates
    # otherwise than a synthesis does, with the same next states.
    if reference:
        changed = sorted(point for point, net in revised_points.items()
                         if point in reference_points and revised_value(net) != reference_value(reference_points[point]))
    else:
        changed = sorted(point for point, net in revised_points.items()
                         if revised_value(net) != base_value(base_points[point]))
    changed_set = set(changed)
    print('metal patch: %d of %d register inputs and ports changed' % (len(changed), len(revised_points)))
    for point in changed:
        print('  changed %s' % ' '.join(str(part) for part in point), file=report)
    if not changed:
        raise SystemExit('metal patch: the netlists simulate alike, so there is nothing to patch')

    # A single gate pin that every changed input depends on is looked for,
    # whose net can be replaced by logic over nets that the base already has.
    cones = [fanin_cells(base, base_points[point]) for point in changed]
    common = set.intersection(*cones)
    loads = loads_of(base)
    point_of_net = {}
    for point, net in base_points.items():
        point_of_net.setdefault(base.resolve(net), []).append(point)
    by_value = {}
    for net, value in base_values.items():
        if net in base.driver or net in base.ports:
            by_value.setdefault(value, net)

    prover = Prover(work)
    candidates = []
    for cell in sorted(common):
        master, pins = base.cells[cell]
        order = fanout_gates(base, loads, cell)
        for pin, net in sorted(pins.items()):
            if base.is_output(master, pin):
                continue
            results = [forced(base, base_values, order, cell, pin, constant) for constant in (0, MASK)]
            # every observed point behind the gate must match the revised netlist
            touched = set()
            for changed_nets in results:
                for changed_net in changed_nets:
                    touched.update(point_of_net.get(changed_net, []))
            if not set(changed) <= touched:
                continue
            allowed = [MASK, MASK]
            for index, changed_nets in enumerate(results):
                for point in touched:
                    net_here = base.resolve(base_points[point])
                    value = changed_nets.get(net_here, base_values[net_here])
                    if point in changed_set:
                        wanted = revised_value(revised_points[point])
                    else:
                        wanted = base_values[net_here]
                    allowed[index] &= ~(value ^ wanted) & MASK
            if (allowed[0] | allowed[1]) != MASK:
                continue
            must_one = allowed[1] & ~allowed[0] & MASK
            must_zero = allowed[0] & ~allowed[1] & MASK
            candidates.append((cell, pin, must_one, must_zero, touched))
    print('metal patch: %d gates behind every changed input, %d pins that can take the change' % (
        len(common), len(candidates)))
    if not candidates:
        raise SystemExit('metal patch: no single pin takes the change')

    # the nets of the revised netlist that give each candidate's function,
    # and the revised cells that building each from base nets takes
    def build_cost(net, mapped, cells):
        net = revised.resolve(net)
        if net in mapped:
            return mapped[net]
        value = revised_values.get(net)
        if value is None:
            value = revised_value(net)
        if value in by_value:
            mapped[net] = by_value[value]
            return mapped[net]
        if revised.free_key(net) is not None or net not in revised.driver:
            raise KeyError(net)
        name, pin = revised.driver[net]
        master, pins = revised.cells[name]
        inputs = {}
        for cell_pin, cell_net in pins.items():
            if not revised.is_output(master, cell_pin):
                inputs[cell_pin] = build_cost(cell_net, mapped, cells)
        new_net = 'patch_net_%d' % len(cells)
        cells.append((master, pin, inputs, new_net))
        mapped[net] = new_net
        return new_net

    best = None
    for cell, pin, must_one, must_zero, touched in candidates:
        care = must_one | must_zero
        choices = []
        for net, value in base_values.items():
            if (net in base.driver or net in base.ports) and (value ^ must_one) & care == 0:
                choices.append((0, net, None))
                break
        for net, value in revised_values.items():
            if (value ^ must_one) & care != 0:
                continue
            cells = []
            try:
                build_cost(net, {}, cells)
            except KeyError:
                continue
            choices.append((len(cells), net, cells))
            if len(choices) > 200:
                break
        for cost, net, cells in choices:
            if best is None or cost < best[0]:
                best = (cost, cell, pin, net, cells, touched)
    if best is None:
        raise SystemExit('metal patch: no net of either netlist gives the function that a candidate pin needs')
    cost, cell, pin, net, cells, touched = best
    print('metal patch: %s/%s takes the change, from %d cells of the revised netlist' % (cell, pin, cost))

    # a net of the base that already gives the function needs no gate
    if cells is None:
        with open(args.out, 'w') as handle:
            handle.write('rewire %s %s %s\n' % (cell, pin, net))
        print('metal patch: %s/%s moves onto %s, with no spare gate' % (cell, pin, net))
        gates = []
        patch_output = net
    else:
        patch_lines = []
        leaves = []
        for master, out_pin, inputs, new_net in cells:
            function = functions[short_master(master)][out_pin]
            variables, _ = compile_function(function)
            fanin = [inputs.get(variable, "1'b0") for variable in variables]
            for leaf in fanin:
                if not leaf.startswith('patch_net_') and leaf not in leaves:
                    leaves.append(leaf)
            patch_lines.append((fanin, new_net, truth_rows(function, variables)))
        output = cells[-1][3]
        if len(leaves) > 12:
            raise SystemExit('metal patch: the new logic reads %d nets, more than the mapper takes' % len(leaves))

        # mapped onto the spare cells' functions
        names = {leaf: 'leaf%d' % index for index, leaf in enumerate(leaves)}
        blif = os.path.join(work, 'metal_patch.blif')
        with open(blif, 'w') as handle:
            handle.write('.model patch\n.inputs %s\n.outputs patch_out\n' % ' '.join(names[leaf] for leaf in leaves))
            handle.write(".names const0\n.names const1\n1\n")

            def blif_name(text):
                if text == "1'b0":
                    return 'const0'
                if text == "1'b1":
                    return 'const1'
                return names.get(text, text)
            for fanin, new_net, rows in patch_lines:
                handle.write('.names %s %s\n' % (' '.join(blif_name(item) for item in fanin), new_net))
                handle.write(''.join('%s 1\n' % row for row in rows))
            handle.write('.names %s patch_out\n1 1\n.end\n' % blif_name(output))
        genlib = os.path.join(work, 'spares.genlib')
        with open(genlib, 'w') as handle:
            handle.write('GATE zero 0 Y=CONST0;\nGATE one 0 Y=CONST1;\n')
            for kind, area, function, _ in SPARE_GATES:
                handle.write('GATE %s %d %s PIN * UNKNOWN 1 999 1 0 1 0\n' % (kind, area, function))
        mapped_blif = os.path.join(work, 'metal_patch_mapped.blif')
        result = subprocess.run(['yosys-abc', '-c', 'read_genlib %s; read_blif %s; strash; dc2; map -a; write_blif %s'
                                 % (genlib, blif, mapped_blif)], capture_output=True, text=True)
        if result.returncode != 0 or not os.path.exists(mapped_blif):
            raise SystemExit('metal patch: mapping failed: ' + result.stdout + result.stderr)

        gates = []
        buffers = {}
        text = open(mapped_blif).read().replace('\\\n', ' ')
        for line in text.splitlines():
            fields = line.split()
            if not fields:
                continue
            if fields[0] == '.gate':
                connections = dict(field.split('=') for field in fields[2:])
                gates.append((fields[1], connections))
            elif fields[0] == '.names' and len(fields) == 3:
                buffers[fields[2]] = fields[1]
        reverse = {name: leaf for leaf, name in names.items()}

        def base_name(text):
            seen = 0
            while text in buffers and seen < 10:
                text = buffers[text]
                seen += 1
            return reverse.get(text, text)

        with open(args.out, 'w') as handle:
            counts = {}
            for kind, connections in gates:
                if kind in ('zero', 'one'):
                    handle.write('tie %s %s\n' % ('low' if kind == 'zero' else 'high', connections['Y']))
                    continue
                counts[kind] = counts.get(kind, 0) + 1
                handle.write('gate %s %s\n' % (kind, ' '.join('%s=%s' % (p, base_name(n)) for p, n in sorted(connections.items()))))
            handle.write('rewire %s %s %s\n' % (cell, pin, base_name('patch_out')))
        print('metal patch: %d spare gates (%s) on %s/%s' % (
            sum(counts.values()), ', '.join('%d %s' % (n, k) for k, n in sorted(counts.items())), cell, pin))
        patch_output = base_name('patch_out')

    # the patch proved: every observed input behind the pin equals the revised one
    patched_cells = dict(base.cells)
    for index, (kind, connections) in enumerate(gates):
        if kind in ('zero', 'one'):
            patched_cells['metal_tie_%d' % index] = ('TIELOx1_ASAP7_75t_R' if kind == 'zero' else 'TIEHIx1_ASAP7_75t_R',
                                                     {'L' if kind == 'zero' else 'H': connections['Y']})
            continue
        master = {'inverter': 'INVx1', 'buffer': 'BUFx2', 'nand2': 'NAND2x1', 'nor2': 'NOR2x1',
                  'aoi21': 'AOI21x1', 'oai21': 'OAI21x1', 'xor2': 'XOR2x1'}[kind] + '_ASAP7_75t_R'
        patched_cells['metal_gate_%d' % index] = (master, {p: base_name(n) for p, n in connections.items()})
    master, pins = patched_cells[cell]
    pins = dict(pins)
    pins[pin] = patch_output
    patched_cells[cell] = (master, pins)
    patched = Patched(base, patched_cells)
    failed = []
    for point in sorted(touched):
        net_here = base_points[point]
        if point[0] == 'pin':
            for name, (cell_master, cell_pins) in patched_cells.items():
                if is_sequential(cell_master) and source_name(name) == point[1]:
                    net_here = cell_pins[point[2]]
                    break
        if point in changed_set:
            equal = prover.equal(revised, revised_points[point], patched, net_here)
        else:
            equal = prover.equal(base, base_points[point], patched, net_here)
        if not equal:
            failed.append(point)
    print('metal patch: %d observed inputs behind the pin, %d not proved' % (len(touched), len(failed)), file=report)
    for point in failed:
        print('  not proved %s' % ' '.join(str(part) for part in point), file=report)
    report.close()
    if failed:
        raise SystemExit('metal patch: %d inputs not proved equal to the revised netlist' % len(failed))
    print('metal patch: %d observed inputs behind the pin proved, the %d changed ones equal to the changed netlist and '
          'the rest to the routed one' % (len(touched), len(changed)))


if __name__ == '__main__':
    main()
