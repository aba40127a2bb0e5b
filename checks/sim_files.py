#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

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


def design_files(name):
    with open(os.path.join("designs", f"{name}.json")) as design:
        return json.load(design)["files"]


def reset(level, models_list, partition_netlist, top_netlist, out):
    # RTL: the whole design. partition: the top's RTL around the partition's
    # netlist. top: both netlists.
    top_rtl = design_files("harebell_trk")
    partition_rtl = set(design_files("trk_group"))
    if level == "rtl":
        files = top_rtl
    elif level == "partition":
        files = [path for path in top_rtl if path not in partition_rtl] + [partition_netlist]
    else:
        files = [partition_netlist, top_netlist]
    if None in files:
        sys.exit(f"--level {level} needs the netlists that it runs on")
    for path in files:
        if not os.path.isfile(path):
            print(f"FAIL reset_x {level}: {path} is missing, so the check can't run")
            sys.exit(1)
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
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "models":
        models(args.out)
    else:
        reset(args.level, args.models, args.partition_netlist, args.top_netlist, args.out)


if __name__ == "__main__":
    main()
