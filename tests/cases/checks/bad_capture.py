#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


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
    masked = plan["masked"]
    for position in range(len(chain) // 2, len(chain) - 1):
        first, second = chain[position], chain[position + 1]
        if first[0] in masked or second[0] in masked or module_of(first[1]) == module_of(second[1]):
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


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("start")
    command.add_argument("--folder", required=True)
    command.add_argument("--register", required=True)
    command = commands.add_parser("swap")
    command.add_argument("--folder", required=True)
    command.add_argument("--out", required=True)
    args = parser.parse_args()
    if args.command == "start":
        start(args)
    else:
        swap(args)


if __name__ == "__main__":
    main()
