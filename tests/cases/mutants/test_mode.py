#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

DESIGN = "designs/harebell_trk.json"
CONFIGURATION = "signoff/harebell_trk.toml"
SRAMS = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
MODELS = [f"{SRAMS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v", f"{SRAMS}/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
          f"{SRAMS}/RM_IHPSG13_1P_512x64_c2_bm_bist.v", f"{SRAMS}/RM_IHPSG13_2P_256x32_c2_bm_bist.v",
          f"{SRAMS}/RM_IHPSG13_2P_512x32_c2_bm_bist.v", "checks/ports/cells.sv"]
RUN_SECONDS = 300

GROUP = "rtl/trk_group.sv"
TOP = "rtl/harebell_trk.sv"
STATE = "rtl/trk_sram_2p_256x32.sv"
RING = "rtl/trk_sram_2p_512x32.sv"
DUMP = "rtl/trk_sram_1p_512x64.sv"


def accumulator_only(text, replacement):
    """A change to the accumulator's instance alone: a renamed copy of the
    wrapper, added to the wrapper's file, for that instance. The text is
    marked in the copy first, so that a text that is not there fails as any
    other change does."""
    marker = "// changed for the accumulator"
    with open(STATE) as source:
        wrapper = source.read()
    renamed = wrapper.replace("module trk_sram_2p_256x32 (", "module trk_sram_2p_256x32_changed (")
    return [(STATE, "endmodule\n", "endmodule\n\n" + renamed.replace(text, marker)),
            (STATE, marker, replacement),
            (GROUP, "  trk_sram_2p_256x32 u_acc_sram (", "  trk_sram_2p_256x32_changed u_acc_sram (")]


# Each broken copy is a list of (file, text, replacement), and each text must
# stand exactly once in its file.
COPIES = {
    "state_select_inverted": [
        (STATE, "assign read_data = test_mode ? bypass : macro_read_data;",
         "assign read_data = test_mode ? macro_read_data : bypass;")],
    "ring_select_inverted": [
        (RING, "assign read_data = test_mode ? bypass : macro_read_data;",
         "assign read_data = test_mode ? macro_read_data : bypass;")],
    "dump_select_inverted": [
        (DUMP, "assign read_data = test_mode ? bypass : macro_read_data;",
         "assign read_data = test_mode ? macro_read_data : bypass;")],
    "state_write_enable_open": [
        (STATE, "assign write_port_enable = write_enable & ~test_mode;", "assign write_port_enable = write_enable;")],
    "ring_write_enable_open": [
        (RING, "assign write_port_enable = write_enable & ~test_mode;", "assign write_port_enable = write_enable;")],
    "dump_enable_open": [
        (DUMP, "assign macro_enable = enable & ~test_mode;", "assign macro_enable = enable;")],
    "state_read_enable_open": [
        (STATE, "assign read_port_enable  = read_enable & ~test_mode;", "assign read_port_enable  = read_enable;")],
    "ring_read_enable_open": [
        (RING, "assign read_port_enable  = read_enable & ~test_mode;", "assign read_port_enable  = read_enable;")],
    "state_mask_dropped": [
        (STATE, "assign bypass  = write_data ^ write_mask ^ {14'd0, control};",
         "assign bypass  = write_data ^ {14'd0, control};")],
    "ring_read_address_dropped": [
        (RING, "assign control = {write_enable, write_addr, read_enable, read_addr};",
         "assign control = {write_enable, write_addr, read_enable, 9'd0};")],
    "dump_control_swapped": [
        (DUMP, "assign control = {write, enable, addr};", "assign control = {enable, write, addr};")],
    "dump_address_dropped": [
        (DUMP, "assign control = {write, enable, addr};", "assign control = {write, enable, 9'd0};")],
    "state_addresses_swapped": [
        (STATE, "assign control = {write_enable, write_addr, read_enable, read_addr};",
         "assign control = {write_enable, read_addr, read_enable, write_addr};")],
    "ring_addresses_swapped": [
        (RING, "assign control = {write_enable, write_addr, read_enable, read_addr};",
         "assign control = {write_enable, read_addr, read_enable, write_addr};")],
    "accumulator_write_enable_open": accumulator_only(
        "assign write_port_enable = write_enable & ~test_mode;", "assign write_port_enable = write_enable;"),
    "accumulator_read_enable_open": accumulator_only(
        "assign read_port_enable  = read_enable & ~test_mode;", "assign read_port_enable  = read_enable;"),
    "accumulator_mask_dropped": accumulator_only(
        "assign bypass  = write_data ^ write_mask ^ {14'd0, control};", "assign bypass  = write_data ^ {14'd0, control};"),
    # one instance's test_mode held at 0, as a stuck select of that instance alone
    "state_instance_test_mode_low": [
        (GROUP, ".write_mask   (state_write_mask),\n    .test_mode    (test_mode)",
         ".write_mask   (state_write_mask),\n    .test_mode    (1'b0)")],
    "accumulator_instance_test_mode_low": [
        (GROUP, ".write_mask   (32'hffff_ffff),\n    .test_mode    (test_mode)",
         ".write_mask   (32'hffff_ffff),\n    .test_mode    (1'b0)")],
    "ring_instance_test_mode_low": [
        (TOP, ".write_data   (ring_write_data),\n    .test_mode    (test_mode)",
         ".write_data   (ring_write_data),\n    .test_mode    (1'b0)")],
    "dump_instance_test_mode_low": [
        (TOP, ".read_data  (buffer_read_data),\n    .test_mode  (test_mode)",
         ".read_data  (buffer_read_data),\n    .test_mode  (1'b0)")],
}


