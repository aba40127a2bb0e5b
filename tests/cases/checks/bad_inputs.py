#!/usr/bin/env python3
import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "checks", "scan"))
from chains import BUFFER, INVERTER, SCAN_FLOP, SPARE_FLOP, SpareError, parse, read_spares  # noqa: E402

DELAY_CELL = "sg13g2_dlygate4sd3_1"


def reference(net):
    return net + " " if net.startswith("\\") else net


class Netlist:
    def __init__(self, path, top, extra=()):
        with open(path) as netlist:
            self.text = netlist.read()
        self.modules = parse([path, *extra])
        self.module = self.modules[top]
        self.added = []

    def rewire(self, instance, pin, net):
        name = re.escape(instance) + (r"\s+" if instance.startswith("\\") else r"\s*")
        match = re.search(rf"^\s*\S+\s+{name}\((.*?)\);", self.text, re.M | re.S)
        if not match:
            sys.exit(f"instance {instance} not found")
        statement = match.group(0)
        changed, count = re.subn(rf"\.{pin}\(\s*[^()]*?\s*\)", lambda found: f".{pin}({reference(net)})", statement, count=1)
        if not count:
            sys.exit(f"{instance} has no pin {pin}")
        self.text = self.text[:match.start()] + changed + self.text[match.end():]

    def delay(self, instance, pin, stages, label):
        """Puts a chain of delay cells in front of one pin."""
        source = self.module.instances[instance]["pins"][pin]
        previous = source
        for stage in range(stages):
            net = f"{label}_{stage}"
            self.added.append(f" wire {net};\n {DELAY_CELL} {label}_cell_{stage} (.A({reference(previous)}), .X({net}));\n")
            previous = net
        self.rewire(instance, pin, previous)

    def driver_through_buffers(self, net):
        while net in self.module.drivers:
            instance, pin = self.module.drivers[net]
            cell = self.module.instances[instance]["cell"]
            if not (BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell)):
                return instance
            net = self.module.instances[instance]["pins"]["A"]
        return None

    def partitions(self):
        return sorted(name for name, instance in self.module.instances.items()
                      if instance["cell"] in self.modules)

    def write(self, path):
        end = self.text.index("endmodule", self.text.index(f"module {self.module.name}"))
        text = self.text[:end] + "".join(self.added) + self.text[end:]
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as out:
            out.write(text)


def regional_gate(netlist, partition):
    return netlist.driver_through_buffers(netlist.module.instances[partition]["pins"]["cclk"])


def top_clock(args):
    """The trunk to the third partition's gate made 6 delay cells longer, the
    second gate's enable 12 longer, the fourth gate's test enable 120 longer, and
    one sclk flop's clock 6 longer."""
    netlist = Netlist(args.top, "harebell_trk", [args.partition])
    copies = netlist.partitions()
    netlist.delay(regional_gate(netlist, copies[2]), "CLK", 6, "bad_trunk")
    netlist.delay(regional_gate(netlist, copies[1]), "GATE", 12, "bad_enable")
    netlist.delay(regional_gate(netlist, copies[3]), "SCE", 120, "bad_scan_enable")
    for name, instance in sorted(netlist.module.instances.items()):
        if not SCAN_FLOP.fullmatch(instance["cell"]) and not instance["cell"].startswith("sg13g2_df"):
            continue
        net = instance["pins"]["CLK"]
        while net in netlist.module.drivers:
            driver, _ = netlist.module.drivers[net]
            pins = netlist.module.instances[driver]["pins"]
            net = pins.get("A", pins.get("A0", ""))
        if net == "sclk":
            netlist.delay(name, "CLK", 6, "bad_sclk")
            break
    netlist.write(args.out)


def partition_clock(args):
    """One flop's clock 4 delay cells later than its neighbours'."""
    netlist = Netlist(args.partition, "trk_group")
    flop = next(name for name, instance in sorted(netlist.module.instances.items())
                if SCAN_FLOP.fullmatch(instance["cell"]))
    netlist.delay(flop, "CLK", 4, "bad_leaf")
    netlist.write(args.out)


def gating(args):
    """The last partition clocked from its gate's input, so the gate is bypassed,
    and every clock gate of the top's own made a buffer."""
    netlist = Netlist(args.top, "harebell_trk", [args.partition])
    copies = netlist.partitions()
    copy = copies[-1]
    gate = regional_gate(netlist, copy)
    netlist.rewire(copy, "cclk", netlist.module.instances[gate]["pins"]["CLK"])
    regional = {regional_gate(netlist, name) for name in copies}
    own = [name for name, instance in sorted(netlist.module.instances.items())
           if instance["cell"].startswith("sg13g2_slgcp") and name not in regional]
    if not own:
        sys.exit("the top has no clock gate of its own")
    for name in own:
        pins = netlist.module.instances[name]["pins"]
        instance = re.escape(name) + (r"\s+" if name.startswith("\\") else r"\s*")
        buffer = f"sg13g2_buf_2 {reference(name)}(.A({reference(pins['CLK'])}), .X({reference(pins['GCLK'])}));"
        netlist.text, count = re.subn(rf"^\s*sg13g2_slgcp_1\s+{instance}\(.*?\);", " " + buffer.replace("\\", "\\\\"),
                                      netlist.text, count=1, flags=re.M | re.S)
        if not count:
            sys.exit(f"clock gate {name} not found")
    print(f"gating: {copy} bypasses {gate}, {len(own)} gates of the top made buffers")
    netlist.write(args.out)


