#!/usr/bin/env python3
import argparse
import hashlib
import re
import shutil
import subprocess
import sys
import textwrap
from collections import Counter, defaultdict
from pathlib import Path

LEVELS = ("trk_group", "harebell_trk")
CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture")
PHYSICAL_MASTERS = re.compile(r"sg13g2_(fill|decap|antenna|tap)\w*")


def fail(message):
    print(f"HANDOFF-ERROR: {message}")
    sys.exit(1)


def require(paths):
    missing = [str(path) for path in paths if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if missing:
        fail(f"missing or empty: {' '.join(missing)}")


def module_ports(netlist, top):
    text = Path(netlist).read_text()
    found = re.search(rf"^module {re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not found:
        fail(f"{netlist} has no module {top}")
    ports = []
    for line in found.group(2).splitlines():
        declared = re.match(r"\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);", line)
        if declared:
            ports.append((declared.group(1), (declared.group(2) or "").strip(), declared.group(3)))
    if not ports:
        fail(f"module {top} in {netlist} declares no ports")
    return ports


def instances(netlist):
    masters = {}
    body = Path(netlist).read_text()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        master, name = match.groups()
        if master not in ("module", "input", "output", "inout", "wire", "assign"):
            masters[name] = master
    return masters


def wrapper(args):
    ports = module_ports(args.netlist, args.top)
    names = [name for _, _, name in ports]
    lines = [f"module {args.top}_model ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    lines.append(f"  {args.top} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    Path(args.out).write_text("\n".join(lines) + "\n")


# The netlists must hold the same logic cells, the one with supply pins the same
# cells as the physical one, and the logic one no fill, decap, tap or diode.
def netlists(args):
    require([args.physical, args.supply, args.logic])
    physical = instances(args.physical)
    if instances(args.supply) != physical:
        fail(f"{args.supply} and {args.physical} hold different cells")
    logic = instances(args.logic)
    left = Counter(master for master in logic.values() if PHYSICAL_MASTERS.fullmatch(master))
    if left:
        fail(f"{args.logic} still holds physical-only cells: {dict(left)}")
    dropped = {name: master for name, master in physical.items() if name not in logic}
    wrong = {name: master for name, master in dropped.items() if not PHYSICAL_MASTERS.fullmatch(master)}
    if wrong or set(logic) - set(physical):
        fail(f"{args.logic} and {args.physical} differ in logic cells, such as "
             f"{sorted(wrong)[:3] or sorted(set(logic) - set(physical))[:3]}")
    counts = Counter(dropped.values())
    print(f"netlists: {len(logic)} cells, {len(dropped)} physical-only left out "
          f"({', '.join(f'{master} {count}' for master, count in sorted(counts.items()))})")


# Written constraints go to integration as they are, so they must stand alone and,
# read back, time the layout as their source does.
def constraints(args):
    require(args.sdc)
    for path in args.sdc:
        text = Path(path).read_text()
        if re.search(r"^\s*source\b", text, re.M):
            fail(f"{path} sources another file")
        if not re.search(r"^create_clock\b", text, re.M):
            fail(f"{path} defines no clock")
    slacks = defaultdict(dict)
    for level, mode, side, setup, hold in read_table(args.slacks):
        slacks[(level, mode)][side] = (float(setup), float(hold))
    for (level, mode), sides in sorted(slacks.items()):
        if set(sides) != {"source", "written"}:
            fail(f"{level} {mode} mode has no slack from the {'source' if 'source' not in sides else 'written'} constraints")
        (setup, hold), (written_setup, written_hold) = sides["source"], sides["written"]
        if abs(setup - written_setup) > 0.0005 or abs(hold - written_hold) > 0.0005:
            fail(f"{level} {mode} mode: setup {setup:.4f} and hold {hold:.4f} ns from the constraints, "
                 f"{written_setup:.4f} and {written_hold:.4f} ns from the written file")
        print(f"constraints: {level} {mode} mode, setup {setup:.3f} ns and hold {hold:.3f} ns with either file")


def read_table(paths):
    rows = []
    for path in paths:
        require([path])
        rows += [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    return rows


def clocks(args):
    rows = read_table(args.figures)
    found = {(row[1], row[2]) for row in rows}
    missing = [f"{mode} mode at the {corner} corner" for mode in MODES for corner in CORNERS
               if (mode, corner) not in found]
    if missing:
        fail(f"no clock figures of {args.level} in {', '.join(missing)}")
    order = {name: index for index, name in enumerate(CORNERS + MODES)}
    rows.sort(key=lambda row: (order[row[1]], row[3], order[row[2]]))
    table = [("clock", "mode", "corner", "leaves", "shortest (ns)", "longest (ns)", "mean (ns)", "spread (ns)")]
    for _, mode, corner, clock, count, shortest, longest, mean, _, _ in rows:
        shortest, longest, mean = float(shortest), float(longest), float(mean)
        table.append((clock, mode, corner, count, f"{shortest:.3f}", f"{longest:.3f}", f"{mean:.3f}",
                      f"{longest - shortest:.3f}"))
    title = f"Clock latency of {args.level}"
    text = [title, "=" * len(title), "", textwrap.fill(
        f"Latency from the clock pin of {args.level} to its flop and SRAM clock pins"
        + (", those of the four partitions included," if args.level == "harebell_trk" else "")
        + " at the rising edge, on the routed netlist with its extracted wires and"
        " without derates.", 79), ""]
    text += rst_table(table)
    text += ["", "Leaf at each end, slow corner:", ""]
    for _, mode, corner, clock, _, _, _, _, shortest_pin, longest_pin in rows:
        if corner == "slow":
            text.append(f"- {clock}, {mode} mode: shortest ``{shortest_pin}``, longest ``{longest_pin}``")
    Path(args.out).write_text("\n".join(text) + "\n")
    print(f"clocks: {args.out}")


def rst_table(rows):
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(rows[0]))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(f"{cell:{width}}" for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += [" ".join(f"{cell:{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    return lines + [rule]


KINDS = {"setup": "setup", "hold": "hold", "output_max": "clock to output, latest",
         "output_min": "clock to output, earliest"}


def arcs(args):
    rows = read_table(args.figures)
    figures = defaultdict(dict)
    for level, corner, slew, side, pattern, kind, value, pin in rows:
        figures[(slew, pattern, kind)][side] = float(value)
    title = f"Liberty view of {args.level} against its flat timing"
    text = [title, "=" * len(title), "", textwrap.fill(
        f"{args.view} is timed inside a wrapper and the routed netlist with its extracted wires"
        " at the same corner, both with cclk ideal at the pin, the given transition on every"
        " input, 20 fF on every output and no uncertainty. Setup and hold are taken at the pin"
        " against the cclk edge at the clock pin, and the clock to output figures are arrivals"
        " at the pin. A bus gives its worst bit. The difference is the Liberty figure less the"
        " flat one.", 79), ""]
    for suffix, heading in (("_derated", "With the 5 % derates"), ("", "Without derates")):
        table = [("port", "arc", "slew (ns)", "Liberty (ns)", "flat (ns)", "difference (ns)")]
        for (slew, pattern, kind), sides in figures.items():
            missing = [side + suffix for side in ("model", "flat") if side + suffix not in sides]
            if missing:
                fail(f"{pattern} {kind} at slew {slew} has no {' or '.join(missing)} figure")
            model, flat = sides["model" + suffix], sides["flat" + suffix]
            table.append((pattern.replace("*", "[]"), KINDS[kind], slew, f"{model:.3f}", f"{flat:.3f}",
                          f"{model - flat:+.3f}"))
        text += [heading, "-" * len(heading), ""] + rst_table(table) + [""]
    Path(args.out).write_text("\n".join(text))
    print(f"arcs: {args.out}")


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode:
        fail("git can't name the commit")
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    return head.stdout.strip() + ("+modified" if changed.stdout.strip() else "")


def describe(level, name):
    stem = Path(name).stem
    if name.endswith(".gds"):
        return "GDS", "-", "-"
    if name.endswith(".lef"):
        return "abstract LEF", "-", "-"
    if name == f"{level}.v":
        return "routed netlist without physical-only cells", "-", "-"
    if name == f"{level}_physical.v":
        return "routed netlist with every cell", "-", "-"
    if name == f"{level}_pg.v":
        return "routed netlist with every cell and supply pins", "-", "-"
    if name.endswith(".lib"):
        return "Liberty", stem.rsplit("_", 1)[1], "func"
    if name.endswith(".spef"):
        return "SPEF", stem.rsplit("_", 1)[1], "-"
    if name.endswith(".sdc"):
        return "constraints", "-", stem.rsplit("_", 1)[1]
    if name == "clock_latency.rst":
        return "clock latency", "slow, typ, fast", "func, shift, capture"
    if name == "trunk_latency.rst":
        return "trunk latency at the regional gates", "slow, fast", "func"
    if name == "liberty_check.rst":
        return "Liberty view against flat timing", "slow", "func"
    if name == f"{level}_spares.tsv":
        return "spare cells: place, orientation and cluster", "-", "-"
    fail(f"no description for {level}/{name}")


def manifest(args):
    root = Path(args.root)
    made_from = commit()
    rows = [("file", "level", "kind", "corner", "mode", "commit", "sha256")]
    for level in LEVELS:
        files = sorted(path for path in (root / level).iterdir() if path.is_file())
        if not files:
            fail(f"{root / level} is empty")
        for path in files:
            kind, corner, mode = describe(level, path.name)
            digest = hashlib.sha256(path.read_bytes()).hexdigest()
            rows.append((f"{level}/{path.name}", level, kind, corner, mode, made_from, digest))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]) - 1)]
    lines = ["  ".join(f"{cell:{width}}" for cell, width in zip(row, widths)) + "  " + row[-1] for row in rows]
    (root / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(rows) - 1} files, commit {made_from}")


# The views are copied only when they were written from the database at hand, and
# the top's only when it was laid out with the partition's views at hand.
def collect(args):
    source = Path(args.build)
    out = Path(args.out)
    level = args.level
    database = source / "10_eco.odb"
    views = [source / "views" / f"{level}.lef"]
    views += [source / "views" / f"{level}_{corner}.{kind}" for corner in CORNERS for kind in ("lib", "spef")]
    gds = source / f"{level}.gds"
    require([database, source / "10_eco.v", gds] + views)
    stale = [str(path) for path in views + [gds] if path.stat().st_mtime < database.stat().st_mtime]
    if stale:
        fail(f"older than {database}: {' '.join(stale)}")
    if args.partition:
        partition = Path(args.partition)
        name = partition.name
        pairs = [(partition / "views" / f"{name}.lef", source / "abstract" / f"{name}.lef"),
                 (partition / f"{name}.gds", source / "abstract" / f"{name}.gds")]
        pairs += [(partition / "views" / f"{name}_{corner}.lib", source / "abstract" / f"{name}_{corner}.lib")
                  for corner in CORNERS]
        require([path for pair in pairs for path in pair])
        differ = [str(copy) for view, copy in pairs if view.read_bytes() != copy.read_bytes()]
        if differ:
            fail(f"{level} was laid out with other views of {name} than {partition} holds: {' '.join(differ)}")
    out.mkdir(parents=True, exist_ok=True)
    for path in [gds] + views:
        shutil.copy2(path, out / path.name)
    print(f"collect: {len(views) + 1} files of {level} from {source}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("collect")
    command.add_argument("--level", required=True)
    command.add_argument("--build", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--partition")
    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--out", required=True)
    command = commands.add_parser("netlists")
    command.add_argument("--physical", required=True)
    command.add_argument("--supply", required=True)
    command.add_argument("--logic", required=True)
    command = commands.add_parser("constraints")
    command.add_argument("--slacks", nargs="+", required=True)
    command.add_argument("sdc", nargs="+")
    command = commands.add_parser("clocks")
    command.add_argument("--level", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("figures", nargs="+")
    command = commands.add_parser("arcs")
    command.add_argument("--level", required=True)
    command.add_argument("--view", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("figures", nargs="+")
    command = commands.add_parser("manifest")
    command.add_argument("--root", required=True)
    args = parser.parse_args()
    {"collect": collect, "wrapper": wrapper, "netlists": netlists, "constraints": constraints,
     "clocks": clocks, "arcs": arcs, "manifest": manifest}[args.command](args)


if __name__ == "__main__":
    main()