def design_files():
    with open(DESIGN) as design:
        return json.load(design)["files"]


def bench_table():
    """The extra bench of the top's sign-off configuration."""
    with open(CONFIGURATION, "rb") as configuration:
        tables = tomllib.load(configuration).get("extra_bench", [])
    if len(tables) != 1:
        sys.exit(f"{CONFIGURATION} has {len(tables)} extra benches, and this check takes exactly one")
    return tables[0]


def rtl_copy(folder, changes):
    """The working RTL in a folder of its own, with the changes made. Returns what
    went wrong, or None."""
    files = design_files()
    for path in files:
        os.makedirs(os.path.join(folder, os.path.dirname(path)), exist_ok=True)
        shutil.copyfile(path, os.path.join(folder, path))
    for path, text, replacement in changes:
        target = os.path.join(folder, path)
        with open(target) as source:
            code = source.read()
        if code.count(text) != 1:
            return f"{path}: the text to change stands {code.count(text)} times"
        with open(target, "w") as out:
            out.write(code.replace(text, replacement))
    with open(os.path.join(folder, "files.f"), "w") as listing:
        listing.write("".join(os.path.abspath(os.path.join(folder, path)) + "\n" for path in files))
    return None


def build(folder, bench):
    """The extra bench on one copy, built as sign-off builds a bench. Returns what
    went wrong, or None."""
    bench_files = [path for path in bench["files"] if path.startswith(("tb/", "tests/"))]
    command = ["verilator", "--cc", "--main", "--exe", "--timing", "--timescale", "1ns/1ps", "--prefix", "Vbench",
               "--top-module", bench["top"], "-o", "bench", "--x-initial", "unique", "--x-assign", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "--output-groups", "4", "--output-split-cfuncs", "1000",
               "--verilate-jobs", "4", "--Mdir", os.path.join(folder, "obj"), *MODELS,
               "-f", os.path.join(folder, "files.f"), *bench_files]
    if not shutil.which("verilator"):
        return "verilator is not on PATH"
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
            return "the bench does not verilate; see " + os.path.join(folder, "build.log")
        # the runs are short, so the bench is compiled without optimization
        if subprocess.run(["make", "-C", os.path.join(folder, "obj"), "-f", "Vbench.mk", "-j", "4", "OPT_FAST=-O0",
                           "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"],
                          stdout=log, stderr=subprocess.STDOUT).returncode:
            return "the bench does not compile; see " + os.path.join(folder, "build.log")
    return None


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def simulate(folder, plusargs, period):
    name = run_name(plusargs)
    log_path = os.path.join(folder, "runs", name + ".log")
    command = ["prlimit", "--core=0", os.path.join(folder, "obj", "bench"), "+verilator+seed+1", *plusargs.split(),
               f"+period_ns={period}"]
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS).returncode
        except subprocess.TimeoutExpired:
            status = f"timeout after {RUN_SECONDS} s"
    return name, first_failure(log_path, status), time.monotonic() - start


