#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys

DIRECTIONS = (("against21", "release 2.2 against 2.1"), ("against22", "release 2.1 against 2.2"))
KEYS = ("exit", "verdict", "compared", "outputs", "box_pins", "register_inputs", "boxes", "held", "left_out",
        "registers", "seconds", "difference")


def fail(level, message):
    print(f"FAIL release_equiv {level}: {message}")
    sys.exit(1)


def design_files(design):
    with open(design) as source:
        return json.load(source)["files"]


def git_show(commit, path):
    shown = subprocess.run(["git", "show", f"{commit}:{path}"], capture_output=True)
    return shown.stdout if shown.returncode == 0 else None


def base(args):
    """The design files of both levels at the base commit, with their design
    descriptions, as a tree of their own."""
    known = subprocess.run(["git", "cat-file", "-e", f"{args.commit}^{{commit}}"], capture_output=True)
    if known.returncode != 0:
        fail("base", f"commit {args.commit} of release {args.release} is not in this repository, so the check can't run")
    paths = []
    for design in args.design:
        text = git_show(args.commit, design)
        if text is None:
            fail("base", f"{design} is missing at commit {args.commit}")
        paths.append(design)
        paths += [path for path in json.loads(text)["files"] if path not in paths]
    differing = []
    for path in paths:
        text = git_show(args.commit, path)
        if text is None:
            fail("base", f"{path} is missing at commit {args.commit}")
        out = os.path.join(args.out, path)
        os.makedirs(os.path.dirname(out), exist_ok=True)
        with open(out, "wb") as target:
            target.write(text)
        if not os.path.exists(path) or open(path, "rb").read() != text:
            differing.append(path)
    print(f"release_equiv: release {args.release} from {args.commit}, {len(paths)} files, "
          f"{len(differing)} differing from the working tree: {', '.join(differing) or 'none'}")


def files(args):
    print(" ".join(os.path.join(args.root, path) for path in design_files(os.path.join(args.root, args.design))))


def module_span(text, name):
    header = re.search(rf"^module {re.escape(name)}\((.*?)\);\n", text, re.M | re.S)
    if not header:
        return None
    end = text.index("\nendmodule", header.end())
    return header, end


def add_input(text, module, port, before):
    span = module_span(text, module)
    if not span:
        raise ValueError(f"no module {module}")
    header, end = span
    ports = [name.strip() for name in header.group(1).split(",")]
    if port in ports:
        raise ValueError(f"{module} already has a port {port}")
    if before not in ports:
        raise ValueError(f"{module} has no port {before}")
    ports.insert(ports.index(before), port)
    body = text[header.end():end]
    following = re.search(rf"^  input (\[\d+:\d+\] )?{re.escape(before)};\n", body, re.M)
    if not following:
        raise ValueError(f"{module} declares no input {before}")
    declaration = f"  input {port};\n"
    if re.search(r"^  wire ", body, re.M):
        declaration += f"  wire {port};\n"
    body = body[:following.start()] + declaration + body[following.start():]
    return text[:header.start(1)] + ", ".join(ports) + text[header.end(1):header.end()] + body + text[end:]


def align(args):
    """Release 2.1's reference given release 2.2's new port: an input that
    nothing reads where the level itself gains it, and a pin tied to a constant
    on every instance of a black box that gains it."""
    text = open(args.reference).read()
    boxes = open(args.reference + ".boxes").read()
    top = re.search(r"^module (\S+)\(", text, re.M).group(1)
    try:
        if args.unused_input:
            text = add_input(text, top, args.unused_input, args.before)
            print(f"release_equiv: release 2.1's {top} gets an input {args.unused_input} that nothing reads")
        if args.tied_pin:
            target, value = args.tied_pin.split("=")
            box, pin = target.split(".")
            boxes = add_input(boxes, box, pin, args.before)
            instance = re.compile(rf"^  {re.escape(box)} (\S+) \(\n(.*?)\n  \);", re.M | re.S)
            names = []

            def tie(match):
                if re.search(rf"^    \.{re.escape(pin)}\(", match.group(2), re.M):
                    raise ValueError(f"{match.group(1)} already connects {pin}")
                names.append(match.group(1))
                return match.group(0).replace("(\n", f"(\n    .{pin}(1'h{value}),\n", 1)

            text = instance.sub(tie, text)
            if not names:
                raise ValueError(f"no instance of {box}")
            print(f"release_equiv: release 2.1's {box} pin {pin} tied to {value} on {len(names)} instances "
                  f"({', '.join(names)})")
    except ValueError as problem:
        fail(top, f"release 2.1's reference can't be aligned: {problem}")
    open(args.out, "w").write(text)
    open(args.out + ".boxes", "w").write(boxes)


