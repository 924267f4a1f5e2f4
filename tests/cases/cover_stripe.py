#!/usr/bin/env python3
# Usage: cover_stripe.py TOP_LEF DAMAGED_LEF PERIOD_UM WIDTH_UM
# Writes a copy of the top's abstract with one M7 obstruction over the tenth
# reserved stripe, full height, as a bloated abstract would have.
import re
import sys

source, target, period, width = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
with open(source) as file:
    lines = file.read().splitlines()

size = [re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines]
size = [match for match in size if match]
if not size:
    sys.exit("error: no SIZE in %s" % source)
height = float(size[0].group(2))
left = 9 * period
rect = "     RECT  %.3f 0 %.3f %.3f ;" % (left, left + width, height)

obs = [index for index, line in enumerate(lines) if line.strip() == "OBS"]
if not obs:
    sys.exit("error: no OBS in %s" % source)
layer = [index for index in range(obs[0], len(lines)) if re.match(r"^\s*LAYER\s+M7\s*;", lines[index])]
if layer:
    lines.insert(layer[0] + 1, rect)
else:
    lines[obs[0] + 1:obs[0] + 1] = ["    LAYER M7 ;", rect]

with open(target, "w") as file:
    file.write("\n".join(lines) + "\n")
print("cover_stripe: M7 obstruction at %.3f to %.3f um, height %.3f um" % (left, left + width, height))
