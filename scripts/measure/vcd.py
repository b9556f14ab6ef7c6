# =============================================================================
# vcd.py : value changes of selected signals from a VCD file
# =============================================================================

import re

_UNITS = {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1.0}


def changes(path, wanted):
    """Changes of the signals that wanted(scope, name) picks.

    Returns the time unit in femtoseconds and, for each picked signal as
    'scope.name', a list of (time, value) in file time units.
    """
    codes = {}
    scope = []
    unit = None
    result = {}
    time = 0
    with open(path) as handle:
        header = True
        for line in handle:
            if header:
                text = line.strip()
                if text.startswith("$timescale") or unit == "next":
                    match = re.search(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                    if match:
                        unit = int(match.group(1)) * _UNITS[match.group(2)]
                    elif unit is None:
                        unit = "next"
                elif text.startswith("$scope"):
                    scope.append(text.split()[2])
                elif text.startswith("$upscope"):
                    scope.pop()
                elif text.startswith("$var"):
                    fields = text.split()
                    code, name = fields[3], fields[4]
                    path_name = ".".join(scope + [name])
                    if wanted(".".join(scope), name):
                        codes.setdefault(code, []).append(path_name)
                        result[path_name] = []
                elif text.startswith("$enddefinitions"):
                    header = False
                continue
            if not line or line[0] in "$\n":
                continue
            if line[0] == "#":
                time = int(line[1:])
                continue
            if line[0] in "bBrR":
                value, code = line[1:].split()
            else:
                value, code = line[0], line[1:].strip()
            for path_name in codes.get(code, ()):
                result[path_name].append((time, value))
    if not isinstance(unit, (int, float)):
        raise ValueError("%s has no time scale" % path)
    return unit, result


def value_at(history, time):
    """The value a signal holds at a time, from its list of changes."""
    value = None
    for moment, new in history:
        if moment > time:
            break
        value = new
    return value
