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
    if arguments.macro_lef:
        command += ["--macro-lef", arguments.macro_lef]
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


def rail_track_pin(lef):
    """The first M4 signal pin of a macro on the track of one of its M4 supply rails."""
    signal, supply = [], []
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", lef, re.S | re.M):
        body = pin.group(2).split("LAYER M4")[1].split("LAYER")[0] if "LAYER M4" in pin.group(2) else ""
        for box in re.findall(r"RECT ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)", body):
            box = tuple(float(v) for v in box)
            (supply if re.search(r"USE (POWER|GROUND)", pin.group(2)) else signal).append((pin.group(1), box))
    for name, box in signal:
        if any(box[1] < rail[3] and rail[1] < box[3] for _, rail in supply):
            return name, box
    sys.exit("no M4 signal pin of the macro shares a track with its rails")


def via_beside_pin(text, lef):
    """A technology via on a supply net, centred 40 nm past the end of a
    memory macro's signal pin on a rail's track, so that its M4 shape of any
    width begins nearer to the pin than the M4 spacing."""
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width = float(re.search(r"\bSIZE ([\d.]+) BY", lef).group(1))
    master = re.search(r"^MACRO (\S+)", lef, re.M).group(1)
    macro = re.search(rf"^\s*- (\S+) {master} \+ FIXED \( (-?\d+) (-?\d+) \) (N|FN) ;", text, re.M)
    if not macro:
        sys.exit(f"no {master} placed N or FN")
    pin, box = rail_track_pin(lef)
    x, y = int(macro.group(2)) / units, int(macro.group(3)) / units
    if macro.group(4) == "N":
        centre = x + box[2] + 0.040
    else:
        centre = x + width - box[2] - 0.040
    via = f"      NEW M4 0 + SHAPE STRIPE ( {round(centre * units)} {round((y + (box[1] + box[3]) / 2) * units)} ) VIA45\n"
    wire = re.compile(r"^\s*- \S+ .*?\+ USE (?:POWER|GROUND)\s*\+ ROUTED [^\n]*\n", re.M | re.S).search(
        text, text.index("\nSPECIALNETS"))
    name = macro.group(1).replace("\\", "")
    return text[:wire.end()] + via + text[wire.end():], f"pin {pin} of {name} "


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins")
    parser.add_argument("--chains")
    parser.add_argument("--grid", action="store_true", help="the top's grid check")
    parser.add_argument("--macro-lef", help="add the supply vias beside this macro's pins")
    arguments = parser.parse_args()

    text = arguments.def_file.read_text()
    folder = arguments.def_file.parent / "bad_floorplans"
    folder.mkdir(exist_ok=True)
    cases = [("design", arguments.def_file, 0, None)]
    faults = (("M7 landing 10 um long", long_landing),) if arguments.grid else (
        ("macro turned", turned_macro), ("pin on the north edge", moved_pin))
    for name, fault in faults:
        path = folder / (name.replace(" ", "_") + ".def")
        path.write_text(fault(text))
        cases.append((name, path, 1, None))
    if arguments.macro_lef:
        bad, miss = via_beside_pin(text, Path(arguments.macro_lef).read_text())
        path = folder / "supply_via_beside_macro_pin.def"
        path.write_text(bad)
        cases.append(("supply via beside a macro pin", path, 1, miss))

    passed = failed = 0
    for name, path, expected, miss in cases:
        code, lines = run(arguments, path)
        good = code == expected and (miss is None or any(line.startswith("MISS:") and miss in line for line in lines))
        passed += good
        failed += not good
        print(f"{'ok  ' if good else 'BAD '} {name}: exit {code}, expected {expected}")
        for line in lines:
            print(f"       {line}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
