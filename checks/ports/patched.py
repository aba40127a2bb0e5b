#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

sys.dont_write_bytecode = True
from run import DESIGN, bench_runs  # noqa: E402

RUN_SECONDS = 600


def rtl_copy(folder, patch):
    """The working RTL in a folder of its own, with a patch applied. Returns what
    went wrong, or None."""
    with open(DESIGN) as design:
        files = json.load(design)["files"]
    for path in files:
        os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
        shutil.copyfile(path, os.path.join(folder, path))
    with open(os.path.join(folder, "files.f"), "w") as listing:
        listing.write("".join(os.path.abspath(os.path.join(folder, path)) + "\n" for path in files))
    if patch:
        result = subprocess.run(["patch", "-p1", "-F0", "--batch", "--no-backup-if-mismatch", "-d", folder,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        with open(os.path.join(folder, "patch.log"), "w") as log:
            log.write(result.stdout + result.stderr)
        if result.returncode:
            lines = (result.stdout + result.stderr).strip().splitlines()
            return f"the patch does not apply: {lines[-1] if lines else 'exit ' + str(result.returncode)}"
    return None


def simulate(folder, name, plusargs, period):
    log_path = os.path.join(folder, "runs", name + ".log")
    command = ["prlimit", "--core=0", os.path.join(folder, "obj", "bench"), "+verilator+seed+1", *plusargs,
               f"+period_ns={period}"]
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = f"timeout after {RUN_SECONDS} s"
    return name, first_failure(log_path, status)


def first_failure(path, status):
    """The first line that shows a run failing, or None when it passed."""
    with open(path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if "MISMATCH" in line or line.startswith("%Error") or line == "BENCH FAIL":
            return line.strip()
    if status != 0:
        return f"exit {status}"
    if "BENCH PASS" not in lines:
        return "no BENCH PASS"
    return None


def bench_copy(folder, runs, period, jobs):
    """The testbench built on one copy and every run on it: each run's name with its
    first failure line."""
    build = subprocess.run(["checks/ports/build.sh", os.path.dirname(folder), os.path.basename(folder), "plain"],
                           capture_output=True, text=True)
    if build.returncode:
        lines = build.stdout.strip().splitlines()
        return [("build", "the testbench does not build: " + (lines[-1] if lines else ""))]
    os.makedirs(os.path.join(folder, "runs"), exist_ok=True)
    with ThreadPoolExecutor(jobs) as pool:
        return list(pool.map(lambda run: simulate(folder, *run, period), runs))


def model_copy(folder, release):
    """The model's own test of the working tree on the model of a release."""
    os.makedirs(folder)
    archive = subprocess.run(["git", "archive", release, "model"], check=True, capture_output=True).stdout
    subprocess.run(["tar", "-x", "-C", folder], input=archive, check=True)
    shutil.copyfile("model/selftest.py", os.path.join(folder, "model", "selftest.py"))
    result = subprocess.run([sys.executable, "-m", "model.selftest"], cwd=folder, capture_output=True, text=True)
    with open(os.path.join(folder, "selftest.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    failure = next((line for line in lines if line.startswith("FAIL")), f"exit {result.returncode}")
    return [("model.selftest", failure if result.returncode else None)]


def shorten(text, width):
    return text if len(text) <= width else text[:width - 3] + "..."


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", action="append", default=[])
    parser.add_argument("--run", action="append", default=[], help="a run that the design file may lack")
    parser.add_argument("--model", help="a release whose model the working model's own test must fail on")
    parser.add_argument("--expect-pass", nargs="*", default=[], metavar="NAME=REASON")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    expected = dict(entry.split("=", 1) for entry in args.expect_pass)
    with open(DESIGN) as design:
        period = json.load(design)["clocks"][0]["period_ns"]
    runs = bench_runs(args.run)
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)

    copies = [("working", None)] + [(os.path.basename(patch).removesuffix(".patch"), patch) for patch in args.patch]
    results = {}
    for name, patch in copies:
        folder = os.path.join(args.out, name)
        problem = rtl_copy(folder, patch)
        results[name] = [("patch", problem)] if problem else bench_copy(folder, runs, period, args.jobs)
        failed = [run for run, failure in results[name] if failure]
        print(f"p_code: {name}, {len(failed)} of {len(results[name])} runs failed", flush=True)
    if args.model:
        name = f"model_{args.model}"
        results[name] = model_copy(os.path.join(args.out, name), args.model)

    print(f"\n{'copy':<26} {'failed':<10} first failure")
    for name, outcome in results.items():
        failed = [(run, failure) for run, failure in outcome if failure]
        first = f"{failed[0][0]}: {shorten(failed[0][1], 90)}" if failed else "-"
        print(f"{name:<26} {len(failed):>2} of {len(outcome):<4} {first}")
        for run, _ in failed[1:]:
            print(f"{'':<37} also {run}")
    print()

    verdicts = []
    for name, outcome in results.items():
        failed = [run for run, failure in outcome if failure]
        if name == "working":
            verdicts.append((not failed, "the working RTL passes every run" if not failed else
                             f"the working RTL fails {', '.join(failed)}, so no copy's failure means anything"))
        elif outcome[0][0] in ("patch", "build"):
            verdicts.append((False, f"{name}: {outcome[0][1]}"))
        elif name in expected and failed:
            verdicts.append((False, f"{name}: caught by {', '.join(failed)}, but listed to pass "
                                    f"({expected[name]}); take it off the list"))
        elif name in expected:
            verdicts.append((True, f"{name}: passes every run, as listed ({expected[name]})"))
        elif failed:
            verdicts.append((True, f"{name}: caught by {', '.join(failed)}"))
        else:
            verdicts.append((False, f"{name}: no run fails, so nothing catches this copy"))
    for passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'} p_code {text}")
    missing = sorted(set(expected) - set(results))
    for name in missing:
        print(f"FAIL p_code {name}: listed to pass, but there is no such copy")
    failures = sum(not passed for passed, _ in verdicts) + len(missing)
    print(f"p_code: {len(results) - 1} copies, {failures} verdicts failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
