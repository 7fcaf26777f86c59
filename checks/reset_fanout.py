#!/usr/bin/env python3
"""usage: reset_fanout.py NETLIST NET ALLOWED LIBERTY_FOLDER

Every register, macro or unknown cell that NET reaches through logic in the
flat NETLIST must have a name that matches ALLOWED.
"""

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'flow'))
from eco_patch import Network, is_sequential, read_functions, short_master  # noqa: E402
from metal_patch import fanout_gates, loads_of  # noqa: E402


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    netlist, start, allowed, folder = sys.argv[1], sys.argv[2], re.compile(sys.argv[3]), sys.argv[4]
    functions = read_functions(folder)
    network = Network(netlist, functions, lambda name: name)
    loads = loads_of(network)
    start = network.resolve(start)
    if not functions or start not in loads or start not in network.driver:
        print(f'fail reset_fanout net {start} drives nothing in {netlist}, or no cell functions in {folder}')
        print('end')
        return 1

    reached = {}
    for name in fanout_gates(network, loads, network.driver[start][0]):
        master, pins = network.cells[name]
        if short_master(master) not in functions:
            reached.setdefault(name, set()).add('input')
            continue
        for pin, net in pins.items():
            if network.is_output(master, pin):
                for load, load_pin in loads.get(network.resolve(net), []):
                    if is_sequential(network.cells[load][0]):
                        reached.setdefault(load, set()).add(load_pin)

    bad = sorted(name for name in reached if not allowed.match(name))
    for name in bad:
        print(f'  {name} ({", ".join(sorted(reached[name]))})')
    verdict = 'fail' if bad or not reached else 'pass'
    print(f'{verdict} reset_fanout {start} reaches {len(reached)} registers, {len(bad)} outside the allowed set')
    print('end')
    return 1 if verdict == 'fail' else 0


if __name__ == '__main__':
    sys.exit(main())
