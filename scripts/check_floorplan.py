#!/usr/bin/env python3
# =============================================================================
# check_floorplan.py : floorplan and scan targets of a placed partition
# =============================================================================
"""Hold a placed partition DEF and the flow's settings to the floorplan and
scan targets, or with --grid a top's DEF to its power-grid rule. Given the
memory macro's LEF, hold the supply vias off the macros' M4 pins as well.
Exit 1 on any miss, and 2 when an input can't be read."""

import argparse
import bisect
import gzip
import json
import os
import re
import sys
from pathlib import Path

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
LEF_DIR = Path(PLATFORM_DIR) / "lef"
LEFS = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef"]
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]

# Targets of the partition
UTILIZATION = (0.53, 0.55)
ASPECT = (1.485, 1.515)
ROW_HEIGHT = 0.27
M4_PITCH = 0.048
TOP_SIGNAL_LAYER = "M6"
TOP_SUPPLY_LAYER = "M6"
PIN_EDGE = "south"
MACROS = 8

# Supply vias beside the memory macros' M4 pins
TECH_LEF = LEF_DIR / "asap7_tech_1x_201209.lef"
# The router's wire ends flush with a macro pin, so a via pad on the same
# track nearer than the M4 spacing (M4.S.2) breaks the rule whatever it does.
M4_SPACING = 0.040
PIN_MARGIN = 0.200
ORIENTS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}


class Unreadable(Exception):
    pass


def read_settings(path):
    """The 'set name value' lines of a stage settings file."""
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)", line)
        if match:
            value = match.group(2)
            settings[match.group(1)] = value[1:-1] if value.startswith("{") else value
    return settings


def read_sizes():
    sizes = {}
    for name in LEFS:
        text = (LEF_DIR / name).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+([\w ]+?)\s*;", match.group(2))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return sizes


