#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys
from collections import defaultdict

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scan"))
from chains import (BUFFER, INVERTER, LATCH, OUTPUT_PINS, SCAN_FLOP, FlopClasses, SpareError,  # noqa: E402
                    parse, read_spares)

FLOP_NAME = re.compile(r"^(.*?)(?:\$_DFFE?_[PN][PN]([01])[PN]?_)?$")
FLOP_CELL = re.compile(r"sg13g2_s?df\w+")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp\w*")
REGISTER_CELL = re.compile(r"^\s*\\\$(\w+)\s+#\((.*?)\)\s+(\S+)\s+\((.*?)\);", re.M | re.S)
DECLARATION = re.compile(r"^\s*(?:wire|input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;", re.M)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdh][0-9a-fA-FxXzZ_]+|\[\d+(?::\d+)?\]|[{},]")
INPUT_BITS = 256
BENCHES = {"trk_group": [], "harebell_trk": ["+define+CAPTURE_TOP"]}
SHOWN = 8


def fail(level, message):
    print(f"FAIL capture {level}: {message}")
    sys.exit(1)


def constant_bits(text, width):
    value = text.split("'")[1]
    number = int(value[1:], {"b": 2, "d": 10, "h": 16}[value[0]])
    return [(number >> bit) & 1 for bit in range(width)]


# the RTL, written flat by synthesis's reference writer

class Register:
    def __init__(self, name, declared, kind="variable"):
        self.name = name
        self.declared = declared
        self.kind = kind
        self.reset = {}
        self.flops = {}

    def bit_name(self, index):
        return self.name if self.declared is None else f"{self.name}[{index}]"

    @property
    def indices(self):
        if self.declared is None:
            return [0]
        msb, lsb = self.declared
        return list(range(lsb, msb + 1))

    @property
    def width(self):
        return len(self.indices)

    @property
    def whole(self):
        return set(self.reset) == set(self.indices)


def connection_bits(expression, declared):
    """Bits of a connection, lowest first, as (wire, index), None for a constant bit."""
    tokens = TOKEN.findall(expression)
    bits = []
    position = 0
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token in "{},":
            continue
        if token[0].isdigit():
            bits += [None] * int(token.split("'")[0])
            continue
        name = token.lstrip("\\")
        if position < len(tokens) and tokens[position].startswith("["):
            select = tokens[position][1:-1].split(":")
            position += 1
            msb, lsb = int(select[0]), int(select[-1])
        elif declared.get(name) is not None:
            msb, lsb = declared[name]
        else:
            bits.append((name, None))
            continue
        bits += [(name, index) for index in range(msb, lsb - 1, -1)]
    return bits[::-1]


