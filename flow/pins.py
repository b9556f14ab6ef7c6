#!/usr/bin/env python3
# =============================================================================
# pins.py : pin order and positions for both levels
# =============================================================================
"""Order a level's ports along its edges by data flow and write place_pin commands."""

import argparse
import fnmatch
import json
import math
import re
import sys
from pathlib import Path

# Each edge lists port groups in order: west to east on the north and south
# edges, south to north on the west and east edges. A group is a list of
# port-name patterns; the groups of an edge are spread over its span.
PLANS = {
    "attn_segment": {
        "south": [
            ["query_write", "query_word", "query_data"],
            ["cfg_start", "cfg_stride", "cfg_dilation", "cfg_limit", "cfg_scale", "walk_start"],
            ["scan_in", "scan_en", "rst_n", "clk", "clock_on", "scan_out"],
            ["tile_write", "tile_first", "tile_value", "tile_row", "tile_data"],
            ["bist_enable", "bist_write", "bist_row", "bist_data", "bist_compare", "bist_clear", "bist_fail"],
            ["walk_idle", "busy", "result_taken", "result_block", "result_valid", "result_empty",
             "result_max", "result_sum", "result_exponent", "result_data"],
        ],
    },
    "attn_cluster": {
        "west": [["query_valid", "query_ready", "query_last", "query_data"]],
        "east": [["out_valid", "out_ready", "out_last", "out_error", "out_data"]],
        "north": [["fill_valid", "fill_ready", "fill_last", "fill_addr", "fill_data"]],
        "south": [
            ["apb_*"],
            ["presetn", "pclk"],
            ["scan_mode", "scan_en", "scan_in", "scan_out"],
            ["clk", "rst_n"],
        ],
    },
}

DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);", re.M)


def read_ports(netlist, top):
    text = Path(netlist).read_text()
    start = re.search(r"^\s*module\s+" + re.escape(top) + r"\b", text, re.M)
    if not start:
        sys.exit(f"{netlist}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in DECLARATION.finditer(body):
        direction, _, high, low, names = match.groups()
        for name in (word.strip().lstrip("\\") for word in names.split(",")):
            if high is None:
                ports.append((name, direction))
                continue
            step = -1 if int(high) >= int(low) else 1
            for bit in range(int(high), int(low) + step, step):
                ports.append((f"{name}[{bit}]", direction))
    return ports


def base_name(port):
    return port.split("[")[0]


def bit_index(port):
    match = re.search(r"\[(\d+)\]$", port)
    return int(match.group(1)) if match else 0


def assign(ports, plan):
    """Return {edge: [[ports of group] ...]} with every port placed exactly once."""
    left = {name for name, _ in ports}
    placed = {}
    for edge, groups in plan.items():
        placed[edge] = []
        for patterns in groups:
            members = []
            for pattern in patterns:
                matched = sorted((p for p in left if fnmatch.fnmatchcase(base_name(p), pattern)),
                                 key=lambda p: (base_name(p), bit_index(p)))
                members.extend(matched)
                left.difference_update(matched)
            placed[edge].append(members)
    if left:
        sys.exit("ports without a place in the pin plan: " + " ".join(sorted(left)))
    return placed


def free_positions(count_by_group, span_low, span_high, pitch, offset, spacing_tracks, avoid):
    """Spread groups over the tracks of the span that lie outside every avoided
    interval, spacing_tracks free tracks apart, or closer where the free
    tracks are too few, but never closer than two."""
    first = math.ceil((span_low - offset) / pitch)
    last = math.floor((span_high - offset) / pitch)
    tracks = [round(offset + k * pitch, 4) for k in range(first, last + 1)]
    free = [t for t in tracks if not any(low <= t <= high for low, high in avoid)]
    total = sum(count_by_group)
    stride = min(spacing_tracks, (len(free) - 1) / max(total - 1, 1))
    if stride < 2:
        sys.exit(f"{total} pins need {2 * total} free tracks, the span has {len(free)}")
    slots = [free[round(index * stride)] for index in range(int((len(free) - 1) / stride) + 1)]
    spare = len(slots) - total
    gap = spare // (len(count_by_group) + 1)
    result = []
    index = gap
    for count in count_by_group:
        result.append(slots[index:index + count])
        index += count + gap
    return result


def positions(count_by_group, span_low, span_high, pitch, offset, spacing_tracks):
    """Spread groups over the span on tracks; equal gaps between groups."""
    step = pitch * spacing_tracks
    needed = sum(count_by_group) * step
    free = (span_high - span_low) - needed
    if free < 0:
        sys.exit(f"{sum(count_by_group)} pins need {needed:.3f} um, the span has {span_high - span_low:.3f}")
    gap = free / (len(count_by_group) + 1)
    result = []
    cursor = span_low + gap
    for count in count_by_group:
        group = []
        for index in range(count):
            wanted = cursor + (index + 0.5) * step
            track = round((wanted - offset) / pitch)
            group.append(round(offset + track * pitch, 4))
        result.append(group)
        cursor += count * step + gap
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--layers", required=True, help="JSON: edge -> [layer, pitch, offset]")
    parser.add_argument("--die", required=True, nargs=2, type=float, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--spans", default="{}", help="JSON: edge -> [low, high] in um along the edge")
    parser.add_argument("--spacing", type=int, default=4, help="tracks between neighbouring pins")
    parser.add_argument("--edge-spacing", default="{}", help="JSON: edge -> tracks, in place of --spacing")
    parser.add_argument("--avoid", default="{}", help="JSON: edge -> [[low, high] ...] in um where no pin may lie")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--json", required=True)
    arguments = parser.parse_args()

    width, height = arguments.die
    layers = json.loads(arguments.layers)
    spans = json.loads(arguments.spans)
    avoided = json.loads(arguments.avoid)
    edge_spacing = json.loads(arguments.edge_spacing)
    placed = assign(read_ports(arguments.netlist, arguments.top), PLANS[arguments.top])

    lines = [f"# Generated by flow/pins.py for {arguments.top}; do not edit."]
    record = {}
    for edge, groups in placed.items():
        layer, pitch, offset = layers[edge]
        length = width if edge in ("north", "south") else height
        low, high = spans.get(edge, [0.0, length])
        counts = [len(g) for g in groups]
        spacing = edge_spacing.get(edge, arguments.spacing)
        if edge in avoided:
            coordinates = free_positions(counts, low, high, pitch, offset, spacing, avoided[edge])
        else:
            coordinates = positions(counts, low, high, pitch, offset, spacing)
        for group, places in zip(groups, coordinates):
            for port, along in zip(group, places):
                if edge == "south":
                    x, y = along, 0.0
                elif edge == "north":
                    x, y = along, height
                elif edge == "west":
                    x, y = 0.0, along
                else:
                    x, y = width, along
                lines.append(f"place_pin -pin_name {{{port}}} -layer {layer} -location {{{x} {y}}} -force_to_die_boundary")
                record[port] = edge
    Path(arguments.tcl).write_text("\n".join(lines) + "\n")
    Path(arguments.json).write_text(json.dumps({"top": arguments.top, "edges": record}, indent=1) + "\n")
    print(f"{arguments.tcl}: {len(record)} pins")


if __name__ == "__main__":
    main()
