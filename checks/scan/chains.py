#!/usr/bin/env python3
import argparse
import json
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
LATCH = re.compile(r"sg13g2_dl[lh]\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\w+")
AND_GATE = re.compile(r"sg13g2_and2_\w+")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"

# Spare flops are scan flops that the layout adds in clusters. A flop is a spare
# only when its name has the form and the level's spare list names it as well.
SPARE_FLOP = re.compile(r"spare_r\d+_c\d+_flop\d+")
SPARE_RECORDS = {"region": 6, "excluded": 6, "cluster": 5, "cell": 4}
SYNTHESIS_SUFFIX = re.compile(r"\$_DFFE?_[PN][PN][01][PN]?_$")
SHOWN = 4


def plain(name):
    return name.replace("\\", "")


def net_name(text):
    text = text.strip()
    return text.split()[0] if text.startswith("\\") else text.replace(" ", "")


class SpareError(Exception):
    pass


def read_spares(path):
    """The instances of the 'cell' records of a spare list, with their masters."""
    try:
        with open(path) as listing:
            lines = listing.read().splitlines()
    except OSError:
        raise SpareError(f"the spare list {path} is missing, so the flops can't be classed")
    cells = {}
    for number, line in enumerate(lines, start=1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        if SPARE_RECORDS.get(fields[0]) != len(fields):
            raise SpareError(f"{path} line {number} is not a spare record: {line.strip()[:80]}")
        if fields[0] == "cell":
            cells[fields[1]] = fields[2]
    return cells


def read_registers(path):
    try:
        with open(path) as listing:
            return {line.strip() for line in listing if line.strip()}
    except OSError:
        raise SpareError(f"the RTL's register list {path} is missing, so the flops can't be classed")


def rtl_name(path):
    return SYNTHESIS_SUFFIX.sub("", plain(path)).replace("/", ".")


class FlopClasses:
    """Every flop as an RTL register bit or a spare of the flow's list. At the
    top, the flops of a partition copy take the partition's list."""

    def __init__(self, spares, partition_spares, registers):
        self.spares = {name for name in spares if SPARE_FLOP.fullmatch(name)}
        self.partition_spares = {name for name in partition_spares if SPARE_FLOP.fullmatch(name)}
        self.registers = registers
        self.classes = {}
        self.faults = []

    def classify(self, path):
        path = plain(path)
        copy, _, leaf = path.rpartition("/")
        if SPARE_FLOP.fullmatch(leaf):
            if leaf in (self.partition_spares if copy else self.spares):
                found = "spare"
            else:
                found = None
                self.faults.append(f"{path} is named like a spare but not in the "
                                   f"{'partition' if copy else 'level'}'s spare list")
        elif rtl_name(path) in self.registers:
            found = "rtl"
        else:
            found = None
            self.faults.append(f"{path} is in neither the RTL nor the spare list")
        self.classes[path] = found
        return found

    def check_listed(self, copies=()):
        """Listed spare flops that the netlist lacks."""
        listed = set(self.spares) | {f"{copy}/{name}" for copy in copies for name in self.partition_spares}
        for path in sorted(listed - set(self.classes)):
            self.faults.append(f"{path} is a listed spare flop that the netlist lacks")

    def count(self, kind, paths=None):
        paths = self.classes if paths is None else paths
        return sum(1 for path in paths if self.classes.get(plain(path)) == kind)

    def summary(self):
        shown = "; ".join(self.faults[:SHOWN])
        more = f" and {len(self.faults) - SHOWN} more" if len(self.faults) > SHOWN else ""
        return f"{len(self.faults)} fault{'s' if len(self.faults) > 1 else ''}, {shown}{more}"


def flop_classes(args, copies=()):
    """The classes of a level's flops from the command line's lists, or the
    fault that stops them."""
    spares = read_spares(args.spares)
    partition = read_spares(args.partition_spares) if args.partition_spares else {}
    if copies and not args.partition_spares:
        raise SpareError("the top's netlist holds partition copies but no partition spare list was given")
    return FlopClasses(spares, partition, read_registers(args.registers))


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.instances = {}
        self.loads = {}
        self.drivers = {}
        self.pending = []

    def connect(self, instance, cell, pin, net, output):
        self.instances.setdefault(instance, {"cell": cell, "pins": {}})["pins"][pin] = net
        if output:
            self.drivers[net] = (instance, pin)
        else:
            self.loads.setdefault(net, []).append((instance, pin))


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            text = netlist.read()
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            body = match.group(2)
            for direction, width, names in re.findall(
                    r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
                msb, lsb = map(int, width[1:-1].split(":")) if width else (None, None)
                for port in names.split(","):
                    module.ports[net_name(port)] = (direction, msb, lsb)
            modules[module.name] = module
            for cell, instance, pins in re.findall(
                    rf"^\s*({NAME})\s+({NAME})\s*\((\s*\..*?)\);\s*$", body, re.M | re.S):
                for pin, net in re.findall(r"\.(\w+)\s*\(((?:[^()]|\{[^}]*\})*)\)", pins):
                    module.pending.append((net_name(instance), cell, pin, net.strip()))
    for module in modules.values():
        for instance, cell, pin, net in module.pending:
            if cell in modules:
                direction, msb, lsb = modules[cell].ports[pin]
                if net.startswith("{"):
                    bits = [net_name(bit) for bit in net[1:-1].split(",")]
                elif msb is not None and "[" not in net:
                    bits = [f"{net}[{bit}]" for bit in range(msb, lsb - 1, -1)]
                else:
                    bits = [net_name(net)]
                for offset, bit in enumerate(bits):
                    name = pin if msb is None else f"{pin}[{msb - offset}]"
                    module.connect(instance, cell, name, bit, direction == "output")
            elif net:
                module.connect(instance, cell, pin, net_name(net), pin in OUTPUT_PINS)
    return modules


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.lengths = {}

    def length(self, module_name, chain):
        key = (module_name, chain)
        if key not in self.lengths:
            self.lengths[key] = self.trace(self.modules[module_name], chain)
        return self.lengths[key]

    def flops(self, module_name):
        """Every scan flop below a module, by its path."""
        module = self.modules[module_name]
        found = []
        for name, instance in module.instances.items():
            if SCAN_FLOP.fullmatch(instance["cell"]):
                found.append(plain(name))
            elif instance["cell"] in self.modules:
                found += [f"{plain(name)}/{inner}" for inner in self.flops(instance["cell"])]
        return found

    # the chain elements that a net feeds, through buffers and inverters
    def chain_loads(self, module, net, inverted=False):
        found = []
        if net.startswith("scan_out["):
            found.append(("out", net, inverted))
        for instance, pin in module.loads.get(net, []):
            cell = module.instances[instance]["cell"]
            pins = module.instances[instance]["pins"]
            if SCAN_FLOP.fullmatch(cell) and pin == "SCD":
                found.append(("flop", instance, inverted))
            elif LATCH.fullmatch(cell) and pin == "D":
                found.append(("latch", instance, inverted))
            elif cell in self.modules and pin.startswith("scan_in["):
                found.append(("partition", (instance, pin), inverted))
            elif (BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell)) and pin == "A":
                output = pins.get("X", pins.get("Y"))
                if output:
                    found += self.chain_loads(module, output, inverted ^ bool(INVERTER.fullmatch(cell)))
        return found

    def trace(self, module, chain):
        """Flops from scan_in to scan_out, forward as far as the chain holds and then
        backward from its end, so that a cut chain keeps its full length."""
        end = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        members = []
        inverted = False
        seen = set()
        complete = False
        fault = ""
        while True:
            loads = self.chain_loads(module, net, inverted)
            if len(loads) != 1:
                fault = f"{net} feeds {len(loads)} chain elements"
                break
            kind, element, inverted = loads[0]
            if kind == "out":
                complete = element == end
                fault = "" if complete else f"ends at {element}"
                break
            if element in seen:
                fault = f"loops at {element}"
                break
            seen.add(element)
            if kind == "partition":
                instance, pin = element
                index = int(pin[len("scan_in["):-1])
                cell = module.instances[instance]["cell"]
                part = self.length(cell, index)
                members += [f"{plain(instance)}/{name}" for name in part["members"]]
                inverted ^= part["inverted"]
                net = module.instances[instance]["pins"][f"scan_out[{index}]"]
                continue
            if kind == "flop":
                members.append(plain(element))
            net = module.instances[element]["pins"].get("Q")
            if net is None:
                fault = f"{element} has no Q"
                break
        if not complete:
            net = end
            while net in module.drivers and net not in seen:
                instance, pin = module.drivers[net]
                if instance in seen:
                    break
                cell = module.instances[instance]["cell"]
                pins = module.instances[instance]["pins"]
                if BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell):
                    net = pins.get("A")
                elif SCAN_FLOP.fullmatch(cell) and pin == "Q":
                    members.append(plain(instance))
                    seen.add(instance)
                    net = pins.get("SCD")
                elif LATCH.fullmatch(cell):
                    seen.add(instance)
                    net = pins.get("D")
                elif cell in self.modules and pin.startswith("scan_out["):
                    index = int(pin[len("scan_out["):-1])
                    members += [f"{plain(instance)}/{name}" for name in self.length(cell, index)["members"]]
                    seen.add(instance)
                    net = pins[f"scan_in[{index}]"]
                else:
                    break
                if net is None:
                    break
        return {"flops": len(members), "members": members, "inverted": inverted, "complete": complete, "fault": fault}


