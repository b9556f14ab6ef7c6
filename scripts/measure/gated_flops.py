#!/usr/bin/env python3
# =============================================================================
# gated_flops.py : share of flops behind an integrated clock gate
# =============================================================================

import argparse
import sys

import netlist
import simulate


def clock_sources(modules, library, name, known=None):
    """Flop counts by what drives their clock: 'gate', 'logic' or an input port.

    The first count holds the module's own flops, the second adds those of
    the blocks it holds, each block's ungated flops traced on from its pin.
    """
    known = {} if known is None else known
    if name in known:
        return known[name]
    module = modules[name]
    outputs = lambda cell: (library[cell].outputs if cell in library
                            else [p for p, (d, _) in modules[cell].ports.items() if d == "output"])
    links = netlist.Connections(module, outputs)
    inputs = {bit for direction, bits in module.ports.values() if direction == "input" for bit in bits}
    counts = {}
    own = {}
    stopped = {}

    def source(net):
        for _ in range(256):
            net = links.resolve(net)
            if net in inputs:
                return net
            if net not in links.driver:
                return "undriven"
            instance, _ = links.driver[net]
            model = library.get(instance.cell)
            if model is not None and model.clock_gate:
                return "gate"
            if model is None or not model.passes():
                stopped[instance.cell] = stopped.get(instance.cell, 0) + 1
                return "logic"
            net = instance.pins[model.passes()[0]]
        return "undriven"

    for instance in module.instances:
        model = library.get(instance.cell)
        if model is not None and model.sequential:
            key = source(instance.pins.get("CLK", "1'b0"))
            own[key] = own.get(key, 0) + 1
            counts[key] = counts.get(key, 0) + 1
        elif instance.cell in modules:
            for pin, count in clock_sources(modules, library, instance.cell, known)[1].items():
                key = pin if pin in ("gate", "logic", "undriven") else source(instance.pins.get(pin, "1'b0"))
                counts[key] = counts.get(key, 0) + count
    known[name] = (own, counts, stopped)
    return known[name]


def share(counts):
    total = sum(counts.values())
    return counts.get("gate", 0), total, 100.0 * counts.get("gate", 0) / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="Count flops behind an integrated clock gate, at any depth.")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--bar", type=float, default=95.0, help="least gated share of the whole design, percent")
    arguments = parser.parse_args()

    label = "clock-gated flops %s" % arguments.top
    try:
        modules, library = simulate.load(arguments.netlist, arguments.models)
        levels = [arguments.top] + sorted({instance.cell for instance in modules[arguments.top].instances
                                            if instance.cell in modules})
        print("%-22s %8s %8s %8s  %s" % ("level", "gated", "flops", "share", "ungated by clock source"))
        rows = []
        for level in levels:
            own, every, stopped = clock_sources(modules, library, level)
            rows.append((level, own, stopped))
            if level == arguments.top:
                whole = every
        rows.append(("whole " + arguments.top, whole, {}))
        for title, counts, stopped in rows:
            gated, total, percent = share(counts)
            others = ", ".join("%s %d" % (key, count) for key, count in sorted(counts.items()) if key != "gate")
            print("%-22s %8d %8d %7.2f%%  %s" % (title, gated, total, percent, others or "-"))
            for cell, count in sorted(stopped.items()):
                print("  note: %d clock paths of %s end at a %s" % (count, title, cell))
    except (KeyError, ValueError, OSError) as error:
        print("FAIL %s: cannot read the netlist (%s)" % (label, error))
        return 1

    gated, total, percent = share(whole)
    if total == 0:
        print("FAIL %s: no flops found" % label)
        return 1
    verdict = "PASS" if percent >= arguments.bar else "FAIL"
    print("%s %s: %.2f%% of %d flops gated (bar %.0f%%)" % (verdict, label, percent, total, arguments.bar))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