def scan(args):
    """The scan input of the middle flop of chain 0 tied low."""
    netlist = Netlist(args.partition, "trk_group")
    net = "scan_in[0]"
    chain = []
    while True:
        loads = [(instance, pin) for instance, pin in netlist.module.loads.get(net, [])
                 if pin == "SCD" or BUFFER.fullmatch(netlist.module.instances[instance]["cell"])]
        if not loads:
            break
        instance, pin = loads[0]
        pins = netlist.module.instances[instance]["pins"]
        if pin == "SCD":
            chain.append(instance)
            net = pins["Q"]
        else:
            net = pins["X"]
    if len(chain) < 10:
        sys.exit(f"chain 0 has {len(chain)} flops")
    netlist.rewire(chain[len(chain) // 2], "SCD", "1'b0")
    netlist.write(args.out)


def utilization(args):
    """Every single-strength buffer and inverter swapped for a far larger one."""
    with open(args.partition_def) as source:
        text = source.read()
    text, count = re.subn(r"(^\s*- \S+ sg13g2_)(buf|inv)_1(\s)", r"\g<1>\g<2>_16\3", text, flags=re.M)
    if not count:
        sys.exit("no buffers or inverters found")
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)


def clock_cells(args):
    """A thousand more buffers in the partition's clock tree, each on a net of its own."""
    with open(args.partition_def) as source:
        text = source.read()
    match = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
    if not match:
        sys.exit("no COMPONENTS section")
    extra = "".join(f"    - clkbuf_extra_{index} sg13g2_buf_1 ;\n" for index in range(1000))
    text = (text[:match.start()] + f"COMPONENTS {int(match.group(1)) + 1000} ;\n" + extra
            + text[match.end():])
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)


def channels(args):
    """The second partition from the south moved 20 um north."""
    with open(args.top_def) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    placements = re.findall(r"^\s*- (\S+) trk_group \+ (?:FIXED|PLACED) \( \d+ (\d+) \)", text, re.M)
    second = sorted(placements, key=lambda placement: int(placement[1]))[1][0]

    def move(match):
        return f"{match.group(1)}{int(match.group(2)) + 20 * units}{match.group(3)}"

    text = re.sub(rf"(^\s*- {re.escape(second)} trk_group \+ \w+ \( \d+ )(\d+)( \))", move, text, flags=re.M)
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)


def reset(args):
    """The measurement valid flag left out of the reset."""
    with open(args.rtl) as source:
        text = source.read()
    text, count = re.subn(r"^\s*meas_valid\s*<=\s*1'b0;\n", "", text, count=1, flags=re.M)
    if not count:
        sys.exit("the reset of meas_valid was not found")
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    with open(args.list) as listing:
        lines = [args.out if line.strip() == args.rtl else line.rstrip("\n") for line in listing]
    with open(args.out_list, "w") as listing:
        listing.write("\n".join(lines) + "\n")


def reset_netlist(args):
    """The flop behind one output left out of the reset, as synthesis builds a
    register that its reset branch skips: no reset, and its value held while
    reset is asserted."""
    netlist = Netlist(args.netlist, args.module)
    flop = netlist.driver_through_buffers(args.port)
    if flop is None:
        sys.exit(f"{args.port} is not driven by a cell through buffers")
    pins = netlist.module.instances[flop]["pins"]
    if not {"D", "Q", "RESET_B"} <= set(pins):
        sys.exit(f"{args.port} comes from {flop}, a {netlist.module.instances[flop]['cell']}, not a flop with a reset")

    # Only tying the reset off would not do, because the clocks run during reset
    # and the flop would load a known value at the first edge.
    held = "bad_reset_held"
    netlist.added.append(f" wire {held};\n sg13g2_mux2_1 bad_reset_hold (.A0({reference(pins['Q'])}), "
                         f".A1({reference(pins['D'])}), .S({reference(pins['RESET_B'])}), .X({held}));\n")
    netlist.rewire(flop, "D", held)
    netlist.rewire(flop, "RESET_B", "1'b1")
    print(f"{args.port}: {flop} left out of the reset")
    netlist.write(args.out)


