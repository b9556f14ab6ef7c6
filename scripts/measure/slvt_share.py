#!/usr/bin/env python3
# =============================================================================
# slvt_share.py : share of SLVT cells among standard-cell instances
# =============================================================================

import argparse
import re
import sys

import netlist

# Taps, fill and decap carry no logic, and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def count(modules, name, suffix, macros):
    """(SLVT, all) standard-cell instances of a module, alone and with the blocks it holds."""
    own = [0, 0]
    every = [0, 0]
    for instance in modules[name].instances:
        if instance.cell in modules:
            block = count(modules, instance.cell, suffix, macros)[1]
            every[0] += block[0]
            every[1] += block[1]
        elif instance.cell not in macros and not PHYSICAL.match(instance.cell):
            slvt = instance.cell.endswith(suffix)
            for tally in (own, every):
                tally[0] += slvt
                tally[1] += 1
    return own, every


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT instances, per level and for the whole design.")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--suffix", default="_SL", help="cell name ending of the SLVT flavour")
    parser.add_argument("--macros", nargs="*", default=[], help="macro cells, left out")
    parser.add_argument("--bar", type=float, default=25.0, help="largest SLVT share of the whole design, percent")
    arguments = parser.parse_args()

    label = "SLVT share %s" % arguments.top
    try:
        modules = netlist.read(arguments.netlist)
        top = modules[arguments.top]
    except (KeyError, ValueError, OSError) as error:
        print("FAIL %s: cannot read the netlist (%s)" % (label, error))
        return 1

    levels = [arguments.top] + sorted({instance.cell for instance in top.instances if instance.cell in modules})
    print("%-22s %8s %9s %8s" % ("level", "SLVT", "instances", "share"))
    for level in levels:
        own, every = count(modules, level, arguments.suffix, arguments.macros)
        print("%-22s %8d %9d %7.2f%%" % (level, own[0], own[1], 100.0 * own[0] / max(own[1], 1)))
    slvt, total = count(modules, arguments.top, arguments.suffix, arguments.macros)[1]
    percent = 100.0 * slvt / total if total else 100.0
    print("%-22s %8d %9d %7.2f%%" % ("whole " + arguments.top, slvt, total, percent))
    if total == 0:
        print("FAIL %s: no standard cells found" % label)
        return 1
    verdict = "PASS" if percent <= arguments.bar else "FAIL"
    print("%s %s: %.2f%% of %d instances are SLVT (bar %.0f%%)" % (verdict, label, percent, total, arguments.bar))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
