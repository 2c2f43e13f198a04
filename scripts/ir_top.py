#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor

import numpy as np

NODE = re.compile(r"^(ITerm)?Node_([A-Za-z]+)(\d+)_(-?\d+)_(-?\d+)$")
MODELS = ("pins", "vias", "centre", "router")
JUDGED = ("pins", "vias")


class CheckError(Exception):
    pass


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if len(lines) < 2:
        raise CheckError(f"{path} holds no rows")
    header = lines[0].split("\t")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise CheckError(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
        rows.append(dict(zip(header, fields)))
    return rows


def write_sources(args):
    try:
        with open(args.config, "rb") as handle:
            config = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"cannot read {args.config}: {error}")
    sources = config.get("power", {}).get("sources", {})
    for net, volts in (("VDD", args.supply), ("VSS", 0.0)):
        points = sources.get(net)
        if not points:
            raise CheckError(f"{args.config} gives no power.sources.{net}")
        with open(f"{args.out}/{net}.vsrc", "w") as handle:
            for point in points:
                if len(point) != 3 or not all(isinstance(value, (int, float)) for value in point[1:]):
                    raise CheckError(f"{args.config}: unparsed source {point!r} of {net}")
                handle.write(f"{point[1]:.4f}, {point[2]:.4f}, {args.size:.4f}, {volts:.4f}\n")
        print(f"ir_top: {len(points)} sources of {net}, {args.size} um across")


class Network:
    def __init__(self, path):
        self.path = path
        index = {}
        first, second, ohms = [], [], []
        sinks = []
        sources = []
        owner = None

        def node(name):
            found = index.get(name)
            if found is None:
                found = index[name] = len(index)
            return found

        try:
            handle = open(path)
        except OSError as error:
            raise CheckError(f"cannot read {path}: {error.strerror}")
        with handle:
            for number, line in enumerate(handle, 1):
                kind = line[:1]
                if kind == "R":
                    fields = line.split()
                    if len(fields) != 4 or not fields[3].startswith("R="):
                        raise CheckError(f"{path}:{number}: unparsed resistor")
                    first.append(node(fields[1]))
                    second.append(node(fields[2]))
                    ohms.append(float(fields[3][2:]))
                elif kind == "I":
                    fields = line.split()
                    if len(fields) != 5 or fields[3] != "DC" or owner is None:
                        raise CheckError(f"{path}:{number}: unparsed current source")
                    amps = float(fields[4])
                    if fields[2] == "0" and fields[1] != "0":
                        sinks.append((owner, node(fields[1]), amps))
                    elif fields[1] == "0" and fields[2] != "0":
                        sinks.append((owner, node(fields[2]), -amps))
                    else:
                        raise CheckError(f"{path}:{number}: current source not to ground")
                    owner = None
                elif kind == "V":
                    fields = line.split()
                    if len(fields) != 5 or fields[2] != "0" or fields[3] != "DC":
                        raise CheckError(f"{path}:{number}: unparsed voltage source")
                    sources.append((node(fields[1]), float(fields[4])))
                elif line.startswith("* Sink for "):
                    owner = line[len("* Sink for "):].strip().rsplit("/", 1)[0]
                elif kind in ("*", ".", "\n", ""):
                    continue
                else:
                    raise CheckError(f"{path}:{number}: unparsed line")
        if not ohms or not sources:
            raise CheckError(f"{path} holds {len(ohms)} resistors and {len(sources)} sources")

        self.names = list(index)
        self.size = len(self.names)
        self.first = np.array(first, dtype=np.int64)
        self.second = np.array(second, dtype=np.int64)
        ohms = np.array(ohms)
        if (ohms <= 0).any() or not np.isfinite(ohms).all():
            raise CheckError(f"{path}: {(ohms <= 0).sum()} resistors of zero or less")
        self.siemens = 1.0 / ohms
        self.sink_owner = [owner for owner, _, _ in sinks]
        self.sink_node = np.array([node for _, node, _ in sinks], dtype=np.int64)
        self.sink_amps = np.array([amps for _, _, amps in sinks])
        self.source_node = np.array([node for node, _ in sources], dtype=np.int64)
        volts = sorted({volts for _, volts in sources})
        if len(volts) != 1:
            raise CheckError(f"{path}: sources at {len(volts)} voltages")
        self.source_volts = volts[0]

        self.layer = np.zeros(self.size, dtype=np.int64)
        self.layer_name = np.empty(self.size, dtype=object)
        self.x = np.zeros(self.size, dtype=np.int64)
        self.y = np.zeros(self.size, dtype=np.int64)
        self.cell_node = np.zeros(self.size, dtype=bool)
        for number, name in enumerate(self.names):
            match = NODE.match(name)
            if not match:
                raise CheckError(f"{path}: unparsed node name {name}")
            self.cell_node[number] = match.group(1) is not None
            self.layer_name[number] = match.group(2) + match.group(3)
            self.layer[number] = int(match.group(3))
            self.x[number] = int(match.group(4))
            self.y[number] = int(match.group(5))

    def islands(self):
        parent = np.arange(self.size)
        while True:
            low = np.minimum(parent[self.first], parent[self.second])
            high = np.maximum(parent[self.first], parent[self.second])
            np.minimum.at(parent, high, low)
            while True:
                jumped = parent[parent]
                if (jumped == parent).all():
                    break
                parent = jumped
            if (parent[self.first] == parent[self.second]).all():
                return parent