def read_def(path):
    opener = gzip.open if str(path).endswith(".gz") else open
    with opener(path, "rt") as channel:
        text = channel.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    components = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if placed:
            components.append((match.group(1), match.group(2), int(placed.group(2)) / units,
                               int(placed.group(3)) / units, placed.group(4), placed.group(1)))
        else:
            components.append((match.group(1), match.group(2), None, None, None, "UNPLACED"))
    pins = {}
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);", section, re.M | re.S):
        layer = re.search(r"\+ LAYER (\S+)", match.group(3))
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(3))
        pins[match.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            (int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None,
            " USE POWER" in match.group(3) or " USE GROUND" in match.group(3))
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")] if "\nSPECIALNETS" in text else ""
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    return {"die": die, "rows": rows, "components": components, "pins": pins,
            "special_layers": set(re.findall(r"(?:ROUTED|NEW) (M\d)", special)),
            "signal_layers": set(re.findall(r"(?:ROUTED|NEW) (M\d)", nets)),
            "scan_inputs": len(re.findall(r"\( \S+ SI \)", nets))}


# Boxes that only touch do not overlap; sums of DEF microns carry float error.
TOUCH = 1e-6


def overlaps(a, b):
    return a[0] < b[2] - TOUCH and b[0] < a[2] - TOUCH and a[1] < b[3] - TOUCH and b[1] < a[3] - TOUCH


def footprint(x, y, orient, width, height):
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def check(arguments, misses):
    settings = read_settings(arguments.config)
    sizes = read_sizes()
    design = read_def(arguments.def_file)
    pins = json.loads(Path(arguments.pins).read_text())["edges"]
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0

    # Outline and layers in the settings
    if abs(width - float(settings["die_width"])) > 1e-3 or abs(height - float(settings["die_height"])) > 1e-3:
        misses.append(f"die {width} x {height} um differs from the settings")
    if not ASPECT[0] <= width / height <= ASPECT[1]:
        misses.append(f"aspect {width / height:.3f} is not 3:2 with the long side horizontal")
    for step, size in ((1.728, width), (ROW_HEIGHT, height)):
        if abs(size / step - round(size / step)) > 1e-6:
            misses.append(f"{size} um is no multiple of {step} um")
    top_signal = settings["signal_layers"].split("-")[1]
    if LAYERS.index(top_signal) > LAYERS.index(TOP_SIGNAL_LAYER):
        misses.append(f"signals may route up to {top_signal}, above {TOP_SIGNAL_LAYER}")
    for layer in design["signal_layers"]:
        if LAYERS.index(layer) > LAYERS.index(TOP_SIGNAL_LAYER):
            misses.append(f"a signal net is routed on {layer}")
    for layer in design["special_layers"]:
        if LAYERS.index(layer) > LAYERS.index(TOP_SUPPLY_LAYER):
            misses.append(f"the grid uses {layer}, above {TOP_SUPPLY_LAYER}")

    # Utilization, counted as cells, taps and macros over the core, is held
    # at the routed figure that the placed cells grow to.
    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macros, cells, taps, unplaced = [], 0.0, 0.0, 0
    for name, master, x, y, orient, status in design["components"]:
        if master not in sizes:
            raise Unreadable(f"no LEF size for {master}")
        w, h, kind = sizes[master]
        if status == "UNPLACED":
            unplaced += 1
            continue
        if kind.startswith("BLOCK"):
            macros.append((name, master, footprint(x, y, orient, w, h), orient, status))
        elif "WELLTAP" in kind or "ENDCAP" in kind:
            taps += w * h
        else:
            cells += w * h
    if unplaced:
        misses.append(f"{unplaced} instances are unplaced")
    macro_area = sum((m[2][2] - m[2][0]) * (m[2][3] - m[2][1]) for m in macros)
    growth = float(settings["routed_growth"])
    hold = MACROS * float(settings["hold_buffer_area"])
    projected = (cells * growth + hold + taps + macro_area) / core_area
    placed = (cells + taps + macro_area) / core_area
    print(f"utilization placed {100 * placed:.1f}%, routed (x{growth} and hold buffers) {100 * projected:.1f}%")
    if not UTILIZATION[0] <= projected <= UTILIZATION[1]:
        misses.append(f"routed utilization {100 * projected:.1f}% is outside 54% +- 1")

    # Macros: one row on the north edge, key banks west and value banks east,
    # in facing pairs (FN then N) with a pin channel between each pair.
    if len(macros) != MACROS:
        misses.append(f"{len(macros)} macros, expected {MACROS}")
    halo = float(settings["macro_halo"])
    macros.sort(key=lambda m: m[2][0])
    key = re.compile(settings["key_bank_pattern"])
    value = re.compile(settings["value_bank_pattern"])
    for index, (name, master, box, orient, status) in enumerate(macros):
        if status not in ("FIXED", "FIRM", "COVER"):
            misses.append(f"macro {name} is not fixed")
        if not -1e-3 < core[3] - box[3] < M4_PITCH:
            misses.append(f"macro {name} is not on the north edge")
        if box[0] < core[0] - 1e-3 or box[2] > core[2] + 1e-3 or box[1] < core[1] - 1e-3:
            misses.append(f"macro {name} lies outside the core")
        wanted = "FN" if index % 2 == 0 else "N"
        if orient != wanted:
            misses.append(f"macro {name} is {orient}, its place in the row wants {wanted}")
        pattern = key if index < MACROS // 2 else value
        if not pattern.search(name):
            misses.append(f"macro {name} stands in the {'west' if index < MACROS // 2 else 'east'} half")
    for (name_a, _, a, _, _), (name_b, _, b, _, _) in zip(macros, macros[1:]):
        if overlaps(a, b):
            misses.append(f"macros {name_a} and {name_b} overlap")

    # Keep-outs: no row within the halo of a macro, and after legalization no
    # cell either.
    keepouts = [(m[2][0] - halo + 1e-3, m[2][1] - halo + 1e-3, m[2][2] + halo - 1e-3, m[2][3]) for m in macros]
    for row in design["rows"]:
        box = (row[0], row[1], row[2], row[1] + 0.27)
        for keepout, macro in zip(keepouts, macros):
            if overlaps(box, keepout):
                misses.append(f"a row at y {row[1]} enters the keep-out of {macro[0]}")
                break
    crowded = 0
    for name, master, x, y, orient, status in design["components"] if arguments.legal else []:
        w, h, kind = sizes[master]
        if status == "UNPLACED" or kind.startswith("BLOCK"):
            continue
        box = footprint(x, y, orient, w, h)
        if any(overlaps(box, keepout) for keepout in keepouts):
            crowded += 1
    if crowded:
        misses.append(f"{crowded} cells lie in macro keep-outs")

    # Pins: every signal pin on the spine edge, on the pin layer.
    for port, (layer, place, supply) in design["pins"].items():
        if supply:
            if layer != TOP_SUPPLY_LAYER:
                misses.append(f"supply pin {port} is on {layer}")
            continue
        if place is None:
            misses.append(f"pin {port} is not placed")
            continue
        edge = {abs(place[1] - y0): "south", abs(place[1] - y1): "north",
                abs(place[0] - x0): "west", abs(place[0] - x1): "east"}[min(
                    abs(place[1] - y0), abs(place[1] - y1), abs(place[0] - x0), abs(place[0] - x1))]
        if edge != PIN_EDGE or pins.get(port) != PIN_EDGE:
            misses.append(f"pin {port} is on the {edge} edge")
        if layer != settings["pin_layer"]:
            misses.append(f"pin {port} is on {layer}, not {settings['pin_layer']}")

    # Scan: one chain per scan port, each in one clock domain, all flops in.
    chains = {}
    for line in Path(arguments.chains).read_text().splitlines()[1:]:
        fields = line.split()
        chains[int(fields[0])] = (fields[1], int(fields[2]))
    planned = dict(re.findall(r"(\w+) \{([\d ]+)\}", settings["scan_ports"]))
    for domain, indexes in planned.items():
        for index in map(int, indexes.split()):
            if index not in chains:
                misses.append(f"no chain on scan port {index}")
            elif chains[index][0] != domain:
                misses.append(f"chain {index} is clocked by {chains[index][0]}, planned {domain}")
    if set(chains) - {int(i) for indexes in planned.values() for i in indexes.split()}:
        misses.append("chains on scan ports that the settings don't plan")
    flops = sum(1 for c in design["components"] if c[1].startswith("SDF"))
    plain = sum(1 for c in design["components"] if re.match(r"DFF[HL]Q", c[1]))
    if plain:
        misses.append(f"{plain} plain flops are left out of the scan chains")
    if sum(length for _, length in chains.values()) != flops:
        misses.append(f"chains hold {sum(l for _, l in chains.values())} flops, the design {flops}")
    if design["scan_inputs"] != flops:
        misses.append(f"{flops - design['scan_inputs']} scan inputs are unconnected")
    lengths = [length for _, length in chains.values()]
    if lengths and max(lengths) - min(lengths) > 1:
        misses.append(f"chains are unbalanced: {min(lengths)} to {max(lengths)} flops")
    print(f"{len(macros)} macros, {len(design['pins'])} pins, {len(chains)} chains of {min(lengths, default=0)}"
          f" to {max(lengths, default=0)} flops")


def generated_via(fields, scale):
    """Metal rectangles of a via given by its rule's parameters, in DEF units."""
    def numbers(key, count):
        match = re.search(rf"\b{key}" + r"\s+(-?[\d.]+)" * count, fields)
        return [round(float(v) * scale) for v in match.groups()] if match else None

    bottom, _, top = re.search(r"\bLAYERS\s+(\S+)\s+(\S+)\s+(\S+)", fields).groups()
    cut = numbers("CUTSIZE", 2)
    spacing = numbers("CUTSPACING", 2)
    enclosure = numbers("ENCLOSURE", 4)
    if not (cut and spacing and enclosure):
        raise Unreadable(f"a generated via lacks its cut size, spacing or enclosure: {fields.strip()}")
    rowcol = re.search(r"\bROWCOL\s+(\d+)\s+(\d+)", fields)
    rows, columns = (int(v) for v in rowcol.groups()) if rowcol else (1, 1)
    origin = numbers("ORIGIN", 2) or [0, 0]
    offset = numbers("OFFSET", 4) or [0, 0, 0, 0]
    half = ((columns * cut[0] + (columns - 1) * spacing[0]) / 2, (rows * cut[1] + (rows - 1) * spacing[1]) / 2)
    shapes = {}
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
            (bottom, enclosure[:2], offset[:2]), (top, enclosure[2:], offset[2:])):
        x = origin[0] + shift_x
        y = origin[1] + shift_y
        shapes[layer] = [(x - half[0] - enclose_x, y - half[1] - enclose_y,
                          x + half[0] + enclose_x, y + half[1] + enclose_y)]
    return shapes