class Order(Tracer):
    """Chain elements in shift order, with the partitions' chains spliced in."""

    def __init__(self, modules):
        super().__init__(modules)
        self.orders = {}

    def from_port(self, module, net, port):
        inverted = False
        while net != port:
            if net not in module.drivers:
                return False
            instance, pin = module.drivers[net]
            cell = module.instances[instance]["cell"]
            if INVERTER.fullmatch(cell):
                inverted = not inverted
            elif not BUFFER.fullmatch(cell):
                return False
            net = module.instances[instance]["pins"].get("A")
        return not inverted

    # the scan outputs of both levels pass an AND with test_mode
    def chain_loads(self, module, net, inverted=False):
        found = super().chain_loads(module, net, inverted)
        for instance, pin in module.loads.get(net, []):
            cell = module.instances[instance]["cell"]
            pins = module.instances[instance]["pins"]
            if AND_GATE.fullmatch(cell) and pin in ("A", "B"):
                other = pins.get("B" if pin == "A" else "A")
                if other and self.from_port(module, other, "test_mode") and pins.get("X"):
                    found += Tracer.chain_loads(self, module, pins["X"], inverted)
        return found

    def elements(self, module_name, chain):
        key = (module_name, chain)
        if key in self.orders:
            return self.orders[key]
        module = self.modules[module_name]
        flops = []
        net = f"scan_in[{chain}]"
        inverted = False
        seen = set()
        while True:
            loads = self.chain_loads(module, net, inverted)
            if len(loads) != 1:
                raise ValueError(f"{module_name} chain {chain}: {net} feeds {len(loads)} chain elements")
            kind, element, inverted = loads[0]
            if kind == "out":
                if element != f"scan_out[{chain}]":
                    raise ValueError(f"{module_name} chain {chain}: ends at {element}")
                break
            if element in seen:
                raise ValueError(f"{module_name} chain {chain}: loops at {element}")
            seen.add(element)
            if kind == "partition":
                instance, pin = element
                index = int(pin[len("scan_in["):-1])
                inner, inner_inverted = self.elements(module.instances[instance]["cell"], index)
                flops += [(f"{instance}/{name}", parity ^ inverted) for name, parity in inner]
                inverted ^= inner_inverted
                net = module.instances[instance]["pins"][f"scan_out[{index}]"]
                continue
            if kind == "flop":
                flops.append((element, inverted))
            net = module.instances[element]["pins"].get("Q")
            if net is None:
                raise ValueError(f"{module_name} chain {chain}: {element} has no Q")
        self.orders[key] = (flops, inverted)
        return self.orders[key]


