#!/usr/bin/env python3
"""Writes a copy of a DEF with its first macro of the given masters moved
by one placement site (54 database units), for the macro placement check
to fail on. usage: move_macro.py IN.def OUT.def MASTER[,MASTER...]"""
import re
import sys

source, target, masters = sys.argv[1], sys.argv[2], set(sys.argv[3].split(","))
moved = False
with open(source) as read, open(target, "w") as write:
    for line in read:
        head = line.split()
        if not moved and len(head) > 2 and head[0] == "-" and head[2] in masters:
            line, count = re.subn(r"\(\s*(-?\d+)\s", lambda m: f"( {int(m.group(1)) + 54} ", line, count=1)
            moved = count == 1
        write.write(line)
if not moved:
    raise SystemExit(f"move_macro: no macro of {sorted(masters)} on one line in {source}")
