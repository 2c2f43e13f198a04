#!/usr/bin/env python3
"""Writes the [frozen] table and the ECO's goals at the end of a revision B sign-off configuration.

The except list is the ECO stage's list of removed cells, and the ceilings come from the change's synthesized size
as scripts/eco_cone.py reports it (doc/eco.rst): cells added at most twice the change's cells, nets rerouted at most
twice its cells, boundary nets and endpoints together.
"""

import argparse
import re

MARK = "\n# Revision B is an ECO on the released layout"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--removed", required=True)
    parser.add_argument("--cone", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--part", required=True)
    arguments = parser.parse_args()

    text = open(arguments.config).read()
    if MARK in text:
        text = text[:text.index(MARK)]
    text = text.rstrip("\n")
    names = [line.split()[0] for line in open(arguments.removed) if line.strip()]
    cone = open(arguments.cone).read()

    def figure(label):
        match = re.search(label + r": (\d+)", cone)
        if not match:
            raise SystemExit(f"eco_frozen: FAIL, no '{label}' in {arguments.cone}")
        return int(match.group(1))

    cells = figure("logic cells in front of the endpoints") + figure("new registers")
    boundary = figure("boundary nets")
    endpoints = figure("endpoints")
    nets = cells + boundary + endpoints

    lines = [
        "",
        MARK.strip() + f" of the {arguments.part} part (flow/l2f_top/eco_b.mk, doc/eco.rst).",
        "# The table below is written by scripts/eco_frozen.py from the ECO stage's files.",
        "[frozen]",
        f'start = "{arguments.start}"',
        'keep = ["ports", "pins", "pin_order", "outline", "placement"]',
        "# The cells under except are the released logic that only the changed endpoints read: the ECO removes them and",
        f"# lists them in {arguments.removed}. netlist, logic and clock_tree are left out because the change adds",
        "# logic, three registers and their clock pins, and base_layers because the change is not metal-only.",
        "except = [",
    ]
    for index in range(0, len(names), 6):
        lines.append("  " + ", ".join(f'"{name}"' for name in names[index:index + 6]) + ",")
    lines += [
        "]",
        'reason = "revision B changes the fence completion order by an ECO on the released top: the change\'s cells are '
        'placed in free sites with every start cell fixed, and the logic that only the changed registers read is removed"',
        "",
        "# The ECO's own targets (doc/eco.rst): no start cell moved or resized, removed cells only those named above, and",
        f"# ceilings from the change's synthesized size ({cells} cells; {nets} nets with its {boundary} boundary nets and",
        f"# {endpoints} endpoints), each doubled to allow for the repair's cells, the scan and clock hook-up and the nets",
        "# that the router reroutes beside the changed ones.",
    ]
    for name, value in [("cells_moved", 0), ("cells_resized", 0), ("cells_removed", len(names)),
                        ("cells_added", 2 * cells), ("nets_rerouted", 2 * nets)]:
        lines += ["[[goal]]", f'figure = "{name}"', f"max = {value}", ""]
    with open(arguments.config, "w") as handle:
        handle.write(text + "\n" + "\n".join(lines))
    print(f"eco_frozen: {arguments.config}, {len(names)} removed cells, ceilings {2 * cells} cells and {2 * nets} nets")


if __name__ == "__main__":
    main()