def read_reference(stem, level):
    with open(stem + ".v") as source:
        text = source.read()
    with open(stem + ".json") as source:
        modules = json.load(source)["modules"]
    if len(modules) != 1:
        fail(level, f"the RTL reference holds {len(modules)} modules, not one flat one")
    cells = next(iter(modules.values()))["cells"]

    declared = {}
    for msb, lsb, name in DECLARATION.findall(text):
        declared[name.lstrip("\\")] = (int(msb), int(lsb)) if msb else None

    registers = {}
    for kind, parameters, instance, pins in REGISTER_CELL.findall(text):
        if not re.search(r"ff|latch|sr|mem", kind):
            continue
        if kind not in ("adff", "dff"):
            fail(level, f"the RTL has a ${kind} ({instance}), which this check does not model")
        values = dict(re.findall(r"\.(\w+)\(([^()]*)\)", parameters))
        connections = dict(re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", pins))
        q_bits = connection_bits(connections["Q"], declared)
        width = int(values["WIDTH"].split("'d")[-1])
        resets = constant_bits(values["ARST_VALUE"], width) if "ARST_VALUE" in values else [0] * width
        if len(q_bits) != width:
            fail(level, f"register {instance} has {len(q_bits)} Q bits for width {width}")
        for (wire, index), reset in zip(q_bits, resets):
            register = registers.setdefault(wire, Register(wire, declared.get(wire)))
            register.reset[0 if index is None else index] = reset

    # library flops instantiated in the RTL hold their state in the cell's model
    macros = {}
    for name, cell in cells.items():
        if cell["type"].startswith("RM_"):
            outputs = sorted(pin for pin, direction in cell["port_directions"].items() if direction == "output")
            macros[name] = (cell["type"], outputs)
        elif FLOP_CELL.fullmatch(cell["type"]):
            if not cell["type"].startswith("sg13g2_dfrbp"):
                fail(level, f"the RTL instantiates {cell['type']} ({name}), which this check does not model")
            register = Register(name, None, kind="cell")
            register.reset[0] = 0
            registers[name] = register
        elif cell["type"].startswith("sg13g2_dl"):
            fail(level, f"the RTL instantiates the latch {cell['type']} ({name})")
    return registers, macros


# the netlist, flat, nets named by instance path

class Netlist:
    def __init__(self, paths, top, macro_types):
        self.modules = parse(paths)
        self.macro_types = macro_types
        self.cells = {}
        self.drivers = {}
        self.same = {}
        self.expand(self.modules[top], "")
        for path, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                pins[pin] = self.find(net)
                if self.is_output(cell, pin):
                    self.drivers[pins[pin]] = (path, pin)
        self.memo = {}

    def is_output(self, cell, pin):
        if cell in self.macro_types:
            return pin.split("[")[0] in self.macro_types[cell]
        return pin in OUTPUT_PINS

    def find(self, net):
        while net in self.same:
            net = self.same[net]
        return net

    def expand(self, module, prefix):
        for instance, cell, pin, net in module.pending:
            path = prefix + instance.lstrip("\\")
            if cell in self.modules:
                continue
            pins = self.cells.setdefault(path, (cell, {}))[1]
            if net.startswith("{"):
                bits = [bit.strip().split()[0] if bit.strip().startswith("\\") else bit.strip()
                        for bit in net[1:-1].split(",")]
                for offset, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - offset}]"] = prefix + bit
            elif net:
                pins[pin] = prefix + (net.split()[0] if net.startswith("\\") else net.replace(" ", ""))
        for name, instance in module.instances.items():
            cell = instance["cell"]
            if cell not in self.modules:
                continue
            path = prefix + name.lstrip("\\") + "/"
            inner = self.modules[cell]
            for pin, net in instance["pins"].items():
                direction = inner.ports[pin.split("[")[0]][0]
                if direction == "input":
                    self.same[path + pin] = prefix + net
                else:
                    self.same[prefix + net] = path + pin
            self.expand(inner, path)

    def inputs(self, cell, pins):
        return [net for pin, net in pins.items() if not self.is_output(cell, pin)]

    def sources(self, start, clock=False):
        """Macro outputs that reach a net through logic alone. On a clock path a
        clock gate adds what reaches its enable."""
        key = (start, clock)
        stack = [key]
        visiting = set()
        while stack:
            net, on_clock = stack[-1]
            if (net, on_clock) in self.memo:
                stack.pop()
                continue
            visiting.add((net, on_clock))
            driver = self.drivers.get(net)
            if driver is None:
                self.memo[(net, on_clock)] = frozenset()
                stack.pop()
                continue
            path, pin = driver
            cell, pins = self.cells[path]
            if cell in self.macro_types:
                self.memo[(net, on_clock)] = frozenset([f"{path} {pin.split('[')[0]}"])
                stack.pop()
                continue
            if SCAN_FLOP.fullmatch(cell) or FLOP_CELL.fullmatch(cell):
                needed = []
            elif LATCH.fullmatch(cell):
                needed = [(pins["D"], on_clock)]
            elif on_clock and CLOCK_GATE.fullmatch(cell):
                needed = [(pins["CLK"], True), (pins["GATE"], False)]
            else:
                needed = [(input_net, on_clock) for input_net in self.inputs(cell, pins)]
            missing = [item for item in needed if item not in self.memo and item not in visiting]
            if missing:
                stack += missing
                continue
            found = frozenset()
            for item in needed:
                found |= self.memo.get(item, frozenset())
            self.memo[(net, on_clock)] = found
            stack.pop()
        return self.memo[key]

    def flops(self):
        return sorted(path for path, (cell, pins) in self.cells.items() if SCAN_FLOP.fullmatch(cell))

    def read_data_cone(self, path):
        cell, pins = self.cells[path]
        found = self.sources(pins["D"]) | self.sources(pins["CLK"], clock=True)
        if "RESET_B" in pins:
            found |= self.sources(pins["RESET_B"])
        return found

    def gate_flops(self):
        """Clock gates whose enable is a flop's output through buffers and
        inverters alone, as the flop and the value of its Q that opens the gate."""
        found = {}
        for path, (cell, pins) in self.cells.items():
            if not CLOCK_GATE.fullmatch(cell) or "GATE" not in pins:
                continue
            net = pins["GATE"]
            inverted = False
            while net in self.drivers:
                driver, pin = self.drivers[net]
                driver_cell, driver_pins = self.cells[driver]
                if BUFFER.fullmatch(driver_cell) or INVERTER.fullmatch(driver_cell):
                    inverted ^= bool(INVERTER.fullmatch(driver_cell))
                    net = driver_pins["A"]
                    continue
                if SCAN_FLOP.fullmatch(driver_cell):
                    found[driver] = (path, int(not (inverted ^ (pin == "Q_N"))))
                break
        return found

    def macros(self):
        return {path: cell for path, (cell, pins) in self.cells.items() if cell in self.macro_types}


