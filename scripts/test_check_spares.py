#!/usr/bin/env python3
# =============================================================================
# test_check_spares.py : the spare-cell check must fail on bad layouts
# =============================================================================
"""The spare-cell check on a placed DEF and on faulty copies of it."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

import check_spares
from check_floorplan import read_settings


def run(arguments, def_file, share=None):
    command = [sys.executable, "scripts/check_spares.py", "--def", str(def_file), "--config", arguments.config]
    for lef in arguments.lef:
        command += ["--lef", lef]
    command += ["--max-share-pct", str(share if share is not None else arguments.max_share_pct)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout.strip().splitlines()


def without_pins(text, instances=(), pins=()):
    """Take the given instances' pins, and the given (instance, pin) pairs, off every net."""
    nets = text.index("\nNETS")
    head, tail = text[:nets], text[nets:]
    for inst in instances:
        tail = re.sub(rf" \( {re.escape(inst)} \S+ \)", "", tail)
    for inst, pin in pins:
        tail = re.sub(rf" \( {re.escape(inst)} {re.escape(pin)} \)", "", tail, count=1)
    return head + tail


def without_components(text, names):
    """Drop components and the count's share of them."""
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    section = text[start:end]
    dropped = 0
    for name in names:
        section, count = re.subn(rf"^\s*- {re.escape(name)} \S+ [^;]*;\n", "", section, flags=re.M)
        dropped += count
    total = int(re.search(r"COMPONENTS (\d+) ;", section).group(1))
    section = re.sub(r"COMPONENTS \d+ ;", f"COMPONENTS {total - dropped} ;", section, count=1)
    return text[:start] + section + text[end:]


def missing_cell(text, cluster):
    name = f"spare_{cluster}_nor2"
    return without_pins(without_components(text, [name]), instances=[name]), f"cluster {cluster} has no NOR2xp33"


def untied_input(text, cluster):
    name = f"spare_{cluster}_ao22"
    return without_pins(text, pins=[(name, "B1")]), f"{name} pin B1 is not tied"


def driving_output(text, cluster):
    """A spare inverter's output put on the first net of the design's own."""
    name = f"spare_{cluster}_inv"
    nets = text.index("\nNETS")
    match = re.compile(r"^(\s*- (?!spare_)\S+)( \( )", re.M).search(text, nets)
    return text[:match.end(1)] + f" ( {name} Y )" + text[match.end(1):], f"{name} pin Y drives"


def farthest_cluster(arguments):
    """The cluster whose loss leaves a standard cell farthest from the rest,
    from each cell's nearest and second nearest cluster."""
    masters = check_spares.read_lefs(check_spares.LEFS + [Path(path) for path in arguments.lef])
    components, _ = check_spares.read_def(arguments.def_file)
    points = {}
    for name, (master, x, y, orient, status) in components.items():
        match = check_spares.SPARE.match(name)
        if match and status != "UNPLACED":
            points.setdefault(int(match.group(1)), []).append(check_spares.centre(masters, master, x, y, orient))
    centres = {index: (sum(p[0] for p in cells) / len(cells), sum(p[1] for p in cells) / len(cells))
               for index, cells in points.items()}
    loss = {}
    for name, (master, x, y, orient, status) in components.items():
        if masters[master][2] != "CORE" or status == "UNPLACED" or check_spares.SPARE.match(name):
            continue
        cx, cy = check_spares.centre(masters, master, x, y, orient)
        (_, first), (second, _) = sorted((abs(cx - px) + abs(cy - py), index)
                                         for index, (px, py) in centres.items())[:2]
        loss[first] = max(loss.get(first, 0.0), second)
    return max(loss, key=loss.get), max(loss.values())


def removed_cluster(text, arguments):
    cluster, distance = farthest_cluster(arguments)
    reach = float(read_settings(arguments.config)["spare_reach"])
    if distance <= reach:
        sys.exit(f"no single cluster leaves a cell beyond {reach} um ({distance:.1f} at most)")
    start, end = text.index("\nCOMPONENTS"), text.index("END COMPONENTS")
    names = re.findall(rf"^\s*- (spare_{cluster}_\w+) ", text[start:end], re.M)
    text = without_pins(without_components(text, names), instances=names)
    return text, "from the nearest cluster"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-share-pct", type=float, default=1.0)
    parser.add_argument("--work", type=Path, help="folder for the faulty copies; default beside the DEF")
    arguments = parser.parse_args()

    text = arguments.def_file.read_text()
    folder = arguments.work or arguments.def_file.parent / "bad_spares"
    folder.mkdir(parents=True, exist_ok=True)
    clusters = sorted({int(index) for index in re.findall(r"^\s*- spare_(\d+)_\w+ \S+ \+", text, re.M)})
    if len(clusters) < 2:
        sys.exit(f"{arguments.def_file} holds {len(clusters)} spare clusters")
    middle = clusters[len(clusters) // 2]

    cases = [("good layout", arguments.def_file, 0, None, None),
             ("share over a bound of 0.1%", arguments.def_file, 1, "over 0.1%", 0.1),
             ("no such DEF", folder / "missing.def", 2, None, None)]
    for name, fault in (("cluster missing a NOR2", lambda: missing_cell(text, middle)),
                        ("AO22 input untied", lambda: untied_input(text, clusters[0])),
                        ("INV output on a net", lambda: driving_output(text, clusters[-1])),
                        ("cluster removed", lambda: removed_cluster(text, arguments))):
        bad, miss = fault()
        path = folder / (name.replace(" ", "_") + ".def")
        path.write_text(bad)
        cases.append((name, path, 1, miss, None))

    passed = failed = 0
    for name, path, expected, miss, share in cases:
        code, lines = run(arguments, path, share)
        good = code == expected and (miss is None or any(line.startswith("MISS:") and miss in line for line in lines))
        if expected:
            good = good and any("FAIL" in line for line in lines)
        passed += good
        failed += not good
        print(f"{'ok  ' if good else 'BAD '} {name}: exit {code}, expected {expected}")
        for line in lines:
            print(f"       {line}")
    print(f"{passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 else 1)


if __name__ == "__main__":
    main()