def first_failure(path, status):
    """The first line that shows a run failing, or None when it passed. The
    simulator's own closing lines are not the bench's."""
    with open(path, errors="replace") as log:
        lines = [line.strip() for line in log.read().splitlines() if line.strip()]
    for line in lines:
        if "MISMATCH" in line or line.startswith(("%Error", "%Fatal")) or line == "BENCH FAIL":
            return line
    if status != 0:
        return f"exit {status}"
    verdicts = [line for line in lines if not re.match(r"FIGURE |- (Verilator|S i m|.*: Verilog )", line)]
    if verdicts[-1:] != ["BENCH PASS"]:
        return "the last line is not BENCH PASS"
    return None


def check_copy(out, name, changes, bench, period, jobs):
    folder = os.path.join(out, name)
    shutil.rmtree(folder, ignore_errors=True)
    problem = rtl_copy(folder, changes) or build(folder, bench)
    if problem:
        return [("build", problem, 0.0)]
    os.makedirs(os.path.join(folder, "runs"), exist_ok=True)
    with ThreadPoolExecutor(jobs) as pool:
        outcome = list(pool.map(lambda plusargs: simulate(folder, plusargs, period), bench["plusargs"]))
    # the simulator's build takes 200 MB a copy, and the logs are what is read
    shutil.rmtree(os.path.join(folder, "obj"))
    return outcome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--copy", action="append", choices=["working", *COPIES], help="only these copies")
    parser.add_argument("--unchanged", action="store_true",
                        help="add a copy with no change, which no run can catch, so that the check must fail")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    bench = bench_table()
    with open(DESIGN) as design:
        period = json.load(design)["clocks"][0]["period_ns"]
    copies = {"working": [], **COPIES}
    if args.copy:
        copies = {name: changes for name, changes in copies.items() if name in args.copy}
    if args.unchanged:
        copies["unchanged"] = []
    os.makedirs(args.out, exist_ok=True)

    results = {}
    for name, changes in copies.items():
        results[name] = check_copy(args.out, name, changes, bench, period, args.jobs)
        failed = [run for run, failure, _ in results[name] if failure]
        seconds = sum(spent for _, _, spent in results[name])
        print(f"test_mode: {name}, {len(failed)} of {len(results[name])} runs failed, {seconds:.1f} s of runs",
              flush=True)

    print(f"\n{'copy':<36} {'failed':<10} first failure")
    for name, outcome in results.items():
        failed = [(run, failure) for run, failure, _ in outcome if failure]
        first = f"{failed[0][0]}: {failed[0][1][:80]}" if failed else "-"
        print(f"{name:<36} {len(failed):>2} of {len(outcome):<4} {first}")
    print()

    verdicts = []
    for name, outcome in results.items():
        failed = [run for run, failure, _ in outcome if failure]
        if outcome[0][0] == "build":
            verdicts.append((False, f"{name}: {outcome[0][1]}"))
        elif name == "working":
            verdicts.append((not failed, "the working RTL passes every run" if not failed else
                             f"the working RTL fails {', '.join(failed)}, so no copy's failure means anything"))
        elif failed:
            verdicts.append((True, f"{name}: caught by {', '.join(failed)}"))
        else:
            verdicts.append((False, f"{name}: no run fails, so nothing catches this copy"))
    for passed, text in verdicts:
        print(f"{'PASS' if passed else 'FAIL'} test_mode {text}")
    failures = sum(not passed for passed, _ in verdicts)
    print(f"test_mode: {len(results)} copies, {failures} verdicts failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