class Balance:
    # the conductance matrix of the nodes that no source holds, to check each solution's current balance
    def __init__(self, network, keep):
        fixed = np.zeros(network.size, dtype=bool)
        fixed[network.source_node] = True
        self.free = np.flatnonzero(keep & ~fixed)
        position = np.full(network.size, -1)
        position[self.free] = np.arange(len(self.free))
        first = position[network.first]
        second = position[network.second]
        siemens = network.siemens
        self.diagonal = np.zeros(len(self.free))
        np.add.at(self.diagonal, first[first >= 0], siemens[first >= 0])
        np.add.at(self.diagonal, second[second >= 0], siemens[second >= 0])
        both = (first >= 0) & (second >= 0)
        self.rows = np.concatenate([first[both], second[both]])
        self.columns = np.concatenate([second[both], first[both]])
        self.values = np.concatenate([siemens[both], siemens[both]])

    def error(self, drop, load):
        drop = drop[self.free]
        flow = self.diagonal * drop - np.bincount(self.rows, weights=self.values * drop[self.columns],
                                                  minlength=len(self.free))
        return np.abs(flow - load[self.free]).max() / np.abs(load).max()


def write_network(network, keep, path):
    # the resistors and sources of the nodes that a source reaches, as the router wrote them
    reached = {name for name, kept in zip(network.names, keep) if kept}
    written = 0
    with open(network.path) as deck, open(path, "w") as out:
        for line in deck:
            kind = line[:1]
            if kind == "R":
                fields = line.split(maxsplit=3)
                if fields[1] in reached and fields[2] in reached:
                    out.write(line)
                    written += 1
            elif kind == "V":
                out.write(line)
    if written == 0:
        raise CheckError(f"no resistor written to {path}")