def read_order(path):
    chains = defaultdict(list)
    with open(path) as listing:
        next(listing)
        for line in listing:
            chain, position, load_inverted, unload_inverted, flop = line.rstrip("\n").split("\t")
            chains[int(chain)].append((int(position), flop, int(load_inverted), int(unload_inverted)))
    return [[entry[1:] for entry in sorted(chains[chain])] for chain in sorted(chains)]


def rtl_bit(flop):
    name, reset = FLOP_NAME.match(flop.replace("/", ".")).groups()
    return name, None if reset is None else int(reset)


def sv_path(path):
    """A hierarchical reference to a netlist instance whose flat names hold dots."""
    parts = []
    for part in path.split("/"):
        parts.append(f"\\{part} " if not re.fullmatch(r"[A-Za-z_][\w$]*", part) else part)
    return ".".join(parts)


def ranges(bits):
    """Indices as compact ranges, highest first."""
    spans = []
    for index in sorted(bits, reverse=True):
        if spans and spans[-1][1] == index + 1:
            spans[-1][1] = index
        else:
            spans.append([index, index])
    return ",".join(f"{high}:{low}" if high != low else f"{high}" for high, low in spans)


def prepare(args):
    level = args.level
    registers, macros = read_reference(args.reference, level)
    macro_types = {cell: outputs for cell, outputs in macros.values()}

    netlist = Netlist(args.netlist, args.top, macro_types)
    chains = read_order(args.order)
    if not chains or not all(chains):
        fail(level, f"no scan chain found in {args.order}")
    on_chains = [flop for chain in chains for flop, _, _ in chain]
    flops = netlist.flops()
    if sorted(on_chains) != flops:
        missing = sorted(set(flops) - set(on_chains))
        fail(level, f"{len(on_chains)} flops on the chains against {len(flops)} in the netlist"
                    + (f", first off the chains {missing[0]}" if missing else ""))

    # every flop to its RTL bit, and the stored polarity: the kit's scan flop
    # resets to 0, so a register bit that resets to 1 is held inverted
    bits = {}
    for register in registers.values():
        for index in register.reset:
            bits[register.bit_name(index)] = (register, index)

    # Spare flops have no RTL register. Each is compared with the value that
    # shift loaded into it, since its own gate stays closed in capture.
    try:
        classes = FlopClasses(read_spares(args.spares), read_spares(args.partition_spares) if args.partition_spares else {},
                              set(bits))
    except SpareError as fault:
        fail(level, str(fault))
    copies = sorted({flop.split("/")[0] for flop in flops if "/" in flop})
    if copies and not args.partition_spares:
        fail(level, "the netlist holds partition copies but no partition spare list was given")
    spares = {flop for flop in on_chains if classes.classify(flop) == "spare"}
    classes.check_listed(copies)
    if classes.faults:
        fail(level, classes.summary())

    flop_bits = {}
    taken = set()
    for flop in on_chains:
        if flop in spares:
            flop_bits[flop] = (flop.replace("/", "."), 0)
            continue
        name, reset_in_name = rtl_bit(flop)
        if name not in bits:
            fail(level, f"flop {flop} maps to no RTL register bit ({name})")
        register, index = bits[name]
        if reset_in_name is not None and reset_in_name != register.reset[index]:
            fail(level, f"flop {flop} resets to {reset_in_name}, RTL bit {name} to {register.reset[index]}")
        if name in taken:
            fail(level, f"two flops map to RTL bit {name}")
        taken.add(name)
        flop_bits[flop] = (name, register.reset[index])
        register.flops[index] = flop

    # Registers that a macro output reaches through logic. In test mode the
    # bypass must keep the macros' unknown read data from them, so they are
    # compared like every other flop and listed in the report.
    read_ports = {}
    for flop in on_chains:
        found = netlist.read_data_cone(flop)
        if found:
            read_ports[flop] = sorted(found)

    no_flop = defaultdict(list)
    for register in registers.values():
        for index in register.reset:
            if index not in register.flops:
                no_flop[register.name].append(index)
    groups = sorted(no_flop)

    # Patterns: chain loads and input values. A clock gate that a flop drives
    # directly is opened in even patterns and shut in odd ones, so that the
    # flops behind it both capture and hold. Spare flops load 1 in even
    # patterns and 0 in odd ones, because their D is tied low and only a 1
    # shows a capture that should have held.
    gates = netlist.gate_flops()
    places = {flop: (chain, position, load_inverted) for chain, entries in enumerate(chains)
              for position, (flop, load_inverted, _) in enumerate(entries)}
    generator = random.Random(args.seed)
    longest = max(len(chain) for chain in chains)
    loads = []
    inputs = []
    starts = []
    for pattern in range(args.patterns):
        streams = [[generator.getrandbits(1) for _ in range(longest)] for _ in chains]
        for flop, (gate, opening) in gates.items():
            chain, position, load_inverted = places[flop]
            streams[chain][longest - 1 - position] = (opening if pattern % 2 == 0 else 1 - opening) ^ load_inverted
        for flop in spares:
            chain, position, load_inverted = places[flop]
            streams[chain][longest - 1 - position] = (pattern % 2 == 0) ^ load_inverted
        loads.append(streams)
        inputs.append(generator.getrandbits(INPUT_BITS))
        start = {}
        for chain, entries in enumerate(chains):
            for position, (flop, load_inverted, _) in enumerate(entries):
                if flop in spares:
                    continue
                name, polarity = flop_bits[flop]
                start[name] = streams[chain][longest - 1 - position] ^ load_inverted ^ polarity
        starts.append(start)

    order = sorted(registers.values(), key=lambda register: register.name)
    widest = max(register.width for register in order)
    out = args.out
    os.makedirs(out, exist_ok=True)

    with open(os.path.join(out, "load.mem"), "w") as listing:
        for streams in loads:
            for shift in range(longest):
                listing.write("".join(str(streams[chain][shift]) for chain in reversed(range(len(chains)))) + "\n")
    with open(os.path.join(out, "inputs.mem"), "w") as listing:
        for value in inputs:
            listing.write(f"{value:0{INPUT_BITS}b}\n")
    with open(os.path.join(out, "state.mem"), "w") as listing:
        for start in starts:
            for register in order:
                value = 0
                for offset, index in enumerate(register.indices):
                    bit_name = register.bit_name(index)
                    value |= start.get(bit_name, register.reset.get(index, 0)) << offset
                listing.write(f"{value:0{widest}b}\n")

    write_rtl_tasks(os.path.join(out, "capture_rtl.svh"), order, groups, macros)
    write_netlist_tasks(os.path.join(out, "capture_netlist.svh"), netlist.macros(), macro_types)

    # both benches hold test_mode at 1
    if args.top not in BENCHES:
        fail(level, f"the bench has no instance of {args.top}")
    if "test_mode" not in netlist.modules[args.top].ports:
        fail(level, f"the netlist's {args.top} has no test_mode port")
    defines = [f"+define+CAPTURE_CHAINS={len(chains)}", f"+define+CAPTURE_WIDTH={widest}"]
    defines += BENCHES[args.top]
    plusargs = [f"+patterns={args.patterns}", f"+longest={longest}", f"+inputs={out}/inputs.mem"]
    with open(os.path.join(out, "netlist.f"), "w") as listing:
        listing.write("\n".join([f"-f {args.models}", *defines, *args.netlist, f"+incdir+{out}",
                                 "checks/capture/capture_tb.sv", *plusargs, f"+load={out}/load.mem",
                                 f"+unload={out}/unload.txt"]) + "\n")
    with open(os.path.join(out, "rtl.f"), "w") as listing:
        listing.write("\n".join([f"-f {args.models}", *defines, "+define+CAPTURE_RTL", *args.rtl,
                                 f"+incdir+{out}", "checks/capture/capture_tb.sv", *plusargs,
                                 f"+variants={len(groups) + 1}", f"+registers={len(order)}",
                                 f"+state={out}/state.mem", f"+expected={out}/expected.txt"]) + "\n")

    plan = {
        "level": level,
        "patterns": args.patterns,
        "seed": args.seed,
        "longest": longest,
        "chains": [[[flop, flop_bits[flop][0], load_inverted, unload_inverted, flop_bits[flop][1]]
                    for flop, load_inverted, unload_inverted in chain] for chain in chains],
        "registers": [[register.bit_name(index) for index in register.indices] for register in order],
        "read_ports": read_ports,
        "no_flop": {name: {"bits": no_flop[name], "names": [registers[name].bit_name(index) for index in no_flop[name]],
                           "reset": [registers[name].reset[index] for index in no_flop[name]]}
                    for name in groups},
        "groups": groups,
        "gates": {flop_bits[flop][0]: gate for flop, (gate, opening) in gates.items()},
        "spares": sorted(spares),
        "macros": macros,
    }
    with open(os.path.join(out, "plan.json"), "w") as listing:
        json.dump(plan, listing)
    print(f"capture {level}: {len(on_chains)} flops on {len(chains)} chains, {len(spares)} of them spares, "
          f"{len(read_ports)} reached from macro outputs, "
          f"{sum(len(bits) for bits in no_flop.values())} RTL register bits in {len(groups)} registers without a flop, "
          f"{len(gates)} clock gates opened in alternate patterns")
    return 0


