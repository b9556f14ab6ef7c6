#!/usr/bin/env python3
# =============================================================================
# ir_map.py : static IR-drop map of one supply net
# =============================================================================
"""Draw the static drop of one supply net from the drop solver's voltage file."""

import argparse
import csv
import hashlib
import json
import re
import struct
import sys
import tomllib
import zlib
from pathlib import Path

import klayout.db as db
import klayout.lay as lay
import numpy as np

WIDTH = 600
MAP_WIDTH = 450
MARGIN = 10
TITLE_HEIGHT = 44
FOOTER_HEIGHT = 26
BAR_WIDTH = 14

PAPER = (255, 255, 255)
EMPTY = (228, 228, 228)
INK = (0, 0, 0)
OUTLINE = (90, 90, 90)
MARK = (230, 0, 0)

# Colour scale from dark blue (no drop) to dark red (worst)
PALETTE = np.array([(48, 18, 59), (70, 107, 227), (40, 188, 235), (50, 241, 151),
                    (164, 252, 60), (237, 208, 58), (251, 128, 34), (210, 48, 5), (122, 4, 3)], float)

COLUMNS = {"layer": "layer", "x": "x location", "y": "y location", "voltage": "voltage"}


class InputError(Exception):
    pass


# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
def read_voltages(path, layer):
    """Instance names, positions (um) and voltages of the rows on one layer."""
    if not path.is_file():
        raise InputError("%s does not exist" % path)
    with path.open(newline="") as stream:
        reader = csv.reader(stream)
        header = [name.strip().lower() for name in next(reader, [])]
        index = {}
        for key, name in COLUMNS.items():
            if name not in header:
                raise InputError("%s has no column '%s' (columns: %s)" % (path, name, ", ".join(header) or "none"))
            index[key] = header.index(name)
        instance_column = header.index("instance") if "instance" in header else None
        names, points, volts, layers = [], [], [], set()
        for number, row in enumerate(reader, start=2):
            if not row:
                continue
            layers.add(row[index["layer"]].strip())
            if row[index["layer"]].strip() != layer:
                continue
            try:
                points.append((float(row[index["x"]]), float(row[index["y"]])))
                volts.append(float(row[index["voltage"]]))
            except (ValueError, IndexError):
                raise InputError("%s line %d cannot be read: %s" % (path, number, ",".join(row)))
            names.append(row[instance_column] if instance_column is not None else "")
    if not volts:
        raise InputError("%s has no row on %s (layers: %s)" % (path, layer, ", ".join(sorted(layers)) or "none"))
    return names, np.array(points), np.array(volts)


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        if not path.is_file():
            raise InputError("%s does not exist" % path)
        name = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"] and len(words) > 1:
                name = words[1]
            elif words[:1] == ["SIZE"] and name and len(words) >= 4:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_layout(path, sizes):
    """Die box and the placed blocks and macros of a DEF, in um."""
    if not path.is_file():
        raise InputError("%s does not exist" % path)
    die = None
    units = 1000.0
    boxes = []
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    inside = False
    with path.open() as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) / units for value in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = placed.match(line)
                if match and match.group(2) in sizes:
                    name, master, x, y, orient = match.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0, y0 = int(x) / units, int(y) / units
                    boxes.append((name.replace("\\", ""), master, (x0, y0, x0 + width, y0 + height)))
    if die is None:
        raise InputError("%s has no DIEAREA" % path)
    return die, boxes


def read_budget(path):
    if not path.is_file():
        raise InputError("%s does not exist" % path)
    budget = tomllib.loads(path.read_text()).get("limits", {}).get("ir_drop_pct")
    if budget is None:
        raise InputError("%s has no [limits] ir_drop_pct" % path)
    return float(budget)


def check_same_layout(report_path, def_path):
    """The DEF must be the one that the sign-off run read, or the outlines lie."""
    if not report_path.is_file():
        raise InputError("%s does not exist" % report_path)
    inputs = json.loads(report_path.read_text()).get("inputs", {})
    recorded = [digest for name, digest in inputs.items() if name.endswith(".def")]
    if not recorded:
        raise InputError("%s records no DEF among its inputs" % report_path)
    digest = hashlib.sha256(def_path.read_bytes()).hexdigest()
    if digest not in recorded:
        raise InputError("%s is not the DEF that the run of %s read" % (def_path, report_path))


# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------
def colours(values):
    position = np.clip(values, 0.0, 1.0) * (len(PALETTE) - 1)
    low = np.minimum(position.astype(int), len(PALETTE) - 2)
    fraction = (position - low)[..., None]
    return (PALETTE[low] * (1 - fraction) + PALETTE[low + 1] * fraction).astype(np.uint8)


class Lettering:
    """Strings in the layout viewer's own fixed font, as coverage masks."""

    ROWS = 32

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("TEXT")
        self.layer = self.layout.layer(1, 0)
        self.view = lay.LayoutView()
        self.view.show_layout(self.layout, False)
        for name, value in (("background-color", "#ffffff"), ("grid-visible", "false"),
                            ("grid-show-ruler", "false"), ("text-lazy-rendering", "false"),
                            ("text-point-mode", "false"), ("text-font", "0")):
            self.view.set_config(name, value)
        properties = lay.LayerProperties()
        properties.source = "1/0"
        properties.frame_color = 0x000000
        properties.fill_color = 0x000000
        self.view.insert_layer(self.view.end_layers(), properties)
        self.view.max_hier()
        self.masks = {}
        # The viewer marks each text's origin with a dot, which is taken out.
        self.origin = self.render("") > 0
        capital = self.render("H")
        self.baseline = int(np.nonzero(capital.max(axis=1) > 0.5)[0][-1])

    def render(self, string):
        self.cell.shapes(self.layer).clear()
        self.cell.shapes(self.layer).insert(db.Text(string, db.Trans(0, 0)))
        width = 8 * len(string) + 8
        pixels = self.view.get_pixels_with_options(width, self.ROWS, 1, 1, 1.0,
                                                   db.DBox(-2, -8, width - 2, self.ROWS - 8))
        grey = np.array([[pixels.pixel(x, y) & 0xFF for x in range(width)] for y in range(self.ROWS)], float)
        coverage = 1.0 - grey / 255.0
        if string:
            coverage[:, :self.origin.shape[1]][self.origin[:, :width]] = 0.0
        return coverage

    def mask(self, string):
        """Coverage of each pixel, the baseline on row self.baseline, the text from column 2."""
        if string not in self.masks:
            coverage = self.render(string)
            used = np.nonzero(coverage.max(axis=0) > 0)[0]
            self.masks[string] = coverage[:, :used[-1] + 2] if len(used) else coverage[:, :1]
        return self.masks[string]


LETTERING = None


def text(canvas, string, x, y, colour=INK, anchor="left"):
    """Writes string with its baseline's left (or right) end at pixel (x, y)."""
    global LETTERING
    if LETTERING is None:
        LETTERING = Lettering()
    coverage = LETTERING.mask(string)
    rows, columns = coverage.shape
    left = x - columns if anchor == "right" else x - 2
    top = y - LETTERING.baseline
    target = canvas[max(top, 0):top + rows, max(left, 0):left + columns]
    alpha = coverage[max(-top, 0):, max(-left, 0):][:target.shape[0], :target.shape[1], None]
    target[:] = (target * (1 - alpha) + np.array(colour) * alpha).astype(np.uint8)


def rectangle(canvas, left, top, right, bottom, colour, fill=False):
    height, width = canvas.shape[:2]
    left, right = max(0, min(left, right)), min(width - 1, max(left, right))
    top, bottom = max(0, min(top, bottom)), min(height - 1, max(top, bottom))
    if fill:
        canvas[top:bottom + 1, left:right + 1] = colour
        return
    canvas[top, left:right + 1] = colour
    canvas[bottom, left:right + 1] = colour
    canvas[top:bottom + 1, left] = colour
    canvas[top:bottom + 1, right] = colour


def ring(canvas, x, y, radius, colour):
    rows, columns = np.ogrid[:canvas.shape[0], :canvas.shape[1]]
    distance = np.hypot(columns - x, rows - y)
    canvas[(distance >= radius - 1.2) & (distance <= radius + 0.6)] = colour