def spice_solve(args, network, net, model, load, sign, folder):
    # one operating point of the network with this way of drawing the current
    deck = f"{folder}/{net}.{model}.cir"
    raw = f"{folder}/{net}.{model}.raw"
    log = f"{folder}/{net}.{model}.log"
    with open(deck, "w") as out:
        out.write(f"* {net} drawn by the {model} model\n.include {net}.network.cir\n")
        for number, node in enumerate(np.flatnonzero(load)):
            out.write(f"I{number} {network.names[node]} 0 DC {sign * load[node]:.7e}\n")
        out.write(f".options klu\n.control\nset filetype=ascii\nop\nwrite {net}.{model}.raw\n.endc\n.end\n")
    if os.path.exists(raw):
        os.remove(raw)
    with open(log, "w") as handle:
        try:
            finished = subprocess.run([args.spice, "-b", os.path.basename(deck)], cwd=folder, stdout=handle,
                                      stderr=subprocess.STDOUT, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{net} ({model}): the circuit simulator ran past {args.timeout} s, see {log}")
        except OSError as error:
            raise CheckError(f"{net} ({model}): cannot run {args.spice}: {error.strerror}")
    with open(log) as handle:
        faults = [line.strip() for line in handle if re.search(r"\berror\b|singular|fail", line, re.I)]
    if finished.returncode != 0 or faults or not os.path.exists(raw):
        raise CheckError(f"{net} ({model}): the circuit simulator ended with {finished.returncode} "
                         f"{faults[:1]}, see {log}")
    with open(raw) as handle:
        head, found, values = handle.read().partition("Values:\n")
    if not found:
        raise CheckError(f"{raw}: no values")
    names = []
    for line in head.partition("Variables:\n")[2].splitlines():
        fields = line.split()
        if len(fields) != 3:
            raise CheckError(f"{raw}: unparsed variable line {line!r}")
        names.append(fields[1])
    values = values.split()
    if len(values) != len(names) + 1:
        raise CheckError(f"{raw}: {len(values) - 1} values for {len(names)} variables")
    solved = dict(zip(names, values[1:]))
    volts = np.full(network.size, np.nan)
    for number, name in enumerate(network.names):
        value = solved.get(f"v({name.lower()})")
        if value is not None:
            volts[number] = float(value)
    os.remove(raw)
    return sign * (network.source_volts - volts)


def bank_loads(network, shapes, outlines, amps_per_bank, model, micron):
    # each shape takes the bank's current pro rata to its area; within a shape the current goes to the nodes along
    # it (pins), equally to the nodes that a via lands on (vias), or to the one node nearest the bank's centre
    # (centre, the sign-off's model)
    loads = np.zeros(network.size)
    members = {}
    landings = {}
    landed = np.zeros(network.size, dtype=bool)
    landed[network.first[network.layer[network.second] > network.layer[network.first]]] = True
    landed[network.second[network.layer[network.first] > network.layer[network.second]]] = True
    x = network.x / micron
    y = network.y / micron
    for bank, bank_shapes in shapes.items():
        areas = np.array([(shape[3] - shape[1]) * (shape[4] - shape[2]) for shape in bank_shapes])
        shares = areas / areas.sum()
        centre_x = (outlines[bank][0] + outlines[bank][2]) / 2
        centre_y = (outlines[bank][1] + outlines[bank][3]) / 2
        bank_members = []
        for shape, share in zip(bank_shapes, shares):
            layer, xmin, ymin, xmax, ymax = shape
            grain = 0.5 / micron
            inside = np.flatnonzero((network.layer_name == layer) & ~network.cell_node &
                                    (x >= xmin - grain) & (x <= xmax + grain) &
                                    (y >= ymin - grain) & (y <= ymax + grain))
            if not len(inside):
                raise CheckError(f"no node of the network on the {layer} pin shape of {bank} at "
                                 f"({xmin:.3f}, {ymin:.3f})")
            bank_members.append(inside)
            landings[bank] = landings.get(bank, 0) + int(landed[inside].sum())
            along = x if xmax - xmin >= ymax - ymin else y
            start, end = (xmin, xmax) if along is x else (ymin, ymax)
            amps = amps_per_bank * share
            if model == "pins":
                order = inside[np.argsort(along[inside])]
                places = along[order]
                edges = np.concatenate([[start], (places[1:] + places[:-1]) / 2, [end]])
                lengths = np.diff(edges)
                loads[order] += amps * lengths / lengths.sum()
            elif model == "vias":
                vias = inside[landed[inside]]
                if not len(vias):
                    raise CheckError(f"no via lands on the {layer} pin shape of {bank} at ({xmin:.3f}, {ymin:.3f})")
                loads[vias] += amps / len(vias)
            elif model == "centre":
                middle = centre_x if along is x else centre_y
                loads[inside[np.argmin(np.abs(along[inside] - middle))]] += amps
        members[bank] = np.concatenate(bank_members)
    return loads, members, landings


def analyse(args, net, shapes_table, outlines, summary, lines, problems):
    started = time.time()
    network = Network(f"{args.dir}/{net}.sp")
    micron = float(summary["dbu_per_micron"])
    ground = net == "VSS"
    expected_volts = 0.0 if ground else args.supply
    if abs(network.source_volts - expected_volts) > 1e-6:
        raise CheckError(f"{net} sources at {network.source_volts} V, not {expected_volts} V")

    banks = sorted(outlines)
    shapes = {bank: [row[2:] for row in shapes_table if row[0] == bank and row[1] == net] for bank in banks}
    for bank in banks:
        if not shapes[bank]:
            raise CheckError(f"no {net} pin shape of {bank}")
    amps_per_bank = args.bank_mw / 1000.0 / args.supply
    sign = -1.0 if ground else 1.0

    # the router's own bank sinks, which are set aside, each bank's summing to its power
    owners = np.array(network.sink_owner, dtype=object)
    is_bank = np.isin(owners, banks)
    router_bank = np.zeros(network.size)
    for bank in banks:
        mine = owners == bank
        drawn = sign * network.sink_amps[mine].sum()
        if not mine.any() or abs(drawn - amps_per_bank) > 0.01 * amps_per_bank:
            raise CheckError(f"{net}: the network draws {drawn * 1e3:.3f} mA for {bank}, not "
                             f"{amps_per_bank * 1e3:.3f} mA")
        np.add.at(router_bank, network.sink_node[mine], sign * network.sink_amps[mine])
    cells = np.zeros(network.size)
    np.add.at(cells, network.sink_node[~is_bank], sign * network.sink_amps[~is_bank])

    # parts of the net that no source reaches must carry no current
    roots = network.islands()
    fed = np.zeros(network.size, dtype=bool)
    fed[np.unique(roots[network.source_node])] = True
    keep = fed[roots]
    cut_off = np.flatnonzero(~keep)
    stranded = np.abs(cells[cut_off]).sum() + np.abs(router_bank[cut_off]).sum()
    if stranded > 0:
        raise CheckError(f"{net}: {stranded * 1e3:.3f} mA drawn on {len(cut_off)} nodes that no source reaches")

    loads = {"router": cells + router_bank}
    for model in ("pins", "vias", "centre"):
        bank_part, members, landings = bank_loads(network, shapes, outlines, amps_per_bank, model, micron)
        loads[model] = cells + bank_part
    outside = np.setdiff1d(np.flatnonzero(router_bank), np.concatenate(list(members.values())))
    if len(outside):
        raise CheckError(f"{net}: {len(outside)} of the router's bank sinks lie off the banks' pin shapes")

    # total current against the instances' power
    expected_amps = (float(summary["cells_w"]) + len(banks) * amps_per_bank * args.supply) / args.supply
    for model, load in loads.items():
        total = load.sum()
        if abs(total - expected_amps) > 0.01 * expected_amps:
            raise CheckError(f"{net} ({model}): {total * 1e3:.3f} mA drawn, the power gives "
                             f"{expected_amps * 1e3:.3f} mA")
        if np.abs(load[cut_off]).sum() > 0:
            raise CheckError(f"{net} ({model}): current drawn on nodes that no source reaches")
    listed_amps = (float(summary["table_w"]) + len(banks) * amps_per_bank * args.supply) / args.supply
    if abs(loads["pins"].sum() - listed_amps) > 0.01 * listed_amps:
        problems.append(f"{net}: {loads['pins'].sum() * 1e3:.3f} mA drawn, the power table with the banks gives "
                        f"{listed_amps * 1e3:.3f} mA: it does not match the layout")

    folder = f"{args.dir}/spice"
    os.makedirs(folder, exist_ok=True)
    write_network(network, keep, f"{folder}/{net}.network.cir")
    columns = list(loads)
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {model: pool.submit(spice_solve, args, network, net, model, loads[model], sign, folder)
                   for model in columns}
        drops = {model: future.result() for model, future in futures.items()}
    balance = Balance(network, keep)
    for model in columns:
        missing = np.isnan(drops[model][keep]).sum()
        if missing:
            raise CheckError(f"{net} ({model}): the circuit simulator gives no voltage for {missing} nodes")
        drops[model][~keep] = 0.0
        error = balance.error(drops[model], loads[model])
        if error > 1e-6:
            raise CheckError(f"{net} ({model}): current balance off by {error:.2e} of the largest load")

    # the router's own solve, where its file names a node of the network, against this one on the same sinks
    compared, largest = compare_router(network, f"{args.dir}/{net}.voltage.csv", drops["router"], expected_volts,
                                       sign, micron)
    # the router's file gives each voltage to 1 uV
    if largest > 5e-6:
        problems.append(f"{net}: the solve on the router's own sinks differs from the router's by up to "
                        f"{largest * 1e3:.3f} mV")

    results = {}
    x = network.x / micron
    y = network.y / micron
    for model in columns:
        drop = drops[model]
        worst = int(np.argmax(drop))
        where = "top"
        for bank in banks:
            xmin, ymin, xmax, ymax = outlines[bank]
            if xmin <= x[worst] <= xmax and ymin <= y[worst] <= ymax:
                where = bank
        per_bank = {bank: drop[members[bank]].max() for bank in banks}
        results[model] = (drop[worst], network.layer_name[worst], x[worst], y[worst], where, per_bank)

    lines.append(f"{net}: {network.size} nodes, {len(network.siemens)} resistors, {len(network.source_node)} source "
                 f"nodes at {network.source_volts:.3f} V, {len(cut_off)} nodes unreached (no current), "
                 f"{(~is_bank).sum()} cell sinks")
    lines.append(f"{net}: pin shapes and via landing nodes of each bank: " +
                 ", ".join(f"{bank} {len(shapes[bank])} and {landings[bank]}" for bank in banks))
    lines.append(f"{net}: current {loads['pins'].sum() * 1e3:.3f} mA, the powers set give "
                 f"{expected_amps * 1e3:.3f} mA, the table with the banks {listed_amps * 1e3:.3f} mA; "
                 f"solved in {time.time() - started:.0f} s")
    lines.append(f"{net}: router's own solve on its own sinks against this one: {compared}")
    return results


def compare_router(network, path, drop, supply, sign, micron):
    try:
        with open(path) as handle:
            rows = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0].split(",")[:6] != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
        raise CheckError(f"{path}: unexpected header")
    lookup = {}
    for number in np.flatnonzero(network.cell_node):
        lookup[(network.layer_name[number], int(network.x[number]), int(network.y[number]))] = number
    differences = []
    for number, row in enumerate(rows[1:], 2):
        fields = row.split(",")
        if len(fields) != 6:
            raise CheckError(f"{path}:{number}: unparsed line")
        key = (fields[2], round(float(fields[3]) * micron), round(float(fields[4]) * micron))
        found = lookup.get(key)
        if found is not None:
            mine = supply - sign * drop[found]
            differences.append(abs(mine - float(fields[5])))
    if len(differences) < len(lookup) // 2:
        raise CheckError(f"{path}: only {len(differences)} of {len(lookup)} cell pins found in the network")
    largest = max(differences)
    return f"{len(differences)} cell pins, largest difference {largest * 1e6:.1f} uV", largest


