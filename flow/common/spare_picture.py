import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True, help="routed layout of the level")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
parser.add_argument("--partition-def", help="routed DEF of the partition that the level places")
parser.add_argument("--lef", required=True, help="standard cell LEF")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--size", type=int, default=1400, help="pixels on the long side")
args = parser.parse_args()


def fail(message):
    sys.exit(f"spare_picture: {message}")


# cell sizes
sizes = {}
with open(args.lef) as lef:
    macro = None
    for line in lef:
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    fail(f"no cell sizes in {args.lef}")

SPARE = re.compile(r"(spare_r\d+_c\d+)_[a-z][a-z0-9]*$")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
ORIENTATIONS = {
    "N": (0, False), "W": (1, False), "S": (2, False), "E": (3, False),
    "FS": (0, True), "FE": (1, True), "FN": (2, True), "FW": (3, True),
}


def read_def(path):
    design = units = die = None
    spares = []
    blocks = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                die = [int(value) for value in re.findall(r"-?\d+", line)]
            elif line.startswith("COMPONENTS"):
                break
        if design is None or units is None or die is None:
            fail(f"{path} has no DESIGN, UNITS or DIEAREA ahead of its COMPONENTS")
        die = db.DBox(min(die[0::2]) / units, min(die[1::2]) / units,
                      max(die[0::2]) / units, max(die[1::2]) / units)

        # Standard cells other than spares are passed over unparsed, which keeps
        # the read of a routed DEF to a second or two.
        record = ""
        for line in stream:
            if line.startswith("END COMPONENTS"):
                break
            record += line
            if ";" not in line:
                continue
            words = record.split()
            text, record = record, ""
            if len(words) < 3 or words[0] != "-":
                fail(f"unparsed component in {path}: {text.strip()}")
            name, master = words[1], words[2]
            spare = SPARE.match(name)
            if not spare and master in sizes:
                continue
            placed = PLACEMENT.search(text)
            if not placed:
                fail(f"{name} is not placed in {path}")
            x, y, orientation = placed.groups()
            if orientation not in ORIENTATIONS:
                fail(f"{name} has an unknown orientation {orientation} in {path}")
            entry = (name, master, int(x) / units, int(y) / units, orientation)
            if not spare:
                blocks.append(entry)
            elif master in sizes:
                spares.append(entry)
            else:
                fail(f"spare {name} is a {master}, which {args.lef} does not hold")
        else:
            fail(f"{path} ends inside its COMPONENTS")
    if not spares:
        fail(f"{path} places no spare cells")
    return design, die, spares, blocks


def placement(master, x, y, orientation):
    width, height = sizes[master]
    rotation, mirror = ORIENTATIONS[orientation]
    turned = db.DBox(0, 0, width, height).transformed(db.DTrans(rotation, mirror, 0, 0))
    return db.DCplxTrans(db.DTrans(rotation, mirror, x - turned.left, y - turned.bottom))


def clusters_of(spares):
    clusters = {}
    for name, master, x, y, orientation in spares:
        width, height = sizes[master]
        box = db.DBox(0, 0, width, height).transformed(placement(master, x, y, orientation))
        cluster = SPARE.match(name).group(1)
        clusters[cluster] = clusters.get(cluster, db.DBox()) + box
    return clusters


# The markers are drawn from the DEF, so every placement they come from must be
# found, by its instance name, at the same place in the streamed layout.
def layout_placements(cell, placed, where):
    wanted = {entry[0] for entry in placed}
    masters = {layout.cell(entry[1]).cell_index() for entry in placed if layout.cell(entry[1])}
    found = {}
    unlisted = []
    for instance in cell.each_inst():
        if instance.cell_index in masters:
            name = instance.property(1)
            if name in wanted:
                found[name] = (instance.cell, instance.dcplx_trans)
            elif SPARE.match(str(name)):
                unlisted.append(name)
    if unlisted:
        fail(f"{cell.name} in {args.gds} has {len(unlisted)} spare cells that {where} does not place, "
             f"such as {unlisted[0]}")
    wrong = [entry[0] for entry in placed if entry[0] not in found
             or found[entry[0]][0].name != entry[1]
             or (entry[1] in sizes and found[entry[0]][1] != placement(*entry[1:]))]
    if wrong:
        fail(f"{len(wrong)} of {len(placed)} cells placed in {where} are not at that place "
             f"in {args.gds}, such as {wrong[0]}")
    return found


