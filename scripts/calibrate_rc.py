#!/usr/bin/env python3
# Usage: calibrate_rc.py OUT.tcl LABEL DEF SPEF [DEF SPEF ...]
#
# Each net's routed length per layer comes from the DEF, its total
# resistance and capacitance from the SPEF extracted from the same route.
# The fitted resistance takes in the cuts that detailed routing adds along a
# net (about one per micron in a crowded band), which the estimate from a
# global route does not place. Only nets of MIN_LENGTH_UM or more are fitted,
# since the estimate matters most for slew and delay on long nets.

import re
import sys

import numpy

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
CUT_OHMS = {"V1": 17.2, "V2": 17.2, "V3": 17.2, "V4": 11.8, "V5": 11.8, "V6": 8.2, "V7": 8.2}
MIN_NETS_PER_LAYER = 50
MIN_LENGTH_UM = 50.0


def fail(message):
    print(f"calibrate_rc: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if not units or start < 0 or end < 0:
        fail(f"{path} has no units or no NETS section")
    dbu = float(units.group(1))
    nets = {}
    for entry in text[start:end].split("\n    - ")[1:]:
        name = unescape(entry.split(None, 1)[0])
        if "+ USE SIGNAL" not in entry and "+ USE CLOCK" not in entry:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        cuts = dict.fromkeys(CUT_OHMS, 0)
        for statement in re.split(r"\+ ROUTED|\n\s+NEW", entry)[1:]:
            match = re.match(r"\s*(\S+)\s+(.*)", statement, re.S)
            layer, rest = match.group(1), match.group(2)
            points = re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", rest)
            x, y = None, None
            for px, py in points:
                nx = x if px == "*" else float(px)
                ny = y if py == "*" else float(py)
                if x is not None and layer in lengths:
                    lengths[layer] += (abs(nx - x) + abs(ny - y)) / dbu
                x, y = nx, ny
            via = re.search(r"\)\s+(VIA(\d)\d\S*)", rest)
            if via and f"V{via.group(2)}" in cuts:
                cuts[f"V{via.group(2)}"] += 1
        nets[name] = (lengths, cuts)
    return nets


def read_spef(path):
    with open(path) as handle:
        text = handle.read()
    for key, unit in (("C_UNIT", "PF"), ("R_UNIT", "OHM")):
        if not re.search(rf"\*{key} 1 {unit}", text):
            fail(f"{path} does not give {key} as 1 {unit}")
    names = dict(re.findall(r"^\*(\d+) (\S+)$", text, re.M))
    totals = {}
    for block in text.split("*D_NET ")[1:]:
        header, body = block.split("\n", 1)
        index, capacitance = header.split()[:2]
        name = unescape(names.get(index.lstrip("*"), index))
        resistance = 0.0
        res = body.find("*RES")
        if res >= 0:
            for line in body[res:body.find("*END", res)].splitlines()[1:]:
                fields = line.split()
                if len(fields) == 4:
                    resistance += float(fields[3])
        totals[name] = (float(capacitance) * 1000.0, resistance)
    if not totals:
        fail(f"{path} holds no nets")
    return totals


def main():
    if len(sys.argv) < 5 or len(sys.argv) % 2 == 0:
        fail("usage: calibrate_rc.py OUT.tcl LABEL DEF SPEF [DEF SPEF ...]")
    out, label = sys.argv[1], sys.argv[2]
    rows_r, rows_c, values_r, values_c = [], [], [], []
    for def_path, spef_path in zip(sys.argv[3::2], sys.argv[4::2]):
        nets = read_def(def_path)
        totals = read_spef(spef_path)
        matched = 0
        for name, (lengths, cuts) in nets.items():
            if name not in totals or sum(lengths.values()) < MIN_LENGTH_UM:
                continue
            capacitance, resistance = totals[name]
            row = [lengths[layer] for layer in LAYERS]
            rows_c.append(row)
            values_c.append(capacitance)
            rows_r.append(row)
            values_r.append(resistance)
            matched += 1
        print(f"calibrate_rc: {def_path}: {matched} nets of {len(nets)} matched to {spef_path}")
        if matched < 200:
            fail(f"only {matched} nets of {def_path} found in {spef_path}")

    lengths = numpy.array(rows_c)
    used = (lengths > 1.0).sum(axis=0)
    for layer, count in zip(LAYERS, used):
        if count < MIN_NETS_PER_LAYER:
            fail(f"{layer} carries only {count} nets, too few to fit")
    capacitance, _, _, _ = numpy.linalg.lstsq(lengths, numpy.array(values_c), rcond=None)
    resistance, _, _, _ = numpy.linalg.lstsq(numpy.array(rows_r), numpy.array(values_r), rcond=None)
    if (capacitance <= 0).any() or (resistance <= 0).any():
        fail(f"a fitted value is not positive: C {capacitance}, R {resistance}")
    fit_c = lengths @ capacitance
    error = numpy.abs(fit_c - values_c) / numpy.maximum(values_c, 1e-3)
    print(f"calibrate_rc: capacitance fit within {100 * numpy.median(error):.1f}% on the median net")

    with open(out, "w") as handle:
        handle.write(f"# Generated by scripts/calibrate_rc.py from the extraction of {label}; do not edit.\n")
        handle.write("# Resistance in kohm/um, capacitance in fF/um, per routed micron.\n")
        handle.write("set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10\n")
        for layer, ohms, farads in zip(LAYERS, resistance, capacitance):
            handle.write(f"set_layer_rc -layer {layer} -resistance {ohms / 1000.0:.5E} -capacitance {farads:.5E}\n")
        for cut, ohms in CUT_OHMS.items():
            handle.write(f"set_layer_rc -via {cut} -resistance {ohms / 1000.0:.3E}\n")
        share = lengths.sum(axis=0) / lengths.sum()
        signal_r = float((resistance * share).sum())
        signal_c = float((capacitance * share).sum())
        handle.write(f"set_wire_rc -signal -resistance {signal_r / 1000.0:.5E} -capacitance {signal_c:.5E}\n")
    for layer, ohms, farads in zip(LAYERS, resistance, capacitance):
        print(f"calibrate_rc: {layer} {ohms:7.2f} ohm/um {farads:.4f} fF/um")


if __name__ == "__main__":
    main()
