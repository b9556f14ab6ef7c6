#!/usr/bin/env python3
# =============================================================================
# test_nested_macro_markers.py : the marker check must fail on bad markers
# =============================================================================
"""Run nested_macro_markers.py on markers made from the layouts themselves:
markers in a pin-to-rail gap of a macro in an upright partition, a mirrored
partition and the top must pass; a marker one track off, one in a channel
and an empty list must not."""

import argparse
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import nested_macro_markers as check  # noqa: E402


def to_top(x, y, chain):
    """A point of the innermost instance in top coordinates (inverse of to_local)."""
    for place, width, height in reversed(chain):
        _, _, px, py, orient = place
        if orient == "N":
            x, y = px + x, py + y
        elif orient == "FS":
            x, y = px + x, py + height - y
        elif orient == "FN":
            x, y = px + width - x, py + y
        else:
            raise ValueError(orient)
    return x, y


def marker(gap, chain, dy=0.0):
    corners = [to_top(gap[0] + 0.024, gap[1] + dy, chain), to_top(gap[0] + 0.048, gap[3] + dy, chain)]
    xs, ys = zip(*corners)
    return f"M4.S.2 {min(xs):.4f} {min(ys):.4f} {max(xs):.4f} {max(ys):.4f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--macro-lef", required=True)
    parser.add_argument("--work", required=True, type=Path)
    arguments = parser.parse_args()

    width, height, signal, supply = check.read_lef_macro(arguments.macro_lef, "fakeram_256x64")
    gap = check.pin_rail_gaps(signal, supply)[3]
    top = check.read_def(arguments.top_def, {"attn_segment", "fakeram_256x64"})
    inner = check.read_def(arguments.block_def, {"fakeram_256x64"})
    block_size = check.block_size(arguments.block_def)
    upright = next(place for place in top if place[4] == "N" and place[1] == "attn_segment")
    mirrored = next(place for place in top if place[4] == "FS" and place[1] == "attn_segment")
    spine = next(place for place in top if place[1] == "fakeram_256x64" and place[4] == "FN")
    bank = next(place for place in inner if place[4] == "N")
    chains = [[(upright, *block_size), (bank, width, height)], [(mirrored, *block_size), (bank, width, height)],
              [(spine, width, height)]]
    good = [marker(gap, chain) for chain in chains]
    off_track = marker(gap, chains[0], dy=0.1)
    x, y = to_top(-2.0, gap[1], chains[0])
    channel = f"M4.S.2 {x:.4f} {y:.4f} {x + 0.024:.4f} {y + 0.024:.4f}"

    arguments.work.mkdir(parents=True, exist_ok=True)
    cases = [("markers in pin-to-rail gaps", good, 0), ("a marker one track off", good + [off_track], 1),
             ("a marker in a channel", good + [channel], 1), ("no marker of the rule", ["M1.S.2 1 1 2 2"], 2)]
    failed = 0
    for name, lines, expected in cases:
        path = arguments.work / (name.replace(" ", "_") + ".txt")
        path.write_text("\n".join(lines) + "\n")
        result = subprocess.run([sys.executable, str(Path(__file__).resolve().parent / "nested_macro_markers.py"),
                                 "--violations", str(path), "--top-def", arguments.top_def,
                                 "--block-def", arguments.block_def, "--macro-lef", arguments.macro_lef],
                                capture_output=True, text=True)
        good_exit = result.returncode == expected
        failed += not good_exit
        print(f"{'ok  ' if good_exit else 'BAD '} {name}: exit {result.returncode}, expected {expected}")
        for line in result.stdout.strip().splitlines():
            print(f"       {line}")
    print(f"{len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
