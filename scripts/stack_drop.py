#!/usr/bin/env python3
# =============================================================================
# stack_drop.py : static drop at the partitions' via stacks
# =============================================================================
"""Static drop of the top's grid at the via stacks that feed the partitions.

The top's supply wiring is read from its final DEF and solved as a resistor
network from the bumps down. Each partition draws its current through its own
stack points, in the shares that its own drop analysis (stack points as the
sources) gives them; the spine's cells and macros draw theirs where they are
placed. Powers, sheet resistances and bump points are those of the sign-off
runs named on the command line.
"""

import argparse
import csv
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import numpy as np


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Sign-off run inputs
# -----------------------------------------------------------------------------
def tcl_list(text, name):
    """The quoted words of 'set ::so::NAME [list ...]' in a run's script."""
    match = re.search(r"^set ::so::%s \[list (.*)\]$" % re.escape(name), text, re.M)
    if not match:
        raise InputError("no ::so::%s in the run's script" % name)
    return re.findall(r'"([^"]*)"', match.group(1))


def tcl_value(text, name):
    match = re.search(r'^set ::so::%s "([^"]*)"$' % re.escape(name), text, re.M)
    if not match:
        raise InputError("no ::so::%s in the run's script" % name)
    return match.group(1)


def read_run(folder, net):
    """Supply volts, instance watts, layer ohms and source boxes of one net."""
    path = Path(folder) / ("%s.tcl" % net)
    if not path.is_file():
        raise InputError("%s does not exist" % path)
    text = path.read_text()
    volts = float(tcl_value(text, "volts"))
    words = tcl_list(text, "watts")
    watts = {words[i].replace("\\", ""): float(words[i + 1]) for i in range(0, len(words), 2)}
    words = tcl_list(text, "ohms")
    ohms = {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}
    match = re.search(r"^set ::so::sources \[list (.*)\]$", text, re.M)
    if not match:
        raise InputError("no ::so::sources in %s" % path)
    sources = [(layer, tuple(int(v) for v in box))
               for layer, *box in re.findall(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]',
                                             match.group(1))]
    if not sources:
        raise InputError("no source boxes in %s" % path)
    return volts, watts, ohms, sources


def read_run_drop(folder, net):
    """Worst drop in volts that a run's solver printed for one net."""
    path = Path(folder) / ("%s.log" % net)
    if not path.is_file():
        raise InputError("%s does not exist" % path)
    match = re.search(r"Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*V", path.read_text())
    if not match:
        raise InputError("no worst-case drop in %s" % path)
    return float(match.group(1))


def source_shares(folder, net, sources):
    """Current that enters the partition at each source box, from the run's branch currents.

    Every node inside a source box is held at the supply, so each branch that
    leaves the box carries current out of it and the box's current is their sum.
    """
    path = Path(folder) / ("%s.current.csv" % net)
    if not path.is_file():
        raise InputError("%s does not exist" % path)
    boxes = defaultdict(list)
    for index, (layer, (x0, y0, x1, y1)) in enumerate(sources):
        boxes[layer].append((index, x0, y0, x1, y1))

    def inside(layer, x, y):
        for index, x0, y0, x1, y1 in boxes.get(layer, ()):
            if x0 <= x <= x1 and y0 <= y <= y1:
                return index
        return None

    lookup = {}
    currents = [0.0] * len(sources)
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if not header or len(header) != 7:
            raise InputError("%s has no branch header" % path)
        for row in reader:
            if len(row) != 7:
                raise InputError("%s: unreadable row %s" % (path, row))
            ends = []
            for layer, x, y in ((row[0], row[1], row[2]), (row[3], row[4], row[5])):
                key = (layer, round(float(x) * 1000), round(float(y) * 1000))
                if key not in lookup:
                    lookup[key] = inside(*key)
                ends.append(lookup[key])
            if (ends[0] is None) == (ends[1] is None):
                continue
            currents[ends[0] if ends[0] is not None else ends[1]] += float(row[6])
    return currents


