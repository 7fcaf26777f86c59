#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

HERE = os.path.dirname(os.path.abspath(__file__))
HARNESS_SIGNALS = {"clk", "ring_clk", "rst_n", "ring_rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"}
SHIFT_MARGIN = 100


class Port:
    def __init__(self, fields):
        self.name, self.direction, width, self.clock, self.kind, self.value = fields
        self.width = int(width)


def level_rows(name, level):
    """The fields of each row of the list file name that belongs to level."""
    with open(os.path.join(HERE, name)) as handle:
        rows = [line.split("#")[0].split() for line in handle]
    rows = [fields[1:] for fields in rows if fields and fields[0] == level]
    if not rows:
        sys.exit(f"{name} has no row of {level}")
    return rows


def read_ports(level):
    return [Port(fields) for fields in level_rows("ports.txt", level)]


def sv_list(values):
    return "'{" + ", ".join(values) + "}"


def quoted(text):
    return '"' + text + '"'


def write_level(level, out):
    ports = read_ports(level)
    by_name = {port.name: port for port in ports}
    resets = {port.name: int(port.value) for port in ports if port.kind == "reset"}

    controls = []
    for port in ports:
        if port.kind == "control":
            for bit in range(port.width):
                label = port.name if port.width == 1 else f"{port.name}[{bit}]"
                controls.append((label, f"{port.name}[{bit}]", port.clock == "ring_clk"))

    items = []
    for port in ports:
        if port.kind != "data":
            continue
        valid = by_name[port.value]
        width = port.width // valid.width
        for item in range(valid.width):
            field = f"{port.name}[{width * item + width - 1}:{width * item}]"
            items.append((field, f"{valid.name}[{item}]", width, port.clock == "ring_clk"))
    item_bits = max(item[2] for item in items)
    scan_chains = next(port.width for port in ports if port.kind == "scan_in")

    with open(os.path.join(out, "level.svh"), "w") as handle:
        handle.write(f"localparam int SCAN_CHAINS = {scan_chains};\n")
        handle.write(f"localparam int CONTROL_BITS = {len(controls)};\n")
        handle.write(f"localparam int ITEMS = {len(items)};\n")
        handle.write(f"localparam int ITEM_BITS = {item_bits};\n")
        handle.write(f"localparam int CHECK_FROM = {resets['rst_n']};\n")
        handle.write(f"localparam int RING_CHECK_FROM = {resets.get('ring_rst_n', 0)};\n")
        handle.write(f"localparam string CONTROL_NAME [CONTROL_BITS] = {sv_list(quoted(label) for label, _, _ in controls)};\n")
        handle.write(f"localparam bit CONTROL_RING [CONTROL_BITS] = {sv_list(str(int(ring)) for _, _, ring in controls)};\n")
        handle.write(f"localparam string ITEM_NAME [ITEMS] = {sv_list(quoted(item[0]) for item in items)};\n")
        handle.write(f"localparam int ITEM_WIDTH [ITEMS] = {sv_list(str(item[2]) for item in items)};\n")
        handle.write(f"localparam bit ITEM_RING [ITEMS] = {sv_list(str(int(item[3])) for item in items)};\n")

    with open(os.path.join(out, "dut.svh"), "w") as handle:
        for port in ports:
            if port.name in HARNESS_SIGNALS:
                continue
            if port.direction == "in":
                handle.write(f"logic [{port.width - 1}:0] {port.name} = {port.value};\n")
            else:
                handle.write(f"wire [{port.width - 1}:0] {port.name};\n")
        handle.write("wire [SCAN_CHAINS-1:0] scan_out;\n")
        handle.write("wire [CONTROL_BITS-1:0] control;\n")
        handle.write("wire [ITEM_BITS-1:0] item_data [ITEMS];\n")
        handle.write("wire [ITEMS-1:0] item_valid;\n")
        handle.write(f"\n{level} dut (\n")
        handle.write(",\n".join(f"  .{port.name}({port.name})" for port in ports))
        handle.write("\n);\n\n")
        for index, (_, expression, _) in enumerate(controls):
            handle.write(f"assign control[{index}] = {expression};\n")
        for index, (field, valid, _, _) in enumerate(items):
            handle.write(f"assign item_data[{index}] = ITEM_BITS'({field});\n")
            handle.write(f"assign item_valid[{index}] = {valid};\n")


