#!/usr/bin/env python3
# =============================================================================
# outline.py : partition outline from a synthesized netlist's cell report
# =============================================================================
"""Derive the partition's width and height from its synthesized cells.

The placed cell area is taken as the scan netlist's area times the growth to
routing, plus hold buffers at the macro inputs, taps and the macros. The core
is sized for the target utilization as a 3:2 rectangle, with the width a
multiple of 1.728 um and the height of 8.64 um.

With --routed, the area is instead read from the routed partition's timing
summary (cells, taps and macros as placed), and the outline is the one whose
utilization and aspect lie furthest inside their bands (54% +- 1 point, 3:2
+- 1%), the worse of the two deciding. Its width is a multiple of 1.728 um
and its height a whole number of rows: a mirrored copy is put on the top's
tracks by its origin, which the top's floorplan computes.
"""

import argparse
import math
import re
from pathlib import Path

SCAN_AREA_GAIN = {"DFFHQNx1": 0.3645 - 0.2916, "DFFHQNx2": 0.37908 - 0.30618, "DFFHQNx3": 0.39366 - 0.32076}
MACRO = {"name": "fakeram_256x64", "width": 16.72, "height": 42.0, "inputs": 74}
BUFFER_AREA = 0.0729
TAP_AREA = 0.02916
WIDTH_STEP = 1.728
HEIGHT_STEP = 8.64
ROW_HEIGHT = 0.27
UTILIZATION_BAND = 0.01
ASPECT_BAND = 0.015


def read_cells(report):
    cells = {}
    for line in Path(report).read_text().splitlines():
        match = re.match(r"\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$", line)
        if match:
            count, area, name = match.groups()
            if "ASAP7" in name or name == MACRO["name"]:
                cells[name] = (int(count), float(area))
    return cells


def routed_outline(arguments):
    """Outline for the target utilization from the routed cells' area, taps included."""
    text = Path(arguments.report).read_text()
    match = re.search(r"utilization ([\d.]+)% \(([\d.]+) of ([\d.]+) um2\)", text)
    if not match:
        raise SystemExit(f"FAIL outline: no utilization line with areas in {arguments.report}")
    used = float(match.group(2))
    core = used / arguments.utilization
    height = math.sqrt(core / 1.5)
    best = None
    for rows in range(math.floor(0.9 * height / ROW_HEIGHT), math.ceil(1.1 * height / ROW_HEIGHT)):
        tall = round(rows * ROW_HEIGHT, 3)
        for columns in range(max(1, math.floor(1.4 * tall / WIDTH_STEP)), math.ceil(1.6 * tall / WIDTH_STEP)):
            wide = round(columns * WIDTH_STEP, 3)
            if arguments.max_area and wide * tall > arguments.max_area:
                continue
            utilization = used / (wide * (tall - arguments.core_margin))
            # Each target counts against its band, and the worse of the two decides.
            score = max(abs(utilization - arguments.utilization) / UTILIZATION_BAND,
                        abs(wide / tall - 1.5) / ASPECT_BAND)
            if best is None or score < best[0]:
                best = (score, wide, tall, utilization)
    if best is None or best[0] > 1:
        raise SystemExit("FAIL outline: no outline lies inside both bands")
    _, width, height, utilization = best
    print(f"routed cells       {used:10.1f} um2 at {match.group(1)}% of {float(match.group(3)):.1f} um2")
    print(f"outline            {width:.3f} x {height:.3f} um ({width / height:.4f}:1, {width * height:.1f} um2), "
          f"utilization {100 * utilization:.2f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="cell report of the synthesis, or with --routed the routed timing summary")
    parser.add_argument("--routed", action="store_true", help="size from the routed area in the timing summary")
    parser.add_argument("--core-margin", type=float, default=0.81, help="rows kept off the south and north edges, um")
    parser.add_argument("--growth", type=float, default=1.15)
    parser.add_argument("--hold-buffers", type=int, default=5, help="buffers per macro input")
    parser.add_argument("--utilization", type=float, default=0.54)
    parser.add_argument("--max-area", type=float, default=0.0, help="largest die area, um2 (0: none)")
    parser.add_argument("--tap-pitch", type=float, default=25.0)
    arguments = parser.parse_args()

    if arguments.routed:
        routed_outline(arguments)
        return
    cells = read_cells(arguments.report)
    macros = sum(count for name, (count, _) in cells.items() if name == MACRO["name"])
    macro_area = macros * MACRO["width"] * MACRO["height"]
    logic_area = sum(area for name, (_, area) in cells.items() if name != MACRO["name"])
    scan_area = logic_area + sum(count * SCAN_AREA_GAIN[kind]
                                 for name, (count, _) in cells.items()
                                 for kind in SCAN_AREA_GAIN if name.startswith(kind + "_"))
    hold_area = macros * MACRO["inputs"] * arguments.hold_buffers * BUFFER_AREA

    placed = arguments.growth * scan_area + hold_area + macro_area
    core = placed / arguments.utilization
    height = math.sqrt(core / 1.5)
    best = None
    for rows in range(max(1, math.floor(height / HEIGHT_STEP) - 1), math.ceil(height / HEIGHT_STEP) + 2):
        tall = rows * HEIGHT_STEP
        for columns in range(max(1, math.floor(1.5 * tall / WIDTH_STEP) - 2), math.ceil(1.5 * tall / WIDTH_STEP) + 3):
            wide = columns * WIDTH_STEP
            rows_count = tall / 0.27
            taps = 2 * rows_count + rows_count * wide / arguments.tap_pitch / 2
            utilization = (placed + taps * TAP_AREA) / (wide * tall)
            score = abs(utilization - arguments.utilization) + abs(wide / tall - 1.5) / 10
            if best is None or score < best[0]:
                best = (score, wide, tall, utilization)
    _, width, height, utilization = best

    print(f"logic cells        {logic_area:10.1f} um2")
    print(f"scan netlist       {scan_area:10.1f} um2")
    print(f"grown x{arguments.growth:<4}        {arguments.growth * scan_area:10.1f} um2")
    print(f"macro hold buffers {hold_area:10.1f} um2")
    print(f"macros ({macros})        {macro_area:10.1f} um2")
    print(f"outline            {width:.3f} x {height:.3f} um ({width / height:.3f}:1), utilization {100 * utilization:.1f}%")


if __name__ == "__main__":
    main()