def prepare(args):
    modules = parse(args.netlist)
    tracer = Tracer(modules)
    top = modules[args.top]
    chains = top.ports["scan_in"][1] + 1
    every = tracer.flops(args.top)
    copies = sorted({path.split("/")[0] for path in every if "/" in path})
    faults = []
    try:
        classes = flop_classes(args, copies)
        for path in every:
            classes.classify(path)
        classes.check_listed(copies)
        if classes.faults:
            faults.append(classes.summary())
    except SpareError as fault:
        classes = FlopClasses({}, {}, set())
        faults.append(str(fault))

    found = [tracer.length(args.top, chain) for chain in range(chains)]
    with open(args.out, "w") as arguments:
        for chain, trace in enumerate(found):
            arguments.write(f"+length{chain}={trace['flops']}\n+invert{chain}={int(trace['inverted'])}\n")
            state = "complete" if trace["complete"] else f"broken ({trace['fault']})"
            print(f"chain {chain}: {trace['flops']} flops by structure, {classes.count('spare', trace['members'])} "
                  f"spares, {state}")
    on_chains = [path for trace in found for path in trace["members"]]
    off_chains = sorted(set(every) - set(on_chains))
    print(f"chains: {chains}, {len(on_chains)} of {len(every)} scan flops, {classes.count('spare')} spares")
    summary = {
        "chains": chains,
        "counted": len(on_chains),
        "total": len(every),
        "spares": [classes.count("spare", trace["members"]) for trace in found],
        "spare_total": classes.count("spare"),
        "rtl_total": classes.count("rtl"),
        "off_chains": [f"{path}{' (spare)' if classes.classes.get(path) == 'spare' else ''}" for path in off_chains],
        "faults": faults,
    }
    with open(args.out + ".total", "w") as listing:
        json.dump(summary, listing)