def listed_spare_flops(path):
    try:
        return [name for name in read_spares(path) if SPARE_FLOP.fullmatch(name)]
    except SpareError as fault:
        sys.exit(str(fault))


def write_flop(path, name):
    with open(path, "w") as out:
        out.write(name + "\n")


def spare_class(args):
    """The first listed spare flop that the netlist holds renamed, so that it is
    neither a spare nor an RTL register."""
    with open(args.netlist) as source:
        text = source.read()
    for name in listed_spare_flops(args.spares):
        renamed = "extra" + name[len("spare"):]
        text, count = re.subn(rf"^(\s*sg13g2_sdf\w+\s+){name}(\s*\()", rf"\g<1>{renamed}\2", text, count=1, flags=re.M)
        if count:
            break
    else:
        sys.exit(f"no spare flop of {args.spares} in {args.netlist}")
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text)
    write_flop(args.flop_out, renamed)
    print(f"spare class: {name} renamed {renamed}")


def spare_gate(args):
    """The gate of the first listed spare flop's cluster opened, its GATE taken
    from the cluster's tie-high cell, so that its flops capture their D."""
    netlist = Netlist(args.netlist, args.module)
    flops = [name for name in listed_spare_flops(args.spares) if name in netlist.module.instances]
    if not flops:
        sys.exit(f"no spare flop of {args.spares} in {args.netlist}")
    cluster = flops[0].rsplit("_", 1)[0]
    gate = f"{cluster}_gate0"
    ties = [instance["pins"].get("L_HI") for name, instance in sorted(netlist.module.instances.items())
            if name.startswith(f"{cluster}_tiehi") and instance["pins"].get("L_HI")]
    if gate not in netlist.module.instances or not ties:
        sys.exit(f"cluster {cluster} has no {gate} or no tie-high cell in {args.netlist}")
    netlist.rewire(gate, "GATE", ties[0])
    netlist.write(args.out)
    write_flop(args.flop_out, flops[0])
    print(f"spare gate: {gate} opened by {ties[0]}, in front of {flops[0]}")


def spare_chain(args):
    """The first listed spare flop that feeds a scan input cut out of its chain:
    the next chain element takes the spare's own scan input instead."""
    netlist = Netlist(args.netlist, args.module)
    module = netlist.module
    for flop in listed_spare_flops(args.spares):
        if flop not in module.instances:
            continue
        net = module.instances[flop]["pins"].get("Q")
        following = None
        while net and following is None:
            loads = module.loads.get(net, [])
            following = next((instance for instance, pin in loads if pin == "SCD"), None)
            buffers = [instance for instance, pin in loads if pin == "A" and BUFFER.fullmatch(module.instances[instance]["cell"])]
            net = module.instances[buffers[0]]["pins"].get("X") if buffers else None
        if following:
            break
    else:
        sys.exit(f"no spare flop of {args.spares} feeds a scan input in {args.netlist}")
    netlist.rewire(following, "SCD", module.instances[flop]["pins"]["SCD"])
    netlist.write(args.out)
    write_flop(args.flop_out, flop)
    print(f"spare chain: {flop} cut out, {following} takes its scan input")


def spare_list(args):
    """The spare list without the cell record of its first spare flop."""
    flops = listed_spare_flops(args.spares)
    if not flops:
        sys.exit(f"no spare flop in {args.spares}")
    with open(args.spares) as source:
        lines = source.read().splitlines()
    kept = [line for line in lines if line.split("\t")[:2] != ["cell", flops[0]]]
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(kept) + "\n")
    write_flop(args.flop_out, flops[0])
    print(f"spare list: {flops[0]} left out, {len(lines) - len(kept)} record dropped")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function, options in (
            ("top-clock", top_clock, ["top", "partition"]),
            ("partition-clock", partition_clock, ["partition"]),
            ("gating", gating, ["top", "partition"]),
            ("scan", scan, ["partition"]),
            ("utilization", utilization, ["partition-def"]),
            ("clock-cells", clock_cells, ["partition-def"]),
            ("channels", channels, ["top-def"]),
            ("reset", reset, ["rtl", "list", "out-list"]),
            ("reset-netlist", reset_netlist, ["netlist", "module", "port"]),
            ("spare-class", spare_class, ["netlist", "spares", "flop-out"]),
            ("spare-gate", spare_gate, ["netlist", "module", "spares", "flop-out"]),
            ("spare-chain", spare_chain, ["netlist", "module", "spares", "flop-out"]),
            ("spare-list", spare_list, ["spares", "flop-out"])):
        command = commands.add_parser(name)
        command.set_defaults(function=function)
        for option in options:
            command.add_argument(f"--{option}", required=True)
        command.add_argument("--out", required=True)
    args = parser.parse_args()
    args.function(args)


if __name__ == "__main__":
    main()