def nice_ceiling(value):
    if value <= 0:
        return 1.0
    power = 10 ** np.floor(np.log10(value))
    for step in (1, 1.2, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10):
        if step * power >= value * (1 - 1e-9):
            return step * power
    return 10 * power


def write_png(path, canvas):
    height, width = canvas.shape[:2]
    raw = b"".join(b"\x00" + canvas[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw(arguments, names, points, drops, die, boxes):
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    scale = MAP_WIDTH / die_width
    map_height = int(round(die_height * scale))
    height = TITLE_HEIGHT + map_height + FOOTER_HEIGHT
    canvas = np.full((height, WIDTH, 3), PAPER, np.uint8)

    def pixel(x, y):
        return (MARGIN + int((x - die[0]) * scale), TITLE_HEIGHT + map_height - 1 - int((y - die[1]) * scale))

    supply_mv = 1000.0 * arguments.supply
    worst = int(np.argmax(drops))
    worst_mv = 1000.0 * drops[worst]
    top_mv = nice_ceiling(worst_mv)

    # Map: worst drop of each bin. A bin spans a few rows, because only every
    # other row boundary carries a given net's rail.
    step = max(arguments.bin, 1.0 / scale)
    columns = int(np.ceil(die_width / step))
    rows = int(np.ceil(die_height / step))
    column = np.clip(((points[:, 0] - die[0]) / step).astype(int), 0, columns - 1)
    row = np.clip(((points[:, 1] - die[1]) / step).astype(int), 0, rows - 1)
    bins = np.full((rows, columns), -1.0)
    np.maximum.at(bins, (row, column), 1000.0 * drops / top_mv)
    pixel_columns = np.minimum(((np.arange(MAP_WIDTH) + 0.5) / scale / step).astype(int), columns - 1)
    pixel_rows = np.minimum(((map_height - 1 - np.arange(map_height) + 0.5) / scale / step).astype(int), rows - 1)
    image = bins[pixel_rows[:, None], pixel_columns[None, :]]
    area = canvas[TITLE_HEIGHT:TITLE_HEIGHT + map_height, MARGIN:MARGIN + MAP_WIDTH]
    area[:] = EMPTY
    area[image >= 0] = colours(image[image >= 0])

    # Blocks and macros, with the node that stands for each one's current
    for name, master, box in boxes:
        left, bottom = pixel(box[0], box[1])
        right, top = pixel(box[2], box[3])
        rectangle(canvas, left, top, right, bottom, OUTLINE)
    lumped = {name for name, _, _ in boxes}
    for index, name in enumerate(names):
        if name.replace("\\", "") in lumped:
            x, y = pixel(*points[index])
            rectangle(canvas, x - 3, y - 3, x + 3, y + 3, colours(np.array([1000.0 * drops[index] / top_mv]))[0], True)
            rectangle(canvas, x - 3, y - 3, x + 3, y + 3, INK)
    rectangle(canvas, MARGIN, TITLE_HEIGHT, MARGIN + MAP_WIDTH - 1, TITLE_HEIGHT + map_height - 1, INK)

    # Worst point
    x, y = pixel(*points[worst])
    ring(canvas, x, y, 7, PAPER)
    ring(canvas, x, y, 6, MARK)

    # Colour scale in mV and in percent of the supply
    bar_left = MARGIN + MAP_WIDTH + 16
    bar_top, bar_bottom = TITLE_HEIGHT + 16, TITLE_HEIGHT + map_height - 8
    levels = np.linspace(1.0, 0.0, bar_bottom - bar_top + 1)
    canvas[bar_top:bar_bottom + 1, bar_left:bar_left + BAR_WIDTH] = colours(levels)[:, None, :]
    rectangle(canvas, bar_left, bar_top, bar_left + BAR_WIDTH - 1, bar_bottom, INK)
    digits = max(0, 2 - int(np.floor(np.log10(top_mv))))
    for tick in np.linspace(0.0, top_mv, 6):
        y = int(round(bar_bottom - (bar_bottom - bar_top) * tick / top_mv))
        canvas[y, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 4] = INK
        text(canvas, "%.*f" % (digits, tick), bar_left + BAR_WIDTH + 7, y + 3)
        text(canvas, "%.*f%%" % (digits + 1, 100.0 * tick / supply_mv), WIDTH - 4, y + 3, anchor="right")
    text(canvas, "mV", bar_left, bar_top - 9)
    text(canvas, "%% of %.2f V" % arguments.supply, WIDTH - 4, bar_top - 9, anchor="right")
    budget_mv = arguments.budget / 100.0 * supply_mv
    if budget_mv <= top_mv:
        y = int(round(bar_bottom - (bar_bottom - bar_top) * budget_mv / top_mv))
        canvas[y, bar_left - 4:bar_left + BAR_WIDTH + 4] = MARK

    # Title and footer
    worst_pct = 100.0 * drops[worst] / arguments.supply
    text(canvas, "%s %s: worst drop %.2f mV (%.3f%%), budget %.1f%% (%.2f mV)" % (
        arguments.level, arguments.net, worst_mv, worst_pct, arguments.budget, budget_mv), MARGIN, 16)
    text(canvas, "static drop at full-load power; run %s" % arguments.run, MARGIN, 33)
    text(canvas, "o worst point (%.2f, %.2f) um; grey: no cell; squares: lumped nodes"
         % tuple(points[worst]), MARGIN, TITLE_HEIGHT + map_height + 17)
    return canvas, worst_mv, worst_pct, points[worst]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--voltage", required=True, type=Path, help="NET.voltage.csv of the drop solver")
    parser.add_argument("--net", required=True)
    parser.add_argument("--level", required=True)
    budget = parser.add_mutually_exclusive_group(required=True)
    budget.add_argument("--budget", type=float, help="the level's drop budget, percent of supply")
    budget.add_argument("--limits", type=Path, help="the level's limits file, whose ir_drop_pct is the budget")
    parser.add_argument("--run", required=True, help="name of the run that wrote the voltage file")
    parser.add_argument("--def", dest="def_file", type=Path, help="the level's DEF, for die, blocks and macros")
    parser.add_argument("--report", type=Path, help="the run's report.json, whose DEF must be --def")
    parser.add_argument("--lef", nargs="*", type=Path, default=[], help="LEFs of the blocks and macros to draw")
    parser.add_argument("--layer", default="M1", help="layer of the rows to draw")
    parser.add_argument("--bin", type=float, default=0.8, help="least bin size of the map, um")
    parser.add_argument("--supply", type=float, default=0.70, help="volts")
    parser.add_argument("--ground", action="store_true", help="the net is a ground, whose drop is its rise above 0 V")
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    label = "ir map %s %s" % (arguments.level, arguments.net)
    try:
        if arguments.limits:
            arguments.budget = read_budget(arguments.limits)
        names, points, volts = read_voltages(arguments.voltage, arguments.layer)
        nominal = 0.0 if arguments.ground else arguments.supply
        if abs(np.median(volts) - nominal) > arguments.supply / 4:
            raise InputError("%s reads a median of %.3f V, far from the net's %.2f V; is --ground right?"
                             % (arguments.voltage, np.median(volts), nominal))
        drops = volts - nominal if arguments.ground else nominal - volts
        if arguments.def_file:
            die, boxes = read_layout(arguments.def_file, read_macro_sizes(arguments.lef))
            if arguments.report:
                check_same_layout(arguments.report, arguments.def_file)
        else:
            die, boxes = (*points.min(axis=0), *points.max(axis=0)), []
        canvas, worst_mv, worst_pct, where = draw(arguments, names, points, drops, die, boxes)
    except InputError as error:
        print("FAIL %s: %s" % (label, error))
        return 1
    write_png(arguments.out, canvas)
    print("wrote %s: %s worst drop %.2f mV (%.3f%%) at (%.2f, %.2f) um, budget %.1f%%, %d rows on %s" % (
        arguments.out, arguments.net, worst_mv, worst_pct, where[0], where[1], arguments.budget, len(volts),
        arguments.layer))
    return 0


if __name__ == "__main__":
    sys.exit(main())
