#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks", "capture"))
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks", "scan"))
from capture import CLOCK_GATE, FLOP_CELL, LATCH, Netlist, read_reference  # noqa: E402
from chains import BUFFER, INVERTER, SCAN_FLOP  # noqa: E402

HELD_PINS = ["B_DIN", "B_ADDR", "A_ADDR"]


def read_plan(folder):
    with open(os.path.join(folder, "plan.json")) as source:
        return json.load(source)


def register_of(name):
    return re.sub(r"\[\d+\]$", "", name)


def module_of(name):
    return name.split(".")[0] if "." in name else ""


def start(args):
    """One register's start value in the RTL made the complement of what the
    chains load, in every pattern."""
    plan = read_plan(args.folder)
    registers = plan["registers"]
    numbers = [number for number, names in enumerate(registers) if register_of(names[0]) == args.register]
    if len(numbers) != 1:
        sys.exit(f"no single RTL register {args.register}")
    number = numbers[0]
    width = len(registers[number])
    path = os.path.join(args.folder, "state.mem")
    with open(path) as listing:
        lines = listing.read().split()
    for pattern in range(plan["patterns"]):
        line = lines[pattern * len(registers) + number]
        flipped = "".join("1" if bit == "0" else "0" for bit in line[-width:])
        lines[pattern * len(registers) + number] = line[:-width] + flipped
    with open(path, "w") as listing:
        listing.write("\n".join(lines) + "\n")
    print(f"{args.register}: {width} bits started inverted in {plan['patterns']} patterns")