def write_rtl_tasks(path, order, groups, macros):
    flips = {name: number + 1 for number, name in enumerate(groups)}
    cells = {register.name: number for number, register in enumerate(r for r in order if r.kind == "cell")}
    lines = [f"logic cell_state [{max(len(cells), 1)}];", "",
             "task automatic load_state(input int pattern, input int variant);",
             "  int base;", f"  base = pattern * {len(order)};"]
    for number, register in enumerate(order):
        width = register.width
        word = f"state[base + {number}]"
        mask = sum(1 << offset for offset, index in enumerate(register.indices) if index not in register.flops)
        flip = f" ^ (variant == {flips[register.name]} ? {width}'h{mask:x} : {width}'h0)" if register.name in flips else ""
        value = f"({word}[{width - 1}:0]{flip})"
        reference = f"dut.{register.name}"
        if register.kind == "cell":
            lines.append(f"  cell_state[{cells[register.name]}] = {value};")
            lines.append(f"  force {reference}.Q = cell_state[{cells[register.name]}];")
            lines.append(f"  force {reference}.Q_N = ~cell_state[{cells[register.name]}];")
        elif register.whole:
            lines.append(f"  {reference} = type({reference})'({value});")
        else:
            for offset, index in enumerate(register.indices):
                if index in register.reset:
                    flip = f" ^ (variant == {flips[register.name]})" if index not in register.flops else ""
                    lines.append(f"  {reference}[{index}] = {word}[{offset}]{flip};")
    lines += ["endtask", "", "task automatic hold_unknown();"]
    for name, (cell, outputs) in sorted(macros.items()):
        lines += [f"  force dut.{name}.{pin} = 'x;" for pin in outputs]
    lines += ["endtask", "", "task automatic release_unknown();"]
    for name, (cell, outputs) in sorted(macros.items()):
        lines += [f"  release dut.{name}.{pin};" for pin in outputs]
    for register in order:
        if register.kind == "cell":
            lines += [f"  release dut.{register.name}.Q;", f"  release dut.{register.name}.Q_N;"]
    lines += ["endtask", "", "task automatic save_state(input int file, input int pattern, input int variant);"]
    for number, register in enumerate(order):
        reference = f"dut.{register.name}" + (".Q" if register.kind == "cell" else "")
        lines.append(f'  $fdisplay(file, "%0d %0d {number} %b", pattern, variant, {reference});')
    lines.append("endtask")
    with open(path, "w") as listing:
        listing.write("\n".join(lines) + "\n")


