"""Clearance of the top's M4 wires to the bank's own M4 wires in the bank's open pin strip, over the whole die.

The bank's abstract closes M4 but for a strip along its pin edge, where it keeps the bank's own wires of other nets
as obstructions (scripts/abstract_lef.tcl). The sign-off's deck reads the bank's GDS but only on the windows that it
draws; this check reads the top's final DEF and the abstract, and fails where a top M4 wire or patch comes within
the end-to-end spacing of such an obstruction on the same track, or overlaps it.

usage: check_strip_clearance.py ABSTRACT_LEF TOP_DEF
"""
import re
import sys

SPACING = 40  # nm, M4 end-to-end spacing of the technology LEF
BANK = "l2f_bank"


def read_abstract(path):
    """The macro's width and its M4 obstructions other than the closing one, in nm."""
    width = None
    rects = []
    in_obs = False
    layer = None
    with open(path) as lef:
        for line in lef:
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match:
                width = round(float(match.group(1)) * 1000)
            if re.match(r"\s*OBS\s*$", line):
                in_obs = True
                continue
            if not in_obs:
                continue
            match = re.match(r"\s*LAYER\s+(\S+)", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if match and layer == "M4":
                rects.append(tuple(round(float(v) * 1000) for v in match.groups()))
    if width is None:
        sys.exit(f"check_strip_clearance: no SIZE in {path}")
    # the closing rectangle spans the macro's height from the strip's inner edge; the rest are the kept wires
    closing = max(rects, key=lambda r: (r[3] - r[1]) * (r[2] - r[0]), default=None)
    kept = [r for r in rects if r != closing]
    if not kept:
        sys.exit(f"check_strip_clearance: no M4 obstruction in the pin strip of {path}")
    return width, kept


def read_def(path):
    """The bank instances (origin, orientation) and every M4 shape of the routing, in DEF units (nm)."""
    units = None
    banks = {}
    shapes = []
    net = None
    segment = re.compile(
        r"M4 \( (-?\d+) (-?\d+) (?:-?\d+ )?\) (?:\( (-?\d+|\*) (-?\d+|\*) (?:-?\d+ )?\)|RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \))")
    with open(path) as def_file:
        for line in def_file:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(rf"\s*- (\S+) {BANK} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                banks[match.group(1)] = (int(match.group(2)), int(match.group(3)), match.group(4))
                continue
            match = re.match(r"\s*- (\S+)", line)
            if match:
                net = match.group(1)
            for found in segment.findall(line):
                x, y = int(found[0]), int(found[1])
                if found[4]:
                    rect = (x + int(found[4]), y + int(found[5]), x + int(found[6]), y + int(found[7]))
                elif found[2]:
                    x2 = x if found[2] == "*" else int(found[2])
                    y2 = y if found[3] == "*" else int(found[3])
                    # a wire of the default width, 24 nm, extended by half of it at both ends
                    rect = (min(x, x2) - 12, min(y, y2) - 12, max(x, x2) + 12, max(y, y2) + 12)
                else:
                    continue
                shapes.append((rect, net))
    if units != 1000:
        sys.exit(f"check_strip_clearance: {path} has {units} units a micron, not 1000")
    if not banks:
        sys.exit(f"check_strip_clearance: no {BANK} instance in {path}")
    if not shapes:
        sys.exit(f"check_strip_clearance: no M4 shape in {path}")
    return banks, shapes


def place(rect, origin, width):
    x1, y1, x2, y2 = rect
    ox, oy, orient = origin
    if orient == "N":
        return (ox + x1, oy + y1, ox + x2, oy + y2)
    if orient == "FN":
        return (ox + width - x2, oy + y1, ox + width - x1, oy + y2)
    sys.exit(f"check_strip_clearance: orientation {orient} is not handled")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    width, kept = read_abstract(sys.argv[1])
    banks, shapes = read_def(sys.argv[2])
    obstructions = []
    for name, origin in sorted(banks.items()):
        for rect in kept:
            obstructions.append((place(rect, origin, width), name))
    # index the obstructions by 1 um bands of y
    bands = {}
    for rect, name in obstructions:
        for band in range(rect[1] // 1000, rect[3] // 1000 + 1):
            bands.setdefault(band, []).append((rect, name))
    close = []
    for (sx1, sy1, sx2, sy2), net in shapes:
        seen = set()
        for band in range(sy1 // 1000, sy2 // 1000 + 1):
            for (x1, y1, x2, y2), name in bands.get(band, []):
                if (x1, y1, x2, y2) in seen or not (sy1 < y2 and y1 < sy2):
                    continue
                seen.add((x1, y1, x2, y2))
                gap = max(x1 - sx2, sx1 - x2)
                if gap < SPACING:
                    close.append((gap, net, (sx1, sy1, sx2, sy2), name))
    for gap, net, rect, name in sorted(close)[:20]:
        print(f"close: {net} M4 {rect} is {gap} nm from a wire of {name}")
    verdict = "PASS" if not close else "FAIL"
    print(f"{verdict} strip_clearance     {len(shapes)} top M4 shapes, {len(obstructions)} bank wires in the pin strips "
          f"of {len(banks)} instances, {len(close)} closer than {SPACING} nm")
    return 0 if not close else 1


if __name__ == "__main__":
    sys.exit(main())
