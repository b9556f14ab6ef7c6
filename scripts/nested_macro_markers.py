#!/usr/bin/env python3
# =============================================================================
# nested_macro_markers.py : place the top's M4 tip-to-tip markers on macro pins
# =============================================================================
"""Hold each marker of the given rules in sign-off's violations list to one
place: a track inside a memory macro that one of its M4 signal pins and its
own M4 supply rail share, where the router's wire ends flush with the pin
and the grid's via pads sit on the rail. The gap is the macro abstract's own
(its LEF puts the rail 24 nm beyond the pin), and the partition's run leaves
such markers out; inside a hardened partition, where the macro's pins are
not drawn, the top's run counts them against the via pads. Any marker
elsewhere is a miss.

Exit 0 when every marker of the rules is placed, 1 on a miss, 2 when an input
can't be read or holds no marker of the rules at all."""

import argparse
import re
import sys
from pathlib import Path

EPS = 0.0015  # um, a DEF unit and a half


class Unreadable(Exception):
    pass


def read_lef_macro(path, name):
    """Size and M4 shapes of a macro: (width, height, signal rects, supply rects)."""
    text = Path(path).read_text()
    match = re.search(rf"MACRO {re.escape(name)}\b(.*?)END {re.escape(name)}\b", text, re.S)
    if not match:
        raise Unreadable(f"no macro {name} in {path}")
    body = match.group(1)
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
    signal, supply = [], []
    for pin in re.finditer(r"PIN (\S+)(.*?)END \1\b", body, re.S):
        use = re.search(r"USE (\w+)", pin.group(2))
        layer = None
        for line in pin.group(2).splitlines():
            word = line.split()
            if word[:1] == ["LAYER"]:
                layer = word[1]
            elif word[:1] == ["RECT"] and layer == "M4":
                rect = tuple(float(value) for value in word[1:5])
                (supply if use and use.group(1) in ("POWER", "GROUND") else signal).append(rect)
    if not signal or not supply:
        raise Unreadable(f"macro {name} has no M4 signal or supply pins in {path}")
    return float(size.group(1)), float(size.group(2)), signal, supply


def pin_rail_gaps(signal, supply):
    """Boxes on a track that a signal pin and a supply rail share, from the
    pin to the rail's far end: the wire onto the pin and the grid's via pads
    on the rail are the only metal there."""
    gaps = []
    for sx0, sy0, sx1, sy1 in signal:
        for rx0, ry0, rx1, ry1 in supply:
            if sy0 < ry1 and ry0 < sy1 and (sx1 <= rx0 or rx1 <= sx0):
                gaps.append((min(sx0, rx0), max(sy0, ry0), max(sx1, rx1), min(sy1, ry1)))
    return gaps


def read_def(path, masters):
    """Units, die size and the placed instances of the given masters."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise Unreadable(f"no units or die area in {path}")
    scale = float(units.group(1))
    found = []
    pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    for name, master, x, y, orient in pattern.findall(text):
        if master in masters:
            found.append((name, master, int(x) / scale, int(y) / scale, orient))
    return found


def block_size(path):
    """Width and height of a DEF's die, in um."""
    text = Path(path).read_text()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not die or not units:
        raise Unreadable(f"no die area in {path}")
    scale = float(units.group(1))
    return (int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale


def to_local(x, y, place, width, height):
    """A top point in an instance's own coordinates, for the four orientations in use."""
    _, _, px, py, orient = place
    dx, dy = x - px, y - py
    if orient == "N":
        return dx, dy
    if orient == "FS":  # MX
        return dx, height - dy
    if orient == "FN":  # MY
        return width - dx, dy
    if orient == "S":  # R180
        return width - dx, height - dy
    raise Unreadable(f"orientation {orient} of {place[0]} is not handled")


def local_box(box, place, width, height):
    xs, ys = zip(*(to_local(x, y, place, width, height) for x in box[0::2] for y in box[1::2]))
    return min(xs), min(ys), max(xs), max(ys)


def inside(box, outer):
    return (box[0] >= outer[0] - EPS and box[1] >= outer[1] - EPS
            and box[2] <= outer[2] + EPS and box[3] <= outer[3] + EPS)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--violations", required=True, help="sign-off's drc/violations.txt of the top")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True, help="the hardened partition's routed DEF")
    parser.add_argument("--block", default="attn_segment")
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--macro", default="fakeram_256x64")
    parser.add_argument("--rules", nargs="+", default=["M4.S.2"])
    arguments = parser.parse_args()

    try:
        width, height, signal, supply = read_lef_macro(arguments.macro_lef, arguments.macro)
        gaps = pin_rail_gaps(signal, supply)
        top = read_def(arguments.top_def, {arguments.block, arguments.macro})
        size = block_size(arguments.block_def)
        inner = read_def(arguments.block_def, {arguments.macro})
        markers = []
        for line in Path(arguments.violations).read_text().splitlines():
            word = line.split()
            if not word:
                continue
            if len(word) != 5:
                raise Unreadable(f"unparsed line in {arguments.violations}: {line}")
            if word[0] in arguments.rules:
                markers.append((word[0], tuple(float(value) for value in word[1:])))
    except (OSError, ValueError, AttributeError, Unreadable) as error:
        print(f"nested_macro_markers: can't read the inputs: {error}")
        return 2
    if not markers:
        print(f"nested_macro_markers: no marker of {' '.join(arguments.rules)} in {arguments.violations}")
        return 2
    print(f"{arguments.macro}: {len(gaps)} signal pins share their track with a supply rail")

    # Every macro as (path, placement chain): those of the top, and those in each partition copy.
    macros = []
    for place in top:
        if place[1] == arguments.macro:
            macros.append((place[0], [(place, width, height)]))
        else:
            for macro in inner:
                macros.append((f"{place[0]}/{macro[0]}", [(place, *size), (macro, width, height)]))

    placed, missed = {}, []
    for rule, box in markers:
        where = None
        for name, chain in macros:
            local = box
            for place, w, h in chain:
                local = local_box(local, place, w, h)
            if any(inside(local, gap) for gap in gaps):
                where = name
                break
        if where:
            placed[where] = placed.get(where, 0) + 1
        else:
            missed.append((rule, box))
    for name in sorted(placed):
        print(f"  {placed[name]:4d}  {name}")
    for rule, box in missed:
        print(f"MISS: {rule} at {box} lies in no macro pin-to-rail gap")
    verdict = "FAIL" if missed else "PASS"
    print(f"{verdict} nested macro markers: {len(markers) - len(missed)} of {len(markers)} "
          f"{'/'.join(arguments.rules)} markers lie in a macro's pin-to-rail gap")
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
