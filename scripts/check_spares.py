#!/usr/bin/env python3
# =============================================================================
# check_spares.py : spare-cell clusters of a placed level
# =============================================================================
"""Hold a level's DEF to its spare-cell settings: the cell mix of each
cluster, inputs tied within the cluster, outputs left open, placement, the
reach from every standard cell to a cluster, and the spares' share of the
placed instances. Exit 1 on any miss, and 2 when an input can't be read."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

from check_floorplan import read_settings

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
LEF_DIR = Path(PLATFORM_DIR) / "lef"
LEFS = [LEF_DIR / "asap7sc7p5t_28_L_1x_220121a.lef", LEF_DIR / "asap7sc7p5t_28_SL_1x_220121a.lef",
        LEF_DIR / "fakeram_256x64.lef"]

# Cells every cluster holds, LVT. The kit's smallest OA21 and OA22 are x2.
MIX = [
    ("AO21x1", r"AO21x1_ASAP7_75t_L"),
    ("AO22x1", r"AO22x1_ASAP7_75t_L"),
    ("AO32x1", r"AO32x1_ASAP7_75t_L"),
    ("OA21", r"OA21x[12]_ASAP7_75t_L"),
    ("OA22", r"OA22x[12]_ASAP7_75t_L"),
    ("NAND2xp5", r"NAND2xp5_ASAP7_75t_L"),
    ("NOR2xp33", r"NOR2xp33_ASAP7_75t_L"),
    ("INVx1", r"INVx1_ASAP7_75t_L"),
    ("BUFx2", r"BUFx2_ASAP7_75t_L"),
    ("D flop", r"DFF[HL]QN?x\d_ASAP7_75t_L"),
    ("TIELOx1", r"TIELOx1_ASAP7_75t_L"),
    ("TIEHIx1", r"TIEHIx1_ASAP7_75t_L"),
]
SPARE = re.compile(r"spare_(\d+)_\w+$")
TIE = re.compile(r"TIE(HI|LO)x\d_ASAP7_75t_L$")


class Unreadable(Exception):
    pass


def read_lefs(paths):
    """Size, class and signal pin directions of each master."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", body)
            if not size or not kind:
                raise Unreadable(f"{match.group(1)} in {path} has no size or class")
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
            masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1), pins)
    return masters


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        name = match.group(1).replace("\\", "")
        if placed:
            components[name] = (match.group(2), int(placed.group(2)) / units, int(placed.group(3)) / units,
                                placed.group(4), placed.group(1))
        else:
            components[name] = (match.group(2), None, None, None, "UNPLACED")
    if not components:
        raise Unreadable(f"no components in {path}")
    section = text[text.index("\nNETS"):text.index("END NETS")]
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)((?:\s*\( [^()]* \))*)", section, re.M):
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))]
        nets[match.group(1).replace("\\", "")] = pins
    return components, nets


def centre(masters, master, x, y, orient):
    width, height = masters[master][:2]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2, y + height / 2