def read_plan(level):
    plan = []
    for fields in level_rows("chains.txt", level):
        first, last = map(int, fields[0].split("-"))
        if fields[1] == "stitch":
            plan += [(bit, None, None) for bit in range(first, last + 1)]
        else:
            low = int(fields[2].split("-")[0])
            plan += [(bit, fields[1], low + bit - first) for bit in range(first, last + 1)]
    return plan


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"scan chain (\d+) on (\S+): (\d+) flops", line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        sys.exit(f"{path} reports no scan chain")
    return chains


def pairs(values):
    return dict(value.split("=", 1) for value in values)


def write_chains(level, out, netlists, reports):
    modules = netlist.read(netlists.values())
    design = netlist.Netlist(modules, level)
    chains = {name: read_report(path) for name, path in reports.items()}
    partitions = {}

    rows = []
    for bit, instance, inner in read_plan(level):
        trace = design.trace(f"scan_out[{bit}]")
        notes = []
        inverters = trace["inverters"]
        traced = len(trace["flops"])
        if instance is None:
            clock, length = chains[level][bit]
        else:
            part = design.top.instances[instance].cell
            if part not in partitions:
                partitions[part] = netlist.Netlist(modules, part)
            clock, length = chains[part][inner]
            inner_trace = partitions[part].trace(f"scan_out[{inner}]")
            inverters += inner_trace["inverters"]
            traced += len(inner_trace["flops"])
            if inner_trace["fault"]:
                notes.append(f"{part} chain {inner}: {inner_trace['fault']}")
            if trace["parts"] != [(instance, f"scan_out[{inner}]")]:
                notes.append(f"passes {trace['parts']}, not {instance} chain {inner}")
        if trace["fault"]:
            notes.append(trace["fault"])
        elif trace["start"] != f"scan_in[{bit}]":
            notes.append(f"starts at {trace['start']}")
        if traced != length:
            notes.append(f"{traced} flops traced")
        if inverters % 2:
            notes.append(f"{inverters} inverters besides the flops, an odd number")
        invert = (length + inverters) % 2
        rows.append((bit, clock, length, traced, inverters, invert, instance or level, "; ".join(notes) or "-"))

    with open(os.path.join(out, "chains.tsv"), "w") as handle:
        handle.write("bit\tclock\tflops\ttraced\tinverters\tinverted\tpart\ttrace\n")
        for row in rows:
            handle.write("\t".join(map(str, row)) + "\n")
    with open(os.path.join(out, "chains.svh"), "w") as handle:
        handle.write(f"localparam int SHIFT_CYCLES = {max(row[2] for row in rows) + SHIFT_MARGIN};\n")
        handle.write(f"localparam int LENGTH [SCAN_CHAINS] = {sv_list(str(row[2]) for row in rows)};\n")
        handle.write(f"localparam bit INVERT [SCAN_CHAINS] = {sv_list(str(row[5]) for row in rows)};\n")

    for row in rows:
        polarity = "complement" if row[5] else "true value"
        print(f"chain {row[0]} ({row[6]}, {row[1]}): {row[2]} flops, {row[4]} inverters besides, "
              f"scan_out carries the {polarity}; trace: {row[7]}")
    faults = sum(row[7] != "-" for row in rows)
    print(f"{len(rows)} chains, {faults} with a trace finding")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["level", "chains"])
    parser.add_argument("level")
    parser.add_argument("out")
    parser.add_argument("--netlist", action="append", default=[], help="LEVEL=FILE, the level's own first")
    parser.add_argument("--report", action="append", default=[], help="LEVEL=FILE, the stitch report")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.step == "level":
        write_level(arguments.level, arguments.out)
    else:
        write_chains(arguments.level, arguments.out, pairs(arguments.netlist), pairs(arguments.report))


if __name__ == "__main__":
    main()
