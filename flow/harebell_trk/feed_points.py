"""Print the top's power.sources for the sign-off configuration: the ends of
the TopMetal2 straps of each supply that reach the die's west or east edge,
read from the routed DEF, where the chip's grid joins the block. A strap that
stops at the keep-out is fed from the west alone."""
import re
import sys

def strap_ends(def_path, layer="TopMetal2", inset_um=4.0):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    west, east = int(die.group(1)) / units, int(die.group(3)) / units
    edge_um = 20.0
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    points = {}
    for net in re.split(r"\n\s*- ", section)[1:]:
        name = net.split()[0]
        for x1, y1, x2, y2 in re.findall(
                layer + r" \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", net):
            if y2 not in ("*", y1):
                continue
            y = int(y1) / units
            start, end = int(x1) / units, int(x2) / units
            if start - west <= edge_um:
                points.setdefault(name, []).append((round(start + inset_um, 2), round(y, 2)))
            if east - end <= edge_um:
                points.setdefault(name, []).append((round(end - inset_um, 2), round(y, 2)))
    return points

def main():
    points = strap_ends(sys.argv[1])
    if not points.get("VDD") or not points.get("VSS"):
        sys.exit("no TopMetal2 straps of VDD and VSS in " + sys.argv[1])
    for name in ("VDD", "VSS"):
        items = [f'["TopMetal2", {x}, {y}]' for x, y in sorted(points[name], key=lambda p: (p[1], p[0]))]
        rows = [", ".join(items[k:k + 4]) for k in range(0, len(items), 4)]
        print(f"sources.{name} = [")
        print(",\n".join("    " + row for row in rows) + ",")
        print("]")

main()
