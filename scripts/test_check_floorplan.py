#!/usr/bin/env python3
# =============================================================================
# test_check_floorplan.py : the floorplan check must fail on bad layouts
# =============================================================================
"""The floorplan check on a placed DEF and on faulty copies of it, or with
--grid on a top's DEF and a copy with one M7 landing drawn as a strap."""

import argparse
import re
import subprocess
import sys
from pathlib import Path


def run(arguments, def_file):
    command = [sys.executable, "scripts/check_floorplan.py", "--def", str(def_file), "--config", arguments.config]
    if arguments.grid:
        command.append("--grid")
    else:
        command += ["--pins", arguments.pins, "--chains", arguments.chains]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()


def turned_macro(text):
    match = re.search(r"^(\s*- \S+ fakeram_256x64 \+ FIXED \( -?\d+ -?\d+ \) )(FN|N)( ;)", text, re.M)
    return text[:match.start(2)] + ("N" if match.group(2) == "FN" else "FN") + text[match.end(2):]


def moved_pin(text):
    height = re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( -?\d+ (-?\d+) \)", text).group(1)
    pins = text.index("\nPINS")
    match = re.compile(r"(- query_data\[5\] .*?\+ (?:PLACED|FIXED) \( -?\d+ )(-?\d+)( \) )(\w+)", re.S).search(text, pins)
    return text[:match.start(2)] + height + text[match.end(2):match.start(4)] + "S" + text[match.end(4):]


def long_landing(text):
    """One M7 landing of a supply net stretched to 10 um."""
    match = re.search(r"(NEW M7 \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( -?\d+ )(-?\d+)( \))", text)
    return text[:match.start(4)] + str(int(match.group(3)) + 10000) + text[match.end(4):]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins")
    parser.add_argument("--chains")
    parser.add_argument("--grid", action="store_true", help="the top's grid check")
    arguments = parser.parse_args()

    text = arguments.def_file.read_text()
    folder = arguments.def_file.parent / "bad_floorplans"
    folder.mkdir(exist_ok=True)
    cases = [("design", arguments.def_file, 0)]
    faults = (("M7 landing 10 um long", long_landing),) if arguments.grid else (
        ("macro turned", turned_macro), ("pin on the north edge", moved_pin))
    for name, fault in faults:
        path = folder / (name.replace(" ", "_") + ".def")
        path.write_text(fault(text))
        cases.append((name, path, 1))

    passed = failed = 0
    for name, path, expected in cases:
        code, lines = run(arguments, path)
        good = code == expected
        passed += good
        failed += not good
        print(f"{'ok  ' if good else 'BAD '} {name}: exit {code}, expected {expected}")
        for line in lines:
            print(f"       {line}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
