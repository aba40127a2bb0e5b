#!/usr/bin/env python3
import argparse
import json
import os
import subprocess
from concurrent.futures import ThreadPoolExecutor

COPIES = ("release", "current")
DESIGN = "designs/harebell_trk.json"


def bench_runs(extra=()):
    """Each run of the testbench as its name (test=workload) and its plusargs, with
    the extra runs that the design file does not list."""
    with open(DESIGN) as design:
        plusargs = json.load(design)["bench"]["plusargs"]
    plusargs += [entry for entry in extra if entry not in plusargs]
    return [(entry.replace("+", "").replace(" ", ","), entry.split()) for entry in plusargs]


def record_base(folder, copy, name, state):
    return os.path.join(folder, copy, "runs", f"{name}.start{state}")


def simulate(folder, copy, name, plusargs, state, period):
    base = record_base(folder, copy, name, state)
    command = [os.path.join(folder, copy, "obj", "bench"), "+verilator+seed+1", f"+verilator+rand+reset+{state}",
               *plusargs, f"+ports_record={base}.ports", f"+period_ns={period}"]
    with open(base + ".log", "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=600).returncode
        except subprocess.TimeoutExpired:
            status = "timeout after 600 s"
        log.write(f"exit {status}\n")
    return f"{copy} {name} start {state}: exit {status}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--states", nargs="+", required=True)
    parser.add_argument("--run", action="append", default=[], help="a run that the design file may lack")
    args = parser.parse_args()

    with open(DESIGN) as design:
        period = json.load(design)["clocks"][0]["period_ns"]
    for copy in COPIES:
        os.makedirs(os.path.join(args.folder, copy, "runs"), exist_ok=True)

    jobs = [(copy, name, plusargs, state) for name, plusargs in bench_runs(args.run) for state in args.states for copy in COPIES]
    print(f"ports: {len(jobs)} runs of the testbench, 4 at a time")
    with ThreadPoolExecutor(4) as pool:
        for line in pool.map(lambda job: simulate(args.folder, *job, period), jobs):
            if not line.endswith("exit 0"):
                print(line)


if __name__ == "__main__":
    main()
