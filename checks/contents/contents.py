#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scan"))
import chains  # noqa: E402

# each macro's depth, width, address bits and the port that the fill writes through
KINDS = {
    "RM_IHPSG13_2P_256x32_c2_bm_bist": {"depth": 256, "width": 32, "address": 8, "port": "B", "single": False},
    "RM_IHPSG13_2P_512x32_c2_bm_bist": {"depth": 512, "width": 32, "address": 9, "port": "B", "single": False},
    "RM_IHPSG13_1P_512x64_c2_bm_bist": {"depth": 512, "width": 64, "address": 9, "port": "A", "single": True},
}

GROUPS = [f"u_group{group}" for group in range(4)]
PARTITION_MACROS = {"u_state_sram": "RM_IHPSG13_2P_256x32_c2_bm_bist", "u_acc_sram": "RM_IHPSG13_2P_256x32_c2_bm_bist"}
TOP_MACROS = {"u_ring": "RM_IHPSG13_2P_512x32_c2_bm_bist", "u_dump_buffer": "RM_IHPSG13_1P_512x64_c2_bm_bist"}

MACRO_INSTANCE = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
PARTITION_INSTANCE = re.compile(r"^\s*trk_group\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
AND2 = re.compile(r"sg13g2_and2_\d+")
NOR2 = re.compile(r"sg13g2_nor2_\d+")


def fail(level, text):
    print(f"FAIL contents {level}: {text}")
    sys.exit(1)


def design_files(name):
    with open(os.path.join("designs", f"{name}.json")) as design:
        return json.load(design)["files"]


# an escaped name ends at white space, so one is left before the next dot
def scoped(scope, name):
    return f"{scope}.{name} " if name.startswith("\\") else f"{scope}.{name}"


def module_text(path, name):
    with open(path) as netlist:
        text = netlist.read()
    match = re.search(rf"^module\s+{name}\b(.*?)^endmodule", text, re.M | re.S)
    return match.group(1) if match else None


def netlist_macros(level, path, module, expected):
    text = module_text(path, module)
    if text is None:
        fail(level, f"{path} has no module {module}")
    found = {}
    for cell, instance in MACRO_INSTANCE.findall(text):
        wrapper = instance.lstrip("\\").removesuffix(".u_macro")
        found[wrapper] = (cell, instance)
    if set(found) != set(expected):
        fail(level, f"{module} in {path} holds the macros {sorted(found)}, not {sorted(expected)}")
    for wrapper, (cell, _) in found.items():
        if cell != expected[wrapper]:
            fail(level, f"{wrapper} in {path} is {cell}, not {expected[wrapper]}")
    return {wrapper: instance for wrapper, (_, instance) in found.items()}


def macros(level, partition_netlist, top_netlist):
    """Every macro of the level: its name, cell and path, and the wrapper's path
    in the RTL, or the module, scope and instance in a netlist."""
    rows = []
    if level == "rtl":
        wrappers = [(f"{group}.{wrapper}", cell) for group in GROUPS for wrapper, cell in PARTITION_MACROS.items()]
        wrappers += list(TOP_MACROS.items())
        for name, cell in wrappers:
            rows.append({"name": name, "cell": cell, "path": f"dut.{name}.u_macro", "wrapper": f"dut.{name}"})
        return rows

    inner = netlist_macros(level, partition_netlist, "trk_group", PARTITION_MACROS)
    if level == "partition":
        for wrapper, cell in PARTITION_MACROS.items():
            rows.append({"name": wrapper, "cell": cell, "path": scoped("dut", inner[wrapper]), "module": "trk_group",
                         "scope": "dut", "instance": inner[wrapper]})
        return rows

    outer = netlist_macros(level, top_netlist, "harebell_trk", TOP_MACROS)
    groups = sorted(instance.lstrip("\\") for instance in
                    PARTITION_INSTANCE.findall(module_text(top_netlist, "harebell_trk")))
    if groups != GROUPS:
        fail(level, f"{top_netlist} holds the partitions {groups}, not {GROUPS}")
    for group in GROUPS:
        for wrapper, cell in PARTITION_MACROS.items():
            rows.append({"name": f"{group}.{wrapper}", "cell": cell, "path": scoped(f"dut.{group}", inner[wrapper]),
                         "module": "trk_group", "scope": f"dut.{group}", "instance": inner[wrapper]})
    for wrapper, cell in TOP_MACROS.items():
        rows.append({"name": wrapper, "cell": cell, "path": scoped("dut", outer[wrapper]), "module": "harebell_trk",
                     "scope": "dut", "instance": outer[wrapper]})
    return rows


def test_parity(module, net):
    """0 where net is test_mode through buffers, 1 where it is inverted, None otherwise"""
    parity = 0
    while net != "test_mode":
        if net not in module.drivers:
            return None
        instance, _ = module.drivers[net]
        cell = module.instances[instance]["cell"]
        if chains.INVERTER.fullmatch(cell):
            parity ^= 1
        elif not chains.BUFFER.fullmatch(cell):
            return None
        net = module.instances[instance]["pins"].get("A")
    return parity


def ungated(module, net):
    """The enable ahead of the test-mode gate that drives net, as (net, inverted)"""
    while net in module.drivers:
        instance, _ = module.drivers[net]
        cell = module.instances[instance]["cell"]
        pins = module.instances[instance]["pins"]
        if chains.BUFFER.fullmatch(cell):
            net = pins.get("A")
            continue
        if not (AND2.fullmatch(cell) or NOR2.fullmatch(cell)):
            return None
        gate_parity = 1 if AND2.fullmatch(cell) else 0
        for pin, other in (("A", "B"), ("B", "A")):
            if test_parity(module, pins.get(pin)) == gate_parity and test_parity(module, pins.get(other)) is None:
                return pins.get(other), bool(NOR2.fullmatch(cell))
        return None
    return None


def enables(row, modules):
    """Expressions of the read and write enables ahead of the test-mode gates,
    or None where the netlist's gates could not be followed."""
    single = KINDS[row["cell"]]["single"]
    if "wrapper" in row:
        wrapper = row["wrapper"]
        if single:
            return f"({wrapper}.enable & ~{wrapper}.write)", f"({wrapper}.enable & {wrapper}.write)"
        return f"{wrapper}.read_enable", f"{wrapper}.write_enable"
    module = modules[row["module"]]
    pins = module.instances[chains.net_name(row["instance"])]["pins"]
    found = []
    for pin in ("A_MEN", "A_WEN") if single else ("A_MEN", "B_MEN"):
        behind = ungated(module, pins.get(pin, ""))
        if behind is None:
            return None
        net, inverted = behind
        found.append(("~" if inverted else "") + scoped(row["scope"], net))
    if single:
        return f"({found[0]}) & ~({found[1]})", f"({found[1]})"
    return f"({found[0]})", f"({found[1]})"


def macro_code(index, row, enable):
    kind = KINDS[row["cell"]]
    path = row["path"]
    port = kind["port"]
    width = kind["width"]
    array = "i_SRAM_1P_behavioral_bm_bist.memory" if kind["single"] else "i_SRAM_2P_behavioral_bm_bist.mem_arr"
    forced = [(f"{port}_MEN", "1'b1"), (f"{port}_WEN", "1'b1"), (f"{port}_ADDR", f"fill_address_{index}"),
              (f"{port}_DIN", f"fill_data_{index}"), (f"{port}_BM", "'1")]
    if kind["single"]:
        forced.append(("A_REN", "1'b0"))
    lines = [
        f"  // {row['name']}",
        f"  logic [{kind['address'] - 1}:0] fill_address_{index};",
        f"  logic [{width - 1}:0] fill_data_{index};",
        "",
        f"  task automatic fill_{index}();",
        f"    fill_address_{index} = '0;",
        f"    fill_data_{index} = {width}'(word({index}, 0));",
        f"    @(negedge {path}.{port}_CLK);",
    ]
    lines += [f"    force {path}.{pin} = {value};" for pin, value in forced]
    lines += [
        f"    for (int address = 0; address < {kind['depth']}; address++) begin",
        f"      fill_address_{index} = address;",
        f"      fill_data_{index} = {width}'(word({index}, address));",
        f"      @(negedge {path}.{port}_CLK);",
        "    end",
    ]
    lines += [f"    release {path}.{pin};" for pin, _ in forced]
    lines += [
        "  endtask",
        "",
        f"  function automatic logic [63:0] stored_{index}(int address);",
        f"    return 64'({path}.{array}[address]);",
        "  endfunction",
        "",
        f"  always @(posedge {path}.{port}_CLK) if (testing) clock_edges[{index}]++;",
    ]
    for clock_port in ("A",) if kind["single"] else ("A", "B"):
        lines += [
            f"  always @(posedge {path}.{clock_port}_CLK) begin",
            f"    if (testing && {path}.{clock_port}_MEN !== 1'b0) pin_faults[{index}]++;",
            f"    if (watching && $isunknown({path}.{clock_port}_MEN)) unknown_enables[{index}]++;",
            "  end",
        ]
    if enable:
        lines += [
            "",
            "  always @(negedge tclk)",
            "    if (testing) begin",
            f"      if ({enable[0]} === 1'b1) read_high[{index}]++;",
            f"      if ({enable[1]} === 1'b1) write_high[{index}]++;",
            "    end",
        ]
    return "\n".join(lines) + "\n\n"


def bench_code(rows, found):
    count = len(rows)
    names = ", ".join(f'"{row["name"]}"' for row in rows)
    depths = ", ".join(str(KINDS[row["cell"]]["depth"]) for row in rows)
    widths = ", ".join(str(KINDS[row["cell"]]["width"]) for row in rows)
    known = ", ".join(str(int(enable is not None)) for enable in found)
    lines = [
        f"  localparam int MACROS = {count};",
        "",
        f"  string macro_name [MACROS] = '{{{names}}};",
        f"  int    macro_depth [MACROS] = '{{{depths}}};",
        f"  int    macro_width [MACROS] = '{{{widths}}};",
        f"  bit    enables_known [MACROS] = '{{{known}}};",
        "  int    clock_edges [MACROS];",
        "  int    pin_faults [MACROS];",
        "  int    unknown_enables [MACROS];",
        "  int    read_high [MACROS];",
        "  int    write_high [MACROS];",
        "  string exit_state [MACROS];",
        "",
    ]
    code = "\n".join(lines) + "\n"
    code += "".join(macro_code(index, row, found[index]) for index, row in enumerate(rows))

    lines = ["  task automatic fill(input int index);", "    case (index)"]
    lines += [f"      {index}: fill_{index}();" for index in range(count)]
    lines += ["    endcase", "  endtask", "",
              "  function automatic logic [63:0] stored(input int index, input int address);", "    case (index)"]
    lines += [f"      {index}: return stored_{index}(address);" for index in range(count)]
    lines += ["    endcase", "    return 'x;", "  endfunction", "", "  task automatic sample_exit();"]
    for index, enable in enumerate(found):
        if enable:
            lines.append(f"    exit_state[{index}] = {{exit_state[{index}], $sformatf(\" %b%b\", {enable[0]}, {enable[1]})}};")
    lines += ["  endtask"]
    return code + "\n".join(lines) + "\n"


def prepare(args):
    level = args.level
    netlists = {"rtl": [], "partition": [args.partition_netlist],
                "top": [args.partition_netlist, args.top_netlist]}[level]
    for path in netlists + [args.models]:
        if not path or not os.path.isfile(path):
            fail(level, f"{path} is missing, so the check can't run")
    rows = macros(level, args.partition_netlist, args.top_netlist)
    modules = chains.parse(netlists) if netlists else {}
    found = [enables(row, modules) for row in rows]
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "contents_macros.svh"), "w") as include:
        include.write(bench_code(rows, found))

    # a load takes as many shifts as the longest chain, so that every scan flop is loaded
    if level == "rtl":
        shifts = args.shifts
    else:
        top = "trk_group" if level == "partition" else "harebell_trk"
        tracer = chains.Tracer(modules)
        shifts = max(tracer.length(top, chain)["flops"] for chain in range(modules[top].ports["scan_in"][1] + 1))

    lines = [f"-f {args.models}", f"+incdir+{args.out}"]
    lines += ["+define+CONTENTS_PARTITION"] if level == "partition" else []
    lines += (design_files("harebell_trk") if level == "rtl" else netlists) + ["checks/contents/contents_tb.sv"]
    lines += [f"+level={level}", f"+sessions={args.sessions}", f"+shifts={shifts}", f"+captures={args.captures}",
              f"+patterns={args.patterns}"]
    lines += ["+no_reset"] if args.no_reset else []
    with open(os.path.join(args.out, "files.f"), "w") as listing:
        listing.write("\n".join(lines) + "\n")
    traced = sum(enable is not None for enable in found)
    print(f"contents {level}: {len(rows)} macros, enables followed at {traced}, {args.sessions} sessions of "
          f"{args.patterns} patterns, {shifts} shifts a load, {args.captures} capture cycles a pattern")


