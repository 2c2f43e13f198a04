#!/usr/bin/env python3
"""Draws the change's area of an ECO as SVG: released cells grey, the change's cells red, from the final DEF."""

import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--start-cells", required=True)
    parser.add_argument("--svg", required=True)
    arguments = parser.parse_args()

    sizes = {}
    for lef in arguments.lef:
        text = open(lef).read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    start = set(line.strip() for line in open(arguments.start_cells) if line.strip())

    text = open(arguments.def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.M):
        if master.startswith(("FILLER", "DECAP", "TAP")) or master not in sizes:
            continue
        name = name.replace("\\", "")
        new = name not in start and name.replace("[", "\\[").replace("]", "\\]") not in start
        cells.append((float(x) / units, float(y) / units, sizes[master], new))
    added = [cell for cell in cells if cell[3]]
    if not added:
        raise SystemExit("eco_picture: FAIL, no new cell in " + arguments.def_file)

    # the middle nine tenths of the new cells in each direction, with a margin
    def share(values, fraction):
        values = sorted(values)
        return values[int(fraction * (len(values) - 1))]
    margin = 3.0
    left = share([cell[0] for cell in added], 0.05) - margin
    right = share([cell[0] for cell in added], 0.95) + margin
    bottom = share([cell[1] for cell in added], 0.05) - margin
    top = share([cell[1] for cell in added], 0.95) + margin
    scale = 600.0 / max(right - left, top - bottom)

    shapes = []
    for x, y, (width, height), new in sorted(cells, key=lambda cell: cell[3]):
        if x + width < left or x > right or y + height < bottom or y > top:
            continue
        colour = "#d62728" if new else "#b0b0b0"
        shapes.append(f'<rect x="{(x - left) * scale:.1f}" y="{(top - y - height) * scale:.1f}" '
                      f'width="{width * scale:.1f}" height="{height * scale:.1f}" fill="{colour}" stroke="#606060" '
                      f'stroke-width="0.3"/>')
    with open(arguments.svg, "w") as handle:
        handle.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{(right - left) * scale:.0f}" '
                     f'height="{(top - bottom) * scale:.0f}"><rect width="100%" height="100%" fill="white"/>'
                     + "".join(shapes) + "</svg>\n")
    print(f"eco_picture: {len(added)} new cells, {left:.2f} {bottom:.2f} {right:.2f} {top:.2f} um")


if __name__ == "__main__":
    main()