def read_counts(path):
    counts = {}
    if os.path.exists(path):
        for line in open(path):
            key, _, value = line.strip().partition(" ")
            counts[key] = value
    return counts


def box_instances(reference, names):
    """Instances of black boxes and macros in a reference, and the input bits of
    the black boxes declared beside it."""
    text = open(reference).read()
    boxes = open(reference + ".boxes").read()
    inputs = {}
    for module in re.finditer(r"^module (\S+)\(.*?\);\n(.*?)^endmodule", boxes, re.M | re.S):
        inputs[module.group(1)] = sum(int(high) - int(low) + 1 if high else 1 for high, low in
                                      re.findall(r"^  input (?:\[(\d+):(\d+)\] )?\S+;", module.group(2), re.M))
    found = re.findall(rf"^  ({'|'.join(map(re.escape, names))}) (\S+)\s+\(", text, re.M)
    return found, inputs


def judge(args):
    level = args.level
    instances, inputs = box_instances(os.path.join(args.folder, "release21_aligned.v"), args.box)
    partitions = [name for cell, name in instances if cell in inputs]
    partition_pins = sum(inputs[cell] for cell, _ in instances if cell in inputs)
    results = []
    problems = []
    for folder, title in DIRECTIONS:
        counts = read_counts(os.path.join(args.folder, folder, "counts"))
        missing = [key for key in KEYS if key not in counts]
        status = counts.get("exit", "none")
        if status == "124":
            problems.append(f"{title}: timed out")
            continue
        if missing:
            problems.append(f"{title}: the proof ended with status {status} and no report ({', '.join(missing)} missing)")
            continue
        compared, comparable = (int(number) for number in counts["compared"].split())
        outputs, box_pins, register_inputs = (int(counts[key]) for key in ("outputs", "box_pins", "register_inputs"))
        summary = f"{compared} of {comparable} compare points"
        if status != "0" or counts["verdict"] != "EQUIVALENT":
            kind = {"1": "not equal", "2": "undecided"}.get(status, "no proof")
            detail = "first difference" if status == "1" else "reason"
            problems.append(f"{title}: {kind} ({counts['verdict']}, status {status}), {summary}, "
                            f"{detail}: {counts['difference']}")
            continue
        wrong = []
        if compared != comparable or compared == 0:
            wrong.append(f"{summary} compared")
        if compared != outputs + box_pins + register_inputs:
            wrong.append(f"{summary}, not {outputs} outputs, {box_pins} box pins and {register_inputs} register inputs")
        if int(counts["left_out"]):
            wrong.append(f"{counts['left_out']} points left out")
        if counts["held"] != args.held:
            wrong.append(f"inputs held {counts['held']}, not {args.held}")
        if int(counts["boxes"]) != len(instances):
            wrong.append(f"{counts['boxes']} boxes compared of {len(instances)}")
        if outputs == 0 or box_pins <= partition_pins:
            wrong.append(f"{outputs} outputs and {box_pins} box pins compared")
        if wrong:
            problems.append(f"{title}: {', '.join(wrong)}")
            continue
        results.append((compared, outputs, box_pins, register_inputs, counts["registers"].split()[0], counts["seconds"]))
    if problems:
        fail(level, "; ".join(problems))

    (compared, outputs, box_pins, register_inputs, registers, first), (other, *_, second) = results
    port, value = args.held.split("=")
    points = f"{box_pins - partition_pins} input pins of {len(instances) - len(partitions)} SRAM macros"
    if partitions:
        points += f", {partition_pins} of {len(partitions)} partitions with {port} against {value} in release 2.1"
    print(f"PASS release_equiv {level}: equal both ways with {port} held at {value}, {compared} and {other} compare "
          f"points ({outputs} output bits, {points}, {register_inputs} register inputs), {registers} registers, "
          f"{first} s and {second} s")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)

command = commands.add_parser("base")
command.add_argument("--commit", required=True)
command.add_argument("--release", required=True)
command.add_argument("--design", action="append", required=True)
command.add_argument("--out", required=True)

command = commands.add_parser("files")
command.add_argument("--root", required=True)
command.add_argument("--design", required=True)

command = commands.add_parser("align")
command.add_argument("--reference", required=True)
command.add_argument("--out", required=True)
command.add_argument("--unused-input")
command.add_argument("--tied-pin")
command.add_argument("--before", required=True)

command = commands.add_parser("judge")
command.add_argument("--level", required=True)
command.add_argument("--folder", required=True)
command.add_argument("--held", required=True)
command.add_argument("--box", action="append", default=[])

args = parser.parse_args()
{"base": base, "files": files, "align": align, "judge": judge}[args.command](args)
