"""Power by group of cells, from the instance tables of the sign-off power runs.

Writes reStructuredText tables for the partition and for the top's own cells,
and the top's flops by unit. Fails on a missing table, an unknown column or a
total that disagrees with the run's power_mw.
"""

import argparse
import collections
import csv
import json
import pathlib
import re
import sys

GROUPS = [
    ("scan flops", lambda name, cell: re.match(r"sg13g2_s?dfrb", cell)),
    ("scan lockup latches", lambda name, cell: cell.startswith("sg13g2_dllr")),
    ("clock gates", lambda name, cell: cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp")),
    ("clock trunk buffers", lambda name, cell: name.startswith("trunk_")),
    ("clock tree buffers", lambda name, cell: name.startswith("clkbuf_") and "_buf_" in cell),
    ("clock tree inverters", lambda name, cell: name.startswith("clkbuf_") and "_inv_" in cell),
    ("clock root multiplexers", lambda name, cell: re.match(r"u_[cs]clk_mux\.", name)),
    ("setup repair buffers", lambda name, cell: name.startswith("rebuffer")),
    ("hold repair cells", lambda name, cell: name.startswith("hold")),
    ("other repair buffers", lambda name, cell: re.match(r"(fanout|load_slew|max_cap|input|output|split|wire)\d", name)),
    ("SRAMs", lambda name, cell: cell.startswith("RM_IHPSG13")),
    ("partitions (own runs)", lambda name, cell: cell == "trk_group"),
    ("fill, ties and diodes", lambda name, cell: re.match(r"sg13g2_(fill|decap|antenna|tie)", cell)),
    ("logic", lambda name, cell: True),
]


def read_run(folder):
    folder = pathlib.Path(folder)
    table = folder / "power" / "instances.tsv"
    report = folder / "report.json"
    for path in (table, report):
        if not path.is_file():
            sys.exit(f"power_table: {path} is missing")
    figures = json.loads(report.read_text())["figures"]
    if "power_mw" not in figures:
        sys.exit(f"power_table: {report} has no power_mw")
    rows = []
    with table.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if reader.fieldnames != expected:
            sys.exit(f"power_table: {table} has columns {reader.fieldnames}, not {expected}")
        for row in reader:
            try:
                rows.append((row["instance"], row["cell"], float(row["total_w"])))
            except (TypeError, ValueError):
                sys.exit(f"power_table: unreadable line in {table}: {row}")
    return rows, figures


def group_of(name, cell):
    for group, test in GROUPS:
        if test(name, cell):
            return group
    raise AssertionError


def by_group(rows):
    cells = collections.Counter()
    power = collections.Counter()
    kinds = collections.defaultdict(collections.Counter)
    for name, cell, watts in rows:
        group = group_of(name, cell)
        cells[group] += 1
        power[group] += watts * 1e3
        kinds[group][cell] += 1
    return cells, power, kinds


def table(title, header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    rule = " ".join("=" * width for width in widths)
    out = [title, "~" * len(title), "", rule, " ".join(h.ljust(w) for h, w in zip(header, widths)), rule]
    for line in lines:
        out.append(" ".join(str(cell).ljust(w) for cell, w in zip(line, widths)))
    out += [rule, ""]
    return "\n".join(out)


def kind_text(counter):
    return ", ".join(f"{count:,} {cell.removeprefix('sg13g2_')}" for cell, count in counter.most_common(4))


def level_table(title, rows, figures, extra_mw=0.0):
    cells, power, kinds = by_group(rows)
    total = sum(power.values()) + extra_mw
    if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
        sys.exit(f"power_table: {title}: groups add up to {total:.3f} mW, the run reports {figures['power_mw']:.3f}")
    lines = []
    for group, _ in GROUPS:
        if cells[group]:
            lines.append([group, f"{cells[group]:,}", f"{power[group]:.2f}", kind_text(kinds[group])])
    return table(title, ["group", "cells", "mW", "most used cells"], lines), power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--partition", required=True, help="sign-off folder of trk_group")
    parser.add_argument("--top", required=True, help="sign-off folder of harebell_trk")
    parser.add_argument("--label", default="")
    parser.add_argument("--runs", nargs=2, metavar=("PARTITION", "TOP"), help="run names for the titles")
    args = parser.parse_args()

    partition_rows, partition_figures = read_run(args.partition)
    top_rows, top_figures = read_run(args.top)
    copies = sum(1 for _, cell, _ in top_rows if cell == "trk_group")
    if copies != 4:
        sys.exit(f"power_table: {copies} partitions in the top's table, not 4")

    text = []
    if args.label:
        text.append(args.label + "\n")
    tags = [f" ({name})" for name in args.runs] if args.runs else ["", ""]
    partition_text, partition_power = level_table("Partition, one copy" + tags[0], partition_rows, partition_figures)
    text.append(partition_text)
    clock = sum(partition_power[group] for group in ("clock tree buffers", "clock tree inverters", "clock gates"))
    text.append(f"Clock network of the partition (tree, gates, inverters): {clock:.2f} mW, "
                f"{100 * clock / partition_figures['power_mw']:.0f} % of {partition_figures['power_mw']:.2f} mW.\n")

    partition_mw = copies * partition_figures["power_mw"]
    top_text, _ = level_table("Top, own cells" + tags[1], top_rows, top_figures, partition_mw)
    text.append(top_text)

    units = collections.defaultdict(lambda: [0, 0.0])
    for name, cell, watts in top_rows:
        if group_of(name, cell) == "scan flops":
            unit = name.split(".")[0]
            units[unit][0] += 1
            units[unit][1] += watts * 1e3
    lines = [[unit, f"{count:,}", f"{mw:.2f}"] for unit, (count, mw) in sorted(units.items(), key=lambda item: -item[1][1])]
    text.append(table("Top's flops by unit" + tags[1], ["unit", "flops", "mW"], lines))
    text.append(f"Block: {top_figures['power_mw']:.2f} mW, of which the four partitions {partition_mw:.2f} mW "
                f"and the top's own cells and SRAMs {top_figures['power_mw'] - partition_mw:.2f} mW.\n")
    print("\n".join(text))


if __name__ == "__main__":
    main()