def write_netlist_tasks(path, macro_paths, macro_types):
    lines = ["task automatic hold_unknown();"]
    for macro_path, cell in sorted(macro_paths.items()):
        lines += [f"  force dut.{sv_path(macro_path)}.{pin} = 'x;" for pin in macro_types[cell]]
    lines += ["endtask", "", "task automatic release_unknown();"]
    for macro_path, cell in sorted(macro_paths.items()):
        lines += [f"  release dut.{sv_path(macro_path)}.{pin};" for pin in macro_types[cell]]
    lines.append("endtask")
    with open(path, "w") as listing:
        listing.write("\n".join(lines) + "\n")


# judgement

def read_expected(path, plan):
    """The RTL's registers after the edge, one list of values for each pattern and variant."""
    expected = defaultdict(dict)
    widths = [len(names) for names in plan["registers"]]
    with open(path) as listing:
        for line in listing:
            fields = line.split()
            if len(fields) == 4 and len(fields[3]) == widths[int(fields[2])]:
                expected[(int(fields[0]), int(fields[1]))][int(fields[2])] = fields[3]
    return expected


def locations(plan):
    found = {}
    for number, names in enumerate(plan["registers"]):
        for offset, name in enumerate(names):
            found[name] = (number, len(names) - 1 - offset)
    return found


