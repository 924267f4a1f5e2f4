#!/usr/bin/env python3
# Usage: scan_shift_damage.py LANE_NETLIST OUTPUT_DIR
# Runs make scan-shift on three damaged copies of a lane netlist and passes
# only if the check fails on each. One scan flop in mid-chain has its scan
# enable tied low in the first copy and left on an undriven net in the
# second, which only the simulation can see. In the third its scan input is
# cut, which the chain trace must report.
import os
import re
import subprocess
import sys

source, out = sys.argv[1:3]
root = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
os.makedirs(out, exist_ok=True)
with open(source) as file:
    text = file.read()

# MID-CHAIN FLOP
flops = {}
for match in re.finditer(r"\n\s*SDFHx\d_ASAP7_75t_L\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S):
    pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(2)))
    flops[match.group(1)] = (match.start(2), match.end(2), pins)
outputs = {pins["QN"].strip() for _, _, pins in flops.values()}
middle = sorted(name for name, (_, _, pins) in flops.items() if pins["SI"].strip() in outputs)
if not middle:
    sys.exit("error: no scan flop in %s takes its scan input from another" % source)
victim = middle[len(middle) // 2]
start, end, _ = flops[victim]
print("scan_shift_damage: damaging %s" % victim)

cases = (
    ("enable_low", "SE", "1'b0", r"scan-shift: chain \d FAIL, \d+ of \d+ bits wrong"),
    ("enable_floating", "SE", "scan_damage_floating", r"scan-shift: chain \d FAIL, \d+ bits after the flush are unknown"),
    ("input_cut", "SI", "1'b0", r"scan-shift: FAIL, chain \d breaks at net"),
)
status = 0
for name, pin, value, expected in cases:
    connections = re.sub(r"\.%s\([^()]*\)" % pin, ".%s(%s)" % (pin, value), text[start:end], count=1)
    netlist = os.path.join(out, name + ".v")
    with open(netlist, "w") as file:
        file.write(text[:start] + connections + text[end:])

    run = subprocess.run(["make", "--no-print-directory", "-C", root, "scan-shift", "LEVEL=gue_lane",
                          "NETLIST=" + netlist, "SCAN_SHIFT_DIR=" + os.path.join(out, name)],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, universal_newlines=True)
    print(run.stdout, end="")
    if run.returncode != 0 and re.search(expected, run.stdout):
        print("scan_shift_damage: %s failed the check as it must" % name)
    else:
        print("scan_shift_damage: FAIL, %s exited with %d without '%s'" % (name, run.returncode, expected))
        status = 1

print("scan_shift_damage: %s" % ("PASS" if status == 0 else "FAIL"))
sys.exit(status)
