#!/usr/bin/env python3
"""M7 reservation in a level's abstract.

The top's LEF must leave the tile network's reserved M7 stripes (WIDTH um
every PERIOD um from the outline's west edge, full height) free, and show
the block's own M7 shapes as obstructions. No pin or obstruction on M7 may
overlap a stripe, and the top must have M7 obstructions at all. The lane
routes on M1 to M6 and lies under the stripes, so its LEF may have no M7
shape. Fails on a file that can't be read, a missing SIZE, or a geometry
line that it does not parse.

usage: check_lef_m7.py gue_top LEF PERIOD_UM WIDTH_UM
       check_lef_m7.py gue_lane LEF
"""
import re
import sys

NUMBER = r"-?\d+(?:\.\d+)?"
RECT = re.compile(r"^RECT\s+(?:MASK\s+\d+\s+)?(%s)\s+(%s)\s+(%s)\s+(%s)\s*;$" % ((NUMBER,) * 4))
POLYGON = re.compile(r"^POLYGON\s+(?:MASK\s+\d+\s+)?((?:%s\s+)+);$" % NUMBER)


def fail(message):
    print("lef-m7: FAIL, %s" % message)
    sys.exit(1)


def m7_shapes(path):
    """Returns the outline's width and every M7 shape as (kind, x0, y0, x1, y1)."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    width = None
    shapes = []
    section = None
    layer = None
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        size = re.match(r"^SIZE\s+(%s)\s+BY\s+(%s)\s*;$" % (NUMBER, NUMBER), line)
        if size:
            width = float(size.group(1))
            continue
        if line in ("OBS", "PORT"):
            section = line
            layer = None
            continue
        if section is None:
            continue
        if line.startswith("END"):
            section = None
            continue
        if line.startswith("LAYER"):
            match = re.match(r"^LAYER\s+(\S+)\s*;$", line)
            if not match:
                fail("%s line %d not parsed: %s" % (path, number, line))
            layer = match.group(1)
            continue
        if line.startswith("CLASS") and section == "PORT":
            continue
        rect = RECT.match(line)
        polygon = POLYGON.match(line)
        if rect:
            x0, y0, x1, y1 = (float(value) for value in rect.groups())
        elif polygon:
            values = [float(value) for value in polygon.group(1).split()]
            xs, ys = values[0::2], values[1::2]
            x0, y0, x1, y1 = min(xs), min(ys), max(xs), max(ys)
        elif line.startswith("VIA") and layer != "M7":
            continue
        else:
            fail("%s line %d not parsed: %s" % (path, number, line))
        if layer is None:
            fail("%s line %d has a shape before any LAYER" % (path, number))
        if layer == "M7":
            kind = "obstruction" if section == "OBS" else "pin"
            shapes.append((kind, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    if width is None:
        fail("%s has no SIZE" % path)
    return width, shapes


def main():
    if len(sys.argv) < 3 or sys.argv[1] not in ("gue_top", "gue_lane"):
        fail("usage: check_lef_m7.py gue_top LEF PERIOD_UM WIDTH_UM, or gue_lane LEF")
    level, path = sys.argv[1:3]
    width, shapes = m7_shapes(path)

    if level == "gue_lane":
        if len(sys.argv) != 3:
            fail("the lane takes no stripe settings")
        if shapes:
            kind, x0, y0, x1, y1 = shapes[0]
            fail("%s has %d M7 shapes, the first a %s at (%.3f %.3f) (%.3f %.3f)" % (path, len(shapes), kind, x0, y0, x1, y1))
        print("lef-m7: PASS, %s has no M7 shape" % path)
        return

    if len(sys.argv) != 5:
        fail("the top needs PERIOD_UM and WIDTH_UM")
    period, reserved = float(sys.argv[3]), float(sys.argv[4])
    if period <= reserved or reserved <= 0:
        fail("stripes of %s um every %s um" % (reserved, period))
    stripes = []
    x = 0.0
    while x + reserved <= width + 1e-6:
        stripes.append((x, x + reserved))
        x += period

    overlaps = []
    for kind, x0, y0, x1, y1 in shapes:
        if y1 <= y0:
            continue
        for left, right in stripes:
            if x0 < right - 1e-6 and x1 > left + 1e-6:
                overlaps.append("%s (%.3f %.3f) (%.3f %.3f) over the stripe at %.3f to %.3f um" % (kind, x0, y0, x1, y1, left, right))
    obstructions = [shape for shape in shapes if shape[0] == "obstruction"]
    for line in overlaps[:10]:
        print("lef-m7: %s" % line)
    if overlaps:
        fail("%s: %d M7 shapes overlap the %d reserved stripes" % (path, len(overlaps), len(stripes)))
    if not obstructions:
        fail("%s has no M7 obstruction, though the top has M7 straps" % path)
    gaps = set()
    for _, x0, _, x1, _ in obstructions:
        for index, (left, right) in enumerate(stripes):
            next_left = stripes[index + 1][0] if index + 1 < len(stripes) else width
            if x0 < next_left and x1 > right:
                gaps.add(index)
    print("lef-m7: PASS, %s: %d M7 obstructions in %d of the %d gaps between stripes, none over the %d stripes"
          % (path, len(obstructions), len(gaps), len(stripes), len(stripes)))


if __name__ == "__main__":
    main()