def bit_of(state, place):
    word = state.get(place[0])
    return word[place[1]] if word else "?"


def register_of(bit_name):
    return re.sub(r"\[\d+\]$", "", bit_name)


def by_register(entries):
    """Register bits as the registers that hold them, most bits first, each
    with its count and its first bit."""
    found = {}
    for pattern, name in entries:
        count, first = found.get(register_of(name), (0, (pattern, name)))
        found[register_of(name)] = (count + 1, first)
    ranked = sorted(found.items(), key=lambda item: (-item[1][0], item[0]))
    return ", ".join(f"{register} ({count}, first {name} in pattern {pattern})"
                     for register, (count, (pattern, name)) in ranked[:SHOWN])


def judge(args):
    folder = args.folder
    with open(os.path.join(folder, "plan.json")) as source:
        plan = json.load(source)
    level = plan["level"]
    patterns = plan["patterns"]
    longest = plan["longest"]
    chains = plan["chains"]
    problems = []

    for run, status, log, marker in (("netlist", args.netlist_status, "netlist.log", "CAPTURE NETLIST DONE"),
                                     ("RTL", args.rtl_status, "rtl.log", "CAPTURE RTL DONE")):
        text = open(os.path.join(folder, log), errors="replace").read() if os.path.exists(os.path.join(folder, log)) else ""
        if status == 124:
            problems.append(f"the {run} simulation timed out")
        elif status != 0:
            errors = [line for line in text.splitlines() if re.search(r"error|fatal", line, re.I)][:2]
            problems.append(f"the {run} simulation ended with status {status}" + (f" ({errors[0].strip()})" if errors else ""))
        elif marker not in text:
            problems.append(f"the {run} simulation ended before its last pattern")
    if problems:
        fail(level, ", ".join(problems))

    with open(os.path.join(folder, "load.mem")) as listing:
        load = [line.strip() for line in listing if line.strip()]
    with open(os.path.join(folder, "unload.txt")) as listing:
        unload = [line.strip() for line in listing if line.strip()]
    if len(unload) != patterns * longest or any(len(line) != len(chains) for line in unload):
        fail(level, f"the unload holds {len(unload)} shifts of {patterns * longest}")
    expected = read_expected(os.path.join(folder, "expected.txt"), plan)
    place = locations(plan)
    variants = len(plan["groups"]) + 1
    for pattern in range(patterns):
        for variant in range(variants):
            if len(expected.get((pattern, variant), {})) != len(plan["registers"]):
                fail(level, f"the RTL gave no full state for pattern {pattern}, variant {variant}")

    flops = sum(len(entries) for entries in chains)
    spares = set(plan["spares"])
    compared = 0
    mismatches = []
    unknown_captured = []
    unknown_expected = []
    changed = 0
    for pattern in range(patterns):
        base = expected[(pattern, 0)]
        for chain, entries in enumerate(chains):
            length = len(entries)
            column = len(chains) - 1 - chain
            for position, (flop, name, load_inverted, unload_inverted, polarity) in enumerate(entries):
                shift = length - 1 - position
                bit = unload[pattern * longest + shift][column]
                loaded = int(load[pattern * longest + longest - 1 - position][column]) ^ load_inverted
                compared += pattern == 0
                want = str(loaded) if flop in spares else bit_of(base, place[name])
                if want not in "01":
                    unknown_expected.append((pattern, name))
                if bit not in "01":
                    unknown_captured.append((pattern, flop, name))
                    continue
                changed += (int(bit) ^ unload_inverted) != loaded
                captured = str(int(bit) ^ unload_inverted ^ polarity)
                if want in "01" and captured != want:
                    mismatches.append((pattern, name))
    masked = flops - compared

    # RTL bits without a flop must stay known as well
    no_flop_unknown = [(pattern, name) for pattern in range(patterns) for group in plan["groups"]
                       for name in plan["no_flop"][group]["names"]
                       if bit_of(expected[(pattern, 0)], place[name]) not in "01"]

    # RTL bits without a flop: started at their reset value, then flipped one
    # register at a time to see whether any compared flop reads them
    compared_bits = [name for chain in chains for flop, name, _, _, _ in chain if flop not in spares]
    readers = {}
    moved = {}
    for number, group in enumerate(plan["groups"], start=1):
        found = set()
        for pattern in range(patterns):
            base = expected[(pattern, 0)]
            flipped = expected[(pattern, number)]
            found |= {name for name in compared_bits if bit_of(flipped, place[name]) != bit_of(base, place[name])}
        readers[group] = sorted(found)
        details = plan["no_flop"][group]
        moved[group] = sum(1 for pattern in range(patterns) for name, reset in zip(details["names"], details["reset"])
                           if bit_of(expected[(pattern, 0)], place[name]) != str(reset))

    unknown_rtl = len(unknown_expected) + len(no_flop_unknown)
    write_report(os.path.join(folder, "capture.rpt"), plan, compared, masked, changed, mismatches, unknown_captured,
                 unknown_expected, no_flop_unknown, readers, moved, args.seconds)

    no_flop_bits = sum(len(details["bits"]) for details in plan["no_flop"].values())
    read_groups = [group for group in plan["groups"] if readers[group]]
    counts = (f"{compared} flops compared ({compared - len(spares)} with the RTL, {len(spares)} spares with their "
              f"load), masked {masked}, {patterns} patterns, {len(mismatches)} mismatches, "
              f"{len(unknown_captured)} unknown captures, {unknown_rtl} unknown in the RTL, "
              f"{no_flop_bits} RTL bits without a flop ({len(read_groups)} of {len(plan['groups'])} registers read)")
    if args.seconds is not None:
        counts += f", {args.seconds} s"
    if compared == 0:
        fail(level, "no flop was compared")
    shown = []
    if masked:
        shown.append(f"{masked} flops not compared")
    if mismatches:
        shown.append("mismatches in " + by_register(mismatches))
    if unknown_captured:
        flops_unknown = {}
        for pattern, flop, name in unknown_captured:
            flops_unknown.setdefault(flop, pattern)
        shown.append(f"captured unknown in {len(flops_unknown)} flops, " + ", ".join(
            f"{flop} (pattern {pattern})" for flop, pattern in list(flops_unknown.items())[:SHOWN]))
    if unknown_expected or no_flop_unknown:
        shown.append("unknown in the RTL in " + by_register(unknown_expected + no_flop_unknown))
    if shown:
        print(f"FAIL capture {level}: {counts}; first {'; '.join(shown)}")
        return 1
    print(f"PASS capture {level}: {counts}")
    return 0


