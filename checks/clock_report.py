#!/usr/bin/env python3
import argparse
import sys
from collections import defaultdict

CCLK_INSERTION_NS = 5.1
PARTITION_SKEW_NS = 0.6
BLOCK_SKEW_NS = 0.8
TRUNK_SPREAD_NS = 0.15
SCLK_INSERTION_NS = 2.7
SCLK_SKEW_NS = 0.5
PARTITIONS = 4
CORNERS = ("slow", "fast")


def read(paths):
    figures = defaultdict(dict)
    for path in paths:
        with open(path) as table:
            for line in table:
                corner, figure, value, detail = line.rstrip("\n").split("\t")
                figures[corner][figure] = (float(value), detail)
    return figures


def verdict(ok, name, text):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {text}")
    return ok


def insertion(figures):
    ok = True
    for corner, found in figures.items():
        value, pin = found["cclk_insertion"]
        ok &= verdict(value <= CCLK_INSERTION_NS, f"cclk_insertion {corner}",
                      f"{value:.3f} ns at {pin}, limit {CCLK_INSERTION_NS} ns")
    return ok


def skew(figures):
    ok = True
    for corner, found in figures.items():
        partitions = sorted(name[len("cclk_skew_"):] for name in found
                            if name.startswith("cclk_skew_u_"))
        worst = max(partitions, key=lambda copy: found[f"cclk_skew_{copy}"][0], default=None)
        if len(partitions) != PARTITIONS:
            ok &= verdict(False, f"cclk_skew_partition {corner}",
                          f"sinks found in {len(partitions)} partitions, not {PARTITIONS}")
        else:
            value, pins = found[f"cclk_skew_{worst}"]
            ok &= verdict(value <= PARTITION_SKEW_NS, f"cclk_skew_partition {corner}",
                          f"{value:.3f} ns in {worst} ({pins}), limit {PARTITION_SKEW_NS} ns")
        value, pins = found["cclk_skew"]
        ok &= verdict(value <= BLOCK_SKEW_NS, f"cclk_skew_block {corner}",
                      f"{value:.3f} ns ({pins}), limit {BLOCK_SKEW_NS} ns")
    return ok


def trunk(figures, table_path):
    ok = True
    rows = defaultdict(dict)
    for corner, found in figures.items():
        arrivals = {name[len("trunk_"):]: value for name, (value, _) in found.items()
                    if name.startswith("trunk_")}
        for copy, value in arrivals.items():
            rows[copy][corner] = (value, found[f"trunk_{copy}"][1])
        if len(arrivals) != PARTITIONS:
            ok &= verdict(False, f"trunk_spread {corner}",
                          f"regional gates found for {sorted(arrivals)}, not {PARTITIONS} partitions")
            continue
        spread = max(arrivals.values()) - min(arrivals.values())
        ok &= verdict(spread <= TRUNK_SPREAD_NS, f"trunk_spread {corner}",
                      f"{1000 * spread:.0f} ps from {min(arrivals.values()):.3f} to "
                      f"{max(arrivals.values()):.3f} ns, limit {1000 * TRUNK_SPREAD_NS:.0f} ps")
    if table_path:
        corners = sorted(figures, key=lambda corner: corner != "slow")
        with open(table_path, "w") as table:
            rule = "=========== =========================== " + " ".join("=" * 12 for _ in corners)
            lines = [rule, f"{'partition':11} {'regional gate clock pin':27} "
                     + " ".join(f"{corner + ' (ns)':12}" for corner in corners), rule]
            for copy in sorted(rows):
                pin = next(iter(rows[copy].values()))[1]
                lines.append(f"{copy:11} {pin:27} " + " ".join(
                    f"{rows[copy][corner][0]:<12.3f}" if corner in rows[copy] else f"{'-':12}"
                    for corner in corners))
            spreads = []
            for corner in corners:
                values = [rows[copy][corner][0] for copy in rows if corner in rows[copy]]
                spreads.append(f"{max(values) - min(values):<12.3f}" if values else f"{'-':12}")
            lines += [f"{'spread':11} {'':27} " + " ".join(spreads), rule]
            table.write("".join(line.rstrip() + "\n" for line in lines))
    return ok


def sclk(figures):
    ok = True
    for corner, found in figures.items():
        value, pin = found["sclk_insertion"]
        ok &= verdict(value <= SCLK_INSERTION_NS, f"sclk_insertion {corner}",
                      f"{value:.3f} ns at {pin}, limit {SCLK_INSERTION_NS} ns")
        value, pins = found["sclk_skew"]
        ok &= verdict(value <= SCLK_SKEW_NS, f"sclk_skew {corner}",
                      f"{value:.3f} ns ({pins}), limit {SCLK_SKEW_NS} ns")
    return ok


def enables(figures):
    ok = True
    for corner, found in figures.items():
        for kind in ("setup", "hold"):
            slacks = {name[len(f"enable_{kind}_"):]: value for name, value in found.items()
                      if name.startswith(f"enable_{kind}_")}
            missing = [name for name in found if name.startswith("gate_missing_")]
            if len(slacks) != PARTITIONS or missing:
                ok &= verdict(False, f"enable_{kind} {corner}",
                              f"enables found for {sorted(slacks)}, not {PARTITIONS} partitions")
                continue
            worst = min(slacks, key=lambda copy: slacks[copy][0])
            value, pin = slacks[worst]
            ok &= verdict(value > 0, f"enable_{kind} {corner}",
                          f"worst slack {value:.3f} ns at {pin} ({worst}), limit above 0")
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["insertion", "skew", "trunk", "sclk", "enables"])
    parser.add_argument("figures", nargs="+")
    parser.add_argument("--table")
    args = parser.parse_args()
    figures = read(args.figures)
    missing = [corner for corner in CORNERS if corner not in figures]
    if missing:
        print(f"FAIL {args.check}: no figures measured at the {' and '.join(missing)} corner")
        return 1
    if args.check == "trunk":
        ok = trunk(figures, args.table)
    else:
        ok = {"insertion": insertion, "skew": skew, "sclk": sclk, "enables": enables}[args.check](figures)
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
