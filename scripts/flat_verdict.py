#!/usr/bin/env python3
# =============================================================================
# flat_verdict.py : verdict on the flat timing summaries
# =============================================================================
"""Fail when any flat setup or hold WNS is below zero.

Each summary must give setup and hold for SS and FF, and the worst hold
inside the partitions and at the top for both corners. A missing file,
corner or line, or a line that is not understood, fails as well.

    flat_verdict.py SUMMARY [SUMMARY ...]
"""

import re
import sys

CORNERS = ("ss", "ff")
NUMBER = r"(-?\d+(?:\.\d+)?)"

TITLE = re.compile(r"^flat (\w+): (\d+) partitions from their routed netlist and parasitics$")
SLACKS = re.compile(rf"^(\w+)\s+setup WNS\s+{NUMBER} ps\s+TNS\s+{NUMBER} ps\s+hold WNS\s+{NUMBER} ps\s+TNS\s+{NUMBER} ps$")
LEVELS = re.compile(rf"^(\w+)\s+hold WNS inside partitions\s+{NUMBER} ps\s+at the top\s+{NUMBER} ps$")


def read_summary(path):
    """Slacks of one summary by corner, and the problems found reading it."""
    problems = []
    try:
        lines = [line.rstrip() for line in open(path, encoding="utf-8")]
    except OSError as error:
        return None, {}, [f"{path}: {error.strerror}"]

    mode = None
    slacks = {}
    levels = {}
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        if match := TITLE.match(line):
            if mode is not None:
                problems.append(f"{path}:{number}: second title line")
            mode = match.group(1)
            if int(match.group(2)) != 4:
                problems.append(f"{path}:{number}: {match.group(2)} partitions read, not 4")
        elif match := SLACKS.match(line):
            corner = match.group(1)
            if corner in slacks:
                problems.append(f"{path}:{number}: corner {corner} given twice")
            slacks[corner] = {"setup": float(match.group(2)), "hold": float(match.group(4))}
        elif match := LEVELS.match(line):
            corner = match.group(1)
            if corner in levels:
                problems.append(f"{path}:{number}: corner {corner} given twice")
            levels[corner] = {"hold inside partitions": float(match.group(2)),
                              "hold at the top": float(match.group(3))}
        else:
            problems.append(f"{path}:{number}: line not understood: {line.strip()}")

    if mode is None:
        problems.append(f"{path}: no title line")
    for corner in CORNERS:
        if corner not in slacks:
            problems.append(f"{path}: no setup and hold line for {corner}")
        if corner not in levels:
            problems.append(f"{path}: no hold line by level for {corner}")
    for corner in set(slacks) | set(levels):
        if corner not in CORNERS:
            problems.append(f"{path}: unknown corner {corner}")

    result = {}
    for corner in CORNERS:
        result[corner] = {**slacks.get(corner, {}), **levels.get(corner, {})}
    return mode, result, problems


def main(paths):
    if not paths:
        print("FAIL flat timing: no summary given")
        return 2
    problems = []
    misses = []
    modes = []
    for path in paths:
        mode, corners, found = read_summary(path)
        problems += found
        if mode is None:
            continue
        if mode in modes:
            problems.append(f"{path}: mode {mode} given twice")
        modes.append(mode)
        for corner, figures in corners.items():
            for name, slack in figures.items():
                state = "met" if slack >= 0 else "MISSED"
                print(f"flat {mode:5s} {corner}  {name:22s} {slack:8.1f} ps  {state}")
                if slack < 0:
                    misses.append(f"{mode} {corner} {name} {slack:.1f} ps")
    for problem in problems:
        print(f"FAIL flat timing: {problem}")
    if problems:
        return 2
    if misses:
        print("FAIL flat timing: negative slack: " + ", ".join(misses))
        return 1
    print(f"PASS flat timing: setup and hold met at SS and FF in {', '.join(modes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