layout = db.Layout()
layout.read(args.gds)
design, die, spares, blocks = read_def(args.def_file)
top = layout.cell(design)
if top is None:
    fail(f"{args.gds} holds no cell {design}")
layout_placements(top, spares, args.def_file)
own_clusters = clusters_of(spares)

# partition copies with their clusters and SRAMs
partitions = []
partition_clusters = []
macros = []
if args.partition_def:
    partition, partition_die, partition_spares, partition_blocks = read_def(args.partition_def)
    partition_cell = layout.cell(partition)
    copies = [entry for entry in blocks if entry[1] == partition]
    if partition_cell is None or not copies:
        fail(f"{args.gds} or {args.def_file} holds no {partition}")
    if partition_die.left != 0 or partition_die.bottom != 0:
        fail(f"the die area of {partition} does not start at the origin")
    sizes[partition] = (partition_die.width(), partition_die.height())
    blocks = [entry for entry in blocks if entry[1] != partition]
    layout_placements(top, copies, args.def_file)
    layout_placements(partition_cell, partition_spares, args.partition_def)
    local_clusters = clusters_of(partition_spares)
    local_macros = layout_placements(partition_cell, partition_blocks, args.partition_def)
    for name, master, x, y, orientation in copies:
        copy = placement(partition, x, y, orientation)
        partitions.append((name, partition_die.transformed(copy)))
        partition_clusters += [box.transformed(copy) for box in local_clusters.values()]
        for cell, transformation in local_macros.values():
            macros.append((None, cell, cell.dbbox().transformed(copy * transformation)))

# macros of the level
for name, (cell, transformation) in layout_placements(top, blocks, args.def_file).items():
    for instance in cell.each_inst():
        if SPARE.match(str(instance.property(1))):
            fail(f"{name} holds spare cells of its own, so its DEF must be given with --partition-def")
    macros.append((name.rpartition(".")[0] or name, cell, cell.dbbox().transformed(transformation)))
macro_kind = "SRAM" if all(cell.name.startswith("RM_IHPSG13") for _, cell, _ in macros) else "macro"

# picture frame and scale
LEGEND = 40
CHARACTER = 8
LINE = 12
margin = 0.02 * max(die.width(), die.height())
drawing = die.enlarged(margin, margin)
if drawing.width() >= drawing.height():
    scale = drawing.width() / args.size
else:
    scale = drawing.height() / (args.size - LEGEND)
frame = drawing + db.DPoint(drawing.left, drawing.bottom - LEGEND * scale)
width, height = round(frame.width() / scale), round(frame.height() / scale)


def marker(box, pixels):
    grow = pixels * scale
    return box.enlarged(max(0, grow - box.width()) / 2, max(0, grow - box.height()) / 2)


own_markers = {name: marker(box, 10) for name, box in own_clusters.items()}
partition_markers = [marker(box, 8) for box in partition_clusters]


# Cluster labels go right of their marker, or left where that side is taken.
# Full names are shortened to r<R>_c<C> when they collide, and left out when
# even those do.
def place_labels(short):
    taken = list(own_markers.values()) + partition_markers
    labels = []
    for name, box in sorted(own_markers.items(), key=lambda item: (item[1].left, item[1].bottom)):
        string = name.removeprefix("spare_") if short else name
        extent = (len(string) * CHARACTER + 2) * scale
        half = LINE / 2 * scale
        for side, x in (("right", box.right), ("left", box.left - extent)):
            area = db.DBox(x, box.center().y - half, x + extent, box.center().y + half)
            if drawing.contains(area.p1) and drawing.contains(area.p2) \
                    and not any(area.overlaps(other) for other in taken):
                taken.append(area)
                labels.append((string, side, box))
                break
        else:
            return None
    return labels


labels = place_labels(False)
short_labels = labels is None
if short_labels:
    labels = place_labels(True) or []


