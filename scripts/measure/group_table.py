#!/usr/bin/env python3
# =============================================================================
# group_table.py : reStructuredText tables from make power-groups
# =============================================================================
# Prints the tables of the physical design document's section 15 from the
# CSV files that power_by_group.py writes:
#
#   group_table.py kinds --groups full=F.csv idle=I.csv one=O.csv
#       power by kind of cell, each level and window
#   group_table.py groups --groups F.csv --level partitions --rows 20
#       the largest register groups of one level in one window
#   group_table.py compare --groups before=B.csv after=A.csv --level partitions --rows 12
#       the groups whose power changed most between two runs
#   group_table.py gates --gates G.csv --level partitions
#       clock gates by the duty of their enable

import argparse
import csv
import sys

POWER = ["flop_internal_mw", "flop_switching_mw", "gate_mw", "tree_mw", "logic_mw"]
KIND_NAMES = ["Flops, clock and internal", "Flops, output switching", "Clock gates", "Tree below and above gates",
              "Logic"]


def fail(message):
    print("FAIL group table: %s" % message)
    sys.exit(1)


def read(path):
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        fail("cannot read %s (%s)" % (path, error))
    if not rows or any(field not in rows[0] for field in ["level", "group", "bits", "gates", "duty"] + POWER):
        fail("%s is not a power-groups table" % path)
    return rows


def named(entries):
    result = []
    for entry in entries:
        name, _, path = entry.partition("=")
        if not path:
            fail("give NAME=PATH, not %r" % entry)
        result.append((name, read(path)))
    return result


def table(header, rows, title):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    print(".. table:: %s\n" % title)
    print("   " + rule)
    print("   " + line(header))
    print("   " + rule)
    for row in rows:
        print("   " + line(row))
    print("   " + rule)
    print()


def total(rows, level, field):
    return sum(float(row[field]) for row in rows if row["level"] == level)


def kinds(arguments):
    runs = named(arguments.groups)
    header = ["Kind"] + ["%s %s" % (level, name) for level in ("Partitions", "Top") for name, _ in runs]
    body = []
    for field, label in zip(POWER + ["total_mw"], KIND_NAMES + ["All standard cells"]):
        body.append([label] + ["%.2f" % total(rows, level, field) for level in ("partitions", "top")
                               for _, rows in runs])
    table(header, body, arguments.title or "Power by kind of cell (mW)")


def groups(arguments):
    (_, rows), = named(["run=" + arguments.groups[0]])
    rows = [row for row in rows if row["level"] == arguments.level and int(row["bits"]) > 0]
    rows.sort(key=lambda row: -float(row["total_mw"]))
    header = ["Group", "Bits", "Gates", "Duty", "Flops", "Gates mW", "Tree", "Logic", "Total"]
    body = [[row["group"], row["bits"], row["gates"], row["duty"],
             "%.2f" % (float(row["flop_internal_mw"]) + float(row["flop_switching_mw"])),
             "%.2f" % float(row["gate_mw"]), "%.2f" % float(row["tree_mw"]), "%.2f" % float(row["logic_mw"]),
             "%.2f" % float(row["total_mw"])] for row in rows[:arguments.rows]]
    table(header, body, arguments.title or "Largest register groups, %s (mW)" % arguments.level)


def compare(arguments):
    (before_name, before), (after_name, after) = named(arguments.groups)
    pick = lambda rows: {row["group"]: row for row in rows if row["level"] == arguments.level}
    before, after = pick(before), pick(after)
    value = lambda rows, group: float(rows[group]["total_mw"]) if group in rows else 0.0
    names = sorted(set(before) | set(after), key=lambda group: -abs(value(after, group) - value(before, group)))
    header = ["Group", "Gates %s" % before_name, "Gates %s" % after_name, "Duty %s" % before_name,
              "Duty %s" % after_name, "mW %s" % before_name, "mW %s" % after_name, "Change"]
    body = []
    for group in names[:arguments.rows]:
        cells = [group]
        for rows in (before, after):
            cells.append(rows[group]["gates"] if group in rows else "-")
        for rows in (before, after):
            cells.append(rows[group]["duty"] if group in rows else "-")
        cells += ["%.3f" % value(before, group), "%.3f" % value(after, group),
                  "%+.3f" % (value(after, group) - value(before, group))]
        body.append(cells)
    body.append(["All groups", "", "", "", "", "%.3f" % sum(value(before, g) for g in before),
                 "%.3f" % sum(value(after, g) for g in after),
                 "%+.3f" % (sum(value(after, g) for g in after) - sum(value(before, g) for g in before))])
    table(header, body, arguments.title or "Change by register group, %s (mW)" % arguments.level)


def gates(arguments):
    try:
        rows = [row for row in csv.DictReader(open(arguments.gates[0])) if row["level"] == arguments.level]
    except (OSError, KeyError) as error:
        fail("cannot read %s (%s)" % (arguments.gates[0], error))
    if not rows:
        fail("no gates of level %s in %s" % (arguments.level, arguments.gates[0]))
    bands = [(0.0, 0.1), (0.1, 0.5), (0.5, 0.9), (0.9, 1.01)]
    header = ["Enable duty", "Gates", "Bits", "Bits a gate", "Gate mW"]
    body = []
    for low, high in bands:
        band = [row for row in rows if low <= float(row["duty"]) < high]
        bits = sum(int(row["bits"]) for row in band)
        body.append(["%.1f to %.1f" % (low, min(high, 1.0)), len(band), bits,
                     "%.1f" % (bits / len(band)) if band else "-", "%.2f" % sum(float(row["gate_mw"]) for row in band)])
    bits = sum(int(row["bits"]) for row in rows)
    body.append(["All", len(rows), bits, "%.1f" % (bits / len(rows)), "%.2f" % sum(float(row["gate_mw"]) for row in rows)])
    table(header, body, arguments.title or "Clock gates by enable duty, %s" % arguments.level)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("what", choices=["kinds", "groups", "compare", "gates"])
    parser.add_argument("--groups", nargs="+", default=[])
    parser.add_argument("--gates", nargs=1, default=[])
    parser.add_argument("--level", default="partitions")
    parser.add_argument("--rows", type=int, default=20)
    parser.add_argument("--title")
    arguments = parser.parse_args()
    {"kinds": kinds, "groups": groups, "compare": compare, "gates": gates}[arguments.what](arguments)


if __name__ == "__main__":
    main()