def check(args):
    summary = {row["item"]: row["value"] for row in read_table(f"{args.dir}/summary.tsv")}
    for item in ("dbu_per_micron", "cells_w", "bank_w", "table_w", "banks", "matched", "resized", "unpowered_logic",
                 "unpowered_estimate_w", "unpowered_unknown_cell", "stale", "stale_w"):
        if item not in summary:
            raise CheckError(f"{args.dir}/summary.tsv gives no {item}")
    if abs(float(summary["bank_w"]) * 1000.0 - args.bank_mw) > 1e-6:
        raise CheckError(f"the network was written with {summary['bank_w']} W a bank, not {args.bank_mw} mW")
    shapes_table = []
    outlines = {}
    for row in read_table(f"{args.dir}/banks.tsv"):
        box = [float(row[name]) for name in ("xmin", "ymin", "xmax", "ymax")]
        if row["net"] == "outline":
            outlines[row["instance"]] = box
        else:
            shapes_table.append([row["instance"], row["net"], row["layer"], *box])
    if len(outlines) != int(summary["banks"]) or not outlines:
        raise CheckError(f"{len(outlines)} bank outlines for {summary['banks']} banks")

    lines = []
    problems = []
    results = {}
    for net in args.nets:
        results[net] = analyse(args, net, shapes_table, outlines, summary, lines, problems)

    banks = sorted(outlines)
    table = [f"{'net':4} {'model':7} {'worst_mV':>9} {'worst_pct':>9}  {'where':30} " +
             " ".join(f"{bank + '_mV':>10}" for bank in banks)]
    passed = not problems
    for net in args.nets:
        for model in MODELS:
            drop, layer, x, y, where, per_bank = results[net][model]
            percent = 100.0 * drop / args.supply
            judged = model in JUDGED
            over = judged and percent > args.limit
            if over:
                passed = False
            mark = "  over the limit" if over else "" if judged else "  (not judged)"
            table.append(f"{net:4} {model:7} {drop * 1e3:9.2f} {percent:9.3f}  "
                         f"{f'{where} {layer} ({x:.3f}, {y:.3f})':30} " +
                         " ".join(f"{per_bank[bank] * 1e3:10.2f}" for bank in banks) + mark)

    worst = max((results[net][model][0], net, model) for net in args.nets for model in JUDGED)
    verdict = "PASS" if passed else "FAIL"
    head = (f"ir_top: {verdict}, worst static drop {worst[0] * 1e3:.2f} mV ({100 * worst[0] / args.supply:.3f}% of "
            f"{args.supply} V) on {worst[1]} with the {worst[2]} model, limit {args.limit}%" +
            (f", {len(problems)} problem{'s' if len(problems) > 1 else ''} below" if problems else ""))
    power = (f"power: {args.bank_mw} mW a bank, {float(summary['cells_w']) * 1e3:.3f} mW in "
             f"{summary['matched']} cells of the table ({summary['resized']} of them now of another cell) out of "
             f"{float(summary['table_w']) * 1e3:.3f} mW in the table; {summary['unpowered_logic']} cells of the "
             "layout have none "
             f"(about {float(summary['unpowered_estimate_w']) * 1e3:.3f} mW by their cells' mean), "
             f"{summary['unpowered_unknown_cell']} more are of cells the table lacks, and {summary['stale']} rows of "
             f"the table ({float(summary['stale_w']) * 1e3:.3f} mW) name no instance of the layout")
    inputs = []
    if args.inputs:
        with open(args.inputs) as handle:
            inputs = handle.read().splitlines()
    report = "\n".join([head, *[f"problem: {problem}" for problem in problems], *inputs, power, *lines, "",
                        *table]) + "\n"
    with open(args.report, "w") as handle:
        handle.write(report)
    print(report, end="")
    return passed