# -----------------------------------------------------------------------------
# Layout inputs
# -----------------------------------------------------------------------------
def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    vias = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    for body in (section.group(1).split(";") if section else []):
        body = body.strip()
        if not body:
            continue
        name = body.split()[1]
        rule = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if rule:
            rows, columns = re.search(r"\+ ROWCOL (\d+) (\d+)", body).groups()
            vias[name] = (rule.group(1), rule.group(2), rule.group(3), int(rows) * int(columns))
            continue
        rects = re.findall(r"\+ RECT (\S+) \(", body)
        layers = sorted(set(rects), key=rects.index)
        cuts = [layer for layer in layers if layer.startswith("V")]
        metals = [layer for layer in layers if not layer.startswith("V")]
        if len(cuts) != 1 or len(metals) != 2:
            raise InputError("via %s: unreadable layers %s" % (name, layers))
        vias[name] = (metals[0], cuts[0], metals[1], rects.count(cuts[0]))

    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section.group(1), re.M):
        components.append((name.replace("\\", ""), master, int(x), int(y), orient))

    wires = []
    via_points = []
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    for block in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in ("VDD", "VSS"):
            continue
        body = block.split("+ USE", 1)[1]
        for statement in re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b", body)[1:]:
            statement = statement.replace(";", " ").strip()
            match = re.match(r"(\S+) (\d+) \+ SHAPE (\w+) (.*)$", statement)
            if not match:
                raise InputError("special wire not read: %s" % statement[:80])
            layer, width, shape, rest = match.group(1), int(match.group(2)), match.group(3), match.group(4)
            points = []
            via = None
            for token in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)|(\S+)", rest):
                if token[2]:
                    via = token[2]
                    continue
                x = points[-1][0] if token[0] == "*" else int(token[0])
                y = points[-1][1] if token[1] == "*" else int(token[1])
                points.append((x, y))
            if via is not None:
                if via not in vias:
                    raise InputError("via %s is not defined in the DEF" % via)
                via_points.append((net, via, points[-1]))
            if len(points) >= 2 and width > 0:
                if shape == "DRCFILL":
                    continue
                for (x0, y0), (x1, y1) in zip(points, points[1:]):
                    if x0 != x1 and y0 != y1:
                        raise InputError("diagonal special wire on %s" % layer)
                    wires.append((net, layer, width, shape, x0, y0, x1, y1))
    return units, vias, components, wires, via_points


# -----------------------------------------------------------------------------
# Network
# -----------------------------------------------------------------------------
class Network:
    def __init__(self):
        self.index = {}
        self.rows = []
        self.columns = []
        self.conductances = []

    def node(self, key):
        if key not in self.index:
            self.index[key] = len(self.index)
        return self.index[key]

    def resistor(self, a, b, ohms):
        if a == b:
            return
        if ohms <= 0:
            raise InputError("non-positive resistance between %s and %s" % (a, b))
        self.rows.append(self.node(a))
        self.columns.append(self.node(b))
        self.conductances.append(1.0 / ohms)

    def solve(self, loads, fixed, tolerance=1e-10, iterations=50000):
        """Drop from the supply at every node: loads in amperes drawn at nodes, fixed nodes at zero drop.

        Conjugate gradients with a diagonal preconditioner on the free nodes; a
        solve that does not reach the tolerance is an error.
        """
        size = len(self.index)
        held = np.zeros(size, bool)
        for key in fixed:
            held[self.index[key]] = True
        rows = np.array(self.rows)
        columns = np.array(self.columns)
        values = np.array(self.conductances)
        diagonal = np.bincount(rows, values, size) + np.bincount(columns, values, size)
        keep = ~held[rows] & ~held[columns]
        rows, columns, values = rows[keep], columns[keep], values[keep]

        def product(vector):
            result = diagonal * vector
            result -= np.bincount(rows, values * vector[columns], size)
            result -= np.bincount(columns, values * vector[rows], size)
            result[held] = 0.0
            return result

        current = np.zeros(size)
        for key, amperes in loads.items():
            current[self.index[key]] += amperes
        current[held] = 0.0
        if np.any(diagonal[~held] <= 0):
            raise InputError("a node of the grid has no resistor")
        inverse = np.where(held, 0.0, 1.0 / np.where(diagonal > 0, diagonal, 1.0))
        drop = np.zeros(size)
        residual = current.copy()
        direction = inverse * residual
        rho = residual @ direction
        target = tolerance * np.linalg.norm(current)
        for count in range(iterations):
            if np.linalg.norm(residual) <= target:
                break
            step = product(direction)
            alpha = rho / (direction @ step)
            drop += alpha * direction
            residual -= alpha * step
            preconditioned = inverse * residual
            rho, previous = residual @ preconditioned, rho
            direction = preconditioned + (rho / previous) * direction
        else:
            raise InputError("the solve did not converge in %d iterations" % iterations)
        self.iterations = count
        return drop