def check(arguments, misses):
    settings = read_settings(arguments.config)
    clusters_wanted = int(settings["spare_clusters"])
    reach = float(settings["spare_reach"])
    masters = read_lefs(LEFS + [Path(path) for path in arguments.lef])
    components, nets = read_def(arguments.def_file)
    for name, (master, *_) in components.items():
        if master not in masters:
            raise Unreadable(f"no LEF for {master} of {name}")

    # Spares by cluster
    clusters = defaultdict(dict)
    for name, (master, x, y, orient, status) in components.items():
        match = SPARE.match(name)
        if match:
            clusters[int(match.group(1))][name] = master
            if status == "UNPLACED":
                misses.append(f"{name} is not placed")
    if len(clusters) != clusters_wanted:
        misses.append(f"{len(clusters)} spare clusters, the settings ask for {clusters_wanted}")

    # Mix
    for index, cells in sorted(clusters.items()):
        for label, pattern in MIX:
            if not any(re.fullmatch(pattern, master) for master in cells.values()):
                misses.append(f"cluster {index} has no {label}")

    # Ties and open outputs
    connected = {}
    for net, pins in nets.items():
        for inst, pin in pins:
            connected[(inst, pin)] = net
    for index, cells in sorted(clusters.items()):
        for name, master in sorted(cells.items()):
            for pin, direction in masters[master][3].items():
                net = connected.get((name, pin))
                if direction == "INPUT":
                    drivers = [] if net is None else [inst for inst, other in nets[net]
                                                      if inst in components and
                                                      masters[components[inst][0]][3].get(other) == "OUTPUT"]
                    if net is None:
                        misses.append(f"{name} pin {pin} is not tied")
                    elif len(drivers) != 1 or not TIE.match(components[drivers[0]][0]):
                        misses.append(f"{name} pin {pin} is on {net}, which no tie cell alone drives")
                    elif drivers[0] not in cells:
                        misses.append(f"{name} pin {pin} is tied by {drivers[0]}, outside cluster {index}")
                elif direction == "OUTPUT" and net is not None:
                    loads = [f"{inst}/{other}" for inst, other in nets[net] if (inst, other) != (name, pin)]
                    if TIE.match(master):
                        loads = [load for load in loads if load.split("/")[0] not in cells]
                    if loads:
                        misses.append(f"{name} pin {pin} drives {loads[0]}"
                                      + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""))

    # Reach from every standard cell to the nearest cluster centre
    centres = {}
    for index, cells in clusters.items():
        points = [centre(masters, *components[name][:4]) for name in cells if components[name][1] is not None]
        if points:
            centres[index] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
    placed = 0
    distances = []
    for name, (master, x, y, orient, status) in components.items():
        kind = masters[master][2]
        if status != "UNPLACED" and (kind.startswith("BLOCK") or kind.startswith("CORE")
                                     and not kind.endswith(("WELLTAP", "SPACER"))):
            placed += 1
        if not kind.startswith("CORE") or kind.endswith(("WELLTAP", "SPACER")) or SPARE.match(name):
            continue
        if status == "UNPLACED":
            misses.append(f"standard cell {name} is not placed")
            continue
        cx, cy = centre(masters, master, x, y, orient)
        distance, index = min(((abs(cx - px) + abs(cy - py), index) for index, (px, py) in centres.items()),
                              default=(float("inf"), None))
        distances.append((distance, name, index))
    if not distances:
        raise Unreadable(f"no placed standard cells in {arguments.def_file}")
    distance, name, index = max(distances)
    print(f"reach: {len(distances):,} standard cells, farthest {distance:.1f} um from a cluster "
          f"({name}, cluster {index}), bound {reach:.1f} um")
    far = sum(1 for entry in distances if entry[0] > reach)
    if far:
        misses.append(f"{far} standard cells lie over {reach:.1f} um from the nearest cluster, "
                      f"{name} at {distance:.1f} um")

    # Share of the placed instances
    spares = sum(len(cells) for cells in clusters.values())
    share = 100.0 * spares / placed
    print(f"spare cells: {spares} in {len(clusters)} clusters, {share:.2f}% of {placed:,} placed instances "
          f"(taps and fill apart)")
    if arguments.max_share_pct is not None and share > arguments.max_share_pct:
        misses.append(f"spare cells take {share:.2f}% of the placed instances, over {arguments.max_share_pct}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True, help="the level's settings, with its spare-cell section")
    parser.add_argument("--lef", action="append", default=[], help="LEF of further masters, such as a partition")
    parser.add_argument("--max-share-pct", type=float, help="bound on the spares' share of placed instances")
    arguments = parser.parse_args()

    misses = []
    try:
        check(arguments, misses)
    except (OSError, KeyError, ValueError, AttributeError, IndexError, Unreadable) as error:
        print(f"check_spares: cannot run: {error!r}")
        print("check_spares: FAIL (input unread)")
        sys.exit(2)
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"check_spares: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
