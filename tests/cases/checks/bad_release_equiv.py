#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import sys

# the state and accumulator wrappers read the bypass in functional mode
WRAPPER = "rtl/trk_sram_2p_256x32.sv"
SELECT = "test_mode ? bypass : macro_read_data"
INVERTED = "test_mode ? macro_read_data : bypass"

parser = argparse.ArgumentParser()
parser.add_argument("--design", action="append", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

paths = []
for design in args.design:
    paths.append(design)
    paths += [path for path in json.load(open(design))["files"] if path not in paths]
if WRAPPER not in paths:
    sys.exit(f"{WRAPPER} is in no design's file list")

shutil.rmtree(args.out, ignore_errors=True)
for path in paths:
    os.makedirs(os.path.join(args.out, os.path.dirname(path)), exist_ok=True)
    shutil.copyfile(path, os.path.join(args.out, path))

text = open(WRAPPER).read()
if text.count(SELECT) != 1:
    sys.exit(f"{WRAPPER} holds {text.count(SELECT)} read-data selects '{SELECT}', not one")
open(os.path.join(args.out, WRAPPER), "w").write(text.replace(SELECT, INVERTED))
print(f"bad case: {len(paths)} files of release 2.2 in {args.out}, the read-data select of {WRAPPER} inverted")