def build(net, units, vias, components, wires, via_points, ohms, sizes, block_master):
    """Resistor network of one net, with the points where loads attach."""
    network = Network()
    scale = 1.0 / units
    partitions = [(name, x, y, orient) + tuple(round(v * units) for v in sizes[master])
                  for name, master, x, y, orient in components if master == block_master]

    # Wires on each layer, the M1 followpins folded into the M2 ones that the
    # full-length V1 arrays join to them
    own = [w for w in wires if w[0] == net]
    m1 = {(w[4], w[5], w[6], w[7]): w[2] for w in own if w[1] == "M1" and w[3] == "FOLLOWPIN"}
    rails = []
    by_layer = defaultdict(list)
    for _, layer, width, shape, x0, y0, x1, y1 in own:
        if layer == "M1" and shape == "FOLLOWPIN":
            continue
        conductance = width / ohms[layer]
        if layer == "M2" and shape == "FOLLOWPIN":
            conductance += m1.get((x0, y0, x1, y1), 0) / ohms["M1"]
        horizontal = y0 == y1
        low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
        across = y0 if horizontal else x0
        wire = {"layer": layer, "horizontal": horizontal, "low": low, "high": high, "across": across,
                "half": width // 2, "conductance": conductance, "points": set()}
        by_layer[layer].append(wire)
        if layer == "M2" and shape == "FOLLOWPIN":
            rails.append(wire)

    # Bucketed lookup of the wires under a point
    bucket = 2000
    grid = defaultdict(list)
    for layer, items in by_layer.items():
        for wire in items:
            if wire["horizontal"]:
                xs = (wire["low"], wire["high"])
                ys = (wire["across"] - wire["half"], wire["across"] + wire["half"])
            else:
                xs = (wire["across"] - wire["half"], wire["across"] + wire["half"])
                ys = (wire["low"], wire["high"])
            for bx in range(xs[0] // bucket, xs[1] // bucket + 1):
                for by in range(ys[0] // bucket, ys[1] // bucket + 1):
                    grid[(layer, bx, by)].append(wire)

    def under(layer, x, y):
        found = []
        for wire in grid.get((layer, x // bucket, y // bucket), ()):
            along, off = (x, y) if wire["horizontal"] else (y, x)
            if wire["low"] <= along <= wire["high"] and abs(off - wire["across"]) <= wire["half"]:
                found.append(wire)
        return found

    def attach(layer, x, y):
        key = (layer, x, y)
        for wire in under(layer, x, y):
            wire["points"].add(x if wire["horizontal"] else y)
            network.node(key)
        return key

    # Wires of one layer that overlap join where they meet
    for layer, items in by_layer.items():
        for wire in items:
            for end in (wire["low"], wire["high"]):
                x, y = (end, wire["across"]) if wire["horizontal"] else (wire["across"], end)
                for other in under(layer, x, y):
                    if other is not wire:
                        attach(layer, x, y)
                        wire["points"].add(end)
        for wire in (w for w in items if not w["horizontal"]):
            low, high = wire["low"] // bucket, wire["high"] // bucket
            column = wire["across"] // bucket
            seen = set()
            for by in range(low, high + 1):
                for other in grid.get((layer, column, by), ()):
                    if other["horizontal"] and id(other) not in seen \
                            and other["low"] <= wire["across"] <= other["high"] \
                            and wire["low"] <= other["across"] <= wire["high"]:
                        seen.add(id(other))
                        attach(layer, wire["across"], other["across"])

    # Vias; a V6 stack that lands on no wire of the top stands on a partition pin
    stack_points = []
    macro_points = defaultdict(list)
    chained = {(x, y) for n, name, (x, y) in via_points if n == net and vias[name][0] == "M3"}
    for _, name, (x, y) in (v for v in via_points if v[0] == net):
        bottom, cut, top, cuts = vias[name]
        if bottom == "M1":
            continue
        if cut not in ohms:
            raise InputError("no resistance for %s" % cut)
        lower = attach(bottom, x, y)
        upper = attach(top, x, y)
        network.resistor(lower, upper, ohms[cut] / cuts)
        if bottom == "M6" and not under("M6", x, y):
            owner = [p for p in partitions if p[1] <= x <= p[1] + p[4] and p[2] <= y <= p[2] + p[5]]
            if len(owner) != 1:
                raise InputError("%s stack at (%.3f, %.3f) lands on no wire and in no partition"
                                 % (net, x * scale, y * scale))
            stack_points.append((owner[0], lower))
        if bottom == "M4" and (x, y) not in chained:
            macro_points[(x, y)].append(lower)

    # Wire segments between the points on each wire
    for items in by_layer.values():
        for wire in items:
            points = sorted(wire["points"])
            for a, b in zip(points, points[1:]):
                ka = (wire["layer"], a, wire["across"]) if wire["horizontal"] else (wire["layer"], wire["across"], a)
                kb = (wire["layer"], b, wire["across"]) if wire["horizontal"] else (wire["layer"], wire["across"], b)
                network.resistor(ka, kb, (b - a) / wire["conductance"])
    return network, rails, stack_points, macro_points, partitions


def rail_loads(rails, components, sizes, watts, volts, units, net):
    """Cell currents, each split between the two points of its rail that it lies between."""
    loads = defaultdict(float)
    by_y = defaultdict(list)
    for wire in rails:
        by_y[wire["across"]].append(wire)
    missing = 0.0
    for name, master, x, y, orient in components:
        if name not in watts or master not in sizes:
            continue
        width, height = (round(v * units) for v in sizes[master])
        if height > 2 * 270 * units // 1000:
            continue
        centre = x + width // 2
        placed = False
        for edge in (y, y + height):
            for wire in by_y.get(edge, ()):
                if wire["low"] <= centre <= wire["high"]:
                    points = sorted(wire["points"])
                    if not points:
                        raise InputError("%s rail at y %.3f has no via" % (net, edge / units))
                    amperes = watts[name] / volts
                    position = np.searchsorted(points, centre)
                    if position == 0 or position == len(points):
                        point = points[min(position, len(points) - 1)]
                        loads[("M2", point, edge)] += amperes
                    else:
                        a, b = points[position - 1], points[position]
                        share = (centre - a) / (b - a)
                        loads[("M2", a, edge)] += amperes * (1 - share)
                        loads[("M2", b, edge)] += amperes * share
                    placed = True
                    break
            if placed:
                break
        if not placed:
            missing += watts[name]
    return loads, missing


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def local_point(partition, x, y):
    """A top point in the partition's own frame (N and FS only)."""
    name, ox, oy, orient, width, height = partition
    if orient == "N":
        return x - ox, y - oy
    if orient == "FS":
        return x - ox, oy + height - y
    raise InputError("%s placed %s: only N and FS are read" % (name, orient))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the sizes of every master")
    parser.add_argument("--top-run", required=True, help="the top's sign-off drop folder (NET.tcl)")
    parser.add_argument("--block-run", required=True, help="the partition's sign-off drop folder")
    parser.add_argument("--block-master", default="attn_segment")
    parser.add_argument("--top-limits", required=True, help="the top's locked limits (ir_drop_pct)")
    parser.add_argument("--block-limits", required=True, help="the partition's locked limits (ir_drop_pct)")
    parser.add_argument("--load-factor", type=float, default=1.25, help="power factor of the specification's 3%% limit")
    parser.add_argument("--block-scale", type=float, default=1.0, help="scales the partitions' current (test input)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--csv", help="write every stack's drop here")
    arguments = parser.parse_args()

    top_share = tomllib.loads(Path(arguments.top_limits).read_text())["limits"]["ir_drop_pct"]
    block_share = tomllib.loads(Path(arguments.block_limits).read_text())["limits"]["ir_drop_pct"]
    total_limit = (top_share + block_share) * arguments.load_factor

    units, vias, components, wires, via_points = read_def(arguments.def_file)
    sizes = read_sizes(arguments.lef)
    rows = []
    failed = False
    for net in arguments.nets:
        volts, watts, ohms, bumps = read_run(arguments.top_run, net)
        block_volts, block_watts, _, block_sources = read_run(arguments.block_run, net)
        block_drop = read_run_drop(arguments.block_run, net)
        shares = source_shares(arguments.block_run, net, block_sources)
        block_amperes = sum(block_watts.values()) / block_volts
        if abs(sum(shares) - block_amperes) > 0.02 * block_amperes:
            raise InputError("%s: the partition's source currents sum to %.3f mA, its cells draw %.3f mA"
                             % (net, sum(shares) * 1e3, block_amperes * 1e3))
        def source_of(x, y):
            found = [index for index, (_, (x0, y0, x1, y1)) in enumerate(block_sources)
                     if x0 <= x <= x1 and y0 <= y <= y1]
            return found[0] if len(found) == 1 else None

        network, rails, stack_points, macro_points, partitions = build(
            net, units, vias, components, wires, via_points, ohms, sizes, arguments.block_master)

        # Loads: cells on their rails, macros over their own vias, partitions at their stacks
        loads, missing = rail_loads(rails, components, sizes, watts, volts, units, net)
        macro_watts = 0.0
        for name, master, x, y, orient in components:
            if master == arguments.block_master or name not in watts or master not in sizes:
                continue
            width, height = (round(v * units) for v in sizes[master])
            if height <= 2 * 270 * units // 1000:
                continue
            points = [key for (px, py), keys in macro_points.items()
                      if x <= px <= x + width and y <= py <= y + height for key in keys]
            if not points:
                raise InputError("%s: macro %s has no %s via" % (net, name, net))
            for key in points:
                loads[key] += watts[name] / volts / len(points)
            macro_watts += watts[name]
        if missing > 0.001 * sum(watts.values()):
            raise InputError("%s: %.3f mW of cells found no rail" % (net, missing * 1e3))

        stacks = defaultdict(list)
        for partition, key in stack_points:
            index = source_of(*local_point(partition, key[1], key[2]))
            if index is None:
                raise InputError("%s: stack of %s at (%.3f, %.3f) is no source point of the partition"
                                 % (net, partition[0], key[1] / units, key[2] / units))
            stacks[partition[0]].append((key, index))
        for partition in partitions:
            name = partition[0]
            if name not in watts:
                raise InputError("%s: no power for %s in the top's run" % (net, name))
            if len(stacks[name]) != len(block_sources):
                raise InputError("%s: %s has %d stacks for %d source points"
                                 % (net, name, len(stacks[name]), len(block_sources)))
            amperes = watts[name] / volts * arguments.block_scale
            for key, index in stacks[name]:
                loads[key] += amperes * shares[index] / sum(shares)

        fixed = []
        for layer, (x0, y0, x1, y1) in bumps:
            centre = ((x0 + x1) // 2, (y0 + y1) // 2)
            key = (layer, *centre)
            if key not in network.index:
                raise InputError("%s: bump at (%.3f, %.3f) is on no node of the grid" % (net, *(c / units for c in centre)))
            fixed.append(key)

        drop = network.solve(loads, fixed)
        drawn = sum(loads.values())
        expected = (sum(watts.values()) + sum(watts[p[0]] for p in partitions) * (arguments.block_scale - 1)) / volts
        if abs(drawn - expected) > 0.002 * expected + 1e-9:
            raise InputError("%s: loads of %.3f mA placed, %.3f mA expected" % (net, drawn * 1e3, expected * 1e3))

        worst = {}
        for name, points in stacks.items():
            value, key = max((drop[network.index[key]], key) for key, _ in points)
            worst[name] = (value, key)
            if arguments.csv:
                rows.extend((net, name, key[1] / units, key[2] / units, drop[network.index[key]]) for key, _ in points)
        name, (stack_volts, key) = max(worst.items(), key=lambda item: item[1][0])
        block_volts_scaled = block_drop * max(watts[p[0]] for p in partitions) / (sum(block_watts.values())) \
            * arguments.block_scale
        stack_pct = 100 * stack_volts / volts
        block_pct = 100 * block_volts_scaled / volts
        factor = arguments.load_factor
        print("%s: %d stacks in %d partitions, %.2f mA drawn (spine cells and macros %.2f mA), %d nodes"
              % (net, sum(len(p) for p in stacks.values()), len(stacks), drawn * 1e3,
                 (drawn - sum(watts[p[0]] for p in partitions) * arguments.block_scale / volts) * 1e3,
                 len(network.index)))
        for partition in sorted(worst):
            print("  %-6s worst stack %6.3f mV at (%.3f, %.3f)" % (partition, worst[partition][0] * 1e3,
                                                                    worst[partition][1][1] / units,
                                                                    worst[partition][1][2] / units))
        print("  stack drop            %6.3f mV  %5.3f%%   x%.2f %5.3f%%  (limit %.1f%%)"
              % (stack_volts * 1e3, stack_pct, factor, stack_pct * factor, top_share))
        print("  partition's own drop  %6.3f mV  %5.3f%%   x%.2f %5.3f%%" % (block_volts_scaled * 1e3, block_pct,
                                                                          factor, block_pct * factor))
        print("  sum                   %6.3f mV  %5.3f%%   x%.2f %5.3f%%  (limit %.1f%%)"
              % ((stack_volts + block_volts_scaled) * 1e3, stack_pct + block_pct, factor,
                 (stack_pct + block_pct) * factor, total_limit))
        if stack_pct * factor > top_share:
            print("FAIL %s: stack drop %.3f%% at %.2fx power is above the top's %.1f%%"
                  % (net, stack_pct * factor, factor, top_share))
            failed = True
        if (stack_pct + block_pct) * factor > total_limit:
            print("FAIL %s: stack and partition drop %.3f%% at %.2fx power is above %.1f%%"
                  % (net, (stack_pct + block_pct) * factor, factor, total_limit))
            failed = True

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["net", "partition", "x", "y", "drop_v"])
            writer.writerows(rows)
    print("stack drop: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError, KeyError, ValueError, AttributeError) as error:
        print("stack drop: ERROR %s" % error)
        sys.exit(2)