def via_shapes(text):
    """Metal and cut rectangles of the DEF's own vias, in DEF units, by via name."""
    shapes = {}
    section = text[text.index("\nVIAS"):text.index("END VIAS")] if "\nVIAS" in text else ""
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        body = match.group(2)
        if "+ VIARULE" in body:
            shapes[match.group(1)] = generated_via(body, 1)
            continue
        shapes[match.group(1)] = layers = {}
        for layer, points in re.findall(r"\+ (?:RECT|POLYGON) (\S+)(?: \+ MASK \d+)?((?: \( -?\d+ -?\d+ \))+)", body):
            xs, ys = zip(*((int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", points)))
            layers.setdefault(layer, []).append((min(xs), min(ys), max(xs), max(ys)))
        if not layers:
            raise Unreadable(f"via {match.group(1)} has neither a rule nor shapes")
    return shapes


def lef_via_shapes(path, units):
    """Metal and cut rectangles of a technology LEF's fixed vias, in DEF units."""
    shapes = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^VIA (\S+)[^\n]*$(.*?)^END \1\s*$", text, re.M | re.S):
        body = match.group(2)
        if re.search(r"^\s*VIARULE\b", body, re.M):
            shapes[match.group(1)] = generated_via(body.replace(";", " "), units)
            continue
        shapes[match.group(1)] = layers = {}
        layer = None
        for statement in body.split(";"):
            words = statement.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif words[:1] in (["RECT"], ["POLYGON"]):
                values = [float(v) for v in words[3 if words[1] == "MASK" else 1:]]
                xs, ys = values[0::2], values[1::2]
                layers.setdefault(layer, []).append(
                    (round(min(xs) * units), round(min(ys) * units), round(max(xs) * units), round(max(ys) * units)))
    return shapes


def via_extents(text, units):
    """Extent on each metal layer of the DEF's vias, by via name."""
    extents = {}
    for name, layers in via_shapes(text).items():
        extents[name] = {layer: ((max(r[2] for r in rects) - min(r[0] for r in rects)) / units,
                                 (max(r[3] for r in rects) - min(r[1] for r in rects)) / units)
                         for layer, rects in layers.items()}
    return extents


def check_grid(arguments, misses):
    """No supply shape on the given layer is longer than one via landing."""
    settings = read_settings(arguments.config)
    landing = float(settings["stack_landing"])
    layer = arguments.grid_layer
    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    vias = via_extents(text, units)
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    shapes = longest = 0
    for net in re.finditer(r"^\s*- (\S+)(.*?);", special, re.M | re.S):
        body = net.group(2)
        if "+ USE POWER" not in body and "+ USE GROUND" not in body:
            continue
        for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(.*?)(?=\s+NEW |\s*\+ USE|\s*$)", body, re.S):
            points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+)(?: -?\d+)? \)", wire.group(3))]
            via = re.search(r"\) (\w+)\s*$", wire.group(3).strip() + " ")
            if wire.group(1) == layer and len(points) >= 2:
                # Special wires end at their end points, without extension.
                width = int(wire.group(2)) / units
                length = max(abs(points[-1][0] - points[0][0]), abs(points[-1][1] - points[0][1])) / units
                length = max(length, width)
                shapes += 1
                longest = max(longest, length)
                if length > landing + 1e-6:
                    misses.append(f"{net.group(1)} has a {layer} wire {length:.3f} um long at "
                                  f"({points[0][0] / units:.3f}, {points[0][1] / units:.3f})")
            for name in re.findall(r"\) (\w+)", wire.group(3)):
                if name not in vias:
                    continue
                extent = vias[name].get(layer)
                if extent:
                    shapes += 1
                    longest = max(longest, *extent)
                    if max(extent) > landing + 1e-6:
                        misses.append(f"{net.group(1)} has a via {name} whose {layer} shape is "
                                      f"{extent[0]:.3f} x {extent[1]:.3f} um")
    print(f"{shapes} supply shapes on {layer}, {len(misses)} longer than one landing ({landing:.3f} um), "
          f"longest {longest:.3f} um")
    if len(misses) > 20:
        misses[20:] = [f"... and {len(misses) - 20} more"]


def turned(rect, orient):
    """A rectangle turned about the origin."""
    a = ORIENTS[orient](rect[0], rect[1])
    b = ORIENTS[orient](rect[2], rect[3])
    return (min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1]))