def write_report(path, plan, compared, masked, changed, mismatches, unknown_captured, unknown_expected,
                 no_flop_unknown, readers, moved, seconds):
    chains = plan["chains"]
    read_ports = plan["read_ports"]
    flops = sum(len(chain) for chain in chains)
    lines = [f"capture {plan['level']}", "",
             f"chains              {len(chains)} ({', '.join(str(len(chain)) for chain in chains)} flops)",
             f"patterns            {plan['patterns']} (seed {plan['seed']})",
             f"flops               {flops}",
             f"spares              {len(plan['spares'])}",
             f"compared            {compared}",
             f"masked              {masked}",
             f"changed by capture  {changed} of {compared * plan['patterns']} compared bits",
             f"mismatches          {len(mismatches)}",
             f"unknown captures    {len(unknown_captured)}",
             f"unknown in the RTL  {len(unknown_expected)} in flops, {len(no_flop_unknown)} in bits without a flop"]
    if seconds is not None:
        lines.append(f"wall time           {seconds} s")

    spares = set(plan["spares"])
    lines += ["", "Spare flops",
              "The layout's spare flops have no RTL register. Each one's gate has GATE tied low and",
              "opens on scan_en alone, so in capture the flop holds what shift loaded into it, and it",
              "is compared with that value: 1 in even patterns and 0 in odd ones.", "",
              "chain  spares  first"]
    for number, chain in enumerate(chains):
        on_chain = [name for flop, name, _, _, _ in chain if flop in spares]
        lines.append(f"{number:>5}  {len(on_chain):>6}  {on_chain[0] if on_chain else '-'}")

    lines += ["", "Registers reached from macro outputs",
              "A macro output reaches these flops' D, clock or reset pin through combinational",
              "cells alone, a clock gate counting with its enable. Both simulations hold every",
              "macro output unknown over the capture edge, so each of them reads X unless the",
              "SRAM bypass selects known data. They are compared like every other flop.", ""]
    counts = defaultdict(int)
    sources = defaultdict(set)
    unknown = defaultdict(int)
    for chain in chains:
        for flop, name, _, _, _ in chain:
            if flop in read_ports:
                counts[register_of(name)] += 1
                sources[register_of(name)] |= set(read_ports[flop])
    for pattern, flop, name in unknown_captured:
        if flop in read_ports:
            unknown[register_of(name)] += 1
    lines.append(f"{'register':60} {'bits':>5}  {'unknown':>7}  reached from")
    for register in sorted(counts):
        lines.append(f"{register:60} {counts[register]:>5}  {unknown[register]:>7}  "
                     f"{', '.join(sorted(sources[register]))}")
    lines.append(f"{'total':60} {len(read_ports):>5}  {sum(unknown.values()):>7}")
    lines.append("'unknown' counts the unknown captures, over all patterns, in the netlist.")

    lines += ["", "RTL register bits without a flop",
              "Each starts at its reset value, which is what the netlist holds in its place. A second",
              "run of the RTL for each register flips its bits and lists the compared flops that change.", ""]
    lines.append(f"{'register':60} {'bits':>12}  {'reset':>5}  {'moved':>5}  compared flops that read it")
    for group in plan["groups"]:
        details = plan["no_flop"][group]
        reset = "".join(str(bit) for bit in details["reset"])
        reset = reset if len(set(reset)) != 1 else reset[0]
        readers_text = f"{len(readers[group])}: " + ", ".join(readers[group][:4]) if readers[group] else "none"
        lines.append(f"{group:60} {ranges(details['bits']):>12}  {reset:>5}  {moved[group]:>5}  {readers_text}")
    lines.append("'moved' counts the bits, over all patterns, that the RTL takes away from the reset value.")

    for title, entries in (("Mismatches", [f"pattern {pattern}  {name}" for pattern, name in mismatches]),
                           ("Unknown captures", [f"pattern {pattern}  {name}  {flop}"
                                                 for pattern, flop, name in unknown_captured]),
                           ("Unknown in the RTL", [f"pattern {pattern}  {name}"
                                                   for pattern, name in unknown_expected + no_flop_unknown])):
        if entries:
            lines += ["", title] + entries[:200]
    with open(path, "w") as report:
        report.write("\n".join(lines) + "\n")


def list_registers(args):
    """The RTL's register bits, one a line, which the other checks take as the
    flops that the netlist may hold besides the listed spares."""
    registers, macros = read_reference(args.reference, args.level)
    names = sorted(register.bit_name(index) for register in registers.values() for index in register.reset)
    with open(args.out, "w") as listing:
        listing.write("".join(f"{name}\n" for name in names))
    print(f"registers {args.level}: {len(names)} bits in {len(registers)} registers")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("registers")
    command.add_argument("--level", required=True)
    command.add_argument("--reference", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--level", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--reference", required=True)
    command.add_argument("--spares", required=True)
    command.add_argument("--partition-spares")
    command.add_argument("--order", required=True)
    command.add_argument("--models", required=True)
    command.add_argument("--patterns", type=int, default=8)
    command.add_argument("--seed", type=int, default=1)
    command.add_argument("--netlist", nargs="+", required=True)
    command.add_argument("--rtl", nargs="+", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--folder", required=True)
    command.add_argument("--netlist-status", type=int, required=True)
    command.add_argument("--rtl-status", type=int, required=True)
    command.add_argument("--seconds", type=int)
    args = parser.parse_args()
    if args.command == "registers":
        return list_registers(args)
    if args.command == "prepare":
        return prepare(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