def main():
    parser = argparse.ArgumentParser(description="static drop of the top with each bank's current over its pins")
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("sources", help="write the bump points of the sign-off configuration")
    sources.add_argument("--config", required=True)
    sources.add_argument("--supply", type=float, required=True)
    sources.add_argument("--size", type=float, required=True, help="side of each source square, um")
    sources.add_argument("--out", required=True)
    solve = commands.add_parser("solve", help="solve the networks and judge the drop")
    solve.add_argument("--dir", required=True, help="folder of the networks, bank shapes and summary")
    solve.add_argument("--bank-mw", type=float, required=True)
    solve.add_argument("--supply", type=float, required=True)
    solve.add_argument("--limit", type=float, required=True, help="percent of the supply")
    solve.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    solve.add_argument("--spice", default="ngspice")
    solve.add_argument("--jobs", type=int, default=4)
    solve.add_argument("--timeout", type=int, default=900, help="seconds for each operating point")
    solve.add_argument("--inputs", help="lines naming the inputs, for the report")
    solve.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        if args.command == "sources":
            write_sources(args)
            return 0
        return 0 if check(args) else 1
    except CheckError as error:
        message = f"ir_top: FAIL, {error}"
    except (ValueError, KeyError) as error:
        message = f"ir_top: FAIL, unparsed input: {error}"
    print(message)
    if args.command == "solve":
        with open(args.report, "w") as handle:
            handle.write(message + "\n")
    return 1


if __name__ == "__main__":
    sys.exit(main())
