import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# the first SRAM mirrored, its pins towards the die edge
text, mirrored = re.subn(r"(- \S+ RM_IHPSG13_\S+ \+ FIXED \( \d+ \d+ \)) N ;", r"\1 FS ;", text, count=1)

# the clock pin on the west edge
text, moved = re.subn(r"(- cclk \+ NET cclk .*?\+ FIXED \( )\d+( \d+ \))", r"\g<1>360\2", text, count=1, flags=re.S)

if not (mirrored and moved):
    sys.exit("bad_case.py: no SRAM or clock pin found in " + source)
open(target, "w").write(text)
