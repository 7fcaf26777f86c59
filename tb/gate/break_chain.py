#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist


def scan_input(text, instance):
    """The span of the net on the SI pin of instance in the netlist text."""
    head = re.search(re.escape(f" {instance.cell} {instance.name}") + r"\s", text)
    if head is None:
        sys.exit(f"break_chain: {instance.name} not found in the text")
    end = text.index(";", head.end())
    pin = re.compile(r"\.SI\(\s*([^)]*?)\s*\)").search(text, head.end(), end)
    if pin is None:
        sys.exit(f"break_chain: {instance.name} has no SI pin")
    return pin.start(1), pin.end(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("fault", help="cut:CHAIN:FLOP or swap:CHAIN:FLOP:CHAIN:FLOP, flops counted from scan_in")
    parser.add_argument("out")
    arguments = parser.parse_args()

    design = netlist.Netlist(netlist.read([arguments.netlist]), arguments.top)
    kind, *numbers = arguments.fault.split(":")
    places = [(int(numbers[index]), int(numbers[index + 1])) for index in range(0, len(numbers), 2)]
    flops = []
    for chain, position in places:
        trace = design.trace(f"scan_out[{chain}]")
        if trace["fault"] or not 1 <= position <= len(trace["flops"]):
            sys.exit(f"break_chain: chain {chain} has no flop {position} ({trace['fault'] or len(trace['flops'])})")
        flops.append(design.top.instances[trace["flops"][position - 1]])

    with open(arguments.netlist) as handle:
        text = handle.read()
    spans = [scan_input(text, flop) for flop in flops]
    nets = [text[start:end] for start, end in spans]
    if kind == "cut" and len(flops) == 1:
        replacement = [""]
    elif kind == "swap" and len(flops) == 2:
        replacement = [nets[1], nets[0]]
    else:
        sys.exit(f"break_chain: no such fault {arguments.fault}")

    # edit from the end so that the earlier spans stay valid
    for (start, end), net in sorted(zip(spans, replacement), reverse=True):
        text = text[:start] + net + text[end:]
    with open(arguments.out, "w") as handle:
        handle.write(text)

    for (chain, position), flop, net, new in zip(places, flops, nets, replacement):
        print(f"chain {chain}, flop {position} from scan_in ({flop.name}): SI {net} -> {new or 'open'}")
    print("broken chains:", " ".join(str(chain) for chain, _ in places))


if __name__ == "__main__":
    main()
