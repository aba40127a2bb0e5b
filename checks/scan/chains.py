#!/usr/bin/env python3
import argparse
import re
import sys

OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+")
LATCH = re.compile(r"sg13g2_dl[lh]\w+")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)\w*")
INVERTER = re.compile(r"sg13g2_inv_\w+")
AND_GATE = re.compile(r"sg13g2_and2_\w+")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def net_name(text):
    text = text.strip()
    return text.split()[0] if text.startswith("\\") else text.replace(" ", "")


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
        module = self.modules[module_name]
        count = 0
        for instance in module.instances.values():
            if SCAN_FLOP.fullmatch(instance["cell"]):
                count += 1
            elif instance["cell"] in self.modules:
                count += self.flops(instance["cell"])
        return count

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
        forward = 0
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
                forward += part["flops"]
                inverted ^= part["inverted"]
                net = module.instances[instance]["pins"][f"scan_out[{index}]"]
                continue
            if kind == "flop":
                forward += 1
            net = module.instances[element]["pins"].get("Q")
            if net is None:
                fault = f"{element} has no Q"
                break
        backward = 0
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
                    backward += 1
                    seen.add(instance)
                    net = pins.get("SCD")
                elif LATCH.fullmatch(cell):
                    seen.add(instance)
                    net = pins.get("D")
                elif cell in self.modules and pin.startswith("scan_out["):
                    index = int(pin[len("scan_out["):-1])
                    backward += self.length(cell, index)["flops"]
                    seen.add(instance)
                    net = pins[f"scan_in[{index}]"]
                else:
                    break
                if net is None:
                    break
        return {"flops": forward + backward, "inverted": inverted, "complete": complete, "fault": fault}


class Order(Tracer):
    """Chain elements in shift order, with the partitions' chains spliced in."""

    def __init__(self, modules):
        super().__init__(modules)
        self.orders = {}

    def from_port(self, module, net, port):
        while net != port:
            if net not in module.drivers:
                return False
            instance, pin = module.drivers[net]
            if not BUFFER.fullmatch(module.instances[instance]["cell"]):
                return False
            net = module.instances[instance]["pins"].get("A")
        return True

    # the top's scan outputs pass an AND with test_mode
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
    total = tracer.flops(args.top)
    with open(args.out, "w") as arguments:
        for chain in range(chains):
            found = tracer.length(args.top, chain)
            arguments.write(f"+length{chain}={found['flops']}\n+invert{chain}={int(found['inverted'])}\n")
            state = "complete" if found["complete"] else f"broken ({found['fault']})"
            print(f"chain {chain}: {found['flops']} flops by structure, {state}")
    counted = sum(tracer.length(args.top, chain)["flops"] for chain in range(chains))
    print(f"chains: {chains}, {counted} of {total} scan flops")
    with open(args.out + ".total", "w") as summary:
        summary.write(f"{chains} {counted} {total}\n")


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
    with open(args.summary) as summary:
        chains, counted, total = map(int, summary.read().split())
    results = re.findall(r"^chain (\d+): (\d+) flops, (\d+) of (\d+) bits arrived in order(.*)$", text, re.M)
    ok = len(results) == chains and "SCAN PASS" in text
    for chain, flops, arrived, bits, rest in results:
        good = arrived == bits
        ok &= good
        print(f"{'PASS' if good else 'FAIL'} scan_chain {args.level} {chain}: {arrived} of {bits} bits "
              f"arrived after exactly {flops} shifts{rest}")
    if len(results) != chains:
        print(f"FAIL scan_chain {args.level}: the simulation reported {len(results)} of {chains} chains")
    covered = counted == total
    ok &= covered
    print(f"{'PASS' if covered else 'FAIL'} scan_coverage {args.level}: {counted} of {total} scan flops on "
          f"{chains} chains")
    return 0 if ok else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--top", required=True)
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
