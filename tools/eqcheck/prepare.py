import argparse
import os
import re
import shutil

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--hints", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--lib", action="append", default=[])
parser.add_argument("--clock", action="append", default=[])
parser.add_argument("--scan", action="store_true")
args = parser.parse_args()

# eqcheck refuses inputs in its working folder and paths through links
inputs = os.path.join(args.out, "in")
os.makedirs(inputs, exist_ok=True)
shutil.copytree(args.hints, os.path.join(inputs, "hints"), dirs_exist_ok=True)

# The reference has no scan outputs, so a stitched netlist loses them too, and
# scan_en is held low.
netlist = open(args.netlist).read()
constants = ""
if args.scan:
    start = netlist.index("module " + args.top)
    end = netlist.index(");", start)
    head, ports = netlist[start:end].split("(", 1)
    ports = ", ".join(port.strip() for port in ports.split(",") if port.strip() != "scan_out")
    netlist = netlist[:start] + head + "(" + ports + netlist[end:]
    netlist = re.sub(r"\boutput (\[\d+:\d+\] )?scan_out;", r"wire \1scan_out;", netlist, count=1)
    constants = "scan_en: 0"
open(os.path.join(inputs, "net.v"), "w").write(netlist)

job = open(os.path.join(os.path.dirname(__file__), "job.yaml")).read()
job = job.replace("@TOP@", args.top)
job = job.replace("@LIBS@", ", ".join(args.lib))
job = job.replace("@CLOCKS@", ", ".join(args.clock))
job = job.replace("@CONSTANTS@", constants)
open(os.path.join(args.out, "job.yaml"), "w").write(job)
