#!/usr/bin/env python3
"""Macro placement held by the kit-update ECO.

Compares the place, orientation and placement status of every macro (the
masters named on the command line) between a level's frozen DEF and its
ECO'd DEF. Standard cells that the ECO's repair resized may move; macros
and the lane instances may not. Fails when a DEF can't be read, holds no
macro, or any macro is missing, added, moved or turned.

usage: check_macros.py FROZEN.def ECO.def MASTER[,MASTER...]
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b(.*?)\+\s*(FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")


def macros(path, masters):
    found = {}
    inside = False
    statement = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                inside = False
                break
            if not inside:
                continue
            statement += line.rstrip("\n") + " "
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            head = text.split()
            if len(head) < 3 or head[0] != "-" or head[2] not in masters:
                continue
            match = COMPONENT.match(text)
            if not match:
                raise SystemExit(f"macro-placement: FAIL, unparsed component in {path}: {text.strip()}")
            name, master, _, status, x, y, orient = match.groups()
            found[name] = (master, status, int(x), int(y), orient)
    if inside:
        raise SystemExit(f"macro-placement: FAIL, {path} ends inside COMPONENTS")
    return found


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    frozen_path, eco_path = sys.argv[1], sys.argv[2]
    masters = set(filter(None, sys.argv[3].split(",")))
    frozen = macros(frozen_path, masters)
    eco = macros(eco_path, masters)
    if not frozen:
        raise SystemExit(f"macro-placement: FAIL, no macro of {sorted(masters)} in {frozen_path}")
    problems = []
    for name in sorted(set(frozen) | set(eco)):
        if name not in eco:
            problems.append(f"{name} missing after the ECO")
        elif name not in frozen:
            problems.append(f"{name} added by the ECO")
        elif frozen[name] != eco[name]:
            problems.append(f"{name} was {frozen[name]}, is {eco[name]}")
    if problems:
        for problem in problems:
            print(f"macro-placement: FAIL, {problem}")
        raise SystemExit(1)
    print(f"macro-placement: PASS, {len(frozen)} macros keep place, orientation and status ({eco_path})")


if __name__ == "__main__":
    main()
