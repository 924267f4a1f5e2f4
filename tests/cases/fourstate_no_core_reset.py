#!/usr/bin/env python3
# Usage: fourstate_no_core_reset.py TOP_NETLIST DAMAGED_NETLIST
# Ties the asynchronous inputs of the core reset synchronizer high, so core_rst_n never reaches the core logic.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()

for instance, pin in (("u_reset.u_core_rst_sync.u_first", "RESETN"), ("u_reset.u_core_rst_sync.u_second", "SETN")):
    pattern = re.compile(r"(\\%s\s*\([^;]*?\.%s\()core_rst_n\)" % (re.escape(instance), pin))
    text, count = pattern.subn(r"\g<1>1'b1)", text)
    if count != 1:
        sys.exit("error: no %s pin on core_rst_n at %s in %s" % (pin, instance, source))

with open(target, "w") as file:
    file.write(text)
