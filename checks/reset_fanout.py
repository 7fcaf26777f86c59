#!/usr/bin/env python3
"""usage: reset_fanout.py NETLIST NET ALLOWED LIBERTY...

Every register or unknown cell that NET reaches through logic in the flat
NETLIST must have a name that matches ALLOWED.
"""

import gzip
import re
import sys


def read_liberty(paths):
    outputs = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            name = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            pins = set(re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output", body))
            outputs[name] = pins
            if re.search(r"\b(ff|latch)\s*\(", body):
                sequential.add(name)
    return outputs, sequential


def read_netlist(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", body, re.S):
            pins[pin] = net.strip()
        instances.append((cell, name.lstrip("\\"), pins))
    assigns = re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", text, re.M)
    return instances, assigns


def norm(net):
    return net.lstrip("\\").strip()


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    netlist, start, allowed, libraries = sys.argv[1], sys.argv[2], re.compile(sys.argv[3]), sys.argv[4:]
    outputs, sequential = read_liberty(libraries)
    instances, assigns = read_netlist(netlist)
    if not instances:
        print(f"fail reset_fanout no instance read from {netlist}")
        print("end")
        return 1

    loads = {}
    for cell, name, pins in instances:
        for pin, net in pins.items():
            if cell in outputs and pin in outputs[cell]:
                continue
            loads.setdefault(norm(net), []).append((cell, name, pin))
    aliases = {}
    for left, right in assigns:
        aliases.setdefault(norm(right), []).append(norm(left))
    by_name = {name: (cell, pins) for cell, name, pins in instances}

    if start not in loads and start not in aliases:
        print(f"fail reset_fanout net {start} drives nothing in {netlist}")
        print("end")
        return 1

    reached = {}
    seen = set()
    todo = [start]
    while todo:
        net = todo.pop()
        if net in seen:
            continue
        seen.add(net)
        todo.extend(aliases.get(net, []))
        for cell, name, pin in loads.get(net, []):
            if cell in sequential or cell not in outputs:
                reached.setdefault(name, set()).add(pin)
                continue
            for out in outputs[cell]:
                if out in by_name[name][1]:
                    todo.append(norm(by_name[name][1][out]))

    bad = sorted(name for name in reached if not allowed.match(name))
    for name in bad:
        print(f"  {name} ({', '.join(sorted(reached[name]))})")
    verdict = "fail" if bad or not reached else "pass"
    print(f"{verdict} reset_fanout {start} reaches {len(reached)} registers, {len(bad)} outside the allowed set")
    print("end")
    return 1 if verdict == "fail" else 0


if __name__ == "__main__":
    sys.exit(main())