# marker layers
def new_layer(number):
    info = db.LayerInfo(number, 0)
    if layout.find_layer(info) is not None:
        fail(f"{args.gds} already uses layer {info}, which the markers need")
    return top.shapes(layout.layer(info))


def text(string, x, y, halign=db.HAlign.HAlignLeft, valign=db.VAlign.VAlignCenter):
    label = db.DText(string, x, y)
    label.halign = halign
    label.valign = valign
    return label


partition_shapes, macro_shapes, partition_spare_shapes, own_spare_shapes, label_shapes = \
    [new_layer(number) for number in range(1000, 1005)]

# A text's origin is drawn as a dot, so label origins sit on the frame of
# their box, where the dot does not show.
for name, box in partitions:
    partition_shapes.insert(box)
    label_shapes.insert(text(name, box.left + 3 * scale, box.top, valign=db.VAlign.VAlignTop))
for name, cell, box in macros:
    macro_shapes.insert(box)
    if name:
        if box.left + (len(name) * CHARACTER + 4) * scale < frame.right:
            label_shapes.insert(text(name, box.left + 3 * scale, box.top, valign=db.VAlign.VAlignTop))
        else:
            label_shapes.insert(text(name, box.right - 3 * scale, box.top,
                                     db.HAlign.HAlignRight, db.VAlign.VAlignTop))
for box in partition_markers:
    partition_spare_shapes.insert(box)
for box in own_markers.values():
    own_spare_shapes.insert(box)
for string, side, box in labels:
    if side == "right":
        label_shapes.insert(text(string, box.right, box.center().y))
    else:
        label_shapes.insert(text(string, box.left, box.center().y, db.HAlign.HAlignRight))

# legend
legend = [(own_spare_shapes, f"{len(own_markers)} spare clusters of {design}"
            + (", labelled without spare_" if short_labels and labels else ""))]
if partitions:
    legend.append((partition_spare_shapes, f"{len(partition_markers)} spare clusters of {partition}, "
                   f"in {', '.join(name for name, _ in partitions)}"))
    legend.append((partition_shapes, "partition"))
if macros:
    legend.append((macro_shapes, macro_kind))
row = frame.bottom + LEGEND / 2 * scale
position = die.left
for shapes, string in legend:
    swatch = db.DBox(position, row - 5 * scale, position + 12 * scale, row + 5 * scale)
    shapes.insert(swatch)
    label_shapes.insert(text(" " + string, swatch.right, row))
    position = swatch.right + (len(string) * CHARACTER + 40) * scale

# view
view = lay.LayoutView()
for key, value in [("background-color", "#000000"), ("grid-visible", "false"), ("text-visible", "true"),
                   ("text-font", "0"), ("apply-text-trans", "false"), ("text-lazy-rendering", "false")]:
    view.set_config(key, value)
view.show_layout(layout, False)
view.active_cellview().cell = top
view.max_hier()
view.clear_layers()


def show(source, color, frame_color, dither, line_width):
    node = lay.LayerPropertiesNode()
    node.source = source
    node.fill_color = color
    node.frame_color = frame_color
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)


# Later layers are drawn over earlier ones. Activ shows where the cells stand
# and TopMetal1 the supply straps, both dimmed so that the markers stand out.
show("1/0", 0x1f5f1f, 0x1f5f1f, 0, 0)
show("126/0", 0x303040, 0x303040, 0, 0)
show("1000/0", 0x90b0ff, 0x90b0ff, 1, 2)
show("1001/0", 0xffd000, 0xffd000, 1, 2)
show("1002/0", 0x00e0ff, 0x00e0ff, 0, 1)
show("1003/0", 0xff30d0, 0xffffff, 0, 1)
show("1004/0", 0xffffff, 0xffffff, 0, 1)

view.save_image_with_options(args.out, width, height, 0, 1, 0, frame, False)
print(f"spare_picture: {design}: {len(own_markers)} spare clusters of {len(spares)} cells marked"
      + (f", and {len(partition_markers) // len(partitions)} clusters of {len(partition_spares)} cells"
         f" in each of {len(partitions)} copies of {partition}" if partitions else "")
      + ("" if labels else ", labels left out as they would overlap")
      + f", {width}x{height} pixels in {args.out}")
