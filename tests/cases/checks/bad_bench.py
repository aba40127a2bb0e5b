#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import sys

# each broken copy undoes one mend of release 2.4
BREAKS = {
    "p3": ("rtl/trk_group.sv", "module trk_group\n  import trk_pkg::*;\n(",
           "module trk_group\n  import trk_pkg::*;\n#(\n  parameter int SAMPLES_PER_CYCLE = 4\n) (", 1,
           "the partition with a P of its own, 4"),
    "wait": ("rtl/trk_cmd.sv", "assign grant_open = ~port_busy & ~block_waiting;", "assign grant_open = ~port_busy;", 1,
             "configuration writes granted while a complete block waits"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--break", dest="which", choices=sorted(BREAKS), required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

path, old, new, count, what = BREAKS[args.which]
paths = json.load(open("designs/harebell_trk.json"))["files"]
shutil.rmtree(args.out, ignore_errors=True)
for source in paths:
    os.makedirs(os.path.join(args.out, os.path.dirname(source)), exist_ok=True)
    shutil.copyfile(source, os.path.join(args.out, source))

text = open(path).read()
if text.count(old) != count:
    sys.exit(f"{path} holds {text.count(old)} copies of the text to break, not {count}")
open(os.path.join(args.out, path), "w").write(text.replace(old, new))
print(f"bad case: {len(paths)} RTL files in {args.out}, {what}")