def swap(args):
    """Two neighbouring flops past the middle of the first chain, both compared
    and of different modules, swapped in the order file."""
    plan = read_plan(args.folder)
    chain = plan["chains"][0]
    for position in range(len(chain) // 2, len(chain) - 1):
        first, second = chain[position], chain[position + 1]
        if module_of(first[1]) == module_of(second[1]):
            continue
        break
    else:
        sys.exit("no pair of flops to swap")
    with open(os.path.join(args.folder, "order.tsv")) as listing:
        lines = listing.read().splitlines()
    rows = [line.split("\t") for line in lines]
    for row in rows[1:]:
        if row[0] == "0" and row[4] in (first[0], second[0]):
            row[4] = second[0] if row[4] == first[0] else first[0]
    with open(args.out, "w") as listing:
        listing.write("\n".join("\t".join(row) for row in rows) + "\n")
    print(f"chain 0: {first[0]} and {second[0]} swapped")


def scan_data(netlist, load):
    path, pin = load
    return SCAN_FLOP.fullmatch(netlist.cells[path][0]) and pin == "SCD"


def outputs(netlist, path):
    cell, pins = netlist.cells[path]
    return [net for pin, net in pins.items() if netlist.is_output(cell, pin)]


def reaches(netlist, loads, net, targets):
    """Whether a net reaches the D pin of one of the target flops through logic."""
    seen = {net}
    stack = [net]
    while stack:
        for path, pin in loads[stack.pop()]:
            cell = netlist.cells[path][0]
            if SCAN_FLOP.fullmatch(cell) or FLOP_CELL.fullmatch(cell):
                if pin == "D" and path in targets:
                    return True
                continue
            if cell in netlist.macro_types or LATCH.fullmatch(cell) or CLOCK_GATE.fullmatch(cell):
                continue
            for output in outputs(netlist, path):
                if output not in seen:
                    seen.add(output)
                    stack.append(output)
    return False


def feeds_chain(netlist, loads, load):
    """Whether a load passes the net on to a scan data input through buffers
    and inverters, as a chain's own wiring does."""
    stack = [load]
    while stack:
        path, pin = stack.pop()
        cell = netlist.cells[path][0]
        if scan_data(netlist, (path, pin)):
            return True
        if BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
            for output in outputs(netlist, path):
                stack += loads[output]
    return False


def held_net(netlist, loads, macro, targets):
    """The first macro input pin whose net, walked back through buffers and
    delay cells that serve the macro alone, reaches the bypass, as the pin, the
    net, the cells walked and the loads to hold."""
    pins = netlist.cells[macro][1]
    for group in HELD_PINS:
        width = sum(1 for pin in pins if pin.startswith(group + "["))
        for index in range(width):
            pin = f"{group}[{index}]"
            net = pins[pin]
            branch = (macro, pin)
            walked = []
            while True:
                functional = [load for load in loads[net] if not scan_data(netlist, load)]
                driver = netlist.drivers.get(net)
                if functional != [branch] or driver is None or not BUFFER.fullmatch(netlist.cells[driver[0]][0]):
                    break
                walked.append(driver[0])
                branch = (driver[0], "A")
                net = netlist.cells[driver[0]][1]["A"]
            held = [load for load in loads[net] if not scan_data(netlist, load)]
            if len(held) < 2 or branch not in held:
                continue
            if not reaches(netlist, loads, net, targets):
                continue
            if any(feeds_chain(netlist, loads, load) for load in held):
                continue
            return pin, net, walked, held
    return None


def token(name):
    return name if name.startswith("\\") else re.escape(name)


def hold(args):
    """A copy of the partition's netlist with one input net of a wrapper held
    constant at every load but scan data inputs."""
    registers, macros = read_reference(args.reference, args.top)
    macro_types = {cell: pins for cell, pins in macros.values()}
    netlist = Netlist(args.netlist, args.top, macro_types)
    if args.macro not in netlist.cells:
        sys.exit(f"no macro {args.macro} in {args.netlist[0]}")
    loads = defaultdict(list)
    for path, (cell, pins) in netlist.cells.items():
        for pin, net in pins.items():
            if not netlist.is_output(cell, pin):
                loads[net].append((path, pin))

    # the read register: flops that the macro's read data reach
    targets = {flop for flop in netlist.flops()
               if any(source.startswith(args.macro + " ") for source in netlist.read_data_cone(flop))}
    if not targets:
        sys.exit(f"no flop reads {args.macro}")
    found = held_net(netlist, loads, args.macro, targets)
    if found is None:
        sys.exit(f"no input net of {args.macro} reaches the bypass before its fan-out")
    pin, net, walked, held = found

    with open(args.netlist[0]) as source:
        text = source.read()
    value = f"1'b{args.value}"
    pattern = re.compile(rf"(?<![\w$\\]){re.escape(net)}(?![\w$\[])" + (r"(?= )" if net.startswith("\\") else ""))
    for path, load_pin in held:
        name = "\\" + path + " " if not re.fullmatch(r"[A-Za-z_][\w$]*", path) else path
        header = re.search(rf"^\s*\S+\s+{re.escape(name)}\s*\(", text, re.M)
        if header is None:
            sys.exit(f"instance {path} not found in {args.netlist[0]}")
        end = text.index(");\n", header.end())
        block = text[header.end():end]
        group = re.search(rf"\.{load_pin.split('[')[0]}\s*\(", block)
        close = block.index(")", group.end())
        connection = block[group.end():close]
        changed, count = pattern.subn(value, connection)
        if count != 1:
            sys.exit(f"{path}.{load_pin}: {count} connections to {net}")
        block = block[:group.end()] + changed + block[close:]
        text = text[:header.end()] + block + text[end:]
    with open(args.out, "w") as copy:
        copy.write(text)

    kept = len(loads[net]) - len(held)
    print(f"held {net} at {args.value}, {len(walked)} cells before {pin} of {args.macro} "
          f"({', '.join(walked) or 'none'}): loads held {', '.join(f'{path}/{load_pin}' for path, load_pin in held)}, "
          f"scan data inputs kept {kept}, flops reading the macro {len(targets)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("start")
    command.add_argument("--folder", required=True)
    command.add_argument("--register", required=True)
    command = commands.add_parser("swap")
    command.add_argument("--folder", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("hold")
    command.add_argument("--reference", required=True)
    command.add_argument("--netlist", nargs=1, required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--macro", required=True)
    command.add_argument("--value", type=int, choices=(0, 1), required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    {"start": start, "swap": swap, "hold": hold}[args.command](args)


if __name__ == "__main__":
    main()
