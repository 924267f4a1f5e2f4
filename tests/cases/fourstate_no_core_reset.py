#!/usr/bin/env python3
# Usage: fourstate_no_core_reset.py TOP_NETLIST DAMAGED_NETLIST
# Ties the asynchronous inputs of the core reset synchronizer high, so core_rst_n never reaches the core logic.
# In the synthesized netlist both pins are on core_rst_n; in the routed one on the net of its port buffer.
# Both pins must be on one net, which is then cut from them.
import re
import sys

source, target = sys.argv[1:3]
with open(source) as file:
    text = file.read()

nets = set()
for instance, pin in (("u_reset.u_core_rst_sync.u_first", "RESETN"), ("u_reset.u_core_rst_sync.u_second", "SETN")):
    pattern = re.compile(r"(\\%s\s*\([^;]*?\.%s\()([^()\s]+)\)" % (re.escape(instance), pin))
    found = pattern.findall(text)
    if len(found) != 1:
        sys.exit("error: %d %s pins found at %s in %s" % (len(found), pin, instance, source))
    nets.add(found[0][1])
    text = pattern.sub(r"\g<1>1'b1)", text)
if len(nets) != 1 or "core_rst_n" not in next(iter(nets)):
    sys.exit("error: the synchronizer's reset pins are on %s, not on one core_rst_n net, in %s" % (sorted(nets), source))
print("fourstate_no_core_reset: %s cut from the core reset synchronizer" % next(iter(nets)))

with open(target, "w") as file:
    file.write(text)
