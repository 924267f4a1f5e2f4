#!/usr/bin/env python3
# Usage: kit_update.py LIB_DIR RC_RULES OUT_DIR RC_SCRIPT...
#
# Writes the late kit update into OUT_DIR: every standard-cell Liberty file
# of LIB_DIR with the banned cells taken out, the extraction rules with the
# raised wire capacitance, and a copy of each RC script with the same rise.

import fnmatch
import gzip
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
CAP_RISE = {1: 1.12, 2: 1.12, 3: 1.12, 4: 1.08, 5: 1.08, 6: 1.08, 7: 1.08}
SEQUENTIAL = re.compile(r"^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", re.M)


def fail(message):
    print(f"kit_update: FAIL, {message}")
    sys.exit(1)


def read_patterns():
    patterns = []
    with open(os.path.join(HERE, "banned_cells.txt")) as handle:
        for line in handle:
            fields = line.split("#", 1)[0].split()
            if fields:
                patterns.append((fields[0], len(fields) > 1 and fields[1] == "sequential"))
    if not patterns:
        fail("eco/banned_cells.txt lists no pattern")
    return patterns


def banned(name, body, patterns):
    for pattern, sequential_only in patterns:
        if fnmatch.fnmatchcase(name, pattern) and (not sequential_only or SEQUENTIAL.search(body)):
            return True
    return False


def cell_end(text, start):
    depth = 0
    index = text.index("{", start)
    while True:
        brace = re.compile(r"[{}]").search(text, index)
        if brace is None:
            fail("unbalanced braces in a cell group")
        depth += 1 if brace.group() == "{" else -1
        index = brace.end()
        if depth == 0:
            return index


def strip_library(path, patterns):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    kept, removed, position = [], [], 0
    for match in re.finditer(r"^\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text, re.M):
        if match.start() < position:
            continue
        end = cell_end(text, match.start())
        name = match.group(1)
        if banned(name, text[match.start():end], patterns):
            kept.append(text[position:match.start()])
            removed.append(name)
            position = end
    kept.append(text[position:])
    return "".join(kept), removed


def raise_rules(source, target):
    with open(source) as handle:
        lines = handle.read().split("\n")
    factor = None
    changed = 0
    out = []
    for line in lines:
        header = re.match(r"^Metal (\d+) (\S+)", line)
        if header:
            layer, kind = int(header.group(1)), header.group(2)
            factor = CAP_RISE.get(layer) if kind != "RESOVER" else None
        elif line.startswith("END DIST"):
            pass
        elif factor and re.match(r"^[0-9.e+-]+( [0-9.e+-]+){3}$", line):
            fields = line.split()
            fields[1] = f"{float(fields[1]) * factor:g}"
            fields[2] = f"{float(fields[2]) * factor:g}"
            line = " ".join(fields)
            changed += 1
        out.append(line)
    if changed < 100:
        fail(f"only {changed} capacitance rows found in {source}")
    with open(target, "w") as handle:
        handle.write("\n".join(out))
    return changed


def raise_rc_script(source, target):
    with open(source) as handle:
        text = handle.read()
    count = 0

    def layer(match):
        nonlocal count
        factor = CAP_RISE.get(int(match.group(2)), 1.0)
        count += 1
        return f"{match.group(1)}{float(match.group(3)) * factor:.5E}"

    text = re.sub(r"(set_layer_rc -layer M(\d) -resistance \S+ -capacitance )(\S+)", layer, text)
    # The averaged wire figures are used only before global routing, on
    # wires mostly on M2 to M4, so they take the lower layers' rise.
    text = re.sub(r"(set_wire_rc -(?:signal|clock) -resistance \S+ -capacitance )(\S+)",
                  lambda match: f"{match.group(1)}{float(match.group(2)) * 1.12:.5E}", text)
    if count < 6:
        fail(f"{source} sets only {count} layers")
    with open(target, "w") as handle:
        handle.write(f"# Written by eco/kit_update.py from {source}, wire capacitance raised.\n" + text)


def main():
    if len(sys.argv) < 5:
        fail("usage: kit_update.py LIB_DIR RC_RULES OUT_DIR RC_SCRIPT...")
    lib_dir, rules, out_dir = sys.argv[1:4]
    os.makedirs(out_dir, exist_ok=True)
    patterns = read_patterns()
    names = sorted(name for name in os.listdir(lib_dir)
                   if re.match(r"asap7sc7p5t_.*_(LVT|RVT|SLVT)_(SS|TT|FF)_nldm_(211120|220122|220123|FAKE)\.lib(\.gz)?$", name))
    if len(names) < 45:
        fail(f"only {len(names)} standard-cell Liberty files in {lib_dir}")
    banned_names = set()
    for name in names:
        text, removed = strip_library(os.path.join(lib_dir, name), patterns)
        banned_names.update(removed)
        with open(os.path.join(out_dir, name.removesuffix(".gz")), "w") as handle:
            handle.write(text)
    with open(os.path.join(out_dir, "banned_cells.list"), "w") as handle:
        handle.write("\n".join(sorted(banned_names)) + "\n")
    print(f"kit_update: {len(names)} Liberty files, {len(banned_names)} cells removed")
    rows = raise_rules(rules, os.path.join(out_dir, os.path.basename(rules)))
    print(f"kit_update: {rows} capacitance rows of the extraction rules raised")
    for script in sys.argv[4:]:
        level_name = os.path.basename(os.path.dirname(script)) + "_" + os.path.basename(script)
        raise_rc_script(script, os.path.join(out_dir, level_name))
        print(f"kit_update: {script} raised into {level_name}")


if __name__ == "__main__":
    main()