MACRO_LINE = re.compile(r"^CONTENTS MACRO (\S+): (\d+) compared, (\d+) changed, (\d+) unknown; in test mode (\d+) "
                        r"clock edges, (\d+) with an enable not low; (\d+) clock edges with an enable unknown; (.*)$",
                        re.M)
WRITE_LINE = re.compile(r"^CONTENTS WRITE (\S+): (\d+) of (\d+) words not written$", re.M)
SESSION_LINE = re.compile(r"^CONTENTS SESSION (\d+): (\d+) words differ$", re.M)
RUN_LINE = re.compile(r"^CONTENTS (\w+): (\d+) sessions of (\d+) patterns, (\d+) shift and (\d+) capture cycles at "
                      r"tclk, exit (.*)$", re.M)


def expected_macros(folder):
    with open(os.path.join(folder, "contents_macros.svh")) as include:
        text = include.read()
    names = re.findall(r'"([^"]+)"', re.search(r"macro_name \[MACROS\] = '\{(.*)\};", text).group(1))
    depths = re.search(r"macro_depth \[MACROS\] = '\{(.*)\};", text).group(1).split(",")
    return dict(zip(names, map(int, depths)))


def judge(args):
    level = args.level
    expected = expected_macros(args.folder)
    try:
        with open(args.log, errors="replace") as log:
            text = log.read()
    except OSError:
        text = ""
    faults = []
    if args.status == 124:
        faults.append(f"the simulation timed out after {args.timeout} s")
    elif args.status != 0:
        faults.append(f"the simulation ended with status {args.status}")
    if "CONTENTS DONE" not in text:
        faults.append("the bench gave no result")
    run = RUN_LINE.search(text)
    sessions = int(run.group(2)) if run else 0
    if not sessions:
        faults.append("no session ran")
    rows = {match[0]: match for match in MACRO_LINE.findall(text)}
    missing = [name for name in expected if name not in rows]
    if missing:
        faults.append(f"no read-back of {', '.join(missing)}")
    for name, count, depth in WRITE_LINE.findall(text):
        faults.append(f"{count} of {depth} words of {name} were not written in functional mode")

    compared = changed = unknown = 0
    differing = []
    report = ["| macro | words | changed | unknown | clock edges in test mode | enable not low | enable unknown "
              "| ungated enables |", "|---|---|---|---|---|---|---|---|"]
    for name, depth in expected.items():
        if name not in rows:
            continue
        _, words, changes, unknowns, edges, pin_faults, unknown_enables, ungated_text = rows[name]
        words, changes, unknowns, edges, pin_faults, unknown_enables = map(
            int, (words, changes, unknowns, edges, pin_faults, unknown_enables))
        if words != depth * sessions:
            faults.append(f"{name}: {words} of {depth * sessions} words compared")
        if edges < sessions:
            faults.append(f"{name} saw {edges} clock edges in test mode over {sessions} sessions")
        if pin_faults:
            faults.append(f"{name}: a memory enable not low at {pin_faults} clock edges in test mode")
        if unknown_enables:
            faults.append(f"{name}: a memory enable unknown at {unknown_enables} clock edges, where the model "
                          f"would write nothing")
        compared += words
        changed += changes
        unknown += unknowns
        if changes or unknowns:
            differing.append(f"{name} {changes}" + (f" and {unknowns} unknown" if unknowns else ""))
        report.append(f"| {name} | {words} | {changes} | {unknowns} | {edges} | {pin_faults} | {unknown_enables} "
                      f"| {ungated_text} |")
    if changed or unknown:
        faults.append(f"{changed} of {compared} words changed and {unknown} unknown, in {len(differing)} of "
                      f"{len(expected)} macros ({', '.join(differing)})")

    summary = (f"{run.group(2)} sessions of {run.group(3)} patterns, {run.group(4)} shift and {run.group(5)} "
               f"capture cycles, exit {run.group(6)}" if run else "no run")
    per_session = [int(count) for _, count in SESSION_LINE.findall(text)]
    if per_session:
        summary += f", words differing by session {' '.join(map(str, per_session))}"
    with open(os.path.join(args.folder, "contents.rpt"), "w") as output:
        output.write(f"contents {level}: {summary}, {args.seconds} s\n\n" + "\n".join(report) + "\n")
    print(f"contents {level}: {summary}, {args.seconds} s")
    for fault in faults:
        print(f"FAIL contents {level}: {fault}")
    if faults:
        return 1
    print(f"PASS contents {level}: {compared} words in {len(expected)} macros unchanged")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare")
    command.add_argument("--level", choices=["rtl", "partition", "top"], required=True)
    command.add_argument("--models", required=True)
    command.add_argument("--partition-netlist")
    command.add_argument("--top-netlist")
    command.add_argument("--shifts", type=int, required=True, help="shifts a load in the RTL, which has no chains")
    command.add_argument("--sessions", type=int, required=True)
    command.add_argument("--captures", type=int, required=True)
    command.add_argument("--patterns", type=int, required=True)
    command.add_argument("--no-reset", action="store_true")
    command.add_argument("--out", required=True)
    command = commands.add_parser("judge")
    command.add_argument("--level", required=True)
    command.add_argument("--folder", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--status", type=int, required=True)
    command.add_argument("--timeout", type=int, required=True)
    command.add_argument("--seconds", type=int, required=True)
    args = parser.parse_args()
    if args.command == "prepare":
        prepare(args)
        return 0
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
