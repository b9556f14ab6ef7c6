# =============================================================================
# liberty.py : cell pins and functions read from Liberty
# =============================================================================

import gzip
import re
from dataclasses import dataclass, field


@dataclass
class Cell:
    name: str
    area: float = 0.0
    pins: dict = field(default_factory=dict)        # name -> direction
    functions: dict = field(default_factory=dict)   # output -> expression
    state: dict = field(default_factory=dict)       # ff, latch or statetable group
    gating: str = ""                                # clock_gating_integrated_cell
    clock_pins: set = field(default_factory=set)


# -----------------------------------------------------------------------------
# Group text
# -----------------------------------------------------------------------------
def _open(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def _group_end(text, start):
    depth = 0
    for index in range(start, len(text)):
        char = text[index]
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError("unbalanced group")


_TABLES = re.compile(r"\b(values|index_\d)\s*\((?:[^()]|\\\n)*?\)\s*;", re.S)
_ATTRIBUTE = re.compile(r"(\w+)\s*:\s*(\"[^\"]*\"|[^;]*?)\s*;")


def _strip_tables(text):
    return _TABLES.sub("", text)


def _subgroups(text, kind):
    for match in re.finditer(r"\b%s\s*\(([^)]*)\)\s*\{" % kind, text):
        end = _group_end(text, match.end() - 1)
        yield match.group(1).strip().strip('"'), text[match.end():end - 1]


def _own_attributes(text):
    # Attributes of this group alone, with every subgroup cut out.
    flat = []
    depth = 0
    for char in text:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            flat.append(char)
    return {name: value.strip('"') for name, value in _ATTRIBUTE.findall("".join(flat))}


# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------
def _parse_cell(name, text):
    text = _strip_tables(text)
    cell = Cell(name)
    attributes = _own_attributes(text)
    cell.area = float(attributes.get("area", 0.0))
    cell.gating = attributes.get("clock_gating_integrated_cell", "")
    for pin_name, pin_text in _subgroups(text, "pin"):
        pin = _own_attributes(pin_text)
        cell.pins[pin_name] = pin.get("direction", "")
        if "function" in pin:
            cell.functions[pin_name] = pin["function"]
        if pin.get("clock") == "true" or "clock_gate_clock_pin" in pin:
            cell.clock_pins.add(pin_name)
        if "state_function" in pin:
            cell.functions[pin_name] = pin["state_function"]
    for kind in ("ff", "latch"):
        for variables, group in _subgroups(text, kind):
            cell.state = {"kind": kind, "variables": [v.strip() for v in variables.split(",")]}
            cell.state.update(_own_attributes(group))
    for variables, group in _subgroups(text, "statetable"):
        inputs, nodes = [part.strip().strip('"').split() for part in variables.split(",")]
        table = re.search(r"table\s*:\s*\"(.*?)\"\s*;", group, re.S).group(1)
        rows = [row.replace("\\", "").strip() for row in table.split(",")]
        cell.state = {"kind": "statetable", "inputs": inputs, "nodes": nodes, "rows": rows}
    return cell


def read_cells(paths, wanted=None):
    """Cells of the Liberty files, the first definition of each name winning."""
    cells = {}
    for path in paths:
        with _open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells or (wanted is not None and name not in wanted):
                continue
            end = _group_end(text, match.end() - 1)
            cells[name] = _parse_cell(name, text[match.end():end - 1])
    return cells


def outputs(cell):
    return [pin for pin, direction in cell.pins.items() if direction == "output"]


def inputs(cell):
    return [pin for pin, direction in cell.pins.items() if direction == "input"]
