#!/usr/bin/env python3
import argparse
import re
import sys

sys.dont_write_bytecode = True
from run import bench_runs, record_base  # noqa: E402


def bench_verdict(path):
    try:
        with open(path) as log:
            lines = log.read().splitlines()
    except FileNotFoundError:
        return "its log is missing"
    if not lines or lines[-1] != "exit 0":
        return f"the testbench ended with {lines[-1] if lines else 'no output'}"
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines or any(line.startswith("%Error") for line in lines):
        return "the testbench failed"
    return None


def read_record(path):
    """The field names, the values of each cycle as one string, and what is wrong
    with the record. The values run up to the first line that is not parsed."""
    try:
        with open(path) as record:
            lines = record.read().splitlines()
    except FileNotFoundError:
        return None, [], f"{path} is missing"
    header = lines[0].split() if lines else []
    if len(header) < 2 or header[0] != "fields":
        return None, [], f"{path} is empty or has no field names"
    fields = header[1:]
    line_format = re.compile(rf"(\d+) ((?:[0-9a-f]+ ){{{len(fields) - 1}}}[0-9a-f]+)")
    values = []
    for number, line in enumerate(lines[1:], 2):
        if number == len(lines) and line == f"end {len(values)}":
            return fields, values, None
        match = line_format.fullmatch(line)
        if not match or int(match[1]) != len(values):
            return fields, values, f"{path} line {number} is not parsed: {line[:60]}"
        values.append(match[2])
    return fields, values, f"{path} ends without its end line"


def first_reset_end(fields, values):
    """The first cycle at which rst_n is sampled high again."""
    position = fields.index("rst_n")
    for cycle, line in enumerate(values):
        if line.split(" ", position + 1)[position] == "1":
            return cycle
    return len(values)


def differences(fields, release, current, cycles):
    """The count of differing cycles in a range, and the first with its differing fields."""
    first = None
    count = 0
    for cycle in cycles:
        if release[cycle] == current[cycle]:
            continue
        count += 1
        if first is None:
            pairs = zip(fields, release[cycle].split(), current[cycle].split())
            first = cycle, [(name, old, new) for name, old, new in pairs if old != new]
    return count, first


# The first reset is compared, but a difference inside it is only reported. From
# the random start state the copies begin with different values in registers
# whose names differ, and the simulator applies an asynchronous reset that is
# low from the start only at the next clock edge, and at a gated flop one edge
# later still.
def judge(fields, release, current):
    """The problems found, and a note on the first reset."""
    problems = []
    length = min(len(release), len(current))
    reset_end = first_reset_end(fields, release)
    if reset_end >= length:
        return [f"rst_n is never released in the {length} cycles of both records"], ""
    count, first = differences(fields, release, current, range(reset_end, length))
    if count:
        cycle, pairs = first
        problems.append(f"{count} cycles differ after the first reset, the first is cycle {cycle}: "
                        + ", ".join(f"{name} {old} in release, {new} in current" for name, old, new in pairs))
    if len(release) != len(current):
        problems.append(f"{len(release)} cycles recorded in release, {len(current)} in current")
    note = ""
    count, first = differences(fields, release, current, range(reset_end))
    if count:
        cycle, pairs = first
        note = (f", but {count} of cycles 0 to {reset_end - 1} in the first reset differ, from cycle {cycle} "
                f"in {' '.join(name for name, _, _ in pairs)}")
    return problems, note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--states", nargs="+", required=True)
    parser.add_argument("--run", action="append", default=[], help="a run that the design file may lack")
    args = parser.parse_args()

    passed = failed = cycles = 0
    for name, _ in bench_runs(args.run):
        for state in args.states:
            problems = []
            records = {}
            for copy in ("release", "current"):
                base = record_base(args.folder, copy, name, state)
                verdict = bench_verdict(base + ".log")
                if verdict:
                    problems.append(f"on {copy}, {verdict}")
                fields, values, problem = read_record(base + ".ports")
                if problem:
                    problems.append(problem)
                records[copy] = fields, values
            (fields, release), (current_fields, current) = records["release"], records["current"]
            note = ""
            if fields and fields != current_fields:
                problems.append("the records have different fields")
            elif fields:
                found, note = judge(fields, release, current)
                problems = found + problems
            if problems:
                failed += 1
                print(f"FAIL ports {name} start {state}: " + "; ".join(problems))
            else:
                passed += 1
                cycles += len(release)
                print(f"PASS ports {name} start {state}: {len(release)} cycles equal{note}")

    print(f"ports: {passed} of {passed + failed} runs equal, {cycles} cycles in each copy")
    sys.exit(1 if failed or not passed else 0)


if __name__ == "__main__":
    main()
