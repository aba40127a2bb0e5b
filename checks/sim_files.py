#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(__file__), "scan"))
from chains import (AND_GATE, BUFFER, INVERTER, LATCH, SCAN_FLOP, Order, SpareError, Tracer,  # noqa: E402
                    flop_classes, parse, plain)

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELLS = os.path.join(KIT, "sg13g2_stdcell", "verilog")
SRAMS = os.path.join(KIT, "sg13g2_sram", "verilog")
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]

# The kit's cells have no delay, so in an event-driven simulator a flop behind a
# deeper branch of a clock tree can sample its neighbour's new value. Each flop
# and latch output is given 0.1 ns, so that every clock edge settles first.
SEQUENTIAL_OUTPUT = re.compile(r"^(\s*)buf \((Q|Q_N), (int_fwire_IQN?)\);", re.M)


def models(out):
    os.makedirs(out, exist_ok=True)
    with open(os.path.join(CELLS, "sg13g2_stdcell.v")) as source:
        text = source.read()
    text, count = SEQUENTIAL_OUTPUT.subn(r"\1buf #0.1 (\2, \3);", text)
    if count < 20:
        sys.exit(f"only {count} sequential outputs found in the kit's cell models")
    with open(os.path.join(out, "sg13g2_stdcell.v"), "w") as cells:
        cells.write(text)
    macros = set()
    for name in ("harebell_trk", "trk_group"):
        with open(os.path.join("designs", f"{name}.json")) as design:
            macros |= {macro for macro in json.load(design)["macros"] if macro.startswith("RM_")}
    lines = ["+define+FUNCTIONAL", os.path.join(CELLS, "sg13g2_udp.v"), os.path.join(out, "sg13g2_stdcell.v")]
    lines += [os.path.join(SRAMS, core) for core in SRAM_CORES]
    lines += [os.path.join(SRAMS, f"{macro}.v") for macro in sorted(macros)]
    with open(os.path.join(out, "models.f"), "w") as listing:
        listing.write("\n".join(lines) + "\n")


def is_package(path):
    with open(path) as source:
        return re.match(r"\s*package\b", source.read()) is not None


def design_files(name):
    with open(os.path.join("designs", f"{name}.json")) as design:
        return json.load(design)["files"]


def scan_path(modules, module, net, walker):
    """Loads of a net beyond the scan wiring, through buffers and inverters, and
    the scan outputs that it reaches."""
    others = []
    ends = [net] if net.startswith("scan_out[") else []
    for instance, pin in module.loads.get(net, []):
        cell = module.instances[instance]["cell"]
        pins = module.instances[instance]["pins"]
        if (SCAN_FLOP.fullmatch(cell) and pin == "SCD") or (LATCH.fullmatch(cell) and pin == "D"):
            continue
        if cell in modules and pin.startswith("scan_in["):
            continue
        if (BUFFER.fullmatch(cell) or INVERTER.fullmatch(cell)) and pin == "A" and pins.get("X", pins.get("Y")):
            found_others, found_ends = scan_path(modules, module, pins.get("X", pins.get("Y")), walker)
            others += found_others
            ends += found_ends
            continue
        other = pins.get("B" if pin == "A" else "A")
        if AND_GATE.fullmatch(cell) and pin in ("A", "B") and other and walker.from_port(module, other, "test_mode"):
            continue
        others.append(f"{plain(instance)}/{pin}")
    return others, ends


def check_classes(level, netlists, args):
    """Every flop of the netlists an RTL register bit or a listed spare. The
    spares have RESET_B tied high and are never reset, which the bench does not
    see as long as they drive the scan path alone."""
    modules = parse(netlists)
    top = "trk_group" if level == "partition" else "harebell_trk"
    flops = Tracer(modules).flops(top)
    copies = sorted({path.split("/")[0] for path in flops if "/" in path})
    try:
        found = flop_classes(args, copies)
    except SpareError as fault:
        print(f"FAIL reset_x {level}: {fault}")
        sys.exit(1)
    for path in flops:
        found.classify(path)
    found.check_listed(copies)
    if found.faults:
        print(f"FAIL reset_x {level}: {found.summary()}")
        sys.exit(1)

    walker = Order(modules)
    faults = []
    ends = []
    holders = [(top, found.spares)] + ([("trk_group", found.partition_spares)] if copies else [])
    for name, listed in holders:
        module = modules[name]
        for spare in sorted(listed):
            others, outputs = scan_path(modules, module, module.instances[spare]["pins"].get("Q", ""), walker)
            faults += [f"{spare} in {name} drives {load}" for load in others]
            ends += [f"{spare} reaches {name}'s {output}" for output in outputs]
    if faults:
        print(f"FAIL reset_x {level}: spare flops drive more than the scan path, {'; '.join(faults[:4])}")
        sys.exit(1)
    spares = found.count("spare")
    print(f"PASS reset_x {level} classes: {found.count('rtl')} flops are RTL register bits and {spares} are spares "
          f"of the flow's lists, which are never reset and drive the scan path alone")
    for end in ends:
        print(f"note: {end}, which stays unknown outside shift")


def reset(level, models_list, partition_netlist, top_netlist, out, args):
    # RTL: the whole design. partition: the top's RTL around the partition's
    # netlist. top: both netlists.
    top_rtl = design_files("harebell_trk")
    partition_rtl = set(design_files("trk_group"))
    if level == "rtl":
        files = top_rtl
    elif level == "partition":
        # the package stays, since the top's RTL imports it as well
        files = [path for path in top_rtl if path not in partition_rtl or is_package(path)] + [partition_netlist]
    else:
        files = [partition_netlist, top_netlist]
    if None in files:
        sys.exit(f"--level {level} needs the netlists that it runs on")
    for path in files:
        if not os.path.isfile(path):
            print(f"FAIL reset_x {level}: {path} is missing, so the check can't run")
            sys.exit(1)
    if level != "rtl":
        check_classes(level, [partition_netlist] + ([top_netlist] if level == "top" else []), args)
    lines = ["-f " + models_list, *files, "tb/reset_x_tb.sv"]
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as listing:
        listing.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("models")
    command.add_argument("--out", required=True)
    command = commands.add_parser("reset")
    command.add_argument("--level", choices=["rtl", "partition", "top"], required=True)
    command.add_argument("--models", required=True)
    command.add_argument("--partition-netlist")
    command.add_argument("--top-netlist")
    command.add_argument("--spares")
    command.add_argument("--partition-spares")
    command.add_argument("--registers")
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "models":
        models(args.out)
    else:
        if args.level != "rtl" and not (args.spares and args.registers):
            parser.error(f"--level {args.level} needs --spares and --registers")
        reset(args.level, args.models, args.partition_netlist, args.top_netlist, args.out, args)


if __name__ == "__main__":
    main()
