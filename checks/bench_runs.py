#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

RUN_PASS = "BENCH PASS"
WAIT_LINE = re.compile(r"^REPLAY WAIT longest (\d+) cycles over (\d+) blocks$")
PACKAGE = "rtl/trk_pkg.sv"
SETTING = re.compile(r"localparam int SAMPLES_PER_CYCLE = \d+;")


def file_list(args):
    with open(os.path.join("designs", "harebell_trk.json")) as design:
        files = json.load(design)["files"]
    lines = [f"-f {args.models}"]
    sources = [os.path.join(args.root, path) for path in files]
    # P is set in the package alone, so another P is a copy of it beside the list
    if args.samples_per_cycle:
        package = os.path.join(args.root, PACKAGE)
        text = open(package).read()
        if len(SETTING.findall(text)) != 1:
            sys.exit(f"{package} sets SAMPLES_PER_CYCLE {len(SETTING.findall(text))} times, not once")
        copy = os.path.join(os.path.dirname(args.out), "trk_pkg.sv")
        os.makedirs(os.path.dirname(copy), exist_ok=True)
        with open(copy, "w") as output:
            output.write(SETTING.sub(f"localparam int SAMPLES_PER_CYCLE = {args.samples_per_cycle};", text))
        sources = [copy if source == package else source for source in sources]
    lines += sources
    lines += ["tb/trk_model_pkg.sv", "tb/harebell_trk_tb.sv"]
    lines += args.extra or []
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as listing:
        listing.write("\n".join(lines) + "\n")


def judge(args):
    failed = 0
    longest = None
    for run in args.runs:
        log = os.path.join(args.folder, f"{run}.log")
        if not os.path.exists(log):
            print(f"FAIL {args.name} {run}: no log")
            failed += 1
            continue
        lines = open(log, errors="replace").read().splitlines()
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        mismatches = [line for line in lines if " MISMATCH " in line]
        faults = []
        if verdicts != [RUN_PASS] or mismatches:
            first = mismatches[0].strip() if mismatches else (verdicts[-1] if verdicts else "no verdict")
            faults.append(first[:200])
        detail = ""
        if args.wait_bound is not None:
            waits = [WAIT_LINE.match(line) for line in lines if line.startswith("REPLAY WAIT")]
            if len(waits) != 1 or waits[0] is None:
                faults.append("no reading of the replay's wait")
            else:
                cycles, blocks = int(waits[0].group(1)), int(waits[0].group(2))
                if blocks == 0:
                    faults.append("no block waited")
                elif cycles > args.wait_bound:
                    faults.append(f"a block waited {cycles} cycles for its first beat, above {args.wait_bound}")
                else:
                    longest = max(longest or 0, cycles)
                    detail = f", longest wait {cycles} cycles over {blocks} blocks"
        if faults:
            for fault in faults:
                print(f"FAIL {args.name} {run}: {fault}")
            failed += 1
            continue
        print(f"pass {args.name} {run}{detail}")
    if failed:
        print(f"FAIL {args.name}: {failed} of {len(args.runs)} runs")
        sys.exit(1)
    summary = f", longest wait {longest} cycles (bound {args.wait_bound})" if longest is not None else ""
    print(f"PASS {args.name}: {len(args.runs)} runs{summary}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("files")
    command.add_argument("--models", required=True)
    command.add_argument("--root", required=True)
    command.add_argument("--extra", action="append")
    command.add_argument("--samples-per-cycle", type=int)
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--name", required=True)
    command.add_argument("--folder", required=True)
    command.add_argument("--wait-bound", type=int)
    command.add_argument("runs", nargs="+")
    args = parser.parse_args()
    if args.command == "files":
        file_list(args)
    else:
        judge(args)


if __name__ == "__main__":
    main()