def order(args):
    modules = parse(args.netlist)
    if args.top not in modules or "scan_in" not in modules[args.top].ports:
        print(f"FAIL scan_order: {args.top} has no scan_in port")
        return 1
    chains = (modules[args.top].ports["scan_in"][1] or 0) + 1
    walker = Order(modules)
    with open(args.out, "w") as listing:
        listing.write("chain\tposition\tload_inverted\tunload_inverted\tflop\n")
        for chain in range(chains):
            try:
                flops, inverted = walker.elements(args.top, chain)
            except ValueError as fault:
                print(f"FAIL scan_order: {fault}")
                return 1
            for position, (name, parity) in enumerate(flops):
                flop = name.replace("\\", "")
                listing.write(f"{chain}\t{position}\t{int(parity)}\t{int(parity ^ inverted)}\t{flop}\n")
            print(f"chain {chain}: {len(flops)} flops in order")
    return 0


def judge(args):
    with open(args.log) as log:
        text = log.read()
    with open(args.summary) as listing:
        summary = json.load(listing)
    chains = summary["chains"]
    results = re.findall(r"^chain (\d+): (\d+) flops, (\d+) of (\d+) bits arrived in order(.*)$", text, re.M)
    ok = len(results) == chains and "SCAN PASS" in text
    for chain, flops, arrived, bits, rest in results:
        good = arrived == bits
        ok &= good
        print(f"{'PASS' if good else 'FAIL'} scan_chain {args.level} {chain}: {arrived} of {bits} bits "
              f"arrived after exactly {flops} shifts, {summary['spares'][int(chain)]} of them spares{rest}")
    if len(results) != chains:
        print(f"FAIL scan_chain {args.level}: the simulation reported {len(results)} of {chains} chains")

    # Spare flops are scan flops like any other: they sit on the chains, and a
    # spare on no chain fails the coverage as well.
    off = summary["off_chains"]
    covered = summary["counted"] == summary["total"] and not off
    ok &= covered
    shown = f", off the chains {len(off)}, first {', '.join(off[:SHOWN])}" if off else ""
    print(f"{'PASS' if covered else 'FAIL'} scan_coverage {args.level}: {summary['counted']} of {summary['total']} "
          f"scan flops on {chains} chains, {sum(summary['spares'])} of the {summary['spare_total']} spares "
          f"among them{shown}")

    ok &= not summary["faults"]
    if summary["faults"]:
        print(f"FAIL scan_class {args.level}: {'; '.join(summary['faults'])}")
    else:
        print(f"PASS scan_class {args.level}: {summary['rtl_total']} flops are RTL register bits and "
              f"{summary['spare_total']} are spares of the flow's list, which have no RTL register and are "
              f"stitched like any scan flop")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--top", required=True)
    command.add_argument("--spares", required=True)
    command.add_argument("--partition-spares")
    command.add_argument("--registers", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("netlist", nargs="+")
    command = commands.add_parser("order")
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("netlist", nargs="+")
    command = commands.add_parser("judge")
    command.add_argument("--level", required=True)
    command.add_argument("--summary", required=True)
    command.add_argument("--log", required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    if args.command == "order":
        return order(args)
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