def placed(rect, orient, size, x, y):
    """A rectangle of a macro's frame in die coordinates, the macro's
    bounding box turned and then moved to (x, y)."""
    box = turned((0, 0) + size, orient)
    rect = turned(rect, orient)
    return (rect[0] - box[0] + x, rect[1] - box[1] + y, rect[2] - box[0] + x, rect[3] - box[1] + y)


def read_macro_pins(path, master, units):
    """Size and M4 signal pin rectangles of a macro, in DEF units."""
    text = Path(path).read_text()
    match = re.search(rf"^MACRO {re.escape(master)}\s*$(.*?)^END {re.escape(master)}\s*$", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no macro {master} in {path}")
    body = match.group(1)
    size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    pins = []
    for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        use = re.search(r"\bUSE (\w+)", pin.group(2))
        if use and use.group(1) in ("POWER", "GROUND"):
            continue
        layer = None
        for statement in pin.group(2).split(";"):
            words = statement.split()
            if "LAYER" in words:
                layer = words[words.index("LAYER") + 1]
            elif words[:1] in (["RECT"], ["POLYGON"]) and layer == "M4":
                values = [round(float(v) * units) for v in words[3 if words[1] == "MASK" else 1:]]
                pins.append((pin.group(1), (min(values[0::2]), min(values[1::2]), max(values[0::2]), max(values[1::2]))))
    if not size or not pins:
        raise Unreadable(f"macro {master} in {path} has no size or no M4 signal pin")
    return (round(float(size.group(1)) * units), round(float(size.group(2)) * units)), pins


def supply_vias(text):
    """Vias of the supply nets as placed: (net, via, x, y, orientation)."""
    if "\nSPECIALNETS" not in text:
        raise Unreadable("no SPECIALNETS section")
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    vias = []
    for net in re.finditer(r"^\s*- (\S+)(.*?);", section, re.M | re.S):
        if not re.search(r"\+ USE (POWER|GROUND)\b", net.group(2)):
            continue
        name = net.group(1)
        words = net.group(2).split()
        index, wiring, layer_next, point = 0, False, False, None

        def unreadable(what):
            return Unreadable(f"net {name}: {what} at '{' '.join(words[index:index + 8])}'")

        while index < len(words):
            word = words[index]
            if word == "+":
                key = words[index + 1]
                index += 2
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += key == "SHIELD"
                    wiring, layer_next, point = True, True, None
                elif key in ("SHAPE", "STYLE", "MASK") and wiring:
                    index += 1
                elif key in ("RECT", "POLYGON") and wiring:
                    index += 1
                    while index < len(words) and words[index] == "(":
                        index += 4
                elif key == "VIA" and wiring:
                    via, orient = words[index], "N"
                    index += 1
                    if words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    while index < len(words) and words[index] == "(":
                        vias.append((name, via, int(words[index + 1]), int(words[index + 2]), orient))
                        index += 4
                elif key in ("USE", "SOURCE", "ORIGINAL", "PATTERN", "WEIGHT", "ESTCAP", "VOLTAGE",
                             "FIXEDBUMP", "PROPERTY"):
                    wiring = False
                    while index < len(words) and words[index] != "+":
                        index += 1
                else:
                    raise unreadable(f"unknown keyword {key}")
            elif not wiring:
                if word != "(" or ")" not in words[index:]:
                    raise unreadable("no connection or wiring")
                index = words.index(")", index) + 1
            elif layer_next or word == "NEW":
                index += word == "NEW"
                if not re.fullmatch(r"\d+", words[index + 1]):
                    raise unreadable("no layer and width")
                index += 2
                layer_next, point = False, None
            elif word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                if len(values) not in (2, 3) or (point is None and "*" in values[:2]):
                    raise unreadable("a bad point")
                point = tuple(point[axis] if value == "*" else int(value) for axis, value in enumerate(values[:2]))
                index = end + 1
            elif word == "MASK":
                index += 2
            else:
                if point is None:
                    raise unreadable(f"via {word} before any point")
                index += 1
                orient = "N"
                if index < len(words) and words[index] in ORIENTS:
                    orient = words[index]
                    index += 1
                columns, rows, step = 1, 1, (0, 0)
                if words[index:index + 1] == ["DO"]:
                    columns, rows = int(words[index + 1]), int(words[index + 3])
                    step = (int(words[index + 5]), int(words[index + 6]))
                    index += 7
                for column in range(columns):
                    for row in range(rows):
                        vias.append((name, word, point[0] + column * step[0], point[1] + row * step[1], orient))
    return vias


def check_macro_vias(arguments, misses):
    """No supply via's M4 shape within the M4 spacing of a memory macro's
    M4 signal pin on the same track."""
    settings = read_settings(arguments.config)
    master = settings["macro_master"]
    text = Path(arguments.def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    size, pins = read_macro_pins(arguments.macro_lef, master, units)

    # Pins in die coordinates, by the bottom of their y band
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    tracks = []
    macros = 0
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.M | re.S):
        if match.group(2) != master:
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        if not place:
            raise Unreadable(f"macro {match.group(1)} is not placed")
        macros += 1
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        for pin, rect in pins:
            tracks.append((placed(rect, orient, size, x, y), pin, match.group(1).replace("\\", ""), orient))
    if not macros:
        raise Unreadable(f"no {master} in {arguments.def_file}")
    tracks.sort(key=lambda track: (track[0][1], track[0][0]))
    bottoms = [track[0][1] for track in tracks]
    tallest = max(track[0][3] - track[0][1] for track in tracks)

    # Each supply via's M4 shapes against the pins whose band they share
    shapes = via_shapes(text)
    technology = lef_via_shapes(arguments.tech_lef, units)
    counted = near = 0
    closest = None
    for net, name, x, y, orient in supply_vias(text):
        if name not in shapes and name not in technology:
            raise Unreadable(f"via {name} of {net} is defined neither in the DEF nor in {arguments.tech_lef}")
        nearest = None
        for shape in (shapes.get(name) or technology[name]).get("M4", []):
            counted += 1
            box = turned(shape, orient)
            box = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
            low = bisect.bisect_right(bottoms, box[1] - tallest)
            high = bisect.bisect_left(bottoms, box[3])
            for pin_box, pin, macro, macro_orient in tracks[low:high]:
                if pin_box[3] <= box[1]:
                    continue
                gap = max(pin_box[0] - box[2], box[0] - pin_box[2], 0) / units
                where = f"{net} via {name} at ({x / units:.3f}, {y / units:.3f})"
                if closest is None or gap < closest[0]:
                    closest = (gap, f"{where}, pin {pin} of {macro}")
                nearest = gap if nearest is None else min(nearest, gap)
                if gap < M4_SPACING - 1e-6:
                    misses.append(f"{where} has its M4 shape {gap:.3f} um from pin {pin} of {macro} "
                                  f"({macro_orient}), under {M4_SPACING:.3f} um on the same track")
        near += nearest is not None and nearest < PIN_MARGIN - 1e-6
    print(f"{macros} {master} macros of {len(pins)} M4 signal pins, {counted} supply via shapes on M4, "
          f"{near} vias within {PIN_MARGIN:.3f} um of a pin on their track")
    print("smallest via to pin spacing on a track: " + (f"{closest[0]:.3f} um, {closest[1]}" if closest else "none"))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--pins")
    parser.add_argument("--chains")
    parser.add_argument("--legal", action="store_true", help="cells are legalized: hold them to the keep-outs too")
    parser.add_argument("--grid", action="store_true", help="check only the supply shapes of a top's grid")
    parser.add_argument("--grid-layer", default="M7")
    parser.add_argument("--macro-lef", help="also hold the supply vias to the M4 spacing from this macro's pins")
    parser.add_argument("--tech-lef", default=str(TECH_LEF), help="the technology LEF's vias")
    parser.add_argument("--macro-vias", action="store_true", help="check only the supply vias beside the macro pins")
    arguments = parser.parse_args()
    if not (arguments.grid or arguments.macro_vias) and not (arguments.pins and arguments.chains):
        parser.error("--pins and --chains are needed without --grid or --macro-vias")
    if arguments.macro_vias and not arguments.macro_lef:
        parser.error("--macro-vias needs --macro-lef")

    misses = []
    try:
        if not arguments.macro_vias:
            (check_grid if arguments.grid else check)(arguments, misses)
        if arguments.macro_lef:
            check_macro_vias(arguments, misses)
    except (OSError, KeyError, ValueError, AttributeError, IndexError, Unreadable) as error:
        print(f"check_floorplan: cannot run: {error!r}")
        sys.exit(2)
    for miss in misses:
        print(f"MISS: {miss}")
    print(f"check_floorplan: {'FAIL' if misses else 'PASS'} ({len(misses)} misses)")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
